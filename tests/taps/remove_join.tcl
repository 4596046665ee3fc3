# The final layout with one VSS pin cut off from its rail: the tap check's bad input
# The west south VSS pin keeps only its part inside the break of the VDD
# edge strap, so it joins nothing but still holds its feed point.
read_db $::env(MDET_ODB)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set layer [[ord::get_db_tech] findLayer TopMetal2]
set vss [$block findNet VSS]

set pin_box {}
foreach bpin [[$block findBTerm VSS] getBPins] {
    foreach box [$bpin getBoxes] {
        if {$pin_box eq "" || [$box yMin] < [$pin_box yMin]
            || ([$box yMin] == [$pin_box yMin] && [$box xMin] < [$pin_box xMin])} {
            set pin_box $box
            set pin $bpin
        }
    }
}
set x0 [$pin_box xMin]
set x1 [$pin_box xMax]
set y0 [$pin_box yMin]

# the VDD edge strap's band at the pin: the join ends at its inner edge
set band_top {}
foreach swire [[$block findNet VDD] getSWires] {
    foreach wire [$swire getWires] {
        if {![$wire isVia] && [$wire getTechLayer] eq $layer && [$wire yMin] == $y0} {
            set band_top [$wire yMax]
        }
    }
}
if {$band_top eq ""} {
    error "no VDD edge strap at y [expr {$y0 / $dbu}] um"
}

set cut 0
foreach swire [$vss getSWires] {
    foreach wire [$swire getWires] {
        if {![$wire isVia] && [$wire getTechLayer] eq $layer && [$wire xMin] == $x0 && [$wire xMax] == $x1
            && [$wire yMin] == $y0} {
            set type [$wire getWireShapeType]
            odb::dbSBox_destroy $wire
            odb::dbSBox_create $swire $layer $x0 $y0 $x1 $band_top $type
            incr cut
        }
    }
}
odb::dbBox_destroy $pin_box
odb::dbBox_create $pin $layer $x0 $y0 $x1 $band_top
if {$cut != 1} {
    error "$cut VSS pin shapes at x [expr {$x0 / $dbu}] um, expected 1"
}
puts "remove_join: VSS pin at x [expr {$x0 / $dbu}] to [expr {$x1 / $dbu}] um now ends at y [expr {$band_top / $dbu}] um"
write_def $::env(MDET_DEF)
