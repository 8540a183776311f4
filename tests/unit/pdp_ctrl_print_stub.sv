// ============================================================================
// pdp_ctrl_print_stub.sv : print-side job and map port stand-in
// ============================================================================

module pdp_ctrl_print_stub (
  input  logic        clk,
  input  logic        rst_n,

  // Job
  input  logic        job_start,
  input  logic [15:0] cfg_lines,
  input  logic [15:0] cycles_per_line,
  output logic        job_busy,
  output logic        ev_done,

  // Map host port
  input  logic        map_req,
  input  logic        map_write,
  input  logic [8:0]  map_addr,
  input  logic [31:0] map_wdata,
  input  logic [7:0]  map_delay,
  output logic        map_ack,
  output logic [31:0] map_rdata,

  output int          job_count,
  output int          map_count
);

  // Job timer
  logic [31:0] job_left;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      job_busy  <= 1'b0;
      ev_done   <= 1'b0;
      job_left  <= '0;
      job_count <= 0;
    end else begin
      ev_done <= 1'b0;
      if (job_start) begin
        job_busy  <= 1'b1;
        job_left  <= 32'(cfg_lines) * 32'(cycles_per_line);
        job_count <= job_count + 1;
      end else if (job_busy) begin
        if (job_left <= 1) begin
          job_busy <= 1'b0;
          ev_done  <= 1'b1;
        end
        job_left <= job_left - 1;
      end
    end
  end

  // Map words, kept over every reset
  logic [31:0] words [512];
  logic [7:0]  wait_left;
  logic        serving;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      serving   <= 1'b0;
      wait_left <= '0;
      map_ack   <= 1'b0;
      map_count <= 0;
    end else begin
      map_ack <= 1'b0;
      if (map_req & !serving & !map_ack) begin
        serving   <= 1'b1;
        wait_left <= map_delay;
      end else if (serving) begin
        if (wait_left == 0) begin
          serving   <= 1'b0;
          map_ack   <= 1'b1;
          map_count <= map_count + 1;
          if (map_write) begin
            words[map_addr] <= map_wdata;
          end else begin
            map_rdata <= words[map_addr];
          end
        end else begin
          wait_left <= wait_left - 1;
        end
      end
    end
  end

  // Request held until acknowledged
  logic        held_write;
  logic [8:0]  held_addr;
  logic [31:0] held_wdata;

  always_ff @(posedge clk) begin
    if (map_req & !serving & !map_ack) begin
      held_write <= map_write;
      held_addr  <= map_addr;
      held_wdata <= map_wdata;
    end
    if (serving & rst_n) begin
      assert (map_req) else $error("map_req dropped before map_ack");
      assert (map_write == held_write && map_addr == held_addr && map_wdata == held_wdata)
        else $error("map request changed while held");
    end
  end

endmodule
