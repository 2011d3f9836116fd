include = "signoff/manatee_ddc.limits.toml"
design = "design.json"
# A whole run at this size takes over an hour; every time-out is stretched
patience = 4

# The build folder of the run under judgement: -D build=build/NAME
[vars]
build = "build"

[files]
synth = "$build/synth/manatee_ddc.v"
def = "$build/pnr/6_final.def"
gds = "$build/pnr/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/manatee_ddc_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/manatee_ddc_shift.sdc"]

# MACRO MODELS
# The kit's fakeram models OR their writes and its register-file model has
# other pins, so every macro is simulated by the project's own model.
[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.sv"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement"

# COVERAGE
[[coverage.exclude]]
module = "ddc_ahb_slave"
text = ["end else if (stage_write) begin"]
reason = "the staging clock gate opens only for a staging write or the fabric reset, so with scan_en low every edge takes one of those two branches"

[[coverage.exclude]]
module = "ddc_packetizer"
text = ["if (close_write) begin"]
reason = "close_write is low in the write state only during the sweep, and no close starts before the sweep after reset has ended"

[[coverage.exclude]]
module = "ddc_engine_control"
text = ["if (prep_valid && sampler_again) begin"]
reason = "a second resampler output from one input needs STEP below 0x40000000, which the STEP register refuses"

[[coverage.exclude]]
module = "ddc_engine_filter"
text = ["if (rounded[part] > 48'sh7FFFFF) begin", "end else if (rounded[part] < -48'sh800000) begin"]
reason = "a comb output is at most 2.97e6 (full-scale I and Q at 45 degrees, CIC gain 8), and no filter path after it sums its tap magnitudes above 1.51, so no legal input exceeds 24 bits here"

[[coverage.exclude]]
module = "ddc_resampler_path"
text = ["if (final_s9 > 33'(MAX24)) begin", "end else if (final_s9 < 33'(MIN24)) begin"]
reason = "the resampler input is at most 3.5e6 (comb output through halfbands of gain 1.19 at most), and the cubic weights sum in magnitude to 1.25 at most, so no legal input exceeds 24 bits here"

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["hburst", "hprot", "htrans[0]"]
reason = "AHB-Lite burst and protection attributes, and the bit of htrans that tells BUSY from IDLE: the slave takes single 32-bit transfers, ignores burst and protection, and treats BUSY as IDLE, as the interface specifies"

# CLOCK-DOMAIN CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_slave.u_request_fifo.read_gray", "u_ahb_slave.u_request_fifo.write_gray", "u_ahb_slave.u_response_fifo.read_gray", "u_ahb_slave.u_response_fifo.write_gray", "u_host_regs.crossing_open", "u_ahb_slave.crossing_close", "u_reset_ctrl.sweep_done"]
reason = "Gray-coded FIFO pointers and the crossing-idle, crossing-close and sweep-done levels, each through a two-flop synchronizer in the other domain"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_slave.u_request_fifo.g_entry[*].value"]
reason = "request FIFO words, read in the sample domain only behind the synchronized write pointer"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_slave.u_response_fifo.g_entry[*].value"]
reason = "response FIFO words, read on hclk only behind the synchronized write pointer"

[[crossing]]
scheme = "other"
from = ["sample_rst_n"]
to = ["u_ahb_slave.u_reset_catch.caught"]
reason = "the in-reset catcher is set asynchronously by the sample reset so that a pulse shorter than hclk is seen; its output is used only through a two-flop hclk synchronizer"

[[crossing]]
scheme = "other"
modes = ["func"]
from = ["hresetn"]
to = ["u_ahb_slave.state", "u_ahb_slave.ready_q", "u_ahb_slave.hresp"]
reason = "the AHB slave's transfer-control flops take hresetn as an asynchronous reset, so that the address phase at the first hclk edge after its release is taken; AHB-Lite releases hresetn synchronously with IDLE on the bus, so their data inputs equal their reset values at the release edge"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["hresetn", "sample_rst_n"]
reason = "both resets assert asynchronously and release through a reset synchronizer in each domain that uses them"
