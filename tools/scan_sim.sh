#!/usr/bin/env bash
# Scan shift simulation of a layout netlist in poppy

set -u

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

netlist=${SCAN_NETLIST:-build/pnr/placed.v}
chains=${SCAN_CHAINS:-build/pnr/scan_chains.txt}
out=${SCAN_OUT:-build/checks/scan}
only_chain=${SCAN_ONLY_CHAIN:-}
models=${FLOW_HOME:?FLOW_HOME must name the flow installation}/platforms/asap7/verilog/stdcell
simulator=${SIM:-poppy}

fail() {
  echo "scan-shift: FAIL $1"
  exit 1
}

# Copy the inputs, so that a layout run that rewrites them cannot mix two versions
for input in "$netlist" "$chains"; do
  [ -r "$input" ] || fail "cannot read $input"
done
command -v "$simulator" > /dev/null || fail "no $simulator on PATH"
mkdir -p "$out"
cp "$netlist" "$out/netlist.v"
cp "$chains" "$out/scan_chains.txt"
echo "scan-shift: $netlist with the chains of $chains"

# Predict each chain's length and polarity from the netlist
python3 scripts/scan_chain_trace.py --netlist "$out/netlist.v" --chains "$out/scan_chains.txt" \
  --header "$out/scan_chains.svh"
trace_status=$?
[ $trace_status -le 1 ] || fail "the chain trace did not finish"

# Write the simulation copy of the netlist
python3 scripts/sim_netlist.py --netlist "$out/netlist.v" --output "$out/pau_sim.v" --models "$models" \
  --settle '^(SDFH|DLL)' || fail "no simulation copy of the netlist"

# Compile and run at once, four-state from X, without timing
libraries=""
for model in "$models"/asap7sc7p5t_*.v; do
  libraries="$libraries -v $model"
done
printf '%s\n' rtl/models/fakeregfile_128x64.sv rtl/models/fakeregfile_64x64.sv "$out/pau_sim.v" \
  tb/pau_scan_shift_tb.sv > "$out/files.f"
plusargs=""
[ -n "$only_chain" ] && plusargs="+chain=$only_chain"
echo "scan-shift: running"
timeout 900 "$simulator" sim -f "$out/files.f" $libraries -nospecify -I "$out" --top pau_scan_shift_tb --seed 1 \
  $plusargs > "$out/sim.log" 2>&1
sim_status=$?
grep -E '^(scan-shift|SCAN SHIFT)' "$out/sim.log"
if [ $sim_status -ne 0 ] || ! grep -q '^SCAN SHIFT PASS' "$out/sim.log"; then
  grep -q '^SCAN SHIFT' "$out/sim.log" || { echo "scan-shift: the simulation ended without a verdict (exit $sim_status)"; grep -i -m 10 error "$out/sim.log"; }
  fail "the simulation missed, see $out/sim.log"
fi
[ $trace_status -eq 0 ] || fail "the netlist trace found broken chains"
echo "scan-shift: every chain shifted as predicted"
