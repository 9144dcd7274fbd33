# TREE AS BUILT, before the macros join it
orfs_write_db $::env(RESULTS_DIR)/4_1_built.odb

set block [ord::get_db_block]

# GATED LEAVES
# Trees are built from clk and aclk only (flow/cts_pre.tcl), so each clock
# gate drives its own registers. Routed as signals on M2 and M3, a gate
# with more than 8 of them missed the 50 ps clock slew limit on 408 of 1,340
# such nets in trial t17, up to 114 ps. Those gates get one level of leaf
# buffers, each for at most 8 registers at their centroid. cts_split is
# defined in flow/cts_pre.tcl.
set leaf_limit 8
set leaf_master [[ord::get_db] findMaster BUFx8_ASAP7_75t_L]
set leaf_count 0
foreach gate [$block getInsts] {
    if {![string match ICG* [[$gate getMaster] getName]]} {
        continue
    }
    set gated [[$gate findITerm GCLK] getNet]
    if {$gated eq "NULL"} {
        continue
    }
    set members {}
    foreach iterm [$gated getITerms] {
        if {[$iterm isInputSignal]} {
            lassign [$iterm getAvgXY] found x y
            lappend members [list $iterm $x $y]
        }
    }
    if {[llength $members] <= $leaf_limit} {
        continue
    }
    set index 0
    foreach group [cts_split $members $leaf_limit] {
        set buffer [odb::dbInst_create $block $leaf_master "[$gate getName]_leaf_$index"]
        set net [odb::dbNet_create $block "[$gated getName]_leaf_$index"]
        $net setSigType CLOCK
        [$buffer findITerm A] connect $gated
        [$buffer findITerm Y] connect $net
        set sum_x 0
        set sum_y 0
        foreach member $group {
            lassign $member iterm x y
            $iterm disconnect
            $iterm connect $net
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
        }
        $buffer setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
        $buffer setPlacementStatus PLACED
        incr index
        incr leaf_count
    }
}
global_connect
detailed_placement -max_displacement 45
puts "cts: $leaf_count leaf buffers under the clock gates"

# CLOCK PORT BUFFER
# The tree's root sits far from the clk pin, and the port's driver would see
# the whole stub. A buffer at the pin keeps the port net short.
set port_buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12_ASAP7_75t_L] clk_port_buffer]
set port_net [$block findNet clk]
set root_net [odb::dbNet_create $block clk_root]
$root_net setSigType CLOCK
set root_x 0.0
set root_y 0.0
set root_count 0
foreach iterm [$port_net getITerms] {
    if {[$iterm isInputSignal]} {
        lassign [$iterm getAvgXY] found x y
        set root_x [expr {$root_x + $x}]
        set root_y [expr {$root_y + $y}]
        incr root_count
        $iterm disconnect
        $iterm connect $root_net
    }
}
set port_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
set port_y [expr {([$port_box yMin] + [$port_box yMax]) / 2}]
$port_buffer setLocation $port_x $port_y
$port_buffer setPlacementStatus PLACED
[$port_buffer findITerm A] connect $port_net
# A repeater halfway to the root: with the port buffer alone, the root
# buffer's input read 63 ps of slew (r08 trial).
set repeater [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12_ASAP7_75t_L] clk_root_repeater]
set repeater_net [odb::dbNet_create $block clk_root_repeated]
$repeater_net setSigType CLOCK
[$port_buffer findITerm Y] connect $repeater_net
[$repeater findITerm A] connect $repeater_net
[$repeater findITerm Y] connect $root_net
if {$root_count > 0} {
    set root_x [expr {$root_x / $root_count}]
    set root_y [expr {$root_y / $root_count}]
} else {
    set root_x $port_x
    set root_y $port_y
}
$repeater setLocation [expr {int(($port_x + $root_x) / 2)}] [expr {int(($port_y + $root_y) / 2)}]
$repeater setPlacementStatus PLACED
global_connect
detailed_placement -max_displacement 45

# TIMING WITH THE BUILT TREE
# Port budgets follow the tree, so the SDC is read again now that it is built.
set ::clock_tree_built 1
read_sdc $::env(GATHER_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc cts_mean_arrival {pins} {
    set total 0.0
    set count 0
    foreach pin $pins {
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival ne "" && $arrival ne "INF" && $arrival ne "-INF"} {
            set total [expr {$total + $arrival}]
            incr count
        }
    }
    if {$count == 0} {
        utl::error FLW 122 "cts: no clock arrival found"
    }
    return [expr {$total / $count}]
}

