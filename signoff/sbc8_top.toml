# Top level of the eight-slice configuration: eight hardened slices under the configuration, credit
# and reset logic
include = ["signoff/sbc8_top.limits.toml", "signoff/sbc8_top.power.toml"]
design = "designs/sbc8_top.json"
patience = 4

[files]
synth = "build/sbc8_top/1_synth.v"
def = "build/sbc8_top/6_final.def"
gds = "build/sbc8_top/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/sbc_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sbc_top.shift.sdc"]

[[macro]]
name = "sbc_slice"
lef = "build/sbc8_top/sbc_slice.lef"
gds = "build/sbc8_slice/6_final.gds"
lib = { slow = "build/sbc8_slice/views/sbc_slice_slow.lib", typical = "build/sbc8_slice/views/sbc_slice_typical.lib", fast = "build/sbc8_slice/views/sbc_slice_fast.lib" }
report = "build/signoff-sbc8_slice/report.json"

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
reason = "the top's own chains are stitched after global placement; the slices' chains are stitched inside each slice"

# The hand-off views kept in views/ against the ones just built
[[rebuilt]]
committed = "views/sbc8/sbc_top.lef"
built = "build/handoff8/sbc_top.lef"

[[rebuilt]]
committed = "views/sbc8/die_pin_order.csv"
built = "build/handoff8/die_pin_order.csv"
