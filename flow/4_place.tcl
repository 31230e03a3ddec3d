# ============================================================================
# 4_place.tcl
# Timing-driven global placement
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]

open_stage $flow_dir/3_scan.odb
set_dont_use $dont_use_cells
set_routing_layers -signal $min_route_layer-$max_route_layer -clock $min_route_layer-$max_route_layer

# The static test pins get their own trees once the chains are stitched
set_dont_touch [get_nets [list $scan_enable_port test_mode mbist_en]]

# Nets are weighted by timing, but the netlist stays as synthesis sized it, so
# that the utilization at placement is the one the outline was sized for
global_placement -timing_driven -keep_resize_below_overflow 0 \
    -density $place_density -random_seed $place_seed

estimate_parasitics -placement
report_design_area
report_wns
report_tns

write_db $flow_dir/4_place.odb
