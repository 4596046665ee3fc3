# One clock leaf split into two of lower drive on the routed layout
# The leaf keeps its name and the loads nearer its new place; the second
# leaf takes the others on a net of its own and shares the input. Both stand
# in the leaf's row, on fillers only. Their three nets lose their wires and
# are listed for the scratch session.
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro $::env(MDET_SRAM_MACROS) {
    read_lef $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/$macro.lef
}
read_def $::env(MDET_ECO_DEF)

set block [ord::get_db_block]
set db [ord::get_db]
set units [$block getDbUnitsPerMicron]
lassign $::env(MDET_ECO_SPLIT) name master_name x_first x_second
set leaf [$block findInst $name]
if {$leaf eq "NULL"} {
    error "eco split: $name is not in the layout"
}
set master [$db findMaster $master_name]
if {$master eq "NULL"} {
    error "eco split: no cell $master_name"
}
set input [[$leaf findITerm A] getNet]
set output [[$leaf findITerm X] getNet]
if {$input eq "NULL" || $output eq "NULL"} {
    error "eco split: $name is not a buffer on two nets"
}
lassign [$leaf getLocation] old_x y
set old_master [[$leaf getMaster] getName]
set site [[[lindex [$block getRows] 0] getSite] getWidth]
set width [$master getWidth]
set height [$master getHeight]

proc on_site {x_um} {
    global units site
    return [expr {int(round($x_um * $units / double($site))) * $site}]
}

# fillers out where the two leaves go; any other cell there stops the split
proc clear_span {x} {
    global block leaf y width height
    foreach other [$block getInsts] {
        if {$other eq $leaf} {
            continue
        }
        set box [$other getBBox]
        if {[$box yMin] >= $y + $height || [$box yMax] <= $y} {
            continue
        }
        if {[$box xMin] >= $x + $width || [$box xMax] <= $x} {
            continue
        }
        if {[[$other getMaster] getType] ne "CORE_SPACER"} {
            error "eco split: [$other getName] stands at x [expr {$x / 1000.0}] um"
        }
        odb::dbInst_destroy $other
    }
}

set first_x [on_site $x_first]
set second_x [on_site $x_second]
if {abs($first_x - $second_x) < $width} {
    error "eco split: the two places overlap"
}
$leaf swapMaster $master
clear_span $first_x
clear_span $second_x
$leaf setLocation $first_x $y

set second_name ${name}_b
set second [odb::dbInst_create $block $master $second_name]
$second setOrient [$leaf getOrient]
$second setLocation $second_x $y
$second setPlacementStatus PLACED
[$second findITerm A] connect $input
set second_net [odb::dbNet_create $block [$output getName]_b]
$second_net setSigType CLOCK
[$second findITerm X] connect $second_net
foreach supply {VDD VSS} {
    [$second findITerm $supply] connect [$block findNet $supply]
}

# each load to the nearer leaf
set moved {}
foreach iterm [$output getITerms] {
    set inst [$iterm getInst]
    if {$inst eq $leaf} {
        continue
    }
    lassign [$inst getLocation] x_load y_load
    set to_first [expr {abs($x_load - $first_x) + abs($y_load - $y)}]
    set to_second [expr {abs($x_load - $second_x) + abs($y_load - $y)}]
    if {$to_second < $to_first} {
        lappend moved $iterm
    }
}
if {[llength $moved] == 0 || [llength $moved] == [llength [$output getITerms]] - 1} {
    error "eco split: one leaf would take every load"
}
foreach iterm $moved {
    $iterm disconnect
    $iterm connect $second_net
}

filler_placement -prefix ECO_FILL_ $::env(FILL_CELLS)
check_placement

set nets_file [open $::env(MDET_ECO_NETS) w]
foreach net [list $input $output $second_net] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    puts $nets_file [$net getName]
}
close $nets_file
puts [format "eco split: %s %s at x %.2f um into %s at x %.2f um with %d loads and %s at x %.2f um with %d, row at y %.2f um" \
    $name $old_master [expr {$old_x / double($units)}] $master_name [expr {$first_x / double($units)}] \
    [expr {[llength [$output getITerms]] - 1}] $second_name [expr {$second_x / double($units)}] [llength $moved] \
    [expr {$y / double($units)}]]
write_def $::env(MDET_ECO_OUT_DEF)
