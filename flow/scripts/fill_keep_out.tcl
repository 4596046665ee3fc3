# Shapes that metal fill keeps its spacing from, besides the routing
# The SRAM abstracts obstruct Metal2 and Metal4 only in part, while the
# macros' layouts are about 40% full on Metal1 to Metal4 already, so fill on
# those layers stays off each macro's outline. The fill step sees a pin's
# wire but not the pin, so every block pin is added too. The shapes go on a
# net of their own, which fill_done.tcl removes again.
set block [ord::get_db_block]
set net [odb::dbNet_create $block fill_keep_out]
$net setSpecial
set swire [odb::dbSWire_create $net ROUTED]
set tech [ord::get_db_tech]

foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} {
        continue
    }
    set box [$inst getBBox]
    foreach name {Metal1 Metal2 Metal3 Metal4} {
        odb::dbSBox_create $swire [$tech findLayer $name] \
            [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
    }
}

# Each pin's shape is stretched to its nearest die edge, where the chip's
# wire comes in. For the TopMetal2 supply pins that is the opening that the
# abstract leaves in its obstruction.
set die [$block getDieArea]
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set x0 [$box xMin]
            set y0 [$box yMin]
            set x1 [$box xMax]
            set y1 [$box yMax]
            set reach [list west [expr {$x0 - [$die xMin]}] east [expr {[$die xMax] - $x1}] \
                south [expr {$y0 - [$die yMin]}] north [expr {[$die yMax] - $y1}]]
            set edge [lindex [lsort -stride 2 -index 1 -integer $reach] 0]
            switch $edge {
                west { set x0 [$die xMin] }
                east { set x1 [$die xMax] }
                south { set y0 [$die yMin] }
                north { set y1 [$die yMax] }
            }
            odb::dbSBox_create $swire [$box getTechLayer] $x0 $y0 $x1 $y1 STRIPE
        }
    }
}
puts "fill keep-out: [llength [$swire getWires]] shapes"
