#!/usr/bin/env bash
# Build the testbench and run every bench run

set -u

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

build=build/tb/obj
period_ns=1.111
runs_file=tests/cases/bench_runs.txt

# Collect the sources, packages first
rtl_files=$(ls rtl/*_pkg.sv 2>/dev/null; ls rtl/models/*.sv; ls rtl/*.sv | grep -v '_pkg\.sv$')
tb_files="tb/pau_tb_pkg.sv tb/pau_ref_model.sv tb/pau_agent.sv tb/pau_host_link.sv
  tb/pau_apb_driver.sv tb/pau_channel_rules.sv tb/pau_tb.sv"

# Take kit cells that the RTL instantiates from the platform's models
cell_libraries=""
for library in "$FLOW_HOME"/platforms/asap7/verilog/stdcell/asap7sc7p5t_*_RVT_*.v; do
  cell_libraries="$cell_libraries -v $library"
done

# Build with the simulator
echo "Building the testbench in $build"
mkdir -p "$build"
if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
    --top-module pau_tb -j 4 -Mdir "$build" -o pau_tb_sim $rtl_files $tb_files $cell_libraries \
    > "$build/build.log" 2>&1; then
  grep -E '%Error' "$build/build.log" | head -20
  echo "Build failed"
  echo "0 passed, 1 failed"
  exit 1
fi

# Run each line of the run list
passed=0
failed=0
total_start=$(date +%s.%N)
while read -r plusargs; do
  [ -z "$plusargs" ] && continue
  name=$(echo "$plusargs" | sed 's/^+//; s/ +/,/g')
  log="$build/run_${name//[^A-Za-z0-9_=,]/_}.log"
  start=$(date +%s.%N)
  "$build/pau_tb_sim" $plusargs +period_ns=$period_ns > "$log" 2>&1
  status=$?
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  last=$(grep -v '^- ' "$log" | grep -E 'BENCH (PASS|FAIL)' | tail -1)
  figures=$(grep '^FIGURE' "$log" | tr '\n' ' ')
  if [ "$status" -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' "$log"; then
    passed=$((passed + 1))
    printf '%-70s PASS %6.2f s %s\n' "$name" "$seconds" "$figures"
  else
    failed=$((failed + 1))
    printf '%-70s FAIL %6.2f s %s\n' "$name" "$seconds" "$figures"
    grep -m 3 '^ERROR' "$log" | sed 's/^/    /'
  fi
done < "$runs_file"
total=$(echo "$(date +%s.%N) - $total_start" | bc)
printf 'Runs took %.1f s together\n' "$total"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
