#!/bin/bash
# Equivalence check of a netlist against the RTL reference
set -eu

work=$1
netlist=$2
reference=$3
stages=$4
scan=$5
wall_s=$6
threads=$7
golden_x=$8
shift 8
tools=$(cd "$(dirname "$0")" && pwd)

# Refuse a folder reached through a symbolic link, as the checker does
if [ "$(cd "$work" && pwd -P)" != "$work" ]; then
    echo "equiv: $work is not a real path"
    exit 5
fi

# Copy the inputs one folder below the working folder
echo "equiv: $netlist against $reference in $work"
rm -rf "$work/in" "$work/report.json" "$work/eqcheck.log"
mkdir -p "$work/in"
cp "$netlist" "$work/in/netlist.v"
cp "$reference" "$work/in/reference.v"
cp "$reference.boxes" "$work/in/reference.v.boxes"
cp -r "$stages" "$work/in/stages"

# Show what the reference leaves open; an x there must still match exactly unless golden_x says otherwise
findings=${reference%.v}.findings
[ -f "$findings" ] || { echo "equiv: $findings is missing"; exit 5; }
if grep -E '^(x|undriven|full_case|parallel_case) ' "$findings"; then
    echo "equiv: the reference leaves the values above open (golden_x: $golden_x)"
fi

# Hold scan in functional mode where the netlist has chains
constants=
if [ "$scan" = 1 ]; then
    constants="constants: {scan_en: 0, scan_mode: 0}"
fi

# Write the job
liberty=$(printf "'%s', " "$@")
sed -e "s|@LIBERTY@|${liberty%, }|" -e "s|@GOLDEN_X@|$golden_x|" -e "s|@WALL_S@|$wall_s|" \
    -e "s|@THREADS@|$threads|" -e "s|@CONSTANTS@|$constants|" "$tools/equiv.yaml.in" > "$work/job.yaml"

# Run the check; only exit 0 is a pass
cd "$work"
status=0
$EQUIV --config job.yaml > run.log 2>&1 || status=$?
grep -E 'Verdict|ERROR|error' run.log || tail -n 20 run.log
if [ $status -ne 0 ]; then
    echo "equiv: FAIL (exit $status), see $work/run.log"
    exit 1
fi
echo "equiv: PASS"
