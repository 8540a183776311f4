// ============================================================================
// pdp_stitch.sv : column to die and nozzle, overlap ramp split
// ============================================================================

module pdp_stitch #(
  parameter int LANES = 8
) (
  input  logic                 clk,
  input  logic                 rst_n,

  input  logic [191:0]         cfg_ramp,

  input  logic [LANES-1:0]     lane_valid,
  input  logic [LANES-1:0]     lane_dot,
  input  logic [13*LANES-1:0]  lane_column,

  output logic [2*LANES-1:0]   group_valid,
  output logic [2*LANES-1:0]   group_dot,
  output logic [6*LANES-1:0]   group_row,
  output logic [2*LANES-1:0]   group_first,
  output logic [2*LANES-1:0]   group_last,
  output logic [4*LANES-1:0]   group_die,
  output logic [4*LANES-1:0]   group_byte,
  output logic [LANES-1:0]     lane_line_end
);

  // ==========================================================================
  // Input slice
  // ==========================================================================

  logic [LANES-1:0] in_valid;
  logic [LANES-1:0] in_dot;
  logic [12:0]      in_column [LANES];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid <= '0;
    end else begin
      in_valid <= lane_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      in_dot[lane]    <= lane_dot[lane];
      in_column[lane] <= lane_column[13*lane +: 13];
    end
  end

  // ==========================================================================
  // Die, nozzle and ramp
  // ==========================================================================

  // Die pitch, overlap windows and die ends all fall on 64-column blocks
  logic [255:0]     ramp_padded;
  logic [LANES-1:0] split_valid;
  logic [LANES-1:0] split_dot_lower;
  logic [LANES-1:0] split_dot_upper;
  logic [LANES-1:0] split_overlap;
  logic [LANES-1:0] split_line_end;
  logic [1:0]       split_die     [LANES];
  logic [7:0]       split_eighth  [LANES];
  logic [5:0]       split_offset  [LANES];

  assign ramp_padded = {64'd0, cfg_ramp};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      split_valid <= '0;
    end else begin
      split_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      logic [6:0]  block;
      logic [1:0]  die;
      logic        overlap;
      logic        ramp_bit;

      block = in_column[lane][12:6];

      if (block < 7'd20) begin
        die = 2'd0;
      end else if (block < 7'd39) begin
        die = 2'd1;
      end else if (block < 7'd58) begin
        die = 2'd2;
      end else begin
        die = 2'd3;
      end

      overlap   = (block == 7'd19) || (block == 7'd38) || (block == 7'd57);
      ramp_bit  = ramp_padded[{die, in_column[lane][5:0]}];

      // Nozzle div 8, with the die start of 19 d blocks taken off
      split_die[lane]       <= die;
      split_overlap[lane]   <= overlap;
      split_eighth[lane]    <= {5'(block - 7'(die) * 7'd19), in_column[lane][5:3]};
      split_offset[lane]    <= in_column[lane][5:0];
      split_dot_lower[lane] <= in_dot[lane] & (ramp_bit | ~overlap);
      split_dot_upper[lane] <= in_dot[lane] & ~ramp_bit;
      split_line_end[lane]  <= (in_column[lane] == 13'd4927);
    end
  end

  // ==========================================================================
  // Primitive and address, group events
  // ==========================================================================

  // Quotient and remainder of m / 5 for m below 160
  function automatic logic [7:0] divide_by_five(input logic [7:0] eighth);
    logic [7:0] result;
    result = '0;
    for (int value = 0; value < 160; value++) begin
      if (eighth == 8'(value)) begin
        result = {5'(value / 5), 3'(value % 5)};
      end
    end
    return result;
  endfunction

  // Primitive n div 40 and address n mod 40 = 8 ((n div 8) mod 5) + n mod 8
  logic [4:0] primitive_index [LANES];
  logic [2:0] remainder       [LANES];
  logic [5:0] address         [LANES];
  logic       upper_index     [LANES];
  logic [5:0] upper_address   [LANES];

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      {primitive_index[lane], remainder[lane]} = divide_by_five(split_eighth[lane]);
      address[lane]       = {remainder[lane], split_offset[lane][2:0]};
      upper_index[lane]   = (split_offset[lane][5:3] >= 3'd5);
      upper_address[lane] = upper_index[lane] ? (split_offset[lane] - 6'd40) : split_offset[lane];
    end
  end

  // Nozzle n goes to buffer bit 3 of n div 40, the upper die's overlap
  // nozzles (0 to 63) always to buffer 0 and the lower die's to buffer 1.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      group_valid   <= '0;
      lane_line_end <= '0;
    end else begin
      for (int lane = 0; lane < LANES; lane++) begin
        group_valid[2*lane]     <= split_valid[lane] & (~primitive_index[lane][3] | split_overlap[lane]);
        group_valid[2*lane + 1] <= split_valid[lane] & primitive_index[lane][3];
        lane_line_end[lane]     <= split_valid[lane] & split_line_end[lane];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      logic first;
      logic last;

      first = (primitive_index[lane][2:0] == 3'd0) && (address[lane] == 6'd0);
      last  = (primitive_index[lane][2:0] == 3'd7) && (address[lane] == 6'd39);

      // Buffer 1 only ever takes the lower die
      group_dot[2*lane + 1]       <= split_dot_lower[lane];
      group_row[6*lane + 3 +: 3]  <= primitive_index[lane][2:0];
      group_first[2*lane + 1]     <= first;
      group_last[2*lane + 1]      <= last;
      group_die[4*lane + 2 +: 2]  <= split_die[lane];
      group_byte[4*lane + 2 +: 2] <= primitive_index[lane][4:3];

      // Buffer 0 takes the upper die in an overlap
      if (split_overlap[lane]) begin
        group_dot[2*lane]         <= split_dot_upper[lane];
        group_row[6*lane +: 3]    <= {2'b00, upper_index[lane]};
        group_first[2*lane]       <= !upper_index[lane] && (upper_address[lane] == 6'd0);
        group_last[2*lane]        <= 1'b0;
        group_die[4*lane +: 2]    <= split_die[lane] + 2'd1;
        group_byte[4*lane +: 2]   <= 2'd0;
      end else begin
        group_dot[2*lane]         <= split_dot_lower[lane];
        group_row[6*lane +: 3]    <= primitive_index[lane][2:0];
        group_first[2*lane]       <= first;
        group_last[2*lane]        <= last;
        group_die[4*lane +: 2]    <= split_die[lane];
        group_byte[4*lane +: 2]   <= primitive_index[lane][4:3];
      end
    end
  end

endmodule
