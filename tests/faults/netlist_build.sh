#!/bin/bash
# ============================================================================
# netlist_build.sh    Synthesis and an unplaced DEF for the logic checks
# ============================================================================
# Run from the root of a project copy. The DEF takes the place of the final
# layout's, so only the checks that read the netlist alone may be judged on it.

set -euo pipefail

flow_dir=${FLOW_DIR:-build/flow}
design_json=${DESIGN_JSON:-design.json}
design_top=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["top"])' "$design_json")

# A copy of patched sources (SOURCE_ROOT) takes the findings of the project
make synth FLOW_DIR="$flow_dir" DESIGN_JSON="$design_json" ${SOURCE_ROOT:+SOURCE_ROOT="$SOURCE_ROOT"}

# The layout tool's command line stands in the tools' make include
layout_run=$(make -s --no-print-directory -f tools/tools.mk \
  --eval 'layout-command: ; @echo $(PNR_RUN)' layout-command)

# A DEF left from the layout must not stand in for a failed run
def="$flow_dir/6_final.def"
rm -f "$def"
mkdir -p "$flow_dir/logs"
env SYNTH_NETLIST="$flow_dir/1_synth.v" NETLIST_DEF="$def" DESIGN_TOP="$design_top" \
  $layout_run tests/faults/netlist_def.tcl > "$flow_dir/logs/netlist_def.log" 2>&1 \
  || { tail -20 "$flow_dir/logs/netlist_def.log"; exit 1; }
grep -q '^END DESIGN' "$def" || { echo "netlist_build: $def was not written"; exit 1; }
