# UNIT BENCHES ON RTL
# The clock gates and SRAM wrappers reach the kit's cell and macro models, as
# in the chip bench. A run that outlasts UNIT_TIMEOUT seconds fails.
UNIT_TIMEOUT ?= 300
UNIT_PDK := $(PDK_ROOT)/ihp-sg13g2/libs.ref
UNIT_MODELS := -DFUNCTIONAL \
  $(UNIT_PDK)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  tb/sram_models.sv \
  -v $(UNIT_PDK)/sg13g2_stdcell/verilog/sg13g2_udp.v \
  -v $(UNIT_PDK)/sg13g2_stdcell/verilog/sg13g2_stdcell.v

# $(call unit_sim,TOP,FILES,PLUSARGS,LOG) exits with the simulator's status,
# which is 1 on any $error or failed assertion.
unit_sim = timeout $(UNIT_TIMEOUT) poppy sim --top $(1) --timescale 1ns/1ps --threads 1 --build-threads 1 \
  $(2) $(UNIT_MODELS) $(3) > $(4) 2>&1

# CHIP BENCH ON RTL
# The chip testbench also needs the kit's pad models.
CHIP_MODELS := $(UNIT_MODELS) -v $(UNIT_PDK)/sg13g2_io/verilog/sg13g2_io.v

# $(call chip_sim,FILES,PLUSARGS,LOG) runs the chip testbench and exits with
# the simulator's status.
chip_sim = timeout $(UNIT_TIMEOUT) poppy sim --top aisrx_tb --timescale 1ns/1ps --threads 1 --build-threads 1 \
  $(1) $(CHIP_MODELS) $(2) > $(3) 2>&1

# $(call chip_window,FILES,PLUSARGS,LOG) runs it with scripts/power_estimate.sv
# beside it, which dumps the window that PLUSARGS give.
chip_window = timeout $(UNIT_TIMEOUT) poppy sim --top aisrx_tb --top power_estimate --timescale 1ns/1ps --threads 1 \
  --build-threads 1 $(1) scripts/power_estimate.sv $(CHIP_MODELS) $(2) > $(3) 2>&1
