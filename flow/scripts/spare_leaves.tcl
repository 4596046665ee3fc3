# Spare flops on register leaves
# The tree builder clusters most spare flops with the registers around them,
# but gives a cluster's flops a leaf of their own where the register leaves
# nearby are full, or hangs them on a leaf of register-level clock gates.
# A leaf of their own clocks nothing useful and costs as much as a register
# leaf, and a gate leaf comes a gate delay ahead of the registers, so that
# its spares set the skew. Each flop on such a leaf, or arriving more than
# spare_lead ahead of its clock's mean register arrival, moves to the
# register leaf of its tree whose nearest register is closest, among leaves
# with room under the kit's fanout limit of 8 and within spare_leaf_reach,
# or else to the net above such a leaf's buffer. A register leaf arrives
# with its registers, so it adds no skew. A leaf left without loads is
# removed with the cells above it that then drive nothing. A register leaf
# is a net that reaches register clock pins through buffers and inverters
# alone from the same tree root, with the registers' polarity. Arrivals are
# those of sram_clocks.tcl's session, on placement parasitics.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set spare_leaf_fanout 8
set spare_leaf_reach 120.0
set spare_lead 0.20
set spare_lead_above 0.30

proc spare_tree_output {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}
proc spare_tree_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# every tree net below the roots of the spare flops' nets
set spare_roots {}
foreach inst $::mdet_spare_flops {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 32} {incr depth} {
        set driver [spare_tree_driver $net]
        if {$driver eq "NULL" || ![regexp {^sg13g2_(buf|inv)_} [[[$driver getInst] getMaster] getName]]} {
            break
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    if {$net ni $spare_roots} {
        lappend spare_roots $net
    }
}

# leaves: net, root, polarity, register sink centres, spare flop sinks
set spare_leaf_list {}
foreach root $spare_roots {
    set queue [list [list $root 0]]
    while {[llength $queue]} {
        set queue [lassign $queue item]
        lassign $item net inversions
        set registers {}
        set spares {}
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[regexp {^sg13g2_(buf|inv)_} [$master getName] - kind]} {
                set output [spare_tree_output $inst]
                if {$output ne "NULL" && [$output getNet] ne "NULL"} {
                    lappend queue [list [$output getNet] [expr {$inversions + ($kind eq "inv")}]]
                }
            } elseif {[string match spare_* [$inst getName]]} {
                lappend spares $inst
            } elseif {![$master isBlock] && [$master isSequential] && ![string match *gcp* [$master getName]]} {
                set box [$inst getBBox]
                lappend registers [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
                set arrival [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]
            }
        }
        if {[llength $registers] + [llength $spares] && $inversions % 2 == 0} {
            lappend spare_leaf_list [list $net $root $registers $spares [expr {[llength $registers] ? $arrival : ""}]]
        }
    }
}

