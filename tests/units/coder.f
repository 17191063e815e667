rtl/coder.v
rtl/coder_queue.v
rtl/coder_sequencer.v
rtl/coder_reader.v
rtl/coder_counts.v
rtl/coder_datapath.v
rtl/coder_writeback.v
rtl/bit_packer.v
rtl/group_order.v
rtl/group_sequence.v
rtl/band_schedule.v
rtl/clock_gate.v
rtl/sram_256x128.v
macros/fakeram_256x128.v
tests/units/coder_tb.sv
