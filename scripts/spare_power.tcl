# Spare cells' power with their share of the clock tree

namespace eval spare {}

# The one clock input of a tree cell (a buffer, inverter or clock gate that
# passes a clock to one output), or "" for any other cell.
proc spare::tree_input {inst} {
    set inputs {}
    set outputs 0
    foreach pin [get_pins -of_objects $inst] {
        if {[$pin is_pwr_gnd] || [$pin net] eq "NULL" || ![sta::is_clock $pin]} continue
        if {[$pin is_driver]} {
            incr outputs
        } elseif {[$pin is_load]} {
            lappend inputs $pin
        }
    }
    if {$outputs == 1 && [llength $inputs] == 1} {
        return [lindex $inputs 0]
    }
    return ""
}

proc spare::driver_of {net} {
    set drivers [sta::net_driver_pins $net]
    if {[llength $drivers] != 1} {
        return ""
    }
    return [lindex $drivers 0]
}

# A load on the spare side: a spare flop's clock pin, or the input of a tree
# cell whose output net is spare-only.
proc spare::is_spare_load {pin} {
    variable clock_pin
    if {[info exists clock_pin([get_full_name $pin])]} {
        return 1
    }
    if {[$pin is_top_level_port]} {
        return 0
    }
    set input [tree_input [$pin instance]]
    if {$input eq "" || [get_full_name $input] ne [get_full_name $pin]} {
        return 0
    }
    foreach output [get_pins -of_objects [$pin instance] -filter "direction == output"] {
        if {[$output net] ne "NULL" && [sta::is_clock $output]} {
            return [is_spare_net [$output net]]
        }
    }
    return 0
}

# a net with spare loads alone
proc spare::is_spare_net {net} {
    variable spare_net
    set name [get_full_name $net]
    if {![info exists spare_net($name)]} {
        set loads [sta::net_load_pins $net]
        set spare_net($name) [expr {[llength $loads] > 0}]
        foreach pin $loads {
            if {![is_spare_load $pin]} {
                set spare_net($name) 0
                break
            }
        }
    }
    return $spare_net($name)
}

proc spare::add {sum power} {
    return [lmap total $sum value $power {expr {$total + $value}}]
}

