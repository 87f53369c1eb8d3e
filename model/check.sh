#!/bin/sh
# Model check run

set -eu

model=$1
outdir=$2
case_file=${3:-}
threads=4
limit=300

name=$(basename "$model" .m)
mkdir -p "$outdir"

# apply the case override, whose run must fail with the expected message
if [ -n "$case_file" ]; then
  constant=$(sed -n 's/^override: *\([A-Z_0-9]*\) .*/\1/p' "$case_file")
  value=$(sed -n 's/^override: *[A-Z_0-9]* *\([0-9]*\).*/\1/p' "$case_file")
  expect=$(sed -n 's/^expect: *//p' "$case_file")
  if [ -z "$constant" ] || [ -z "$value" ] || [ -z "$expect" ]; then
    echo "FAIL $case_file: no override or expect line"
    exit 1
  fi
  name=$(basename "$case_file" .txt)
  sed "s/^  $constant: [0-9]*;/  $constant: $value;/" "$model" > "$outdir/$name.m"
  if cmp -s "$model" "$outdir/$name.m"; then
    echo "FAIL $name: constant $constant not found in $model"
    exit 1
  fi
  model=$outdir/$name.m
  echo "case $name: $constant = $value, expecting \"$expect\""
fi

# generate and compile the verifier
echo "generate $name"
rumur --threads $threads --output "$outdir/$name.c" "$model"
cc -O2 -mcx16 -o "$outdir/$name" "$outdir/$name.c" -lpthread

# run it, printing progress every million states
echo "run $name (limit ${limit}s)"
start=$(date +%s)
status=0
timeout $limit "$outdir/$name" > "$outdir/$name.log" 2>&1 || status=$?
elapsed=$(( $(date +%s) - start ))
awk '/states explored in/ { if ($3 % 1000000 == 0) print; next }
     /^Startstate|^Rule|^\t[a-zA-Z]/ { if (n++ < 60) print }' "$outdir/$name.log"
summary=$(grep -E '^[[:space:]]*[0-9]+ states, [0-9]+ rules fired' "$outdir/$name.log" || true)
echo "$name: status $status after ${elapsed}s, ${summary:-no summary}"

# judge the run
if [ $status -eq 124 ]; then
  echo "FAIL $name: time limit of ${limit}s reached"
  exit 1
fi
if [ -z "$case_file" ]; then
  if [ $status -ne 0 ] || ! grep -q 'No error found' "$outdir/$name.log"; then
    echo "FAIL $name: see $outdir/$name.log"
    exit 1
  fi
  echo "PASS $name"
else
  if [ $status -eq 0 ]; then
    echo "FAIL $name: the bad input passed"
    exit 1
  fi
  if ! grep -qF "$expect" "$outdir/$name.log"; then
    echo "FAIL $name: failed, but not with \"$expect\""
    exit 1
  fi
  echo "PASS $name: fails as expected"
fi
