# the project's own checks beside the sign-off command, on the final layout unless told otherwise
FINAL_DIR := $(BUILD)/$(TOP)/final
SIGNOFF_NETLIST ?= $(FINAL_DIR)/$(TOP).v
SIGNOFF_DEF ?= $(FINAL_DIR)/$(TOP).def
SIGNOFF_GDS ?= $(FINAL_DIR)/$(TOP).gds
SIGNOFF_CHAINS ?= $(BUILD)/$(TOP)/place/scan_chains.txt
PIN_REFERENCE_DEF ?= $(BUILD)/$(TOP)/place/$(TOP)_placed.def
OWN_DIR := $(BUILD)/own-checks
PYTHON ?= python3

# kit views; the layout reads the kit's own technology LEF, whose via rules the DEF names
KIT_LEFS = $(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS)
LAYER_MAP = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.map
KIT_MODELS = $(KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v $(KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
  $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
  $(foreach macro,$(MACROS),$(KIT)/sg13g2_sram/verilog/$(macro).v)

.PHONY: signoff-own signoff-own-bad layout-targets layout-targets-bad

# every check runs, and the target fails when one of them fails
signoff-own:
	@status=0; for target in scan-sim four-state layout-targets; do \
	  $(MAKE) --no-print-directory $$target || { echo "signoff-own: $$target FAILED"; status=1; }; done; \
	  test $$status -eq 0 && echo "signoff-own: PASS"

signoff-own-bad:
	@status=0; for target in scan-sim-bad four-state-bad layout-targets-bad; do \
	  $(MAKE) --no-print-directory $$target || { echo "signoff-own-bad: $$target FAILED"; status=1; }; done; \
	  test $$status -eq 0 && echo "signoff-own-bad: every check failed on its bad input"

# bus stages, pin sides and pin positions; $(1) netlist, $(2) DEF, $(3) reference DEF, $(4) folder
TARGETS_RUN = CHECK_LEFS="$(KIT_LEFS)" CHECK_NETLIST=$(1) CHECK_DEF=$(2) CHECK_REFERENCE_DEF=$(3) \
  CHECK_PINS=$(4)/pins.txt CHECK_REFERENCE_PINS=$(4)/pins_reference.txt \
  openroad -no_init -no_splash -exit -threads 1 scripts/layout_targets.tcl > $(4)/targets.log 2>&1

# nothing on TopMetal2; $(1) DEF, $(2) GDS, $(3) folder
TOP_METAL_RUN = $(PYTHON) scripts/top_metal_check.py --map $(LAYER_MAP) --lef $(KIT_LEFS) --def $(1) --gds $(2) \
  > $(3)/top_metal.log 2>&1

layout-targets: $(SIGNOFF_NETLIST) $(SIGNOFF_DEF) $(SIGNOFF_GDS) $(PIN_REFERENCE_DEF)
	@mkdir -p $(OWN_DIR)/layout
	@$(call TARGETS_RUN,$(SIGNOFF_NETLIST),$(SIGNOFF_DEF),$(PIN_REFERENCE_DEF),$(OWN_DIR)/layout); status=$$?; \
	  grep -h "^check:" $(OWN_DIR)/layout/targets.log; \
	  test $$status -eq 0 && grep -q "^check: PASS all" $(OWN_DIR)/layout/targets.log; first=$$?; \
	  $(call TOP_METAL_RUN,$(SIGNOFF_DEF),$(SIGNOFF_GDS),$(OWN_DIR)/layout); second=$$?; \
	  cat $(OWN_DIR)/layout/top_metal.log; \
	  test $$first -eq 0 && test $$second -eq 0 && grep -c "^check: PASS top metal" $(OWN_DIR)/layout/top_metal.log | grep -qx 2

# a netlist with a one-stage bus bit, a DEF with a pin moved to another edge, and a DEF and a GDS with
# shapes on TopMetal2; each must fail its own check
BAD_LAYOUT_DIR = $(OWN_DIR)/layout_bad

layout-targets-bad: $(SIGNOFF_NETLIST) $(SIGNOFF_DEF) $(SIGNOFF_GDS)
	@mkdir -p $(BAD_LAYOUT_DIR)
	@BAD_DIR=$(BAD_LAYOUT_DIR) CHECK_LEFS="$(KIT_LEFS)" CHECK_NETLIST=$(SIGNOFF_NETLIST) CHECK_DEF=$(SIGNOFF_DEF) \
	  openroad -no_init -no_splash -exit -threads 1 tests/cases/layout_bad.tcl > $(BAD_LAYOUT_DIR)/cases.log 2>&1 \
	  || { tail -20 $(BAD_LAYOUT_DIR)/cases.log; exit 1; }
	@$(PYTHON) tests/cases/top_metal_bad.py $(SIGNOFF_GDS) $(BAD_LAYOUT_DIR)/top_metal.gds
	@$(call TARGETS_RUN,$(BAD_LAYOUT_DIR)/one_stage.v,$(BAD_LAYOUT_DIR)/pin_moved.def,$(SIGNOFF_DEF),$(BAD_LAYOUT_DIR)) \
	  && { echo "layout-targets-bad: the bad netlist and DEF passed"; exit 1; }; \
	  grep -h "^check: FAIL\|^check:   " $(BAD_LAYOUT_DIR)/targets.log; \
	  grep -q "agg_in\[7\] reaches agg_out\[7\] through 1 register stages" $(BAD_LAYOUT_DIR)/targets.log \
	  && grep -q "^check:   egress_tvalid on south, not north" $(BAD_LAYOUT_DIR)/targets.log \
	  && grep -q "^check:   only in the layout: egress_tvalid " $(BAD_LAYOUT_DIR)/targets.log
	@$(call TOP_METAL_RUN,$(BAD_LAYOUT_DIR)/top_metal.def,$(BAD_LAYOUT_DIR)/top_metal.gds,$(BAD_LAYOUT_DIR)) \
	  && { echo "layout-targets-bad: the DEF and GDS with TopMetal2 shapes passed"; exit 1; }; \
	  cat $(BAD_LAYOUT_DIR)/top_metal.log; \
	  test $$(grep -c "^check: FAIL top metal" $(BAD_LAYOUT_DIR)/top_metal.log) -eq 2
	@echo "layout-targets-bad: every layout target failed on its bad input, as it must"