# Power of the cells matching pattern and the clock tree's share of their
# flops, in W as {internal switching leakage total}. A net whose loads are all
# spare flop clock pins, or inputs of tree cells below which there are only
# spare flops, belongs to the spares whole, and so does its driving tree cell
# (internal, switching with the net, and leakage). The climb goes on from that
# cell's input net. On a net shared with other loads the spares take the part
# of the driver's switching power that their loads make of the net's
# capacitance, with the wire shared out by load count:
#   (spare pin cap + wire cap * spare loads / loads) / (pin cap + wire cap)
# and none of the driver's internal power or leakage, since the cell would be
# there for its other loads anyway.
proc spare::power {pattern scene} {
    variable clock_pin
    variable spare_net
    array unset clock_pin
    array unset spare_net

    # own power and clock pins
    set own {0.0 0.0 0.0 0.0}
    set cells 0
    set clock_pins {}
    foreach inst [get_cells -quiet $pattern] {
        if {[$inst liberty_cell] eq "NULL"} continue
        incr cells
        set own [add $own [sta::instance_power $inst $scene]]
        foreach pin [get_pins -of_objects $inst] {
            if {[get_property $pin is_register_clock]} {
                set clock_pin([get_full_name $pin]) 1
                lappend clock_pins $pin
            }
        }
    }
    if {![llength $clock_pins]} {
        return -code error "no spare flops found among $cells cells matching $pattern"
    }

    # climb from each flop to the first shared net
    array set leaf {}
    array set whole {}
    array set shared {}
    foreach pin $clock_pins {
        set net [$pin net]
        if {$net eq "NULL" || ![sta::is_clock $pin]} {
            return -code error "spare flop clock pin [get_full_name $pin] is on no clock net"
        }
        set leaf([get_full_name $net]) 1
        while {1} {
            set driver [driver_of $net]
            if {$driver eq ""} {
                return -code error "clock net [get_full_name $net] has no single driver"
            }
            if {[$driver is_top_level_port]} break
            set inst [$driver instance]
            set input [tree_input $inst]
            if {![is_spare_net $net] || $input eq ""} {
                set shared([get_full_name $net]) $net
                break
            }
            if {[info exists whole([get_full_name $inst])]} break
            set whole([get_full_name $inst]) $inst
            set net [$input net]
        }
    }

    # whole tree cells
    set tree_whole {0.0 0.0 0.0 0.0}
    foreach {name inst} [array get whole] {
        set tree_whole [add $tree_whole [sta::instance_power $inst $scene]]
    }

    # shares of shared nets
    set tree_shared {0.0 0.0 0.0 0.0}
    set buffered [array size whole]
    foreach {name net} [array get shared] {
        set inst [[driver_of $net] instance]
        set cell [$inst liberty_cell]
        if {[$cell is_buffer] || [$cell is_inverter]} {
            incr buffered
        }
        set outputs 0
        foreach pin [get_pins -of_objects $inst -filter "direction == output"] {
            if {[$pin net] ne "NULL"} {
                incr outputs
            }
        }
        if {$outputs != 1} {
            return -code error "the switching power of [get_full_name $inst] cannot be split between its outputs"
        }
        set loads [sta::net_load_pins $net]
        set spare_pin_cap 0.0
        set spare_loads 0
        foreach pin $loads {
            if {[is_spare_load $pin]} {
                incr spare_loads
                set spare_pin_cap [expr {$spare_pin_cap + [[$pin liberty_port] capacitance $scene max]}]
            }
        }
        set wire_cap [$net wire_capacitance $scene max]
        set pin_cap [$net pin_capacitance $scene max]
        if {!($pin_cap + $wire_cap > 0.0) || $spare_loads == 0} {
            return -code error "clock net [get_full_name $net] gives no capacitance for its spare loads"
        }
        set ratio [expr {($spare_pin_cap + $wire_cap * $spare_loads / [llength $loads]) / ($pin_cap + $wire_cap)}]
        set switching [expr {[lindex [sta::instance_power $inst $scene] 1] * $ratio}]
        set tree_shared [add $tree_shared [list 0.0 $switching 0.0 $switching]]
    }

    set tree [add $tree_whole $tree_shared]
    return [dict create own $own tree $tree total [add $own $tree] whole $tree_whole shared $tree_shared \
        cells $cells flops [llength $clock_pins] leaves [array size leaf] whole_cells [array size whole] \
        shared_nets [array size shared] buffered $buffered]
}

# Result lines, with a miss of the aim as a line of its own (not a failure).
# Before the clock tree is built (a placed layout) the spare flops hang on the
# root nets, so the share is too small to judge.
proc spare::report {label figures aim} {
    set own [expr {[lindex [dict get $figures own] 3] * 1e3}]
    set tree [expr {[lindex [dict get $figures tree] 3] * 1e3}]
    set total [expr {[lindex [dict get $figures total] 3] * 1e3}]
    puts [format "%s: own %.3f mW, clock tree share %.3f mW, total %.3f mW (aim %.2f mW)" $label $own $tree $total $aim]
    puts [format "%s tree: %d flops of %d cells on %d clock nets, %d tree cells whole %.3f mW, %d shared nets %.3f mW" \
        $label [dict get $figures flops] [dict get $figures cells] [dict get $figures leaves] \
        [dict get $figures whole_cells] [expr {[lindex [dict get $figures whole] 3] * 1e3}] \
        [dict get $figures shared_nets] [expr {[lindex [dict get $figures shared] 3] * 1e3}]]
    if {[dict get $figures buffered] == 0} {
        puts "$label: no clock tree buffer drives a spare flop, so the aim is not judged"
    } elseif {$total > $aim} {
        puts [format "MISS %s: total %.3f mW over aim %.2f mW" $label $total $aim]
    }
}
