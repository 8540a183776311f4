// ============================================================================
// romansh_pdp.sv : print-data path top level
// ============================================================================

module romansh_pdp (
  // Clocks and resets
  input  logic        pclk,
  input  logic        prst_n,
  input  logic        hclk,
  input  logic        hresetn,

  // Contone stream
  input  logic [63:0] ct_data,
  input  logic        ct_valid,
  output logic        ct_ready,

  // Fire stream
  output logic [31:0] fire_data,
  output logic [1:0]  fire_die,
  output logic [5:0]  fire_addr,
  output logic        fire_sol,
  output logic        fire_valid,
  input  logic        fire_ready,

  input  logic        line_start,

  // AHB-Lite slave
  input  logic        hsel,
  input  logic [11:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic        hreadyout,
  output logic        hresp,
  output logic [31:0] hrdata,
  output logic        irq,

  // Scan
  input  logic        scan_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  localparam int LANES  = 8;
  localparam int MACROS = 6;

  // ==========================================================================
  // Resets
  // ==========================================================================

  logic prst_sync_n;
  logic hrst_sync_n;

  pdp_reset_sync u_prst_sync (
    .clk        (pclk),
    .rst_n      (prst_n),
    .scan_mode  (scan_mode),
    .rst_sync_n (prst_sync_n)
  );

  pdp_reset_sync u_hrst_sync (
    .clk        (hclk),
    .rst_n      (hresetn),
    .scan_mode  (scan_mode),
    .rst_sync_n (hrst_sync_n)
  );

  // Chains are stitched in the layout
  assign scan_out = 8'd0;

  // ==========================================================================
  // Job configuration and status
  // ==========================================================================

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
  logic         ev_underrun;
  logic         ev_overrun;

  logic         map_req;
  logic         map_write;
  logic [8:0]   map_addr;
  logic [31:0]  map_wdata;
  logic         map_ack;
  logic [31:0]  map_rdata;

  // ==========================================================================
  // Memories
  // ==========================================================================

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

  logic [MACROS-1:0]    ring_sram_req;
  logic [MACROS-1:0]    ring_sram_we;
  logic [4*MACROS-1:0]  ring_sram_wmask;
  logic [9*MACROS-1:0]  ring_sram_addr;
  logic [32*MACROS-1:0] ring_sram_wdata;
  logic [32*MACROS-1:0] ring_sram_rdata;

  pdp_sram_512x32 u_map (
    .clk     (pclk),
    .scan_en (scan_en),
    .req     (map_sram_req),
    .we      (map_sram_we),
    .wmask   (map_sram_wmask),
    .addr    (map_sram_addr),
    .wdata   (map_sram_wdata),
    .rdata   (map_sram_rdata)
  );

  pdp_sram_512x32 u_err0 (
    .clk     (pclk),
    .scan_en (scan_en),
    .req     (err0_sram_req),
    .we      (err0_sram_we),
    .wmask   (err0_sram_wmask),
    .addr    (err0_sram_addr),
    .wdata   (err0_sram_wdata),
    .rdata   (err0_sram_rdata)
  );

  pdp_sram_512x32 u_err1 (
    .clk     (pclk),
    .scan_en (scan_en),
    .req     (err1_sram_req),
    .we      (err1_sram_we),
    .wmask   (err1_sram_wmask),
    .addr    (err1_sram_addr),
    .wdata   (err1_sram_wdata),
    .rdata   (err1_sram_rdata)
  );

  pdp_sram_512x32 u_ring0 (
    .clk     (pclk),
    .scan_en (scan_en),
    .req     (ring_sram_req[0]),
    .we      (ring_sram_we[0]),
    .wmask   (ring_sram_wmask[3:0]),
    .addr    (ring_sram_addr[8:0]),
    .wdata   (ring_sram_wdata[31:0]),
    .rdata   (ring_sram_rdata[31:0])
  );

  pdp_sram_512x32 u_ring1 (
    .clk     (pclk),
    .scan_en (scan_en),
    .req     (ring_sram_req[1]),
    .we      (ring_sram_we[1]),
    .wmask   (ring_sram_wmask[7:4]),
    .addr    (ring_sram_addr[17:9]),
    .wdata   (ring_sram_wdata[63:32]),
    .rdata   (ring_sram_rdata[63:32])
  );

  pdp_sram_512x32 u_ring2 (
    .clk     (pclk),
    .scan_en (scan_en),
    .req     (ring_sram_req[2]),
    .we      (ring_sram_we[2]),
    .wmask   (ring_sram_wmask[11:8]),
    .addr    (ring_sram_addr[26:18]),
    .wdata   (ring_sram_wdata[95:64]),
    .rdata   (ring_sram_rdata[95:64])
  );

  pdp_sram_512x32 u_ring3 (
    .clk     (pclk),
    .scan_en (scan_en),
    .req     (ring_sram_req[3]),
    .we      (ring_sram_we[3]),
    .wmask   (ring_sram_wmask[15:12]),
    .addr    (ring_sram_addr[35:27]),
    .wdata   (ring_sram_wdata[127:96]),
    .rdata   (ring_sram_rdata[127:96])
  );

  pdp_sram_512x32 u_ring4 (
    .clk     (pclk),
    .scan_en (scan_en),
    .req     (ring_sram_req[4]),
    .we      (ring_sram_we[4]),
    .wmask   (ring_sram_wmask[19:16]),
    .addr    (ring_sram_addr[44:36]),
    .wdata   (ring_sram_wdata[159:128]),
    .rdata   (ring_sram_rdata[159:128])
  );

  pdp_sram_512x32 u_ring5 (
    .clk     (pclk),
    .scan_en (scan_en),
    .req     (ring_sram_req[5]),
    .we      (ring_sram_we[5]),
    .wmask   (ring_sram_wmask[23:20]),
    .addr    (ring_sram_addr[53:45]),
    .wdata   (ring_sram_wdata[191:160]),
    .rdata   (ring_sram_rdata[191:160])
  );

  // ==========================================================================
  // Registers and crossing
  // ==========================================================================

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

  pdp_ahb_regs u_ahb_regs (
    .hclk                (hclk),
    .hrst_n              (hrst_sync_n),
    .hresetn_pin         (hresetn),
    .hsel                (hsel),
    .haddr               (haddr),
    .htrans              (htrans),
    .hwrite              (hwrite),
    .hsize               (hsize),
    .hwdata              (hwdata),
    .hready              (hready),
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

  pdp_cfg_cdc u_cfg_cdc (
    .pclk                (pclk),
    .prst_n              (prst_sync_n),
    .hclk                (hclk),
    .hrst_n              (hrst_sync_n),
    .prst_n_pin          (prst_n),
    .hresetn_pin         (hresetn),
    .scan_mode           (scan_mode),
    .scan_en             (scan_en),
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

  // ==========================================================================
  // Ingress, compensation, skew and lanes
  // ==========================================================================

  localparam int LANE_LATENCY = 3;

  logic               batch_free;
  logic               back_hold;
  logic               batch_begin;

  logic               map_ready;
  logic               step;
  logic               beat_valid;
  logic               beat_first;
  logic               beat_last;
  logic [3:0]         beat_offset;
  logic [63:0]        beat_data;

  logic               window_valid;
  logic               pixel_valid;
  logic [63:0]        pixel_data;
  logic               pixel_dead;
  logic [8:0]         store_error;

  logic [LANES-1:0]    lane_in_valid;
  logic [13*LANES-1:0] lane_in_column;
  logic [8*LANES-1:0]  lane_in_pixel;
  logic [LANES-1:0]    lane_in_dead;
  logic [9*LANES-1:0]  lane_in_prev_error;
  logic [LANES-1:0]    lane_out_valid;
  logic [13*LANES-1:0] lane_out_column;
  logic [LANES-1:0]    lane_out_dot;
  logic [9*LANES-1:0]  lane_out_error;

  logic [LANES-1:0]    lane_valid;
  logic [LANES-1:0]    lane_dot;
  logic [13*LANES-1:0] lane_column;

  pdp_ingress #(
    .LANE_LATENCY (LANE_LATENCY)
  ) u_ingress (
    .clk            (pclk),
    .rst_n          (prst_sync_n),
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
    .clk            (pclk),
    .rst_n          (prst_sync_n),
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

  pdp_skew_fifo #(
    .LANE_LATENCY (LANE_LATENCY)
  ) u_skew_fifo (
    .clk                (pclk),
    .rst_n              (prst_sync_n),
    .scan_en            (scan_en),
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
      .clk             (pclk),
      .rst_n           (prst_sync_n),
      .scan_en         (scan_en),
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
    .clk             (pclk),
    .rst_n           (prst_sync_n),
    .job_start       (job_start),
    .cfg_dither_seed (cfg_dither_seed),
    .step            (step),
    .last_lane_valid (lane_out_valid[LANES-1]),
    .last_lane_error (lane_out_error[9*(LANES-1) +: 9]),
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

  // ==========================================================================
  // Stitching, corner turn, ring and fire sequencer
  // ==========================================================================

  logic [2*LANES-1:0] group_valid;
  logic [2*LANES-1:0] group_dot;
  logic [6*LANES-1:0] group_row;
  logic [2*LANES-1:0] group_first;
  logic [2*LANES-1:0] group_last;
  logic [4*LANES-1:0] group_die;
  logic [4*LANES-1:0] group_byte;
  logic [LANES-1:0]   lane_line_end;

  logic [MACROS-1:0]  queue_valid;
  logic [9*MACROS-1:0] queue_row;
  logic [2*MACROS-1:0] queue_byte;
  logic [8*MACROS-1:0] queue_data;
  logic [MACROS-1:0]  queue_pop;
  logic               group_done;
  logic [4:0]         group_done_place;

  logic [15:0]        lines_begun;
  logic [15:0]        lines_sent;
  logic [18:0]        place_complete;
  logic               ring_empty;
  logic               read_valid;
  logic [2:0]         read_macro;
  logic [8:0]         read_row;
  logic [31:0]        read_data;

  pdp_stitch #(
    .LANES (LANES)
  ) u_stitch (
    .clk           (pclk),
    .rst_n         (prst_sync_n),
    .cfg_ramp      (cfg_ramp),
    .lane_valid    (lane_valid),
    .lane_dot      (lane_dot),
    .lane_column   (lane_column),
    .group_valid   (group_valid),
    .group_dot     (group_dot),
    .group_row     (group_row),
    .group_first   (group_first),
    .group_last    (group_last),
    .group_die     (group_die),
    .group_byte    (group_byte),
    .lane_line_end (lane_line_end)
  );

  pdp_corner_turn #(
    .LANES (LANES)
  ) u_corner_turn (
    .clk              (pclk),
    .rst_n            (prst_sync_n),
    .scan_en          (scan_en),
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
    .clk              (pclk),
    .rst_n            (prst_sync_n),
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
    .clk            (pclk),
    .rst_n          (prst_sync_n),
    .scan_en        (scan_en),
    .job_start      (job_start),
    .cfg_lines      (cfg_lines),
    .cfg_stagger    (cfg_stagger),
    .cfg_offset     (cfg_offset),
    .cfg_start_addr (cfg_start_addr),
    .cfg_rot_step   (cfg_rot_step),
    .cfg_blank      (cfg_blank),
    .line_start     (line_start),
    .fire_data      (fire_data),
    .fire_die       (fire_die),
    .fire_addr      (fire_addr),
    .fire_sol       (fire_sol),
    .fire_valid     (fire_valid),
    .fire_ready     (fire_ready),
    .job_busy       (job_busy),
    .ev_done        (ev_done),
    .ev_underrun    (ev_underrun),
    .ev_overrun     (ev_overrun),
    .lines_begun    (lines_begun),
    .place_complete (place_complete),
    .ring_empty     (ring_empty),
    .lines_sent     (lines_sent),
    .read_valid     (read_valid),
    .read_macro     (read_macro),
    .read_row       (read_row),
    .read_data      (read_data)
  );

endmodule
