# ============================================================================
# picture.tcl
# Small picture of the placed layout
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]

foreach lef [concat [list $tech_lef] $cell_lefs] {
    read_lef $lef
}
foreach macro $macro_cells {
    read_lef $platform_dir/lef/$macro.lef
}
read_def $flow_dir/6_detail.def

set picture_file [expr {[info exists ::env(PICTURE)] ? $::env(PICTURE) : "doc/layout.png"}]
file mkdir [file dirname $picture_file]

# Rails and straps hide the cells at this size, so no metal is drawn
set options {}
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9 V0 V1 V2 V3 V4 V5 V6 V7 V8} {
    lappend options -display_option [list "Layers/$layer" false]
}

# Narrower pictures leave out the standard cells
save_image -width 1100 {*}$options $picture_file
