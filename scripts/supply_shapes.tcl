# Supply shapes of a routed database

# Write every wire and via of VDD and VSS, with each via's cut count, one per line:
#   NET wire LAYER X0 Y0 X1 Y1
#   NET via CUT_LAYER X0 Y0 X1 Y1 CUTS
# Run it in openroad on the database that sign-off's drop check read, with ODB and OUT set.
foreach name {ODB OUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "supply shapes: FAIL ($name not set)"
        exit 1
    }
}
read_db $::env(ODB)
set block [ord::get_db_block]
set units [expr {double([$block getDefUnits])}]
set stream [open $::env(OUT) w]
set count 0

# Count the cuts of a via from its own boxes
proc cut_count {via} {
    set cuts 0
    set layer ""
    foreach box [$via getBoxes] {
        if {[[$box getTechLayer] getType] eq "CUT"} {
            incr cuts
            set layer [[$box getTechLayer] getName]
        }
    }
    return [list $layer $cuts]
}

foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
        puts "supply shapes: FAIL (no net $net_name)"
        exit 1
    }
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            set corners [format "%.4f %.4f %.4f %.4f" [expr {[$box xMin] / $units}] [expr {[$box yMin] / $units}] \
                [expr {[$box xMax] / $units}] [expr {[$box yMax] / $units}]]
            if {![$box isVia]} {
                puts $stream "$net_name wire [[$box getTechLayer] getName] $corners"
                incr count
                continue
            }
            set via [$box getBlockVia]
            if {$via ne "NULL" && $via ne "" && [$via hasParams]} {
                set params [$via getViaParams]
                set layer [[$params getCutLayer] getName]
                set cuts [expr {[$params getNumCutRows] * [$params getNumCutCols]}]
            } elseif {$via ne "NULL" && $via ne ""} {
                lassign [cut_count $via] layer cuts
            } else {
                lassign [cut_count [$box getTechVia]] layer cuts
            }
            puts $stream "$net_name via $layer $corners $cuts"
            incr count
        }
    }
}
close $stream
puts "supply shapes: $count shapes in $::env(OUT)"
