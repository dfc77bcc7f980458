# Layout picture with crowded places

# Read the DEF with its LEFs, since the open OpenROAD cannot read the router's database
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)
set block [ord::get_db_block]

# Drop the supply wires in this session only, so that the cells show
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        foreach wire [$net getSWires] {
            odb::dbSWire_destroy $wire
        }
    }
}

# Draw each place of the report with five or more violations as an M9 box
# The picture has no marker layer without the GUI, and M9 holds nothing else once the supply is gone.
set stream [open $::env(PICTURE_REPORT)]
set report [read $stream]
close $stream
set units [$block getDbUnitsPerMicron]
set marker_net [odb::dbNet_create $block CROWDED]
$marker_net setSpecial
set marker_wire [odb::dbSWire_create $marker_net ROUTED]
set marker_layer [[ord::get_db_tech] findLayer M9]
set places 0
set pattern {comment: (\d+) violations[^\n]*\n\s*bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)}
foreach {match count x0 y0 x1 y1} [regexp -all -inline $pattern $report] {
    if {$count >= 5} {
        odb::dbSBox_create $marker_wire $marker_layer [expr {round($x0 * $units)}] [expr {round($y0 * $units)}] \
            [expr {round($x1 * $units)}] [expr {round($y1 * $units)}] STRIPE
        incr places
    }
}
if {$places == 0} {
    error "congestion picture: no crowded place read from $::env(PICTURE_REPORT)"
}
puts "congestion picture: $places crowded places drawn"

save_image -resolution 0.5 $::env(PICTURE_PNG)
puts "wrote $::env(PICTURE_PNG)"
