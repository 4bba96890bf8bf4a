#!/usr/bin/env bash
# Four-state reset check in Icarus
set -euo pipefail
cd "$(dirname "$0")/.."

out=build/fourstate
mkdir -p "$out"

# Collect the RTL in design.json order
mapfile -t rtl < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')

echo "fourstate: compiling ${#rtl[@]} RTL files with Icarus"
iverilog -g2012 -o "$out/fourstate.vvp" -s fourstate_tb \
  "${rtl[@]}" \
  tb/models/fakeram_256x64.v tb/models/fakeram_256x128.v tb/models/ICGx2_ASAP7_75t_R.v \
  tests/fourstate/fourstate_tb.sv 2>&1 | tee "$out/compile.log"

echo "fourstate: running the broken case, with an unknown core reset, which must fail"
vvp -n "$out/fourstate.vvp" +broken > "$out/broken.log"
if ! grep -q '^FOURSTATE FAIL' "$out/broken.log"; then
  echo "fourstate: the check did not fail on the broken case, see $out/broken.log"
  exit 1
fi
grep '^FOURSTATE FAIL' "$out/broken.log"

echo "fourstate: running"
vvp -n "$out/fourstate.vvp" | tee "$out/run.log"

# Judge only the closing verdict line
if grep -q '^FOURSTATE PASS' "$out/run.log"; then
  exit 0
fi
echo "fourstate: no pass verdict in $out/run.log"
exit 1
