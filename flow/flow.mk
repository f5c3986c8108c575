# layout stages, each restartable from the database of the one before
FLOW_DIR := $(BUILD)/$(TOP)
FLOORPLAN_DIR := $(FLOW_DIR)/floorplan
PLACE_DIR := $(FLOW_DIR)/place
FLOW_SDC ?= $(SDC_FUNC)
FLOW_SDC_FILES = $(wildcard $(dir $(FLOW_SDC))*.sdc) /opt/signoff/sdc.tcl
DERIVATIVE ?=
export FLOW_DERIVATIVE = $(DERIVATIVE)
OUTLINE_FILE = $(if $(DERIVATIVE),flow/$(DERIVATIVE)/outline.tcl,flow/outline.tcl)
FLOW_SETTINGS = flow/settings.tcl flow/common.tcl $(wildcard $(OUTLINE_FILE)) \
  $(if $(DERIVATIVE),flow/$(DERIVATIVE)/settings.tcl) $(LAYOUT_HOOKS)
FLOW_KIT = $(SLOW_LIBS) $(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS)
FLOW_MODES = func $(SDC_FUNC) shift $(SDC_SHIFT)
LAYOUT_HOOKS ?= $(wildcard tools/layout_hooks.tcl)
FLOW_ENV = FLOW_BUILD=$(FLOW_DIR) FLOW_THREADS=$(THREADS) FLOW_NETLIST=$(SYNTH_NETLIST) FLOW_SDC=$(FLOW_SDC) \
  FLOW_MODES="$(FLOW_MODES)" FLOW_HOOKS="$(LAYOUT_HOOKS)" FLOW_DERIVATIVE=$(DERIVATIVE)
FLOW_VERSION = $(or $(LAYOUT_VERSION),true); echo threads $(THREADS) sdc $(FLOW_SDC)

PLACED_DEF := $(PLACE_DIR)/$(TOP)_placed.def
GLOBAL_DEF := $(PLACE_DIR)/$(TOP)_global.def
SCAN_CHAINS := $(PLACE_DIR)/scan_chains.txt
PICTURE := $(PLACE_DIR)/$(TOP)_placed.png

.PHONY: floorplan place picture check-floorplan check-floorplan-bad ci-place freeze-outline

floorplan: $(FLOORPLAN_DIR)/4_grid.odb

place: $(PLACE_DIR)/6_placed.odb $(PLACE_DIR)/timing.rpt $(PLACE_DIR)/drop.rpt

picture: $(PICTURE)

ci-place: $(PLACE_DIR)/ci_checks.pass

# at RTL freeze the measured outline becomes the fixed one
freeze-outline: $(FLOORPLAN_DIR)/1_floorplan.odb
	cp $(FLOORPLAN_DIR)/outline.tcl $(OUTLINE_FILE)

# $(1) stage script, $(2) log; tools/tools.mk gives LAYOUT, the command that runs a script
define layout_run
	@test -n "$(LAYOUT)" || { echo "LAYOUT is not set"; exit 1; }
	$(FLOW_ENV) $(LAYOUT) $(1) > $(2) 2>&1 || { tail -20 $(2); exit 1; }
	@grep -h "^flow:" $(2) || true
endef

# floorplan, macros, pins and grid
$(FLOORPLAN_DIR)/1_floorplan.sha256: $(SYNTH_NETLIST) FORCE
	$(call content_stamp,$(FLOW_VERSION),$(SYNTH_NETLIST) $(FLOW_SDC_FILES) $(FLOW_SETTINGS) $(FLOW_KIT) flow/floorplan.tcl flow/scan_swap.tcl)

$(FLOORPLAN_DIR)/1_floorplan.odb: $(FLOORPLAN_DIR)/1_floorplan.sha256
	$(call layout_run,flow/floorplan.tcl,$(FLOORPLAN_DIR)/1_floorplan.log)

$(FLOORPLAN_DIR)/2_macros.sha256: $(FLOORPLAN_DIR)/1_floorplan.odb FORCE
	$(call content_stamp,$(FLOW_VERSION),$< $(FLOW_SETTINGS) flow/macros.tcl)

$(FLOORPLAN_DIR)/2_macros.odb: $(FLOORPLAN_DIR)/2_macros.sha256
	$(call layout_run,flow/macros.tcl,$(FLOORPLAN_DIR)/2_macros.log)

$(FLOORPLAN_DIR)/3_pins.sha256: $(FLOORPLAN_DIR)/2_macros.odb FORCE
	$(call content_stamp,$(FLOW_VERSION),$< $(FLOW_SETTINGS) flow/pins.tcl)

