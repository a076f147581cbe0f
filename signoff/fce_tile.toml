# ============================================================================
# fce_tile.toml : sign-off configuration of the convolver tile
# ============================================================================

include = "signoff/fce_tile.limits.toml"
design  = "designs/fce_tile.json"

# The tile's build folder; a run may name another with -D tile_work=PATH.
[vars]
tile_work = "build/tile"

[files]
synth = "$tile_work/results/ihp-sg13g2/fce_tile/base/1_2_yosys.v"
odb   = "$tile_work/results/ihp-sg13g2/fce_tile/base/6_final.odb"
gds   = "$tile_work/results/ihp-sg13g2/fce_tile/base/6_finished.gds"

# ----------------------------------------------------------------------------
# Corners
# ----------------------------------------------------------------------------

# The tile is tested where it stands in the chip bench, whose pads need
# their library at every corner.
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
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/fce_tile.sdc"]
vars = { FCE_MODE = "func" }

[[mode]]
name = "shift"
sdc  = ["constraints/fce_tile.sdc"]
vars = { FCE_MODE = "shift" }

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

# The top takes 4.0 ns of each core_clk cycle up to a tile pin and the tile
# keeps the rest. The reset arrives earlier to leave room for its tree.
[[timing.port]]
name     = "rst_n"
modes    = ["func", "shift"]
input_ns = [0.0, 2.5]

[[timing.port]]
name      = "scan_in*"
modes     = ["shift"]
input_ns  = [0.0, 28.0]

[[timing.port]]
name      = "scan_out*"
modes     = ["shift"]
output_ns = [0.0, 20.0]

[[timing.port]]
name      = "*"
modes     = ["func", "shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver    = "sg13g2_buf_4"
load_ff   = 50

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

# ----------------------------------------------------------------------------
# Structure and test
# ----------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["test_mode"]
reason = "the tile has no reset synchronizer to bypass, and the port keeps the test interface equal at every tile"

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the two chains of the tile are stitched after global placement"

# ----------------------------------------------------------------------------
# Benches
# ----------------------------------------------------------------------------

# The chip's aligner spaces sample ticks wider than a tile's occupancy, so
# only a bench at the tile's own ports can make it drop samples
[[extra_bench]]
top       = "fce_tile_tb"
files     = ["tb/fce_tile_tb.sv"]
plusargs  = ["+seed=1", "+seed=2"]
timescale = "1ns/1ps"
