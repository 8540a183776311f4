// ============================================================================
// romansh_pdp_tb.sv : self-checking top-level testbench of romansh_pdp
// ============================================================================

`timescale 1ns/1ps

module romansh_pdp_tb;

  import pdp_model_pkg::*;
  import pdp_tb_pkg::*;

  pdp_tb_if bus ();
  pdp_bench bench;

  // ==========================================================================
  // Design
  // ==========================================================================

  logic        pclk;
  logic        hclk;
  logic        prst_n;
  logic        hresetn;
  logic        hsel;
  logic [11:0] haddr;
  logic [1:0]  htrans;
  logic        hwrite;
  logic [2:0]  hsize;
  logic [31:0] hwdata;
  logic        scan_mode;
  logic        scan_en;
  logic [7:0]  scan_in;
  logic [63:0] ct_data    = 64'h0;
  logic        ct_valid   = 1'b0;
  logic        ct_ready;
  logic [31:0] fire_data;
  logic [1:0]  fire_die;
  logic [5:0]  fire_addr;
  logic        fire_sol;
  logic        fire_valid;
  logic        fire_ready = 1'b1;
  logic        line_start = 1'b0;
  logic        hready;
  logic        hreadyout;
  logic        data_phase;
  logic        hresp;
  logic [31:0] hrdata;
  logic        irq;
  logic [7:0]  scan_out;

  romansh_pdp dut (
    .pclk       (pclk),
    .prst_n     (prst_n),
    .hclk       (hclk),
    .hresetn    (hresetn),
    .ct_data    (ct_data),
    .ct_valid   (ct_valid),
    .ct_ready   (ct_ready),
    .fire_data  (fire_data),
    .fire_die   (fire_die),
    .fire_addr  (fire_addr),
    .fire_sol   (fire_sol),
    .fire_valid (fire_valid),
    .fire_ready (fire_ready),
    .line_start (line_start),
    .hsel       (hsel),
    .haddr      (haddr),
    .htrans     (htrans),
    .hwrite     (hwrite),
    .hsize      (hsize),
    .hwdata     (hwdata),
    .hready     (hready),
    .hreadyout  (hreadyout),
    .hresp      (hresp),
    .hrdata     (hrdata),
    .irq        (irq),
    .scan_mode  (scan_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // ==========================================================================
  // AHB-Lite interconnect
  // ==========================================================================

  // One slave and a default slave. hready follows hreadyout only while this
  // slave owns the data phase, so an address phase outside one, as the first
  // after reset, ends on the next edge whatever hreadyout shows.
  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      data_phase <= 1'b0;
    end else if (hready) begin
      data_phase <= hsel & htrans[1];
    end
  end

  assign hready = data_phase ? hreadyout : 1'b1;

  assign bus.pclk = pclk;
  assign bus.hclk = hclk;

  // The bench's writes reach the design through processes, because Verilator
  // does not always re-evaluate combinational logic fed directly by a member
  // that a class writes through a virtual interface.
  always @(bus.prst_n) begin
    prst_n <= bus.prst_n;
  end

  always @(bus.hresetn) begin
    hresetn <= bus.hresetn;
  end

  always @(bus.hsel or bus.haddr or bus.htrans or bus.hwrite or bus.hsize or bus.hwdata) begin
    hsel   <= bus.hsel;
    haddr  <= bus.haddr;
    htrans <= bus.htrans;
    hwrite <= bus.hwrite;
    hsize  <= bus.hsize;
    hwdata <= bus.hwdata;
  end

  always @(bus.scan_mode or bus.scan_en or bus.scan_in) begin
    scan_mode <= bus.scan_mode;
    scan_en   <= bus.scan_en;
    scan_in   <= bus.scan_in;
  end

  // ==========================================================================
  // Clocks
  // ==========================================================================

  real pclk_period_ns = 12.0;
  real hclk_period_ns = 20.0;
  real hclk_phase_ns  = 3.3;

  // A stop holds pclk low from its next falling edge, and the restart gives
  // it a whole low phase, so no short pulse reaches the design
  initial begin
    if (!$value$plusargs("period_ns=%f", pclk_period_ns)) begin
      pclk_period_ns = 12.0;
    end
    pclk          = 1'b0;
    bus.pclk_stop = 1'b0;
    forever begin
      #(pclk_period_ns / 2.0);
      if (pclk == 1'b0 && bus.pclk_stop === 1'b1) begin
        wait (bus.pclk_stop !== 1'b1);
        #(pclk_period_ns / 2.0);
      end
      pclk = ~pclk;
    end
  end

  // A stretch of one low phase moves hclk against pclk
  initial begin
    hclk                = 1'b0;
    bus.hclk_tick       = 1'b0;
    bus.hclk_stretch_ns = 0.0;
    #(hclk_phase_ns);
    forever begin
      #(hclk_period_ns / 2.0);
      hclk = 1'b1;
      #(hclk_period_ns / 2.0);
      hclk = 1'b0;
      if (bus.hclk_stretch_ns > 0.0) begin
        #(bus.hclk_stretch_ns);
        bus.hclk_stretch_ns = 0.0;
      end
    end
  end

  // ==========================================================================
  // Samples and drives at the clock edges
  // ==========================================================================

  function automatic pclk_sample_t pclk_sample();
    pclk_sample_t sample;
    sample.prst_n     = prst_n;
    sample.ct_valid   = ct_valid;
    sample.ct_ready   = ct_ready;
    sample.fire_data  = fire_data;
    sample.fire_die   = fire_die;
    sample.fire_addr  = fire_addr;
    sample.fire_sol   = fire_sol;
    sample.fire_valid = fire_valid;
    sample.fire_ready = fire_ready;
    sample.line_start = line_start;
    sample.hreadyout  = hreadyout;
    sample.hresp      = hresp;
    sample.irq        = irq;
    sample.scan_out   = scan_out;
    return sample;
  endfunction

  function automatic hclk_sample_t hclk_sample();
    hclk_sample_t sample;
    sample.hresetn   = hresetn;
    sample.hready    = hready;
    sample.hreadyout = hreadyout;
    sample.hresp     = hresp;
    sample.hrdata    = hrdata;
    sample.irq       = irq;
    return sample;
  endfunction

  realtime last_pclk_rise   = 0.0;
  realtime last_prst_change = 0.0;

  always @(posedge pclk) begin
    last_pclk_rise = $realtime;
    if (bench != null) begin
      bench.pclk_edge(pclk_sample());
      ct_valid   <= bench.next_ct_valid;
      ct_data    <= bench.next_ct_data;
      fire_ready <= bench.next_fire_ready;
      line_start <= bench.next_line_start;
    end
  end

  // The tick wakes the bus master after the sample is taken
  always @(posedge hclk) begin
    if (bench != null) begin
      bench.hclk_edge(hclk_sample());
      bus.hclk_tick = ~bus.hclk_tick;
    end
  end

  // ==========================================================================
  // Checks at reset edges and between clock edges
  // ==========================================================================

  always @(prst_n) begin
    last_prst_change = $realtime;
  end

  always @(negedge prst_n) begin
    #0.5;
    bench.check_print_rest(pclk_sample());
  end

  always @(negedge hresetn) begin
    #0.5;
    bench.check_fabric_rest(hclk_sample(), "at fabric reset");
  end

  // ct_ready and fire_valid change only at a pclk edge or a reset edge
  always @(ct_ready or fire_valid) begin
    if (prst_n === 1'b1 && $realtime > 0.0 && $realtime != last_pclk_rise
        && $realtime != last_prst_change) begin
      bench.fail("ct_ready or fire_valid changed between pclk edges");
    end
  end

  // ==========================================================================
  // Run
  // ==========================================================================

  initial begin
    bench = new(bus);
    bench.run();

    // Away from the clock edges, after which the SRAM models print
    #3;
    $display("BENCH PASS");
    $finish;
  end

  // Second watchdog, on simulated time, for a stopped clock
  initial begin
    #6ms;
    bench.fail("watchdog: simulated time ran out");
  end

endmodule
