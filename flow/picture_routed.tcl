# ============================================================================
# picture_routed.tcl
# Small picture of the routed layout
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]

foreach lef [concat [list $tech_lef] $cell_lefs] {
    read_lef $lef
}
foreach macro $macro_cells {
    read_lef $platform_dir/lef/$macro.lef
}
read_def $flow_dir/final.def

set picture_file [expr {[info exists ::env(PICTURE)] ? $::env(PICTURE) : "doc/layout.png"}]
file mkdir [file dirname $picture_file]

# Signal routing on M2 to M7 is drawn; the M1 rails, the upper straps and the
# fillers would cover it at this size
set options {}
foreach layer {M1 M8 M9 V0 V1 V7 V8} {
    lappend options -display_option [list "Layers/$layer" false]
}
foreach kind {Power Ground} {
    lappend options -display_option [list "Nets/$kind" false]
}
save_image -width 800 {*}$options $picture_file
