include = "signoff/manatee_ddc.limits.toml"
design = "design.json"

[files]
synth = "build/synth/manatee_ddc.v"
def = "build/pnr/6_final.def"
gds = "build/pnr/6_final.gds"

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
text = ["end else if (state == STATE_WRITE && kind == KIND_STAGE) begin"]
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
module = "ddc_engine"
text = ["end else if ((cic0_valid && lane_full[0]) || (cic1_valid && lane_full[1])) begin"]
reason = "a lane sends at most two CIC outputs a rotation, and the model's worst lane queue at full load is 2 of the 4 entries, so no legal input overruns it"

[[coverage.exclude]]
module = "ddc_engine_filter"
text = ["if (rounded[part] > 48'sh7FFFFF) begin", "end else if (rounded[part] < -48'sh800000) begin"]
reason = "a comb output is at most 2.97e6 (full-scale I and Q at 45 degrees, CIC gain 8), and no filter path after it sums its tap magnitudes above 1.51, so no legal input exceeds 24 bits here"

[[coverage.exclude]]
module = "ddc_resampler_path"
text = ["if (final_s9 > 33'(MAX24)) begin", "end else if (final_s9 < 33'(MIN24)) begin"]
reason = "the resampler input is at most 3.5e6 (comb output through halfbands of gain 1.19 at most), and the cubic weights sum in magnitude to 1.25 at most, so no legal input exceeds 24 bits here"
