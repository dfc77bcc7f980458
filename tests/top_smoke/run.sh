#!/bin/sh
# Top bring-up runs

set -eu
root=$(cd "$(dirname "$0")/../.." && pwd)
build="$root/build/top_rtl"
mkdir -p "$build"
cd "$root"

# List the sources, package first; extra sources may be given as arguments
{
  echo rtl/resampler_pkg.sv
  ls rtl/sim/*.sv
  ls rtl/*.sv | grep -v resampler_pkg.sv
  for source in "$@"; do echo "$source"; done
  echo tests/top_smoke/top_smoke_tb.sv
} > "$build/smoke.f"

# Take the lane counts of each case from the reference model
cases="workload partial extremes limits_high limits_low"
for name in $cases; do
  python3 tests/top_smoke/word_counts.py "tests/cases/$name" "$build/$name.count.hex"
done

# Build
echo "building the top with the testbench"
verilator --binary --timing -j 3 -Wno-fatal -Wno-lint -Wno-style \
  --top-module top_smoke_tb -f "$build/smoke.f" \
  --Mdir "$build/smoke_obj" -o smoke > "$build/smoke_build.log" 2>&1 \
  || { tail -20 "$build/smoke_build.log"; exit 1; }

# Run every case with eq_ready high, toggling and random
passed=0
failed=0
for name in $cases; do
  for mode in high:0 toggle:60 random:60 high:30; do
    ready=${mode%:*}
    gaps=${mode#*:}
    log="$build/smoke_${name}_${ready}_${gaps}.log"
    if "$build/smoke_obj/smoke" +case="tests/cases/$name" +counts="$build/$name.count.hex" \
        +ready="$ready" +gaps="$gaps" +seed=7 > "$log" 2>&1 \
        && grep -q "^PASS" "$log"; then
      passed=$((passed + 1))
    else
      failed=$((failed + 1))
    fi
    grep -E "^(PASS|FAIL|latency)" "$log" || echo "FAIL $name $ready: no result, see $log"
  done
done

# Hold eq_ready low until words are dropped, then check the stream around them
for name in workload partial; do
  log="$build/smoke_${name}_stall.log"
  if "$build/smoke_obj/smoke" +case="tests/cases/$name" +counts="$build/$name.count.hex" \
      +ready=high +stall_start=300 +stall_length=60 > "$log" 2>&1 \
      && grep -q "^PASS" "$log"; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi
  grep -E "^(PASS|FAIL)|overflow pulses" "$log" || echo "FAIL $name stall: no result, see $log"
done

echo "$passed passed, $failed failed"
test "$failed" -eq 0
