# Clock gates that drive their own registers
#
# The tree builder puts a cluster buffer behind every clock gate, and sized almost all of these leaf
# buffers BUFx12f for the 13 to 15 registers that most gates enable: an ICGx2 reaches about 55 ps
# of slew at the slow corner on that load. At full load the gates are open, and a BUFx12f's internal
# power alone is about 8.5 uW there, so that the leaf buffers behind the gates drew some 40% of the
# clock buffers' power in both levels (runs/2026-12-25-power-recovery.rst). An ICGx4 has the same
# clock pin load as an ICGx2 and drives that load at about 32 ps, an ICGx5 at about 28 ps.
#
# For each gate whose gated clock feeds one leaf buffer, which feeds only registers, and whose
# registers lie close to the gate, the gate is made ICGx4 or ICGx5 of its own threshold voltage, by
# the span of its registers, and drives them itself; the leaf buffer goes. The gate's new delay on
# the registers' load is within about 10 ps of the old gate and leaf buffer together, so the
# registers' clock arrives close to where the tree balanced it. With keep_buffer 1, the buffer is
# kept instead and moved in front of the gate as a BUFx2, which keeps the two delays but costs its
# power at every clock edge. Gates whose registers stand far apart, or that feed more of the tree,
# keep what the builder gave them. The gates changed are held from later resizing, since the
# libraries' list of cells that the steps may use leaves ICGx4 and ICGx5 out for synthesis.
#
# Arguments: the largest number of registers; pairs of the largest half perimeter, in um, of the box
# round the gate and its registers, and the gate's size for it, shortest first, such as
# {20 x4 40 x5}; and keep_buffer. Returns the number of gates changed.

proc drive_registers_from_gates {max_registers sizes {keep_buffer 0}} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set units [$block getDbUnitsPerMicron]
    set small_buffer [$db findMaster BUFx2_ASAP7_75t_SL]
    if {$small_buffer eq "NULL"} {
        error "gate leaves: no BUFx2_ASAP7_75t_SL in the libraries"
    }
    set changed 0
    set kept 0
    set made {}
    set gates {}
    foreach inst [$block getInsts] {
        if {[string match ICG* [[$inst getMaster] getName]]} {
            lappend gates $inst
        }
    }
    foreach gate $gates {
        set gate_master [[$gate getMaster] getName]
        if {![regexp {^ICGx2_ASAP7_75t_(L|SL)$} $gate_master -> flavour]} {
            continue
        }
        set clock_in [[$gate findITerm CLK] getNet]
        set gated [[$gate findITerm GCLK] getNet]
        if {$clock_in eq "NULL" || $gated eq "NULL"} {
            continue
        }

        # The gated clock must feed one clock buffer alone
        set loads {}
        foreach iterm [$gated getITerms] {
            if {[$iterm getInst] ne $gate} {
                lappend loads $iterm
            }
        }
        if {[llength $loads] != 1 || [$gated getBTermCount] != 0} {
            incr kept
            continue
        }
        set buffer [[lindex $loads 0] getInst]
        if {![string match BUF* [[$buffer getMaster] getName]] || [[lindex $loads 0] getMTerm] eq "NULL"
            || [[[lindex $loads 0] getMTerm] getName] ne "A"} {
            incr kept
            continue
        }
        set leaf [[$buffer findITerm Y] getNet]
        if {$leaf eq "NULL" || [$leaf getBTermCount] != 0} {
            incr kept
            continue
        }

        # The buffer must feed registers' clock pins alone, close to the gate
        set registers {}
        set xs [list [[$gate getBBox] xMin]]
        set ys [list [[$gate getBBox] yMin]]
        set plain 1
        foreach iterm [$leaf getITerms] {
            set inst [$iterm getInst]
            if {$inst eq $buffer} {
                continue
            }
            set master [[$inst getMaster] getName]
            if {![regexp {^(SDF|DFF)} $master] || [[$iterm getMTerm] getName] ne "CLK"} {
                set plain 0
                break
            }
            lappend registers $iterm
            lappend xs [[$inst getBBox] xMin]
            lappend ys [[$inst getBBox] yMin]
        }
        set span [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
            + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($units)}]
        set size ""
        foreach {reach drive} $sizes {
            if {$span <= $reach} {
                set size $drive
                break
            }
        }
        if {!$plain || [llength $registers] == 0 || [llength $registers] > $max_registers || $size eq ""} {
            incr kept
            continue
        }
        set strong_gate [$db findMaster ICG${size}_ASAP7_75t_$flavour]
        if {$strong_gate eq "NULL"} {
            error "gate leaves: no ICG${size}_ASAP7_75t_$flavour in the libraries"
        }
        dict incr made $size

        # Rewire: tree -> gate -> registers, with the buffer in front of the gate where asked
        foreach iterm $registers {
            $iterm disconnect
            $iterm connect $gated
        }
        if {$keep_buffer} {
            [$buffer findITerm A] disconnect
            [$buffer findITerm A] connect $clock_in
            [$gate findITerm CLK] disconnect
            [$gate findITerm CLK] connect $leaf
            $buffer swapMaster $small_buffer
            set box [$gate getBBox]
            $buffer setLocation [$box xMin] [$box yMin]
            $buffer setPlacementStatus PLACED
        } else {
            [$buffer findITerm A] disconnect
            [$buffer findITerm Y] disconnect
            odb::dbInst_destroy $buffer
            odb::dbNet_destroy $leaf
        }
        $gate swapMaster $strong_gate
        $gate setDoNotTouch 1
        incr changed
    }
    puts "gate leaves: $changed gates drive their registers ([join [lmap {size count} $made {format "%d ICG%s" $count $size}] ", "]), $kept gates keep the tree behind them"
    return $changed
}

