#!/usr/bin/env bash
# Idle and partial-load power ratios

set -uo pipefail
cd "$(dirname "$0")/.."

usage() {
    cat <<'EOF'
usage: scripts/power_ratios.sh --placed [options]
       scripts/power_ratios.sh --top NETLIST --tile NETLIST [--top-spef SPEF] [--tile-spef SPEF] [options]
options: --out DIR (default build/power), --seed N, --reuse (keep activity already simulated in DIR),
         --workload-only (the workload run alone, for its power; no ratio is judged)
EOF
}

fail() {
    echo "POWER FAIL $*"
    exit 1
}

# Read the arguments
top_netlist=""
tile_netlist=""
top_spef=""
tile_spef=""
placed=0
out=build/power
seed=1
reuse=0
runs="workload partial idle"
while [ $# -gt 0 ]; do
    case "$1" in
        --placed) placed=1 ;;
        --top) top_netlist=$2; shift ;;
        --tile) tile_netlist=$2; shift ;;
        --top-spef) top_spef=$2; shift ;;
        --tile-spef) tile_spef=$2; shift ;;
        --out) out=$2; shift ;;
        --seed) seed=$2; shift ;;
        --reuse) reuse=1 ;;
        --workload-only) runs=workload ;;
        -h|--help) usage; exit 0 ;;
        *) usage; fail "unknown argument $1" ;;
    esac
    shift
done
mkdir -p "$out"

# Take a tool command or a setting from the Makefile and tools/tools.mk
make_value() {
    local name=$1
    shift
    printf 'print-value: ; @echo $(%s)\n' "$name" | make -s --no-print-directory -f Makefile -f - print-value "$@"
}

pnr_run=$(make_value PNR_RUN PNR_THREADS=4)
sim_run=$(make_value SIM_RUN)
platform_dir=$(make_value PLATFORM_DIR)
libraries="$(make_value TYPICAL_LIBS) $(make_value BANK_LIB)"
tile_typical_lib=$(make_value TILE_DIR)/resampler_tile_typical.lib
[ -n "$pnr_run" ] || fail "the Makefile gives no router command (PNR_RUN)"
[ -n "$sim_run" ] || fail "the Makefile gives no simulator command (SIM_RUN)"
[ -n "$(make_value SIM_ACTIVITY_RUN ACTIVITY_FILE=x ACTIVITY_SCOPE=x ACTIVITY_FROM_PS=0)" ] \
    || fail "the Makefile gives no activity run of the simulator (SIM_ACTIVITY_RUN)"

# Write the placed netlists and their wire estimates
if [ "$placed" -eq 1 ]; then
    for level in resampler_tile resampler; do
        database=build/$level/place.odb
        [ -f "$database" ] || fail "missing input $database"
        extra=""
        if [ "$level" = resampler ]; then
            [ -f "$tile_typical_lib" ] || fail "missing input $tile_typical_lib"
            extra=$tile_typical_lib
        fi
        echo "writing the placed netlist of $level"
        PLACED_DB=$database LIB_FILES="$libraries $extra" PLATFORM_DIR=$platform_dir OUT_DIR=$out DESIGN=$level \
            $pnr_run tests/power/export_placed.tcl > "$out/export_$level.log" 2>&1 \
            || { tail -20 "$out/export_$level.log"; fail "export of $level"; }
    done
    top_netlist=$out/resampler.v
    tile_netlist=$out/resampler_tile.v
    top_spef=$out/resampler.spef
    tile_spef=$out/resampler_tile.spef
fi

# Check the inputs
[ -n "$top_netlist" ] && [ -n "$tile_netlist" ] || { usage; fail "no netlists given"; }
for input in "$top_netlist" "$tile_netlist" $top_spef $tile_spef; do
    [ -s "$input" ] || fail "missing input $input"
done
grep -q "^module resampler_tile" "$tile_netlist" || fail "$tile_netlist holds no module resampler_tile"
grep -q "^module resampler\b" "$top_netlist" || fail "$top_netlist holds no module resampler"
echo "top netlist $top_netlist, wires ${top_spef:-none}"
echo "tile netlist $tile_netlist, wires ${tile_spef:-none}"

