-y rtl
-y macros
+libext+.v
rtl/rate_cost.v
tests/units/rate_cost_tb.sv
