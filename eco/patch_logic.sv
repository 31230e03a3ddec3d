// ============================================================================
// patch_logic.sv
// Logic that ECO 1 adds to the base netlist
// ============================================================================

// The statements of eco/rtl.patch, restated at the base netlist's registers.
// An input named *_n is a flop's QN, since the base's flops have no Q. The
// *_old inputs are the next-state nets of the two registers whose function
// changes, and the *_new outputs take over their D pins. The registers here
// are enables on a free clock, because the spare flops sit on the ungated
// clock.

module eco1_patch (
  input  logic       clk,

  // configuration request, second stage of its pipe
  input  logic       pipe_valid_n,
  input  logic [9:0] pipe_addr_n,

  // configuration registers
  input  logic       reset_n,
  input  logic       req_valid_n,
  input  logic       req_write_n,
  input  logic       req_stream_n,
  input  logic       req_wdata0_n,
  input  logic       table_n,
  input  logic       table_wait_read_n,
  input  logic       tbl_rdata_valid_n,
  input  logic       rsp_data0_old,
  output logic       rsp_data0_new,

  // header, second stage of its pipe
  input  logic       hdr_valid_n,
  input  logic       hdr_parity_n,
  input  logic       hdr_stream_n,

  // square in the partition decision
  input  logic       square_parity_n,
  input  logic       has_rows_n,
  input  logic       has_cols_n,
  input  logic [3:0] allowed_old,
  output logic [3:0] allowed_new
);

  localparam logic [9:0] CONTROL_ADDRESS = 10'h006;

  // ---------------------------------------------------------------- decode

  logic hit_control_q;

  always_ff @(posedge clk) begin
    if (!pipe_valid_n)
      hit_control_q <= ~pipe_addr_n == CONTROL_ADDRESS;
  end

  // ---------------------------------------------------------------- shadow bits

  logic [1:0] control_q;

  for (genvar s = 0; s < 2; s++) begin : g_control
    logic load;

    assign load = !req_valid_n & !req_write_n & (!req_stream_n == 1'(s)) & hit_control_q;

    always_ff @(posedge clk) begin
      if (!reset_n)
        control_q[s] <= 1'b0;
      else if (load)
        control_q[s] <= !req_wdata0_n;
    end
  end

  // ---------------------------------------------------------------- active bits

  logic [1:0] active_q;

  for (genvar p = 0; p < 2; p++) begin : g_active
    always_ff @(posedge clk) begin
      if (!hdr_valid_n && !hdr_parity_n == 1'(p))
        active_q[p] <= control_q[!hdr_stream_n];
    end
  end

  // ---------------------------------------------------------------- read back

  logic register_read;
  logic table_data;

  assign register_read = !req_valid_n & req_write_n & table_n;
  assign table_data    = !tbl_rdata_valid_n & !table_wait_read_n;
  assign rsp_data0_new = rsp_data0_old
                       | (register_read & !table_data & hit_control_q & control_q[!req_stream_n]);

  // ---------------------------------------------------------------- partition set

  logic       flags_off;
  logic [3:0] edge_set;

  assign flags_off   = active_q[!square_parity_n] & (has_rows_n | has_cols_n);
  assign edge_set    = {1'b1, !has_rows_n, !has_cols_n, !has_rows_n & !has_cols_n};
  assign allowed_new = flags_off ? edge_set : allowed_old;

endmodule
