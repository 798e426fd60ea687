# Release 1.3 ECO, which runs at commit 495f2ac, whose Makefile holds these rules. The Makefile
# does not include this file, since the tree's RTL and tests carry the change.

# ECO OF RELEASE 1.3
# Release 1.2 is frozen: rtl/, tb/, tests/, the constraints and the layout's
# scripts stay as they were, and make still rebuilds its layouts. The change
# of release 1.3 and its tests are patches in eco/, applied here to a copy of
# the sources with its own design file, which the ECO's sign-off reads.
ECO_DIR := build/eco
ECO_SRC := $(ECO_DIR)/src
ECO_PATCHES := eco/rtl.patch $(wildcard eco/tests.patch)
ECO_COPIED := rtl tb tests design.json
ECO_RTL = $(call design_files,$(ECO_SRC)/design.json 2>/dev/null)

$(ECO_DIR)/src.sha: FORCE
	$(call stamp,$(ECO_PATCHES) scripts/eco_design.py $(shell git ls-files $(ECO_COPIED)))

$(ECO_SRC)/design.json: $(ECO_DIR)/src.sha
	rm -rf $(ECO_SRC) $(ECO_SRC).part
	mkdir -p $(ECO_SRC).part
	cp -r $(ECO_COPIED) $(ECO_SRC).part/
	for patch in $(ECO_PATCHES); do patch --quiet -p1 -d $(ECO_SRC).part < $$patch || exit 1; done
	find $(ECO_SRC).part -name "*.orig" -delete
	/usr/bin/python3 scripts/eco_design.py $(ECO_SRC).part/design.json --copy $(ECO_SRC) --now $(ECO_SRC).part -o $(ECO_SRC).part/design.eco.json
	mv $(ECO_SRC).part $(ECO_SRC)
	mv $(ECO_SRC)/design.eco.json $(ECO_SRC)/design.json

.PHONY: eco-src eco-synth
eco-src: $(ECO_SRC)/design.json

# The patched RTL is synthesized as the chip was, for the sign-off's
# equivalence check and to find the cone that the change touches.
$(ECO_DIR)/synth/inputs.sha: $(ECO_SRC)/design.json FORCE
	$(call stamp,$(ECO_RTL) $(AISRX_SDC) tools/synth.tcl)

$(ECO_DIR)/synth/aisrx.v: $(ECO_DIR)/synth/inputs.sha
	$(call synthesize,aisrx,$(ECO_DIR)/synth,constraints/aisrx/flow.sdc,$(ECO_RTL),$(AISRX_LIBS),$(AISRX_LEFS),engine)

eco-synth: $(ECO_DIR)/synth/aisrx.v

# CHANGED CONE
# The patched RTL's synthesis is compared with release 1.2's, register by
# register, and the registers whose next state differs are the roots of the
# cone that the ECO maps onto spares. Only the registers in
# eco/message_cone.txt, MESSAGE's and irq's, may differ.

