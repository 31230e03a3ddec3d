// ============================================================================
// candidate_egress.sv
// West egress queue for replies and MV list packets
// ============================================================================

module candidate_egress
  import ardrossan_pkg::*;
(
  input  logic          clk,
  input  logic          reset,

  // reply beat from the ingress
  input  logic          reply_valid,
  input  logic [63:0]   reply_data,
  output logic          reply_ready,

  // header accepted, for the list packets still owed
  input  logic          header_taken,

  // list packets from the context unit
  input  logic          list_beat_valid,
  input  logic [63:0]   list_beat_data,
  output logic          list_credit,

  // egress port
  output logic [63:0]   cand_data,
  output logic          cand_valid,
  input  logic          cand_ready
);

  // ==========================================================================
  // List buffer
  // ==========================================================================

  logic [3:0][63:0] list_buffer;
  logic [2:0]       list_written;
  logic [1:0]       list_sent;
  logic             list_present;

  assign list_present = list_written != 3'd0;

  always_ff @(posedge clk) begin
    if (list_beat_valid)
      list_buffer[list_written[1:0]] <= list_beat_data;
  end

  // ==========================================================================
  // Owed list packets
  // ==========================================================================

  // A reply enters the queue only when every list packet of an earlier
  // header has entered. A list can wait in the context unit for the credit
  // while the egress is held off, and the reply must not overtake it.
  logic [2:0] lists_owed;
  logic       list_enters;

  assign list_enters = list_beat_valid & !list_present;

  always_ff @(posedge clk) begin
    if (reset)
      lists_owed <= '0;
    else if (header_taken && !list_enters)
      lists_owed <= lists_owed + 3'd1;
    else if (list_enters && !header_taken)
      lists_owed <= lists_owed - 3'd1;
  end

  // ==========================================================================
  // Reply slot
  // ==========================================================================

  logic [63:0] reply_slot;
  logic        reply_full;
  logic        reply_first;

  assign reply_ready = !reply_full & (lists_owed == 3'd0);

  // ==========================================================================
  // Output register
  // ==========================================================================

  // cand_ready reaches the load enable without a register, so a beat is
  // neither repeated nor lost when the receiver changes its ready.
  logic load;
  logic send_reply;
  logic send_list;
  logic list_done;

  assign load       = cand_ready | !cand_valid;
  assign send_reply = load & reply_full & (reply_first | !list_present);
  assign send_list  = load & list_present & !(reply_full & reply_first)
                      & (list_written > {1'b0, list_sent});
  assign list_done  = send_list & (list_sent == 2'd3);

  always_ff @(posedge clk) begin
    if (reset)
      cand_valid <= 1'b0;
    else if (load)
      cand_valid <= send_reply | send_list;
  end

  always_ff @(posedge clk) begin
    if (send_reply)
      cand_data <= reply_slot;
    else if (send_list)
      cand_data <= list_buffer[list_sent];
  end

  // ==========================================================================
  // Queue state
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (reset) begin
      reply_full   <= 1'b0;
      reply_first  <= 1'b0;
      list_written <= '0;
      list_sent    <= '0;
      list_credit  <= 1'b0;
    end else begin
      // A reply waiting behind a packet comes first once that packet is out.
      if (reply_valid && reply_ready) begin
        reply_full  <= 1'b1;
        reply_first <= !list_present | list_done;
      end else if (send_reply) begin
        reply_full  <= 1'b0;
      end else if (list_done) begin
        reply_first <= 1'b1;
      end

      if (list_done) begin
        list_written <= '0;
        list_sent    <= '0;
      end else begin
        if (list_beat_valid)
          list_written <= list_written + 3'd1;
        if (send_list)
          list_sent <= list_sent + 2'd1;
      end

      list_credit <= list_done;
    end
  end

  always_ff @(posedge clk) begin
    if (reply_valid && reply_ready)
      reply_slot <= reply_data;
  end

  // ==========================================================================
  // Assertions
  // ==========================================================================

  // list buffer never overrun, no beat lost at the packet end
  assert property (@(posedge clk) disable iff (reset !== 1'b0) list_beat_valid |-> list_written < 3'd4);
  assert property (@(posedge clk) disable iff (reset !== 1'b0) list_done |-> !list_beat_valid);

  // list packets never outnumber headers
  assert property (@(posedge clk) disable iff (reset !== 1'b0)
    list_enters && !header_taken |-> lists_owed != 3'd0);
  assert property (@(posedge clk) disable iff (reset !== 1'b0) lists_owed != 3'd7);

  // a packet leaves whole: no reply between its first and last beat
  assert property (@(posedge clk) disable iff (reset !== 1'b0) send_reply |-> list_sent == 2'd0);

  // an offered beat stays until it moves
  assert property (@(posedge clk) disable iff (reset !== 1'b0)
    cand_valid && !cand_ready |=> cand_valid && $stable(cand_data));

endmodule
