model/macros/fakeram7_64x256.sv
model/macros/fakeram_256x64.sv
model/cells/ICGx2_ASAP7_75t_L.sv
tests/reset_xcheck_tb.sv
