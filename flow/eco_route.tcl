source $::env(GATHER_ROOT)/flow/eco.tcl

set work $::env(ECO_WORK)
eco_load $::env(ECO_INPUT) SS slow
set block [ord::get_db_block]

# EVERY WIRE GOES
# Rerouting only the nets that repair touched, among the finished routes of
# every other net, failed three ways on r11: the detailed router broke the
# connectivity of changed nets at the banks' wdata_in pins and then crashed,
# whether their guides came from a new global route or from the database.
# The whole block is routed again instead, from a new global route, as the
# route stage does: about as long as that stage.
set destroyed 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr destroyed
    }
}
puts "eco: wires of $destroyed nets removed"

# GLOBAL ROUTE
# flow/route_pre.tcl also edits the flow's own global route arguments,
# which this session does not use.
set ::env(GLOBAL_ROUTE_ARGS) ""
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
source $::env(GATHER_ROOT)/flow/route_pre.tcl
global_route -congestion_iterations 30 -allow_congestion -congestion_report_file $work/eco_congestion.rpt
foreach net $::route_gated_nets {
    $net setSigType CLOCK
}
source $::env(GATHER_ROOT)/flow/route_trunk_guides.tcl

# DETAILED ROUTE
detailed_route -output_drc $work/eco_route_drc.rpt -droute_end_iter $::env(ECO_ROUTE_ITERATIONS) \
    -or_seed 1 -verbose 1
write_db $::env(ECO_OUTPUT)
