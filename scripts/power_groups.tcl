# Power of one layout and one activity file by unit, cell group and register
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set macros {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist}
set groups {{register clock pins} {register data} {clock tree} {clock gates} combinational macros}

foreach name {MDET_DEF MDET_SDC MDET_SAIF MDET_SCOPE MDET_OUT MDET_SPARE_AIM_MW} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "FAIL power-groups: $name is not set"
        exit 1
    }
}
foreach name {MDET_DEF MDET_SDC MDET_SAIF} {
    if {![file readable $::env($name)]} {
        puts "FAIL power-groups: $name $::env($name) cannot be read"
        exit 1
    }
}
set spare_aim $::env(MDET_SPARE_AIM_MW)
if {![string is double -strict $spare_aim]} {
    puts "FAIL power-groups: MDET_SPARE_AIM_MW $spare_aim is not a number"
    exit 1
}
set out $::env(MDET_OUT)
if {![file writable [file dirname $out]]} {
    puts "FAIL power-groups: MDET_OUT $out cannot be written"
    exit 1
}

# design
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro $macros {
    read_lef $sram/lef/$macro.lef
}
set libraries [list $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib]
foreach macro $macros {
    lappend libraries $sram/lib/${macro}_slow_1p08V_125C.lib
}
foreach library $libraries {
    read_liberty $library
}
read_def $::env(MDET_DEF)
read_sdc $::env(MDET_SDC)

# parasitics
set spef [expr {[info exists ::env(MDET_SPEF)] ? $::env(MDET_SPEF) : ""}]
if {$spef ne ""} {
    if {![file readable $spef]} {
        puts "FAIL power-groups: MDET_SPEF $spef cannot be read"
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

# activity, with the annotation rule of the idle power check
set saif $::env(MDET_SAIF)
read_saif -scope $::env(MDET_SCOPE) $saif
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
    puts "FAIL power-groups: $saif gives too few pins their activity"
    exit 1
}
puts "parasitics: $parasitics"

set scene [sta::cmd_scene]
set design [sta::design_power $scene]
if {[llength $design] < 24} {
    puts "FAIL power-groups: the power report has [llength $design] fields"
    exit 1
}

# integrated clock gates, as the Liberty files mark them
set gate_cells {}
foreach library $libraries {
    set handle [open $library]
    while {[gets $handle line] >= 0} {
        if {[regexp {^\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)} $line - cell_name]} {
            set cell $cell_name
        } elseif {[string match *clock_gating_integrated_cell* $line]} {
            lappend gate_cells $cell
        }
    }
    close $handle
}

# The unit is the first component of the flat name, up to a '.' or '/' that
# is not escaped. Synthesis flattens the design and names only registers and
# kept cells after their unit, so its gates and the router's buffers count as
# top. Spare cells count as the unit spare.
proc unit_of {name} {
    if {[string match spare_* $name]} {
        return spare
    }
    if {[regexp {^((?:[^./\\]|\\.)+)[./]} $name - unit]} {
        return [string map {\\ {}} $unit]
    }
    return top
}

# The register is the flop's name less the synthesis suffix ($_DFFE_PP0P_)
# and the bit index. Indices inside the name (g_cmul[1]) stay.
proc register_of {name} {
    regsub {\$_[A-Z0-9_]+_$} $name {} name
    regsub {\\?\[[0-9]+\\?\]$} $name {} name
    return $name
}

proc add_power {array_name key power} {
    upvar $array_name sums
    if {![info exists sums($key)]} {
        set sums($key) {0.0 0.0 0.0 0.0}
    }
    set sums($key) [lmap sum $sums($key) value $power {expr {$sum + $value}}]
}

# cell groups
foreach flop [all_registers -edge_triggered -cells] {
    set is_flop($flop) 1
}
set flops {}
set units {}
set cells 0
foreach inst [sta::network_leaf_instances] {
    set cell [$inst liberty_cell]
    if {$cell eq "NULL"} continue
    set unit [unit_of [get_full_name $inst]]
    if {[get_name $cell] in $macros} {
        set group macros
    } elseif {[get_name $cell] in $gate_cells} {
        set group {clock gates}
    } elseif {[info exists is_flop($inst)]} {
        set group register
        lappend flops $inst
    } elseif {[$cell is_buffer] || [$cell is_inverter]} {
        set group combinational
        foreach pin [get_pins -of_objects $inst -filter "direction == output"] {
            if {[sta::is_clock $pin]} {
                set group {clock tree}
            }
        }
    } else {
        set group combinational
    }
    incr cells
    set power [sta::instance_power $inst $scene]
    if {$group eq "register"} {
        set flop_power($inst) $power
    } else {
        add_power by_group [list $unit $group] $power
    }
    add_power by_unit $unit $power
    add_power by_unit all $power
    if {$unit ni $units} {
        lappend units $unit
    }
}

# spare cells with their clock tree share, before the flops' pins are held
source [file join [file dirname [info script]] spare_power.tcl]
set spare_pattern [expr {[info exists ::env(MDET_SPARE_PATTERN)] ? $::env(MDET_SPARE_PATTERN) : "spare_*"}]
if {[catch {spare::power $spare_pattern $scene} spare]} {
    puts "FAIL power-groups: $spare"
    exit 1
}

# Clock-pin part of each flop: its power with every other pin held still.
# The flop then draws only the internal power of its clock pin, at the
# clock's real (gated) activity from the file. The data part is the rest,
# which is the toggling of data, scan, reset and output and all of the flop's
# leakage. Each pin keeps its duty, so that state-dependent leakage stays as it
# was. The clock net's own switching belongs to the cell that drives it.

