# ============================================================================
# fce_top.toml : sign-off configuration of the chip
# ============================================================================

include = "signoff/fce_top.limits.toml"
design  = "design.json"

# The kit's density deck alone ran over 40 minutes on the filled chip.
patience = 3

# The build folders of both levels; a run may name others with -D.
[vars]
tile_work = "build/tile"
top_work  = "build/top"

[files]
synth = "$top_work/results/ihp-sg13g2/fce_top/base/1_2_yosys.v"
odb   = "$top_work/results/ihp-sg13g2/fce_top/base/6_final.odb"
gds   = "$top_work/results/ihp-sg13g2/fce_top/base/6_finished.gds"

# The kit's extra rule decks ran over three hours on the filled chip in run
# S11, and two of the six had not ended when the session closed; the four that
# ended found nothing. The command leaves them out of a release run over
# 10,000 cells, and the chip's runs leave them out likewise (it prints so on
# every run). The tile's runs keep them, and they pass there (run S8).
[decks]
extra_rules = false

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/fce_top.sdc"]
vars = { FCE_MODE = "func" }

[[mode]]
name = "shift"
sdc  = ["constraints/fce_top.sdc"]
vars = { FCE_MODE = "shift" }

# ----------------------------------------------------------------------------
# Corners
# ----------------------------------------------------------------------------

[[corner]]
name      = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name      = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name      = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name = "fce_tile"
lef  = "$tile_work/abstract/fce_tile.lef"
gds  = "$tile_work/results/ihp-sg13g2/fce_tile/base/6_finished.gds"
lib  = { slow = "$tile_work/abstract/fce_tile_slow.lib", typical = "$tile_work/abstract/fce_tile_typ.lib", fast = "$tile_work/abstract/fce_tile_fast.lib" }

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

# ----------------------------------------------------------------------------
# Pads
# ----------------------------------------------------------------------------

[[timing.macro_pin]]
name   = ["u_pad_tx0_clk/pad", "u_pad_tx0_frame/pad", "gen_pad_tx0_data*/pad",
          "u_pad_tx1_clk/pad", "u_pad_tx1_frame/pad", "gen_pad_tx1_data*/pad",
          "u_pad_spi_miso/pad", "gen_pad_scan_out*/pad"]
reason = "the board load of 8 pF lies above the output pad's Liberty limit of 0.67 pF but within its delay tables"

# ----------------------------------------------------------------------------
# Pin budgets outside the specification's modes
# ----------------------------------------------------------------------------

# Scan shift keeps the functional pin windows. SPI inputs stay valid 10 ns
# either side of the rise of the 40 ns clock.
[[timing.port]]
name       = "rx*_data*"
modes      = ["shift"]
input_ns   = [3.0, 13.667]
both_edges = true

[[timing.port]]
name       = "rx*_frame"
modes      = ["shift"]
input_ns   = [3.0, 13.667]
both_edges = true

[[timing.port]]
name       = "tx*_data*"
modes      = ["shift"]
output_ns  = [-3.5, 3.5]
both_edges = true

[[timing.port]]
name       = "tx*_frame"
modes      = ["shift"]
output_ns  = [-3.5, 3.5]
both_edges = true

[[timing.port]]
name     = "spi_mosi"
modes    = ["shift"]
input_ns = [10.0, 30.0]

[[timing.port]]
name      = "spi_miso"
modes     = ["shift"]
output_ns = [0.0, 10.0]

# Scan ports keep their shift budgets in func, where a false path cuts them
[[timing.port]]
name     = "scan_in*"
modes    = ["func"]
input_ns = [10.0, 20.0]

[[timing.port]]
name      = "scan_out*"
modes     = ["func"]
output_ns = [0.0, 8.0]

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

# The pad reset clears the SPI transfer registers with no synchronizer. It
# must come ahead of the reset entry, which would otherwise take these.
[[crossing]]
scheme = "other"
modes  = ["func"]
from   = ["rst_n"]
to     = ["u_spi.*", "spi_miso*"]
reason = "spi_sclk is idle whenever rst_n is released, since no SPI transfer may run across a chip reset, so the release meets no clock edge"

