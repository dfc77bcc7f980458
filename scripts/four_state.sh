#!/usr/bin/env bash
# Four-state reset run

set -u
cd "$(dirname "$0")/.."

usage="usage: scripts/four_state.sh [--swap FILE]... (FILE stands in for the RTL file of its name)"
build=${FOUR_STATE_BUILD:-build/four_state}
seeds=${FOUR_STATE_SEEDS:-"1 2 3"}
swaps=()
while [ $# -gt 0 ]; do
  case "$1" in
    --swap)
      [ $# -ge 2 ] && [ -f "$2" ] || { echo "$usage"; echo "four-state: FAIL (no file to swap in)"; exit 1; }
      swaps+=("$2")
      shift 2
      ;;
    *)
      echo "$usage"
      exit 1
      ;;
  esac
done

# Take the simulator command from the tool layer unless the caller gives it
simulator=${SIM_RUN:-$(make -s --no-print-directory -f tools/tools.mk -f - print-sim 2>/dev/null <<'EOF'
print-sim:
	@echo $(SIM_RUN)
EOF
)}
if [ -z "$simulator" ]; then
  echo "four-state: FAIL (no simulator command: set SIM_RUN, or define it in tools/tools.mk)"
  exit 1
fi

# List the sources, package first, with any swapped file in place of its namesake
mkdir -p "$build"
{
  echo rtl/resampler_pkg.sv
  for source in $(ls rtl/*.sv | grep -v '^rtl/resampler_pkg.sv$'); do
    replacement=$source
    for swap in "${swaps[@]+"${swaps[@]}"}"; do
      if [ "$(basename "$swap")" = "$(basename "$source")" ]; then
        replacement=$swap
      fi
    done
    echo "$replacement"
  done
  echo rtl/sim/fakeregfile_32x46.sv
  echo rtl/sim/ICGx2_ASAP7_75t_L.sv
  echo tests/four_state/four_state_tb.sv
} > "$build/files.f"
for swap in "${swaps[@]+"${swaps[@]}"}"; do
  if ! grep -qx "$swap" "$build/files.f"; then
    echo "four-state: FAIL ($swap replaces no RTL file)"
    exit 1
  fi
  echo "using $swap in place of rtl/$(basename "$swap")"
done

# Run from power-up in four states, once for each seed
passed=0
failed=0
for seed in $seeds; do
  log="$build/seed_$seed.log"
  echo "four-state run, seed $seed"
  $simulator -f "$build/files.f" --top four_state_tb +seed="$seed" > "$log" 2>&1
  status=$?
  verdict=$(grep -E -m1 '^FOUR-STATE (PASS|FAIL)' "$log" || true)
  grep -E '^\[[0-9]+\] (FAIL|.*released|.*loaded|.*taken)' "$log" | sed 's/^/  /'
  if [ "$status" -eq 0 ] && [ "$verdict" = "FOUR-STATE PASS" ]; then
    passed=$((passed + 1))
    echo "  seed $seed pass"
  else
    failed=$((failed + 1))
    echo "  seed $seed FAIL (exit $status, ${verdict:-no verdict}, see $log)"
  fi
done

echo "$passed passed, $failed failed"
if [ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]; then
  echo "four-state: PASS, no unknown control output after reset"
  exit 0
fi
echo "four-state: FAIL"
exit 1
