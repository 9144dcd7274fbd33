# ECO PATCH ON THE ECO STAGE'S DATABASE
# Four repairs that the ECO stage's rounds do not make, then the rounds'
# own repairs (design, setup, port register skew and clock slew at SS,
# hold at SS and FF), in one session a corner (ECO_PATCH_STEP SS or FF),
# and a detailed route of the block on guides that the rounds' guides
# session gives (ECO_PATCH_STEP route). Every cell that the patch does not
# add, resize or move keeps its place, and every net whose pins it does
# not change keeps its guides.
#
# 1. No hold buffer on an input port's net. The port's net drives only the
#    port's input buffer, so a hold buffer there delays every path from the
#    port. In r28 the second ECO round's hold repair put one (29 to 35 ps)
#    ahead of mem_req_ready's input buffer, to mend 3.5 ps of hold at one
#    register whose branch had its own hold buffer already, and setup from
#    the port to the mem_req registers ended at -46.2 ps. Where a port's
#    worst setup slack is negative, its hold buffers are taken out;
#    every input port's net is set dont_touch, and hold repair then
#    buffers the branch that misses.
# 2. The mem_req registers later. They hang on the tracker's output
#    register clock gates (u_tracker/out_gate), whose leaf buffers clocked
#    them 66 ps before the register that the port budgets count from (341
#    against 407 ps at SS in r28), so the paths from mem_req_ready had 66 ps
#    less than their budget gives. Each of those gates gets a buffer after
#    it (ECO_PATCH_GATE_BUFFER). Hold at the mem_req_tag registers, which
#    the later clock costs about 15 ps (timing trial on r28), is left to
#    hold repair.
# 3. An early port register that reaches many endpoints. The ECO stage's
#    port skew step leaves a register whose output reaches over 100
#    endpoints alone; r28's reset synchroniser's last stage reaches 3,393
#    and sign-off read it 53.6 ps before the mean, over the 45.5 ps limit.
#    Here such a register gets a clock buffer (BUFx2, under 20 ps at SS),
#    one at a time, while its worst setup slack is at least
#    ECO_SETUP_MARGIN plus 20 ps.
# 4. An output buffer whose port misses or nears the slew limit gets one
#    size larger (r28: 100.2 ps at mem_req_addr[17]).
source $::env(GATHER_ROOT)/flow/eco.tcl

set step $::env(ECO_PATCH_STEP)
set work $::env(ECO_WORK)

# DETAILED ROUTE
# The guides session (flow/eco_guides.tcl) removes every wire, as in the
# ECO stage's rounds, and the router routes the block again on the guides.
# In r31 the global router's incremental mode left 329 nets that repair
# changed with a pin outside their guides, so the changed nets alone could
# not be routed among the finished wires of the others.
if {$step eq "route"} {
    read_db $::env(ECO_INPUT)
    set report $work/patch_route_drc.rpt
    detailed_route -output_drc $report -droute_end_iter $::env(ECO_ROUTE_ITERATIONS) -or_seed 1 -verbose 1
    set unrouted {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ni {POWER GROUND} && ![$net isSpecial] && [$net getWire] eq "NULL"
            && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
            lappend unrouted [$net getName]
        }
    }
    if {[llength $unrouted] > 0} {
        utl::error FLW 141 "eco patch: [llength $unrouted] nets left without a wire: [lrange $unrouted 0 9]"
    }
    set markers 0
    if {[file exists $report]} {
        set handle [open $report]
        set markers [regexp -all -line {^violation type:} [read $handle]]
        close $handle
    }
    if {$markers > 0} {
        utl::error FLW 142 "eco patch: the route left $markers violations, see $report"
    }
    puts "eco patch: route clean"
    write_db $::env(ECO_OUTPUT)
    exit
}

set role [dict get {SS slow FF fast} $step]
eco_load $::env(ECO_INPUT) $step $role
eco_extract $work/patch_$step.spef
eco_summary "$step before the patch"
set block [ord::get_db_block]

# CELLS AND CONNECTIONS BEFORE THE PATCH
# eco_net_pins is the name that eco_plain_estimates (flow/eco.tcl) calls.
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
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
set pins_before [dict create]
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
        dict set pins_before [$net getName] [eco_net_pins $net]
    }
}
# A clock buffer that the patch adds drives a clock net.
proc patch_clock_nets {inst} {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            $net setSigType CLOCK
        }
    }
}


