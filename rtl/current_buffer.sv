// ============================================================================
// current_buffer.sv
// Current pixels of a superblock, ping-ponged by parity
// ============================================================================

module current_buffer
  import ardrossan_pkg::*;
(
  input  logic          clk,
  input  logic          reset,
  input  logic          scan_en,
  input  logic          test_mode,
  input  logic          mbist_en,

  // pixel beat from the ingress
  input  logic          pixel_valid,
  input  logic [127:0]  pixel_data,
  input  logic [3:0]    pixel_block,
  input  logic [7:0]    pixel_beat,
  input  logic          pixel_parity,

  // aligned current and prediction beats to the lanes
  output logic          lane_valid,
  output logic [127:0]  lane_current,
  output logic [127:0]  lane_prediction,
  output logic [3:0]    lane_candidate,
  output logic [7:0]    lane_beat,
  output logic          lane_parity,

  // MBIST
  input  bist_op_t      bist_op,
  output logic [1:0]    bist_fail
);

  // ==========================================================================
  // Request registers
  // ==========================================================================

  // These flops drive the wrapper ports with nothing in between. The write
  // data register also holds the prediction beat of a read, as the first
  // stage of its delay line.
  logic         ce0_q;
  logic         ce1_q;
  logic         we_q;
  logic [7:0]   addr_q;
  logic [127:0] wdata_q;
  logic         read_q;
  logic [3:0]   candidate_q;
  logic         parity_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      ce0_q  <= 1'b0;
      ce1_q  <= 1'b0;
      read_q <= 1'b0;
    end else begin
      ce0_q  <= pixel_valid & !pixel_parity;
      ce1_q  <= pixel_valid & pixel_parity;
      read_q <= pixel_valid & (pixel_block != 4'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (pixel_valid) begin
      we_q        <= pixel_block == 4'd0;
      addr_q      <= pixel_beat;
      candidate_q <= pixel_block - 4'd1;
      parity_q    <= pixel_parity;
    end
  end

  logic beat_clk;

  clock_gate u_beat_gate (
    .clk     (clk),
    .enable  (pixel_valid),
    .scan_en (scan_en),
    .gclk    (beat_clk)
  );

  always_ff @(posedge beat_clk)
    wdata_q <= pixel_data;

  // ==========================================================================
  // Buffers
  // ==========================================================================

  logic [127:0] rdata0;
  logic [127:0] rdata1;

  sram_256x128 u_buffer0 (
    .clk        (clk),
    .test_mode  (test_mode),
    .mbist_en   (mbist_en),
    .scan_en    (scan_en),
    .func_ce    (ce0_q),
    .func_we    (we_q),
    .func_addr  (addr_q),
    .func_wdata (wdata_q),
    .rdata      (rdata0),
    .bist_op    (bist_op),
    .bist_fail  (bist_fail[0])
  );

  sram_256x128 u_buffer1 (
    .clk        (clk),
    .test_mode  (test_mode),
    .mbist_en   (mbist_en),
    .scan_en    (scan_en),
    .func_ce    (ce1_q),
    .func_we    (we_q),
    .func_addr  (addr_q),
    .func_wdata (wdata_q),
    .rdata      (rdata1),
    .bist_op    (bist_op),
    .bist_fail  (bist_fail[1])
  );

  // ==========================================================================
  // Prediction delay
  // ==========================================================================

  // Two more stages line the prediction up with the read data.
  logic [1:0]        delay_valid;
  logic [1:0][3:0]   delay_candidate;
  logic [1:0][7:0]   delay_beat;
  logic [1:0]        delay_parity;
  logic [1:0][127:0] delay_prediction;
  logic [1:0]        delay_clk;

  always_ff @(posedge clk) begin
    if (reset)
      delay_valid <= '0;
    else
      delay_valid <= {delay_valid[0], read_q};
  end

  clock_gate u_delay0_gate (
    .clk     (clk),
    .enable  (read_q),
    .scan_en (scan_en),
    .gclk    (delay_clk[0])
  );

  clock_gate u_delay1_gate (
    .clk     (clk),
    .enable  (delay_valid[0]),
    .scan_en (scan_en),
    .gclk    (delay_clk[1])
  );

  always_ff @(posedge delay_clk[0]) begin
    delay_prediction[0] <= wdata_q;
    delay_candidate[0]  <= candidate_q;
    delay_beat[0]       <= addr_q;
    delay_parity[0]     <= parity_q;
  end

  always_ff @(posedge delay_clk[1]) begin
    delay_prediction[1] <= delay_prediction[0];
    delay_candidate[1]  <= delay_candidate[0];
    delay_beat[1]       <= delay_beat[0];
    delay_parity[1]     <= delay_parity[0];
  end

  assign lane_valid      = delay_valid[1];
  assign lane_current    = delay_parity[1] ? rdata1 : rdata0;
  assign lane_prediction = delay_prediction[1];
  assign lane_candidate  = delay_candidate[1];
  assign lane_beat       = delay_beat[1];
  assign lane_parity     = delay_parity[1];

  // ==========================================================================
  // Assertions
  // ==========================================================================

  // one buffer per request
  assert property (@(posedge clk) disable iff (reset !== 1'b0) !(ce0_q && ce1_q));

endmodule
