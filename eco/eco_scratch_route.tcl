# Scratch routing of a metal-only ECO's changed nets
# Every other net is turned into a special net with its wires as special
# shapes, so the router sees them as fixed and routes only the changed nets.
# The router moves neighbours and clock trunks when it runs on the database
# itself, which would change held wires and masks.
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro $::env(MDET_SRAM_MACROS) {
    read_lef $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/$macro.lef
}
read_def $::env(MDET_ECO_DEF)

set block [ord::get_db_block]
set changed {}
foreach name [split [string trim [read [open $::env(MDET_ECO_NETS)]]] "\n"] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "eco: changed net $name is not in the edited layout"
    }
    if {[$net getWire] ne "NULL"} {
        error "eco: changed net $name still has wires"
    }
    dict set changed $name 1
}

# A net that keeps its wiring gets its branch routed as a net of its own,
# ending on a pin made of the net's shapes on the routing layer nearest to
# the new pins. Those shapes are left out of the held ones, since they
# belong to the same net.
proc touches {a b} {
    lassign $a ax1 ay1 ax2 ay2
    lassign $b bx1 by1 bx2 by2
    expr {$ax1 <= $bx2 && $bx1 <= $ax2 && $ay1 <= $by2 && $by1 <= $ay2}
}

set tech [ord::get_db_tech]
set cut {}
foreach line [split [string trim [read [open $::env(MDET_ECO_BRANCHES)]]] "\n"] {
    if {$line eq ""} {
        continue
    }
    set pins [lassign $line name]
    set net [$block findNet $name]
    set branch [odb::dbNet_create $block ${name}__branch]
    $branch setSigType SIGNAL
    set sum_x 0
    set sum_y 0
    foreach pin $pins {
        lassign [split $pin /] inst_name pin_name
        set iterm [[$block findInst $inst_name] findITerm $pin_name]
        $iterm disconnect
        $iterm connect $branch
        lassign [[$block findInst $inst_name] getLocation] x y
        incr sum_x $x
        incr sum_y $y
    }
    set target_x [expr {$sum_x / [llength $pins]}]
    set target_y [expr {$sum_y / [llength $pins]}]

    set shape [odb::dbShape]
    set iterator [odb::dbWireShapeItr]
    set best {}
    $iterator begin [$net getWire]
    while {[$iterator next $shape]} {
        if {[$shape isVia]} {
            continue
        }
        set layer [[$shape getTechLayer] getName]
        if {[lsearch -exact $::env(MDET_ECO_BRANCH_LAYERS) $layer] < 0} {
            continue
        }
        set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        lassign $box x1 y1 x2 y2
        set distance [expr {abs(($x1 + $x2) / 2 - $target_x) + abs(($y1 + $y2) / 2 - $target_y)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance $layer $box]
        }
    }
    if {$best eq ""} {
        error "eco: $name has no wire on [join $::env(MDET_ECO_BRANCH_LAYERS) {, }] to branch from"
    }
    lassign $best distance layer pin_box

    # The pin is every shape of the net on that layer that touches the wire,
    # via enclosures too, so that the router sees the metal it joins.
    set boxes_on_layer {}
    $iterator begin [$net getWire]
    while {[$iterator next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            set box [$via getBBox]
            set x [expr {[$shape xMin] - [$box xMin]}]
            set y [expr {[$shape yMin] - [$box yMin]}]
            foreach via_box [$via getBoxes] {
                if {[[$via_box getTechLayer] getName] eq $layer} {
                    lappend boxes_on_layer [list [expr {[$via_box xMin] + $x}] [expr {[$via_box yMin] + $y}] \
                                               [expr {[$via_box xMax] + $x}] [expr {[$via_box yMax] + $y}]]
                }
            }
        } elseif {[[$shape getTechLayer] getName] eq $layer} {
            lappend boxes_on_layer [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
    }
    set pin_boxes [list $pin_box]
    set grown 1
    while {$grown} {
        set grown 0
        foreach box $boxes_on_layer {
            if {[lsearch -exact $pin_boxes $box] >= 0} {
                continue
            }
            foreach pin $pin_boxes {
                if {[touches $box $pin]} {
                    lappend pin_boxes $box
                    set grown 1
                    break
                }
            }
        }
    }

    set bterm [odb::dbBTerm_create $branch ${name}__branch]
    $bterm setSigType SIGNAL
    $bterm setIoType INPUT
    set bpin [odb::dbBPin_create $bterm]
    foreach box $pin_boxes {
        odb::dbBox_create $bpin [$tech findLayer $layer] {*}$box
    }
    $bpin setPlacementStatus FIRM
    dict set cut $name [list $layer $pin_boxes]
    dict set changed ${name}__branch 1
    puts "eco scratch: $name branches from [llength $pin_boxes] shapes on $layer around $pin_box,\
        [expr {$distance / 1000.0}] um from its new pins"
}

# held nets
set shape [odb::dbShape]
set iterator [odb::dbWireShapeItr]
set held 0
set boxes 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $changed [$net getName]]} {
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set swire [odb::dbSWire_create $net ROUTED]
        set cut_layer ""
        set pin_boxes {}
        if {[dict exists $cut [$net getName]]} {
            lassign [dict get $cut [$net getName]] cut_layer pin_boxes
        }
        $iterator begin $wire
        while {[$iterator next $shape]} {
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                set box [$via getBBox]
                set x [expr {[$shape xMin] - [$box xMin]}]
                set y [expr {[$shape yMin] - [$box yMin]}]
                set split 0
                if {$cut_layer ne ""} {
                    foreach via_box [$via getBoxes] {
                        set rect [list [expr {[$via_box xMin] + $x}] [expr {[$via_box yMin] + $y}] \
                                      [expr {[$via_box xMax] + $x}] [expr {[$via_box yMax] + $y}]]
                        if {[[$via_box getTechLayer] getName] eq $cut_layer && [lsearch -exact $pin_boxes $rect] >= 0} {
                            set split 1
                        }
                    }
                }
                if {!$split} {
                    odb::dbSBox_create $swire $via $x $y NONE
                } else {
                    foreach via_box [$via getBoxes] {
                        set rect [list [expr {[$via_box xMin] + $x}] [expr {[$via_box yMin] + $y}] \
                                      [expr {[$via_box xMax] + $x}] [expr {[$via_box yMax] + $y}]]
                        if {[[$via_box getTechLayer] getName] ne $cut_layer || [lsearch -exact $pin_boxes $rect] < 0} {
                            odb::dbSBox_create $swire [$via_box getTechLayer] {*}$rect NONE
                        }
                    }
                }
            } else {
                set rect [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
                if {[[$shape getTechLayer] getName] eq $cut_layer && [lsearch -exact $pin_boxes $rect] >= 0} {
                    continue
                }
                odb::dbSBox_create $swire [$shape getTechLayer] {*}$rect NONE
            }
            incr boxes
        }
        odb::dbWire_destroy $wire
    }
    $net setSpecial
    incr held
}
puts "eco scratch: $held nets held as special ($boxes shapes), [dict size $changed] nets to route"

