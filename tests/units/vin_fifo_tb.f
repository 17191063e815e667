macros/fakeregfile_64x64.v
rtl/regfile_64x64.v
rtl/sync_2ff.v
rtl/reset_sync.v
rtl/vin_capture.v
rtl/vin_fifo.v
tests/units/vin_fifo_tb.sv
