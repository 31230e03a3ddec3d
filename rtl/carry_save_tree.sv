// ============================================================================
// carry_save_tree.sv
// Wallace reduction of rows to a set count
// ============================================================================

module carry_save_tree #(
  parameter int ROWS     = 3,
  parameter int WIDTH    = 8,
  parameter int OUT_ROWS = 2
) (
  input  logic [ROWS-1:0][WIDTH-1:0]     rows,
  output logic [OUT_ROWS-1:0][WIDTH-1:0] reduced
);

  // ------------------------------------------------------------------------
  // Level sizes
  // ------------------------------------------------------------------------

  function automatic int rows_after(input int levels);
    int count;
    count = ROWS;
    for (int l = 0; l < levels; l++)
      count = count - count / 3;
    return count;
  endfunction

  function automatic int level_count();
    int count;
    int levels;
    count  = ROWS;
    levels = 0;
    while (count > OUT_ROWS) begin
      count  = count - count / 3;
      levels = levels + 1;
    end
    return levels;
  endfunction

  localparam int LEVELS = level_count();

  // ------------------------------------------------------------------------
  // Levels of 3:2 rows
  // ------------------------------------------------------------------------

  // Rows past a level's count are tied to zero, so an OUT_ROWS that the
  // reduction steps over is padded with zero rows.
  logic [ROWS-1:0][WIDTH-1:0] level_rows [LEVELS+1];

  assign level_rows[0] = rows;

  for (genvar l = 0; l < LEVELS; l++) begin : g_level
    localparam int COUNT  = rows_after(l);
    localparam int GROUPS = COUNT / 3;
    localparam int NEXT   = COUNT - GROUPS;

    for (genvar g = 0; g < GROUPS; g++) begin : g_group
      carry_save_adder #(.WIDTH(WIDTH)) u_adder (
        .a     (level_rows[l][3*g]),
        .b     (level_rows[l][3*g+1]),
        .c     (level_rows[l][3*g+2]),
        .sum   (level_rows[l+1][2*g]),
        .carry (level_rows[l+1][2*g+1])
      );
    end

    for (genvar r = 3 * GROUPS; r < COUNT; r++) begin : g_pass
      assign level_rows[l+1][r-GROUPS] = level_rows[l][r];
    end

    for (genvar r = NEXT; r < ROWS; r++) begin : g_idle
      assign level_rows[l+1][r] = '0;
    end
  end

  for (genvar r = 0; r < OUT_ROWS; r++) begin : g_out
    if (r < ROWS) begin : g_row
      assign reduced[r] = level_rows[LEVELS][r];
    end else begin : g_zero
      assign reduced[r] = '0;
    end
  end

endmodule
