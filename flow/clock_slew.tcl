# Sourced by flow/cts_post.tcl after the slew and load repair, in its scope:
# it uses $block from there.

# CLOCK SLEW
# The limit is 50 ps at SS at every clock pin. At global route r06 still
# had 36 pins over it: registers behind ICGx1 gates, the macro clock
# buffers' inputs, the clones' clock pins and the aclk leaves. Each clock
# net whose worst pin exceeds 40 ps under placement estimates has its
# driver moved one size up, for up to four rounds; global routes read up to
# 30% slower than placement estimates there.
# In r14, nine pins stayed over the limit at SS after routing (up to
# 54.5 ps), all on coalescer record gates at the top of the gate ladder
# (ICGx5) whose four leaf buffers lie 16 to 24 um away: the ladder goes on
# to the kit's two larger gates, with the same pins and twice the area.
set clock_slew_goal 40.0
set clock_ladders [list \
    {BUFx2 BUFx3 BUFx4 BUFx5 BUFx6f BUFx8 BUFx10 BUFx12 BUFx12f BUFx16f BUFx24} \
    {ICGx1 ICGx2 ICGx3 ICGx4 ICGx5 ICGx6p67DC ICGx8DC}]
proc cts_next_size {master_name ladders} {
    if {![regexp {^([A-Za-z0-9]+)(_ASAP7_75t_[A-Z]+)$} $master_name -> size flavour]} {
        return ""
    }
    foreach ladder $ladders {
        set index [lsearch -exact $ladder $size]
        if {$index >= 0 && $index < [llength $ladder] - 1} {
            return "[lindex $ladder [expr {$index + 1}]]$flavour"
        }
    }
    return ""
}
# Up to ROUNDS rounds: each clock net over the goal gets its driver one size
# larger. Returns the count of drivers resized.
proc cts_size_clock_drivers {rounds goal ladders} {
    set resized 0
    for {set round 0} {$round < $rounds} {incr round} {
        estimate_parasitics -placement
        set changed 0
        foreach db_net [sta::find_all_clk_nets] {
            set net [sta::find_net [$db_net getName]]
            if {$net eq "NULL" || $net eq ""} {
                continue
            }
            set worst 0.0
            foreach pin [get_pins -of_objects $net] {
                set slew [get_property $pin slew_max]
                if {$slew ne "" && $slew > $worst} {
                    set worst $slew
                }
            }
            if {$worst <= $goal} {
                continue
            }
            foreach iterm [$db_net getITerms] {
                if {![$iterm isOutputSignal]} {
                    continue
                }
                set inst [$iterm getInst]
                set bigger [cts_next_size [[$inst getMaster] getName] $ladders]
                if {$bigger ne ""} {
                    $inst swapMaster [[ord::get_db] findMaster $bigger]
                    incr changed
                }
            }
        }
        incr resized $changed
        puts "cts: clock slew round $round, $changed drivers made one size larger"
        if {$changed == 0} {
            break
        }
    }
    return $resized
}
set resized [cts_size_clock_drivers 4 $clock_slew_goal $clock_ladders]
# Where sizing is not enough, the wire is: a buffer that still drives a
# clock net over the goal moves to the middle of its loads.
set moved 0
foreach db_net [sta::find_all_clk_nets] {
    set net [sta::find_net [$db_net getName]]
    if {$net eq "NULL" || $net eq ""} {
        continue
    }
    set worst 0.0
    foreach pin [get_pins -of_objects $net] {
        set slew [get_property $pin slew_max]
        if {$slew ne "" && $slew > $worst} {
            set worst $slew
        }
    }
    if {$worst <= $clock_slew_goal} {
        continue
    }
    set driver NULL
    set sum_x 0.0
    set sum_y 0.0
    set loads 0
    foreach iterm [$db_net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        } elseif {[$iterm isInputSignal]} {
            lassign [$iterm getAvgXY] found x y
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
            incr loads
        }
    }
    if {$driver eq "NULL" || $loads == 0 || ![regexp {^BUF} [[$driver getMaster] getName]]} {
        continue
    }
    # A buffer fed from a port stays at its port.
    set input_net [[$driver findITerm A] getNet]
    if {$input_net eq "NULL" || [llength [$input_net getBTerms]] > 0} {
        continue
    }
    $driver setLocation [expr {int($sum_x / $loads)}] [expr {int($sum_y / $loads)}]
    $driver setPlacementStatus PLACED
    incr moved
}
detailed_placement
estimate_parasitics -placement

# A net whose loads lie in two groups far apart is still over the goal with
# its driver between them: a copy of the driver, on the same input, takes
# the half of the loads on the far side of the median along the longer
# spread.
set split 0
foreach db_net [sta::find_all_clk_nets] {
    set net [sta::find_net [$db_net getName]]
    if {$net eq "NULL" || $net eq ""} {
        continue
    }
    set worst 0.0
    foreach pin [get_pins -of_objects $net] {
        set slew [get_property $pin slew_max]
        if {$slew ne "" && $slew > $worst} {
            set worst $slew
        }
    }
    if {$worst <= $clock_slew_goal} {
        continue
    }
    set driver NULL
    set sinks {}
    foreach iterm [$db_net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        } elseif {[$iterm isInputSignal]} {
            lassign [$iterm getAvgXY] found x y
            lappend sinks [list $iterm $x $y]
        }
    }
    if {$driver eq "NULL" || [llength $sinks] < 2 || ![regexp {^BUF} [[$driver getMaster] getName]]} {
        continue
    }
    set input_net [[$driver findITerm A] getNet]
    if {$input_net eq "NULL" || [llength [$input_net getBTerms]] > 0} {
        continue
    }
    set xs [lsort -real [lmap sink $sinks {lindex $sink 1}]]
    set ys [lsort -real [lmap sink $sinks {lindex $sink 2}]]
    set axis [expr {([lindex $xs end] - [lindex $xs 0]) >= ([lindex $ys end] - [lindex $ys 0]) ? 1 : 2}]
    set sorted [lsort -real -index $axis $sinks]
    set half [expr {[llength $sorted] / 2}]
    set far [lrange $sorted $half end]
    set copy [odb::dbInst_create $block [$driver getMaster] "[$driver getName]_split"]
    set copy_net [odb::dbNet_create $block "[$db_net getName]_split"]
    $copy_net setSigType CLOCK
    [$copy findITerm A] connect $input_net
    [$copy findITerm Y] connect $copy_net
    set sum_x 0.0
    set sum_y 0.0
    foreach sink $far {
        lassign $sink iterm x y
        $iterm disconnect
        $iterm connect $copy_net
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    $copy setLocation [expr {int($sum_x / [llength $far])}] [expr {int($sum_y / [llength $far])}]
    $copy setPlacementStatus PLACED
    set sum_x 0.0
    set sum_y 0.0
    foreach sink [lrange $sorted 0 [expr {$half - 1}]] {
        set sum_x [expr {$sum_x + [lindex $sink 1]}]
        set sum_y [expr {$sum_y + [lindex $sink 2]}]
    }
    $driver setLocation [expr {int($sum_x / $half)}] [expr {int($sum_y / $half)}]
    incr split
}
global_connect
detailed_placement
# A split adds a load to the net above it, so the drivers are sized again
# (in the r08 trial, without this, the inputs of split buffers read up to
# 76 ps at global route).
incr resized [cts_size_clock_drivers 2 $clock_slew_goal $clock_ladders]
puts "cts: clock slew, $resized drivers resized, $moved moved to their loads and $split nets split"
detailed_placement
estimate_parasitics -placement
