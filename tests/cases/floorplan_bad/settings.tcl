# ============================================================================
# settings.tcl
# Flow settings of the bad floorplan case
# ============================================================================

set platform_dir        $::env(FLOW_HOME)/platforms/asap7
set tech_lef            $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs           [list $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef]
set macro_cells         {fakeram_256x64}

set target_utilization  0.54
set macro_halo          1.5
set core_margin_x       2.16
set core_margin_y       1.08
set tap_cell            TAPCELL_ASAP7_75t_R
set scan_chain_count    12

# Routing above M7 breaks the specification's layer limit
set max_route_layer     M9

set macro_pairs {
    {{u_tree.u_grid.u_bank_s0_q0}
     {u_tree.u_grid.u_bank_s0_q1}}
}

set west_pins   {in_* cand_*}
set east_pins   {dec_*}
set south_pins  {clk rst_n scan_en test_mode mbist_en mbist_done mbist_fail*}
