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
