// ============================================================================
// pdp_ingress.sv : contone input slice, batch counters and step
// ============================================================================

module pdp_ingress #(
  parameter int LANE_LATENCY = 3
) (
  input  logic        clk,
  input  logic        rst_n,

  // Contone stream
  input  logic [63:0] ct_data,
  input  logic        ct_valid,
  output logic        ct_ready,

  // Job configuration
  input  logic        job_start,
  input  logic [15:0] cfg_lines,
  input  logic [1:0]  cfg_skew_extra,

  // Back group
  input  logic        batch_free,
  input  logic        back_hold,
  output logic        batch_begin,

  // Front pipeline
  input  logic        map_ready,
  output logic        step,
  output logic        beat_valid,
  output logic        beat_first,
  output logic        beat_last,
  output logic [3:0]  beat_offset,
  output logic [63:0] beat_data
);

  localparam int          COLUMNS     = 4928;
  localparam logic [12:0] LAST_COLUMN = 13'(COLUMNS - 1);

  // Steps from a beat to its compensated value at lane 0
  localparam int COMP_DEPTH = 3;

  // ==========================================================================
  // Port side: job window and batch admission
  // ==========================================================================

  logic        job_open;
  logic [12:0] port_column;
  logic [12:0] port_batch;
  logic        port_first;
  logic        port_last;
  logic        port_final_batch;
  logic        accept;
  logic        port_batch_end;
  logic        port_job_end;
  logic        port_first_next;
  logic [12:0] batches;

  // Column and batch comparisons are kept in flags, so that ct_valid only
  // selects between register values.
  assign batches        = cfg_lines[15:3];
  assign accept         = ct_valid & ct_ready;
  assign port_batch_end = accept & port_last;
  assign port_job_end   = port_batch_end & port_final_batch;

  assign port_first_next = job_start | port_batch_end | (port_first & ~accept);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      job_open         <= 1'b0;
      port_column      <= '0;
      port_batch       <= '0;
      port_first       <= 1'b1;
      port_last        <= 1'b0;
      port_final_batch <= 1'b0;
    end else begin
      port_first <= port_first_next;

      if (job_start) begin
        job_open         <= 1'b1;
        port_column      <= '0;
        port_batch       <= '0;
        port_last        <= 1'b0;
        port_final_batch <= (batches == 13'd1);
      end else if (accept) begin
        if (port_job_end) begin
          job_open <= 1'b0;
        end

        if (port_last) begin
          port_column      <= '0;
          port_batch       <= port_batch + 13'd1;
          port_last        <= 1'b0;
          port_final_batch <= (port_batch == batches - 13'd2);
        end else begin
          port_column      <= port_column + 13'd1;
          port_last        <= (port_column == LAST_COLUMN - 13'd1);
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      batch_begin <= 1'b0;
    end else begin
      batch_begin <= accept & port_first;
    end
  end

  // ==========================================================================
  // Beat buffer, head and skid entry
  // ==========================================================================

  logic        head_valid;
  logic        skid_valid;
  logic [63:0] head_data;
  logic [63:0] skid_data;
  logic        gap;
  logic        pop;
  logic [5:0]  tail;
  logic [1:0]  count_next;

  assign beat_valid = head_valid & ~gap & (tail == 6'd0);
  assign pop        = step & beat_valid;

  assign count_next = 2'(head_valid) + 2'(skid_valid) + 2'(accept) - 2'(pop);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else if (pop) begin
      head_valid <= skid_valid | accept;
      skid_valid <= 1'b0;
    end else if (accept) begin
      head_valid <= 1'b1;
      skid_valid <= head_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (pop | ~head_valid) begin
      head_data <= skid_valid ? skid_data : ct_data;
    end

    if (accept & head_valid & ~pop) begin
      skid_data <= ct_data;
    end
  end

  assign beat_data = head_data;

  // A batch's first beat also waits until the last one has left the lanes,
  // so that the hub sees the pause between batches and none inside one.
  logic front_empty;

  assign front_empty = ~head_valid & ~skid_valid & ~accept & (tail == 6'd0) & ~gap;

  // Ready register
  // The first beat of a batch waits for batch_free, which only falls when a
  // batch begins here, so its value one cycle old is still valid.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ct_ready <= 1'b0;
    end else begin
      ct_ready <= job_open
                & ~port_job_end
                & ~job_start
                & map_ready
                & (count_next != 2'd2)
                & (~port_first_next | (batch_free & front_empty));
    end
  end

  // ==========================================================================
  // Step side: column counter, batch gap and flush
  // ==========================================================================

  logic [12:0] step_column;
  logic [5:0]  flush_steps;

  // Steps until a batch's last beat has left lane 7
  assign flush_steps = 6'(COMP_DEPTH + LANE_LATENCY + 28) + 6'(7 * cfg_skew_extra);

  // Step
  // A batch's last beat is followed by steps without beats until it has left
  // lane 7, and the next batch's first beat waits for them. A step without a
  // beat inside a batch would break the row error links, so a hub pause
  // early in the next batch could otherwise strand the old batch's tail. The
  // first of these steps also carries row error p[0] of each lane's next line.
  assign step = ~back_hold & (beat_valid | (tail != 6'd0));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step_column <= '0;
      beat_first  <= 1'b1;
      beat_last   <= 1'b0;
      gap         <= 1'b0;
      tail        <= '0;
    end else if (job_start) begin
      step_column <= '0;
      beat_first  <= 1'b1;
      beat_last   <= 1'b0;
      gap         <= 1'b0;
      tail        <= '0;
    end else if (step) begin
      gap <= pop & beat_last;

      if (pop & beat_last) begin
        tail <= flush_steps;
      end else if (pop) begin
        tail <= '0;
      end else if (tail != 6'd0) begin
        tail <= tail - 6'd1;
      end

      if (pop) begin
        step_column <= beat_last ? 13'd0 : step_column + 13'd1;
        beat_first  <= beat_last;
        beat_last   <= (step_column == LAST_COLUMN - 13'd1);
      end
    end
  end

  assign beat_offset = step_column[3:0];

  // ==========================================================================
  // Assertions
  // ==========================================================================

  no_step_in_hold : assert property (@(posedge clk) disable iff (!rst_n)
    back_hold |-> !step);

  no_accept_when_full : assert property (@(posedge clk) disable iff (!rst_n)
    accept |-> !skid_valid);

  no_ready_outside_job : assert property (@(posedge clk) disable iff (!rst_n)
    !job_open |-> !ct_ready);

  batch_admitted_when_free : assert property (@(posedge clk) disable iff (!rst_n)
    (accept && port_first) |-> $past(batch_free));

  gap_has_no_beat : assert property (@(posedge clk) disable iff (!rst_n)
    gap |-> (tail != 6'd0) && !beat_valid);

endmodule
