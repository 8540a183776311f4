// ============================================================================
// pdp_ht_lane_standin.sv : behavioural halftone lane for front unit test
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

  // Latency 3: a pixel taken on step n is shown during step n + 3
  logic [15:0] lfsr;
  logic [8:0]  error_left;
  logic [8:0]  row_error_1;
  logic [8:0]  row_error_2;

  logic        stage_valid  [2];
  logic [12:0] stage_column [2];
  logic        stage_dot    [2];
  logic [8:0]  stage_error  [2];

  int          weight_e;
  int          weight_sw;
  int          weight_s;
  int          weight_se;

  assign weight_e  = int'(cfg_weights[3:0]);
  assign weight_sw = int'(cfg_weights[7:4]);
  assign weight_s  = int'(cfg_weights[11:8]);
  assign weight_se = int'(cfg_weights[15:12]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lfsr           <= 16'h0001;
      stage_valid[0] <= 1'b0;
      stage_valid[1] <= 1'b0;
      out_valid      <= 1'b0;
      error_left     <= '0;
      row_error_1    <= '0;
      row_error_2    <= '0;
    end else if (job_start) begin
      logic [15:0] seed;

      seed = cfg_dither_seed ^ (16'h1111 * 16'(LANE));

      lfsr           <= (seed == 16'd0) ? 16'h0001 : seed;
      stage_valid[0] <= 1'b0;
      stage_valid[1] <= 1'b0;
      out_valid      <= 1'b0;
    end else if (step) begin
      int p_prev;
      int p_here;
      int p_next;
      int e_left;
      int r;
      int a;
      int s;
      int t;
      int dot;
      int e;
      int mask;

      // Row error history, taken on every step
      row_error_1 <= in_prev_error;
      row_error_2 <= row_error_1;

      stage_valid[0]  <= in_valid;
      stage_column[0] <= in_column;
      stage_valid[1]  <= stage_valid[0];
      stage_column[1] <= stage_column[0];
      stage_dot[1]    <= stage_dot[0];
      stage_error[1]  <= stage_error[0];
      out_valid       <= stage_valid[1];
      out_column      <= stage_column[1];
      out_dot         <= stage_dot[1];
      out_error       <= stage_error[1];

      if (in_valid) begin
        p_next = int'($signed(in_prev_error));
        p_here = int'($signed(row_error_1));
        p_prev = (in_column == 13'd0) ? 0 : int'($signed(row_error_2));
        e_left = (in_column == 13'd0) ? 0 : int'($signed(error_left));

        r    = weight_se * p_prev + weight_s * p_here + weight_sw * p_next;
        a    = weight_e * e_left + r;
        s    = int'(in_pixel) + ((a + 8) >>> 4);
        mask = int'(cfg_dither_mask);
        t    = int'(cfg_threshold) + (int'(lfsr[7:0]) & mask) - (mask >> 1);
        dot  = (s >= t && !in_dead) ? 1 : 0;
        e    = s - 255 * dot;

        if (e > 255) begin
          e = 255;
        end else if (e < -256) begin
          e = -256;
        end

        stage_dot[0]   <= (dot == 1);
        stage_error[0] <= 9'(e);
        error_left     <= 9'(e);
        lfsr           <= {lfsr[14:0], lfsr[15] ^ lfsr[13] ^ lfsr[12] ^ lfsr[10]};
      end
    end
  end

endmodule