# MACRO CLOCK PINS ON THE REGISTER TREE
# Each macro gets a clock buffer of its own at its clock pin, fed from the
# net of the ungated register tree whose arrival comes nearest to the
# registers' mean less the buffer's delay, allowing for the stub's length.
# R9 asked for the banks about 40 ps early where setup allows. In r04 the
# bank write paths missed setup by up to 97 ps with the banks 68 ps early,
# so the banks are clocked with the registers.
set bank_lead 0.0
set macro_buffer [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L]
set macro_buffer_delay 35.0
# A longer stub costs about 1 ps for each 2 um, which weighs against a
# closer arrival.
set macro_distance_cost 0.0005
set register_mean [cts_mean_arrival [all_registers -clock clk -clock_pins]]

# Nets of the ungated tree, reached from the root through buffers alone
set tree_nets {}
set front [list $root_net]
while {[llength $front] > 0} {
    set next {}
    foreach net $front {
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal] || ![regexp {^(BUF|INV)} [[[$iterm getInst] getMaster] getName]]} {
                continue
            }
            set output [[$iterm getInst] findITerm Y]
            if {[$output getNet] eq "NULL"} {
                continue
            }
            set driver_pin [get_pins [[$iterm getInst] getName]/Y]
            lassign [$output getAvgXY] found x y
            lappend tree_nets [list [$output getNet] [get_property $driver_pin arrival_max_rise] $x $y]
            lappend next [$output getNet]
        }
    }
    set front $next
}
puts "cts: [llength $tree_nets] nets in the ungated clk tree"

set macro_pins [dict create]
foreach entry $::cts_macro_pins {
    lassign $entry iterm root_name
    dict lappend macro_pins [[$iterm getInst] getName] $iterm
}

set index 0
dict for {name iterms} $macro_pins {
    set inst [[lindex $iterms 0] getInst]
    lassign [[lindex $iterms 0] getAvgXY] found pin_x pin_y
    set target [expr {$register_mean - $macro_buffer_delay}]
    if {[[$inst getMaster] getName] eq "fakeregfile_64x64"} {
        set target [expr {$target - $bank_lead}]
    }
    set best NULL
    set best_error 0
    foreach candidate $tree_nets {
        lassign $candidate net arrival x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        set error [expr {abs($arrival - $target) + $macro_distance_cost * $distance}]
        if {$best eq "NULL" || $error < $best_error} {
            set best $net
            set best_error $error
        }
    }
    if {$best eq "NULL"} {
        utl::error FLW 121 "cts: no register tree net for $name"
    }

    set buffer [odb::dbInst_create $block $macro_buffer "macro_clkbuf_$index"]
    set net [odb::dbNet_create $block "macro_clk_$index"]
    $net setSigType CLOCK
    $buffer setLocation [expr {int($pin_x)}] [expr {int($pin_y)}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $best
    [$buffer findITerm Y] connect $net
    foreach iterm $iterms {
        $iterm connect $net
    }
    incr index
}
global_connect
detailed_placement -max_displacement 45
estimate_parasitics -placement

# A second pick corrects each macro's target by the error of the first, which
# comes from the buffer's real load and stub.
foreach buffer [$block getInsts] {
    if {![string match macro_clkbuf_* [$buffer getName]]} {
        continue
    }
    set net [[$buffer findITerm Y] getNet]
    set macro_iterm ""
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            set macro_iterm $iterm
        }
    }
    set inst [$macro_iterm getInst]
    set pin [get_pins [$inst getName]/[[$macro_iterm getMTerm] getName]]
    set goal $register_mean
    if {[[$inst getMaster] getName] eq "fakeregfile_64x64"} {
        set goal [expr {$goal - $bank_lead}]
    }
    set miss [expr {[get_property $pin arrival_max_rise] - $goal}]
    set input_arrival [get_property [get_pins [$buffer getName]/A] arrival_max_rise]
    set target [expr {$input_arrival - $miss}]
    lassign [$macro_iterm getAvgXY] found pin_x pin_y
    set best NULL
    set best_error 0
    foreach candidate $tree_nets {
        lassign $candidate candidate_net arrival x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        set error [expr {abs($arrival - $target) + $macro_distance_cost * $distance}]
        if {$best eq "NULL" || $error < $best_error} {
            set best $candidate_net
            set best_error $error
        }
    }
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect $best
}
estimate_parasitics -placement
foreach pin [get_pins -of_objects [get_nets macro_clk_*] -filter "direction==input"] {
    puts [format "cts: %s clock arrival %.1f ps, register mean %.1f ps" [get_full_name $pin] \
        [get_property $pin arrival_max_rise] $register_mean]
}

