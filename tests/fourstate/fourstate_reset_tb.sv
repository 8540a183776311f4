// ============================================================================
// fourstate_reset_tb.sv : control outputs known after both resets
// ============================================================================

`timescale 1ns/1ps

module fourstate_reset_tb;

  localparam int SETTLE_CYCLES = 8;
  localparam int CHECK_CYCLES  = 128;

  logic        pclk    = 1'b0;
  logic        hclk    = 1'b0;
  logic        prst_n  = 1'b0;
  logic        hresetn = 1'b0;

  logic        ct_ready;
  logic [31:0] fire_data;
  logic [1:0]  fire_die;
  logic [5:0]  fire_addr;
  logic        fire_sol;
  logic        fire_valid;
  logic        hreadyout;
  logic        hresp;
  logic [31:0] hrdata;
  logic        irq;
  logic [7:0]  scan_out;

  // Functional clocks, hclk started off the pclk edges
  always #6 pclk = ~pclk;

  initial begin
    #3;
    forever #10 hclk = ~hclk;
  end

  // Every input held at a known idle value
  romansh_pdp dut (
    .pclk       (pclk),
    .prst_n     (prst_n),
    .hclk       (hclk),
    .hresetn    (hresetn),
    .ct_data    (64'd0),
    .ct_valid   (1'b0),
    .ct_ready   (ct_ready),
    .fire_data  (fire_data),
    .fire_die   (fire_die),
    .fire_addr  (fire_addr),
    .fire_sol   (fire_sol),
    .fire_valid (fire_valid),
    .fire_ready (1'b0),
    .line_start (1'b0),
    .hsel       (1'b0),
    .haddr      (12'd0),
    .htrans     (2'd0),
    .hwrite     (1'b0),
    .hsize      (3'd2),
    .hwdata     (32'd0),
    .hready     (1'b1),
    .hreadyout  (hreadyout),
    .hresp      (hresp),
    .hrdata     (hrdata),
    .irq        (irq),
    .scan_mode  (1'b0),
    .scan_en    (1'b0),
    .scan_in    (8'd0),
    .scan_out   (scan_out)
  );

  // Checks
  int  unknown;
  int  samples;
  bit  checking;

  task automatic check_known(string name, string value, bit known);
    samples++;
    if (!known) begin
      unknown++;
      if (unknown <= 12) begin
        $error("fourstate: %s is unknown (%s) at %t", name, value, $realtime);
      end
    end
  endtask

  always @(negedge pclk) begin
    if (checking) begin
      check_known("ct_ready",   $sformatf("%b", ct_ready),   !$isunknown(ct_ready));
      check_known("fire_valid", $sformatf("%b", fire_valid), !$isunknown(fire_valid));
      check_known("fire_sol",   $sformatf("%b", fire_sol),   !$isunknown(fire_sol));
      if (fire_valid === 1'b1) begin
        check_known("fire_die",  $sformatf("%b", fire_die),  !$isunknown(fire_die));
        check_known("fire_addr", $sformatf("%b", fire_addr), !$isunknown(fire_addr));
      end
    end
  end

  always @(negedge hclk) begin
    if (checking) begin
      check_known("hreadyout", $sformatf("%b", hreadyout), !$isunknown(hreadyout));
      check_known("hresp",     $sformatf("%b", hresp),     !$isunknown(hresp));
      check_known("irq",       $sformatf("%b", irq),       !$isunknown(irq));
    end
  end

  // Sequence
  // Both resets are held over several cycles of both clocks, released apart
  // and off either clock edge, and the outputs are then read every cycle.
  initial begin
    $timeformat(-9, 1, " ns", 0);
    unknown  = 0;
    samples  = 0;
    checking = 1'b0;

    repeat (SETTLE_CYCLES) @(posedge hclk);
    #7 hresetn = 1'b1;
    repeat (3) @(posedge pclk);
    #5 prst_n = 1'b1;

    repeat (SETTLE_CYCLES) @(posedge hclk);
    checking = 1'b1;
    repeat (CHECK_CYCLES) @(posedge hclk);
    checking = 1'b0;

    $display("fourstate: %0d samples, %0d unknown", samples, unknown);
    if (unknown == 0 && samples > 0) begin
      $display("FOURSTATE PASS");
    end else begin
      $error("FOURSTATE FAIL");
    end
    $finish;
  end

endmodule
