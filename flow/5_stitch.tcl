# ============================================================================
# 5_stitch.tcl
# Scan chains by location and static pin trees
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]

set_thread_count $thread_count
load_libraries
read_db $flow_dir/4_place.odb

set db    [ord::get_db]
set block [ord::get_db_block]

# ---------------------------------------------------------------- spare cells

if {[info exists spare_cluster_cells]} {
    source [file join [file dirname [info script]] spares.tcl]
}

# A net left with its driver alone goes, and with it the cells that drove
# only it: synthesis drives a tied output through buffers, which would
# otherwise still drive the net of the port's old name.
proc remove_dangling {net} {
    set iterms [$net getITerms]
    if {[llength $iterms] != 1 || [llength [$net getBTerms]] != 0} {
        return
    }
    if {![[lindex $iterms 0] isOutputSignal]} {
        return
    }
    set inst [[lindex $iterms 0] getInst]
    set inputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend inputs [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    foreach input $inputs {
        remove_dangling $input
    }
}

proc center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# ---------------------------------------------------------------- clock of each flop

# Each flop must trace back to the clk port through clock gates, buffers and
# an even number of inverters, so that every chain shifts on one edge of clk
proc clock_root {iterm} {
    set net [$iterm getNet]
    set inverted 0
    for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [expr {$inverted ? "inverted [$bterm getName]" : [$bterm getName]}]
        }
        set driver "NULL"
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq "NULL"} {
            return "undriven [$net getName]"
        }
        set driver_inst [$driver getInst]
        set master [[$driver_inst getMaster] getName]
        if {[regexp {^ICG} $master]} {
            set net [[$driver_inst findITerm CLK] getNet]
        } elseif {[regexp {^BUF} $master]} {
            set net [[$driver_inst findITerm A] getNet]
        } elseif {[regexp {^(CKINV|INV)} $master]} {
            set net [[$driver_inst findITerm A] getNet]
            set inverted [expr {!$inverted}]
        } else {
            return "[$driver_inst getName] ($master)"
        }
    }
    return unknown
}

set flops {}
set foreign 0
foreach inst [$block getInsts] {
    if {![regexp {^SDFH} [[$inst getMaster] getName]]} {
        continue
    }
    set root [clock_root [$inst findITerm CLK]]
    if {$root ne "clk"} {
        puts "ERROR: [$inst getName] is clocked from $root"
        incr foreign
        continue
    }
    lappend flops [list $inst {*}[center $inst]]
}
if {$foreign > 0} {
    error "$foreign flops are not clocked from clk"
}

# ---------------------------------------------------------------- chains by location

# Equal slices from west to east; each chain runs north up the west half of its
# slice and back south down the east half, so both ends lie on the south edge
set flops [lsort -integer -index 1 $flops]
set flop_count [llength $flops]
set chains {}
for {set i 0} {$i < $scan_chain_count} {incr i} {
    set first [expr {$i * $flop_count / $scan_chain_count}]
    set last  [expr {($i + 1) * $flop_count / $scan_chain_count - 1}]
    set slice [lrange $flops $first $last]
    set half  [expr {[llength $slice] / 2}]
    set up    [lsort -integer -index 2 [lrange $slice 0 [expr {$half - 1}]]]
    set down  [lsort -integer -decreasing -index 2 [lrange $slice $half end]]
    lappend chains [lmap item [concat $up $down] {lindex $item 0}]
}

# ---------------------------------------------------------------- chain ends

# scan_out shows the last flop of its chain in every mode, so each chain ends
# on a flop that the synchronous reset sets; a data flop would leave the port
# unknown after reset. A flop counts as reset when a register of the reset
# pipeline lies in the fan-in of its D pin, within a few gates.
proc driver_inst {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return "NULL"
}

