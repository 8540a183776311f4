// ============================================================================
// pdp_ht_lane.sv : error-diffusion halftone lane for one row
// ============================================================================

module pdp_ht_lane #(
  parameter int LANE = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        step,
  input  logic        job_start,
  input  logic [15:0] cfg_weights,
  input  logic [7:0]  cfg_threshold,
  input  logic [7:0]  cfg_dither_mask,
  input  logic [15:0] cfg_dither_seed,
  input  logic        in_valid,
  input  logic [12:0] in_column,
  input  logic [7:0]  in_pixel,
  input  logic        in_dead,
  input  logic [8:0]  in_prev_error,
  output logic        out_valid,
  output logic [12:0] out_column,
  output logic        out_dot,
  output logic [8:0]  out_error
);

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam logic [12:0] LAST_COLUMN = 13'd4927;
  localparam logic [15:0] SEED_OFFSET = 16'(LANE * 16'h1111);

  // Sign bits of the four partial products are stored inverted, so their
  // weights 256 to 2048 are taken off here once.
  localparam logic signed [15:0] PRODUCT_BIAS = -16'sd3840;
  localparam logic signed [15:0] ROUND_HALF   = 16'sd8;
  localparam logic signed [15:0] FULL_DOT     = 16'sd4080;

  // A dead column's compare term lies further below zero than the biased
  // product (0 to 7665) can reach, so its dot is always 0 and the loop gains
  // no logic.
  localparam logic signed [15:0] DEAD_COMPARE = -16'sd16384;

  // ==========================================================================
  // Carry-save and prefix arithmetic of the loop
  // ==========================================================================

  function automatic logic [15:0] csa_sum(
    input logic [15:0] a,
    input logic [15:0] b,
    input logic [15:0] c
  );
    return a ^ b ^ c;
  endfunction

  function automatic logic [15:0] csa_carry(
    input logic [15:0] a,
    input logic [15:0] b,
    input logic [15:0] c
  );
    logic [15:0] majority;
    majority = (a & b) | (a & c) | (b & c);
    return {majority[14:0], 1'b0};
  endfunction

  // Kogge-Stone carry network, four levels of group generate and propagate
  function automatic logic [15:0] prefix_add(
    input logic [15:0] a,
    input logic [15:0] b
  );
    logic [15:0] generate_bits;
    logic [15:0] propagate_bits;
    logic [15:0] group_generate;
    logic [15:0] group_propagate;
    logic [15:0] next_generate;
    logic [15:0] next_propagate;
    logic [15:0] carry;

    generate_bits   = a & b;
    propagate_bits  = a ^ b;
    group_generate  = generate_bits;
    group_propagate = propagate_bits;

    for (int level = 0; level < 4; level++) begin
      for (int bit_index = 0; bit_index < 16; bit_index++) begin
        if (bit_index >= (1 << level)) begin
          next_generate[bit_index]  = group_generate[bit_index] | (group_propagate[bit_index] & group_generate[bit_index - (1 << level)]);
          next_propagate[bit_index] = group_propagate[bit_index] & group_propagate[bit_index - (1 << level)];
        end else begin
          next_generate[bit_index]  = group_generate[bit_index];
          next_propagate[bit_index] = group_propagate[bit_index];
        end
      end
      group_generate  = next_generate;
      group_propagate = next_propagate;
    end

    carry = {group_generate[14:0], 1'b0};
    return propagate_bits ^ carry;
  endfunction

  // Limit s = sum / 16 to -256 .. 255
  function automatic logic [8:0] clamp_error(
    input logic [15:0] sum
  );
    logic in_range;
    in_range = (sum[15:12] == 4'b0000) || (sum[15:12] == 4'b1111);
    if (in_range) begin
      return sum[12:4];
    end else if (sum[15]) begin
      return 9'h100;
    end else begin
      return 9'h0FF;
    end
  endfunction

  // ==========================================================================
  // Clock gate
  // ==========================================================================

  logic gated_clk;

  pdp_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (step | job_start),
    .test_enable (scan_en),
    .gclk        (gated_clk)
  );

  // ==========================================================================
  // Stage 0: inputs and row error window
  // ==========================================================================

  logic        take_valid;
  logic [12:0] take_column;
  logic [7:0]  take_pixel;
  logic        take_dead;
  logic [8:0]  error_after;
  logic [8:0]  error_here;
  logic [8:0]  error_before;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      take_valid <= 1'b0;
    end else if (step) begin
      take_valid <= in_valid;
    end
  end

  // The window shifts on every step, so the value taken on the step ahead of
  // column 0 is the previous line's error at column 0.
  always_ff @(posedge gated_clk) begin
    if (step) begin
      take_column  <= in_column;
      take_pixel   <= in_pixel;
      take_dead    <= in_dead;
      error_after  <= in_prev_error;
      error_here   <= error_after;
      error_before <= error_here;
    end
  end

  // ==========================================================================
  // Dither register
  // ==========================================================================

  logic [15:0] dither_state;
  logic [15:0] seed_value;

  assign seed_value = cfg_dither_seed ^ SEED_OFFSET;

  always_ff @(posedge gated_clk) begin
    if (job_start) begin
      dither_state <= (seed_value == 16'd0) ? 16'h0001 : seed_value;
    end else if (step && take_valid) begin
      dither_state <= {dither_state[14:0], dither_state[15] ^ dither_state[13] ^ dither_state[12] ^ dither_state[10]};
    end
  end

  // ==========================================================================
  // Stage 1: precombined terms
  // ==========================================================================

  logic               first_column;
  logic               last_column;
  logic signed [15:0] row_error_before;
  logic signed [15:0] row_error_here;
  logic signed [15:0] row_error_after;
  logic signed [15:0] weight_sw;
  logic signed [15:0] weight_s;
  logic signed [15:0] weight_se;
  logic signed [15:0] row_term;
  logic signed [15:0] threshold_term;
  logic signed [15:0] clear_term;
  logic signed [15:0] fire_term;
  logic signed [15:0] compare_term;

  assign first_column = (take_column == 13'd0);
  assign last_column  = (take_column == LAST_COLUMN);

  assign row_error_before = first_column ? 16'sd0 : 16'($signed(error_before));
  assign row_error_here   = 16'($signed(error_here));
  assign row_error_after  = last_column ? 16'sd0 : 16'($signed(error_after));

  assign weight_sw = {12'd0, cfg_weights[7:4]};
  assign weight_s  = {12'd0, cfg_weights[11:8]};
  assign weight_se = {12'd0, cfg_weights[15:12]};

  assign row_term       = weight_se * row_error_before + weight_s * row_error_here + weight_sw * row_error_after;
  assign threshold_term = {8'd0, cfg_threshold} + {8'd0, dither_state[7:0] & cfg_dither_mask} - {9'd0, cfg_dither_mask[7:1]};

  // s >= t is tested as W_E e + r + 8 + 16 (u - t) >= 0
  assign clear_term   = row_term + {4'd0, take_pixel, 4'd0} + PRODUCT_BIAS + ROUND_HALF;
  assign fire_term    = clear_term - FULL_DOT;
  assign compare_term = take_dead ? DEAD_COMPARE : clear_term - (threshold_term <<< 4);

  logic        hold_valid;
  logic [12:0] hold_column;
  logic [3:0]  loop_weight;
  logic [15:0] loop_clear;
  logic [15:0] loop_fire;
  logic [15:0] loop_compare;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_valid <= 1'b0;
    end else if (step) begin
      hold_valid <= take_valid;
    end
  end

  // A zero weight at column 0 stands for e[-1] = 0
  always_ff @(posedge gated_clk) begin
    if (step) begin
      hold_column  <= take_column;
      loop_weight  <= first_column ? 4'd0 : cfg_weights[3:0];
      loop_clear   <= clear_term;
      loop_fire    <= fire_term;
      loop_compare <= compare_term;
    end
  end

  // ==========================================================================
  // Stage 2: previous-pixel loop
  // ==========================================================================

  logic [15:0] partial [4];
  logic [15:0] level1_sum;
  logic [15:0] level1_carry;
  logic [15:0] product_sum;
  logic [15:0] product_carry;

  for (genvar row = 0; row < 4; row++) begin : g_partial
    assign partial[row] = 16'({~(loop_weight[row] & out_error[8]), {8{loop_weight[row]}} & out_error[7:0]}) << row;
  end

  assign level1_sum    = csa_sum(partial[0], partial[1], partial[2]);
  assign level1_carry  = csa_carry(partial[0], partial[1], partial[2]);
  assign product_sum   = csa_sum(level1_sum, level1_carry, partial[3]);
  assign product_carry = csa_carry(level1_sum, level1_carry, partial[3]);

  logic [15:0] clear_sum;
  logic [15:0] fire_sum;
  logic [15:0] compare_sum;
  logic        next_dot;
  logic [8:0]  clear_error;
  logic [8:0]  fire_error;
  logic [8:0]  next_error;

  assign clear_sum   = prefix_add(csa_sum(product_sum, product_carry, loop_clear), csa_carry(product_sum, product_carry, loop_clear));
  assign fire_sum    = prefix_add(csa_sum(product_sum, product_carry, loop_fire), csa_carry(product_sum, product_carry, loop_fire));
  assign compare_sum = prefix_add(csa_sum(product_sum, product_carry, loop_compare), csa_carry(product_sum, product_carry, loop_compare));

  assign next_dot    = ~compare_sum[15];
  assign clear_error = clamp_error(clear_sum);
  assign fire_error  = clamp_error(fire_sum);
  assign next_error  = next_dot ? fire_error : clear_error;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else if (step) begin
      out_valid <= hold_valid;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (step) begin
      out_column <= hold_column;
      out_dot    <= next_dot;
      out_error  <= next_error;
    end
  end

endmodule
