// ============================================================================
// pdp_fire_seq.sv : strobes, die order, ring reads and fire output
// ============================================================================

module pdp_fire_seq (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,

  input  logic          job_start,
  input  logic [15:0]   cfg_lines,
  input  logic [7:0]    cfg_stagger,
  input  logic [31:0]   cfg_offset,
  input  logic [23:0]   cfg_start_addr,
  input  logic [5:0]    cfg_rot_step,
  input  logic [3:0]    cfg_blank,

  input  logic          line_start,

  output logic [31:0]   fire_data,
  output logic [1:0]    fire_die,
  output logic [5:0]    fire_addr,
  output logic          fire_sol,
  output logic          fire_valid,
  input  logic          fire_ready,

  output logic          job_busy,
  output logic          ev_done,
  output logic          ev_underrun,
  output logic          ev_overrun,

  input  logic [15:0]   lines_begun,
  input  logic [18:0]   place_complete,
  input  logic          ring_empty,
  output logic [15:0]   lines_sent,

  output logic          read_valid,
  output logic [2:0]    read_macro,
  output logic [8:0]    read_row,
  input  logic [31:0]   read_data
);

  localparam int DIES   = 4;
  localparam int PLACES = 19;
  localparam int DEPTH  = 8;

  typedef enum logic [2:0] {
    SEQUENCE_IDLE,
    SEQUENCE_SNAP,
    SEQUENCE_WAIT,
    SEQUENCE_BASE,
    SEQUENCE_START,
    SEQUENCE_LOCATE,
    SEQUENCE_SEND,
    SEQUENCE_DRAIN
  } sequence_state_t;

  // First word of (place, die): row and half the macro of word 40 (4 place + die)
  function automatic logic [10:0] base_location(input logic [4:0] place, input logic [1:0] die);
    logic [10:0] location;
    location = '0;
    for (int index = 0; index < 4 * PLACES; index++) begin
      if ({place, die} == 7'(index)) begin
        location = {9'((40 * index) / 6), 2'(((40 * index) % 6) / 2)};
      end
    end
    return location;
  endfunction

  // Quotient and remainder of s / 6 for s below 45
  function automatic logic [5:0] divide_by_six(input logic [5:0] sum);
    logic [5:0] result;
    result = '0;
    for (int value = 0; value < 45; value++) begin
      if (sum == 6'(value)) begin
        result = {3'(value / 6), 3'(value % 6)};
      end
    end
    return result;
  endfunction

  // ==========================================================================
  // Job configuration
  // ==========================================================================

  logic [1:0]   stagger      [DIES];
  logic [7:0]   offset       [DIES];
  logic [5:0]   start_address [DIES];
  logic [16:0]  strobe_limit;
  logic [1:0]   die_order    [DIES];
  logic [16:0]  lines_end    [DIES];
  logic [16:0]  begun_end    [DIES];

  always_comb begin
    for (int die = 0; die < DIES; die++) begin
      stagger[die]       = cfg_stagger[2*die +: 2];
      offset[die]        = cfg_offset[8*die +: 8];
      start_address[die] = cfg_start_addr[6*die +: 6];
    end
  end

  // Die order by offset, then die number
  always_ff @(posedge clk) begin
    logic [1:0] largest;
    largest = '0;
    for (int die = 0; die < DIES; die++) begin
      if (stagger[die] > largest) begin
        largest = stagger[die];
      end
    end
    strobe_limit <= 17'(cfg_lines) + 17'(largest);

    // Line k - S of die d lies in the job for k below N + S, and its batch
    // has begun for k below lines_begun + S
    for (int die = 0; die < DIES; die++) begin
      lines_end[die] <= 17'(cfg_lines) + 17'(stagger[die]);
      begun_end[die] <= 17'(lines_begun) + 17'(stagger[die]);
    end

    for (int position = 0; position < DIES; position++) begin
      die_order[position] <= '0;
    end
    for (int die = 0; die < DIES; die++) begin
      logic [1:0] rank;
      rank = '0;
      for (int other = 0; other < DIES; other++) begin
        if ((offset[other] < offset[die]) || ((offset[other] == offset[die]) && (other < die))) begin
          rank = rank + 2'd1;
        end
      end
      die_order[rank] <= 2'(die);
    end
  end

  // ==========================================================================
  // Strobes
  // ==========================================================================

  logic         line_start_sample;
  logic         line_start_previous;
  logic         printing;
  logic         strobe;
  logic [16:0]  strobe_count;
  logic [4:0]   strobe_place;
  logic [5:0]   rotate_address [DIES];

  logic         active;
  logic [16:0]  active_strobe;
  logic [5:0]   active_address [DIES];
  logic         held;
  logic [16:0]  held_strobe;
  logic [4:0]   held_place;
  logic [5:0]   held_address   [DIES];

  logic [15:0]  first_unsent;
  logic         strobe_done;
  logic         take_new;
  logic         take_held;
  logic         hold_new;
  logic         skip_new;
  logic         job_end;

  assign strobe = line_start_sample && !line_start_previous && job_busy && printing && (strobe_count != strobe_limit);

  // A strobe is acted on once every line of the one before has gone out
  assign take_held = strobe_done && held;
  assign take_new  = strobe && (!active || (strobe_done && !held));
  assign hold_new  = strobe && active && (strobe_done ? held : !held);
  assign skip_new  = strobe && active && !strobe_done && held;

  assign job_end = job_busy && printing && !active && (strobe_count == strobe_limit)
                   && (lines_begun == cfg_lines) && ring_empty;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_start_sample   <= 1'b0;
      line_start_previous <= 1'b0;
      job_busy            <= 1'b0;
      printing            <= 1'b0;
      strobe_count        <= '0;
      strobe_place        <= '0;
      active              <= 1'b0;
      held                <= 1'b0;
      ev_done             <= 1'b0;
      ev_overrun          <= 1'b0;
      lines_sent          <= '0;
      for (int die = 0; die < DIES; die++) begin
        rotate_address[die] <= '0;
      end
    end else begin
      line_start_sample   <= line_start;
      line_start_previous <= line_start_sample;
      ev_done             <= job_end;
      ev_overrun          <= skip_new;

      if (job_start) begin
        job_busy <= 1'b1;
      end else if (job_end) begin
        job_busy <= 1'b0;
      end

      if (job_start) begin
        printing <= 1'b0;
      end else if (job_busy && (lines_begun != 16'd0) && place_complete[0]) begin
        printing <= 1'b1;
      end

      if (job_start) begin
        strobe_count <= '0;
        strobe_place <= '0;
      end else if (strobe) begin
        strobe_count <= strobe_count + 17'd1;
        strobe_place <= (strobe_place == 5'(PLACES - 1)) ? 5'd0 : (strobe_place + 5'd1);
      end

      // Start address of the next strobe, START_ADDR + k ROT_STEP mod 40
      for (int die = 0; die < DIES; die++) begin
        logic [6:0] sum;
        sum = 7'(rotate_address[die]) + 7'(cfg_rot_step);
        if (!printing) begin
          rotate_address[die] <= start_address[die];
        end else if (strobe) begin
          rotate_address[die] <= (sum >= 7'd40) ? 6'(sum - 7'd40) : sum[5:0];
        end
      end

      if (job_start) begin
        active <= 1'b0;
      end else if (take_held || take_new) begin
        active <= 1'b1;
      end else if (strobe_done) begin
        active <= 1'b0;
      end

      if (job_start) begin
        held <= 1'b0;
      end else if (hold_new) begin
        held <= 1'b1;
      end else if (take_held) begin
        held <= 1'b0;
      end

      lines_sent <= first_unsent;
    end
  end

  always_ff @(posedge clk) begin
    if (take_held) begin
      active_strobe  <= held_strobe;
      active_address <= held_address;
    end else if (take_new) begin
      active_strobe  <= strobe_count;
      active_address <= rotate_address;
    end

    if (hold_new) begin
      held_strobe  <= strobe_count;
      held_place   <= strobe_place;
      held_address <= rotate_address;
    end
  end

  // ==========================================================================
  // Die lines
  // ==========================================================================

  sequence_state_t  sequence_state;
  logic [1:0]       position;
  logic [7:0]       timer;
  logic [1:0]       current_die;
  logic [DIES-1:0]  line_data;
  logic [DIES-1:0]  snap_data;
  logic [DIES-1:0]  snap_late;
  logic [31:0]      complete_padded;
  logic [4:0]       die_place [DIES];
  logic [8:0]       base_row;
  logic [1:0]       base_pair;
  logic [2:0]       base_macro;
  logic [8:0]       word_row;
  logic [2:0]       word_macro;
  logic [5:0]       word_address;
  logic [5:0]       word_count;
  logic [5:0]       start_sum;
  logic [2:0]       start_carry;
  logic [2:0]       start_macro;
  logic [3:0]       outstanding;
  logic             issue;
  logic             line_done;
  logic             fifo_pop;

  // Lines sent by every die, for the ring
  // Each die's first line not yet sent or skipped comes from the active
  // strobe until that die's line of it has gone out, then from the held
  // strobe, then from the next strobe to come. Skipped strobes lie between
  // the held one and the next, and lines below 0 take no place, so both
  // count as sent.
  logic [DIES-1:0] die_done;

  always_comb begin
    die_done = '0;
    for (int rank = 0; rank < DIES; rank++) begin
      if (2'(rank) < position) begin
        die_done[die_order[rank]] = 1'b1;
      end
    end

    first_unsent = cfg_lines;
    for (int die = 0; die < DIES; die++) begin
      logic [16:0] pending;
      logic [16:0] line;
      if (active && !die_done[die] && (active_strobe >= 17'(stagger[die]))) begin
        pending = active_strobe;
      end else if (held && (held_strobe >= 17'(stagger[die]))) begin
        pending = held_strobe;
      end else begin
        pending = strobe_count;
      end
      line = (pending > 17'(stagger[die])) ? (pending - 17'(stagger[die])) : 17'd0;
      if (line < 17'(first_unsent)) begin
        first_unsent = line[15:0];
      end
    end
  end

  // The first word of a die line, 40 (4 place + die), lies in an even macro
  assign base_macro                 = {base_pair, 1'b0};
  assign current_die                = die_order[position];
  assign {start_carry, start_macro}  = divide_by_six(start_sum);
  assign issue       = (sequence_state == SEQUENCE_SEND) && (outstanding < 4'(DEPTH));
  assign line_done   = (sequence_state == SEQUENCE_DRAIN) && (outstanding == 4'd0) && !fire_valid;
  assign strobe_done = line_done && (position == 2'd3);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sequence_state <= SEQUENCE_IDLE;
      position       <= '0;
      timer          <= '0;
      ev_underrun    <= 1'b0;
    end else begin
      ev_underrun <= 1'b0;

      if (take_held || take_new) begin
        timer <= '0;
      end else if (timer != 8'd255) begin
        timer <= timer + 8'd1;
      end

      if (job_start) begin
        sequence_state <= SEQUENCE_IDLE;
      end else if (take_held || take_new) begin
        sequence_state <= SEQUENCE_SNAP;
        position       <= '0;
      end else begin
        case (sequence_state)
          SEQUENCE_SNAP: begin
            sequence_state <= SEQUENCE_WAIT;
            ev_underrun    <= |(snap_late & ~cfg_blank);
          end
          SEQUENCE_WAIT: begin
            if (timer >= offset[current_die]) begin
              sequence_state <= SEQUENCE_BASE;
            end
          end
          SEQUENCE_BASE: begin
            sequence_state <= SEQUENCE_START;
          end
          SEQUENCE_START: begin
            sequence_state <= SEQUENCE_LOCATE;
          end
          SEQUENCE_LOCATE: begin
            sequence_state <= SEQUENCE_SEND;
          end
          SEQUENCE_SEND: begin
            if (issue && (word_count == 6'd39)) begin
              sequence_state <= SEQUENCE_DRAIN;
            end
          end
          SEQUENCE_DRAIN: begin
            if (line_done) begin
              position       <= position + 2'd1;
              sequence_state <= (position == 2'd3) ? SEQUENCE_IDLE : SEQUENCE_WAIT;
            end
          end
          default: begin
            sequence_state <= SEQUENCE_IDLE;
          end
        endcase
      end
    end
  end

  // Line state at the strobe
  // A line within the job is sent only if it was complete when its strobe
  // was acted on; otherwise it goes out as zeros and counts as late.
  assign complete_padded = {13'd0, place_complete};

  always_comb begin
    for (int die = 0; die < DIES; die++) begin
      logic in_range;
      logic complete;
      in_range       = (active_strobe >= 17'(stagger[die])) && (active_strobe < lines_end[die]);
      complete       = (active_strobe < begun_end[die]) && complete_padded[die_place[die]];
      snap_data[die] = in_range && complete;
      snap_late[die] = in_range && !complete;
    end
  end

  // Places of the strobe's four lines
  always_ff @(posedge clk) begin
    for (int die = 0; die < DIES; die++) begin
      logic [4:0] place;
      if (take_held) begin
        place = held_place;
      end else begin
        place = strobe_place;
      end
      if (take_held || take_new) begin
        die_place[die] <= (place >= 5'(stagger[die])) ? (place - 5'(stagger[die])) : (place + 5'd19 - 5'(stagger[die]));
      end
    end

    if (sequence_state == SEQUENCE_SNAP) begin
      line_data <= snap_data;
    end
  end

  // Word addresses, from the rotated start up to 39 and on from 0
  always_ff @(posedge clk) begin
    case (sequence_state)
      SEQUENCE_BASE: begin
        {base_row, base_pair} <= base_location(die_place[current_die], current_die);
      end
      SEQUENCE_START: begin
        start_sum <= 6'(base_macro) + active_address[current_die];
      end
      SEQUENCE_LOCATE: begin
        word_row     <= base_row + 9'(start_carry);
        word_macro   <= start_macro;
        word_address <= active_address[current_die];
        word_count   <= '0;
      end
      default: begin
        if (issue) begin
          word_count <= word_count + 6'd1;
          if (word_address == 6'd39) begin
            word_address <= '0;
            word_row     <= base_row;
            word_macro   <= base_macro;
          end else begin
            word_address <= word_address + 6'd1;
            if (word_macro == 3'd5) begin
              word_macro <= '0;
              word_row   <= word_row + 9'd1;
            end else begin
              word_macro <= word_macro + 3'd1;
            end
          end
        end
      end
    endcase
  end

  // ==========================================================================
  // Ring reads and output slice
  // ==========================================================================

  // Words of a blank or late line skip the read and come out as zeros, in
  // the same slot of the read pipeline. A line of a die under BLANK reads
  // the ring as usual and its words are cleared after the read, so that the
  // ring's reads and writes keep their timing.
  logic         stage_valid   [4];
  logic         stage_blank   [4];
  logic [1:0]   stage_die     [4];
  logic [5:0]   stage_address [4];
  logic         stage_sol     [4];

  logic [40:0]  fifo_entry [DEPTH];
  logic [2:0]   fifo_write_pointer;
  logic [2:0]   fifo_read_pointer;
  logic [3:0]   fifo_count;

  assign fifo_pop = (fifo_count != 4'd0) && (!fire_valid || fire_ready);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int stage = 0; stage < 4; stage++) begin
        stage_valid[stage] <= 1'b0;
      end
      read_valid <= 1'b0;
    end else begin
      stage_valid[0] <= issue;
      read_valid     <= issue && line_data[current_die];
      for (int stage = 1; stage < 4; stage++) begin
        stage_valid[stage] <= stage_valid[stage - 1];
      end
    end
  end

  always_ff @(posedge clk) begin
    stage_blank[0]   <= !line_data[current_die] || cfg_blank[current_die];
    stage_die[0]     <= current_die;
    stage_address[0] <= word_address;
    stage_sol[0]     <= (word_count == 6'd0);
    read_macro       <= word_macro;
    read_row         <= word_row;
    for (int stage = 1; stage < 4; stage++) begin
      stage_blank[stage]   <= stage_blank[stage - 1];
      stage_die[stage]     <= stage_die[stage - 1];
      stage_address[stage] <= stage_address[stage - 1];
      stage_sol[stage]     <= stage_sol[stage - 1];
    end
  end

  // FIFO entries, each behind its own clock gate
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_fifo
    logic        entry_clk;
    logic [40:0] entry_word;

    pdp_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (stage_valid[3] && (fifo_write_pointer == 3'(entry))),
      .test_enable (scan_en),
      .gclk        (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_word <= {stage_sol[3], stage_die[3], stage_address[3], stage_blank[3] ? 32'd0 : read_data};
    end

    assign fifo_entry[entry] = entry_word;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fifo_write_pointer <= '0;
      fifo_read_pointer  <= '0;
      fifo_count         <= '0;
      outstanding        <= '0;
      fire_valid         <= 1'b0;
      fire_data          <= '0;
      fire_die           <= '0;
      fire_addr          <= '0;
      fire_sol           <= 1'b0;
    end else begin
      if (stage_valid[3]) begin
        fifo_write_pointer <= fifo_write_pointer + 3'd1;
      end
      if (fifo_pop) begin
        fifo_read_pointer <= fifo_read_pointer + 3'd1;
      end
      if (stage_valid[3] && !fifo_pop) begin
        fifo_count <= fifo_count + 4'd1;
      end else if (fifo_pop && !stage_valid[3]) begin
        fifo_count <= fifo_count - 4'd1;
      end

      if (issue && !fifo_pop) begin
        outstanding <= outstanding + 4'd1;
      end else if (fifo_pop && !issue) begin
        outstanding <= outstanding - 4'd1;
      end

      if (fifo_pop) begin
        fire_valid                                <= 1'b1;
        {fire_sol, fire_die, fire_addr, fire_data} <= fifo_entry[fifo_read_pointer];
      end else if (fire_ready) begin
        fire_valid <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Assertions
  // ==========================================================================

  fifo_room : assert property (@(posedge clk) disable iff (!rst_n)
    stage_valid[3] |-> (fifo_count < 4'(DEPTH)) || fifo_pop);

  fire_hold : assert property (@(posedge clk) disable iff (!rst_n)
    fire_valid && !fire_ready |=> fire_valid && $stable(fire_data) && $stable(fire_addr) && $stable(fire_die));

endmodule
