# ============================================================================
# check_constraints.tcl
# Constraints, macros and supplies of the placed design
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]

set_thread_count $thread_count
load_libraries
read_db $flow_dir/6_detail.odb

set failures {}

# ---------------------------------------------------------------- constraints that match nothing

# Every object query of the SDC is counted while it is read, so that a line
# whose list comes back empty fails here instead of being skipped
set empty_queries {}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename ::$command ::sdc_query_$command
    proc ::$command {args} [string map [list COMMAND $command] {
        set result [::sdc_query_COMMAND {*}$args]
        if {[llength $result] == 0} {
            lappend ::empty_queries "COMMAND $args"
        }
        return $result
    }]
}
read_sdc $sdc_file
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename ::$command {}
    rename ::sdc_query_$command ::$command
}
foreach query $empty_queries {
    puts "ERROR: SDC query matches nothing: $query"
}
if {[llength $empty_queries] > 0} {
    lappend failures "[llength $empty_queries] SDC queries match nothing"
}

# ---------------------------------------------------------------- unconstrained endpoints

source $rc_script
estimate_parasitics -placement
if {![check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks -loops]} {
    lappend failures "constraint gaps (unconstrained endpoints, unclocked registers or loops)"
}

# ---------------------------------------------------------------- macros

set block [ord::get_db_block]
set core  [$block getCoreArea]
set grid  [expr {max(1, round([[ord::get_db_tech] getManufacturingGrid]))}]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
foreach inst $macros {
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend failures "macro $name is not fixed"
    }
    if {[$inst getOrient] ni {R0 MY}} {
        lappend failures "macro $name stands in [$inst getOrient]"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend failures "macro $name lies outside the core"
    }
    lassign [$inst getLocation] x y
    if {$x % $grid != 0 || $y % $grid != 0} {
        lappend failures "macro $name is off the manufacturing grid"
    }
    foreach other $macros {
        set other_box [$other getBBox]
        if {$other ne $inst && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] \
                && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            lappend failures "macro $name overlaps [$other getName]"
        }
    }
}

# ---------------------------------------------------------------- supplies

set unconnected 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr unconnected
        }
    }
}
if {$unconnected > 0} {
    lappend failures "$unconnected supply pins unconnected"
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
        lappend failures "supply net $net: $message"
    }
}

if {[llength $failures] > 0} {
    foreach failure $failures {
        puts "FAIL: $failure"
    }
    error "[llength $failures] checks failed"
}
puts "Constraint, macro and supply checks passed"
