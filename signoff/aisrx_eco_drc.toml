# The ECO's DRC with the kit's whole deck, extra rules included, on the GDS of
# release 1.3 (make eco-layout). As for release 1.2's, the main configuration
# leaves the extra rules out, so this one repeats what the deck needs. Run it
# with --only drc.
include = ["signoff/aisrx.limits.toml"]
name = "aisrx-eco"
design = "build/eco/src/design.json"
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

[files]
synth = "build/eco/synth/aisrx.v"
def = "build/eco/final/aisrx.def"
gds = "build/eco/final/aisrx.gds"

[platform]
lef = ["$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_tech.lef",
       "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef",
       "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_io.lef",
       "$FLOW_HOME/platforms/ihp-sg13g2/lef/bondpad_70x70.lef"]

[[mode]]
name = "func"
sdc = ["constraints/aisrx/func.sdc"]
