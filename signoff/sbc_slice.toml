# Slice partition: implementation files and the slice's own port budgets
include = "signoff/sbc_slice.limits.toml"
design = "designs/sbc_slice.json"

[files]
synth = "build/sbc_slice/1_synth.v"
def = "build/sbc_slice/6_final.def"
gds = "build/sbc_slice/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/sbc_slice.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sbc_slice.shift.sdc"]

# Port budgets: 600 ps north and 500 ps south leave 100 ps of the top's 500 and 400 for the far-row wire
[[timing.port]]
name = "n_*"
modes = ["func"]
input_ns = [0.013, 0.6]
output_ns = [0.0, 0.6]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "s_*"
modes = ["func"]
input_ns = [0.013, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# The die pins' buffer and wire at the top take at least 13 ps, in both modes.
[[timing.port]]
name = "n_*"
modes = ["shift"]
input_ns = [0.013, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "s_*"
modes = ["shift"]
input_ns = [0.013, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[macro]]
name = "fakeram7_64x256"
model = ["model/macros/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["model/macros/fakeram_256x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after global placement"

[[allow]]
what = "unread_input"
names = ["n_st_hdr[37]", "n_st_hdr[38]", "n_st_hdr[39]", "n_st_hdr[40]", "n_st_hdr[41]", "n_st_hdr[42]", "n_st_hdr[43]", "n_st_hdr[44]", "n_st_hdr[45]", "n_st_hdr[46]", "n_st_hdr[47]"]
reason = "the specification's store-in header leaves bits 47 to 37 ignored"

# The hand-off views kept in views/ against the ones just built
[[rebuilt]]
committed = "views/sbc_slice.lef"
built = "build/handoff/sbc_slice.lef"

[[rebuilt]]
committed = "views/sbc_slice_*.lib"
built = "build/handoff/sbc_slice_*.lib"

[[rebuilt]]
committed = "views/sbc_slice.port_budgets.csv"
built = "build/handoff/sbc_slice.port_budgets.csv"
