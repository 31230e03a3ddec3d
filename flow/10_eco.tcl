# ============================================================================
# 10_eco.tcl
# Timing and slew ECO on the routed database
# ============================================================================

source [file join [file dirname [info script]] settings_backend.tcl]

open_corners $flow_dir/9_route.odb
read_constraints
set_dont_use $dont_use_cells
set_routing_layers -signal $min_route_layer-$max_route_layer -clock $clock_ndr_layers

set block      [ord::get_db_block]
set report_dir $flow_dir/reports

set_extraction_rules_file $rcx_rules
extract_parasitics -ext_model_file $rcx_rules -for_timing
report_corners "routed"

# ---------------------------------------------------------------- violations

proc electrical_violations {} {
    set count 0
    foreach kind {-max_slew -max_capacitance -max_fanout} {
        with_output_to_variable text [list report_check_types $kind -violators]
        incr count [llength [regexp -all -inline {VIOLATED} $text]]
    }
    return $count
}

set setup_worst [tcl::mathfunc::min {*}[lmap corner $corner_names { worst_slack -max -corner $corner }]]
set hold_worst  [tcl::mathfunc::min {*}[lmap corner $corner_names { worst_slack -min -corner $corner }]]
set electrical  [electrical_violations]
puts [format "before ECO: setup %.1f ps, hold %.1f ps, %d slew, load or fanout violations" \
    $setup_worst $hold_worst $electrical]

if {$setup_worst >= $eco_setup_margin && $hold_worst >= $eco_hold_margin && $electrical == 0} {
    puts "nothing to mend: the routed database passes unchanged"
    write_db $flow_dir/10_eco.odb
    return

}

# ---------------------------------------------------------------- repair

proc cell_state {inst} {
    list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]
}
set cells_before [dict create]
foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] [cell_state $inst]
}

global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $eco_setup_margin
repair_timing -hold -hold_margin $eco_hold_margin
detailed_placement
check_placement -verbose

# Nets on a new, resized or moved cell lose their wires and are routed again
set touched_nets [dict create]
set changed_cells 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq [cell_state $inst]} {
        continue
    }
    incr changed_cells
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched_nets [$net getName] $net
        }
    }
}
foreach net [dict values $touched_nets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "ECO changed $changed_cells cells and reroutes [dict size $touched_nets] nets"

global_route -end_incremental
detailed_route \
    -bottom_routing_layer $route_bottom_layer \
    -top_routing_layer $route_top_layer \
    -output_drc $report_dir/10_eco_drc.rpt \
    -verbose 1
global_connect

write_db $flow_dir/10_eco.odb

# ---------------------------------------------------------------- after

extract_parasitics -ext_model_file $rcx_rules -for_timing
report_corners "after ECO"
puts "after ECO: [electrical_violations] slew, load or fanout violations"
