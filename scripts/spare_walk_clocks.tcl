# Clock arrivals of every register at one corner (one corner a session, as
# sign-off times them), for the release 1.5 walk
# A register's arrival is the mean of its early and late times. The
# optional edit table is applied before timing, with the placement estimate
# for the nets that it changes, to give the new paths' slack before routing.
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

# edits, before any timing
set changed {}
if {[info exists ::env(MDET_ECO_EDITS)] && $::env(MDET_ECO_EDITS) ne ""} {
    set table [open $::env(MDET_ECO_EDITS)]
    gets $table
    while {[gets $table line] >= 0} {
        lassign [split $line ,] inst_name pin_name leaves joins
        set inst [$block findInst $inst_name]
        $inst setDoNotTouch 0
        set iterm [$inst findITerm $pin_name]
        set net [$block findNet $joins]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block $joins]
        }
        if {[$iterm getNet] ne "NULL"} {
            lappend changed [[$iterm getNet] getName]
            $iterm disconnect
        }
        $iterm connect $net
        lappend changed $joins
    }
    close $table
}

set ::clock_tree_built 1
read_sdc $::env(MDET_SDC)
source $platform/setRC.tcl
set_propagated_clock [all_clocks]
# With edits, the new nets take the placement estimate and the tapped
# nets keep their extracted values without the new pins' wire.
if {[llength $changed]} {
    estimate_parasitics -placement
}
read_spef $::env(MDET_SPEF)

proc arrival {pin} {
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    return [expr {($early + $late) / 2.0}]
}

# every register
foreach inst [$block getInsts] {
    if {[$inst findITerm CLK] eq "NULL" || [[$inst getMaster] isBlock]} {
        continue
    }
    set pin [get_pins -quiet "[$inst getName]/CLK"]
    if {[llength $pin] == 1 && [llength [get_property $pin clocks]]} {
        puts [format "walk arrival %s %s %.4f" $corner [$inst getName] [arrival $pin]]
    }
}

# new paths
if {[info exists ::env(MDET_WALK_PATHS)]} {
    foreach endpoint [split [string trim $::env(MDET_WALK_PATHS)] " "] {
        foreach check {min max} {
            set paths [find_timing_paths -to [get_pins $endpoint] -path_delay $check -group_path_count 1]
            foreach path $paths {
                puts [format "walk path %s %s %s %.4f %s" $corner $check $endpoint [get_property $path slack] \
                    [get_property [get_property $path startpoint] full_name]]
            }
        }
    }
}
