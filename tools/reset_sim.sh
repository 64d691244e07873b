#!/usr/bin/env bash
# Four-state reset simulation of the RTL and the synthesized netlist in poppy

set -u

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

netlist=${RESET_NETLIST:-build/synth/pau.v}
out=${RESET_OUT:-build/checks/reset}
targets=${RESET_TARGETS:-rtl netlist}
design=${RESET_DESIGN:-design.json}
bench=${RESET_BENCH:-tb/pau_reset_x_tb.sv}
models=${FLOW_HOME:?FLOW_HOME must name the flow installation}/platforms/asap7/verilog/stdcell
simulator=${SIM:-poppy}

command -v "$simulator" > /dev/null || { echo "reset-x: FAIL no $simulator on PATH"; exit 1; }
mkdir -p "$out"

# Run the bench at the design's clock periods
# The bench's periods are localparams, so a copy is written with each set from the design file; a grade
# with another core period then runs at its own.
timed_bench=$out/$(basename "$bench")
python3 - "$design" "$bench" "$timed_bench" <<'PYTHON' || { echo "reset-x: FAIL cannot set the clock periods of $bench from $design"; exit 1; }
import json, re, sys
design, bench, output = sys.argv[1:]
periods = {clock["port"]: clock["period_ns"] for clock in json.load(open(design))["clocks"]}
names = {"core_clk": "CORE_PERIOD_NS", "lnk01_clk": "LINK01_PERIOD_NS", "lnk23_clk": "LINK23_PERIOD_NS", "pclk": "APB_PERIOD_NS"}
text = open(bench).read()
for port, name in names.items():
    pattern = r"(localparam real %s = )[0-9.]+;" % name
    if port not in periods or len(re.findall(pattern, text)) != 1:
        sys.exit("no single %s in %s or no %s in %s" % (name, bench, port, design))
    text = re.sub(pattern, lambda match: "%s%s;" % (match.group(1), periods[port]), text)
open(output, "w").write(text)
print("reset-x: periods from %s: %s" % (design, ", ".join("%s %.3f ns" % (port, periods[port]) for port in names)))
PYTHON

# Cell models that the RTL and the netlist instantiate
libraries=""
for model in "$models"/asap7sc7p5t_*.v; do
  libraries="$libraries -v $model"
done

failed=0
for target in $targets; do
  list=$out/$target.f
  options=""
  case $target in
    rtl)
      # The RTL as listed in the design file, macro models first
      python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$design" > "$list" || exit 1
      ;;
    netlist)
      # The netlist from X, with the platform's models and no timing
      if [ ! -r "$netlist" ]; then
        echo "reset-x: FAIL cannot read $netlist"
        failed=$((failed + 1))
        continue
      fi
      python3 scripts/sim_netlist.py --netlist "$netlist" --output "$out/pau_netlist.v" --models "$models" \
        --settle '^(DFF|SDF|DLL)' || { failed=$((failed + 1)); continue; }
      printf '%s\n' rtl/models/fakeregfile_128x64.sv rtl/models/fakeregfile_64x64.sv "$out/pau_netlist.v" > "$list"
      options="-nospecify"
      ;;
    *)
      echo "reset-x: FAIL unknown target $target"
      failed=$((failed + 1))
      continue
      ;;
  esac
  echo "$timed_bench" >> "$list"

  # Compile and run at once
  echo "reset-x: $target"
  log=$out/$target.log
  timeout 900 "$simulator" sim -f "$list" $libraries $options --top pau_reset_x_tb --seed 1 > "$log" 2>&1
  status=$?
  grep -E '^(reset-x|RESET X)' "$log"
  if [ $status -ne 0 ] || ! grep -q '^RESET X PASS' "$log"; then
    grep -q '^RESET X' "$log" || { echo "reset-x: $target ended without a verdict (exit $status), see $log"; grep -i -m 10 error "$log"; }
    echo "reset-x: $target FAIL"
    failed=$((failed + 1))
  else
    echo "reset-x: $target ok"
  fi
done

if [ $failed -ne 0 ]; then
  echo "reset-x: FAIL in $failed of $(echo $targets | wc -w) runs"
  exit 1
fi
echo "reset-x: no control output unknown after any reset"
