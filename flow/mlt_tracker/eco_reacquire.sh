#!/usr/bin/env bash
# Tracker revision 2 in metal
set -euo pipefail

start=${1:?usage: flow/mlt_tracker/eco_reacquire.sh START_ODB ECO_DIR}
eco=${2:?usage: flow/mlt_tracker/eco_reacquire.sh START_ODB ECO_DIR}
threads=${THREADS:-4}
openroad="openroad -no_init -no_splash -exit -threads $threads"
digest=eco/reacquire/release-1.4.digest

# Check the inputs
[ -f "$start" ] || { echo "eco: no start database $start"; exit 1; }
[ -f "$digest" ] || { echo "eco: no base layer digest $digest"; exit 1; }
command -v openroad >/dev/null || { echo "eco: openroad is not installed"; exit 1; }
mkdir -p "$eco/logs"
eco=$(cd "$eco" && pwd)
export ECO_DIR=$eco THREADS=$threads

# Run one step, logged
step() {
    local name=$1
    shift
    echo "eco: running $name"
    "$@" > "$eco/logs/$name.log" 2>&1 || { tail -20 "$eco/logs/$name.log"; echo "eco: $name failed, see $eco/logs/$name.log"; exit 1; }
    grep '^eco: \|^base digest: ' "$eco/logs/$name.log" || true
}

# Stop unless the start has release 1.4's base layers
# The mirror step of the trunk stage can flip another cell in a rebuild, so the figures alone do not show this.
step digest env BASE_DIGEST="$eco/start.digest" BASE_LIST="$eco/start.list" $openroad -db "$start" scripts/base_digest.tcl
if ! diff <(grep -v '^#' "$digest") <(grep -v '^#' "$eco/start.digest"); then
    echo "eco: the start database's base layers differ from release 1.4's, see $eco/start.list"
    exit 1
fi
echo "eco: the start database has release 1.4's base layers"

# Copy the start
# The copy is the start of the frozen comparison.
rm -f "$eco/start.odb" "$eco/route_antenna_nets.txt"
cp "$start" "$eco/start.odb"
chmod a-w "$eco/start.odb"

# Make the change and route the changed nets
step edit env ECO_STEP=edit $openroad flow/mlt_tracker/eco_reacquire.tcl
step route env ECO_STEP=route $openroad flow/mlt_tracker/eco_route.tcl

# Add a spare diode to each net that breaks the antenna rule, and route again
if [ -s "$eco/route_antenna_nets.txt" ]; then
    cp "$eco/route_antenna_nets.txt" "$eco/diode_nets.txt"
    echo "eco: $(wc -l < "$eco/diode_nets.txt") changed nets break the antenna rule, so spare diodes join them"
    step edit_diodes env ECO_DIODES="$eco/diode_nets.txt" $openroad flow/mlt_tracker/eco_reacquire.tcl
    step route_diodes env ECO_STEP=route $openroad flow/mlt_tracker/eco_route.tcl
    if [ -s "$eco/route_antenna_nets.txt" ]; then
        echo "eco: antenna violations remain on $(tr '\n' ' ' < "$eco/route_antenna_nets.txt")"
        exit 1
    fi
fi

# Splice the new wiring into the edited design, report it and stream it
step splice env ECO_STEP=splice $openroad flow/mlt_tracker/eco_route.tcl
step report env ECO_STEP=report $openroad flow/mlt_tracker/eco_route.tcl
step stream env FLOW_BUILD="$eco" bash flow/mlt_tracker/stream.sh
echo "eco: wrote $eco/6_final.odb and $eco/6_final.gds"
