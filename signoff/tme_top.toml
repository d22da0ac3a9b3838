# ============================================================================
# tme_top.toml                  Sign-off configuration of the top level
# ============================================================================

include = "signoff/tme_top.limits.toml"
design  = "design.json"
patience = 4

# axil_clk is clk / 2 from the same generator and rises with every other
# rising edge of clk, so paths between the two are synchronous.
related_clocks = [["axil_clk", "clk"]]

[files]
synth = "build/tme_top/synth/tme_top.v"
odb   = "build/tme_top/final/tme_top.odb"
gds   = "build/tme_top/final/tme_top.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/tme_top/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/tme_top/shift.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/tme_top/capture.sdc"]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name  = "fakeram7_256x256"
model = ["tb/models/fakeram7_256x256.v"]

[[macro]]
name = "tme_tile"
lef  = "build/tme_tile/views/tme_tile.lef"
gds  = "build/tme_tile/final/tme_tile.gds"
lib  = { slow = "build/tme_tile/views/tme_tile_SS.lib", fast = "build/tme_tile/views/tme_tile_FF.lib", typical = "build/tme_tile/views/tme_tile_TT.lib" }

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, "SDFH*/SE" = 0, "tme_tile/scan_in*" = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped after the floorplan and chains are stitched after placement. Every swapped flop takes se (scan_en and scan_mode registered on clk), which is low in functional mode, so its SE is held low. The tiles' scan inputs carry the stitched chains only in shift, and synthesis ties them low"

# ----------------------------------------------------------------------------
# Netlist structure
# ----------------------------------------------------------------------------

[[allow]]
what   = "constant_output"
names  = ["m_res_tdata[45]", "m_res_tdata[46]", "m_res_tdata[47]",
          "m_res_tdata[60]", "m_res_tdata[61]", "m_res_tdata[62]"]
reason = "result beat bits 47:45 and 62:60 are always zero (Waratah-TME Interface Specification, section 3)"

[[allow]]
what   = "constant_output"
names  = ["s_axil_bresp[0]", "s_axil_rresp[0]"]
reason = "the only responses are OKAY (0) and SLVERR (2), so bit 0 of both responses is always low (Waratah-TME Interface Specification, section 7)"

[[allow]]
what   = "unread_input"
names  = ["s_axil_awaddr[0]", "s_axil_awaddr[1]", "s_axil_araddr[0]", "s_axil_araddr[1]"]
reason = "every register is a 32-bit word and address bits 1:0 are ignored (Waratah-TME Interface Specification, section 7)"

[[allow]]
what   = "unread_input"
names  = ["s_axil_wdata[16]", "s_axil_wdata[17]", "s_axil_wdata[18]", "s_axil_wdata[19]",
          "s_axil_wdata[20]", "s_axil_wdata[21]", "s_axil_wdata[22]", "s_axil_wdata[23]",
          "s_axil_wdata[24]", "s_axil_wdata[25]", "s_axil_wdata[26]", "s_axil_wdata[27]",
          "s_axil_wdata[28]", "s_axil_wdata[29]", "s_axil_wdata[30]", "s_axil_wdata[31]"]
reason = "no register has a writable bit above bit 15 (CONTROL bit 0, ERROR bits 15:8 and 2:0, WITHDRAW bits 12:0), and unlisted bits are ignored on write (Waratah-TME Interface Specification, section 6)"

[[allow]]
what   = "unread_input"
names  = ["s_axil_wstrb[2]", "s_axil_wstrb[3]"]
reason = "strobes act per byte on CONTROL and ERROR, whose writable bits lie in bytes 0 and 1, and a WITHDRAW write ignores them (Waratah-TME Interface Specification, section 7)"

