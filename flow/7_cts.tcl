# ============================================================================
# 7_cts.tcl
# Clock tree, post-tree repair at SS and FF
# ============================================================================

source [file join [file dirname [info script]] settings_backend.tcl]

open_corners $flow_dir/6_detail.odb
read_sdc $sdc_file
set_dont_use $dont_use_cells
set_routing_layers -signal $min_route_layer-$max_route_layer -clock $clock_ndr_layers

set block      [ord::get_db_block]
set report_dir $flow_dir/reports
file mkdir $report_dir

# ---------------------------------------------------------------- port buffers

# Placement repair rebuilt a few input cones so that the port drives a gate
# straight. Each such port gets a buffer of its own again, held from later
# repairs, so that the pin sees one known load; a port into registers alone
# needs none.
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || [$bterm getName] eq $clock_port || $net eq "NULL"} {
        continue
    }
    set bare 0
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {![$master isSequential] && ![regexp {^(BUF|INV|HB)} [$master getName]]} {
            set bare 1
        }
    }
    if {$bare} {
        set buffer [insert_buffer -buffer_cell $port_buffer_cell -net [$net getName] \
            -buffer_name port_buffer -net_name port_net]
        set_dont_touch $buffer
        puts "buffered input [$bterm getName]"
    }
}

# ---------------------------------------------------------------- macro clock pins

# Registers that a macro's read data reaches through at most three gates
proc read_registers {macro} {
    set nets [list [[$macro findITerm {rd_out[0]}] getNet]]
    set found {}
    for {set depth 0} {$depth < 4} {incr depth} {
        set next {}
        foreach net $nets {
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                set inst [$iterm getInst]
                if {[[$inst getMaster] isSequential]} {
                    lappend found $inst
                } elseif {![[$inst getMaster] isBlock]} {
                    foreach output [$inst getITerms] {
                        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                            lappend next [$output getNet]
                        }
                    }
                }
            }
        }
        set nets $next
    }
    return $found
}

# The tree builder would give the macros a tree of their own, balanced apart
# from the registers. Their clock pins are taken off the clock here and, after
# the tree, each gets a buffer beside the leaf buffer of its nearest read
# register, so that a macro and its read registers share one latency.
set macro_clock_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set clock_iterm [$inst findITerm clk]
    set pin_box [$clock_iterm getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set ranked {}
    foreach register [read_registers $inst] {
        lassign [$register getLocation] x y
        lappend ranked [list [expr {abs($x - $pin_x) + abs($y - $pin_y)}] $register]
    }
    if {![llength $ranked]} {
        error "no read register found behind [$inst getName]"
    }
    set registers [lmap item [lsort -real -index 0 $ranked] { lindex $item 1 }]
    lappend macro_clock_pins [list $clock_iterm $registers [list $pin_x $pin_y]]
    $clock_iterm disconnect
}
puts "disconnected [llength $macro_clock_pins] macro clock pins"

# ---------------------------------------------------------------- tree

set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement

if {$clock_structure eq "trunk"} {
    source [file join [file dirname [info script]] 7_cts_trunk.tcl]
} else {
    clock_tree_synthesis \
        -root_buf $clock_root_buffer \
        -buf_list $clock_buffers \
        -max_skew $clock_max_skew \
        -apply_ndr none
}

# ---------------------------------------------------------------- macros onto leaf nets

# A register behind a clock gate is passed over, so that no macro is gated
set dbu [$block getDbUnitsPerMicron]
foreach entry $macro_clock_pins {
    lassign $entry clock_iterm registers location
    set leaf_buffer ""
    foreach register $registers {
        set leaf_net [[$register findITerm CLK] getNet]
        foreach iterm [$leaf_net getITerms] {
            if {[$iterm isOutputSignal] && [regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
                set leaf_buffer [$iterm getInst]
            }
        }
        if {$leaf_buffer ne ""} {
            break
        }
    }
    if {$leaf_buffer eq ""} {
        error "no read register of [[$clock_iterm getInst] getName] hangs on a buffer of the tree"
    }
    set branch_net [[$leaf_buffer findITerm A] getNet]
    $clock_iterm connect $branch_net
    set macro_name [[$clock_iterm getInst] getName]
    insert_buffer -buffer_cell [[$leaf_buffer getMaster] getName] \
        -load_pins [get_pins $macro_name/clk] \
        -location [lmap coordinate $location { expr {double($coordinate) / $dbu} }] \
        -buffer_name clkbuf_macro -net_name clknet_macro
    puts [format "%-40s beside %-24s (%s)" $macro_name [$leaf_buffer getName] [$register getName]]
}

# ---------------------------------------------------------------- non-default rule

# Double spacing on the trunk and branch nets; the leaf nets, which reach the
# register pins down on M2 and M3, keep the default rule. The kit's width
# tables (M5: 0.024, 0.120, ...; M6: 0.032, 0.160, ...) hold no double width,
# and the router draws a wider rule at the least width without its spacing.
set ndr_layers [string map {- :} $clock_ndr_layers]
create_ndr -name $clock_ndr -width [list $ndr_layers *1] -spacing [list $ndr_layers *2]
set ruled_nets 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    set leaf 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] || [[$iterm getMTerm] getIoType] eq "INPUT"} {
            set master [[$iterm getInst] getMaster]
            if {[$master isSequential] || [$master isBlock]} {
                set leaf 1
                break
            }
        }
    }
    if {!$leaf} {
        assign_ndr -ndr $clock_ndr -net [$net getName]
        incr ruled_nets
    }
}
puts "non-default rule on $ruled_nets clock nets"

# ---------------------------------------------------------------- repair after the tree

read_constraints
estimate_parasitics -placement
report_corners "tree built"

set_max_fanout $max_fanout [current_design]
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
report_corners "repaired"

detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

# ---------------------------------------------------------------- reports

estimate_parasitics -placement
report_corners "placed"

foreach corner $corner_names {
    report_clock_skew -setup -corner $corner -digits 1 > $report_dir/7_cts_skew_$corner.rpt
    report_clock_skew -hold  -corner $corner -digits 1 >> $report_dir/7_cts_skew_$corner.rpt
    report_clock_latency -corner $corner -digits 1 > $report_dir/7_cts_latency_$corner.rpt
}

# Late rising arrival at every register and macro clock pin, worst corner
set latency_file [open $report_dir/7_cts_arrivals.rpt w]
set register_arrivals {}
foreach pin [get_pins -of_objects [all_registers -edge_triggered] -filter "is_clock == 1"] {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival ne "" && $arrival ne "INF"} {
        lappend register_arrivals $arrival
    }
}
set register_arrivals [lsort -real $register_arrivals]
set mean [expr {[tcl::mathop::+ {*}$register_arrivals] / [llength $register_arrivals]}]
puts $latency_file [format "%-40s %8d" "register clock pins" [llength $register_arrivals]]
puts $latency_file [format "%-40s %8.1f ps" "earliest" [lindex $register_arrivals 0]]
puts $latency_file [format "%-40s %8.1f ps" "mean" $mean]
puts $latency_file [format "%-40s %8.1f ps" "latest" [lindex $register_arrivals end]]
puts $latency_file ""
foreach entry $macro_clock_pins {
    set inst [[lindex $entry 0] getInst]
    set arrival [get_property [get_pins [$inst getName]/clk] arrival_max_rise]
    puts $latency_file [format "%-40s %8.1f ps  %+7.1f ps from mean" [$inst getName] $arrival [expr {$arrival - $mean}]]
}
close $latency_file
puts [exec cat $report_dir/7_cts_arrivals.rpt]

report_design_area
write_db $flow_dir/7_cts.odb