# Every setting drops the propagated activities, so all duties are read first
# to avoid one propagation for each pin.
set held {}
foreach flop $flops {
    foreach pin [get_pins -of_objects $flop] {
        if {[get_property $pin is_register_clock]} continue
        lappend held $pin [lindex [get_property $pin activity] 1]
    }
}
foreach {pin duty} $held {
    sta::set_power_pin_activity $pin 0.0 $duty
}
set missed 0
foreach {pin duty} $held {
    if {[lindex [get_property $pin activity] 0] != 0.0} {
        incr missed
    }
}
if {$missed > 0} {
    puts "FAIL power-groups: $missed held flop pins still toggle"
    exit 1
}
set still {0.0 0.0 0.0 0.0}
foreach flop $flops {
    set power [sta::instance_power $flop $scene]
    set still [lmap sum $still value $power {expr {$sum + $value}}]
    set clock_part [list [lindex $power 0] [lindex $power 1] 0.0 [expr {[lindex $power 0] + [lindex $power 1]}]]
    set data_part [lmap value $flop_power($flop) part $clock_part {expr {$value - $part}}]
    set name [get_full_name $flop]
    set unit [unit_of $name]
    set register [register_of $name]
    add_power by_group [list $unit {register clock pins}] $clock_part
    add_power by_group [list $unit {register data}] $data_part
    add_power register_clock $register $clock_part
    add_power register_data $register $data_part
    if {![info exists width($register)]} {
        set width($register) 0
        set register_unit($register) $unit
    }
    incr width($register)
}

# Held flops must not switch their outputs, and the groups must add up to the
# design's figure.
if {[lindex $still 1] != 0.0} {
    puts [format "FAIL power-groups: held flops still switch %.4f mW" [expr {[lindex $still 1] * 1e3}]]
    exit 1
}
set design_total [lindex $design 3]
set group_total 0.0
foreach key [array names by_group] {
    set group_total [expr {$group_total + [lindex $by_group($key) 3]}]
}
if {!($design_total > 0.0) || abs($group_total - $design_total) > 0.001 * $design_total} {
    puts [format "FAIL power-groups: the groups sum to %.4f mW against %.4f mW for the design" \
        [expr {$group_total * 1e3}] [expr {$design_total * 1e3}]]
    exit 1
}

# CSV
proc milliwatts {power} {
    return [join [lmap value $power {format %.6f [expr {$value * 1e3}]}] ,]
}
set handle [open $out w]
puts $handle "kind,unit,group_or_register,width,internal_mW,switching_mW,leakage_mW,total_mW"
puts $handle "design,all,total,,[milliwatts [lrange $design 0 3]]"
foreach unit [lsort $units] {
    foreach group $groups {
        if {[info exists by_group([list $unit $group])]} {
            puts $handle "group,$unit,$group,,[milliwatts $by_group([list $unit $group])]"
        }
    }
}
set ranking {}
foreach register [array names width] {
    lappend ranking [list [lindex $register_clock($register) 3] $register]
}
set registers [lmap entry [lsort -real -decreasing -index 0 $ranking] {lindex $entry 1}]
foreach register $registers {
    set field [expr {[string match {*[",]*} $register] ? "\"[string map {\" \"\"} $register]\"" : $register}]
    puts $handle "register clock pins,$register_unit($register),$field,$width($register),[milliwatts $register_clock($register)]"
    puts $handle "register data,$register_unit($register),$field,$width($register),[milliwatts $register_data($register)]"
}
foreach part {own tree total} label {own {clock tree share} total} {
    puts $handle "spare,spare,$label,,[milliwatts [dict get $spare $part]]"
}
puts $handle "spare,spare,aim,,,,,[format %.6f $spare_aim]"
close $handle

# unit by group (mW)
puts [format "%-22s %10s %10s %10s %10s %10s %10s %10s" unit "reg clock" "reg data" "clk tree" "clk gates" \
    "comb" "macros" "total"]
set ranking {}
foreach unit $units {
    lappend ranking [list [lindex $by_unit($unit) 3] $unit]
}
set rows [lmap entry [lsort -real -decreasing -index 0 $ranking] {lindex $entry 1}]
foreach unit [concat $rows all] {
    set line [format "%-22s" $unit]
    foreach group $groups {
        set value 0.0
        if {$unit eq "all"} {
            foreach other $units {
                if {[info exists by_group([list $other $group])]} {
                    set value [expr {$value + [lindex $by_group([list $other $group]) 3]}]
                }
            }
        } elseif {[info exists by_group([list $unit $group])]} {
            set value [lindex $by_group([list $unit $group]) 3]
        }
        append line [format " %10.3f" [expr {$value * 1e3}]]
    }
    append line [format " %10.3f" [expr {[lindex $by_unit($unit) 3] * 1e3}]]
    puts $line
}
puts [format "design: total %.3f mW, sequential %.3f, combinational %.3f, clock %.3f, macros %.3f, cells %.3f" \
    [expr {$design_total * 1e3}] [expr {[lindex $design 7] * 1e3}] [expr {[lindex $design 11] * 1e3}] \
    [expr {[lindex $design 15] * 1e3}] [expr {[lindex $design 19] * 1e3}] \
    [expr {($design_total - [lindex $design 19] - [lindex $design 23]) * 1e3}]]

spare::report spare $spare $spare_aim

# registers with the most clock-pin power
puts [format "%-56s %6s %12s %12s" register bits "clock (mW)" "data (mW)"]
foreach register [lrange $registers 0 39] {
    puts [format "%-56s %6d %12.4f %12.4f" $register $width($register) \
        [expr {[lindex $register_clock($register) 3] * 1e3}] [expr {[lindex $register_data($register) 3] * 1e3}]]
}
puts [format "PASS power-groups: %d cells in %d units, %d flops in %d registers, sum within 0.1%% of the design" \
    $cells [llength $units] [llength $flops] [llength $registers]]
