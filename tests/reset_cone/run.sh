#!/bin/bash
# usage: tests/reset_cone/run.sh [output folder]
set -euo pipefail

root="$(cd "$(dirname "$0")/../.." && pwd)"
output="$(mkdir -p "${1:-$root/build/reset_cone}" && cd "${1:-$root/build/reset_cone}" && pwd)"

for tool in yosys python3; do
    command -v "$tool" >/dev/null || { echo "RESET_CONE FAIL: $tool not found"; exit 1; }
done

for file in design.json tests/reset_cone/cone.py \
    models/fakeram_256x64.v models/fakeram_256x128.v models/fakeram7_64x28.v models/ICGx1_ASAP7_75t_R.v; do
    [ -f "$root/$file" ] || { echo "RESET_CONE FAIL: missing $file"; exit 1; }
done

mapfile -t rtl < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$root/design.json")

# Proc leaves every register as a plain or asynchronously reset flop in front
# of its multiplexers, so the cone below sees each D pin before any mapping
# folds an enable or a synchronous reset into the cell.
yosys -q -l "$output/elaborate.log" -p "
    read_verilog -sv -lib $root/models/fakeram_256x64.v $root/models/fakeram_256x128.v $root/models/fakeram7_64x28.v $root/models/ICGx1_ASAP7_75t_R.v
    read_slang ${rtl[*]/#/$root/}
    hierarchy -check -top tagmatch
    proc
    flatten
    opt_clean
    write_json $output/tagmatch.json
" > /dev/null 2>&1 || { tail -n 20 "$output/elaborate.log"; echo "RESET_CONE FAIL: elaboration"; exit 1; }

python3 "$root/tests/reset_cone/cone.py" "$output/tagmatch.json" | tee "$output/cone.log"
verdict="$(grep '^RESET_CONE ' "$output/cone.log" | tail -n 1 || true)"
[ "$verdict" = "RESET_CONE PASS" ]
