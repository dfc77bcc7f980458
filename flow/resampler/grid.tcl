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
set mesh_width 1.6
set mesh_offset [expr {fmod($tile_bottom + $lowest - $core_bottom, $mesh_pitch)}]
puts [format "top mesh: M8 offset %.3f um, pitch %.1f um" $mesh_offset $mesh_pitch]

# Build M1 and M2 rails under the cells and the M8 and M9 mesh
# Each net's M8 strap covers one tile M6 pin of the same net. The tile's pins of the two nets stand
# 2.7 um apart, so the VSS strap follows the VDD strap at that distance.
# The rails run parallel to M8, so thin M5 straps carry them up to the mesh.
define_pdn_grid -name top -voltage_domains CORE
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 5.28 -pitch $mesh_pitch -offset 0.3
add_pdn_stripe -grid top -layer M8 -width $mesh_width -spacing [expr {2.7 - $mesh_width}] -pitch $mesh_pitch -offset $mesh_offset -starts_with POWER
add_pdn_stripe -grid top -layer M9 -width $mesh_width -spacing [expr {$mesh_pitch / 2 - $mesh_width}] -pitch $mesh_pitch -offset 2.0
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M8} -cut_pitch {0.34 0.08} -max_rows 6
# Space the M8 to M9 cuts 114 nm apart, since pdngen's default array breaks the kit's spacing.
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch {0.114 0.114}

# Reach the tiles' M6 pins from M8
# Space the M6 to M8 cuts 340 by 80 nm, which the V6 spacing rule needs.
define_pdn_grid -name tiles -voltage_domains CORE -macro -cells resampler_tile
add_pdn_connect -grid tiles -layers {M6 M8} -cut_pitch {0.34 0.08} -split_cuts {M7 0.5}

# Reach the banks' M4 pins with M5 straps over each bank, joined to M8
define_pdn_grid -name banks -voltage_domains CORE -macro -cells fakeregfile_32x46 -halo {2.0 2.0 2.0 2.0}
add_pdn_stripe -grid banks -layer M5 -width 0.12 -spacing 0.6 -pitch 1.44 -offset 0.5
add_pdn_connect -grid banks -layers {M4 M5}
add_pdn_connect -grid banks -layers {M5 M8} -cut_pitch {0.34 0.08} -max_rows 6

pdngen

save_stage grid
