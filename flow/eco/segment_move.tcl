# One cell moved along its row on the routed layout
# The fillers under the new place are taken out and the old place is filled
# again. The cell's nets lose their wires and are listed for the scratch
# session; every other wire stays.
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro $::env(MDET_SRAM_MACROS) {
    read_lef $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/$macro.lef
}
read_def $::env(MDET_ECO_DEF)

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
lassign $::env(MDET_ECO_MOVE) name x_um
set inst [$block findInst $name]
if {$inst eq "NULL"} {
    error "eco move: $name is not in the layout"
}
lassign [$inst getLocation] old_x y
set width [[$inst getMaster] getWidth]
set site [[[lindex [$block getRows] 0] getSite] getWidth]
set new_x [expr {int(round($x_um * $units / double($site))) * $site}]

# Only fillers may stand where the cell goes.
set fillers {}
foreach other [$block getInsts] {
    if {$other eq $inst} {
        continue
    }
    set box [$other getBBox]
    if {[$box yMin] >= $y + [[$inst getMaster] getHeight] || [$box yMax] <= $y} {
        continue
    }
    if {[$box xMin] >= $new_x + $width || [$box xMax] <= $new_x} {
        continue
    }
    if {[[$other getMaster] getType] ne "CORE_SPACER"} {
        error "eco move: [$other getName] stands where $name would go"
    }
    lappend fillers $other
}
foreach filler $fillers {
    odb::dbInst_destroy $filler
}
$inst setLocation $new_x $y
filler_placement -prefix ECO_FILL_ $::env(FILL_CELLS)
check_placement

set nets_file [open $::env(MDET_ECO_NETS) w]
set count 0
foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} {
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    puts $nets_file [$net getName]
    incr count
}
close $nets_file
puts [format "eco move: %s from x %.2f to %.2f um in the row at y %.2f um, %d fillers out, %d nets to route again" \
    $name [expr {$old_x / double($units)}] [expr {$new_x / double($units)}] [expr {$y / double($units)}] \
    [llength $fillers] $count]
write_def $::env(MDET_ECO_OUT_DEF)
