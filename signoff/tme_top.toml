# ============================================================================
# tme_top.toml                  Sign-off configuration of the top level
# ============================================================================

include = "signoff/tme_top.limits.toml"
design  = "design.json"
patience = 4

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
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped after the floorplan and chains are stitched after placement"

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

[[timing.port]]
name      = ["s_axil_*"]
modes     = ["shift"]
input_ns  = [0.0, 0.800]
output_ns = [0.0, 0.800]
