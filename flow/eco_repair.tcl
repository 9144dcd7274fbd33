source $::env(GATHER_ROOT)/flow/eco.tcl

set corner $::env(SIGNOFF_CORNER)
set role $::env(SIGNOFF_ROLE)
set work $::env(ECO_WORK)
eco_load $::env(ECO_INPUT) $corner $role
eco_extract $work/eco_$corner.spef
eco_summary "$corner before repair"

# CELLS AND CONNECTIONS BEFORE REPAIR
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
proc eco_net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getName]
    }
    return [lsort $pins]
}
set pins_before [dict create]
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
        dict set pins_before [$net getName] [eco_net_pins $net]
    }
}

# REPAIR
# Setup and design repair run at SS only, with the slow role's derates. Hold
# is repaired at each corner in turn under its own role.
# Setup repair keeps the hold buffers: in r16 the worst setup paths ran
# through buffers that hold at FF needs, and taking them out would leave
# the next session to put them back where the setup paths share the net.
# Hold repair uses plain buffers, whose delay at FF is close to the few ps
# that such misses need.
# The margins cover the step from these parasitics to those of the new
# detailed routes of the changed nets.
if {$role eq "slow"} {
    repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -verbose
    repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100 -max_iterations 2000 -skip_buffer_removal -verbose
    eco_port_skew
    eco_clock_slew
}
eco_plain_estimates $pins_before $before
eco_summary "$corner before hold repair, plain estimates"
eco_port_nets_dont_touch
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose

# LEGALIZE NEW AND RESIZED CELLS
# Unchanged cells are locked, so that the legalizer moves only what repair
# added or resized and the routes of every other net stay valid.
set changed {}
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    } else {
        lappend changed $name
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement

# NETS TO REROUTE
# Every signal net on a cell that repair added, resized or moved, and every
# net whose pins changed (a removed buffer joins two nets).
set nets [dict create]
foreach net [$block getNets] {
    set name [$net getName]
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [eco_net_pins $net]} {
        dict set nets $name 1
    }
}
foreach name $changed {
    set inst [$block findInst $name]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set nets [$net getName] 1
        }
    }
}
# Nets whose loads miss the slew limit behind a driver that meets it are
# wire-bound: in r07 such nets ran up to 233 um of wire with 173 vias for
# a 40 um spread of pins, detoured through the crowded assembly slots.
# Repair sees them by their Steiner estimate and leaves them, so they are
# rerouted, on new guides (flow/eco_guides.tcl): their old guides would
# give them their old routes again.
set wire_bound [dict create]
if {$role eq "slow"} {
    set report $work/eco_${corner}_slew.rpt
    report_check_types -max_slew -violators > $report
    set in [open $report]
    foreach line [split [read $in] \n] {
        if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> pin_name]} {
            continue
        }
        set pin [get_pins -quiet $pin_name]
        if {$pin eq "" || [get_property $pin direction] ne "input"} {
            continue
        }
        set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
        set net [[$inst findITerm [get_property $pin lib_pin_name]] getNet]
        if {$net eq "NULL"} {
            continue
        }
        set name [$net getName]
        dict set nets $name 1
        dict set wire_bound $name 1
    }
    close $in
}
set removed 0
dict for {name entry} $before {
    if {[$block findInst $name] eq "NULL"} {
        incr removed
    }
}
# Their wires go now. A net that lost a buffer keeps the wires of both its
# parts, and extraction in the next session crashed on such nets.
foreach name [dict keys $nets] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        utl::error FLW 131 "eco: net $name not found"
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
set out [open $work/eco_${corner}_nets.txt w]
puts $out [join [dict keys $nets] \n]
close $out
set out [open $work/eco_${corner}_new_guides.txt w]
puts $out [join [dict keys $wire_bound] \n]
close $out
puts "eco: $corner: [llength $changed] cells added or changed, $removed removed, [dict size $nets] nets to reroute, [dict size $wire_bound] of them for slew at their loads"

eco_summary "$corner after repair"
write_db $::env(ECO_OUTPUT)
