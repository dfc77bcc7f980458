#!/usr/bin/env bash
# Operand hold runs

set -u
cd "$(dirname "$0")/.."

usage="usage: scripts/operand_hold.sh [--seed N] [--mutate feeder|lane]"
build=${OPERAND_HOLD_BUILD:-build/operand_hold}
seed=1
mutation=""
while [ $# -gt 0 ]; do
  case "$1" in
    --seed|--mutate)
      [ $# -ge 2 ] || { echo "$usage"; echo "operand hold: FAIL (no value for $1)"; exit 1; }
      [ "$1" = --seed ] && seed=$2 || mutation=$2
      shift 2
      ;;
    *)
      echo "$usage"
      exit 1
      ;;
  esac
done

if [ -z "${SIM_RUN:-}" ]; then
  echo "operand hold: FAIL (no simulator command: run make operand-hold, or set SIM_RUN)"
  exit 1
fi
mkdir -p "$build"

# Change a copy of one RTL file, never the file itself
# feeder: bit 4 of lane_valid in the feeder of u_tile5 stuck at 1 from the first edge.
# lane: the tap and interval registers of every lane load at every edge.
swap=""
case "$mutation" in
  "")
    ;;
  feeder)
    swap=$build/mutant/window_feeder.sv
    mkdir -p "$(dirname "$swap")"
    sed -e "s/^\( *\)lane_valid <= \(.*\);/\1lane_valid <= (\2) | STUCK;/" \
        -e "/^ *logic tile_load;/i\\  localparam logic [LANES_PER_TILE-1:0] STUCK = (TILE == 5) ? LANES_PER_TILE'(1) << 4 : '0;" \
        rtl/window_feeder.sv > "$swap"
    changed=$(grep -c STUCK "$swap")
    [ "$changed" -eq 4 ] || { echo "operand hold: FAIL (the feeder mutation changed $changed lines, not 4)"; exit 1; }
    ;;
  lane)
    swap=$build/mutant/farrow_lane.sv
    mkdir -p "$(dirname "$swap")"
    sed "s/if (valid) begin/if (1'b1) begin/" rtl/farrow_lane.sv > "$swap"
    changed=$(grep -c "if (1'b1) begin" "$swap")
    [ "$changed" -eq 1 ] || { echo "operand hold: FAIL (the lane mutation changed $changed lines, not 1)"; exit 1; }
    ;;
  *)
    echo "$usage"
    exit 1
    ;;
esac
if [ -n "$swap" ]; then
  echo "mutation $mutation: using $swap in place of rtl/$(basename "$swap")"
  diff "rtl/$(basename "$swap")" "$swap" | sed 's/^/  /'
fi

# List one level's RTL, package first, with the changed copy in place of its namesake
list_sources() {
  echo rtl/resampler_pkg.sv
  for source in "$@"; do
    if [ -n "$swap" ] && [ "$(basename "$swap")" = "$(basename "$source")" ]; then
      echo "$swap"
    else
      echo "$source"
    fi
  done
  echo tests/operand_hold/operand_hold_pkg.sv
  echo tests/operand_hold/lane_operand_hold.sv
}

list_sources rtl/farrow_interpolator.sv rtl/farrow_lane.sv rtl/resampler_tile.sv > "$build/tile.f"
echo tests/operand_hold/operand_hold_tile_tb.sv >> "$build/tile.f"
list_sources $(ls rtl/*.sv | grep -v '^rtl/resampler_pkg.sv$') rtl/sim/fakeregfile_32x46.sv rtl/sim/ICGx2_ASAP7_75t_L.sv > "$build/top.f"
echo tests/operand_hold/operand_hold_top_tb.sv >> "$build/top.f"

# Run the tile alone, then the top
passed=0
failed=0
for level in tile top; do
  log=$build/$level.log
  echo "operand hold in the $level, seed $seed"
  $SIM_RUN -f "$build/$level.f" --top "operand_hold_${level}_tb" +seed="$seed" > "$log" 2>&1
  status=$?
  verdict=$(grep -E -m1 "^OPERAND-HOLD (PASS|FAIL) $level" "$log" || true)
  grep -E '^(lane |MISS|FAIL|[0-9]+ lanes)' "$log" | sed 's/^/  /'
  if [ "$status" -eq 0 ] && [ "$verdict" = "OPERAND-HOLD PASS $level" ]; then
    passed=$((passed + 1))
    echo "  $level pass"
  else
    failed=$((failed + 1))
    echo "  $level FAIL (exit $status, ${verdict:-no verdict}, see $log)"
  fi
done

echo "$passed passed, $failed failed"
if [ "$failed" -eq 0 ] && [ "$passed" -eq 2 ]; then
  echo "operand hold: PASS, every lane holds its multiplier operands while invalid"
  exit 0
fi
echo "operand hold: FAIL"
exit 1
