# ============================================================================
# romansh_pdp.toml : sign-off configuration of romansh_pdp
# ============================================================================

include = "signoff/romansh_pdp.limits.toml"
design  = "design.json"

# A placed stage can be judged with -D stage=6_detail_place
[vars]
stage = "final"

[files]
synth = "build/flow/base/synth/romansh_pdp.v"
def   = "build/flow/base/$stage.def"
gds   = "build/flow/base/final.gds"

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
# Power
# ----------------------------------------------------------------------------

# Feed points at the met5 strap ends on the west and east edges, below the
# north strip line, as the power grid stage writes them (power_sources.toml).
# They follow the outline: copy them again whenever it changes.
[power]
sources.VDD = [
  ["met5", 2.000, 1479.680], ["met5", 2505.920, 1479.680],
  ["met5", 2.000, 1452.480], ["met5", 2505.920, 1452.480],
  ["met5", 2.000, 1425.280], ["met5", 2505.920, 1425.280],
  ["met5", 2.000, 1398.080], ["met5", 2505.920, 1398.080],
  ["met5", 2.000, 1370.880], ["met5", 2505.920, 1370.880],
  ["met5", 2.000, 1343.680], ["met5", 2505.920, 1343.680],
  ["met5", 2.000, 1316.480], ["met5", 2505.920, 1316.480],
  ["met5", 2.000, 1289.280], ["met5", 2505.920, 1289.280],
  ["met5", 2.000, 1262.080], ["met5", 2505.920, 1262.080],
  ["met5", 2.000, 1234.880], ["met5", 2505.920, 1234.880],
  ["met5", 2.000, 1207.680], ["met5", 2505.920, 1207.680],
  ["met5", 2.000, 1180.480], ["met5", 2505.920, 1180.480],
  ["met5", 2.000, 1153.280], ["met5", 2505.920, 1153.280],
  ["met5", 2.000, 1126.080], ["met5", 2505.920, 1126.080],
  ["met5", 2.000, 1098.880], ["met5", 2505.920, 1098.880],
  ["met5", 2.000, 1071.680], ["met5", 2505.920, 1071.680],
  ["met5", 2.000, 1044.480], ["met5", 2505.920, 1044.480],
  ["met5", 2.000, 1017.280], ["met5", 2505.920, 1017.280],
  ["met5", 2.000, 990.080], ["met5", 2505.920, 990.080],
  ["met5", 2.000, 962.880], ["met5", 2505.920, 962.880],
  ["met5", 2.000, 935.680], ["met5", 2505.920, 935.680],
  ["met5", 2.000, 908.480], ["met5", 2505.920, 908.480],
  ["met5", 2.000, 881.280], ["met5", 2505.920, 881.280],
  ["met5", 2.000, 854.080], ["met5", 2505.920, 854.080],
  ["met5", 2.000, 826.880], ["met5", 2505.920, 826.880],
  ["met5", 2.000, 799.680], ["met5", 2505.920, 799.680],
  ["met5", 2.000, 772.480], ["met5", 2505.920, 772.480],
  ["met5", 2.000, 745.280], ["met5", 2505.920, 745.280],
  ["met5", 2.000, 718.080], ["met5", 2505.920, 718.080],
  ["met5", 2.000, 690.880], ["met5", 2505.920, 690.880],
  ["met5", 2.000, 663.680], ["met5", 2505.920, 663.680],
  ["met5", 2.000, 636.480], ["met5", 2505.920, 636.480],
  ["met5", 2.000, 609.280], ["met5", 2505.920, 609.280],
  ["met5", 2.000, 582.080], ["met5", 2505.920, 582.080],
  ["met5", 2.000, 554.880], ["met5", 2505.920, 554.880],
  ["met5", 2.000, 527.680], ["met5", 2505.920, 527.680],
  ["met5", 2.000, 500.480], ["met5", 2505.920, 500.480],
  ["met5", 2.000, 473.280], ["met5", 2505.920, 473.280],
  ["met5", 2.000, 446.080], ["met5", 2505.920, 446.080],
  ["met5", 2.000, 418.880], ["met5", 2505.920, 418.880],
  ["met5", 2.000, 391.680], ["met5", 2505.920, 391.680],
  ["met5", 2.000, 364.480], ["met5", 2505.920, 364.480],
  ["met5", 2.000, 337.280], ["met5", 2505.920, 337.280],
  ["met5", 2.000, 310.080], ["met5", 2505.920, 310.080],
  ["met5", 2.000, 282.880], ["met5", 2505.920, 282.880],
  ["met5", 2.000, 255.680], ["met5", 2505.920, 255.680],
  ["met5", 2.000, 228.480], ["met5", 2505.920, 228.480],
  ["met5", 2.000, 201.280], ["met5", 2505.920, 201.280],
  ["met5", 2.000, 174.080], ["met5", 2505.920, 174.080],
  ["met5", 2.000, 146.880], ["met5", 2505.920, 146.880],
  ["met5", 2.000, 119.680], ["met5", 2505.920, 119.680],
  ["met5", 2.000, 92.480], ["met5", 2505.920, 92.480],
  ["met5", 2.000, 65.280], ["met5", 2505.920, 65.280],
  ["met5", 2.000, 38.080], ["met5", 2505.920, 38.080],
]
sources.VSS = [
  ["met5", 2.000, 1493.280], ["met5", 2505.920, 1493.280],
  ["met5", 2.000, 1466.080], ["met5", 2505.920, 1466.080],
  ["met5", 2.000, 1438.880], ["met5", 2505.920, 1438.880],
  ["met5", 2.000, 1411.680], ["met5", 2505.920, 1411.680],
  ["met5", 2.000, 1384.480], ["met5", 2505.920, 1384.480],
  ["met5", 2.000, 1357.280], ["met5", 2505.920, 1357.280],
  ["met5", 2.000, 1330.080], ["met5", 2505.920, 1330.080],
  ["met5", 2.000, 1302.880], ["met5", 2505.920, 1302.880],
  ["met5", 2.000, 1275.680], ["met5", 2505.920, 1275.680],
  ["met5", 2.000, 1248.480], ["met5", 2505.920, 1248.480],
  ["met5", 2.000, 1221.280], ["met5", 2505.920, 1221.280],
  ["met5", 2.000, 1194.080], ["met5", 2505.920, 1194.080],
  ["met5", 2.000, 1166.880], ["met5", 2505.920, 1166.880],
  ["met5", 2.000, 1139.680], ["met5", 2505.920, 1139.680],
  ["met5", 2.000, 1112.480], ["met5", 2505.920, 1112.480],
  ["met5", 2.000, 1085.280], ["met5", 2505.920, 1085.280],
  ["met5", 2.000, 1058.080], ["met5", 2505.920, 1058.080],
  ["met5", 2.000, 1030.880], ["met5", 2505.920, 1030.880],
  ["met5", 2.000, 1003.680], ["met5", 2505.920, 1003.680],
  ["met5", 2.000, 976.480], ["met5", 2505.920, 976.480],
  ["met5", 2.000, 949.280], ["met5", 2505.920, 949.280],
  ["met5", 2.000, 922.080], ["met5", 2505.920, 922.080],
  ["met5", 2.000, 894.880], ["met5", 2505.920, 894.880],
  ["met5", 2.000, 867.680], ["met5", 2505.920, 867.680],
  ["met5", 2.000, 840.480], ["met5", 2505.920, 840.480],
  ["met5", 2.000, 813.280], ["met5", 2505.920, 813.280],
  ["met5", 2.000, 786.080], ["met5", 2505.920, 786.080],
  ["met5", 2.000, 758.880], ["met5", 2505.920, 758.880],
  ["met5", 2.000, 731.680], ["met5", 2505.920, 731.680],
  ["met5", 2.000, 704.480], ["met5", 2505.920, 704.480],
  ["met5", 2.000, 677.280], ["met5", 2505.920, 677.280],
  ["met5", 2.000, 650.080], ["met5", 2505.920, 650.080],
  ["met5", 2.000, 622.880], ["met5", 2505.920, 622.880],
  ["met5", 2.000, 595.680], ["met5", 2505.920, 595.680],
  ["met5", 2.000, 568.480], ["met5", 2505.920, 568.480],
  ["met5", 2.000, 541.280], ["met5", 2505.920, 541.280],
  ["met5", 2.000, 514.080], ["met5", 2505.920, 514.080],
  ["met5", 2.000, 486.880], ["met5", 2505.920, 486.880],
  ["met5", 2.000, 459.680], ["met5", 2505.920, 459.680],
  ["met5", 2.000, 432.480], ["met5", 2505.920, 432.480],
  ["met5", 2.000, 405.280], ["met5", 2505.920, 405.280],
  ["met5", 2.000, 378.080], ["met5", 2505.920, 378.080],
  ["met5", 2.000, 350.880], ["met5", 2505.920, 350.880],
  ["met5", 2.000, 323.680], ["met5", 2505.920, 323.680],
  ["met5", 2.000, 296.480], ["met5", 2505.920, 296.480],
  ["met5", 2.000, 269.280], ["met5", 2505.920, 269.280],
  ["met5", 2.000, 242.080], ["met5", 2505.920, 242.080],
  ["met5", 2.000, 214.880], ["met5", 2505.920, 214.880],
  ["met5", 2.000, 187.680], ["met5", 2505.920, 187.680],
  ["met5", 2.000, 160.480], ["met5", 2505.920, 160.480],
  ["met5", 2.000, 133.280], ["met5", 2505.920, 133.280],
  ["met5", 2.000, 106.080], ["met5", 2505.920, 106.080],
  ["met5", 2.000, 78.880], ["met5", 2505.920, 78.880],
  ["met5", 2.000, 51.680], ["met5", 2505.920, 51.680],
  ["met5", 2.000, 24.480], ["met5", 2505.920, 24.480],
]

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

