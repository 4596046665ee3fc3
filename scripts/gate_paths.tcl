# Worst enable paths into the register-level clock gates, one mode and corner
# MDET_CHECK is setup (latest paths) or hold (earliest). Fails when no gate
# or no timed enable is found.
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set macros {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist}
set corner $::env(MDET_CORNER)
set check $::env(MDET_CHECK)

foreach name {MDET_DEF MDET_SDC MDET_SPEF} {
    if {![file readable $::env($name)]} {
        puts "FAIL gate paths: $name $::env($name) cannot be read"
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

# Port budgets count from the built tree's mean arrival, as in sign-off.
set ::clock_tree_built 1
read_sdc $::env(MDET_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(MDET_SPEF)

# gate enables below the root gates' wrapper cells
set enables {}
foreach cell [get_cells -hierarchical *] {
    if {[get_property [get_lib_cells -of_objects $cell] name] ne "sg13g2_slgcp_1"} {
        continue
    }
    if {[string match *.u_cell [get_full_name $cell]]} {
        continue
    }
    lappend enables [get_pins [get_full_name $cell]/GATE]
}
if {![llength $enables]} {
    puts "FAIL gate paths: no register-level clock gate"
    exit 1
}

set delay [expr {$check eq "setup" ? "max" : "min"}]
set paths [find_timing_paths -path_delay $delay -to $enables -group_path_count 100000 -endpoint_path_count 1]
if {![llength $paths]} {
    puts "FAIL gate paths: no timed enable among [llength $enables] gates"
    exit 1
}
set worst [lindex $paths 0]
set slacks [lmap path $paths {get_property $path slack}]
set negative [llength [lsearch -all -inline -regexp $slacks {^-}]]
puts [format "gate paths %s %s: %d gates, %d enables timed, worst slack %.3f ns at %s, %d negative" \
    $check $corner [llength $enables] [llength $paths] [get_property $worst slack] \
    [get_full_name [get_property $worst endpoint]] $negative]
report_checks -path_delay $delay -to $enables -group_path_count 1 -fields {slew cap fanout} -digits 3
exit [expr {$negative ? 1 : 0}]
