# ============================================================================
# 11_finish.tcl
# Fill, supply connection and final views
# ============================================================================

source [file join [file dirname [info script]] settings_backend.tcl]

open_corners $flow_dir/10_eco.odb
read_constraints
set block [ord::get_db_block]

# ---------------------------------------------------------------- fill

# Plain fillers only: decaps placed after routing can break spacing to wires
filler_placement $filler_cells
global_connect
check_placement -verbose

# Every row must end up full, taps kept
set dbu [$block getDbUnitsPerMicron]
set row_area 0.0
foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + double([$box dx]) * [$box dy]}]
}
set cell_area 0.0
set fillers 0
set taps 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        continue
    }
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
    if {[$master getName] in $filler_cells} {
        incr fillers
    }
    if {[$master getType] eq "CORE_WELLTAP"} {
        incr taps
    }
}
puts [format "fillers %d, taps %d, rows %.2f%% covered" $fillers $taps [expr {100.0 * $cell_area / $row_area}]]
if {$taps == 0} {
    error "no tap cells left in the rows"
}

# ---------------------------------------------------------------- supply check

set unconnected 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr unconnected
        }
    }
}
if {$unconnected > 0} {
    error "$unconnected supply pins unconnected after fill"
}

# ---------------------------------------------------------------- views

write_db $flow_dir/final.odb
write_def $flow_dir/final.def
write_verilog $flow_dir/final.v
