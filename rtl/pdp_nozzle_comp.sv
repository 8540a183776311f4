// ============================================================================
// pdp_nozzle_comp.sv : dead and weak nozzle compensation, map port
// ============================================================================

module pdp_nozzle_comp (
  input  logic        clk,
  input  logic        rst_n,

  // Job configuration
  input  logic        job_start,
  input  logic [7:0]  cfg_weak_gain,

  // Beats from ingress
  input  logic        step,
  input  logic        beat_valid,
  input  logic        beat_first,
  input  logic        beat_last,
  input  logic [3:0]  beat_offset,
  input  logic [63:0] beat_data,
  output logic        map_ready,

  // Compensated pixels
  output logic        window_valid,
  output logic        pixel_valid,
  output logic [63:0] pixel_data,
  output logic        pixel_dead,

  // Map host port
  input  logic        map_req,
  input  logic        map_write,
  input  logic [8:0]  map_addr,
  input  logic [31:0] map_wdata,
  output logic        map_ack,
  output logic [31:0] map_rdata,

  // Map macro
  output logic        map_sram_req,
  output logic        map_sram_we,
  output logic [3:0]  map_sram_wmask,
  output logic [8:0]  map_sram_addr,
  output logic [31:0] map_sram_wdata,
  input  logic [31:0] map_sram_rdata
);

  localparam int         ROWS      = 8;
  localparam logic [8:0] LAST_WORD = 9'd307;

  // ==========================================================================
  // Map word queue
  // ==========================================================================

  logic        fetching;
  logic [8:0]  fetch_word;
  logic        fetch_issue;
  logic        host_issue;
  logic        fetch_t0;
  logic        fetch_t1;
  logic        fetch_t2;
  logic        host_t0;
  logic        host_t1;
  logic        host_t2;
  logic [1:0]  queue_count;
  logic [1:0]  queue_reserve;
  logic [31:0] queue_word [2];
  logic        queue_pop;
  logic        queue_push;

  assign queue_reserve = queue_count + 2'(fetch_t0) + 2'(fetch_t1) + 2'(fetch_t2);
  assign fetch_issue   = fetching & ~job_start & (queue_reserve < 2'd2);
  assign queue_pop     = step & beat_valid & (beat_offset == 4'd15);
  assign queue_push    = fetch_t2;
  assign map_ready     = (queue_count != 2'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetching   <= 1'b0;
      fetch_word <= '0;
    end else if (job_start) begin
      fetching   <= 1'b1;
      fetch_word <= '0;
    end else if (fetch_issue) begin
      fetch_word <= (fetch_word == LAST_WORD) ? 9'd0 : fetch_word + 9'd1;
    end
  end

  // Request tags
  // A read's word is in map_sram_rdata in the second cycle after its request
  // register is loaded (tag t2).
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_t0 <= 1'b0;
      fetch_t1 <= 1'b0;
      fetch_t2 <= 1'b0;
      host_t0  <= 1'b0;
      host_t1  <= 1'b0;
      host_t2  <= 1'b0;
    end else begin
      fetch_t0 <= fetch_issue;
      fetch_t1 <= fetch_t0 & ~job_start;
      fetch_t2 <= fetch_t1 & ~job_start;
      host_t0  <= host_issue;
      host_t1  <= host_t0;
      host_t2  <= host_t1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_count <= '0;
    end else if (job_start) begin
      queue_count <= '0;
    end else begin
      queue_count <= queue_count + 2'(queue_push) - 2'(queue_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (queue_pop) begin
      queue_word[0] <= (queue_push && queue_count == 2'd1) ? map_sram_rdata : queue_word[1];
    end else if (queue_push && queue_count == 2'd0) begin
      queue_word[0] <= map_sram_rdata;
    end

    if (queue_push && (queue_count == 2'd2 || (queue_count == 2'd1 && !queue_pop))) begin
      queue_word[1] <= map_sram_rdata;
    end
  end

  // ==========================================================================
  // Host access
  // ==========================================================================

  typedef enum logic [1:0] {
    HOST_IDLE,
    HOST_BUSY,
    HOST_RELEASE
  } host_state_t;

  host_state_t host_state;

  // Compensation reads take the macro first
  assign host_issue = (host_state == HOST_IDLE) & map_req & ~fetch_issue;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      host_state <= HOST_IDLE;
    end else begin
      case (host_state)
        HOST_IDLE    : if (host_issue) host_state <= HOST_BUSY;
        HOST_BUSY    : if (host_t2)    host_state <= HOST_RELEASE;
        HOST_RELEASE : if (!map_req)   host_state <= HOST_IDLE;
        default      :                 host_state <= HOST_IDLE;
      endcase
    end
  end

  assign map_ack   = host_t2;
  assign map_rdata = map_sram_rdata;

  // ==========================================================================
  // Macro request register
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      map_sram_req <= 1'b0;
      map_sram_we  <= 1'b0;
    end else begin
      map_sram_req <= fetch_issue | host_issue;
      map_sram_we  <= host_issue & map_write;
    end
  end

  always_ff @(posedge clk) begin
    map_sram_addr  <= fetch_issue ? fetch_word : map_addr;
    map_sram_wdata <= map_wdata;
  end

  assign map_sram_wmask = 4'hF;

  // ==========================================================================
  // Three-column window
  // ==========================================================================

  logic        w2_valid;
  logic        w2_first;
  logic        w2_last;
  logic [1:0]  w2_code;
  logic [7:0]  w2_pixel [ROWS];
  logic [11:0] w2_low   [ROWS];
  logic [11:0] w2_high  [ROWS];

  logic       w1_valid;
  logic       w1_first;
  logic       w1_last;
  logic       w1_dead;
  logic [7:0] w1_pixel [ROWS];
  logic [8:0] w1_own   [ROWS];

  logic       w0_dead;
  logic [7:0] w0_share [ROWS];

  logic [1:0] beat_code;
  logic       w2_weak;

  assign beat_code = queue_word[0][2*beat_offset +: 2];
  assign w2_weak   = (w2_code == 2'd1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      w2_valid <= 1'b0;
      w1_valid <= 1'b0;
    end else if (job_start) begin
      w2_valid <= 1'b0;
      w1_valid <= 1'b0;
    end else if (step) begin
      w2_valid <= beat_valid;
      w1_valid <= w2_valid;
    end
  end

  // Window shift
  // Weak gain is applied as floor((256 v + v GAIN) / 256), which equals
  // v + floor(v GAIN / 256). The product is formed over two steps, from
  // one partial product for each half of GAIN.
  always_ff @(posedge clk) begin
    if (step) begin
      w2_first <= beat_first;
      w2_last  <= beat_last;
      w2_code  <= beat_code;

      w1_first <= w2_first;
      w1_last  <= w2_last;
      w1_dead  <= w2_code[1];

      w0_dead  <= w1_dead;

      for (int r = 0; r < ROWS; r++) begin
        logic [16:0] scaled;

        scaled = {1'b0, w2_pixel[r], 8'd0} + {5'd0, w2_low[r]} + {1'b0, w2_high[r], 4'd0};

        w2_pixel[r] <= beat_data[8*r +: 8];
        w2_low[r]   <= beat_data[8*r +: 8] * cfg_weak_gain[3:0];
        w2_high[r]  <= beat_data[8*r +: 8] * cfg_weak_gain[7:4];
        w1_pixel[r] <= w2_pixel[r];
        w1_own[r]   <= w2_weak ? scaled[16:8] : {1'b0, w2_pixel[r]};
        w0_share[r] <= w1_pixel[r] - {1'b0, w1_pixel[r][7:1]};
      end
    end
  end

  assign window_valid = w1_valid;

  // ==========================================================================
  // Compensated value
  // ==========================================================================

  logic left_dead;
  logic right_dead;

  assign left_dead  = w0_dead & ~w1_first;
  assign right_dead = w2_code[1] & ~w1_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pixel_valid <= 1'b0;
    end else if (job_start) begin
      pixel_valid <= 1'b0;
    end else if (step) begin
      pixel_valid <= w1_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (step) begin
      pixel_dead <= w1_dead;

      for (int r = 0; r < ROWS; r++) begin
        logic [9:0] sum;

        sum = {1'b0, w1_own[r]}
            + (left_dead  ? {2'b00, w0_share[r]}       : 10'd0)
            + (right_dead ? {3'b000, w2_pixel[r][7:1]} : 10'd0);

        if (w1_dead) begin
          pixel_data[8*r +: 8] <= 8'd0;
        end else if (sum > 10'd255) begin
          pixel_data[8*r +: 8] <= 8'd255;
        end else begin
          pixel_data[8*r +: 8] <= sum[7:0];
        end
      end
    end
  end

  // ==========================================================================
  // Assertions
  // ==========================================================================

  map_word_present : assert property (@(posedge clk) disable iff (!rst_n)
    (step && beat_valid) |-> (queue_count != 2'd0));

  right_neighbor_present : assert property (@(posedge clk) disable iff (!rst_n)
    (step && w1_valid && !w1_last) |-> w2_valid);

  queue_in_bounds : assert property (@(posedge clk) disable iff (!rst_n)
    queue_reserve <= 2'd2);

endmodule
