# ============================================================================
# 8_route_global.tcl
# Global route on M2 to M7, timing from its parasitics
# ============================================================================

source [file join [file dirname [info script]] settings_backend.tcl]

open_corners $flow_dir/7_cts.odb
read_constraints
set_dont_use $dont_use_cells

set report_dir $flow_dir/reports
file mkdir $report_dir

# ---------------------------------------------------------------- route

set_routing_layers -signal $min_route_layer-$max_route_layer -clock $clock_ndr_layers
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

set congestion_file $report_dir/8_congestion.rpt
file delete $congestion_file
global_route -congestion_report_file $congestion_file -congestion_iterations 100 -verbose

# ---------------------------------------------------------------- timing

estimate_parasitics -global_routing
report_corners "global route"

# The repaired placement is routed afresh: an incremental route after the
# hold buffers left one edge over capacity at a channel mouth
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -congestion_report_file $congestion_file -congestion_iterations 100
check_placement -verbose
global_connect

estimate_parasitics -global_routing
report_corners "repaired"

foreach corner $corner_names {
    report_checks -path_delay max -corner $corner -group_path_count 10 -endpoint_path_count 1 \
        -fields {slew cap fanout} -digits 1 > $report_dir/8_setup_$corner.rpt
    report_checks -path_delay min -corner $corner -group_path_count 10 -endpoint_path_count 1 \
        -digits 1 > $report_dir/8_hold_$corner.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/8_electrical.rpt

# ---------------------------------------------------------------- antennas

# The ASAP7 technology LEF carries no antenna rules, so this check can only
# come back empty; it runs so that a kit with rules would be caught.
set antenna_count [check_antennas -report_file $report_dir/8_antenna.rpt]
puts "antenna violations: $antenna_count"

# ---------------------------------------------------------------- summary

# Read by the detailed route, which runs only on a route without overflow
set overflow_lines 0
if {[file exists $congestion_file]} {
    set handle [open $congestion_file]
    set overflow_lines [llength [lsearch -all [split [read $handle] \n] "*bbox*"]]
    close $handle
}
set summary [open $report_dir/8_summary.txt w]
foreach corner $corner_names {
    puts $summary [format "%-24s %.1f" setup_${corner}_ps [worst_slack -max -corner $corner]]
    puts $summary [format "%-24s %.1f" hold_${corner}_ps  [worst_slack -min -corner $corner]]
}
puts $summary [format "%-24s %d" overflow_edges $overflow_lines]
puts $summary [format "%-24s %d" antenna_violations $antenna_count]
close $summary

report_design_area
write_db $flow_dir/8_route_global.odb