$(FLOORPLAN_DIR)/3_pins.odb: $(FLOORPLAN_DIR)/3_pins.sha256
	$(call layout_run,flow/pins.tcl,$(FLOORPLAN_DIR)/3_pins.log)

$(FLOORPLAN_DIR)/4_grid.sha256: $(FLOORPLAN_DIR)/3_pins.odb FORCE
	$(call content_stamp,$(FLOW_VERSION),$< $(FLOW_SETTINGS) flow/grid.tcl)

$(FLOORPLAN_DIR)/4_grid.odb: $(FLOORPLAN_DIR)/4_grid.sha256
	$(call layout_run,flow/grid.tcl,$(FLOORPLAN_DIR)/4_grid.log)

# bus stages, first global placement and scan chains
$(PLACE_DIR)/5_global.sha256: $(FLOORPLAN_DIR)/4_grid.odb FORCE
	$(call content_stamp,$(FLOW_VERSION),$< $(FLOW_SDC_FILES) $(FLOW_SETTINGS) $(SLOW_LIBS) flow/global_place.tcl flow/agg_place.tcl flow/scan_stitch.tcl)

$(PLACE_DIR)/5_global.odb: $(PLACE_DIR)/5_global.sha256
	$(call layout_run,flow/global_place.tcl,$(PLACE_DIR)/5_global.log)

$(GLOBAL_DEF) $(SCAN_CHAINS): $(PLACE_DIR)/5_global.odb

# timed placement, repair and legal placement
$(PLACE_DIR)/6_placed.sha256: $(PLACE_DIR)/5_global.odb FORCE
	$(call content_stamp,$(FLOW_VERSION),$< $(FLOW_SDC_FILES) $(FLOW_SETTINGS) $(SLOW_LIBS) flow/place.tcl flow/spares.tcl)

$(PLACE_DIR)/6_placed.odb: $(PLACE_DIR)/6_placed.sha256
	$(call layout_run,flow/place.tcl,$(PLACE_DIR)/6_placed.log)

$(PLACED_DEF) $(PLACED_NETLIST): $(PLACE_DIR)/6_placed.odb

$(PLACE_DIR)/timing.sha256: $(PLACE_DIR)/6_placed.odb FORCE
	$(call content_stamp,$(FLOW_VERSION),$< $(FLOW_SDC_FILES) $(SLOW_LIBS) $(FAST_LIBS) flow/settings.tcl flow/report_timing.tcl)

$(PLACE_DIR)/timing.rpt: $(PLACE_DIR)/timing.sha256
	$(call layout_run,flow/report_timing.tcl,$(PLACE_DIR)/timing.log)

# feed points of the static drop, shared with sign-off
FEED_POINTS := $(if $(DERIVATIVE),signoff/ifc_$(DERIVATIVE)_sources.toml,signoff/ifc_sources.toml)

$(PLACE_DIR)/drop.sha256: $(PLACE_DIR)/6_placed.odb FORCE
	$(call content_stamp,$(FLOW_VERSION),$< $(FLOW_SDC_FILES) $(SLOW_LIBS) $(TECH_LEF) $(FEED_POINTS) flow/settings.tcl flow/report_drop.tcl)

$(PLACE_DIR)/drop.rpt: $(PLACE_DIR)/drop.sha256
	@rm -f $@
	$(call layout_run,flow/report_drop.tcl,$(PLACE_DIR)/drop.log)

# checks in CI after global placement
$(PLACE_DIR)/ci_checks.sha256: $(PLACE_DIR)/5_global.odb FORCE
	$(call content_stamp,$(FLOW_VERSION),$< $(FLOW_SDC_FILES) $(FLOW_SETTINGS) $(SLOW_LIBS) flow/ci_checks.tcl)

$(PLACE_DIR)/ci_checks.pass: $(PLACE_DIR)/ci_checks.sha256
	@rm -f $@
	$(call layout_run,flow/ci_checks.tcl,$(PLACE_DIR)/ci_checks.log)
	@touch $@

# pictures and the project's own floorplan check, from the DEF
VIEW_LEFS = $(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS)
PICTURE_WIDTH ?= 1200
PICTURE_SOURCES = scripts/picture.tcl scripts/picture.py flow/settings.tcl

