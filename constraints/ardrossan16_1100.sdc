# ============================================================================
# ardrossan16_1100.sdc
# Clock, mode pins and port budgets of the 1.1 GHz grade
# ============================================================================

# Times are in ps and loads in fF, the units of the ASAP7 libraries.

# ---------------------------------------------------------------- mode

# Sign-off names the mode in SIGNOFF_MODE. Without it the file gives the merged
# mode that synthesis and placement use: func budgets with scan_en, test_mode
# and mbist_en left free, so that shift, capture and MBIST paths are repaired
# as well. Every port budget of func is at least as tight as 40% of 909 ps.
if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
} elseif {[info exists ::env(SDC_MODE)]} {
    set mode $::env(SDC_MODE)
} else {
    set mode merged
}

# scan_en, test_mode, mbist_en
set static_pins {
    func    {0 0 0}
    mbist   {0 0 1}
    capture {0 1 0}
    shift   {1 1 0}
    merged  {}
}
if {![dict exists $static_pins $mode]} {
    error "ardrossan16_1100.sdc: unknown mode '$mode'"
}

# ---------------------------------------------------------------- clock clk

if {$mode eq "shift"} {
    set period 5000
} else {
    set period 909
}
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM macros have a typical view only, so their arcs carry twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram*]

# ---------------------------------------------------------------- mode pins

foreach port {scan_en test_mode mbist_en} value [dict get $static_pins $mode] {
    if {$value eq ""} continue
    # Static in each mode and fanned out by buffer trees alone, so the mode holds on the circuit.
    set_case_analysis $value [get_ports $port]
}

# ---------------------------------------------------------------- port drive and load

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# ---------------------------------------------------------------- port budgets

# Budgets count from the mean clock arrival at the registers once the tree is built.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

set west_ingress_in   [get_ports {in_data* in_side* in_valid}]
set west_ingress_out  [get_ports {in_ready}]
set west_candidate_in [get_ports {cand_ready}]
set west_candidate_out [get_ports {cand_data* cand_valid}]
set east_decision_in  [get_ports {dec_ready}]
set east_decision_out [get_ports {dec_data* dec_valid}]
set south_in          [get_ports {rst_n scan_en test_mode mbist_en scan_in*}]
set south_out         [get_ports {scan_out* mbist_done mbist_fail*}]

if {$mode in {capture shift}} {
    set test_budget [expr {0.4 * $period}]

    # test modes, every port
    foreach ports [list $west_ingress_in $west_candidate_in $east_decision_in $south_in] {
        set_input_delay {*}$outside -max $test_budget $ports
        set_input_delay {*}$outside -min 0 $ports
    }
    foreach ports [list $west_ingress_out $west_candidate_out $east_decision_out $south_out] {
        set_output_delay {*}$outside -max $test_budget $ports
        set_output_delay {*}$outside -min 0 $ports
    }
} else {
    # west ingress
    set_input_delay  {*}$outside -max 500 $west_ingress_in
    set_input_delay  {*}$outside -min 0   $west_ingress_in
    set_output_delay {*}$outside -max 500 $west_ingress_out
    set_output_delay {*}$outside -min 0   $west_ingress_out

    # west candidate egress
    set_input_delay  {*}$outside -max 450 $west_candidate_in
    set_input_delay  {*}$outside -min 0   $west_candidate_in
    set_output_delay {*}$outside -max 450 $west_candidate_out
    set_output_delay {*}$outside -min 0   $west_candidate_out

    # east decision egress
    set_input_delay  {*}$outside -max 400 $east_decision_in
    set_input_delay  {*}$outside -min 0   $east_decision_in
    set_output_delay {*}$outside -max 400 $east_decision_out
    set_output_delay {*}$outside -min 0   $east_decision_out

    # south control, scan and MBIST pins
    set_input_delay  {*}$outside -max 400 $south_in
    set_input_delay  {*}$outside -min 0   $south_in
    set_output_delay {*}$outside -max 400 $south_out
    set_output_delay {*}$outside -min 0   $south_out
}
