// ============================================================================
// register_pipe.sv
// Valid and data pipeline for long crossings
// ============================================================================

module register_pipe #(
  parameter int WIDTH  = 1,
  parameter int STAGES = 1
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  output logic [WIDTH-1:0] out_data
);

  if (STAGES == 0) begin : g_wire

    assign out_valid = in_valid;
    assign out_data  = in_data;

  end else begin : g_stages

    logic             valid_q [STAGES];
    logic [WIDTH-1:0] data_q  [STAGES];

    // valid chain
    always_ff @(posedge clk) begin
      if (reset) begin
        for (int s = 0; s < STAGES; s++)
          valid_q[s] <= 1'b0;
      end else begin
        valid_q[0] <= in_valid;
        for (int s = 1; s < STAGES; s++)
          valid_q[s] <= valid_q[s-1];
      end
    end

    // Data moves only with its valid bit, so every stage holds the last beat
    // that passed it and a level carried with in_valid tied high stays put.
    always_ff @(posedge clk) begin
      if (in_valid)
        data_q[0] <= in_data;
      for (int s = 1; s < STAGES; s++) begin
        if (valid_q[s-1])
          data_q[s] <= data_q[s-1];
      end
    end

    assign out_valid = valid_q[STAGES-1];
    assign out_data  = data_q[STAGES-1];

  end

endmodule
