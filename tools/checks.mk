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

# the overflow_seen run of metal change 1 and the compact derivative, which sign-off's bench check leaves out
# because a bench holds twelve runs at most. $(1) design files, $(2) folder, $(3) patched copy with the bench
SEEN_PLUSARGS := +test=overflow_seen +seed=13 +period_ns=8.138
SEEN_RUN = $(POPPY) sim $(KIT_MODELS) $(1) $(addprefix $(3)/tb/,ifc_model_pkg.sv ifc_tb_pkg.sv ifc_tb.sv) --top ifc_tb \
  --two-state=random:1 -nospecify --threads $(SIM_THREADS) $(SEEN_PLUSARGS) > $(2)/run.log 2>&1 \
  && tail -1 $(2)/run.log | grep -qx "BENCH PASS" && ! grep -q "BENCH FAIL" $(2)/run.log

# the run must pass; $(4) names the design
define seen_pass
	@mkdir -p $(2)
	@$(call SEEN_RUN,$(1),$(2),$(3)); status=$$?; \
	  grep -h "^\[.*\] run \|frames checked\|^BENCH" $(2)/run.log | head -20; \
	  test $$status -eq 0 && echo "$@: PASS on $(4)"
endef

# the run must fail on the ID, which reads $(5) where the bench expects $(6)
define seen_fail
	@mkdir -p $(2)
	@$(call SEEN_RUN,$(1),$(2),$(3)) \
	  && { echo "$@: $(4) passed"; exit 1; }; \
	  grep -h "^BENCH FAIL" $(2)/run.log | head -3; \
	  grep -q "^BENCH FAIL at .*: register 0000 reads $(5), expected $(6)" $(2)/run.log
	@echo "$@: the run failed on $(4), as it must"
endef

M1_SEEN_DIR = $(M1_BUILD)/seen

.PHONY: m1-seen m1-seen-netlist m1-seen-bad

m1-seen: m1-src
	$(call seen_pass,$(M1_RTL),$(M1_SEEN_DIR)/rtl,$(M1_SRC),the patched RTL)