# Only the clear pins of the reset synchronizers are covered. What a request
# reaches beyond them is a reset-domain crossing, which this check does not
# judge. There every register of another clock is cleared by the same request
# or is read under a mask taken from the request flop, and the bench tests it.
[[crossing]]
scheme = "reset"
modes  = ["func"]
from   = ["rst_n", "u_*.*soft*active*"]
to     = ["u_reset.u_*_reset_sync.first_stage", "u_reset.u_*_reset_sync.second_stage"]
reason = "the pad reset and the soft reset requests reach only the clear pins of the reset synchronizers, which assert each domain's reset at once and release it two clock cycles after the request ends; synthesis merges the lanes' soft reset registers into u_reset.soft_active, hence the pattern"

[[crossing]]
scheme = "synchroniser"
from   = ["u_rx*.u_toggle_sync.async_in", "u_tx.empty_toggle", "u_spi.request_toggle", "u_spi.acknowledge_toggle"]
reason = "one-bit toggles of the receive word, transmit underrun and SPI request and acknowledge handshakes"

[[crossing]]
scheme = "synchroniser"
from   = ["u_reset.flush_request", "u_reset.u_flush_sync.sync_out"]
reason = "one-bit level handshake of the core reset's FIFO flush: the request is held until the tx_ref side's flush is seen back on core_clk"

[[crossing]]
scheme = "synchroniser"
from   = ["u_tx_fifo.read_gray", "u_tx_fifo.read_binary[3]", "u_tx_fifo.u_write_gray_sync.async_in"]
reason = "Gray-coded pointers of the transmit FIFO, whose top bit equals the binary count's"

[[crossing]]
scheme = "synchroniser"
from   = ["u_reset.u_rx*_reset_sync.second_stage", "u_reset.u_fifo_read_reset_sync.second_stage"]
reason = "each domain's released reset, seen from core_clk so that no port accepts a transfer while the logic behind it is in reset; the tx domain and the FIFO's read side take one request on tx_ref, so synthesis merges their synchronizers into u_fifo_read_reset_sync"

[[crossing]]
scheme = "qualified"
from   = ["lane_word"]
reason = "the receive hold register is stable from its toggle until the aligner has taken the word"

[[crossing]]
scheme = "qualified"
from   = ["u_tx_fifo.*entry*"]
reason = "FIFO words are read only below the synchronized write pointer; the layout netlist names them u_tx_fifo.gen_entry[*].value"

[[crossing]]
scheme = "qualified"
from   = ["u_spi.hold_write", "u_spi.hold_address", "u_spi.hold_data"]
reason = "the SPI hold register is stable from its request toggle until the core acknowledges it"

[[crossing]]
scheme = "qualified"
from   = ["u_spi.response"]
reason = "the read response is loaded only once its acknowledge toggle has been synchronized"

# Scan data reaches the tiles' chains straight from the pads. The flops
# take it only while scan_en is high, in shift mode, where the tester drives
# it against core_clk.
[[crossing]]
scheme = "other"
modes  = ["func"]
from   = ["scan_in*"]
to     = ["u_tile*.scan_in*"]
reason = "scan inputs are selected only while scan_en is high, which never happens in func, so the tiles' flops never sample them there"

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latches of scan chain 11, transparent while the clock of the segment before them is low, so that each segment keeps its last bit for half a cycle past the edge that the next segment's clock may reach later"

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the top's four chains are stitched after global placement and joined to the tiles' chains at their ports"

# ----------------------------------------------------------------------------
# Extra bench
# ----------------------------------------------------------------------------

# The bench of design.json holds the twelve runs allowed, so the runs of lane
# changes, of a core reset in a running stream and of fast receive clocks
# stand here
[[extra_bench]]
top       = "fce_tb"
files     = ["tb/fce_tb.sv"]
plusargs  = ["+test=rx_switch +seed=14", "+test=core_reset_tx +seed=15", "+test=rx_fast +seed=16"]
timescale = "1ns/1ps"
