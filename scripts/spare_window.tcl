# Clock arrivals of the fabric_clk registers, and hold of each fabric_clk
# spare flop from an AHB data input, at one corner a session
set corner $::env(MDET_CORNER)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set corner_names {slow {slow_1p08V_125C slow_1p08V_125C} fast {fast_1p32V_m40C fast_1p32V_m55C}}
lassign [dict get $corner_names $corner] cell_corner sram_corner
read_liberty $platform/lib/sg13g2_stdcell_$cell_corner.lib
foreach macro {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist} {
    read_liberty $sram/${macro}_$sram_corner.lib
}
read_db $::env(MDET_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# After the tree the SDC counts the port delays from the mean clock arrival.
set ::clock_tree_built 1
read_sdc $::env(MDET_SDC)
source $platform/setRC.tcl
set_propagated_clock [all_clocks]
read_spef $::env(MDET_SPEF)

proc arrival {pin} {
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    return [expr {($early + $late) / 2.0}]
}

proc centre {inst} {
    set box [$inst getBBox]
    set scale [[$inst getBlock] getDbUnitsPerMicron]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $scale}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $scale}]]
}

proc wire_capacitance {net_name} {
    sta::with_output_to_variable text {
        report_net -digits 6 [get_nets $net_name]
    }
    if {![regexp {Wire capacitance:\s+([-0-9.e]+)} $text -> value]} {
        error "no wire capacitance reported for $net_name"
    }
    return $value
}

set clock fabric_clk
set macros 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        incr macros
    }
}
puts [format "window clock %s %s period %.4f macros %d" $corner $clock [get_property [get_clocks $clock] period] $macros]

# registers of the clock, as the tree's sinks: rising-edge flops, no macros
set registers {}
foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set name [get_full_name [get_property $pin instance]]
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [[$inst getMaster] isBlock]} {
        continue
    }
    dict set registers $name $inst
    lassign [centre $inst] x y
    puts [format "window register %s %s %.4f %.3f %.3f" $corner $name [arrival $pin] $x $y]
}

# AHB port registers: a timed path from an ahb_* input or to an ahb_* output
set ahb_inputs [get_ports ahb_* -filter "direction == input"]
set ahb_outputs [get_ports ahb_* -filter "direction == output"]
set ends [get_fanout -from $ahb_inputs -endpoints_only -trace_arcs enabled]
set starts [get_fanin -to $ahb_outputs -startpoints_only -trace_arcs enabled]
set port_registers {}
foreach pin [concat $ends $starts] {
    if {[get_property $pin is_port]} {
        continue
    }
    set name [get_full_name [get_property $pin instance]]
    if {[dict exists $registers $name]} {
        dict set port_registers $name 1
    }
}
foreach name [lsort [dict keys $port_registers]] {
    puts "window port $corner $name"
}

# hold from an AHB data input to each spare flop, fast corner
# The spare's D pin is moved from its tie to the nearest ahb_hwdata input's
# net, which gives the shortest wire and so the worst hold. The timer then
# estimates that one net from the placement, since its extracted parasitics
# lack the new pin, and every other net keeps its extracted values; the
# SPEF is read again before the next spare. The input delay is the SDC's,
# 0 ns from the mean arrival.
if {$corner eq "fast"} {
    set data_ports {}
    foreach port [get_ports ahb_hwdata*] {
        set bterm [$block findBTerm [get_full_name $port]]
        set box [$bterm getBBox]
        lappend data_ports [list [get_full_name $port] [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
            [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}] [$bterm getNet]]
    }
    foreach name [lsort [dict keys $registers]] {
        if {![string match spare_* $name]} {
            continue
        }
        set inst [dict get $registers $name]
        lassign [centre $inst] x y
        set best {}
        foreach entry $data_ports {
            lassign $entry port px py net
            set distance [expr {abs($px - $x) + abs($py - $y)}]
            if {$best eq "" || $distance < [lindex $best 0]} {
                set best [list $distance $port $net]
            }
        }
        lassign $best distance port net
        set data [$inst findITerm D]
        set tie [$data getNet]
        set kept [$inst isDoNotTouch]
        set before [wire_capacitance [$net getName]]
        $inst setDoNotTouch 0
        $data disconnect
        $data connect $net
        set after [wire_capacitance [$net getName]]
        set paths [find_timing_paths -from [get_ports $port] -to [get_pins $name/D] -path_delay min -group_path_count 1]
        if {$after <= $before || [llength $paths] != 1} {
            puts [format "window hold %s %s %s none %.1f" $corner $name $port $distance]
        } else {
            puts [format "window hold %s %s %s %.4f %.1f" $corner $name $port [get_property [lindex $paths 0] slack] $distance]
        }
        $data disconnect
        $data connect $tie
        $inst setDoNotTouch $kept
        read_spef $::env(MDET_SPEF)
    }
}
puts "window done $corner"
