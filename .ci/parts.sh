#!/bin/bash
set -u
cd "$(dirname "$0")/.."

# a third of the threads for the function checks, the rest for the flow
cores=${NUM_CORES:-3}
function_cores=$(( cores / 3 > 1 ? cores / 3 : 1 ))
flow_cores=$(( cores > function_cores ? cores - function_cores : 1 ))
logs=build/ci
placed=build/flow/results/asap7/tagmatch/base/3_place.odb
mkdir -p $logs
rm -f $logs/parts.txt $logs/*.log

# part NAME COMMAND...: one part with its own log, its status and its times
part() {
    local name=$1
    shift
    local start
    start=$(date +%s)
    echo "start $name"
    "$@" >"$logs/$name.log" 2>&1
    local result=$?
    echo "$name $result $start $(date +%s)" >>$logs/parts.txt
    echo "end $name, status $result"
    return $result
}
make_part() {
    local name=$1
    shift
    part "$name" make --no-print-directory "$@"
}

begin=$(date +%s)

# function checks
(
    part signoff signoff run signoff/tagmatch.toml -j $function_cores --only lock,design,bench,mutants,coverage --out build/signoff/ci
    part reset_x tests/reset_x/run.sh build/reset_x
    part reset_cone tests/reset_cone/run.sh build/reset_cone
    NUM_CORES=$function_cores part commit_window tests/commit_window/run.sh build/commit_window
) &
function_lane=$!

# The flow through placement, without the stage reports of make place, which
# time the design again for reading only. Once it is placed, its checks run
# side by side: the early sign-off on all threads but four, the flow checks
# on one, and the scan shift simulation, which builds its netlist model on
# three, once the function checks have left their threads.
early_cores=$(( cores > 5 ? cores - 4 : 1 ))
if make_part place orfs-place NUM_CORES=$flow_cores; then
    (
        make_part flow-checks flow-checks NUM_CORES=1
        make_part check-floorplan check-floorplan NUM_CORES=1
    ) &
    checks_lane=$!
    make_part early early NUM_CORES=$early_cores &
    early_lane=$!
    wait $function_lane
    if [ -f $placed ]; then
        make_part scan-sim scan-sim ODB=$placed
    fi
    wait $early_lane
    wait $checks_lane
else
    wait $function_lane
fi

# logs, then a table of the parts
for name in signoff reset_x reset_cone commit_window place flow-checks check-floorplan early scan-sim; do
    if [ -f $logs/$name.log ]; then
        echo
        echo "==== $name"
        cat $logs/$name.log
    fi
done

failed=0
echo
echo "part             status  minutes  ended at"
for name in signoff reset_x reset_cone commit_window place flow-checks check-floorplan early scan-sim; do
    line=$(grep "^$name " $logs/parts.txt 2>/dev/null)
    if [ -z "$line" ]; then
        printf "%-16s %6s\n" "$name" "not run"
        failed=1
        continue
    fi
    read -r _ result start end <<<"$line"
    awk -v name="$name" -v result="$result" -v start="$start" -v end="$end" -v begin="$begin" \
        'BEGIN { printf "%-16s %6s %8.1f %11.1f\n", name, result, (end - start) / 60, (end - begin) / 60 }'
    if [ "$result" -ne 0 ]; then
        failed=1
    fi
done
awk -v now="$(date +%s)" -v begin="$begin" 'BEGIN { printf "whole run %.1f minutes\n", (now - begin) / 60 }'
if [ $failed -ne 0 ]; then
    echo "CI FAIL"
    exit 1
fi
echo "CI PASS"
