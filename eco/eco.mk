# content stamp of a patched copy's inputs; $(1) the inputs
define source_stamp
	@mkdir -p $(@D)
	@sha256sum $(1) > $@.new.$$$$ && if cmp -s $@.new.$$$$ $@; then rm $@.new.$$$$; else mv $@.new.$$$$ $@; fi
endef

# copy of another configuration's patched sources with one more patch; $(1) their folder, $(2) the patch
define patched_copy
	@rm -rf $@ $(@D)/rtl $(@D)/tb
	cp -r $(1)/rtl $(1)/tb $(@D)/
	patch -s -p1 --no-backup-if-mismatch -d $(@D) < $(2)
	@touch $@
endef

# the twelve bench runs of a configuration, as sign-off runs them; $(1) configuration, $(2) folder of the log
define bench_run
	@mkdir -p $(2)
	signoff run $(1) -j $(THREADS) --only design,bench > $(2)/bench.log 2>&1; status=$$?; \
	  tail -20 $(2)/bench.log; \
	  test $$status -eq 0 && tail -1 $(2)/bench.log | grep -Eq "SIGNOFF (PASS|PARTIAL)"
endef

# final revision: the frozen RTL and bench with the context parity patch, in a copy under build/final
ECO_BUILD := $(BUILD)/final
ECO_SRC := $(ECO_BUILD)/src
ECO_PATCH := eco/parity.patch
ECO_ADDED := eco/rtl/ifc_rs_encoder.sv eco/rtl/ifc_rs_matrix.sv
ECO_INPUTS = $(sort $(wildcard rtl/*.sv tb/*.sv)) $(ECO_PATCH) $(ECO_ADDED)
ECO_RTL = $(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(RTL)) $(patsubst eco/rtl/%,$(ECO_SRC)/rtl/%,$(ECO_ADDED))
ECO_CONFIG := signoff/ifc_final.toml

.PHONY: final-src final-bench final-synth eco-inputs

final-src: $(ECO_SRC)/patched

# the copy is redone when an input changes by content, since a fresh checkout dates every file anew
$(ECO_SRC)/inputs.sha256: eco-inputs
	$(call source_stamp,$(ECO_INPUTS))

$(ECO_SRC)/patched: $(ECO_SRC)/inputs.sha256
	@rm -rf $@ $(ECO_SRC)/rtl $(ECO_SRC)/tb
	cp -r rtl tb $(ECO_SRC)/
	patch -s -p1 --no-backup-if-mismatch -d $(ECO_SRC) < $(ECO_PATCH)
	cp $(ECO_ADDED) $(ECO_SRC)/rtl/
	@touch $@

# the twelve bench runs on the patched copy, as sign-off runs them
final-bench: final-src
	$(call bench_run,$(ECO_CONFIG),$(ECO_BUILD))
	$(MAKE) --no-print-directory final-restart

# synthesis of the patched copy into the netlist that the final configuration names
final-synth: final-src
	$(MAKE) --no-print-directory synth RTL="$(ECO_RTL)" SYNTH_DIR=$(ECO_BUILD)/synth \
	  SYNTH_NETLIST=$(ECO_BUILD)/synth/$(TOP).v

# the final revision's layout, in the base revision's frozen outline and pins, under build/final/layout
ECO_LAYOUT := $(ECO_BUILD)/layout
.PHONY: final-layout final-signoff final-verdict-signoff final-verdict-own final-own

final-layout: final-src
	$(MAKE) --no-print-directory final gds views final-picture congestion-picture BUILD=$(ECO_LAYOUT) RTL="$(ECO_RTL)"

# sign-off of the final revision alone; its frozen check compares with the base revision's routed layout
final-signoff: final-layout
	$(MAKE) --no-print-directory final
	$(MAKE) --no-print-directory final-verdict
	$(call print_verdicts,ifc_final ifc_final_current ifc_final_own)

final-verdict: final-verdict-signoff
	$(MAKE) --no-print-directory final-verdict-own

final-verdict-signoff:
	$(call judged_run,ifc_final,signoff run $(ECO_CONFIG) -j $(SIGNOFF_THREADS) $(SIGNOFF_OPTIONS))
	$(call judged_run,ifc_final_current,$(MAKE) --no-print-directory current-own BUILD=$(ECO_LAYOUT))

final-verdict-own:
	$(call judged_run,ifc_final_own,$(MAKE) --no-print-directory final-own)

final-own:
	@status=0; \
	  $(MAKE) --no-print-directory signoff-own BUILD=$(ECO_LAYOUT) RTL="$(ECO_RTL)" \
	    PIN_REFERENCE_DEF=$(BUILD)/$(TOP)/final/$(TOP).def || status=1; \
	  $(MAKE) --no-print-directory final-restart-netlist || { echo "signoff-own: final-restart-netlist FAILED"; status=1; }; \
	  test $$status -eq 0 && echo "signoff-own: PASS"

# metal change 1 of the final revision: the final revision's patched copy with a second patch, under build/m1
M1_BUILD := $(BUILD)/m1
M1_SRC := $(M1_BUILD)/src
M1_PATCH := eco/metal_change_1.patch
M1_RTL = $(patsubst $(ECO_SRC)/%,$(M1_SRC)/%,$(ECO_RTL))
M1_CONFIG := signoff/ifc_final_m1.toml

.PHONY: m1-src m1-bench m1-synth m1-inputs

m1-src: $(M1_SRC)/patched

$(M1_SRC)/inputs.sha256: m1-inputs
	$(call source_stamp,$(ECO_INPUTS) $(M1_PATCH))

$(M1_SRC)/patched: $(M1_SRC)/inputs.sha256 $(ECO_SRC)/patched
	$(call patched_copy,$(ECO_SRC),$(M1_PATCH))

# the patched bench's twelve runs, as sign-off runs them, then the change's own run on the patched RTL and on
# the final revision's RTL, where it must fail
m1-bench: m1-src
	$(call bench_run,$(M1_CONFIG),$(M1_BUILD))
	$(MAKE) --no-print-directory m1-seen m1-seen-bad m1-restart

# the change's layout by the whole flow, in the revisions' outline and pins, under build/m1/layout
M1_LAYOUT := $(M1_BUILD)/layout
M1_FINAL := $(M1_LAYOUT)/$(TOP)/final
M1_LAYOUT_VARIABLES = BUILD=$(M1_LAYOUT) RTL="$(M1_RTL)"
.PHONY: m1-layout m1-signoff m1-verdict m1-verdict-signoff m1-verdict-own m1-own

m1-synth: m1-src
	$(MAKE) --no-print-directory synth $(M1_LAYOUT_VARIABLES)

m1-layout: m1-src
	$(MAKE) --no-print-directory final gds views final-picture congestion-picture $(M1_LAYOUT_VARIABLES)

# the change alone: its layout, its sign-off and the own checks on its layout
m1-signoff: m1-layout
	$(MAKE) --no-print-directory m1-verdict
	$(call print_verdicts,ifc_final_m1 ifc_final_m1_current ifc_final_m1_own)

m1-verdict:
	$(MAKE) --no-print-directory -j 2 m1-verdict-signoff m1-verdict-own

m1-verdict-signoff:
	$(call judged_run,ifc_final_m1,signoff run $(M1_CONFIG) -j $(SIGNOFF_THREADS) $(SIGNOFF_OPTIONS))
	$(call judged_run,ifc_final_m1_current,$(MAKE) --no-print-directory current-own BUILD=$(M1_LAYOUT))

m1-verdict-own:
	$(call judged_run,ifc_final_m1_own,$(MAKE) --no-print-directory m1-own)

# the own checks on the change's layout, then the change's own run and the restart run on its netlist
m1-own:
	@status=0; \
	  $(MAKE) --no-print-directory signoff-own $(M1_LAYOUT_VARIABLES) PIN_REFERENCE_DEF=$(BUILD)/$(TOP)/final/$(TOP).def \
	    || status=1; \
	  $(MAKE) --no-print-directory m1-seen m1-seen-netlist || { echo "signoff-own: m1-seen FAILED"; status=1; }; \
	  $(MAKE) --no-print-directory m1-restart-netlist || { echo "signoff-own: m1-restart-netlist FAILED"; status=1; }; \
	  test $$status -eq 0 && echo "signoff-own: PASS"

# compact derivative: metal change 1's function under its own ID, in a smaller outline, from a third patch in a
# copy under build/compact
COMPACT_BUILD := $(BUILD)/compact
COMPACT_SRC := $(COMPACT_BUILD)/src
COMPACT_PATCH := eco/compact.patch
COMPACT_RTL = $(patsubst $(M1_SRC)/%,$(COMPACT_SRC)/%,$(M1_RTL))
COMPACT_LAYOUT := $(COMPACT_BUILD)/layout
COMPACT_CONFIG := signoff/ifc_compact.toml

.PHONY: compact-src compact-bench compact-synth compact-inputs

compact-src: $(COMPACT_SRC)/patched

$(COMPACT_SRC)/inputs.sha256: compact-inputs
	$(call source_stamp,$(ECO_INPUTS) $(M1_PATCH) $(COMPACT_PATCH))

$(COMPACT_SRC)/patched: $(COMPACT_SRC)/inputs.sha256 $(M1_SRC)/patched
	$(call patched_copy,$(M1_SRC),$(COMPACT_PATCH))

# the twelve runs as sign-off runs them, then the overflow_seen run on the patched RTL and on metal change 1's
# RTL, where it must fail on the ID
compact-bench: compact-src
	$(call bench_run,$(COMPACT_CONFIG),$(COMPACT_BUILD))
	$(MAKE) --no-print-directory compact-seen compact-seen-bad

# every make below the derivative's layout names the derivative, whose settings and outline the flow then reads
COMPACT_LAYOUT_VARIABLES = BUILD=$(COMPACT_LAYOUT) RTL="$(COMPACT_RTL)" DERIVATIVE=compact PIN_COMPARE=order

# synthesis of the patched copy: the netlist that the derivative's layout starts from and that its equivalence
# compares with
compact-synth: compact-src
	$(MAKE) --no-print-directory synth $(COMPACT_LAYOUT_VARIABLES)

# the derivative's layout in its own outline, under build/compact/layout
.PHONY: compact-layout compact-signoff compact-verdict compact-verdict-signoff compact-verdict-own compact-own \
  compact-outline compact-floorplan-picture compact-ci

compact-layout: compact-src
	$(MAKE) --no-print-directory final gds views final-picture congestion-picture spare-picture picture \
	  $(COMPACT_LAYOUT_VARIABLES)

# the outline and the feed points that follow it, generated from the derivative's netlist and committed
compact-outline: compact-src
	$(MAKE) --no-print-directory freeze-outline $(COMPACT_LAYOUT_VARIABLES)
	$(PYTHON) scripts/gen_power_sources.py signoff/ifc_compact_sources.toml flow/compact/outline.tcl

# the derivative alone: its layout, its sign-off and the own checks on its layout. Its pin order is compared with
# the final revision's routed DEF when make signoff has laid that out, and always with the first release's list
COMPACT_PIN_REFERENCE ?=

compact-signoff: compact-layout
	$(MAKE) --no-print-directory compact-verdict
	$(call print_verdicts,ifc_compact ifc_compact_current ifc_compact_own)

compact-verdict:
	$(MAKE) --no-print-directory -j 2 compact-verdict-signoff compact-verdict-own

compact-verdict-signoff:
	$(call judged_run,ifc_compact,signoff run $(COMPACT_CONFIG) -j $(SIGNOFF_THREADS) $(SIGNOFF_OPTIONS))
	$(call judged_run,ifc_compact_current,$(MAKE) --no-print-directory current-own BUILD=$(COMPACT_LAYOUT))

compact-verdict-own:
	$(call judged_run,ifc_compact_own,$(MAKE) --no-print-directory compact-own)

compact-own:
	@status=0; \
	  $(MAKE) --no-print-directory signoff-own $(COMPACT_LAYOUT_VARIABLES) PIN_REFERENCE_DEF=$(COMPACT_PIN_REFERENCE) \
	    || status=1; \
	  $(MAKE) --no-print-directory compact-seen compact-seen-netlist || { echo "signoff-own: compact-seen FAILED"; status=1; }; \
	  $(MAKE) --no-print-directory compact-restart-netlist || { echo "signoff-own: compact-restart-netlist FAILED"; status=1; }; \
	  test $$status -eq 0 && echo "signoff-own: PASS"

# the derivative through placement with the flow's own checks, in every landing's checks
compact-ci: compact-src
	$(MAKE) --no-print-directory ci-place check-floorplan $(COMPACT_LAYOUT_VARIABLES)

compact-release:
	$(call judged_run,ifc_compact_release,signoff run $(COMPACT_CONFIG) --release -j $(SIGNOFF_THREADS) \
	  --out $(RELEASE_DIR)/ifc_compact)

# the small floorplan picture of the Specification, from the derivative's placement
compact-floorplan-picture: compact-src
	$(MAKE) --no-print-directory picture PICTURE_WIDTH=600 $(COMPACT_LAYOUT_VARIABLES)
	cp $(COMPACT_LAYOUT)/$(TOP)/place/$(TOP)_placed.png runs/ifc_compact_floorplan.png

# metal change 2 of the final revision: metal change 1's patched copy with a third patch, under build/m2
M2_BUILD := $(BUILD)/m2
M2_SRC := $(M2_BUILD)/src
M2_PATCH := eco/metal_change_2.patch
M2_RTL = $(patsubst $(ECO_SRC)/%,$(M2_SRC)/%,$(ECO_RTL))
M2_CONFIG := signoff/ifc_final_m2.toml

.PHONY: m2-src m2-bench m2-synth m2-inputs

m2-src: $(M2_SRC)/patched

$(M2_SRC)/inputs.sha256: m2-inputs
	$(call source_stamp,$(ECO_INPUTS) $(M1_PATCH) $(M2_PATCH))

$(M2_SRC)/patched: $(M2_SRC)/inputs.sha256 $(M1_SRC)/patched
	$(call patched_copy,$(M1_SRC),$(M2_PATCH))

# the twelve runs as sign-off runs them, then both changes' own runs on the patched RTL, and the context_only run
# on metal change 1's RTL, where it must fail
m2-bench: m2-src
	$(call bench_run,$(M2_CONFIG),$(M2_BUILD))
	$(MAKE) --no-print-directory m2-seen m2-context m2-context-bad m2-restart

# the change's layout by the whole flow, in the revisions' outline and pins, under build/m2/layout
M2_LAYOUT := $(M2_BUILD)/layout
M2_FINAL := $(M2_LAYOUT)/$(TOP)/final
M2_LAYOUT_VARIABLES = BUILD=$(M2_LAYOUT) RTL="$(M2_RTL)"
.PHONY: m2-layout m2-signoff m2-verdict m2-verdict-signoff m2-verdict-own m2-own m2-release

m2-synth: m2-src
	$(MAKE) --no-print-directory synth $(M2_LAYOUT_VARIABLES)

m2-layout: m2-src
	$(MAKE) --no-print-directory final gds views final-picture congestion-picture $(M2_LAYOUT_VARIABLES)

# the change alone: its layout, its sign-off and the own checks on its layout
m2-signoff: m2-layout
	$(MAKE) --no-print-directory m2-verdict
	$(call print_verdicts,ifc_final_m2 ifc_final_m2_current ifc_final_m2_own)

m2-verdict:
	$(MAKE) --no-print-directory -j 2 m2-verdict-signoff m2-verdict-own

m2-verdict-signoff:
	$(call judged_run,ifc_final_m2,signoff run $(M2_CONFIG) -j $(SIGNOFF_THREADS) $(SIGNOFF_OPTIONS))
	$(call judged_run,ifc_final_m2_current,$(MAKE) --no-print-directory current-own BUILD=$(M2_LAYOUT))

m2-verdict-own:
	$(call judged_run,ifc_final_m2_own,$(MAKE) --no-print-directory m2-own)

m2-release:
	$(call judged_run,ifc_final_m2_release,signoff run $(M2_CONFIG) --release -j $(SIGNOFF_THREADS) \
	  --out $(RELEASE_DIR)/ifc_final_m2)

# the own checks on the change's layout, then both changes' own runs and the restart run on its netlist
m2-own:
	@status=0; \
	  $(MAKE) --no-print-directory signoff-own $(M2_LAYOUT_VARIABLES) PIN_REFERENCE_DEF=$(BUILD)/$(TOP)/final/$(TOP).def \
	    || status=1; \
	  $(MAKE) --no-print-directory m2-seen-netlist m2-context-netlist || { echo "signoff-own: m2 runs FAILED"; status=1; }; \
	  $(MAKE) --no-print-directory m2-restart-netlist || { echo "signoff-own: m2-restart-netlist FAILED"; status=1; }; \
	  test $$status -eq 0 && echo "signoff-own: PASS"

# speed grade: metal change 2's function at 138.24 MHz under its own ID, in the revisions' outline and pins, from
# a fourth patch in a copy under build/fast, laid out by the whole flow with the grade's constraints and settings
FAST_BUILD := $(BUILD)/fast
FAST_SRC := $(FAST_BUILD)/src
FAST_PATCH := eco/fast.patch
FAST_ADDED := $(sort $(wildcard eco/fast/*.sv))
FAST_RTL = $(patsubst $(M2_SRC)/%,$(FAST_SRC)/%,$(M2_RTL)) $(patsubst eco/fast/%,$(FAST_SRC)/rtl/%,$(FAST_ADDED))
FAST_LAYOUT := $(FAST_BUILD)/layout
FAST_CONFIG := signoff/ifc_fast.toml
FAST_FINAL := $(FAST_LAYOUT)/$(TOP)/final

.PHONY: fast-src fast-bench fast-synth fast-inputs fast-layout fast-place fast-signoff fast-verdict \
  fast-verdict-signoff fast-verdict-own fast-own fast-release fast-ci

fast-src: $(FAST_SRC)/patched

$(FAST_SRC)/inputs.sha256: fast-inputs
	$(call source_stamp,$(ECO_INPUTS) $(M1_PATCH) $(M2_PATCH) $(FAST_PATCH) $(FAST_ADDED))

$(FAST_SRC)/patched: $(FAST_SRC)/inputs.sha256 $(M2_SRC)/patched
	$(call patched_copy,$(M2_SRC),$(FAST_PATCH))
	$(if $(FAST_ADDED),cp $(FAST_ADDED) $(FAST_SRC)/rtl/)

# every make below the grade's layout names its constraints, settings, the revisions' outline and feed points
FAST_LAYOUT_VARIABLES = BUILD=$(FAST_LAYOUT) RTL="$(FAST_RTL)" DERIVATIVE=fast OUTLINE_FILE=flow/outline.tcl \
  FEED_POINTS=signoff/ifc_sources.toml SDC_FUNC=constraints/fast/func.sdc SDC_SYNTH=constraints/fast/synth.sdc \
  SDC_SHIFT=constraints/fast/shift.sdc SDC_PORTS=constraints/fast/ports.sdc

# the twelve runs as sign-off runs them, at the grade's clock
fast-bench: fast-src
	$(call bench_run,$(FAST_CONFIG),$(FAST_BUILD))
	$(MAKE) --no-print-directory fast-restart

fast-synth: fast-src
	$(MAKE) --no-print-directory synth $(FAST_LAYOUT_VARIABLES)

fast-place: fast-src
	$(MAKE) --no-print-directory place $(FAST_LAYOUT_VARIABLES)

# the grade through placement with the flow's own checks and the floorplan check, in every landing's checks
fast-ci: fast-src
	$(MAKE) --no-print-directory ci-place check-floorplan $(FAST_LAYOUT_VARIABLES)

fast-layout: fast-src
	$(MAKE) --no-print-directory final gds views final-picture congestion-picture spare-picture $(FAST_LAYOUT_VARIABLES)

# the grade alone: its layout, its sign-off and the own checks on its layout. Its pins are compared with the
# final revision's routed DEF, whose outline and pins it keeps
fast-signoff: fast-layout
	$(MAKE) --no-print-directory fast-verdict
	$(call print_verdicts,ifc_fast ifc_fast_current ifc_fast_own)

fast-verdict:
	$(MAKE) --no-print-directory -j 2 fast-verdict-signoff fast-verdict-own

fast-verdict-signoff:
	$(call judged_run,ifc_fast,signoff run $(FAST_CONFIG) -j $(SIGNOFF_THREADS) $(SIGNOFF_OPTIONS))
	$(call judged_run,ifc_fast_current,$(MAKE) --no-print-directory current-own $(FAST_LAYOUT_VARIABLES))

fast-verdict-own:
	$(call judged_run,ifc_fast_own,$(MAKE) --no-print-directory fast-own)

fast-own:
	@status=0; \
	  $(MAKE) --no-print-directory signoff-own $(FAST_LAYOUT_VARIABLES) \
	    PIN_REFERENCE_DEF=$(ECO_LAYOUT)/$(TOP)/final/$(TOP).def || status=1; \
	  $(MAKE) --no-print-directory fast-runs || { status=1; \
	    keys=$$($(PYTHON) scripts/own_keys.py $(OWN_NAME) fast-runs $(FAST_SEEN_DIR)); \
	    echo "signoff-own: fast-runs FAILED$${keys:+ under $$keys}"; }; \
	  $(MAKE) --no-print-directory fast-restart-netlist || { echo "signoff-own: fast-restart-netlist FAILED"; status=1; }; \
	  test $$status -eq 0 && echo "signoff-own: PASS"

# both changes' own runs at the grade's clock, on the RTL and on the final netlist, each run whatever the others give
fast-runs:
	@rm -rf $(FAST_SEEN_DIR)
	$(MAKE) --no-print-directory -k fast-seen fast-seen-netlist fast-context fast-context-netlist

fast-release:
	$(call judged_run,ifc_fast_release,signoff run $(FAST_CONFIG) --release -j $(SIGNOFF_THREADS) \
	  --out $(RELEASE_DIR)/ifc_fast)

# a stage of the grade's layout while it is being closed, such as FAST_STAGE=cts or global-route
FAST_STAGE ?= place
fast-stage: fast-src
	$(MAKE) --no-print-directory $(FAST_STAGE) $(FAST_LAYOUT_VARIABLES)
