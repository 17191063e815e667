-y rtl
-y macros
+libext+.v
rtl/rate_select.v
tests/units/rate_select_tb.sv
