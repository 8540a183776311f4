// ============================================================================
// pdp_front_tb.sv : front group against the compensation and diffusion rules
// ============================================================================

`timescale 1ns/1ps

module pdp_front_tb;

  localparam int COLUMNS   = 4928;
  localparam int LANES     = 8;
  localparam int MAX_LINES = 32;
  localparam int MAP_WORDS = 308;

  // ==========================================================================
  // Clock, reset, configuration
  // ==========================================================================

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #6 clk = ~clk;

  logic         job_start = 1'b0;
  logic [15:0]  cfg_lines = '0;
  logic [15:0]  cfg_weights = '0;
  logic [7:0]   cfg_threshold = '0;
  logic [7:0]   cfg_dither_mask = '0;
  logic [15:0]  cfg_dither_seed = '0;
  logic [7:0]   cfg_weak_gain = '0;
  logic [1:0]   cfg_skew_extra = '0;

  logic [63:0]  ct_data = '0;
  logic         ct_valid = 1'b0;
  logic         ct_ready;

  logic         batch_free = 1'b1;
  logic         back_hold = 1'b0;
  logic         batch_begin;

  logic         map_req = 1'b0;
  logic         map_write = 1'b0;
  logic [8:0]   map_addr = '0;
  logic [31:0]  map_wdata = '0;
  logic         map_ack;
  logic [31:0]  map_rdata;

  logic [7:0]   lane_valid;
  logic [7:0]   lane_dot;
  logic [103:0] lane_column;

  // ==========================================================================
  // Front group, wired as at the top level
  // ==========================================================================

  logic         step;
  logic         beat_valid;
  logic         beat_first;
  logic         beat_last;
  logic [3:0]   beat_offset;
  logic [63:0]  beat_data;
  logic         map_ready;
  logic         window_valid;
  logic         pixel_valid;
  logic [63:0]  pixel_data;
  logic [8:0]   store_error;

  logic [7:0]   lane_in_valid;
  logic [103:0] lane_in_column;
  logic [63:0]  lane_in_pixel;
  logic         pixel_dead;
  logic [7:0]   lane_in_dead;
  logic [71:0]  lane_in_prev_error;
  logic [7:0]   lane_out_valid;
  logic [103:0] lane_out_column;
  logic [7:0]   lane_out_dot;
  logic [71:0]  lane_out_error;

  logic         map_sram_req;
  logic         map_sram_we;
  logic [3:0]   map_sram_wmask;
  logic [8:0]   map_sram_addr;
  logic [31:0]  map_sram_wdata;
  logic [31:0]  map_sram_rdata;

  logic         err0_sram_req;
  logic         err0_sram_we;
  logic [3:0]   err0_sram_wmask;
  logic [8:0]   err0_sram_addr;
  logic [31:0]  err0_sram_wdata;
  logic [31:0]  err0_sram_rdata;

  logic         err1_sram_req;
  logic         err1_sram_we;
  logic [3:0]   err1_sram_wmask;
  logic [8:0]   err1_sram_addr;
  logic [31:0]  err1_sram_wdata;
  logic [31:0]  err1_sram_rdata;

  pdp_ingress u_ingress (
    .clk            (clk),
    .rst_n          (rst_n),
    .ct_data        (ct_data),
    .ct_valid       (ct_valid),
    .ct_ready       (ct_ready),
    .job_start      (job_start),
    .cfg_lines      (cfg_lines),
    .cfg_skew_extra (cfg_skew_extra),
    .batch_free     (batch_free),
    .back_hold      (back_hold),
    .batch_begin    (batch_begin),
    .map_ready      (map_ready),
    .step           (step),
    .beat_valid     (beat_valid),
    .beat_first     (beat_first),
    .beat_last      (beat_last),
    .beat_offset    (beat_offset),
    .beat_data      (beat_data)
  );

  pdp_nozzle_comp u_nozzle_comp (
    .clk            (clk),
    .rst_n          (rst_n),
    .job_start      (job_start),
    .cfg_weak_gain  (cfg_weak_gain),
    .step           (step),
    .beat_valid     (beat_valid),
    .beat_first     (beat_first),
    .beat_last      (beat_last),
    .beat_offset    (beat_offset),
    .beat_data      (beat_data),
    .map_ready      (map_ready),
    .window_valid   (window_valid),
    .pixel_valid    (pixel_valid),
    .pixel_data     (pixel_data),
    .pixel_dead     (pixel_dead),
    .map_req        (map_req),
    .map_write      (map_write),
    .map_addr       (map_addr),
    .map_wdata      (map_wdata),
    .map_ack        (map_ack),
    .map_rdata      (map_rdata),
    .map_sram_req   (map_sram_req),
    .map_sram_we    (map_sram_we),
    .map_sram_wmask (map_sram_wmask),
    .map_sram_addr  (map_sram_addr),
    .map_sram_wdata (map_sram_wdata),
    .map_sram_rdata (map_sram_rdata)
  );

  pdp_skew_fifo u_skew_fifo (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (1'b0),
    .job_start          (job_start),
    .cfg_skew_extra     (cfg_skew_extra),
    .step               (step),
    .pixel_valid        (pixel_valid),
    .pixel_data         (pixel_data),
    .pixel_dead         (pixel_dead),
    .store_error        (store_error),
    .lane_in_valid      (lane_in_valid),
    .lane_in_column     (lane_in_column),
    .lane_in_pixel      (lane_in_pixel),
    .lane_in_dead       (lane_in_dead),
    .lane_in_prev_error (lane_in_prev_error),
    .lane_out_valid     (lane_out_valid),
    .lane_out_column    (lane_out_column),
    .lane_out_dot       (lane_out_dot),
    .lane_out_error     (lane_out_error),
    .lane_valid         (lane_valid),
    .lane_dot           (lane_dot),
    .lane_column        (lane_column)
  );

  for (genvar k = 0; k < LANES; k++) begin : g_lane
    pdp_ht_lane #(
      .LANE (k)
    ) u_lane (
      .clk             (clk),
      .rst_n           (rst_n),
      .scan_en         (1'b0),
      .step            (step),
      .job_start       (job_start),
      .cfg_weights     (cfg_weights),
      .cfg_threshold   (cfg_threshold),
      .cfg_dither_mask (cfg_dither_mask),
      .cfg_dither_seed (cfg_dither_seed),
      .in_valid        (lane_in_valid[k]),
      .in_column       (lane_in_column[13*k +: 13]),
      .in_pixel        (lane_in_pixel[8*k +: 8]),
      .in_dead         (lane_in_dead[k]),
      .in_prev_error   (lane_in_prev_error[9*k +: 9]),
      .out_valid       (lane_out_valid[k]),
      .out_column      (lane_out_column[13*k +: 13]),
      .out_dot         (lane_out_dot[k]),
      .out_error       (lane_out_error[9*k +: 9])
    );
  end

  pdp_err_store u_err_store (
    .clk             (clk),
    .rst_n           (rst_n),
    .job_start       (job_start),
    .cfg_dither_seed (cfg_dither_seed),
    .step            (step),
    .last_lane_valid (lane_out_valid[7]),
    .last_lane_error (lane_out_error[71:63]),
    .window_valid    (window_valid),
    .store_error     (store_error),
    .err0_sram_req   (err0_sram_req),
    .err0_sram_we    (err0_sram_we),
    .err0_sram_wmask (err0_sram_wmask),
    .err0_sram_addr  (err0_sram_addr),
    .err0_sram_wdata (err0_sram_wdata),
    .err0_sram_rdata (err0_sram_rdata),
    .err1_sram_req   (err1_sram_req),
    .err1_sram_we    (err1_sram_we),
    .err1_sram_wmask (err1_sram_wmask),
    .err1_sram_addr  (err1_sram_addr),
    .err1_sram_wdata (err1_sram_wdata),
    .err1_sram_rdata (err1_sram_rdata)
  );

  pdp_sram_512x32 u_map (
    .clk     (clk),
    .scan_en (1'b0),
    .req     (map_sram_req),
    .we      (map_sram_we),
    .wmask   (map_sram_wmask),
    .addr    (map_sram_addr),
    .wdata   (map_sram_wdata),
    .rdata   (map_sram_rdata)
  );

  pdp_sram_512x32 u_err0 (
    .clk     (clk),
    .scan_en (1'b0),
    .req     (err0_sram_req),
    .we      (err0_sram_we),
    .wmask   (err0_sram_wmask),
    .addr    (err0_sram_addr),
    .wdata   (err0_sram_wdata),
    .rdata   (err0_sram_rdata)
  );

  pdp_sram_512x32 u_err1 (
    .clk     (clk),
    .scan_en (1'b0),
    .req     (err1_sram_req),
    .we      (err1_sram_we),
    .wmask   (err1_sram_wmask),
    .addr    (err1_sram_addr),
    .wdata   (err1_sram_wdata),
    .rdata   (err1_sram_rdata)
  );

  // ==========================================================================
  // Test image, map and reference (interface description, sections 6.1 to 6.3)
  // ==========================================================================

  int          image [MAX_LINES][COLUMNS];
  logic [31:0] map_words [512];
  bit          dots_ref [MAX_LINES][COLUMNS];
  bit          dots_got [MAX_LINES][COLUMNS];
  bit          dots_seen [MAX_LINES][COLUMNS];
  int          errors = 0;
  int          lines = 0;

  function automatic int map_code(int column);
    return int'(map_words[column / 16][2 * (column % 16) +: 2]);
  endfunction

  function automatic int compensate(int line, int column);
    int own;
    int left;
    int right;
    int v;
    int sum;

    if (map_code(column) >= 2) begin
      return 0;
    end

    v   = image[line][column];
    own = (map_code(column) == 1) ? v + (v * int'(cfg_weak_gain)) / 256 : v;

    left = 0;
    if (column > 0 && map_code(column - 1) >= 2) begin
      left = image[line][column - 1] - image[line][column - 1] / 2;
    end

    right = 0;
    if (column < COLUMNS - 1 && map_code(column + 1) >= 2) begin
      right = image[line][column + 1] / 2;
    end

    sum = own + left + right;
    return (sum > 255) ? 255 : sum;
  endfunction

  function automatic int clamp6(int value);
    return (value > 31) ? 31 : (value < -32) ? -32 : value;
  endfunction

  function automatic int floor16(int a);
    return (a >= 0) ? a / 16 : -((-a + 15) / 16);
  endfunction

  task automatic reference();
    int          prev [COLUMNS + 2];
    int          err  [COLUMNS];
    int          stored [COLUMNS];
    logic [15:0] lfsr [LANES];
    logic [15:0] rounding;
    int          w_e;
    int          w_sw;
    int          w_s;
    int          w_se;
    int          mask;

    w_e  = int'(cfg_weights[3:0]);
    w_sw = int'(cfg_weights[7:4]);
    w_s  = int'(cfg_weights[11:8]);
    w_se = int'(cfg_weights[15:12]);
    mask = int'(cfg_dither_mask);

    for (int k = 0; k < LANES; k++) begin
      logic [15:0] seed;
      seed    = cfg_dither_seed ^ (16'h1111 * 16'(k));
      lfsr[k] = (seed == 16'd0) ? 16'h0001 : seed;
    end
    rounding = cfg_dither_seed ^ 16'h8888;
    if (rounding == 16'd0) begin
      rounding = 16'h0001;
    end

    for (int c = 0; c < COLUMNS; c++) begin
      err[c]    = 0;
      stored[c] = 0;
    end

    for (int line = 0; line < lines; line++) begin
      int k;
      int e_left;

      k = line % LANES;

      // prev[c + 1] holds p[c]
      prev[0]           = 0;
      prev[COLUMNS + 1] = 0;
      for (int c = 0; c < COLUMNS; c++) begin
        if (line == 0) begin
          prev[c + 1] = 0;
        end else if (k == 0) begin
          prev[c + 1] = 8 * stored[c];
        end else begin
          prev[c + 1] = err[c];
        end
      end

      e_left = 0;
      for (int c = 0; c < COLUMNS; c++) begin
        int r;
        int a;
        int s;
        int t;
        int dot;
        int e;

        r   = w_se * prev[c] + w_s * prev[c + 1] + w_sw * prev[c + 2];
        a   = w_e * e_left + r;
        s   = compensate(line, c) + floor16(a + 8);
        t   = int'(cfg_threshold) + (int'(lfsr[k][7:0]) & mask) - mask / 2;
        dot = (s >= t && map_code(c) < 2) ? 1 : 0;
        e   = s - 255 * dot;
        e   = (e > 255) ? 255 : (e < -256) ? -256 : e;

        dots_ref[line][c] = (dot == 1);
        err[c]            = e;
        e_left            = e;
        lfsr[k]           = {lfsr[k][14:0], lfsr[k][15] ^ lfsr[k][13] ^ lfsr[k][12] ^ lfsr[k][10]};

        if (k == LANES - 1) begin
          stored[c] = clamp6((e + int'(rounding[2:0])) >>> 3);
          rounding  = {rounding[14:0], rounding[15] ^ rounding[13] ^ rounding[12] ^ rounding[10]};
        end
      end
    end
  endtask

  // ==========================================================================
  // Map host port
  // ==========================================================================

  task automatic map_access(input bit write, input int addr, input logic [31:0] data,
                            output logic [31:0] rdata);
    @(negedge clk);
    map_req   = 1'b1;
    map_write = write;
    map_addr  = 9'(addr);
    map_wdata = data;
    do begin
      @(posedge clk);
    end while (!map_ack);
    rdata = map_rdata;
    @(negedge clk);
    map_req = 1'b0;
  endtask

  // ==========================================================================
  // Contone driver with random gaps
  // ==========================================================================

  int  beat_index = 0;
  int  beat_total = 0;
  int  gap_left = 0;
  int  gap_percent = 0;
  bit  driving = 1'b0;
  int  accepted = 0;
  int  batch_starts = 0;

  function automatic logic [63:0] beat_word(int index);
    logic [63:0] word;
    int          batch;
    int          column;

    batch  = index / COLUMNS;
    column = index % COLUMNS;
    for (int k = 0; k < LANES; k++) begin
      word[8*k +: 8] = 8'(image[8*batch + k][column]);
    end
    return word;
  endfunction

  always @(posedge clk) begin
    if (ct_valid && ct_ready) begin
      accepted <= accepted + 1;
      if (!driving || beat_index >= beat_total) begin
        $error("beat accepted outside the job");
        errors++;
      end
    end
  end

  always @(negedge clk) begin
    if (driving) begin
      if (ct_valid && accepted > beat_index) begin
        beat_index = beat_index + 1;
        ct_valid   = 1'b0;
        if ($urandom_range(99) < gap_percent) begin
          gap_left = $urandom_range(50, 1);
        end
      end

      if (!ct_valid) begin
        if (gap_left > 0) begin
          gap_left--;
        end else if (beat_index < beat_total) begin
          ct_valid = 1'b1;
          ct_data  = beat_word(beat_index);
        end else begin
          // Offer a stray beat after the job's last one
          ct_valid = ($urandom_range(3) == 0);
          ct_data  = '1;
        end
      end
    end
  end

  // ==========================================================================
  // Back group stand-in: batch_free and back_hold
  // ==========================================================================

  int busy_left = 0;
  int hold_left = 0;
  int hold_percent = 0;
  int busy_max = 0;
  int busy_base = 0;

  always @(negedge clk) begin
    if (busy_left > 0) begin
      busy_left--;
    end
    batch_free = (busy_left == 0);

    if (hold_left > 0) begin
      hold_left--;
      back_hold = 1'b1;
    end else begin
      back_hold = 1'b0;
      if ($urandom_range(999) < hold_percent) begin
        hold_left = $urandom_range(20, 1);
      end
    end
  end

  // With release_at_end set, the next batch is released only after the
  // current one's last beat, so steps without a beat run in between.
  bit release_at_end = 1'b0;

  always @(posedge clk) begin
    if (batch_begin) begin
      batch_starts++;
      busy_left = release_at_end ? 1000000 : busy_base + $urandom_range(busy_max);
    end
    if (ct_valid && ct_ready && release_at_end && accepted % COLUMNS == COLUMNS - 1) begin
      busy_left = busy_base + $urandom_range(busy_max);
    end
  end

  // ==========================================================================
  // Lane monitor
  // ==========================================================================

  int lane_batch  [LANES];
  int lane_next   [LANES];
  int pixels_seen = 0;

  always @(posedge clk) begin
    for (int k = 0; k < LANES; k++) begin
      if (lane_valid[k]) begin
        int column;
        int line;

        column = int'(lane_column[13*k +: 13]);
        line   = 8 * lane_batch[k] + k;
        if (column != lane_next[k] || line >= lines) begin
          $error("lane %0d: column %0d line %0d, expected column %0d", k, column, line, lane_next[k]);
          errors++;
        end else begin
          dots_got[line][column]  = lane_dot[k];
          dots_seen[line][column] = 1'b1;
          pixels_seen++;
        end

        if (column == COLUMNS - 1) begin
          lane_next[k]  = 0;
          lane_batch[k] = lane_batch[k] + 1;
        end else begin
          lane_next[k] = column + 1;
        end
      end
    end
  end

  // Row error links
  // Lane k must take p[c+1] with column c and p[0] in the step before
  // column 0: lane k-1's error for k > 0, lane 7's clamped error of the
  // batch before for lane 0.
  int error_table [LANES][COLUMNS];
  int in_batch    [LANES];
  int last_taken  [LANES];
  int link_errors = 0;
  int stored_table [COLUMNS];
  logic [15:0] monitor_rounding;

  function automatic int expected_row_error(int k, int index);
    if (index >= COLUMNS) begin
      return 0;
    end else if (k > 0) begin
      return error_table[k - 1][index];
    end else if (in_batch[0] == 0) begin
      return 0;
    end else begin
      return 8 * stored_table[index];
    end
  endfunction

  always @(posedge clk) begin
    if (job_start) begin
      monitor_rounding = cfg_dither_seed ^ 16'h8888;
      if (monitor_rounding == 16'd0) begin
        monitor_rounding = 16'h0001;
      end
    end
    if (step) begin
      for (int k = 0; k < LANES; k++) begin
        if (lane_out_valid[k]) begin
          error_table[k][int'(lane_out_column[13*k +: 13])] = int'($signed(lane_out_error[9*k +: 9]));
        end
      end
      if (lane_out_valid[LANES - 1]) begin
        stored_table[int'(lane_out_column[13*(LANES-1) +: 13])] = clamp6((int'($signed(lane_out_error[9*(LANES-1) +: 9])) + int'(monitor_rounding[2:0])) >>> 3);
        monitor_rounding = {monitor_rounding[14:0], monitor_rounding[15] ^ monitor_rounding[13] ^ monitor_rounding[12] ^ monitor_rounding[10]};
      end

      for (int k = 0; k < LANES; k++) begin
        int taken;
        int column;

        taken  = int'($signed(lane_in_prev_error[9*k +: 9]));
        column = int'(lane_in_column[13*k +: 13]);
        if (lane_in_valid[k]) begin
          if (column == 0 && last_taken[k] != expected_row_error(k, 0)) begin
            if (link_errors < 8) begin
              $display("lane %0d batch %0d: p[0] %0d, expected %0d", k, in_batch[k], last_taken[k], expected_row_error(k, 0));
            end
            link_errors++;
          end
          if (taken != expected_row_error(k, column + 1)) begin
            if (link_errors < 8) begin
              $display("lane %0d batch %0d column %0d: p[c+1] %0d, expected %0d", k, in_batch[k], column, taken, expected_row_error(k, column + 1));
            end
            link_errors++;
          end
          if (column == COLUMNS - 1) begin
            in_batch[k]++;
          end
        end
        last_taken[k] = taken;
      end
    end
  end

  // Depth from the job's first accepted beat to each lane's first pixel
  longint cycle = 0;
  longint first_accept = -1;
  longint first_pixel [LANES];

  always @(posedge clk) begin
    cycle++;
    if (ct_valid && ct_ready && first_accept < 0) begin
      first_accept = cycle;
    end
    for (int k = 0; k < LANES; k++) begin
      if (lane_valid[k] && first_pixel[k] < 0) begin
        first_pixel[k] = cycle;
      end
    end
  end

  // Cases reached: steps without a beat, and batches begun with the last
  // batch still in the lanes
  int flush_steps = 0;
  int overlapped = 0;
  int holds = 0;

  always @(posedge clk) begin
    if (step && !beat_valid) begin
      flush_steps++;
    end
    if (step && beat_valid && beat_first && lane_in_valid[LANES - 1]) begin
      overlapped++;
    end
    if (back_hold && (beat_valid || u_ingress.tail != 0)) begin
      holds++;
    end
  end

  // ==========================================================================
  // Job
  // ==========================================================================

  task automatic run_job(input int job_lines, input int skew_extra, input int seed_mode);
    int          timeout;
    logic [31:0] rdata;

    lines = job_lines;

    // Image: noise, flat tones and extremes
    for (int line = 0; line < lines; line++) begin
      for (int c = 0; c < COLUMNS; c++) begin
        case ((c / 700 + seed_mode) % 4)
          0       : image[line][c] = $urandom_range(255);
          1       : image[line][c] = 16 * ((c / 64) % 16);
          2       : image[line][c] = ($urandom_range(7) == 0) ? 255 : $urandom_range(40);
          default : image[line][c] = 200 + $urandom_range(55);
        endcase
        dots_seen[line][c] = 1'b0;
      end
    end

    // Map through the host port: weak and dead columns, dead pairs, both edges
    for (int w = 0; w < MAP_WORDS; w++) begin
      logic [31:0] word;
      for (int i = 0; i < 16; i++) begin
        int roll;
        roll = $urandom_range(99);
        word[2*i +: 2] = (roll < 70) ? 2'd0 : (roll < 85) ? 2'd1 : (roll < 93) ? 2'd2 : 2'd3;
      end
      if (w == 0) begin
        word[1:0] = 2'd2;
      end
      if (w == MAP_WORDS - 1) begin
        word[31:28] = 4'b1011;
      end
      map_words[w] = word;
      map_access(1'b1, w, word, rdata);
    end

    for (int w = 0; w < MAP_WORDS; w += 37) begin
      map_access(1'b0, w, '0, rdata);
      if (rdata !== map_words[w]) begin
        $error("map word %0d read %h, expected %h", w, rdata, map_words[w]);
        errors++;
      end
    end

    reference();

    for (int k = 0; k < LANES; k++) begin
      lane_batch[k] = 0;
      lane_next[k]  = 0;
      in_batch[k]   = 0;
    end
    link_errors = 0;
    flush_steps  = 0;
    overlapped   = 0;
    first_accept = -1;
    for (int k = 0; k < LANES; k++) begin
      first_pixel[k] = -1;
    end
    holds       = 0;
    pixels_seen = 0;

    @(negedge clk);
    cfg_lines      = 16'(job_lines);
    cfg_skew_extra = 2'(skew_extra);
    job_start      = 1'b1;
    @(negedge clk);
    job_start  = 1'b0;
    beat_index = 0;
    beat_total = (job_lines / 8) * COLUMNS;
    accepted   = 0;
    driving    = 1'b1;

    // Host traffic during the job on words the map does not use
    fork
      begin
        for (int i = 0; i < 20; i++) begin
          int          addr;
          logic [31:0] value;
          repeat ($urandom_range(400, 50)) @(negedge clk);
          addr  = 400 + $urandom_range(100);
          value = $urandom();
          map_access(1'b1, addr, value, rdata);
          map_access(1'b0, addr, '0, rdata);
          if (rdata !== value) begin
            $error("map word %0d read %h during job, expected %h", addr, rdata, value);
            errors++;
          end
          map_access(1'b0, 5 * i, '0, rdata);
          if (rdata !== map_words[5 * i]) begin
            $error("map word %0d read %h during job, expected %h", 5 * i, rdata, map_words[5 * i]);
            errors++;
          end
        end
      end
    join_none

    timeout = 0;
    while (pixels_seen < lines * COLUMNS && timeout < 400000) begin
      @(posedge clk);
      timeout++;
    end
    repeat (200) @(posedge clk);
    wait fork;
    driving  = 1'b0;
    ct_valid = 1'b0;

    if (pixels_seen != lines * COLUMNS) begin
      $error("job of %0d lines: %0d of %0d pixels seen", lines, pixels_seen, lines * COLUMNS);
      errors++;
    end

    if (accepted != beat_total) begin
      $error("%0d beats accepted, expected %0d", accepted, beat_total);
      errors++;
    end

    begin
      int mismatches;
      mismatches = 0;
      for (int line = 0; line < lines; line++) begin
        for (int c = 0; c < COLUMNS; c++) begin
          if (dots_seen[line][c] && dots_got[line][c] != dots_ref[line][c]) begin
            if (mismatches < 8) begin
              $display("dot mismatch line %0d column %0d: got %0d expected %0d",
                       line, c, dots_got[line][c], dots_ref[line][c]);
            end
            mismatches++;
          end
        end
      end
      if (mismatches != 0) begin
        $error("%0d dot mismatches", mismatches);
        errors++;
      end
      if (link_errors != 0) begin
        $error("%0d row error link mismatches", link_errors);
        errors++;
      end
      $display("job: %0d lines, skew extra %0d, %0d pixels checked, %0d dot mismatches, %0d link mismatches, %0d cycles",
               lines, skew_extra, pixels_seen, mismatches, link_errors, timeout);
      $display("     %0d steps without a beat, %0d batches begun over the last one's tail, %0d held cycles",
               flush_steps, overlapped, holds);
      $write("     first beat to lane_valid, cycles:");
      for (int k = 0; k < LANES; k++) begin
        $write(" %0d", first_pixel[k] - first_accept);
      end
      $write("\n");
    end
  endtask

  initial begin
    int seed;

    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));

    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    repeat (5) @(negedge clk);

    // Job 1: default weights, gaps, holds and batches held back
    cfg_weights     = 16'h1537;
    cfg_threshold   = 8'h80;
    cfg_dither_mask = 8'h0F;
    cfg_dither_seed = 16'hACE1;
    cfg_weak_gain   = 8'h40;
    gap_percent     = 3;
    hold_percent    = 10;
    release_at_end  = 1'b1;
    busy_base       = 0;
    busy_max        = 60;
    run_job(32, 0, 0);

    // Job 2: other weights, the largest skew, dither seed that gives zero
    cfg_weights     = 16'hF1E2;
    cfg_threshold   = 8'h70;
    cfg_dither_mask = 8'h3F;
    cfg_dither_seed = 16'h3333;
    cfg_weak_gain   = 8'hFF;
    gap_percent     = 10;
    hold_percent    = 30;
    release_at_end  = 1'b0;
    busy_base       = 0;
    busy_max        = 200;
    run_job(16, 3, 1);

    // Job 3: two batches back to back at the full input rate
    cfg_weights     = 16'h1537;
    cfg_threshold   = 8'h80;
    cfg_dither_mask = 8'h00;
    cfg_dither_seed = 16'h0000;
    cfg_weak_gain   = 8'h00;
    gap_percent     = 0;
    hold_percent    = 0;
    busy_base       = 0;
    busy_max        = 0;
    run_job(16, 1, 2);

    if (errors == 0) begin
      $display("FRONT PASS");
    end else begin
      $display("FRONT FAIL: %0d errors", errors);
      $fatal(1, "front unit test failed");
    end
    $finish;
  end

  initial begin
    #(12ns * 2000000);
    $fatal(1, "FRONT FAIL: watchdog");
  end

endmodule
