// Manatee-DDC channelizer: 32 predict-steered subbands to time-tagged stream packets.
module manatee_ddc #(
  parameter int LANES = 2
) (
  input  logic         sample_clk,
  input  logic         sample_rst_n,

  input  logic         smp_valid,
  input  logic [15:0]  smp_i,
  input  logic [15:0]  smp_q,
  input  logic         smp_pps,

  output logic [127:0] m_axis_tdata,
  output logic         m_axis_tvalid,
  output logic         m_axis_tlast,
  input  logic         m_axis_tready,

  input  logic         hclk,
  input  logic         hresetn,
  input  logic         hsel,
  input  logic [15:0]  haddr,
  input  logic [1:0]   htrans,
  input  logic         hwrite,
  input  logic [2:0]   hsize,
  input  logic [2:0]   hburst,
  input  logic [3:0]   hprot,
  input  logic [31:0]  hwdata,
  input  logic         hready,
  output logic         hreadyout,
  output logic         hresp,
  output logic [31:0]  hrdata,

  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  localparam int SUBBANDS = 16 * LANES;

  // RESET AND SWEEP
  logic        rst;
  logic        stream_rst_n;
  logic        sweep_active;
  logic [7:0]  sweep_addr;
  logic        sweep_done;
  logic        hrst_sample;

  // CONFIGURATION
  logic [SUBBANDS-1:0]        enable;
  logic [SUBBANDS-1:0][1:0]   rcode;
  logic [SUBBANDS-1:0][2:0]   halfbands;
  logic [SUBBANDS-1:0][31:0]  step;
  logic [SUBBANDS-1:0][47:0]  start;
  logic [SUBBANDS-1:0][4:0]   commit;
  logic                       index_set_valid;
  logic [47:0]                index_set_value;

  // STATUS
  logic [47:0]                next_index;
  logic [47:0]                pps_index;
  logic [15:0]                pps_count;
  logic [15:0]                overflow_count;
  logic [SUBBANDS-1:0][4:0]   rd_count;
  logic [SUBBANDS-1:0]        next_loaded;
  logic [SUBBANDS-1:0]        running;
  logic [SUBBANDS-1:0]        busy;
  logic [SUBBANDS-1:0][15:0]  drops;
  logic                       engine_overrun;

  // SLOT STREAM
  logic        slot_valid;
  logic [3:0]  slot;
  logic [47:0] slot_index;
  logic [15:0] slot_i;
  logic [15:0] slot_q;

  // PER-LANE LINKS
  logic [LANES-1:0]          pred_req;
  logic [LANES-1:0]          pred_write;
  logic [LANES-1:0][7:0]     pred_addr;
  logic [LANES-1:0][127:0]   pred_wdata;
  logic [LANES-1:0]          pred_ack;
  logic [LANES-1:0][127:0]   pred_rdata;
  logic [LANES-1:0]          cic_valid;
  logic [LANES-1:0]          cic_first;
  logic [LANES-1:0][4:0]     cic_subband;
  logic [LANES-1:0][37:0]    cic_i;
  logic [LANES-1:0][37:0]    cic_q;
  logic [LANES-1:0]          cic_ready;
  logic [LANES-1:0]          origin_valid;
  logic [LANES-1:0][4:0]     origin_subband;
  logic [LANES-1:0][47:0]    origin_index;
  logic [LANES-1:0]          late_valid;
  logic [LANES-1:0][4:0]     late_subband;

  // ENGINE OUTPUT
  logic        out_valid;
  logic [4:0]  out_subband;
  logic [31:0] out_sample;
  logic        out_ready;

  // HOST REQUESTS
  logic         request_valid;
  logic         request_write;
  logic [13:0]  request_addr;
  logic [127:0] request_data;
  logic         request_pop;
  logic         response_push;
  logic [31:0]  response_data;
  logic         response_full;
  logic         crossing_clear;
  logic         crossing_open;
  logic         crossing_close;

  assign scan_out = '0;

  ddc_reset_ctrl u_reset_ctrl (
    .clk          (sample_clk),
    .sample_rst_n (sample_rst_n),
    .hresetn      (hresetn),
    .rst          (rst),
    .stream_rst_n (stream_rst_n),
    .sweep_active (sweep_active),
    .sweep_addr   (sweep_addr),
    .sweep_done   (sweep_done),
    .hrst_sample  (hrst_sample)
  );

  ddc_input u_input (
    .clk             (sample_clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .sweep_done      (sweep_done),
    .smp_valid       (smp_valid),
    .smp_i           (smp_i),
    .smp_q           (smp_q),
    .smp_pps         (smp_pps),
    .index_set_valid (index_set_valid),
    .index_set_value (index_set_value),
    .slot_valid      (slot_valid),
    .slot            (slot),
    .slot_index      (slot_index),
    .slot_i          (slot_i),
    .slot_q          (slot_q),
    .next_index      (next_index),
    .pps_index       (pps_index),
    .pps_count       (pps_count),
    .overflow_count  (overflow_count)
  );

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    ddc_lane #(
      .LANE (lane)
    ) u_lane (
      .clk            (sample_clk),
      .rst            (rst),
      .scan_en        (scan_en),
      .sweep_active   (sweep_active),
      .sweep_addr     (sweep_addr),
      .slot_valid     (slot_valid),
      .slot           (slot),
      .slot_index     (slot_index),
      .slot_i         (slot_i),
      .slot_q         (slot_q),
      .enable         (enable[16*lane +: 16]),
      .rcode          (rcode[16*lane +: 16]),
      .h              (halfbands[16*lane +: 16]),
      .start          (start[16*lane +: 16]),
      .commit         (commit[16*lane +: 16]),
      .pred_req       (pred_req[lane]),
      .pred_write     (pred_write[lane]),
      .pred_addr      (pred_addr[lane]),
      .pred_wdata     (pred_wdata[lane]),
      .pred_ack       (pred_ack[lane]),
      .pred_rdata     (pred_rdata[lane]),
      .rd_count       (rd_count[16*lane +: 16]),
      .next_loaded    (next_loaded[16*lane +: 16]),
      .running        (running[16*lane +: 16]),
      .cic_valid      (cic_valid[lane]),
      .cic_first      (cic_first[lane]),
      .cic_subband    (cic_subband[lane]),
      .cic_i          (cic_i[lane]),
      .cic_q          (cic_q[lane]),
      .cic_ready      (cic_ready[lane]),
      .origin_valid   (origin_valid[lane]),
      .origin_subband (origin_subband[lane]),
      .origin_index   (origin_index[lane]),
      .late_valid     (late_valid[lane]),
      .late_subband   (late_subband[lane])
    );
  end

  ddc_engine u_engine (
    .clk          (sample_clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .sweep_active (sweep_active),
    .sweep_addr   (sweep_addr),
    .cic0_valid   (cic_valid[0]),
    .cic0_first   (cic_first[0]),
    .cic0_subband (cic_subband[0]),
    .cic0_i       (cic_i[0]),
    .cic0_q       (cic_q[0]),
    .cic0_ready   (cic_ready[0]),
    .cic1_valid   (cic_valid[1]),
    .cic1_first   (cic_first[1]),
    .cic1_subband (cic_subband[1]),
    .cic1_i       (cic_i[1]),
    .cic1_q       (cic_q[1]),
    .cic1_ready   (cic_ready[1]),
    .rcode        (rcode),
    .h            (halfbands),
    .step         (step),
    .enable       (enable),
    .out_valid    (out_valid),
    .out_subband  (out_subband),
    .out_sample   (out_sample),
    .out_ready    (out_ready),
    .overrun      (engine_overrun)
  );

  ddc_packetizer u_packetizer (
    .clk             (sample_clk),
    .rst             (rst),
    .stream_rst_n    (stream_rst_n),
    .scan_en         (scan_en),
    .sweep_active    (sweep_active),
    .sweep_addr      (sweep_addr),
    .enable          (enable),
    .rcode           (rcode),
    .h               (halfbands),
    .step            (step),
    .origin0_valid   (origin_valid[0]),
    .origin0_subband (origin_subband[0]),
    .origin0_index   (origin_index[0]),
    .origin1_valid   (origin_valid[1]),
    .origin1_subband (origin_subband[1]),
    .origin1_index   (origin_index[1]),
    .late0_valid     (late_valid[0]),
    .late0_subband   (late_subband[0]),
    .late1_valid     (late_valid[1]),
    .late1_subband   (late_subband[1]),
    .out_valid       (out_valid),
    .out_subband     (out_subband),
    .out_sample      (out_sample),
    .out_ready       (out_ready),
    .busy            (busy),
    .drops           (drops),
    .m_axis_tdata    (m_axis_tdata),
    .m_axis_tvalid   (m_axis_tvalid),
    .m_axis_tlast    (m_axis_tlast),
    .m_axis_tready   (m_axis_tready)
  );

  ddc_host_regs u_host_regs (
    .clk             (sample_clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .sweep_active    (sweep_active),
    .sweep_done      (sweep_done),
    .hrst_sample     (hrst_sample),
    .request_valid   (request_valid),
    .request_write   (request_write),
    .request_addr    (request_addr),
    .request_data    (request_data),
    .request_pop     (request_pop),
    .response_push   (response_push),
    .response_data   (response_data),
    .response_full   (response_full),
    .crossing_clear  (crossing_clear),
    .crossing_open   (crossing_open),
    .crossing_close  (crossing_close),
    .enable          (enable),
    .rcode           (rcode),
    .h               (halfbands),
    .step            (step),
    .start           (start),
    .commit          (commit),
    .index_set_valid (index_set_valid),
    .index_set_value (index_set_value),
    .pred0_req       (pred_req[0]),
    .pred0_write     (pred_write[0]),
    .pred0_addr      (pred_addr[0]),
    .pred0_wdata     (pred_wdata[0]),
    .pred0_ack       (pred_ack[0]),
    .pred0_rdata     (pred_rdata[0]),
    .pred1_req       (pred_req[1]),
    .pred1_write     (pred_write[1]),
    .pred1_addr      (pred_addr[1]),
    .pred1_wdata     (pred_wdata[1]),
    .pred1_ack       (pred_ack[1]),
    .pred1_rdata     (pred_rdata[1]),
    .next_index      (next_index),
    .pps_index       (pps_index),
    .pps_count       (pps_count),
    .overflow_count  (overflow_count),
    .engine_overrun  (engine_overrun),
    .rd_count        (rd_count),
    .next_loaded     (next_loaded),
    .running         (running),
    .busy            (busy),
    .drops           (drops),
    .late_valid      (late_valid),
    .late_subband    (late_subband)
  );

  ddc_ahb_slave u_ahb_slave (
    .hclk           (hclk),
    .hresetn        (hresetn),
    .hsel           (hsel),
    .haddr          (haddr),
    .htrans         (htrans),
    .hwrite         (hwrite),
    .hsize          (hsize),
    .hburst         (hburst),
    .hprot          (hprot),
    .hwdata         (hwdata),
    .hready         (hready),
    .hreadyout      (hreadyout),
    .hresp          (hresp),
    .hrdata         (hrdata),
    .scan_en        (scan_en),
    .sample_clk     (sample_clk),
    .sample_rst_n   (sample_rst_n),
    .sweep_done     (sweep_done),
    .crossing_clear (crossing_clear),
    .crossing_open  (crossing_open),
    .crossing_close (crossing_close),
    .request_valid  (request_valid),
    .request_write  (request_write),
    .request_addr   (request_addr),
    .request_data   (request_data),
    .request_pop    (request_pop),
    .response_push  (response_push),
    .response_data  (response_data),
    .response_full  (response_full)
  );

endmodule
