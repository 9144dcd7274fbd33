# CLOCK ARRIVAL AT THE REGISTERS
# Late clock arrival at every clk register at SS (slow role), split into
# ungated registers and those behind a clock gate, with the spread of each
# group and of the gates' own clock pins. Parasitics as the database has
# them: global routes if routed, else placement estimates.
set corner SS
foreach lib [lsort [glob $::env(LONGLIFE_DIR)/lib/*_${corner}_*]] {
    read_liberty $lib
}
foreach macro {fakeram7_64x256 fakeregfile_64x64 fakeregfile_128x64} {
    read_liberty $::env(LONGLIFE_DIR)/lib/$macro.lib
}
read_db $::env(REPORT_DB)
set ::clock_tree_built 1
read_sdc $::env(GATHER_ROOT)/constraints/func.sdc
set_propagated_clock [all_clocks]
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
if {[grt::have_routes]} {
    estimate_parasitics -global_routing
} else {
    estimate_parasitics -placement
}

proc spread {name values} {
    set values [lsort -real $values]
    set count [llength $values]
    if {$count == 0} {
        puts [format "%-22s none" $name]
        return
    }
    set sum 0.0
    foreach value $values {
        set sum [expr {$sum + $value}]
    }
    puts [format "%-22s %6d  min %5.0f  p10 %5.0f  median %5.0f  p90 %5.0f  max %5.0f  mean %5.0f ps" $name $count \
        [lindex $values 0] [lindex $values [expr {$count / 10}]] [lindex $values [expr {$count / 2}]] \
        [lindex $values [expr {9 * $count / 10}]] [lindex $values end] [expr {$sum / $count}]]
}

# REGISTERS BY GATE
# Each register's clock net is followed back through buffers to a clock gate
# or to the root.
set ungated {}
set gated {}
set gate_groups [dict create]
foreach pin [all_registers -clock clk -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    set net [[sta::sta_to_db_pin $pin] getNet]
    set gate ""
    for {set depth 0} {$net ne "NULL" && $depth < 20} {incr depth} {
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq "NULL"} {
            break
        }
        set inst [$driver getInst]
        if {[string match ICG* [[$inst getMaster] getName]]} {
            set gate [$inst getName]
            break
        }
        set input [$inst findITerm A]
        if {$input eq "NULL"} {
            break
        }
        set net [$input getNet]
    }
    if {$gate eq ""} {
        lappend ungated $arrival
    } else {
        lappend gated $arrival
        dict lappend gate_groups $gate $arrival
    }
}
set gate_pins {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        lappend gate_pins [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]
    }
}
puts "Clock arrival at SS, clk, [dict size $gate_groups] clock gates with registers"
spread "ungated registers" $ungated
spread "gated registers" $gated
spread "all registers" [concat $ungated $gated]
spread "clock gate CLK pins" $gate_pins
