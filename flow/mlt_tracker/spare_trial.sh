#!/usr/bin/env bash
# Tracker spare cell trial in metal
set -euo pipefail

routed=${1:?usage: flow/mlt_tracker/spare_trial.sh ROUTED_ODB [TRIAL_DIR]}
trial=${2:-${SPARE_TRIAL:-build/spare_trial}}
threads=${THREADS:-4}
openroad="openroad -no_init -no_splash -exit -threads $threads"
script=flow/mlt_tracker/spare_trial.tcl

# Check the inputs and keep away from the build's own folder
[ -f "$routed" ] || { echo "trial: no routed database $routed"; exit 1; }
command -v openroad >/dev/null || { echo "trial: openroad is not installed"; exit 1; }
command -v signoff >/dev/null || { echo "trial: signoff is not installed"; exit 1; }
mkdir -p "$trial"
trial=$(cd "$trial" && pwd)
if [ "$(cd "$(dirname "$routed")" && pwd)" = "$trial" ]; then
    echo "trial: the trial folder $trial holds the routed database, choose another"
    exit 1
fi
mkdir -p "$trial/logs"
export TRIAL_DIR=$trial THREADS=$threads

# Run one step of the trial, logged
step() {
    local name=$1
    shift
    echo "trial: running $name"
    "$@" > "$trial/logs/$name.log" 2>&1 || { tail -20 "$trial/logs/$name.log"; echo "trial: $name failed, see $trial/logs/$name.log"; exit 1; }
    grep '^trial: ' "$trial/logs/$name.log" || true
}

# Copy the routed database
# The copy is the start of the frozen comparison, and nothing else reads the routed database.
rm -f "$trial/start.odb"
cp "$routed" "$trial/start.odb"
chmod a-w "$trial/start.odb"
echo "trial: copied $routed to $trial/start.odb"

# Rewire the spares and route the changed nets
step edit env TRIAL_STEP=edit TRIAL_DIODE=0 $openroad $script
step route env TRIAL_STEP=route $openroad $script

# Add the spare diode when the long net breaks the antenna rule
# A diode needs no base layer change, because every module holds two open ones.
if [ "$(cat "$trial/route_antenna_count.txt")" != "0" ]; then
    echo "trial: the changed nets break the antenna rule, so the flop module's diode joins the long net"
    step edit_diode env TRIAL_STEP=edit TRIAL_DIODE=1 $openroad $script
    step route_diode env TRIAL_STEP=route $openroad $script
fi

# Splice the new wiring into the edited design and stream it
step splice env TRIAL_STEP=splice $openroad $script
step report env TRIAL_STEP=report $openroad $script
step stream env FLOW_BUILD="$trial" bash flow/mlt_tracker/stream.sh

# Sign off the frozen layers, the routing and the antennas
echo "trial: running signoff"
status=0
signoff run signoff/mlt_tracker.spare_trial.toml -D trial="$trial" --only frozen,routing,antenna \
    --out "$trial/signoff" -j "$threads" > "$trial/logs/signoff.log" 2>&1 || status=$?
tail -25 "$trial/logs/signoff.log"
echo "trial: signoff ended with status $status, see $trial/signoff"
exit $status
