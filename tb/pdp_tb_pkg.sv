// ============================================================================
// pdp_tb_pkg.sv : testbench agents, scoreboard and runs for romansh_pdp
// ============================================================================

package pdp_tb_pkg;

  import pdp_model_pkg::*;

  // ==========================================================================
  // Bench limits
  // ==========================================================================

  localparam int     AHB_WAIT_LIMIT  = 200;
  localparam int     MAP_WAIT_LIMIT  = 40;
  localparam int     MAP_CUT_LIMIT   = 4;
  localparam int     RING_BOUND      = 400;
  localparam int     PACE_MARGIN     = 420;
  localparam longint WATCHDOG_CYCLES = 400000;
  localparam int     SKIP_MARGIN     = 4;
  localparam int     RELEASE_BOUND   = 8;

  localparam int     STROBE_OFF      = 0;
  localparam int     STROBE_PERIODIC = 1;
  localparam int     STROBE_PACED    = 2;

  localparam int     READY_ALWAYS    = 0;
  localparam int     READY_RANDOM    = 1;
  localparam int     READY_WINDOW    = 2;
  localparam int     READY_STOP_LINE = 3;

  typedef struct {
    logic [31:0] data;
    bit          error;
    int          waits;
    int          held;
    longint      taken;
    longint      ended;
  } ahb_result_t;

  // A fire word as sent, with its strobe and its cycle counted from it
  typedef struct {
    int          strobe;
    int          die;
    int          addr;
    bit          sol;
    logic [31:0] data;
    longint      delay;
  } sent_word_t;

  // Port values at a clock edge, before the edge takes effect
  typedef struct {
    logic        prst_n;
    logic        ct_valid;
    logic        ct_ready;
    logic [31:0] fire_data;
    logic [1:0]  fire_die;
    logic [5:0]  fire_addr;
    logic        fire_sol;
    logic        fire_valid;
    logic        fire_ready;
    logic        line_start;
    logic        hreadyout;
    logic        hresp;
    logic        irq;
    logic [7:0]  scan_out;
  } pclk_sample_t;

  typedef struct {
    logic        hresetn;
    logic        hready;
    logic        hreadyout;
    logic        hresp;
    logic [31:0] hrdata;
    logic        irq;
  } hclk_sample_t;

  // ==========================================================================
  // Random numbers
  // ==========================================================================

  // The bench draws from its own generators, so that every run repeats
  // whatever the simulator does with $urandom.
  function automatic int unsigned next_random(inout bit [63:0] state);
    state = state ^ (state << 13);
    state = state ^ (state >> 7);
    state = state ^ (state << 17);
    return state[47:16];
  endfunction

  function automatic int random_range(inout bit [63:0] state, input int low, input int high);
    int unsigned span;
    span = int'(high - low + 1);
    return low + int'(next_random(state) % span);
  endfunction

  // ==========================================================================
  // One job as the bench sees it
  // ==========================================================================

  class job_record;

    string    name;
    pdp_model model;
    int       lines;
    int       batches;
    int       beats;
    longint   batch_first [];
    longint   batch_last  [];
    int       strobe_base;
    bit       done;
    int       words;
    bit [63:0] signature;
    sent_word_t sent [$];
    int       late [DIES];

    function new(string job_name, pdp_model job_model);
      name    = job_name;
      model   = job_model;
      lines   = job_model.cfg.lines;
      batches = lines / LANES;
      beats   = batches * COLUMNS;
      batch_first = new[batches];
      batch_last  = new[batches];
      foreach (batch_first[b]) begin
        batch_first[b] = -1;
        batch_last[b]  = -1;
      end
      strobe_base = 0;
      done        = 0;
      words       = 0;
      signature   = 64'h0;
      foreach (late[d]) begin
        late[d] = 0;
      end
    endfunction

    // Contone beat i: byte k is line 8 b + k at column c
    function logic [63:0] beat(int index);
      logic [63:0] data;
      int          batch;
      int          column;
      batch  = index / COLUMNS;
      column = index % COLUMNS;
      for (int k = 0; k < LANES; k++) begin
        data[8 * k +: 8] = model.image[(LANES * batch + k) * COLUMNS + column];
      end
      return data;
    endfunction

    // Order-sensitive digest of the words sent, to compare two jobs directly
    function void add_word(logic [31:0] data, int die, int addr);
      signature = {signature[62:0], signature[63]} ^ {24'h0, 2'(die), 6'(addr), data};
      words++;
    endfunction

  endclass

  // ==========================================================================
  // The bench
  // ==========================================================================

  class pdp_bench;

    virtual pdp_tb_if vif;

    longint pcycle       = 0;
    longint hcycle       = 0;
    string  test_name    = "basic";
    bit     bench_failed = 1'b0;

    // ==========================================================================
    // Verdict
    // ==========================================================================

    function void fail(string message);
      if (!bench_failed) begin
        bench_failed = 1'b1;
        $display("BENCH FAIL test=%s cycle=%0d : %s", test_name, pcycle, message);
      end
      $finish;
    endfunction

    function void note(string message);
      $display("[%0d] %s", pcycle, message);
    endfunction

    // ==========================================================================
    // Shared bench state
    // ==========================================================================

    bit [63:0] rng_test  = 64'h9E37_79B9_7F4A_7C15;
    bit [63:0] rng_ct    = 64'hD1B5_4A32_D192_ED03;
    bit [63:0] rng_fire  = 64'hAEF1_7502_3C6B_11E9;

    // Port values at the last edges
    pclk_sample_t ps;
    hclk_sample_t hs;

    // Drives that the module applies at each pclk edge
    logic        next_ct_valid   = 1'b0;
    logic [63:0] next_ct_data    = 64'h0;
    logic        next_fire_ready = 1'b1;
    logic        next_line_start = 1'b0;

    // Contone driver
    job_record ct_job;
    job_record ct_next;
    bit        ct_run          = 1'b0;
    bit        ct_go           = 1'b1;
    bit        ct_job_open     = 1'b0;
    int        ct_index        = 0;
    int        ct_gap          = 0;
    int        ct_gap_permille = 0;
    int        ct_gap_max      = 0;
    bit        ct_edge_gaps    = 1'b0;
    int        ct_stalls       = 0;
    int        ct_limit        = -1;
    int        ct_hold [int];

    // Pause after the last beat of a batch
    bit        pause_open      = 1'b0;
    int        pause_cycles    = 0;
    int        pause_low       = 0;
    bit        pause_bounded   = 1'b0;
    int        pause_batch     = 0;
    int        pause_checked   = 0;
    int        pause_in_bound  = 0;
    int        pause_longest   = 0;

    // Strobes
    int        strobe_mode     = STROBE_OFF;
    int        strobe_period   = 250;
    int        strobe_width    = 3;
    int        strobe_left     = 0;
    int        strobe_manual   = 0;
    int        strobe_high     = 0;
    int        strobe_cool     = 0;
    longint    strobe_next     = 0;
    longint    strobe_last     = -1000000;
    job_record pace_job;
    int        pace_k          = 0;
    int        pace_hold_line  = -1;
    int        pace_hold_batch = 0;
    int        pace_hold_for   = 0;
    longint    strobe_times [$];
    bit        line_start_seen = 1'b0;

    // Fire side
    int        ready_mode      = READY_ALWAYS;
    int        ready_permille  = 1000;
    longint    ready_low_from  = 0;
    longint    ready_low_to    = 0;
    int        ready_stop_strobe = 0;
    int        ready_stop_slot   = 0;
    longint    ready_stop_at     = -1;

    bit          fire_valid_prev = 1'b0;
    bit          fire_ready_prev = 1'b0;
    logic [40:0] fire_word_prev;

    // Scoreboard
    job_record  sb_job;
    bit         sb_active      = 1'b0;
    bit         sb_check_data  = 1'b1;
    bit         sb_allow_skip  = 1'b0;
    bit         sb_allow_blank = 1'b0;
    bit         sb_capture     = 1'b0;
    bit         sb_obs_dots [];
    int         sb_strobe      = 0;
    int         sb_slot        = 0;
    int         sb_word        = 0;
    int         sb_total       = 0;
    int         sb_k0          = -1;
    longint     sb_valid_rise  = -1;
    longint     sb_strobe_time = 0;
    longint     sb_prev_first  = -1;
    longint     sb_group_first = -1;
    int         sb_skipped     = 0;
    int         sb_blank       = 0;
    int         sb_first_blank = -1;
    int         sb_lines       = 0;
    int         sb_lines_freed = 0;
    int         sb_die_next [DIES];
    bit         sb_done        = 1'b0;
    fire_word_t sb_expect [LINE_WORDS];
    int         sb_acted [$];
    longint     sb_end [$];
    int         sb_skips_judged = 0;
    logic [31:0] sb_line [ADDRESSES];

    // Registers and map as the design must hold them
    logic [31:0] cfg_regs   [CONFIG_REGS];
    logic [31:0] map_shadow [MAP_WORDS];

    // Reset bookkeeping
    longint  prst_high_cycles = 0;
    longint  hrst_high_cycles = 0;
    bit      job_uncut        = 1'b0;
    int      ends_watched     = 0;
    longint  hrst_release     = 0;

    // ==========================================================================
    // Print-clock agents
    // ==========================================================================

    // Fire monitor and the checks on the fire stream
    function void fire_monitor();
      logic [40:0] word;

      word = {ps.fire_data, ps.fire_die, ps.fire_addr, ps.fire_sol};

      if (ps.prst_n !== 1'b1) begin
        if (ps.fire_valid !== 1'b0) begin
          fail("fire_valid not low during print reset");
        end
        fire_valid_prev = 1'b0;
        return;
      end

      if (fire_valid_prev && !fire_ready_prev) begin
        if (ps.fire_valid !== 1'b1 || word !== fire_word_prev) begin
          fail("fire word withdrawn or changed before its transfer");
        end
      end

      if (ps.fire_valid === 1'b1) begin
        if ($isunknown(word)) begin
          fail("unknown value on a valid fire word");
        end
        if (!sb_active) begin
          fail($sformatf("fire_valid outside a job (die %0d addr %0d)", ps.fire_die, ps.fire_addr));
        end
        if (sb_valid_rise < 0) begin
          sb_valid_rise = pcycle;
        end
        if (ps.fire_ready) begin
          scoreboard_take(ps.fire_data, int'(ps.fire_die), int'(ps.fire_addr), ps.fire_sol);
        end
      end

      fire_valid_prev = (ps.fire_valid === 1'b1);
      fire_ready_prev = ps.fire_ready;
      fire_word_prev  = word;
    endfunction

    function void fire_ready_agent();
      case (ready_mode)
        READY_RANDOM: next_fire_ready = (random_range(rng_fire, 0, 999) < ready_permille);
        READY_WINDOW: next_fire_ready = !((pcycle + 1 >= ready_low_from) && (pcycle + 1 < ready_low_to));
        READY_STOP_LINE: begin
          if (ready_stop_at < 0 && (sb_strobe > ready_stop_strobe
                                    || (sb_strobe == ready_stop_strobe && sb_slot >= ready_stop_slot))) begin
            ready_stop_at = pcycle;
          end
          next_fire_ready = (ready_stop_at < 0) || (pcycle + 1 >= ready_low_to);
        end
        default:      next_fire_ready = 1'b1;
      endcase
    endfunction

    // Contone driver and the checks on the contone stream
    function void contone_agent();
      int batch;
      int column;

      if (ps.prst_n !== 1'b1) begin
        if (ps.ct_ready !== 1'b0) begin
          fail("ct_ready not low during print reset");
        end
        next_ct_valid = 1'b0;
        return;
      end

      if (ps.ct_valid === 1'b1 && ps.ct_ready === 1'b1) begin
        if (!ct_job_open || ct_job == null || ct_index >= ct_job.beats) begin
          fail("beat accepted outside a job");
        end
        batch  = ct_index / COLUMNS;
        column = ct_index % COLUMNS;
        if (column == 0) begin
          ct_job.batch_first[batch] = pcycle;
        end
        if (column == COLUMNS - 1) begin
          ct_job.batch_last[batch] = pcycle;
        end
        ct_index++;

        ct_gap = 0;
        if (ct_gap_permille > 0 && random_range(rng_ct, 0, 999) < ct_gap_permille) begin
          ct_gap = random_range(rng_ct, 1, ct_gap_max);
        end
        if (ct_edge_gaps && (ct_index % COLUMNS == 0 || ct_index % COLUMNS == COLUMNS - 1)) begin
          ct_gap = random_range(rng_ct, 0, 50);
        end
        if (ct_hold.exists(ct_index)) begin
          ct_gap = ct_hold[ct_index];
        end

        if (ct_index == ct_job.beats) begin
          ct_job_open = 1'b0;
          if (ct_next != null) begin
            ct_job   = ct_next;
            ct_next  = null;
            ct_index = 0;
          end
        end
      end else begin
        if (ps.ct_ready === 1'b1 && !ct_job_open) begin
          fail("ct_ready high outside a job");
        end
        if (ps.ct_valid === 1'b1 && ct_index % COLUMNS != 0) begin
          if (ct_stalls < 8) begin
            note($sformatf("beat %0d of batch %0d waits", ct_index % COLUMNS, ct_index / COLUMNS));
          end
          ct_stalls++;
        end
      end

      // Next beat, held until it is taken
      if (ps.ct_valid === 1'b1 && ps.ct_ready !== 1'b1) begin
        return;
      end
      if (ct_gap > 0) begin
        ct_gap--;
        next_ct_valid = 1'b0;
      end else if (ct_run && ct_go && ct_job != null && ct_index < ct_job.beats
                   && (ct_limit < 0 || ct_index < ct_limit)) begin
        next_ct_valid = 1'b1;
        next_ct_data  = ct_job.beat(ct_index);
      end else begin
        next_ct_valid = 1'b0;
      end
    endfunction

    // Pause after the last beat of a batch: at least 7 (4 + SKEW_EXTRA)
    // cycles, and at most 64 when the ring already has the next batch's
    // places free, whatever the fire side does
    function void pause_monitor();
      int batch;

      if (ps.prst_n !== 1'b1) begin
        pause_open = 1'b0;
        return;
      end

      if (pause_open) begin
        if (ps.ct_ready === 1'b1) begin
          pause_open = 1'b0;
          pause_checked++;
          pause_in_bound += int'(pause_bounded);
          if (pause_cycles > pause_longest) begin
            pause_longest = pause_cycles;
          end
          if (pause_cycles < pause_low) begin
            fail($sformatf("ct_ready low %0d cycles after batch %0d, at least %0d expected",
                           pause_cycles, pause_batch, pause_low));
          end
        end else begin
          pause_cycles++;
          if (pause_bounded && pause_cycles > 64) begin
            fail($sformatf("ct_ready still low 64 cycles after batch %0d with the ring free", pause_batch));
          end
        end
      end

      if (ps.ct_valid === 1'b1 && ps.ct_ready === 1'b1 && ct_job_open && ct_job != null
          && ct_index < ct_job.beats) begin
        batch = ct_index / COLUMNS;
        if (ct_index % COLUMNS == 0) begin
          if (sb_job == ct_job && sb_active && !sb_allow_skip
              && sb_lines_freed < LANES * (batch + 1) - RING_LINES) begin
            fail($sformatf("batch %0d began while line %0d, in the ring place of its line %0d, was not sent",
                           batch, sb_lines_freed, sb_lines_freed + RING_LINES));
          end
        end
        if (ct_index % COLUMNS == COLUMNS - 1 && batch < ct_job.batches - 1) begin
          pause_open    = 1'b1;
          pause_cycles  = 0;
          pause_batch   = batch;
          pause_low     = 7 * (4 + ct_job.model.cfg.skew_extra);
          pause_bounded = sb_job == ct_job
                          && sb_lines_freed >= LANES * (batch + 2) - RING_LINES;
        end
      end
    endfunction

    // Strobe generator and recorder
    function bit pace_ready();
      int line;
      int batch;
      if (pace_job == null) begin
        return 1'b0;
      end
      line = pace_k;
      if (line >= pace_job.lines) begin
        return 1'b1;
      end
      batch = line / LANES;
      if (line == pace_hold_line && (pace_job.batch_last[pace_hold_batch] < 0
                                     || pcycle < pace_job.batch_last[pace_hold_batch] + pace_hold_for)) begin
        return 1'b0;
      end
      return pace_job.batch_last[batch] >= 0 && pcycle >= pace_job.batch_last[batch] + PACE_MARGIN;
    endfunction

    function void strobe_agent();
      bit issue;
      bit counted;

      if (ps.line_start === 1'b1 && !line_start_seen) begin
        strobe_times.push_back(pcycle);
      end
      line_start_seen = (ps.line_start === 1'b1);

      if (strobe_high > 0) begin
        strobe_high--;
        if (strobe_high == 0) begin
          next_line_start = 1'b0;
          strobe_cool = 1;
        end
        return;
      end
      if (strobe_cool > 0) begin
        strobe_cool--;
        return;
      end

      issue   = 1'b0;
      counted = 1'b0;
      if (strobe_manual > 0) begin
        strobe_manual--;
        issue = 1'b1;
      end else if (strobe_mode == STROBE_PERIODIC && strobe_left != 0 && pcycle >= strobe_next) begin
        strobe_next = strobe_next + strobe_period;
        issue   = 1'b1;
        counted = 1'b1;
      end else if (strobe_mode == STROBE_PACED && strobe_left != 0
                   && pcycle >= strobe_last + strobe_period && pace_ready()) begin
        pace_k++;
        issue   = 1'b1;
        counted = 1'b1;
      end

      if (issue) begin
        if (counted && strobe_left > 0) begin
          strobe_left--;
        end
        strobe_last = pcycle;
        next_line_start = 1'b1;
        strobe_high = strobe_width;
      end
    endfunction

    // Every rising edge of pclk, before the module applies the drives
    function void pclk_edge(pclk_sample_t sample);
      ps = sample;
      if (pcycle > WATCHDOG_CYCLES) begin
        fail("watchdog: the run did not finish");
      end
      if (prst_high_cycles > 4 && hrst_high_cycles > 4) begin
        if ($isunknown({ps.ct_ready, ps.fire_valid, ps.hreadyout, ps.hresp, ps.irq, ps.scan_out})) begin
          fail("unknown value on a control output after reset");
        end
      end

      fire_monitor();
      pause_monitor();
      contone_agent();
      strobe_agent();
      fire_ready_agent();

      pcycle++;
      prst_high_cycles = (ps.prst_n === 1'b1) ? prst_high_cycles + 1 : 0;
      job_uncut        = job_uncut & (ps.prst_n === 1'b1);
    endfunction

    // Every rising edge of hclk
    function void hclk_edge(hclk_sample_t sample);
      hs = sample;
      if (hs.hresetn !== 1'b1) begin
        check_fabric_rest(hs, "during fabric reset");
      end
      hcycle++;
      hrst_high_cycles = (hs.hresetn === 1'b1) ? hrst_high_cycles + 1 : 0;
      job_uncut        = job_uncut & (hs.hresetn === 1'b1);
    endfunction

    function void check_fabric_rest(hclk_sample_t sample, string when);
      if (sample.hreadyout !== 1'b1 || sample.hresp !== 1'b0 || sample.irq !== 1'b0
          || sample.hrdata !== 32'h0) begin
        fail({"AHB outputs not at rest ", when});
      end
    endfunction

    function void check_print_rest(pclk_sample_t sample);
      if (sample.ct_ready !== 1'b0 || sample.fire_valid !== 1'b0) begin
        fail("ct_ready or fire_valid not low at print reset");
      end
    endfunction

    // ==========================================================================
    // Scoreboard
    // ==========================================================================

    // Ring places: a line's place is free once every die has sent or
    // skipped it; lines below 0 take none
    function void line_sent(int die, int line);
      int first;
      if (line + 1 > sb_die_next[die]) begin
        sb_die_next[die] = line + 1;
      end
      first = sb_die_next[0];
      for (int d = 1; d < DIES; d++) begin
        if (sb_die_next[d] < first) begin
          first = sb_die_next[d];
        end
      end
      if (first > sb_lines_freed) begin
        sb_lines_freed = first;
      end
    endfunction

    function bit first_word_fits(fire_word_t expected, logic [31:0] data, int die, int addr);
      if (expected.die != die || expected.addr != addr) begin
        return 1'b0;
      end
      if (!sb_check_data) begin
        return 1'b1;
      end
      return data == expected.data || (sb_allow_blank && data == 32'h0);
    endfunction

    // First strobe of the job, found from the first fire word
    function void scoreboard_find_k0();
      longint line0_last;
      sb_k0 = -1;
      for (int i = sb_job.strobe_base; i < strobe_times.size(); i++) begin
        if (strobe_times[i] < sb_valid_rise) begin
          sb_k0 = i;
        end
      end
      if (sb_k0 < 0) begin
        fail("fire words without a strobe in the job");
      end
      line0_last = sb_job.batch_last[0];
      if (line0_last < 0 || strobe_times[sb_k0] <= line0_last) begin
        fail($sformatf("strobe at %0d was acted on before line 0 was complete (last beat %0d)",
                       strobe_times[sb_k0], line0_last));
      end
      if (sb_k0 > sb_job.strobe_base && strobe_times[sb_k0 - 1] > line0_last + RING_BOUND + 2) begin
        fail($sformatf("strobe at %0d was ignored though line 0 was due at %0d",
                       strobe_times[sb_k0 - 1], line0_last + RING_BOUND));
      end
    endfunction

    function void scoreboard_group(logic [31:0] data, int die, int addr);
      fire_word_t candidate [LINE_WORDS];
      int         found;

      if (sb_k0 < 0) begin
        scoreboard_find_k0();
      end

      sb_job.model.strobe_words(sb_strobe, sb_expect);
      if (sb_allow_skip && !first_word_fits(sb_expect[0], data, die, addr)) begin
        found = 0;
        for (int skip = 1; skip <= 8 && sb_strobe + skip < sb_total; skip++) begin
          sb_job.model.strobe_words(sb_strobe + skip, candidate);
          if (found == 0 && first_word_fits(candidate[0], data, die, addr)) begin
            found = skip;
          end
        end
        if (found > 0) begin
          for (int k = sb_strobe; k < sb_strobe + found; k++) begin
            if (sb_k0 + k >= strobe_times.size()) begin
              fail($sformatf("strobe %0d skipped before it arrived", k));
            end
            if (sb_prev_first < strobe_times[sb_k0 + k]) begin
              fail($sformatf("strobe %0d skipped though no strobe was held", k));
            end
            note($sformatf("strobe %0d skipped", k));
            for (int d = 0; d < DIES; d++) begin
              line_sent(d, k - sb_job.model.cfg.stagger[d]);
            end
          end
          sb_skipped += found;
          sb_strobe  += found;
          sb_job.model.strobe_words(sb_strobe, sb_expect);
        end
      end

      if (sb_k0 + sb_strobe >= strobe_times.size()) begin
        fail($sformatf("words of strobe %0d sent before the strobe", sb_strobe));
      end
      skip_rule_check();
      sb_strobe_time = strobe_times[sb_k0 + sb_strobe];
      sb_group_first = pcycle;
    endfunction

    // With h the strobe acted on last and g the one before it, h was held
    // if it arrived before g's last word, and a later strobe is skipped
    // exactly when it too arrived before that word, while h was still held.
    // The port shows neither the cycle in which a strobe is taken nor the one
    // in which a line ends, so strobes within SKIP_MARGIN cycles of that word
    // are not judged.
    function void skip_rule_check();
      longint g_end;
      longint h_time;
      longint k_time;
      bit     held_surely;
      bit     free_surely;

      if (sb_acted.size() < 2) begin
        g_end = -1;
      end else begin
        g_end = sb_end[sb_acted.size() - 2];
      end
      if (sb_acted.size() == 0) begin
        h_time = -1;
      end else begin
        h_time = strobe_times[sb_k0 + sb_acted[sb_acted.size() - 1]];
      end

      for (int k = (sb_acted.size() == 0) ? 0 : sb_acted[sb_acted.size() - 1] + 1; k <= sb_strobe; k++) begin
        k_time      = strobe_times[sb_k0 + k];
        held_surely = (g_end >= 0) && (h_time + SKIP_MARGIN < g_end) && (k_time + SKIP_MARGIN < g_end);
        free_surely = (g_end < 0) || (h_time > g_end + SKIP_MARGIN) || (k_time > g_end + SKIP_MARGIN);
        if (k < sb_strobe && free_surely) begin
          fail($sformatf("strobe %0d at %0d skipped, but strobe %0d, acted on before it, was not held then (line of strobe %0d ended at %0d)",
                         k, k_time, sb_acted[sb_acted.size() - 1],
                         (g_end < 0) ? -1 : sb_acted[sb_acted.size() - 2], g_end));
        end
        if (k == sb_strobe && held_surely) begin
          fail($sformatf("strobe %0d at %0d acted on, but it arrived while strobe %0d was held (line of strobe %0d ended at %0d)",
                         k, k_time, sb_acted[sb_acted.size() - 1], sb_acted[sb_acted.size() - 2], g_end));
        end
        if (k < sb_strobe && held_surely) begin
          sb_skips_judged++;
        end
      end
    endfunction

    function void scoreboard_line_end();
      fire_word_t first;
      int         mismatch;
      bit         blank;
      int         column;

      first    = sb_expect[sb_slot * ADDRESSES];
      mismatch = -1;
      blank    = 1'b1;
      for (int w = 0; w < ADDRESSES; w++) begin
        if (sb_line[w] != 32'h0) begin
          blank = 1'b0;
        end
        if (mismatch < 0 && sb_line[w] !== sb_expect[sb_slot * ADDRESSES + w].data) begin
          mismatch = w;
        end
      end

      if (sb_capture && first.line >= 0 && first.line < sb_job.lines) begin
        for (int w = 0; w < ADDRESSES; w++) begin
          for (int q = 0; q < PRIMITIVES; q++) begin
            if (sb_line[w][q]) begin
              column = DIE_PITCH * first.die + ADDRESSES * q + sb_expect[sb_slot * ADDRESSES + w].addr;
              sb_obs_dots[first.line * COLUMNS + column] = 1'b1;
            end
          end
        end
      end

      if (first.line < 0 || first.line >= sb_job.lines) begin
        if (!blank) begin
          fail($sformatf("line %0d of die %0d is outside the job but not blank", first.line, first.die));
        end
        return;
      end

      sb_lines++;
      if (!sb_check_data || mismatch < 0) begin
        return;
      end
      if (sb_allow_blank && blank) begin
        sb_blank++;
        sb_job.late[first.die]++;
        if (sb_first_blank < 0 || first.line < sb_first_blank) begin
          sb_first_blank = first.line;
        end
        note($sformatf("line %0d of die %0d sent blank at strobe %0d", first.line, first.die, sb_strobe));
        return;
      end
      fail($sformatf("strobe %0d die %0d line %0d addr %0d: got %08h, expected %08h",
                     sb_strobe, first.die, first.line, sb_expect[sb_slot * ADDRESSES + mismatch].addr,
                     sb_line[mismatch], sb_expect[sb_slot * ADDRESSES + mismatch].data));
    endfunction

    function void scoreboard_take(logic [31:0] data, int die, int addr, bit sol);
      fire_word_t expected;
      int         offset;

      if (!sb_active) begin
        fail("fire word outside a job");
      end
      if (sb_slot == 0 && sb_word == 0) begin
        scoreboard_group(data, die, addr);
      end

      expected = sb_expect[sb_slot * ADDRESSES + sb_word];
      if (die != expected.die || addr != expected.addr || sol != expected.sol) begin
        fail($sformatf("strobe %0d word %0d: die %0d addr %0d sol %0d, expected die %0d addr %0d sol %0d",
                       sb_strobe, sb_slot * ADDRESSES + sb_word, die, addr, sol,
                       expected.die, expected.addr, expected.sol));
      end
      if (sb_word == 0) begin
        offset = sb_job.model.cfg.offset[die];
        if (pcycle < sb_strobe_time + offset) begin
          fail($sformatf("die %0d line started %0d cycles after its strobe, OFFSET is %0d",
                         die, pcycle - sb_strobe_time, offset));
        end
      end

      sb_line[sb_word] = data;
      sb_job.add_word(data, die, addr);
      sb_job.sent.push_back('{sb_strobe, die, addr, sol, data, pcycle - sb_strobe_time});
      sb_word++;
      if (sb_word < ADDRESSES) begin
        return;
      end

      scoreboard_line_end();
      line_sent(die, sb_expect[sb_slot * ADDRESSES].line);
      sb_word = 0;
      sb_slot++;
      if (sb_slot < DIES) begin
        return;
      end

      sb_slot       = 0;
      sb_prev_first = sb_group_first;
      sb_acted.push_back(sb_strobe);
      sb_end.push_back(pcycle);
      sb_strobe++;
      if (sb_strobe >= sb_total) begin
        sb_active     = 1'b0;
        sb_done       = 1'b1;
        sb_job.done   = 1'b1;
      end
    endfunction

    // ==========================================================================
    // AHB-Lite master
    // ==========================================================================

    event ahb_address_taken;

    task ahb_transfer(input bit write, input logic [11:0] addr, input logic [2:0] size,
                      input logic [31:0] wdata, output ahb_result_t result);
      bit last_wait_error;
      bit any_wait_error;

      // Inputs change 1 ns after an edge, never at it
      #1;
      vif.hsel   = 1'b1;
      vif.htrans = 2'b10;
      vif.haddr  = addr;
      vif.hwrite = write;
      vif.hsize  = size;
      result.held = -1;
      do begin
        @(vif.hclk_tick);
        result.held++;
      end while (hs.hready !== 1'b1);
      result.taken = hcycle;
      -> ahb_address_taken;

      #1;
      vif.hsel   = 1'b0;
      vif.htrans = 2'b00;
      vif.hwrite = 1'b0;
      vif.hwdata = write ? wdata : 32'h0;

      result.waits    = 0;
      last_wait_error = 1'b0;
      any_wait_error  = 1'b0;
      forever begin
        @(vif.hclk_tick);
        if (hs.hreadyout === 1'b1) begin
          break;
        end
        last_wait_error = (hs.hresp === 1'b1);
        any_wait_error  = any_wait_error | last_wait_error;
        result.waits++;
        if (result.waits > AHB_WAIT_LIMIT) begin
          fail($sformatf("AHB access to 0x%03h not answered", addr));
        end
      end
      result.ended = hcycle;
      result.data  = hs.hrdata;
      result.error = (hs.hresp === 1'b1);
      if (result.error && !last_wait_error) begin
        fail($sformatf("ERROR response to 0x%03h without its first cycle", addr));
      end
      if (!result.error && any_wait_error) begin
        fail($sformatf("ERROR response to 0x%03h ended as OKAY", addr));
      end
      if (!result.error && !write && $isunknown(result.data)) begin
        fail($sformatf("unknown read data from 0x%03h", addr));
      end
    endtask

    task reg_write(input logic [11:0] addr, input logic [31:0] data);
      ahb_result_t result;
      ahb_transfer(1'b1, addr, 3'd2, data, result);
      if (result.error) begin
        fail($sformatf("write to 0x%03h ended with ERROR", addr));
      end
      if (addr >= REG_MAP && result.waits > MAP_WAIT_LIMIT) begin
        fail($sformatf("map write took %0d wait states", result.waits));
      end
    endtask

    task reg_read(input logic [11:0] addr, output logic [31:0] data);
      ahb_result_t result;
      ahb_transfer(1'b0, addr, 3'd2, 32'h0, result);
      if (result.error) begin
        fail($sformatf("read of 0x%03h ended with ERROR", addr));
      end
      if (addr >= REG_MAP && result.waits > MAP_WAIT_LIMIT) begin
        fail($sformatf("map read took %0d wait states", result.waits));
      end
      data = result.data;
    endtask

    task reg_expect(input logic [11:0] addr, input logic [31:0] expected, input string what);
      logic [31:0] data;
      reg_read(addr, data);
      if (data !== expected) begin
        fail($sformatf("%s: 0x%03h read %08h, expected %08h", what, addr, data, expected));
      end
    endtask

    task status_read(output logic [31:0] status);
      reg_read(REG_STATUS, status);
    endtask

    task wait_pready(input int limit);
      logic [31:0] status;
      for (int i = 0; i < limit; i++) begin
        status_read(status);
        if (status[STATUS_PREADY]) begin
          return;
        end
      end
      fail("PREADY did not rise");
    endtask

    task hclk_cycles(input int count);
      repeat (count) begin
        @(posedge vif.hclk);
      end
    endtask

    task pclk_cycles(input int count);
      repeat (count) begin
        @(posedge vif.pclk);
      end
    endtask

    // ==========================================================================
    // Configuration and map
    // ==========================================================================

    function logic [11:0] map_address(int word);
      return REG_MAP + 12'(4 * word);
    endfunction

    function void config_shadow_reset();
      for (int i = 0; i < CONFIG_REGS; i++) begin
        cfg_regs[i] = config_reg(i).reset_value;
      end
    endfunction

    task config_write(input int index, input logic [31:0] value);
      reg_write(config_reg(index).offset, value);
      cfg_regs[index] = config_readback(index, value);
    endtask

    task config_expect_all(input string what);
      for (int i = 0; i < CONFIG_REGS; i++) begin
        reg_expect(config_reg(i).offset, cfg_regs[i], what);
      end
    endtask

    task config_defaults(input int lines);
      for (int i = 0; i < CONFIG_REGS; i++) begin
        config_write(i, (i == 0) ? 32'(lines) : config_reg(i).reset_value);
      end
    endtask

    function logic [31:0] die_word(int stagger, int offset, int start_addr);
      return {10'h0, 6'(start_addr), 8'(offset), 6'h0, 2'(stagger)};
    endfunction

    task set_staggers(input int s0, input int s1, input int s2, input int s3);
      int s [DIES];
      s = '{s0, s1, s2, s3};
      for (int d = 0; d < DIES; d++) begin
        config_write(6 + d, {cfg_regs[6 + d][31:2], 2'(s[d])});
      end
    endtask

    task set_blank(input bit [DIES-1:0] mask);
      for (int d = 0; d < DIES; d++) begin
        config_write(6 + d, {cfg_regs[6 + d][31:25], mask[d], cfg_regs[6 + d][23:0]});
      end
    endtask

    // Map codes: dead columns at both edges, at a word boundary, in pairs and
    // beside the overlaps, the rest drawn at random
    function void map_make(int dead_permille, int weak_permille);
      int code;
      int special [$];
      special = '{0, 15, 16, 100, 101, 1215, 1217, 1280, 2431, 3649, 4926, 4927};
      for (int c = 0; c < COLUMNS; c++) begin
        code = 0;
        if (random_range(rng_test, 0, 999) < dead_permille) begin
          code = random_range(rng_test, 2, 3);
        end else if (random_range(rng_test, 0, 999) < weak_permille) begin
          code = 1;
        end
        if (dead_permille > 0) begin
          foreach (special[i]) begin
            if (special[i] == c) begin
              code = (c % 2 == 0) ? 2 : 3;
            end
          end
          if (c == 1 || c == 17 || c == 1216 || c == 4925) begin
            code = 1;
          end
        end
        map_shadow[c / 16][2 * (c % 16) +: 2] = 2'(code);
      end
    endfunction

    task map_load(input int dead_permille, input int weak_permille);
      map_make(dead_permille, weak_permille);
      for (int w = 0; w < MAP_USED; w++) begin
        reg_write(map_address(w), map_shadow[w]);
      end
    endtask

    // ==========================================================================
    // Jobs
    // ==========================================================================

    function pdp_model model_from_registers();
      pdp_model m;
      m           = new();
      m.cfg       = decode_config(cfg_regs);
      m.map_words = map_shadow;
      return m;
    endfunction

    // Contone images: noise, flat runs, ramps and full-scale runs mixed
    function void image_mixed(pdp_model m);
      int run;
      int kind;
      int value;
      int c;
      m.image = new[m.cfg.lines * COLUMNS];
      for (int line = 0; line < m.cfg.lines; line++) begin
        c = 0;
        while (c < COLUMNS) begin
          run   = random_range(rng_test, 1, 300);
          kind  = random_range(rng_test, 0, 5);
          value = random_range(rng_test, 0, 255);
          for (int i = 0; i < run && c < COLUMNS; i++) begin
            case (kind)
              0:       m.image[line * COLUMNS + c] = 8'(value);
              1:       m.image[line * COLUMNS + c] = 8'((value + i) % 256);
              2:       m.image[line * COLUMNS + c] = 8'hFF;
              3:       m.image[line * COLUMNS + c] = 8'h00;
              default: m.image[line * COLUMNS + c] = 8'(random_range(rng_test, 0, 255));
            endcase
            c++;
          end
        end
      end
    endfunction

    function job_record job_new(string name, int lines);
      pdp_model  m;
      job_record j;
      if (int'(cfg_regs[0]) != lines) begin
        fail($sformatf("job %s of %0d lines, JOB_LINES holds %0d", name, lines, cfg_regs[0]));
      end
      m = model_from_registers();
      image_mixed(m);
      j = new(name, m);
      return j;
    endfunction

    function job_record job_copy(string name, job_record source);
      job_record j;
      j = new(name, source.model);
      return j;
    endfunction

    // Scoreboard and driver for a job, before its START
    function void job_arm(job_record j, bit check_data);
      sb_job         = j;
      sb_check_data  = check_data;
      sb_strobe      = 0;
      sb_slot        = 0;
      sb_word        = 0;
      sb_total       = j.model.job_strobes();
      sb_k0          = -1;
      sb_valid_rise  = -1;
      sb_prev_first  = -1;
      sb_skipped     = 0;
      sb_blank       = 0;
      sb_first_blank = -1;
      sb_lines       = 0;
      sb_lines_freed = 0;
      foreach (sb_die_next[d]) begin
        sb_die_next[d] = 0;
      end
      sb_done        = 1'b0;
      sb_acted.delete();
      sb_end.delete();
      if (sb_capture) begin
        sb_obs_dots = new[j.lines * COLUMNS];
      end
      if (ct_job == null || ct_index >= ct_job.beats) begin
        ct_job   = j;
        ct_index = 0;
      end else if (ct_job != j) begin
        ct_next = j;
      end
      ct_run = 1'b1;
    endfunction

    task job_start(job_record j);
      logic [31:0] status;
      if (j.model.cfg.lines != int'(cfg_regs[0])) begin
        fail("job length differs from JOB_LINES");
      end
      if (sb_check_data && !j.model.computed) begin
        j.model.compute();
      end
      j.strobe_base = strobe_times.size();
      ct_job_open   = 1'b1;
      sb_active     = 1'b1;
      reg_write(REG_CTRL, 32'h1);
      job_uncut = 1'b1;
      status_read(status);
      if (!status[STATUS_BUSY]) begin
        fail("BUSY low after START");
      end
      note($sformatf("job %s started, %0d lines", j.name, j.lines));
    endtask

    function void pace_start(job_record j, int min_period, int extra);
      pace_job      = j;
      pace_k        = 0;
      strobe_period = min_period;
      strobe_left   = j.model.job_strobes() + extra;
      strobe_mode   = STROBE_PACED;
    endfunction

    function void periodic_start(int period, int count);
      strobe_period = period;
      strobe_next   = pcycle + 1;
      strobe_left   = count;
      strobe_mode   = STROBE_PERIODIC;
    endfunction

    task wait_job_words(job_record j, longint limit);
      longint start;
      start = pcycle;
      while (!j.done) begin
        @(posedge vif.pclk);
        if (pcycle - start > limit) begin
          fail($sformatf("job %s: %0d of %0d strobes printed after %0d cycles",
                         j.name, sb_strobe, sb_total, limit));
        end
      end
    endtask

    // STATUS read at every hclk edge, address phases back to back, for at
    // least `cycles` pclk cycles and, with `to_done`, until DONE reads 1. A
    // job that no reset has cut must show DONE by the first read in which
    // BUSY is 0, so that a START written on seeing BUSY 0 finds DONE set.
    task status_watch(input int cycles, input bit to_done, output logic [31:0] status);
      longint start;
      bit     last;
      bit     busy_before;

      start       = pcycle;
      last        = 1'b0;
      busy_before = 1'b0;
      #1;
      vif.hsel   = 1'b1;
      vif.htrans = 2'b10;
      vif.haddr  = REG_STATUS;
      vif.hwrite = 1'b0;
      vif.hsize  = 3'd2;
      vif.hwdata = 32'h0;
      do begin
        @(vif.hclk_tick);
      end while (hs.hready !== 1'b1);

      forever begin
        @(vif.hclk_tick);
        if (hs.hreadyout !== 1'b1 || hs.hresp !== 1'b0 || $isunknown(hs.hrdata)) begin
          fail("STATUS read in a back-to-back run not done at once with OKAY and known data");
        end
        status = hs.hrdata;
        if (job_uncut && !status[STATUS_BUSY] && !status[STATUS_DONE]) begin
          fail($sformatf("STATUS %08h at the end of a job: BUSY reads 0 before DONE reads 1", status));
        end
        if (job_uncut && busy_before && !status[STATUS_BUSY]) begin
          ends_watched++;
        end
        busy_before = status[STATUS_BUSY];
        if (last) begin
          break;
        end
        if (pcycle - start >= cycles
            && (!to_done || status[STATUS_DONE] || pcycle - start >= 20000)) begin
          #1;
          vif.hsel   = 1'b0;
          vif.htrans = 2'b00;
          last       = 1'b1;
        end
      end
    endtask

    task wait_done(output logic [31:0] status);
      status_watch(0, 1'b1, status);
    endtask

    // After the last word: no further word, then DONE with the expected flags
    task job_close(job_record j, input bit underrun, input bit overrun);
      logic [31:0] status;
      status_watch(600, 1'b0, status);
      strobe_mode = STROBE_OFF;
      wait_done(status);
      if (!status[STATUS_DONE]) begin
        fail($sformatf("job %s: DONE not set", j.name));
      end
      if (status[STATUS_BUSY]) begin
        fail($sformatf("job %s: BUSY high after DONE", j.name));
      end
      if (ct_job_open) begin
        fail($sformatf("job %s: DONE before its last beat", j.name));
      end
      if (status[STATUS_UNDERRUN] != underrun) begin
        fail($sformatf("job %s: UNDERRUN is %0d, expected %0d", j.name, status[STATUS_UNDERRUN], underrun));
      end
      if (status[STATUS_OVERRUN] != overrun) begin
        fail($sformatf("job %s: OVERRUN is %0d, expected %0d", j.name, status[STATUS_OVERRUN], overrun));
      end
      reg_write(REG_STATUS, 32'h0000_000E);
      status_read(status);
      if (status[3:1] != 3'b000) begin
        fail($sformatf("job %s: flags not cleared by writing 1 (STATUS %08h)", j.name, status));
      end
      note($sformatf("job %s done: %0d die lines, %0d blank, %0d strobes skipped",
                     j.name, sb_lines, sb_blank, sb_skipped));
      note($sformatf("%0d pauses between batches checked so far, %0d against 64 cycles, longest %0d",
                     pause_checked, pause_in_bound, pause_longest));
    endtask

    // A whole job with paced strobes, every word checked
    task job_run(job_record j, int min_period);
      job_arm(j, 1'b1);
      job_start(j);
      pace_start(j, min_period, 2);
      wait_job_words(j, 200000);
      job_close(j, 1'b0, 1'b0);
    endtask

    task abandon_job();
      ct_run      = 1'b0;
      ct_job_open = 1'b0;
      ct_job      = null;
      ct_next     = null;
      ct_index    = 0;
      sb_active   = 1'b0;
      strobe_mode = STROBE_OFF;
    endtask

    // ==========================================================================
    // Bring-up
    // ==========================================================================

    task bench_reset();
      vif.prst_n     = 1'b1;
      vif.hresetn    = 1'b1;
      vif.hsel       = 1'b0;
      vif.haddr      = 12'h0;
      vif.htrans     = 2'b00;
      vif.hwrite     = 1'b0;
      vif.hsize      = 3'd2;
      vif.hwdata     = 32'h0;
      vif.scan_mode  = 1'b0;
      vif.scan_en    = 1'b0;
      vif.scan_in    = 8'h0;
      config_shadow_reset();
      for (int w = 0; w < MAP_WORDS; w++) begin
        map_shadow[w] = 32'h0;
      end

      // Both resets assert with an edge, so that a two-state start resets too
      #1;
      vif.prst_n  = 1'b0;
      vif.hresetn = 1'b0;
      hclk_cycles(2);
      fabric_release();
      #(31.1);
      vif.prst_n = 1'b1;
      hclk_cycles(4);
      wait_pready(20);
    endtask

    // hresetn rises 1 ns after an hclk edge, as AHB-Lite requires. Edges are
    // then counted from that one, so hcycle - hrst_release is 1 at the first.
    task fabric_release();
      @(posedge vif.hclk);
      #1;
      vif.hresetn  = 1'b1;
      hrst_release = hcycle;
    endtask

    // ==========================================================================
    // Test basic
    // ==========================================================================

    task test_basic();
      job_record j;
      int        lines;
      if (!$value$plusargs("lines=%d", lines)) begin
        lines = 16;
      end
      map_load(40, 60);
      config_defaults(lines);
      j = job_new("basic", lines);
      job_arm(j, 1'b1);
      job_start(j);
      pace_start(j, 250, 2);

      // Map reads and status while compensation reads the map
      while (ct_index < 3000) begin
        @(posedge vif.pclk);
      end
      for (int w = 0; w < MAP_USED; w += 37) begin
        reg_expect(map_address(w), map_shadow[w], "map read during a job");
      end
      reg_expect(REG_STATUS, 32'h0000_0011, "STATUS during a job");

      wait_job_words(j, 200000);
      job_close(j, 1'b0, 1'b0);

      map_write_during_job();
    endtask

    // Map words written during a job. With all four weights zero each dot
    // depends only on its own line, so every line can be checked against
    // the old and the new value of each written word. A word's columns
    // reach one column further on each side through dead neighbors.
    task map_write_during_job();
      job_record   j;
      pdp_model    old_model;
      pdp_model    new_model;
      int          words [8];
      int          after_beat [8];
      logic [31:0] new_words [8];
      int          new_lines [8];
      int          code;
      int          low;
      int          high;
      int          owner;
      bit          observed;
      bit          match_old;
      bit          match_new;

      // Some writes come just before compensation reaches the word
      words      = '{5, 40, 77, 120, 151, 300, 200, 251};
      after_beat = '{200, 300, 1200, 1500, 2400, 4700, 5500, 8900};
      config_defaults(16);
      config_write(1, 32'h0);
      j = job_new("map_write", 16);
      foreach (j.model.image[i]) begin
        j.model.image[i] = 8'(random_range(rng_test, 0, 255));
      end
      old_model = j.model;
      old_model.compute();

      // Every column of a written word changes between good and dead
      new_model = model_from_registers();
      new_model.image = old_model.image;
      foreach (words[i]) begin
        for (int c = 0; c < 16; c++) begin
          code = int'(map_shadow[words[i]][2 * c +: 2]);
          new_words[i][2 * c +: 2] = (code >= 2) ? 2'(code - 2) : 2'(code + 2);
        end
        new_model.map_words[words[i]] = new_words[i];
        new_lines[i] = 0;
      end
      new_model.compute();

      sb_capture = 1'b1;
      job_arm(j, 1'b0);
      job_start(j);
      pace_start(j, 250, 2);
      foreach (words[i]) begin
        while (ct_job == j && ct_index < after_beat[i]) begin
          @(posedge vif.pclk);
        end
        reg_write(map_address(words[i]), new_words[i]);
        map_shadow[words[i]] = new_words[i];
      end
      wait_job_words(j, 200000);
      job_close(j, 1'b0, 1'b0);
      sb_capture = 1'b0;

      for (int line = 0; line < j.lines; line++) begin
        for (int c = 0; c < COLUMNS; c++) begin
          owner = -1;
          foreach (words[i]) begin
            if (c >= 16 * words[i] - 1 && c <= 16 * words[i] + 16) begin
              owner = i;
            end
          end
          if (owner < 0 && (sb_obs_dots[line * COLUMNS + c] != old_model.dots[line * COLUMNS + c]
                            || old_model.dots[line * COLUMNS + c] != new_model.dots[line * COLUMNS + c])) begin
            fail($sformatf("line %0d column %0d, away from the written words, differs", line, c));
          end
        end
        foreach (words[i]) begin
          low       = 16 * words[i] - 1;
          high      = 16 * words[i] + 16;
          match_old = 1'b1;
          match_new = 1'b1;
          for (int c = low; c <= high && c < COLUMNS; c++) begin
            observed  = sb_obs_dots[line * COLUMNS + c];
            match_old = match_old && (observed == old_model.dots[line * COLUMNS + c]);
            match_new = match_new && (observed == new_model.dots[line * COLUMNS + c]);
          end
          if (!match_old && !match_new) begin
            fail($sformatf("line %0d took neither the whole old nor the whole new map word %0d", line, words[i]));
          end
          if (!match_old) begin
            new_lines[i]++;
          end
        end
      end
      note($sformatf("lines that took the new word: %p", new_lines));

      reg_write(REG_WEIGHTS, cfg_regs[1]);
      foreach (words[i]) begin
        reg_expect(map_address(words[i]), new_words[i], "map word written during a job");
      end
    endtask

    // ==========================================================================
    // Test tone_ramp
    // ==========================================================================

    function int tone_of_stripe(int stripe);
      return (stripe == 16) ? 255 : 16 * stripe;
    endfunction

    task test_tone_ramp();
      job_record j;
      pdp_model  m;
      int        stripe;
      int        low;
      int        high;
      int        count;
      int        ones;
      real       density;
      real       expected;
      real       worst;

      map_load(0, 0);
      config_defaults(64);
      m = model_from_registers();
      m.image = new[64 * COLUMNS];
      for (int line = 0; line < 64; line++) begin
        for (int c = 0; c < COLUMNS; c++) begin
          m.image[line * COLUMNS + c] = 8'(tone_of_stripe(c * 17 / COLUMNS));
        end
      end
      j = new("tone_ramp", m);

      sb_capture = 1'b1;
      job_arm(j, 1'b0);
      job_start(j);
      pace_start(j, 250, 2);
      wait_job_words(j, 200000);
      job_close(j, 1'b0, 1'b0);

      // Density of each stripe, 16 columns in from its edges
      worst = 0.0;
      for (stripe = 0; stripe < 17; stripe++) begin
        low   = (stripe * COLUMNS + 16) / 17 + 16;
        high  = ((stripe + 1) * COLUMNS + 16) / 17 - 16;
        count = 0;
        ones  = 0;
        for (int line = 0; line < 64; line++) begin
          for (int c = low; c < high; c++) begin
            count++;
            ones += sb_obs_dots[line * COLUMNS + c];
          end
        end
        density  = real'(ones) / real'(count);
        expected = real'(tone_of_stripe(stripe)) / 255.0;
        note($sformatf("tone %3d: density %.4f, expected %.4f", tone_of_stripe(stripe), density, expected));
        if (density - expected > worst) begin
          worst = density - expected;
        end
        if (expected - density > worst) begin
          worst = expected - density;
        end
        if (density - expected > 0.02 || expected - density > 0.02) begin
          fail($sformatf("tone %0d prints at density %.4f", tone_of_stripe(stripe), density));
        end
      end
      note($sformatf("largest density error %.4f", worst));
    endtask

    // ==========================================================================
    // Test gaps
    // ==========================================================================

    task test_gaps();
      job_record j;
      map_load(40, 60);
      config_defaults(16);
      write_halftone_skew(2);
      ct_gap_permille = 12;
      ct_gap_max      = 50;
      ct_edge_gaps    = 1'b1;
      j = job_new("gaps", 16);
      job_run(j, 250);

      // The last beat of this job is followed by idle input
      config_write(0, 32'd8);
      ct_gap_permille = 40;
      ct_gap_max      = 3;
      j = job_new("gaps_tail", 8);
      job_run(j, 250);
    endtask

    task write_halftone_skew(input int skew_extra);
      config_write(2, {14'h0, 2'(skew_extra), cfg_regs[2][15:0]});
    endtask

    // ==========================================================================
    // Test reset_print
    // ==========================================================================

    task test_reset_print();
      job_record   j;
      ahb_result_t result;
      logic [31:0] status;
      logic [31:0] data;
      logic [31:0] new_word;
      int          word;
      int          stop_beats [4];
      int          after_taken [4];
      real         stretch [4];
      real         assert_ns [4];
      real         release_ns [4];
      longint      assert_edge;

      stop_beats  = '{6500, 1200, 3000, 5400};
      after_taken = '{1, 0, 5, 9};
      stretch     = '{0.0, 2.7, 5.3, 8.9};
      assert_ns   = '{0.7, 4.1, 9.9, 2.3};
      release_ns  = '{1.9, 6.7, 11.3, 3.1};

      map_load(40, 60);
      config_defaults(16);

      for (int round = 0; round < 4; round++) begin
        vif.hclk_stretch_ns = stretch[round];
        hclk_cycles(2);

        j = job_new($sformatf("reset_print_%0d", round), 16);
        job_arm(j, 1'b1);
        job_start(j);
        pace_start(j, 250, 2);
        while (ct_job == j && ct_index < stop_beats[round]) begin
          @(posedge vif.pclk);
        end

        // An access in flight when prst_n asserts
        word     = 17 + 61 * round;
        new_word = next_random(rng_test);
        fork
          begin
            case (round)
              1:       ahb_transfer(1'b1, REG_WEIGHTS, 3'd2, 32'h0000_2714, result);
              2:       ahb_transfer(1'b1, map_address(word), 3'd2, new_word, result);
              default: ahb_transfer(1'b0, map_address(word), 3'd2, 32'h0, result);
            endcase
          end
          begin
            @(ahb_address_taken);
            hclk_cycles(after_taken[round]);
            #(assert_ns[round]);
            vif.prst_n  = 1'b0;
            assert_edge = hcycle;
          end
        join
        abandon_job();

        // A map access cut by prst_n ends within MAP_CUT_LIMIT hclk edges
        if (round != 1) begin
          note($sformatf("round %0d: access in flight ended on hclk edge %0d after prst_n asserted",
                         round, result.ended - assert_edge));
          if (result.ended - assert_edge > MAP_CUT_LIMIT) begin
            fail($sformatf("map access cut by print reset ended %0d hclk edges after prst_n asserted, at most %0d allowed",
                           result.ended - assert_edge, MAP_CUT_LIMIT));
          end
        end

        case (round)
          1: begin
            if (result.error) begin
              fail("configuration write ended with ERROR during print reset");
            end
            cfg_regs[1] = 32'h0000_2714;
          end
          2: begin
            if (!result.error) begin
              map_shadow[word] = new_word;
            end
          end
          default: begin
            if (!result.error && result.data !== map_shadow[word]) begin
              fail($sformatf("map read in flight returned %08h, expected %08h", result.data, map_shadow[word]));
            end
          end
        endcase
        note($sformatf("round %0d: access in flight ended with %s after %0d wait states",
                       round, response_name(result.error), result.waits));

        // While the print domain is in reset
        hclk_cycles(3);
        status_read(status);
        if (status[STATUS_PREADY] || status[STATUS_BUSY] || status[STATUS_DONE]) begin
          fail($sformatf("STATUS %08h during print reset", status));
        end
        config_write(3, 32'h0000_5A00 + 32'(round));
        ahb_transfer(1'b0, map_address(3), 3'd2, 32'h0, result);
        if (!result.error) begin
          fail("map read during print reset ended as OKAY");
        end
        ahb_transfer(1'b1, REG_CTRL, 3'd2, 32'h1, result);
        if (result.error) begin
          fail("START write ended with ERROR during print reset");
        end
        strobe_manual = 2;
        pclk_cycles(10 + 7 * round);

        // Release, with an access in the first cycle after it
        #(release_ns[round]);
        vif.prst_n = 1'b1;
        if (round % 2 == 0) begin
          ahb_transfer(1'b0, map_address(word + 1), 3'd2, 32'h0, result);
          if (!result.error && result.data !== map_shadow[word + 1]) begin
            fail("map read in the first cycle after print reset returned wrong data");
          end
        end else begin
          ahb_transfer(1'b0, REG_ID, 3'd2, 32'h0, result);
          if (result.error || result.data !== ID_VALUE) begin
            fail("ID read in the first cycle after print reset failed");
          end
        end
        pclk_cycles(2);
        hclk_cycles(8);
        status_read(status);
        if (!status[STATUS_PREADY]) begin
          fail("PREADY not high eight hclk cycles after the print domain left reset");
        end
        if (status[STATUS_BUSY] || status[STATUS_DONE]) begin
          fail($sformatf("STATUS %08h after print reset: no job may run", status));
        end

        // Map contents
        if (round == 2) begin
          reg_read(map_address(word), data);
          if (data !== map_shadow[word] && data !== new_word) begin
            fail($sformatf("map word %0d holds %08h after a write cut by reset", word, data));
          end
          map_shadow[word] = data;
        end
        reg_expect(map_address(word), map_shadow[word], "map after print reset");
        reg_expect(map_address(word + 1), map_shadow[word + 1], "map after print reset");
        reg_expect(REG_DITHER_SEED, cfg_regs[3], "register after print reset");
        reg_expect(REG_WEIGHTS, cfg_regs[1], "register after print reset");
        pclk_cycles(200);
      end

      start_pass_print_reset();
      map_write_reset_stopped_clock(1'b0);
      map_write_reset_stopped_clock(1'b1);

      // A full job afterwards, with the settings written during reset
      config_write(0, 32'd8);
      j = job_new("after_reset", 8);
      job_run(j, 250);
    endtask

    // Edge that takes the address phase of a transfer started beside this
    // call on an idle bus, found as ahb_transfer finds it. The named event
    // is not used here, since in Verilator a wait on it can end at once on a
    // trigger of the transfer before.
    task address_edge_after_idle();
      #1;
      do begin
        @(vif.hclk_tick);
      end while (hs.hready !== 1'b1);
    endtask

    // START pass cut by prst_n. A WEIGHTS write follows the START at once and
    // is held by the pass. prst_n asserts from inside the START's data phase
    // to three edges after it ends, so that the START is ignored, taken and
    // cancelled at once, or cancelled while it holds the write.
    task start_pass_print_reset();
      ahb_result_t start_result;
      ahb_result_t held_result;
      ahb_result_t result;
      logic [31:0] status;
      logic [31:0] weights;
      int          cut_edge [4];
      real         cut_ns [4];
      int          reads;
      int          cut_held;

      cut_edge = '{0, 1, 3, 4};
      cut_ns   = '{4.3, 1.7, 8.2, 6.1};
      cut_held = 0;

      config_defaults(8);
      for (int round = 0; round < 4; round++) begin
        status_read(status);
        if (status[4:0] != 5'b10000) begin
          fail($sformatf("STATUS %08h before a START pass", status));
        end
        weights = 32'h0000_4000 + 32'(round * 16'h1111);

        // The job may start before the cut, so its port may open
        ct_run      = 1'b0;
        ct_job_open = 1'b1;
        fork
          begin
            ahb_transfer(1'b1, REG_CTRL, 3'd2, 32'h1, start_result);
            ahb_transfer(1'b1, REG_WEIGHTS, 3'd2, weights, held_result);
          end
          begin
            address_edge_after_idle();
            repeat (cut_edge[round]) begin
              @(vif.hclk_tick);
            end
            #(cut_ns[round]);
            vif.prst_n  = 1'b0;
            ct_job_open = 1'b0;
          end
        join

        if (start_result.error) begin
          fail("START write of a START pass ended with ERROR");
        end
        if (held_result.error || held_result.waits > 12) begin
          fail($sformatf("write held by a START pass ended with %s after %0d wait states",
                         response_name(held_result.error), held_result.waits));
        end
        cfg_regs[1] = weights;
        cut_held += (held_result.waits > 0) ? 1 : 0;
        note($sformatf("START pass cut %0d edges after its address phase: the held write, taken on edge %0d, waited %0d cycles",
                       cut_edge[round], held_result.taken - start_result.taken, held_result.waits));

        // Once PREADY reads 0, BUSY reads 0 and no flag is set
        reads = 0;
        do begin
          status_read(status);
          reads++;
          if (!status[STATUS_PREADY] && status[3:0] != 4'b0000) begin
            fail($sformatf("STATUS %08h with PREADY 0 after a START pass cut by print reset", status));
          end
        end while (status[STATUS_PREADY] && reads < 4);
        if (status[STATUS_PREADY]) begin
          fail("PREADY still 1 four reads after prst_n asserted");
        end
        reg_expect(REG_WEIGHTS, weights, "write held by a START pass cut by print reset");
        pclk_cycles(9 + 5 * round);

        // Release, with an access in the first cycle after it
        #(cut_ns[3 - round]);
        vif.prst_n = 1'b1;
        if (round % 2 == 0) begin
          ahb_transfer(1'b0, REG_STATUS, 3'd2, 32'h0, result);
          if (result.error || result.data[3:0] != 4'b0000) begin
            fail($sformatf("STATUS read in the first cycle after print reset: %s, %08h",
                           response_name(result.error), result.data));
          end
        end else begin
          ahb_transfer(1'b0, map_address(40 + round), 3'd2, 32'h0, result);
          if (!result.error && result.data !== map_shadow[40 + round]) begin
            fail("map read in the first cycle after print reset returned wrong data");
          end
        end

        // No job runs, and the port stays closed
        wait_pready(20);
        pclk_cycles(100);
        status_read(status);
        if (status[4:0] != 5'b10000) begin
          fail($sformatf("STATUS %08h after a START pass cut by print reset: no job may run", status));
        end
      end
      if (cut_held == 0) begin
        fail("bench: no START pass was cut while it held a write");
      end
    endtask

    // Map write cut by a reset while pclk is stopped. The reset asserts at
    // each pclk edge from 2 to 12 after the write's address phase, so that
    // it meets every stage of the hand-over (synchronizer, take, load, issue,
    // macro write, acknowledge). pclk stops from just before the assertion
    // until the reset has been asserted for three hclk edges, because only
    // an asynchronous clear can then empty the hand-over. Words 0 and 123
    // are not named by the access and must keep their values.
    task map_write_reset_stopped_clock(input bit fabric);
      ahb_result_t result;
      logic [31:0] data;
      logic [31:0] new_word;
      longint      assert_edge;
      string       reset_name;
      string       outcome;
      int          kept;
      int          written;
      int          target;
      int          others [2];

      reset_name = fabric ? "hresetn" : "prst_n";
      target     = 211;
      others     = '{0, 123};
      kept       = 0;
      written    = 0;

      reg_write(map_address(0), 32'hA5C3_3C5A);
      map_shadow[0] = 32'hA5C3_3C5A;
      reg_write(map_address(123), 32'h6E1B_D297);
      map_shadow[123] = 32'h6E1B_D297;

      for (int offset = 2; offset <= 12; offset++) begin
        new_word = next_random(rng_test) | 32'h1;
        fork
          ahb_transfer(1'b1, map_address(target), 3'd2, new_word, result);
          begin
            address_edge_after_idle();
            repeat (offset) begin
              @(posedge vif.pclk);
            end
            // The pclk monitors run at its edges, so they check nothing
            // until the restart
            #1;
            vif.pclk_stop = 1'b1;
            #(5.7 + 0.4 * (offset % 8));
            if (fabric) begin
              vif.hresetn = 1'b0;
            end else begin
              vif.prst_n = 1'b0;
            end
            assert_edge = hcycle;
            hclk_cycles(3);
          end
        join

        // Restart, then release
        vif.pclk_stop = 1'b0;
        @(posedge vif.pclk);
        if (fabric) begin
          fabric_release();
          config_shadow_reset();
        end else begin
          #(2.9);
          vif.prst_n = 1'b1;
          if (result.ended > assert_edge + MAP_CUT_LIMIT) begin
            fail($sformatf("map write cut by print reset ended %0d hclk edges after prst_n asserted, at most %0d allowed",
                           result.ended - assert_edge, MAP_CUT_LIMIT));
          end
        end
        wait_pready(20);

        // Words not named by the access keep their values
        foreach (others[i]) begin
          reg_expect(map_address(others[i]), map_shadow[others[i]],
                     $sformatf("map word %0d after a write to word %0d cut by %s with pclk stopped",
                               others[i], target, reset_name));
        end
        reg_read(map_address(target), data);
        if (data !== map_shadow[target] && data !== new_word) begin
          fail($sformatf("map word %0d holds %08h after a write of %08h cut by %s with pclk stopped, old value %08h",
                         target, data, new_word, reset_name, map_shadow[target]));
        end
        if (!result.error && !fabric && data !== new_word) begin
          fail($sformatf("map write ended with OKAY before prst_n, but word %0d holds %08h", target, data));
        end
        outcome = "kept";
        if (data === new_word) begin
          outcome = "written";
        end
        kept    += (data !== new_word) ? 1 : 0;
        written += (data === new_word) ? 1 : 0;
        note($sformatf("%s %0d pclk edges after a map write's address phase, pclk stopped: %s, word %s",
                       reset_name, offset, response_name(result.error), outcome));
        map_shadow[target] = data;
      end

      if (kept == 0 || written == 0) begin
        fail($sformatf("bench: map writes cut by %s kept %0d words and wrote %0d, both outcomes wanted",
                       reset_name, kept, written));
      end
    endtask

    // ==========================================================================
    // Test reset_fabric
    // ==========================================================================

    function string access_name(bit write);
      if (write) begin
        return "write";
      end
      return "read";
    endfunction

    function string response_name(bit error);
      if (error) begin
        return "ERROR";
      end
      return "OKAY";
    endfunction

    // Access whose address phase ends on the given edge after hresetn rose
    task access_after_release(input int edge_number, input bit write, input logic [11:0] addr,
                              input logic [31:0] wdata, output ahb_result_t result);
      while (hcycle - hrst_release < edge_number - 1) begin
        @(vif.hclk_tick);
      end
      ahb_transfer(write, addr, 3'd2, wdata, result);
      if (result.taken - hrst_release != edge_number) begin
        fail($sformatf("bench: access after fabric reset taken on edge %0d, not %0d",
                       result.taken - hrst_release, edge_number));
      end
      note($sformatf("%s of 0x%03h taken on edge %0d after fabric reset: %0d wait states, %s",
                     access_name(write), addr, edge_number, result.waits, response_name(result.error)));
      if (result.held + result.waits > 3) begin
        fail("access after fabric reset held past the release of the fabric logic");
      end
    endtask

    // Every STATUS read taken eight or more edges after hresetn rose must
    // show PREADY
    task pready_after_release(input int round);
      ahb_result_t result;
      longint      edge_number;
      longint      last_low;
      last_low = -1;
      do begin
        ahb_transfer(1'b0, REG_STATUS, 3'd2, 32'h0, result);
        edge_number = result.taken - hrst_release;
        if (result.error) begin
          fail("STATUS read after fabric reset ended with ERROR");
        end
        if (!result.data[STATUS_PREADY]) begin
          last_low = edge_number;
          if (edge_number >= 8) begin
            fail($sformatf("PREADY still 0 in a read taken %0d hclk cycles after fabric reset", edge_number));
          end
        end
      end while (!result.data[STATUS_PREADY]);
      if (last_low < 0) begin
        note($sformatf("round %0d: PREADY read 1 in the first STATUS read, taken on edge %0d after hresetn rose",
                       round, edge_number));
      end else begin
        note($sformatf("round %0d: PREADY read 0 on edge %0d and 1 on edge %0d after hresetn rose",
                       round, last_low, edge_number));
      end
    endtask

    task test_reset_fabric();
      job_record   j;
      ahb_result_t result;
      logic [31:0] status;
      int          position [4];
      int          reset_cycles [4];
      real         assert_ns [4];
      real         stretch [4];

      position     = '{5600, 8100, 10600, 13100};
      reset_cycles = '{5, 7, 4, 6};
      assert_ns    = '{1.3, 4.7, 7.1, 9.2};
      stretch      = '{0.0, 3.4, 0.0, 6.1};

      map_load(40, 60);
      config_defaults(24);
      config_write(1, 32'h0000_3625);
      config_write(2, 32'h0001_1F70);
      config_write(3, 32'h0000_1D2B);
      config_write(5, 32'd3);
      set_staggers(1, 0, 0, 2);
      j = job_new("reset_fabric", 24);
      job_arm(j, 1'b1);
      job_start(j);
      pace_start(j, 250, 2);

      // BLANK written during the job acts from the next job, and the fabric
      // reset below returns it to 0
      set_blank(4'b0101);

      // Round 0 reads ID on the first edge after release, round 1 writes
      // WEIGHTS on the second, round 2 reads the map on the first, and round 3
      // writes IRQ_EN on the first, which stays set for the end of the job
      for (int round = 0; round < 4; round++) begin
        while (ct_job == j && ct_index < position[round]) begin
          @(posedge vif.pclk);
        end
        if (stretch[round] > 0.0) begin
          vif.hclk_stretch_ns = stretch[round];
          hclk_cycles(2);
        end

        #(assert_ns[round]);
        vif.hresetn = 1'b0;
        hclk_cycles(reset_cycles[round]);
        fabric_release();
        config_shadow_reset();

        case (round)
          0: begin
            access_after_release(1, 1'b0, REG_ID, 32'h0, result);
            if (result.error || result.data !== ID_VALUE) begin
              fail($sformatf("ID read in the first cycle after fabric reset gave %08h", result.data));
            end
          end
          1: begin
            access_after_release(2, 1'b1, REG_WEIGHTS, 32'h0000_2B49, result);
            if (result.error) begin
              fail("WEIGHTS write in the second cycle after fabric reset ended with ERROR");
            end
            cfg_regs[1] = config_readback(1, 32'h0000_2B49);
          end
          2: begin
            access_after_release(1, 1'b0, map_address(5), 32'h0, result);
            if (!result.error) begin
              fail("map read in the first cycle after fabric reset ended as OKAY");
            end
          end
          default: begin
            access_after_release(1, 1'b1, REG_IRQ_EN, 32'h0000_000E, result);
            if (result.error) begin
              fail("IRQ_EN write in the first cycle after fabric reset ended with ERROR");
            end
          end
        endcase
        pready_after_release(round);

        if (round == 3) begin
          reg_expect(REG_IRQ_EN, 32'h0000_000E, "IRQ_EN written in the first cycle after fabric reset");
        end else begin
          reg_expect(REG_IRQ_EN, 32'h0, "IRQ_EN after fabric reset");
        end
        config_expect_all("register after fabric reset");
        status_read(status);
        if (!status[STATUS_BUSY] || !status[STATUS_PREADY] || status[3:1] != 3'b000) begin
          fail($sformatf("STATUS %08h after fabric reset in mid-job", status));
        end
        reg_expect(map_address(5), map_shadow[5], "map after fabric reset");
        if (hs.irq !== 1'b0) begin
          fail("irq high in mid-job");
        end
      end

      wait_job_words(j, 200000);
      job_close_irq(j);

      start_pass_fabric_reset();
    endtask

    // START pass cut by hresetn, from inside the START's data phase to four
    // edges after it ends. The job either starts, and then runs with the
    // configuration of its START, or does not, and then its port stays
    // closed. The first access after release is on the first edge.
    task start_pass_fabric_reset();
      job_record   j;
      ahb_result_t start_result;
      ahb_result_t result;
      logic [31:0] status;
      int          cut_edge [3];
      real         cut_ns [3];
      int          started;
      int          not_started;

      cut_edge    = '{0, 1, 5};
      cut_ns      = '{5.2, 2.9, 7.4};
      started     = 0;
      not_started = 0;

      for (int round = 0; round < 3; round++) begin
        config_defaults(8);
        config_write(1, 32'h0000_2A4B);
        config_write(2, 32'h0002_3F66);
        config_write(3, 32'h0000_0F0F + 32'(round));
        config_write(5, 32'd11);
        set_staggers(2, 0, 1, 0);
        j = job_new($sformatf("start_pass_%0d", round), 8);
        j.model.compute();
        job_arm(j, 1'b1);
        j.strobe_base = strobe_times.size();
        ct_job_open   = 1'b1;
        sb_active     = 1'b1;

        // The hub offers the first beat only once BUSY shows the job, because
        // a beat offered is held until it is taken, by this job or the next
        ct_go = 1'b0;

        fork
          ahb_transfer(1'b1, REG_CTRL, 3'd2, 32'h1, start_result);
          begin
            address_edge_after_idle();
            repeat (cut_edge[round]) begin
              @(vif.hclk_tick);
            end
            #(cut_ns[round]);
            vif.hresetn = 1'b0;
          end
        join
        hclk_cycles(3 + round);
        fabric_release();
        config_shadow_reset();

        if (round % 2 == 0) begin
          access_after_release(1, 1'b0, REG_WEIGHTS, 32'h0, result);
          if (result.error || result.data !== config_reg(1).reset_value) begin
            fail($sformatf("WEIGHTS read in the first cycle after fabric reset: %s, %08h",
                           response_name(result.error), result.data));
          end
        end else begin
          access_after_release(1, 1'b0, map_address(7), 32'h0, result);
          if (!result.error) begin
            fail("map read in the first cycle after fabric reset ended as OKAY");
          end
        end
        pready_after_release(round);
        config_expect_all("register after fabric reset in a START pass");

        status_read(status);
        if (status[STATUS_BUSY]) begin
          started++;
          note($sformatf("START pass cut %0d edges after its address phase: the job started", cut_edge[round]));
          ct_go = 1'b1;
          pace_start(j, 250, 2);
          wait_job_words(j, 200000);
          job_close(j, 1'b0, 1'b0);
        end else begin
          not_started++;
          note($sformatf("START pass cut %0d edges after its address phase: no job", cut_edge[round]));
          ct_job_open = 1'b0;
          pclk_cycles(300);
          status_read(status);
          if (status[4:0] != 5'b10000) begin
            fail($sformatf("STATUS %08h after a START pass that did not start a job", status));
          end
          abandon_job();
          ct_go = 1'b1;
        end
      end
      if (started == 0 || not_started == 0) begin
        fail($sformatf("bench: START passes cut by fabric reset started %0d jobs of 3, both outcomes wanted", started));
      end
    endtask

    // ==========================================================================
    // Test reset_idle
    // ==========================================================================

    // An IDLE with hsel high must get a zero-wait OKAY from this slave, and so
    // must the data phase of one whose address phase ended in reset. Case A
    // selects the slave only in the cycle after the last edge in reset, case B
    // all through the reset. Both are followed by a transfer on the second edge
    // after the release, when the fabric logic has just left reset.
    task reset_idle_round(input int round, input bit select_in_reset, input real release_ns);
      ahb_result_t  result;
      hclk_sample_t edge_two;
      logic [31:0]  weights;
      string        name;
      string        first_phase;

      name        = $sformatf("case %s, release %.1f ns after the edge", select_in_reset ? "B" : "A", release_ns);
      first_phase = "with no transfer taken";
      if (select_in_reset) begin
        first_phase = "in the data phase of an IDLE";
      end

      // Reset between edges, select held or not
      @(vif.hclk_tick);
      #1;
      vif.hsel   = select_in_reset;
      vif.htrans = 2'b00;
      vif.haddr  = REG_ID;
      #(3.1);
      vif.hresetn = 1'b0;
      repeat (3 + round % 2) begin
        @(vif.hclk_tick);
      end

      // Last edge in reset, then IDLE with hsel high and the release
      #0.5;
      vif.hsel   = 1'b1;
      vif.htrans = 2'b00;
      #(release_ns - 0.5);
      vif.hresetn  = 1'b1;
      hrst_release = hcycle;
      config_shadow_reset();

      // First edge ends the data phase of the IDLE taken in reset
      @(vif.hclk_tick);
      if (hs.hreadyout !== 1'b1 || hs.hresp !== 1'b0) begin
        fail($sformatf("%s: hreadyout %b, hresp %b on the first edge after fabric reset, %s",
                       name, hs.hreadyout, hs.hresp, first_phase));
      end

      // Second edge ends the data phase of the IDLE after the release and the
      // address phase of the transfer
      weights = 32'h0000_1000 + 32'(round * 16'h0123);
      fork
        begin
          if (round % 2 == 0) begin
            ahb_transfer(1'b0, REG_ID, 3'd2, 32'h0, result);
          end else begin
            ahb_transfer(1'b1, REG_WEIGHTS, 3'd2, weights, result);
          end
        end
        begin
          @(vif.hclk_tick);
          edge_two = hs;
        end
      join
      if (edge_two.hreadyout !== 1'b1 || edge_two.hresp !== 1'b0) begin
        fail($sformatf("%s: hreadyout %b, hresp %b on the second edge after fabric reset, in the data phase of an IDLE",
                       name, edge_two.hreadyout, edge_two.hresp));
      end
      if (result.taken - hrst_release != 2 || result.waits != 0 || result.error) begin
        fail($sformatf("%s: %s taken on edge %0d after fabric reset with %0d wait states and %s, expected edge 2, no wait and OKAY",
                       name, access_name(round % 2 == 1), result.taken - hrst_release, result.waits,
                       response_name(result.error)));
      end
      if (round % 2 == 0) begin
        if (result.data !== ID_VALUE) begin
          fail($sformatf("%s: ID read on the second edge after fabric reset gave %08h", name, result.data));
        end
      end else begin
        cfg_regs[1] = config_readback(1, weights);
      end
      note($sformatf("%s: IDLE data phases end on edges 1 and 2 with no wait, %s taken on edge 2 with %0d wait states",
                     name, access_name(round % 2 == 1), result.waits));

      wait_pready(20);
      config_expect_all($sformatf("register after %s", name));
    endtask

    task test_reset_idle();
      real release_ns [5];

      release_ns = '{1.0, 3.0, 5.0, 7.0, 9.0};
      for (int round = 0; round < 10; round++) begin
        reset_idle_round(round, round >= 5, release_ns[round % 5]);
      end
    endtask

    // Job end with IRQ_EN set for DONE, UNDERRUN and OVERRUN
    task job_close_irq(job_record j);
      logic [31:0] status;
      status_watch(300, 1'b0, status);
      hclk_cycles(4);
      if (hs.irq !== 1'b1) begin
        fail("irq low after DONE with its enable set");
      end
      job_close(j, 1'b0, 1'b0);
      hclk_cycles(3);
      if (hs.irq !== 1'b0) begin
        fail("irq high after DONE was cleared");
      end
    endtask

    // ==========================================================================
    // Test overrun
    // ==========================================================================

    task test_overrun();
      job_record j;
      int        period;

      period = 660;
      map_load(40, 60);
      config_defaults(32);
      set_staggers(0, 1, 2, 3);
      j = job_new("overrun", 32);

      sb_allow_skip = 1'b1;
      job_arm(j, 1'b1);
      job_start(j);
      periodic_start(period, -1);

      // The hub stalls for three line periods
      while (sb_strobe < 9) begin
        @(posedge vif.pclk);
      end
      ready_low_from = pcycle + 2;
      ready_low_to   = pcycle + 2 + 3 * period;
      ready_mode     = READY_WINDOW;

      // Stagger written in mid-job acts from the next job
      set_staggers(3, 2, 0, 1);

      wait_job_words(j, 200000);
      if (sb_skipped == 0) begin
        fail("no strobe was skipped while the hub stalled");
      end
      if (sb_skips_judged == 0) begin
        fail("bench: no skipped strobe arrived clearly while another was held");
      end
      job_close(j, 1'b0, 1'b1);
      ready_mode    = READY_ALWAYS;
      sb_allow_skip = 1'b0;

      // Next job uses the new staggers and finds the ring empty
      config_write(0, 32'd8);
      j = job_new("after_overrun", 8);
      job_run(j, 250);
    endtask

    // ==========================================================================
    // Blanked dies, in the overrun run
    // ==========================================================================

    // Strobes 8 and 9 come in the middle of batch 1, so that die 1 (stagger
    // 0) sends lines 8 and 9 and die 3 (stagger 1) line 8 before they are
    // complete. Every other line is complete at its strobe. Two strobes
    // follow the last one of the job.
    task blank_strobes(job_record j);
      while (j.batch_last[0] < 0) begin
        @(posedge vif.pclk);
      end
      for (int k = 0; k < LANES; k++) begin
        strobe_at(j.batch_last[0] + PACE_MARGIN + 250 * k);
      end
      while (j.batch_first[1] < 0) begin
        @(posedge vif.pclk);
      end
      strobe_at(j.batch_first[1] + 2600);
      strobe_at(j.batch_first[1] + 2850);
      for (int k = 10; k < j.model.job_strobes() + 2; k++) begin
        strobe_at(j.batch_first[1] + COLUMNS - 1 + PACE_MARGIN + 250 * (k - 10));
      end
    endtask

    // One job of the set. BLANK for the next job is written after strobe 4,
    // while this one runs on with the value it started with.
    task blank_job(job_record j, input bit [DIES-1:0] next_mask, input bit underrun);
      sb_allow_blank = 1'b1;
      job_arm(j, 1'b1);
      job_start(j);
      fork
        blank_strobes(j);
        begin
          while (sb_strobe < 4) begin
            @(posedge vif.pclk);
          end
          set_blank(next_mask);
        end
      join
      wait_job_words(j, 200000);
      job_close(j, underrun, 1'b0);
      sb_allow_blank = 1'b0;
      note($sformatf("job %s: late die lines %p", j.name, j.late));
    endtask

    // The same job with BLANK: the same words at the same strobes and cycles,
    // all zero on a blanked die, and the same beat timing
    function void blank_compare(job_record reference, job_record j);
      sent_word_t expected;
      sent_word_t got;
      if (j.sent.size() != reference.sent.size()) begin
        fail($sformatf("job %s sent %0d words, %0d without BLANK", j.name, j.sent.size(), reference.sent.size()));
      end
      foreach (j.sent[i]) begin
        expected = reference.sent[i];
        got      = j.sent[i];
        if (j.model.cfg.blank[expected.die]) begin
          expected.data = 32'h0;
        end
        if (got.strobe != expected.strobe || got.die != expected.die || got.addr != expected.addr
            || got.sol != expected.sol || got.data !== expected.data || got.delay != expected.delay) begin
          fail($sformatf("job %s word %0d: strobe %0d die %0d addr %0d sol %0d data %08h at +%0d, without BLANK strobe %0d die %0d addr %0d sol %0d data %08h at +%0d",
                         j.name, i, got.strobe, got.die, got.addr, got.sol, got.data, got.delay,
                         expected.strobe, expected.die, expected.addr, expected.sol, reference.sent[i].data,
                         expected.delay));
        end
      end
      for (int b = 0; b < j.batches; b++) begin
        if (j.batch_first[b] - j.batch_first[0] != reference.batch_first[b] - reference.batch_first[0]
            || j.batch_last[b] - j.batch_first[0] != reference.batch_last[b] - reference.batch_first[0]) begin
          fail($sformatf("job %s: batch %0d taken at other cycles than without BLANK", j.name, b));
        end
      end
    endfunction

    // Expected UNDERRUN: a late line of the job without BLANK sets it only
    // where its die is not under BLANK
    function bit blank_underrun(job_record reference, pdp_model m);
      bit flag;
      flag = 1'b0;
      for (int d = 0; d < DIES; d++) begin
        if (reference.late[d] > 0 && m.late_line_sets_underrun(d)) begin
          flag = 1'b1;
        end
      end
      return flag;
    endfunction

    function string blank_name(bit [DIES-1:0] mask);
      string name;
      name = "blank";
      for (int d = 0; d < DIES; d++) begin
        if (mask[d]) begin
          name = $sformatf("%s_%0d", name, d);
        end
      end
      return name;
    endfunction

    // Job of the same image and map with the configuration now written
    function job_record job_blank_copy(string name, job_record source);
      pdp_model  m;
      job_record j;
      m          = model_from_registers();
      m.image    = source.model.image;
      m.fire     = source.model.fire;
      m.computed = source.model.computed;
      for (int d = 0; d < DIES; d++) begin
        if (m.cfg.stagger[d] != source.model.cfg.stagger[d] || m.cfg.offset[d] != source.model.cfg.offset[d]
            || m.cfg.start_addr[d] != source.model.cfg.start_addr[d]) begin
          fail("bench: a die's configuration other than BLANK changed between copies of a job");
        end
      end
      j = new(name, m);
      return j;
    endfunction

    // Each die blanked alone, dies 1 and 3, then all four, against the same
    // job without BLANK. Dies 1 and 3 have late lines.
    task test_blank_dies();
      job_record  reference;
      job_record  j;
      bit [DIES-1:0] masks [6];
      bit         underrun;

      masks = '{4'b0010, 4'b1000, 4'b0001, 4'b0100, 4'b1010, 4'b1111};
      config_defaults(16);
      config_write(5, 32'd7);
      config_write(6, die_word(2, 12, 5));
      config_write(7, die_word(0, 0, 0));
      config_write(8, die_word(3, 40, 39));
      config_write(9, die_word(1, 25, 17));
      reference = job_new("blank_none", 16);
      blank_job(reference, masks[0], 1'b1);
      if (reference.late[0] != 0 || reference.late[1] != 2 || reference.late[2] != 0 || reference.late[3] != 1) begin
        fail($sformatf("late die lines %p, expected '{0, 2, 0, 1}", reference.late));
      end

      for (int i = 0; i < 6; i++) begin
        j        = job_blank_copy(blank_name(masks[i]), reference);
        underrun = blank_underrun(reference, j.model);
        blank_job(j, (i < 5) ? masks[i + 1] : 4'b0000, underrun);
        blank_compare(reference, j);
      end
    endtask

    // ==========================================================================
    // Test job_rules
    // ==========================================================================

    task strobes_before_first_beat(job_record j, int count);
      ct_go = 1'b0;
      job_arm(j, 1'b1);
      job_start(j);
      pclk_cycles(40);
      for (int i = 0; i < count; i++) begin
        strobe_manual = 1;
        pclk_cycles(120);
      end
      ct_go = 1'b1;
    endtask

    task test_job_rules();
      job_record first;
      job_record second;
      job_record j;

      map_load(40, 60);
      config_defaults(8);

      // Staggers 0 to 3, three strobes before the first beat, then the same
      // job again with its first beat waiting at the port
      set_staggers(0, 1, 2, 3);
      first  = job_new("rules_a", 8);
      second = job_copy("rules_b", first);
      strobes_before_first_beat(first, 3);
      ct_next = second;
      pace_start(first, 250, 2);
      wait_job_words(first, 200000);
      job_close(first, 1'b0, 1'b0);
      if (ct_job != second || ct_index != 0 || ps.ct_valid !== 1'b1) begin
        fail("the next job's first beat is not waiting at the port");
      end
      job_arm(second, 1'b1);
      job_start(second);
      pace_start(second, 250, 2);
      wait_job_words(second, 200000);
      job_close(second, 1'b0, 1'b0);
      if (first.signature != second.signature || first.words != second.words) begin
        fail("two identical jobs gave different fire words");
      end

      // Staggers all 3, one and two strobes before the first beat
      set_staggers(3, 3, 3, 3);
      for (int count = 1; count <= 2; count++) begin
        j = job_new($sformatf("rules_s3_%0d", count), 8);
        strobes_before_first_beat(j, count);
        pace_start(j, 250, 2);
        wait_job_words(j, 200000);
        job_close(j, 1'b0, 1'b0);
      end

      // Strobes that come too early for the second batch
      set_staggers(0, 0, 0, 0);
      config_write(0, 32'd16);
      j = job_new("rules_underrun", 16);
      sb_allow_blank = 1'b1;
      job_arm(j, 1'b1);
      job_start(j);
      while (j.batch_last[0] < 0 || pcycle < j.batch_last[0] + PACE_MARGIN) begin
        @(posedge vif.pclk);
      end
      periodic_start(300, 20);
      wait_job_words(j, 200000);
      if (sb_blank == 0) begin
        fail("no line was sent blank by the early strobes");
      end
      job_close(j, 1'b1, 1'b0);
      sb_allow_blank = 1'b0;

      strobes_at_completion();
    endtask

    task strobe_at(longint cycle);
      while (pcycle < cycle - 1) begin
        @(posedge vif.pclk);
      end
      strobe_manual = 1;
    endtask

    // Strobes for lines 9, 20 and 31 come within a cycle of the time at
    // which, in the present design, those lines turn complete. Die 3 goes
    // first and starts at address 34, whose words a line receives last.
    // Each die line must be whole or blank, never a mix.
    task strobes_at_completion();
      job_record j;
      longint    last_beat;
      int        lane [4];
      int        after [4];
      int        line;

      lane  = '{0, 1, 4, 7};
      after = '{0, 60, 102, 144};
      config_defaults(32);
      config_write(5, 32'd0);
      for (int d = 0; d < DIES - 1; d++) begin
        config_write(6 + d, die_word(0, 1, 0));
      end
      config_write(9, die_word(0, 0, 34));
      j = job_new("at_completion", 32);
      foreach (j.model.image[i]) begin
        j.model.image[i] = 8'(random_range(rng_test, 0, 255));
      end

      sb_allow_blank = 1'b1;
      job_arm(j, 1'b1);
      job_start(j);
      while (j.batch_last[0] < 0) begin
        @(posedge vif.pclk);
      end
      for (int k = 0; k < LANES; k++) begin
        strobe_at(j.batch_last[0] + PACE_MARGIN + 250 * k);
      end
      for (int b = 1; b < 4; b++) begin
        while (j.batch_first[b] < 0) begin
          @(posedge vif.pclk);
        end
        last_beat = j.batch_first[b] + COLUMNS - 1;
        for (int k = 0; k < LANES; k++) begin
          strobe_at(last_beat + after[b] + 250 * (k - lane[b]));
        end
      end
      wait_job_words(j, 200000);
      if (j.batch_last[3] != j.batch_first[3] + COLUMNS - 1) begin
        fail("batch 3 was not taken at one beat a cycle");
      end
      job_close(j, 1'b1, 1'b0);
      sb_allow_blank = 1'b0;
    endtask

    // ==========================================================================
    // Test workload
    // ==========================================================================

    task test_workload();
      job_record j;
      longint    span;
      int        line_cycles;
      int        period;

      map_load(40, 60);
      config_defaults(64);
      write_halftone_skew(3);
      if (!$value$plusargs("strobe_period=%d", period)) begin
        period = 630;
      end
      j = job_new("workload", 64);
      job_arm(j, 1'b1);
      job_start(j);
      periodic_start(period, -1);
      wait_job_words(j, 300000);
      job_close(j, 1'b0, 1'b0);

      span        = j.batch_last[7] - j.batch_first[0];
      line_cycles = int'((span + RING_BOUND + 63) / 64);
      note($sformatf("band of 64 lines: first beat %0d, last beat %0d", j.batch_first[0], j.batch_last[7]));
      $display("FIGURE line_cycles %0d", line_cycles);
      note($sformatf("%0d cycles without a beat inside batches", ct_stalls));
      if (line_cycles > 640) begin
        fail($sformatf("%0d cycles per line, more than 640", line_cycles));
      end
    endtask

    // ==========================================================================
    // Test batch_rate
    // ==========================================================================

    // With ct_valid held high and the fire side keeping up, every cycle
    // inside a batch takes a beat
    task test_batch_rate();
      job_record j;
      map_load(40, 60);
      config_defaults(16);
      j = job_new("batch_rate", 16);
      job_run(j, 250);
      if (ct_stalls != 0) begin
        fail($sformatf("%0d cycles without a beat inside batches", ct_stalls));
      end
    endtask

    // ==========================================================================
    // Test registers
    // ==========================================================================

    task expect_error(input bit write, input logic [11:0] addr, input logic [2:0] size, input string what);
      ahb_result_t result;
      ahb_transfer(write, addr, size, 32'hFFFF_FFFF, result);
      if (!result.error) begin
        fail($sformatf("%s to 0x%03h (size %0d) ended as OKAY", what, addr, size));
      end
    endtask

    task irq_expect(input bit level, input string what);
      hclk_cycles(3);
      if (hs.irq !== level) begin
        fail($sformatf("irq is %0d, expected %0d: %s", hs.irq, level, what));
      end
    endtask

    task test_registers();
      logic [31:0] data;
      logic [31:0] status;
      logic [31:0] values [CONFIG_REGS];
      job_record   j;
      int          unmapped [$];

      // Reset values, METAL_REV first
      reg_read(REG_ID, data);
      if (data[3:0] !== METAL_REV) begin
        fail($sformatf("METAL_REV reads %0d, expected %0d", data[3:0], METAL_REV));
      end
      reg_expect(REG_ID, ID_VALUE, "ID");
      reg_expect(REG_CTRL, 32'h0, "CTRL");
      reg_expect(REG_STATUS, 32'h0000_0010, "STATUS after reset");
      reg_expect(REG_IRQ_EN, 32'h0, "IRQ_EN");
      config_expect_all("reset value");
      if (hs.irq !== 1'b0) begin
        fail("irq high after reset");
      end

      // Writable bits, clamps and unnamed bits
      for (int i = 0; i < CONFIG_REGS; i++) begin
        config_write(i, 32'hFFFF_FFFF);
      end
      config_expect_all("all ones written");
      for (int i = 0; i < CONFIG_REGS; i++) begin
        values[i] = next_random(rng_test);
        config_write(i, values[i]);
      end
      config_expect_all("random value written");
      for (int d = 0; d < DIES; d++) begin
        config_write(6 + d, 32'h0);
      end
      for (int d = 0; d < DIES; d++) begin
        config_write(6 + d, 32'h0100_0000);
        config_expect_all($sformatf("BLANK of die %0d alone written", d));
        config_write(6 + d, 32'h0);
      end
      config_write(5, 32'd40);
      reg_expect(REG_ROTATION, 32'd39, "ROT_STEP of 40");
      config_write(5, 32'd38);
      reg_expect(REG_ROTATION, 32'd38, "ROT_STEP of 38");
      config_write(7, 32'h0028_0000);
      reg_expect(12'h034, 32'h0027_0000, "START_ADDR of 40");
      reg_write(REG_IRQ_EN, 32'hFFFF_FFFF);
      reg_expect(REG_IRQ_EN, 32'h0000_000E, "IRQ_EN all ones");
      reg_write(REG_IRQ_EN, 32'h0);
      reg_write(REG_STATUS, 32'hFFFF_FFFF);
      reg_expect(REG_STATUS, 32'h0000_0010, "STATUS after writing ones");
      reg_write(REG_ID, 32'h0);
      reg_expect(REG_ID, ID_VALUE, "ID after a write");

      // Unmapped addresses
      unmapped = '{12'h028, 12'h02C, 12'h058, 12'h100, 12'h3FC, 12'h7FC};
      foreach (unmapped[i]) begin
        reg_write(12'(unmapped[i]), 32'hFFFF_FFFF);
        reg_expect(12'(unmapped[i]), 32'h0, "unmapped address");
      end

      // Narrow and unaligned accesses end with ERROR and change nothing
      expect_error(1'b1, REG_WEIGHTS, 3'd0, "byte write");
      expect_error(1'b1, REG_WEIGHTS, 3'd1, "halfword write");
      expect_error(1'b1, REG_WEIGHTS + 12'd1, 3'd2, "unaligned write");
      expect_error(1'b1, REG_WEIGHTS + 12'd2, 3'd2, "unaligned write");
      expect_error(1'b1, REG_WEIGHTS + 12'd3, 3'd2, "unaligned write");
      expect_error(1'b0, REG_ID, 3'd0, "byte read");
      expect_error(1'b0, REG_ID, 3'd1, "halfword read");
      expect_error(1'b0, REG_ID + 12'd2, 3'd2, "unaligned read");
      expect_error(1'b1, REG_CTRL, 3'd0, "byte write of START");
      expect_error(1'b1, REG_STATUS, 3'd0, "byte write of STATUS");
      expect_error(1'b1, map_address(9), 3'd0, "byte write to the map");
      expect_error(1'b1, map_address(9) + 12'd2, 3'd2, "unaligned write to the map");
      expect_error(1'b1, REG_WEIGHTS, 3'd3, "doubleword write");
      reg_expect(REG_WEIGHTS, cfg_regs[1], "WEIGHTS after refused writes");
      reg_expect(REG_STATUS, 32'h0000_0010, "STATUS after a refused START");

      // Map window, every word
      for (int w = 0; w < MAP_WORDS; w++) begin
        map_shadow[w] = next_random(rng_test);
        reg_write(map_address(w), map_shadow[w]);
      end
      for (int w = 0; w < MAP_WORDS; w++) begin
        reg_expect(map_address(w), map_shadow[w], "map word");
      end
      reg_expect(map_address(9), map_shadow[9], "map word after refused writes");

      // START with N of zero is ignored
      config_defaults(0);
      reg_write(REG_CTRL, 32'h1);
      reg_expect(REG_STATUS, 32'h0000_0010, "STATUS after START with N of zero");

      // A job that sets all three flags: a held strobe, a skipped one, and
      // strobes too early for the second batch
      config_defaults(16);
      set_staggers(0, 1, 0, 2);
      j = job_new("registers", 16);
      sb_allow_skip  = 1'b1;
      sb_allow_blank = 1'b1;
      job_arm(j, 1'b1);
      job_start(j);

      // START while BUSY is ignored, as is a new N
      config_write(0, 32'd24);
      reg_write(REG_CTRL, 32'h1);

      while (j.batch_last[0] < 0 || pcycle < j.batch_last[0] + PACE_MARGIN) begin
        @(posedge vif.pclk);
      end
      strobe_manual = 1;
      pclk_cycles(300);
      strobe_manual = 1;
      pclk_cycles(8);
      strobe_manual = 1;
      pclk_cycles(8);
      strobe_manual = 1;
      pclk_cycles(300);
      periodic_start(300, 30);
      wait_job_words(j, 200000);
      if (sb_skipped == 0 || sb_blank == 0) begin
        fail("the job did not skip a strobe and send a blank line");
      end
      if (sb_skips_judged == 0) begin
        fail("bench: no skipped strobe arrived clearly while another was held");
      end
      status_watch(600, 1'b0, status);
      strobe_mode = STROBE_OFF;
      wait_done(status);
      if (status[4:0] != 5'b11110) begin
        fail($sformatf("STATUS %08h after a job with underrun and overrun", status));
      end
      if (hs.irq !== 1'b0) begin
        fail("irq high with no enable set");
      end

      // Each flag alone raises irq with its enable, and W1C clears one flag
      for (int f = 1; f <= 3; f++) begin
        reg_write(REG_IRQ_EN, 32'(1 << f));
        irq_expect(1'b1, $sformatf("flag %0d enabled", f));
      end
      reg_write(REG_IRQ_EN, 32'h0000_0002);
      reg_write(REG_STATUS, 32'h0000_0004);
      reg_expect(REG_STATUS, 32'h0000_001A, "STATUS after clearing UNDERRUN");
      irq_expect(1'b1, "DONE still set");
      reg_write(REG_STATUS, 32'h0000_0002);
      reg_expect(REG_STATUS, 32'h0000_0018, "STATUS after clearing DONE");
      irq_expect(1'b0, "DONE cleared");
      reg_write(REG_IRQ_EN, 32'h0000_0008);
      irq_expect(1'b1, "OVERRUN enabled");
      reg_write(REG_STATUS, 32'h0000_0000);
      reg_expect(REG_STATUS, 32'h0000_0018, "STATUS after writing zero");
      reg_write(REG_STATUS, 32'h0000_0008);
      reg_expect(REG_STATUS, 32'h0000_0010, "STATUS after clearing OVERRUN");
      irq_expect(1'b0, "OVERRUN cleared");
      reg_write(REG_IRQ_EN, 32'h0);
      reg_expect(REG_JOB_LINES, 32'd24, "JOB_LINES written during the job");
      sb_allow_skip  = 1'b0;
      sb_allow_blank = 1'b0;
    endtask

    // ==========================================================================
    // Clearing write and DONE event together, in the registers run
    // ==========================================================================

    // Writes of 1 to DONE in every hclk cycle, pipelined, from the last
    // strobe's first word until `tail` cycles after the job's last word.
    // Every cycle then holds a clearing write, so the DONE event meets one,
    // and the event must win: DONE is set for exactly the cycle before the
    // next write, which irq shows as a pulse while its enable is set.
    task done_clear_train(job_record j, input int tail, output int irq_samples);
      int after_last;
      int cycles;

      irq_samples = 0;
      #1;
      vif.hsel   = 1'b1;
      vif.htrans = 2'b10;
      vif.haddr  = REG_STATUS;
      vif.hwrite = 1'b1;
      vif.hsize  = 3'd2;
      do begin
        @(vif.hclk_tick);
      end while (hs.hready !== 1'b1);

      after_last = 0;
      cycles     = 0;
      forever begin
        #1;
        vif.hwdata = 32'h0000_0002;
        if (after_last == tail) begin
          vif.hsel   = 1'b0;
          vif.htrans = 2'b00;
          vif.hwrite = 1'b0;
        end
        @(vif.hclk_tick);
        cycles++;
        if (hs.hreadyout !== 1'b1 || hs.hresp !== 1'b0) begin
          fail("STATUS write in a back-to-back run not done at once with OKAY");
        end
        if (cycles > 2 && hs.irq === 1'b1) begin
          irq_samples++;
        end
        if (cycles > 4000) begin
          fail("bench: the job did not end during the clearing writes");
        end
        if (after_last == tail) begin
          break;
        end
        if (j.done) begin
          after_last++;
        end
      end
      #1;
      vif.hwdata = 32'h0;
      for (int i = 0; i < 3; i++) begin
        @(vif.hclk_tick);
        if (hs.irq === 1'b1) begin
          irq_samples++;
        end
      end
      note($sformatf("%0d STATUS writes back to back, irq high at %0d edges", cycles, irq_samples));
    endtask

    task test_clear_meets_event();
      job_record   j;
      logic [31:0] status;
      int          irq_samples;

      config_defaults(8);
      reg_write(REG_IRQ_EN, 32'h0000_0002);
      j = job_new("clear_meets_done", 8);
      job_arm(j, 1'b1);
      job_start(j);
      pace_start(j, 250, 2);
      while (!j.done && !(sb_strobe == sb_total - 1 && (sb_slot > 0 || sb_word > 0))) begin
        @(posedge vif.pclk);
      end
      if (j.done) begin
        fail("bench: the last strobe's words were over before the clearing writes");
      end

      done_clear_train(j, 40, irq_samples);
      strobe_mode = STROBE_OFF;
      status_read(status);
      if (status[STATUS_BUSY] || status[3:1] != 3'b000) begin
        fail($sformatf("STATUS %08h after the clearing writes, BUSY and every flag 0 expected", status));
      end
      if (irq_samples == 0) begin
        fail("DONE event lost to a clearing write in the same cycle");
      end
      if (irq_samples > 1) begin
        fail($sformatf("DONE stayed set through clearing writes (irq high at %0d edges)", irq_samples));
      end
      reg_write(REG_IRQ_EN, 32'h0);
    endtask

    // ==========================================================================
    // Test backpressure
    // ==========================================================================

    task test_backpressure();
      job_record j;
      map_load(40, 60);
      config_defaults(16);
      config_write(1, 32'h0000_2946);
      config_write(2, 32'h0001_3F64);
      config_write(3, 32'h0000_1234);
      config_write(4, 32'h0000_0090);
      config_write(5, 32'd7);
      config_write(6, die_word(1, 5, 3));
      config_write(7, die_word(0, 0, 39));
      config_write(8, die_word(2, 17, 20));
      config_write(9, die_word(1, 5, 0));
      for (int i = 10; i < 16; i++) begin
        config_write(i, next_random(rng_test));
      end
      ct_gap_permille = 300;
      ct_gap_max      = 3;
      ready_mode      = READY_RANDOM;
      ready_permille  = 600;
      j = job_new("backpressure", 16);
      job_run(j, 600);

      // Ring held full: line 36 waits long after batch 5, so that batch 6,
      // whose line 55 takes the ring place of line 36, must wait for it
      ct_gap_permille = 0;
      ready_mode      = READY_ALWAYS;
      config_defaults(56);
      j = job_new("ring_full", 56);
      pace_hold_line  = 36;
      pace_hold_batch = 5;
      pace_hold_for   = 6000;
      job_run(j, 250);
      pace_hold_line  = -1;
      if (j.batch_first[6] <= j.batch_last[5] + 6000) begin
        fail("batch 6 did not wait for line 36");
      end
    endtask

    // ==========================================================================
    // Test config_edges
    // ==========================================================================

    task test_config_edges();
      job_record j;
      map_load(80, 100);
      config_defaults(8);
      config_write(1, 32'h0000_FFFF);
      config_write(2, 32'h0002_FFFF);
      config_write(3, 32'h0000_0000);
      config_write(4, 32'h0000_00FF);
      config_write(5, 32'd39);
      config_write(6, die_word(3, 255, 39));
      config_write(7, die_word(2, 0, 0));
      config_write(8, die_word(1, 0, 1));
      config_write(9, die_word(0, 200, 38));
      config_write(10, 32'h0000_0000);
      config_write(11, 32'hFFFF_FFFF);
      config_write(12, 32'hAAAA_5555);
      config_write(13, 32'h0F0F_F0F0);
      config_write(14, 32'hFFFF_FFFF);
      config_write(15, 32'hFFFF_FFFF);
      j = job_new("edges_a", 8);
      job_run(j, 700);

      config_write(1, 32'h0000_0000);
      config_write(2, 32'h0000_FF00);
      config_write(3, 32'h0000_7777);
      config_write(4, 32'h0000_0000);
      config_write(5, 32'd0);
      j = job_new("edges_b", 8);
      job_run(j, 700);

      // A quarter of the columns weak. With GAIN 0x55 the low byte of
      // v GAIN comes close to 256 for many unclamped values of v.
      map_load(30, 260);
      config_defaults(8);
      config_write(4, 32'h0000_0055);
      j = job_new("edges_weak", 8);
      job_run(j, 250);

      // Without weights and dither a dot is u >= THRESHOLD, so each compensated
      // value is checked exactly at the threshold. GAIN 0x55 with v = 3 and
      // GAIN 0xFF with v = 5 give values just below 4 and 10.
      config_write(1, 32'h0000_0000);
      config_write(2, 32'h0000_0004);
      j = job_new("edges_exact_a", 8);
      job_run(j, 250);

      config_write(2, 32'h0000_000A);
      config_write(4, 32'h0000_00FF);
      j = job_new("edges_exact_b", 8);
      job_run(j, 250);
    endtask

    // ==========================================================================
    // Light and dark tones, in the tone_ramp run
    // ==========================================================================

    function int light_tone(int stripe);
      return (stripe < 6) ? stripe + 1 : stripe + 243;
    endfunction

    // Columns of a stripe, 16 in from each edge
    function int stripe_low(int stripe, int stripes);
      return (stripe * COLUMNS + stripes - 1) / stripes + 16;
    endfunction

    function int stripe_high(int stripe, int stripes);
      return ((stripe + 1) * COLUMNS + stripes - 1) / stripes - 16;
    endfunction

    // The lightest and darkest tones build up their error over many pixels
    // and across batch boundaries. Tone 1 first reaches the threshold after
    // about 70 lines, so it is judged with a wider margin.
    task test_tone_light();
      job_record j;
      pdp_model  m;
      int        tone;
      int        count;
      int        minority;
      int        misses;
      real       fraction;
      real       expected;
      real       ratio;
      real       margin;

      map_load(0, 0);
      config_defaults(192);
      m = model_from_registers();
      m.image = new[192 * COLUMNS];
      for (int line = 0; line < 192; line++) begin
        for (int c = 0; c < COLUMNS; c++) begin
          m.image[line * COLUMNS + c] = 8'(light_tone(c * 12 / COLUMNS));
        end
      end
      j = new("tone_light", m);

      sb_capture = 1'b1;
      job_arm(j, 1'b1);
      job_start(j);
      pace_start(j, 250, 2);
      wait_job_words(j, 300000);
      job_close(j, 1'b0, 1'b0);
      sb_capture = 1'b0;

      // Minority fraction from line 64 on
      misses = 0;
      for (int stripe = 0; stripe < 12; stripe++) begin
        tone     = light_tone(stripe);
        count    = 0;
        minority = 0;
        for (int line = 64; line < 192; line++) begin
          for (int c = stripe_low(stripe, 12); c < stripe_high(stripe, 12); c++) begin
            count++;
            minority += (sb_obs_dots[line * COLUMNS + c] == (tone < 128)) ? 1 : 0;
          end
        end
        fraction = real'(minority) / real'(count);
        expected = real'((tone < 128) ? tone : 255 - tone) / 255.0;
        ratio    = fraction / expected;
        margin   = (tone == 1) ? 0.5 : 0.2;
        note($sformatf("tone %3d: minority fraction %.5f, expected %.5f, ratio %.3f",
                       tone, fraction, expected, ratio));
        if (ratio < 1.0 - margin || ratio > 1.0 + margin) begin
          misses++;
        end
      end
      if (misses > 0) begin
        fail($sformatf("%0d of 12 light and dark tones print outside their margin", misses));
      end
    endtask

    // ==========================================================================
    // Dead columns, in the basic run
    // ==========================================================================

    function int dead_tone(int stripe);
      int tones [5];
      tones = '{6, 24, 64, 128, 200};
      return tones[stripe];
    endfunction

    // Dead columns about one in twenty, never side by side nor at either end
    // of the line, some at map word edges and in every overlap. Weak columns
    // lie only between the measured parts of the stripes.
    function void map_sparse(int dead_permille, int weak_permille, int stripes);
      int code [COLUMNS];
      int forced [$];
      int stripe;
      forced = '{15, 32, 1216, 1250, 1279, 2433, 2470, 2495, 3648, 3681, 3711};
      foreach (code[c]) begin
        code[c] = 0;
      end
      foreach (forced[i]) begin
        code[forced[i]] = 2 + i % 2;
      end
      for (int c = 1; c < COLUMNS - 1; c++) begin
        if (code[c - 1] < 2 && code[c] == 0 && code[c + 1] < 2
            && random_range(rng_test, 0, 999) < dead_permille) begin
          code[c] = random_range(rng_test, 2, 3);
        end
      end
      for (int c = 0; c < COLUMNS; c++) begin
        stripe = c * stripes / COLUMNS;
        if (code[c] == 0 && (c < stripe_low(stripe, stripes) || c >= stripe_high(stripe, stripes))
            && random_range(rng_test, 0, 999) < weak_permille) begin
          code[c] = 1;
        end
        map_shadow[c / 16][2 * (c % 16) +: 2] = 2'(code[c]);
      end
    endfunction

    function int map_code_of(int column);
      return int'(map_shadow[column / 16][2 * (column % 16) +: 2]);
    endfunction

    // Compensated value of a column inside a flat stripe of tone v
    function int flat_compensated(int column, int v);
      int own;
      if (map_code_of(column) >= 2) begin
        return 0;
      end
      own = v;
      if (map_code_of(column) == 1) begin
        own = v + v * int'(cfg_regs[4][7:0]) / 256;
      end
      if (column > 0 && map_code_of(column - 1) >= 2) begin
        own += v - v / 2;
      end
      if (column < COLUMNS - 1 && map_code_of(column + 1) >= 2) begin
        own += v / 2;
      end
      return (own > 255) ? 255 : own;
    endfunction

    task test_dead_nozzles();
      job_record j;
      pdp_model  m;
      int        dead;
      int        tone;
      int        count;
      int        ones;
      int        value_sum;
      int        misses;
      real       density;
      real       expected;

      map_sparse(55, 300, 5);
      for (int w = 0; w < MAP_USED; w++) begin
        reg_write(map_address(w), map_shadow[w]);
      end
      dead = 0;
      for (int c = 0; c < COLUMNS; c++) begin
        dead += (map_code_of(c) >= 2) ? 1 : 0;
      end
      note($sformatf("%0d dead columns of %0d", dead, COLUMNS));

      // The first job's wide dither often lowers the threshold below the error
      // that reaches a dead column, where a dot would otherwise follow. The
      // density check below uses the second job.
      for (int pass = 0; pass < 2; pass++) begin
        config_defaults(64);
        if (pass == 0) begin
          config_write(2, 32'h0000_FF80);
        end
        m = model_from_registers();
        m.image = new[64 * COLUMNS];
        for (int line = 0; line < 64; line++) begin
          for (int c = 0; c < COLUMNS; c++) begin
            m.image[line * COLUMNS + c] = 8'(dead_tone(c * 5 / COLUMNS));
          end
        end
        j = new((pass == 0) ? "dead_nozzles_dither" : "dead_nozzles", m);

        sb_capture = 1'b1;
        job_arm(j, 1'b1);
        job_start(j);
        pace_start(j, 250, 2);
        wait_job_words(j, 200000);
        job_close(j, 1'b0, 1'b0);
        sb_capture = 1'b0;

        // No dot on a dead column
        misses = 0;
        for (int line = 0; line < 64; line++) begin
          for (int c = 0; c < COLUMNS; c++) begin
            if (map_code_of(c) >= 2 && sb_obs_dots[line * COLUMNS + c]) begin
              if (misses < 4) begin
                fail($sformatf("dot at dead column %0d in line %0d", c, line));
              end
              misses++;
            end
          end
        end
        note($sformatf("%s: %0d dots at dead columns", j.name, misses));
      end

      // Density with the dead columns counted. The expectation is the mean
      // compensated value, which is v / 255 except where a neighbor of a
      // dead column saturates at 255.
      misses = 0;
      for (int stripe = 0; stripe < 5; stripe++) begin
        tone      = dead_tone(stripe);
        count     = 0;
        ones      = 0;
        value_sum = 0;
        for (int c = stripe_low(stripe, 5); c < stripe_high(stripe, 5); c++) begin
          value_sum += flat_compensated(c, tone);
          for (int line = 0; line < 64; line++) begin
            count++;
            ones += sb_obs_dots[line * COLUMNS + c];
          end
        end
        density  = real'(ones) / real'(count);
        expected = 64.0 * real'(value_sum) / 255.0 / real'(count);
        note($sformatf("tone %3d: density %.4f, expected %.4f, v / 255 is %.4f",
                       tone, density, expected, real'(tone) / 255.0));
        if (density - expected > 0.02 || expected - density > 0.02) begin
          misses++;
        end
      end
      if (misses > 0) begin
        fail($sformatf("%0d of 5 stripes with dead columns print more than 0.02 off", misses));
      end
    endtask

    // ==========================================================================
    // Hub stopping in the last batch, in the job_rules run
    // ==========================================================================

    // The hub stops half way through the last batch while the strobes run
    // on past the end of the job, and sends the rest only afterwards
    task test_late_underrun();
      job_record   j;
      logic [31:0] status;

      map_load(40, 60);
      config_defaults(64);
      set_staggers(0, 1, 2, 3);
      j = job_new("late_underrun", 64);

      ct_limit       = 7 * COLUMNS + 2464;
      sb_allow_blank = 1'b1;
      job_arm(j, 1'b1);
      job_start(j);
      while (j.batch_last[0] < 0 || pcycle < j.batch_last[0] + PACE_MARGIN) begin
        @(posedge vif.pclk);
      end
      periodic_start(700, j.model.job_strobes() + 8);
      wait_job_words(j, 200000);
      while (strobe_left != 0) begin
        @(posedge vif.pclk);
      end
      pclk_cycles(1000);

      // Lines 56 to 63 of every die went out blank, and the job waits
      if (ct_index != ct_limit) begin
        fail($sformatf("bench: %0d beats sent, %0d intended", ct_index, ct_limit));
      end
      if (sb_blank != 4 * LANES || sb_first_blank != 56) begin
        fail($sformatf("%0d die lines sent blank from line %0d, expected 32 from line 56",
                       sb_blank, sb_first_blank));
      end
      status_read(status);
      if (!status[STATUS_UNDERRUN] || !status[STATUS_BUSY] || status[STATUS_DONE]) begin
        fail($sformatf("STATUS %08h after the last strobe with beats missing", status));
      end
      note($sformatf("after the last strobe: STATUS %08h, %0d strobes sent", status, strobe_times.size()));

      // The rest of the beats, then the job ends
      ct_limit = -1;
      while (ct_job_open) begin
        @(posedge vif.pclk);
      end
      job_close(j, 1'b1, 1'b0);
      sb_allow_blank = 1'b0;

      // The next job starts with its own column 0
      config_write(0, 32'd16);
      j = job_new("after_late_underrun", 16);
      job_run(j, 250);
    endtask

    // ==========================================================================
    // Pause after a batch's first beat, in the gaps run
    // ==========================================================================

    // The hub takes the first beat of batches 1 and 3, then pauses while the
    // lines of the batch before fall due
    task pause_job(string name, int skew_extra, int pause);
      job_record j;
      int        line;
      longint    strobe;

      config_defaults(32);
      write_halftone_skew(skew_extra);
      j = job_new(name, 32);
      ct_hold[COLUMNS + 1]     = pause;
      ct_hold[3 * COLUMNS + 1] = pause;
      job_arm(j, 1'b1);
      job_start(j);
      pace_start(j, 300, 2);
      wait_job_words(j, 200000);
      job_close(j, 1'b0, 1'b0);
      ct_hold.delete();

      // Staggers are 0, so strobe k printed line k
      for (int b = 1; b < 4; b += 2) begin
        for (int k = 0; k < LANES; k++) begin
          line   = LANES * (b - 1) + k;
          strobe = strobe_times[sb_k0 + line];
          if (strobe <= j.batch_first[b] || strobe >= j.batch_first[b] + pause) begin
            fail($sformatf("bench: strobe of line %0d at %0d, outside the pause from %0d",
                           line, strobe, j.batch_first[b]));
          end
        end
        note($sformatf("batch %0d: first beat %0d cycles after the last of batch %0d, then %0d cycles without one",
                       b, j.batch_first[b] - j.batch_last[b - 1], b - 1, pause));
      end
    endtask

    // Follows the gaps test, whose random gaps are switched off here
    task test_batch_pause();
      ct_gap_permille = 0;
      ct_edge_gaps    = 1'b0;
      map_load(40, 60);
      pause_job("pause", 0, 3000);
      pause_job("pause_skew_3", 3, 3000);
    endtask

    // ==========================================================================
    // Run selection
    // ==========================================================================

    // ==========================================================================
    // Test ring_release
    // ==========================================================================

    // Batch 2 of a 24-line job needs the places of lines 0 to 4 again. Each
    // case frees the last of them while the fire side is stopped. Batch 2
    // must then be taken at most RELEASE_BOUND cycles after that place is
    // free, or 64 cycles after batch 1's last beat if that is later.
    task release_expect(job_record j, longint freed, string what);
      longint limit;
      while (j.batch_last[1] < 0) begin
        @(posedge vif.pclk);
      end
      limit = freed + RELEASE_BOUND;
      if (j.batch_last[1] + 64 > limit) begin
        limit = j.batch_last[1] + 64;
      end
      while (j.batch_first[2] < 0 && pcycle <= limit + 1) begin
        @(posedge vif.pclk);
      end
      if (j.batch_first[2] < 0 || j.batch_first[2] > limit) begin
        fail($sformatf("%s: batch 2 not taken by cycle %0d (place free at %0d, batch 1 ended at %0d)",
                       what, limit, freed, j.batch_last[1]));
      end
      note($sformatf("%s: place free at %0d, batch 1 ended at %0d, batch 2 taken at %0d (%0d and %0d cycles after)",
                     what, freed, j.batch_last[1], j.batch_first[2],
                     j.batch_first[2] - freed, j.batch_first[2] - j.batch_last[1]));
    endtask

    task release_die_first(string name, int period, bit overrun);
      job_record j;
      longint    last0;
      config_write(0, 32'd24);
      config_write(6, die_word(1, 0, 0));
      for (int d = 1; d < DIES; d++) begin
        config_write(6 + d, die_word(0, 100, 0));
      end
      j = job_new(name, 24);
      sb_allow_skip = 1'b1;
      job_arm(j, 1'b1);
      job_start(j);
      while (j.batch_last[0] < 0) begin
        @(posedge vif.pclk);
      end
      last0             = j.batch_last[0];
      ready_stop_strobe = 5;
      ready_stop_slot   = 1;
      ready_stop_at     = -1;
      ready_low_to      = WATCHDOG_CYCLES;
      ready_mode        = READY_STOP_LINE;
      while (pcycle < last0 + 449) begin
        @(posedge vif.pclk);
      end
      periodic_start(period, j.model.job_strobes() + 2);
      while (ready_stop_at < 0) begin
        @(posedge vif.pclk);
      end
      release_expect(j, ready_stop_at, name);
      ready_mode = READY_ALWAYS;
      wait_job_words(j, 200000);
      job_close(j, 1'b0, overrun);
      sb_allow_skip = 1'b0;
    endtask

    // Strobe 0 waits for the fire side and strobe 1 is held, so strobes 2
    // to 8 are skipped, and with STAGGER 3 strobe 7 skips line 4. They come
    // before or after batch 1's last beat.
    task release_skipped(string name, bit after_batch);
      job_record j;
      longint    last0;
      longint    first_skip;
      config_write(0, 32'd24);
      for (int d = 0; d < DIES; d++) begin
        config_write(6 + d, die_word(3, 0, 0));
      end
      j = job_new(name, 24);
      sb_allow_skip = 1'b1;
      job_arm(j, 1'b1);
      job_start(j);
      while (j.batch_last[0] < 0) begin
        @(posedge vif.pclk);
      end
      last0          = j.batch_last[0];
      ready_low_from = last0 + 450;
      ready_low_to   = WATCHDOG_CYCLES;
      ready_mode     = READY_WINDOW;
      strobe_at(last0 + 450);
      strobe_at(last0 + 500);
      first_skip = last0 + 530;
      if (after_batch) begin
        while (j.batch_last[1] < 0) begin
          @(posedge vif.pclk);
        end
        first_skip = pcycle + 100;
      end
      for (int k = 2; k <= 8; k++) begin
        strobe_at(first_skip + 30 * (k - 2));
      end
      pclk_cycles(4);
      release_expect(j, strobe_times[j.strobe_base + 7], name);
      ready_mode = READY_ALWAYS;
      periodic_start(700, j.model.job_strobes() - 9 + 2);
      wait_job_words(j, 200000);
      job_close(j, 1'b0, 1'b1);
      sb_allow_skip = 1'b0;
    endtask

    task test_ring_release();
      map_load(0, 0);
      config_defaults(24);
      release_skipped("ring_release_skip", 1'b0);
      release_skipped("ring_release_skip_late", 1'b1);

      // Die 0 goes first with STAGGER 1 and sends line 4 at strobe 5, which
      // dies 1 to 3 sent at strobe 4, and the fire side stops right after
      // die 0's last word of it. With strobes 1,100 cycles apart this comes
      // after batch 1's last beat.
      release_die_first("ring_release_die", 600, 1'b1);
      release_die_first("ring_release_die_late", 1100, 1'b0);
    endtask

    task run();
      int seed;
      if (!$value$plusargs("test=%s", test_name)) begin
        test_name = "basic";
      end
      if ($value$plusargs("seed=%d", seed)) begin
        rng_test = rng_test ^ 64'(seed);
        rng_ct   = rng_ct ^ (64'(seed) << 7);
        rng_fire = rng_fire ^ (64'(seed) << 19);
      end

      bench_reset();
      case (test_name)
        "basic": begin
          test_basic();
          test_dead_nozzles();
        end
        "tone_ramp": begin
          test_tone_ramp();
          test_tone_light();
        end
        "gaps": begin
          test_gaps();
          test_batch_pause();
        end
        "reset_print":   test_reset_print();
        "reset_fabric": begin
          test_reset_fabric();
          test_reset_idle();
        end
        "overrun": begin
          test_overrun();
          test_blank_dies();
        end
        "job_rules": begin
          test_job_rules();
          test_late_underrun();
        end
        "workload":      test_workload();
        "batch_rate": begin
          test_batch_rate();
          test_ring_release();
        end
        "registers": begin
          test_registers();
          test_clear_meets_event();
        end
        "backpressure":  test_backpressure();
        "config_edges":  test_config_edges();
        default:         fail($sformatf("no test named %s", test_name));
      endcase
      note($sformatf("%0d job ends seen by STATUS reads at every hclk edge", ends_watched));
      pclk_cycles(20);
    endtask

    function new(virtual pdp_tb_if bus);
      vif = bus;
    endfunction

  endclass

endpackage
