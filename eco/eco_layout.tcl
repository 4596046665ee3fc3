# Functional ECO on the routed release database
# The netlist edits of eco/cone_patch.py go into the routed database. Every
# start cell stays where it is: new cells are legalised around locked ones,
# new registers get their clock from a register-level gate of their enable
# and join the nearest scan chain, and only nets whose pins changed are
# routed again.
source [file dirname [info script]]/eco_libraries.tcl
read_db $::env(MDET_ODB)
set ::clock_tree_built 1
read_sdc $::env(MDET_SDC)
set_propagated_clock [all_clocks]
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set prefix $::env(MDET_ECO_PREFIX)

# start state
set start [dict create]
foreach inst [$block getInsts] {
    dict set start [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

remove_fillers
source $::env(MDET_FASTROUTE)
global_route -start_incremental

# netlist edits
source $::env(MDET_EDITS)
puts "eco edits: [llength $eco_removed] cells removed, [llength $eco_added] cells added, [llength $eco_registers] registers added"

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc master_of {inst} {
    return [[$inst getMaster] getName]
}

proc clock_buffer {inst} {
    set master [master_of $inst]
    return [expr {[string match sg13g2_inv_* $master] || [string match sg13g2_buf_* $master]}]
}

proc output_of {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    error "[$inst getName] has no output"
}

proc clock_gate {inst} {
    return [string match sg13g2_slgcp_* [master_of $inst]]
}

# The register-level gate above a register, with the tree cells between them
proc gate_above {flop} {
    set net [[$flop findITerm CLK] getNet]
    set path {}
    while {1} {
        set driver [driver_of $net]
        if {$driver eq "NULL"} {
            return [list NULL $path]
        }
        set inst [$driver getInst]
        if {[clock_gate $inst]} {
            return [list $inst $path]
        }
        if {![clock_buffer $inst]} {
            return [list NULL $path]
        }
        lappend path $inst
        set net [[$inst findITerm A] getNet]
    }
}

# Nets below a clock net that drive sinks directly, each with its sinks
proc leaf_nets {net} {
    set leaves {}
    set sinks {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[clock_buffer $inst]} {
            lappend leaves {*}[leaf_nets [[output_of $inst] getNet]]
        } else {
            lappend sinks $iterm
        }
    }
    if {[llength $sinks]} {
        lappend leaves [list $net [llength $sinks]]
    }
    return $leaves
}

proc centre {insts} {
    set x 0
    set y 0
    foreach inst $insts {
        lassign [$inst getLocation] ix iy
        set x [expr {$x + $ix}]
        set y [expr {$y + $iy}]
    }
    set count [llength $insts]
    return [list [expr {$x / $count}] [expr {$y / $count}]]
}

proc distance {a b} {
    lassign $a ax ay
    lassign $b bx by
    return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

proc place_at {inst location} {
    lassign $location x y
    $inst setLocation [expr {int($x)}] [expr {int($y)}]
    $inst setPlacementStatus PLACED
}

# The kit's fanout limit of 8 binds clock nets, so a gate that already
# drives eight registers takes no more, and its enable gets another gate.
set max_sinks 8
set new_registers {}
set gate_groups [dict create]
foreach entry $eco_registers {
    lassign $entry name sibling_name
    set flop [$block findInst $name]
    set sibling [$block findInst $sibling_name]
    lappend new_registers $flop
    lassign [$sibling getLocation] sx sy
    place_at $flop [list $sx [expr {$sy + 2 * [[$sibling getMaster] getHeight]}]]
    lassign [gate_above $sibling] gate path
    if {$gate eq "NULL"} {
        error "$sibling_name has no register-level clock gate"
    }
    dict lappend gate_groups [$gate getName] [list $flop $sibling $path]
}

set new_gates {}
set gate_count 0
set clock_nets_changed {}
dict for {gate_name members} $gate_groups {
    set gate [$block findInst $gate_name]
    set below 0
    set free {}
    foreach leaf [leaf_nets [[$gate findITerm GCLK] getNet]] {
        lassign $leaf net count
        incr below $count
        if {$count < $max_sinks} {
            lappend free $net
        }
    }
    set flops {}
    foreach member $members {
        lappend flops [lindex $member 0]
    }
    if {$below + [llength $flops] <= $max_sinks && [llength $free]} {
        set net [lindex $free 0]
        foreach flop $flops {
            [$flop findITerm CLK] connect $net
        }
        lappend clock_nets_changed [$net getName]
        puts "eco clock: [llength $flops] registers join $gate_name on [$net getName] ($below registers there)"
        continue
    }

    # a new gate on the same enable, with the tree cells of the old one
    set path [lindex $members 0 2]
    set index $gate_count
    incr gate_count
    set new_gate [odb::dbInst_create $block [$gate getMaster] ${prefix}clockgate_$index]
    [$new_gate findITerm GATE] connect [[$gate findITerm GATE] getNet]
    [$new_gate findITerm SCE] connect [[$gate findITerm SCE] getNet]
    set net [odb::dbNet_create $block ${prefix}gclk_$index]
    $net setSigType CLOCK
    [$new_gate findITerm GCLK] connect $net
    set cells [list $new_gate]
    set level 0
    foreach tree_cell [lreverse $path] {
        set cell [odb::dbInst_create $block [$tree_cell getMaster] ${prefix}clkbuf_${index}_$level]
        [$cell findITerm A] connect $net
        set net [odb::dbNet_create $block ${prefix}gclk_${index}_$level]
        $net setSigType CLOCK
        [output_of $cell] connect $net
        lappend cells $cell
        incr level
    }
    foreach flop $flops {
        [$flop findITerm CLK] connect $net
    }
    set here [centre $flops]
    foreach cell $cells {
        place_at $cell $here
    }

    # Its clock comes from the nearest leaf net of the old gate's clock with
    # room for one more sink.
    set source [[$gate findITerm CLK] getNet]
    set parity 0
    set root_net $source
    while {1} {
        set driver [driver_of $root_net]
        if {$driver eq "NULL" || ![clock_buffer [$driver getInst]]} {
            break
        }
        set parity [expr {1 - $parity}]
        set root_net [[[$driver getInst] findITerm A] getNet]
    }
    set best NULL
    set best_distance 0
    foreach leaf [leaf_nets $root_net] {
        lassign $leaf candidate count
        if {$count >= $max_sinks} {
            continue
        }
        set hops 0
        set trace $candidate
        while {$trace ne $root_net} {
            set trace [[[[driver_of $trace] getInst] findITerm A] getNet]
            incr hops
        }
        if {$hops % 2 != $parity} {
            continue
        }
        set driver [[driver_of $candidate] getInst]
        set far [distance [$driver getLocation] $here]
        if {$best eq "NULL" || $far < $best_distance} {
            set best $candidate
            set best_distance $far
        }
    }
    if {$best eq "NULL"} {
        error "no clock net with room for a sink below [$root_net getName]"
    }
    [$new_gate findITerm CLK] connect $best
    lappend clock_nets_changed [$best getName]
    lappend new_gates {*}$cells
    puts [format "eco clock: new gate %s for %d registers beside %s, clock from %s (%.1f um away)" \
        [$new_gate getName] [llength $flops] $gate_name [$best getName] [expr {$best_distance / double($dbu)}]]
}

# scan
# The new registers follow the nearest register of their vector in its
# chain, nearest first.
set scan_nets_changed {}
foreach {gate_name members} $gate_groups {
    set flops {}
    foreach member $members {
        lappend flops [lindex $member 0]
    }
    set siblings {}
    foreach member $members {
        lappend siblings [lindex $member 1]
    }
    set here [centre $flops]
    set after NULL
    foreach sibling [lsort -unique $siblings] {
        if {$after eq "NULL" || [distance [$sibling getLocation] $here] < [distance [$after getLocation] $here]} {
            set after $sibling
        }
    }
    set out_net [[$after findITerm Q] getNet]
    set next NULL
    foreach iterm [$out_net getITerms] {
        if {[[$iterm getMTerm] getName] eq "SCD"} {
            set next $iterm
        }
    }
    if {$next eq "NULL"} {
        error "[$after getName] ends its chain; no register follows it"
    }
    set order {}
    set last $after
    set left $flops
    while {[llength $left]} {
        set nearest [lindex $left 0]
        foreach flop $left {
            if {[distance [$flop getLocation] [$last getLocation]] < [distance [$nearest getLocation] [$last getLocation]]} {
                set nearest $flop
            }
        }
        lappend order $nearest
        set left [lsearch -all -inline -not -exact $left $nearest]
        set last $nearest
    }
    set previous $out_net
    foreach flop $order {
        [$flop findITerm SCD] connect $previous
        [$flop findITerm SCE] connect [[$after findITerm SCE] getNet]
        set previous [[$flop findITerm Q] getNet]
    }
    $next disconnect
    $next connect $previous
    lappend scan_nets_changed [$out_net getName] [$previous getName]
    puts "eco scan: [llength $order] registers after [$after getName], ahead of [[$next getInst] getName]"
}

# placement of the new logic
# Each new cell starts at the mean place of the pins it connects to, which a
# few sweeps settle, and is then legalised with every start cell locked.
set added_insts {}
foreach name $eco_added {
    lappend added_insts [$block findInst $name]
}
set fixed_location [dict create]
foreach inst $added_insts {
    dict set fixed_location [$inst getName] 0
}
foreach sweep {1 2 3 4 5 6 7 8} {
    foreach inst $added_insts {
        set points {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial]} {
                continue
            }
            foreach other [$net getITerms] {
                set other_inst [$other getInst]
                if {$other_inst eq $inst} {
                    continue
                }
                if {[dict exists $fixed_location [$other_inst getName]] && $sweep == 1} {
                    continue
                }
                lappend points [$other_inst getLocation]
            }
        }
        if {[llength $points] == 0} {
            set points [list [[lindex $new_registers 0] getLocation]]
        }
        set x 0
        set y 0
        foreach point $points {
            set x [expr {$x + [lindex $point 0]}]
            set y [expr {$y + [lindex $point 1]}]
        }
        place_at $inst [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
    }
}

set locked {}
foreach inst [$block getInsts] {
    if {[dict exists $start [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

proc report_moved {label} {
    set moved {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {[dict exists $::start $name] && [lindex [dict get $::start $name] 1] ne [$inst getLocation]} {
            lappend moved $name
        }
    }
    puts "eco $label: [llength $moved] start cells moved [lrange $moved 0 4]"
}
report_moved placement

# fanout at the edge of the new cones
# A net of the start layout that now drives more than eight pins hands the
# new loads to buffers of their own.
set edge_buffers {}
proc split_fanout {nets} {
    set block [ord::get_db_block]
    foreach net $nets {
        set loads {}
        set new_loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            lappend loads $iterm
            if {![dict exists $::start [[$iterm getInst] getName]]} {
                lappend new_loads $iterm
            }
        }
        if {[llength $loads] <= $::max_sinks} {
            continue
        }
        while {[llength $new_loads]} {
            set part [lrange $new_loads 0 [expr {$::max_sinks - 1}]]
            set new_loads [lrange $new_loads $::max_sinks end]

            # Where the old loads alone fill the net, the buffer hangs on the
            # net above the driver, with an inverter if the driver inverts.
            set old_count [expr {[llength $loads] - [llength $part] - [llength $new_loads]}]
            # Where no buffer drives it either, the buffer also takes over
            # as many old loads as it must.
            set tap $net
            set inverted 0
            while {$old_count >= $::max_sinks} {
                set driver [driver_of $tap]
                if {$driver eq "NULL" || ![clock_buffer [$driver getInst]]} {
                    set tap $net
                    set inverted 0
                    set old_loads {}
                    foreach iterm $loads {
                        if {[dict exists $::start [[$iterm getInst] getName]]} {
                            lappend old_loads $iterm
                        }
                    }
                    set extra [expr {[llength $old_loads] + 1 - $::max_sinks}]
                    lappend part {*}[lrange $old_loads 0 [expr {$extra - 1}]]
                    break
                }
                if {[string match sg13g2_inv_* [master_of [$driver getInst]]]} {
                    set inverted [expr {1 - $inverted}]
                }
                set tap [[[$driver getInst] findITerm A] getNet]
                set old_count 0
                foreach iterm [$tap getITerms] {
                    if {![$iterm isOutputSignal]} {
                        incr old_count
                    }
                }
            }
            set index [llength $::edge_buffers]
            set master [expr {$inverted ? "sg13g2_inv_2" : "sg13g2_buf_2"}]
            set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] ${::prefix}edge_$index]
            set buffered [odb::dbNet_create $block ${::prefix}edge_net_$index]
            [$buffer findITerm A] connect $tap
            [output_of $buffer] connect $buffered
            set insts {}
            foreach iterm $part {
                $iterm disconnect
                $iterm connect $buffered
                lappend insts [$iterm getInst]
            }
            place_at $buffer [centre $insts]
            lappend ::edge_buffers $buffer
        }
    }
}
set nets {}
foreach name $eco_edge_nets {
    lappend nets [$block findNet $name]
}
split_fanout $nets
puts "eco fanout: [llength $edge_buffers] buffers on edge nets"
report_moved "before fanout legalisation"
foreach inst $locked {
    $inst setPlacementStatus LOCKED
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

# timing of the placed edit
# Synthesis sized the new cones for ideal wires. Setup repair works on them
# alone: every start cell is held by dont_touch meanwhile, and the cells that
# repair adds are renamed under the ECO's prefix.
estimate_parasitics -placement
report_worst_slack -max
set held_nets {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net isDoNotTouch]} {
        continue
    }
    set new_pin 0
    foreach iterm [$net getITerms] {
        if {![dict exists $start [[$iterm getInst] getName]]} {
            set new_pin 1
            break
        }
    }
    if {!$new_pin} {
        $net setDoNotTouch 1
        lappend held_nets $net
    }
}
foreach inst $locked {
    $inst setDoNotTouch 1
    $inst setPlacementStatus LOCKED
}
source $::env(MDET_ECO_REPAIR_SETTINGS)
repair_timing -setup -setup_margin $::env(MDET_ECO_SETUP_MARGIN)
foreach inst $locked {
    $inst setDoNotTouch 0
}
foreach net $held_nets {
    $net setDoNotTouch 0
}
set renamed 0
set register_names [dict create]
foreach register $new_registers {
    dict set register_names [$register getName] 1
}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start $name] && ![dict exists $register_names $name]
        && ![string match ${prefix}* $name] && ![[$inst getMaster] isFiller]} {
        $inst rename ${prefix}repair_$name
        incr renamed
    }
}
puts "eco repair: $renamed cells added by repair"

