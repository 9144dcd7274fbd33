# SCAN ENABLE TREE
# scan_en reaches every scan flop and every clock gate's test enable (over
# 15,000 pins). Both modes hold it by case analysis, so repair never buffers
# it, and unbuffered it was one net across the whole die: global routing
# warned of its fanout, the antenna check ran over 20 minutes on it, and its
# slew missed the 100 ps data limit. Repair buffering (r04) clumped 4,688
# buffers beside the clock gates.
#
# This builds a buffer tree by location instead. The pins are sorted into
# square bins of 10.8 um, each bin's pins (at most 40) hang on one buffer
# at their centroid, and the buffers are sorted the same way into bins
# twice as wide, level by level, until one buffer is left, which the port
# drives. A bin
# with a single member passes it up unbuffered. Each net then spans at most
# its bin, which keeps its wire short on the resistive lower layers.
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
    # along x of at most 40 pins each, so that a leaf buffer meets the slew
    # limit.
    set groups {}
    foreach key [lsort [dict keys $bins]] {
        set group [lsort -integer -index 1 [dict get $bins $key]]
        set parts [expr {([llength $group] + 39) / 40}]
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
[lindex [lindex $se_members 0] 0] connect $se_port_net
puts "scan enable tree: $se_pin_count pins, $se_created buffers in $se_level levels"
global_connect
detailed_placement -max_displacement 45
