# ============================================================================
# romansh_pdp_common.toml : sign-off settings shared by both revisions
# ============================================================================

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/romansh_pdp_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/romansh_pdp_shift.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/romansh_pdp_capture.sdc"]

# ----------------------------------------------------------------------------
# Fabric reset
# ----------------------------------------------------------------------------

# hresetn rises at most 9.0 ns after an hclk edge (interface description,
# section 2), the AHB input budget, and in the test modes as the other ports
[[timing.port]]
name      = ["hresetn"]
modes     = ["func"]
input_ns  = [0.0, 9.0]

[[timing.port]]
name      = ["hresetn"]
modes     = ["shift", "capture"]
input_pct = [0.0, 40.0]

# ----------------------------------------------------------------------------
# SRAM
# ----------------------------------------------------------------------------

# Run-time copies made by the flow: the LEF with antenna gate area on each
# input, the typical Liberty without the 0.04 ns pin slew limit.
[[macro]]
name  = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef   = "build/flow/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
gds   = "$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/gds/sky130_sram_2kbyte_1rw1r_32x512_8.gds"
lib   = { typical = "build/flow/views/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib" }
model = ["$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v"]

[[timing.macro_pin]]
name   = ["*u_macro/addr0*", "*u_macro/wmask0*", "*u_macro/addr1*"]
reason = "the kit's 0.04 ns slew limit on address and mask pins is beyond any cell; the constraints' design limit holds them"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "flip-flops become scan flip-flops after the floorplan and are stitched into eight chains after global placement"

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["htrans[0]"]
reason = "htrans[1] alone tells a NONSEQ or SEQ transfer from IDLE or BUSY, and the slave answers BUSY as IDLE"

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

# Test modes bypass the reset synchronizers, so the tester drives both resets
# straight to the flip-flops.
[[crossing]]
scheme = "other"
from   = ["prst_n", "hresetn"]
modes  = ["shift", "capture"]
reason = "scan_mode bypasses the reset synchronizers and the tester holds both resets steady while it clocks"

# AHB-Lite releases hresetn synchronously to hclk, and the slave's address and
# response flip-flops take it directly, so that a transfer whose address phase
# ends on the first edge after release is kept. The constraints make hresetn
# an hclk input, so recovery and removal at those flip-flops are timed.
[[crossing]]
scheme = "other"
from   = ["hresetn"]
to     = ["u_ahb_regs.data_valid", "u_ahb_regs.data_write", "u_ahb_regs.data_word", "u_ahb_regs.resp_state"]
modes  = ["func"]
reason = "hresetn rises synchronously to hclk, at most 9.0 ns after an edge, as AHB-Lite requires, and the bus interface flip-flops leave reset on the next edge; recovery and removal are timed against hclk"

[[crossing]]
scheme = "reset"
from   = ["prst_n", "hresetn"]
modes  = ["func"]
reason = "asynchronous resets, released through a two-flop reset synchronizer in each domain that uses them. Either one asserts both domains' link resets at once, which clear both ends of every toggle pair. Each compare of a pair is taken only into a register on the same link reset, which clears a pulse caught during the assertion before the next edge, and the shadow configuration and map data are used two pclk edges after they are taken, within which the print link reset clears the qualifier after hresetn has cleared the register file. A reset of one domain alone is therefore never taken as a request, acknowledge or event."

[[crossing]]
scheme = "synchroniser"
from   = ["u_cfg_cdc.start_toggle", "u_cfg_cdc.map_toggle", "u_cfg_cdc.start_ack_toggle", "u_cfg_cdc.map_ack_toggle", "u_cfg_cdc.event_toggle", "u_cfg_cdc.busy_level", "u_cfg_cdc.print_ready"]
reason = "toggle requests, acknowledges and events, and the busy and ready levels, each through a pdp_sync two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_ahb_regs.job_lines", "u_ahb_regs.reg_weights", "u_ahb_regs.reg_threshold", "u_ahb_regs.reg_dither_mask", "u_ahb_regs.reg_dither_seed", "u_ahb_regs.reg_weak_gain", "u_ahb_regs.reg_skew_extra", "u_ahb_regs.reg_rot_step", "u_ahb_regs.die_stagger", "u_ahb_regs.die_offset", "u_ahb_regs.die_start_addr", "u_ahb_regs.die_blank", "u_ahb_regs.ramp_word"]
reason = "configuration held still from the START write until the print side acknowledges, loaded into the shadow registers under the synchronized START toggle"

[[crossing]]
scheme = "qualified"
from   = ["u_cfg_cdc.map_write_hold", "u_cfg_cdc.map_addr_hold", "u_cfg_cdc.map_wdata_hold", "u_cfg_cdc.map_rdata_hold"]
reason = "map access data held still across the toggle handshake, taken under the synchronized request or acknowledge"