# Repair can hang new cones on other nets of the start layout too.
set nets {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} {
        continue
    }
    set driver [driver_of $net]
    if {$driver eq "NULL" || ![dict exists $start [[$driver getInst] getName]]} {
        continue
    }
    foreach iterm [$net getITerms] {
        if {![dict exists $start [[$iterm getInst] getName]]} {
            lappend nets $net
            break
        }
    }
}
set before_repair_split [llength $edge_buffers]
split_fanout $nets
puts "eco fanout after repair: [expr {[llength $edge_buffers] - $before_repair_split}] buffers"
report_moved "after repair"
foreach inst $locked {
    $inst setPlacementStatus LOCKED
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -group_path_count 3 -format end
report_checks -path_delay min -group_path_count 3 -format end

# routing
# Nets whose pins were added, removed or moved lose their wires and are
# routed again.
set reroute [dict create]
foreach name [concat $eco_old_nets $eco_edge_nets $clock_nets_changed $scan_nets_changed] {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
        dict set reroute $name $net
    }
}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start $name] && [lindex [dict get $start $name] 1] eq [$inst getLocation]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set reroute [$net getName] $net
        }
    }
}
set emptied 0
dict for {name net} $reroute {
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
        incr emptied
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "eco routing: [expr {[dict size $reroute] - $emptied}] nets to route, $emptied empty nets removed"

global_route -end_incremental
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_moved "after global routing"
write_db $::env(MDET_ECO_GROUTED)
