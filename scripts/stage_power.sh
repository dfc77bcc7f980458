#!/usr/bin/env bash
# Full-load standard-cell power of a layout stage, with the workload's gate-level activity
#
# Writes the netlist and placement wire estimate of each level that is given as a stage database
# (tests/power/export_placed.tcl), runs the power ratios' workload run on both levels
# (scripts/power_ratios.sh --workload-only), and breaks its power down by cell class
# (scripts/power_cells.tcl, scripts/power_classes.py). A level can also be given as a netlist and
# SPEF, such as a routed one.

set -uo pipefail
cd "$(dirname "$0")/.."

usage() {
    cat <<'EOF'
usage: scripts/stage_power.sh --out DIR (--top-db DB | --top NETLIST --top-spef SPEF)
                              (--tile-db DB | --tile NETLIST --tile-spef SPEF) [--tile-lib LIB]
EOF
}

fail() {
    echo "STAGE POWER FAIL $*"
    exit 1
}

top_db=""
tile_db=""
top_netlist=""
tile_netlist=""
top_spef=""
tile_spef=""
tile_lib=""
out=""
while [ $# -gt 0 ]; do
    case "$1" in
        --top-db) top_db=$2; shift ;;
        --tile-db) tile_db=$2; shift ;;
        --top) top_netlist=$2; shift ;;
        --tile) tile_netlist=$2; shift ;;
        --top-spef) top_spef=$2; shift ;;
        --tile-spef) tile_spef=$2; shift ;;
        --tile-lib) tile_lib=$2; shift ;;
        --out) out=$2; shift ;;
        -h|--help) usage; exit 0 ;;
        *) usage; fail "unknown argument $1" ;;
    esac
    shift
done
[ -n "$out" ] || { usage; fail "no --out folder"; }
mkdir -p "$out"

make_value() {
    printf 'print-value: ; @echo $(%s)\n' "$1" | make -s --no-print-directory -f Makefile -f - print-value PNR_THREADS=4
}
pnr_run=$(make_value PNR_RUN)
platform_dir=$(make_value PLATFORM_DIR)
libraries="$(make_value TYPICAL_LIBS) $(make_value BANK_LIB)"
[ -n "$tile_lib" ] || tile_lib=$(make_value TILE_DIR)/resampler_tile_typical.lib
[ -n "$pnr_run" ] || fail "the Makefile gives no router command (PNR_RUN)"

# Write the netlist and wire estimate of each level given as a database
for level in resampler_tile resampler; do
    if [ "$level" = resampler ]; then database=$top_db; else database=$tile_db; fi
    [ -n "$database" ] || continue
    [ -f "$database" ] || fail "missing input $database"
    extra=""
    if [ "$level" = resampler ]; then
        [ -f "$tile_lib" ] || fail "missing input $tile_lib"
        extra=$tile_lib
    fi
    echo "writing the netlist and wire estimate of $level from $database"
    PLACED_DB=$database LIB_FILES="$libraries $extra" PLATFORM_DIR=$platform_dir OUT_DIR=$out DESIGN=$level \
        $pnr_run tests/power/export_placed.tcl > "$out/export_$level.log" 2>&1 \
        || { tail -20 "$out/export_$level.log"; fail "export of $level"; }
    if [ "$level" = resampler ]; then
        top_netlist=$out/resampler.v
        top_spef=$out/resampler.spef
    else
        tile_netlist=$out/resampler_tile.v
        tile_spef=$out/resampler_tile.spef
    fi
done

# The workload run, and the power of every cell by class
scripts/power_ratios.sh --workload-only --top "$top_netlist" --top-spef "$top_spef" --tile "$tile_netlist" \
    --tile-spef "$tile_spef" --out "$out" > "$out/power_ratios.log" 2>&1 \
    || { tail -5 "$out/power_ratios.log"; fail "workload run"; }
grep -q "^unannotated *0$" "$out/workload/annotation.txt" || fail "pins without activity, see $out/workload/unannotated.txt"
LIB_FILES="$libraries" TOP_NETLIST=$top_netlist TILE_NETLIST=$tile_netlist TOP_SPEF=$top_spef TILE_SPEF=$tile_spef \
    SDC_FILE=constraints/resampler.sdc ACTIVITY_FILE=$out/workload/pins.saif OUT_DIR=$out/workload \
    OUT_FILE=$out/cells.tsv $pnr_run scripts/power_cells.tcl > "$out/cells.log" 2>&1 \
    || { tail -20 "$out/cells.log"; fail "power of the cells"; }
python3 scripts/power_classes.py --power "$out/cells.tsv" --top "$top_netlist" --tile "$tile_netlist" \
    --lef $(make_value CELL_LEFS) $(make_value BANK_LEF) "$(dirname "$tile_lib")/resampler_tile.lef" \
    --delay-cell "$(make_value PORT_DELAY_CELL)" > "$out/classes.txt" \
    || { tail -5 "$out/classes.txt"; fail "power classes"; }
grep -v "^FIGURE .*|" "$out/classes.txt"