m1-seen-netlist: m1-src
	$(call seen_pass,$(M1_LAYOUT)/$(TOP)/final/$(TOP).v,$(M1_SEEN_DIR)/netlist,$(M1_SRC),the change's final netlist)

m1-seen-bad: m1-src final-src
	$(call seen_fail,$(ECO_RTL),$(M1_SEEN_DIR)/bad,$(M1_SRC),the final revision's RTL,49464302,49464303)

# the compact derivative differs from metal change 1 in its ID alone, so the run on metal change 1's RTL fails
# on the ID
COMPACT_SEEN_DIR = $(COMPACT_BUILD)/seen

.PHONY: compact-seen compact-seen-netlist compact-seen-bad

compact-seen: compact-src
	$(call seen_pass,$(COMPACT_RTL),$(COMPACT_SEEN_DIR)/rtl,$(COMPACT_SRC),the patched RTL)

compact-seen-netlist: compact-src
	$(call seen_pass,$(COMPACT_LAYOUT)/$(TOP)/final/$(TOP).v,$(COMPACT_SEEN_DIR)/netlist,$(COMPACT_SRC),the derivative's final netlist)

compact-seen-bad: compact-src m1-src
	$(call seen_fail,$(M1_RTL),$(COMPACT_SEEN_DIR)/bad,$(COMPACT_SRC),metal change 1's RTL,49464303,49464304)

# metal change 2 keeps metal change 1's run and adds the context_only run, which must fail on metal change 1's
# RTL on the ID
M2_SEEN_DIR = $(M2_BUILD)/seen

.PHONY: m2-seen m2-seen-netlist m2-context m2-context-netlist m2-context-bad

m2-context m2-context-netlist m2-context-bad: SEEN_PLUSARGS := +test=context_only +seed=13 +period_ns=8.138

m2-seen: m2-src
	$(call seen_pass,$(M2_RTL),$(M2_SEEN_DIR)/rtl,$(M2_SRC),the patched RTL)

m2-seen-netlist: m2-src
	$(call seen_pass,$(M2_LAYOUT)/$(TOP)/final/$(TOP).v,$(M2_SEEN_DIR)/netlist,$(M2_SRC),the change's final netlist)

m2-context: m2-src
	$(call seen_pass,$(M2_RTL),$(M2_SEEN_DIR)/context_rtl,$(M2_SRC),the patched RTL)

m2-context-netlist: m2-src
	$(call seen_pass,$(M2_LAYOUT)/$(TOP)/final/$(TOP).v,$(M2_SEEN_DIR)/context_netlist,$(M2_SRC),the change's final netlist)

m2-context-bad: m2-src m1-src
	$(call seen_fail,$(M1_RTL),$(M2_SEEN_DIR)/context_bad,$(M2_SRC),metal change 1's RTL,49464303,49464305)

# the speed grade runs both changes' own runs at its clock, on its RTL and on its final netlist
FAST_SEEN_DIR = $(FAST_BUILD)/seen

.PHONY: fast-seen fast-seen-netlist fast-context fast-context-netlist

fast-seen fast-seen-netlist: SEEN_PLUSARGS := +test=overflow_seen +seed=13 +period_ns=7.233
fast-context fast-context-netlist: SEEN_PLUSARGS := +test=context_only +seed=13 +period_ns=7.233

fast-seen: fast-src
	$(call seen_pass,$(FAST_RTL),$(FAST_SEEN_DIR)/rtl,$(FAST_SRC),the grade's RTL)

fast-seen-netlist: fast-src
	$(call seen_pass,$(FAST_FINAL)/$(TOP).v,$(FAST_SEEN_DIR)/netlist,$(FAST_SRC),the grade's final netlist)

fast-context: fast-src
	$(call seen_pass,$(FAST_RTL),$(FAST_SEEN_DIR)/context_rtl,$(FAST_SRC),the grade's RTL)

fast-context-netlist: fast-src
	$(call seen_pass,$(FAST_FINAL)/$(TOP).v,$(FAST_SEEN_DIR)/context_netlist,$(FAST_SRC),the grade's final netlist)

# the restart_drain run, which sign-off counts as an extra bench, on each configuration's RTL and final netlist.
# It must fail on the base RTL with the packer's restart as it was before the mend, which cut a frame that the
# packer was writing
RESTART_PLUSARGS := +test=restart_drain +seed=1 +period_ns=8.138
RESTART_DIR = $(BUILD)/restart
RESTART_BAD_DIR = $(RESTART_DIR)/bad

.PHONY: restart-rtl restart-netlist restart-bad final-restart final-restart-netlist m1-restart m1-restart-netlist \
  m2-restart m2-restart-netlist compact-restart compact-restart-netlist fast-restart fast-restart-netlist

restart-rtl restart-netlist restart-bad final-restart final-restart-netlist m1-restart m1-restart-netlist \
  m2-restart m2-restart-netlist compact-restart compact-restart-netlist: SEEN_PLUSARGS := $(RESTART_PLUSARGS)
fast-restart fast-restart-netlist: SEEN_PLUSARGS := +test=restart_drain +seed=1 +period_ns=7.233

restart-rtl:
	$(call seen_pass,$(RTL),$(RESTART_DIR)/rtl,.,the RTL)

restart-netlist:
	$(call seen_pass,$(FINAL_DIR)/$(TOP).v,$(RESTART_DIR)/netlist,.,the final netlist)

restart-bad:
	@rm -rf $(RESTART_BAD_DIR)
	@mkdir -p $(RESTART_BAD_DIR)
	cp -r rtl $(RESTART_BAD_DIR)/rtl
	patch -s -p1 -d $(RESTART_BAD_DIR) < tests/cases/restart_unmended.patch
	@$(call SEEN_RUN,$(addprefix $(RESTART_BAD_DIR)/,$(RTL)),$(RESTART_BAD_DIR),.) \
	  && { echo "restart-bad: the RTL without the mend passed"; exit 1; }; \
	  grep -h "^BENCH FAIL" $(RESTART_BAD_DIR)/run.log | head -3; \
	  grep -q "^BENCH FAIL at .*the context packet announces [0-9]* data packets, [0-9]* came before" $(RESTART_BAD_DIR)/run.log
	@echo "restart-bad: the run failed on the RTL without the mend, as it must"

final-restart: final-src
	$(call seen_pass,$(ECO_RTL),$(ECO_BUILD)/restart/rtl,$(ECO_SRC),the patched RTL)

final-restart-netlist: final-src
	$(call seen_pass,$(ECO_LAYOUT)/$(TOP)/final/$(TOP).v,$(ECO_BUILD)/restart/netlist,$(ECO_SRC),the final netlist)

m1-restart: m1-src
	$(call seen_pass,$(M1_RTL),$(M1_BUILD)/restart/rtl,$(M1_SRC),the patched RTL)

m1-restart-netlist: m1-src
	$(call seen_pass,$(M1_FINAL)/$(TOP).v,$(M1_BUILD)/restart/netlist,$(M1_SRC),the change's final netlist)

m2-restart: m2-src
	$(call seen_pass,$(M2_RTL),$(M2_BUILD)/restart/rtl,$(M2_SRC),the patched RTL)

m2-restart-netlist: m2-src
	$(call seen_pass,$(M2_FINAL)/$(TOP).v,$(M2_BUILD)/restart/netlist,$(M2_SRC),the change's final netlist)

compact-restart: compact-src
	$(call seen_pass,$(COMPACT_RTL),$(COMPACT_BUILD)/restart/rtl,$(COMPACT_SRC),the patched RTL)

compact-restart-netlist: compact-src
	$(call seen_pass,$(COMPACT_LAYOUT)/$(TOP)/final/$(TOP).v,$(COMPACT_BUILD)/restart/netlist,$(COMPACT_SRC),the derivative's final netlist)

fast-restart: fast-src
	$(call seen_pass,$(FAST_RTL),$(FAST_BUILD)/restart/rtl,$(FAST_SRC),the grade's RTL)

fast-restart-netlist: fast-src
	$(call seen_pass,$(FAST_FINAL)/$(TOP).v,$(FAST_BUILD)/restart/netlist,$(FAST_SRC),the grade's final netlist)