[[crossing]]
scheme = "reset"
from   = ["prst_n", "hresetn"]
modes  = ["func"]
reason = "asynchronous resets, released through a two-flop reset synchronizer in each domain that uses them"

[[crossing]]
scheme = "synchroniser"
from   = ["u_cfg_cdc.start_toggle", "u_cfg_cdc.map_toggle", "u_cfg_cdc.start_ack_toggle", "u_cfg_cdc.map_ack_toggle", "u_cfg_cdc.event_toggle", "u_cfg_cdc.busy_level", "u_cfg_cdc.print_ready"]
reason = "toggle requests, acknowledges and events, and the busy and ready levels, each through a pdp_sync two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_ahb_regs.job_lines", "u_ahb_regs.reg_weights", "u_ahb_regs.reg_threshold", "u_ahb_regs.reg_dither_mask", "u_ahb_regs.reg_dither_seed", "u_ahb_regs.reg_weak_gain", "u_ahb_regs.reg_skew_extra", "u_ahb_regs.reg_rot_step", "u_ahb_regs.die_stagger", "u_ahb_regs.die_offset", "u_ahb_regs.die_start_addr", "u_ahb_regs.ramp_word"]
reason = "configuration held still from the START write until the print side acknowledges, loaded into the shadow registers under the synchronized START toggle"

[[crossing]]
scheme = "qualified"
from   = ["u_cfg_cdc.map_write_hold", "u_cfg_cdc.map_addr_hold", "u_cfg_cdc.map_wdata_hold", "u_cfg_cdc.map_rdata_hold"]
reason = "map access data held still across the toggle handshake, taken under the synchronized request or acknowledge"
