# ============================================================================
# timing_session.tcl
# Macro pin slack and clock arrivals on the routed netlist
# ============================================================================

# Inputs come from the environment (see timing_session.py): the sign-off's
# Liberty list and SPEF for one corner, the routed netlist, the mode and the
# output file.
foreach name {SESSION_ROOT SESSION_NETLIST SESSION_LIBS SESSION_SPEF SESSION_MODE SESSION_OUT} {
    if {![info exists ::env($name)]} {
        puts "Error: $name is not set"
        exit 1
    }
}
set root    $::env(SESSION_ROOT)
set mode    $::env(SESSION_MODE)
set spef    $::env(SESSION_SPEF)
set out_tsv $::env(SESSION_OUT)

# ---------------------------------------------------------------- design

suppress_message STA 1212
source $root/flow/settings.tcl
read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
foreach macro $macro_cells {
    read_lef $platform_dir/lef/$macro.lef
}
foreach lib [split $::env(SESSION_LIBS) \n] {
    if {$lib ne ""} {
        read_liberty $lib
    }
}
read_verilog $::env(SESSION_NETLIST)
link_design ardrossan

# The SPEF is read once for the tree arrivals that the SDC's port budgets
# count from, and once more after the SDC, because the timer keeps the nets'
# reduced models from the first read.
proc read_parasitics {path} {
    sta::set_path_divider [lindex [exec grep -m1 DIVIDER $path] 1]
    read_spef $path
    sta::set_path_divider /
}
read_parasitics $spef

# ---------------------------------------------------------------- constraints

set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) $mode
set SIGNOFF_MODE $mode
set here [pwd]
cd $root
foreach sdc [split $::env(SESSION_SDC) \n] {
    source $sdc
}
cd $here
foreach clock [all_clocks] {
    set_propagated_clock $clock
}
set_operating_conditions -analysis_type on_chip_variation
read_parasitics $spef

# ---------------------------------------------------------------- report

set out [open $out_tsv w]
proc emit {args} {
    puts $::out [join $args \t]
}

# Pin properties come in the command units (ns); an unconstrained or stopped
# pin has none
proc ns {value} {
    if {$value eq "" || abs($value) > 1e20} {
        return none
    }
    format %.6f $value
}

sta::set_cmd_units -time ns
emit worst_setup [format %.6f [expr {[sta::worst_slack_cmd max] * 1e9}]]

set macros {}
foreach inst [get_cells *] {
    if {[[[sta::sta_to_db_inst $inst] getMaster] isBlock]} {
        lappend macros $inst
    }
}
emit macros [llength $macros]

# Worst setup slack through each macro signal pin; a clock pin gets its arrival
foreach inst $macros {
    foreach pin [get_pins -of_objects $inst] {
        set name [get_full_name $pin]
        set direction [get_property $pin direction]
        if {$direction ni {input output}} {
            continue
        }
        if {[sta::is_clock $pin]} {
            emit arrival macro $name [ns [get_property $pin arrival_min_rise]] [ns [get_property $pin arrival_max_rise]]
            continue
        }
        emit macro_pin $direction $name [ns [get_property $pin slack_max]]
    }
}

# Register clock pins; clock gates are part of the tree, not sinks
foreach pin [all_registers -clock_pins -edge_triggered] {
    set inst [$pin instance]
    if {[[[sta::sta_to_db_inst $inst] getMaster] isBlock]} {
        continue
    }
    set gate 0
    foreach output [get_pins -of_objects $inst -filter "direction == output"] {
        if {[sta::is_clock $output]} {
            set gate 1
        }
    }
    if {$gate} {
        continue
    }
    emit arrival register [get_full_name $pin] [ns [get_property $pin arrival_min_rise]] [ns [get_property $pin arrival_max_rise]]
}

# Full paths of the worst macro input and output pin, for the record
if {[info exists ::env(SESSION_PATHS)]} {
    set worst_in {}
    set worst_out {}
    foreach inst $macros {
        foreach pin [get_pins -of_objects $inst] {
            if {[sta::is_clock $pin]} {
                continue
            }
            set slack [get_property $pin slack_max]
            if {abs($slack) > 1e20} {
                continue
            }
            set direction [get_property $pin direction]
            if {$direction eq "input" && ($worst_in eq "" || $slack < [lindex $worst_in 0])} {
                set worst_in [list $slack $pin]
            }
            if {$direction eq "output" && ($worst_out eq "" || $slack < [lindex $worst_out 0])} {
                set worst_out [list $slack $pin]
            }
        }
    }
    set paths $::env(SESSION_PATHS)
    file delete $paths
    if {$worst_in ne ""} {
        report_checks -path_delay max -to [lindex $worst_in 1] -format full_clock_expanded -digits 4 >> $paths
    }
    if {$worst_out ne ""} {
        report_checks -path_delay max -through [lindex $worst_out 1] -format full_clock_expanded -digits 4 >> $paths
    }
}

# Worst paths of the mode, one a endpoint
# An ECO's new paths alone: those through its own nets
set through {}
if {[info exists ::env(SESSION_THROUGH)]} {
    set through_nets [get_nets $::env(SESSION_THROUGH)]
    if {[llength $through_nets] == 0} {
        puts "Error: no net matches $::env(SESSION_THROUGH)"
        exit 1
    }
    set through [list -through $through_nets]
}
if {[info exists ::env(SESSION_WORST)]} {
    report_checks -path_delay max {*}$through -group_path_count $::env(SESSION_WORST) -endpoint_path_count 1 \
        -format full -digits 4 > $::env(SESSION_WORST_SETUP)
    report_checks -path_delay min {*}$through -group_path_count $::env(SESSION_WORST) -endpoint_path_count 1 \
        -format full -digits 4 > $::env(SESSION_WORST_HOLD)
}

emit end
close $out
