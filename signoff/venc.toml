# ============================================================================
# venc.toml    Sign-off configuration of the encoder block
# ============================================================================

include = ["signoff/venc.limits.toml", "signoff/feed_points.toml", "signoff/venc_design.toml"]
design  = "design.json"

# The testbench builds with line coverage took over an hour each on this
# machine, a single compiler process apiece, so every time-out is tripled.
patience = 3

[files]
synth = "build/flow/1_synth.v"
def   = "build/flow/6_final.def"
gds   = "build/flow/6_final.gds"

# ============================================================================
# Rebuilt views
# ============================================================================

# The chip grid's feed points follow the M7 straps of the final layout.
[[rebuilt]]
committed = "signoff/feed_points.toml"
built     = "build/flow/feed_points.toml"

# The offset table handed to chip integration, as read from the routed
# database by make offset-table
[[rebuilt]]
committed = "runs/offsets.rst"
built     = "build/flow/offsets.rst"

# ============================================================================
# Planted faults
# ============================================================================

# Each patch reverts the fix of one review finding (design-review record,
# sections 2 and 3) in a copy of the project, and the named testbench run
# must fail on it. Only a release run plants them, because each one builds
# the testbench again.
[[fault]]
name    = "sr2_flags_kept"
patch   = "tests/faults/sr2_flags_kept.patch"
fails   = "bench:run/test=geometry"
release = true

[[fault]]
name    = "sr4_drop_silent"
patch   = "tests/faults/sr4_drop_silent.patch"
fails   = "bench:run/test=axi_faults,buffer_full"
release = true

[[fault]]
name    = "sr5_aresetn_ignored"
patch   = "tests/faults/sr5_aresetn_ignored.patch"
fails   = "bench:run/test=resets_min"
release = true

[[fault]]
name    = "sr6_cost_truncated"
patch   = "tests/faults/sr6_cost_truncated.patch"
fails   = "bench:run/test=slack"
release = true

[[fault]]
name    = "rf4_mode_not_held"
patch   = "tests/faults/rf4_mode_not_held.patch"
fails   = "bench:run/test=geometry"
release = true

# The reset synchronisers' structure is seen only in a netlist, so this
# fault is synthesised and judged without layout. The crossings check does
# not follow a clear to its flop's output, so the reset item passes on it.
# The clearing stages then cross into the other domains' synchronisers with
# no entry, because the listed sources are the plain last stages.
[[fault]]
name    = "sr3_plain_stages"
patch   = "tests/faults/sr3_plain_stages.patch"
build   = "bash tests/faults/netlist_build.sh"
fails   = "crossings:unlisted/func"
release = true