# $(1) DEF, $(2) log, $(3) the global router's congestion report for a congestion picture, $(4) 1 for the map
# of the spare clusters. OpenROAD finds
# the macros, the bus and its stages by query, and KLayout draws them.
define draw_picture
	@rm -f $@
	PICTURE_LEFS="$(VIEW_LEFS)" PICTURE_DEF=$(1) PICTURE_OBJECTS=$(basename $@)_objects.txt \
	  openroad -no_init -no_splash -exit -threads 1 scripts/picture.tcl > $(2) 2>&1 || { tail -20 $(2); exit 1; }
	klayout -zz -rd design=$(1) -rd lefs="$(VIEW_LEFS)" -rd objects=$(basename $@)_objects.txt -rd out=$@ \
	  -rd width=$(or $(5),$(PICTURE_WIDTH)) -rd congestion="$(3)" -rd spares="$(4)" -r scripts/picture.py >> $(2) 2>&1 \
	  || { tail -20 $(2); exit 1; }
	@grep -h "^picture:" $(2)
	@test -s $@
endef

$(PLACE_DIR)/picture.sha256: $(PLACED_DEF) FORCE
	$(call content_stamp,echo $(PICTURE_WIDTH),$< $(PICTURE_SOURCES))

$(PICTURE): $(PLACE_DIR)/picture.sha256
	$(call draw_picture,$(PLACED_DEF),$(PLACE_DIR)/picture.log)

CHECK_ENV = CHECK_LEFS="$(VIEW_LEFS)" CHECK_NETLIST=$(SYNTH_NETLIST) CHECK_CHAINS=$(SCAN_CHAINS)
CHECK_RUN = openroad -no_init -no_splash -exit -threads 1 scripts/check_floorplan.tcl

# checks run every time they are asked for
check-floorplan: $(PLACED_DEF) $(SCAN_CHAINS)
	$(CHECK_ENV) CHECK_DEF=$(PLACED_DEF) $(CHECK_RUN) > $(PLACE_DIR)/check_floorplan.log 2>&1; status=$$?; \
	  grep -h "^check:" $(PLACE_DIR)/check_floorplan.log; \
	  test $$status -eq 0 && grep -q "^check: PASS all" $(PLACE_DIR)/check_floorplan.log

# the check must fail on a placement with a rotated macro, a pin on the wrong edge and a cell in a halo
BAD_DEF := $(FLOW_DIR)/check/floorplan_bad.def

$(BAD_DEF): $(PLACED_DEF) tests/cases/floorplan_bad.tcl
	@mkdir -p $(dir $@)
	CHECK_LEFS="$(VIEW_LEFS)" CHECK_DEF=$(PLACED_DEF) BAD_DEF=$@ openroad -no_init -no_splash -exit -threads 1 \
	  tests/cases/floorplan_bad.tcl > $@.log 2>&1 || { tail -20 $@.log; exit 1; }

check-floorplan-bad: $(BAD_DEF) $(SCAN_CHAINS)
	$(CHECK_ENV) CHECK_DEF=$(BAD_DEF) $(CHECK_RUN) > $(FLOW_DIR)/check/floorplan_bad.log 2>&1; status=$$?; \
	  grep -h "^check: FAIL" $(FLOW_DIR)/check/floorplan_bad.log; \
	  test $$status -ne 0 && grep -q "^check: FAIL orientation" $(FLOW_DIR)/check/floorplan_bad.log \
	  && grep -q "^check: FAIL pin sides" $(FLOW_DIR)/check/floorplan_bad.log \
	  && grep -q "^check: FAIL halos" $(FLOW_DIR)/check/floorplan_bad.log \
	  && grep -q "^check: FAIL scan chains" $(FLOW_DIR)/check/floorplan_bad.log
	@echo "check-floorplan-bad: the check failed on the bad placement, as it must"

# clock tree, routing and finishing, each restartable from the database of the one before
CTS_DIR := $(FLOW_DIR)/cts
ROUTE_DIR := $(FLOW_DIR)/route
FINAL_DIR := $(FLOW_DIR)/final
VIEWS_DIR := $(FLOW_DIR)/views
CORNER_KIT = $(SLOW_LIBS) $(FAST_LIBS)
FINAL_DEF := $(FINAL_DIR)/$(TOP).def
FILLED_DEF := $(FINAL_DIR)/$(TOP)_filled.def
FINAL_NETLIST := $(FINAL_DIR)/$(TOP).v
FINAL_GDS := $(FINAL_DIR)/$(TOP).gds
FINAL_PICTURE := $(FINAL_DIR)/$(TOP).png
SPARE_PICTURE := $(FINAL_DIR)/$(TOP)_spares.png
SPARE_PICTURE_WIDTH := 700
FILL_PICTURE := $(FINAL_DIR)/$(TOP)_fill.png
FILL_PICTURE_WIDTH := 700
FILL_PICTURE_LAYER := Metal2
ROUTE_DEF := $(ROUTE_DIR)/$(TOP)_global_route.def
CONGESTION_PICTURE := $(ROUTE_DIR)/$(TOP)_congestion.png

