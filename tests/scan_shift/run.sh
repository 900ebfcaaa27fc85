#!/bin/bash
# usage: bash tests/scan_shift/run.sh NETLIST.v [OUTDIR]
set -uo pipefail

if [ $# -lt 1 ] || [ $# -gt 2 ]; then
  echo "usage: $0 NETLIST.v [OUTDIR]"
  exit 2
fi
source_dir=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$source_dir/../.." && pwd)
netlist=$(realpath -m "$1")
output=$(realpath -m "${2:-$root/build/scan_sim}")
flow_home=${FLOW_HOME:-/opt/orfs/flow}
export PYTHONDONTWRITEBYTECODE=1
start=$SECONDS

fail() {
  echo "scan_shift: FAIL $1"
  exit 1
}

for tool in python3 verilator; do
  command -v $tool > /dev/null || fail "$tool is not installed"
done
[ -f "$netlist" ] || fail "no netlist at $netlist"
mkdir -p "$output" || fail "cannot make $output"
rm -rf "$output/chains.json" "$output/stimulus.hex" "$output/scan_out.txt" "$output/cells.v" "$output/verilator"

# chains from the netlist
python3 "$source_dir/scan_chains.py" trace "$netlist" "$flow_home/platforms/asap7" "$output" || exit 1
cycles=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["cycles"])' "$output/chains.json")

# cell models from the kit liberty
python3 "$source_dir/cell_models.py" "$netlist" "$flow_home/platforms/asap7" "$output/cells.v" \
  || fail "cell models, see the message above"

# the C++ is built without optimization, because the build dominates the run and a shift of a few
# thousand cycles takes under a second either way. the simulation is two-state, so open inputs and
# memory outputs read 0 and the state before the first full load is never compared.
timeout 600 verilator --binary --timing -j 2 -fno-dfg -CFLAGS -O0 -Wno-fatal -Wno-lint -Wno-style \
  --top-module scan_shift_tb -Mdir "$output/verilator" -o scan_shift \
  "$source_dir/scan_shift_tb.sv" "$netlist" "$output/cells.v" > "$output/verilator.log" 2>&1 \
  || fail "verilator build, see $output/verilator.log"
timeout 120 "$output/verilator/scan_shift" +stimulus="$output/stimulus.hex" +samples="$output/scan_out.txt" \
  +cycles=$cycles > "$output/simulation.log" 2>&1 || fail "simulation, see $output/simulation.log"

echo "scan_shift: $((SECONDS - start)) s"
python3 "$source_dir/scan_chains.py" compare "$output"
