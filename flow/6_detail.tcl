# ============================================================================
# 6_detail.tcl
# Repair and detailed placement
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]

open_stage $flow_dir/5_stitch.odb
set_dont_use $dont_use_cells
set_routing_layers -signal $min_route_layer-$max_route_layer -clock $min_route_layer-$max_route_layer

# ---------------------------------------------------------------- repair

set_max_fanout $max_fanout [current_design]
estimate_parasitics -placement
repair_design

# With ideal clocks this repair mends the wire and drive delays that placement
# added; the clock tree and its own repair come later
repair_timing -setup

# ---------------------------------------------------------------- legalize

detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

estimate_parasitics -placement
report_design_area

write_db $flow_dir/6_detail.odb
write_def $flow_dir/6_detail.def
