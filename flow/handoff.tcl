# ============================================================================
# handoff.tcl
# Timing views and constraints for the integrator
# ============================================================================

source [file join [file dirname [info script]] settings_backend.tcl]

# HANDOFF_STEP is constraints (one mode) or views (one corner)
set step        $::env(HANDOFF_STEP)
set handoff_dir [expr {[info exists ::env(HANDOFF_DIR)] ? $::env(HANDOFF_DIR) : "build/handoff"}]
set handoff_sdc $::env(HANDOFF_SDC)
set record_dir  $handoff_dir/work
if {[info exists ::env(HANDOFF_THREADS)]} {
    set thread_count $::env(HANDOFF_THREADS)
}

set typical_liberty_files [lmap lib $slow_liberty_files { regsub {_SS_} $lib {_TT_} }]
if {[info exists ::env(FLOW_LIBERTY_TYPICAL)] && [string trim $::env(FLOW_LIBERTY_TYPICAL)] ne ""} {
    set typical_liberty_files $::env(FLOW_LIBERTY_TYPICAL)
}
set corner_labels {slow SS typical TT fast FF}

proc write_text {path text} {
    set handle [open $path w]
    puts -nonewline $handle $text
    close $handle
}

proc rule {title} {
    return "# [string repeat - 64] $title\n"
}

# ---------------------------------------------------------------- constraints

# The project SDC is evaluated for one mode with its commands recorded, not
# applied, so that the file holds every name and number in place. The port
# budgets name the reference register of the corner by a variable. Its pick
# at each corner alone comes from flow/handoff_reference.tcl, since no single
# register comes within 1 ps of those picks at all three corners.
proc flat_constraints {mode} {
    set recorder [interp create]
    $recorder eval {
        set recorded {}
        foreach command {create_clock set_clock_uncertainty set_timing_derate set_case_analysis
                         set_driving_cell set_load set_input_delay set_output_delay} {
            proc $command {args} [format {lappend ::recorded [linsert $args 0 %s]; return} $command]
        }
        foreach command {get_ports get_clocks get_pins get_lib_cells} {
            proc $command {pattern} [format {return "\[%s [list $pattern]\]"} $command]
        }
        foreach command {all_inputs all_outputs all_clocks} {
            proc $command {} [format {return "\[%s\]"} $command]
        }
        proc source {path} {
            if {[file tail $path] ne "sdc.tcl"} {
                error "unexpected source of $path"
            }
        }
        proc at_mean_arrival {clock} {
            list -clock $clock -reference_pin {$reference}
        }
    }
    $recorder eval [list set ::env(SIGNOFF_MODE) $mode]
    set handle [open $::handoff_sdc]
    $recorder eval [read $handle]
    close $handle
    set recorded [$recorder eval {set recorded}]
    interp delete $recorder
    return $recorded
}

# Numbers are written as the SDC states them (2000.0 as 2000); object
# queries and variables stay as they are
proc sdc_word {word} {
    if {[string is double -strict $word]} {
        set value [expr {double($word)}]
        return [expr {$value == round($value) ? [format %.0f $value] : [format %.6g $value]}]
    }
    if {[string match {\[*\]} $word] || [regexp {^(\$\w+|[-\w.*/]+)$} $word]} {
        return $word
    }
    return [list $word]
}

