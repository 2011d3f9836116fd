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

# MUTANTS
# The row update's variable part-select becomes, as Yosys reads it, a select
# with a negative base, which Verilator reads as base 0, so the netlist of this
# module fails the bench where the RTL passes. Kept until it is written with
# fixed selects.
[[mutants.keep]]
module = "ddc_engine_control"
reason = "tool: Verilator misreads the negative-base part-select that Yosys makes of row_with_count"
