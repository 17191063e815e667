-y rtl
-y macros
+libext+.v
rtl/cs_out.v
tests/units/cs_out_tb.sv
