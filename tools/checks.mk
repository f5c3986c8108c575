POPPY ?= poppy
SIM_THREADS ?= 4

.PHONY: scan-sim scan-sim-bad four-state four-state-bad

# scan shift through every chain of a netlist; $(1) netlist, $(2) chain file, $(3) folder
SCAN_RUN = tclsh scripts/scan_chains_svh.tcl $(2) $(1) $(3)/scan_chains.svh > $(3)/scan.log 2>&1 \
  && $(POPPY) sim $(KIT_MODELS) $(1) tests/scan_shift_tb.sv +incdir+$(3) --top scan_shift_tb -nospecify \
  --threads $(SIM_THREADS) >> $(3)/scan.log 2>&1 && grep -q "^scan: PASS" $(3)/scan.log

scan-sim: $(SIGNOFF_NETLIST) $(SIGNOFF_CHAINS)
	@mkdir -p $(OWN_DIR)/scan
	@$(call SCAN_RUN,$(SIGNOFF_NETLIST),$(SIGNOFF_CHAINS),$(OWN_DIR)/scan); status=$$?; \
	  grep -h "^scan: \|ERROR" $(OWN_DIR)/scan/scan.log | head -40; exit $$status

BAD_SCAN_DIR = $(OWN_DIR)/scan_bad

scan-sim-bad: $(SIGNOFF_NETLIST) $(SIGNOFF_CHAINS)
	@mkdir -p $(BAD_SCAN_DIR)/swapped $(BAD_SCAN_DIR)/cut
	tclsh tests/cases/scan_bad.tcl $(SIGNOFF_CHAINS) $(SIGNOFF_NETLIST) $(BAD_SCAN_DIR)
	@$(call SCAN_RUN,$(SIGNOFF_NETLIST),$(BAD_SCAN_DIR)/swapped_chains.txt,$(BAD_SCAN_DIR)/swapped) \
	  && { echo "scan-sim-bad: the swapped chain file passed"; exit 1; }; \
	  grep -h "FAIL" $(BAD_SCAN_DIR)/swapped/scan.log; \
	  grep -q "^scan: chain 3 length .* walking one FAIL" $(BAD_SCAN_DIR)/swapped/scan.log
	@$(call SCAN_RUN,$(BAD_SCAN_DIR)/cut.v,$(SIGNOFF_CHAINS),$(BAD_SCAN_DIR)/cut) \
	  && { echo "scan-sim-bad: the cut chain passed"; exit 1; }; \
	  grep -h "FAIL" $(BAD_SCAN_DIR)/cut/scan.log; \
	  grep -q "^scan: chain 1 length .* walking one FAIL" $(BAD_SCAN_DIR)/cut/scan.log
	@echo "scan-sim-bad: the scan shift simulation failed on both bad inputs, as it must"

# RTL from both resets in four states; $(1) RTL files, $(2) folder.
# ifc_sync starts two-state with random values, because its stages have no reset by design and hold the
# true level only once their clock has run. The ring's request toggle has no reset either. It stays
# four-state inside the ring node and reaches the core only through such a synchronizer, so
# ring_out_valid keeps its four-state check.
FOUR_STATE_RUN = $(POPPY) sim $(KIT_MODELS) $(1) tests/four_state_tb.sv --top four_state_tb \
  --two-state=random:1 --two-state-module ifc_sync --threads $(SIM_THREADS) > $(2)/four_state.log 2>&1 \
  && grep -q "^four-state: PASS" $(2)/four_state.log

four-state:
	@mkdir -p $(OWN_DIR)/four_state
	@$(call FOUR_STATE_RUN,$(RTL),$(OWN_DIR)/four_state); status=$$?; \
	  grep -h "^four-state: \|ERROR" $(OWN_DIR)/four_state/four_state.log; exit $$status

# a copy of the RTL in which the framer's ready register has lost its reset
BAD_FOUR_STATE_DIR = $(OWN_DIR)/four_state_bad

four-state-bad:
	@rm -rf $(BAD_FOUR_STATE_DIR)
	@mkdir -p $(BAD_FOUR_STATE_DIR)
	cp -r rtl $(BAD_FOUR_STATE_DIR)/rtl
	patch -s -p1 -d $(BAD_FOUR_STATE_DIR) < tests/cases/four_state_no_reset.patch
	@$(call FOUR_STATE_RUN,$(addprefix $(BAD_FOUR_STATE_DIR)/,$(RTL)),$(BAD_FOUR_STATE_DIR)) \
	  && { echo "four-state-bad: the RTL without the reset passed"; exit 1; }; \
	  grep -h "^four-state: \|ERROR" $(BAD_FOUR_STATE_DIR)/four_state.log; \
	  grep -q "^four-state: ddc_ready is x" $(BAD_FOUR_STATE_DIR)/four_state.log
	@echo "four-state-bad: the four-state simulation failed on the RTL without the reset, as it must"

# the change's own bench run, which sign-off's bench check leaves out because a bench holds twelve runs at most;
# it runs on the patched RTL, on the change's final netlist, and on the final revision's RTL, where it must fail.
# $(1) design files, $(2) folder
M1_BENCH = $(M1_SRC)/tb/ifc_model_pkg.sv $(M1_SRC)/tb/ifc_tb_pkg.sv $(M1_SRC)/tb/ifc_tb.sv
M1_SEEN_PLUSARGS := +test=overflow_seen +seed=13 +period_ns=8.138
M1_SEEN_RUN = $(POPPY) sim $(KIT_MODELS) $(1) $(M1_BENCH) --top ifc_tb --two-state=random:1 -nospecify \
  --threads $(SIM_THREADS) $(M1_SEEN_PLUSARGS) > $(2)/run.log 2>&1 \
  && tail -1 $(2)/run.log | grep -qx "BENCH PASS" && ! grep -q "BENCH FAIL" $(2)/run.log
M1_SEEN_DIR = $(M1_BUILD)/seen

.PHONY: m1-seen m1-seen-netlist m1-seen-bad

m1-seen: m1-src
	@mkdir -p $(M1_SEEN_DIR)/rtl
	@$(call M1_SEEN_RUN,$(M1_RTL),$(M1_SEEN_DIR)/rtl); status=$$?; \
	  grep -h "^\[.*\] run \|frames checked\|^BENCH" $(M1_SEEN_DIR)/rtl/run.log | head -20; \
	  test $$status -eq 0 && echo "m1-seen: PASS on the patched RTL"

m1-seen-netlist: m1-src
	@mkdir -p $(M1_SEEN_DIR)/netlist
	@$(call M1_SEEN_RUN,$(M1_LAYOUT)/$(TOP)/final/$(TOP).v,$(M1_SEEN_DIR)/netlist); status=$$?; \
	  grep -h "^\[.*\] run \|frames checked\|^BENCH" $(M1_SEEN_DIR)/netlist/run.log | head -20; \
	  test $$status -eq 0 && echo "m1-seen-netlist: PASS on the change's final netlist"

m1-seen-bad: m1-src final-src
	@mkdir -p $(M1_SEEN_DIR)/bad
	@$(call M1_SEEN_RUN,$(ECO_RTL),$(M1_SEEN_DIR)/bad) \
	  && { echo "m1-seen-bad: the final revision's RTL passed"; exit 1; }; \
	  grep -h "^BENCH FAIL" $(M1_SEEN_DIR)/bad/run.log | head -3; \
	  grep -q "^BENCH FAIL at .*: register 0000 reads 49464302, expected 49464303" $(M1_SEEN_DIR)/bad/run.log
	@echo "m1-seen-bad: the run failed on the final revision's RTL, as it must"
