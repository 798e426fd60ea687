# The chip's DRC with the kit's whole deck, extra rules included. The main
# configuration leaves the extra rules out, and an included file cannot turn
# them on, so this one repeats what the deck needs. Run it with --only drc.
include = ["signoff/aisrx.limits.toml"]
name = "aisrx"
design = "design.json"
patience = 16

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# The engines' memory is the kit's too, and stays a black box as the chip's
# own memories do: the kit's layout of it has pin shapes off the 5 nm grid.
[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"

[[macro]]
name = "engine"
lef = "build/engine/views/engine.lef"
gds = "build/engine/final/engine.gds"
lib = { slow = "build/engine/views/engine_slow.lib", typical = "build/engine/views/engine_typ.lib", fast = "build/engine/views/engine_fast.lib" }

[decks]
extra_rules = true
# The kit's recommended TopMetal2 space beside a wide line (TM2.bR), with the
# project's own deck, since the kit's deck as run here gave no marker on a
# core ring whose TopMetal2 conductors stood 3 um apart.
own = ["flow/aisrx/wide_space.drc"]

[files]
synth = "build/aisrx/synth/aisrx.v"
def = "build/aisrx/final/aisrx.def"
gds = "build/aisrx/final/aisrx.gds"

[platform]
lef = ["$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_tech.lef",
       "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef",
       "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_io.lef",
       "$FLOW_HOME/platforms/ihp-sg13g2/lef/bondpad_70x70.lef"]

[[mode]]
name = "func"
sdc = ["constraints/aisrx/func.sdc"]
