-y rtl
-y macros
+libext+.v
rtl/pbuf.v
tests/units/pbuf_tb.sv
