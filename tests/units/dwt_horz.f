rtl/band_schedule.v
rtl/group_sequence.v
rtl/group_store.v
rtl/lifting_stage.v
rtl/dwt_horz.v
rtl/group_order.v
rtl/clock_gate.v
tests/units/dwt_horz_tb.v
