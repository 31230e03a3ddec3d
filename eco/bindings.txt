# ============================================================================
# bindings.txt
# Patch ports of ECO 1 on the base netlist
# ============================================================================
# port                instance                                             pin
# An input takes the net on the instance's pin. A *_new output takes that pin
# over from the *_old input's net. clk stays on each spare flop's own leaf.
pipe_valid_n          u_req_to_config.g_stages.valid_q\[1\]$_DFF_P_        QN
pipe_addr_n[0]        u_req_to_config.g_stages.data_q\[1\]\[32\]$_DFFE_PP_ QN
pipe_addr_n[1]        u_req_to_config.g_stages.data_q\[1\]\[33\]$_DFFE_PP_ QN
pipe_addr_n[2]        u_req_to_config.g_stages.data_q\[1\]\[34\]$_DFFE_PP_ QN
pipe_addr_n[3]        u_req_to_config.g_stages.data_q\[1\]\[35\]$_DFFE_PP_ QN
pipe_addr_n[4]        u_req_to_config.g_stages.data_q\[1\]\[36\]$_DFFE_PP_ QN
pipe_addr_n[5]        u_req_to_config.g_stages.data_q\[1\]\[37\]$_DFFE_PP_ QN
pipe_addr_n[6]        u_req_to_config.g_stages.data_q\[1\]\[38\]$_DFFE_PP_ QN
pipe_addr_n[7]        u_req_to_config.g_stages.data_q\[1\]\[39\]$_DFFE_PP_ QN
pipe_addr_n[8]        u_req_to_config.g_stages.data_q\[1\]\[40\]$_DFFE_PP_ QN
pipe_addr_n[9]        u_req_to_config.g_stages.data_q\[1\]\[41\]$_DFFE_PP_ QN
reset_n               u_reset.stage_q\[1\]\[1\]$_DFF_P_                    QN
req_valid_n           u_config.req_valid_q$_DFF_P_                         QN
req_write_n           u_config.req_write_q$_DFFE_PP_                       QN
req_stream_n          u_config.req_stream_q$_DFFE_PP_                      QN
req_wdata0_n          u_config.req_wdata_q\[0\]$_DFFE_PP_                  QN
table_n               u_config.table_q$_DFFE_PP_                           QN
table_wait_read_n     u_config.table_wait_read$_DFFE_PP_                   QN
tbl_rdata_valid_n     u_tbl_to_config.g_stages.valid_q\[1\]$_DFF_P_        QN
rsp_data0_old         u_config.cfg_rsp_data\[0\]$_DFFE_PP_                 D
rsp_data0_new         u_config.cfg_rsp_data\[0\]$_DFFE_PP_                 D
hdr_valid_n           u_hdr_to_config.g_stages.valid_q\[1\]$_DFF_P_        QN
hdr_parity_n          u_hdr_to_config.g_stages.data_q\[1\]\[0\]$_DFFE_PP_  QN
hdr_stream_n          u_hdr_to_config.g_stages.data_q\[1\]\[108\]$_DFFE_PP_ QN
square_parity_n       u_tree.u_selector.square_parity$_DFFE_PP_            QN
has_rows_n            u_tree.u_selector.square_has_rows$_DFFE_PP_          QN
has_cols_n            u_tree.u_selector.square_has_cols$_DFFE_PP_          QN
allowed_old[0]        u_tree.u_selector.u_decision.allowed1\[0\]$_DFF_P_   D
allowed_old[1]        u_tree.u_selector.u_decision.allowed1\[1\]$_DFF_P_   D
allowed_old[2]        u_tree.u_selector.u_decision.allowed1\[2\]$_DFF_P_   D
allowed_old[3]        u_tree.u_selector.u_decision.allowed1\[3\]$_DFF_P_   D
allowed_new[0]        u_tree.u_selector.u_decision.allowed1\[0\]$_DFF_P_   D
allowed_new[1]        u_tree.u_selector.u_decision.allowed1\[1\]$_DFF_P_   D
allowed_new[2]        u_tree.u_selector.u_decision.allowed1\[2\]$_DFF_P_   D
allowed_new[3]        u_tree.u_selector.u_decision.allowed1\[3\]$_DFF_P_   D
