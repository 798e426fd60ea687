# The engine's DRC with the kit's whole deck, extra rules included. The main
# configuration leaves the extra rules out above 10,000 cells, and an
# included file cannot turn them on, so this one repeats what the deck needs.
# The chip's whole-deck run takes the engine as a block that passed on its
# own, so this run is the one that reads the engine's layout with the extra
# rules. Run it with --only drc.
include = ["signoff/engine.limits.toml"]
name = "engine"
design = "designs/engine.json"
patience = 16

# The kit's memory stays a black box, as in the main configuration: the
# kit's layout of it has pin shapes off the 5 nm grid.
[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"

[decks]
extra_rules = true

[files]
synth = "build/engine/synth/engine.v"
def = "build/engine/final/engine.def"
gds = "build/engine/final/engine.gds"

[[mode]]
name = "func"
sdc = ["constraints/engine/func.sdc"]
