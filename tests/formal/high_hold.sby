# ============================================================================
# high_hold.sby    Chroma high row handshake, dwt_vert with dwt_horz
# ============================================================================

[tasks]
prove
mutant
bad

[options]
prove:  mode prove
prove:  depth 4
mutant: mode prove
mutant: depth 4
bad:    mode bmc
bad:    depth 40

[engines]
prove:  smtbmc z3
mutant: smtbmc z3
bad:    smtbmc yices

[script]
read_verilog -sv blackboxes.v
read_verilog -sv dwt_vert.v dwt_horz.v band_schedule.v group_sequence.v group_store.v lifting_stage.v
read_verilog -sv clock_gate.v sram_256x256.v
read_verilog -formal -sv high_hold.sv
hierarchy -top high_hold
proc
flatten
# Probe wires of the property file onto the nets inside the units
connect -nounset -set step_now          \u_dwt_vert.step_now
connect -nounset -set flush_step        \u_dwt_vert.flush_step
connect -nounset -set selected          \u_dwt_vert.selected
connect -nounset -set stage8_first_half \u_dwt_vert.stage8_first_half
connect -nounset -set in_column         \u_dwt_horz.in_column
connect -nounset -set in_high_c         \u_dwt_horz.in_high_c
connect -nounset -set even_load_cb      \u_dwt_horz.lane_gen[1].u_high.stream_gen[0].u_gate_even.enable
connect -nounset -set odd_load_cb       \u_dwt_horz.lane_gen[1].u_high.stream_gen[0].u_gate_odd.enable
connect -nounset -set even_load_cr      \u_dwt_horz.lane_gen[1].u_high.stream_gen[1].u_gate_even.enable
connect -nounset -set odd_load_cr       \u_dwt_horz.lane_gen[1].u_high.stream_gen[1].u_gate_odd.enable
# Macros and registers behind a clock gate become free values
opt_clean
cutpoint t:ICGx1_ASAP7_75t_R %co2:+[GCLK,CLK] t:$dff %i
cutpoint -blackbox
prep -top high_hold
# The bad run keeps the labelled property alone
bad: chformal -assert -remove t:$check n:high_hold %d
check -assert

[files]
# The make include writes the copies of the mutant and bad tasks to $FORMAL_COPY
tests/formal/blackboxes.v
tests/formal/high_hold.sv
prove:  rtl/dwt_vert.v
prove:  rtl/dwt_horz.v
mutant: ${FORMAL_COPY}/mutant/dwt_vert.v
mutant: rtl/dwt_horz.v
bad:    rtl/dwt_vert.v
bad:    ${FORMAL_COPY}/bad/dwt_horz.v
rtl/band_schedule.v
rtl/group_sequence.v
rtl/group_store.v
rtl/lifting_stage.v
rtl/clock_gate.v
rtl/sram_256x256.v
