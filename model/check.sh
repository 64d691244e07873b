#!/bin/sh
# Model check runner

# Arguments: model file, run name, expected outcome (pass or fail), then
# constant overrides as NAME=VALUE. A fault run is good only when its verifier
# reports an error, and a crash, a time-out or a missing summary always fails.

set -u
model=$1
name=$2
expect=$3
shift 3

build=${BUILD:-../build/model}
threads=${THREADS:-4}
limit=${LIMIT:-290}
symmetry=${SYMMETRY:-off}
capacity=${CAPACITY:-8388608}
memory=${MEMORY:-}
mkdir -p "$build"
source="$build/$name.m"
cp "$model" "$source"

# apply the constant overrides of this run
for pair in "$@"; do
  const=${pair%%=*}
  value=${pair#*=}
  if ! grep -q "^  $const *:" "$source"; then
    echo "check: $name: no constant $const in $model"
    exit 1
  fi
  sed -i "s/^\(  $const *:\).*;/\1 $value;/" "$source"
done

echo "check: $name: generating verifier"
rumur --deadlock-detection off --threads "$threads" --symmetry-reduction "$symmetry" \
  --set-capacity "$capacity" --output "$build/$name.c" "$source" || exit 1
${CC:-gcc} -O2 -mcx16 -std=c11 -pthread -o "$build/$name" "$build/$name.c" || exit 1

echo "check: $name: running (limit ${limit} s${memory:+, memory ${memory} KiB}, symmetry $symmetry)"
start=$(date +%s)
(
  # cap the address space, so that a run out of memory stops with an error
  if [ -n "$memory" ]; then
    ulimit -v "$memory" || exit 1
  fi
  exec timeout "$limit" "$build/$name"
) > "$build/$name.log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))
states=$(sed -n 's/^[[:space:]]*\([0-9][0-9]*\) states, .*/\1/p' "$build/$name.log" | tail -1)
if [ "$status" -eq 124 ]; then
  echo "check: $name: FAIL, time limit reached after ${seconds} s"
  exit 1
fi
if grep -q "No error found" "$build/$name.log"; then
  outcome=pass
elif grep -q "error(s) found" "$build/$name.log"; then
  outcome=fail
  reason=$(grep -m1 -E 'failed|violated' "$build/$name.log" | sed 's/^[[:space:]]*//')
else
  echo "check: $name: FAIL, no summary in $build/$name.log"
  exit 1
fi

echo "check: $name: $outcome, ${states:-?} states, ${seconds} s${reason:+, $reason}"
if [ "$outcome" != "$expect" ]; then
  echo "check: $name: FAIL, expected $expect"
  exit 1
fi
echo "check: $name: OK"
