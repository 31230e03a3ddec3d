# ============================================================================
# settings16.tcl
# Layout settings of the 16-lane derivative
# ============================================================================

# ---------------------------------------------------------------- 5 spare cells

# Clusters of spare cells for metal-only changes, created before the chains
# are stitched. The grid's pitches of about 34 by 17 um keep every row point
# within 17.5 um of a cluster's point, which leaves 2.5 um of the 20 um reach
# to legalization.
set spare_pitch_x       34.0
set spare_pitch_y       17.0
set spare_reach         17.5
set spare_tie_cell      TIELOx1_ASAP7_75t_R
set spare_flop_cell     SDFHx1_ASAP7_75t_R
set spare_cluster_cells {
    nand2_0 NAND2x1_ASAP7_75t_R
    nand2_1 NAND2x1_ASAP7_75t_R
    nor2_0  NOR2x1_ASAP7_75t_R
    nor2_1  NOR2x1_ASAP7_75t_R
    inv_0   INVx1_ASAP7_75t_R
    inv_1   INVx1_ASAP7_75t_R
    aoi22   AOI22x1_ASAP7_75t_R
    oai22   OAI22x1_ASAP7_75t_R
    ao22    AO22x1_ASAP7_75t_R
    buf     BUFx2_ASAP7_75t_R
}
