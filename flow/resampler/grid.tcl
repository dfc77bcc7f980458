# Top power grid

source $::env(FLOW_DIR)/load.tcl

# Connect the supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Find the phase of the tiles' M6 supply pins
# The tiles stand at whole strap pitches, so the lowest VDD pin of u_tile7 sets the M8 offset for all.
set block [ord::get_db_block]
set units [expr {double([$block getDefUnits])}]
set core_bottom [expr {[[$block getCoreArea] yMin] / $units}]
set core_left [expr {[[$block getCoreArea] xMin] / $units}]
set tile [$block findInst u_tile7]
set tile_bottom [expr {[[$tile getBBox] yMin] / $units}]
set lowest 1e9
foreach mpin [[[$tile getMaster] findMTerm VDD] getMPins] {
    foreach box [$mpin getGeometry] {
        set lowest [expr {min($lowest, ([$box yMin] + [$box yMax]) / 2.0 / $units)}]
    }
}
set mesh_pitch 10.8
set mesh_width 1.7
set mesh_offset [expr {fmod($tile_bottom + $lowest - $core_bottom, $mesh_pitch)}]
puts [format "top mesh: M8 offset %.3f um, pitch %.1f um" $mesh_offset $mesh_pitch]

# Find the strip between the last bank column and the east edge
set bank_east 0.0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeregfile_32x46"} {
        set bank_east [expr {max($bank_east, [[$inst getBBox] xMax] / $units)}]
    }
}
set core_right [expr {[[$block getCoreArea] xMax] / $units}]
# The core's M5 straps keep each net every 2.7 um, VDD and VSS 1.35 um apart. Their centres stand at
# 0.947 um past a multiple of 1.35 um from the die's edge, so that each lies 0.675 um from the centre
# of the nearest M7 strap over a tile (which stand every 2.7 um, centred 0.272 um past a multiple of
# 2.7 um) and their via stacks to M8 keep clear of the tiles' M7 to M8 cuts at the tiles' top and
# bottom edges. At 0.3 um past the core's edge the stacks fell on those straps, and sign-off's DRC
# found 36 faults of V7 spacing (45 nm) at x = 54.0 and 59.4 um and in the clock channel.
set m5_offset [expr {fmod(0.947 - $core_left + 13.5, 1.35)}]
set strip_offset [expr {$m5_offset + 1.35 + 2.7 * ceil(($bank_east + 2.0 - $core_left - $m5_offset - 1.35) / 2.7)}]
set strip_straps [expr {int(($core_right - 0.5 - $core_left - $strip_offset) / 2.7) + 1}]

# Build M1 and M2 rails under the cells and the M8 and M9 mesh
# M8 straps cover every tile M6 pin, whose nets alternate 2.7 um apart. At that pitch 1.7 um is the
# widest strap that keeps the 1 um spacing of wide metal, on M8 and on M9 alike, both of which allow
# at most 2 um of width.
# The rails run parallel to M8, so thin M5 straps carry them up to the mesh, each net every 2.7 um.
# At 5.4 um the rail segments between straps held 0.75 of the top's 1.74% drop on VSS at the
# workload's activity. The strip east of the banks is fed from one side only, so its M5 straps are
# doubled again, between the others.
define_pdn_grid -name top -voltage_domains CORE
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 1.23 -pitch [expr {$mesh_pitch / 4}] -offset $m5_offset
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 1.23 -pitch [expr {$mesh_pitch / 4}] -offset [expr {$strip_offset + 0.675}] -number_of_straps [expr {2 * $strip_straps}]
add_pdn_stripe -grid top -layer M8 -width $mesh_width -spacing [expr {2.7 - $mesh_width}] -pitch [expr {$mesh_pitch / 2}] -offset $mesh_offset -starts_with POWER
add_pdn_stripe -grid top -layer M9 -width $mesh_width -spacing [expr {2.7 - $mesh_width}] -pitch [expr {$mesh_pitch / 2}] -offset 2.0
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M8} -cut_pitch {0.34 0.08} -max_rows 6
# Space the M8 to M9 cuts 114 nm apart, since pdngen's default array breaks the kit's spacing.
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch {0.114 0.114}

