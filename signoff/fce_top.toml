# ============================================================================
# fce_top.toml : sign-off configuration of the Release 1.0 chip
# ============================================================================

include = "signoff/fce_top.common.toml"
design  = "design.json"

# The build folders of both levels; a run may name others with -D.
[vars]
tile_work = "build/tile"
top_work  = "build/top"

[files]
synth = "$top_work/results/ihp-sg13g2/fce_top/base/1_2_yosys.v"
odb   = "$top_work/results/ihp-sg13g2/fce_top/base/6_final.odb"
gds   = "$top_work/results/ihp-sg13g2/fce_top/base/6_finished.gds"
