# Detailed routing of a metal-only ECO's rewired nets, and the fill-stage database
source [file dirname [info script]]/eco_libraries.tcl
read_db $::env(MDET_ECO_GROUTED)
set ::clock_tree_built 1
read_sdc $::env(MDET_SDC)

# Only nets without wires are routed; the rest stand as they are.
detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
    -output_drc $::env(MDET_ECO_DIR)/route_drc.rpt -verbose 1

# No diode can be added without new base layers, so a long new net must take
# its cluster's spare diode in the edits. A violation left here stops the ECO.
set antenna_nets [check_antennas]
puts "eco antennas: $antenna_nets nets over the ratio"
if {$antenna_nets > 0} {
    error "eco: $antenna_nets nets break the antenna rule"
}

# Every cell and fill cell of the base stays, so the fill needs no change.
global_connect
check_placement

write_db $::env(MDET_ECO_ODB)
write_sdc -no_timestamp $::env(MDET_ECO_SDC)