# ACLK BALANCE
# The aclk tree is small and shallow, while clk runs through the clock gates'
# deeper trees. A buffer chain at the aclk root brings the aclk registers to
# the mean clock arrival of the clk registers in the configuration unit,
# which hold the other end of every crossing.
set crossing_clk_pins {}
foreach pin [all_registers -clock clk -clock_pins] {
    if {[string match u_csr/* [get_full_name $pin]]} {
        lappend crossing_clk_pins $pin
    }
}
set aclk_pins [all_registers -clock aclk -clock_pins]
set clk_mean [cts_mean_arrival $crossing_clk_pins]
set aclk_mean [cts_mean_arrival $aclk_pins]
# A BUFx8 driving the next one of the chain takes about 22 ps at SS.
set chain_buffer [[ord::get_db] findMaster BUFx8_ASAP7_75t_L]
set chain_length [expr {max(0, int(round(($clk_mean - $aclk_mean) / 22.0)))}]
puts [format "cts: mean clock arrival %.1f ps at the clk side of the crossings, %.1f ps at aclk; %d buffers added" \
    $clk_mean $aclk_mean $chain_length]

set aclk_net [$block findNet aclk]
set port_box [[lindex [[$block findBTerm aclk] getBPins] 0] getBBox]
set chain_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
set chain_y [expr {([$port_box yMin] + [$port_box yMax]) / 2}]
# The links are spread evenly from the port towards the tree's root buffer,
# so that no link drives the whole way alone (the root buffer's input read
# 58 ps of slew at global route with the chain at the port, r06).
set sink_x 0.0
set sink_y 0.0
set sink_count 0
foreach iterm [$aclk_net getITerms] {
    if {[$iterm isInputSignal]} {
        lassign [$iterm getAvgXY] found x y
        set sink_x [expr {$sink_x + $x}]
        set sink_y [expr {$sink_y + $y}]
        incr sink_count
    }
}
if {$sink_count > 0} {
    set sink_x [expr {$sink_x / $sink_count}]
    set sink_y [expr {$sink_y / $sink_count}]
} else {
    set sink_x $chain_x
    set sink_y $chain_y
}
set source $aclk_net
for {set link 0} {$link < $chain_length} {incr link} {
    set buffer [odb::dbInst_create $block $chain_buffer "aclk_delay_$link"]
    set net [odb::dbNet_create $block "aclk_delay_net_$link"]
    $net setSigType CLOCK
    set share [expr {double($link) / $chain_length}]
    $buffer setLocation [expr {int($chain_x + $share * ($sink_x - $chain_x))}] \
        [expr {int($chain_y + $share * ($sink_y - $chain_y))}]
    $buffer setPlacementStatus PLACED
    foreach iterm [$source getITerms] {
        if {[$iterm isInputSignal]} {
            $iterm disconnect
            $iterm connect $net
        }
    }
    [$buffer findITerm A] connect $source
    [$buffer findITerm Y] connect $net
    set source $net
}
global_connect
detailed_placement -max_displacement 45
estimate_parasitics -placement
# The links came to about 12 ps each, not 22, in r07 (45 ps short). More
# links go at the root's end of the chain until the gap is under 8 ps.
set link $chain_length
while {$link < $chain_length + 12} {
    set gap [expr {[cts_mean_arrival $crossing_clk_pins] - [cts_mean_arrival [all_registers -clock aclk -clock_pins]]}]
    if {$gap < 8.0} {
        break
    }
    set buffer [odb::dbInst_create $block $chain_buffer "aclk_delay_$link"]
    set net [odb::dbNet_create $block "aclk_delay_net_$link"]
    $net setSigType CLOCK
    $buffer setLocation [expr {int($sink_x)}] [expr {int($sink_y)}]
    $buffer setPlacementStatus PLACED
    foreach iterm [$source getITerms] {
        if {[$iterm isInputSignal]} {
            $iterm disconnect
            $iterm connect $net
        }
    }
    [$buffer findITerm A] connect $source
    [$buffer findITerm Y] connect $net
    set source $net
    incr link
    global_connect
    detailed_placement -max_displacement 45
    estimate_parasitics -placement
}
# The added links stood on one spot, with each link net inside one or two
# global-route cells, and the detailed router joined them on M2 to M4
# (r07's trunk report). Every link is spread again along the line from the
# port to the aclk registers' centroid.
for {set index 0} {$index < $link} {incr index} {
    set share [expr {double($index) / $link}]
    set buffer [$block findInst "aclk_delay_$index"]
    $buffer setLocation [expr {int($chain_x + $share * ($sink_x - $chain_x))}] \
        [expr {int($chain_y + $share * ($sink_y - $chain_y))}]
}
detailed_placement -max_displacement 45
estimate_parasitics -placement
puts "cts: aclk chain of $link buffers"
puts [format "cts: after the chain, mean clock arrival %.1f ps at clk, %.1f ps at aclk" \
    [cts_mean_arrival $crossing_clk_pins] [cts_mean_arrival [all_registers -clock aclk -clock_pins]]]

source $::env(GATHER_ROOT)/flow/port_balance.tcl
source $::env(GATHER_ROOT)/flow/scan_enable_tree.tcl
# The clk chains' ends go next to the port registers' mean arrival.
if {$port_goal > 0} {
    set ::order_port_arrival $port_goal
}
source $::env(GATHER_ROOT)/flow/scan_order.tcl

# SCAN PORT BUFFERS
# The chains' ports come after the flow's port buffering. A buffer at each
# one keeps the port off the logic, and gives hold repair a net that it can
# pad (in a trial without them, scan_in[15] stayed at -164 ps through
# 10,000 rounds).
foreach port [$block getBTerms] {
    set name [$port getName]
    if {![string match scan_in* $name] && ![string match scan_out* $name]} {
        continue
    }
    set port_net [$port getNet]
    # Names without brackets: r07's scan_in[3]_buffer was written to the
    # netlist and the SPEF under different escapes, and sign-off found no
    # parasitics for these 64 nets.
    set plain [string map {[ _ ] {}} $name]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] "${plain}_buffer"]
    set net [odb::dbNet_create $block "${plain}_buffered"]
    if {[string match scan_in* $name]} {
        foreach iterm [$port_net getITerms] {
            if {[$iterm isInputSignal]} {
                $iterm disconnect
                $iterm connect $net
            }
        }
        [$buffer findITerm A] connect $port_net
        [$buffer findITerm Y] connect $net
    } else {
        $port disconnect
        $port connect $net
        [$buffer findITerm A] connect $port_net
        [$buffer findITerm Y] connect $net
    }
    set box [[lindex [$port getBPins] 0] getBBox]
    $buffer setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
    $buffer setPlacementStatus PLACED
}
global_connect
detailed_placement -max_displacement 45
estimate_parasitics -placement

# SLEW AND LOAD REPAIR
# Re-stitching puts each register's next chain link where its clock
# arrival falls, often far from it, on the same net as its logic loads. In
# r05, which had no repair here, 5,767 pins missed the 100 ps slew limit at
# SS, up to 669 ps.
repair_design -verbose
detailed_placement
estimate_parasitics -placement

report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -fields {slew cap fanout}
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded
report_clock_latency -clock clk
report_clock_latency -clock aclk
orfs_write_db $::env(RESULTS_DIR)/4_1_tree.odb

source $::env(GATHER_ROOT)/flow/clock_slew.tcl

# TIMING REPAIR
# Setup repair works on the worst endpoints only, since the clock gates'
# early clocks leave misses that sizing can't remove.
repair_timing -setup -setup_margin 0 -repair_tns 5 -max_iterations 300 -verbose
if {$::env(GATHER_HOLD_REPAIR)} {
    # HOLD REPAIR
    # The flow times both corners in one session, with one set of derates.
    # Under the slow role's, FF saw 13,855 hold endpoints against 830 under
    # its own, and repair placed 10,000 buffers without converging. Hold is
    # repaired under the fast role's derates, which are exact at FF and
    # about 25 ps short of SS aged on the clock's uncommon path, which the
    # hold margin covers. The kit's delay cells (HB*xp67) are freed for it.
    set ::SIGNOFF_ROLE fast
    read_sdc $::env(GATHER_SDC)
    set_propagated_clock [all_clocks]
    unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]
    estimate_parasitics -placement
    repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
    set_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]
    set ::SIGNOFF_ROLE slow
    read_sdc $::env(GATHER_SDC)
    set_propagated_clock [all_clocks]
}
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
report_clock_skew
