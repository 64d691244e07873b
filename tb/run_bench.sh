#!/usr/bin/env bash
# Build the testbench and run every bench run

set -u

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

build=${BENCH_BUILD:-build/tb/obj}
period_ns=1.111
runs_file=tests/cases/bench_runs.txt

# Collect the sources in the order of design.json
rtl_files=$(ls rtl/models/*.sv rtl/*.sv)
tb_files="tb/pau_tb_pkg.sv tb/pau_ref_model.sv tb/pau_agent.sv tb/pau_host_link.sv
  tb/pau_apb_driver.sv tb/pau_channel_rules.sv tb/pau_tb.sv"

# Take the kit's models of the cells that the RTL instantiates
cell_dir="$FLOW_HOME/platforms/asap7/verilog/stdcell"
cell_libraries=""
for cell in $(grep -oh '[A-Za-z0-9]*_ASAP7_75t_R' rtl/*.sv | sort -u); do
  library=$(grep -l "^module $cell\b" "$cell_dir"/asap7sc7p5t_*_RVT_*.v | head -1)
  if [ -z "$library" ]; then
    echo "No kit model of $cell in $cell_dir"
    echo "0 passed, 1 failed"
    exit 1
  fi
  case " $cell_libraries " in
    *" -v $library "*) ;;
    *) cell_libraries="$cell_libraries -v $library" ;;
  esac
done

# Build as the sign-off bench does, with every variable starting from its own
# random value, so that no run depends on an all-zero start
echo "Building the testbench in $build"
mkdir -p "$build"
if ! verilator --cc --main --exe --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= \
    --x-initial unique --x-assign unique --output-groups 4 --output-split-cfuncs 1000 \
    --top-module pau_tb -Itb -Irtl/models -Irtl -Mdir "$build" -o pau_tb_sim \
    $cell_libraries $rtl_files $tb_files > "$build/build.log" 2>&1 \
  || ! make -s -C "$build" -f Vpau_tb.mk -j 4 OPT_FAST=-O1 OPT_GLOBAL=-O1 >> "$build/build.log" 2>&1; then
  grep -E '%Error|error:' "$build/build.log" | head -20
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
  "$build/pau_tb_sim" +verilator+seed+1 $plusargs +period_ns=$period_ns > "$log" 2>&1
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
