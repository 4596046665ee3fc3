# SRAM read registers beside their pins, after global placement
# Clock-to-DOUT leaves 1.9 ns of the period, so a wrapper's first read
# register must sit within about 150 um of its DOUT pin, which the placer,
# not timing driven, does not know. Every flop whose D is on a net driven by a
# macro's A_DOUT or B_DOUT pin is put in the rows nearest the pin edge, on the
# logic side, as close to its pin as the rows allow, and held there, so that
# detailed placement moves the other cells out of the way.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set row_depth 6

# Occupied stretches of each row, by the row's y: fixed cells, then the
# registers as they are placed.
set busy [dict create]
proc occupy {y from to} {
    dict lappend ::busy $y [list $from $to]
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isFixed]} {
        continue
    }
    set box [$inst getBBox]
    foreach row [$block getRows] {
        set row_box [$row getBBox]
        if {[$row_box yMin] < [$box yMax] && [$box yMin] < [$row_box yMax]} {
            occupy [$row_box yMin] [$box xMin] [$box xMax]
        }
    }
}

# The free site nearest x in a row for a cell of this width, or "" when the
# row has none.
proc free_site {row x width} {
    set box [$row getBBox]
    set step [[$row getSite] getWidth]
    set stretches [expr {[dict exists $::busy [$box yMin]] ? [dict get $::busy [$box yMin]] : {}}]
    set from [$box xMin]
    set best ""
    foreach stretch [concat [lsort -integer -index 0 $stretches] [list [list [$box xMax] [$box xMax]]]] {
        # the gap from the end of the last stretch to the start of this one,
        # on the row's sites
        set first [expr {[$box xMin] + (($from - [$box xMin] + $step - 1) / $step) * $step}]
        set last [expr {[$box xMin] + (([lindex $stretch 0] - $width - [$box xMin]) / $step) * $step}]
        if {$last >= $first} {
            set site [expr {[$box xMin] + (round(double($x - [$box xMin]) / $step)) * $step}]
            set site [expr {min(max($site, $first), $last)}]
            if {$best eq "" || abs($site - $x) < abs($best - $x)} {
                set best $site
            }
        }
        set from [expr {max($from, [lindex $stretch 1])}]
    }
    return $best
}

set placed 0
set farthest 0
foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} {
        continue
    }
    set macro_box [$macro getBBox]

    # The registers on the read data pins, with the pins' positions
    set registers {}
    foreach iterm [$macro getITerms] {
        set net [$iterm getNet]
        if {![regexp {^[AB]_DOUT\[} [[$iterm getMTerm] getName]] || $net eq "NULL"} {
            continue
        }
        set box [$iterm getBBox]
        set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
        set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
        foreach load [$net getITerms] {
            set inst [$load getInst]
            if {$load eq $iterm} {
                continue
            }
            if {![[$inst getMaster] isSequential] || [[$load getMTerm] getName] ne "D"} {
                puts "SRAM read pin [$macro getName]/[[$iterm getMTerm] getName] also drives [$inst getName]/[[$load getMTerm] getName]"
                continue
            }
            lappend registers [list $pin_x $pin_y $inst]
        }
    }
    if {![llength $registers]} {
        continue
    }

    # Rows on the side of the pin edge that faces the logic, nearest first
    set pin_y [lindex $registers 0 1]
    set below [expr {abs($pin_y - [$macro_box yMin]) < abs($pin_y - [$macro_box yMax])}]
    set levels {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {$below ? [$box yMax] > [$macro_box yMin] : [$box yMin] < [$macro_box yMax]} {
            continue
        }
        dict lappend levels [expr {$below ? [$macro_box yMin] - [$box yMax] : [$box yMin] - [$macro_box yMax]}] $row
    }
    set nearest [lrange [lsort -integer [dict keys $levels]] 0 [expr {$row_depth - 1}]]

    # From west to east, each register takes the free site nearest its pin
    # among those rows, counting the distance along the wire.
    set worst 0
    foreach register [lsort -integer -index 0 $registers] {
        lassign $register pin_x pin_y inst
        set width [[$inst getMaster] getWidth]
        set best ""
        foreach gap $nearest {
            foreach row [dict get $levels $gap] {
                set x [free_site $row [expr {$pin_x - $width / 2}] $width]
                if {$x eq ""} {
                    continue
                }
                set box [$row getBBox]
                set cost [expr {abs($x + $width / 2 - $pin_x) + abs(([$box yMin] + [$box yMax]) / 2 - $pin_y)}]
                if {$best eq "" || $cost < $best_cost} {
                    set best [list $row $x]
                    set best_cost $cost
                }
            }
        }
        if {$best eq ""} {
            error "no free site for [$inst getName] in the $row_depth rows by [$macro getName]"
        }
        lassign $best row x
        set y [[$row getBBox] yMin]
        $inst setOrient [$row getOrient]
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        occupy $y $x [expr {$x + $width}]
        set worst [expr {max($worst, $best_cost)}]
        incr placed
    }
    puts "SRAM read registers [$macro getName]: [llength $registers], at most [expr {double($worst) / $dbu}] um from their pins"
    set farthest [expr {max($farthest, $worst)}]
}
puts "SRAM read registers placed: $placed, at most [expr {double($farthest) / $dbu}] um from their pins"
