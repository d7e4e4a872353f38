set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set root [file dirname [file dirname [file normalize [info script]]]]

# LIBRARIES
foreach vt {L R SL} {
    foreach name [list SEQ_${vt}VT_${corner}_nldm_220123.lib INVBUF_${vt}VT_${corner}_nldm_220122.lib.gz \
                      SIMPLE_${vt}VT_${corner}_nldm_211120.lib.gz AO_${vt}VT_${corner}_nldm_211120.lib.gz \
                      OA_${vt}VT_${corner}_nldm_211120.lib.gz] {
        read_liberty $lib_dir/asap7sc7p5t_$name
    }
}

# PARTITION
read_verilog $::env(NETLIST)
link_design txcal_chan
if {[info exists ::env(SPEF)]} {
    set ::clock_tree_built 1
    read_spef $::env(SPEF)
}
read_sdc [expr {[info exists ::env(SDC)] ? $::env(SDC) : "$root/constraints/txcal_chan.func.sdc"}]

# LANE 0 EDGE PAIRS
# For each check and each edge of tx0_clk, the worst bit of lane 0 with the times of its launching
# core clock edge and of the lane clock edge it is checked against.
sta::set_report_path_format full_clock_expanded
set lane_outputs [get_ports {tx0_data* tx0_slot}]
set worst {}
foreach path_end [find_timing_paths -path_delay min_max -to $lane_outputs -group_path_count 1000 -endpoint_path_count 4] {
    set key [list [$path_end min_max] [[$path_end target_clk_edge] transition]]
    set slack [sta::time_sta_ui [$path_end slack]]
    if {![dict exists $worst $key] || $slack < [lindex [dict get $worst $key] 0]} {
        dict set worst $key [list $slack $path_end]
    }
}

puts [format "%-6s %-9s %-14s %10s %10s %9s" check reference port launch capture slack]
set reports {}
set unpaired 0
foreach side {max min} {
    foreach edge {^ v} {
        set check [expr {$side eq "max" ? "setup" : "hold"}]
        set reference [expr {$edge eq "^" ? "rising" : "falling"}]
        if {![dict exists $worst [list $side $edge]]} {
            puts "no $check path from clk to lane 0 at the $reference edge of tx0_clk"
            incr unpaired
            continue
        }
        lassign [dict get $worst [list $side $edge]] slack path_end
        with_output_to_variable report [list sta::report_path_end $path_end]
        lassign [regexp -all -inline -line {^\s*\S+\s+(\S+)\s+clock \S+ \((?:rise|fall) edge\)} $report] - launch - capture
        puts [format "%-6s %-9s %-14s %10s %10s %9.1f" $check $reference [get_full_name [$path_end pin]] $launch $capture $slack]
        if {$launch ne $capture} {
            incr unpaired
        }
        lappend reports $report
    }
}
foreach report $reports {
    puts $report
}

# A check that pairs edges of different instants is a fault of the constraints, not of the layout.
if {$unpaired} {
    puts "lane 0: $unpaired of 4 checks do not pair launch and capture at one instant"
    exit 1
}
