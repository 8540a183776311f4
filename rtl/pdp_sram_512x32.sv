// ============================================================================
// pdp_sram_512x32.sv : 512x32 SRAM macro wrapper, port 0 only
// ============================================================================

module pdp_sram_512x32 (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        req,
  input  logic        we,
  input  logic [3:0]  wmask,
  input  logic [8:0]  addr,
  input  logic [31:0] wdata,
  output logic [31:0] rdata
);

  logic [31:0] dout;
  logic        read_pending;
  logic        macro_clk;

  // The macro draws the same energy on every clock edge, selected or not,
  // so its clock runs only in cycles with an access.
  pdp_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (req),
    .test_enable (scan_en),
    .gclk        (macro_clk)
  );

  // Port 1 faces away from the logic and is held deselected
  sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
    .clk0   (macro_clk),
    .csb0   (~req),
    .web0   (~we),
    .wmask0 (wmask),
    .addr0  (addr),
    .din0   (wdata),
    .dout0  (dout),
    .clk1   (1'b0),
    .csb1   (1'b1),
    .addr1  (9'd0),
    .dout1  ()
  );

  // Read capture
  // The macro drives dout0 after the falling edge and lets it go one
  // nanosecond after the next rising edge, so the word is taken at that edge.
  always_ff @(posedge clk) begin
    read_pending <= req & ~we;
  end

  always_ff @(posedge clk) begin
    if (read_pending) begin
      rdata <= dout;
    end
  end

endmodule
