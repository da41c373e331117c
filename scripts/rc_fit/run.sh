#!/bin/sh
# Wire RC fit of a routed database's extraction
# Usage: scripts/rc_fit/run.sh ROUTED.def EXTRACTED.spef OUTPUT_DIR
# The fit behind the per-layer values in flow/settings.tcl (set_parasitic_estimates) ran on run 09's rerouted ECO
# database, build/flow/final.def and build/flow/final.spef.
set -e
here=$(dirname "$0")
[ $# -eq 3 ] || { echo "usage: $0 ROUTED.def EXTRACTED.spef OUTPUT_DIR" >&2; exit 2; }
mkdir -p "$3"
python3 "$here/parse_def.py" "$1" "$3/def_nets.tsv"
python3 "$here/parse_spef.py" "$2" "$3/spef_nets.tsv"
python3 "$here/fit_rc.py" --def-table "$3/def_nets.tsv" --spef-table "$3/spef_nets.tsv" \
    --set-rc "$FLOW_HOME/platforms/asap7/setRC.tcl" --label "all nets" > "$3/fit.txt"
cat "$3/fit.txt"
