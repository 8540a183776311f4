// ============================================================================
// pdp_tb_probe.sv : reset skew forces and status order monitor
// ============================================================================

`timescale 1ns/1ps

// The only part of the testbench that reaches inside the design. A zero-delay
// simulation clears both ends of a toggle pair in one step, so a skewed clear
// is modelled by holding one end, or the print link reset, for one clock edge.
module pdp_tb_probe (
  pdp_tb_if bus,
  input logic pclk,
  input logic hclk,
  input logic prst_n,
  input logic hresetn
);

  import pdp_tb_pkg::*;

  // ==========================================================================
  // Design views
  // ==========================================================================

  logic       start_request_sync;
  logic       start_ack_toggle;
  logic       start_waiting;
  logic       start_ack_sync;
  logic [2:0] event_seen;
  logic       event_done_toggle;
  logic       event_done_stage;
  logic       map_request_sync;
  logic       map_write_hold;
  logic       map_wait;
  logic       map_toggle;
  logic       host_pready;
  logic       host_busy;
  logic       done_flag;
  logic       job_start;

  assign start_request_sync = romansh_pdp_tb.dut.u_cfg_cdc.start_request_sync;
  assign start_ack_toggle   = romansh_pdp_tb.dut.u_cfg_cdc.start_ack_toggle;
  assign start_ack_sync     = romansh_pdp_tb.dut.u_cfg_cdc.start_ack_sync;
  assign event_seen         = romansh_pdp_tb.dut.u_cfg_cdc.event_seen;
  assign event_done_toggle  = romansh_pdp_tb.dut.u_cfg_cdc.event_toggle[0];
  assign event_done_stage   = romansh_pdp_tb.dut.u_cfg_cdc.g_event[0].u_event_sync.stage1;
  assign map_request_sync   = romansh_pdp_tb.dut.u_cfg_cdc.map_request_sync;
  assign map_write_hold     = romansh_pdp_tb.dut.u_cfg_cdc.map_write_hold;
  assign map_wait           = romansh_pdp_tb.dut.u_cfg_cdc.map_wait;
  assign map_toggle         = romansh_pdp_tb.dut.u_cfg_cdc.map_toggle;
  assign host_pready        = romansh_pdp_tb.dut.u_cfg_cdc.host_pready;
  assign host_busy          = romansh_pdp_tb.dut.u_cfg_cdc.host_busy;
  assign done_flag          = romansh_pdp_tb.dut.u_ahb_regs.status_flags[1];
  assign job_start          = romansh_pdp_tb.dut.u_cfg_cdc.job_start;

  assign start_waiting   = start_request_sync ^ start_ack_toggle;
  assign bus.map_toggle  = map_toggle;

  // ==========================================================================
  // Jobs started, with their configuration
  // ==========================================================================

  initial begin
    bus.job_starts = 0;
  end

  always @(posedge pclk) begin
    if (job_start === 1'b1) begin
      bus.job_starts++;
      bus.job_weights = romansh_pdp_tb.dut.u_cfg_cdc.cfg_weights;
      bus.job_lines   = romansh_pdp_tb.dut.u_cfg_cdc.cfg_lines;
    end
  end

  // ==========================================================================
  // Skewed resets
  // ==========================================================================

  logic held_request;
  logic held_write;
  logic held_ack;
  logic held_wait;
  logic held_toggle;
  logic held_ready;
  logic held_stage;
  logic [2:0] held_seen;

  always @(bus.skew_case) begin
    case (bus.skew_case)
      SKEW_START_IDLE: begin
        held_request = start_request_sync;
        force romansh_pdp_tb.dut.u_cfg_cdc.start_request_sync = held_request;
        bus.hresetn = 1'b0;
        @(posedge pclk);
        #1;
        release romansh_pdp_tb.dut.u_cfg_cdc.start_request_sync;
        bus.skew_case = SKEW_NONE;
      end

      // hresetn asserts 2 ns before a chosen pclk edge, counted from the
      // first at which the print side sees the START, and the print link
      // reset follows 4 ns later
      SKEW_START_EDGE: begin
        do begin
          @(negedge pclk);
        end while (start_waiting !== 1'b1);
        repeat (bus.skew_edge) begin
          @(negedge pclk);
        end
        #4;
        force romansh_pdp_tb.dut.u_cfg_cdc.fabric_reset_print_n = 1'b1;
        bus.hresetn = 1'b0;
        #4;
        release romansh_pdp_tb.dut.u_cfg_cdc.fabric_reset_print_n;
        bus.skew_case = SKEW_NONE;
      end

      SKEW_MAP_IDLE: begin
        held_request = map_request_sync;
        held_write   = map_write_hold;
        force romansh_pdp_tb.dut.u_cfg_cdc.map_request_sync = held_request;
        force romansh_pdp_tb.dut.u_cfg_cdc.map_write_hold = held_write;
        bus.hresetn = 1'b0;
        @(posedge pclk);
        #1;
        release romansh_pdp_tb.dut.u_cfg_cdc.map_request_sync;
        release romansh_pdp_tb.dut.u_cfg_cdc.map_write_hold;
        bus.skew_case = SKEW_NONE;
      end

      SKEW_EVENT: begin
        held_seen = event_seen;
        force romansh_pdp_tb.dut.u_cfg_cdc.event_seen = held_seen;
        bus.prst_n = 1'b0;
        @(posedge hclk);
        #1;
        release romansh_pdp_tb.dut.u_cfg_cdc.event_seen;
        bus.skew_case = SKEW_NONE;
      end

      SKEW_CONFIG_WRITE: begin
        held_ack = start_ack_sync;
        force romansh_pdp_tb.dut.u_cfg_cdc.start_ack_sync = held_ack;
        bus.prst_n = 1'b0;
        @(posedge hclk);
        #1;
        release romansh_pdp_tb.dut.u_cfg_cdc.start_ack_sync;
        bus.skew_case = SKEW_NONE;
      end

      SKEW_MAP_CUT: begin
        held_wait   = map_wait;
        held_toggle = map_toggle;
        held_ready  = host_pready;
        force romansh_pdp_tb.dut.u_cfg_cdc.map_wait = held_wait;
        force romansh_pdp_tb.dut.u_cfg_cdc.map_toggle = held_toggle;
        force romansh_pdp_tb.dut.u_cfg_cdc.host_pready = held_ready;
        bus.prst_n = 1'b0;
        @(posedge hclk);
        #1;
        release romansh_pdp_tb.dut.u_cfg_cdc.map_wait;
        release romansh_pdp_tb.dut.u_cfg_cdc.map_toggle;
        release romansh_pdp_tb.dut.u_cfg_cdc.host_pready;
        bus.skew_case = SKEW_NONE;
      end

      // The DONE toggle's first synchronizer stage keeps its old value for
      // two hclk edges, as a crossing path two periods slower would
      SKEW_DONE_LATE: begin
        @(event_done_toggle);
        held_stage = !event_done_toggle;
        force romansh_pdp_tb.dut.u_cfg_cdc.g_event[0].u_event_sync.stage1 = held_stage;
        repeat (2) begin
          @(posedge hclk);
        end
        #1;
        release romansh_pdp_tb.dut.u_cfg_cdc.g_event[0].u_event_sync.stage1;
        bus.skew_case = SKEW_NONE;
      end

      default: begin
      end
    endcase
  end

  // ==========================================================================
  // DONE before BUSY falls
  // ==========================================================================

  // STATUS as a read would return it at each hclk edge. A job that no reset
  // cut must have shown DONE by the sample in which BUSY is first 0. DONE
  // counts when it rises during the job, and may be cleared again before
  // BUSY falls, as by back-to-back clearing writes.
  logic busy_armed;
  logic done_shown;
  logic done_before;

  initial begin
    bus.busy_ends = 0;
  end

  always @(posedge hclk or negedge prst_n or negedge hresetn) begin
    if (prst_n !== 1'b1 || hresetn !== 1'b1) begin
      busy_armed  <= 1'b0;
      done_shown  <= 1'b0;
      done_before <= 1'b1;
    end else begin
      done_before <= (done_flag === 1'b1);
      if (host_busy === 1'b1) begin
        busy_armed <= 1'b1;
        done_shown <= (busy_armed & done_shown) | (done_flag === 1'b1 && !done_before);
      end else if (busy_armed) begin
        busy_armed <= 1'b0;
        done_shown <= 1'b0;
        bus.busy_ends++;
        if (!done_shown && done_flag !== 1'b1) begin
          $display("BENCH FAIL probe : STATUS showed BUSY 0 with DONE 0 at the end of a job");
          $finish;
        end
      end
    end
  end

endmodule
