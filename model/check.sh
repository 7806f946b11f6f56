#!/bin/bash
# usage: check.sh MODEL RUN EXPECT [CONSTANT=VALUE ...]
# EXPECT is "pass", or the error text that the run must end on
set -u
model=$1
run=$2
expect=$3
shift 3

here=$(cd "$(dirname "$0")" && pwd)
build=${MODEL_BUILD:-$here/../build/model}
mkdir -p "$build"
cd "$build" || exit 1

# constants are set by editing a copy, and a name that matches no line fails
cp "$here/$model.m" "$run.m" || exit 1
for setting in "$@"; do
  name=${setting%%=*}
  value=${setting#*=}
  if ! grep -q "^  $name : [0-9]*;" "$run.m"; then
    echo "FAIL $run: no constant $name in $model.m"
    exit 1
  fi
  sed -i "s/^  $name : [0-9]*;/  $name : $value;/" "$run.m"
done

# a fault run is explored on one thread, because with two the first error
# found depends on their timing and can be another check than the expected one
threads=2
if [ "$expect" != pass ]; then
  threads=1
fi

rumur --threads "$threads" --deadlock-detection off --output "$run.c" "$run.m" > "$run.gen.log" 2>&1 || { echo "FAIL $run: rumur"; exit 1; }
cc -std=gnu11 -O2 -mcx16 -o "$run" "$run.c" -lpthread > "$run.cc.log" 2>&1 || { echo "FAIL $run: cc"; exit 1; }

start=$(date +%s)
timeout 300 "./$run" > "$run.out" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))
states=$(sed -n 's/^\t\([0-9]*\) states, .*/\1/p' "$run.out")

if [ "$status" -eq 124 ]; then
  echo "FAIL $run: time-out after ${seconds} s"
  exit 1
fi
if [ "$expect" = pass ]; then
  if [ "$status" -eq 0 ] && grep -q "No error found" "$run.out" && [ -n "$states" ]; then
    echo "PASS $run: $states states, ${seconds} s"
    exit 0
  fi
  echo "FAIL $run: exit $status, $(grep -A2 'error trace for' "$run.out" | sed -n 3p | sed 's/^\t//')"
  exit 1
fi

# a fault run passes only by failing on its own check, with a trace
if [ "$status" -eq 1 ] && grep -qF "$expect" "$run.out"; then
  echo "PASS $run: fails as expected ($expect), $states states, ${seconds} s"
  exit 0
fi
echo "FAIL $run: exit $status, expected \"$expect\""
exit 1
