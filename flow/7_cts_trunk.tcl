# ============================================================================
# 7_cts_trunk.tcl
# Clock trunk along the south band, local trees below
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc microns {value} {
    return [expr {double($value) / $::dbu}]
}

# ---------------------------------------------------------------- band and channels

set core [$block getCoreArea]
set core_x0 [microns [$core xMin]]
set core_y0 [microns [$core yMin]]
set core_x1 [microns [$core xMax]]

# Macro columns are the halo boxes that share an x range
set columns [dict create]
set band_top [microns [$core yMax]]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    set x0 [expr {[microns [$box xMin]] - $macro_halo}]
    set x1 [expr {[microns [$box xMax]] + $macro_halo}]
    dict set columns [format %.3f $x0] $x1
    set band_top [expr {min($band_top, [microns [$box yMin]] - $macro_halo)}]
}

# A gap between neighbouring columns wider than a few sites is a channel
set channels {}
set previous_x1 ""
foreach x0 [lsort -real [dict keys $columns]] {
    set x1 [dict get $columns $x0]
    if {$previous_x1 ne "" && $x0 - $previous_x1 > $clock_trunk_min_channel} {
        lappend channels [list $previous_x1 $x0]
    }
    set previous_x1 [expr {$previous_x1 eq "" ? $x1 : max($previous_x1, $x1)}]
}

# The band between the channels is cut into regions at each channel's edges
set regions {}
set x $core_x0
foreach channel $channels {
    lappend regions [list $x [lindex $channel 0]]
    set x [lindex $channel 1]
}
lappend regions [list $x $core_x1]

set trunk_y [expr {($core_y0 + $band_top) / 2}]
puts [format "south band %.2f to %.2f um, trunk at y %.2f um" $core_y0 $band_top $trunk_y]

# ---------------------------------------------------------------- branch points

# One branch under each channel mouth and one in the middle of each band region
set branch_points {}
foreach channel $channels {
    lappend branch_points [list channel [expr {([lindex $channel 0] + [lindex $channel 1]) / 2}] $band_top]
}
foreach region $regions {
    lappend branch_points [list band [expr {([lindex $region 0] + [lindex $region 1]) / 2}] $trunk_y]
}
set branch_points [lsort -real -index 1 $branch_points]

set trunk_master [[ord::get_db] findMaster $clock_trunk_buffer]

proc place_clock_buffer {name x y input_net} {
    set inst [odb::dbInst_create $::block $::trunk_master $name]
    set x_dbu [expr {round($x * $::dbu) - [$::trunk_master getWidth] / 2}]
    $inst setLocation $x_dbu [expr {round($y * $::dbu)}]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $input_net
    set output_net [odb::dbNet_create $::block "${name}_net"]
    $output_net setSigType CLOCK
    [$inst findITerm Y] connect $output_net
    return $output_net
}

# ---------------------------------------------------------------- sinks to branches

# Every register and clock gate on the port's net leaves it for the nearest branch
set clock_net [[$block findBTerm $clock_port] getNet]
set sinks [$clock_net getITerms]

set branch_nets {}
set branch_sinks {}
set index 0
foreach point $branch_points {
    lassign $point kind x y
    lappend branch_nets [odb::dbNet_create $block "clktrunk_branch_${kind}_${index}"]
    lappend branch_sinks {}
    incr index
}

foreach iterm $sinks {
    set box [$iterm getBBox]
    set sink_x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set sink_y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    set nearest 0
    set best Inf
    set index 0
    foreach point $branch_points {
        lassign $point kind x y
        set distance [expr {abs($sink_x - $x) + abs($sink_y - $y)}]
        if {$distance < $best} {
            set best $distance
            set nearest $index
        }
        incr index
    }
    lset branch_sinks $nearest [concat [lindex $branch_sinks $nearest] [list $iterm]]
}

# ---------------------------------------------------------------- trunk

