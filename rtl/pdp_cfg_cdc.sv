// ============================================================================
// pdp_cfg_cdc.sv : configuration, status and map crossing
// ============================================================================

module pdp_cfg_cdc (
  input  logic         pclk,
  input  logic         prst_n,
  input  logic         hclk,
  input  logic         hrst_n,
  input  logic         prst_n_pin,
  input  logic         hresetn_pin,
  input  logic         scan_mode,
  input  logic         scan_en,

  // Fabric side
  input  logic         host_start,
  output logic         host_start_pending,
  output logic         host_busy,
  output logic         host_pready,
  output logic         host_done_event,
  output logic         host_underrun_event,
  output logic         host_overrun_event,
  input  logic         host_map_launch,
  input  logic         host_map_write,
  input  logic [8:0]   host_map_addr,
  input  logic [31:0]  host_map_wdata,
  output logic         host_map_done,
  output logic [31:0]  host_map_rdata,
  input  logic [15:0]  reg_lines,
  input  logic [15:0]  reg_weights,
  input  logic [7:0]   reg_threshold,
  input  logic [7:0]   reg_dither_mask,
  input  logic [15:0]  reg_dither_seed,
  input  logic [7:0]   reg_weak_gain,
  input  logic [1:0]   reg_skew_extra,
  input  logic [7:0]   reg_stagger,
  input  logic [31:0]  reg_offset,
  input  logic [23:0]  reg_start_addr,
  input  logic [5:0]   reg_rot_step,
  input  logic [3:0]   reg_blank,
  input  logic [191:0] reg_ramp,

  // Print side job configuration
  output logic         job_start,
  output logic [15:0]  cfg_lines,
  output logic [15:0]  cfg_weights,
  output logic [7:0]   cfg_threshold,
  output logic [7:0]   cfg_dither_mask,
  output logic [15:0]  cfg_dither_seed,
  output logic [7:0]   cfg_weak_gain,
  output logic [1:0]   cfg_skew_extra,
  output logic [7:0]   cfg_stagger,
  output logic [31:0]  cfg_offset,
  output logic [23:0]  cfg_start_addr,
  output logic [5:0]   cfg_rot_step,
  output logic [3:0]   cfg_blank,
  output logic [191:0] cfg_ramp,

  // Print side status
  input  logic         job_busy,
  input  logic         ev_done,
  input  logic         ev_underrun,
  input  logic         ev_overrun,

  // Print side map host port
  output logic         map_req,
  output logic         map_write,
  output logic [8:0]   map_addr,
  output logic [31:0]  map_wdata,
  input  logic         map_ack,
  input  logic [31:0]  map_rdata
);

  // ==========================================================================
  // Link resets
  // ==========================================================================

  // Each end of a handshake is also held in reset by the other domain's
  // reset, synchronized into its own clock, so that both ends restart at zero
  // and a reset never looks like a request or an acknowledge.
  logic print_reset_fabric_n;
  logic fabric_reset_print_n;
  logic fabric_link_rst_n;
  logic print_link_rst_n;

  pdp_reset_sync u_print_reset_fabric (
    .clk        (hclk),
    .rst_n      (prst_n_pin),
    .scan_mode  (scan_mode),
    .rst_sync_n (print_reset_fabric_n)
  );

  pdp_reset_sync u_fabric_reset_print (
    .clk        (pclk),
    .rst_n      (hresetn_pin),
    .scan_mode  (scan_mode),
    .rst_sync_n (fabric_reset_print_n)
  );

  assign fabric_link_rst_n = hrst_n & print_reset_fabric_n;
  assign print_link_rst_n  = prst_n & fabric_reset_print_n;

  // ==========================================================================
  // Fabric side
  // ==========================================================================

  logic        start_toggle;
  logic        start_ack_sync;
  logic        map_toggle;
  logic        map_ack_sync;
  logic        map_wait;
  logic        busy_sync;
  logic        job_open;
  logic        job_closed;
  logic [2:0]  event_sync;
  logic [2:0]  event_seen;
  logic [2:0]  event_new;
  logic        map_write_hold;
  logic [8:0]  map_addr_hold;
  logic [31:0] map_wdata_hold;

  // Print side registers read across
  logic        start_ack_toggle;
  logic        map_ack_toggle;
  logic        busy_level;
  logic        print_ready;
  logic [2:0]  event_toggle;
  logic [31:0] map_rdata_hold;

  // Synchronizers
  pdp_sync u_start_ack_sync (
    .clk   (hclk),
    .rst_n (fabric_link_rst_n),
    .d     (start_ack_toggle),
    .q     (start_ack_sync)
  );

  pdp_sync u_map_ack_sync (
    .clk   (hclk),
    .rst_n (fabric_link_rst_n),
    .d     (map_ack_toggle),
    .q     (map_ack_sync)
  );

  pdp_sync u_busy_sync (
    .clk   (hclk),
    .rst_n (fabric_link_rst_n),
    .d     (busy_level),
    .q     (busy_sync)
  );

  pdp_sync u_ready_sync (
    .clk   (hclk),
    .rst_n (fabric_link_rst_n),
    .d     (print_ready),
    .q     (host_pready)
  );

  for (genvar index = 0; index < 3; index++) begin : g_event
    pdp_sync u_event_sync (
      .clk   (hclk),
      .rst_n (fabric_link_rst_n),
      .d     (event_toggle[index]),
      .q     (event_sync[index])
    );
  end

  // The link reset clears the two ends of a toggle pair at slightly different
  // instants, so their compare can pulse while it asserts. Every compare is
  // therefore taken only into a register that the same link reset clears, and
  // logic outside the link reset sees that register alone.

  // Start request
  // job_open takes over BUSY from the pending START when the acknowledge
  // arrives and holds it until the job's DONE event has been recorded.
  // job_closed then masks busy_sync until it falls. BUSY therefore stays up
  // from START through the job and falls on the edge that sets DONE,
  // whatever the delays of the two crossings.
  always_ff @(posedge hclk or negedge fabric_link_rst_n) begin
    if (!fabric_link_rst_n) begin
      start_toggle       <= 1'b0;
      host_start_pending <= 1'b0;
      job_open           <= 1'b0;
      job_closed         <= 1'b0;
    end else begin
      if (host_start) begin
        start_toggle <= !start_toggle;
      end
      host_start_pending <= host_start | (host_start_pending & (start_ack_sync != start_toggle));
      job_open           <= (job_open & !host_done_event) | (host_start_pending & (start_ack_sync == start_toggle));
      job_closed         <= (job_closed & busy_sync) | host_done_event;
    end
  end

  assign host_busy = host_start_pending | job_open | (busy_sync & !job_closed);

  // Status events
  always_ff @(posedge hclk or negedge fabric_link_rst_n) begin
    if (!fabric_link_rst_n) begin
      event_seen <= '0;
      event_new  <= '0;
    end else begin
      event_seen <= event_sync;
      event_new  <= event_sync ^ event_seen;
    end
  end

  assign host_done_event     = event_new[0];
  assign host_underrun_event = event_new[1];
  assign host_overrun_event  = event_new[2];

  // Map request
  always_ff @(posedge hclk or negedge fabric_link_rst_n) begin
    if (!fabric_link_rst_n) begin
      map_toggle    <= 1'b0;
      map_wait      <= 1'b0;
      host_map_done <= 1'b0;
    end else begin
      if (host_map_launch) begin
        map_toggle <= !map_toggle;
        map_wait   <= 1'b1;
      end else if (map_ack_sync == map_toggle) begin
        map_wait   <= 1'b0;
      end
      host_map_done <= map_wait & (map_ack_sync == map_toggle);
    end
  end

  // Map held data, both ways
  always_ff @(posedge hclk or negedge hrst_n) begin
    if (!hrst_n) begin
      map_write_hold <= 1'b0;
      map_addr_hold  <= '0;
      map_wdata_hold <= '0;
      host_map_rdata <= '0;
    end else begin
      if (host_map_launch) begin
        map_write_hold <= host_map_write;
        map_addr_hold  <= host_map_addr;
        map_wdata_hold <= host_map_wdata;
      end
      if (host_map_done) begin
        host_map_rdata <= map_rdata_hold;
      end
    end
  end

  // ==========================================================================
  // Print side
  // ==========================================================================

  logic       start_request_sync;
  logic       start_waiting;
  logic       start_accept;
  logic       start_taken;
  logic       start_loaded;
  logic       start_confirmed;
  logic       map_request_sync;
  logic       map_waiting;
  logic       map_accept;
  logic       map_taken;
  logic       map_loaded;
  logic       map_issue;
  logic       map_live;
  logic [2:0] busy_tail;

  pdp_sync u_start_request_sync (
    .clk   (pclk),
    .rst_n (print_link_rst_n),
    .d     (start_toggle),
    .q     (start_request_sync)
  );

  pdp_sync u_map_request_sync (
    .clk   (pclk),
    .rst_n (print_link_rst_n),
    .d     (map_toggle),
    .q     (map_request_sync)
  );

  // Start handover
  // start_taken opens the shadow clock gate, and the shadow loads on the next
  // edge. job_start follows two edges after the load, because a fabric reset
  // can reach start_confirmed up to 23 ns after it has cleared the register
  // file, and it must clear start_confirmed before job_start takes it.
  assign start_waiting = start_request_sync ^ start_ack_toggle;
  assign start_accept  = start_waiting & !start_taken & !start_loaded & !start_confirmed & !job_start;

  always_ff @(posedge pclk or negedge print_link_rst_n) begin
    if (!print_link_rst_n) begin
      start_taken      <= 1'b0;
      start_loaded     <= 1'b0;
      start_confirmed  <= 1'b0;
      start_ack_toggle <= 1'b0;
    end else begin
      start_taken     <= start_accept;
      start_loaded    <= start_taken;
      start_confirmed <= start_loaded;
      if (job_start) begin
        start_ack_toggle <= start_request_sync;
      end
    end
  end

  always_ff @(posedge pclk or negedge prst_n) begin
    if (!prst_n) begin
      job_start <= 1'b0;
    end else begin
      job_start <= start_confirmed;
    end
  end

  // Shadow configuration
  // The shadow registers load once a job, so they take a gated clock.
  logic shadow_clk;

  pdp_clock_gate u_shadow_clock_gate (
    .clk         (pclk),
    .enable      (start_taken),
    .test_enable (scan_en),
    .gclk        (shadow_clk)
  );

  always_ff @(posedge shadow_clk or negedge prst_n) begin
    if (!prst_n) begin
      cfg_lines[15:3] <= '0;
      cfg_weights     <= '0;
      cfg_threshold   <= '0;
      cfg_dither_mask <= '0;
      cfg_dither_seed <= '0;
      cfg_weak_gain   <= '0;
      cfg_skew_extra  <= '0;
      cfg_stagger     <= '0;
      cfg_offset      <= '0;
      cfg_start_addr  <= '0;
      cfg_rot_step    <= '0;
      cfg_ramp        <= '0;
    end else begin
      cfg_lines[15:3] <= reg_lines[15:3];
      cfg_weights     <= reg_weights;
      cfg_threshold   <= reg_threshold;
      cfg_dither_mask <= reg_dither_mask;
      cfg_dither_seed <= reg_dither_seed;
      cfg_weak_gain   <= reg_weak_gain;
      cfg_skew_extra  <= reg_skew_extra;
      cfg_stagger     <= reg_stagger;
      cfg_offset      <= reg_offset;
      cfg_start_addr  <= reg_start_addr;
      cfg_rot_step    <= reg_rot_step;
      cfg_ramp        <= reg_ramp;
    end
  end

  // BLANK is read only during a job, which loads it first, so its shadow
  // needs no reset.
  always_ff @(posedge shadow_clk) begin
    cfg_blank <= reg_blank;
  end

  assign cfg_lines[2:0] = 3'b000;

  // Busy and ready levels
  // busy_level falls seven cycles after job_busy, six after the DONE toggle.
  // A job whose job_open a fabric reset cleared relies on this lead, which
  // covers the two crossings' 12.0 ns bound and a synchronizer's extra edge.
  always_ff @(posedge pclk or negedge prst_n) begin
    if (!prst_n) begin
      busy_tail   <= '0;
      busy_level  <= 1'b0;
      print_ready <= 1'b0;
    end else begin
      if (job_busy) begin
        busy_tail <= 3'd6;
      end else if (busy_tail != 3'd0) begin
        busy_tail <= busy_tail - 3'd1;
      end
      busy_level  <= job_busy | (busy_tail != 3'd0);
      print_ready <= 1'b1;
    end
  end

  // Status events
  always_ff @(posedge pclk or negedge print_link_rst_n) begin
    if (!print_link_rst_n) begin
      event_toggle <= '0;
    end else begin
      event_toggle <= event_toggle ^ {ev_overrun, ev_underrun, ev_done};
    end
  end

  // Map service
  // map_req stays up until the map port acknowledges, even when the fabric
  // is reset meanwhile. map_live marks a request that the fabric still waits
  // for, and only such a request is acknowledged back. The held copies are
  // taken under map_taken and map_req rises two edges later, so a fabric
  // reset that clears the copies before they are taken also clears
  // map_issue in time, and no word is written.
  assign map_waiting = map_request_sync ^ map_ack_toggle;
  assign map_accept  = map_waiting & !map_req & !map_live;

  always_ff @(posedge pclk or negedge print_link_rst_n) begin
    if (!print_link_rst_n) begin
      map_live       <= 1'b0;
      map_ack_toggle <= 1'b0;
      map_taken      <= 1'b0;
      map_loaded     <= 1'b0;
      map_issue      <= 1'b0;
    end else begin
      if (map_accept) begin
        map_live       <= 1'b1;
      end else if (map_ack & map_live) begin
        map_live       <= 1'b0;
        map_ack_toggle <= !map_ack_toggle;
      end
      map_taken  <= map_accept;
      map_loaded <= map_taken;
      map_issue  <= map_loaded;
    end
  end

  always_ff @(posedge pclk or negedge prst_n) begin
    if (!prst_n) begin
      map_req        <= 1'b0;
      map_write      <= 1'b0;
      map_addr       <= '0;
      map_wdata      <= '0;
      map_rdata_hold <= '0;
    end else begin
      if (map_taken) begin
        map_write <= map_write_hold;
        map_addr  <= map_addr_hold;
        map_wdata <= map_wdata_hold;
      end
      if (map_issue) begin
        map_req   <= 1'b1;
      end else if (map_ack) begin
        map_req   <= 1'b0;
      end
      if (map_ack & map_live) begin
        map_rdata_hold <= map_rdata;
      end
    end
  end

endmodule
