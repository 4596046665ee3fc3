# Hold at the SRAM input pins at the fast corner, and the delay cells on them
# Prints the worst hold slack over the SRAMs' data, address and control
# inputs, the worst per SRAM, and the delay cells of the layout, all and
# those in the fan-in cone of an SRAM input. Fails when no SRAM input is
# timed.
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set macros {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist}

foreach name {MDET_DEF MDET_SDC MDET_SPEF} {
    if {![file readable $::env($name)]} {
        puts "FAIL sram hold: $name $::env($name) cannot be read"
        exit 1
    }
}

# design at the fast corner
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro $macros {
    read_lef $sram/lef/$macro.lef
}
read_liberty $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
foreach macro $macros {
    read_liberty $sram/lib/${macro}_fast_1p32V_m55C.lib
}
read_def $::env(MDET_DEF)
set ::clock_tree_built 1
read_sdc $::env(MDET_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(MDET_SPEF)

# SRAM inputs other than clocks and supplies
set worst ""
set timed 0
set per_sram [dict create]
foreach cell [get_cells -hierarchical *] {
    if {[get_property [get_lib_cells -of_objects $cell] name] ni $macros} {
        continue
    }
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
        if {[get_property $pin is_clock] || [llength [get_nets -quiet -of_objects $pin]] == 0} {
            continue
        }
        set slack [get_property $pin slack_min]
        if {$slack eq "" || $slack eq "INF" || $slack > 1e20} {
            continue
        }
        incr timed
        set name [get_full_name $cell]
        if {![dict exists $per_sram $name] || $slack < [dict get $per_sram $name]} {
            dict set per_sram $name $slack
        }
        if {$worst eq "" || $slack < [lindex $worst 0]} {
            set worst [list $slack [get_full_name $pin]]
        }
    }
}
if {!$timed} {
    puts "FAIL sram hold: no SRAM input pin is timed"
    exit 1
}
puts [format "sram hold: %d SRAM input pins timed, worst hold slack %.3f ns at %s (fast corner)" \
    $timed {*}$worst]
dict for {name slack} $per_sram {
    puts [format "sram hold: %-24s %.3f ns" $name $slack]
}

# delay cells, all and in the fan-in of the SRAM inputs
set delay_cells [get_cells -hierarchical * -filter "ref_name =~ sg13g2_dlygate*"]
set cone [dict create]
foreach cell [get_cells -hierarchical *] {
    if {[get_property [get_lib_cells -of_objects $cell] name] ni $macros} {
        continue
    }
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
        if {[get_property $pin is_clock]} {
            continue
        }
        foreach start [get_fanin -to $pin -only_cells -trace_arcs all] {
            if {[string match sg13g2_dlygate* [get_property $start ref_name]]} {
                dict set cone [get_full_name $start] 1
            }
        }
    }
}
puts [format "sram hold: %d delay cells in the layout, %d of them in the fan-in of an SRAM input" \
    [llength $delay_cells] [dict size $cone]]