.PHONY: cts global-route route final gds views final-picture congestion-picture spare-picture \
  fill-picture readme-pictures density-figures

cts: $(CTS_DIR)/8_cts.odb

global-route: $(ROUTE_DIR)/9_global_route.odb

route: $(ROUTE_DIR)/11_repaired.odb

final: $(FINAL_DEF) $(FILLED_DEF) $(FINAL_NETLIST) $(FINAL_DIR)/timing.rpt $(FINAL_DIR)/drop.rpt

gds: $(FINAL_GDS)

final-picture: $(FINAL_PICTURE)

congestion-picture: $(CONGESTION_PICTURE)

spare-picture: $(SPARE_PICTURE)

fill-picture: $(FILL_PICTURE)

# clock tree with its macro branches, then repair in both modes at both corners
$(CTS_DIR)/7_tree.sha256: $(PLACE_DIR)/6_placed.odb FORCE
	$(call content_stamp,$(FLOW_VERSION),$< $(FLOW_SDC_FILES) $(FLOW_SETTINGS) $(SLOW_LIBS) flow/clock_tree.tcl)

$(CTS_DIR)/7_tree.odb: $(CTS_DIR)/7_tree.sha256
	$(call layout_run,flow/clock_tree.tcl,$(CTS_DIR)/7_tree.log)

$(CTS_DIR)/8_cts.sha256: $(CTS_DIR)/7_tree.odb FORCE
	$(call content_stamp,$(FLOW_VERSION),$< $(FLOW_SDC_FILES) $(FLOW_SETTINGS) $(CORNER_KIT) flow/clock_repair.tcl)

$(CTS_DIR)/8_cts.odb: $(CTS_DIR)/8_cts.sha256
	$(call layout_run,flow/clock_repair.tcl,$(CTS_DIR)/8_cts.log)

# global route, antennas and repair; the stage fails on overflow, so detailed routing never starts on it
$(ROUTE_DIR)/9_global_route.sha256: $(CTS_DIR)/8_cts.odb FORCE
	$(call content_stamp,$(FLOW_VERSION),$< $(FLOW_SDC_FILES) $(FLOW_SETTINGS) $(CORNER_KIT) flow/global_route.tcl)

$(ROUTE_DIR)/9_global_route.odb: $(ROUTE_DIR)/9_global_route.sha256
	$(call layout_run,flow/global_route.tcl,$(ROUTE_DIR)/9_global_route.log)

$(ROUTE_DIR)/10_routed.sha256: $(ROUTE_DIR)/9_global_route.odb FORCE
	$(call content_stamp,$(FLOW_VERSION),$< $(FLOW_SDC_FILES) $(FLOW_SETTINGS) $(CORNER_KIT) flow/detail_route.tcl)

$(ROUTE_DIR)/10_routed.odb: $(ROUTE_DIR)/10_routed.sha256
	$(call layout_run,flow/detail_route.tcl,$(ROUTE_DIR)/10_routed.log)

# repair on extracted wires, then the touched nets routed again
$(ROUTE_DIR)/11_repaired.sha256: $(ROUTE_DIR)/10_routed.odb FORCE
	$(call content_stamp,$(FLOW_VERSION),$< $(FLOW_SDC_FILES) $(FLOW_SETTINGS) $(CORNER_KIT) flow/repair_routed.tcl)

$(ROUTE_DIR)/11_repaired.odb: $(ROUTE_DIR)/11_repaired.sha256
	$(call layout_run,flow/repair_routed.tcl,$(ROUTE_DIR)/11_repaired.log)

# fill, final database, DEF and netlist; for a metal-only change (CHANGE, the change's connections, and
# CHANGE_START, the changed revision's final database) the change's stage makes them instead
# the finished layout then goes through the ECO stage, which repairs what timing still misses on the extracted
# wires and leaves a layout that meets its margin as it is
FINISH_SCRIPTS := flow/finish.tcl flow/eco.tcl

ifeq ($(CHANGE),)
$(FINAL_DIR)/12_final.sha256: $(ROUTE_DIR)/11_repaired.odb FORCE
	$(call content_stamp,$(FLOW_VERSION),$< $(FLOW_SDC_FILES) $(FLOW_SETTINGS) $(CORNER_KIT) $(FINISH_SCRIPTS))

$(FINAL_DIR)/12_final.odb: $(FINAL_DIR)/12_final.sha256
	$(call layout_run,flow/finish.tcl,$(FINAL_DIR)/12_final.log)
	$(call layout_run,flow/eco.tcl,$(FINAL_DIR)/12_eco.log)