# 1. INPUT PORT NETS
set ports {}
foreach port [all_inputs] {
    if {[get_full_name $port] ni {clk aclk rst_n aresetn}} {
        lappend ports $port
    }
}
# A port keeps its hold buffers where its paths meet setup, or where it
# reaches one endpoint: there, as on the mem_rsp_data ports, the buffer
# delays that one path alone.
proc patch_port_value {port property} {
    set value [get_property $port $property]
    if {$value eq ""} {
        utl::error FLW 145 "eco patch: no $property at port [get_full_name $port]"
    }
    return $value
}
if {$step eq "SS"} {
    set taken {}
    foreach port $ports {
        set net [[$block findBTerm [get_full_name $port]] getNet]
        set holds {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[string match hold* [$inst getName]] && [string match BUF* [[$inst getMaster] getName]]} {
                lappend holds [$inst getName]
            }
        }
        if {[llength $holds] == 0} {
            continue
        }
        set slack [patch_port_value $port slack_max]
        if {$slack >= 0.0} {
            continue
        }
        set reach [llength [get_fanout -from $port -flat -endpoints_only]]
        if {$reach < 2} {
            continue
        }
        foreach name $holds {
            puts [format "eco patch: hold buffer %s taken off port %s, setup %.1f ps from the port" \
                $name [get_full_name $port] $slack]
            lappend taken $name
        }
    }
    # The resizer removes them, so that the nets that it joins get
    # estimated parasitics: with the pins moved by hand, the estimator
    # refused the next repair (EST-0104, inconsistent parasitics state).
    # Its command takes the cells as found; given none, it would remove
    # every buffer, the clock tree's too, so the count is checked first.
    if {[llength $taken] > 0} {
        set cells [get_cells $taken]
        if {[llength $cells] != [llength $taken]} {
            utl::error FLW 147 "eco patch: [llength $cells] cells found for [llength $taken] hold buffers"
        }
        foreach name $taken {
            set out [[[$block findInst $name] findITerm A] getNet]
            unset_dont_touch [get_nets [$out getName]]
        }
        set count [llength [$block getInsts]]
        rsz::remove_buffers_cmd $cells
        if {$count - [llength [$block getInsts]] != [llength $taken]} {
            utl::error FLW 148 "eco patch: [expr {$count - [llength [$block getInsts]]}] cells removed for [llength $taken] hold buffers"
        }
    }
    foreach name $taken {
        if {[$block findInst $name] ne "NULL"} {
            utl::error FLW 146 "eco patch: hold buffer $name was not removed"
        }
    }
    puts "eco patch: [llength $taken] hold buffers taken off input port nets"
}
eco_port_nets_dont_touch


