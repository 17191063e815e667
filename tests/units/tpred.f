rtl/tpred.v
rtl/sram_256x128.v
macros/fakeram_256x128.v
tests/units/tpred_tb.sv
