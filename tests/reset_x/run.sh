#!/bin/bash
# usage: tests/reset_x/run.sh [output folder]
set -euo pipefail

root="$(cd "$(dirname "$0")/../.." && pwd)"
output="$(mkdir -p "${1:-$root/build/reset_x}" && cd "${1:-$root/build/reset_x}" && pwd)"

for tool in yosys iverilog vvp; do
    command -v "$tool" >/dev/null || { echo "RESET_X FAIL: $tool not found"; exit 1; }
done

for file in rtl/tagmatch.sv tests/reset_x/reset_x_tb.sv \
    models/fakeram_256x64.v models/fakeram_256x128.v models/fakeram7_64x28.v models/ICGx1_ASAP7_75t_R.v; do
    [ -f "$root/$file" ] || { echo "RESET_X FAIL: missing $file"; exit 1; }
done

# packages are read ahead of the modules that import them
packages=$(grep -l '^package ' "$root"/rtl/*.sv | tr '\n' ' ' || true)
modules=$(grep -L '^package ' "$root"/rtl/*.sv | tr '\n' ' ')

# Yosys elaborates the RTL and turns every branch into a multiplexer, so an
# unknown select stays unknown instead of taking the else branch as an event
# simulator does. Icarus then simulates that netlist with the memory and clock
# gate models.
yosys -q -l "$output/elaborate.log" -p "
    read_verilog -sv -lib $root/models/fakeram_256x64.v $root/models/fakeram_256x128.v $root/models/fakeram7_64x28.v $root/models/ICGx1_ASAP7_75t_R.v
    read_slang $packages $modules
    hierarchy -check -top tagmatch
    proc
    bwmuxmap
    demuxmap
    write_verilog -noattr $output/tagmatch_elaborated.v
" > /dev/null 2>&1 || { tail -n 20 "$output/elaborate.log"; echo "RESET_X FAIL: elaboration"; exit 1; }

iverilog -g2012 -s reset_x_tb -o "$output/reset_x.vvp" \
    "$output/tagmatch_elaborated.v" "$root"/models/*.v "$root/tests/reset_x/reset_x_tb.sv" \
    > "$output/compile.log" 2>&1 || { cat "$output/compile.log"; echo "RESET_X FAIL: compile"; exit 1; }

# the verdict is the last RESET_X line, and vvp must also end cleanly
set +e
timeout 600 vvp -n "$output/reset_x.vvp" > "$output/simulate.log" 2>&1
status=$?
set -e
grep '^reset_x: .* is ' "$output/simulate.log" | head -n 10 || true
grep '^reset_x: hdr_ready' "$output/simulate.log" || true
verdict="$(grep '^RESET_X ' "$output/simulate.log" | tail -n 1 || true)"
echo "${verdict:-RESET_X FAIL: no verdict (exit $status)}"
[ "$status" -eq 0 ] && [ "$verdict" = "RESET_X PASS" ]
