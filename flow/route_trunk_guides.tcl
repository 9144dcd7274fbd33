# CLOCK TRUNK GUIDES
# The global router gives some trunk nets guides on M2 to M5 beyond their pin
# cells, and the detailed router follows the guides with no layer range of its
# own (run r07). Each such guide box is moved to the trunk layer of its
# direction, and every pin cell that it crosses gets a via stack up to that
# layer. Guide boxes inside the pin cells stay where they are.
source $::env(GATHER_ROOT)/flow/clock_trunk.tcl

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set trunk_bottom [$tech findLayer $longlife_trunk_bottom]
set trunk_top [$tech findLayer $longlife_trunk_top]
set trunk_level [$trunk_bottom getRoutingLevel]
set routing_layers [dict create]
foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING"} {
        dict set routing_layers [$layer getRoutingLevel] $layer
    }
}
foreach layer [list $trunk_bottom $trunk_top] {
    if {[$layer getDirection] eq "HORIZONTAL"} {
        set trunk_horizontal $layer
    } else {
        set trunk_vertical $layer
    }
}
if {![info exists trunk_horizontal] || ![info exists trunk_vertical]} {
    utl::error FLW 141 "trunk guides: $longlife_trunk_layers are not one horizontal and one vertical layer"
}

# GLOBAL-ROUTE CELLS
# The last row and column reach the die edge, as in the router. The flow
# sources this file inside a proc, so what the procs below read is global.
set grid [$block getGCellGrid]
if {$grid eq "NULL" || [$grid getNumGridPatternsX] != 1 || [$grid getNumGridPatternsY] != 1} {
    utl::error FLW 142 "trunk guides: no regular global-route grid in the database"
}
lassign [$grid getGridPatternX 0] ::cell_x0 ::cell_columns ::cell_width
lassign [$grid getGridPatternY 0] ::cell_y0 ::cell_rows ::cell_height
set die [$block getDieArea]
set ::die_x1 [$die xMax]
set ::die_y1 [$die yMax]

proc trunk_cells {x0 y0 x1 y1} {
    global cell_x0 cell_y0 cell_width cell_height cell_columns cell_rows
    set cells {}
    set column0 [expr {min(max(($x0 - $cell_x0) / $cell_width, 0), $cell_columns - 1)}]
    set column1 [expr {min(max(($x1 - 1 - $cell_x0) / $cell_width, 0), $cell_columns - 1)}]
    set row0 [expr {min(max(($y0 - $cell_y0) / $cell_height, 0), $cell_rows - 1)}]
    set row1 [expr {min(max(($y1 - 1 - $cell_y0) / $cell_height, 0), $cell_rows - 1)}]
    for {set column $column0} {$column <= $column1} {incr column} {
        for {set row $row0} {$row <= $row1} {incr row} {
            lappend cells [list $column $row]
        }
    }
    return $cells
}

proc trunk_cell_box {column row} {
    global cell_x0 cell_y0 cell_width cell_height cell_columns cell_rows die_x1 die_y1
    set x0 [expr {$cell_x0 + $column * $cell_width}]
    set y0 [expr {$cell_y0 + $row * $cell_height}]
    set x1 [expr {$column == $cell_columns - 1 ? $die_x1 : $x0 + $cell_width}]
    set y1 [expr {$row == $cell_rows - 1 ? $die_y1 : $y0 + $cell_height}]
    return [list $x0 $y0 $x1 $y1]
}

# A pin cell holds a pin shape of the net, shrunk by one unit as the detailed
# router maps pins to cells.
proc trunk_pin_cells {net} {
    set boxes {}
    foreach term [$net getITerms] {
        lappend boxes [$term getBBox]
    }
    foreach term [$net getBTerms] {
        foreach pin [$term getBPins] {
            lappend boxes [$pin getBBox]
        }
    }
    set pin_cells [dict create]
    foreach box $boxes {
        foreach cell [trunk_cells [expr {[$box xMin] + 1}] [expr {[$box yMin] + 1}] [$box xMax] [$box yMax]] {
            dict set pin_cells $cell 1
        }
    }
    return $pin_cells
}

