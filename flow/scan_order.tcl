# SCAN CHAIN ORDER BY CLOCK ARRIVAL
# The chains were stitched by placement before the tree existed, so a link
# often runs from a flop clocked early to one clocked late, which misses hold
# by up to the tree's skew. Each chain keeps its members, ports and domain,
# and is re-stitched by falling clock arrival of its leaf nets, and by
# placement within a leaf net. Synchronizer flops stay at the front, so that
# no chain ends on a synchronizer's first stage. Needs the SDC read and
# parasitics estimated.
#
# A chain's first flop (after scan_in) and last flop (before scan_out) are
# port registers in the functional mode too, and sign-off holds every port
# register within 5% of the period of their mean arrival. Ordered from the
# latest leaf to the earliest, each chain began and ended at the extremes of
# the tree: in r14, 14 port registers at SS were over, the worst a chain's
# last flop 74 ps early. The order now starts at the latest leaf at or
# before the port registers' mean arrival (order_port_arrival, set by the
# caller; the chain's own mean otherwise), falls to the earliest, wraps to
# the latest and falls again to the leaf just after the mean. Both ends then
# sit next to the mean. The one rising link, at the wrap, is left to hold
# repair.
set ::order_block [ord::get_db_block]

proc order_is_buffer {inst} {
    return [regexp {^BUF} [[$inst getMaster] getName]]
}

proc order_output {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# The scan flop whose SI a net reaches through buffers alone, and the
# buffers on the way
proc order_next {net} {
    set front [list $net]
    set buffers {}
    while {[llength $front] > 0} {
        set next {}
        foreach current $front {
            foreach iterm [$current getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                set inst [$iterm getInst]
                if {[[$iterm getMTerm] getName] eq "SI" && [string match SDFH* [[$inst getMaster] getName]]} {
                    return [list $inst $iterm $buffers]
                }
                if {[order_is_buffer $inst]} {
                    set output [order_output $inst]
                    if {$output ne "NULL" && [$output getNet] ne "NULL"} {
                        lappend next [$output getNet]
                        lappend buffers $inst
                    }
                }
            }
        }
        set front $next
    }
    return [list NULL NULL $buffers]
}

# The scan_out port's own buffer input, or the port itself
proc order_scan_out_pin {name} {
    set term [$::order_block findBTerm $name]
    set net [$term getNet]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [order_is_buffer [$iterm getInst]]} {
            set inst [$iterm getInst]
            if {[string match output* [$inst getName]]} {
                return [$inst findITerm A]
            }
        }
    }
    return $term
}

proc order_leaf_arrival {inst} {
    return [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]
}

set order_synchronizers {u_clk_reset_sync u_aclk_reset_sync}
set order_report {}
set order_removed 0
for {set chain 0} {$chain < 16} {incr chain} {
    set port_term [$::order_block findBTerm "scan_in\[$chain\]"]
    set net [$port_term getNet]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [string match input* [[$iterm getInst] getName]]} {
            set net [[order_output [$iterm getInst]] getNet]
        }
    }
    set head $net

    # MEMBERS
    set members {}
    set old_buffers {}
    while {1} {
        lassign [order_next $net] inst si buffers
        set old_buffers [concat $old_buffers $buffers]
        if {$inst eq "NULL"} {
            break
        }
        lappend members $inst
        set net [[$inst findITerm QN] getNet]
    }
    if {[llength $members] == 0} {
        utl::error FLW 130 "scan order: chain $chain has no flops"
    }

    # NEW ORDER
    set keyed {}
    foreach inst $members {
        set front 0
        foreach sync $order_synchronizers {
            if {[string first "$sync/" [$inst getName]] == 0} {
                set front 1
            }
        }
        set leaf [[$inst findITerm CLK] getNet]
        lassign [$inst getLocation] x y
        lappend keyed [list $front [order_leaf_arrival $inst] [$leaf getName] $x $y $inst]
    }
    set leaf_arrival [dict create]
    foreach entry $keyed {
        lassign $entry front arrival leaf
        if {![dict exists $leaf_arrival $leaf] || $arrival > [dict get $leaf_arrival $leaf]} {
            dict set leaf_arrival $leaf $arrival
        }
    }
    set ranked {}
    foreach entry $keyed {
        lassign $entry front arrival leaf x y inst
        lappend ranked [list $front [dict get $leaf_arrival $leaf] $leaf [expr {$x + $y}] $inst]
    }
    set ranked [lsort -integer -index 3 $ranked]
    set ranked [lsort -index 2 $ranked]
    set ranked [lsort -real -decreasing -index 1 $ranked]
    set ranked [lsort -integer -decreasing -index 0 $ranked]

    # WRAP AT THE PORT REGISTERS' MEAN
    if {[info exists ::order_port_arrival] && $chain < 15} {
        set target $::order_port_arrival
    } else {
        set arrivals {}
        foreach entry $ranked {
            lappend arrivals [lindex $entry 1]
        }
        set target [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    }
    set front_part {}
    set upper_part {}
    set lower_part {}
    foreach entry $ranked {
        if {[lindex $entry 0]} {
            lappend front_part $entry
        } elseif {[lindex $entry 1] > $target} {
            lappend upper_part $entry
        } else {
            lappend lower_part $entry
        }
    }
    set ranked [concat $front_part $lower_part $upper_part]

    # RE-STITCH
    set previous $head
    foreach entry $ranked {
        set inst [lindex $entry 4]
        set si [$inst findITerm SI]
        $si disconnect
        $si connect $previous
        set previous [[$inst findITerm QN] getNet]
    }
    set out_pin [order_scan_out_pin "scan_out\[$chain\]"]
    set out_net [$out_pin getNet]
    $out_pin disconnect
    $out_pin connect $previous
    # Placement repair can leave functional loads of the old last flop on
    # the net named after the port. Kept under that name, it became the
    # port again in the written netlist, with two drivers (r14), so the net
    # that the port leaves takes a name of its own.
    if {$out_net ne "NULL" && [$out_net getName] eq "scan_out\[$chain\]"} {
        $out_net rename "scan_out_${chain}_released"
    }

    # Buffers of the old order that now drive nothing
    set old_buffers [lsort -unique $old_buffers]
    set changed 1
    while {$changed} {
        set changed 0
        foreach inst $old_buffers {
            set output [order_output $inst]
            set out_net [$output getNet]
            if {$out_net eq "NULL" || ([llength [$out_net getITerms]] == 1 && [llength [$out_net getBTerms]] == 0)} {
                set index [lsearch -exact $old_buffers $inst]
                set old_buffers [lreplace $old_buffers $index $index]
                odb::dbInst_destroy $inst
                if {$out_net ne "NULL"} {
                    odb::dbNet_destroy $out_net
                }
                incr order_removed
                set changed 1
                break
            }
        }
    }

    set first [lindex $ranked 0 4]
    set last [lindex $ranked end 4]
    set domain [expr {$chain < 15 ? "clk" : "aclk"}]
    lappend order_report "chain $chain $domain [llength $ranked] [$first getName] [$last getName]"
    puts [format "scan order: chain %d wraps at %.1f ps; first leaf at %.1f ps, last leaf at %.1f ps" \
        $chain $target [lindex $ranked 0 1] [lindex $ranked end 1]]
}

set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
puts $report [join $order_report "\n"]
close $report
puts "scan order: 16 chains re-stitched by clock arrival, $order_removed buffers of the old order removed"
