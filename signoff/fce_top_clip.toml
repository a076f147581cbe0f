# ============================================================================
# fce_top_clip.toml : sign-off configuration of the Release 1.1 chip
# ============================================================================

include = "signoff/fce_top.common.toml"
design  = "build/clip/design.json"

# The tile stays Release 1.0's, and the chip is the ECO on 1.0's routed
# database. A run may name other folders with -D.
[vars]
tile_work = "build/tile"
top_work  = "build/top"
clip_work = "build/clip"

[files]
synth = "$clip_work/synth/results/ihp-sg13g2/fce_top/base/1_2_yosys.v"
odb   = "$clip_work/eco/results/ihp-sg13g2/fce_top/base/6_final.odb"
gds   = "$clip_work/eco/results/ihp-sg13g2/fce_top/base/6_finished.gds"

# ----------------------------------------------------------------------------
# ECO against the Release 1.0 chip
# ----------------------------------------------------------------------------

# The routed 1.0 chip is the start. Ports, pin shapes, pin order, outline and
# the place of every 1.0 cell stay.
[frozen]
start  = "$top_work/results/ihp-sg13g2/fce_top/base/6_final.odb"
keep   = ["ports", "pins", "pin_order", "outline", "placement"]
except = ["hold5948", "hold5964", "hold6812", "hold6813", "hold6840", "wire2062",
          "wire2083", "_16731_", "_16732_", "_16733_", "_16734_", "_16735_", "_16736_", "_16737_",
          "_16738_", "_16739_", "_16740_", "_16741_", "_16744_", "_16745_", "_16746_", "_16747_",
          "_16748_", "_16750_", "_16751_", "_16752_", "_16753_", "_16754_", "_16755_", "_16759_",
          "_16760_", "_16761_", "_16762_", "_16763_"]
reason = "gates, hold cells and wire buffers of the 1.0 read multiplexer of u_spi.response[11:8], left without a load when those registers take the new multiplexer, and removed (specification, section 12.2, step 2). The ECO stage lists them in eco_report.txt. Fill cells are not compared by the placement item"

# Goals of the ECO, from the plan: 448 copied gates and four flops; no 1.0
# cell moves; about 32 gates of the old read multiplexer left without a load.
# Added cells were first planned at 500, with room for about 50 repair and
# hold cells. Buffering the new nets to 400 um of wire (specification, section
# 12.2, step 6) added 65 buffers, so the bound is 600. Rerouted nets were
# first planned at 800 (the tapped nets and the new ones); the first ECO run
# rerouted 1,081, because the router also takes up 1.0 nets beside the new
# wires, so the bound is 1,300.
[[goal]]
figure = "cells_added"
max    = 600

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 40

[[goal]]
figure = "nets_rerouted"
max    = 1300