proc trunk_outside {guide pin_cells} {
    set box [$guide getBox]
    foreach cell [trunk_cells [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
        if {![dict exists $pin_cells $cell]} {
            return 1
        }
    }
    return 0
}

# TRUNK NETS
set trunk_nets [longlife_trunk_nets]
if {[llength $trunk_nets] == 0} {
    utl::error FLW 145 "trunk guides: no trunk net found"
}

# LIFT
# A box that is as long as it is wide keeps the direction of its layer. Both
# trunk layers are added in the end cells of a moved box, so that it meets
# the boxes that continue it whichever layer they were moved to.
set moved_boxes 0
set moved_length 0
set moved_nets 0
set guides_before 0
set guides_after 0
foreach net $trunk_nets {
    set pin_cells [trunk_pin_cells $net]
    set kept {}
    set added {}
    foreach guide [$net getGuides] {
        set layer [$guide getLayer]
        set box [$guide getBox]
        set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        if {[$layer getRoutingLevel] >= $trunk_level || ![trunk_outside $guide $pin_cells]} {
            lappend kept [list $layer [$guide getViaLayer] $rect [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]]
            continue
        }
        set width [$box dx]
        set height [$box dy]
        if {$width > $height || ($width == $height && [$layer getDirection] eq "HORIZONTAL")} {
            set target $trunk_horizontal
        } else {
            set target $trunk_vertical
        }
        lappend added [list $target $target $rect 0 0 0]
        incr moved_boxes
        incr moved_length [expr {max($width, $height)}]

        set cells [trunk_cells {*}$rect]
        foreach cell $cells {
            if {![dict exists $pin_cells $cell]} continue
            for {set level 1} {$level < [$target getRoutingLevel]} {incr level} {
                set lower [dict get $routing_layers $level]
                set upper [dict get $routing_layers [expr {$level + 1}]]
                lappend added [list $lower $upper [trunk_cell_box {*}$cell] 0 0 [expr {$level == 1}]]
            }
        }
        foreach cell [list [lindex $cells 0] [lindex $cells end]] {
            lappend added [list $trunk_bottom $trunk_top [trunk_cell_box {*}$cell] 0 0 0]
            lappend added [list $trunk_top $trunk_top [trunk_cell_box {*}$cell] 0 0 0]
        }
    }
    if {[llength $added] == 0} continue
    incr moved_nets

    # Write back without repeats
    set guides [dict create]
    foreach entry $kept {
        lassign $entry layer via rect
        dict set guides [list [$layer getName] [$via getName] $rect] $entry
    }
    foreach entry $added {
        lassign $entry layer via rect
        set key [list [$layer getName] [$via getName] $rect]
        if {![dict exists $guides $key]} {
            dict set guides $key $entry
        }
    }
    incr guides_before [llength [$net getGuides]]
    incr guides_after [dict size $guides]
    $net clearGuides
    dict for {key entry} $guides {
        lassign $entry layer via rect congested jumper term
        set guide [odb::dbGuide_create $net $layer $via [odb::new_Rect {*}$rect] $congested]
        if {$jumper} {
            $guide setIsJumper 1
        }
        if {$term} {
            $guide setIsConnectedToTerm 1
        }
    }
}
puts [format "route: trunk guides, %d of %d trunk nets had %d boxes (%.1f um) below %s outside their pin cells" \
    $moved_nets [llength $trunk_nets] $moved_boxes [expr {$moved_length / double([$block getDbUnitsPerMicron])}] \
    [$trunk_bottom getName]]
puts "route: trunk guides, those nets now have $guides_after boxes, $guides_before before"

# SELF-TEST
# The longest trunk-layer box of any trunk net is copied two layers down, into
# the lower layer of the same direction, and the check below must stop on it.
if {[info exists ::env(TRUNK_GUIDES_SELFTEST)] && $::env(TRUNK_GUIDES_SELFTEST)} {
    set longest 0
    foreach net $trunk_nets {
        foreach guide [$net getGuides] {
            set box [$guide getBox]
            set span [expr {max([$box dx], [$box dy])}]
            if {[$guide getLayer] in [list $trunk_bottom $trunk_top] && $span > $longest} {
                set longest $span
                set damaged_net $net
                set damaged_guide $guide
            }
        }
    }
    set lower [dict get $routing_layers [expr {[[$damaged_guide getLayer] getRoutingLevel] - 2}]]
    odb::dbGuide_create $damaged_net $lower $lower [$damaged_guide getBox] 0
    puts "route: trunk guides self-test, [[$damaged_guide getLayer] getName] guide of [$damaged_net getName] copied to [$lower getName]"
}

# CHECK
set faults 0
set fault_nets {}
foreach net $trunk_nets {
    set pin_cells [trunk_pin_cells $net]
    set count 0
    foreach guide [$net getGuides] {
        if {[[$guide getLayer] getRoutingLevel] < $trunk_level && [trunk_outside $guide $pin_cells]} {
            incr count
        }
    }
    if {$count > 0} {
        incr faults $count
        lappend fault_nets "[$net getName] ($count)"
    }
}
if {$faults > 0} {
    utl::error FLW 146 "trunk guides: $faults boxes below [$trunk_bottom getName] outside the pin cells of [llength $fault_nets] trunk nets: [join [lrange $fault_nets 0 9] {, }]"
}
if {[info exists damaged_net]} {
    utl::error FLW 147 "trunk guides self-test: the damaged guides of [$damaged_net getName] passed the check"
}
puts "route: trunk guides checked, no trunk net has a guide below [$trunk_bottom getName] outside its pin cells"
