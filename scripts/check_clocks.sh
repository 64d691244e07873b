#!/usr/bin/env bash
# Clock targets of a layout at every mode and corner

set -u

layout=${CHECK_LAYOUT:?set CHECK_LAYOUT to a layout database or DEF}
tool=${CHECK_TOOL:?set CHECK_TOOL to the timing tool command}
modes=${CHECK_MODES:-func shift}
corners=${CHECK_CORNERS:-SS TT FF}
out=${CHECK_OUT:-build/checks/clocks}
mkdir -p "$out"
table=$out/clock_table.txt

# Start the table
{
  echo "# Clock trees of $layout, without derates (ps); ! marks a miss"
  printf '%-6s %-3s %-10s %6s %9s %9s %8s %10s  %s\n' mode corner clock sinks earliest latest skew insertion verdict
} > "$table"
export CHECK_TABLE=$table CHECK_WORK=$out

# Measure each mode at each corner in a session of its own
failed=0
for mode in $modes; do
  for corner in $corners; do
    log=$out/${mode}_$corner.log
    echo "clocks: $mode at $corner"
    CHECK_MODE=$mode CHECK_CORNER=$corner timeout 600 $tool scripts/check_clocks.tcl > "$log" 2>&1
    status=$?
    grep -E '^clocks: ' "$log" | grep -v -E "^clocks: $mode at $corner (on|with)"
    if [ $status -ne 0 ]; then
      failed=$((failed + 1))
      if ! grep -q -E "^clocks: $mode at $corner: [0-9]+ misses" "$log"; then
        echo "clocks: $mode at $corner did not finish (exit $status), see $log"
        tail -n 5 "$log"
      fi
    elif ! grep -q -E "^clocks: $mode at $corner: every target met" "$log"; then
      failed=$((failed + 1))
      echo "clocks: $mode at $corner ended without a verdict, see $log"
    fi
  done
done

echo "clocks: table in $table"
cat "$table"
if [ $failed -ne 0 ]; then
  echo "clocks: FAIL in $failed of $(( $(echo $modes | wc -w) * $(echo $corners | wc -w) )) mode and corner runs"
  exit 1
fi
echo "clocks: every mode and corner met the targets"
