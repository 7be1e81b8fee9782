#!/bin/sh
set -u
model=$1
name=$2
expect=$3
shift 3

here=$(cd "$(dirname "$0")" && pwd)
build=${BUILD:-$here/../../build/murphi}
threads=${THREADS:-4}
mkdir -p "$build"

for tool in cpp rumur "${CC:-cc}"; do
  if ! command -v "$tool" >/dev/null 2>&1; then
    echo "FAIL $name: $tool not found (apt-get install -y rumur)"
    exit 1
  fi
done

cpp -x c -P -undef -nostdinc "$@" "$here/$model.m" > "$build/$name.m" || exit 1
rumur --threads "$threads" --deadlock-detection stuck --output "$build/$name.c" "$build/$name.m" || exit 1
"${CC:-cc}" -std=gnu11 -O2 -mcx16 -o "$build/$name" "$build/$name.c" -lpthread || exit 1

start=$(date +%s)
"$build/$name" > "$build/$name.log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))
states=$(sed -n 's/^[[:space:]]*\([0-9]*\) states, .*/\1/p' "$build/$name.log")
found=$(grep -A 2 "error trace for the error" "$build/$name.log" | sed -n 3p | sed 's/^[[:space:]]*//; s/^.*m:[0-9.-]*: //')

if [ "$expect" = pass ]; then
  if [ $status -eq 0 ] && grep -q "No error found" "$build/$name.log"; then
    echo "PASS $name: no error, $states states, ${seconds} s"
    exit 0
  fi
  echo "FAIL $name: $found (see $build/$name.log)"
  exit 1
fi

if [ $status -ne 0 ] && grep -qF "$expect" "$build/$name.log"; then
  echo "PASS $name: found \"$expect\" after $states states, ${seconds} s"
  exit 0
fi
echo "FAIL $name: expected \"$expect\", got \"${found:-no error}\" (see $build/$name.log)"
exit 1
