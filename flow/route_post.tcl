# GATED SUBTREES
# Their nets take their clock type back (flow/route_pre.tcl).
foreach net $::route_gated_nets {
    $net setSigType CLOCK
}

estimate_parasitics -global_routing
puts "route: before repair"
report_worst_slack -max
report_tns
puts "route: [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance violations"

# DESIGN REPAIR ON GLOBAL-ROUTE PARASITICS
# Long routed nets left 2,779 pins over the slew limit in r07, where the
# last design repair had placement estimates only.
# The incremental routes may leave a few overflows, which the detailed
# router clears; without -allow_congestion the stage stopped on them
# after setup repair in r14's first try.
# Repair runs inside the incremental window, so that every net it splits
# or joins gets a new global route. With the window opened only after
# repair, such nets kept their old routes, and a repair that read -60.8 ps
# and -1.1 ns of TNS left -80.3 ps and -30.0 ns (trial t17).
#
# Sign-off's extraction reads slews above the estimate: on r14's routed
# database, pins at 102 to 110 ps in sign-off read 83 to 95 ps under
# estimate_parasitics -global_routing in a session of its own, and 131 data
# nets stayed over the 100 ps limit. Repair aims 25% under the limit.
set route_slew_margin 25
global_route -start_incremental
repair_design -slew_margin $route_slew_margin -verbose
detailed_placement
global_route -end_incremental -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_design.rpt

# SETUP REPAIR ON GLOBAL-ROUTE PARASITICS
# Setup read 18 ps better on the extracted database than at global route in
# r07, so global route needs no extra margin.
estimate_parasitics -global_routing
global_route -start_incremental
repair_timing -setup -setup_margin 0 -repair_tns 100 -max_iterations 2000 -verbose
detailed_placement
global_route -end_incremental -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_setup.rpt

# HOLD REPAIR ON GLOBAL-ROUTE PARASITICS
# Under the fast role's derates, as after the tree (flow/cts_post.tcl).
# Repair puts one kind of cell on every miss, the one with the most delay
# for its area. The delay cells (HB*xp67) that the tree stage frees are
# coarse here, where most misses are a few ps after setup repair: in r14 an
# HB4xp67 (50 ps at FF, 135 ps at SS) mended a miss of a few ps at FF on 30
# mem_rsp_data inputs, and they then missed setup at SS by up to 33 ps,
# with 47 ps of hold left at FF. The fast role also reads SS's setup about
# 6% of the launch path better than sign-off, so repair took that setup for
# free. Here repair uses plain buffers only.
# The fast role's late derate on SS's capture clock is also short of the
# slow role's by about 25 ps, which left r14's SS hold 3.9 ps short on
# mem_req_ready: this stage's hold margin is 10 ps.
set route_hold_margin 10
if {$::env(GATHER_HOLD_REPAIR)} {
    set ::clock_tree_built 1
    set ::SIGNOFF_ROLE fast
    read_sdc $::env(GATHER_SDC)
    set_propagated_clock [all_clocks]
    estimate_parasitics -global_routing
    global_route -start_incremental
    repair_timing -hold -hold_margin $route_hold_margin -verbose
    set ::SIGNOFF_ROLE slow
    read_sdc $::env(GATHER_SDC)
    set_propagated_clock [all_clocks]
    # Setup and hold repair split and lengthen nets after the design
    # repair above: the slews are repaired once more, with the same margin.
    estimate_parasitics -global_routing
    repair_design -slew_margin $route_slew_margin -verbose
    detailed_placement
    global_route -end_incremental -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/congestion_post_hold.rpt
}

estimate_parasitics -global_routing
puts "route: after repair"
report_worst_slack -max
report_worst_slack -min
report_tns
puts "route: [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance violations"

source $::env(GATHER_ROOT)/flow/route_trunk_guides.tcl
