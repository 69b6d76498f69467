#!/bin/sh
# Build and run one Murphi model and check its verdict against EXPECT ("pass" or an error text)
set -eu

source_file=$1
name=$2
expect=$3
shift 3

build=${MODEL_BUILD:-build/model}
threads=${MODEL_THREADS:-4}
limit=${MODEL_TIMEOUT:-300}
mkdir -p "$build"

# constant overrides
cp "$source_file" "$build/$name.m"
for setting in "$@"; do
  constant=${setting%%=*}
  value=${setting#*=}
  grep -q "^  $constant: " "$build/$name.m" || { echo "FAIL $name: no constant $constant"; exit 1; }
  sed -i "s/^  $constant: .*;/  $constant: $value;/" "$build/$name.m"
done

rumur --quiet --deadlock-detection stuck --threads "$threads" \
  --output "$build/$name.c" "$build/$name.m"
cc -O2 -mcx16 -o "$build/$name" "$build/$name.c" -lpthread

start=$(date +%s.%N)
status=0
timeout "$limit" "$build/$name" > "$build/$name.log" 2>&1 || status=$?
end=$(date +%s.%N)
seconds=$(echo "$end - $start" | bc)
states=$(sed -n 's/^\s*\([0-9]*\) states, .*/\1/p' "$build/$name.log" | tail -n 1)

if [ "$status" -eq 124 ]; then
  echo "FAIL $name: timed out after $limit s"
  exit 1
fi
if [ -z "$states" ]; then
  echo "FAIL $name: no state count in $build/$name.log"
  exit 1
fi

if [ "$expect" = pass ]; then
  if [ "$status" -ne 0 ] || ! grep -q "No error found" "$build/$name.log"; then
    echo "FAIL $name: error found, see $build/$name.log"
    exit 1
  fi
  echo "PASS $name: $states states in $seconds s"
else
  if [ "$status" -eq 0 ] || ! grep -qF "$expect" "$build/$name.log"; then
    echo "FAIL $name: planted bug not caught as \"$expect\", see $build/$name.log"
    exit 1
  fi
  echo "PASS $name: caught \"$expect\" after $states states in $seconds s"
fi
