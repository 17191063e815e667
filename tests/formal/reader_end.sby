# ============================================================================
# reader_end.sby    Reader end of precinct, coder_reader with pbuf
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
read_verilog -sv coder_reader.v coder_sequencer.v pbuf.v clock_gate.v sram_256x256.v
read_verilog -formal -sv reader_end.sv
hierarchy -top reader_end
proc
flatten
# Probe wires of the property file onto the nets inside the units
connect -nounset -set finish       \u_reader.finish
connect -nounset -set request_free \u_reader.request_free
connect -nounset -set room         \u_reader.room
connect -nounset -set pop          \u_reader.pop
connect -nounset -set issue        \u_reader.issue
connect -nounset -set load         \u_reader.load
connect -nounset -set fetching     \u_reader.fetching
connect -nounset -set words_left   \u_reader.words_left
connect -nounset -set words        \u_reader.words
connect -nounset -set reserved     \u_reader.reserved
connect -nounset -set filled       \u_reader.filled
connect -nounset -set sub          \u_reader.sub
connect -nounset -set state        \u_reader.u_sequencer.state
connect -nounset -set ahead        \u_reader.u_sequencer.ahead
connect -nounset -set phase        \u_pbuf.phase
connect -nounset -set returning_1  \u_pbuf.returning_1
connect -nounset -set returning_2  \u_pbuf.returning_2
connect -nounset -set returning_3  \u_pbuf.returning_3
# Macros and registers behind a clock gate become free values
opt_clean
cutpoint t:ICGx1_ASAP7_75t_R %co2:+[GCLK,CLK] t:$dff %i
cutpoint -blackbox
prep -top reader_end
# The bad run keeps the labelled property alone
bad: chformal -assert -remove t:$check n:reader_end %d
check -assert

[files]
# The make include writes the copies of the mutant and bad tasks to $FORMAL_COPY
tests/formal/blackboxes.v
tests/formal/reader_end.sv
prove:  rtl/coder_reader.v
mutant: ${FORMAL_COPY}/mutant/coder_reader.v
bad:    ${FORMAL_COPY}/bad/coder_reader.v
rtl/coder_sequencer.v
rtl/pbuf.v
rtl/clock_gate.v
rtl/sram_256x256.v