.PHONY: eco-cone
eco-cone: $(ECO_DIR)/synth/aisrx.v build/aisrx/synth/aisrx.v
	$(call changed_cone,$(ECO_DIR)/cone,build/aisrx/synth/aisrx.v,$(ECO_DIR)/synth/aisrx.v,rtl/aisrx_pkg.sv $(wildcard rtl/engine/*.sv),$(AISRX_LIBS),$(AISRX_CLOCKS),scan_en test_mode)
	sort eco/message_cone.txt | diff - $(ECO_DIR)/cone/changed.txt

# Release 1.2's synthesis against itself must fail, as no register differs.
.PHONY: eco-cone-bad
eco-cone-bad: build/aisrx/synth/aisrx.v
	mkdir -p $(ECO_DIR)/cone-bad
	! $(MAKE) --no-print-directory eco-cone-same > $(ECO_DIR)/cone-bad/run.log 2>&1
	grep "^CHANGED CONE FAIL: the netlists are equal" $(ECO_DIR)/cone-bad/run.log

.PHONY: eco-cone-same
eco-cone-same:
	$(call changed_cone,$(ECO_DIR)/cone-bad,build/aisrx/synth/aisrx.v,build/aisrx/synth/aisrx.v,rtl/aisrx_pkg.sv $(wildcard rtl/engine/*.sv),$(AISRX_LIBS),$(AISRX_CLOCKS),scan_en test_mode)

# ECO LAYOUT
# The nets that the change joins are found by their function in release
# 1.2's final netlist. The ECO stage then works on 1.2's final database as
# make rebuilds it, in a flow folder of its own, and the flow's final report
# and merge run on its result.
ECO_START := $(call ORFS_RESULTS,aisrx)
ECO_RESULTS := $(ECO_DIR)/orfs/results/ihp-sg13g2/aisrx/base
ECO_LOGS := $(ECO_DIR)/orfs/logs/ihp-sg13g2/aisrx/base
ECO_FINAL := $(ECO_DIR)/final
ECO_LIBERTY := $(CELL_LIB_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
# Metal5 and above are held masks of the release, and the ECO's wires keep
# off Metal4 as well.
ECO_ROUTING_LAYERS := Metal2-Metal3

$(ECO_DIR)/cone/nets.tsv: $(AISRX_FINAL)/aisrx.def scripts/eco_message_nets.py
	mkdir -p $(@D)
	/usr/bin/python3 scripts/eco_message_nets.py $(AISRX_FINAL)/aisrx.v --liberty $(ECO_LIBERTY) -o $@ > $(@D)/nets.log \
	  || { cat $(@D)/nets.log; exit 1; }
	cat $(@D)/nets.log

$(ECO_DIR)/layout.sha: $(AISRX_FINAL)/aisrx.def $(ECO_DIR)/cone/nets.tsv FORCE
	@mkdir -p $(@D)
	@{ sha256sum $(ECO_START)/6_final.odb $(ECO_START)/6_final.spef $(ECO_START)/6_1_fill.sdc $(ECO_START)/6_final.sdc \
	  $(ECO_DIR)/cone/nets.tsv flow/eco/message.tcl $(ECO_LAYERS_TCL) flow/aisrx/config.mk constraints/aisrx/func.sdc $(ENGINE_VIEWS); \
	  echo "routing layers: $(ECO_ROUTING_LAYERS)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO_RESULTS)/6_1_fill.odb: $(ECO_DIR)/layout.sha
	rm -rf $(ECO_DIR)/orfs $(ECO_DIR)/route
	mkdir -p $(ECO_RESULTS)
	cp $(ECO_START)/6_1_fill.sdc $(ECO_START)/6_final.sdc $(ECO_RESULTS)/
	$(call orfs_in,$(ECO_DIR),aisrx,run RUN_SCRIPT=$(CURDIR)/flow/eco/message.tcl RUN_LOG_NAME_STEM=6_0_eco \
	  ECO_START=$(CURDIR)/$(ECO_START)/6_final.odb ECO_START_SPEF=$(CURDIR)/$(ECO_START)/6_final.spef \
	  ECO_NETS=$(CURDIR)/$(ECO_DIR)/cone/nets.tsv ECO_SDC=$(CURDIR)/constraints/aisrx/func.sdc \
	  ECO_REPORT=$(CURDIR)/$(ECO_DIR)/route/eco.rpt ECO_SPARES_USED=$(CURDIR)/$(ECO_DIR)/route/spares_used.tsv ECO_ROUTING_LAYERS=$(ECO_ROUTING_LAYERS) ECO_LAYERS_TCL=$(CURDIR)/$(ECO_LAYERS_TCL)) > /dev/null
	grep -q "ECO message: routed database written" $(ECO_LOGS)/6_0_eco.log || { tail -20 $(ECO_LOGS)/6_0_eco.log; exit 1; }
	cat $(ECO_DIR)/route/eco.rpt

$(ECO_FINAL)/aisrx.def $(ECO_FINAL)/aisrx_merged.gds &: $(ECO_RESULTS)/6_1_fill.odb
	$(call orfs_in,$(ECO_DIR),aisrx,do-6_report do-gds) > $(ECO_DIR)/final.log 2>&1 || { tail -20 $(ECO_DIR)/final.log; exit 1; }
	mkdir -p $(ECO_FINAL)
	for ext in def v spef sdc; do cp $(ECO_RESULTS)/6_final.$$ext $(ECO_FINAL)/aisrx.$$ext; done
	for corner in slow typ fast; do cp $(ECO_RESULTS)/6_final_$$corner.spef $(ECO_FINAL)/aisrx_$$corner.spef; done
	cp $(ECO_RESULTS)/6_final.gds $(ECO_FINAL)/aisrx_merged.gds
	cp $(AISRX_FINAL)/scan_chains.txt $(ECO_FINAL)/

# SEAL RING AND FILL OF THE ECO
# Fill is made again only on the metals whose wiring changed, found against
# release 1.2's merged layout. Every other layer keeps 1.2's fill as it is,
# the front end's included, and the seal ring is drawn as for 1.2.
$(ECO_FINAL)/changed_metals.txt: $(ECO_FINAL)/aisrx_merged.gds $(AISRX_FINAL)/aisrx_merged.gds flow/eco/changed_metals.py
	klayout -b -r flow/eco/changed_metals.py -rd old=$(AISRX_FINAL)/aisrx_merged.gds -rd new=$< -rd out=$@.part \
	  > $(ECO_FINAL)/changed_metals.log 2>&1 || { tail -5 $(ECO_FINAL)/changed_metals.log; exit 1; }
	mv $@.part $@
	tail -1 $(ECO_FINAL)/changed_metals.log

$(ECO_FINAL)/aisrx.gds: $(ECO_FINAL)/aisrx_merged.gds $(ECO_FINAL)/changed_metals.txt $(FINISH_GDS_OUT) \
  flow/aisrx/finish_gds.py flow/eco/keep_fill.py
	$(FINISH_KLAYOUT) -r flow/aisrx/finish_gds.py -rd gds_in=$< -rd gds_out=$(ECO_FINAL)/refilled.gds -rd threads=$(FINISH_THREADS) \
	  -rd blocks="$(FINISH_BLOCKS)" -rd metals="$$(cat $(ECO_FINAL)/changed_metals.txt)" > $(ECO_FINAL)/aisrx_finish.log 2>&1 \
	  || { tail -20 $(ECO_FINAL)/aisrx_finish.log; exit 1; }
	klayout -b -r flow/eco/keep_fill.py -rd gds_in=$(ECO_FINAL)/refilled.gds -rd gds_old=$(FINISH_GDS_OUT) \
	  -rd refilled="$$(cat $(ECO_FINAL)/changed_metals.txt)" -rd gds_out=$@.part >> $(ECO_FINAL)/aisrx_finish.log 2>&1 \
	  || { tail -20 $(ECO_FINAL)/aisrx_finish.log; exit 1; }
	rm $(ECO_FINAL)/refilled.gds
	mv $@.part $@
	grep -E "^(seal ring|fill metal|dropped|took over|wrote)" $(ECO_FINAL)/aisrx_finish.log

.PHONY: eco-layout
eco-layout: $(ECO_FINAL)/aisrx.def $(ECO_FINAL)/aisrx_merged.gds $(ECO_FINAL)/aisrx.gds

# ECO TESTS
# The chip bench's runs on the patched copy, and the register file's unit
# bench. Every chip run also binds the MESSAGE watch into the core. The
# sign-off's own bench runs leave the watch out, since a bench may not reach
# inside the chip and the netlists keep no such names. Each twin runs on
# release 1.2 or on a planted fault and must fail with the line given. Logs
# go to build/eco/tests.
ECO_TESTS_DIR := $(ECO_DIR)/tests
ECO_BENCH = $(shell /usr/bin/python3 -c "import json, sys; print(' '.join(json.load(open(sys.argv[1]))['bench']['files']))" $(ECO_SRC)/design.json 2>/dev/null)
ECO_RUNS = $(shell /usr/bin/python3 -c "import json, sys; print(' '.join(arg.split('=')[1] for arg in json.load(open(sys.argv[1]))['bench']['plusargs']))" $(ECO_SRC)/design.json 2>/dev/null)
ECO_WATCH = $(ECO_SRC)/tests/chip/message_watch.sv
ECO_UNIT = $(addprefix $(ECO_SRC)/,rtl/aisrx_pkg.sv rtl/lib/clock_gate.sv rtl/lib/sram_1p.sv rtl/msg_fifo.sv \
  rtl/regs_counter.sv tests/chip/regs_tb.sv)

.PHONY: eco-tests eco-test-runs eco-unit eco-race-bad eco-guard-bad eco-guard-forced eco-guard-sticky \
  eco-assert-bad eco-unit-bad eco-tests-patch eco-tests-rebase

# The run list is read from the copy's design file, so it is made first, and
# the inner make takes it as it stands.
eco-tests: eco-src
	$(MAKE) --no-print-directory -o $(ECO_SRC)/design.json eco-test-runs

eco-test-runs: $(addprefix eco-run-,$(ECO_RUNS)) eco-unit

eco-run-%: $(ECO_SRC)/design.json
	mkdir -p $(ECO_TESTS_DIR)
	$(call chip_sim,$(ECO_RTL) $(ECO_BENCH) $(ECO_WATCH),+test=$*,$(ECO_TESTS_DIR)/$*.log) || { tail -20 $(ECO_TESTS_DIR)/$*.log; exit 1; }
	grep -H "^BENCH PASS" $(ECO_TESTS_DIR)/$*.log
	grep -H "^MESSAGE WATCH: .*, 0 with MESSAGE clear" $(ECO_TESTS_DIR)/$*.log

eco-unit: $(ECO_SRC)/design.json
	mkdir -p $(ECO_TESTS_DIR)
	$(call unit_sim,regs_tb,$(ECO_UNIT) $(ECO_SRC)/rtl/regs.sv,,$(ECO_TESTS_DIR)/regs_unit.log) || { tail -20 $(ECO_TESTS_DIR)/regs_unit.log; exit 1; }
	grep "^ROW " $(ECO_TESTS_DIR)/regs_unit.log
	grep -H "^BENCH PASS" $(ECO_TESTS_DIR)/regs_unit.log

# Every race case must lose MESSAGE on release 1.2, with its commit where it
# was planned.
ECO_RACE_CASES := after_read middle late3 late2 late1

eco-race-bad: eco-src
	mkdir -p $(ECO_TESTS_DIR)/race-bad
	! $(call chip_sim,$(AISRX_RTL) $(ECO_BENCH),+test=message_race,$(ECO_TESTS_DIR)/race-bad/run.log)
	for name in $(ECO_RACE_CASES); do \
	  grep -m 1 "race $$name: MESSAGE reads 0 after the clearing write, with a record waiting" $(ECO_TESTS_DIR)/race-bad/run.log || exit 1; \
	done
	! grep "planned" $(ECO_TESTS_DIR)/race-bad/run.log
	grep "^BENCH FAIL" $(ECO_TESTS_DIR)/race-bad/run.log

# Two faults hold MESSAGE whatever FIFO_LEVEL is: bit 0 of the next status
# forced to 1, and the bit held once set. Each guard case runs alone on each.
ECO_GUARD_CASES := empty earliest disabled bist engine_reset reset
ECO_FAULT_FORCED := "s/| irq_events | irq_held;/| irq_events | irq_held | (IRQ_BITS'(1) << IRQ_MESSAGE);/"
ECO_FAULT_STICKY := "s/assign irq_held = .*;/assign irq_held = irq_status \& (IRQ_BITS'(1) << IRQ_MESSAGE);/"

# $(call eco_fault,NAME,SED) writes the patched regs.sv with one fault into
# the fault's folder.
define eco_fault
	mkdir -p $(ECO_TESTS_DIR)/$(1)
	sed $(2) $(ECO_SRC)/rtl/regs.sv > $(ECO_TESTS_DIR)/$(1)/regs.sv
	! cmp -s $(ECO_SRC)/rtl/regs.sv $(ECO_TESTS_DIR)/$(1)/regs.sv
endef

# $(call eco_guard_bad,NAME) runs every guard case on the fault in NAME.
define eco_guard_bad
	for name in $(ECO_GUARD_CASES); do \
	  ! $(call chip_sim,$(filter-out $(ECO_SRC)/rtl/regs.sv,$(ECO_RTL)) $(ECO_TESTS_DIR)/$(1)/regs.sv $(ECO_BENCH),+test=message_guard +case=$$name,$(ECO_TESTS_DIR)/$(1)/$$name.log) || exit 1; \
	  grep -m 1 "guard $$name: .*MESSAGE reads 1, expected 0" $(ECO_TESTS_DIR)/$(1)/$$name.log || exit 1; \
	  grep -q "^BENCH FAIL" $(ECO_TESTS_DIR)/$(1)/$$name.log || exit 1; \
	done
endef

eco-guard-bad: eco-guard-forced eco-guard-sticky

eco-guard-forced: eco-src
	$(call eco_fault,guard-forced,$(ECO_FAULT_FORCED))
	$(call eco_guard_bad,guard-forced)

eco-guard-sticky: eco-src
	$(call eco_fault,guard-sticky,$(ECO_FAULT_STICKY))
	$(call eco_guard_bad,guard-sticky)

# Without the held term, a clear that meets a waiting record must trip the
# watch.
ECO_FAULT_UNHELD := "s/ | irq_events | irq_held;/ | irq_events;/"

eco-assert-bad: eco-src
	$(call eco_fault,assert-bad,$(ECO_FAULT_UNHELD))
	! $(call chip_sim,$(filter-out $(ECO_SRC)/rtl/regs.sv,$(ECO_RTL)) $(ECO_TESTS_DIR)/assert-bad/regs.sv $(ECO_BENCH) $(ECO_WATCH),+test=message_race +case=late1,$(ECO_TESTS_DIR)/assert-bad/run.log)
	grep -m 1 "MESSAGE WATCH: MESSAGE clear at [0-9]* ns, with FIFO_LEVEL [1-9][0-9]* in the cycle before" $(ECO_TESTS_DIR)/assert-bad/run.log
	grep "^MESSAGE WATCH: .*, [1-9][0-9]* with MESSAGE clear" $(ECO_TESTS_DIR)/assert-bad/run.log

# The unit bench on release 1.2's regs.sv must fail exactly the rows where
# the function changed.
ECO_UNIT_CHANGED := clear_after_commit clear_before_last_pop clear_at_last_pop clear_in_bist_first_cycle \
  engine_reset_record_waiting
ECO_UNIT_SAME := clear_before_commit clear_at_commit clear_after_last_pop clear_after_bist_emptied \
  engine_reset_fifo_empty rst_n

eco-unit-bad: eco-src
	mkdir -p $(ECO_TESTS_DIR)/unit-bad
	! $(call unit_sim,regs_tb,$(ECO_UNIT) rtl/regs.sv,,$(ECO_TESTS_DIR)/unit-bad/run.log)
	for row in $(ECO_UNIT_CHANGED); do grep "^ROW $$row FAIL" $(ECO_TESTS_DIR)/unit-bad/run.log || exit 1; done
	for row in $(ECO_UNIT_SAME); do grep "^ROW $$row PASS" $(ECO_TESTS_DIR)/unit-bad/run.log || exit 1; done
	grep "^BENCH FAIL" $(ECO_TESTS_DIR)/unit-bad/run.log

# TEST PATCH
# eco/tests holds the edited bench files and the new test files, laid out as
# in the tree. make eco-tests-patch writes eco/tests.patch from them, each
# against the tree's file of the same path. Where the tree's bench has
# changed since, make eco-tests-rebase first carries the patch over to it.
ECO_TEST_COPIES = $(sort $(patsubst eco/tests/%,%,$(shell find eco/tests -type f)))

ECO_TESTS_NOTE := Generated by make eco-tests-patch from the files in eco/tests. Do not edit.

eco-tests-patch:
	echo "$(ECO_TESTS_NOTE)" > eco/tests.patch.part
	for file in $(ECO_TEST_COPIES); do \
	  if [ -e $$file ]; then old=$$file; label=a/$$file; else old=/dev/null; label=/dev/null; fi; \
	  diff -u --label $$label --label b/$$file $$old eco/tests/$$file >> eco/tests.patch.part; \
	  test $$? -eq 1 || { echo "eco/tests/$$file: no difference from the tree, or diff failed"; exit 1; }; \
	done
	mv eco/tests.patch.part eco/tests.patch

eco-tests-rebase:
	rm -rf $(ECO_DIR)/rebase
	mkdir -p $(ECO_DIR)/rebase
	cp -r $(ECO_COPIED) $(ECO_DIR)/rebase/
	patch -p1 -d $(ECO_DIR)/rebase < eco/tests.patch
	for file in $(ECO_TEST_COPIES); do cp $(ECO_DIR)/rebase/$$file eco/tests/$$file || exit 1; done

# OWN CHECKS ON THE ECO
# The project's own checks run on the ECO's layout where they apply, each in
# a folder of its own under build/eco, with the engine of release 1.2 and the
# ECO's sign-off run (build/signoff/aisrx-eco). Placement is release 1.2's,
# which the frozen check holds, so the floorplan check reads the ECO's final
# DEF against the same rules.
ECO_SIGNOFF := $(HANDOFF_SIGNOFF)/aisrx-eco
# The changed cone ends at MESSAGE's and irq's registers, whose slack flat
# timing lists apart.
ECO_ANALYSIS := ANALYSIS_DIR=$(ECO_DIR)/analysis ANALYSIS_CHIP_NETLIST=$(ECO_SIGNOFF)/layout/final.v \
  ANALYSIS_ENDS_FILE=eco/message_ends.txt \
  ANALYSIS_CHIP_SPEF=$(ECO_SIGNOFF)/parasitics/{corner}.spef ANALYSIS_CHIP_DEF=$(ECO_FINAL)/aisrx.def \
  IR_CHIP_RUN=$(ECO_SIGNOFF)
ECO_GATE := GATE_DIR=$(ECO_DIR)/gate GATE_CHIP_NETLIST=$(ECO_FINAL)/aisrx.v GATE_SCAN_CHAINS=$(ECO_FINAL)/scan_chains.txt
# The power runs take the patched bench, whose partial-load window ends at the
# last drain that found a record, since irq no longer rises for each one.
ECO_POWER := POWER_FINAL_DIR=$(ECO_DIR)/power POWER_FINAL_CHIP_NETLIST=$(ECO_FINAL)/aisrx.v \
  POWER_FINAL_CHIP_SPEF=$(ECO_FINAL)/aisrx.spef POWER_DESIGN=$(ECO_SRC)/design.json
ECO_CHECKS := eco-cone eco-cone-bad eco-floorplan-check eco-pad-list-check eco-spare-check eco-spare-check-bad eco-scan-shift eco-bist-gate eco-xcheck \
  eco-repair-check eco-flat-timing eco-engine-ports eco-clock-skew eco-ir-sum eco-power-ratios eco-power-breakdown \
  eco-antenna-check gds-compare

.PHONY: $(ECO_CHECKS) eco-checks
eco-checks:
	status=0; for check in $(ECO_CHECKS); do \
	  $(MAKE) --no-print-directory $$check || { status=1; echo "ECO CHECK FAILED: $$check"; }; \
	done; exit $$status

eco-floorplan-check: $(ECO_FINAL)/aisrx.def
	$(MAKE) --no-print-directory floorplan-check -o build/aisrx/place/aisrx_dp.def CHECK_PLACED_DEF=$(ECO_FINAL)/aisrx.def

eco-pad-list-check: $(ECO_FINAL)/aisrx.def
	$(MAKE) --no-print-directory pad-list-check PAD_LIST_DEF=$(ECO_FINAL)/aisrx.def

eco-spare-check: $(ECO_FINAL)/aisrx.def
	mkdir -p $(ECO_DIR)/spares
	$(call spare_settings,aisrx,$(ECO_DIR)/spares/aisrx.settings)
	$(call spare_check,aisrx,$(ECO_FINAL)/aisrx.def,$(CHECK_LEFS),build/aisrx/place/spare_groups.tsv,$(ECO_DIR)/spares/aisrx.settings,$(ECO_DIR)/spares/aisrx.rst) \
	  --used $(ECO_DIR)/route/spares_used.tsv

eco-scan-shift eco-bist-gate: eco-%: $(ECO_FINAL)/aisrx.def
	$(MAKE) --no-print-directory $* $(ECO_GATE)

eco-xcheck: $(ECO_FINAL)/aisrx.def
	$(MAKE) --no-print-directory xcheck XCHECK_CHIP_NETLIST=$(ECO_FINAL)/aisrx.v XCHECK_ENGINE_NETLIST=build/engine/final/engine.v \
	  XCHECK_DIR=$(ECO_DIR)/xcheck

eco-repair-check: $(ECO_FINAL)/aisrx.def
	$(call orfs_in_timing,$(ECO_DIR),aisrx,$(REPAIR_MODES))
	/usr/bin/python3 scripts/repair_vs_signoff.py --level aisrx --route $(ECO_DIR)/route --signoff $(ECO_SIGNOFF) --modes $(REPAIR_MODES)

eco-flat-timing eco-engine-ports eco-clock-skew eco-ir-sum: eco-%:
	$(MAKE) --no-print-directory $* $(ECO_ANALYSIS)

eco-power-ratios eco-power-breakdown: eco-%: $(ECO_FINAL)/aisrx.def $(ECO_SRC)/design.json
	$(MAKE) --no-print-directory $* $(ECO_POWER)

eco-antenna-check: $(ECO_FINAL)/aisrx.gds
	$(MAKE) --no-print-directory antenna-check ANTENNA_DIR=$(ECO_DIR)/antenna ANTENNA_CHIP=$(ECO_FINAL)/aisrx.gds

# Without the ECO's record, the spares that it used must fail as wired, and a
# record that names another net must fail as well.
eco-spare-check-bad: $(ECO_FINAL)/aisrx.def
	mkdir -p $(ECO_DIR)/spares-bad
	$(call spare_settings,aisrx,$(ECO_DIR)/spares-bad/aisrx.settings)
	! $(call spare_check,aisrx,$(ECO_FINAL)/aisrx.def,$(CHECK_LEFS),build/aisrx/place/spare_groups.tsv,$(ECO_DIR)/spares-bad/aisrx.settings,$(ECO_DIR)/spares-bad/unnamed.rst) \
	  > $(ECO_DIR)/spares-bad/unnamed.log
	grep "^FAIL  outputs open  *output spare_[a-z0-9]*_nand0/Y is on net eco_message_set " $(ECO_DIR)/spares-bad/unnamed.log
	sed 's/\teco_message_set$$/\teco_message_set_n/' $(ECO_DIR)/route/spares_used.tsv > $(ECO_DIR)/spares-bad/used.tsv
	! cmp -s $(ECO_DIR)/route/spares_used.tsv $(ECO_DIR)/spares-bad/used.tsv
	! $(call spare_check,aisrx,$(ECO_FINAL)/aisrx.def,$(CHECK_LEFS),build/aisrx/place/spare_groups.tsv,$(ECO_DIR)/spares-bad/aisrx.settings,$(ECO_DIR)/spares-bad/wrong.rst) \
	  --used $(ECO_DIR)/spares-bad/used.tsv > $(ECO_DIR)/spares-bad/wrong.log
	grep "^FAIL  used by an ECO  *spare_[a-z0-9]*_nand0 drives eco_message_set, the ECO's record gives eco_message_set_n" \
	  $(ECO_DIR)/spares-bad/wrong.log

# The picture in doc/layout/ of the ECO's nets and spares on the routed chip
# is made by this target and committed.
.PHONY: eco-picture
eco-picture: $(ECO_FINAL)/aisrx.def
	mkdir -p doc/layout
	QT_QPA_PLATFORM=offscreen PICTURE_LEFS="$(CHECK_LEFS)" PICTURE_DEF=$(ECO_FINAL)/aisrx.def \
	  PICTURE_NETS="$$(sed -n 's/^nets whose pins changed: //p' $(ECO_DIR)/route/eco.rpt | tr -d ',')" \
	  PICTURE_CELLS="$$(awk 'NR > 1 {print $$1}' $(ECO_DIR)/route/spares_used.tsv)" \
	  PICTURE=doc/layout/aisrx_eco.png PICTURE_RESOLUTION=0.05 \
	  openroad -no_init -exit flow/eco/picture.tcl > $(ECO_DIR)/picture.log 2>&1 || { tail -5 $(ECO_DIR)/picture.log; exit 1; }
	grep "^ECO picture" $(ECO_DIR)/picture.log

# The power records of release 1.3 (runs/power_*.rst), written from the ECO's
# power runs, IR sum and sign-off runs: make eco-power-reports RUN=name.
.PHONY: eco-power-reports
eco-power-reports:
	$(MAKE) --no-print-directory power-reports $(ECO_POWER) IR_CHIP_RUN=$(ECO_SIGNOFF) \
	  POWER_REPORTS_IR_SUM=$(ECO_DIR)/analysis/ir/sum.json

# MASK COMPARISON
# Release 1.3 must equal release 1.2 on every mask that it holds: the base
# layers (every layer of the kit's table outside Metal1 to TopMetal2) and
# Metal5 up with its vias. The masks that differ go to masks.json for the
# release notes. Both GDS files are read as they stand, so build the old one
# first (make gds-aisrx finish-gds).
GDS_COMPARE_OLD ?= build/aisrx/final/aisrx.gds
GDS_COMPARE_NEW ?= build/eco/final/aisrx.gds
GDS_HELD_MASKS ?= base Metal5 Via4 TopVia1 TopMetal1 TopVia2 TopMetal2
GDS_COMPARE_DIR ?= build/gds-compare
GDS_COMPARE_METHOD ?= hierarchical
GDS_COMPARE_JOBS ?= 4
GDS_COMPARE_TIMEOUT ?= 3600
# $(call gds_compare,OLD,NEW,OUT_DIR)
gds_compare = timeout -k 60 $(GDS_COMPARE_TIMEOUT) klayout -b -r scripts/gds_compare.py -rd old=$(1) -rd new=$(2) \
  -rd held="$(GDS_HELD_MASKS)" -rd method=$(GDS_COMPARE_METHOD) -rd jobs=$(GDS_COMPARE_JOBS) -rd out=$(3)/masks.json \
  > $(3)/compare.log 2>&1

.PHONY: gds-compare gds-compare-bad gds-compare-cases
gds-compare:
	mkdir -p $(GDS_COMPARE_DIR)
	$(call gds_compare,$(GDS_COMPARE_OLD),$(GDS_COMPARE_NEW),$(GDS_COMPARE_DIR)); status=$$?; \
	  cat $(GDS_COMPARE_DIR)/compare.log; test $$status -eq 0
	grep "^GDS COMPARE PASS: " $(GDS_COMPARE_DIR)/compare.log

# One Metal5 fill square of the old GDS moved by one 5 nm grid step must fail
# on Metal5 alone, and a copy cut short must fail unread.
GDS_COMPARE_BAD := $(GDS_COMPARE_DIR)/bad

gds-compare-bad:
	mkdir -p $(GDS_COMPARE_BAD)
	head -c 100000000 $(GDS_COMPARE_OLD) > $(GDS_COMPARE_BAD)/short.gds
	! $(call gds_compare,$(GDS_COMPARE_OLD),$(GDS_COMPARE_BAD)/short.gds,$(GDS_COMPARE_BAD))
	grep "^GDS COMPARE FAIL: cannot read $(GDS_COMPARE_BAD)/short.gds: Unexpected end-of-file" $(GDS_COMPARE_BAD)/compare.log
	test ! -e $(GDS_COMPARE_BAD)/masks.json
	rm $(GDS_COMPARE_BAD)/short.gds
	/usr/bin/python3 scripts/gds_move.py --layer 67/22 --top aisrx $(GDS_COMPARE_OLD) $(GDS_COMPARE_BAD)/metal5.gds
	! $(call gds_compare,$(GDS_COMPARE_OLD),$(GDS_COMPARE_BAD)/metal5.gds,$(GDS_COMPARE_BAD))
	cat $(GDS_COMPARE_BAD)/compare.log
	grep "^FAIL  Metal5: held mask differs in 2 shapes .* first on 67/22 (filler) at " $(GDS_COMPARE_BAD)/compare.log
	grep "^GDS COMPARE FAIL: held masks differ: Metal5$$" $(GDS_COMPARE_BAD)/compare.log

# The old GDS against itself must pass with no mask changed, and against a
# copy with one Metal2 wire moved by 5 nm it must pass and list Metal2 alone.
GDS_COMPARE_CASES := $(GDS_COMPARE_DIR)/cases

gds-compare-cases:
	mkdir -p $(GDS_COMPARE_CASES)/same $(GDS_COMPARE_CASES)/metal2
	$(call gds_compare,$(GDS_COMPARE_OLD),$(GDS_COMPARE_OLD),$(GDS_COMPARE_CASES)/same); status=$$?; \
	  cat $(GDS_COMPARE_CASES)/same/compare.log; test $$status -eq 0
	grep "^GDS COMPARE PASS: [0-9]* masks compared, changed: none$$" $(GDS_COMPARE_CASES)/same/compare.log
	/usr/bin/python3 scripts/gds_move.py --layer 10/0 --top aisrx $(GDS_COMPARE_OLD) $(GDS_COMPARE_CASES)/metal2/metal2.gds
	$(call gds_compare,$(GDS_COMPARE_OLD),$(GDS_COMPARE_CASES)/metal2/metal2.gds,$(GDS_COMPARE_CASES)/metal2); status=$$?; \
	  cat $(GDS_COMPARE_CASES)/metal2/compare.log; test $$status -eq 0
	grep "^CHANGED  Metal2: differs in 2 shapes .* first on 10/0 (drawing) at " $(GDS_COMPARE_CASES)/metal2/compare.log
	grep "^GDS COMPARE PASS: [0-9]* masks compared, changed: Metal2$$" $(GDS_COMPARE_CASES)/metal2/compare.log

# BENCH AND MUTANTS OF THE PATCHED COPY
bench-aisrx-eco: eco-src
	signoff run signoff/aisrx_eco.toml --only lock,design,bench,coverage -j $(BENCH_JOBS) --out build/signoff/bench-aisrx-eco

mutants-aisrx-eco: eco-src
	signoff run signoff/aisrx_eco.toml --only mutants -j $(MUTANT_JOBS) --out build/signoff/mutants-aisrx-eco

# SIGN-OFF, HAND-OFF AND RELEASE CHECK
# At commit 495f2ac these rules of the Makefile also built and judged the
# ECO's layout, and make handoff wrote release 1.3's set with release 1.2's
# chip views beside it.
.PHONY: signoff xcheck-final handoff-manifests
signoff:
	$(MAKE) gds-engine
	$(MAKE) gds-aisrx finish-gds
	$(MAKE) eco-layout eco-synth
	status=0; \
	$(MAKE) handoff HANDOFF_SIGNOFF= || status=1; \
	signoff run signoff/engine.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out build/signoff/engine || status=1; \
	signoff run signoff/aisrx.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out build/signoff/aisrx || status=1; \
	signoff run signoff/aisrx_eco.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(ECO_SIGNOFF) || status=1; \
	$(MAKE) handoff-manifests || status=1; \
	for check in $(SIGNOFF_CHECKS); do \
	  $(MAKE) $$check || { status=1; echo "SIGNOFF CHECK FAILED: $$check"; }; \
	done; \
	$(MAKE) eco-checks || status=1; \
	exit $$status

# The manifests of both sets, with the verdicts of the sign-off runs.
handoff-manifests:
	$(MAKE) --no-print-directory handoff-manifest HANDOFF_DIR=build/handoff-1.2 HANDOFF_CHIP_RUN=aisrx
	$(MAKE) --no-print-directory handoff-manifest

# HAND-OFF OF RELEASE 1.3
# The chip of the set: its sign-off configuration, run name and final layout.
HANDOFF_CHIP_CONFIG ?= aisrx_eco
HANDOFF_CHIP_RUN ?= aisrx-eco
HANDOFF_CHIP_FINAL ?= $(ECO_FINAL)

$(HANDOFF_EXTRACT)/aisrx_eco.sha: FORCE
	ls $(ECO_FINAL)/aisrx.def > /dev/null
	$(call stamp,$(ECO_FINAL)/aisrx.def)

handoff:
	$(MAKE) --no-print-directory handoff-set HANDOFF_DIR=build/handoff-1.2 HANDOFF_CHIP_CONFIG=aisrx HANDOFF_CHIP_RUN=aisrx \
	  HANDOFF_CHIP_FINAL=$(AISRX_FINAL)
	$(MAKE) --no-print-directory handoff-set

handoff-views:
	ls build/handoff-1.2/manifest.json $(HANDOFF_DIR)/manifest.json > /dev/null
	mkdir -p views/eco
	cp build/handoff-1.2/lef/*.lef build/handoff-1.2/lib/*.lib build/handoff-1.2/sdc/*.sdc views/
	cp $(HANDOFF_DIR)/lef/aisrx.lef $(HANDOFF_DIR)/lib/aisrx_*.lib views/eco/

release-check: release-name
	ls $(RELEASE_RECORD) > /dev/null
	mkdir -p $(RELEASE_DIR)
	commit=$$(/usr/bin/python3 scripts/release.py commit $(RELEASE_RECORD)) || exit 1; \
	test -d $(RELEASE_CLONE)/.git || git -c safe.directory='*' -c init.defaultBranch=main clone --quiet --no-local --no-checkout $(CURDIR) $(RELEASE_CLONE) || exit 1; \
	$(release_git) checkout --quiet --detach $$commit || exit 1; \
	test -z "$$($(release_git) status --porcelain)" || { echo "RELEASE CHECK FAIL: $(RELEASE_CLONE) has local changes"; exit 1; }; \
	echo "release $(RELEASE): layout of commit $$commit in $(RELEASE_CLONE), log in $(RELEASE_DIR)/build.log"
	$(release_make) gds-engine > $(RELEASE_DIR)/build.log 2>&1 || { tail -20 $(RELEASE_DIR)/build.log; exit 1; }
	$(release_make) gds-aisrx finish-gds >> $(RELEASE_DIR)/build.log 2>&1 || { tail -20 $(RELEASE_DIR)/build.log; exit 1; }
	if grep -q '"build/eco/' $(RELEASE_RECORD); then \
	  $(release_make) eco-layout >> $(RELEASE_DIR)/build.log 2>&1 || { tail -20 $(RELEASE_DIR)/build.log; exit 1; }; \
	fi
	/usr/bin/python3 scripts/release.py check $(RELEASE_RECORD) --root $(RELEASE_CLONE) > $(RELEASE_DIR)/check.log; \
	  status=$$?; cat $(RELEASE_DIR)/check.log; exit $$status