# Leaf buffers sized for their load
#
# The tree builder gave almost every leaf buffer that drives registers a BUFx12f, whose slew on the
# 13 to 15 registers of a leaf is about 20 ps at the slow corner, well under the tree's aim. Each
# leaf buffer that drives registers' clock pins alone is made the smallest of the given masters
# whose slew at every one of its registers stays within max_slew (time units of the libraries),
# timed on the present wire estimate. Returns the number of buffers made smaller.

proc size_leaf_buffers {masters max_slew} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set candidates {}
    foreach name $masters {
        set master [$db findMaster $name]
        if {$master eq "NULL"} {
            error "leaf buffers: no $name in the libraries"
        }
        lappend candidates $master
    }
    set resized 0
    set leaves 0
    foreach buffer [$block getInsts] {
        if {![string match clkbuf* [$buffer getName]] || ![string match BUF* [[$buffer getMaster] getName]]} {
            continue
        }
        set output [[$buffer findITerm Y] getNet]
        if {$output eq "NULL"} {
            continue
        }
        set registers {}
        foreach iterm [$output getITerms] {
            set inst [$iterm getInst]
            if {$inst eq $buffer} {
                continue
            }
            if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]] || [[$iterm getMTerm] getName] ne "CLK"} {
                set registers {}
                break
            }
            lappend registers "[$inst getName]/CLK"
        }
        if {![llength $registers]} {
            continue
        }
        incr leaves
        set original [$buffer getMaster]
        set pins [get_pins $registers]
        foreach master $candidates {
            if {[$master getName] eq [$original getName]} {
                break
            }
            $buffer swapMaster $master
            set worst 0.0
            foreach pin $pins {
                foreach property {slew_max_rise slew_max_fall} {
                    set worst [expr {max($worst, [get_property $pin $property])}]
                }
            }
            if {$worst <= $max_slew} {
                incr resized
                break
            }
            $buffer swapMaster $original
        }
    }
    puts "leaf buffers: $resized of $leaves made smaller"
    return $resized
}
