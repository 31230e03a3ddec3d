# ============================================================================
# handoff_parasitics.tcl
# Parasitics of the routed layout for the hand-off
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]

set handoff_dir [expr {[info exists ::env(HANDOFF_DIR)] ? $::env(HANDOFF_DIR) : "build/handoff"}]

# ---------------------------------------------------------------- layout

foreach lef [concat [list $tech_lef] $cell_lefs] {
    read_lef $lef
}
foreach macro $macro_cells {
    read_lef $platform_dir/lef/$macro.lef
}
read_def $flow_dir/final.def

# ---------------------------------------------------------------- extraction

# The technology LEF gives the cuts no resistance, so the vias would extract
# as shorts. They take the values of the kit's RC script, which are in kohm.
set handle [open $rc_script]
set rc_text [read $handle]
close $handle
set cuts [regexp -all -inline -line {^set_layer_rc -via (\S+) -resistance (\S+)} $rc_text]
if {![llength $cuts]} {
    error "no via resistance in $rc_script"
}
foreach {line layer kohms} $cuts {
    [[ord::get_db_tech] findLayer $layer] setResistance [format %.6g [expr {$kohms * 1000}]]
    puts "cut $layer [format %.6g [expr {$kohms * 1000}]] ohm"
}

# The kit has one set of extraction rules, so the corners' files are equal
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
foreach corner {slow typical fast} {
    write_spef $handoff_dir/ardrossan_$corner.spef
}