proc reset_in_cone {inst} {
    set front [list [[$inst findITerm D] getNet]]
    set seen {}
    for {set depth 0} {$depth < 6 && [llength $front]} {incr depth} {
        set next {}
        foreach net $front {
            if {$net eq "NULL" || [dict exists $seen [$net getId]]} {
                continue
            }
            dict set seen [$net getId] 1
            set driver [driver_inst $net]
            if {$driver eq "NULL"} {
                continue
            }
            if {[string match u_reset.* [$driver getName]]} {
                return 1
            }
            if {[[$driver getMaster] isSequential]} {
                continue
            }
            foreach iterm [$driver getITerms] {
                if {[$iterm isInputSignal]} {
                    lappend next [$iterm getNet]
                }
            }
        }
        set front $next
    }
    return 0
}

# The reset flop nearest the end of each chain moves to its end. A chain
# that holds none, a slice of pure datapath, borrows the reset flop nearest
# its south end from the chain beside it.
proc reset_position {chain} {
    for {set k [expr {[llength $chain] - 1}]} {$k >= 0} {incr k -1} {
        if {[reset_in_cone [lindex $chain $k]]} {
            return $k
        }
    }
    return -1
}

set count [llength $chains]
for {set i 0} {$i < $count} {incr i} {
    set chain [lindex $chains $i]
    set position [reset_position $chain]
    if {$position < 0} {
        set j [expr {$i > 0 ? $i - 1 : $i + 1}]
        set donor [lindex $chains $j]
        set taken [reset_position [lreverse $donor]]
        if {$taken < 0} {
            error "no flop with a reset in chains $i and $j"
        }
        set taken [expr {[llength $donor] - 1 - $taken}]
        set last [lindex $donor $taken]
        lset chains $j [lreplace $donor $taken $taken]
        lset chains $i [concat $chain [list $last]]
        puts "Chain $i end: [$last getName], taken from chain $j"
        continue
    }
    set last [lindex $chain $position]
    lset chains $i [concat [lreplace $chain $position $position] [list $last]]
    puts "Chain $i end: [$last getName], moved from [expr {[llength $chain] - 1 - $position}] places before the end"
}

proc port_net {name} {
    set bterm [$::block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "no port $name"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block $name]
        $bterm connect $net
    }
    return $net
}

proc output_net {iterm name} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block $name]
        $iterm connect $net
    }
    return $net
}

# ---------------------------------------------------------------- stitch

set chain_file [open $flow_dir/scan_chains.txt w]
for {set i 0} {$i < $scan_chain_count} {incr i} {
    set chain [lindex $chains $i]
    set previous [port_net "scan_in\[$i\]"]
    foreach inst $chain {
        set si [$inst findITerm SI]
        $si disconnect
        $si connect $previous
        set previous [output_net [$inst findITerm QN] "scan_link_[$inst getId]"]
    }

    # The scan output is tied low in the netlist until its chain ends on it; a
    # tie cell left driving nothing goes with its net
    set out_bterm [$block findBTerm "scan_out\[$i\]"]
    set old_net [$out_bterm getNet]
    if {$old_net ne "NULL"} {
        $out_bterm disconnect
        remove_dangling $old_net
    }
    set out_name "scan_out\[$i\]"
    if {[$block findNet $out_name] ne "NULL"} {
        set out_name "scan_out_$i"
    }
    set out_net [odb::dbNet_create $block $out_name]
    $out_bterm connect $out_net
    set last_qn [[lindex $chain end] findITerm QN]
    set last_net [$last_qn getNet]
    if {[llength [$last_net getITerms]] == 1 && [string match scan_link_* [$last_net getName]]} {
        $last_qn disconnect
        odb::dbNet_destroy $last_net
        $last_qn connect $out_net
    } else {
        # A last flop with functional loads drives its scan output through a buffer
        set buffer [odb::dbInst_create $block [$db findMaster $scan_buffer_cell] "scan_out_buffer_$i"]
        [$buffer findITerm A] connect $last_net
        [$buffer findITerm Y] connect $out_net
        lassign [center [lindex $chain end]] x y
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
    }

    puts $chain_file "chain $i scan_in\[$i\] scan_out\[$i\] [llength $chain]"
    foreach inst $chain {
        puts $chain_file "  [$inst getName]"
    }
    puts [format "Chain %2d: %5d flops" $i [llength $chain]]
}
close $chain_file

