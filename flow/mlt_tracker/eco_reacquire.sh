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
# A route that leaves violations lists their places, and the change is made again with the spare cells there
# left free, at most three times. A net that breaks the antenna rule gets a spare diode beside its pin.
rm -f "$eco/blocked.txt" "$eco/diode_nets.txt"
touch "$eco/blocked.txt"
attempt=1
while :; do
    step edit_$attempt env ECO_BLOCKED="$eco/blocked.txt" ECO_DIODES="$eco/diode_nets.txt" \
        $openroad flow/mlt_tracker/eco_reacquire.tcl
    if env ECO_STEP=route $openroad flow/mlt_tracker/eco_route.tcl > "$eco/logs/route_$attempt.log" 2>&1; then
        grep '^eco: ' "$eco/logs/route_$attempt.log" || true
        if [ -s "$eco/route_antenna_nets.txt" ] && [ ! -s "$eco/diode_nets.txt" ]; then
            cp "$eco/route_antenna_nets.txt" "$eco/diode_nets.txt"
            echo "eco: $(wc -l < "$eco/diode_nets.txt") pins break the antenna rule, so spare diodes join them"
        elif [ -s "$eco/route_antenna_nets.txt" ]; then
            echo "eco: antenna violations remain on $(tr '\n' ' ' < "$eco/route_antenna_nets.txt")"
            exit 1
        else
            break
        fi
    else
        grep '^eco: \|Error' "$eco/logs/route_$attempt.log" || true
        [ -s "$eco/route_blocked.txt" ] || { echo "eco: route_$attempt failed, see $eco/logs/route_$attempt.log"; exit 1; }
        cat "$eco/route_blocked.txt" >> "$eco/blocked.txt"
        echo >> "$eco/blocked.txt"
        echo "eco: the route left violations at $(wc -l < "$eco/route_blocked.txt") places, so the change is made again around them"
    fi
    attempt=$((attempt + 1))
    [ $attempt -le 4 ] || { echo "eco: no clean route after three attempts"; exit 1; }
done

# Splice the new wiring into the edited design, report it and stream it
step splice env ECO_STEP=splice $openroad flow/mlt_tracker/eco_route.tcl
step report env ECO_STEP=report $openroad flow/mlt_tracker/eco_route.tcl
step stream env FLOW_BUILD="$eco" bash flow/mlt_tracker/stream.sh
echo "eco: wrote $eco/6_final.odb and $eco/6_final.gds"