# The trunk is a binary tree along the band, so that every branch point sees
# the same number of buffers and mirrored wire lengths from the root
set root_x [expr {([lindex $branch_points 0 1] + [lindex $branch_points end 1]) / 2}]
set span   [expr {[lindex $branch_points end 1] - [lindex $branch_points 0 1]}]
set root_net [place_clock_buffer clktrunk_root $root_x $trunk_y $clock_net]

proc build_trunk {input_net x0 x1 level name} {
    set x [expr {($x0 + $x1) / 2}]
    if {$level == 0} {
        return [list [list $input_net $x0 $x1]]
    }
    set segments {}
    foreach half {0 1} {
        set low  [expr {$half == 0 ? $x0 : $x}]
        set high [expr {$half == 0 ? $x : $x1}]
        set net [place_clock_buffer "${name}_$half" [expr {($low + $high) / 2}] $::trunk_y $input_net]
        lappend segments {*}[build_trunk $net $low $high [expr {$level - 1}] "${name}_$half"]
    }
    return $segments
}

set segment_low  [expr {[lindex $branch_points 0 1] - 1e-3}]
set segment_high [expr {[lindex $branch_points end 1] + 1e-3}]
set segments [build_trunk $root_net $segment_low $segment_high $clock_trunk_levels clktrunk]

# Each branch buffer hangs on the trunk segment above it
set index 0
foreach point $branch_points net $branch_nets sinks_here $branch_sinks {
    lassign $point kind x y
    foreach segment $segments {
        lassign $segment segment_net low high
        if {$x >= $low && $x < $high} {
            break
        }
    }
    set inst [odb::dbInst_create $block $trunk_master "clktrunk_branch_${kind}_${index}_buffer"]
    $inst setLocation [expr {round($x * $dbu) - [$trunk_master getWidth] / 2}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $segment_net
    $net setSigType CLOCK
    [$inst findITerm Y] connect $net
    foreach iterm $sinks_here {
        $iterm disconnect
        $iterm connect $net
    }
    puts [format "branch %-8s %2d at (%7.2f %6.2f) %5d sinks" $kind $index $x $y [llength $sinks_here]]
    incr index
}

# Trunk cells stand where the script put them; legalizing moves them only a row or so
detailed_placement

# ---------------------------------------------------------------- local trees

# Every gated net is listed too, since a net behind a gate gets a tree only if listed
set tree_nets [lmap net $branch_nets { $net getName }]
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
        continue
    }
    set gated_net [[$inst findITerm GCLK] getNet]
    if {$gated_net ne "NULL"} {
        lappend tree_nets [$gated_net getName]
    }
}
puts "local trees on [llength $tree_nets] nets"

clock_tree_synthesis \
    -clk_nets $tree_nets \
    -root_buf $clock_root_buffer \
    -buf_list $clock_buffers \
    -max_skew $clock_max_skew \
    -apply_ndr none

# ---------------------------------------------------------------- arrivals below a net

read_constraints
estimate_parasitics -placement

# Clock pins of the registers and gates below a net, through the tree's buffers
proc clock_sinks {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set master [[$iterm getInst] getMaster]
        if {[$master isSequential] || [string match ICG* [$master getName]]} {
            lappend found $iterm
        } elseif {[regexp {^BUF} [$master getName]]} {
            set output [[$iterm getInst] findITerm Y]
            lappend found {*}[clock_sinks [$output getNet]]
        }
    }
    return $found
}

# The timer and the database escape bus brackets differently
proc plain_name {name} {
    return [string map {\\ ""} $name]
}

