// ============================================================================
// pdp_err_store.sv : packed 6-bit row errors between batches
// ============================================================================

module pdp_err_store (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        job_start,
  input  logic [15:0] cfg_dither_seed,
  input  logic        step,

  // Lane 7 errors
  input  logic        last_lane_valid,
  input  logic [8:0]  last_lane_error,

  // Lane 0 row error
  input  logic        window_valid,
  output logic [8:0]  store_error,

  // Error macros
  output logic        err0_sram_req,
  output logic        err0_sram_we,
  output logic [3:0]  err0_sram_wmask,
  output logic [8:0]  err0_sram_addr,
  output logic [31:0] err0_sram_wdata,
  input  logic [31:0] err0_sram_rdata,

  output logic        err1_sram_req,
  output logic        err1_sram_we,
  output logic [3:0]  err1_sram_wmask,
  output logic [8:0]  err1_sram_addr,
  output logic [31:0] err1_sram_wdata,
  input  logic [31:0] err1_sram_rdata
);

  // Word w holds columns 5 w to 5 w + 4 and lies in macro w mod 2, row w / 2
  localparam logic [9:0]  LAST_WORD      = 10'd985;
  localparam logic [2:0]  LAST_SLOT      = 3'd2;
  localparam logic [15:0] ROUNDING_SEED  = 16'h8888;

  logic        macro_req   [2];
  logic        macro_we    [2];
  logic [8:0]  macro_addr  [2];
  logic [31:0] macro_wdata [2];
  logic [31:0] macro_rdata [2];

  assign err0_sram_req   = macro_req[0];
  assign err0_sram_we    = macro_we[0];
  assign err0_sram_wmask = 4'hF;
  assign err0_sram_addr  = macro_addr[0];
  assign err0_sram_wdata = macro_wdata[0];

  assign err1_sram_req   = macro_req[1];
  assign err1_sram_we    = macro_we[1];
  assign err1_sram_wmask = 4'hF;
  assign err1_sram_addr  = macro_addr[1];
  assign err1_sram_wdata = macro_wdata[1];

  assign macro_rdata[0] = err0_sram_rdata;
  assign macro_rdata[1] = err1_sram_rdata;

  // ==========================================================================
  // Write side: scale, clamp, pack, write
  // ==========================================================================

  logic [2:0]  write_slot;
  logic [9:0]  write_word;
  logic [23:0] write_pack;
  logic        write_event;
  logic        write_end;
  logic [5:0]  clamped;
  logic [15:0] rounding;
  logic [15:0] rounding_seed;
  logic [9:0]  rounded_sum;
  logic [6:0]  scaled;
  logic [31:0] write_data;
  logic        write_issue;
  logic [9:0]  pending_word;
  logic [31:0] pending_data;

  assign write_event = step & last_lane_valid;
  assign write_end   = (write_slot == 3'd4) | ((write_word == LAST_WORD) & (write_slot == LAST_SLOT));

  // Rounding register
  // The error is divided by 8 with a random offset of 0 to 7 added first, so
  // the stored value is unbiased and small errors are not lost.
  assign rounding_seed = cfg_dither_seed ^ ROUNDING_SEED;

  always_ff @(posedge clk) begin
    if (job_start) begin
      rounding <= (rounding_seed == 16'd0) ? 16'h0001 : rounding_seed;
    end else if (write_event) begin
      rounding <= {rounding[14:0], rounding[15] ^ rounding[13] ^ rounding[12] ^ rounding[10]};
    end
  end

  assign rounded_sum = {last_lane_error[8], last_lane_error} + {7'd0, rounding[2:0]};
  assign scaled      = rounded_sum[9:3];

  always_comb begin
    if ($signed(scaled) > 7'sd31) begin
      clamped = 6'sd31;
    end else if ($signed(scaled) < -7'sd32) begin
      clamped = -6'sd32;
    end else begin
      clamped = scaled[5:0];
    end
  end

  always_comb begin
    if (write_slot == 3'd4) begin
      write_data = {2'b00, clamped, write_pack};
    end else begin
      write_data = {14'd0, clamped, write_pack[11:0]};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_slot <= '0;
      write_word <= '0;
    end else if (job_start) begin
      write_slot <= '0;
      write_word <= '0;
    end else if (write_event) begin
      if (write_end) begin
        write_slot <= '0;
        write_word <= (write_word == LAST_WORD) ? 10'd0 : write_word + 10'd1;
      end else begin
        write_slot <= write_slot + 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (write_event) begin
      case (write_slot)
        3'd0:    write_pack[5:0]   <= clamped;
        3'd1:    write_pack[11:6]  <= clamped;
        3'd2:    write_pack[17:12] <= clamped;
        3'd3:    write_pack[23:18] <= clamped;
        default: ;
      endcase
    end
  end

  // Write buffer
  // A full word waits one cycle here and then always goes to its macro, so
  // the step does not reach the read arbitration. Words end at least three
  // steps apart, so one entry is enough.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_issue <= 1'b0;
    end else begin
      write_issue <= write_event & write_end;
    end
  end

  always_ff @(posedge clk) begin
    if (write_event && write_end) begin
      pending_word <= write_word;
      pending_data <= write_data;
    end
  end

  // ==========================================================================
  // Read side: prefetch one word in each macro
  // ==========================================================================

  logic [9:0] read_word;
  logic [9:0] ahead;
  logic       read_want;
  logic       read_issue;
  logic       read_macro;
  logic       write_macro;
  logic [1:0] read_t0;
  logic [1:0] read_t1;
  logic [1:0] loaded;
  logic       word_pop;
  logic       pop_macro;

  assign write_macro = pending_word[0];
  assign read_macro  = read_word[0];

  // Reads follow writes in the same order, so a read never passes its write
  assign read_want  = (ahead != 10'd0) & ~loaded[read_macro] & ~read_t0[read_macro] & ~read_t1[read_macro];
  assign read_issue = read_want & ~(write_issue & (write_macro == read_macro));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_word <= '0;
      ahead     <= '0;
    end else if (job_start) begin
      read_word <= '0;
      ahead     <= '0;
    end else begin
      if (read_issue) begin
        read_word <= (read_word == LAST_WORD) ? 10'd0 : read_word + 10'd1;
      end
      ahead <= ahead + 10'(write_issue) - 10'(read_issue);
    end
  end

  // Request register, writes first
  for (genvar m = 0; m < 2; m++) begin : g_macro
    logic write_here;
    logic read_here;

    assign write_here = write_issue & (write_macro == 1'(m));
    assign read_here  = read_issue & (read_macro == 1'(m));

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        macro_req[m] <= 1'b0;
        macro_we[m]  <= 1'b0;
        read_t0[m]   <= 1'b0;
        read_t1[m]   <= 1'b0;
        loaded[m]    <= 1'b0;
      end else begin
        macro_req[m] <= write_here | read_here;
        macro_we[m]  <= write_here;
        read_t0[m]   <= read_here;
        read_t1[m]   <= read_t0[m] & ~job_start;

        // The word is in the macro's read register from the cycle after t1
        if (job_start || (word_pop && pop_macro == 1'(m))) begin
          loaded[m] <= 1'b0;
        end else if (read_t1[m]) begin
          loaded[m] <= 1'b1;
        end
      end
    end

    always_ff @(posedge clk) begin
      macro_addr[m]  <= write_here ? pending_word[9:1] : read_word[9:1];
      macro_wdata[m] <= pending_data;
    end
  end

  // ==========================================================================
  // Lane 0 row error
  // ==========================================================================

  // Sequence per batch: p[0] in the steps without a pixel before column 0,
  // then p[c+1] with column c, and zero with the last column.
  logic       first_batch;
  logic [9:0] row_word;
  logic [2:0] row_slot;
  logic       row_end;
  logic       row_advance;
  logic [5:0] row_value;
  logic [5:0] head_value;

  assign row_advance = step & window_valid;
  assign pop_macro   = row_word[0];
  assign word_pop    = row_advance & ~first_batch & ~row_end
                     & ((row_slot == 3'd4) | ((row_word == LAST_WORD) & (row_slot == LAST_SLOT)));

  always_comb begin
    row_value = '0;
    case (row_slot)
      3'd0    : row_value = macro_rdata[pop_macro][5:0];
      3'd1    : row_value = macro_rdata[pop_macro][11:6];
      3'd2    : row_value = macro_rdata[pop_macro][17:12];
      3'd3    : row_value = macro_rdata[pop_macro][23:18];
      default : row_value = macro_rdata[pop_macro][29:24];
    endcase
  end

  assign head_value = macro_rdata[0][5:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_batch <= 1'b1;
      row_word    <= '0;
      row_slot    <= 3'd1;
      row_end     <= 1'b0;
      store_error <= '0;
    end else if (job_start) begin
      first_batch <= 1'b1;
      row_word    <= '0;
      row_slot    <= 3'd1;
      row_end     <= 1'b0;
      store_error <= '0;
    end else if (step) begin
      if (!window_valid) begin
        store_error <= first_batch ? 9'd0 : {head_value, 3'b000};
      end else if (first_batch || row_end) begin
        store_error <= 9'd0;
      end else begin
        store_error <= {row_value, 3'b000};
      end

      if (row_advance) begin
        if (row_end) begin
          first_batch <= 1'b0;
          row_word    <= '0;
          row_slot    <= 3'd1;
          row_end     <= 1'b0;
        end else if (row_word == LAST_WORD && row_slot == LAST_SLOT) begin
          row_end     <= 1'b1;
        end else if (row_slot == 3'd4) begin
          row_word    <= row_word + 10'd1;
          row_slot    <= 3'd0;
        end else begin
          row_slot    <= row_slot + 3'd1;
        end
      end
    end
  end

  // ==========================================================================
  // Assertions
  // ==========================================================================

  read_after_write : assert property (@(posedge clk) disable iff (!rst_n)
    read_issue |-> (ahead != 10'd0));

  ahead_in_range : assert property (@(posedge clk) disable iff (!rst_n)
    write_issue |-> (ahead != 10'h3FF));

  write_buffer_free : assert property (@(posedge clk) disable iff (!rst_n)
    (write_event && write_end) |-> !write_issue);

  row_word_loaded : assert property (@(posedge clk) disable iff (!rst_n)
    (row_advance && !first_batch && !row_end) |-> loaded[pop_macro]);

  head_word_loaded : assert property (@(posedge clk) disable iff (!rst_n)
    (step && !window_valid && !first_batch) |-> loaded[0]);

  read_in_order : assert property (@(posedge clk) disable iff (!rst_n)
    (read_issue && !first_batch) |-> (read_word != row_word));

endmodule
