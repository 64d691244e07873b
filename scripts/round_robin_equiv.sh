#!/usr/bin/env bash
# Round-robin rewrite equivalence
# Proves the arbiter of this checkout equal, state for state, to the one of a
# reference commit (the RTL freeze by default), at the snoop width of 32.
set -euo pipefail

reference=${1:-ad91d96}
width=${2:-32}
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

# Rename the two versions apart
git show "$reference:rtl/pau_round_robin.sv" | sed 's/module pau_round_robin/module round_robin_reference/' > "$work/reference.sv"
sed 's/module pau_round_robin/module round_robin_current/' rtl/pau_round_robin.sv > "$work/current.sv"

# Match registers and outputs by name, then prove by induction
cat > "$work/equiv.ys" <<SCRIPT
read_slang $work/reference.sv $work/current.sv -G WIDTH=$width --top round_robin_reference --top round_robin_current
proc
opt_clean
equiv_make round_robin_reference round_robin_current equiv
hierarchy -top equiv
flatten
proc
opt_clean
equiv_simple -seq 2
equiv_induct
equiv_status -assert
SCRIPT
echo "equiv: round-robin of $reference against this checkout, width $width"
if TMPDIR=/tmp yosys -q -l "$work/equiv.log" "$work/equiv.ys" > /dev/null; then
    echo "equiv: pass ($(grep -m1 -o 'Found [0-9]* \$equiv cells' "$work/equiv.log"))"
else
    grep -E 'Unproven|ERROR' "$work/equiv.log" | head -n 5
    echo "equiv: FAIL"
    exit 1
fi
