#!/bin/sh
# usage: run_model.sh NAME SOURCE EXPECT [CONSTANT=VALUE ...]
# EXPECT is "pass", or text that the failure report must contain.
set -u

name=$1
source=$2
expect=$3
shift 3

build=${MODEL_BUILD:-build/model}
mkdir -p "$build"
model="$build/$name.m"
log="$build/$name.log"

# constants
{ echo "-- made by models/run_model.sh from $source"; cat "$source"; } > "$model"
for setting in "$@"; do
  constant=${setting%%=*}
  value=${setting#*=}
  grep -q "^  $constant : " "$model" || { echo "$name: FAIL, no constant $constant in $source"; exit 1; }
  sed -i "s/^  $constant : .*/  $constant : $value;/" "$model"
  grep -q "^  $constant : $value;$" "$model" || { echo "$name: FAIL, could not set $constant"; exit 1; }
done

rumur --deadlock-detection stuck --threads 1 --output "$build/$name.c" "$model" > "$build/$name.rumur.log" 2>&1 \
  || { echo "$name: FAIL, rumur could not generate the checker"; exit 1; }
cc -std=c11 -O2 -mcx16 -o "$build/$name" "$build/$name.c" -lpthread \
  || { echo "$name: FAIL, the checker did not compile"; exit 1; }

# The limit is five minutes on one core, so a slower run fails.
timeout 300 "$build/$name" > "$log" 2>&1
status=$?
explored=$(grep -E "^[[:space:]]+[0-9]+ states, [0-9]+ rules fired in [0-9]+s\.$" "$log" | tail -1 | sed 's/^[[:space:]]*//')
[ -n "$explored" ] || { echo "$name: FAIL, no state count in $log (exit $status)"; exit 1; }
case $explored in
  "0 states"*|"1 states"*) echo "$name: FAIL, nothing explored"; exit 1 ;;
esac

if [ "$expect" = pass ]; then
  if [ $status -eq 0 ] && grep -q "No error found" "$log"; then
    echo "$name: pass, $explored"
    exit 0
  fi
  echo "$name: FAIL (exit $status), $explored"
  grep -E "Assertion failed|invariant .* failed|liveness .* violated|deadlock" "$log" | head -3
  exit 1
fi

if [ $status -ne 0 ] && grep -q "$expect" "$log"; then
  echo "$name: caught as expected ($expect), $explored"
  exit 0
fi
echo "$name: FAIL, planted bug not caught (exit $status), $explored"
exit 1
