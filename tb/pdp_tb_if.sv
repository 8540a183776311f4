// ============================================================================
// pdp_tb_if.sv : bench-driven signals of romansh_pdp
// ============================================================================

// The design's outputs stay out of this interface. The bench receives them
// as samples at each clock edge, because a combinational path from one member
// to another keeps Verilator's scheduler from settling.
interface pdp_tb_if;

  logic        pclk;
  logic        hclk;
  logic        hclk_tick;
  real         hclk_stretch_ns;
  logic        pclk_stop;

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

endinterface