# Reach the tiles' M6 pins from M8 through M7 straps over each tile
# M6 pins and M8 straps run side by side, so a direct via between them needs an M7 pad as long as
# the overlap, over M7's maximum width, and split single cuts leave M7 pads under its minimum
# height. M7 straps cross both instead, 0.544 um wide every 2.7 um, so that the current of a tile
# pin travels at most 1.35 um along it. The M6 to M7 cuts stand 78 nm apart for V6 spacing.
# The grid keeps 0.3 um above and below each tile free of the core's straps. The tiles stand at
# whole M8 pitches, off the row grid, and on the 439.6 um die the channels' M5 straps ended 60 nm
# from the tiles' bottom edges, inside M5's spacing to the abstract's obstruction: the router's
# last check counted 114 faults there.
define_pdn_grid -name tiles -voltage_domains CORE -macro -cells resampler_tile -halo {0 0.3 0 0.3}
add_pdn_stripe -grid tiles -layer M7 -width 0.544 -spacing [expr {$::env(TILE_STRAP_PITCH) / 2 - 0.544}] -pitch $::env(TILE_STRAP_PITCH) -offset $::env(TILE_STRAP_OFFSET)
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid tiles -layers {M7 M8} -cut_pitch {0.08 0.08}

# Reach the banks' M4 pins through M5, M6 and M7 straps over each bank, joined to M8
# Keep the bank grid 0.1 um inside the 2 um placement halo. At 2 um the core straps stopped short of
# the first rail row outside the halo, which was then joined to M5 only at the ends of the bank band.
# The drop analysis joins each M4 pin stripe of a bank at one node in the middle of the bank, so the
# widest VDD strap stands on that centre line, where its V4 array takes the stripe's current in place.
# The VSS straps flank it 0.72 um away. M6 straps lie under each M8 strap of their net, and M7 straps
# over the outer M5 straps and in the channels between banks join them to M8, so that the current of
# a bank enters along M6 and M7 at many points before it reaches the M5 straps.
set bank_centre 3.04
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeregfile_32x46"} {
        set bank_bottom [expr {[[$inst getBBox] yMin] / $units}]
        break
    }
}
set bank_m6_vdd [expr {$core_bottom + $mesh_offset - $bank_bottom}]
set bank_m6_vdd [expr {$bank_m6_vdd - $mesh_pitch / 2 * floor($bank_m6_vdd / ($mesh_pitch / 2))}]
set bank_m6_vss [expr {fmod($bank_m6_vdd + $mesh_pitch / 4, $mesh_pitch / 2)}]
puts [format "bank grid: M6 straps %.3f (VDD) and %.3f um (VSS) above each bank's lower edge" $bank_m6_vdd $bank_m6_vss]
define_pdn_grid -name banks -voltage_domains CORE -macro -cells fakeregfile_32x46 -halo {1.9 1.9 1.9 1.9}
add_pdn_stripe -grid banks -layer M5 -nets VDD -width 0.6 -pitch 10 -offset $bank_centre -number_of_straps 1
add_pdn_stripe -grid banks -layer M5 -nets VDD -width 0.312 -pitch 2.88 -offset [expr {$bank_centre - 1.44}] -number_of_straps 2
add_pdn_stripe -grid banks -layer M5 -nets VSS -width 0.312 -pitch 1.44 -offset [expr {$bank_centre - 2.16}] -number_of_straps 4
add_pdn_stripe -grid banks -layer M6 -nets VDD -width 0.544 -pitch 5.4 -offset $bank_m6_vdd -number_of_straps 4
add_pdn_stripe -grid banks -layer M6 -nets VSS -width 0.544 -pitch 5.4 -offset $bank_m6_vss -number_of_straps 4
add_pdn_stripe -grid banks -layer M7 -nets VDD -width 0.544 -pitch 1.44 -offset [expr {$bank_centre - 1.44}] -number_of_straps 3
add_pdn_stripe -grid banks -layer M7 -nets VSS -width 0.544 -pitch 4.32 -offset [expr {$bank_centre - 2.16}] -number_of_straps 2
add_pdn_connect -grid banks -layers {M4 M5}
add_pdn_connect -grid banks -layers {M5 M6} -cut_pitch {0.08 0.08}
add_pdn_connect -grid banks -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid banks -layers {M7 M8} -cut_pitch {0.08 0.08}

pdngen

save_stage grid