[[allow]]
what   = "unread_input"
names  = ["s_hdr_tdata[96]", "s_hdr_tdata[97]", "s_hdr_tdata[98]", "s_hdr_tdata[99]",
          "s_hdr_tdata[100]", "s_hdr_tdata[101]", "s_hdr_tdata[102]", "s_hdr_tdata[103]",
          "s_hdr_tdata[104]", "s_hdr_tdata[105]", "s_hdr_tdata[106]", "s_hdr_tdata[107]",
          "s_hdr_tdata[108]", "s_hdr_tdata[109]", "s_hdr_tdata[110]", "s_hdr_tdata[111]",
          "s_hdr_tdata[112]", "s_hdr_tdata[113]", "s_hdr_tdata[114]", "s_hdr_tdata[115]",
          "s_hdr_tdata[116]", "s_hdr_tdata[117]", "s_hdr_tdata[118]", "s_hdr_tdata[119]",
          "s_hdr_tdata[120]", "s_hdr_tdata[121]", "s_hdr_tdata[122]", "s_hdr_tdata[123]",
          "s_hdr_tdata[124]", "s_hdr_tdata[125]", "s_hdr_tdata[126]", "s_hdr_tdata[127]"]
reason = "header beat bits 127:96 are reserved and ignored (Waratah-TME Interface Specification, section 3)"

# ----------------------------------------------------------------------------
# Clock-domain crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["scan_cfg"]
to     = ["u_clk_ctrl.u_cfg_sync.meta"]
reason = "the SCAN_CFG update stage (tck) enters clk through the two-flop synchronizers of clk_ctrl. The SDC holds each bit to one clk period, so a field settles within one sampling cycle, and the phases are taken only while se is low"

[[crossing]]
scheme = "synchroniser"
from   = ["core_rst_n"]
to     = ["u_tap.u_core_sync.meta"]
reason = "bit 7 of the TAP STATUS register (core domain in reset) enters tck through the TAP's own two-flop synchronizer"

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
modes  = ["func"]
reason = "rst_n is asynchronous and enters only two-flop synchronizers, which synchronize assertion and release: u_core_rst_sync on clk, whose registered output the core domain takes as a synchronous reset, and the register clock switch's own synchronizer on axil_clk, which resets the switch to axil_clk (Waratah-TME Specification, section 5)"

[[crossing]]
scheme = "reset"
from   = ["axil_rst_n"]
modes  = ["func"]
reason = "axil_rst_n is asynchronous and enters only the two-flop synchronizer of u_axil_rst_sync, which synchronizes assertion and release. The register domain takes its registered output as a synchronous reset (Waratah-TME Specification, section 5)"

[[crossing]]
scheme = "synchroniser"
from   = ["se"]
to     = ["u_tap.u_core_sync.meta"]
reason = "bit 1 of the TAP STATUS register (se, the registered internal scan enable) enters tck through the TAP's own two-flop synchronizer, beside bits 0 and 7 (Waratah-TME Interface Specification, section 8). The crossing is seen in capture, the one mode in which se is free"

[[crossing]]
scheme = "other"
from   = ["rst_n", "axil_rst_n"]
modes  = ["capture"]
reason = "capture has no reset bypass, so both resets enter the same two-flop synchronizers as in func. In capture se is free, so the second stage of the register domain's synchronizer (u_axil_rst_sync.synced_n, a scan flop) shows its scan mux, whose other input is the chain's previous flop; se changes only in the quiet windows, with every gate closed, and every capture edge finds it low (Waratah-TME Test Notes, section 2.2), so the mux passes the first stage as in func, where this entry's chains are verified as a reset scheme"

[[crossing]]
scheme = "other"
from   = ["tap_trst_n"]
reason = "tap_trst_n is the TRST* of IEEE 1149.1 and clears the TAP controller, the instruction register, the SCAN_CFG update stage and TDO asynchronously. In Test-Logic-Reset with TMS high, as that standard asks while TRST* rises, each of these flops takes its reset value again on every tck edge, so a release close to an edge changes nothing"

# ----------------------------------------------------------------------------
# Port drivers, loads and shift-mode budgets
# ----------------------------------------------------------------------------

# Every input is driven by BUFx2 and every output carries 4 fF in all modes.
[[timing.port]]
name    = "*"
driver  = "BUFx2_ASAP7_75t_R"
load_ff = 4

# In shift the functional ports keep their functional budgets, so the shift
# checks see the same boundary as func and capture.
[[timing.port]]
name      = ["s_hdr_*", "s_ent_*", "m_res_*", "scan_*"]
modes     = ["shift"]
input_ns  = [0.0, 0.445]
output_ns = [0.0, 0.400]

# Outside shift the chains carry no function, and the tester holds scan_in
# steady and reads scan_out only in shift, so the chain ports have a token
# outside delay of 100 ps in func and capture.
[[timing.port]]
name      = ["scan_in*", "scan_out*"]
modes     = ["func", "capture"]
input_ns  = [0.0, 0.1]
output_ns = [0.0, 0.1]

