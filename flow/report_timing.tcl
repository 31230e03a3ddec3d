# ============================================================================
# report_timing.tcl
# Setup timing of the placed design at SS
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]

open_stage $flow_dir/6_detail.odb

# Ideal clocks until the tree is built
unset_propagated_clock [all_clocks]
estimate_parasitics -placement

set report_dir $flow_dir/reports
file mkdir $report_dir
set block [ord::get_db_block]

# ---------------------------------------------------------------- summary paths

report_checks -path_delay max -group_path_count $report_path_count -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 1 > $report_dir/timing_worst.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $report_dir/timing_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/electrical.rpt

set wns  [sta::format_time [sta::worst_slack_cmd max] 1]
set tns  [sta::format_time [sta::total_negative_slack_cmd max] 1]
set hold [sta::format_time [sta::worst_slack_cmd min] 1]

# ---------------------------------------------------------------- macro pins

# The macro target holds for functional paths, so the SDC is read again in its
# func mode, which adds the case analysis of the static test pins to the
# merged mode timed above. Each signal pin of each macro then gets the worst
# setup slack through it: inputs end paths into the macro, outputs start them.
set ::env(SDC_MODE) func
read_sdc $sdc_file
set target $macro_slack_target_ps
set macro_file [open $report_dir/macro_slack.rpt w]
puts $macro_file [format "%-48s %-12s %-4s %10s" macro pin dir slack]
set macro_worst_in  1e30
set macro_worst_out 1e30
set below_target 0
set macro_pins 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set inst_worst 1e30
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] ne "SIGNAL" || [$iterm getNet] eq "NULL"} {
            continue
        }
        set pin [get_pins -quiet "[$inst getName]/[$mterm getName]"]
        if {$pin eq ""} {
            continue
        }
        set slack [get_property $pin slack_max]
        if {$slack eq "" || $slack eq "INF" || abs($slack) > 1e20} {
            continue
        }
        set direction [expr {[$mterm getIoType] eq "OUTPUT" ? "out" : "in"}]
        puts $macro_file [format "%-48s %-12s %-4s %10.1f" [$inst getName] [$mterm getName] $direction $slack]
        incr macro_pins
        if {$slack < $target} {
            incr below_target
        }
        if {$direction eq "out"} {
            set macro_worst_out [expr {min($macro_worst_out, $slack)}]
        } else {
            set macro_worst_in [expr {min($macro_worst_in, $slack)}]
        }
    }
}
close $macro_file

# ---------------------------------------------------------------- cells and area

set cells 0
set slvt  0
set cell_area 0.0
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        continue
    }
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master getType] eq "CORE_WELLTAP" || [regexp {^TAPCELL} [$master getName]]} {
        continue
    }
    incr cells
    if {[regexp {_SL$} [$master getName]]} {
        incr slvt
    }
}
set core [$block getCoreArea]
set blocked 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set blocked [expr {$blocked + (double([$master getWidth]) / $dbu + 2 * $macro_halo) * (double([$master getHeight]) / $dbu + 2 * $macro_halo)}]
    }
}
set free [expr {double([$core dx]) * [$core dy] / $dbu / $dbu - $blocked}]

# ---------------------------------------------------------------- congestion

# A trial global route shows whether the channel mouths crowd; the report file
# is written only where edges overflow
set congestion_file $report_dir/congestion.rpt
file delete $congestion_file
set_routing_layers -signal $min_route_layer-$max_route_layer -clock $min_route_layer-$max_route_layer
global_route -allow_congestion -congestion_report_file $congestion_file
set congestion_lines 0
if {[file exists $congestion_file]} {
    set handle [open $congestion_file]
    set congestion_lines [llength [lsearch -all -inline -not [split [read $handle] \n] {}]]
    close $handle
}

set summary [open $report_dir/summary.txt w]
foreach {key value} [list \
        wns_ps                  $wns \
        tns_ps                  $tns \
        hold_ss_ideal_ps        $hold \
        macro_in_worst_func_ps  [format %.1f $macro_worst_in] \
        macro_out_worst_func_ps [format %.1f $macro_worst_out] \
        macro_pins              $macro_pins \
        macro_pins_below_target $below_target \
        cells                   $cells \
        slvt_pct                [format %.2f [expr {100.0 * $slvt / max(1, $cells)}]] \
        cell_area_um2           [format %.1f $cell_area] \
        utilization_pct         [format %.2f [expr {100 * $cell_area / $free}]] \
        congestion_report_lines $congestion_lines] {
    puts $summary [format "%-24s %s" $key $value]
    puts [format "%-24s %s" $key $value]
}
close $summary

write_verilog $flow_dir/6_detail.v
