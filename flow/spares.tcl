# ============================================================================
# spares.tcl
# Spare cell clusters on a staggered grid
# ============================================================================

# Sourced by the stitch stage after global placement, where the derivative's
# settings name the cluster contents. Each cluster stands at a point of a
# staggered grid; a point inside a macro or its halo moves to the nearest row.

set dbu [$block getDefUnits]

proc um {value} {
    return [expr {round($value * $::dbu)}]
}

# ---------------------------------------------------------------- rows and keep-outs

set keepouts {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    set halo [um $macro_halo]
    lappend keepouts [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
                           [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}

set rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    lappend rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc inside_keepout {x y} {
    foreach box $::keepouts {
        lassign $box x0 y0 x1 y1
        if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
            return 1
        }
    }
    return 0
}

# nearest point of a row, by Manhattan distance
proc nearest_row_point {x y} {
    set best {}
    set best_distance -1
    foreach row $::rows {
        lassign $row x0 y0 x1 y1
        set px [expr {min(max($x, $x0), $x1)}]
        set py [expr {min(max($y, $y0), $y1)}]
        set distance [expr {abs($px - $x) + abs($py - $y)}]
        if {$best_distance < 0 || $distance < $best_distance} {
            set best_distance $distance
            set best [list $px $py]
        }
    }
    return $best
}

# ---------------------------------------------------------------- grid

# The grid spans the core from edge to edge, its pitches rounded so that
# they divide it, and alternate rows are offset by half a pitch. With the
# vertical pitch half the horizontal one, no point lies farther than the
# vertical pitch from a point of the grid.
set core [$block getCoreArea]
set core_width  [expr {[$core xMax] - [$core xMin]}]
set core_height [expr {[$core yMax] - [$core yMin]}]
set columns [expr {max(1, round($core_width / double([um $spare_pitch_x])))}]
set lines   [expr {max(1, round($core_height / double([um $spare_pitch_y])))}]
set pitch_x [expr {$core_width / double($columns)}]
set pitch_y [expr {$core_height / double($lines)}]
set points {}
for {set line 0} {$line <= $lines} {incr line} {
    set y [expr {round([$core yMin] + $line * $pitch_y)}]
    set offset [expr {($line % 2) ? 0.5 : 0.0}]
    set count [expr {($line % 2) ? $columns : $columns + 1}]
    for {set column 0} {$column < $count} {incr column} {
        set x [expr {round([$core xMin] + ($column + $offset) * $pitch_x)}]
        if {[inside_keepout $x $y]} {
            lassign [nearest_row_point $x $y] x y
        }
        lappend points [list $x $y]
    }
}
puts [format "Spare grid: %d x %d, pitch %.2f x %.2f um" [expr {$columns + 1}] [expr {$lines + 1}] \
    [expr {$pitch_x / $dbu}] [expr {$pitch_y / $dbu}]]

# ---------------------------------------------------------------- reach

# Each edge of each row is covered by the intervals of the points within
# reach. A gap gets a point of its own, at its middle, until none is left.
proc first_gap {points reach} {
    foreach row $::rows {
        lassign $row x0 y0 x1 y1
        foreach y [list $y0 $y1] {
            set intervals {}
            foreach point $points {
                lassign $point px py
                set half [expr {$reach - abs($py - $y)}]
                if {$half >= 0} {
                    lappend intervals [list [expr {$px - $half}] [expr {$px + $half}]]
                }
            }
            set covered $x0
            foreach interval [lsort -integer -index 0 $intervals] {
                lassign $interval low high
                if {$low > $covered} {
                    break
                }
                set covered [expr {max($covered, $high)}]
            }
            if {$covered < $x1} {
                set gap_end $x1
                foreach interval [lsort -integer -index 0 $intervals] {
                    lassign $interval low high
                    if {$low > $covered} {
                        set gap_end [expr {min($gap_end, $low)}]
                    }
                }
                return [list [expr {($covered + $gap_end) / 2}] $y]
            }
        }
    }
    return {}
}

set reach [um $spare_reach]
set grid_count [llength $points]
while {[set gap [first_gap $points $reach]] ne ""} {
    lappend points $gap
    if {[llength $points] > 4 * $grid_count} {
        error "spare grid does not converge"
    }
}
puts [format "Spare clusters: %d on the grid, %d added for reach" $grid_count [expr {[llength $points] - $grid_count}]]

# ---------------------------------------------------------------- clusters

# Every input of a combinational spare is tied low through the cluster's tie
# cell, and the cell is dont_touch. The flop shifts in a chain from the
# ungated clock, with D tied low, and stays free for the tree builder.
set clk_net  [$block findNet clk]
set se_net   [$block findNet $scan_enable_port]
set si_net   [$block findNet scan_in_tie_low]
foreach net [list $clk_net $se_net $si_net] {
    if {$net eq "NULL"} {
        error "spare cells: clk, $scan_enable_port or the scan input tie net is missing"
    }
}

proc place_cell {inst x y} {
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

set cluster 0
set spare_cells 0
foreach point $points {
    lassign $point x y
    set prefix [format "spare_%02d" $cluster]

    set tie [odb::dbInst_create $block [$db findMaster $spare_tie_cell] ${prefix}_tie]
    set tie_net [odb::dbNet_create $block ${prefix}_tie_low]
    [$tie findITerm L] connect $tie_net
    $tie setDoNotTouch 1
    place_cell $tie $x $y

    set x_next [expr {$x + [[$tie getMaster] getWidth]}]
    foreach {kind master_name} $spare_cluster_cells {
        set master [$db findMaster $master_name]
        if {$master eq "NULL"} {
            error "no spare master $master_name"
        }
        set inst [odb::dbInst_create $block $master ${prefix}_$kind]
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} {
                $iterm connect $tie_net
            }
        }
        $inst setDoNotTouch 1
        place_cell $inst $x_next $y
        set x_next [expr {$x_next + [$master getWidth]}]
        incr spare_cells
    }

    set flop [odb::dbInst_create $block [$db findMaster $spare_flop_cell] ${prefix}_flop]
    [$flop findITerm D]   connect $tie_net
    [$flop findITerm CLK] connect $clk_net
    $se_net setDoNotTouch 0
    [$flop findITerm SE]  connect $se_net
    $se_net setDoNotTouch 1
    [$flop findITerm SI]  connect $si_net
    place_cell $flop $x [expr {$y + [[$tie getMaster] getHeight]}]
    $tie_net setDoNotTouch 1
    incr spare_cells 2
    incr cluster
}
puts [format "Spare cells: %d in %d clusters" $spare_cells $cluster]
