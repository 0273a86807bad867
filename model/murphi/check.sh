#!/bin/sh
# Usage: check.sh MODEL.m BUILD_DIR [SED_SCRIPT EXPECTED_MESSAGE]
# Without a sed script the model must pass. With one, the edited model must
# fail with the expected message, which shows that the check can fail.
set -eu

model=$1
build=$2
name=$(basename "$model" .m)
mkdir -p "$build"

if [ $# -ge 4 ]; then
  name=$name.fault$(printf '%s' "$3" | cksum | cut -d' ' -f1)
  sed -e "$3" "$model" > "$build/$name.m"
  if cmp -s "$model" "$build/$name.m"; then
    echo "FAIL $name: the edit '$3' matched nothing"
    exit 1
  fi
  source=$build/$name.m
else
  source=$model
fi

# VERIFIER BUILD
rumur --threads 2 --output "$build/$name.c" "$source"
cc -std=c11 -O2 -mcx16 -o "$build/$name" "$build/$name.c" -lpthread

# RUN
start=$(date +%s)
status=0
timeout 300 "$build/$name" > "$build/$name.log" 2>&1 || status=$?
seconds=$(( $(date +%s) - start ))
states=$(sed -n 's/^[[:space:]]*\([0-9]*\) states, .*/\1/p' "$build/$name.log" | tail -n 1)

if [ $status -eq 124 ]; then
  echo "FAIL $name: time-out after 300 s"
  exit 1
fi

if [ $# -ge 4 ]; then
  if [ $status -ne 0 ] && grep -q "$4" "$build/$name.log"; then
    echo "PASS $name: edit '$3' caught ($4), ${seconds} s"
    exit 0
  fi
  echo "FAIL $name: edit '$3' not caught as '$4', see $build/$name.log"
  exit 1
fi

if [ $status -eq 0 ] && grep -q "No error found" "$build/$name.log"; then
  echo "PASS $name: ${states:-?} states, ${seconds} s"
  exit 0
fi
echo "FAIL $name: see $build/$name.log"
exit 1
