# Idle against power-virus standard-cell power on one layout
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set macros {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist}
set limit $::env(MDET_IDLE_LIMIT)
set idle_max_mw $::env(MDET_IDLE_MAX_MW)
foreach name {MDET_SPARE_IDLE_AIM_MW MDET_SPARE_VIRUS_AIM_MW} {
    if {![info exists ::env($name)] || ![string is double -strict $::env($name)]} {
        puts "FAIL power: $name is not set to a number"
        exit 1
    }
}
source [file join [file dirname [info script]] spare_power.tcl]
set spare_pattern [expr {[info exists ::env(MDET_SPARE_PATTERN)] ? $::env(MDET_SPARE_PATTERN) : "spare_*"}]

foreach name {MDET_DEF MDET_SDC MDET_IDLE_SAIF MDET_VIRUS_SAIF} {
    if {![file readable $::env($name)]} {
        puts "FAIL power: $name $::env($name) cannot be read"
        exit 1
    }
}

# design
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro $macros {
    read_lef $sram/lef/$macro.lef
}
# the targets' corner, whose leakage weighs most on idle power
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro $macros {
    read_liberty $sram/lib/${macro}_slow_1p08V_125C.lib
}
read_def $::env(MDET_DEF)
read_sdc $::env(MDET_SDC)

# parasitics
set spef [expr {[info exists ::env(MDET_SPEF)] ? $::env(MDET_SPEF) : ""}]
if {$spef ne ""} {
    if {![file readable $spef]} {
        puts "FAIL power: MDET_SPEF $spef cannot be read"
        exit 1
    }
    set_propagated_clock [all_clocks]
    read_spef $spef
    set parasitics "extracted ([file tail $spef])"
} else {
    source $platform/setRC.tcl
    estimate_parasitics -placement
    set parasitics "estimated from placement"
}

# Standard-cell power is the total less the macros and pads. design_power
# gives internal, switching, leakage and total for the whole design, then
# for the sequential, combinational, clock, macro and pad groups.
# A pin that the file does not reach would be left at a guessed activity, so
# fewer than 99% of the connected pins taken from the file (or, on the
# ungated clock tree, from the constraints' clocks) fail the run.
proc cell_power {saif scope} {
    read_saif -scope $scope $saif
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
    puts "activity: $annotated of $pins connected pins from [file tail $saif] or a clock"
    if {$pins == 0 || $annotated < 0.99 * $pins} {
        puts "FAIL power: $saif gives too few pins their activity"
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
    if {[catch {spare::power $::spare_pattern [sta::cmd_scene]} spare]} {
        puts "FAIL power: $spare"
        exit 1
    }
    return [list [expr {$total - $macro - $pad}] $macro $total $spare]
}

lassign [cell_power $::env(MDET_IDLE_SAIF) $::env(MDET_IDLE_SCOPE)] idle idle_macro idle_total idle_spare
report_power -digits 4
lassign [cell_power $::env(MDET_VIRUS_SAIF) $::env(MDET_VIRUS_SCOPE)] virus virus_macro virus_total virus_spare
report_power -digits 4

if {!($virus > 0.0)} {
    puts "FAIL power: virus standard-cell power is $virus W"
    exit 1
}
set ratio [expr {$idle / $virus}]
puts "parasitics: $parasitics"
puts [format "%-28s %12s %12s %12s" case "cells (mW)" "macros (mW)" "total (mW)"]
puts [format "%-28s %12.3f %12.3f %12.3f" idle [expr {$idle * 1e3}] [expr {$idle_macro * 1e3}] [expr {$idle_total * 1e3}]]
puts [format "%-28s %12.3f %12.3f %12.3f" virus [expr {$virus * 1e3}] [expr {$virus_macro * 1e3}] [expr {$virus_total * 1e3}]]
spare::report "spare idle" $idle_spare $::env(MDET_SPARE_IDLE_AIM_MW)
spare::report "spare virus" $virus_spare $::env(MDET_SPARE_VIRUS_AIM_MW)
set verdict [expr {$ratio <= $limit ? "PASS" : "FAIL"}]
puts [format "%s power idle/virus %.2f %% (limit %.0f %%)" $verdict [expr {$ratio * 100.0}] [expr {$limit * 100.0}]]
set idle_verdict [expr {$idle * 1e3 <= $idle_max_mw ? "PASS" : "FAIL"}]
puts [format "%s power idle cells %.3f mW (limit %.2f mW)" $idle_verdict [expr {$idle * 1e3}] $idle_max_mw]
exit [expr {$verdict eq "PASS" && $idle_verdict eq "PASS" ? 0 : 1}]
