# Detailed routing of the ECO's nets, antennas, fill and the fill-stage database
source [file dirname [info script]]/eco_libraries.tcl
read_db $::env(MDET_ECO_GROUTED)
set ::clock_tree_built 1
read_sdc $::env(MDET_SDC)

# Only nets without wires are routed; the rest stand as they are.
detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
    -output_drc $::env(MDET_ECO_DIR)/route_drc.rpt -verbose 1

# Rerouted long nets can break the antenna rule again.
set rounds 0
while {[check_antennas] && $rounds < 3} {
    repair_antennas
    detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
        -output_drc $::env(MDET_ECO_DIR)/route_drc.rpt -verbose 1
    incr rounds
}
puts "eco antennas: $rounds repair rounds"

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

write_db $::env(MDET_ECO_ODB)
write_sdc -no_timestamp $::env(MDET_ECO_SDC)
