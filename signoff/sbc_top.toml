# Top level of the six-slice configuration: six hardened slices under the configuration, credit
# and reset logic
include = ["signoff/sbc_top.limits.toml", "signoff/sbc_top.power.toml"]
design = "design.json"
patience = 4

[files]
synth = "build/sbc_top/1_synth.v"
def = "build/sbc_top/6_final.def"
gds = "build/sbc_top/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/sbc_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sbc_top.shift.sdc"]

[[macro]]
name = "sbc_slice"
lef = "build/sbc_top/sbc_slice.lef"
gds = "build/sbc_slice/6_final.gds"
lib = { slow = "build/sbc_slice/views/sbc_slice_slow.lib", typical = "build/sbc_slice/views/sbc_slice_typical.lib", fast = "build/sbc_slice/views/sbc_slice_fast.lib" }
report = "build/signoff-slice/report.json"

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
committed = "views/sbc_top.lef"
built = "build/handoff/sbc_top.lef"

[[rebuilt]]
committed = "views/die_pin_order.csv"
built = "build/handoff/die_pin_order.csv"
