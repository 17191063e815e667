# ============================================================================
# count_queue.sby    Count write queue and reads for any start spacing
# ============================================================================

[tasks]
prove
launch_bad
close_start

[options]
prove:       mode prove
prove:       depth 4
launch_bad:    mode bmc
launch_bad:    depth 640
close_start: mode cover
close_start: depth 180

[engines]
prove:       smtbmc z3
launch_bad:    abc bmc3
close_start: smtbmc yices

[script]
read_verilog -sv blackboxes.v
read_verilog -sv coder_counts.v coder_sequencer.v coder_datapath.v rate_cost.v clock_gate.v sram_256x64.v
prove:       read_verilog -formal -sv count_queue.sv
launch_bad:    read_verilog -formal -sv -D LAUNCH_BAD -D SCHEDULE count_queue.sv
close_start: read_verilog -formal -sv -D SCHEDULE count_queue.sv
hierarchy -top count_queue
proc
flatten
# Probe wires of the property file onto the nets inside the units
connect -nounset -set fetching       \u_counts.fetching
connect -nounset -set fetching_ahead \u_counts.fetching_ahead
connect -nounset -set first_holds    \u_counts.first_holds
connect -nounset -set second_holds   \u_counts.second_holds
connect -nounset -set gathered       \u_counts.gathered
connect -nounset -set room           \u_counts.room
connect -nounset -set issue          \u_counts.issue
connect -nounset -set load           \u_counts.load
connect -nounset -set pop            \u_counts.pop
connect -nounset -set complete       \u_counts.complete
connect -nounset -set start_write    \u_counts.start_write
connect -nounset -set writing        \u_counts.writing
connect -nounset -set ahead          \u_counts.u_sequencer.ahead
connect -nounset -set state          \u_counts.u_sequencer.state
connect -nounset -set words_left     \u_counts.words_left
connect -nounset -set next_address   \u_counts.next_address
connect -nounset -set gather_address \u_counts.gather_address
connect -nounset -set words          \u_counts.words
connect -nounset -set first_address  \u_counts.first_address
connect -nounset -set second_address \u_counts.second_address
connect -nounset -set read_gap       \u_counts.read_gap
connect -nounset -set write_gap      \u_counts.write_gap
connect -nounset -set slot           \u_counts.slot
connect -nounset -set gather_slot    \u_counts.gather_slot
connect -nounset -set reserved       \u_counts.reserved
connect -nounset -set filled         \u_counts.filled
connect -nounset -set queued         \u_counts.queued
connect -nounset -set s1_valid       \u_datapath.s1_valid
connect -nounset -set s1_last        \u_datapath.s1_last
connect -nounset -set costing_read   \u_rate_cost.costing_read
connect -nounset -set count_phase    \u_rate_cost.count_phase
connect -nounset -set read_busy      \u_rate_cost.read_busy
connect -nounset -set write_busy     \u_rate_cost.write_busy
connect -nounset -set coder_read_1   \u_rate_cost.coder_read_1
connect -nounset -set coder_read_2   \u_rate_cost.coder_read_2
connect -nounset -set coder_write_1  \u_rate_cost.coder_write_1
# Macros and registers behind a clock gate become free values
opt_clean
cutpoint t:ICGx1_ASAP7_75t_R %co2:+[GCLK,CLK] t:$dff %i
cutpoint -blackbox
prep -top count_queue
# The run launch_bad keeps the three labelled properties alone. Both runs on
# the schedule of the property file start from zeroed registers.
launch_bad:    chformal -assert -remove t:$check n:count_hold n:queue_depth n:write_order %u %u %d
launch_bad:    setundef -zero -init
close_start: setundef -zero -init
check -assert

[files]
# launch_bad reads the same RTL with the coder's launch modelled without the
# count-write term (LAUNCH_BAD in the property file), and must fail.
tests/formal/blackboxes.v
tests/formal/count_queue.sv
tests/formal/count_units.svh
tests/formal/count_invariants.svh
rtl/coder_counts.v
rtl/coder_sequencer.v
rtl/coder_datapath.v
rtl/rate_cost.v
rtl/clock_gate.v
rtl/sram_256x64.v
