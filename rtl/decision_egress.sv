// ============================================================================
// decision_egress.sv
// Decision records of the chosen tree, east port
// ============================================================================

module decision_egress
  import ardrossan_pkg::*;
(
  input  logic              clk,
  input  logic              reset,

  input  logic              tree_valid,
  input  logic              tree_parity,
  input  logic [1:0]        part64,
  input  logic [3:0][1:0]   part32,
  input  logic [15:0][1:0]  part16,

  input  logic [1:0][3:0]   rows_inside,
  input  logic [1:0][3:0]   cols_inside,
  input  header_t [1:0]     header,
  input  sb_list_t [1:0]    sb_list,

  output logic              egress_read_valid,
  output logic [7:0]        egress_read_addr,
  input  logic [29:0]       best1_rdata,

  output logic [63:0]       dec_data,
  output logic              dec_valid,
  input  logic              dec_ready,

  output logic              sb_retired
);

  localparam int DEPTH = 4;

  typedef struct packed {
    logic [2:0] y8;
    logic [2:0] x8;
    logic [1:0] size;
    logic [1:0] partition;
    logic [7:0] addr;
  } block_t;

  function automatic block_t block(input logic [2:0] y8, input logic [2:0] x8,
                                   input logic [1:0] size, input logic [1:0] partition,
                                   input logic [7:0] addr);
    return '{y8: y8, x8: x8, size: size, partition: partition, addr: addr};
  endfunction

  // ==========================================================================
  // Tree walk
  // ==========================================================================

  // The walk visits only the 8x8 positions (Z order) where a prediction
  // block of the tree can start, one a cycle, and skips blocks outside the
  // frame.
  // tree_parity holds until the next SB decides, long after this one retires
  logic       walk_active;
  logic [5:0] walk_position;
  logic       flush_pending;

  logic       walking;
  logic [5:0] position;
  logic [3:0] rows;
  logic [3:0] cols;
  logic       found;
  block_t     found_block;
  logic [6:0] next_position;

  assign walking  = walk_active || tree_valid;
  assign position = walk_position;
  assign rows     = rows_inside[tree_parity];
  assign cols     = cols_inside[tree_parity];

  always_comb begin
    logic [1:0] j;
    logic [2:0] y32;
    logic [2:0] x32;
    logic [6:0] base32;
    logic [7:0] addr32;
    logic [3:0] i;
    logic [2:0] y16;
    logic [2:0] x16;
    logic [6:0] base16;
    logic [7:0] addr16;
    logic [2:0] y8;
    logic [2:0] x8;

    found         = 1'b0;
    found_block   = '0;
    next_position = 7'd64;

    j      = position[5:4];
    y32    = {j[1], 2'b00};
    x32    = {j[0], 2'b00};
    base32 = {1'b0, j, 4'd0};
    addr32 = 8'd144 + 8'(j) * 8'd5;
    i      = position[5:2];
    y16    = {i[3], i[1], 1'b0};
    x16    = {i[2], i[0], 1'b0};
    base16 = {1'b0, i, 2'd0};
    addr16 = 8'd64 + 8'(i) * 8'd5;
    y8     = {position[5], position[3], position[1]};
    x8     = {position[4], position[2], position[0]};

    if (rows == 4'd0 || cols == 4'd0) begin
      next_position = 7'd64;
    end else if (part64 != PART_SPLIT) begin
      case (part64)
        PART_NONE: begin
          found       = 1'b1;
          found_block = block(3'd0, 3'd0, 2'd0, PART_NONE, 8'd164);
        end
        PART_HORZ: begin
          if (position == 6'd0) begin
            found         = 1'b1;
            found_block   = block(3'd0, 3'd0, 2'd0, PART_HORZ, 8'd165);
            next_position = 7'd32;
          end else begin
            found       = rows > 4'd4;
            found_block = block(3'd4, 3'd0, 2'd0, PART_HORZ, 8'd166);
          end
        end
        default: begin
          if (position == 6'd0) begin
            found         = 1'b1;
            found_block   = block(3'd0, 3'd0, 2'd0, PART_VERT, 8'd167);
            next_position = 7'd16;
          end else begin
            found       = cols > 4'd4;
            found_block = block(3'd0, 3'd4, 2'd0, PART_VERT, 8'd168);
          end
        end
      endcase
    end else if (4'(y32) >= rows || 4'(x32) >= cols) begin
      next_position = base32 + 7'd16;
    end else if (part32[j] != PART_SPLIT) begin
      next_position = base32 + 7'd16;
      case (part32[j])
        PART_NONE: begin
          found       = 1'b1;
          found_block = block(y32, x32, 2'd1, PART_NONE, addr32);
        end
        PART_HORZ: begin
          if (position[3:0] == 4'd0) begin
            found         = 1'b1;
            found_block   = block(y32, x32, 2'd1, PART_HORZ, addr32 + 8'd1);
            next_position = base32 + 7'd8;
          end else begin
            found       = 4'(y32) + 4'd2 < rows;
            found_block = block(y32 + 3'd2, x32, 2'd1, PART_HORZ, addr32 + 8'd2);
          end
        end
        default: begin
          if (position[3:0] == 4'd0) begin
            found         = 1'b1;
            found_block   = block(y32, x32, 2'd1, PART_VERT, addr32 + 8'd3);
            next_position = base32 + 7'd4;
          end else begin
            found       = 4'(x32) + 4'd2 < cols;
            found_block = block(y32, x32 + 3'd2, 2'd1, PART_VERT, addr32 + 8'd4);
          end
        end
      endcase
    end else if (4'(y16) >= rows || 4'(x16) >= cols) begin
      next_position = base16 + 7'd4;
    end else if (part16[i] != PART_SPLIT) begin
      next_position = base16 + 7'd4;
      case (part16[i])
        PART_NONE: begin
          found       = 1'b1;
          found_block = block(y16, x16, 2'd2, PART_NONE, addr16);
        end
        PART_HORZ: begin
          if (position[1:0] == 2'd0) begin
            found         = 1'b1;
            found_block   = block(y16, x16, 2'd2, PART_HORZ, addr16 + 8'd1);
            next_position = base16 + 7'd2;
          end else begin
            found       = 4'(y16) + 4'd1 < rows;
            found_block = block(y16 + 3'd1, x16, 2'd2, PART_HORZ, addr16 + 8'd2);
          end
        end
        default: begin
          if (position[1:0] == 2'd0) begin
            found         = 1'b1;
            found_block   = block(y16, x16, 2'd2, PART_VERT, addr16 + 8'd3);
            next_position = base16 + 7'd1;
          end else begin
            found       = 4'(x16) + 4'd1 < cols;
            found_block = block(y16, x16 + 3'd1, 2'd2, PART_VERT, addr16 + 8'd4);
          end
        end
      endcase
    end else begin
      found         = 4'(y8) < rows && 4'(x8) < cols;
      found_block   = block(y8, x8, 2'd3, PART_NONE, {2'b00, position});
      next_position = {1'b0, position} + 7'd1;
    end
  end

  // A found block is held until the next one is found or the walk ends, so
  // that the last record of the SB is known when it is released.
  logic   held_valid;
  block_t held_block;
  logic   credit;
  logic   advance;
  logic   release_now;
  logic   release_last;

  logic [3:1]         flight_valid;
  logic [3:1]         flight_last;
  block_t [3:1]       flight_block;
  logic [$clog2(DEPTH):0] fifo_count;

  assign credit       = 32'(flight_valid[1]) + 32'(flight_valid[2]) + 32'(flight_valid[3])
                        + 32'(fifo_count) < DEPTH;
  assign advance      = walking && (!found || !held_valid || credit);
  assign release_now  = held_valid && credit && ((walking && found) || flush_pending);
  assign release_last = flush_pending;

  always_ff @(posedge clk) begin
    if (reset) begin
      walk_active   <= 1'b0;
      walk_position <= '0;
      flush_pending <= 1'b0;
      held_valid    <= 1'b0;
    end else begin
      if (advance) begin
        walk_position <= next_position[5:0];
        walk_active   <= next_position != 7'd64;
        flush_pending <= next_position == 7'd64;
      end
      if (flush_pending && (release_now || !held_valid))
        flush_pending <= 1'b0;
      if (walking && found && advance)
        held_valid <= 1'b1;
      else if (release_now)
        held_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (walking && found && advance)
      held_block <= found_block;
  end

  assign egress_read_valid = release_now;
  assign egress_read_addr  = held_block.addr;

  // ==========================================================================
  // Best store read and record
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (reset)
      flight_valid <= '0;
    else
      flight_valid <= {flight_valid[2:1], release_now};
  end

  always_ff @(posedge clk) begin
    flight_last[1]  <= release_last;
    flight_block[1] <= held_block;
    flight_last[3:2]  <= flight_last[2:1];
    flight_block[3:2] <= flight_block[2:1];
  end

  logic [3:0]  candidate;
  logic [25:0] cost;
  logic [1:0]  mode;
  logic [1:0]  reference;
  mv_t         mv;
  logic [17:0] record_cost;
  logic [63:0] record;

  assign candidate   = best1_rdata[29:26];
  assign cost        = best1_rdata[25:0];
  assign mode        = candidate_mode(candidate);
  assign reference   = candidate_ref(candidate);
  assign record_cost = cost > 26'(18'h3FFFF) ? 18'h3FFFF : cost[17:0];

  always_comb begin
    mv_t newmv;
    mv_t nearest;
    mv_t near;
    case (reference)
      REF_LAST: begin
        newmv   = header[tree_parity].newmv[0];
        nearest = sb_list[tree_parity].nearest[0];
        near    = sb_list[tree_parity].near[0];
      end
      REF_GOLDEN: begin
        newmv   = header[tree_parity].newmv[1];
        nearest = sb_list[tree_parity].nearest[1];
        near    = sb_list[tree_parity].near[1];
      end
      default: begin
        newmv   = header[tree_parity].newmv[2];
        nearest = sb_list[tree_parity].nearest[2];
        near    = sb_list[tree_parity].near[2];
      end
    endcase
    case (mode)
      MODE_ZERO:    mv = '0;
      MODE_NEW:     mv = newmv;
      MODE_NEAREST: mv = nearest;
      default:      mv = near;
    endcase
  end

  assign record = {flight_last[3], header[tree_parity].stream,
                   flight_block[3].y8, flight_block[3].x8,
                   flight_block[3].size, flight_block[3].partition,
                   reference, mode, mv.row, mv.col, record_cost};

  // ==========================================================================
  // Output queue and port register
  // ==========================================================================

  // dec_ready drives the load enable of the port register directly, since a
  // registered ready would repeat or lose a record.
  logic [DEPTH-1:0][63:0]   fifo;
  logic [$clog2(DEPTH)-1:0] fifo_read;
  logic [$clog2(DEPTH)-1:0] fifo_write;
  logic                     output_load;
  logic                     fifo_pop;
  logic                     fifo_push;

  assign output_load = !dec_valid || dec_ready;
  assign fifo_pop    = output_load && fifo_count != '0;
  assign fifo_push   = flight_valid[3] && !(output_load && fifo_count == '0);

  always_ff @(posedge clk) begin
    if (reset) begin
      dec_valid  <= 1'b0;
      fifo_count <= '0;
      fifo_read  <= '0;
      fifo_write <= '0;
      sb_retired <= 1'b0;
    end else begin
      if (output_load)
        dec_valid <= fifo_count != '0 || flight_valid[3];
      fifo_count <= fifo_count + ($clog2(DEPTH)+1)'(fifo_push) - ($clog2(DEPTH)+1)'(fifo_pop);
      if (fifo_pop)
        fifo_read <= fifo_read + 1'b1;
      if (fifo_push)
        fifo_write <= fifo_write + 1'b1;
      sb_retired <= (flight_valid[3] && flight_last[3]) || (flush_pending && !held_valid);
    end
  end

  always_ff @(posedge clk) begin
    if (output_load && (fifo_count != '0 || flight_valid[3]))
      dec_data <= fifo_count != '0 ? fifo[fifo_read] : record;
    if (fifo_push)
      fifo[fifo_write] <= record;
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  no_tree_during_walk: assert property (@(posedge clk) disable iff (reset !== 1'b0)
    !tree_valid || (!walk_active && !flush_pending && !held_valid && flight_valid == '0));

  fifo_no_overflow: assert property (@(posedge clk) disable iff (reset !== 1'b0)
    !fifo_push || 32'(fifo_count) < DEPTH || fifo_pop);

endmodule
