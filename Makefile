TOP := ifc
BUILD := build
THREADS ?= 8

# process kit
PDK_ROOT ?= /opt/pdk
KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
MACROS := RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist \
  RM_IHPSG13_1P_512x16_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist
# the flow platform's technology, cell views and cell Liberty, which sign-off also reads, so that via rules
# match by name and every stage times the cells as sign-off does
FLOW_HOME ?= /opt/orfs/flow
CELL_LIB_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2/lib
SLOW_LIBS := $(CELL_LIB_DIR)/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(foreach macro,$(MACROS),$(KIT)/sg13g2_sram/lib/$(macro)_slow_1p08V_125C.lib)
FAST_LIBS := $(CELL_LIB_DIR)/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $(foreach macro,$(MACROS),$(KIT)/sg13g2_sram/lib/$(macro)_fast_1p32V_m55C.lib)
TYPICAL_LIBS := $(CELL_LIB_DIR)/sg13g2_stdcell_typ_1p20V_25C.lib \
  $(foreach macro,$(MACROS),$(KIT)/sg13g2_sram/lib/$(macro)_typ_1p20V_25C.lib)
PLATFORM_LEF := $(FLOW_HOME)/platforms/ihp-sg13g2/lef
TECH_LEF := $(PLATFORM_LEF)/sg13g2_tech.lef
CELL_LEF := $(PLATFORM_LEF)/sg13g2_stdcell.lef
MACRO_LEFS := $(foreach macro,$(MACROS),$(KIT)/sg13g2_sram/lef/$(macro).lef)

