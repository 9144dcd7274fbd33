source $::env(GATHER_ROOT)/flow/eco.tcl

set work $::env(ECO_WORK)
eco_load $::env(ECO_INPUT) SS slow
set block [ord::get_db_block]

# NETS THAT REPAIR CHANGED
# Each repair session lists the nets whose pins or cells it changed, and
# those that must leave their old guides (wire-bound slew misses).
proc eco_read_nets {list} {
    if {![file exists $list]} {
        utl::error FLW 132 "eco: $list not written by the repair session"
    }
    set names [dict create]
    set handle [open $list]
    foreach name [split [string trim [read $handle]] \n] {
        if {$name ne ""} {
            dict set names $name 1
        }
    }
    close $handle
    return $names
}
set eco_changed [dict create]
set eco_forced [dict create]
foreach corner {SS FF} {
    set eco_changed [dict merge $eco_changed [eco_read_nets $work/eco_${corner}_nets.txt]]
    set eco_forced [dict merge $eco_forced [eco_read_nets $work/eco_${corner}_new_guides.txt]]
}

# The flow's route scripts run at this level too, so this session's own
# variables carry the eco_ prefix.

# GUIDES THAT STAY
# In r17 a new global route for every net gave many nets other routes than
# those that the global-route stage had repaired for slew and setup, and the
# reroute undid that repair (100 slew pins, setup -33.0 ps). Every net keeps
# the guides that its routes were made from while they still reach each of
# its pins: a net that repair left alone, and most nets of a cell that it
# resized in place. In the first trial of this session on r16 (r18), the
# nets of resized cells took new guides as well, and one of them,
# u_xbar/net37728 to a bank write data gate, came back 6.5 fF heavier and
# cost 18 ps. Nets that repair made, nets with a pin outside their old
# guides, and wire-bound nets whose loads miss the slew limit are routed
# globally anew.
set eco_kept [dict create]
set eco_kept_guides 0
set eco_kept_changed 0
set eco_fresh_names {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
        continue
    }
    set name [$net getName]
    set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
    set guides [eco_guides $net]
    if {[llength $guides] > 0 && ![dict exists $eco_forced $name]
        && (![dict exists $eco_changed $name] || [eco_guides_reach $net $guides])} {
        dict set eco_kept $name $guides
        incr eco_kept_guides [llength $guides]
        if {[dict exists $eco_changed $name]} {
            incr eco_kept_changed
        }
    } elseif {$pins > 1} {
        # A net of one pin has no route.
        lappend eco_fresh_names $name
    }
}
puts "eco: [dict size $eco_changed] nets changed by repair, $eco_kept_changed of them within their old guides; [dict size $eco_kept] nets keep their $eco_kept_guides guide boxes, [llength $eco_fresh_names] take new ones"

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

# GLOBAL ROUTE
# The global router routes every net, with the flow's layer settings, and
# its trunk guides are lifted as in the global-route stage. Only the nets
# listed above as taking new guides keep these: every other net gets its
# own back.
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
foreach name $eco_fresh_names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        utl::error FLW 133 "eco: net $name not found"
    }
    if {[llength [$net getGuides]] == 0} {
        utl::error FLW 134 "eco: net $name has no guides after global routing"
    }
}
puts "eco: $eco_restored guide boxes restored to [dict size $eco_kept] nets; [llength $eco_fresh_names] nets route on new guides"
unset eco_kept

# The detailed router runs in a session of its own (flow/eco_route.tcl),
# so that this session's global router and saved guides do not add to its
# peak (44.4 GB in one session in the first trial, against 39.8 GB for the
# route stage).
write_db $::env(ECO_OUTPUT)