else ifeq ($(CHANGE_KEEP),)
$(FINAL_DIR)/12_final.sha256: $(CHANGE_START) FORCE
	$(call content_stamp,$(FLOW_VERSION),$< $(CHANGE) $(FLOW_SDC_FILES) $(FLOW_SETTINGS) $(CORNER_KIT) \
	  flow/metal_change.tcl)

$(FINAL_DIR)/12_final.odb: FLOW_ENV += FLOW_CHANGE_START=$(CHANGE_START) FLOW_CHANGE=$(CHANGE)
$(FINAL_DIR)/12_final.odb: $(FINAL_DIR)/12_final.sha256
	$(call layout_run,flow/metal_change.tcl,$(FINAL_DIR)/12_final.log)
else
# a change that keeps every mask above Metal3 (CHANGE_KEEP=1): the pins move in the changed revision's database,
# the touched nets are cut on Metal3 and below, the connections are routed in a scratch session that holds every
# other wire, and the spliced DEF is read back and checked. CHANGE_CHAINS is the chain list that the change's
# flip-flops join
KEEP_STAGE := flow/metal_change_move.tcl scripts/change_cut.py flow/metal_change_route.tcl scripts/change_splice.py \
  flow/metal_change_keep.tcl

$(FINAL_DIR)/12_final.sha256: $(CHANGE_START) FORCE
	$(call content_stamp,$(FLOW_VERSION),$< $(CHANGE) $(CHANGE_CHAINS) $(FLOW_SDC_FILES) $(FLOW_SETTINGS) $(CORNER_KIT) \
	  $(KEEP_STAGE))

$(FINAL_DIR)/12_final.odb: FLOW_ENV += FLOW_CHANGE_START=$(CHANGE_START) FLOW_CHANGE=$(CHANGE) \
  FLOW_CHANGE_CHAINS=$(CHANGE_CHAINS)
$(FINAL_DIR)/12_final.odb: $(FINAL_DIR)/12_final.sha256
	@date +%s > $(FINAL_DIR)/stage_start.txt
	$(call layout_run,flow/metal_change_move.tcl,$(FINAL_DIR)/12_move.log)
	$(PYTHON) scripts/change_cut.py $(FINAL_DIR)/moved.def $(FINAL_DIR)/change_pin_boxes.txt $(FINAL_DIR)/cut.def \
	  $(FINAL_DIR)/plan.txt $(FINAL_DIR)/cut.rpt $(FINAL_DIR)/change_attach.txt
	$(call layout_run,flow/metal_change_route.tcl,$(FINAL_DIR)/12_route.log)
	$(PYTHON) scripts/change_splice.py $(FINAL_DIR)/cut.def $(FINAL_DIR)/connections.def $(FINAL_DIR)/plan.txt \
	  $(FINAL_DIR)/spliced.def
	$(call layout_run,flow/metal_change_keep.tcl,$(FINAL_DIR)/12_final.log)
	@echo "flow: the stage took $$(( $$(date +%s) - $$(cat $(FINAL_DIR)/stage_start.txt) )) s" \
	  | tee $(FINAL_DIR)/stage_time.txt
endif

$(FINAL_DEF) $(FINAL_NETLIST): $(FINAL_DIR)/12_final.odb

# metal fill on the final database, with keep-outs around the nets that it would slow. The GDS, the extraction
# and the views are made from the filled layout, and a metal-only change starts from the unfilled one and is
# filled again by the same stage
# a metal change keeps the fill of the changed revision on the layers that it leaves alone: TopMetal1 for a
# change that routes its nets again whole, and Metal4 up for one that keeps every mask above Metal3
FILL_START = $(if $(CHANGE),$(dir $(CHANGE_START))$(TOP)_filled.def)
FILL_LAYERS = $(if $(CHANGE_KEEP),Metal1 Metal2 Metal3,Metal1 Metal2 Metal3 Metal4 Metal5)

$(FINAL_DIR)/13_filled.sha256: $(FINAL_DIR)/12_final.odb FORCE
	$(call content_stamp,$(FLOW_VERSION),$< $(FLOW_SETTINGS) flow/fill.tcl \
	  $(if $(FILL_START),$(FILL_START) $(addprefix $(dir $(CHANGE_START)),fill_critical_nets.txt fill_bus_nets.txt)))

$(FINAL_DIR)/13_filled.odb: FLOW_ENV += $(if $(FILL_START),FLOW_FILL_START=$(FILL_START) FLOW_FILL_LAYERS="$(FILL_LAYERS)")