# Mean late arrival at the register pins below a net, gates left out
proc mean_arrival {net} {
    set arrivals {}
    foreach iterm [clock_sinks $net] {
        if {![string match ICG* [[[$iterm getInst] getMaster] getName]]} {
            lappend sinks_by_net([[$iterm getNet] getName]) $iterm
        }
    }
    foreach net_name [array names sinks_by_net] {
        foreach pin [get_pins -of_objects [get_nets $net_name]] {
            set arrival_of([plain_name [get_full_name $pin]]) [get_property $pin arrival_max_rise]
        }
        foreach iterm $sinks_by_net($net_name) {
            set name [plain_name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
            if {[info exists arrival_of($name)]} {
                lappend arrivals $arrival_of($name)
            }
        }
    }
    if {![llength $arrivals]} {
        return ""
    }
    return [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}

proc output_arrival {inst} {
    return [get_property [get_pins -of_objects [get_nets [[[$inst findITerm Y] getNet] getName]] \
        -filter "direction == output"] arrival_max_rise]
}

proc pin_arrival {iterm} {
    set name [plain_name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    foreach pin [get_pins -of_objects [get_nets [[$iterm getNet] getName]]] {
        if {[plain_name [get_full_name $pin]] eq $name} {
            return [get_property $pin arrival_max_rise]
        }
    }
    error "no timing pin for $name"
}

# ---------------------------------------------------------------- branches evened out

# The local trees differ in depth (the channel trees climb up to 90 um), so an
# early branch gets delay buffers in front of its branch buffer until its mean
# register arrival comes within half a stage of the latest branch.
set branch_means [lmap net $branch_nets { mean_arrival $net }]
set latest_branch [tcl::mathfunc::max {*}$branch_means]
set order [lsort -real -increasing -indices $branch_means]
set stage_delay ""
set delay_count 0
foreach index $order {
    set net [lindex $branch_nets $index]
    set mean [lindex $branch_means $index]
    set branch_buffer [[$net getFirstOutput] getInst]
    lassign [$branch_buffer getLocation] buffer_x buffer_y
    set location [list [microns $buffer_x] [microns $buffer_y]]
    set current $mean
    for {set stage 0} {$stage < $clock_trunk_max_delay_stages} {incr stage} {
        if {$stage_delay ne "" && $latest_branch - $current < $stage_delay / 2} {
            break
        }
        insert_buffer -buffer_cell $clock_trunk_delay_buffer \
            -load_pins [get_pins [$branch_buffer getName]/A] -location $location \
            -buffer_name clktrunk_delay -net_name clktrunk_delay_net
        set after [mean_arrival $net]
        set stage_delay [expr {$after - $current}]
        set current $after
        incr delay_count
    }
    puts [format "branch %-28s mean %6.1f ps, evened to %6.1f ps" [$net getName] $mean $current]
}
puts "delay buffers in front of the branches: $delay_count"

# ---------------------------------------------------------------- gates moved up the tree

# The gated trees are built apart and not balanced against the rest, so their
# registers come late by the gate and its own tree. Each gate's clock pin is
# moved up its branch, as far as the trunk segment, to the net whose arrival
# brings the mean of its gated registers nearest to that of the branches.
set target [tcl::mathfunc::max {*}[lmap net $branch_nets { mean_arrival $net }]]
set moved 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
        continue
    }
    set gated_net [[$inst findITerm GCLK] getNet]
    if {$gated_net eq "NULL"} {
        continue
    }
    set gated_mean [mean_arrival $gated_net]
    if {$gated_mean eq ""} {
        continue
    }
    set clock_iterm [$inst findITerm CLK]
    set pin_time [pin_arrival $clock_iterm]
    set best_net [$clock_iterm getNet]
    set best_error [expr {abs($gated_mean - $target)}]
    set net $best_net
    while {1} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || [[$driver getInst] getName] eq "clktrunk_root"} {
            break
        }
        set estimate [expr {$gated_mean - ($pin_time - [output_arrival [$driver getInst]])}]
        if {abs($estimate - $target) < $best_error} {
            set best_error [expr {abs($estimate - $target)}]
            set best_net $net
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    if {$best_net ne [$clock_iterm getNet]} {
        $clock_iterm disconnect
        $clock_iterm connect $best_net
        incr moved
    }
}
estimate_parasitics -placement
puts [format "gates moved up the tree: %d, register target %.1f ps" $moved $target]
