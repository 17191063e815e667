rtl/axi_master.v
tests/units/axi_master_tb.sv