$(FINAL_DIR)/13_filled.odb: $(FINAL_DIR)/13_filled.sha256
	$(call layout_run,flow/fill.tcl,$(FINAL_DIR)/13_filled.log)

$(FILLED_DEF): $(FINAL_DIR)/13_filled.odb

# final wires extracted by OpenROAD from the filled DEF, as sign-off extracts them, because the router's own
# extraction reads about 5 % more capacitance from the same rules and keeps the platform's via resistances of
# 2 ohms. The extraction leaves fill out, so the fill is turned into wiring of the ground net first, which
# bounds the capacitance of floating fill from above
FINAL_SPEFS := $(foreach corner,slow typical fast,$(FINAL_DIR)/$(TOP)_$(corner).spef)
EXTRACTION_RULES = $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules

$(FINAL_DIR)/parasitics.sha256: $(FILLED_DEF) FORCE
	$(call content_stamp,openroad -version,$< $(VIEW_LEFS) $(EXTRACTION_RULES) flow/settings.tcl flow/extract_final.tcl)

$(FINAL_SPEFS) &: $(FINAL_DIR)/parasitics.sha256
	@rm -f $(FINAL_SPEFS)
	FLOW_BUILD=$(FLOW_DIR) openroad -no_init -no_splash -exit -threads $(THREADS) flow/extract_final.tcl \
	  > $(FINAL_DIR)/parasitics.log 2>&1 || { tail -20 $(FINAL_DIR)/parasitics.log; exit 1; }
	@grep -h "^flow:" $(FINAL_DIR)/parasitics.log

# extracted timing of each mode at each of sign-off's three corners, one session each
FINAL_SCENES := $(foreach mode,$(filter-out %.sdc,$(FLOW_MODES)),$(mode)_slow $(mode)_typical $(mode)_fast)

$(FINAL_DIR)/timing.sha256: $(FINAL_DIR)/12_final.odb $(FINAL_SPEFS) FORCE
	$(call content_stamp,$(FLOW_VERSION),$< $(FINAL_DIR)/parasitics.sha256 $(FLOW_SDC_FILES) $(FLOW_SETTINGS) \
	  $(CORNER_KIT) $(TYPICAL_LIBS) flow/report_final.tcl)

$(FINAL_DIR)/timing_%.rpt: FLOW_ENV += FLOW_SCENE=$*
$(FINAL_DIR)/timing_%.rpt: $(FINAL_DIR)/timing.sha256
	@rm -f $@
	$(call layout_run,flow/report_final.tcl,$(FINAL_DIR)/timing_$*.log)

$(FINAL_DIR)/timing.rpt: $(foreach scene,$(FINAL_SCENES),$(FINAL_DIR)/timing_$(scene).rpt)
	@{ printf '%-12s %10s %10s %10s %10s\n' scene "setup wns" "setup tns" "hold wns" "hold tns"; head -qn1 $^; \
	  for report in $^; do tail -n +2 $$report; done; } > $@

$(FINAL_DIR)/drop.sha256: $(FINAL_DIR)/12_final.odb FORCE
	$(call content_stamp,$(FLOW_VERSION),$< $(FLOW_SDC_FILES) $(FLOW_SETTINGS) $(SLOW_LIBS) $(TECH_LEF) $(FEED_POINTS) flow/report_drop.tcl)

$(FINAL_DIR)/drop.rpt: FLOW_ENV += FLOW_REPORT_STAGE="final 12_final.odb"
$(FINAL_DIR)/drop.rpt: $(FINAL_DIR)/drop.sha256
	@rm -f $@
	$(call layout_run,flow/report_drop.tcl,$(FINAL_DIR)/drop.log)

# GDS: the filled DEF with the kit's cells and the macros merged in
KIT_MAP := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.map
KIT_GDS := $(KIT)/sg13g2_stdcell/gds/sg13g2_stdcell.gds $(foreach macro,$(MACROS),$(KIT)/sg13g2_sram/gds/$(macro).gds)

$(FINAL_DIR)/lefs.txt: $(FINAL_DIR)/12_final.odb

$(FINAL_DIR)/gds.sha256: $(FILLED_DEF) $(FINAL_DIR)/lefs.txt FORCE
	$(call content_stamp,klayout -v,$< $$(cat $(FINAL_DIR)/lefs.txt) $(KIT_GDS) $(KIT_MAP) scripts/merge_gds.py)

