// ============================================================================
// scan_shift_tb.sv : shift harness for the layout netlist's scan chains
// ============================================================================

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 8;

  // Shift mode, both clocks at 40 ns
  logic        pclk = 1'b0;
  logic        hclk = 1'b0;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;

  always #20 pclk = ~pclk;
  always #20 hclk = ~hclk;

  romansh_pdp dut (
    .pclk       (pclk),
    .prst_n     (1'b1),
    .hclk       (hclk),
    .hresetn    (1'b1),
    .ct_data    (64'd0),
    .ct_valid   (1'b0),
    .ct_ready   (),
    .fire_data  (),
    .fire_die   (),
    .fire_addr  (),
    .fire_sol   (),
    .fire_valid (),
    .fire_ready (1'b0),
    .line_start (1'b0),
    .hsel       (1'b0),
    .haddr      (12'd0),
    .htrans     (2'd0),
    .hwrite     (1'b0),
    .hsize      (3'd0),
    .hwdata     (32'd0),
    .hready     (1'b1),
    .hreadyout  (),
    .hresp      (),
    .hrdata     (),
    .irq        (),
    .scan_mode  (1'b1),
    .scan_en    (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // Pattern
  // Runs of 0011 with one inverted bit at gaps that grow by one each time.
  // Shifted by any number of cycles, the pattern differs from itself within
  // a few dozen bits, so a chain one register short or long fails. Each chain
  // starts its gaps at another offset, so swapped chains fail too.
  function automatic logic pattern_bit(int chain, int index);
    int marker;
    int gap;
    logic base;
    base   = index[1];
    marker = 3 * chain;
    gap    = 5;
    while (marker < index) begin
      marker += gap;
      gap    += 1;
    end
    return base ^ (marker == index);
  endfunction

  int lengths [CHAINS];
  int longest;
  int pattern_length;
  int cycles;
  int errors [CHAINS];
  int checked [CHAINS];
  int total_errors;

  initial begin
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      string name;
      name = $sformatf("length%0d=%%d", chain);
      if (!$value$plusargs(name, lengths[chain]) || lengths[chain] <= 0) begin
        $display("scan_shift_tb: no length for chain %0d", chain);
        $finish;
      end
      if (lengths[chain] > longest) begin
        longest = lengths[chain];
      end
      errors[chain]  = 0;
      checked[chain] = 0;
    end
    pattern_length = longest + 16;
    cycles         = longest + pattern_length;
    $display("scan_shift_tb: pattern of %0d bits, %0d shift cycles", pattern_length, cycles);

    // Drive and compare
    // Inputs change and outputs are read 5 ns after the falling edge, so a
    // bit driven in cycle j is at scan_out in cycle j plus the chain length.
    for (int cycle = 0; cycle < cycles; cycle++) begin
      #5;
      for (int chain = 0; chain < CHAINS; chain++) begin
        int index;
        index = cycle - lengths[chain];
        if (index >= 0 && index < pattern_length) begin
          checked[chain]++;
          if (scan_out[chain] !== pattern_bit(chain, index)) begin
            if (errors[chain] < 4) begin
              $display("scan_shift_tb: chain %0d cycle %0d bit %0d: scan_out %b, expected %b",
                       chain, cycle, index, scan_out[chain], pattern_bit(chain, index));
            end
            errors[chain]++;
          end
        end
        scan_in[chain] = cycle < pattern_length ? pattern_bit(chain, cycle) : 1'b0;
      end
      #35;
    end

    // Summary
    total_errors = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("scan_shift_tb: chain %0d length %0d checked %0d mismatches %0d",
               chain, lengths[chain], checked[chain], errors[chain]);
      total_errors += errors[chain];
      if (checked[chain] != pattern_length) begin
        total_errors++;
      end
    end
    if (total_errors == 0) begin
      $display("scan_shift_tb: all chains shift");
    end else begin
      $display("scan_shift_tb: %0d mismatches", total_errors);
    end
    $finish;
  end

endmodule
