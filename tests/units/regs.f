rtl/regs.v
rtl/sync_2ff.v
tests/units/regs_tb.sv
