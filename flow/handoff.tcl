# ============================================================================
# handoff.tcl
# Abstract, timing model and parasitics of one corner
# ============================================================================

source [file join [file dirname [info script]] settings_backend.tcl]

# One session a corner: with several corners loaded, a timing model takes the
# slow clock-to-output at the fast corner too
set corner      $::env(HANDOFF_CORNER)
set handoff_dir [expr {[info exists ::env(HANDOFF_DIR)] ? $::env(HANDOFF_DIR) : "build/handoff"}]
file mkdir $handoff_dir

if {$corner eq "typical"} {
    set typical_liberty_files [lmap lib $slow_liberty_files { regsub {_SS_} $lib {_TT_} }]
    if {[info exists ::env(FLOW_LIBERTY_TYPICAL)] && [string trim $::env(FLOW_LIBERTY_TYPICAL)] ne ""} {
        set typical_liberty_files $::env(FLOW_LIBERTY_TYPICAL)
    }
}
open_corners $flow_dir/final.odb [list $corner]

# ---------------------------------------------------------------- constraints

# The views are timed in func mode from a copy of the SDC without its
# set_driving_cell line, which would count the clock port's driver into
# every arc of the model
set handle [open $sdc_file]
set sdc_text [read $handle]
close $handle
set view_sdc $handoff_dir/ardrossan_views.sdc
set handle [open $view_sdc w]
puts -nonewline $handle [join [lsearch -all -inline -not [split $sdc_text \n] {set_driving_cell *}] \n]
close $handle

set ::env(SDC_MODE) func
unset -nocomplain ::env(SIGNOFF_MODE)
set ::clock_tree_built 1
read_sdc $view_sdc
set_propagated_clock [all_clocks]

# ---------------------------------------------------------------- parasitics

# The kit has one set of extraction rules, so each corner's file differs only
# in the libraries that time it
set_extraction_rules_file $rcx_rules
extract_parasitics -ext_model_file $rcx_rules
write_spef $handoff_dir/ardrossan_$corner.spef
read_spef $handoff_dir/ardrossan_$corner.spef
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# ---------------------------------------------------------------- views

write_timing_model -library_name ardrossan_$corner -cell_name ardrossan $handoff_dir/ardrossan_$corner.lib

if {$corner eq "slow"} {
    write_abstract_lef $handoff_dir/ardrossan.lef

    # One SDC a mode: the constraints with the mode fixed in place of the
    # mode variables
    foreach mode {func mbist capture shift} {
        set count [regsub {if \{\[info exists ::env\(SIGNOFF_MODE\)\]\} \{.*?set mode merged\n\}} \
            $sdc_text "set mode $mode" mode_text]
        if {$count != 1} {
            error "mode selection not found in $sdc_file"
        }
        set handle [open $handoff_dir/ardrossan_$mode.sdc w]
        puts -nonewline $handle $mode_text
        close $handle
    }
}