# Write the cell models for every threshold voltage
python3 tests/power/cell_models.py "$platform_dir/verilog/stdcell" "$out/cells.v" ICGx2_ASAP7_75t_L \
    || fail "cell models"

# List the sources of the RTL and the netlist runs
bench_sources="tb/resampler_ref_pkg.sv tb/resampler_tb.sv tests/power/power_harness.sv"
{
    echo rtl/resampler_pkg.sv
    ls rtl/*.sv | grep -v '^rtl/resampler_pkg.sv$'
    echo rtl/sim/fakeregfile_32x46.sv rtl/sim/ICGx2_ASAP7_75t_L.sv $bench_sources | tr ' ' '\n'
} > "$out/rtl.f"
{
    echo rtl/resampler_pkg.sv "$out/cells.v" rtl/sim/fakeregfile_32x46.sv rtl/sim/ICGx2_ASAP7_75t_L.sv
    echo "$tile_netlist" "$top_netlist" $bench_sources
} | tr ' ' '\n' > "$out/netlist.f"

scope=power_harness/bench/dut
for run in $runs; do
    mkdir -p "$out/$run"
    activity=$out/$run/activity.saif

    if [ "$reuse" -eq 1 ] && [ -s "$activity" ]; then
        echo "$run: activity kept from $activity"
    else
        rm -f "$activity"

        # Find the steady-state window on the RTL
        echo "$run: finding the window on the RTL"
        $sim_run -f "$out/rtl.f" --top power_harness +test=$run +seed=$seed > "$out/$run/rtl.log" 2>&1
        grep -q "^BENCH PASS" "$out/$run/rtl.log" || { tail -5 "$out/$run/rtl.log"; fail "$run: the RTL run fails"; }
        from_ps=$(sed -n "s/^POWER WINDOW $run from_ps \([0-9]*\) .*/\1/p" "$out/$run/rtl.log")
        [ -n "$from_ps" ] || fail "$run: the RTL run found no steady-state window"
        grep "^POWER WINDOW" "$out/$run/rtl.log"

        # Simulate the netlist and count the activity over the window
        echo "$run: simulating the netlist"
        start=$(date +%s)
        command=$(make_value SIM_ACTIVITY_RUN ACTIVITY_FILE="$activity" ACTIVITY_SCOPE="${scope//\//.}" ACTIVITY_FROM_PS="$from_ps")
        $command -f "$out/netlist.f" --top power_harness +test=$run +seed=$seed +window_from_ps=$from_ps \
            > "$out/$run/netlist.log" 2>&1
        if grep -q "^BENCH FAIL\|^POWER FAIL" "$out/$run/netlist.log" || ! grep -q "^POWER DONE $run" "$out/$run/netlist.log"; then
            grep "^BENCH FAIL\|^POWER" "$out/$run/netlist.log" | tail -5
            fail "$run: the netlist run did not complete its window"
        fi
        [ -s "$activity" ] || fail "$run: the netlist run wrote no activity"
        echo "$run: netlist run took $(( $(date +%s) - start )) s"
    fi

    # Give the activity to the cell pins
    python3 tests/power/pin_activity.py --saif "$activity" --scope "$scope" --top "$top_netlist" \
        --netlists "$tile_netlist" --out "$out/$run/pins.saif" --summary "$out/$run/signature.json" \
        || fail "$run: activity does not cover the netlist"

    # Analyse power at the typical corner
    echo "$run: power analysis"
    LIB_FILES="$libraries" TOP_NETLIST=$top_netlist TILE_NETLIST=$tile_netlist TOP_SPEF=$top_spef \
        TILE_SPEF=$tile_spef SDC_FILE=constraints/resampler.sdc ACTIVITY_FILE=$out/$run/pins.saif OUT_DIR=$out/$run \
        $pnr_run tests/power/power.tcl > "$out/$run/power.log" 2>&1 \
        || { tail -20 "$out/$run/power.log"; fail "$run: power analysis"; }
done

# Report the figures and the verdict
if [ "$runs" = workload ]; then
    echo "POWER workload run alone: no ratio judged"
    exit 0
fi
python3 tests/power/ratios.py "$out"
