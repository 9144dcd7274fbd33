# CLOCK TRUNK LAYER REPORT
# A trunk net belongs to the clk or aclk tree and drives only buffers and
# inverters. Every wire segment of a trunk net must lie on a trunk layer,
# except for pin escapes. A pin escape is a run of touching segments on one
# layer below the trunk layers (M1 to M5) that is no longer than the stub
# limit and ends no farther than the stub limit from a pin of its net. It is
# the jog that the via climb from a cell pin on M1, or from the clock port on
# M5, takes to reach a free track. A run of at most two M4 or M5 tracks is
# the landing of a via stack and passes wherever it is.
set build $::env(GATHER_BUILD)
set selftest [expr {[info exists ::env(CHECK_SELFTEST)] && $::env(CHECK_SELFTEST)}]
set database [file join $build $::env(REPORT_DB)]
# Reports go to REPORT_DIR where the Makefile gives one: a folder named
# after the database's digest, which a run on another database cannot
# overwrite.
set report_dir [expr {[info exists ::env(REPORT_DIR)] ? $::env(REPORT_DIR) : $build}]
file mkdir $report_dir
set failures {}

foreach lib [lsort [glob $::env(LONGLIFE_DIR)/lib/*_SS_*]] {
    read_liberty $lib
}
foreach macro {fakeram7_64x256 fakeregfile_64x64 fakeregfile_128x64} {
    read_liberty $::env(LONGLIFE_DIR)/lib/$macro.lib
}
read_db $database
source $::env(GATHER_ROOT)/flow/clock_trunk.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set stub_limit_um 0.5   ;# ten M4 or M5 tracks
set stub_limit [expr {round($stub_limit_um * $dbu)}]
set landing_limit_um 0.1
set landing_limit [expr {round($landing_limit_um * $dbu)}]
set allowed $longlife_trunk_layers

# Stubs may use the routing layers below the trunk layers only.
set stub_layers {}
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] ne "ROUTING"} continue
    if {[$layer getRoutingLevel] >= [[[ord::get_db_tech] findLayer $longlife_trunk_bottom] getRoutingLevel]} break
    lappend stub_layers [$layer getName]
}

# The self-test allows no layer at all, so every run on M6 and M7 must be
# reported as well.
if {$selftest} {
    set allowed {}
}

# NET CLASSES
# The trunk nets are those of the long-life view's definition, which takes
# in the nets from each clock gate to its leaf buffers and the tree nets that
# drive only clock gates. Every other clock net is a leaf net.
set trunks [longlife_trunk_nets]
set trunk_names [dict create]
foreach net $trunks {
    dict set trunk_names [$net getName] 1
}
set leaves {}
foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK" && ![dict exists $trunk_names [$net getName]]} {
        lappend leaves $net
    }
}

# WIRE SEGMENTS
# Each path of a wire starts a run of points on one layer, and a via moves the
# path to its other layer. Virtual wires and patch rectangles carry no length.
# One decoder serves every wire: deleting one per wire crashed OpenROAD
# (double free) on the r05 database.
set wire_decoder [odb::dbWireDecoder]
proc wire_segments {wire} {
    global wire_decoder
    set decoder $wire_decoder
    $decoder begin $wire
    set segments {}
    set starts [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT]
    set points [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]
    set vias [list $odb::dbWireDecoder_VIA $odb::dbWireDecoder_TECH_VIA]
    set skipped [list $odb::dbWireDecoder_RECT $odb::dbWireDecoder_ITERM $odb::dbWireDecoder_BTERM $odb::dbWireDecoder_RULE]
    set virtual 0
    set last {}
    while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        if {$op in $starts || $op == $odb::dbWireDecoder_VWIRE} {
            set layer [[$decoder getLayer] getName]
            set virtual [expr {$op == $odb::dbWireDecoder_VWIRE}]
            set last {}
        } elseif {$op in $points} {
            lassign [$decoder getPoint] x y
            if {$last ne "" && !$virtual} {
                lassign $last x0 y0
                set length [expr {abs($x - $x0) + abs($y - $y0)}]
                if {$length > 0} {
                    lappend segments [list $layer $length $x0 $y0 $x $y]
                }
            }
            set last [list $x $y]
        } elseif {$op in $vias} {
            set layer [[$decoder getLayer] getName]
        } elseif {$op ni $skipped} {
            error "wire opcode $op not understood"
        }
    }
    return $segments
}

# Segments of one layer that touch, end to end or end on side, form one run.
proc touches {first second} {
    lassign $first layer length ax0 ay0 ax1 ay1
    lassign $second other length bx0 by0 bx1 by1
    if {$layer ne $other} {
        return 0
    }
    foreach {x y} [list $ax0 $ay0 $ax1 $ay1] {
        if {$x >= min($bx0, $bx1) && $x <= max($bx0, $bx1) && $y >= min($by0, $by1) && $y <= max($by0, $by1)} {
            return 1
        }
    }
    foreach {x y} [list $bx0 $by0 $bx1 $by1] {
        if {$x >= min($ax0, $ax1) && $x <= max($ax0, $ax1) && $y >= min($ay0, $ay1) && $y <= max($ay0, $ay1)} {
            return 1
        }
    }
    return 0
}

proc run_root {index} {
    upvar parent parent
    while {[lindex $parent $index] != $index} {
        set index [lindex $parent $index]
    }
    return $index
}

# PIN ESCAPES
# A run's reach is the distance from its farthest end to the nearest pin of
# its net, a cell pin or the port.
proc pin_boxes {net} {
    set boxes {}
    foreach term [$net getITerms] {
        set box [$term getBBox]
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    foreach term [$net getBTerms] {
        foreach pin [$term getBPins] {
            set box [$pin getBBox]
            lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    return $boxes
}

proc pin_reach {segments boxes} {
    set reach 0
    foreach segment $segments {
        lassign $segment layer length x0 y0 x1 y1
        foreach {x y} [list $x0 $y0 $x1 $y1] {
            set nearest {}
            foreach box $boxes {
                lassign $box bx0 by0 bx1 by1
                set distance [expr {max($bx0 - $x, 0, $x - $bx1) + max($by0 - $y, 0, $y - $by1)}]
                if {$nearest eq "" || $distance < $nearest} {
                    set nearest $distance
                }
            }
            if {$nearest ne "" && $nearest > $reach} {
                set reach $nearest
            }
        }
    }
    return $reach
}

# The port chains are the buffers that flow/cts_post.tcl adds between each
# clock port and its tree root.
proc net_group {net} {
    set name [$net getName]
    if {$name eq "aclk" || [string match aclk_delay_net_* $name]} {
        return "aclk port and delay chain"
    }
    if {$name eq "clk" || [string match clk_root* $name]} {
        return "clk port chain"
    }
    foreach term [$net getITerms] {
        if {[longlife_clock_cell [[$term getInst] getMaster]] eq "gate"} {
            return "clock gate nets"
        }
    }
    return "tree buffers"
}

# TRUNK NETS
set routing_layers {}
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] eq "ROUTING"} {
        lappend routing_layers [$layer getName]
    }
}
set um [expr {double($dbu)}]
set trunk_rows {}
set segment_rows {}
set trunk_total [dict create]
set run_count [dict create]
set run_length [dict create]
set over_count [dict create]
set longest_stub 0
foreach net $trunks {
    set name [$net getName]
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        lappend failures "trunk net $name has no detailed route"
        continue
    }
    set segments [wire_segments $wire]
    set lengths [dict create]
    set off_layer {}
    for {set i 0} {$i < [llength $segments]} {incr i} {
        lassign [lindex $segments $i] layer length
        dict incr lengths $layer $length
        dict incr trunk_total $layer $length
        if {$layer ni $allowed} {
            lappend off_layer $i
        }
    }

    # Touching segments off the trunk layers form runs
    set parent {}
    for {set i 0} {$i < [llength $off_layer]} {incr i} {
        lappend parent $i
        for {set j 0} {$j < $i} {incr j} {
            if {[touches [lindex $segments [lindex $off_layer $i]] [lindex $segments [lindex $off_layer $j]]]} {
                lset parent [run_root $i] [run_root $j]
            }
        }
    }
    set runs [dict create]
    for {set i 0} {$i < [llength $off_layer]} {incr i} {
        dict lappend runs [run_root $i] [lindex $segments [lindex $off_layer $i]]
    }

    set boxes [pin_boxes $net]
    set run_verdict [dict create]
    set worst_run 0
    dict for {root members} $runs {
        set length 0
        foreach segment $members {
            incr length [lindex $segment 1]
        }
        lassign [lindex $members 0] layer - x y
        set reach [pin_reach $members $boxes]
        set worst_run [expr {max($worst_run, $length)}]
        if {$layer ni $stub_layers} {
            set kind "layer not allowed"
        } elseif {$length <= $landing_limit} {
            set kind "via stack"
        } elseif {$length <= $stub_limit && $reach <= $stub_limit} {
            set kind "pin escape"
            set longest_stub [expr {max($longest_stub, $length)}]
        } elseif {$reach <= 2 * $stub_limit} {
            set kind "long escape at a pin"
        } else {
            set kind "run away from pins"
        }
        set key [list [net_group $net] $kind]
        dict incr run_count $key
        dict incr run_length $key $length
        if {$length > $stub_limit} {
            dict incr over_count $key
        }
        if {$kind eq "via stack"} {
            dict set run_verdict $root via
        } elseif {$kind eq "pin escape"} {
            dict set run_verdict $root escape
        } else {
            dict set run_verdict $root OFF
            lappend failures [format "trunk net %s: %.2f um on %s at (%.2f, %.2f), %.2f um from a pin, %s" $name \
                [expr {$length / $um}] $layer [expr {$x / $um}] [expr {$y / $um}] [expr {$reach / $um}] $kind]
        }
    }

    # Every segment with its verdict
    set off_index 0
    for {set i 0} {$i < [llength $segments]} {incr i} {
        lassign [lindex $segments $i] layer length x0 y0 x1 y1
        if {$layer in $allowed} {
            set verdict trunk
        } else {
            set verdict [dict get $run_verdict [run_root $off_index]]
            incr off_index
        }
        lappend segment_rows [format "  %-40s %-3s %8.2f  (%7.2f, %7.2f) (%7.2f, %7.2f)  %s" $name $layer [expr {$length / $um}] \
            [expr {$x0 / $um}] [expr {$y0 / $um}] [expr {$x1 / $um}] [expr {$y1 / $um}] $verdict]
    }
    lappend trunk_rows [list $name $lengths $worst_run]
}
if {[llength $trunks] == 0} {
    lappend failures "no trunk net found among the CLOCK nets"
}

# LEAF NETS
set leaf_total [dict create]
set leaf_unrouted 0
foreach net $leaves {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        incr leaf_unrouted
        continue
    }
    foreach segment [wire_segments $wire] {
        lassign $segment layer length
        dict incr leaf_total $layer $length
    }
}
if {$leaf_unrouted > 0} {
    lappend failures "$leaf_unrouted leaf clock nets have no detailed route"
}

# REPORT
set used {}
foreach layer $routing_layers {
    if {[dict exists $trunk_total $layer] || [dict exists $leaf_total $layer]} {
        lappend used $layer
    }
}
proc layer_columns {lengths used dbu} {
    set text ""
    foreach layer $used {
        set length [expr {[dict exists $lengths $layer] ? [dict get $lengths $layer] : 0}]
        append text [format " %8.1f" [expr {double($length) / $dbu}]]
    }
    return $text
}

set summary {}
lappend summary "Clock trunk layers of $database"
lappend summary [format "Trunk layers %s. Clock nets: %d trunk, from each clock port to the last buffer level, and %d leaf." \
    [join $longlife_trunk_layers " and "] [llength $trunks] [llength $leaves]]
lappend summary [format "A pin escape is a run on %s of at most %.2f um that ends within %.2f um of a pin of its net." \
    [join $stub_layers ", "] $stub_limit_um $stub_limit_um]
lappend summary [format "A run of at most %.2f um on those layers is a via landing. Every other run off the trunk layers fails." \
    $landing_limit_um]
if {$selftest} {
    lappend summary "Self-test: no trunk layer is allowed."
}
lappend summary ""
set header [format "  %-40s" "wire length by layer, um"]
foreach layer $used {
    append header [format " %8s" $layer]
}
lappend summary $header
lappend summary [format "  %-40s%s" "all trunk nets" [layer_columns $trunk_total $used $dbu]]
lappend summary [format "  %-40s%s" "all leaf nets" [layer_columns $leaf_total $used $dbu]]
lappend summary [format "Longest pin escape: %.2f um" [expr {$longest_stub / $um}]]

lappend summary ""
lappend summary "Runs off the trunk layers"
lappend summary [format "  %-28s %-24s %6s %13s %10s" "nets" kind runs "over_limit" length_um]
foreach key [lsort [dict keys $run_count]] {
    set over [expr {[dict exists $over_count $key] ? [dict get $over_count $key] : 0}]
    lappend summary [format "  %-28s %-24s %6d %13d %10.2f" {*}$key [dict get $run_count $key] $over \
        [expr {[dict get $run_length $key] / $um}]]
}

set table [list "" "Trunk nets, longest run off the trunk layers first" "$header  off_layer_um"]
foreach row [lsort -integer -decreasing -index 2 $trunk_rows] {
    lassign $row name lengths worst_run
    lappend table [format "  %-40s%s  %.2f" $name [layer_columns $lengths $used $dbu] [expr {$worst_run / $um}]]
}

set segments_table [list "" "Trunk segments" [format "  %-40s %-5s %8s  %-20s %-20s  %s" net layer um from to verdict]]
set segments_table [concat $segments_table $segment_rows]

set ending [list ""]
if {[llength $failures] > 0} {
    lappend ending "Problems"
    foreach failure $failures {
        lappend ending "  $failure"
    }
    lappend ending "CLOCK TRUNK CHECK FAILED: [llength $failures] problems"
} else {
    lappend ending [format "CLOCK TRUNK CHECK PASSED: %d trunk nets, %d segments, on %s apart from pin escapes" \
        [llength $trunks] [llength $segment_rows] [join $longlife_trunk_layers { and }]]
}

set suffix [expr {$selftest ? "_selftest" : ""}]
set report_file $report_dir/clock_trunk$suffix.rpt
set out [open $report_file w]
puts $out [join [concat $summary $table $segments_table $ending] \n]
close $out
puts [join $summary \n]
puts [join [lrange $table 0 22] \n]
if {[llength $trunk_rows] > 20} {
    puts "  ... [expr {[llength $trunk_rows] - 20}] more trunk nets and [llength $segment_rows] segments in $report_file"
}
if {[llength $failures] > 50} {
    puts [join [lrange $ending 0 51] \n]
    puts "  ... [expr {[llength $failures] - 50}] more problems in $report_file"
    puts [lindex $ending end]
} else {
    puts [join $ending \n]
}

if {$selftest} {
    if {[llength $failures] == 0} {
        puts "clock trunk self-test: the check passed with no trunk layer allowed"
        exit 1
    }
    puts "clock trunk self-test: the check failed as it should"
    exit 0
}
if {[llength $failures] > 0} {
    exit 1
}
