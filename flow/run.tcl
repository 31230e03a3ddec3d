# ============================================================================
# run.tcl
# Run one flow script and exit with its status
# ============================================================================

if {[catch {source $::env(FLOW_SCRIPT)} message]} {
    puts "Error: $::errorInfo"
    exit 1
}
exit 0