# changed nets on Metal2 to Metal4
set_routing_layers -signal $::env(MDET_ECO_BOTTOM_LAYER)-$::env(MDET_ECO_TOP_LAYER)
global_route -verbose
detailed_route -bottom_routing_layer $::env(MDET_ECO_BOTTOM_LAYER) -top_routing_layer $::env(MDET_ECO_TOP_LAYER) \
    -output_drc $::env(MDET_ECO_DIR)/scratch_drc.rpt -verbose 1

# Violations among held shapes alone come from the cut of a branch net's
# wire, which is whole in the layout; any on a changed net stop the ECO.
set report [open $::env(MDET_ECO_DIR)/scratch_drc.rpt]
set own 0
set cut_only 0
foreach block_text [lrange [split [string map {"violation type:" "\x01"} [read $report]] "\x01"] 1 end] {
    set sources [regexp -all -inline {net:(\S+)} $block_text]
    set on_changed 0
    foreach {match name} $sources {
        if {[dict exists $changed $name]} {
            set on_changed 1
        }
    }
    if {$on_changed} {
        incr own
        puts "eco scratch: violation on a changed net: [string trim [lindex [split $block_text "\n"] 0]] [string trim [lindex [split $block_text "\n"] 2]]"
    } else {
        incr cut_only
    }
}
close $report
puts "eco scratch: $own violations on changed nets, $cut_only among held shapes at branch cuts"
if {$own > 0} {
    error "eco: $own routing violations on changed nets"
}

set open 0
dict for {name unused} $changed {
    if {[[$block findNet $name] getWire] eq "NULL"} {
        puts "eco scratch: $name has no wires"
        incr open
    }
}
if {$open > 0} {
    error "eco: $open changed nets were not routed"
}

# Only the changed nets' wiring leaves this session.
foreach net [$block getNets] {
    if {[$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
        foreach swire [$net getSWires] {
            odb::dbSWire_destroy $swire
        }
    }
}
write_def $::env(MDET_ECO_ROUTED_DEF)
