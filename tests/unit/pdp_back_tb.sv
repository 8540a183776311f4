// ============================================================================
// pdp_back_tb.sv : unit test of stitching, corner turn, ring and firing
// ============================================================================

`timescale 1ns/1ps

module pdp_back_tb;

  localparam int LANES   = 8;
  localparam int COLUMNS = 4928;

  // ==========================================================================
  // Clock, reset and stimulus
  // ==========================================================================

  logic          clk = 1'b0;
  logic          rst_n;

  always #6 clk = ~clk;

  logic          job_start;
  logic [15:0]   cfg_lines;
  logic [7:0]    cfg_stagger;
  logic [31:0]   cfg_offset;
  logic [23:0]   cfg_start_addr;
  logic [5:0]    cfg_rot_step;
  logic [191:0]  cfg_ramp;

  logic          batch_begin;
  logic [7:0]    lane_valid;
  logic [7:0]    lane_dot;
  logic [103:0]  lane_column;
  logic          batch_free;
  logic          back_hold;

  logic          line_start;
  logic [31:0]   fire_data;
  logic [1:0]    fire_die;
  logic [5:0]    fire_addr;
  logic          fire_sol;
  logic          fire_valid;
  logic          fire_ready;
  logic          job_busy;
  logic          ev_done;
  logic          ev_underrun;
  logic          ev_overrun;

  // ==========================================================================
  // Units
  // ==========================================================================

  logic [15:0]   group_valid;
  logic [15:0]   group_dot;
  logic [47:0]   group_row;
  logic [15:0]   group_first;
  logic [15:0]   group_last;
  logic [31:0]   group_die;
  logic [31:0]   group_byte;
  logic [7:0]    lane_line_end;
  logic [5:0]    queue_valid;
  logic [53:0]   queue_row;
  logic [11:0]   queue_byte;
  logic [47:0]   queue_data;
  logic [5:0]    queue_pop;
  logic          group_done;
  logic [4:0]    group_done_place;
  logic [15:0]   lines_begun;
  logic [18:0]   place_complete;
  logic          ring_empty;
  logic [15:0]   lines_sent;
  logic          read_valid;
  logic [2:0]    read_macro;
  logic [8:0]    read_row;
  logic [31:0]   read_data;
  logic [5:0]    ring_sram_req;
  logic [5:0]    ring_sram_we;
  logic [23:0]   ring_sram_wmask;
  logic [53:0]   ring_sram_addr;
  logic [191:0]  ring_sram_wdata;
  logic [191:0]  ring_sram_rdata;

  pdp_stitch u_stitch (
    .clk            (clk),
    .rst_n          (rst_n),
    .cfg_ramp       (cfg_ramp),
    .lane_valid     (lane_valid),
    .lane_dot       (lane_dot),
    .lane_column    (lane_column),
    .group_valid    (group_valid),
    .group_dot      (group_dot),
    .group_row      (group_row),
    .group_first    (group_first),
    .group_last     (group_last),
    .group_die      (group_die),
    .group_byte     (group_byte),
    .lane_line_end  (lane_line_end)
  );

  pdp_corner_turn u_corner_turn (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (1'b0),
    .job_start        (job_start),
    .group_valid      (group_valid),
    .group_dot        (group_dot),
    .group_row        (group_row),
    .group_first      (group_first),
    .group_last       (group_last),
    .group_die        (group_die),
    .group_byte       (group_byte),
    .lane_line_end    (lane_line_end),
    .back_hold        (back_hold),
    .queue_valid      (queue_valid),
    .queue_row        (queue_row),
    .queue_byte       (queue_byte),
    .queue_data       (queue_data),
    .queue_pop        (queue_pop),
    .group_done       (group_done),
    .group_done_place (group_done_place)
  );

  pdp_ring u_ring (
    .clk              (clk),
    .rst_n            (rst_n),
    .job_start        (job_start),
    .batch_begin      (batch_begin),
    .batch_free       (batch_free),
    .lines_begun      (lines_begun),
    .place_complete   (place_complete),
    .ring_empty       (ring_empty),
    .lines_sent       (lines_sent),
    .group_done       (group_done),
    .group_done_place (group_done_place),
    .queue_valid      (queue_valid),
    .queue_row        (queue_row),
    .queue_byte       (queue_byte),
    .queue_data       (queue_data),
    .queue_pop        (queue_pop),
    .read_valid       (read_valid),
    .read_macro       (read_macro),
    .read_row         (read_row),
    .read_data        (read_data),
    .ring_sram_req    (ring_sram_req),
    .ring_sram_we     (ring_sram_we),
    .ring_sram_wmask  (ring_sram_wmask),
    .ring_sram_addr   (ring_sram_addr),
    .ring_sram_wdata  (ring_sram_wdata),
    .ring_sram_rdata  (ring_sram_rdata)
  );

  pdp_fire_seq u_fire_seq (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (1'b0),
    .job_start       (job_start),
    .cfg_lines       (cfg_lines),
    .cfg_stagger     (cfg_stagger),
    .cfg_offset      (cfg_offset),
    .cfg_start_addr  (cfg_start_addr),
    .cfg_rot_step    (cfg_rot_step),
    .cfg_blank       (4'b0000),
    .line_start      (line_start),
    .fire_data       (fire_data),
    .fire_die        (fire_die),
    .fire_addr       (fire_addr),
    .fire_sol        (fire_sol),
    .fire_valid      (fire_valid),
    .fire_ready      (fire_ready),
    .job_busy        (job_busy),
    .ev_done         (ev_done),
    .ev_underrun     (ev_underrun),
    .ev_overrun      (ev_overrun),
    .lines_begun     (lines_begun),
    .place_complete  (place_complete),
    .ring_empty      (ring_empty),
    .lines_sent      (lines_sent),
    .read_valid      (read_valid),
    .read_macro      (read_macro),
    .read_row        (read_row),
    .read_data       (read_data)
  );

  for (genvar macro = 0; macro < 6; macro++) begin : g_ring
    pdp_sram_512x32 u_sram (
      .clk     (clk),
      .scan_en (1'b0),
      .req     (ring_sram_req[macro]),
      .we      (ring_sram_we[macro]),
      .wmask   (ring_sram_wmask[4*macro +: 4]),
      .addr    (ring_sram_addr[9*macro +: 9]),
      .wdata   (ring_sram_wdata[32*macro +: 32]),
      .rdata   (ring_sram_rdata[32*macro +: 32])
    );
  end

  // ==========================================================================
  // Reference of sections 7.1 to 7.3
  // ==========================================================================

  function automatic bit dot_of(int line, int column);
    int unsigned mix;
    mix = line * 32'h9E3779B1 + column * 32'h85EBCA77 + 32'h01234567;
    mix = mix ^ (mix >> 15);
    mix = mix * 32'h2C1B3C6D;
    mix = mix ^ (mix >> 12);
    return (mix & 32'hFF) < 32'(40 + (line * 37) % 180);
  endfunction

  int words_per_line = 40;
  int primitives     = 32;

  function automatic logic [31:0] fire_word(int die, int line, int address);
    logic [31:0] word;
    for (int primitive_index = 0; primitive_index < primitives; primitive_index++) begin
      int nozzle;
      bit dot;
      nozzle = 40 * primitive_index + address;
      dot    = dot_of(line, 1216 * die + nozzle);
      if (die < 3 && nozzle >= 1216) begin
        dot = dot & cfg_ramp[64 * die + nozzle - 1216];
      end
      if (die > 0 && nozzle < 64) begin
        dot = dot & !cfg_ramp[64 * (die - 1) + nozzle];
      end
      word[primitive_index] = dot;
    end
    return word;
  endfunction

  typedef struct packed {
    logic [1:0]  die;
    logic [5:0]  address;
    logic        sol;
    logic        blank;
    logic [15:0] line;
  } fire_t;

  fire_t expected [$];
  int    received;
  int    errors;
  int    underruns;
  int    overruns;
  int    dones;
  int    hold_cycles;

  // Expected words of strobe k; late marks dies whose line is sent as zeros
  task automatic expect_strobe(int strobe_index, bit [3:0] late);
    int order [4];
    for (int die = 0; die < 4; die++) begin
      order[die] = die;
    end
    for (int pass = 0; pass < 3; pass++) begin
      for (int position = 0; position < 3; position++) begin
        if (cfg_offset[8*order[position] +: 8] > cfg_offset[8*order[position + 1] +: 8]) begin
          int swap;
          swap                = order[position];
          order[position]     = order[position + 1];
          order[position + 1] = swap;
        end
      end
    end
    for (int position = 0; position < 4; position++) begin
      int die;
      int line;
      int start;
      die   = order[position];
      line  = strobe_index - int'(cfg_stagger[2*die +: 2]);
      start = (int'(cfg_start_addr[6*die +: 6]) + strobe_index * int'(cfg_rot_step)) % 40;
      for (int word = 0; word < words_per_line; word++) begin
        fire_t item;
        item.die     = 2'(die);
        item.address = 6'((start + word) % 40);
        item.sol     = (word == 0);
        item.blank   = (line < 0 || line >= int'(cfg_lines) || late[die]);
        item.line    = 16'(line);
        expected.push_back(item);
      end
    end
  endtask

  // ==========================================================================
  // Drivers on the falling edge, monitor
  // ==========================================================================

  bit fire_ready_low;
  int ready_percent;

  always @(negedge clk) begin
    fire_ready <= !fire_ready_low && (($urandom % 100) < ready_percent);
  end

  // Monitor on the rising edge, before the units' registers update
  always @(posedge clk) begin
    if (rst_n) begin
      if (fire_valid && fire_ready) begin
        if (received >= expected.size()) begin
          $error("unexpected fire word %0d: die %0d address %0d", received, fire_die, fire_addr);
          errors++;
        end else begin
          fire_t       item;
          logic [31:0] data;
          item = expected[received];
          data = item.blank ? 32'd0 : fire_word(int'(item.die), int'(item.line), int'(item.address));
          if ({fire_die, fire_addr, fire_sol, fire_data} !== {item.die, item.address, item.sol, data}) begin
            $display("MISMATCH fire word %0d: die %0d address %0d sol %0d data %08h, expected die %0d address %0d sol %0d data %08h",
                   received, fire_die, fire_addr, fire_sol, fire_data, item.die, item.address, item.sol, data);
            errors++;
          end
        end
        received++;
      end
      if (ev_underrun) begin
        underruns++;
      end
      if (ev_overrun) begin
        overruns++;
      end
      if (ev_done) begin
        dones++;
      end
      if (back_hold) begin
        hold_cycles++;
      end
    end
  end

  // Lanes skewed by SKEW steps, steps stop on back_hold and random gaps
  task automatic drive_batch(int batch, int skew, int gap_percent);
    int step;
    step = 0;
    while (step < COLUMNS + (LANES - 1) * skew) begin
      @(negedge clk);
      if (back_hold || (($urandom % 100) < gap_percent)) begin
        lane_valid  = '0;
        batch_begin = 1'b0;
      end else begin
        batch_begin = (step == 0);
        for (int lane = 0; lane < LANES; lane++) begin
          int column;
          column = step - lane * skew;
          if (column >= 0 && column < COLUMNS) begin
            lane_valid[lane]             = 1'b1;
            lane_column[13*lane +: 13]   = 13'(column);
            lane_dot[lane]               = dot_of(8 * batch + lane, column);
          end else begin
            lane_valid[lane]             = 1'b0;
          end
        end
        step++;
      end
    end
    @(negedge clk);
    lane_valid  = '0;
    batch_begin = 1'b0;
  endtask

  task automatic pulse_strobe();
    @(negedge clk);
    line_start = 1'b1;
    repeat (3) @(negedge clk);
    line_start = 1'b0;
  endtask

  task automatic wait_words(int count);
    int cycles;
    cycles = 0;
    while (received < count) begin
      @(negedge clk);
      cycles++;
      if (cycles > 20000) begin
        $error("timeout waiting for fire word %0d, got %0d", count, received);
        $finish;
      end
    end
  endtask

  task automatic start_job(int lines, logic [7:0] stagger, logic [31:0] offset, logic [23:0] start_addr,
                           logic [5:0] rot_step);
    @(negedge clk);
    cfg_lines      = 16'(lines);
    cfg_stagger    = stagger;
    cfg_offset     = offset;
    cfg_start_addr = start_addr;
    cfg_rot_step   = rot_step;
    for (int word = 0; word < 6; word++) begin
      cfg_ramp[32*word +: 32] = $urandom;
    end
    job_start = 1'b1;
    @(negedge clk);
    job_start = 1'b0;
    received  = 0;
    expected.delete();
  endtask

  task automatic wait_done();
    int cycles;
    cycles = 0;
    while (job_busy) begin
      @(negedge clk);
      cycles++;
      if (cycles > 20000) begin
        $error("timeout waiting for job end");
        $finish;
      end
    end
    repeat (2) @(negedge clk);
  endtask

  // ==========================================================================
  // Runs
  // ==========================================================================

  initial begin
    rst_n          = 1'b0;
    job_start      = 1'b0;
    batch_begin    = 1'b0;
    lane_valid     = '0;
    lane_dot       = '0;
    lane_column    = '0;
    line_start     = 1'b0;
    fire_ready_low = 1'b0;
    ready_percent  = 70;
    cfg_lines      = '0;
    cfg_stagger    = '0;
    cfg_offset     = '0;
    cfg_start_addr = '0;
    cfg_rot_step   = '0;
    cfg_ramp       = '0;
    errors         = 0;
    underruns      = 0;
    overruns       = 0;
    dones          = 0;
    hold_cycles    = 0;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(negedge clk);

    // Job 1: staggers 0 1 2 3, order by offset 1 3 0 2, late lines, overrun
    start_job(16, {2'd3, 2'd2, 2'd1, 2'd0}, {8'd40, 8'd10, 8'd0, 8'd40}, {6'd17, 6'd39, 6'd0, 6'd5}, 6'd7);
    // Strobe before line 0 is written: not counted
    pulse_strobe();
    if (!batch_free) begin
      @(negedge clk);
    end
    drive_batch(0, 5, 10);
    repeat (1200) @(negedge clk);

    for (int strobe_index = 0; strobe_index < 8; strobe_index++) begin
      expect_strobe(strobe_index, 4'b0000);
      pulse_strobe();
      wait_words(160 * (strobe_index + 1));
      repeat (20) @(negedge clk);
    end

    // Strobes 8 and 9 before batch 1: die 0 lines 8 and 9, die 1 line 8 late
    expect_strobe(8, 4'b0001);
    pulse_strobe();
    wait_words(160 * 9);
    expect_strobe(9, 4'b0011);
    pulse_strobe();
    wait_words(160 * 10);
    if (underruns != 2) begin
      $display("MISMATCH underrun events %0d, expected 2", underruns);
      errors++;
    end

    if (!batch_free) begin
      $display("MISMATCH batch_free low before batch 1");
      errors++;
    end
    drive_batch(1, 5, 10);
    repeat (1200) @(negedge clk);

    expect_strobe(10, 4'b0000);
    pulse_strobe();
    wait_words(160 * 11);

    // Strobe 11 stalls, 12 is held, 13 is skipped
    fire_ready_low = 1'b1;
    expect_strobe(11, 4'b0000);
    pulse_strobe();
    repeat (300) @(negedge clk);
    expect_strobe(12, 4'b0000);
    pulse_strobe();
    repeat (300) @(negedge clk);
    pulse_strobe();
    repeat (50) @(negedge clk);
    if (overruns != 1) begin
      $display("MISMATCH overrun events %0d, expected 1", overruns);
      errors++;
    end
    fire_ready_low = 1'b0;
    wait_words(160 * 13);

    for (int strobe_index = 14; strobe_index < 19; strobe_index++) begin
      expect_strobe(strobe_index, 4'b0000);
      pulse_strobe();
      wait_words(160 * (strobe_index - 1));
      repeat (20) @(negedge clk);
    end
    wait_done();
    if (dones != 1 || !ring_empty || lines_begun != 16'd16) begin
      $display("MISMATCH job 1 end: done %0d, ring empty %0d, lines begun %0d", dones, ring_empty, lines_begun);
      errors++;
    end
    pulse_strobe();
    repeat (100) @(negedge clk);
    if (received != 160 * 18 || received != expected.size()) begin
      $display("MISMATCH job 1: %0d words, expected %0d", received, expected.size());
      errors++;
    end
    $display("job 1: %0d fire words, %0d underrun, %0d overrun, %0d hold cycles",
             received, underruns, overruns, hold_cycles);

    // Job 2: staggers all 3, equal offsets, batch 1 written while firing,
    // each strobe held while the one before is sent
    ready_percent = 85;
    start_job(16, {2'd3, 2'd3, 2'd3, 2'd3}, {8'd0, 8'd0, 8'd0, 8'd0}, {6'd0, 6'd1, 6'd2, 6'd3}, 6'd39);
    drive_batch(0, 7, 0);
    repeat (1200) @(negedge clk);
    fork
      begin
        drive_batch(1, 7, 5);
      end
      begin
        repeat (30) @(negedge clk);
        if (batch_free) begin
          $display("MISMATCH batch_free high while lines 0 to 4 are held");
          errors++;
        end

        // Writes blocked for 900 cycles: queues and groups fill, steps stop
        repeat (2000) @(negedge clk);
        force queue_pop = 6'b000000;
        repeat (900) @(negedge clk);
        release queue_pop;
      end
      begin
        expect_strobe(0, 4'b0000);
        pulse_strobe();
        wait_words(20);
        for (int strobe_index = 1; strobe_index < 8; strobe_index++) begin
          expect_strobe(strobe_index, 4'b0000);
          pulse_strobe();
          wait_words(160 * strobe_index + 20);
        end
      end
    join
    repeat (1200) @(negedge clk);
    for (int strobe_index = 8; strobe_index < 19; strobe_index++) begin
      expect_strobe(strobe_index, 4'b0000);
      pulse_strobe();
      wait_words(160 * strobe_index + 20);
    end
    wait_done();
    if (dones != 2 || received != 160 * 19 || underruns != 2 || overruns != 1 || hold_cycles == 0) begin
      $display("MISMATCH job 2 end: done %0d, words %0d, underrun %0d, overrun %0d, hold cycles %0d",
             dones, received, underruns, overruns, hold_cycles);
      errors++;
    end
    $display("job 2: %0d fire words, %0d hold cycles", received, hold_cycles);

    if (errors == 0) begin
      $display("UNIT PASS");
    end else begin
      $error("UNIT FAIL %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #5ms;
    $error("watchdog");
    $display("UNIT FAIL watchdog");
    $finish;
  end

endmodule
