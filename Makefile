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

# sign-off of both revisions and of the final revision's metal change from one build. The base revision is
# laid out first. Its sign-off and own checks then run beside the final revision's layout, the final
# revision's sign-off beside the change's stage, and the change is judged last, against the final revision's
# routed DEF.
VERDICT_DIR := $(BUILD)/verdicts
SIGNOFF_THREADS ?= 6
SIGNOFF_OPTIONS ?=
RELEASE_DIR := $(BUILD)/signoff-release

# $(1) name of the run, then the command; its output and exit status go to the run's log
define judged_run
	@mkdir -p $(VERDICT_DIR)
	-$(2) > $(VERDICT_DIR)/$(1).log 2>&1; echo "exit $$?" >> $(VERDICT_DIR)/$(1).log
	@tail -40 $(VERDICT_DIR)/$(1).log
endef

# the verdict line of each run, and a failure unless every run passed
define print_verdicts
	@status=0; for name in $(1); do \
	  log=$(VERDICT_DIR)/$$name.log; \
	  line=$$(grep -h "^SIGNOFF \|^signoff-own: " $$log 2>/dev/null | tail -1); \
	  printf '%-22s %s\n' $$name "$${line:-no verdict line}"; \
	  grep -qx "exit 0" $$log 2>/dev/null && echo "$$line" | grep -Eq "^(SIGNOFF PASS|signoff-own: PASS)" || status=1; \
	done; exit $$status
endef

SIGNOFF_RUNS := ifc ifc_own ifc_final ifc_final_own ifc_final_m1 ifc_final_m1_own ifc_compact ifc_compact_own

.PHONY: base-layout m1-chain base-verdict final-verdict release base-release final-release m1-release

signoff:
	@rm -rf $(VERDICT_DIR)
	$(MAKE) --no-print-directory -j 2 base-layout compact-layout
	$(MAKE) --no-print-directory -j 2 base-verdict final-layout
	$(MAKE) --no-print-directory -j 3 final-verdict compact-verdict m1-chain SIGNOFF_THREADS=4 \
	  COMPACT_PIN_REFERENCE=$(ECO_LAYOUT)/$(TOP)/final/$(TOP).def
	$(call print_verdicts,$(SIGNOFF_RUNS))

# metal change 1 from the final revision's layout to its verdict, beside the other two sign-off runs
m1-chain:
	$(MAKE) --no-print-directory -j 2 m1-layout m1-synth
	$(MAKE) --no-print-directory -j 2 m1-verdict m1-picture

base-layout:
	$(MAKE) --no-print-directory final gds views final-picture congestion-picture spare-picture

base-verdict:
	$(call judged_run,ifc,signoff run signoff/ifc.toml -j $(SIGNOFF_THREADS) $(SIGNOFF_OPTIONS))
	$(call judged_run,ifc_own,$(MAKE) --no-print-directory signoff-own)

# the release bars on every configuration of the same build; each must give the plain run's verdict
release: signoff
	$(MAKE) --no-print-directory -j 4 base-release final-release m1-release compact-release SIGNOFF_THREADS=4
	$(call print_verdicts,$(SIGNOFF_RUNS) ifc_release ifc_final_release ifc_final_m1_release ifc_compact_release)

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
