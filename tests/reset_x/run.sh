#!/bin/bash
# usage: tests/reset_x/run.sh [--design design.json] [--build folder] [--case tests/cases/<patch of reset_x_tb.sv>]
set -uo pipefail
cd "$(dirname "$0")/../.."

build=build/reset_x
bench=tests/reset_x/reset_x_tb.sv
design=design.json
case_patch=""
while [ $# -gt 0 ]; do
  case "$1" in
    --design) design=${2:?}; shift 2 ;;
    --build) build=${2:?}; shift 2 ;;
    --case) case_patch=${2:?}; shift 2 ;;
    *) echo "usage: $0 [--design design.json] [--build folder] [--case patch]"; exit 2 ;;
  esac
done
flow_home=${FLOW_HOME:-/opt/orfs/flow}
mkdir -p $build

fail() {
  echo "reset_x: FAIL $1"
  exit 1
}

# kit memories without their specify blocks, which iverilog rejects
for memory in fakeram_256x128 fakeram7_256x34; do
  sed '/^ *specify/,/^ *endspecify/d' $flow_home/platforms/asap7/verilog/$memory.v > $build/$memory.v \
    || fail "cannot read the kit model $memory"
done

# iverilog rejects some RTL lines, so the bench runs on the yosys read_slang elaboration
[ -f "$design" ] || fail "no design list $design"
files=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' "$design") \
  || fail "cannot read the design list $design"
[ -n "$files" ] || fail "the design list $design names no file"
iverilog -g2012 -o $build/rtl_direct.vvp -s skua_apm $files $build/fakeram_256x128.v \
  $build/fakeram7_256x34.v tests/reset_x/icg_model.sv > $build/rtl_direct.log 2>&1
echo "iverilog on the RTL as written: $(grep -c ': error:' $build/rtl_direct.log) errors, see $build/rtl_direct.log"
cat > $build/elaborate.ys <<YOSYS
read_verilog -lib $build/fakeram_256x128.v $build/fakeram7_256x34.v
read_verilog -lib -sv tests/reset_x/icg_model.sv
read_slang $files --top skua_apm
hierarchy -top skua_apm
write_verilog -noattr $build/skua_apm_elaborated.v
YOSYS
timeout 120 yosys -q -l $build/elaborate.log $build/elaborate.ys > /dev/null || fail "yosys elaboration, see $build/elaborate.log"

# bench, with the bad input applied when asked
cp $bench $build/reset_x_tb.sv
if [ -n "$case_patch" ]; then
  patch -s $build/reset_x_tb.sv < "$case_patch" || fail "cannot apply $case_patch"
fi

iverilog -g2012 -o $build/reset_x.vvp -s reset_x_tb $build/reset_x_tb.sv $build/skua_apm_elaborated.v \
  $build/fakeram_256x128.v $build/fakeram7_256x34.v tests/reset_x/icg_model.sv \
  -l "$(yosys-config --datdir)/simlib.v" > $build/compile.log 2>&1 || fail "iverilog, see $build/compile.log"
timeout 60 vvp -n $build/reset_x.vvp > $build/sim.log 2>&1
status=$?
grep -v -e "^warning: ce_in=1" -e "^reset_x: " -e '\$finish called' $build/sim.log | tail -n 8
result=$(grep "^reset_x: " $build/sim.log | tail -n 1)
[ -n "$result" ] || fail "simulation ended without a result, status $status"
echo "$result"
[ $status -eq 0 ] && [ "$result" = "reset_x: pass" ]
