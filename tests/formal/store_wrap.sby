# ============================================================================
# store_wrap.sby    Luma group positions at completion, dwt_horz
# ============================================================================

[tasks]
prove
mutant
bad

[options]
prove:  mode prove
prove:  depth 3
mutant: mode prove
mutant: depth 3
bad:    mode bmc
bad:    depth 72

[engines]
prove:  smtbmc z3
mutant: smtbmc z3
bad:    smtbmc yices

[script]
read_verilog -sv blackboxes.v
read_verilog -sv dwt_horz.v band_schedule.v group_sequence.v group_store.v lifting_stage.v clock_gate.v
read_verilog -formal -sv store_wrap.sv
hierarchy -top store_wrap
proc
flatten
# Probe wires of the property file onto the nets inside the units
connect -nounset -set in_step          \u_dwt_horz.in_step
connect -nounset -set in_first         \u_dwt_horz.in_first
connect -nounset -set in_abort         \u_dwt_horz.in_abort
connect -nounset -set step_count       \u_dwt_horz.u_sequence.step_count
connect -nounset -set line_blocks      \u_dwt_horz.u_sequence.line_blocks
connect -nounset -set line_blocks_less \u_dwt_horz.u_sequence.line_blocks_less
connect -nounset -set level1_state     \u_dwt_horz.lane_gen[0].level_gen[1].u_level.stream_gen[0].state
connect -nounset -set level2_state     \u_dwt_horz.lane_gen[0].level_gen[2].u_level.stream_gen[0].state
connect -nounset -set level3_state     \u_dwt_horz.lane_gen[0].level_gen[3].u_level.stream_gen[0].state
connect -nounset -set level4_state     \u_dwt_horz.lane_gen[0].level_gen[4].u_level.stream_gen[0].state
connect -nounset -set level1_valid     \u_dwt_horz.lane_gen[0].level_gen[1].u_level.stream_gen[0].valid
connect -nounset -set level2_valid     \u_dwt_horz.lane_gen[0].level_gen[2].u_level.stream_gen[0].valid
connect -nounset -set level3_valid     \u_dwt_horz.lane_gen[0].level_gen[3].u_level.stream_gen[0].valid
connect -nounset -set level4_valid     \u_dwt_horz.lane_gen[0].level_gen[4].u_level.stream_gen[0].valid
connect -nounset -set level1_last      \u_dwt_horz.lane_gen[0].level_gen[1].u_level.stream_gen[0].last
connect -nounset -set level2_last      \u_dwt_horz.lane_gen[0].level_gen[2].u_level.stream_gen[0].last
connect -nounset -set level3_last      \u_dwt_horz.lane_gen[0].level_gen[3].u_level.stream_gen[0].last
connect -nounset -set level4_last      \u_dwt_horz.lane_gen[0].level_gen[4].u_level.stream_gen[0].last
connect -nounset -set store2_position  \u_dwt_horz.lane_gen[0].stream_gen[0].store_gen[2].u_store.position
connect -nounset -set store2_emit      \u_dwt_horz.lane_gen[0].stream_gen[0].store_gen[2].u_store.emit
connect -nounset -set store2_complete  \u_dwt_horz.lane_gen[0].stream_gen[0].store_gen[2].u_store.complete
connect -nounset -set store2_clear     \u_dwt_horz.lane_gen[0].stream_gen[0].store_gen[2].u_store.clear
connect -nounset -set store4_position  \u_dwt_horz.lane_gen[0].stream_gen[0].store_gen[4].u_store.position
connect -nounset -set store4_emit      \u_dwt_horz.lane_gen[0].stream_gen[0].store_gen[4].u_store.emit
connect -nounset -set store4_complete  \u_dwt_horz.lane_gen[0].stream_gen[0].store_gen[4].u_store.complete
connect -nounset -set store4_clear     \u_dwt_horz.lane_gen[0].stream_gen[0].store_gen[4].u_store.clear
# Macros and registers behind a clock gate become free values
opt_clean
cutpoint t:ICGx1_ASAP7_75t_R %co2:+[GCLK,CLK] t:$dff %i
cutpoint -blackbox
prep -top store_wrap
# The bad run keeps the labelled property alone
bad: chformal -assert -remove t:$check n:store_wrap %d
check -assert

[files]
# The make include writes the copies of the mutant and bad tasks to $FORMAL_COPY
tests/formal/blackboxes.v
tests/formal/store_wrap.sv
rtl/dwt_horz.v
prove:  rtl/band_schedule.v
prove:  rtl/group_store.v
mutant: rtl/band_schedule.v
mutant: ${FORMAL_COPY}/mutant/group_store.v
bad:    ${FORMAL_COPY}/bad/band_schedule.v
bad:    rtl/group_store.v
rtl/group_sequence.v
rtl/lifting_stage.v
rtl/clock_gate.v
