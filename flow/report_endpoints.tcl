# VIOLATING ENDPOINTS BY KIND
# Setup or hold misses of one mode at one corner (SIGNOFF_MODE, SIGNOFF_CORNER,
# SIGNOFF_ROLE), grouped by where the path starts (a register, a scan_in port
# or another port) and by the endpoint pin, with the count and the worst
# slack of each group. MISS is setup or hold.
set corner $::env(SIGNOFF_CORNER)
set miss $::env(MISS)
foreach lib [lsort [glob $::env(LONGLIFE_DIR)/lib/*_${corner}_*]] {
    read_liberty $lib
}
foreach macro {fakeram7_64x256 fakeregfile_64x64 fakeregfile_128x64} {
    read_liberty $::env(LONGLIFE_DIR)/lib/$macro.lib
}
read_db $::env(REPORT_DB)
set ::clock_tree_built 1
read_sdc $::env(GATHER_ROOT)/constraints/$::env(SIGNOFF_MODE).sdc
set_propagated_clock [all_clocks]
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
if {[grt::have_routes]} {
    estimate_parasitics -global_routing
} else {
    estimate_parasitics -placement
}

set delay [expr {$miss eq "setup" ? "max" : "min"}]
set count [dict create]
set worst [dict create]
set total 0
foreach path [find_timing_paths -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0] {
    set slack [get_property $path slack]
    set start [get_full_name [get_property $path startpoint]]
    set pin [lindex [split [get_full_name [get_property $path endpoint]] /] end]
    regsub {\[[0-9]+\]$} $pin {[*]} pin
    if {[string match scan_in* $start]} {
        set from "scan_in port"
    } elseif {[llength [split $start /]] == 1} {
        set from "port"
    } else {
        set from "register"
    }
    set key "$from -> $pin"
    dict incr count $key
    if {![dict exists $worst $key] || $slack < [dict get $worst $key]} {
        dict set worst $key $slack
    }
    incr total
}
puts "$miss misses, $::env(SIGNOFF_MODE) at $corner: $total endpoints"
foreach key [lsort [dict keys $count]] {
    puts [format "  %-36s %6d  worst %7.1f ps" $key [dict get $count $key] [dict get $worst $key]]
}
report_worst_slack -$delay
report_tns -$delay
