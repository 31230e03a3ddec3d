// ============================================================================
// mbist_controller.sv
// March C- sequencer for every macro at once
// ============================================================================

module mbist_controller
  import ardrossan_pkg::*;
#(
  parameter int DRAIN_CYCLES = 9
) (
  input  logic     clk,
  input  logic     reset,
  output bist_op_t op,
  output logic     checking,
  output logic     done
);

  // ------------------------------------------------------------------------
  // March elements
  // ------------------------------------------------------------------------
  //   0  up   w0
  //   1  up   r0 w1
  //   2  up   r1 w0
  //   3  down r0 w1
  //   4  down r1 w0
  //   5  up   r0
  //   6  drain, then done

  localparam logic [2:0] ELEMENT_LAST  = 3'd5;
  localparam logic [2:0] ELEMENT_DRAIN = 3'd6;
  localparam int         DRAIN_WIDTH   = $clog2(DRAIN_CYCLES + 1);

  logic [2:0]             element_q;
  logic [7:0]             index_q;
  logic                   phase_q;
  logic [DRAIN_WIDTH-1:0] drain_q;
  logic                   done_q;
  bist_op_t               op_q;

  // ------------------------------------------------------------------------
  // Operation decode
  // ------------------------------------------------------------------------

  logic active;
  logic single;
  logic write;
  logic descending;
  logic word_end;

  assign active     = element_q <= ELEMENT_LAST;
  assign single     = element_q == 3'd0 || element_q == ELEMENT_LAST;
  assign write      = element_q == 3'd0 || (!single && phase_q);
  assign descending = element_q == 3'd3 || element_q == 3'd4;
  assign word_end   = single || phase_q;

  bist_op_t next_op;

  always_comb begin
    next_op            = '0;
    next_op.ce         = active;
    next_op.we         = active && write;
    next_op.addr       = descending ? ~index_q : index_q;
    next_op.data       = element_q == 3'd1 || element_q == 3'd3;
    next_op.compare    = active && !write;
    next_op.expect_one = element_q == 3'd2 || element_q == 3'd4;
    next_op.clear      = element_q == 3'd0 && index_q == 8'd0;
  end

  // ------------------------------------------------------------------------
  // Sequence
  // ------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (reset) begin
      element_q <= 3'd0;
      index_q   <= 8'd0;
      phase_q   <= 1'b0;
    end else if (active) begin
      phase_q <= !single && !phase_q;
      if (word_end) begin
        index_q <= index_q + 8'd1;
        if (index_q == 8'hff)
          element_q <= element_q + 3'd1;
      end
    end
  end

  // The drain covers the slowest group pipeline, the collar and the fail
  // port register, so done rises together with the final fail bits.
  always_ff @(posedge clk) begin
    if (reset) begin
      drain_q <= '0;
      done_q  <= 1'b0;
    end else if (element_q == ELEMENT_DRAIN && !done_q) begin
      drain_q <= drain_q + 1'b1;
      done_q  <= drain_q == DRAIN_WIDTH'(DRAIN_CYCLES - 1);
    end
  end

  always_ff @(posedge clk) begin
    if (reset)
      op_q <= '0;
    else
      op_q <= next_op;
  end

  assign op       = op_q;
  assign checking = element_q != 3'd0;
  assign done     = done_q;

endmodule
