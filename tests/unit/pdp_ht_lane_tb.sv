// ============================================================================
// pdp_ht_lane_tb.sv : halftone lane against the diffusion equations
// ============================================================================

`timescale 1ns / 1ps

module pdp_ht_lane_tb;

  localparam int LANE    = 5;
  localparam int COLUMNS = 4928;
  localparam int LATENCY = 2;

  // ==========================================================================
  // Lane under test
  // ==========================================================================

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        step = 1'b0;
  logic        job_start = 1'b0;
  logic [15:0] cfg_weights = 16'h1537;
  logic [7:0]  cfg_threshold = 8'h80;
  logic [7:0]  cfg_dither_mask = 8'h0F;
  logic [15:0] cfg_dither_seed = 16'hACE1;
  logic        in_valid = 1'b0;
  logic [12:0] in_column = 13'd0;
  logic [7:0]  in_pixel = 8'd0;
  logic        in_dead = 1'b0;
  logic [8:0]  in_prev_error = 9'd0;
  logic        out_valid;
  logic [12:0] out_column;
  logic        out_dot;
  logic [8:0]  out_error;

  pdp_ht_lane #(
    .LANE (LANE)
  ) dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (1'b0),
    .step            (step),
    .job_start       (job_start),
    .cfg_weights     (cfg_weights),
    .cfg_threshold   (cfg_threshold),
    .cfg_dither_mask (cfg_dither_mask),
    .cfg_dither_seed (cfg_dither_seed),
    .in_valid        (in_valid),
    .in_column       (in_column),
    .in_pixel        (in_pixel),
    .in_dead         (in_dead),
    .in_prev_error   (in_prev_error),
    .out_valid       (out_valid),
    .out_column      (out_column),
    .out_dot         (out_dot),
    .out_error       (out_error)
  );

  always #5 clk = ~clk;

  // ==========================================================================
  // Reference model of sections 6.2 and 6.3
  // ==========================================================================

  int          pixel_line [COLUMNS];
  bit          dead_line [COLUMNS];
  int          above_line [COLUMNS + 1];
  int          expect_dot [$];
  int          expect_error [$];
  int          expect_column [$];
  int          expect_step [$];
  logic [15:0] model_dither;
  int          step_count;
  int          checked;
  int          failures;
  int          clamped;
  int          dead_blocked;

  function automatic int weight(input int index);
    return int'(cfg_weights[4 * index +: 4]);
  endfunction

  function automatic int round16(input int value);
    return (value + 8) >>> 4;
  endfunction

  function automatic int clamp(input int value);
    if (value > 255) begin
      return 255;
    end
    if (value < -256) begin
      return -256;
    end
    return value;
  endfunction

  task automatic model_start;
    logic [15:0] seed;
    seed = cfg_dither_seed ^ 16'(LANE * 16'h1111);
    model_dither = (seed == 16'd0) ? 16'h0001 : seed;
  endtask

  // Expected dots and errors of one line, in column order
  task automatic model_line;
    int previous;
    int row;
    int sum;
    int level;
    int threshold;
    int dot;
    int mask;
    previous = 0;
    mask = int'(cfg_dither_mask);
    for (int c = 0; c < COLUMNS; c++) begin
      row = weight(3) * ((c == 0) ? 0 : above_line[c - 1]) + weight(2) * above_line[c] + weight(1) * above_line[c + 1];
      sum = weight(0) * previous + row;
      level = pixel_line[c] + round16(sum);
      threshold = int'(cfg_threshold) + (int'(model_dither[7:0]) & mask) - mask / 2;
      dot = (level >= threshold && !dead_line[c]) ? 1 : 0;
      if (dead_line[c] && level >= threshold) begin
        dead_blocked++;
      end
      previous = clamp(level - 255 * dot);
      if (previous != level - 255 * dot) begin
        clamped++;
      end
      expect_dot.push_back(dot);
      expect_error.push_back(previous);
      expect_column.push_back(c);
      model_dither = {model_dither[14:0], model_dither[15] ^ model_dither[13] ^ model_dither[12] ^ model_dither[10]};
    end
  endtask

  // ==========================================================================
  // Stimulus
  // ==========================================================================

  int pause_percent;

  task automatic pause_cycles;
    while (($urandom % 100) < pause_percent) begin
      @(negedge clk);
      step = 1'b0;
      in_valid = 1'($urandom % 2);
      in_column = 13'($urandom);
      in_pixel = 8'($urandom);
      in_dead = 1'($urandom);
      in_prev_error = 9'($urandom);
    end
  endtask

  task automatic drive_step(input logic valid, input int column, input int pixel, input bit dead, input int prev_error);
    pause_cycles();
    @(negedge clk);
    step = 1'b1;
    in_valid = valid;
    in_column = 13'(column);
    in_pixel = 8'(pixel);
    in_dead = dead;
    in_prev_error = 9'(prev_error);
    if (valid) begin
      expect_step.push_back(step_count + 1);
    end
    @(negedge clk);
    step = 1'b0;
  endtask

  task automatic idle_steps(input int count);
    for (int k = 0; k < count; k++) begin
      drive_step(1'b0, $urandom % COLUMNS, $urandom, 1'($urandom), $urandom);
    end
  endtask

  // kind 0: previous errors all zero, 1: full range, 2: 6-bit range
  task automatic make_line(input int kind, input int tone);
    for (int c = 0; c < COLUMNS; c++) begin
      if (tone >= 0) begin
        pixel_line[c] = tone;
      end else if (($urandom % 8) == 0) begin
        pixel_line[c] = (($urandom % 2) == 0) ? 0 : 255;
      end else begin
        pixel_line[c] = $urandom % 256;
      end
      dead_line[c] = (($urandom % 16) == 0);
      case (kind)
        0:       above_line[c] = 0;
        1:       above_line[c] = int'($urandom % 512) - 256;
        default: above_line[c] = int'($urandom % 64) - 32;
      endcase
    end
    above_line[COLUMNS] = 0;
  endtask

  // The step ahead of column 0 carries p[0]. The value taken with column
  // 4927 is the next line's p[0] when lines follow back to back, so the lane
  // must ignore it there.
  task automatic send_line(input int pixels [COLUMNS], input bit dead [COLUMNS], input int above [COLUMNS + 1], input int next_first);
    for (int c = 0; c < COLUMNS; c++) begin
      drive_step(1'b1, c, pixels[c], dead[c], (c == COLUMNS - 1) ? next_first : above[c + 1]);
    end
  endtask

  // ==========================================================================
  // Checks
  // ==========================================================================

  logic        last_valid;
  logic [12:0] last_column;
  logic        last_dot;
  logic [8:0]  last_error;
  logic        held_step;

  always @(posedge clk) begin
    held_step <= step;
    if (step && rst_n) begin
      step_count <= step_count + 1;
    end
  end

  // Outputs move only after a step edge
  always @(negedge clk) begin
    if (rst_n && !held_step) begin
      if ({out_valid, out_column, out_dot, out_error} !== {last_valid, last_column, last_dot, last_error}) begin
        failures++;
        $error("outputs changed without a step");
      end
    end
    last_valid  <= out_valid;
    last_column <= out_column;
    last_dot    <= out_dot;
    last_error  <= out_error;
  end

  always @(negedge clk) begin
    if (rst_n && held_step && out_valid) begin
      if (expect_dot.size() == 0) begin
        failures++;
        $error("result at step %0d with none expected", step_count);
      end else begin
        if (out_column !== 13'(expect_column[0]) || out_dot !== 1'(expect_dot[0]) || $signed(out_error) !== 9'(expect_error[0]) || step_count !== expect_step[0] + LATENCY) begin
          failures++;
          if (failures < 10) begin
            $error("column %0d: dot %b error %0d at step %0d, expected column %0d dot %0d error %0d at step %0d", out_column, out_dot, $signed(out_error), step_count, expect_column[0], expect_dot[0], expect_error[0], expect_step[0] + LATENCY);
          end
        end
        checked++;
        void'(expect_dot.pop_front());
        void'(expect_error.pop_front());
        void'(expect_column.pop_front());
        void'(expect_step.pop_front());
      end
    end
  end

  // ==========================================================================
  // Sequence
  // ==========================================================================

  int line_count;

  task automatic job_pulse;
    @(negedge clk);
    job_start = 1'b1;
    @(negedge clk);
    job_start = 1'b0;
    model_start();
  endtask

  // Back-to-back lines: column 4927 carries the next line's p[0]
  task automatic run_lines(input int count, input int kind, input int tone);
    int next_first;
    make_line(kind, tone);
    model_line();
    drive_step(1'b0, $urandom % COLUMNS, $urandom, 1'($urandom), above_line[0]);
    for (int n = 0; n < count; n++) begin
      int line_pixels [COLUMNS];
      int line_above [COLUMNS + 1];
      bit line_dead [COLUMNS];
      line_pixels = pixel_line;
      line_dead = dead_line;
      line_above = above_line;
      if (n + 1 < count) begin
        make_line(kind, tone);
        model_line();
        next_first = above_line[0];
      end else begin
        next_first = $urandom % 512 - 256;
      end
      send_line(line_pixels, line_dead, line_above, next_first);
      line_count++;
    end
  endtask

  initial begin
    void'($urandom(32'd20260611));
    step_count = 0;
    checked = 0;
    failures = 0;
    clamped = 0;
    dead_blocked = 0;
    line_count = 0;
    pause_percent = 0;

    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);

    // Job 1: reset weights, first line without row error, then full range
    job_pulse();
    run_lines(1, 0, -1);
    pause_percent = 30;
    run_lines(2, 1, -1);
    idle_steps(LATENCY + 3);

    // Job 2: heavy weights, wide dither, flat tones at the clamp limits
    cfg_weights = 16'hFFFF;
    cfg_threshold = 8'd200;
    cfg_dither_mask = 8'hFF;
    cfg_dither_seed = 16'(16'h1111 * LANE);
    job_pulse();
    pause_percent = 10;
    run_lines(1, 1, 255);
    run_lines(1, 1, 0);
    run_lines(2, 2, -1);
    idle_steps(LATENCY + 1);

    // Job 3: random weights and threshold, no idle step between lines
    cfg_weights = 16'($urandom);
    cfg_threshold = 8'($urandom);
    cfg_dither_mask = 8'($urandom);
    cfg_dither_seed = 16'($urandom);
    job_pulse();
    pause_percent = 0;
    run_lines(3, 1, -1);
    idle_steps(LATENCY + 2);

    repeat (4) @(negedge clk);
    if (expect_dot.size() != 0) begin
      failures++;
      $error("%0d results missing", expect_dot.size());
    end
    if (checked != line_count * COLUMNS) begin
      failures++;
      $error("checked %0d results of %0d", checked, line_count * COLUMNS);
    end
    if (clamped == 0) begin
      failures++;
      $error("no error reached the clamp");
    end
    if (dead_blocked == 0) begin
      failures++;
      $error("no dead column reached its threshold");
    end
    if (failures != 0) begin
      $fatal(1, "FAIL pdp_ht_lane: %0d mismatches in %0d results", failures, checked);
    end
    $display("PASS pdp_ht_lane: %0d results over %0d lines, %0d clamped, %0d dead columns held at 0, latency %0d steps", checked, line_count, clamped, dead_blocked, LATENCY);
    $finish;
  end

endmodule
