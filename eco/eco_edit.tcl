# Rewiring of spare cells on the routed base database, from the edit table
# No instance is created, removed, resized or moved: each row moves one pin
# from the net it leaves to the net it joins. Every net whose pins change
# loses its wires, to be routed again in the scratch session, except a net
# with wiring on a held layer that only gains loads: it keeps its wires and
# gets a branch to the new pins.
read_db $::env(MDET_ODB)
set block [ord::get_db_block]
set instances_before [llength [$block getInsts]]

set table [open $::env(MDET_ECO_EDITS)]
gets $table header
if {$header ne "instance,pin,leaves,joins"} {
    error "eco: unexpected edit table header: $header"
}
set touched {}
set left {}
set gained {}
set rows 0
while {[gets $table line] >= 0} {
    if {$line eq ""} {
        continue
    }
    lassign [split $line ,] inst_name pin_name leaves joins
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
        error "eco: $inst_name is not in the layout"
    }
    set iterm [$inst findITerm $pin_name]
    if {$iterm eq "NULL"} {
        error "eco: $inst_name has no pin $pin_name"
    }
    set old [$iterm getNet]
    set old_name [expr {$old eq "NULL" ? "-" : [$old getName]}]
    if {$old_name ne $leaves} {
        error "eco: $inst_name/$pin_name is on $old_name, the table says $leaves"
    }
    set new [$block findNet $joins]
    if {$new eq "NULL"} {
        set new [odb::dbNet_create $block $joins]
        $new setSigType SIGNAL
    }
    # spare gates and ties are dont_touch against repair, not against an ECO
    set touch_again [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    foreach net [list $old $new] {
        if {$net ne "NULL" && [$net isDoNotTouch]} {
            $net setDoNotTouch 0
        }
    }
    if {$old ne "NULL"} {
        $iterm disconnect
        dict set touched $leaves 1
        dict set left $leaves 1
    }
    $iterm connect $new
    dict set touched $joins 1
    dict lappend gained $joins "$inst_name/$pin_name"
    $inst setDoNotTouch $touch_again
    incr rows
}
close $table

# one driver on every changed net
dict for {name unused} $touched {
    set net [$block findNet $name]
    set drivers 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            incr drivers
        }
    }
    incr drivers [llength [$net getBTerms]]
    if {$drivers != 1} {
        error "eco: $name has $drivers drivers"
    }
}
if {[llength [$block getInsts]] != $instances_before} {
    error "eco: the instance count changed"
}

# wires of the changed nets
proc held_layers_of {wire held_layers} {
    set shape [odb::dbShape]
    set iterator [odb::dbWireShapeItr]
    set found {}
    $iterator begin $wire
    while {[$iterator next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via ne "NULL"} {
                set layers [list [$via getName]]
                foreach box [$via getBoxes] {
                    lappend layers [[$box getTechLayer] getName]
                }
            } else {
                set via [$shape getVia]
                set layers [list [$via getName] [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
            }
        } else {
            set layers [list [[$shape getTechLayer] getName]]
        }
        foreach layer $layers {
            foreach held $held_layers {
                if {[string match -nocase "${held}*" $layer]} {
                    lappend found $held
                }
            }
        }
    }
    return [lsort -unique $found]
}

set held_layers [split $::env(MDET_ECO_HELD_LAYERS) ,]
set nets_file [open $::env(MDET_ECO_NETS) w]
set branch_file [open $::env(MDET_ECO_BRANCHES) w]
set branches 0
dict for {name unused} $touched {
    set net [$block findNet $name]
    set wire [$net getWire]
    set held {}
    if {$wire ne "NULL"} {
        set held [held_layers_of $wire $held_layers]
    }
    if {[llength $held]} {
        set inputs 1
        foreach pin [dict get $gained $name] {
            lassign [split $pin /] inst_name pin_name
            if {[[[$block findInst $inst_name] findITerm $pin_name] isOutputSignal]} {
                set inputs 0
            }
        }
        if {[dict exists $left $name] || !$inputs} {
            error "eco: $name has base wiring on [join $held {, }] and would be routed whole"
        }
        puts $branch_file "$name [dict get $gained $name]"
        puts "eco edit: $name keeps its wiring on [join $held {, }] and gains a branch to [dict get $gained $name]"
        incr branches
        continue
    }
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    puts $nets_file $name
}
close $nets_file
close $branch_file
puts "eco edit: $rows pins moved, [dict size $touched] nets changed ($branches with a branch only), $instances_before instances before and after"

write_def $::env(MDET_ECO_EDITED_DEF)
write_verilog $::env(MDET_ECO_EDITED_V)
