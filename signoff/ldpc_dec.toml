# LDPC decoder partition: sign-off configuration

include = "signoff/ldpc_dec.limits.toml"
design  = "designs/ldpc_dec.json"

[files]
synth = "build/ldpc_dec/synth/ldpc_dec.v"
def   = "build/ldpc_dec/eco.def"
gds   = "build/ldpc_dec/final/ldpc_dec.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

# One constraint file; sign-off names the mode in SIGNOFF_MODE
[[mode]]
name = "func"
sdc  = ["constraints/ldpc_dec.sdc"]

# The BIST enable selects the macros' BIST ports, whose timing the macros'
# Liberty gives without condition, so mbist has the functional constraints
[[mode]]
name = "mbist"
sdc  = ["constraints/ldpc_dec.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/ldpc_dec.sdc"]

# ----------------------------------------------------------------------------
# Corners: the kit's three, with the kit's standard-cell Liberty, which the
# flow and the project's timing scripts read too
# ----------------------------------------------------------------------------

[[corner]]
name = "slow_1p08V_125C"
role = "slow"
lib  = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
lib  = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
lib  = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib"]

# ----------------------------------------------------------------------------
# Ports
# ----------------------------------------------------------------------------

# Every port but the clock, the reset and the test controls is registered on
# both sides of the boundary. The top's register and its wire to the pin take
# at most 30% of the period, which leaves 70% inside for the pin's own path.
# The top drives a pin from a buffer or flop and loads it with about 300 um
# of wire and a flop.
[[timing.port]]
name    = "*"
driver  = "sg13g2_buf_4"
load_ff = 50.0

[[timing.port]]
name      = ["ctl_*", "llr_*", "post_rd_en", "post_rd_addr*", "dec_ready", "bist_*", "scan_in*", "rst_n"]
input_pct = [0.0, 30.0]

[[timing.port]]
name       = ["ctl_busy", "ctl_done", "ctl_converged", "ctl_iterations*", "post_rd_valid", "post_rd_data*", "dec_valid", "dec_data*", "dec_last", "dec_error", "dec_phase*", "bist_fail*", "scan_out*"]
output_pct = [0.0, 30.0]

# In shift the pads' 40% comes first, then the pad and the top's buffer tree
[[timing.port]]
name      = ["scan_en"]
modes     = ["shift"]
input_pct = [0.0, 50.0]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
lib  = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C.lib" }

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"
lib  = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_fast_1p32V_m55C.lib" }

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after the first global placement"

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

# The flow builds on the kit's own technology LEF, whose via rules the grid's
# TopMetal1 arrays use; the sign-off command's default LEF lacks them
[platform]
lef = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef", "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef"]

# ----------------------------------------------------------------------------
# Registers that synthesis renames or merges
# ----------------------------------------------------------------------------

# Synthesis splits the edge buffer, the pending flags and the lanes' held
# words into registers of other names and merges equal ones, which the
# register-by-register match cannot follow. The whole netlist is proved equal
# to the RTL by the project's equivalence check (make ldpc_dec-equiv).
[[retimed]]
registers = ["u_edge_buffer.*", "g_lane*", "u_hazard.*", "u_edge_gen.*", "column_written*", "msg_wdata*", "msg_addr*", "llr_rd_addr*", "update_wait*", "write_1_word*"]
reason    = "synthesis renames and merges these registers; make ldpc_dec-equiv proves the whole netlist equal to the RTL"
