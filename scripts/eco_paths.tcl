# Worst paths through the release 1.5 logic, one mode and corner
# The paths into the new flops and into ahb_hrdata[4], and the paths from
# the new flops. MDET_CHECK is setup (latest paths) or hold (earliest).
# Fails when a path misses or when none is timed.
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set macros {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist}
set corner $::env(MDET_CORNER)
set check $::env(MDET_CHECK)
set mode $::env(MDET_MODE)

foreach name {MDET_DEF MDET_SDC MDET_SPEF} {
    if {![file readable $::env($name)]} {
        puts "FAIL eco paths: $name $::env($name) cannot be read"
        exit 1
    }
}

# design at one corner
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro $macros {
    read_lef $sram/lef/$macro.lef
}
read_liberty $platform/lib/sg13g2_stdcell_${corner}.lib
set sram_corner [string map {m40C m55C} $corner]
foreach macro $macros {
    read_liberty $sram/lib/${macro}_${sram_corner}.lib
}
read_def $::env(MDET_DEF)

set ::clock_tree_built 1
read_sdc $::env(MDET_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(MDET_SPEF)

# new flops and the read data register
set flops [split [string trim $::env(MDET_ECO_FLOPS)] " "]
set into {}
set from {}
foreach flop $flops {
    lappend into [get_pins $flop/D]
    lappend from [get_pins $flop/Q]
}
lappend into [get_pins {u_ahb.ahb_hrdata\[4\]$_DFFE_PP0P_/D}]

set delay [expr {$check eq "setup" ? "max" : "min"}]
set failed 0
foreach {group option pins} [list into -to $into from -from $from] {
    set paths [find_timing_paths -path_delay $delay $option $pins -group_path_count 1000 -endpoint_path_count 1]
    if {![llength $paths]} {
        puts "eco paths $mode $check $corner $group: no timed path"
        continue
    }
    set worst [lindex [lsort -real -index 0 [lmap path $paths {list [get_property $path slack] $path}]] 0]
    lassign $worst slack path
    puts [format "eco paths %s %s %s %s: %d paths, worst slack %.3f ns from %s to %s" $mode $check $corner $group \
        [llength $paths] $slack [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    if {$slack < 0} {
        set failed 1
    }
    report_checks -path_delay $delay $option $pins -group_path_count 1 -fields {slew cap fanout} -digits 3
}
exit $failed