if {$step eq "constraints"} {
    set mode $::env(HANDOFF_MODE)
    set references {}
    foreach corner {slow typical fast} {
        set handle [open $record_dir/reference_${mode}_$corner.txt]
        dict set references [dict get $corner_labels $corner] [string trim [read $handle]]
        close $handle
    }

    set text "# [string repeat = 76]\n# ardrossan_$mode.sdc\n# Constraints of Ardrossan-MD in $mode mode\n# [string repeat = 76]\n\n"
    append text "# Written by flow/handoff.tcl from $handoff_sdc for the routed layout.\n"
    append text "# Times are in ps and loads in fF, the units of the ASAP7 libraries. Set\n"
    append text "# corner to SS, TT or FF before the file is read.\n\n"
    append text "# Clock gates are timed with the when condition of their falling clock arc\n"
    append text "# removed from the kit's Liberty. Otherwise OpenSTA passes no rising edge\n"
    append text "# through a gate whose SE or ENA is held at 1 (test_mode in capture and shift).\n"

    set sections {
        create_clock          {clock clk}
        set_clock_uncertainty {clock clk}
        set_timing_derate     {on-chip variation}
        set_case_analysis     {mode pins}
        set_driving_cell      {port drive and load}
        set_load              {port drive and load}
        set_input_delay       {port budgets}
        set_output_delay      {port budgets}
    }
    set section ""
    foreach command [flat_constraints $mode] {
        set title [dict get $sections [lindex $command 0]]
        if {$title ne $section} {
            if {$section eq "clock clk"} {
                append text "\n# The clock is timed through the built tree\n"
                append text "set_propagated_clock \[all_clocks\]\n"
            }
            append text "\n[rule $title]\n"
            if {$title eq "on-chip variation"} {
                append text "set_operating_conditions -analysis_type on_chip_variation\n"
            }
            if {$title eq "port budgets"} {
                append text "# The budgets count from the rising clock at the register nearest the mean\n"
                append text "# register arrival, picked at each corner alone. Its arrival on the routed\n"
                append text "# layout with the hand-off parasitics and these constraints is:\n#\n"
                append text [format "#   %-6s %9s %9s %9s   %s\n" corner early late mean register]
                dict for {label record} $references {
                    lassign $record pin early late mean
                    append text [format "#   %-6s %9.3f %9.3f %9.3f   %s\n" $label $early $late $mean $pin]
                }
                append text "\nset reference_pins {\n"
                dict for {label record} $references {
                    append text "    $label [list [lindex $record 0]]\n"
                }
                append text "}\n"
                append text "if {!\[info exists ::corner\] || !\[dict exists \$reference_pins \$::corner\]} {\n"
                append text "    error \"set corner to one of \[dict keys \$reference_pins\] before reading the constraints\"\n"
                append text "}\n"
                append text "set reference \[get_pins \[dict get \$reference_pins \$::corner\]\]\n\n"
            }
            set section $title
        }
        append text [join [lmap word $command { sdc_word $word }] " "]\n
    }
    write_text $handoff_dir/ardrossan_$mode.sdc $text
    puts "wrote $handoff_dir/ardrossan_$mode.sdc"
    return
}

# ---------------------------------------------------------------- views

# One session a corner: with several corners loaded, a timing model takes the
# slow clock-to-output at the fast corner too
set view_corner $::env(HANDOFF_CORNER)
open_corners $flow_dir/final.odb [list $view_corner]

if {$view_corner eq "slow"} {
    write_abstract_lef $handoff_dir/ardrossan.lef

    # Taps and fillers have no signal pin and no timing view
    set physical {}
    foreach master [lsort -unique [lmap inst [[ord::get_db_block] getInsts] { $inst getMaster }]] {
        set signals [lmap term [$master getMTerms] { if {[$term getSigType] in {POWER GROUND}} continue; set term }]
        if {![llength $signals]} {
            lappend physical [$master getName]
        }
    }
    write_verilog -remove_cells $physical $handoff_dir/ardrossan.v
}

# The views are timed in func mode with the hand-off parasitics.
# write_timing_model characterises each pin alone over its own range of
# transitions and takes no notice of the SDC's driving cells.
set ::corner [dict get $corner_labels $view_corner]
read_spef $handoff_dir/ardrossan_$view_corner.spef
read_sdc $handoff_dir/ardrossan_func.sdc
read_spef $handoff_dir/ardrossan_$view_corner.spef
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

set lib_file $handoff_dir/ardrossan_$view_corner.lib
write_timing_model -library_name ardrossan_$view_corner -cell_name ardrossan $lib_file

# The conditions of the view go in its comment
set driver ""
foreach command [flat_constraints func] {
    if {[lindex $command 0] eq "set_driving_cell"} {
        set driver [lindex $command [lsearch -exact $command -lib_cell]+1]
    }
}
set note "Ardrossan-MD at $::corner in func mode, from the routed layout with the hand-off SPEF.\
 Arcs start at the pins: the driver, input transition and clock arrival are the instance's at the top.\
 The SDC's budgets count from the clock arrival that it lists and assume a $driver driver."
set handle [open $lib_file]
set lib_text [read $handle]
close $handle
if {![regsub {comment : "";} $lib_text "comment : \"$note\";" lib_text]} {
    error "no comment attribute in $lib_file"
}
write_text $lib_file $lib_text
