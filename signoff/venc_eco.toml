# ============================================================================
# venc_eco.toml    Sign-off configuration of the engineering change
# ============================================================================

include = ["signoff/venc.limits.toml", "signoff/feed_points.toml", "signoff/venc_design.toml"]
name    = "venc_eco"
design  = "build/eco/design.json"

[files]
synth = "build/eco/flow/1_synth.v"
def   = "build/eco/flow/6_final.def"
gds   = "build/eco/flow/6_final.gds"

# ============================================================================
# Start of the change
# ============================================================================

# The released routed database (release 1.0) is the start. Pins, outline and
# placement are held, and so is the clock tree, since the change adds no
# register. The cells that the change takes out are the old logic of the
# line-start check and of the coder's launch, which no register reads any
# more; eco/eco.tcl lists them in build/eco/flow/eco_changes.txt.
[frozen]
start  = "build/flow/6_final.def"
keep   = ["pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["_067371_", "_067372_", "_068298_", "_090613_", "_092026_", "_092027_", "_093351_"]
reason = "the logic that the change replaces is taken out with its cells; no other start cell moves or goes"

# Targets of the change, set from the patch before the layout run: about 30
# logic gates and 20 inverters of the new check and launch condition, the
# old cells that they replace, no cell moved, and only the nets of the
# change routed again.
[[goal]]
figure = "cells_added"
max    = 60

[[goal]]
figure = "cells_removed"
max    = 40

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 200

# ============================================================================
# Rebuilt views
# ============================================================================

[[rebuilt]]
committed = "signoff/feed_points.toml"
built     = "build/eco/flow/feed_points.toml"

[[rebuilt]]
committed = "runs/offsets_eco.rst"
built     = "build/eco/flow/offsets.rst"

# ============================================================================
# Planted faults
# ============================================================================

# The faults of the release, in the patched copy that make eco-src writes.
[[fault]]
name    = "sr2_flags_kept"
patch   = "tests/faults/sr2_flags_kept.patch"
build   = "make eco-src"
fails   = "bench:run/test=geometry"
release = true

[[fault]]
name    = "sr4_drop_silent"
patch   = "tests/faults/sr4_drop_silent.patch"
build   = "make eco-src"
fails   = "bench:run/test=axi_faults"
release = true

[[fault]]
name    = "sr5_aresetn_ignored"
patch   = "tests/faults/sr5_aresetn_ignored.patch"
build   = "make eco-src"
fails   = "bench:run/test=resets_min"
release = true

[[fault]]
name    = "sr6_cost_truncated"
patch   = "tests/faults/sr6_cost_truncated.patch"
build   = "make eco-src"
fails   = "bench:run/test=slack"
release = true

[[fault]]
name    = "rf4_mode_not_held"
patch   = "tests/faults/rf4_mode_not_held.patch"
build   = "make eco-src"
fails   = "bench:run/test=geometry"
release = true

# The reset synchronisers' structure, judged on the synthesised patched
# copy without layout, as in the release's configuration.
[[fault]]
name    = "sr3_plain_stages"
patch   = "tests/faults/sr3_plain_stages.patch"
build   = "make eco-src && env FLOW_DIR=build/eco/flow DESIGN_JSON=build/eco/design.json SOURCE_ROOT=build/eco/src bash tests/faults/netlist_build.sh"
fails   = "crossings:unlisted/func"
release = true

# The change itself taken out: the copy keeps the released RTL and only the
# testbench patch, and the run of early line starts must fail (finding RF-7).
[[fault]]
name    = "rf7_fix_out"
build   = "make eco-src ECO_PATCHES=eco/tb.patch"
fails   = "bench:run/test=early_lines"
release = true
