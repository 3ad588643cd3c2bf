# ----------------------------------------------------------------------
# arosa_setup.toml
# Chip setup shared by every configuration
# ----------------------------------------------------------------------

# Macros, corners, modes, ports, crossings, scan and the power workload
# of the chip. Release 1.0 and each metal revision include this file, so a
# change to the chip's setup reaches every revision.

# ---------------------------------------------------------------- macros
# Views from the kit's SRAM folder. The flow's platform copy of the
# 512x64 Liberty gives the DOUT load limit as 6.4e-14 pF.
[[macro]]
name  = "RM_IHPSG13_1P_512x64_c2_bm_bist"
lef   = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef"
gds   = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/gds/RM_IHPSG13_1P_512x64_c2_bm_bist.gds"
model = ["tb/sram_models/RM_IHPSG13_1P_512x64_c2_bm_bist.sv", "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"]
lib   = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C.lib" }

[[macro]]
name  = "RM_IHPSG13_2P_256x32_c2_bm_bist"
lef   = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef"
gds   = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/gds/RM_IHPSG13_2P_256x32_c2_bm_bist.gds"
model = ["tb/sram_models/RM_IHPSG13_2P_256x32_c2_bm_bist.sv", "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"]
lib   = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_fast_1p32V_m55C.lib" }

[[macro]]
name  = "RM_IHPSG13_2P_256x16_c2_bm_bist"
lef   = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_256x16_c2_bm_bist.lef"
gds   = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/gds/RM_IHPSG13_2P_256x16_c2_bm_bist.gds"
model = ["tb/sram_models/RM_IHPSG13_2P_256x16_c2_bm_bist.sv", "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"]
lib   = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x16_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x16_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x16_c2_bm_bist_fast_1p32V_m55C.lib" }

# ---------------------------------------------------------------- corners
# The pad ring's own Liberty joins each corner of the kit
[[corner]]
name      = "slow_1p08V_125C"
role      = "slow"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name      = "typ_1p20V_25C"
role      = "typical"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name      = "fast_1p32V_m40C"
role      = "fast"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# ---------------------------------------------------------------- modes
[[mode]]
name = "func"
sdc  = ["$constraints/arosa_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["$constraints/arosa_shift.sdc"]

[[mode]]
name = "bist"
sdc  = ["$constraints/arosa_bist.sdc"]

# ---------------------------------------------------------------- ports
# The budgets of the host link and sample port stand in the limits. The
# entries below cover the remaining pins: the board's drivers for every
# input, and the sample port and BIST pins in shift mode. In func and
# bist the BIST pins are static outputs bounded by a maximum delay.
[[timing.port]]
name     = ["smp_*"]
modes    = ["shift"]
input_ns = [2.0, 10.0]

[[timing.port]]
name      = ["bist_*"]
modes     = ["shift"]
output_ns = [0.0, 10.0]
load_ff   = 10000.0

[[timing.port]]
name    = ["bist_*"]
modes   = ["func", "bist"]
load_ff = 10000.0

[[timing.port]]
name   = ["*"]
driver = "sg13g2_buf_4"

# ---------------------------------------------------------------- board pins
# The outputs drive the board's 10 pF, above the pads' own Liberty limits
# on slew and load (1.2 ns, 2.1 pF) but inside their delay tables (15 pF).
[[timing.macro_pin]]
name   = ["u_pad_host_tx_data_*/pad", "u_pad_host_tx_valid/pad", "u_pad_host_rx_ready/pad",
          "u_pad_bist_done/pad", "u_pad_bist_fail/pad", "u_pad_bist_bank_*/pad"]
reason = "board load of 10 pF from the specification, inside the pad's timing tables"

# ---------------------------------------------------------------- crossings
[[crossing]]
scheme = "synchroniser"
from   = ["u_core.u_capture.u_frame_fifo.wr_gray", "u_core.u_capture.u_frame_fifo.rd_gray",
          "u_core.u_host_link.u_rx_fifo.wr_gray", "u_core.u_host_link.u_rx_fifo.rd_gray",
          "u_core.u_host_link.u_tx_fifo.wr_gray", "u_core.u_host_link.u_tx_fifo.rd_gray"]
reason = "FIFO pointers in Gray code through two-flop synchronizers"

[[crossing]]
scheme = "synchroniser"
from   = ["u_core.u_capture.lost_toggle", "u_core.u_capture.short_toggle"]
reason = "frame events as toggles, each changing at most once a frame"

[[crossing]]
scheme = "synchroniser"
from   = ["u_core.u_capture.smp_live", "u_core.u_host_link.core_live"]
reason = "reset state of one domain seen by the other: the capture reset acknowledge and the ready gate of the host link"

[[crossing]]
scheme = "qualified"
from   = ["u_core.u_capture.u_frame_fifo.memory", "u_core.u_host_link.u_rx_fifo.memory",
          "u_core.u_host_link.u_tx_fifo.memory"]
reason = "FIFO words, read only behind the synchronized write pointer"

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
modes  = ["func", "bist"]
reason = "the chip reset pin, released through one synchronizer per domain"

[[crossing]]
scheme = "reset"
from   = ["u_core.u_sequencer.cap_rst_req"]
modes  = ["func", "bist"]
reason = "the capture reset request asserts the smp_clk reset synchronizer and is released through it"

[[crossing]]
scheme = "reset"
from   = ["u_core.u_clocking.u_core_reset_sync.sync_n"]
modes  = ["func", "bist"]
reason = "the core domain's reset holds the smp_clk reset synchronizer, which releases the capture unit after the core"

# ---------------------------------------------------------------- structure
[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock tree to another"

# ---------------------------------------------------------------- scan
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
stage  = "layout"
reason = "scan chains are stitched after placement; test_mode selects the chains onto the host data pads"

# ---------------------------------------------------------------- power
# Full load: the window of the workload run from the first to the last
# extrinsic word of its block
[power]
workload = "test=workload"
from_ns  = "workload_start_ns"
to_ns    = "workload_end_ns"
