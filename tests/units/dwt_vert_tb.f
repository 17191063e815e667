macros/fakeram7_256x256.v
rtl/sram_256x256.v
rtl/dwt_vert.v
tests/units/dwt_vert_tb.sv