if {$step eq "SS"} {
    # 2. MEM_REQ REGISTERS LATER
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set gates {}
    foreach inst [$block getInsts] {
        if {[string match u_tracker/out_gate/* [$inst getName]] && [string match ICG* [[$inst getMaster] getName]]} {
            lappend gates $inst
        }
    }
    if {[llength $gates] == 0} {
        utl::error FLW 143 "eco patch: no clock gate of u_tracker/out_gate found"
    }
    foreach gate $gates {
        set net [[$gate findITerm GCLK] getNet]
        lassign [$gate getLocation] x y
        insert_buffer -buffer_cell $::env(ECO_PATCH_GATE_BUFFER) -net [get_nets [$net getName]] \
            -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
            -buffer_name eco_patch_gate_buf -net_name eco_patch_gate_net
        set added [[[$gate findITerm GCLK] getNet] getITerms]
        foreach iterm $added {
            if {[$iterm getInst] ne $gate} {
                patch_clock_nets [$iterm getInst]
                puts "eco patch: [[$iterm getInst] getName] ($::env(ECO_PATCH_GATE_BUFFER)) after [$gate getName]"
            }
        }
    }

    # 3. EARLY PORT REGISTERS OF WIDE REACH
    set limit [expr {0.05 * [get_property [get_clocks clk] period]}]
    set margin $::env(ECO_SKEW_MARGIN)
    set on_port_paths [dict create]
    foreach cell [concat [get_fanout -from $ports -flat -endpoints_only -only_cells] \
                      [get_fanin -to [all_outputs] -flat -startpoints_only -only_cells]] {
        dict set on_port_paths [get_full_name $cell] 1
    }
    set sum 0.0
    set count 0
    set registers {}
    foreach pin [all_registers -clock clk -clock_pins] {
        set cell [get_cells -of_objects $pin]
        set master [[sta::sta_to_db_inst $cell] getMaster]
        if {[$master isBlock] || [string match ICG* [$master getName]]} {
            continue
        }
        set sum [expr {$sum + [eco_latency $pin]}]
        incr count
        if {[dict exists $on_port_paths [get_full_name $cell]]} {
            lappend registers $pin
        }
    }
    set mean [expr {$sum / $count}]
    set buffer [get_lib_cells BUFx2_ASAP7_75t_L]
    foreach pin $registers {
        set latency [eco_latency $pin]
        if {$mean - $latency <= $limit - $margin} {
            continue
        }
        set cell [get_cells -of_objects $pin]
        set outputs [get_pins -of_objects $cell -filter "direction==output"]
        set name [get_full_name $cell]
        set start $latency
        lassign [[sta::sta_to_db_inst $cell] getLocation] x y
        for {set added 0} {$added < 4 && $mean - $latency > $limit - 2 * $margin} {incr added} {
            set slack 1e9
            foreach output $outputs {
                set value [get_property $output slack_max]
                if {$value ne "" && $value < $slack} {
                    set slack $value
                }
            }
            if {$slack < $::env(ECO_SETUP_MARGIN) + 20.0} {
                puts [format "eco patch: port register %s at %.1f ps before the mean keeps its clock: setup %.1f ps from it" \
                    $name [expr {$mean - $latency}] $slack]
                break
            }
            insert_buffer -buffer_cell $buffer -load_pins [list $pin] \
                -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
                -buffer_name eco_patch_skew_buf -net_name eco_patch_skew_net
            set driver [[[sta::sta_to_db_inst $cell] findITerm [get_property $pin lib_pin_name]] getNet]
            foreach iterm [$driver getITerms] {
                if {[$iterm isOutputSignal]} {
                    patch_clock_nets [$iterm getInst]
                }
            }
            set latency [eco_latency $pin]
        }
        puts [format "eco patch: port register %s from %.1f to %.1f ps before the mean of %.1f ps" \
            $name [expr {$mean - $start}] [expr {$mean - $latency}] $mean]
    }
    # 4. OUTPUT BUFFERS NEAR THE SLEW LIMIT
    # Design repair judges the output buffer's pin, not the port beyond its
    # wire: in r28 output2896 (BUFx2) gave 91.2 ps at its pin and sign-off
    # read 100.2 ps at mem_req_addr[17], over the 100 ps limit. A buffer
    # that drives an output port whose slew is within ECO_SLEW_MARGIN of
    # the limit gets one size larger.
    set slew_limit 100.0
    set upsized 0
    foreach port [all_outputs] {
        set slew [patch_port_value $port slew_max]
        if {$slew <= $slew_limit - $::env(ECO_SLEW_MARGIN)} {
            continue
        }
        foreach iterm [[[$block findBTerm [get_full_name $port]] getNet] getITerms] {
            if {![$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [eco_upsize $inst]
            if {$master ne ""} {
                puts [format "eco patch: %s made %s for %.1f ps at port %s" [$inst getName] $master $slew [get_full_name $port]]
                incr upsized
            }
        }
    }
    puts "eco patch: $upsized output buffers made one size larger"
    eco_summary "SS after the patch's own edits"

    # SETUP AND DESIGN REPAIR, as in the ECO stage's slow session
    repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -verbose
    repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100 -max_iterations 2000 -skip_buffer_removal -verbose
    eco_port_skew
    eco_clock_slew
}
eco_plain_estimates $pins_before $before
eco_summary "$step before hold repair, plain estimates"
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose

# LEGALIZE NEW AND RESIZED CELLS, with every other cell locked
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

# NETS TO ROUTE AGAIN: each net whose pins changed, and each net of a cell
# that the patch added, resized or moved. Their wires go now.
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
    foreach iterm [[$block findInst $name] getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set nets [$net getName] 1
        }
    }
}
foreach name [dict keys $nets] {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
# The guides session (flow/eco_guides.tcl, as in the ECO stage's rounds)
# reads these lists: the changed nets whose old guides do not reach their
# pins take new ones, every other net its own. The patch names no net for
# new guides by its slew alone.
set out [open $work/eco_${step}_nets.txt w]
puts $out [join [dict keys $nets] \n]
close $out
close [open $work/eco_${step}_new_guides.txt w]
puts "eco patch: $step: [llength $changed] cells added or changed, [dict size $nets] nets to route again"
eco_summary "$step after the patch"
write_db $::env(ECO_OUTPUT)
