// ============================================================================
// pdp_ahb_regs.sv : AHB-Lite slave and fabric register file
// ============================================================================

module pdp_ahb_regs (
  input  logic         hclk,
  input  logic         hrst_n,
  input  logic         hresetn_pin,

  // AHB-Lite slave
  input  logic         hsel,
  input  logic [11:0]  haddr,
  input  logic [1:0]   htrans,
  input  logic         hwrite,
  input  logic [2:0]   hsize,
  input  logic [31:0]  hwdata,
  input  logic         hready,
  output logic         hreadyout,
  output logic         hresp,
  output logic [31:0]  hrdata,
  output logic         irq,

  // Job control and status
  output logic         host_start,
  input  logic         host_start_pending,
  input  logic         host_busy,
  input  logic         host_pready,
  input  logic         host_done_event,
  input  logic         host_underrun_event,
  input  logic         host_overrun_event,

  // Map access
  output logic         host_map_launch,
  output logic         host_map_write,
  output logic [8:0]   host_map_addr,
  output logic [31:0]  host_map_wdata,
  input  logic         host_map_done,
  input  logic [31:0]  host_map_rdata,

  // Configuration registers
  output logic [15:0]  reg_lines,
  output logic [15:0]  reg_weights,
  output logic [7:0]   reg_threshold,
  output logic [7:0]   reg_dither_mask,
  output logic [15:0]  reg_dither_seed,
  output logic [7:0]   reg_weak_gain,
  output logic [1:0]   reg_skew_extra,
  output logic [7:0]   reg_stagger,
  output logic [31:0]  reg_offset,
  output logic [23:0]  reg_start_addr,
  output logic [5:0]   reg_rot_step,
  output logic [3:0]   reg_blank,
  output logic [191:0] reg_ramp
);

  // ==========================================================================
  // Register map (word index of the byte offset)
  // ==========================================================================

  localparam logic [8:0]  WORD_ID          = 9'h000;
  localparam logic [8:0]  WORD_CTRL        = 9'h001;
  localparam logic [8:0]  WORD_STATUS      = 9'h002;
  localparam logic [8:0]  WORD_IRQ_EN      = 9'h003;
  localparam logic [8:0]  WORD_JOB_LINES   = 9'h004;
  localparam logic [8:0]  WORD_WEIGHTS     = 9'h005;
  localparam logic [8:0]  WORD_HALFTONE    = 9'h006;
  localparam logic [8:0]  WORD_DITHER_SEED = 9'h007;
  localparam logic [8:0]  WORD_WEAK_GAIN   = 9'h008;
  localparam logic [8:0]  WORD_ROTATION    = 9'h009;
  localparam logic [8:0]  WORD_DIE0        = 9'h00C;
  localparam logic [8:0]  WORD_RAMP0_LO    = 9'h010;
  localparam logic [8:0]  WORD_RAMP2_HI    = 9'h015;

  localparam logic [1:0]  METAL_REV        = 2'd1;
  localparam logic [31:0] ID_VALUE         = {24'h5044_01, 6'd0, METAL_REV};
  localparam logic [15:0] WEIGHTS_RESET    = 16'h1537;
  localparam logic [7:0]  THRESHOLD_RESET  = 8'h80;
  localparam logic [7:0]  DITHER_RESET     = 8'h0F;
  localparam logic [15:0] SEED_RESET       = 16'hACE1;
  localparam logic [7:0]  GAIN_RESET       = 8'h40;
  localparam logic [5:0]  ROT_STEP_RESET   = 6'd1;
  localparam logic [5:0]  ADDRESS_LAST     = 6'd39;

  function automatic logic [5:0] clamp_address(input logic [5:0] value);
    clamp_address = (value > ADDRESS_LAST) ? ADDRESS_LAST : value;
  endfunction

  // ==========================================================================
  // Address phase
  // ==========================================================================

  typedef enum logic [2:0] {
    RESP_READY,
    RESP_ERROR_FIRST,
    RESP_ERROR_SECOND,
    RESP_MAP_LAUNCH,
    RESP_MAP_WAIT,
    RESP_MAP_DONE
  } resp_state_t;

  resp_state_t resp_state;

  logic        data_valid;
  logic        data_write;
  logic [9:0]  data_word;

  logic        transfer;
  logic        transfer_bad;
  logic        transfer_map;
  logic        bus_done;
  resp_state_t accept_state;

  assign transfer     = hsel & hready & htrans[1];
  assign transfer_bad = (hsize != 3'd2) | (haddr[1:0] != 2'b00);
  assign transfer_map = haddr[11];

  // States that end a data phase, in which the next address phase is taken
  assign bus_done = (resp_state == RESP_READY) | (resp_state == RESP_ERROR_SECOND) | (resp_state == RESP_MAP_DONE);

  always_comb begin
    if (!transfer) begin
      accept_state = RESP_READY;
    end else if (transfer_bad) begin
      accept_state = RESP_ERROR_FIRST;
    end else if (transfer_map) begin
      accept_state = host_pready ? RESP_MAP_LAUNCH : RESP_ERROR_FIRST;
    end else begin
      accept_state = RESP_READY;
    end
  end

  // Bus interface reset
  // The address and response flops take hresetn directly, whose release is
  // synchronous to hclk, so an address phase on the first edge after release
  // is recorded. The rest of the fabric logic leaves reset one edge later.
  always_ff @(posedge hclk or negedge hresetn_pin) begin
    if (!hresetn_pin) begin
      data_valid <= 1'b0;
      data_write <= 1'b0;
      data_word  <= '0;
    end else if (hready & bus_done) begin
      data_valid <= transfer & !transfer_bad;
      data_write <= hwrite;
      data_word  <= haddr[11:2];
    end
  end

  // ==========================================================================
  // Response
  // ==========================================================================

  logic register_access;
  logic config_word;
  logic config_stall;
  logic write_commit;
  logic read_active;

  assign register_access = data_valid & (resp_state == RESP_READY);
  assign config_word     = (data_word >= {1'b0, WORD_JOB_LINES}) & (data_word <= {1'b0, WORD_RAMP2_HI});

  // A configuration write waits while a START is being handed over, because
  // the print domain copies these registers as held data at that time.
  assign config_stall = register_access & data_write & config_word & host_start_pending;
  assign write_commit = register_access & data_write & !config_stall;
  assign read_active  = register_access & !data_write;

  always_ff @(posedge hclk or negedge hresetn_pin) begin
    if (!hresetn_pin) begin
      resp_state <= RESP_READY;
    end else begin
      case (resp_state)
        RESP_READY, RESP_ERROR_SECOND, RESP_MAP_DONE: begin
          if (hready) begin
            resp_state <= accept_state;
          end
        end
        RESP_ERROR_FIRST: begin
          resp_state <= RESP_ERROR_SECOND;
        end
        RESP_MAP_LAUNCH: begin
          resp_state <= host_pready ? RESP_MAP_WAIT : RESP_ERROR_FIRST;
        end
        // Map wait
        default: begin
          if (!host_pready) begin
            resp_state <= RESP_ERROR_FIRST;
          end else if (host_map_done) begin
            resp_state <= RESP_MAP_DONE;
          end
        end
      endcase
    end
  end

  // Reset hold
  // A transfer that the bus interface takes before the register file leaves
  // reset waits in its data phase until hrst_n rises. Without a taken
  // transfer, as in reset or after an IDLE, hreadyout stays high.
  logic register_hold;

  assign register_hold = register_access & !hrst_n;
  assign hreadyout     = bus_done & !config_stall & !register_hold;
  assign hresp       = (resp_state == RESP_ERROR_FIRST) | (resp_state == RESP_ERROR_SECOND);

  // Map launch
  assign host_map_launch = (resp_state == RESP_MAP_LAUNCH) & host_pready;
  assign host_map_write  = data_write;
  assign host_map_addr   = data_word[8:0];
  assign host_map_wdata  = hwdata;

  // ==========================================================================
  // Register file
  // ==========================================================================

  logic [3:1]  irq_enable;
  logic [3:1]  status_flags;
  logic [15:3] job_lines;
  logic [1:0]  die_stagger    [4];
  logic [7:0]  die_offset     [4];
  logic [5:0]  die_start_addr [4];
  logic [3:0]  die_blank;
  logic [31:0] ramp_word      [6];

  logic        write_ctrl;
  logic        write_status;

  assign write_ctrl   = write_commit & (data_word == {1'b0, WORD_CTRL});
  assign write_status = write_commit & (data_word == {1'b0, WORD_STATUS});

  // Job configuration
  always_ff @(posedge hclk or negedge hrst_n) begin
    if (!hrst_n) begin
      irq_enable      <= '0;
      job_lines       <= '0;
      reg_weights     <= WEIGHTS_RESET;
      reg_threshold   <= THRESHOLD_RESET;
      reg_dither_mask <= DITHER_RESET;
      reg_skew_extra  <= '0;
      reg_dither_seed <= SEED_RESET;
      reg_weak_gain   <= GAIN_RESET;
      reg_rot_step    <= ROT_STEP_RESET;
    end else if (write_commit) begin
      case (data_word)
        {1'b0, WORD_IRQ_EN}: begin
          irq_enable <= hwdata[3:1];
        end
        {1'b0, WORD_JOB_LINES}: begin
          job_lines <= hwdata[15:3];
        end
        {1'b0, WORD_WEIGHTS}: begin
          reg_weights <= hwdata[15:0];
        end
        {1'b0, WORD_HALFTONE}: begin
          reg_threshold   <= hwdata[7:0];
          reg_dither_mask <= hwdata[15:8];
          reg_skew_extra  <= hwdata[17:16];
        end
        {1'b0, WORD_DITHER_SEED}: begin
          reg_dither_seed <= hwdata[15:0];
        end
        {1'b0, WORD_WEAK_GAIN}: begin
          reg_weak_gain <= hwdata[7:0];
        end
        {1'b0, WORD_ROTATION}: begin
          reg_rot_step <= clamp_address(hwdata[5:0]);
        end
        default: begin
        end
      endcase
    end
  end

  // Dies
  for (genvar die = 0; die < 4; die++) begin : g_die
    always_ff @(posedge hclk or negedge hrst_n) begin
      if (!hrst_n) begin
        die_stagger[die]    <= '0;
        die_offset[die]     <= '0;
        die_start_addr[die] <= '0;
        die_blank[die]      <= 1'b0;
      end else if (write_commit & (data_word == {1'b0, WORD_DIE0} + 10'(die))) begin
        die_stagger[die]    <= hwdata[1:0];
        die_offset[die]     <= hwdata[15:8];
        die_start_addr[die] <= clamp_address(hwdata[21:16]);
        die_blank[die]      <= hwdata[24];
      end
    end

    assign reg_stagger[2*die+1:2*die]    = die_stagger[die];
    assign reg_offset[8*die+7:8*die]     = die_offset[die];
    assign reg_start_addr[6*die+5:6*die] = die_start_addr[die];
    assign reg_blank[die]                = die_blank[die];
  end

  // Ramp masks, low words reset to all ones
  for (genvar word = 0; word < 6; word++) begin : g_ramp
    localparam logic [31:0] RAMP_RESET = (word % 2 == 0) ? 32'hFFFF_FFFF : 32'h0000_0000;

    always_ff @(posedge hclk or negedge hrst_n) begin
      if (!hrst_n) begin
        ramp_word[word] <= RAMP_RESET;
      end else if (write_commit & (data_word == {1'b0, WORD_RAMP0_LO} + 10'(word))) begin
        ramp_word[word] <= hwdata;
      end
    end

    assign reg_ramp[32*word+31:32*word] = ramp_word[word];
  end

  assign reg_lines = {job_lines, 3'b000};

  // ==========================================================================
  // Start, status flags and interrupt
  // ==========================================================================

  assign host_start = write_ctrl & hwdata[0] & !host_busy & host_pready & (job_lines != '0);

  // A new event wins over a clearing write in the same cycle
  always_ff @(posedge hclk or negedge hrst_n) begin
    if (!hrst_n) begin
      status_flags <= '0;
      irq          <= 1'b0;
    end else begin
      status_flags[1] <= (status_flags[1] & !(write_status & hwdata[1])) | host_done_event;
      status_flags[2] <= (status_flags[2] & !(write_status & hwdata[2])) | host_underrun_event;
      status_flags[3] <= (status_flags[3] & !(write_status & hwdata[3])) | host_overrun_event;
      irq             <= |(status_flags & irq_enable);
    end
  end

  // ==========================================================================
  // Read data
  // ==========================================================================

  logic [31:0] register_value;

  always_comb begin
    register_value = '0;
    case (data_word)
      {1'b0, WORD_ID}: begin
        register_value = ID_VALUE;
      end
      {1'b0, WORD_STATUS}: begin
        register_value[0]   = host_busy;
        register_value[3:1] = status_flags;
        register_value[4]   = host_pready;
      end
      {1'b0, WORD_IRQ_EN}: begin
        register_value[3:1] = irq_enable;
      end
      {1'b0, WORD_JOB_LINES}: begin
        register_value[15:0] = reg_lines;
      end
      {1'b0, WORD_WEIGHTS}: begin
        register_value[15:0] = reg_weights;
      end
      {1'b0, WORD_HALFTONE}: begin
        register_value[7:0]   = reg_threshold;
        register_value[15:8]  = reg_dither_mask;
        register_value[17:16] = reg_skew_extra;
      end
      {1'b0, WORD_DITHER_SEED}: begin
        register_value[15:0] = reg_dither_seed;
      end
      {1'b0, WORD_WEAK_GAIN}: begin
        register_value[7:0] = reg_weak_gain;
      end
      {1'b0, WORD_ROTATION}: begin
        register_value[5:0] = reg_rot_step;
      end
      default: begin
        for (int die = 0; die < 4; die++) begin
          if (data_word == {1'b0, WORD_DIE0} + 10'(die)) begin
            register_value[1:0]   = die_stagger[die];
            register_value[15:8]  = die_offset[die];
            register_value[21:16] = die_start_addr[die];
            register_value[24]    = die_blank[die];
          end
        end
        for (int word = 0; word < 6; word++) begin
          if (data_word == {1'b0, WORD_RAMP0_LO} + 10'(word)) begin
            register_value = ramp_word[word];
          end
        end
      end
    endcase
  end

  always_comb begin
    if (read_active) begin
      hrdata = register_value;
    end else if ((resp_state == RESP_MAP_DONE) & !data_write) begin
      hrdata = host_map_rdata;
    end else begin
      hrdata = '0;
    end
  end

endmodule