$(FINAL_GDS): $(FINAL_DIR)/gds.sha256
	@rm -f $@
	klayout -zz -rd design=$(FILLED_DEF) -rd out=$@ -rd top=$(TOP) -rd map=$(KIT_MAP) \
	  -rd lefs="$$(cat $(FINAL_DIR)/lefs.txt)" -rd gds="$(KIT_GDS)" -r scripts/merge_gds.py \
	  > $(FINAL_DIR)/gds.log 2>&1 || { tail -20 $(FINAL_DIR)/gds.log; exit 1; }
	@grep -h "^merge:" $(FINAL_DIR)/gds.log

# each metal layer's global density and least and most window coverage in the GDS, figures for the documents
DENSITY_FIGURES := $(FINAL_DIR)/density.txt

density-figures: $(DENSITY_FIGURES)

$(DENSITY_FIGURES): $(FINAL_GDS) scripts/density_figures.py
	klayout -zz -rd gds=$(FINAL_GDS) -rd out=$@ -r scripts/density_figures.py > $(FINAL_DIR)/density.log 2>&1 \
	  || { tail -5 $(FINAL_DIR)/density.log; exit 1; }
	@cat $@

# pictures for the README: the final layout, and the congestion of the global route over its placement
$(FINAL_DIR)/picture.sha256: $(FINAL_DEF) FORCE
	$(call content_stamp,echo $(PICTURE_WIDTH),$< $(PICTURE_SOURCES))

$(FINAL_PICTURE): $(FINAL_DIR)/picture.sha256
	$(call draw_picture,$(FINAL_DEF),$(FINAL_DIR)/picture.log)

$(ROUTE_DIR)/route_def.sha256: $(ROUTE_DIR)/9_global_route.odb FORCE
	$(call content_stamp,$(FLOW_VERSION),$< flow/route_def.tcl)

$(FINAL_DIR)/spare_picture.sha256: $(FINAL_DEF) FORCE
	$(call content_stamp,echo $(SPARE_PICTURE_WIDTH),$< $(PICTURE_SOURCES))

$(SPARE_PICTURE): $(FINAL_DIR)/spare_picture.sha256
	$(call draw_picture,$(FINAL_DEF),$(FINAL_DIR)/spare_picture.log,,1,$(SPARE_PICTURE_WIDTH))

# one layer's wires and fill in a window of 60 x 40 um around a leaf clock buffer that the query picks
FILL_PICTURE_SOURCES = scripts/fill_picture.tcl scripts/fill_picture.py flow/settings.tcl

$(FINAL_DIR)/fill_picture.sha256: $(FILLED_DEF) FORCE
	$(call content_stamp,echo $(FILL_PICTURE_WIDTH) $(FILL_PICTURE_LAYER),$< $(FILL_PICTURE_SOURCES))

$(FILL_PICTURE): $(FINAL_DIR)/fill_picture.sha256
	PICTURE_LEFS="$(VIEW_LEFS)" PICTURE_DEF=$(FILLED_DEF) PICTURE_LAYER=$(FILL_PICTURE_LAYER) \
	  PICTURE_OBJECTS=$(basename $@)_objects.txt openroad -no_init -no_splash -exit -threads 1 scripts/fill_picture.tcl \
	  > $(FINAL_DIR)/fill_picture.log 2>&1 || { tail -20 $(FINAL_DIR)/fill_picture.log; exit 1; }
	klayout -zz -rd design=$(FILLED_DEF) -rd lefs="$(VIEW_LEFS)" -rd objects=$(basename $@)_objects.txt \
	  -rd layer=$(FILL_PICTURE_LAYER) -rd out=$@ -rd width=$(FILL_PICTURE_WIDTH) -r scripts/fill_picture.py \
	  >> $(FINAL_DIR)/fill_picture.log 2>&1 || { tail -20 $(FINAL_DIR)/fill_picture.log; exit 1; }
	@grep -h "^fill picture:" $(FINAL_DIR)/fill_picture.log

$(ROUTE_DEF): $(ROUTE_DIR)/route_def.sha256
	$(call layout_run,flow/route_def.tcl,$(ROUTE_DIR)/route_def.log)

# the report of the second global route, which the stage's database holds
$(ROUTE_DIR)/picture.sha256: $(ROUTE_DEF) FORCE
	$(call content_stamp,echo $(PICTURE_WIDTH),$< $(ROUTE_DIR)/congestion_repaired.rpt $(PICTURE_SOURCES))

$(CONGESTION_PICTURE): $(ROUTE_DIR)/picture.sha256
	$(call draw_picture,$(ROUTE_DEF),$(ROUTE_DIR)/picture.log,$(ROUTE_DIR)/congestion_repaired.rpt)

