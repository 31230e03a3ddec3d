# ============================================================================
# eco1.tcl
# Metal-only ECO 1 on the base's routed database
# ============================================================================

source flow/settings_backend.tcl

set base_dir   $::env(ECO_BASE)
set edits_file $::env(ECO_EDITS)
set report_dir $flow_dir/reports
file mkdir $report_dir

open_corners $base_dir/final.odb
read_constraints
set_routing_layers -signal $min_route_layer-$max_route_layer -clock $clock_ndr_layers

set block [ord::get_db_block]

# ---------------------------------------------------------------- edits

# Every edit reconnects a pin; no cell is added, removed, moved or resized.
# The spares and their tie nets are dont_touch, which holds while the patch
# is wired.
set touched   [dict create]
set used      [dict create]
set moved     {}
set cells_before [dict create]
foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

proc touch {net} {
    if {$net ne "NULL" && ![$net isSpecial]} {
        dict set ::touched [$net getName] $net
    }
}

proc find_net {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
        error "no net $name"
    }
    return $net
}

proc eco_net {name} {
    if {[$::block findNet $name] ne "NULL"} {
        error "net $name exists already"
    }
    touch [odb::dbNet_create $::block $name]
}

proc reconnect {inst_name pin net_name} {
    set inst [$::block findInst $inst_name]
    if {$inst eq "NULL"} {
        error "no instance $inst_name"
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "no pin $pin on $inst_name"
    }
    set net [find_net $net_name]
    set old [$iterm getNet]
    set held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    if {$old ne "NULL"} {
        set old_held [$old isDoNotTouch]
        $old setDoNotTouch 0
        $iterm disconnect
        $old setDoNotTouch $old_held
        touch $old
    }
    $iterm connect $net
    $inst setDoNotTouch $held
    touch $net
    return [expr {$old eq "NULL" ? "-" : [$old getName]}]
}

# a spare's pin onto a patch net
proc eco_connect {inst_name pin net_name} {
    if {![string match spare_* $inst_name]} {
        error "$inst_name is no spare cell"
    }
    reconnect $inst_name $pin $net_name
    dict set ::used $inst_name 1
}

# an existing cell's input pin taken over by a patch net
proc eco_move {inst_name pin net_name} {
    set old [reconnect $inst_name $pin $net_name]
    lappend ::moved [list $inst_name $pin $old $net_name]
}

global_route -start_incremental
source $edits_file

# ---------------------------------------------------------------- checks

set changed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    set state [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne $state} {
        incr changed
    }
}
if {$changed > 0 || [dict size $cells_before] != [llength [$block getInsts]]} {
    error "the edits changed $changed cells"
}
puts [format "ECO 1: %d spare cells used, %d pins moved, %d nets touched" \
    [dict size $used] [llength $moved] [dict size $touched]]
foreach move $moved {
    puts [format "moved %s/%s from %s to %s" {*}$move]
}

# ---------------------------------------------------------------- route

# Only the touched nets lose their wires; the rest of the routing stays.
foreach net [dict values $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental
detailed_route \
    -bottom_routing_layer $route_bottom_layer \
    -top_routing_layer $route_top_layer \
    -output_drc $report_dir/eco1_drc.rpt \
    -verbose 1
global_connect

# ---------------------------------------------------------------- rerouted nets

# Each touched net with the layers that its new wiring uses
proc wire_layers {net} {
    set layers [dict create]
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return {}
    }
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        set layer [$decoder getLayer]
        if {$layer ne "NULL"} {
            dict set layers [$layer getName] 1
        }
    }
    return [lsort [dict keys $layers]]
}

set handle [open $report_dir/eco1_nets.txt w]
set all_layers [dict create]
foreach name [lsort [dict keys $touched]] {
    set layers [wire_layers [dict get $touched $name]]
    foreach layer $layers {
        dict incr all_layers $layer
    }
    puts $handle [format "%-48s %s" $name [join $layers " "]]
}
close $handle
puts "ECO 1 wiring by layer (nets): [lsort -stride 2 [dict get $all_layers]]"

# ---------------------------------------------------------------- timing

set_extraction_rules_file $rcx_rules
extract_parasitics -ext_model_file $rcx_rules -for_timing
report_corners "after ECO 1"

# new paths: through a patch net or into a moved pin
set patch_nets [get_nets eco1_*]
foreach corner $corner_names {
    set setup [get_property [lindex [find_timing_paths -path_delay max -through $patch_nets -corner $corner] 0] slack]
    set hold  [get_property [lindex [find_timing_paths -path_delay min -through $patch_nets -corner $corner] 0] slack]
    puts [format "ECO 1 new paths %-5s setup %8.1f ps  hold %8.1f ps" $corner $setup $hold]
    report_checks -path_delay max -through $patch_nets -corner $corner -group_path_count 5 -endpoint_path_count 1 \
        -digits 1 > $report_dir/eco1_new_setup_$corner.rpt
    report_checks -path_delay min -through $patch_nets -corner $corner -group_path_count 5 -endpoint_path_count 1 \
        -digits 1 > $report_dir/eco1_new_hold_$corner.rpt
}
foreach corner $corner_names {
    report_checks -path_delay max -corner $corner -group_path_count 5 -endpoint_path_count 1 \
        -digits 1 > $report_dir/eco1_setup_$corner.rpt
    report_checks -path_delay min -corner $corner -group_path_count 5 -endpoint_path_count 1 \
        -digits 1 > $report_dir/eco1_hold_$corner.rpt
}

# ---------------------------------------------------------------- views

write_db $flow_dir/final.odb
write_def $flow_dir/final.def
write_verilog $flow_dir/final.v