set tie_net [$block findNet scan_in_tie_low]
if {[llength [$tie_net getITerms]] != 1} {
    error "scan inputs left on the tie net: [expr {[llength [$tie_net getITerms]] - 1}]"
}
odb::dbInst_destroy [$block findInst scan_in_tie]
odb::dbNet_destroy $tie_net

# ---------------------------------------------------------------- static pin trees

# Loads are split along the longer side of their box, in proportion to the
# number of buffers each side needs, until each group fits one buffer; each
# level of buffers is then split the same way up to the port. The merged mode
# times these pins at 1 GHz, so later repairs may resize and rebuffer the
# trees; they stay trees of buffers.
proc split_loads {loads} {
    set groups [expr {([llength $loads] + $::scan_buffer_fanout - 1) / $::scan_buffer_fanout}]
    if {$groups <= 1} {
        return [list $loads]
    }
    set xs [lmap load $loads {lindex $load 1}]
    set ys [lmap load $loads {lindex $load 2}]
    set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -integer -index [expr {$dx >= $dy ? 1 : 2}] $loads]
    set half [expr {[llength $sorted] * ($groups / 2) / $groups}]
    return [concat [split_loads [lrange $sorted 0 [expr {$half - 1}]]] [split_loads [lrange $sorted $half end]]]
}

proc buffer_tree {port} {
    set net [port_net $port]
    $net setDoNotTouch 0

    # Buffers from placement's own repair are taken out first
    set removed 0
    set again 1
    while {$again} {
        set again 0
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![regexp {^BUF} [[$inst getMaster] getName]]} {
                continue
            }
            set out_net [[$inst findITerm Y] getNet]
            foreach load [$out_net getITerms] {
                if {[$load isInputSignal]} {
                    $load disconnect
                    $load connect $net
                }
            }
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $out_net
            incr removed
            set again 1
        }
    }

    set loads {}
    foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] ok x y
        lappend loads [list $iterm $x $y]
    }
    set master [$::db findMaster $::scan_buffer_cell]
    set level 0
    set buffers 0
    while {[llength $loads] > $::scan_buffer_fanout} {
        set next {}
        set index 0
        foreach group [split_loads $loads] {
            # A cell and a net of one name stop netlist readers, so they differ.
            set buffer [odb::dbInst_create $::block $master "${port}_buffer_${level}_$index"]
            set buffer_net [odb::dbNet_create $::block "${port}_tree_${level}_$index"]
            [$buffer findITerm Y] connect $buffer_net
            set sum_x 0
            set sum_y 0
            foreach load $group {
                lassign $load iterm x y
                $iterm disconnect
                $iterm connect $buffer_net
                incr sum_x $x
                incr sum_y $y
            }
            set x [expr {$sum_x / [llength $group]}]
            set y [expr {$sum_y / [llength $group]}]
            $buffer setLocation $x $y
            $buffer setPlacementStatus PLACED
            [$buffer findITerm A] connect $net
            lappend next [list [$buffer findITerm A] $x $y]
            incr index
            incr buffers
        }
        set loads $next
        incr level
    }
    puts [format "Tree on %-10s %4d buffers in %d levels, %d loads at the port, %d earlier buffers removed" \
        $port $buffers $level [llength $loads] $removed]
}

foreach port [list $scan_enable_port test_mode mbist_en] {
    buffer_tree $port
}

# ---------------------------------------------------------------- legalize

# The chains and trees are legalized here, so that the floorplan targets are
# checked on a legal placement before any timing repair
detailed_placement
check_placement
global_connect

# Legal spares are locked, so that later repairs and legalization keep each
# cluster together where the map puts it
if {[info exists spare_cluster_cells]} {
    set locked 0
    foreach inst [$block getInsts] {
        if {[string match spare_* [$inst getName]]} {
            $inst setPlacementStatus LOCKED
            incr locked
        }
    }
    puts "Spare cells locked: $locked"
}

write_db $flow_dir/5_stitch.odb
write_def $flow_dir/5_stitch.def
write_verilog $flow_dir/5_stitch.v