# the copies in runs/, taken when a run is recorded
readme-pictures: $(FINAL_PICTURE) $(CONGESTION_PICTURE) $(SPARE_PICTURE) $(FILL_PICTURE)
	cp $(FINAL_PICTURE) runs/$(TOP)_layout.png
	cp $(CONGESTION_PICTURE) runs/$(TOP)_congestion.png
	cp $(SPARE_PICTURE) runs/$(TOP)_spares.png
	cp $(FILL_PICTURE) runs/$(TOP)_fill.png

# hand-off views: GDS, LEF abstract, timing models of each mode and corner, netlist, parasitics and constraints
VIEW_CORNERS := slow typical fast
SHIFT_VIEW_CORNERS := slow fast
FUNC_VIEWS := $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(TOP)_$(corner).lib)
SHIFT_VIEWS := $(foreach corner,$(SHIFT_VIEW_CORNERS),$(VIEWS_DIR)/$(TOP)_shift_$(corner).lib)
VIEW_FILES := $(FUNC_VIEWS) $(SHIFT_VIEWS) $(addprefix $(VIEWS_DIR)/,$(TOP).gds $(TOP).lef $(TOP).v \
  $(TOP)_func.sdc $(TOP)_shift.sdc $(foreach corner,$(VIEW_CORNERS),$(TOP)_$(corner).spef))

views: $(VIEW_FILES)

# the constraints without the outside driver, which a timing model would count into every arc
$(VIEWS_DIR)/constraints/ports.sdc: $(SDC_PORTS)
	@mkdir -p $(dir $@)
	sed '/^set_driving_cell/d' $< > $@

$(VIEWS_DIR)/constraints/func.sdc: $(SDC_FUNC) $(VIEWS_DIR)/constraints/ports.sdc
	cp $< $@

$(VIEWS_DIR)/constraints/shift.sdc: $(SDC_SHIFT) $(VIEWS_DIR)/constraints/ports.sdc
	cp $< $@

$(VIEWS_DIR)/views.sha256: $(FINAL_DIR)/13_filled.odb $(FINAL_DIR)/timing.rpt $(VIEWS_DIR)/constraints/func.sdc FORCE
	$(call content_stamp,$(FLOW_VERSION),$(FINAL_DIR)/13_filled.odb $(FINAL_DIR)/parasitics.sha256 \
	  $(VIEWS_DIR)/constraints/func.sdc $(VIEWS_DIR)/constraints/ports.sdc $(SLOW_LIBS) $(FAST_LIBS) $(TYPICAL_LIBS) \
	  flow/views.tcl)

$(VIEWS_DIR)/shift.sha256: $(FINAL_DIR)/13_filled.odb $(FINAL_DIR)/timing.rpt $(VIEWS_DIR)/constraints/shift.sdc FORCE
	$(call content_stamp,$(FLOW_VERSION),$(FINAL_DIR)/13_filled.odb $(FINAL_DIR)/parasitics.sha256 \
	  $(VIEWS_DIR)/constraints/shift.sdc $(VIEWS_DIR)/constraints/ports.sdc $(SLOW_LIBS) $(FAST_LIBS) $(TYPICAL_LIBS) \
	  flow/views.tcl)

$(FUNC_VIEWS): $(VIEWS_DIR)/$(TOP)_%.lib: $(VIEWS_DIR)/views.sha256
	$(call layout_run,flow/views.tcl,$(VIEWS_DIR)/$*.log)

$(FUNC_VIEWS): FLOW_ENV += FLOW_VIEW_MODE=func FLOW_VIEW_CORNER=$*

$(SHIFT_VIEWS): $(VIEWS_DIR)/$(TOP)_shift_%.lib: $(VIEWS_DIR)/shift.sha256
	$(call layout_run,flow/views.tcl,$(VIEWS_DIR)/shift_$*.log)

$(SHIFT_VIEWS): FLOW_ENV += FLOW_VIEW_MODE=shift FLOW_VIEW_CORNER=$*

$(VIEWS_DIR)/$(TOP).lef $(VIEWS_DIR)/$(TOP)_func.sdc: $(VIEWS_DIR)/$(TOP)_slow.lib

$(VIEWS_DIR)/$(TOP)_shift.sdc: $(VIEWS_DIR)/$(TOP)_shift_slow.lib

$(VIEWS_DIR)/$(TOP)_%.spef: $(FINAL_DIR)/$(TOP)_%.spef
	@mkdir -p $(dir $@)
	cp $< $@

$(VIEWS_DIR)/$(TOP).v: $(FINAL_NETLIST)
	@mkdir -p $(dir $@)
	cp $< $@

$(VIEWS_DIR)/$(TOP).gds: $(FINAL_GDS)
	@mkdir -p $(dir $@)
	cp $< $@