# flops off leaves without registers, or too early
set spare_moved 0
set spare_kept {}
set spare_emptied {}
foreach leaf $spare_leaf_list {
    lassign $leaf own_net root registers spares own_arrival
    if {![llength $spares]} {
        continue
    }
    set left [expr {[llength [$own_net getITerms]] - 1 - [llength $spares]}]
    foreach inst $spares {
        set pin [get_pins [$inst getName]/CLK]
        set clock [get_name [lindex [get_property $pin clocks] 0]]
        set earliest [expr {[dict get $register_mean $clock] - $spare_lead}]
        if {[llength $registers] && [get_property $pin arrival_max_rise] >= $earliest} {
            incr left
            continue
        }
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set best NULL
        foreach other $spare_leaf_list {
            lassign $other net other_root other_registers - arrival
            if {$other_root ne $root || ![llength $other_registers]
                || [llength [$net getITerms]] - 1 >= $spare_leaf_fanout} {
                continue
            }
            foreach point $other_registers {
                lassign $point rx ry
                set distance [expr {abs($rx - $x) + abs($ry - $y)}]
                if {$best eq "NULL" || $distance < $best_distance} {
                    set best $net
                    set best_distance $distance
                }
            }
        }
        if {($best eq "NULL" || $best_distance > $spare_leaf_reach * $dbu) && ![llength $registers]} {
            # The tree builder often hangs a flop's own leaf below a full
            # register leaf through a chain of single-load buffers that
            # balance it. The register leaf at the top of that chain takes
            # the flop in the chain's place.
            set chain_net $own_net
            set inversions 0
            for {set depth 0} {$depth < 8} {incr depth} {
                set driver [spare_tree_driver $chain_net]
                if {$driver eq "NULL" || ![regexp {^sg13g2_(buf|inv)_} [[[$driver getInst] getMaster] getName] - kind]} {
                    break
                }
                incr inversions [expr {$kind eq "inv"}]
                set chain_net [[[$driver getInst] findITerm A] getNet]
                set chain_loads [llength [lmap iterm [$chain_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]]
                set points {}
                foreach iterm [$chain_net getITerms] {
                    set load [$iterm getInst]
                    if {[$iterm isInputSignal] && [[$load getMaster] isSequential] && ![[$load getMaster] isBlock]
                        && ![string match *gcp* [[$load getMaster] getName]]} {
                        set box [$load getBBox]
                        lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
                    }
                }
                if {[llength $points]} {
                    if {$inversions % 2 == 0 && [llength $spares] == 1} {
                        foreach point $points {
                            lassign $point rx ry
                            set distance [expr {abs($rx - $x) + abs($ry - $y)}]
                            if {$best eq "NULL" || $distance < $best_distance} {
                                set best $chain_net
                                set best_distance $distance
                            }
                        }
                    }
                    break
                }
                if {$chain_loads != 1} {
                    break
                }
            }
        }
        if {$best eq "NULL" || $best_distance > $spare_leaf_reach * $dbu} {
            # no register leaf with room: the net that drives the nearest
            # register leaf's buffer, with room and no more than
            # spare_lead_above ahead, so that the flop still takes no cell
            # of its own
            set best NULL
            foreach other $spare_leaf_list {
                lassign $other net other_root other_registers
                set driver [spare_tree_driver $net]
                if {$other_root ne $root || ![llength $other_registers] || $driver eq "NULL"} {
                    continue
                }
                set cell [$driver getInst]
                if {![string match sg13g2_buf_* [[$cell getMaster] getName]]} {
                    continue
                }
                set input [$cell findITerm A]
                set parent [$input getNet]
                if {$parent eq "NULL" || [llength [$parent getITerms]] - 1 >= $spare_leaf_fanout
                    || [get_property [get_pins [$cell getName]/A] arrival_max_rise]
                        < [dict get $register_mean $clock] - $spare_lead_above} {
                    continue
                }
                lassign [$cell getLocation] cx cy
                set distance [expr {abs($cx - $x) + abs($cy - $y)}]
                if {$best eq "NULL" || $distance < $best_distance} {
                    set best $parent
                    set best_distance $distance
                }
            }
        }
        if {$best eq "NULL" || $best_distance > $spare_leaf_reach * $dbu} {
            lappend spare_kept [list [$inst getName] [expr {$best eq "NULL" ? "none" : $best_distance / $dbu}]]
            incr left
            continue
        }
        set clk [$inst findITerm CLK]
        $clk disconnect
        $clk connect $best
        incr spare_moved
    }
    if {!$left} {
        lappend spare_emptied $own_net
    }
}

# leaves left without loads, and the tree cells above them that drive nothing
set spare_removed 0
set queue [lmap net $spare_emptied {$net getName}]
while {[llength $queue]} {
    set queue [lassign $queue name]
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        continue
    }
    set loads [llength [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]]
    set driver [spare_tree_driver $net]
    if {$loads || $driver eq "NULL" || ![regexp {^sg13g2_(buf|inv)_} [[[$driver getInst] getMaster] getName]]} {
        continue
    }
    set cell [$driver getInst]
    set parent [[$cell findITerm A] getNet]
    odb::dbInst_destroy $cell
    odb::dbNet_destroy $net
    incr spare_removed
    if {$parent ne "NULL"} {
        lappend queue [$parent getName]
    }
}
puts "spare flops moved to register leaves: $spare_moved, tree cells removed: $spare_removed"
puts "spare flops left off register leaves or early: [llength $spare_kept] {$spare_kept}"

# drive-1 leaves stretched by spare flops
# A spare flop hung on a drive-1 leaf can stretch the leaf's net across a
# channel. At 200 um such a leaf reached 180 ps of slew at the typical
# corner against the 150 ps limit, so a drive-1 leaf whose pins span more
# than 100 um (half perimeter) with a spare flop on it takes drive 2.
set spare_leaf_span 100.0
set spare_upsized {}
foreach inst $::mdet_spare_flops {
    set net [[$inst findITerm CLK] getNet]
    set driver [spare_tree_driver $net]
    if {$driver eq "NULL"} {
        continue
    }
    set cell [$driver getInst]
    if {![regexp {^sg13g2_(buf|inv)_1$} [[$cell getMaster] getName] - kind] || [$cell getName] in $spare_upsized} {
        continue
    }
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        set box [[$iterm getInst] getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set span [expr {($width + $height) / double($dbu)}]
    if {$span > $spare_leaf_span} {
        $cell swapMaster [[ord::get_db] findMaster sg13g2_${kind}_2]
        lappend spare_upsized [$cell getName]
    }
}
puts "spare leaves upsized to drive 2: [llength $spare_upsized] {$spare_upsized}"
estimate_parasitics -placement
