// ============================================================================
// pdp_skew_fifo.sv : row skew, lane error links and lane outputs
// ============================================================================

module pdp_skew_fifo #(
  parameter int LANE_LATENCY = 3
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // Job configuration
  input  logic         job_start,
  input  logic [1:0]   cfg_skew_extra,

  // Compensated pixels and lane 0 row error
  input  logic         step,
  input  logic         pixel_valid,
  input  logic [63:0]  pixel_data,
  input  logic         pixel_dead,
  input  logic [8:0]   store_error,

  // Lane inputs
  output logic [7:0]   lane_in_valid,
  output logic [103:0] lane_in_column,
  output logic [63:0]  lane_in_pixel,
  output logic [7:0]   lane_in_dead,
  output logic [71:0]  lane_in_prev_error,

  // Lane outputs
  input  logic [7:0]   lane_out_valid,
  input  logic [103:0] lane_out_column,
  input  logic [7:0]   lane_out_dot,
  input  logic [71:0]  lane_out_error,

  // Back group
  output logic [7:0]   lane_valid,
  output logic [7:0]   lane_dot,
  output logic [103:0] lane_column
);

  localparam int          LANES       = 8;
  localparam int          SKEW_MAX    = 7;
  localparam int          CHAIN       = (LANES - 1) * SKEW_MAX;
  localparam int          ERROR_DEPTH = SKEW_MAX - 1 - LANE_LATENCY;
  localparam logic [12:0] LAST_COLUMN = 13'd4927;

  // ==========================================================================
  // Valid chain, shared by all rows
  // ==========================================================================

  logic [CHAIN:1] valid_chain;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_chain <= '0;
    end else if (job_start) begin
      valid_chain <= '0;
    end else if (step) begin
      valid_chain <= {valid_chain[CHAIN-1:1], pixel_valid};
    end
  end

  assign lane_in_valid[0]    = pixel_valid;
  assign lane_in_pixel[7:0]  = pixel_data[7:0];

  // ==========================================================================
  // Dead flags, one per column, shared by all rows
  // ==========================================================================

  // The delay lines move only on steps, so they shift on a gated clock.
  logic [CHAIN:1] dead_chain;
  logic           dead_clk;

  pdp_clock_gate u_dead_clock_gate (
    .clk         (clk),
    .enable      (step),
    .test_enable (scan_en),
    .gclk        (dead_clk)
  );

  always_ff @(posedge dead_clk) begin
    dead_chain <= {dead_chain[CHAIN-1:1], pixel_dead};
  end

  assign lane_in_dead[0] = pixel_dead;

  // ==========================================================================
  // Pixel delay lines, row k delayed by k (4 + SKEW_EXTRA) steps
  // ==========================================================================

  // Row k's clock also shifts the error link into lane k.
  logic [LANES-1:1] row_clk;

  for (genvar k = 1; k < LANES; k++) begin : g_row
    logic [7:0] chain [1:SKEW_MAX*k];

    pdp_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (step),
      .test_enable (scan_en),
      .gclk        (row_clk[k])
    );

    always_ff @(posedge row_clk[k]) begin
      chain[1] <= pixel_data[8*k +: 8];
      for (int j = 2; j <= SKEW_MAX*k; j++) begin
        chain[j] <= chain[j-1];
      end
    end

    always_comb begin
      case (cfg_skew_extra)
        2'd0    : lane_in_pixel[8*k +: 8] = chain[4*k];
        2'd1    : lane_in_pixel[8*k +: 8] = chain[5*k];
        2'd2    : lane_in_pixel[8*k +: 8] = chain[6*k];
        default : lane_in_pixel[8*k +: 8] = chain[7*k];
      endcase
    end

    always_comb begin
      case (cfg_skew_extra)
        2'd0    : lane_in_dead[k] = dead_chain[4*k];
        2'd1    : lane_in_dead[k] = dead_chain[5*k];
        2'd2    : lane_in_dead[k] = dead_chain[6*k];
        default : lane_in_dead[k] = dead_chain[7*k];
      endcase
    end

    always_comb begin
      case (cfg_skew_extra)
        2'd0    : lane_in_valid[k] = valid_chain[4*k];
        2'd1    : lane_in_valid[k] = valid_chain[5*k];
        2'd2    : lane_in_valid[k] = valid_chain[6*k];
        default : lane_in_valid[k] = valid_chain[7*k];
      endcase
    end
  end

  // ==========================================================================
  // Lane columns
  // ==========================================================================

  logic [LANES-1:0] lane_last;

  for (genvar k = 0; k < LANES; k++) begin : g_column
    logic [12:0] column;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        column       <= '0;
        lane_last[k] <= 1'b0;
      end else if (job_start) begin
        column       <= '0;
        lane_last[k] <= 1'b0;
      end else if (step && lane_in_valid[k]) begin
        column       <= lane_last[k] ? 13'd0 : column + 13'd1;
        lane_last[k] <= (column == LAST_COLUMN - 13'd1);
      end
    end

    assign lane_in_column[13*k +: 13] = column;
  end

  // ==========================================================================
  // Row error links, lane k-1 to lane k
  // ==========================================================================

  // Error delay
  // Lane k takes column c SKEW steps after lane k-1 and needs e[c+1], which
  // lane k-1 shows LANE_LATENCY + 1 steps after taking column c, so the link
  // delays it by SKEW - 1 - LANE_LATENCY steps.
  assign lane_in_prev_error[8:0] = store_error;

  for (genvar k = 1; k < LANES; k++) begin : g_link
    logic [8:0] source;
    logic [8:0] delay [1:ERROR_DEPTH];
    logic [8:0] tapped;
    int         tap;

    assign source = lane_out_error[9*(k-1) +: 9];
    assign tap    = 3 - LANE_LATENCY + int'(cfg_skew_extra);

    always_ff @(posedge row_clk[k]) begin
      delay[1] <= source;
      for (int j = 2; j <= ERROR_DEPTH; j++) begin
        delay[j] <= delay[j-1];
      end
    end

    assign tapped = (tap == 0) ? source : delay[tap];

    // Row error beyond the last column is zero
    assign lane_in_prev_error[9*k +: 9] = lane_last[k] ? 9'd0 : tapped;
  end

  // ==========================================================================
  // Lane outputs to the back group
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_valid <= '0;
    end else begin
      lane_valid <= {LANES{step}} & lane_out_valid;
    end
  end

  always_ff @(posedge clk) begin
    lane_dot    <= lane_out_dot;
    lane_column <= lane_out_column;
  end

  // ==========================================================================
  // Assertions
  // ==========================================================================

  link_delay_in_range : assert property (@(posedge clk) disable iff (!rst_n)
    LANE_LATENCY >= 1 && LANE_LATENCY <= 3);

  logic [12:0] skew;

  assign skew = 13'd4 + 13'(cfg_skew_extra);

  for (genvar k = 1; k < LANES; k++) begin : g_check
    // Lane k runs exactly SKEW steps behind lane k-1
    lane_order : assert property (@(posedge clk) disable iff (!rst_n)
      (step && lane_in_valid[k-1] && lane_in_column[13*(k-1) +: 13] >= skew)
      |-> lane_in_valid[k] && (lane_in_column[13*k +: 13] == lane_in_column[13*(k-1) +: 13] - skew));
  end

endmodule
