// ============================================================================
// pdp_model.sv : bit-exact reference model of the print-data path
// ============================================================================

package pdp_model_pkg;

  // ==========================================================================
  // Sizes
  // ==========================================================================

  localparam int COLUMNS    = 4928;
  localparam int LANES      = 8;
  localparam int DIES       = 4;
  localparam int NOZZLES    = 1280;
  localparam int DIE_PITCH  = 1216;
  localparam int OVERLAP    = 64;
  localparam int PRIMITIVES = 32;
  localparam int ADDRESSES  = 40;
  localparam int RING_LINES = 19;
  localparam int MAP_WORDS  = 512;
  localparam int MAP_USED   = 308;
  localparam int LINE_WORDS = DIES * ADDRESSES;

  // ==========================================================================
  // Register offsets and reset values
  // ==========================================================================

  localparam logic [11:0] REG_ID          = 12'h000;
  localparam logic [11:0] REG_CTRL        = 12'h004;
  localparam logic [11:0] REG_STATUS      = 12'h008;
  localparam logic [11:0] REG_IRQ_EN      = 12'h00C;
  localparam logic [11:0] REG_JOB_LINES   = 12'h010;
  localparam logic [11:0] REG_WEIGHTS     = 12'h014;
  localparam logic [11:0] REG_HALFTONE    = 12'h018;
  localparam logic [11:0] REG_DITHER_SEED = 12'h01C;
  localparam logic [11:0] REG_WEAK_GAIN   = 12'h020;
  localparam logic [11:0] REG_ROTATION    = 12'h024;
  localparam logic [11:0] REG_DIE0        = 12'h030;
  localparam logic [11:0] REG_RAMP0_LO    = 12'h040;
  localparam logic [11:0] REG_MAP         = 12'h800;

  localparam logic [3:0]  METAL_REV       = 4'd1;
  localparam logic [31:0] ID_VALUE        = {28'h5044_010, METAL_REV};

  localparam int STATUS_BUSY     = 0;
  localparam int STATUS_DONE     = 1;
  localparam int STATUS_UNDERRUN = 2;
  localparam int STATUS_OVERRUN  = 3;
  localparam int STATUS_PREADY   = 4;

  // Configuration registers, JOB_LINES to RAMP2_HI, in address order
  localparam int CONFIG_REGS = 16;

  typedef struct {
    logic [11:0] offset;
    logic [31:0] reset_value;
    logic [31:0] mask;
  } config_reg_t;

  function automatic config_reg_t config_reg(int index);
    config_reg_t r;
    case (index)
      0:       r = '{REG_JOB_LINES,   32'h0000_0000, 32'h0000_FFF8};
      1:       r = '{REG_WEIGHTS,     32'h0000_1537, 32'h0000_FFFF};
      2:       r = '{REG_HALFTONE,    32'h0000_0F80, 32'h0003_FFFF};
      3:       r = '{REG_DITHER_SEED, 32'h0000_ACE1, 32'h0000_FFFF};
      4:       r = '{REG_WEAK_GAIN,   32'h0000_0040, 32'h0000_00FF};
      5:       r = '{REG_ROTATION,    32'h0000_0001, 32'h0000_003F};
      6:       r = '{12'h030,         32'h0000_0000, 32'h013F_FF03};
      7:       r = '{12'h034,         32'h0000_0000, 32'h013F_FF03};
      8:       r = '{12'h038,         32'h0000_0000, 32'h013F_FF03};
      9:       r = '{12'h03C,         32'h0000_0000, 32'h013F_FF03};
      10:      r = '{12'h040,         32'hFFFF_FFFF, 32'hFFFF_FFFF};
      11:      r = '{12'h044,         32'h0000_0000, 32'hFFFF_FFFF};
      12:      r = '{12'h048,         32'hFFFF_FFFF, 32'hFFFF_FFFF};
      13:      r = '{12'h04C,         32'h0000_0000, 32'hFFFF_FFFF};
      14:      r = '{12'h050,         32'hFFFF_FFFF, 32'hFFFF_FFFF};
      default: r = '{12'h054,         32'h0000_0000, 32'hFFFF_FFFF};
    endcase
    return r;
  endfunction

  // Value read back after a write, with the clamp of ROT_STEP and START_ADDR
  function automatic logic [31:0] config_readback(int index, logic [31:0] written);
    logic [31:0] value;
    value = written & config_reg(index).mask;
    if (index == 5 && value[5:0] > 6'd39) begin
      value[5:0] = 6'd39;
    end
    if (index >= 6 && index <= 9 && value[21:16] > 6'd39) begin
      value[21:16] = 6'd39;
    end
    return value;
  endfunction

  // ==========================================================================
  // Job configuration
  // ==========================================================================

  typedef struct {
    int        lines;
    int        w_e;
    int        w_sw;
    int        w_s;
    int        w_se;
    int        threshold;
    int        dither_mask;
    bit [15:0] dither_seed;
    int        weak_gain;
    int        skew_extra;
    int        stagger    [DIES];
    int        offset     [DIES];
    int        start_addr [DIES];
    bit        blank      [DIES];
    int        rot_step;
    bit [63:0] ramp       [3];
  } job_config_t;

  // Decode register values (as read back) into the job configuration
  function automatic job_config_t decode_config(logic [31:0] regs [CONFIG_REGS]);
    job_config_t c;
    c.lines       = int'(regs[0][15:0]);
    c.w_e         = int'(regs[1][3:0]);
    c.w_sw        = int'(regs[1][7:4]);
    c.w_s         = int'(regs[1][11:8]);
    c.w_se        = int'(regs[1][15:12]);
    c.threshold   = int'(regs[2][7:0]);
    c.dither_mask = int'(regs[2][15:8]);
    c.skew_extra  = int'(regs[2][17:16]);
    c.dither_seed = regs[3][15:0];
    c.weak_gain   = int'(regs[4][7:0]);
    c.rot_step    = int'(regs[5][5:0]);
    for (int d = 0; d < DIES; d++) begin
      c.stagger[d]    = int'(regs[6 + d][1:0]);
      c.offset[d]     = int'(regs[6 + d][15:8]);
      c.start_addr[d] = int'(regs[6 + d][21:16]);
      c.blank[d]      = regs[6 + d][24];
    end
    for (int o = 0; o < 3; o++) begin
      c.ramp[o] = {regs[11 + 2 * o], regs[10 + 2 * o]};
    end
    return c;
  endfunction

  function automatic int max_stagger(job_config_t c);
    int s;
    s = 0;
    for (int d = 0; d < DIES; d++) begin
      if (c.stagger[d] > s) begin
        s = c.stagger[d];
      end
    end
    return s;
  endfunction

  // Dies in sending order: by OFFSET, equal OFFSET by die number
  function automatic void die_order(job_config_t c, output int order [DIES]);
    int count;
    count = 0;
    for (int value = 0; value < 256; value++) begin
      for (int d = 0; d < DIES; d++) begin
        if (c.offset[d] == value) begin
          order[count] = d;
          count++;
        end
      end
    end
  endfunction

  function automatic int start_address(job_config_t c, int die, int strobe);
    return (c.start_addr[die] + strobe * c.rot_step) % ADDRESSES;
  endfunction

  // ==========================================================================
  // Small arithmetic helpers
  // ==========================================================================

  function automatic int clamp(int value, int low, int high);
    if (value < low) begin
      return low;
    end
    if (value > high) begin
      return high;
    end
    return value;
  endfunction

  function automatic bit [15:0] lfsr_seed(bit [15:0] seed, int lane);
    bit [15:0] x;
    x = seed ^ (16'(lane) * 16'h1111);
    if (x == 16'h0000) begin
      x = 16'h0001;
    end
    return x;
  endfunction

  function automatic bit [15:0] lfsr_step(bit [15:0] x);
    return {x[14:0], x[15] ^ x[13] ^ x[12] ^ x[10]};
  endfunction

  // ==========================================================================
  // Fire word record
  // ==========================================================================

  typedef struct {
    logic [31:0] data;
    int          die;
    int          addr;
    bit          sol;
    int          line;
  } fire_word_t;

  // ==========================================================================
  // Model of one job
  // ==========================================================================

  class pdp_model;

    job_config_t  cfg;
    byte unsigned image [];
    logic [31:0]  map_words [MAP_WORDS];
    byte unsigned comp [];
    bit           dots [];
    logic [31:0]  fire [];

    bit           computed;
    int           code       [COLUMNS];
    int           prev_error [COLUMNS];
    int           this_error [COLUMNS];
    int           row_error  [COLUMNS];
    int           stored     [COLUMNS];
    bit [15:0]    lfsr       [LANES];
    bit [15:0]    rounding;

    function new();
      computed = 1'b0;
      for (int w = 0; w < MAP_WORDS; w++) begin
        map_words[w] = '0;
      end
    endfunction

    function int map_code(int column);
      logic [31:0] word;
      int          bit_index;
      word      = map_words[column / 16];
      bit_index = 2 * (column % 16);
      return int'(word[bit_index +: 2]);
    endfunction

    function bit is_dead(int column);
      return code[column] >= 2;
    endfunction

    function int pixel(int line, int column);
      return int'(image[line * COLUMNS + column]);
    endfunction

    // Nozzle compensation of one line
    function void compensate(int line);
      int v;
      int own;
      int left;
      int right;
      for (int c = 0; c < COLUMNS; c++) begin
        v   = pixel(line, c);
        own = v;
        if (code[c] == 1) begin
          own = v + ((v * cfg.weak_gain) >> 8);
        end

        left = 0;
        if (c > 0 && is_dead(c - 1)) begin
          left = pixel(line, c - 1) - (pixel(line, c - 1) >> 1);
        end

        right = 0;
        if (c < COLUMNS - 1 && is_dead(c + 1)) begin
          right = pixel(line, c + 1) >> 1;
        end

        if (is_dead(c)) begin
          comp[line * COLUMNS + c] = 8'd0;
        end else begin
          comp[line * COLUMNS + c] = 8'(clamp(own + left + right, 0, 255));
        end
      end
    endfunction

    // Error diffusion of one line
    function void halftone(int line);
      int        lane;
      int        p_left;
      int        p_right;
      int        r;
      int        a;
      int        s;
      int        t;
      int        e_left;
      bit        dot;
      bit [15:0] x;

      lane = line % LANES;

      for (int c = 0; c < COLUMNS; c++) begin
        if (line == 0) begin
          row_error[c] = 0;
        end else if (line % LANES == 0) begin
          row_error[c] = 8 * stored[c];
        end else begin
          row_error[c] = prev_error[c];
        end
      end

      e_left = 0;
      for (int c = 0; c < COLUMNS; c++) begin
        p_left  = (c > 0) ? row_error[c - 1] : 0;
        p_right = (c < COLUMNS - 1) ? row_error[c + 1] : 0;
        r       = cfg.w_se * p_left + cfg.w_s * row_error[c] + cfg.w_sw * p_right;
        a       = cfg.w_e * e_left + r;
        s       = int'(comp[line * COLUMNS + c]) + ((a + 8) >>> 4);

        x   = lfsr[lane];
        t   = cfg.threshold + (int'(x[7:0]) & cfg.dither_mask) - (cfg.dither_mask >> 1);
        dot = !is_dead(c) && (s >= t);

        this_error[c] = clamp(s - (dot ? 255 : 0), -256, 255);
        e_left        = this_error[c];
        dots[line * COLUMNS + c] = dot;
        lfsr[lane] = lfsr_step(x);

        // Error store, scaled by 1/8 with the rounding register
        if (lane == LANES - 1) begin
          stored[c] = clamp((this_error[c] + int'(rounding[2:0])) >>> 3, -32, 31);
          rounding  = lfsr_step(rounding);
        end
      end

      prev_error = this_error;
    endfunction

    // Dot given to nozzle n of die d, after the ramp in the overlaps
    function bit nozzle_dot(int line, int die, int nozzle);
      int column;
      int j;
      column = DIE_PITCH * die + nozzle;
      if (nozzle >= DIE_PITCH && die < DIES - 1) begin
        j = nozzle - DIE_PITCH;
        if (!cfg.ramp[die][j]) begin
          return 1'b0;
        end
      end
      if (nozzle < OVERLAP && die > 0) begin
        j = nozzle;
        if (cfg.ramp[die - 1][j]) begin
          return 1'b0;
        end
      end
      return dots[line * COLUMNS + column];
    endfunction

    function void build_fire_words(int line);
      logic [31:0] word;
      for (int d = 0; d < DIES; d++) begin
        for (int a = 0; a < ADDRESSES; a++) begin
          word = '0;
          for (int q = 0; q < PRIMITIVES; q++) begin
            word[q] = nozzle_dot(line, d, ADDRESSES * q + a);
          end
          fire[(line * DIES + d) * ADDRESSES + a] = word;
        end
      end
    endfunction

    // Whole job from the contone image, the map and the configuration
    function void compute();
      comp = new[cfg.lines * COLUMNS];
      dots = new[cfg.lines * COLUMNS];
      fire = new[cfg.lines * LINE_WORDS];
      for (int k = 0; k < LANES; k++) begin
        lfsr[k] = lfsr_seed(cfg.dither_seed, k);
      end
      rounding = lfsr_seed(cfg.dither_seed, LANES);
      for (int c = 0; c < COLUMNS; c++) begin
        code[c]       = map_code(c);
        prev_error[c] = 0;
      end
      for (int line = 0; line < cfg.lines; line++) begin
        compensate(line);
        halftone(line);
        build_fire_words(line);
      end
      computed = 1'b1;
    endfunction

    // Fire word of die d for line L at address a, blank outside the job
    // and on a die under BLANK
    function logic [31:0] fire_word(int line, int die, int addr);
      if (line < 0 || line >= cfg.lines || !computed || cfg.blank[die]) begin
        return '0;
      end
      return fire[(line * DIES + die) * ADDRESSES + addr];
    endfunction

    // Words sent at strobe k, in order
    function void strobe_words(int strobe, output fire_word_t words [LINE_WORDS]);
      int order [DIES];
      int d;
      int first;
      int line;
      die_order(cfg, order);
      for (int i = 0; i < DIES; i++) begin
        d     = order[i];
        line  = strobe - cfg.stagger[d];
        first = start_address(cfg, d, strobe);
        for (int w = 0; w < ADDRESSES; w++) begin
          words[i * ADDRESSES + w].die  = d;
          words[i * ADDRESSES + w].addr = (first + w) % ADDRESSES;
          words[i * ADDRESSES + w].sol  = (w == 0);
          words[i * ADDRESSES + w].line = line;
          words[i * ADDRESSES + w].data = fire_word(line, d, (first + w) % ADDRESSES);
        end
      end
    endfunction

    // Strobes of a whole job
    function int job_strobes();
      return cfg.lines + max_stagger(cfg);
    endfunction

    // A line not complete at its strobe sets UNDERRUN unless its die is
    // under BLANK
    function bit late_line_sets_underrun(int die);
      return !cfg.blank[die];
    endfunction

  endclass

endpackage
