#!/bin/sh
# usage: check.sh MODEL pass|fail [CONSTANT=VALUE ...]
# Builds one configuration of model/murphi/MODEL.m with rumur and runs it.
# Exits 0 when the outcome matches the expectation, 1 otherwise.
set -eu

model=$1
expect=$2
shift 2

here=$(cd "$(dirname "$0")" && pwd)
build=${MURPHI_BUILD:-$here/../../build/h_murphi}
threads=${MURPHI_THREADS:-4}
limit=${MURPHI_TIME_LIMIT:-300}
mkdir -p "$build"

name=$model
for setting in "$@"; do
  name=${name}_$(echo "$setting" | tr '=' '_')
done
source=$build/$name.m
cp "$here/$model.m" "$source"

for setting in "$@"; do
  key=${setting%%=*}
  value=${setting#*=}
  grep -q "^  $key: " "$source" || { echo "$name: no constant $key"; exit 1; }
  sed -i "s/^  $key: .*;/  $key: $value;/" "$source"
done

rumur --quiet --threads "$threads" --deadlock-detection off --output "$build/$name.c" "$source"
cc -O2 -mcx16 -o "$build/$name" "$build/$name.c" -lpthread

start=$(date +%s)
status=0
timeout "$limit" "$build/$name" > "$build/$name.log" 2>&1 || status=$?
seconds=$(( $(date +%s) - start ))

if [ "$status" -eq 124 ]; then
  outcome=timeout
elif grep -q "No error found" "$build/$name.log"; then
  outcome=pass
elif grep -q "error(s) found" "$build/$name.log"; then
  outcome=fail
else
  outcome=broken
fi

states=$(grep -o "[0-9]* states, [0-9]* rules fired" "$build/$name.log" | tail -1 || true)
reason=$(grep -A2 "error trace for" "$build/$name.log" | tail -1 | sed 's/^[[:space:]]*//' || true)
echo "$name: $outcome ($states, ${seconds} s) $reason"

[ "$outcome" = "$expect" ]
