#!/usr/bin/env bash
set -euo pipefail

name=$1
source=$2
expect=$3
build=$4
shift 4

: "${RUMUR:=rumur}"
: "${MODEL_THREADS:=2}"
: "${MODEL_TIMEOUT:=300}"
: "${MODEL_DEADLOCK:=stuttering}"
: "${CC:=cc}"

mkdir -p "$build"
model="$build/$name.m"
cp "$source" "$model"

# CONSTANT OVERRIDES
for setting in "$@"; do
  constant=${setting%%=*}
  value=${setting#*=}
  if ! grep -q "^  $constant: " "$model"; then
    echo "MODEL $name FAIL: no constant $constant in $source"
    exit 1
  fi
  sed -i "s/^  $constant: [^;]*;/  $constant: $value;/" "$model"
done

# GENERATE AND BUILD
# expect is "pass" or the error text that the verifier must report
rumur_flags=(--threads "$MODEL_THREADS" --deadlock-detection "$MODEL_DEADLOCK")
"$RUMUR" "${rumur_flags[@]}" "$model" --output "$build/$name.c"
"$CC" -O2 -mcx16 -o "$build/$name" "$build/$name.c" -lpthread

# RUN
start=$(date +%s)
status=0
timeout "$MODEL_TIMEOUT" "$build/$name" > "$build/$name.log" 2>&1 || status=$?
seconds=$(( $(date +%s) - start ))
summary=$(grep -A2 "^State Space Explored" "$build/$name.log" | tail -1 | sed 's/^[[:space:]]*//')

if [ "$status" -eq 124 ]; then
  echo "MODEL $name FAIL: time-out after $MODEL_TIMEOUT s"
  exit 1
fi
if [ "$expect" = pass ]; then
  if [ "$status" -ne 0 ] || ! grep -q "No error found" "$build/$name.log"; then
    echo "MODEL $name FAIL: exit $status, see $build/$name.log"
    exit 1
  fi
else
  if [ "$status" -eq 0 ] || ! grep -A2 "error trace for" "$build/$name.log" | grep -qF "$expect"; then
    echo "MODEL $name FAIL: expected the error \"$expect\", exit $status, see $build/$name.log"
    exit 1
  fi
fi
echo "MODEL $name PASS ($expect) in $seconds s: $summary"
