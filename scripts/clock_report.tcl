# Core clock insertion delay and skew at the slow corner, against 3.0 and 0.6 ns
# Every core_clk sink counts: register clock pins and the SRAM clock pins. A
# sink's arrival is taken midway between its early and late derated times, as
# the sign-off figures take it. Clock gates are not sinks.
set insertion_limit 3.0
set skew_limit 0.6
set clock_name core_clk

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach lib [glob $sram/RM_IHPSG13_*P_256x*_c2_bm_bist_slow_1p08V_125C.lib] {
    read_liberty $lib
}
read_db $::env(MDET_ODB)

set ::clock_tree_built 1
read_sdc $::env(MDET_SDC)
source $platform/setRC.tcl
set_propagated_clock [all_clocks]
if {[info exists ::env(MDET_SPEF)] && $::env(MDET_SPEF) ne ""} {
    read_spef $::env(MDET_SPEF)
    set parasitics "extracted"
} else {
    estimate_parasitics -placement
    set parasitics "placement estimate"
}

# sinks
set block [ord::get_db_block]
set clock [get_clocks $clock_name]
proc drives_clock {inst} {
    foreach pin [get_pins -of_objects $inst -filter "direction == output"] {
        if {[get_property $pin is_clock]} {
            return 1
        }
    }
    return 0
}
set sinks {}
foreach pin [all_registers -clock_pins] {
    if {[drives_clock [get_property $pin instance]]} {
        continue
    }
    lappend sinks $pin
}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"] {
        if {[get_property $pin is_clock] && [lsearch -exact $sinks $pin] < 0} {
            lappend sinks $pin
        }
    }
}

# The group of a sink is its root gate, the clock gate nearest the clock
# port on the way back to it (ungated where there is none), and whether a
# register-level gate stands between them.
proc root_gate {block pin_name} {
    set iterm [$block findITerm $pin_name]
    set gate ungated
    set behind_gate 0
    for {set depth 0} {$depth < 100 && $iterm ne "NULL"} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            break
        }
        set driver NULL
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
        if {$driver eq "NULL"} {
            break
        }
        set inst [$driver getInst]
        set iterm NULL
        if {[string match *gcp* [[$inst getMaster] getName]]} {
            if {[string match *.u_cell [$inst getName]]} {
                set gate [$inst getName]
            } else {
                set behind_gate 1
            }
            set iterm [$inst findITerm CLK]
            continue
        }
        foreach input [$inst getITerms] {
            if {[$input isInputSignal] && [[$input getMTerm] getName] eq "A"} {
                set iterm $input
            }
        }
    }
    return [expr {$behind_gate ? "$gate, register-level gate" : $gate}]
}

# arrivals
set arrivals {}
foreach pin $sinks {
    if {$clock ni [get_property $pin clocks]} {
        continue
    }
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    set name [get_full_name $pin]
    lappend arrivals [list [expr {($early + $late) / 2.0}] $name [root_gate $block $name]]
}
if {![llength $arrivals]} {
    puts "FAIL no $clock_name sink found"
    exit 1
}
set arrivals [lsort -real -index 0 $arrivals]
lassign [lindex $arrivals 0] earliest earliest_pin
lassign [lindex $arrivals end] latest latest_pin

foreach entry $arrivals {
    lassign $entry time name gate
    if {[string match *u_macro/* $name]} {
        set gate "$gate SRAM"
    }
    lappend group($gate) $time
}
puts "clock $clock_name at the slow corner, $parasitics: [llength $arrivals] sinks"
foreach gate [lsort [array names group]] {
    set times $group($gate)
    puts [format "clock sinks %-44s %6d, %.3f to %.3f ns" $gate [llength $times] \
        [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
}
set skew [expr {$latest - $earliest}]
puts [format "clock insertion %.3f ns at %s (limit %.1f)" $latest $latest_pin $insertion_limit]
puts [format "clock earliest %.3f ns at %s" $earliest $earliest_pin]
puts [format "clock skew %.3f ns (limit %.1f)" $skew $skew_limit]

set failed 0
if {$latest > $insertion_limit} {
    puts [format "FAIL insertion %.3f ns over %.1f" $latest $insertion_limit]
    set failed 1
}
if {$skew > $skew_limit} {
    puts [format "FAIL skew %.3f ns over %.1f" $skew $skew_limit]
    set failed 1
}
if {$failed} {
    exit 1
}
puts "clock passed"
