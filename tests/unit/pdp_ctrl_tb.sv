// ============================================================================
// pdp_ctrl_tb.sv : unit test of the register file and crossing
// ============================================================================

`timescale 1ns/1ps

module pdp_ctrl_tb;

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  logic pclk        = 1'b0;
  logic hclk        = 1'b0;
  logic prst_n_pin  = 1'b0;
  logic hresetn_pin = 1'b0;
  logic scan_mode   = 1'b0;
  logic prst_n;
  logic hrst_n;

  int   phase_ps;
  int   seed;

  initial begin
    if (!$value$plusargs("phase_ps=%d", phase_ps)) begin
      phase_ps = 0;
    end
    #(phase_ps / 1000.0);
    forever #10 hclk = !hclk;
  end

  initial begin
    forever #6 pclk = !pclk;
  end

  pdp_reset_sync u_prst_sync (
    .clk        (pclk),
    .rst_n      (prst_n_pin),
    .scan_mode  (scan_mode),
    .rst_sync_n (prst_n)
  );

  pdp_reset_sync u_hrst_sync (
    .clk        (hclk),
    .rst_n      (hresetn_pin),
    .scan_mode  (scan_mode),
    .rst_sync_n (hrst_n)
  );

  // ==========================================================================
  // Units under test
  // ==========================================================================

  logic         hsel   = 1'b0;
  logic [11:0]  haddr  = '0;
  logic [1:0]   htrans = 2'b00;
  logic         hwrite = 1'b0;
  logic [2:0]   hsize  = 3'd2;
  logic [31:0]  hwdata = '0;
  logic         hreadyout;
  logic         hresp;
  logic [31:0]  hrdata;
  logic         irq;

  logic         host_start;
  logic         host_start_pending;
  logic         host_busy;
  logic         host_pready;
  logic         host_done_event;
  logic         host_underrun_event;
  logic         host_overrun_event;
  logic         host_map_launch;
  logic         host_map_write;
  logic [8:0]   host_map_addr;
  logic [31:0]  host_map_wdata;
  logic         host_map_done;
  logic [31:0]  host_map_rdata;
  logic [15:0]  reg_lines;
  logic [15:0]  reg_weights;
  logic [7:0]   reg_threshold;
  logic [7:0]   reg_dither_mask;
  logic [15:0]  reg_dither_seed;
  logic [7:0]   reg_weak_gain;
  logic [1:0]   reg_skew_extra;
  logic [7:0]   reg_stagger;
  logic [31:0]  reg_offset;
  logic [23:0]  reg_start_addr;
  logic [5:0]   reg_rot_step;
  logic [3:0]   reg_blank;
  logic [191:0] reg_ramp;

  logic         job_start;
  logic [15:0]  cfg_lines;
  logic [15:0]  cfg_weights;
  logic [7:0]   cfg_threshold;
  logic [7:0]   cfg_dither_mask;
  logic [15:0]  cfg_dither_seed;
  logic [7:0]   cfg_weak_gain;
  logic [1:0]   cfg_skew_extra;
  logic [7:0]   cfg_stagger;
  logic [31:0]  cfg_offset;
  logic [23:0]  cfg_start_addr;
  logic [5:0]   cfg_rot_step;
  logic [3:0]   cfg_blank;
  logic [191:0] cfg_ramp;
  logic         job_busy;
  logic         ev_done;
  logic         ev_underrun = 1'b0;
  logic         ev_overrun  = 1'b0;
  logic         map_req;
  logic         map_write;
  logic [8:0]   map_addr;
  logic [31:0]  map_wdata;
  logic         map_ack;
  logic [31:0]  map_rdata;

  logic [15:0]  cycles_per_line = 16'd4;
  logic [7:0]   map_delay       = 8'd2;
  int           stub_jobs;
  int           stub_maps;

  pdp_ahb_regs u_regs (
    .hclk                (hclk),
    .hrst_n              (hrst_n),
    .hresetn_pin         (hresetn_pin),
    .hsel                (hsel),
    .haddr               (haddr),
    .htrans              (htrans),
    .hwrite              (hwrite),
    .hsize               (hsize),
    .hwdata              (hwdata),
    .hready              (hreadyout),
    .hreadyout           (hreadyout),
    .hresp               (hresp),
    .hrdata              (hrdata),
    .irq                 (irq),
    .host_start          (host_start),
    .host_start_pending  (host_start_pending),
    .host_busy           (host_busy),
    .host_pready         (host_pready),
    .host_done_event     (host_done_event),
    .host_underrun_event (host_underrun_event),
    .host_overrun_event  (host_overrun_event),
    .host_map_launch     (host_map_launch),
    .host_map_write      (host_map_write),
    .host_map_addr       (host_map_addr),
    .host_map_wdata      (host_map_wdata),
    .host_map_done       (host_map_done),
    .host_map_rdata      (host_map_rdata),
    .reg_lines           (reg_lines),
    .reg_weights         (reg_weights),
    .reg_threshold       (reg_threshold),
    .reg_dither_mask     (reg_dither_mask),
    .reg_dither_seed     (reg_dither_seed),
    .reg_weak_gain       (reg_weak_gain),
    .reg_skew_extra      (reg_skew_extra),
    .reg_stagger         (reg_stagger),
    .reg_offset          (reg_offset),
    .reg_start_addr      (reg_start_addr),
    .reg_rot_step        (reg_rot_step),
    .reg_blank           (reg_blank),
    .reg_ramp            (reg_ramp)
  );

  pdp_cfg_cdc u_cdc (
    .pclk                (pclk),
    .prst_n              (prst_n),
    .hclk                (hclk),
    .hrst_n              (hrst_n),
    .prst_n_pin          (prst_n_pin),
    .hresetn_pin         (hresetn_pin),
    .scan_mode           (scan_mode),
    .scan_en             (1'b0),
    .host_start          (host_start),
    .host_start_pending  (host_start_pending),
    .host_busy           (host_busy),
    .host_pready         (host_pready),
    .host_done_event     (host_done_event),
    .host_underrun_event (host_underrun_event),
    .host_overrun_event  (host_overrun_event),
    .host_map_launch     (host_map_launch),
    .host_map_write      (host_map_write),
    .host_map_addr       (host_map_addr),
    .host_map_wdata      (host_map_wdata),
    .host_map_done       (host_map_done),
    .host_map_rdata      (host_map_rdata),
    .reg_lines           (reg_lines),
    .reg_weights         (reg_weights),
    .reg_threshold       (reg_threshold),
    .reg_dither_mask     (reg_dither_mask),
    .reg_dither_seed     (reg_dither_seed),
    .reg_weak_gain       (reg_weak_gain),
    .reg_skew_extra      (reg_skew_extra),
    .reg_stagger         (reg_stagger),
    .reg_offset          (reg_offset),
    .reg_start_addr      (reg_start_addr),
    .reg_rot_step        (reg_rot_step),
    .reg_blank           (reg_blank),
    .reg_ramp            (reg_ramp),
    .job_start           (job_start),
    .cfg_lines           (cfg_lines),
    .cfg_weights         (cfg_weights),
    .cfg_threshold       (cfg_threshold),
    .cfg_dither_mask     (cfg_dither_mask),
    .cfg_dither_seed     (cfg_dither_seed),
    .cfg_weak_gain       (cfg_weak_gain),
    .cfg_skew_extra      (cfg_skew_extra),
    .cfg_stagger         (cfg_stagger),
    .cfg_offset          (cfg_offset),
    .cfg_start_addr      (cfg_start_addr),
    .cfg_rot_step        (cfg_rot_step),
    .cfg_blank           (cfg_blank),
    .cfg_ramp            (cfg_ramp),
    .job_busy            (job_busy),
    .ev_done             (ev_done),
    .ev_underrun         (ev_underrun),
    .ev_overrun          (ev_overrun),
    .map_req             (map_req),
    .map_write           (map_write),
    .map_addr            (map_addr),
    .map_wdata           (map_wdata),
    .map_ack             (map_ack),
    .map_rdata           (map_rdata)
  );

  pdp_ctrl_print_stub u_stub (
    .clk             (pclk),
    .rst_n           (prst_n),
    .job_start       (job_start),
    .cfg_lines       (cfg_lines),
    .cycles_per_line (cycles_per_line),
    .job_busy        (job_busy),
    .ev_done         (ev_done),
    .map_req         (map_req),
    .map_write       (map_write),
    .map_addr        (map_addr),
    .map_wdata       (map_wdata),
    .map_delay       (map_delay),
    .map_ack         (map_ack),
    .map_rdata       (map_rdata),
    .job_count       (stub_jobs),
    .map_count       (stub_maps)
  );

  // ==========================================================================
  // Checking
  // ==========================================================================

  int failures = 0;
  int checks   = 0;

  task automatic check(input bit condition, input string message);
    checks++;
    if (!condition) begin
      failures++;
      $display("FAIL %0t: %s", $time, message);
    end
  endtask

  // Register model
  localparam int          WORDS    = 22;
  localparam logic [31:0] ID_VALUE = 32'h5044_0101;

  logic [31:0] model      [WORDS];
  logic [31:0] model_mask [WORDS];

  task automatic model_reset();
    for (int word = 0; word < WORDS; word++) begin
      model[word]      = '0;
      model_mask[word] = '0;
    end
    model[0]       = ID_VALUE;
    model[5]       = 32'h0000_1537;
    model[6]       = 32'h0000_0F80;
    model[7]       = 32'h0000_ACE1;
    model[8]       = 32'h0000_0040;
    model[9]       = 32'h0000_0001;
    model[16]      = 32'hFFFF_FFFF;
    model[18]      = 32'hFFFF_FFFF;
    model[20]      = 32'hFFFF_FFFF;
    model_mask[3]  = 32'h0000_000E;
    model_mask[4]  = 32'h0000_FFF8;
    model_mask[5]  = 32'h0000_FFFF;
    model_mask[6]  = 32'h0003_FFFF;
    model_mask[7]  = 32'h0000_FFFF;
    model_mask[8]  = 32'h0000_00FF;
    model_mask[9]  = 32'h0000_003F;
    for (int die = 12; die < 16; die++) begin
      model_mask[die] = 32'h013F_FF03;
    end
    for (int word = 16; word < 22; word++) begin
      model_mask[word] = 32'hFFFF_FFFF;
    end
  endtask

  function automatic logic [5:0] clamp(input logic [5:0] value);
    clamp = (value > 6'd39) ? 6'd39 : value;
  endfunction

  function automatic void model_write(input int word, input logic [31:0] data);
    logic [31:0] value;
    if (word < 3) begin
      return;
    end
    value = data & model_mask[word];
    if (word == 9) begin
      value[5:0] = clamp(value[5:0]);
    end
    if (word >= 12 && word < 16) begin
      value[21:16] = clamp(value[21:16]);
    end
    model[word] = value;
  endfunction

  function automatic logic [335:0] model_config();
    logic [191:0] ramp;
    logic [7:0]   stagger;
    logic [31:0]  offset;
    logic [23:0]  start_addr;
    for (int word = 0; word < 6; word++) begin
      ramp[32*word +: 32] = model[16 + word];
    end
    for (int die = 0; die < 4; die++) begin
      stagger[2*die +: 2]    = model[12 + die][1:0];
      offset[8*die +: 8]     = model[12 + die][15:8];
      start_addr[6*die +: 6] = model[12 + die][21:16];
    end
    model_config = {model[4][15:0], model[5][15:0], model[6][7:0], model[6][15:8], model[7][15:0],
                    model[8][7:0], model[6][17:16], stagger, offset, start_addr, model[9][5:0], ramp};
  endfunction

  logic [335:0] shadow;
  logic [335:0] shadow_seen;
  logic [335:0] shadow_expected;
  logic [335:0] shadow_at_start;
  int           shadow_wait = 0;
  bit           shadow_cut  = 1'b0;
  int           job_starts  = 0;

  assign shadow = {cfg_lines, cfg_weights, cfg_threshold, cfg_dither_mask, cfg_dither_seed, cfg_weak_gain,
                   cfg_skew_extra, cfg_stagger, cfg_offset, cfg_start_addr, cfg_rot_step, cfg_ramp};

  // Shadow loads two edges before job_start, to the configuration last
  // written, and at no other time. hresetn asserted in between may cancel
  // the job_start, since a START pass cut by it may or may not start a job.
  always @(negedge pclk) begin
    if (!prst_n) begin
      shadow_seen = shadow;
      shadow_wait = 0;
    end else if (job_start) begin
      job_starts++;
      check(shadow == shadow_expected, "shadow configuration at job_start");
      shadow_at_start = shadow;
      shadow_seen     = shadow;
      shadow_wait     = 0;
    end else if (shadow_wait == 1) begin
      check(shadow_cut, "shadow configuration loaded without job_start two edges later");
      shadow_wait = 0;
    end else if (shadow_wait > 1) begin
      check(shadow == shadow_seen, "shadow configuration changed while a job_start was due");
      shadow_cut = shadow_cut | !hresetn_pin;
      shadow_wait--;
    end else if (shadow != shadow_seen) begin
      shadow_seen = shadow;
      shadow_cut  = !hresetn_pin;
      shadow_wait = 2;
    end
  end

  // Fabric cycle count and event times
  int hclk_cycle     = 0;
  int underrun_cycle = -1;

  always @(posedge hclk) begin
    hclk_cycle <= hclk_cycle + 1;
  end

  always @(negedge hclk) begin
    if (host_underrun_event) begin
      underrun_cycle = hclk_cycle;
    end
  end

  // BUSY never drops for a moment between START and the end of the job
  int busy_low = 100;

  always @(negedge hclk) begin
    if (host_busy) begin
      if (busy_low > 0) begin
        check(busy_low >= 3, $sformatf("BUSY dropped for %0d cycles", busy_low));
      end
      busy_low = 0;
    end else begin
      busy_low++;
    end
  end

  // PREADY bounds against the print reset
  realtime print_reset_time   = 0;
  realtime print_release_time = 0;
  int      pready_falls       = 0;
  int      pready_rises       = 0;

  always @(negedge prst_n_pin) begin
    print_reset_time = $realtime;
  end

  always @(posedge prst_n) begin
    print_release_time = $realtime;
  end

  bit print_caused = 1'b1;
  bit pready_last   = 1'b0;

  always @(host_pready) begin
    if (pready_last && host_pready === 1'b0) begin
      print_caused = !prst_n_pin;
      if (print_caused) begin
        pready_falls++;
        check($realtime - print_reset_time <= 3 * 20, "PREADY falls within three hclk cycles of prst_n");
      end
    end
    if (!pready_last && host_pready === 1'b1 && print_caused) begin
      pready_rises++;
      check($realtime - print_release_time <= 8 * 20, "PREADY rises within eight hclk cycles of the print release");
    end
    pready_last = (host_pready === 1'b1);
  end

  // Outputs while hresetn is asserted
  always @(negedge hclk) begin
    if (!hresetn_pin) begin
      check(hreadyout && !hresp && hrdata == 0 && !irq, "outputs while hresetn is asserted");
    end
  end

  // ==========================================================================
  // Bus master
  // ==========================================================================

  localparam logic [1:0] NONSEQ = 2'b10;
  localparam logic [1:0] IDLE   = 2'b00;

  task automatic step();
    @(posedge hclk);
    #1;
  endtask

  int last_waits;
  int last_holds;
  int last_commit_cycle;
  int last_address_cycle;
  bit last_aborted;

  // One transfer, address phase in the current cycle. Checks the two-cycle
  // ERROR response and gives up if hresetn is asserted meanwhile.
  task automatic bus_access(input bit write, input logic [11:0] address, input logic [2:0] size,
                            input logic [31:0] data, output logic [31:0] rdata, output bit error);
    bit error_first;
    hsel         = 1'b1;
    haddr        = address;
    htrans       = NONSEQ;
    hwrite       = write;
    hsize        = size;
    last_aborted = 1'b0;
    last_waits   = 0;
    last_holds   = 0;
    error        = 1'b0;
    rdata        = '0;
    while (!hreadyout) begin
      last_holds++;
      step();
    end
    last_address_cycle = hclk_cycle;
    step();
    hsel   = 1'b0;
    htrans = IDLE;
    hwdata = data;
    error_first = 1'b0;
    while (!hreadyout) begin
      if (!hresetn_pin) begin
        last_aborted = 1'b1;
        return;
      end
      if (hresp) begin
        check(!error_first, "ERROR first cycle lasts one cycle");
        error_first = 1'b1;
      end
      last_waits++;
      step();
    end
    if (!hresetn_pin) begin
      last_aborted = 1'b1;
      return;
    end
    error = hresp;
    rdata = hrdata;
    last_commit_cycle = hclk_cycle;
    if (hresp) begin
      check(error_first, "ERROR response has a first cycle with hreadyout low");
    end else begin
      check(!error_first, "OKAY after an ERROR first cycle");
    end
    step();
  endtask

  task automatic write_reg(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] rdata;
    bit          error;
    bus_access(1'b1, address, 3'd2, data, rdata, error);
    check(!error, $sformatf("write 0x%03h OKAY", address));
    if (address < 12'h058) begin
      model_write(int'(address[11:2]), data);
    end
  endtask

  task automatic read_reg(input logic [11:0] address, output logic [31:0] rdata);
    bit error;
    bus_access(1'b0, address, 3'd2, '0, rdata, error);
    check(!error, $sformatf("read 0x%03h OKAY", address));
  endtask

  task automatic expect_reg(input logic [11:0] address, input logic [31:0] expected);
    logic [31:0] rdata;
    read_reg(address, rdata);
    check(rdata == expected, $sformatf("read 0x%03h = 0x%08h, expected 0x%08h", address, rdata, expected));
  endtask

  task automatic check_model();
    for (int word = 0; word < WORDS; word++) begin
      if (word != 1 && word != 2) begin
        expect_reg(12'(4 * word), model[word]);
      end
    end
  endtask

  task automatic map_access(input bit write, input logic [8:0] word, input logic [31:0] data,
                            output logic [31:0] rdata, output bit error);
    bus_access(write, {1'b1, word, 2'b00}, 3'd2, data, rdata, error);
  endtask

  // Start write with the STATUS read in its data phase
  task automatic start_and_status(output logic [31:0] status);
    hsel   = 1'b1;
    haddr  = 12'h004;
    htrans = NONSEQ;
    hwrite = 1'b1;
    hsize  = 3'd2;
    while (!hreadyout) begin
      step();
    end
    step();
    haddr  = 12'h008;
    hwrite = 1'b0;
    hwdata = 32'h1;
    while (!hreadyout) begin
      step();
    end
    step();
    hsel   = 1'b0;
    htrans = IDLE;
    while (!hreadyout) begin
      step();
    end
    check(!hresp, "STATUS read after START OKAY");
    status = hrdata;
    step();
  endtask

  task automatic wait_pready();
    logic [31:0] status;
    int          polls = 0;
    do begin
      read_reg(12'h008, status);
      polls++;
    end while (!status[4] && polls < 100);
    check(status[4] == 1'b1, "PREADY rises");
  endtask

  task automatic wait_job_start(input int earlier);
    int cycles = 0;
    while (job_starts == earlier && cycles < 40) begin
      step();
      cycles++;
    end
    check(job_starts == earlier + 1, "job started");
  endtask

  task automatic wait_job_end(output logic [31:0] status);
    int polls = 0;
    do begin
      read_reg(12'h008, status);
      polls++;
    end while (status[0] && polls < 2000);
    check(status[0] == 1'b0, "BUSY falls");
  endtask

  task automatic pulse_print(input int which);
    @(posedge pclk);
    #1;
    if (which == 0) begin
      ev_underrun = 1'b1;
    end else begin
      ev_overrun = 1'b1;
    end
    @(posedge pclk);
    #1;
    ev_underrun = 1'b0;
    ev_overrun  = 1'b0;
  endtask

  // Short job that no reset cuts, flags cleared after it
  task automatic short_job();
    logic [31:0] status;
    int          starts;
    cycles_per_line = 16'd2;
    write_reg(12'h010, 32'd8);
    shadow_expected = model_config();
    starts = job_starts;
    write_reg(12'h004, 32'h1);
    wait_job_end(status);
    check(status[1] == 1'b1 && job_starts == starts + 1, "short job ends with DONE");
    write_reg(12'h008, 32'hE);
  endtask

  // Release 1 ns after an hclk edge, as AHB-Lite requires
  task automatic fabric_release();
    repeat (3) step();
    model_reset();
    hresetn_pin = 1'b1;
    step();
    wait_pready();
  endtask

  task automatic print_release();
    repeat (5) @(posedge pclk);
    #3.7;
    prst_n_pin = 1'b1;
    wait_pready();
  endtask

  // STATUS read at every hclk edge, address phases back to back, until BUSY
  // reads 0
  task automatic status_stream(input string name, output logic [31:0] status, output int reads);
    reads  = 0;
    hsel   = 1'b1;
    haddr  = 12'h008;
    htrans = NONSEQ;
    hwrite = 1'b0;
    hsize  = 3'd2;
    while (!hreadyout) begin
      step();
    end
    step();
    forever begin
      check(hreadyout && !hresp, "back-to-back STATUS read done at once with OKAY");
      status = hrdata;
      reads++;
      check(status[0] || status[1], $sformatf("%s: STATUS 0x%08h, BUSY reads 0 before DONE reads 1", name, status));
      if (!status[0] || reads >= 2000) begin
        hsel   = 1'b0;
        htrans = IDLE;
        step();
        break;
      end
      step();
    end
  endtask

  // ==========================================================================
  // Tests
  // ==========================================================================

  task automatic test_reset_values();
    logic [31:0] rdata;
    check_model();
    expect_reg(12'h004, 32'h0);
    expect_reg(12'h008, 32'h10);
    expect_reg(12'h028, 32'h0);
    expect_reg(12'h058, 32'h0);
    expect_reg(12'h7FC, 32'h0);
    check(irq == 1'b0, "irq low after reset");
    read_reg(12'h000, rdata);
  endtask

  task automatic test_register_fields();
    logic [31:0] values [5] = '{32'hFFFF_FFFF, 32'h0000_0000, 32'hA5A5_5A5A, 32'h0000_0028, 32'h0027_0027};
    for (int pass = 0; pass < 5; pass++) begin
      for (int word = 3; word < WORDS; word++) begin
        write_reg(12'(4 * word), values[pass] ^ (32'(word) << 24));
      end
      check_model();
    end

    // Clamps at the edge
    write_reg(12'h024, 32'd39);
    write_reg(12'h030, 32'h0028_0000);
    write_reg(12'h034, 32'h003F_0000);
    write_reg(12'h038, 32'h0026_0000);
    write_reg(12'h03C, 32'h0027_0000);
    check_model();

    // Read-only and empty words ignore writes
    write_reg(12'h000, 32'h0);
    write_reg(12'h02C, 32'hFFFF_FFFF);
    write_reg(12'h400, 32'hFFFF_FFFF);
    expect_reg(12'h000, ID_VALUE);
    expect_reg(12'h02C, 32'h0);
    expect_reg(12'h400, 32'h0);
  endtask

  task automatic test_errors();
    logic [31:0] rdata;
    bit          error;
    logic [11:0] addresses [6] = '{12'h014, 12'h015, 12'h016, 12'h017, 12'h802, 12'h008};
    logic [2:0]  sizes     [4] = '{3'd0, 3'd1, 3'd3, 3'd2};
    for (int index = 0; index < 6; index++) begin
      for (int size = 0; size < 4; size++) begin
        if (addresses[index][1:0] != 0 || sizes[size] != 3'd2) begin
          bus_access(1'b1, addresses[index], sizes[size], 32'h0000_0E0E, rdata, error);
          check(error && last_waits == 1, $sformatf("write size %0d at 0x%03h ends with ERROR", sizes[size], addresses[index]));
          bus_access(1'b0, addresses[index], sizes[size], '0, rdata, error);
          check(error && last_waits == 1, $sformatf("read size %0d at 0x%03h ends with ERROR", sizes[size], addresses[index]));
        end
      end
    end
    check_model();
    expect_reg(12'h008, 32'h10);
  endtask

  int map_waits_least = 1000;
  int map_waits_most  = 0;

  task automatic test_map(input int count);
    logic [31:0] words [16];
    logic [8:0]  places [16];
    logic [31:0] rdata;
    bit          error;
    for (int index = 0; index < count; index++) begin
      places[index] = (index == 0) ? 9'd0 : (index == 1) ? 9'd511 : 9'($urandom_range(2, 510));
      for (int other = 0; other < index; other++) begin
        if (places[other] == places[index]) begin
          places[index] = places[index] ^ 9'h100;
        end
      end
      words[index] = $urandom();
      map_delay    = 8'($urandom_range(0, 6));
      map_access(1'b1, places[index], words[index], rdata, error);
      check(!error && last_waits > 0 && last_waits <= 40, $sformatf("map write %0d OKAY in %0d waits", places[index], last_waits));
      map_waits_least = (last_waits < map_waits_least) ? last_waits : map_waits_least;
      map_waits_most  = (last_waits > map_waits_most) ? last_waits : map_waits_most;
    end
    for (int index = count - 1; index >= 0; index--) begin
      map_delay = 8'($urandom_range(0, 6));
      map_access(1'b0, places[index], '0, rdata, error);
      check(!error && rdata == words[index], $sformatf("map read %0d = 0x%08h, expected 0x%08h", places[index], rdata, words[index]));
    end
  endtask

  task automatic write_job_config(input int lines);
    write_reg(12'h010, 32'(lines));
    write_reg(12'h014, $urandom());
    write_reg(12'h018, $urandom());
    write_reg(12'h01C, $urandom());
    write_reg(12'h020, $urandom());
    write_reg(12'h024, $urandom());
    for (int word = 12; word < 22; word++) begin
      write_reg(12'(4 * word), $urandom());
    end
  endtask

  task automatic test_start();
    logic [31:0] status;
    logic [31:0] rdata;
    bit          error;
    int          starts;

    // START with N = 0 is ignored
    write_reg(12'h010, 32'h7);
    starts = job_starts;
    write_reg(12'h004, 32'h1);
    expect_reg(12'h008, 32'h10);
    repeat (20) step();
    check(job_starts == starts, "START with N = 0 ignored");

    // START hands the configuration over, BUSY from the next cycle
    cycles_per_line = 16'd3;
    write_reg(12'h00C, 32'hE);
    write_job_config(24);
    shadow_expected = model_config();
    start_and_status(status);
    check(status[0] == 1'b1, "BUSY reads 1 in the cycle after START");

    // A configuration write during the handover waits, and counts for the next job
    bus_access(1'b1, 12'h014, 3'd2, 32'h0000_4321, rdata, error);
    check(!error && last_waits > 0, $sformatf("configuration write during handover waits (%0d)", last_waits));
    model_write(5, 32'h0000_4321);
    check(job_starts == starts + 1, "one job_start");

    // START while BUSY is ignored
    write_reg(12'h004, 32'h1);
    write_reg(12'h01C, 32'h0000_5555);
    do begin
      read_reg(12'h008, status);
      check(status[3:1] == 3'b000 || status[0] == 1'b0, "DONE not before BUSY falls");
    end while (status[0]);
    check(status[1] == 1'b1, "DONE set when BUSY falls");
    check(job_starts == starts + 1, "START while BUSY ignored");
    repeat (2) step();
    check(irq == 1'b1, "irq from DONE");

    // W1C
    write_reg(12'h008, 32'h0);
    expect_reg(12'h008, 32'h12);
    write_reg(12'h008, 32'h2);
    expect_reg(12'h008, 32'h10);
    repeat (2) step();
    check(irq == 1'b0, "irq falls after DONE is cleared");

    // A second job with the written values
    shadow_expected = model_config();
    write_reg(12'h004, 32'h1);
    wait_job_end(status);
    check(status[1] == 1'b1 && job_starts == starts + 2, "second job ends with DONE");
    write_reg(12'h008, 32'hE);
  endtask

  task automatic test_events();
    int same_cycle = 0;
    int commit_cycle;
    logic [31:0] status;
    bit          expected;

    write_reg(12'h00C, 32'h4);
    pulse_print(1);
    repeat (6) step();
    expect_reg(12'h008, 32'h18);
    pulse_print(0);
    repeat (6) step();
    expect_reg(12'h008, 32'h1C);
    write_reg(12'h008, 32'h8);
    expect_reg(12'h008, 32'h14);
    repeat (2) step();
    check(irq == 1'b1, "irq from UNDERRUN");

    // Event against clearing write, over a range of distances, with the
    // event launched on either of two pclk edges
    for (int delay = 0; delay < 20; delay++) begin
      write_reg(12'h008, 32'hE);
      underrun_cycle = -1;
      fork
        begin
          repeat (delay % 2) @(posedge pclk);
          pulse_print(0);
        end
      join_none
      repeat (delay / 2) step();
      write_reg(12'h008, 32'h4);
      commit_cycle = last_commit_cycle;
      repeat (8) step();
      read_reg(12'h008, status);
      check(underrun_cycle >= 0, "underrun event seen");
      expected = (underrun_cycle >= commit_cycle);
      if (underrun_cycle == commit_cycle) begin
        same_cycle++;
      end
      check(status[2] == expected, $sformatf("event at %0d, clear at %0d, flag %0d", underrun_cycle, commit_cycle, status[2]));
    end
    check(same_cycle > 0, "an event met a clearing write in the same cycle");
    write_reg(12'h008, 32'hE);
    write_reg(12'h00C, 32'h0);
  endtask

  task automatic test_print_reset();
    logic [31:0] rdata;
    logic [31:0] status;
    bit          error;
    bit          seen_okay;
    int          starts;
    int          errors;
    logic [31:0] known;

    // Known word and a running job
    known = $urandom();
    map_delay = 8'd1;
    map_access(1'b1, 9'd77, known, rdata, error);
    map_access(1'b1, 9'd78, ~known, rdata, error);
    cycles_per_line = 16'd40;
    write_reg(12'h010, 32'd64);
    shadow_expected = model_config();
    starts = job_starts;
    write_reg(12'h004, 32'h1);
    wait_job_start(starts);

    // prst_n during a map read
    map_delay = 8'd60;
    fork
      begin
        #($urandom_range(40, 200));
        prst_n_pin = 1'b0;
      end
    join_none
    map_access(1'b0, 9'd78, '0, rdata, error);
    check(error, "map read pending at prst_n ends with ERROR");
    check(!host_pready, "PREADY low during prst_n");

    // While prst_n: ERROR on the map, START ignored, registers kept
    map_delay = 8'd2;
    map_access(1'b0, 9'd77, '0, rdata, error);
    check(error && last_waits == 1, "map read during prst_n ends with a two-cycle ERROR");
    map_access(1'b1, 9'd77, 32'hDEAD_BEEF, rdata, error);
    check(error, "map write during prst_n ends with ERROR");
    read_reg(12'h008, status);
    check(status == 32'h0, "STATUS during prst_n: no BUSY, no DONE, no PREADY");
    write_reg(12'h004, 32'h1);
    check_model();

    // Release at a random phase, map read in the first cycle after it
    repeat ($urandom_range(1, 5)) step();
    #($urandom_range(0, 17));
    prst_n_pin = 1'b1;
    errors    = 0;
    seen_okay = 1'b0;
    for (int attempt = 0; attempt < 16; attempt++) begin
      bit pready_at_address;
      pready_at_address = host_pready;
      map_access(1'b0, 9'd77, '0, rdata, error);
      if (attempt == 0) begin
        check(error, "map read in the first cycle after prst_n ends with ERROR");
      end
      if (error) begin
        errors++;
        check(!seen_okay, "no ERROR after the first OKAY");
      end else begin
        seen_okay = 1'b1;
        check(pready_at_address, "OKAY only with PREADY");
        check(rdata == known, $sformatf("first map read after prst_n = 0x%08h, expected 0x%08h", rdata, known));
      end
    end
    check(seen_okay, "map read OKAY after PREADY");
    check(pready_falls == 1 && pready_rises == 2, "PREADY fell and rose once with prst_n");
    read_reg(12'h008, status);
    check(status == 32'h10, "after prst_n: PREADY, no BUSY, no DONE");
    check(job_starts == starts + 1, "START during prst_n ignored");
    map_access(1'b0, 9'd78, '0, rdata, error);
    check(!error && rdata == ~known, "second map read after prst_n");
  endtask

  task automatic test_fabric_reset();
    logic [31:0] rdata;
    logic [31:0] status;
    logic [31:0] known;
    bit          error;
    int          starts;

    known = $urandom();
    map_delay = 8'd1;
    map_access(1'b1, 9'd300, known, rdata, error);
    map_access(1'b1, 9'd301, ~known, rdata, error);

    // Long job with its own configuration
    cycles_per_line = 16'd20;
    write_job_config(32);
    shadow_expected = model_config();
    starts = job_starts;
    write_reg(12'h004, 32'h1);
    wait_job_start(starts);

    // hresetn during a map read that the map port keeps serving
    map_delay = 8'd80;
    fork
      begin
        wait (map_req);
        #($urandom_range(0, 120));
        hresetn_pin = 1'b0;
      end
    join_none
    map_access(1'b0, 9'd300, '0, rdata, error);
    check(last_aborted, "map read cut by hresetn");
    hsel   = 1'b1;
    haddr  = 12'h000;
    htrans = NONSEQ;
    repeat ($urandom_range(2, 4)) step();
    #($urandom_range(0, 18));
    model_reset();

    // Release with an ID read whose address phase is in the first cycle
    hresetn_pin = 1'b1;
    #0.5;
    check(hreadyout, "hreadyout high right after hresetn rises, no transfer taken");
    bus_access(1'b0, 12'h000, 3'd2, '0, rdata, error);
    check(!error && rdata == ID_VALUE, $sformatf("ID read held over reset release = 0x%08h", rdata));
    check(last_holds == 0 && last_waits >= 1,
          $sformatf("ID read over reset release: address phase held %0d cycles, data phase %0d wait states", last_holds, last_waits));

    // A new map read while the cut one is still served
    wait_pready();
    map_delay = 8'd3;
    check(map_req, "cut map read still served");
    map_access(1'b0, 9'd301, '0, rdata, error);
    check(!error && rdata == ~known, $sformatf("map read after hresetn = 0x%08h, expected 0x%08h", rdata, ~known));
    map_access(1'b0, 9'd300, '0, rdata, error);
    check(!error && rdata == known, "map read of the cut word after hresetn");

    // Registers back at reset, the job goes on with its configuration
    check_model();
    write_reg(12'h014, 32'h0000_2468);
    expect_reg(12'h014, 32'h0000_2468);
    read_reg(12'h008, status);
    check(status[0] == 1'b1, "BUSY after hresetn while the job runs");
    wait_job_end(status);
    check(status[1] == 1'b1, "DONE of the job that ran over hresetn");
    check(job_starts == starts + 1, "no job_start from hresetn");
    write_reg(12'h008, 32'hE);
  endtask

  // ==========================================================================
  // Resets of one domain with a toggle pair at 1
  // ==========================================================================

  // Values held by the forces below, static as a force needs them
  logic       held_request;
  logic       held_write;
  logic       held_ack;
  logic       held_wait;
  logic       held_toggle;
  logic       held_ready;
  logic       held_stage;
  logic [2:0] held_seen;

  // A zero-delay simulation clears both ends of a toggle pair in one step.
  // Each test below forces one end, or the print link reset, to keep its
  // value over one clock edge, as a skewed clear of the pair would.

  task automatic test_skew_start_idle();
    logic [31:0] status;
    int          starts;

    while (u_cdc.start_toggle !== 1'b1) begin
      short_job();
    end
    check(u_cdc.start_request_sync === 1'b1 && u_cdc.start_ack_toggle === 1'b1, "START pair at 1 before hresetn");
    starts = job_starts;

    held_request = u_cdc.start_request_sync;
    force u_cdc.start_request_sync = held_request;
    hresetn_pin = 1'b0;
    @(posedge pclk);
    #1;
    release u_cdc.start_request_sync;

    fabric_release();
    repeat (100) @(posedge pclk);
    read_reg(12'h008, status);
    check(job_starts == starts && status == 32'h10,
          $sformatf("hresetn alone with the START pair at 1: %0d jobs started, STATUS 0x%08h", job_starts - starts, status));
  endtask

  task automatic test_skew_map_idle();
    logic [31:0] first;
    logic [31:0] last;
    logic [31:0] rdata;
    bit          error;
    int          maps;

    first     = 32'hA5C3_0F96;
    last      = 32'h1E2D_3C4B;
    map_delay = 8'd2;
    map_access(1'b1, 9'd0, first, rdata, error);
    map_access(1'b1, 9'd9, ~last, rdata, error);
    map_access(1'b1, 9'd9, last, rdata, error);
    if (u_cdc.map_toggle !== 1'b1) begin
      map_access(1'b1, 9'd9, last, rdata, error);
    end
    check(u_cdc.map_toggle === 1'b1 && u_cdc.map_request_sync === 1'b1, "map pair at 1 before hresetn");
    maps = stub_maps;

    held_request = u_cdc.map_request_sync;
    held_write   = u_cdc.map_write_hold;
    force u_cdc.map_request_sync = held_request;
    force u_cdc.map_write_hold   = held_write;
    hresetn_pin = 1'b0;
    @(posedge pclk);
    #1;
    release u_cdc.map_request_sync;
    release u_cdc.map_write_hold;

    fabric_release();
    repeat (50) @(posedge pclk);
    check(stub_maps == maps, $sformatf("hresetn alone with the map pair at 1: %0d map accesses done", stub_maps - maps));
    map_access(1'b0, 9'd0, '0, rdata, error);
    check(!error && rdata == first, $sformatf("map word 0 after hresetn with the map pair at 1 = 0x%08h, expected 0x%08h", rdata, first));
    map_access(1'b0, 9'd9, '0, rdata, error);
    check(!error && rdata == last, $sformatf("map word 9 after hresetn with the map pair at 1 = 0x%08h, expected 0x%08h", rdata, last));
  endtask

  // hresetn asserts 2 ns before each of the first four pclk edges at which
  // the print side sees a START, and the print link reset follows 4 ns later
  task automatic test_skew_start_edge();
    logic [335:0] expected;
    logic [31:0]  status;
    int           starts;
    int           started = 0;

    for (int round = 0; round < 4; round++) begin
      cycles_per_line = 16'd4;
      write_job_config(8);
      expected        = model_config();
      shadow_expected = expected;
      starts          = job_starts;

      fork
        write_reg(12'h004, 32'h1);
        begin
          do begin
            @(negedge pclk);
          end while ((u_cdc.start_request_sync ^ u_cdc.start_ack_toggle) !== 1'b1);
          repeat (round) begin
            @(negedge pclk);
          end
          #4;
          force u_cdc.fabric_reset_print_n = 1'b1;
          hresetn_pin = 1'b0;
          #4;
          release u_cdc.fabric_reset_print_n;
        end
      join

      fabric_release();
      repeat (20) @(posedge pclk);
      if (job_starts != starts) begin
        started++;
        check(job_starts == starts + 1 && shadow_at_start == expected,
              $sformatf("hresetn before edge %0d of a START: job started with WEIGHTS 0x%04h and %0d lines, written 0x%04h and %0d",
                        round, shadow_at_start[319:304], shadow_at_start[335:320], expected[319:304], expected[335:320]));
        wait_job_end(status);
        write_reg(12'h008, 32'hE);
      end else begin
        repeat (100) @(posedge pclk);
        read_reg(12'h008, status);
        check(status == 32'h10, $sformatf("STATUS 0x%08h after hresetn before edge %0d of a START that started no job", status, round));
      end
      if (job_starts != starts) begin
        $display("hresetn before edge %0d of a START: job started", round);
      end else begin
        $display("hresetn before edge %0d of a START: no job", round);
      end
    end
    check(started > 0 && started < 4, $sformatf("%0d of 4 START passes cut by hresetn started a job, both outcomes wanted", started));
  endtask

  task automatic test_skew_event();
    logic [31:0] status;

    if (u_cdc.event_toggle[0] !== 1'b1) begin
      short_job();
    end
    if (u_cdc.event_toggle[1] !== 1'b1) begin
      pulse_print(0);
    end
    if (u_cdc.event_toggle[2] !== 1'b1) begin
      pulse_print(1);
    end
    repeat (6) step();
    write_reg(12'h008, 32'hE);
    write_reg(12'h00C, 32'hE);
    check(u_cdc.event_seen === 3'b111, "event pairs at 1 before prst_n");

    held_seen = u_cdc.event_seen;
    force u_cdc.event_seen = held_seen;
    prst_n_pin = 1'b0;
    @(posedge hclk);
    #1;
    release u_cdc.event_seen;

    repeat (4) step();
    read_reg(12'h008, status);
    check(status[3:0] == 4'b0000 && !irq,
          $sformatf("prst_n alone with the event pairs at 1: STATUS 0x%08h, irq %0d", status, irq));
    print_release();
    read_reg(12'h008, status);
    check(status == 32'h10, $sformatf("STATUS 0x%08h after prst_n with the event pairs at 1", status));
    write_reg(12'h00C, 32'h0);
  endtask

  // prst_n 2 ns into the data phase of a WEIGHTS write, with no START pass.
  // The write is driven here, not by bus_access, so that hreadyout is taken
  // after the assertion, in the middle of each data phase cycle.
  task automatic test_skew_config_write();
    logic [31:0] weights;
    bit          error;
    int          waits;

    while (u_cdc.start_toggle !== 1'b1) begin
      short_job();
    end
    check(u_cdc.start_ack_sync === 1'b1, "START pair at 1 before prst_n");
    weights = 32'h0000_6B1D;

    hsel   = 1'b1;
    haddr  = 12'h014;
    htrans = NONSEQ;
    hwrite = 1'b1;
    hsize  = 3'd2;
    step();
    hsel   = 1'b0;
    htrans = IDLE;
    hwdata = weights;
    #1;
    held_ack = u_cdc.start_ack_sync;
    force u_cdc.start_ack_sync = held_ack;
    prst_n_pin = 1'b0;
    waits = 0;
    fork
      begin
        @(posedge hclk);
        #1;
        release u_cdc.start_ack_sync;
      end
      begin
        @(negedge hclk);
        while (!hreadyout && waits < 20) begin
          waits++;
          @(negedge hclk);
        end
        error = hresp;
      end
    join
    step();

    check(!error && waits == 0,
          $sformatf("WEIGHTS write with no START pass at prst_n: hresp %0d after %0d wait states", error, waits));
    model_write(5, weights);
    expect_reg(12'h014, weights);
    print_release();
    expect_reg(12'h014, weights);
  endtask

  // prst_n 3 ns after the third edge of a map read whose launch set the map
  // pair to 0. PREADY's synchronizer is also held over that edge, so the
  // read may end one edge later than the bound of four.
  task automatic test_skew_map_cut();
    logic [31:0] rdata;
    bit          error;
    int          assert_cycle;

    map_delay = 8'd2;
    map_access(1'b1, 9'd11, 32'h0F0F_3355, rdata, error);
    if (u_cdc.map_toggle !== 1'b1) begin
      map_access(1'b1, 9'd11, 32'h0F0F_3355, rdata, error);
    end
    check(u_cdc.map_toggle === 1'b1, "map pair at 1 before the cut read");
    map_delay = 8'd60;

    fork
      map_access(1'b0, 9'd11, '0, rdata, error);
      begin
        repeat (4) begin
          @(posedge hclk);
        end
        #3;
        assert_cycle = hclk_cycle;
        held_wait    = u_cdc.map_wait;
        held_toggle  = u_cdc.map_toggle;
        held_ready   = u_cdc.host_pready;
        force u_cdc.map_wait    = held_wait;
        force u_cdc.map_toggle  = held_toggle;
        force u_cdc.host_pready = held_ready;
        prst_n_pin = 1'b0;
        @(posedge hclk);
        #1;
        release u_cdc.map_wait;
        release u_cdc.map_toggle;
        release u_cdc.host_pready;
      end
    join

    check(held_wait === 1'b1 && held_toggle === 1'b0, "map read launched and waiting at prst_n");
    check(error, $sformatf("map read cut by prst_n with the map pair at 0: hresp %0d, data 0x%08h", error, rdata));
    check(last_commit_cycle - assert_cycle <= 5,
          $sformatf("map read cut by prst_n ended %0d hclk edges after the assertion", last_commit_cycle - assert_cycle));
    map_delay = 8'd2;
    print_release();
    map_access(1'b0, 9'd11, '0, rdata, error);
    check(!error && rdata == 32'h0F0F_3355, "map word 11 after a read cut by prst_n");
  endtask

  // ==========================================================================
  // DONE no later than BUSY's fall
  // ==========================================================================

  // Two jobs, STATUS read at every hclk edge over their ends. The second
  // job's DONE toggle reaches the fabric two hclk edges late, as over a
  // crossing path two periods slower.
  task automatic test_done_order();
    logic [31:0] status;
    int          reads;

    cycles_per_line = 16'd4;
    for (int round = 0; round < 2; round++) begin
      write_reg(12'h010, 32'd16);
      shadow_expected = model_config();
      if (round == 1) begin
        fork
          begin
            @(u_cdc.event_toggle[0]);
            held_stage = !u_cdc.event_toggle[0];
            force u_cdc.g_event[0].u_event_sync.stage1 = held_stage;
            repeat (2) begin
              @(posedge hclk);
            end
            #1;
            release u_cdc.g_event[0].u_event_sync.stage1;
          end
        join_none
      end
      write_reg(12'h004, 32'h1);
      status_stream($sformatf("done_order job %0d", round), status, reads);
      check(status[1:0] == 2'b10, $sformatf("done_order job %0d ends with STATUS 0x%08h", round, status));
      $display("done_order job %0d: %0d STATUS reads over its end", round, reads);
      write_reg(12'h008, 32'hE);
    end
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    #2ms;
    $display("FAIL watchdog");
    $error("watchdog");
    $finish;
  end

  initial begin
    logic [31:0] rdata;
    bit          error;

    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    model_reset();
    shadow_expected = '0;

    // Power-up reset, both released at random phases
    #($urandom_range(50, 90));
    prst_n_pin = 1'b1;
    #($urandom_range(0, 40));
    hresetn_pin = 1'b1;
    step();
    bus_access(1'b0, 12'h000, 3'd2, '0, rdata, error);
    check(!error && rdata == ID_VALUE, "ID read in the first cycle after power-up");
    wait_pready();

    test_reset_values();
    test_register_fields();
    test_errors();
    test_map(12);
    test_events();
    test_start();
    test_print_reset();
    test_map(6);
    test_fabric_reset();
    test_start();
    test_map(4);
    test_skew_start_idle();
    test_skew_map_idle();
    test_skew_start_edge();
    test_skew_event();
    test_skew_config_write();
    test_skew_map_cut();
    test_done_order();

    $display("map write wait states %0d to %0d for 0 to 6 map port cycles", map_waits_least, map_waits_most);
    $display("pdp_ctrl_tb phase_ps=%0d seed=%0d: %0d checks, %0d failures", phase_ps, seed, checks, failures);
    if (failures == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL");
      $error("pdp_ctrl_tb failed");
    end
    $finish;
  end

endmodule
