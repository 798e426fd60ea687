# SEAL RING AND FILL
FINISH_GDS_IN ?= build/aisrx/final/aisrx_merged.gds
FINISH_GDS_OUT ?= build/aisrx/final/aisrx.gds
FINISH_TOP ?= aisrx
FINISH_THREADS ?= 4
FINISH_KLAYOUT = PDK=ihp-sg13g2 KLAYOUT_PATH=$(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout klayout -n sg13g2 -zz

$(FINISH_GDS_OUT): $(FINISH_GDS_IN) flow/aisrx/finish_gds.py
	$(FINISH_KLAYOUT) -r flow/aisrx/finish_gds.py -rd gds_in=$< -rd gds_out=$@.part -rd threads=$(FINISH_THREADS) \
	  > $(basename $@)_finish.log 2>&1 || { tail -20 $(basename $@)_finish.log; exit 1; }
	mv $@.part $@
	grep -E "^(seal ring|fill metal|fill topmetal|wrote)" $(basename $@)_finish.log

.PHONY: finish-gds finish-gds-bad
finish-gds: $(FINISH_GDS_OUT)

# A die whose bond pads sit inside the seal ring's room must be refused.
FINISH_BAD_DIR ?= $(dir $(FINISH_GDS_OUT))bad

finish-gds-bad:
	mkdir -p $(FINISH_BAD_DIR)
	$(FINISH_KLAYOUT) -r flow/aisrx/finish_bad_die.py -rd gds_out=$(FINISH_BAD_DIR)/crowded.gds
	$(FINISH_KLAYOUT) -r flow/aisrx/finish_gds.py -rd gds_in=$(FINISH_BAD_DIR)/crowded.gds \
	  -rd gds_out=$(FINISH_BAD_DIR)/crowded_finished.gds > $(FINISH_BAD_DIR)/crowded.log 2>&1; status=$$?; \
	  cat $(FINISH_BAD_DIR)/crowded.log; test $$status -ne 0 && grep -q "overlaps I/O cells or bond pads" $(FINISH_BAD_DIR)/crowded.log
