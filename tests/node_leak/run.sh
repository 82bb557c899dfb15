#!/bin/bash
# usage: tests/node_leak/run.sh [output folder]
set -euo pipefail

root="$(cd "$(dirname "$0")/../.." && pwd)"
output="$(mkdir -p "${1:-$root/build/node_leak}" && cd "${1:-$root/build/node_leak}" && pwd)"
threads=${NUM_CORES:-4}

for tool in verilator python3 timeout; do
    command -v "$tool" >/dev/null || { echo "NODE_LEAK FAIL: $tool not found"; exit 1; }
done

mapfile -t rtl < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$root/design.json")
period=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' "$root/design.json" || true)
if [ ${#rtl[@]} -eq 0 ] || [ -z "$period" ]; then
    echo "NODE_LEAK FAIL: no RTL files or core clock period read from design.json"
    exit 1
fi

verilator --binary --timing --timescale 1ns/1ps -j "$threads" \
    -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY \
    --x-initial unique --x-assign unique --top-module tagmatch_tb \
    --Mdir "$output/design" -o bench \
    "$root"/models/fakeram*.v "$root/models/ICGx1_ASAP7_75t_R.v" "${rtl[@]/#/$root/}" \
    "$root/tb/tm_reference.sv" "$root/tb/tagmatch_tb.sv" \
    > "$output/build.log" 2>&1 || { grep -m 5 '%Error' "$output/build.log" || true; echo "NODE_LEAK FAIL: the testbench does not build"; exit 1; }

# The bench reads WILD_ENTRIES from rtl/tagmatch.sv, so each run starts in the root.
cd "$root"
failed=0
for seed in 1 2 3; do
    log="$output/run_$seed.log"
    status=0
    timeout 300 "$output/design/bench" +verilator+seed+$seed +seed=$seed +test=full +case=node_leak \
        +period_ns="$period" > "$log" 2>&1 || status=$?
    if [ $status -eq 124 ]; then
        echo "NODE_LEAK FAIL: seed $seed did not end within 300 s"
        failed=1
        continue
    fi
    grep -q '^case full/node_leak' "$log" || { echo "NODE_LEAK FAIL: seed $seed did not run the case"; failed=1; continue; }
    verdict="$(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -n 1 || true)"
    echo "seed $seed: ${verdict:-no verdict}"
    grep -m 2 '^ERROR' "$log" || true
    [ "$verdict" = "BENCH PASS" ] || failed=1
done
if [ $failed -ne 0 ]; then
    echo "NODE_LEAK FAIL"
    exit 1
fi
echo "NODE_LEAK PASS"
