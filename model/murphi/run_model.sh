#!/bin/sh
# run_model.sh SOURCE OUT SETTINGS EXPECT THREADS [SED-EDIT]
# SETTINGS is NAME=VALUE,... for the model's constants. With EXPECT empty the run must
# report no error, otherwise it must end in an error whose text contains EXPECT.
set -u
source=$1
out=$2
settings=$3
expect=$4
threads=$5
edit=${6:-}

cp "$source" "$out.m"
if [ -n "$edit" ]; then
  sed -i "$edit" "$out.m"
  if cmp -s "$source" "$out.m"; then
    echo "FAIL $(basename "$out"): edit does not apply"
    exit 1
  fi
fi
for pair in $(echo "$settings" | tr ',' ' '); do
  name=${pair%%=*}
  value=${pair#*=}
  if ! grep -q "^  $name: " "$out.m"; then
    echo "FAIL $(basename "$out"): no constant $name"
    exit 1
  fi
  sed -i "s/^  $name: .*/  $name: $value;/" "$out.m"
done

if ! rumur --quiet --threads "$threads" --output "$out.c" "$out.m" \
   || ! gcc -O2 -mcx16 -std=gnu11 -o "$out" "$out.c" -lpthread; then
  echo "FAIL $(basename "$out"): does not build"
  exit 1
fi

start=$(date +%s)
timeout 300 "$out" > "$out.log" 2>&1
rc=$?
seconds=$(( $(date +%s) - start ))
states=$(sed -n 's/^\t\([0-9]*\) states, .*/\1/p' "$out.log" | tail -1)
summary="$(basename "$out"): ${states:-?} states, ${seconds} s"

if [ $rc -eq 124 ]; then
  echo "FAIL $summary: time-out at 300 s"
  exit 1
fi
if [ -z "$expect" ]; then
  if [ $rc -eq 0 ] && grep -q "No error found" "$out.log"; then
    echo "PASS $summary"
    exit 0
  fi
  echo "FAIL $summary: $(grep -A2 'error trace for the error' "$out.log" | tail -1 | sed 's/^\s*//')"
  exit 1
fi
if [ $rc -ne 0 ] && grep -q "error(s) found" "$out.log" && grep -q -- "$expect" "$out.log"; then
  echo "PASS $summary: fails as expected ($expect)"
  exit 0
fi
echo "FAIL $summary: expected an error containing '$expect'"
exit 1
