// ============================================================================
// pdp_ring.sv : 19-line fire-order ring in six SRAM macros
// ============================================================================

module pdp_ring (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          job_start,

  input  logic          batch_begin,
  output logic          batch_free,
  output logic [15:0]   lines_begun,
  output logic [18:0]   place_complete,
  output logic          ring_empty,
  input  logic [15:0]   lines_sent,

  input  logic          group_done,
  input  logic [4:0]    group_done_place,

  input  logic [5:0]    queue_valid,
  input  logic [53:0]   queue_row,
  input  logic [11:0]   queue_byte,
  input  logic [47:0]   queue_data,
  output logic [5:0]    queue_pop,

  input  logic          read_valid,
  input  logic [2:0]    read_macro,
  input  logic [8:0]    read_row,
  output logic [31:0]   read_data,

  output logic [5:0]    ring_sram_req,
  output logic [5:0]    ring_sram_we,
  output logic [23:0]   ring_sram_wmask,
  output logic [53:0]   ring_sram_addr,
  output logic [191:0]  ring_sram_wdata,
  input  logic [191:0]  ring_sram_rdata
);

  localparam int PLACES       = 19;
  localparam int MACROS       = 6;
  localparam int LINE_GROUPS  = 16;

  // ==========================================================================
  // Macro ports
  // ==========================================================================

  // Fire reads go first, a write waits in its queue
  logic [MACROS-1:0] read_hit;

  always_comb begin
    for (int macro = 0; macro < MACROS; macro++) begin
      read_hit[macro]  = read_valid && (read_macro == 3'(macro));
      queue_pop[macro] = queue_valid[macro] && !read_hit[macro];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ring_sram_req <= '0;
      ring_sram_we  <= '0;
    end else begin
      ring_sram_req <= read_hit | queue_valid;
      ring_sram_we  <= ~read_hit;
    end
  end

  always_ff @(posedge clk) begin
    for (int macro = 0; macro < MACROS; macro++) begin
      if (read_hit[macro]) begin
        ring_sram_addr[9*macro +: 9]  <= read_row;
        ring_sram_wmask[4*macro +: 4] <= 4'b0000;
      end else begin
        ring_sram_addr[9*macro +: 9]  <= queue_row[9*macro +: 9];
        ring_sram_wmask[4*macro +: 4] <= 4'b0001 << queue_byte[2*macro +: 2];
      end
      ring_sram_wdata[32*macro +: 32] <= {4{queue_data[8*macro +: 8]}};
    end
  end

  // Read word select, three edges after the request
  logic [2:0]   read_tag [3];
  logic [255:0] rdata_padded;

  always_ff @(posedge clk) begin
    read_tag[0] <= read_macro;
    read_tag[1] <= read_tag[0];
    read_tag[2] <= read_tag[1];
  end

  assign rdata_padded = {64'd0, ring_sram_rdata};
  assign read_data    = rdata_padded[32*read_tag[2] +: 32];

  // ==========================================================================
  // Places
  // ==========================================================================

  logic [PLACES-1:0] place_allocated;
  logic [PLACES-1:0] place_sent;
  logic [PLACES-1:0] place_release;
  logic [PLACES-1:0] allocated_next;
  logic [PLACES-1:0] batch_places;
  logic [4:0]        place_groups [PLACES];
  logic [4:0]        next_place;
  logic [37:0]       batch_span;

  // Places of the next batch, eight from next_place on
  assign batch_span   = {19'd0, 19'h000FF} << next_place;
  assign batch_places = batch_span[18:0] | batch_span[37:19];

  always_comb begin
    for (int place = 0; place < PLACES; place++) begin
      place_complete[place] = (place_groups[place] == 5'(LINE_GROUPS));
    end
    place_release  = place_allocated & place_complete & place_sent;
    allocated_next = place_allocated & ~place_release;
    if (batch_begin) begin
      allocated_next = allocated_next | batch_places;
    end
  end

  // Sent by every die
  // An allocated place p holds line lines_begun - 19 + ((p - next_place) mod 19).
  // The flags lag the counters by two cycles, window and place taken in the
  // same cycle. This is safe because a place that has just been allocated
  // cannot be complete so soon.
  logic signed [17:0] sent_margin;
  logic [4:0]         sent_window;
  logic [4:0]         window_place;

  assign sent_margin = signed'({2'b00, lines_sent}) - signed'({2'b00, lines_begun}) + 18'sd19;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sent_window  <= '0;
      window_place <= '0;
      place_sent   <= '0;
    end else begin
      window_place <= next_place;
      if (sent_margin < 18'sd0) begin
        sent_window <= 5'd0;
      end else if (sent_margin > 18'sd19) begin
        sent_window <= 5'd19;
      end else begin
        sent_window <= sent_margin[4:0];
      end

      for (int place = 0; place < PLACES; place++) begin
        logic [4:0] position;
        if (5'(place) >= window_place) begin
          position = 5'(place) - window_place;
        end else begin
          position = 5'(place) + 5'd19 - window_place;
        end
        place_sent[place] <= (position < sent_window);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      place_allocated <= '0;
      next_place      <= '0;
      lines_begun     <= '0;
      batch_free      <= 1'b0;
      ring_empty      <= 1'b1;
      for (int place = 0; place < PLACES; place++) begin
        place_groups[place] <= '0;
      end
    end else if (job_start) begin
      place_allocated <= '0;
      next_place      <= '0;
      lines_begun     <= '0;
      batch_free      <= 1'b0;
      ring_empty      <= 1'b1;
      for (int place = 0; place < PLACES; place++) begin
        place_groups[place] <= '0;
      end
    end else begin
      place_allocated <= allocated_next;
      ring_empty      <= ~|allocated_next;
      batch_free      <= ~|(place_allocated & batch_places);

      if (batch_begin) begin
        next_place  <= (next_place >= 5'd11) ? (next_place - 5'd11) : (next_place + 5'd8);
        lines_begun <= lines_begun + 16'd8;
      end

      for (int place = 0; place < PLACES; place++) begin
        if (place_release[place]) begin
          place_groups[place] <= '0;
        end else if (group_done && (group_done_place == 5'(place))) begin
          place_groups[place] <= place_groups[place] + 5'd1;
        end
      end
    end
  end

  // ==========================================================================
  // Assertions
  // ==========================================================================

  begin_on_free_places : assert property (@(posedge clk) disable iff (!rst_n)
    batch_begin |-> !(|(place_allocated & batch_places)));

  group_on_allocated_place : assert property (@(posedge clk) disable iff (!rst_n)
    group_done |-> place_allocated[group_done_place] && !place_complete[group_done_place]);

endmodule
