# Sourced by flow/eco_repair.tcl, flow/eco_guides.tcl and flow/eco_patch.tcl.

# ONE CORNER, ITS OWN ROLE
# Each repair session loads one corner, so that the long-life derates of
# its role hold exactly. With both corners in one session, the fast corner
# takes the slow role's derates, and hold repair at FF then pads thousands
# of paths that meet hold (flow/cts_post.tcl).
proc eco_load {database corner role} {
    foreach lib [lsort [glob $::env(LONGLIFE_DIR)/lib/*_${corner}_*]] {
        read_liberty $lib
    }
    foreach macro {fakeram7_64x256 fakeregfile_64x64 fakeregfile_128x64} {
        set view $::env(LONGLIFE_DIR)/lib/$macro.lib
        if {$role eq "fast" && [file exists $::env(LONGLIFE_DIR)/lib/$macro.fast.lib]} {
            set view $::env(LONGLIFE_DIR)/lib/$macro.fast.lib
        }
        read_liberty $view
    }
    read_db $database
    set ::SIGNOFF_ROLE $role
    source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
    foreach pattern $::env(DONT_USE_CELLS) {
        set cells [get_lib_cells -quiet $pattern]
        if {[llength $cells] > 0} {
            set_dont_use $cells
        }
    }
}

# EXTRACTED PARASITICS
# Placement estimates come first, so that repair estimates the nets that it
# changes. Without them it took those nets as bare wire loads, and setup TNS
# fell from -35.6 to -1.0 ns with 301 cells resized (r07 trial).
# The SDC is read once the parasitics are in: its port delays count from the
# register nearest the mean clock arrival as timed when it is read. Read
# before extraction (up to r19), it picked that register on wireless
# timing, and the repair view read hold 3.5 ps better than sign-off on
# r19's port paths (+2.6 ps against -0.9 ps at mem_rsp_data[103]).
#
# ECO_ESTIMATE_SCALE (slow role only) scales the signal wire resistance and
# capacitance of those estimates, which repair uses for every net that it
# makes or changes; every other net keeps its extracted parasitics. The
# reroute made these nets heavier than estimated: in r21's second round
# the 142 changed nets' wire capacitance was 14% above the estimate in
# all, a quarter of them over 23% and a tenth over 33%, and one new
# buffer's net (14.9 fF estimated, 20.0 fF routed) took 11.6 ps of the
# 10 ps setup margin on a bank write path. The fast role's hold repair
# keeps the plain estimates, since heavier wires would hide hold misses.
proc eco_extract {spef} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
    write_spef $spef
    if {$::SIGNOFF_ROLE eq "slow" && [info exists ::env(ECO_ESTIMATE_SCALE)]} {
        set scale $::env(ECO_ESTIMATE_SCALE)
        set corner [sta::cmd_scene]
        set res [est::wire_signal_resistance $corner]
        set cap [est::wire_signal_capacitance $corner]
        set per_um [sta::distance_sta_ui 1.0]
        set ::eco_plain_rc [list [expr {[sta::resistance_sta_ui $res] / $per_um}] [expr {[sta::capacitance_sta_ui $cap] / $per_um}]]
        set_wire_rc -signal \
            -resistance [expr {[sta::resistance_sta_ui $res] / $per_um * $scale}] \
            -capacitance [expr {[sta::capacitance_sta_ui $cap] / $per_um * $scale}]
        set new_res [est::wire_signal_resistance $corner]
        set new_cap [est::wire_signal_capacitance $corner]
        if {abs($new_res / ($res * $scale) - 1.0) > 1e-3 || abs($new_cap / ($cap * $scale) - 1.0) > 1e-3} {
            error "eco: wire estimates not scaled: resistance $res to $new_res, capacitance $cap to $new_cap, scale $scale"
        }
        puts [format "eco: signal wire estimates scaled by %s: resistance %.4g to %.4g ohm/m, capacitance %.4g to %.4g F/m" \
            $scale $res $new_res $cap $new_cap]
    }
    estimate_parasitics -placement
    read_spef $spef
    eco_constrain
}

proc eco_constrain {} {
    set ::clock_tree_built 1
    read_sdc $::env(GATHER_SDC)
    set_propagated_clock [all_clocks]
}

proc eco_summary {label} {
    puts [format "eco: %s: setup %.1f ps, TNS %.1f ns, hold %.1f ps, %d slew and %d capacitance violations" $label \
        [sta::time_sta_ui [sta::worst_slack_cmd max]] \
        [expr {[sta::time_sta_ui [sta::total_negative_slack_cmd max]] / 1000.0}] \
        [sta::time_sta_ui [sta::worst_slack_cmd min]] \
        [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}

# PORT REGISTER SKEW
# Sign-off holds each clk register on a port path within 5% of the period
# of the mean clock latency of all clk registers (clock gates and macros
# aside), each latency taken midway between early and late arrival, as the
# SDC's port budgets count it. In r16 one ungated port register
# (u_tracker/memerr_pulse) came 58.6 ps before the mean at SS after
# routing: its leaf's arrival on placement estimates had been within the
# port chain's rounding of the goal. A port register that is early by more
# than the limit less ECO_SKEW_MARGIN gets a buffer on its clock pin, one at
# a time, until it is within the limit less twice the margin. A late one
# cannot be mended here and is only named, as is an early one that starts
# paths to more than 100 endpoints.
# Port registers are those that an input port reaches, or that reach an
# output port, through combinational cells, scan ports and the scan inputs
# of the flops included: the functional mode checks SI, and memerr_pulse is
# the first register of chain 5. The clocks and the asynchronous resets,
# whose first synchronizer stages are crossings, are left out.
proc eco_latency {pin} {
    return [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}]
}

proc eco_port_skew {} {
    set margin $::env(ECO_SKEW_MARGIN)
    set limit [expr {0.05 * [get_property [get_clocks clk] period]}]
    set inputs {}
    foreach port [all_inputs] {
        if {[get_full_name $port] ni {clk aclk rst_n aresetn}} {
            lappend inputs $port
        }
    }
    set on_port_paths [dict create]
    foreach cell [concat [get_fanout -from $inputs -flat -endpoints_only -only_cells] \
                      [get_fanin -to [all_outputs] -flat -startpoints_only -only_cells]] {
        dict set on_port_paths [get_full_name $cell] 1
    }
    set sum 0.0
    set count 0
    set registers [dict create]
    foreach pin [all_registers -clock clk -clock_pins] {
        set cell [get_cells -of_objects $pin]
        set master [[sta::sta_to_db_inst $cell] getMaster]
        if {[$master isBlock] || [string match ICG* [$master getName]]} {
            continue
        }
        set sum [expr {$sum + [eco_latency $pin]}]
        incr count
        if {[dict exists $on_port_paths [get_full_name $cell]]} {
            dict set registers [get_full_name $cell] $pin
        }
    }
    if {[dict size $registers] == 0} {
        utl::error FLW 135 "eco: no clk port registers found"
    }
    set mean [expr {$sum / $count}]
    set buffer [get_lib_cells BUFx2_ASAP7_75t_L]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set inserted 0
    set early 0
    dict for {name pin} $registers {
        set latency [eco_latency $pin]
        if {$latency - $mean > $limit - $margin} {
            puts [format "eco: port register %s at %.1f ps after the mean of %.1f ps, over %.1f; not mended here" \
                $name [expr {$latency - $mean}] $mean [expr {$limit - $margin}]]
            continue
        }
        if {$mean - $latency <= $limit - $margin} {
            continue
        }
        # A register whose output reaches hundreds of endpoints, as a reset
        # synchronizer's does, keeps its clock: delaying it would delay every
        # path that it starts.
        set cell [get_cells -of_objects $pin]
        set reach [llength [get_fanout -from [get_pins -of_objects $cell -filter "direction==output"] -flat -endpoints_only]]
        if {$reach > 100} {
            puts [format "eco: port register %s at %.1f ps before the mean reaches %d endpoints; left alone" \
                $name [expr {$mean - $latency}] $reach]
            continue
        }
        incr early
        set before $latency
        lassign [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getLocation] x y
        for {set step 0} {$step < 4 && $mean - $latency > $limit - 2 * $margin} {incr step} {
            insert_buffer -buffer_cell $buffer -load_pins [list $pin] \
                -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
                -buffer_name eco_port_skew_buf -net_name eco_port_skew_net
            incr inserted
            set latency [eco_latency $pin]
        }
        puts [format "eco: port register %s from %.1f to %.1f ps before the mean of %.1f ps" \
            $name [expr {$mean - $before}] [expr {$mean - $latency}] $mean]
    }
    puts [format "eco: %d clk port registers of %d, mean clock latency %.1f ps, limit %.1f ps; %d early, %d clock buffers inserted" \
        [dict size $registers] $count $mean $limit $early $inserted]
}

# PLAIN ESTIMATES FOR HOLD
# Heavier wires make hold look better than the route gives: in trial t22
# the slow session's hold repair read +4.5 ps on a changed input net that
# routed to -0.4 ps. Before hold repair the plain wire values come back,
# and every net whose pins repair changed, or that touches a cell that
# repair added, resized or moved, is estimated again with them. Every
# other net keeps its extracted parasitics.
proc eco_plain_estimates {pins_before insts_before} {
    if {![info exists ::eco_plain_rc]} {
        return
    }
    set_wire_rc -signal -resistance [lindex $::eco_plain_rc 0] -capacitance [lindex $::eco_plain_rc 1]
    set block [ord::get_db_block]
    set nets [dict create]
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            continue
        }
        set name [$net getName]
        if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [eco_net_pins $net]} {
            dict set nets $name 1
        }
    }
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $insts_before $name] && [dict get $insts_before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                dict set nets [$net getName] 1
            }
        }
    }
    set count 0
    foreach name [dict keys $nets] {
        set sta_net [get_nets -quiet $name]
        if {$sta_net eq ""} {
            utl::error FLW 136 "eco: net $name not found for the plain estimate"
        }
        est::estimate_parasitic_net $sta_net
        incr count
    }
    puts "eco: plain wire estimates back for hold repair, $count changed nets estimated again"
}

# ONE SIZE LARGER
# The cell takes the next size of its buffer family, and its nets are
# estimated again: a master swapped by hand leaves their parasitics
# marked stale, and the resizer's next command then stops (EST-0104).
set eco_buffer_ladder {BUFx2 BUFx3 BUFx4 BUFx5 BUFx6f BUFx8 BUFx10 BUFx12 BUFx12f BUFx16f BUFx24}
proc eco_upsize {inst} {
    if {![regexp {^([A-Za-z0-9]+)(_ASAP7_75t_[A-Z]+)$} [[$inst getMaster] getName] -> size flavour]} {
        return ""
    }
    set index [lsearch -exact $::eco_buffer_ladder $size]
    if {$index < 0 || $index >= [llength $::eco_buffer_ladder] - 1} {
        return ""
    }
    set master "[lindex $::eco_buffer_ladder [expr {$index + 1}]]$flavour"
    $inst swapMaster [[ord::get_db] findMaster $master]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            est::estimate_parasitic_net [get_nets [$net getName]]
        }
    }
    return $master
}

# CLOCK SLEW
# Design repair leaves clock nets alone. A clock net with a pin over 48 ps
# on the extracted parasitics gets its driver one size larger.
proc eco_clock_slew {} {
    set upsized 0
    foreach db_net [sta::find_all_clk_nets] {
        set worst 0.0
        foreach pin [get_pins -quiet -of_objects [get_nets -quiet [$db_net getName]]] {
            set slew [get_property $pin slew_max]
            if {$slew ne "" && $slew > $worst} {
                set worst $slew
            }
        }
        if {$worst <= 48.0} {
            continue
        }
        foreach iterm [$db_net getITerms] {
            if {![$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [eco_upsize $inst]
            if {$master ne ""} {
                puts [format "eco: clock net %s at %.1f ps: driver %s made %s" [$db_net getName] $worst [$inst getName] $master]
                incr upsized
            } else {
                puts [format "eco: clock net %s at %.1f ps: driver %s (%s) has no larger size here" \
                    [$db_net getName] $worst [$inst getName] [[$inst getMaster] getName]]
            }
        }
    }
    puts "eco: $upsized clock drivers made one size larger"
}

# INPUT PORT NETS
# Hold repair never buffers an input port's net: the net drives only the
# port's input buffer, so a buffer there delays every path from the port.
# In r28 the second round's hold repair put one (29 to 35 ps) ahead of
# mem_req_ready's input buffer for 3.5 ps of hold at one register, and
# setup from the port ended at -46.2 ps. With the port's net dont_touch,
# hold repair buffers the branch that misses.
proc eco_port_nets_dont_touch {} {
    set block [ord::get_db_block]
    foreach port [all_inputs] {
        if {[get_full_name $port] in {clk aclk rst_n aresetn}} {
            continue
        }
        set_dont_touch [get_nets [[[$block findBTerm [get_full_name $port]] getNet] getName]]
    }
}

# GUIDES OF A NET, and whether they reach each of its pins
proc eco_guides {net} {
    set guides {}
    foreach guide [$net getGuides] {
        set box [$guide getBox]
        lappend guides [list [$guide getLayer] [$guide getViaLayer] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] \
            [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]]
    }
    return $guides
}
proc eco_guides_reach {net guides} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins [$iterm getBBox]
    }
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getBBox]
    }
    foreach pin $pins {
        set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
        set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
        set inside 0
        foreach entry $guides {
            lassign [lindex $entry 2] x0 y0 x1 y1
            if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
                set inside 1
                break
            }
        }
        if {!$inside} {
            return 0
        }
    }
    return 1
}
