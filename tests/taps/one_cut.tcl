# The final layout with one VDD tap fed through a single cut: the tap check's bad input
# The edge strap is cut on both sides of the west south VDD pin, and a
# TopMetal1 stub with one TopVia2 cut joins that pin to the nearest VDD strap
# west of it. The tap stays on the grid, so the drop analysis still runs,
# but the cut's 2.2 ohm holds its current to a few percent of the rail's.
read_db $::env(MDET_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tech [ord::get_db_tech]
set top_metal1 [$tech findLayer TopMetal1]
set top_metal2 [$tech findLayer TopMetal2]
set vdd [$block findNet VDD]
set gap [expr {2 * $dbu}]

# west south pin
set pin_box {}
foreach bpin [[$block findBTerm VDD] getBPins] {
    foreach box [$bpin getBoxes] {
        if {$pin_box eq "" || [$box yMin] < [$pin_box yMin]
            || ([$box yMin] == [$pin_box yMin] && [$box xMin] < [$pin_box xMin])} {
            set pin_box $box
        }
    }
}
set x0 [$pin_box xMin]
set x1 [$pin_box xMax]

# edge strap under the pin, and the strap west of it
set edge {}
set strap {}
set template {}
foreach swire [$vdd getSWires] {
    foreach wire [$swire getWires] {
        if {[$wire isVia]} {
            set via [$wire getBlockVia]
            if {$via ne "NULL" && [$via getTopLayer] eq $top_metal2} {
                set template $wire
                lassign [$wire getViaXY] x y
                if {$x > $x0 - 2 * $gap && $x < $x1 + 2 * $gap && $y >= [$pin_box yMin] && $y <= [$pin_box yMax]} {
                    error "a TopVia2 array at x [expr {$x / double($dbu)}] um lies under the pin"
                }
            }
            continue
        }
        set layer [$wire getTechLayer]
        if {$layer eq $top_metal2 && [$wire xMin] <= $x0 && [$wire xMax] >= $x1
            && [$wire yMin] <= [$pin_box yMin] && [$wire yMax] >= [$pin_box yMax]} {
            lappend edge [list $swire $wire]
        } elseif {$layer eq $top_metal1 && [$wire getDY] > [$wire getDX] && [$wire xMax] < $x0
            && [$wire yMin] <= [$pin_box yMin] && [$wire yMax] >= [$pin_box yMax]
            && ($strap eq "" || [$wire xMax] > [$strap xMax])} {
            set strap $wire
        }
    }
}
if {[llength $edge] != 1} {
    error "[llength $edge] VDD edge strap pieces under the pin at x [expr {$x0 / double($dbu)}] um, expected 1"
}
if {$strap eq "" || $template eq ""} {
    error "no VDD TopMetal1 strap west of the pin, or no TopVia2 array to copy"
}
lassign [lindex $edge 0] swire wire
set y0 [$wire yMin]
set y1 [$wire yMax]
set left [$wire xMin]
set right [$wire xMax]
set shape_type [$wire getWireShapeType]

# edge strap in three pieces, the pin's alone
odb::dbSBox_destroy $wire
odb::dbSBox_create $swire $top_metal2 $left $y0 [expr {$x0 - $gap}] $y1 $shape_type
odb::dbSBox_create $swire $top_metal2 $x0 $y0 $x1 $y1 $shape_type
odb::dbSBox_create $swire $top_metal2 [expr {$x1 + $gap}] $y0 $right $y1 $shape_type

# stub from the strap and one cut up to the pin
set cut_x [expr {$x0 + 3 * $dbu / 2}]
set cut_y [expr {($y0 + $y1) / 2}]
set half [expr {3 * $dbu / 2}]
odb::dbSBox_create $swire $top_metal1 [$strap xMin] [expr {$cut_y - $half}] [expr {$cut_x + $half}] \
    [expr {$cut_y + $half}] STRIPE
set array [$template getBlockVia]
set params [$array getViaParams]
$params setNumCutRows 1
$params setNumCutCols 1
set single [odb::dbVia_create $block "[$array getName]_single"]
$single setViaGenerateRule [$array getViaGenerateRule]
$single setViaParams $params
odb::dbSBox_create $swire $single $cut_x $cut_y STRIPE

set cuts 0
foreach box [$single getBoxes] {
    if {[[$box getTechLayer] getType] eq "CUT"} {
        incr cuts
    }
}
if {$cuts != 1} {
    error "the new via has $cuts cuts, expected 1"
}
puts [format "one_cut: VDD pin at x %.2f to %.2f um cut out of the edge strap, joined to the strap at x %.2f um by 1 TopVia2 cut at (%.2f, %.2f) um, tap (%.2f, %.2f)" \
    [expr {$x0 / double($dbu)}] [expr {$x1 / double($dbu)}] [expr {([$strap xMin] + [$strap xMax]) / 2.0 / $dbu}] \
    [expr {$cut_x / double($dbu)}] [expr {$cut_y / double($dbu)}] [expr {($x0 + $x1) / 2.0 / $dbu}] \
    [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $dbu}]]
write_def $::env(MDET_DEF)
