source $::env(GATHER_ROOT)/flow/eco.tcl

set work $::env(ECO_WORK)
eco_load $::env(ECO_INPUT) SS slow
set block [ord::get_db_block]

# NETS THAT REPAIR CHANGED
# Each repair session lists the nets whose pins or cells it changed.
set eco_changed [dict create]
foreach corner {SS FF} {
    set list $work/eco_${corner}_nets.txt
    if {![file exists $list]} {
        utl::error FLW 132 "eco: $list not written by the repair session"
    }
    set handle [open $list]
    foreach name [split [string trim [read $handle]] \n] {
        if {$name ne ""} {
            dict set eco_changed $name 1
        }
    }
    close $handle
}

# The flow's route scripts run at this level too, so this session's own
# variables carry the eco_ prefix.

# GUIDES OF EVERY OTHER NET
# In r17 a new global route for every net gave many nets other routes than
# those that the global-route stage had repaired for slew and setup, and the
# reroute undid that repair (100 slew pins, setup -33.0 ps). Every net that
# repair left alone keeps the guides that its routes were made from, and
# only the changed nets take new ones.
proc eco_guides {net} {
    set guides {}
    foreach guide [$net getGuides] {
        set box [$guide getBox]
        lappend guides [list [$guide getLayer] [$guide getViaLayer] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] \
            [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]]
    }
    return $guides
}
set eco_kept [dict create]
set eco_kept_guides 0
set eco_unguided {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
        continue
    }
    set name [$net getName]
    if {[dict exists $eco_changed $name]} {
        continue
    }
    set guides [eco_guides $net]
    if {[llength $guides] == 0} {
        # A net of one pin has no route; a net with more and no guides
        # was made by repair and is routed anew.
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
            lappend eco_unguided $name
        }
        continue
    }
    dict set eco_kept $name $guides
    incr eco_kept_guides [llength $guides]
}
puts "eco: [dict size $eco_changed] nets changed by repair, [llength $eco_unguided] more without guides; [dict size $eco_kept] nets keep their $eco_kept_guides guide boxes"

# EVERY WIRE GOES
# On r11, detailed routing of only the changed nets among the finished
# routes of all others broke the connectivity of changed nets at the banks'
# wdata_in pins and then crashed. Every wire is removed, and the detailed
# router routes the block again within the guides.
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

# GLOBAL ROUTE FOR THE CHANGED NETS
# The global router routes every net, with the flow's layer settings, and
# its trunk guides are lifted as in the global-route stage. Only the
# changed nets keep these guides: every other net gets its own back.
set ::env(GLOBAL_ROUTE_ARGS) ""
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
source $::env(GATHER_ROOT)/flow/route_pre.tcl
global_route -congestion_iterations 30 -allow_congestion -congestion_report_file $work/eco_congestion.rpt
foreach net $::route_gated_nets {
    $net setSigType CLOCK
}
source $::env(GATHER_ROOT)/flow/route_trunk_guides.tcl

set eco_restored 0
dict for {name guides} $eco_kept {
    set net [$block findNet $name]
    $net clearGuides
    foreach entry $guides {
        lassign $entry layer via rect congested jumper term
        set guide [odb::dbGuide_create $net $layer $via [odb::new_Rect {*}$rect] $congested]
        if {$jumper} {
            $guide setIsJumper 1
        }
        if {$term} {
            $guide setIsConnectedToTerm 1
        }
        incr eco_restored
    }
}
set eco_fresh 0
foreach name [concat [dict keys $eco_changed] $eco_unguided] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        utl::error FLW 133 "eco: changed net $name not found"
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [llength [$net getGuides]] == 0} {
        utl::error FLW 134 "eco: changed net $name has no guides after global routing"
    }
    incr eco_fresh
}
puts "eco: $eco_restored guide boxes restored to [dict size $eco_kept] nets; $eco_fresh nets route on new guides"

# DETAILED ROUTE
detailed_route -output_drc $work/eco_route_drc.rpt -droute_end_iter $::env(ECO_ROUTE_ITERATIONS) \
    -or_seed 1 -verbose 1
write_db $::env(ECO_OUTPUT)
