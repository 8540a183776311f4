// ============================================================================
// pdp_corner_turn.sv : staging groups and per-macro ring write queues
// ============================================================================

module pdp_corner_turn #(
  parameter int LANES = 8
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 job_start,

  input  logic [2*LANES-1:0]   group_valid,
  input  logic [2*LANES-1:0]   group_dot,
  input  logic [6*LANES-1:0]   group_row,
  input  logic [2*LANES-1:0]   group_first,
  input  logic [2*LANES-1:0]   group_last,
  input  logic [4*LANES-1:0]   group_die,
  input  logic [4*LANES-1:0]   group_byte,
  input  logic [LANES-1:0]     lane_line_end,

  output logic                 back_hold,

  output logic [5:0]           queue_valid,
  output logic [53:0]          queue_row,
  output logic [11:0]          queue_byte,
  output logic [47:0]          queue_data,
  input  logic [5:0]           queue_pop,

  output logic                 group_done,
  output logic [4:0]           group_done_place
);

  localparam int GROUPS   = 2 * LANES;
  localparam int CHANNELS = 3;
  localparam int MACROS   = 6;
  localparam int DEPTH    = 4;
  localparam int MARGIN   = 16;
  localparam int PLACES   = 19;

  typedef enum logic [1:0] {
    CHANNEL_IDLE,
    CHANNEL_SETUP,
    CHANNEL_RUN
  } channel_state_t;

  // First word of (place, die): row and macro of word 40 (4 place + die)
  function automatic logic [11:0] base_location(input logic [4:0] place, input logic [1:0] die);
    logic [11:0] location;
    location = '0;
    for (int index = 0; index < 4 * PLACES; index++) begin
      if ({place, die} == 7'(index)) begin
        location = {9'((40 * index) / 6), 3'((40 * index) % 6)};
      end
    end
    return location;
  endfunction

  // ==========================================================================
  // Staging groups
  // ==========================================================================

  // Each group is eight 40-bit shift rows, one row per primitive. A row
  // fills in address order, and a drain shifts all eight rows together,
  // so the byte of address a leaves on the a-th drain shift.
  logic [39:0]         staging      [GROUPS][8];
  logic [4:0]          group_place  [GROUPS];
  logic [1:0]          group_die_q  [GROUPS];
  logic [1:0]          group_byte_q [GROUPS];
  logic [GROUPS-1:0]   group_full;
  logic [GROUPS-1:0]   group_draining;
  logic [GROUPS-1:0]   group_writing;
  logic [MACROS-1:0]   group_written [GROUPS];
  logic [GROUPS-1:0]   drain_shift;
  logic [GROUPS-1:0]   drain_end;
  logic [4:0]          lane_place   [LANES];

  // A row shifts only while it fills or drains, about one cycle in eight
  // over a line, so each row has a clock gate instead of a hold path.
  for (genvar group = 0; group < GROUPS; group++) begin : g_staging
    for (genvar row = 0; row < 8; row++) begin : g_row
      logic        fill;
      logic        row_clk;
      logic [39:0] shift_row;

      assign fill = group_valid[group] && (group_row[3*group +: 3] == 3'(row));

      pdp_clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (fill | drain_shift[group]),
        .test_enable (scan_en),
        .gclk        (row_clk)
      );

      always_ff @(posedge row_clk) begin
        shift_row <= {shift_row[38:0], fill & group_dot[group]};
      end

      assign staging[group][row] = shift_row;
    end
  end

  always_ff @(posedge clk) begin
    for (int group = 0; group < GROUPS; group++) begin
      if (group_valid[group] && group_first[group]) begin
        group_place[group]  <= lane_place[group / 2];
        group_die_q[group]  <= group_die[2*group +: 2];
        group_byte_q[group] <= group_byte[2*group +: 2];
      end
    end
  end

  // Lane places
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int lane = 0; lane < LANES; lane++) begin
        lane_place[lane] <= 5'(lane);
      end
    end else begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (job_start) begin
          lane_place[lane] <= 5'(lane);
        end else if (lane_line_end[lane]) begin
          lane_place[lane] <= (lane_place[lane] >= 5'd11) ? (lane_place[lane] - 5'd11) : (lane_place[lane] + 5'd8);
        end
      end
    end
  end

  // ==========================================================================
  // Refill hold
  // ==========================================================================

  // Each lane counts the columns left before its next group starts. Steps
  // stop while that start is near and the buffer it needs has not drained.
  logic [8:0]        lane_distance [LANES];
  logic [LANES-1:0]  lane_next_buffer;
  logic [LANES-1:0]  lane_hold;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int lane = 0; lane < LANES; lane++) begin
        lane_distance[lane] <= '0;
      end
      lane_next_buffer <= '0;
      back_hold        <= 1'b0;
    end else begin
      for (int lane = 0; lane < LANES; lane++) begin
        logic       start_lower;
        logic       start_upper;
        logic [1:0] die;
        logic [1:0] byte_lane;

        start_lower = group_valid[2*lane] & group_first[2*lane];
        start_upper = group_valid[2*lane + 1] & group_first[2*lane + 1];
        die         = start_upper ? group_die[4*lane + 2 +: 2] : group_die[4*lane +: 2];
        byte_lane   = start_upper ? group_byte[4*lane + 2 +: 2] : group_byte[4*lane +: 2];

        if (job_start) begin
          lane_distance[lane]    <= '0;
          lane_next_buffer[lane] <= 1'b0;
        end else if (start_lower || start_upper) begin
          lane_distance[lane]    <= ((byte_lane == 2'd3) && (die != 2'd3)) ? 9'd255 : 9'd319;
          lane_next_buffer[lane] <= ~start_upper;
        end else if ((group_valid[2*lane] || group_valid[2*lane + 1]) && (lane_distance[lane] != 9'd0)) begin
          lane_distance[lane]    <= lane_distance[lane] - 9'd1;
        end
      end
      back_hold <= |lane_hold;
    end
  end

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      lane_hold[lane] = (lane_distance[lane] <= 9'(MARGIN)) && group_full[2*lane + 32'(lane_next_buffer[lane])];
    end
  end

  // ==========================================================================
  // Drain channels
  // ==========================================================================

  channel_state_t      channel_state   [CHANNELS];
  logic [3:0]          channel_group   [CHANNELS];
  logic [4:0]          channel_place   [CHANNELS];
  logic [1:0]          channel_die     [CHANNELS];
  logic [1:0]          channel_byte    [CHANNELS];
  logic [8:0]          channel_row     [CHANNELS];
  logic [2:0]          channel_macro   [CHANNELS];
  logic [5:0]          channel_address [CHANNELS];
  logic [7:0]          channel_data    [CHANNELS];
  logic [CHANNELS-1:0] channel_go;
  logic [7:0]          queue_ready;

  // Assignment of the lowest waiting group to the lowest idle channel
  logic [GROUPS-1:0]   request;
  logic                assign_valid;
  logic [3:0]          assign_group;
  logic [1:0]          assign_channel;
  logic                channel_free;

  assign request = group_full & ~group_draining & ~group_writing;

  always_comb begin
    assign_group = '0;
    for (int group = GROUPS - 1; group >= 0; group--) begin
      if (request[group]) begin
        assign_group = 4'(group);
      end
    end

    assign_channel = '0;
    channel_free   = 1'b0;
    for (int channel = CHANNELS - 1; channel >= 0; channel--) begin
      if (channel_state[channel] == CHANNEL_IDLE) begin
        assign_channel = 2'(channel);
        channel_free   = 1'b1;
      end
    end

    assign_valid = channel_free && (|request);
  end

  // Channel pushes, lower channels first on a shared macro
  always_comb begin
    for (int channel = 0; channel < CHANNELS; channel++) begin
      channel_go[channel] = (channel_state[channel] == CHANNEL_RUN) && queue_ready[channel_macro[channel]];
      for (int other = 0; other < channel; other++) begin
        if (channel_go[other] && (channel_macro[other] == channel_macro[channel])) begin
          channel_go[channel] = 1'b0;
        end
      end

      for (int row = 0; row < 8; row++) begin
        channel_data[channel][row] = staging[channel_group[channel]][row][39];
      end
    end

    for (int group = 0; group < GROUPS; group++) begin
      drain_shift[group] = 1'b0;
      drain_end[group]   = 1'b0;
      for (int channel = 0; channel < CHANNELS; channel++) begin
        if (channel_go[channel] && (channel_group[channel] == 4'(group))) begin
          drain_shift[group] = 1'b1;
          drain_end[group]   = (channel_address[channel] == 6'd39);
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int channel = 0; channel < CHANNELS; channel++) begin
        channel_state[channel] <= CHANNEL_IDLE;
      end
    end else begin
      for (int channel = 0; channel < CHANNELS; channel++) begin
        case (channel_state[channel])
          CHANNEL_IDLE: begin
            if (assign_valid && (assign_channel == 2'(channel))) begin
              channel_state[channel] <= CHANNEL_SETUP;
            end
          end
          CHANNEL_SETUP: begin
            channel_state[channel] <= CHANNEL_RUN;
          end
          default: begin
            if (channel_go[channel] && (channel_address[channel] == 6'd39)) begin
              channel_state[channel] <= CHANNEL_IDLE;
            end
          end
        endcase
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int channel = 0; channel < CHANNELS; channel++) begin
      if ((channel_state[channel] == CHANNEL_IDLE) && assign_valid && (assign_channel == 2'(channel))) begin
        channel_group[channel] <= assign_group;
        channel_place[channel] <= group_place[assign_group];
        channel_die[channel]   <= group_die_q[assign_group];
        channel_byte[channel]  <= group_byte_q[assign_group];
      end

      if (channel_state[channel] == CHANNEL_SETUP) begin
        {channel_row[channel], channel_macro[channel]} <= base_location(channel_place[channel], channel_die[channel]);
        channel_address[channel] <= '0;
      end else if (channel_go[channel]) begin
        channel_address[channel] <= channel_address[channel] + 6'd1;
        if (channel_macro[channel] == 3'd5) begin
          channel_macro[channel] <= '0;
          channel_row[channel]   <= channel_row[channel] + 9'd1;
        end else begin
          channel_macro[channel] <= channel_macro[channel] + 3'd1;
        end
      end
    end
  end

  // ==========================================================================
  // Group state and write completion
  // ==========================================================================

  // A group's six queue entries of addresses 34 to 39 are the last it puts
  // into each macro's queue, so their writes mark the group written.
  logic [GROUPS-1:0] group_complete;
  logic              complete_valid;
  logic [3:0]        complete_group;

  always_comb begin
    for (int group = 0; group < GROUPS; group++) begin
      group_complete[group] = group_writing[group] && !group_draining[group] && (&group_written[group]);
    end

    complete_group = '0;
    for (int group = GROUPS - 1; group >= 0; group--) begin
      if (group_complete[group]) begin
        complete_group = 4'(group);
      end
    end
    complete_valid = |group_complete;
  end

  logic [8:0]  queue_head_row  [MACROS];
  logic [1:0]  queue_head_byte [MACROS];
  logic [7:0]  queue_head_data [MACROS];
  logic        queue_head_last [MACROS];
  logic [3:0]  queue_head_slot [MACROS];
  logic [MACROS-1:0] queue_take;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      group_full       <= '0;
      group_draining   <= '0;
      group_writing    <= '0;
      group_done       <= 1'b0;
      group_done_place <= '0;
      for (int group = 0; group < GROUPS; group++) begin
        group_written[group] <= '0;
      end
    end else begin
      for (int group = 0; group < GROUPS; group++) begin
        logic assigned;
        assigned = assign_valid && (assign_group == 4'(group));

        if (group_valid[group] && group_last[group]) begin
          group_full[group] <= 1'b1;
        end else if (drain_end[group]) begin
          group_full[group] <= 1'b0;
        end

        if (assigned) begin
          group_draining[group] <= 1'b1;
        end else if (drain_end[group]) begin
          group_draining[group] <= 1'b0;
        end

        if (assigned) begin
          group_writing[group] <= 1'b1;
        end else if (complete_valid && (complete_group == 4'(group))) begin
          group_writing[group] <= 1'b0;
        end

        for (int macro = 0; macro < MACROS; macro++) begin
          if (assigned) begin
            group_written[group][macro] <= 1'b0;
          end else if (queue_take[macro] && queue_head_last[macro] && (queue_head_slot[macro] == 4'(group))) begin
            group_written[group][macro] <= 1'b1;
          end
        end
      end

      group_done       <= complete_valid;
      group_done_place <= group_place[complete_group];
    end
  end

  // ==========================================================================
  // Write queues
  // ==========================================================================

  logic [8:0]  queue_entry_row  [MACROS][DEPTH];
  logic [1:0]  queue_entry_byte [MACROS][DEPTH];
  logic [7:0]  queue_entry_data [MACROS][DEPTH];
  logic        queue_entry_last [MACROS][DEPTH];
  logic [3:0]  queue_entry_slot [MACROS][DEPTH];
  logic [1:0]  queue_write_pointer [MACROS];
  logic [1:0]  queue_read_pointer  [MACROS];
  logic [2:0]  queue_count         [MACROS];
  logic [MACROS-1:0] queue_push;
  logic [1:0]  queue_source [MACROS];

  always_comb begin
    queue_ready = '0;
    for (int macro = 0; macro < MACROS; macro++) begin
      queue_ready[macro]  = (queue_count[macro] < 3'(DEPTH));
      queue_push[macro]   = 1'b0;
      queue_source[macro] = '0;
      for (int channel = 0; channel < CHANNELS; channel++) begin
        if (channel_go[channel] && (channel_macro[channel] == 3'(macro))) begin
          queue_push[macro]   = 1'b1;
          queue_source[macro] = 2'(channel);
        end
      end

      queue_head_row[macro]  = queue_entry_row[macro][queue_read_pointer[macro]];
      queue_head_byte[macro] = queue_entry_byte[macro][queue_read_pointer[macro]];
      queue_head_data[macro] = queue_entry_data[macro][queue_read_pointer[macro]];
      queue_head_last[macro] = queue_entry_last[macro][queue_read_pointer[macro]];
      queue_head_slot[macro] = queue_entry_slot[macro][queue_read_pointer[macro]];

      queue_valid[macro]           = (queue_count[macro] != 3'd0);
      queue_take[macro]            = queue_pop[macro] && queue_valid[macro];
      queue_row[9*macro +: 9]      = queue_head_row[macro];
      queue_byte[2*macro +: 2]     = queue_head_byte[macro];
      queue_data[8*macro +: 8]     = queue_head_data[macro];
    end
  end

  // Queue entries, each behind its own clock gate
  for (genvar macro = 0; macro < MACROS; macro++) begin : g_queue
    for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
      logic       entry_clk;
      logic [8:0] entry_row;
      logic [1:0] entry_byte;
      logic [7:0] entry_data;
      logic       entry_last;
      logic [3:0] entry_slot;

      pdp_clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (queue_push[macro] && (queue_write_pointer[macro] == 2'(entry))),
        .test_enable (scan_en),
        .gclk        (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        entry_row  <= channel_row[queue_source[macro]];
        entry_byte <= channel_byte[queue_source[macro]];
        entry_data <= channel_data[queue_source[macro]];
        entry_last <= (channel_address[queue_source[macro]] >= 6'd34);
        entry_slot <= channel_group[queue_source[macro]];
      end

      assign queue_entry_row[macro][entry]  = entry_row;
      assign queue_entry_byte[macro][entry] = entry_byte;
      assign queue_entry_data[macro][entry] = entry_data;
      assign queue_entry_last[macro][entry] = entry_last;
      assign queue_entry_slot[macro][entry] = entry_slot;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int macro = 0; macro < MACROS; macro++) begin
        queue_write_pointer[macro] <= '0;
        queue_read_pointer[macro]  <= '0;
        queue_count[macro]         <= '0;
      end
    end else begin
      for (int macro = 0; macro < MACROS; macro++) begin
        if (queue_push[macro]) begin
          queue_write_pointer[macro] <= queue_write_pointer[macro] + 2'd1;
        end
        if (queue_take[macro]) begin
          queue_read_pointer[macro] <= queue_read_pointer[macro] + 2'd1;
        end
        if (queue_push[macro] && !queue_take[macro]) begin
          queue_count[macro] <= queue_count[macro] + 3'd1;
        end else if (queue_take[macro] && !queue_push[macro]) begin
          queue_count[macro] <= queue_count[macro] - 3'd1;
        end
      end
    end
  end

  // ==========================================================================
  // Assertions
  // ==========================================================================

  for (genvar group = 0; group < GROUPS; group++) begin : g_check
    refill_after_drain : assert property (@(posedge clk) disable iff (!rst_n)
      group_valid[group] |-> !group_full[group]);
  end

  for (genvar macro = 0; macro < MACROS; macro++) begin : g_queue_check
    push_with_room : assert property (@(posedge clk) disable iff (!rst_n)
      queue_push[macro] |-> (queue_count[macro] < 3'(DEPTH)));
  end

endmodule
