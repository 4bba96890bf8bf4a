#!/usr/bin/env bash
# Scan shift check
set -euo pipefail
cd "$(dirname "$0")/.."

netlist=${1:-${NETLIST:-build/flow/final.v}}
report=${2:-${SCAN_REPORT:-}}
out=${SCAN_BUILD:-build/scan-sim}
simulator=${SCAN_SIMULATOR:-verilator}
limit=${SCAN_TIMEOUT:-1800}
jobs=4
lib_dir=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM

# Close every run with a verdict line
finish() {
  status=$?
  if [ "$status" -eq 0 ]; then echo "SCAN SHIFT PASS"; else echo "SCAN SHIFT FAIL"; fi
  exit "$status"
}
trap finish EXIT
fail() {
  echo "scan: $*"
  exit 1
}

# Check the inputs
[ -f "$netlist" ] || fail "no netlist at $netlist"
if [ -z "$report" ] && [ -f "$(dirname "$netlist")/reports/scan_chains.txt" ]; then
  report=$(dirname "$netlist")/reports/scan_chains.txt
fi
if [ -n "$report" ]; then
  [ -f "$report" ] || fail "no chain report at $report"
  echo "scan: netlist $netlist, chain report $report"
else
  echo "scan: netlist $netlist, no chain report, so lengths are judged against the netlist only"
fi
[ -d "$lib_dir" ] || fail "no ASAP7 Liberty folder at $lib_dir"
mkdir -p "$out"
(cd "$out" && rm -rf obj scan_shift.vvp cells.v physical.v cells.log build.log run.log judge.log trace.json \
  reference.hex cells.txt)
start=$(date +%s)

# Trace the chains in the netlist
echo "scan: tracing the chains"
timeout "$limit" python3 tests/scan/scan_paths.py trace "$netlist" "$out/trace.json" --cells "$out/cells.txt" ||
  fail "the netlist trace failed"

# Write the expected lengths and pick the shift length
read -r chains cycles < <(python3 tests/scan/scan_paths.py expect "$out/trace.json" "$out/reference.hex" \
  ${report:+--report "$report"}) || true
[[ ${cycles:-} =~ ^[0-9]+$ ]] || fail "cannot set the expected chain lengths"

# Build cell models from the Liberty of every flavour; the functions are the same in every corner
echo "scan: building cell models from $lib_dir"
liberty=()
for vt in LVT SLVT RVT; do
  for group in AO_${vt}_TT_nldm_211120.lib.gz INVBUF_${vt}_TT_nldm_220122.lib.gz OA_${vt}_TT_nldm_211120.lib.gz \
    SIMPLE_${vt}_TT_nldm_211120.lib.gz SEQ_${vt}_TT_nldm_220123.lib; do
    liberty+=("read_liberty -ignore_miss_func $lib_dir/asap7sc7p5t_$group;")
  done
done
TMPDIR=/tmp timeout "$limit" yosys -q -l "$out/cells.log" -p "${liberty[*]} write_verilog -noattr $out/cells.v" \
  > /dev/null || fail "yosys could not build the cell models, see $out/cells.log"

# Check that every cell in the netlist has a model
models=(tb/models/ICGx2_ASAP7_75t_R.v tb/models/fakeram_256x64.v tb/models/fakeram_256x128.v)
: > "$out/physical.v"
missing=0
while read -r cell; do
  if grep -q "^module $cell(" "$out/cells.v" || grep -q "^module $cell\b" "${models[@]}"; then
    continue
  fi
  # Give every other clock gate size and flavour the model's function under its own name
  if [[ $cell =~ ^ICGx[0-9]+_ASAP7_75t_(L|SL|R)$ ]]; then
    sed "s/ICGx2_ASAP7_75t_R/$cell/g" tb/models/ICGx2_ASAP7_75t_R.v >> "$out/physical.v"
    continue
  fi
  # Give taps, fill and decaps empty models because they have no signal pins
  if [[ $cell =~ ^(TAPCELL|FILLER|DECAP) ]]; then
    printf 'module %s;\nendmodule\n' "$cell" >> "$out/physical.v"
    continue
  fi
  echo "scan: no simulation model for $cell"
  missing=$((missing + 1))
done < "$out/cells.txt"
[ "$missing" -eq 0 ] || fail "$missing cell types have no model"
sources=("$out/cells.v" "$out/physical.v" "${models[@]}" "$netlist" tests/scan/scan_shift_tb.sv)

# Build the simulation
echo "scan: building the $simulator simulation"
case $simulator in
  verilator)
    # Verilator has two states, so unknown bits can show only under Icarus. Random initial
    # values stand in for them, so that a flop the pattern never reaches gives wrong bits.
    timeout "$limit" verilator --binary --timing -j "$jobs" --top-module scan_shift_tb \
      -GCHAINS="$chains" -GCYCLES="$cycles" --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-MULTITOP \
      --x-assign unique --x-initial unique -CFLAGS -O1 --Mdir "$out/obj" -o scan_shift \
      "${sources[@]}" > "$out/build.log" 2>&1 ||
      { tail -20 "$out/build.log"; fail "verilator failed, see $out/build.log"; }
    run=("$out/obj/scan_shift" +verilator+rand+reset+2 +verilator+seed+7)
    ;;
  icarus)
    timeout "$limit" iverilog -g2012 -s scan_shift_tb -P scan_shift_tb.CHAINS="$chains" \
      -P scan_shift_tb.CYCLES="$cycles" -o "$out/scan_shift.vvp" "${sources[@]}" > "$out/build.log" 2>&1 ||
      { tail -20 "$out/build.log"; fail "iverilog failed, see $out/build.log"; }
    run=(vvp -n "$out/scan_shift.vvp")
    ;;
  *)
    fail "unknown simulator $simulator, use verilator or icarus"
    ;;
esac
echo "scan: built in $(( $(date +%s) - start )) s"

# Shift the pattern
timeout "$limit" "${run[@]}" +reference="$out/reference.hex" 2>&1 | tee "$out/run.log" |
  grep -v '^measure ' || fail "the simulation did not finish, see $out/run.log"
grep -q '^scan: simulation done' "$out/run.log" || fail "the simulation stopped early, see $out/run.log"

# Judge the measured lengths
python3 tests/scan/scan_paths.py judge "$out/trace.json" "$out/run.log" ${report:+--report "$report"} |
  tee "$out/judge.log" || fail "the chains do not shift as stitched"
echo "scan: done in $(( $(date +%s) - start )) s"