# scan_en is free only in capture, where the tester starts each change into
# shift, and it keeps its budget of 445 ps there.
[[timing.port]]
name     = ["scan_en"]
modes    = ["capture"]
input_ns = [0.0, 0.445]

[[timing.port]]
name      = ["s_axil_*"]
modes     = ["shift"]
input_ns  = [0.0, 0.800]
output_ns = [0.0, 0.800]

# ----------------------------------------------------------------------------
# Supply feed points
# ----------------------------------------------------------------------------

# Written by flow/tme_top/bumps.tcl (make top-bumps) from the top's M9 mesh
# of the 452 x 368 um die: 63 bumps (9 x 7) at 50 um pitch, VDD and VSS
# alternating, each feeding the M9 straps of its rail under its 16 um pad at
# three points.
[power]
sources.VDD = [
    ["M9", 33.500, 29.000],
    ["M9", 33.500, 34.000],
    ["M9", 33.500, 39.000],
    ["M9", 23.500, 29.000],
    ["M9", 23.500, 34.000],
    ["M9", 23.500, 39.000],
    ["M9", 33.500, 129.000],
    ["M9", 33.500, 134.000],
    ["M9", 33.500, 139.000],
    ["M9", 23.500, 129.000],
    ["M9", 23.500, 134.000],
    ["M9", 23.500, 139.000],
    ["M9", 33.500, 229.000],
    ["M9", 33.500, 234.000],
    ["M9", 33.500, 239.000],
    ["M9", 23.500, 229.000],
    ["M9", 23.500, 234.000],
    ["M9", 23.500, 239.000],
    ["M9", 33.500, 329.000],
    ["M9", 33.500, 334.000],
    ["M9", 33.500, 339.000],
    ["M9", 23.500, 329.000],
    ["M9", 23.500, 334.000],
    ["M9", 23.500, 339.000],
    ["M9", 83.500, 79.000],
    ["M9", 83.500, 84.000],
    ["M9", 83.500, 89.000],
    ["M9", 73.500, 79.000],
    ["M9", 73.500, 84.000],
    ["M9", 73.500, 89.000],
    ["M9", 83.500, 179.000],
    ["M9", 83.500, 184.000],
    ["M9", 83.500, 189.000],
    ["M9", 73.500, 179.000],
    ["M9", 73.500, 184.000],
    ["M9", 73.500, 189.000],
    ["M9", 83.500, 279.000],
    ["M9", 83.500, 284.000],
    ["M9", 83.500, 289.000],
    ["M9", 73.500, 279.000],
    ["M9", 73.500, 284.000],
    ["M9", 73.500, 289.000],
    ["M9", 133.500, 29.000],
    ["M9", 133.500, 34.000],
    ["M9", 133.500, 39.000],
    ["M9", 123.500, 29.000],
    ["M9", 123.500, 34.000],
    ["M9", 123.500, 39.000],
    ["M9", 133.500, 129.000],
    ["M9", 133.500, 134.000],
    ["M9", 133.500, 139.000],
    ["M9", 123.500, 129.000],
    ["M9", 123.500, 134.000],
    ["M9", 123.500, 139.000],
    ["M9", 133.500, 229.000],
    ["M9", 133.500, 234.000],
    ["M9", 133.500, 239.000],
    ["M9", 123.500, 229.000],
    ["M9", 123.500, 234.000],
    ["M9", 123.500, 239.000],
    ["M9", 133.500, 329.000],
    ["M9", 133.500, 334.000],
    ["M9", 133.500, 339.000],
    ["M9", 123.500, 329.000],
    ["M9", 123.500, 334.000],
    ["M9", 123.500, 339.000],
    ["M9", 183.500, 79.000],
    ["M9", 183.500, 84.000],
    ["M9", 183.500, 89.000],
    ["M9", 173.500, 79.000],
    ["M9", 173.500, 84.000],
    ["M9", 173.500, 89.000],
    ["M9", 183.500, 179.000],
    ["M9", 183.500, 184.000],
    ["M9", 183.500, 189.000],
    ["M9", 173.500, 179.000],
    ["M9", 173.500, 184.000],
    ["M9", 173.500, 189.000],
    ["M9", 183.500, 279.000],
    ["M9", 183.500, 284.000],
    ["M9", 183.500, 289.000],
    ["M9", 173.500, 279.000],
    ["M9", 173.500, 284.000],
    ["M9", 173.500, 289.000],
    ["M9", 233.500, 29.000],
    ["M9", 233.500, 34.000],
    ["M9", 233.500, 39.000],
    ["M9", 223.500, 29.000],
    ["M9", 223.500, 34.000],
    ["M9", 223.500, 39.000],
    ["M9", 233.500, 129.000],
    ["M9", 233.500, 134.000],
    ["M9", 233.500, 139.000],
    ["M9", 223.500, 129.000],
    ["M9", 223.500, 134.000],
    ["M9", 223.500, 139.000],
    ["M9", 233.500, 229.000],
    ["M9", 233.500, 234.000],
    ["M9", 233.500, 239.000],
    ["M9", 223.500, 229.000],
    ["M9", 223.500, 234.000],
    ["M9", 223.500, 239.000],
    ["M9", 233.500, 329.000],
    ["M9", 233.500, 334.000],
    ["M9", 233.500, 339.000],
    ["M9", 223.500, 329.000],
    ["M9", 223.500, 334.000],
    ["M9", 223.500, 339.000],
    ["M9", 283.500, 79.000],
    ["M9", 283.500, 84.000],
    ["M9", 283.500, 89.000],
    ["M9", 273.500, 79.000],
    ["M9", 273.500, 84.000],
    ["M9", 273.500, 89.000],
    ["M9", 283.500, 179.000],
    ["M9", 283.500, 184.000],
    ["M9", 283.500, 189.000],
    ["M9", 273.500, 179.000],
    ["M9", 273.500, 184.000],
    ["M9", 273.500, 189.000],
    ["M9", 283.500, 279.000],
    ["M9", 283.500, 284.000],
    ["M9", 283.500, 289.000],
    ["M9", 273.500, 279.000],
    ["M9", 273.500, 284.000],
    ["M9", 273.500, 289.000],
    ["M9", 333.500, 29.000],
    ["M9", 333.500, 34.000],
    ["M9", 333.500, 39.000],
    ["M9", 323.500, 29.000],
    ["M9", 323.500, 34.000],
    ["M9", 323.500, 39.000],
    ["M9", 333.500, 129.000],
    ["M9", 333.500, 134.000],
    ["M9", 333.500, 139.000],
    ["M9", 323.500, 129.000],
    ["M9", 323.500, 134.000],
    ["M9", 323.500, 139.000],
    ["M9", 333.500, 229.000],
    ["M9", 333.500, 234.000],
    ["M9", 333.500, 239.000],
    ["M9", 323.500, 229.000],
    ["M9", 323.500, 234.000],
    ["M9", 323.500, 239.000],
    ["M9", 333.500, 329.000],
    ["M9", 333.500, 334.000],
    ["M9", 333.500, 339.000],
    ["M9", 323.500, 329.000],
    ["M9", 323.500, 334.000],
    ["M9", 323.500, 339.000],
    ["M9", 383.500, 79.000],
    ["M9", 383.500, 84.000],
    ["M9", 383.500, 89.000],
    ["M9", 373.500, 79.000],
    ["M9", 373.500, 84.000],
    ["M9", 373.500, 89.000],
    ["M9", 383.500, 179.000],
    ["M9", 383.500, 184.000],
    ["M9", 383.500, 189.000],
    ["M9", 373.500, 179.000],
    ["M9", 373.500, 184.000],
    ["M9", 373.500, 189.000],
    ["M9", 383.500, 279.000],
    ["M9", 383.500, 284.000],
    ["M9", 383.500, 289.000],
    ["M9", 373.500, 279.000],
    ["M9", 373.500, 284.000],
    ["M9", 373.500, 289.000],
    ["M9", 433.500, 29.000],
    ["M9", 433.500, 34.000],
    ["M9", 433.500, 39.000],
    ["M9", 423.500, 29.000],
    ["M9", 423.500, 34.000],
    ["M9", 423.500, 39.000],
    ["M9", 433.500, 129.000],
    ["M9", 433.500, 134.000],
    ["M9", 433.500, 139.000],
    ["M9", 423.500, 129.000],
    ["M9", 423.500, 134.000],
    ["M9", 423.500, 139.000],
    ["M9", 433.500, 229.000],
    ["M9", 433.500, 234.000],
    ["M9", 433.500, 239.000],
    ["M9", 423.500, 229.000],
    ["M9", 423.500, 234.000],
    ["M9", 423.500, 239.000],
    ["M9", 433.500, 329.000],
    ["M9", 433.500, 334.000],
    ["M9", 433.500, 339.000],
    ["M9", 423.500, 329.000],
    ["M9", 423.500, 334.000],
    ["M9", 423.500, 339.000]
]
sources.VSS = [
    ["M9", 28.500, 79.000],
    ["M9", 28.500, 84.000],
    ["M9", 28.500, 89.000],
    ["M9", 18.500, 79.000],
    ["M9", 18.500, 84.000],
    ["M9", 18.500, 89.000],
    ["M9", 28.500, 179.000],
    ["M9", 28.500, 184.000],
    ["M9", 28.500, 189.000],
    ["M9", 18.500, 179.000],
    ["M9", 18.500, 184.000],
    ["M9", 18.500, 189.000],
    ["M9", 28.500, 279.000],
    ["M9", 28.500, 284.000],
    ["M9", 28.500, 289.000],
    ["M9", 18.500, 279.000],
    ["M9", 18.500, 284.000],
    ["M9", 18.500, 289.000],
    ["M9", 78.500, 29.000],
    ["M9", 78.500, 34.000],
    ["M9", 78.500, 39.000],
    ["M9", 68.500, 29.000],
    ["M9", 68.500, 34.000],
    ["M9", 68.500, 39.000],
    ["M9", 78.500, 129.000],
    ["M9", 78.500, 134.000],
    ["M9", 78.500, 139.000],
    ["M9", 68.500, 129.000],
    ["M9", 68.500, 134.000],
    ["M9", 68.500, 139.000],
    ["M9", 78.500, 229.000],
    ["M9", 78.500, 234.000],
    ["M9", 78.500, 239.000],
    ["M9", 68.500, 229.000],
    ["M9", 68.500, 234.000],
    ["M9", 68.500, 239.000],
    ["M9", 78.500, 329.000],
    ["M9", 78.500, 334.000],
    ["M9", 78.500, 339.000],
    ["M9", 68.500, 329.000],
    ["M9", 68.500, 334.000],
    ["M9", 68.500, 339.000],
    ["M9", 128.500, 79.000],
    ["M9", 128.500, 84.000],
    ["M9", 128.500, 89.000],
    ["M9", 118.500, 79.000],
    ["M9", 118.500, 84.000],
    ["M9", 118.500, 89.000],
    ["M9", 128.500, 179.000],
    ["M9", 128.500, 184.000],
    ["M9", 128.500, 189.000],
    ["M9", 118.500, 179.000],
    ["M9", 118.500, 184.000],
    ["M9", 118.500, 189.000],
    ["M9", 128.500, 279.000],
    ["M9", 128.500, 284.000],
    ["M9", 128.500, 289.000],
    ["M9", 118.500, 279.000],
    ["M9", 118.500, 284.000],
    ["M9", 118.500, 289.000],
    ["M9", 178.500, 29.000],
    ["M9", 178.500, 34.000],
    ["M9", 178.500, 39.000],
    ["M9", 168.500, 29.000],
    ["M9", 168.500, 34.000],
    ["M9", 168.500, 39.000],
    ["M9", 178.500, 129.000],
    ["M9", 178.500, 134.000],
    ["M9", 178.500, 139.000],
    ["M9", 168.500, 129.000],
    ["M9", 168.500, 134.000],
    ["M9", 168.500, 139.000],
    ["M9", 178.500, 229.000],
    ["M9", 178.500, 234.000],
    ["M9", 178.500, 239.000],
    ["M9", 168.500, 229.000],
    ["M9", 168.500, 234.000],
    ["M9", 168.500, 239.000],
    ["M9", 178.500, 329.000],
    ["M9", 178.500, 334.000],
    ["M9", 178.500, 339.000],
    ["M9", 168.500, 329.000],
    ["M9", 168.500, 334.000],
    ["M9", 168.500, 339.000],
    ["M9", 228.500, 79.000],
    ["M9", 228.500, 84.000],
    ["M9", 228.500, 89.000],
    ["M9", 218.500, 79.000],
    ["M9", 218.500, 84.000],
    ["M9", 218.500, 89.000],
    ["M9", 228.500, 179.000],
    ["M9", 228.500, 184.000],
    ["M9", 228.500, 189.000],
    ["M9", 218.500, 179.000],
    ["M9", 218.500, 184.000],
    ["M9", 218.500, 189.000],
    ["M9", 228.500, 279.000],
    ["M9", 228.500, 284.000],
    ["M9", 228.500, 289.000],
    ["M9", 218.500, 279.000],
    ["M9", 218.500, 284.000],
    ["M9", 218.500, 289.000],
    ["M9", 278.500, 29.000],
    ["M9", 278.500, 34.000],
    ["M9", 278.500, 39.000],
    ["M9", 268.500, 29.000],
    ["M9", 268.500, 34.000],
    ["M9", 268.500, 39.000],
    ["M9", 278.500, 129.000],
    ["M9", 278.500, 134.000],
    ["M9", 278.500, 139.000],
    ["M9", 268.500, 129.000],
    ["M9", 268.500, 134.000],
    ["M9", 268.500, 139.000],
    ["M9", 278.500, 229.000],
    ["M9", 278.500, 234.000],
    ["M9", 278.500, 239.000],
    ["M9", 268.500, 229.000],
    ["M9", 268.500, 234.000],
    ["M9", 268.500, 239.000],
    ["M9", 278.500, 329.000],
    ["M9", 278.500, 334.000],
    ["M9", 278.500, 339.000],
    ["M9", 268.500, 329.000],
    ["M9", 268.500, 334.000],
    ["M9", 268.500, 339.000],
    ["M9", 328.500, 79.000],
    ["M9", 328.500, 84.000],
    ["M9", 328.500, 89.000],
    ["M9", 318.500, 79.000],
    ["M9", 318.500, 84.000],
    ["M9", 318.500, 89.000],
    ["M9", 328.500, 179.000],
    ["M9", 328.500, 184.000],
    ["M9", 328.500, 189.000],
    ["M9", 318.500, 179.000],
    ["M9", 318.500, 184.000],
    ["M9", 318.500, 189.000],
    ["M9", 328.500, 279.000],
    ["M9", 328.500, 284.000],
    ["M9", 328.500, 289.000],
    ["M9", 318.500, 279.000],
    ["M9", 318.500, 284.000],
    ["M9", 318.500, 289.000],
    ["M9", 378.500, 29.000],
    ["M9", 378.500, 34.000],
    ["M9", 378.500, 39.000],
    ["M9", 368.500, 29.000],
    ["M9", 368.500, 34.000],
    ["M9", 368.500, 39.000],
    ["M9", 378.500, 129.000],
    ["M9", 378.500, 134.000],
    ["M9", 378.500, 139.000],
    ["M9", 368.500, 129.000],
    ["M9", 368.500, 134.000],
    ["M9", 368.500, 139.000],
    ["M9", 378.500, 229.000],
    ["M9", 378.500, 234.000],
    ["M9", 378.500, 239.000],
    ["M9", 368.500, 229.000],
    ["M9", 368.500, 234.000],
    ["M9", 368.500, 239.000],
    ["M9", 378.500, 329.000],
    ["M9", 378.500, 334.000],
    ["M9", 378.500, 339.000],
    ["M9", 368.500, 329.000],
    ["M9", 368.500, 334.000],
    ["M9", 368.500, 339.000],
    ["M9", 428.500, 79.000],
    ["M9", 428.500, 84.000],
    ["M9", 428.500, 89.000],
    ["M9", 418.500, 79.000],
    ["M9", 418.500, 84.000],
    ["M9", 418.500, 89.000],
    ["M9", 428.500, 179.000],
    ["M9", 428.500, 184.000],
    ["M9", 428.500, 189.000],
    ["M9", 418.500, 179.000],
    ["M9", 418.500, 184.000],
    ["M9", 418.500, 189.000],
    ["M9", 428.500, 279.000],
    ["M9", 428.500, 284.000],
    ["M9", 428.500, 289.000],
    ["M9", 418.500, 279.000],
    ["M9", 418.500, 284.000],
    ["M9", 418.500, 289.000]
]
