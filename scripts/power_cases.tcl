# Power of the layout on several workload runs, for the comparison of packet
# lengths against the power virus
# MDET_CASES lists NAME SAIF DATA_SYMBOLS triples; each SAIF holds the run's
# activity from the start of its window to the run's end. Prints, for each,
# the average power over its window (standard cells, macros, total), the
# window and the energy for each data symbol, at the slow corner with the
# extracted parasitics. Exits 1 when a file cannot be read or a figure is
# missing.
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set macros {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist}

foreach name {MDET_DEF MDET_SDC MDET_SPEF} {
    if {![file readable $::env($name)]} {
        puts "FAIL power: $name $::env($name) cannot be read"
        exit 1
    }
}
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro $macros {
    read_lef $sram/lef/$macro.lef
}
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro $macros {
    read_liberty $sram/lib/${macro}_slow_1p08V_125C.lib
}
read_def $::env(MDET_DEF)
read_sdc $::env(MDET_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(MDET_SPEF)

# The window of a SAIF file in ns, from its TIMESCALE and DURATION
proc window_ns {saif} {
    set handle [open $saif]
    set head [read $handle 4096]
    close $handle
    if {![regexp {\(TIMESCALE\s+(\d+)\s*(ps|ns)\)} $head - scale unit]
        || ![regexp {\(DURATION\s+(\d+)\)} $head - duration]} {
        puts "FAIL power: $saif has no TIMESCALE or DURATION"
        exit 1
    }
    return [expr {$duration * $scale * ($unit eq "ps" ? 1e-3 : 1.0)}]
}

puts [format "%-12s %10s %10s %10s %12s %12s" case "cells (mW)" "macros (mW)" "total (mW)" "window (us)" "nJ/symbol"]
foreach {name saif symbols} $::env(MDET_CASES) {
    if {![file readable $saif]} {
        puts "FAIL power: $saif cannot be read"
        exit 1
    }
    read_saif -scope mdet_tb/dut $saif

    # every connected pin from the file or, on the ungated clock tree, a clock
    set pins 0
    set annotated 0
    foreach inst [sta::network_leaf_instances] {
        if {[$inst liberty_cell] eq "NULL"} continue
        foreach pin [get_pins -quiet -of_objects $inst] {
            if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} continue
            incr pins
            if {[lindex [get_property $pin activity] 2] in {saif clock}} {
                incr annotated
            }
        }
    }
    if {$pins == 0 || $annotated < 0.99 * $pins} {
        puts "FAIL power: $saif gives $annotated of $pins connected pins their activity"
        exit 1
    }
    set power [sta::design_power [sta::cmd_scene]]
    if {[llength $power] < 24} {
        puts "FAIL power: the power report has [llength $power] fields"
        exit 1
    }
    set total [lindex $power 3]
    set macro [lindex $power 19]
    set pad [lindex $power 23]
    set window [window_ns $saif]
    puts [format "%-12s %10.3f %10.3f %10.3f %12.2f %12.1f" $name \
        [expr {($total - $macro - $pad) * 1e3}] [expr {$macro * 1e3}] [expr {$total * 1e3}] \
        [expr {$window / 1e3}] [expr {$total * $window / $symbols}]]
}