# design
RTL := rtl/ifc_pkg.sv $(filter-out rtl/ifc_pkg.sv,$(sort $(wildcard rtl/*.sv)))
SDC_FUNC := constraints/func.sdc
SDC_SYNTH := constraints/synth.sdc
SDC_SHIFT := constraints/shift.sdc
SDC_PORTS := constraints/ports.sdc

# stage results
SYNTH_DIR := $(BUILD)/$(TOP)/synth
SYNTH_NETLIST := $(SYNTH_DIR)/$(TOP).v
PLACED_NETLIST := $(BUILD)/$(TOP)/place/$(TOP)_placed.v
NETLIST ?= $(PLACED_NETLIST)

.PHONY: all synth equiv ci-synth ci signoff clean
all: synth

include tools/tools.mk
-include flow/flow.mk
include scripts/checks.mk
include tools/checks.mk
include eco/eco.mk

synth: $(SYNTH_NETLIST)

equiv: $(EQUIV_DIR)/pass

ci-synth:
	$(MAKE) synth
	$(MAKE) equiv NETLIST=$(PLACED_NETLIST)

# sign-off of every configuration from one build, in phases planned from each kind of run's memory peak in
# release 1.6 (plain run 17.8 GB, release run 15.1 GB, density run 8.3 GB, a layout 2.9 GB, own checks 1.2 GB), so
# that the peaks of the runs in one phase add up to at most 40 GB (run record Release 1.6, Phases and memory). Every phase runs after
# a failure too, and the judgment at the end fails only on a failure that the pending list does not hold.
VERDICT_DIR := $(BUILD)/verdicts
SIGNOFF_THREADS ?= 6
SIGNOFF_OPTIONS ?=
RELEASE_DIR := $(BUILD)/signoff-release
PENDING ?= signoff/pending

# $(1) name of the run, then the command; its output and exit status go to the run's log, and the memory peak of
# its processes to NAME.peak. OWN_NAME tells an own check, and the current density check after a sign-off run, the
# configuration whose keys it reports a failure under
define judged_run
	@mkdir -p $(VERDICT_DIR)
	-$(if $(filter %_own %_current,$(1)),OWN_NAME=$(patsubst %_current,%,$(1:_own=))) scripts/run_peak.sh $(VERDICT_DIR)/$(1).peak \
	  $(2) > $(VERDICT_DIR)/$(1).log 2>&1; echo "exit $$?" >> $(VERDICT_DIR)/$(1).log
	@tail -40 $(VERDICT_DIR)/$(1).log
endef

# the verdict line of each run, and a failure on any failure that the pending list does not hold
define print_verdicts
	@$(PYTHON) scripts/verdicts.py --dir $(VERDICT_DIR) --pending $(PENDING) $(1)
endef

# $(1) jobs, $(2) targets and variables; a phase that stops with an error is recorded for the judgment. The line
# is marked recursive, since make sees no $(MAKE) in a call
define phase
	+$(MAKE) --no-print-directory -k -j $(1) $(2) \
	  || echo "make -j $(1) $(strip $(2)) stopped with an error" >> $(VERDICT_DIR)/phases.txt
endef

CONFIGS := ifc ifc_final ifc_final_m1 ifc_final_m2 ifc_compact ifc_fast
SIGNOFF_RUNS := $(foreach config,$(CONFIGS),$(config) $(config)_current $(config)_own) $(addsuffix _density,$(CONFIGS))
RELEASE_RUNS := $(addsuffix _release,$(CONFIGS))
RUNS ?= $(SIGNOFF_RUNS) $(RELEASE_RUNS)

.PHONY: base-layout base-verdict final-verdict verdicts release base-release final-release m1-release \
  first-own-lane own-lane m2-own-lane fast-own-lane density-lane change-density-lane base-verdict-signoff \
  base-verdict-own base-own

# the patched copies are made first, one make at a time, since two makes that refresh one copy at once can clash.
# The six layouts run side by side (17.4 GB at their peaks). Each later phase runs at most two heavy lanes of plain
# or release runs and one light lane of own checks or density runs; a density run goes beside two release runs
# (38.5 GB) but never beside two plain runs (43.9 GB). The sampler watches this make and stops with it
signoff release:
	@rm -rf $(VERDICT_DIR)
	@mkdir -p $(VERDICT_DIR)
	@scripts/memory_peak.sh $(VERDICT_DIR)/memory.txt $$PPID > /dev/null 2>&1 & echo $$! > $(VERDICT_DIR)/memory.pid
	$(call phase,1,compact-src fast-src)
	$(call phase,6,base-layout final-layout m1-layout m2-layout compact-layout fast-layout)
	$(call phase,3,base-verdict-signoff compact-verdict-signoff first-own-lane SIGNOFF_THREADS=4)
	$(call phase,3,final-verdict-signoff m1-verdict-signoff own-lane SIGNOFF_THREADS=4)
	$(call phase,3,m2-verdict-signoff fast-verdict-signoff m2-own-lane SIGNOFF_THREADS=4)
	$(if $(filter release,$@),$(call phase,3,base-release compact-release fast-own-lane SIGNOFF_THREADS=4))
	$(if $(filter release,$@),$(call phase,3,final-release m1-release density-lane SIGNOFF_THREADS=4))
	$(if $(filter release,$@),$(call phase,3,m2-release fast-release change-density-lane SIGNOFF_THREADS=4))
	$(if $(filter release,$@),,$(call phase,3,fast-own-lane density-lane change-density-lane SIGNOFF_THREADS=4))
	@kill $$(cat $(VERDICT_DIR)/memory.pid) 2> /dev/null; rm -f $(VERDICT_DIR)/memory.pid
	@$(MAKE) --no-print-directory verdicts RUNS="$(SIGNOFF_RUNS) $(if $(filter release,$@),$(RELEASE_RUNS))"

# the lanes, each one run after another. The derivative's own checks compare its pin order with the final
# revision's DEF
first-own-lane:
	-$(MAKE) --no-print-directory compact-verdict-own COMPACT_PIN_REFERENCE=$(ECO_LAYOUT)/$(TOP)/final/$(TOP).def
	$(MAKE) --no-print-directory base-verdict-own

own-lane:
	-$(MAKE) --no-print-directory m1-verdict-own
	$(MAKE) --no-print-directory final-verdict-own

m2-own-lane:
	$(MAKE) --no-print-directory m2-verdict-own

fast-own-lane:
	-$(MAKE) --no-print-directory fast-verdict-own
	$(MAKE) --no-print-directory density-ifc

density-lane:
	-$(MAKE) --no-print-directory density-ifc_compact
	-$(MAKE) --no-print-directory density-ifc_final
	$(MAKE) --no-print-directory density-ifc_final_m1

change-density-lane:
	-$(MAKE) --no-print-directory density-ifc_final_m2
	$(MAKE) --no-print-directory density-ifc_fast

# the judgment of the runs in VERDICT_DIR against PENDING, with the failed phases and the memory peak
verdicts:
	@$(PYTHON) scripts/verdicts.py --dir $(VERDICT_DIR) --pending $(PENDING) --phases $(VERDICT_DIR)/phases.txt \
	  --memory $(VERDICT_DIR)/memory.txt $(RUNS)

base-layout:
	$(MAKE) --no-print-directory final gds views final-picture congestion-picture spare-picture

base-verdict: base-verdict-signoff
	$(MAKE) --no-print-directory base-verdict-own

base-verdict-signoff:
	$(call judged_run,ifc,signoff run signoff/ifc.toml -j $(SIGNOFF_THREADS) $(SIGNOFF_OPTIONS))
	$(call judged_run,ifc_current,$(MAKE) --no-print-directory current-own CURRENT_BAD=1)

base-verdict-own:
	$(call judged_run,ifc_own,$(MAKE) --no-print-directory base-own)

base-own:
	@status=0; \
	  $(MAKE) --no-print-directory signoff-own || status=1; \
	  $(MAKE) --no-print-directory restart-netlist || { echo "signoff-own: restart-netlist FAILED"; status=1; }; \
	  test $$status -eq 0 && echo "signoff-own: PASS"

# the kit's density rules with its main rules on each configuration's filled GDS
DENSITY_DIR := $(BUILD)/signoff-density
DENSITY_CONFIGS := $(CONFIGS)
DENSITY_RUNS := $(addsuffix _density,$(DENSITY_CONFIGS))
.PHONY: $(addprefix density-,$(DENSITY_CONFIGS))

$(addprefix density-,$(DENSITY_CONFIGS)): density-%:
	$(call judged_run,$*_density,signoff run signoff/$*_density.toml --only drc -j $(SIGNOFF_THREADS) --out $(DENSITY_DIR)/$*)

base-release:
	$(call judged_run,ifc_release,signoff run signoff/ifc.toml --release -j $(SIGNOFF_THREADS) --out $(RELEASE_DIR)/ifc)

final-release:
	$(call judged_run,ifc_final_release,signoff run signoff/ifc_final.toml --release -j $(SIGNOFF_THREADS) --out $(RELEASE_DIR)/ifc_final)

m1-release:
	$(call judged_run,ifc_final_m1_release,signoff run $(M1_CONFIG) --release -j $(SIGNOFF_THREADS) --out $(RELEASE_DIR)/ifc_final_m1)

# every landing's checks
ci:
	scripts/ci.sh

clean:
	rm -rf $(BUILD)/$(TOP)
