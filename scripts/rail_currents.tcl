# Supply current of every cell, for the rail-segment predictor
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set macros {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist}
set supply 1.08

proc fail {message} {
    puts "FAIL rail currents: $message"
    exit 1
}

proc setting {name} {
    if {[info exists ::env($name)]} {
        return $::env($name)
    }
    return ""
}

set layout_odb [setting MDET_ODB]
set layout_def [setting MDET_DEF]
set sdc [setting MDET_SDC]
set spef [setting MDET_SPEF]
set out [setting MDET_CURRENTS]
if {($layout_odb eq "") == ($layout_def eq "")} {
    fail "set exactly one of MDET_ODB and MDET_DEF"
}
foreach file [list $layout_odb $layout_def $sdc $spef] {
    if {$file ne "" && ![file readable $file]} {
        fail "$file cannot be read"
    }
}
if {$sdc eq ""} {
    fail "MDET_SDC is not set"
}
if {$out eq "" || ![file writable [file dirname $out]]} {
    fail "MDET_CURRENTS '$out' cannot be written"
}
set started [clock seconds]

# design at the slow corner
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro $macros {
    read_lef $sram/lef/$macro.lef
}
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro $macros {
    read_liberty $sram/lib/${macro}_slow_1p08V_125C.lib
}
if {$layout_odb ne ""} {
    if {[catch {read_db $layout_odb} message]} {
        fail "$layout_odb: $message"
    }
    set layout $layout_odb
} else {
    if {[catch {read_def $layout_def} message]} {
        fail "$layout_def: $message"
    }
    set layout $layout_def
}
read_sdc $sdc
set_propagated_clock [all_clocks]

# parasitics
if {$spef ne ""} {
    read_spef $spef
    set parasitics "extracted ([file tail $spef])"
} else {
    source $platform/setRC.tcl
    estimate_parasitics -placement
    set parasitics "estimated from placement"
}
puts "rail currents: layout $layout, parasitics $parasitics"

# With MDET_SAIF, the activity of the project's own power-virus simulation of
# this netlist is annotated (scope MDET_SCOPE), so a gated clock runs at its
# enable's duty and not at the full clock. Without it, a pin on a clock
# network takes the activity of its clock and every other net a flat toggle
# rate per clock period (MDET_ACTIVITY, 0.1 unless set). The default activity
# propagated through the logic is not used because it reaches tens of
# transitions a cycle at the multipliers' register inputs: it gave 442 mW in
# all, against 78 mW for the power virus, and data flops up to 0.14 mA, far
# above any clock leaf.
set saif [setting MDET_SAIF]
set activity [setting MDET_ACTIVITY]
if {$activity eq ""} {
    set activity 0.1
}
if {![string is double -strict $activity] || $activity <= 0.0} {
    fail "MDET_ACTIVITY '$activity' is not a positive number"
}
if {$saif ne ""} {
    if {![file readable $saif]} {
        fail "$saif cannot be read"
    }
    if {[setting MDET_SCOPE] eq ""} {
        fail "MDET_SAIF is given without MDET_SCOPE"
    }
    read_saif -scope [setting MDET_SCOPE] $saif
    set annotated 0
    set pins 0
    foreach inst [sta::network_leaf_instances] {
        if {[$inst liberty_cell] eq "NULL"} {
            continue
        }
        foreach pin [get_pins -quiet -of_objects $inst] {
            if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} {
                continue
            }
            incr pins
            if {[lindex [get_property $pin activity] 2] in {saif clock}} {
                incr annotated
            }
        }
    }
    puts "rail currents: activity of $annotated of $pins connected pins from [file tail $saif] or a clock,\
        the others propagated"
    if {$pins == 0 || $annotated < 0.99 * $pins} {
        fail "$saif gives too few pins their activity"
    }
    set estimate simulation
} else {
    set_power_activity -global -activity $activity -duty 0.5
    puts "rail currents: activity $activity per clock period on every net off the clock networks"
    set estimate activity
}

set scene [sta::cmd_scene]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
array set orientation {R0 N MX FS MY FN R180 S R90 W MXR90 FW MYR90 FE R270 E}
array set cells_by_source [list clock 0 $estimate 0]
array set current_by_source [list clock 0.0 $estimate 0.0]
set left_out 0
set handle [open $out w]
puts $handle "instance,master,x_um,y_um,width_um,height_um,orientation,current_mA,source"
foreach inst [sta::network_leaf_instances] {
    set cell [$inst liberty_cell]
    set db_inst [sta::sta_to_db_inst $inst]

    # Fill, decap and antenna cells have no output and draw no current that
    # matters, so they are left out.
    set outputs [get_pins -quiet -of_objects $inst -filter "direction == output"]
    if {$cell eq "NULL" || [llength $outputs] == 0} {
        incr left_out
        continue
    }

    set source $estimate
    foreach pin $outputs {
        if {[$pin net] ne "NULL" && [sta::is_clock $pin]} {
            set source clock
        }
    }
    set power [lindex [sta::instance_power $inst $scene] 3]
    set current [expr {1e3 * $power / $supply}]
    incr cells_by_source($source)
    set current_by_source($source) [expr {$current_by_source($source) + $current}]

    set master [$db_inst getMaster]
    set location [$db_inst getLocation]
    puts $handle [format "%s,%s,%.3f,%.3f,%.3f,%.3f,%s,%.6e,%s" [$db_inst getName] [$master getName] \
        [expr {double([lindex $location 0]) / $dbu}] [expr {double([lindex $location 1]) / $dbu}] \
        [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}] \
        $orientation([$db_inst getOrient]) $current $source]
}
close $handle

foreach source [list clock $estimate] {
    puts [format "rail currents: %d cells from %s, %.3f mA" $cells_by_source($source) $source \
        $current_by_source($source)]
}
puts "rail currents: $left_out cells without an output left out"
if {$cells_by_source(clock) == 0 || $cells_by_source($estimate) == 0} {
    fail "no cell took its current from the clock or from the activity"
}
puts "rail currents: wrote $out in [expr {[clock seconds] - $started}] s"
