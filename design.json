{
 "top": "manatee_ddc",
 "files": [
  "rtl/ddc_tables_pkg.sv",
  "rtl/ddc_ahb_slave.sv",
  "rtl/ddc_async_fifo.sv",
  "rtl/ddc_clock_gate.sv",
  "rtl/ddc_comb_ram.sv",
  "rtl/ddc_engine.sv",
  "rtl/ddc_engine_bank.sv",
  "rtl/ddc_engine_comb.sv",
  "rtl/ddc_engine_control.sv",
  "rtl/ddc_engine_filter.sv",
  "rtl/ddc_engine_queue.sv",
  "rtl/ddc_history_ram.sv",
  "rtl/ddc_host_regs.sv",
  "rtl/ddc_input.sv",
  "rtl/ddc_integrator.sv",
  "rtl/ddc_integrator_rf.sv",
  "rtl/ddc_lane.sv",
  "rtl/ddc_mixer.sv",
  "rtl/ddc_nco.sv",
  "rtl/ddc_packet_fifo.sv",
  "rtl/ddc_packet_ram.sv",
  "rtl/ddc_packetizer.sv",
  "rtl/ddc_predict_ram.sv",
  "rtl/ddc_prefetch.sv",
  "rtl/ddc_resampler.sv",
  "rtl/ddc_resampler_path.sv",
  "rtl/ddc_reset_catch.sv",
  "rtl/ddc_reset_ctrl.sv",
  "rtl/ddc_reset_sync.sv",
  "rtl/ddc_sincos.sv",
  "rtl/ddc_stream_port.sv",
  "rtl/ddc_sync.sv",
  "rtl/ddc_tagger.sv",
  "rtl/manatee_ddc.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "sample_clk",
   "period_ns": 0.909,
   "target_ns": 0.909
  },
  {
   "port": "hclk",
   "period_ns": 2.0,
   "target_ns": 2.0
  }
 ],
 "reset": {
  "port": "sample_rst_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "hresetn",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "manatee_ddc_tb",
  "files": [
   "tb/manatee_ddc_tb.sv"
  ],
  "inc": [],
  "data": [
   "tb/vectors"
  ],
  "seconds": 40,
  "plusargs": [
   "+test=workload",
   "+test=mixed",
   "+test=predict",
   "+test=backpressure",
   "+test=overflow",
   "+test=sample_reset",
   "+test=fabric_reset",
   "+test=ports",
   "+test=reconfig",
   "+test=alias",
   "+test=rate_mix",
   "+test=overrun"
  ],
  "timescale": "1ns/1ps"
 },
 "spec": "doc/specification.rst",
 "model": "model/run.py",
 "macros": [
  "fakeram_256x128",
  "fakeram_256x64",
  "fakeram7_64x256",
  "fakeregfile_64x64"
 ],
 "platform": "asap7",
 "flow": {
  "config": "Makefile",
  "sdc": [
   "constraints/manatee_ddc_func.sdc"
  ]
 },
 "goal": {
  "figure": "bench_output_msps",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": [
   "Ein konfigurierbarer ASIC fuer nachrichtentechnische Anwendungen"
  ]
 }
}