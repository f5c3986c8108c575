GATESYN ?= gatesyn
EQCHECK ?= eqcheck
EQUIV_WALL ?= 900

# layout command and its version, for the stages in flow/flow.mk
LAYOUT ?= laypnr -no_init -no_splash -exit -threads $(THREADS)
LAYOUT_VERSION ?= laypnr --version

# stages are redone only when the content of their inputs changes, since a fresh checkout dates every file anew
define content_stamp
	@mkdir -p $(dir $@)
	@{ $(1); sha256sum $(2); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

.PHONY: FORCE
FORCE:

# synthesis
SYNTH_INPUTS = $(RTL) $(SDC_SYNTH) $(SDC_FUNC) $(SDC_PORTS) /opt/signoff/sdc.tcl tools/synth.tcl $(SLOW_LIBS) $(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS)

$(SYNTH_DIR)/inputs.sha256: FORCE
	$(call content_stamp,$(GATESYN) --version,$(SYNTH_INPUTS))

$(SYNTH_NETLIST): $(SYNTH_DIR)/inputs.sha256
	@rm -rf $@ $(SYNTH_DIR)/stages $(SYNTH_DIR)/hints
	@printf '%s\n' $(RTL) > $(SYNTH_DIR)/rtl.f
	$(GATESYN) --run-record $(SYNTH_DIR)/run.json tools/synth.tcl out $(SYNTH_DIR) threads $(THREADS) \
	  sdc $(SDC_SYNTH) rtl $(SYNTH_DIR)/rtl.f liberty "$(SLOW_LIBS)" lef "$(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS)" \
	  > $(SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	@grep -h "FLOW-040\|PROOF-001\|SEQ-011" $(SYNTH_DIR)/synth.log
	@cat $(SYNTH_DIR)/units.txt

# equivalence of NETLIST with the RTL
# the checker refuses paths through a symbolic link and inputs in its working folder, so it runs in the
# real build folder with its inputs one level below
EQUIV_DIR = $(shell realpath -m $(BUILD))/$(TOP)/equiv/$(basename $(notdir $(NETLIST)))
EQUIV_INPUTS = $(RTL) $(NETLIST) $(SYNTH_NETLIST) $(SLOW_LIBS) tools/equiv.yaml tools/remove_port.tcl

$(EQUIV_DIR)/inputs.sha256: $(NETLIST) $(SYNTH_NETLIST) FORCE
	$(call content_stamp,$(EQCHECK) --version; $(GATESYN) --version,$(EQUIV_INPUTS))

$(EQUIV_DIR)/pass: $(EQUIV_DIR)/inputs.sha256
	@rm -rf $@ $(EQUIV_DIR)/in
	@mkdir -p $(EQUIV_DIR)/in
	$(GATESYN) ref --top $(TOP) $(addprefix --lib ,$(SLOW_LIBS)) --remove-port scan_out \
	  --findings $(EQUIV_DIR)/in/findings.txt -o $(EQUIV_DIR)/in/reference.v $(RTL) > $(EQUIV_DIR)/reference.log 2>&1 \
	  || { tail -20 $(EQUIV_DIR)/reference.log; exit 1; }
	@tclsh tools/remove_port.tcl $(NETLIST) $(EQUIV_DIR)/in/netlist.v scan_out
	@cp -r $(SYNTH_DIR)/hints $(EQUIV_DIR)/in/hints
	@sed -e 's|@TOP@|$(TOP)|' -e "s|@LIBERTY@|$(foreach lib,$(SLOW_LIBS),'$(lib)',)|" -e 's|,]|]|' \
	  -e 's|@THREADS@|$(THREADS)|' -e 's|@WALL@|$(EQUIV_WALL)|' tools/equiv.yaml > $(EQUIV_DIR)/job.yaml
	@cd $(EQUIV_DIR) && $(EQCHECK) --config job.yaml > eqcheck.out 2>&1; status=$$?; \
	  grep -h "Verdict" $(EQUIV_DIR)/eqcheck.out; exit $$status
	@touch $@

# router-only settings for the layout stages
LAYOUT_HOOKS := tools/layout_hooks.tcl
