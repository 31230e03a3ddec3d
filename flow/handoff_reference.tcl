# ============================================================================
# handoff_reference.tcl
# Reference register of the port budgets, one mode and corner
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]

set mode        $::env(HANDOFF_MODE)
set corner      $::env(HANDOFF_CORNER)
set handoff_dir [expr {[info exists ::env(HANDOFF_DIR)] ? $::env(HANDOFF_DIR) : "build/handoff"}]
set spef_file   $handoff_dir/ardrossan_$corner.spef

# ---------------------------------------------------------------- design

foreach lib $::env(HANDOFF_LIBERTY) {
    read_liberty $lib
}
foreach lef [concat [list $tech_lef] $cell_lefs] {
    read_lef $lef
}
foreach macro $macro_cells {
    read_lef $platform_dir/lef/$macro.lef
}
read_def $flow_dir/final.def
read_spef $spef_file

# ---------------------------------------------------------------- constraints

# The SDC's arrival procedure picks the register nearest the mean register arrival while
# the SDC is read. With one corner loaded it picks for that corner alone, as
# sign-off does, and OpenSTA's arrivals make the same pick as sign-off's.
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) $mode
uplevel #0 [list source $::env(HANDOFF_SDC)]
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
read_spef $spef_file

# The pick as the timer holds it
set written $handoff_dir/work/reference_${mode}_$corner.sdc
write_sdc -no_timestamp $written
set handle [open $written]
set text [read $handle]
close $handle
if {![regexp {\-reference_pin \[get_pins \{([^\}]+)\}\]} $text -> reference]} {
    error "the port budgets of $mode mode name no reference register"
}

set pin [get_pins $reference]
set record [list $reference [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise] \
    [mean_clock_arrival clk]]
puts "reference $mode $corner $record"
set handle [open $handoff_dir/work/reference_${mode}_$corner.txt w]
puts $handle $record
close $handle
