# SCAN ENABLE TREE
# scan_en reaches every scan flop and every clock gate's test enable (over
# 15,000 pins). Both modes hold it by case analysis, so repair never buffers
# it, and unbuffered it was one net across the whole die: global routing
# warned of its fanout, the antenna check ran over 20 minutes on it, and its
# slew missed the 100 ps data limit. Repair buffering (r04) clumped 4,688
# buffers beside the clock gates.
#
# This builds a buffer tree by location instead. The pins are sorted into
# square bins of 10.8 um, each bin's pins (at most 28) hang on one buffer
# at their centroid, and the buffers are sorted the same way into bins
# twice as wide, level by level, until one buffer is left. A bin with a
# single member passes it up unbuffered. Each leaf net then spans at most
# its bin, which keeps its wire short on the resistive lower layers.
#
# In r14's sign-off, leaves of 34 to 40 pins reached 100 to 107 ps at SS
# (about 2,000 of the 2,433 pins over the slew limit), so a leaf now takes
# at most 28. The upper levels' nets span up to the whole die: the level-4
# net (166 um) reached 103 ps and the port's own net, from the die's edge to
# the root at its centre, 164 ps. Every trunk link longer than 40 um now
# gets repeaters at most 40 um apart, and the port drives a repeater chain
# that starts beside it.
# Sourced from flow/cts_post.tcl after the clock tree is built.

set se_block [ord::get_db_block]
set se_dbu [$se_block getDefUnits]
set se_port_net [$se_block findNet scan_en]
if {$se_port_net eq "NULL"} {
    utl::error FLW 130 "scan enable tree: no net scan_en"
}
set se_leaf_master [[ord::get_db] findMaster BUFx8_ASAP7_75t_R]
set se_trunk_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_R]
if {$se_leaf_master eq "NULL" || $se_trunk_master eq "NULL"} {
    utl::error FLW 131 "scan enable tree: buffer masters not found"
}

# Members: {iterm x y} in database units
set se_members {}
foreach iterm [$se_port_net getITerms] {
    if {![$iterm isInputSignal]} {
        continue
    }
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        set box [[$iterm getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    lappend se_members [list $iterm $x $y]
}
set se_pin_count [llength $se_members]
if {$se_pin_count == 0} {
    utl::error FLW 132 "scan enable tree: scan_en drives no pin"
}

set se_bin [expr {int(10.8 * $se_dbu)}]
set se_leaf_most 28
# Shared with se_reach_member: the flow sources this file inside a proc.
set ::se_reach [expr {int(40.0 * $se_dbu)}]
set ::se_repeaters 0
set ::se_block $se_block
set ::se_trunk_master $se_trunk_master

# The pin that a driver at (x, y) connects to so as to reach the member's
# pin: the member itself within se_reach, else the input of the first of a
# chain of repeaters at most se_reach apart along the straight line.
proc se_reach_member {member x y name} {
    lassign $member iterm mx my
    set distance [expr {abs($mx - $x) + abs($my - $y)}]
    set links [expr {($distance + $::se_reach - 1) / $::se_reach}]
    if {$links <= 1} {
        return $iterm
    }
    set downstream $iterm
    for {set link [expr {$links - 1}]} {$link >= 1} {incr link -1} {
        set share [expr {double($link) / $links}]
        set repeater [odb::dbInst_create $::se_block $::se_trunk_master "${name}_rep_$link"]
        set net [odb::dbNet_create $::se_block "${name}_rep_net_$link"]
        $repeater setLocation [expr {int($x + $share * ($mx - $x))}] [expr {int($y + $share * ($my - $y))}]
        $repeater setPlacementStatus PLACED
        $downstream connect $net
        [$repeater findITerm Y] connect $net
        set downstream [$repeater findITerm A]
        incr ::se_repeaters
    }
    return $downstream
}
set se_level 0
set se_created 0
while {[llength $se_members] > 1} {
    set bins [dict create]
    foreach member $se_members {
        lassign $member iterm x y
        dict lappend bins "[expr {$x / $se_bin}],[expr {$y / $se_bin}]" $member
    }
    set master [expr {$se_level == 0 ? $se_leaf_master : $se_trunk_master}]
    set next {}
    set most 0
    set buffers 0
    # A dense bin of flops can hold over 150 pins: it is cut into strips
    # along x of at most 28 pins each, so that a leaf buffer meets the slew
    # limit.
    set groups {}
    foreach key [lsort [dict keys $bins]] {
        set group [lsort -integer -index 1 [dict get $bins $key]]
        set parts [expr {([llength $group] + $se_leaf_most - 1) / $se_leaf_most}]
        set size [expr {([llength $group] + $parts - 1) / $parts}]
        for {set first 0} {$first < [llength $group]} {incr first $size} {
            lappend groups [lrange $group $first [expr {$first + $size - 1}]]
        }
    }
    foreach group $groups {
        if {[llength $group] == 1 && $se_level > 0} {
            lappend next [lindex $group 0]
            continue
        }
        set sum_x 0
        set sum_y 0
        foreach member $group {
            lassign $member iterm x y
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
        }
        set center_x [expr {$sum_x / [llength $group]}]
        set center_y [expr {$sum_y / [llength $group]}]
        set buffer [odb::dbInst_create $se_block $master "scan_en_buf_${se_level}_$buffers"]
        set net [odb::dbNet_create $se_block "scan_en_${se_level}_$buffers"]
        $buffer setLocation $center_x $center_y
        $buffer setPlacementStatus PLACED
        foreach member $group {
            set iterm [lindex $member 0]
            $iterm disconnect
            if {$se_level > 0} {
                set iterm [se_reach_member $member $center_x $center_y "scan_en_${se_level}_${buffers}_[lsearch -exact $group $member]"]
            }
            $iterm connect $net
        }
        [$buffer findITerm Y] connect $net
        lappend next [list [$buffer findITerm A] $center_x $center_y]
        set most [expr {max($most, [llength $group])}]
        incr buffers
        incr se_created
    }
    puts "scan enable tree: level $se_level, $buffers buffers of [$master getName], at most $most loads each"
    set se_members $next
    set se_bin [expr {$se_bin * 2}]
    incr se_level
}
# The port drives the root through repeaters from its own pin.
set se_port_box [[lindex [[$se_block findBTerm scan_en] getBPins] 0] getBBox]
set se_port_x [expr {([$se_port_box xMin] + [$se_port_box xMax]) / 2}]
set se_port_y [expr {([$se_port_box yMin] + [$se_port_box yMax]) / 2}]
set se_root [lindex $se_members 0]
set se_port_load [se_reach_member $se_root $se_port_x $se_port_y scan_en_port]
set se_port_buffer [odb::dbInst_create $se_block $se_trunk_master scan_en_port_buffer]
set se_port_out [odb::dbNet_create $se_block scan_en_port_buffered]
$se_port_buffer setLocation $se_port_x $se_port_y
$se_port_buffer setPlacementStatus PLACED
$se_port_load connect $se_port_out
[$se_port_buffer findITerm Y] connect $se_port_out
[$se_port_buffer findITerm A] connect $se_port_net
puts "scan enable tree: $se_pin_count pins, $se_created buffers in $se_level levels, $::se_repeaters repeaters, one port buffer"
global_connect
detailed_placement -max_displacement 45
