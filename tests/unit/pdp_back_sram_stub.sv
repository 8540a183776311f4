// ============================================================================
// pdp_back_sram_stub.sv : quiet 512x32 SRAM model for unit tests
// ============================================================================

// Same pins and port-0 timing as the kit's model (inputs taken at the rising
// edge, data out after the falling edge, unknown shortly after the next rising
// edge), without its per-access messages.
module sky130_sram_2kbyte_1rw1r_32x512_8 (
  input  logic        clk0,
  input  logic        csb0,
  input  logic        web0,
  input  logic [3:0]  wmask0,
  input  logic [8:0]  addr0,
  input  logic [31:0] din0,
  output logic [31:0] dout0,
  input  logic        clk1,
  input  logic        csb1,
  input  logic [8:0]  addr1,
  output logic [31:0] dout1
);

  logic [31:0] memory [512];
  logic        select;
  logic        write;
  logic [3:0]  mask;
  logic [8:0]  address;
  logic [31:0] data;

  assign dout1 = '0;

  always @(posedge clk0) begin
    select  <= !csb0;
    write   <= !web0;
    mask    <= wmask0;
    address <= addr0;
    data    <= din0;
    #1 dout0 <= 'x;
  end

  always @(negedge clk0) begin
    if (select && write) begin
      for (int lane = 0; lane < 4; lane++) begin
        if (mask[lane]) begin
          memory[address][8*lane +: 8] <= data[8*lane +: 8];
        end
      end
    end
    if (select && !write) begin
      dout0 <= #3 memory[address];
    end
  end

endmodule
