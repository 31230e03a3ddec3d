# ============================================================================
# report_trial.tcl
# Worst functional paths of the placed design
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]

# func mode at SS with ideal clocks, as the placement repairs saw it, except
# that the static test pins hold their values
set ::env(SDC_MODE) func
open_stage $flow_dir/6_detail.odb
unset_propagated_clock [all_clocks]
estimate_parasitics -placement

set report_dir $flow_dir/reports
file mkdir $report_dir

# ---------------------------------------------------------------- worst paths

report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 1 > $report_dir/trial_worst_func.rpt
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end \
    > $report_dir/trial_ends_func.rpt

# ---------------------------------------------------------------- ports without a pin register

# cand_ready and dec_ready drive load enables, and mbist_fail comes from the
# collars' sticky bits, so their paths are reported by name
set port_file [open $report_dir/trial_ports_func.rpt w]
foreach {direction port} {from cand_ready from dec_ready to mbist_fail*} {
    set path [find_timing_paths -$direction [get_ports $port] -path_delay max -group_path_count 1]
    set slack [get_property [lindex $path 0] slack]
    set end [get_full_name [get_property [lindex $path 0] endpoint]]
    puts $port_file [format "%-4s %-12s %8.1f ps  %s" $direction $port $slack $end]
}
close $port_file
