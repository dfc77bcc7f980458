# Put every input port behind a buffer of its own
# Placement repair can leave logic straight on an input pin beside its buffer, so those loads
# move behind that buffer, or behind a new one where there is none. Clock ports are left alone.

set block [ord::get_db_block]
set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set moved 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$bterm getName] in $::port_buffer_skip} {
        continue
    }
    set buffer ""
    set others {}
    foreach iterm [$net getITerms] {
        if {$buffer eq "" && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
            set buffer [$iterm getInst]
        } else {
            lappend others $iterm
        }
    }
    if {[llength $others] == 0} {
        continue
    }
    if {$buffer eq ""} {
        set buffer [odb::dbInst_create $block $buffer_master "port_buffer_[$net getId]"]
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect [odb::dbNet_create $block "port_buffered_[$net getId]"]
        set box [$bterm getBBox]
        $buffer setLocation [$box xMin] [$box yMin]
        $buffer setPlacementStatus PLACED
    }
    set output [[$buffer findITerm Y] getNet]
    foreach iterm $others {
        $iterm disconnect
        $iterm connect $output
        incr moved
    }
}
puts "port buffers: $moved loads moved behind input buffers"
