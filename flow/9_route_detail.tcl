# ============================================================================
# 9_route_detail.tcl
# Detailed route on M2 to M7
# ============================================================================

source [file join [file dirname [info script]] settings_backend.tcl]

set report_dir $flow_dir/reports

# ---------------------------------------------------------------- entry checks

# A global route with overflow or far from timing is mended there, not here
set summary [dict create {*}[exec cat $report_dir/8_summary.txt]]
if {[dict get $summary overflow_edges] > 0} {
    error "global route has [dict get $summary overflow_edges] overflowing edges"
}
foreach corner $corner_names {
    foreach check {setup hold} {
        set slack [dict get $summary ${check}_${corner}_ps]
        if {$slack < -$route_entry_slack} {
            error "$check slack at $corner is $slack ps after global route"
        }
    }
}

open_corners $flow_dir/8_route_global.odb
read_constraints

# ---------------------------------------------------------------- route

detailed_route \
    -bottom_routing_layer $route_bottom_layer \
    -top_routing_layer $route_top_layer \
    -output_drc $report_dir/9_route_drc.rpt \
    -verbose 1

# The routing check reads these as routed, before extraction adds anything
write_db $flow_dir/9_route.odb
write_def $flow_dir/9_route.def

# ---------------------------------------------------------------- timing

set_extraction_rules_file $rcx_rules
extract_parasitics -ext_model_file $rcx_rules -for_timing
report_corners "routed"
foreach corner $corner_names {
    report_checks -path_delay max -corner $corner -group_path_count 10 -endpoint_path_count 1 \
        -fields {slew cap fanout} -digits 1 > $report_dir/9_setup_$corner.rpt
    report_checks -path_delay min -corner $corner -group_path_count 10 -endpoint_path_count 1 \
        -digits 1 > $report_dir/9_hold_$corner.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/9_electrical.rpt
report_design_area
