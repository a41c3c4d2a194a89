#!/bin/sh
# usage: check.sh NAME MODEL EXPECTED [CONSTANT=VALUE ...]
# EXPECTED is "pass" or the text of the property that must fail
set -eu
name=$1
model=$2
expected=$3
shift 3
build=${MODEL_BUILD:-build/model}
mkdir -p "$build"

: > "$build/$name.sed"
for setting in "$@"; do
  echo "s/^  ${setting%%=*}: .*;/  ${setting%%=*}: ${setting#*=};/" >> "$build/$name.sed"
done
sed -f "$build/$name.sed" "$model" > "$build/$name.m"
for setting in "$@"; do
  grep -q "^  ${setting%%=*}: ${setting#*=};" "$build/$name.m" || { echo "$name: no constant ${setting%%=*}"; exit 1; }
done

rumur --threads 4 --deadlock-detection off --pack-state off --output "$build/$name.c" "$build/$name.m"
cc -std=c11 -O2 -mcx16 -o "$build/$name" "$build/$name.c" -lpthread
start=$(date +%s)
status=0
timeout 300 "$build/$name" > "$build/$name.log" 2>&1 || status=$?
seconds=$(( $(date +%s) - start ))
states=$(sed -n 's/^\t\([0-9]*\) states, .*/\1/p' "$build/$name.log")

if [ "$status" -eq 124 ]; then
  echo "$name: FAIL, over 300 s"
  exit 1
fi
if [ "$expected" = pass ]; then
  if [ "$status" -eq 0 ] && grep -q "No error found" "$build/$name.log"; then
    echo "$name: pass, $states states, $seconds s"
    exit 0
  fi
  echo "$name: FAIL, see $build/$name.log"
  exit 1
fi
if [ "$status" -ne 0 ] && grep -q "$expected" "$build/$name.log"; then
  echo "$name: counterexample found as expected ($expected), $states states, $seconds s"
  exit 0
fi
echo "$name: FAIL, expected a counterexample for '$expected', see $build/$name.log"
exit 1
