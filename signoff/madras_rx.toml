# Madras-RX chip top: sign-off configuration

include = "signoff/madras_rx.limits.toml"
design  = "designs/madras_rx.json"

[files]
synth = "build/madras_rx/synth/madras_rx.v"
def   = "build/madras_rx/eco.def"
gds   = "build/madras_rx/final/madras_rx.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

# One constraint file; sign-off names the mode in SIGNOFF_MODE
[[mode]]
name = "func"
sdc  = ["constraints/madras_rx.sdc"]

# The BIST enable selects the macros' BIST ports, whose timing the macros'
# Liberty gives without condition, so mbist has the functional constraints
[[mode]]
name = "mbist"
sdc  = ["constraints/madras_rx.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/madras_rx.sdc"]

# ----------------------------------------------------------------------------
# Corners: the kit's, with the kit's standard-cell Liberty (the flow's) and
# the pad ring's Liberty at the same core supply
# ----------------------------------------------------------------------------

[[corner]]
name      = "slow_1p08V_125C"
role      = "slow"
lib       = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib"]
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name      = "typ_1p20V_25C"
role      = "typical"
lib       = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"]
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name      = "fast_1p32V_m40C"
role      = "fast"
lib       = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib"]
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# ----------------------------------------------------------------------------
# Kit views, with the pad ring's and the bond pads'
# ----------------------------------------------------------------------------

[platform]
lef = [
    "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef",
    "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef",
    "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lef/sg13g2_io.lef",
    "$FLOW_HOME/platforms/ihp-sg13g2/lef/bondpad_70x70.lef",
]
gds = [
    "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds",
    "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/gds/sg13g2_io.gds",
    "$FLOW_HOME/platforms/ihp-sg13g2/gds/bondpad_70x70.gds",
]
netlist = [
    "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/cdl/sg13g2_stdcell.cdl",
    "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/cdl/sg13g2_io.cdl",
]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
lib  = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C.lib" }

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"
lib  = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_fast_1p32V_m55C.lib" }

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"
lib  = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_fast_1p32V_m55C.lib" }

# The decoder partition, hardened at its own level
[[macro]]
name = "ldpc_dec"
lef  = "build/ldpc_dec/final/ldpc_dec.lef"
gds  = "build/ldpc_dec/final/ldpc_dec.gds"
lib  = { slow = "build/ldpc_dec/final/ldpc_dec_slow.lib", typical = "build/ldpc_dec/final/ldpc_dec_typ.lib", fast = "build/ldpc_dec/final/ldpc_dec_fast.lib" }

# ----------------------------------------------------------------------------
# Pads
# ----------------------------------------------------------------------------

# The board's 10 pF is above the output pad's Liberty limit of 2.1 pF at the
# slow corner, but inside its delay tables, which reach 15 pF
[[timing.macro_pin]]
name   = [
    "u_pad_host_clk/pad", "u_pad_host_data_*/pad", "u_pad_host_valid/pad", "u_pad_host_last/pad",
    "u_pad_host_phase_*/pad", "u_pad_host_error/pad", "u_pad_spi_miso/pad", "u_pad_irq/pad",
    "u_pad_scan_out_*/pad",
]
reason = "board load of 10 pF on an output pad, inside the pad's tables (15 pF) but above its 2.1 pF limit"

# ----------------------------------------------------------------------------
# Port budgets in shift
# ----------------------------------------------------------------------------

# In shift the tester drives and strobes every port against clk, within the
# scan ports' 40% of the period, and changes the functional inputs exactly at
# 40%. The east interface keeps its host_clk budgets, since the divider runs
# in every mode.
[[timing.port]]
name      = ["afe_data*", "afe_phase*", "afe_frame", "spi_cs_n", "spi_mosi", "rst_n"]
modes     = ["shift"]
input_pct = [40.0, 40.0]

[[timing.port]]
name       = ["spi_miso", "irq"]
modes      = ["shift"]
output_pct = [0.0, 40.0]

[[timing.port]]
name      = ["host_data*", "host_valid", "host_last", "host_phase*", "host_error"]
modes     = ["shift"]
output_ns = [-2.0, 14.0]

[[timing.port]]
name     = "host_ready"
modes    = ["shift"]
input_ns = [0.0, 15.0]

# Outside shift scan_in reaches only the scan flops' unselected inputs, and
# keeps the shift budget's share of the period
[[timing.port]]
name      = "scan_in*"
modes     = ["func", "mbist"]
input_pct = [0.0, 40.0]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, "u_core.u_ldpc/scan_in[0]" = 0, "u_core.u_ldpc/scan_in[1]" = 0, "u_core.u_ldpc/scan_in[2]" = 0, "u_core.u_ldpc/scan_in[3]" = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after the first global placement; the stitch drives the partition's scan inputs from the top's chains, and the partition reads them only while scan_en is high"

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

# Sample FIFO pointers, Gray coded
[[crossing]]
scheme = "synchroniser"
from   = ["u_core.u_front_end.u_sample_fifo.wr_gray", "u_core.u_front_end.u_sample_fifo.rd_gray"]
reason = "Gray pointers of the sample FIFO, one bit changes at a time"

# Sample FIFO words, read only below the synchronized write pointer
[[crossing]]
scheme = "qualified"
from   = ["u_core.u_front_end.u_sample_fifo.storage"]
reason = "each word is written before the write pointer that covers it is synchronized"

# SPI request toggles
[[crossing]]
scheme = "synchroniser"
from   = ["u_core.u_spi_regs.read_toggle", "u_core.u_spi_regs.write_toggle"]
reason = "one toggle for each complete SPI read or write request"

# SPI words held while their toggle crosses
[[crossing]]
scheme = "qualified"
from   = ["u_core.u_spi_regs.read_address", "u_core.u_spi_regs.write_address", "u_core.u_spi_regs.write_data"]
reason = "held from the toggle's flip until the next transfer, at least 32 spi_sclk periods later"

# Register read data into the SPI output flop, which a bit count of its own selects
[[crossing]]
scheme = "other"
from   = ["u_core.u_spi_regs.read_data"]
reason = "fetched a few clk cycles after the command byte and held until the next read; the first bit leaves 8 spi_sclk periods later"

# The SPI logic takes the pad reset directly, and spi_sclk is idle while it is released
[[crossing]]
scheme = "other"
from   = ["rst_n"]
to     = ["u_core.u_spi_regs.*"]
modes  = ["func", "mbist"]
reason = "the SPI master starts no transfer until the chip reset has ended, so spi_sclk has no edge near its release"

# Chip reset into the clk domain, and the clk domain's reset into the afe_clk domain
[[crossing]]
scheme = "reset"
from   = ["rst_n", "u_core.u_rst_sync.sync_stage2", "u_core.u_dp_rst_sync.sync_stage2"]
modes  = ["func", "mbist"]
reason = "asynchronous assertion, released through a two-flop synchronizer in each domain"
