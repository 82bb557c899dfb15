#!/bin/bash
# usage: tests/commit_window/run.sh [output folder]
set -euo pipefail

root="$(cd "$(dirname "$0")/../.." && pwd)"
output="$(mkdir -p "${1:-$root/build/commit_window}" && cd "${1:-$root/build/commit_window}" && pwd)"
here="$root/tests/commit_window"
threads=${NUM_CORES:-4}

for tool in verilator python3 make timeout; do
    command -v "$tool" >/dev/null || { echo "COMMIT_WINDOW FAIL: $tool not found"; exit 1; }
done

for file in design.json tb/tm_reference.sv tb/tagmatch_tb.sv tests/commit_window/tm_commit_probe.sv \
    tests/cases/commit_late.sh models/fakeram_256x64.v models/fakeram_256x128.v models/fakeram7_64x28.v \
    models/ICGx1_ASAP7_75t_R.v; do
    [ -f "$root/$file" ] || { echo "COMMIT_WINDOW FAIL: missing $file"; exit 1; }
done

# the RTL and the runs of the sign-off bench
mapfile -t rtl < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$root/design.json")
mapfile -t runs < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' "$root/design.json")
period=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' "$root/design.json")

# build NAME RTL...: the testbench with the probe bound into the update engine
build() {
    local name=$1
    shift
    verilator --binary --timing --timescale 1ns/1ps -j "$threads" \
        -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY \
        --x-initial unique --x-assign unique --top-module tagmatch_tb \
        --Mdir "$output/$name" -o bench \
        "$root"/models/fakeram*.v "$root/models/ICGx1_ASAP7_75t_R.v" "$@" \
        "$root/tb/tm_reference.sv" "$root/tb/tagmatch_tb.sv" "$here/tm_commit_probe.sv" \
        > "$output/$name.log" 2>&1 || { grep -m 5 '%Error' "$output/$name.log"; echo "COMMIT_WINDOW FAIL: $name does not build"; exit 1; }
}

# The bench reads WILD_ENTRIES from rtl/tagmatch.sv, so every run starts in the root.
cd "$root"
build design "${rtl[@]/#/$root/}"

# Flops without a reset start from the simulator's seed, so the runs take the seed
# that the sign-off runs take and then match them cycle for cycle.
failed=0
for plusargs in "${runs[@]}"; do
    name=$(echo "$plusargs" | tr -d '+' | tr ' ' ',')
    log="$output/run.$name.log"
    # shellcheck disable=SC2086
    timeout 300 "$output/design/bench" +verilator+seed+1 $plusargs +period_ns="$period" > "$log" 2>&1 || true
    verdict="$(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -n 1 || true)"
    commits="$(grep '^commits: ' "$log" | tail -n 1 || true)"
    printf '%-28s %s, %s\n' "$name" "${verdict:-no verdict}" "${commits:-no commits reported}"
    if [ "$verdict" != "BENCH PASS" ] || [ -z "$commits" ]; then
        grep -m 3 '^ERROR' "$log" || true
        failed=1
    fi
done

# A post committed 60 cycles late must fail the bound in the first directed case.
fault="$output/fault"
mkdir -p "$fault"
"$root/tests/cases/commit_late.sh" "$root/rtl/tm_update.sv" "$fault/tm_update.sv"
late=()
for file in "${rtl[@]}"; do
    if [ "$file" = rtl/tm_update.sv ]; then
        late+=("$fault/tm_update.sv")
    else
        late+=("$root/$file")
    fi
done
build late "${late[@]}"
timeout 300 "$output/late/bench" +verilator+seed+1 +test=directed +period_ns="$period" > "$fault/run.log" 2>&1 || true
if grep -q '^BENCH FAIL' "$fault/run.log" && grep -q 'committed at edge [0-9]*, after the latest edge' "$fault/run.log"; then
    echo "post committed 60 cycles late: rejected, as it must be"
    grep -m 1 'after the latest edge' "$fault/run.log"
else
    echo "COMMIT_WINDOW: the post committed 60 cycles late was not caught"
    tail -n 5 "$fault/run.log"
    failed=1
fi

if [ $failed -ne 0 ]; then
    echo "COMMIT_WINDOW FAIL"
    exit 1
fi
echo "COMMIT_WINDOW PASS"
