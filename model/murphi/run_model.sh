#!/bin/sh
# usage: run_model.sh MODEL RUN EXPECT [CONSTANT=VALUE ...]
# EXPECT is "pass", or text that the counterexample must contain.
set -u
model=$1
run=$2
expect=$3
shift 3
build=${BUILD:-../../build/murphi}
threads=${THREADS:-4}
limit=${TIME_LIMIT:-300}
mkdir -p "$build"

# constants of this run
source="$build/$run.m"
cp "$model.m" "$source"
for setting in "$@"; do
  name=${setting%%=*}
  value=${setting#*=}
  if ! grep -q "^  $name: " "$source"; then
    echo "FAIL $run: $model.m has no constant $name"
    exit 1
  fi
  sed -i "s/^  $name: .*;/  $name: $value;/" "$source"
done

rumur --quiet --threads "$threads" --deadlock-detection stuck --output "$build/$run.c" "$source" || exit 1
cc -O2 -mcx16 -o "$build/$run" "$build/$run.c" -lpthread || exit 1
start=$(date +%s)
timeout "$limit" "$build/$run" > "$build/$run.log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))
states=$(sed -n 's/^[[:space:]]*\([0-9]*\) states, .*/\1/p' "$build/$run.log" | head -n 1)

if [ "$status" -eq 124 ]; then
  echo "FAIL $run: no verdict within $limit s"
  exit 1
fi
if [ "$expect" = pass ]; then
  if [ "$status" -eq 0 ] && grep -q "No error found" "$build/$run.log"; then
    echo "pass $run: $states states, $seconds s"
    exit 0
  fi
  echo "FAIL $run: $(grep -m 1 -A 2 'error trace' "$build/$run.log" | tail -n 1 | sed 's/^[[:space:]]*//')"
  exit 1
fi
if [ "$status" -ne 0 ] && grep -qF "$expect" "$build/$run.log"; then
  echo "counterexample $run: $expect, $states states, $seconds s"
  exit 0
fi
echo "FAIL $run: expected a counterexample with \"$expect\""
exit 1
