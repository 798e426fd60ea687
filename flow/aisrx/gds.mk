# ENGINE FILL
# The engine is filled at its own level on the layers that it uses. TopMetal2
# above it belongs to the chip level.
ENGINE_FILL_IN ?= build/engine/final/engine_merged.gds
ENGINE_FILL_OUT ?= build/engine/final/engine.gds
ENGINE_FILL_METALS ?= metal1 metal2 metal3 metal4 metal5 topmetal1
FINISH_THREADS ?= 4
FINISH_KLAYOUT = PDK=ihp-sg13g2 KLAYOUT_PATH=$(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout klayout -n sg13g2 -zz

$(ENGINE_FILL_OUT): $(ENGINE_FILL_IN) flow/aisrx/finish_gds.py
	$(FINISH_KLAYOUT) -r flow/aisrx/finish_gds.py -rd gds_in=$< -rd gds_out=$@.part -rd threads=$(FINISH_THREADS) \
	  -rd seal_ring=0 -rd metals="$(ENGINE_FILL_METALS)" > $(basename $@)_finish.log 2>&1 \
	  || { tail -20 $(basename $@)_finish.log; exit 1; }
	mv $@.part $@
	grep -E "^(fill metal|fill topmetal|wrote)" $(basename $@)_finish.log

# SEAL RING AND FILL
# The chip's fill keeps out of the engines' outlines on the engine's layers.
FINISH_GDS_IN ?= build/aisrx/final/aisrx_merged.gds
FINISH_GDS_OUT ?= build/aisrx/final/aisrx.gds
FINISH_TOP ?= aisrx
FINISH_BLOCKS ?= engine

$(FINISH_GDS_OUT): $(FINISH_GDS_IN) flow/aisrx/finish_gds.py
	$(FINISH_KLAYOUT) -r flow/aisrx/finish_gds.py -rd gds_in=$< -rd gds_out=$@.part -rd threads=$(FINISH_THREADS) \
	  -rd blocks="$(FINISH_BLOCKS)" > $(basename $@)_finish.log 2>&1 || { tail -20 $(basename $@)_finish.log; exit 1; }
	mv $@.part $@
	grep -E "^(seal ring|fill metal|fill topmetal|wrote)" $(basename $@)_finish.log

.PHONY: finish-gds finish-gds-bad fill-check fill-check-bad
finish-gds: $(FINISH_GDS_OUT)

# A die whose bond pads sit inside the seal ring's room must be refused.
FINISH_BAD_DIR ?= $(dir $(FINISH_GDS_OUT))bad

finish-gds-bad:
	mkdir -p $(FINISH_BAD_DIR)
	$(FINISH_KLAYOUT) -r flow/aisrx/finish_bad_die.py -rd gds_out=$(FINISH_BAD_DIR)/crowded.gds
	$(FINISH_KLAYOUT) -r flow/aisrx/finish_gds.py -rd gds_in=$(FINISH_BAD_DIR)/crowded.gds \
	  -rd gds_out=$(FINISH_BAD_DIR)/crowded_finished.gds > $(FINISH_BAD_DIR)/crowded.log 2>&1; status=$$?; \
	  cat $(FINISH_BAD_DIR)/crowded.log; test $$status -ne 0 && grep -q "overlaps I/O cells or bond pads" $(FINISH_BAD_DIR)/crowded.log

# FILL RULES
# The kit's fill rules and the density of drawn metal and fill, in minutes
# rather than the hours of the whole deck. The engine's density is printed
# only, since the density rules apply to the chip.
FILL_CHECK_DIR ?= build/fill-check
FILL_CHECK_ENGINE ?= $(ENGINE_FILL_OUT)
FILL_CHECK_CHIP ?= $(FINISH_GDS_OUT)
FILL_RULES = klayout -b -r flow/aisrx/fill_rules.drc -rd threads=$(FINISH_THREADS)

fill-check: $(FILL_CHECK_ENGINE) $(FILL_CHECK_CHIP)
	mkdir -p $(FILL_CHECK_DIR)
	$(FILL_RULES) -rd input=$(abspath $(FILL_CHECK_ENGINE)) -rd report=$(abspath $(FILL_CHECK_DIR)/engine.lyrdb) -rd density=0 \
	  > $(FILL_CHECK_DIR)/engine.log 2>&1; status=$$?; grep -E "density|markers" $(FILL_CHECK_DIR)/engine.log; test $$status -eq 0
	$(FILL_RULES) -rd input=$(abspath $(FILL_CHECK_CHIP)) -rd report=$(abspath $(FILL_CHECK_DIR)/aisrx.lyrdb) \
	  > $(FILL_CHECK_DIR)/aisrx.log 2>&1; status=$$?; grep -E "density|markers" $(FILL_CHECK_DIR)/aisrx.log; test $$status -eq 0

# Two Metal2 fill squares of neighbouring grids, 0.34 um apart, must be found.
fill-check-bad:
	mkdir -p $(FILL_CHECK_DIR)/bad
	$(FINISH_KLAYOUT) -r flow/aisrx/fill_bad_grids.py -rd gds_out=$(FILL_CHECK_DIR)/bad/grids.gds
	$(FILL_RULES) -rd input=$(abspath $(FILL_CHECK_DIR)/bad/grids.gds) -rd report=$(abspath $(FILL_CHECK_DIR)/bad/grids.lyrdb) -rd density=0 \
	  > $(FILL_CHECK_DIR)/bad/grids.log 2>&1; status=$$?; grep -E "Fil.b|markers" $(FILL_CHECK_DIR)/bad/grids.log; \
	  test $$status -ne 0 && grep -q "^M2Fil.b: 1$$" $(FILL_CHECK_DIR)/bad/grids.log

# ANTENNAS
# The kit's antenna deck on both levels' GDS, with each diffusion counted as a
# diode only from the layer that joins it to the gate. The sign-off's antenna
# check reads the abstracts, and the I/O pads' abstracts hold no antenna data.
# The chip takes about an hour on one core.
ANTENNA_DIR ?= build/antenna
ANTENNA_CHIP ?= $(FINISH_GDS_OUT)
ANTENNA_ENGINE ?= $(ENGINE_FILL_OUT)
ANTENNA_DECK = $(ANTENNA_DIR)/antenna_strict.drc
KIT_DECKS = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
ANTENNA_RULES = klayout -b -r $(ANTENNA_DECK) -rd threads=1 \
  -rd drc_json_default=$(KIT_DECKS)/sg13g2_tech_default.json \
  -rd drc_json=$(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/python/sg13g2_pycell_lib/sg13g2_tech_mod.json

.PHONY: antenna-check antenna-check-bad
$(ANTENNA_DECK): flow/aisrx/antenna_deck.py $(KIT_DECKS)/antenna.drc
	mkdir -p $(@D)
	python3 flow/aisrx/antenna_deck.py $(KIT_DECKS)/antenna.drc $@

antenna-check: $(ANTENNA_DECK) $(ANTENNA_ENGINE) $(ANTENNA_CHIP)
	$(ANTENNA_RULES) -rd input=$(abspath $(ANTENNA_ENGINE)) -rd topcell=engine -rd report=$(abspath $(ANTENNA_DIR)/engine.lyrdb) \
	  -rd log=$(abspath $(ANTENNA_DIR)/engine.log) > $(ANTENNA_DIR)/engine.out 2>&1 || { tail -5 $(ANTENNA_DIR)/engine.out; exit 1; }
	$(ANTENNA_RULES) -rd input=$(abspath $(ANTENNA_CHIP)) -rd topcell=aisrx -rd report=$(abspath $(ANTENNA_DIR)/aisrx.lyrdb) \
	  -rd log=$(abspath $(ANTENNA_DIR)/aisrx.log) > $(ANTENNA_DIR)/aisrx.out 2>&1 || { tail -5 $(ANTENNA_DIR)/aisrx.out; exit 1; }
	python3 flow/aisrx/markers.py $(ANTENNA_DIR)/engine.lyrdb $(ANTENNA_DIR)/aisrx.lyrdb

# An inverter with a long Metal2 wire on its input must fail, both with no
# driver and with a driver that joins the net only on Metal3, which the kit's
# unchanged deck lets pass.
antenna-check-bad: $(ANTENNA_DECK)
	mkdir -p $(ANTENNA_DIR)/bad
	for driven in 0 1; do \
	  klayout -b -r flow/aisrx/antenna_bad_wire.py -rd gds_out=$(ANTENNA_DIR)/bad/wire$$driven.gds -rd driven=$$driven || exit 1; \
	  $(ANTENNA_RULES) -rd input=$(abspath $(ANTENNA_DIR))/bad/wire$$driven.gds -rd topcell=aisrx \
	    -rd report=$(abspath $(ANTENNA_DIR))/bad/wire$$driven.lyrdb -rd log=$(abspath $(ANTENNA_DIR))/bad/wire$$driven.log \
	    > $(ANTENNA_DIR)/bad/wire$$driven.out 2>&1; \
	  python3 flow/aisrx/markers.py $(ANTENNA_DIR)/bad/wire$$driven.lyrdb > $(ANTENNA_DIR)/bad/markers$$driven.txt; status=$$?; \
	  cat $(ANTENNA_DIR)/bad/markers$$driven.txt; \
	  test $$status -ne 0 && grep -q "^Ant.b_Metal2: " $(ANTENNA_DIR)/bad/markers$$driven.txt || exit 1; \
	done

# TOPMETAL2 BESIDE A WIDE LINE
# The kit's recommended TopMetal2 space beside a wide line (TM2.bR) on the
# chip's GDS, with the project's own deck, which the sign-off also runs among
# its decks. The sign-off's run of the kit's deck gave no TM2.bR marker on
# release 1.5's core ring, whose TopMetal2 conductors stood 3 um apart.
WIDE_SPACE_DIR ?= build/wide-space
WIDE_SPACE_GDS ?= $(FINISH_GDS_OUT)
WIDE_SPACE_TOP ?= aisrx
WIDE_SPACE_RULES = klayout -b -r flow/aisrx/wide_space.drc -rd threads=$(FINISH_THREADS)

.PHONY: wide-space-check wide-space-check-bad
wide-space-check: $(WIDE_SPACE_GDS) flow/aisrx/wide_space.drc
	mkdir -p $(WIDE_SPACE_DIR)
	rm -f $(WIDE_SPACE_DIR)/$(WIDE_SPACE_TOP).lyrdb
	$(WIDE_SPACE_RULES) -rd input=$(abspath $(WIDE_SPACE_GDS)) -rd top_cell=$(WIDE_SPACE_TOP) \
	  -rd report=$(abspath $(WIDE_SPACE_DIR)/$(WIDE_SPACE_TOP).lyrdb) > $(WIDE_SPACE_DIR)/$(WIDE_SPACE_TOP).log 2>&1 \
	  || { tail -5 $(WIDE_SPACE_DIR)/$(WIDE_SPACE_TOP).log; exit 1; }
	grep "^TM2.bR: [0-9][0-9]*$$" $(WIDE_SPACE_DIR)/$(WIDE_SPACE_TOP).log
	python3 flow/aisrx/markers.py $(WIDE_SPACE_DIR)/$(WIDE_SPACE_TOP).lyrdb

# Cases of two lines side by side: the check must fail on them, and mark
# exactly the cases that break the rule (two wide lines, a wide line beside a
# narrow one, a notch in a wide line) and none of the others (5 um apart, a
# 40 um run, two 5 um lines, one wide line alone).
wide-space-check-bad: flow/aisrx/wide_space_cases.py
	mkdir -p $(WIDE_SPACE_DIR)/bad
	klayout -b -r flow/aisrx/wide_space_cases.py -rd gds_out=$(WIDE_SPACE_DIR)/bad/cases.gds
	! $(MAKE) --no-print-directory wide-space-check WIDE_SPACE_GDS=$(WIDE_SPACE_DIR)/bad/cases.gds \
	  WIDE_SPACE_DIR=$(WIDE_SPACE_DIR)/bad > $(WIDE_SPACE_DIR)/bad/check.log 2>&1
	cat $(WIDE_SPACE_DIR)/bad/check.log
	grep -q "^TM2.bR: 3$$" $(WIDE_SPACE_DIR)/bad/check.log
	python3 flow/aisrx/wide_space_cases.py $(WIDE_SPACE_DIR)/bad/aisrx.lyrdb
