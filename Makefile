TOP := ifc
BUILD := build
THREADS ?= 8

# process kit
PDK_ROOT ?= /opt/pdk
KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
MACROS := RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist \
  RM_IHPSG13_1P_512x16_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist
SLOW_LIBS := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(foreach macro,$(MACROS),$(KIT)/sg13g2_sram/lib/$(macro)_slow_1p08V_125C.lib)
FAST_LIBS := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $(foreach macro,$(MACROS),$(KIT)/sg13g2_sram/lib/$(macro)_fast_1p32V_m55C.lib)
TYPICAL_LIBS := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $(foreach macro,$(MACROS),$(KIT)/sg13g2_sram/lib/$(macro)_typ_1p20V_25C.lib)
# the flow platform's technology and cell views, which sign-off also reads, so that via rules match by name
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_LEF := $(FLOW_HOME)/platforms/ihp-sg13g2/lef
TECH_LEF := $(PLATFORM_LEF)/sg13g2_tech.lef
CELL_LEF := $(PLATFORM_LEF)/sg13g2_stdcell.lef
MACRO_LEFS := $(foreach macro,$(MACROS),$(KIT)/sg13g2_sram/lef/$(macro).lef)

# design
RTL := rtl/ifc_pkg.sv $(filter-out rtl/ifc_pkg.sv,$(sort $(wildcard rtl/*.sv)))
SDC_FUNC := constraints/func.sdc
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

# the whole sign-off: layout to GDS and views, the sign-off command, then the project's own checks
signoff:
	$(MAKE) final gds views final-picture
	signoff run signoff/ifc.toml -j $(THREADS) > $(BUILD)/signoff.log 2>&1; status=$$?; tail -60 $(BUILD)/signoff.log; \
	  $(MAKE) signoff-own || status=1; exit $$status

# every landing's checks
ci:
	scripts/ci.sh

clean:
	rm -rf $(BUILD)/$(TOP)
