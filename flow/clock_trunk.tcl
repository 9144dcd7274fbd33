# TRUNK LAYERS
set longlife_trunk_layers {M6 M7}
set longlife_trunk_bottom M6
set longlife_trunk_top M7

# TRUNK NETS
# A trunk net runs from the clk or aclk port to the last buffer level: it is
# reached from a port through buffers, inverters and the clock pins of clock
# gates, and every load it has is one of those. A net with a register, macro
# or other load is a leaf. Needs the cells' Liberty.
proc longlife_clock_cell {master} {
    global longlife_clock_cells
    set name [$master getName]
    if {![info exists longlife_clock_cells($name)]} {
        set cell [get_lib_cells -quiet */$name]
        if {[$master isBlock]} {
            set longlife_clock_cells($name) none
        } elseif {[string match ICG* $name]} {
            set longlife_clock_cells($name) gate
        } elseif {[llength $cell] == 0} {
            error "no Liberty cell for master $name"
        } elseif {[[lindex $cell 0] is_buffer] || [[lindex $cell 0] is_inverter]} {
            set longlife_clock_cells($name) buffer
        } else {
            set longlife_clock_cells($name) none
        }
    }
    return $longlife_clock_cells($name)
}

proc longlife_trunk_nets {} {
    set block [ord::get_db_block]
    set front {}
    foreach port {clk aclk} {
        set term [$block findBTerm $port]
        if {$term eq "NULL" || [$term getNet] eq "NULL"} {
            error "clock port $port has no net"
        }
        lappend front [$term getNet]
    }
    set seen [dict create]
    set trunks {}
    while {[llength $front] > 0} {
        set next {}
        foreach net $front {
            if {[dict exists $seen [$net getName]]} continue
            dict set seen [$net getName] 1
            set loads 0
            set leaf 0
            foreach term [$net getITerms] {
                if {![$term isInputSignal]} continue
                incr loads
                set inst [$term getInst]
                set kind [longlife_clock_cell [$inst getMaster]]
                if {$kind eq "none" || ($kind eq "gate" && [[$term getMTerm] getName] ne "CLK")} {
                    set leaf 1
                    continue
                }
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend next [$output getNet]
                    }
                }
            }
            if {$loads > 0 && !$leaf} {
                lappend trunks $net
            }
        }
        set front $next
    }
    return $trunks
}
