# Orpiment-GOB synthesis and layout

SHELL := bash
.DEFAULT_GOAL := all

FLOW_DIR := build/flow
ECO_DIR := build/eco
ECO_TREE := $(ECO_DIR)/tree
ECO_FLOW := $(ECO_DIR)/flow
THREADS ?= 4
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LANES ?=
VARIANT ?=

include tools/flow.mk
-include tools/checks.mk
-include tools/power.mk
-include tools/own_checks.mk

design_field = $(shell python3 -c 'import json; value = json.load(open("design.json"))["$(1)"]; print(" ".join(value) if isinstance(value, list) else value)')
RTL_FILES := $(call design_field,files)
SDC_FILES := $(wildcard constraints/*.sdc)
FUNC_SDC := constraints/func.sdc
# VARIANT names a derivative, and a derivative of it after it.
SETTINGS := flow/settings.tcl $(foreach variant,$(VARIANT),flow/$(variant).tcl)

# A derivative layout has floorplan, macro and pin steps of its own, and
# its own derivative may add a step to placement.
variant_step = flow/$(if $(VARIANT),$(firstword $(VARIANT))_)$(1).tcl
PLACE_STEPS := $(wildcard $(foreach variant,$(VARIANT),flow/$(variant)_place.tcl))
FLOORPLAN_STEP := $(call variant_step,floorplan)
MACROS_STEP := $(call variant_step,macros)
PINS_STEP := $(call variant_step,pins)
PINS_INPUTS := $(if $(VARIANT),views/$(call design_field,top).lef)

export FLOW_BUILD_DIR := $(FLOW_DIR)
export FLOW_THREADS := $(THREADS)
export FLOW_HOOKS
export FLOW_VARIANT := $(VARIANT)
export PLATFORM_DIR

# Stages
# A stage runs again only when the content of its inputs or its command
# changes. The hash of both is kept beside the output as OUTPUT.inputs.
# Arguments: output, inputs, command.
define stage
	@mkdir -p $(dir $(1))reports $(dir $(1))logs
	@hash=$$({ sha256sum $(2) | cut -d' ' -f1; echo "$(3)"; } | sha256sum | cut -d' ' -f1); \
	log=$(dir $(1))logs/$(notdir $(1)).log; \
	if [ -e $(1) ] && [ "$$(cat $(1).inputs 2>/dev/null)" = "$$hash" ]; then \
		echo "$(1): inputs unchanged"; \
	else \
		rm -f $(1).inputs; \
		echo "$(1): $(3)"; \
		start=$$SECONDS; \
		if $(3) > $$log 2>&1; then \
			echo "$$hash" > $(1).inputs; \
			echo "$(1): done in $$((SECONDS - start)) s"; \
		else \
			tail -n 25 $$log; \
			echo "$(1): failed, see $$log"; \
			exit 1; \
		fi; \
	fi
endef

.PHONY: FORCE
FORCE:

$(FLOW_DIR)/synth.v: FORCE
	$(call stage,$@,$(RTL_FILES) $(SDC_FILES) $(SETTINGS) $(TOOL_FILES),FLOW_RTL="$(RTL_FILES)" FLOW_SDC=$(FUNC_SDC) FLOW_LANES=$(LANES) FLOW_NETLIST=$@ FLOW_REPORTS=$(FLOW_DIR)/reports FLOW_STAGES=$(FLOW_DIR)/synth_stages $(synth_command))

$(FLOW_DIR)/floorplan.odb: $(FLOW_DIR)/synth.v FORCE
	$(call stage,$@,$< $(FLOORPLAN_STEP) $(SDC_FILES) $(SETTINGS),FLOW_NETLIST=$< FLOW_SDC=$(FUNC_SDC) $(call layout_command,$(FLOORPLAN_STEP)))

$(FLOW_DIR)/macros.odb: $(FLOW_DIR)/floorplan.odb FORCE
	$(call stage,$@,$< $(MACROS_STEP) $(SETTINGS),$(call layout_command,$(MACROS_STEP)))

$(FLOW_DIR)/pins.odb: $(FLOW_DIR)/macros.odb FORCE
	$(call stage,$@,$< $(PINS_STEP) $(PINS_INPUTS) $(SETTINGS),$(call layout_command,$(PINS_STEP)))

$(FLOW_DIR)/pdn.odb: $(FLOW_DIR)/pins.odb FORCE
	$(call stage,$@,$< flow/pdn.tcl $(SETTINGS),$(call layout_command,flow/pdn.tcl))

$(FLOW_DIR)/reserve.odb: $(FLOW_DIR)/pdn.odb FORCE
	$(call stage,$@,$< flow/reserve.tcl $(SETTINGS),$(call layout_command,flow/reserve.tcl))

$(FLOW_DIR)/scan.odb: $(FLOW_DIR)/reserve.odb FORCE
	$(call stage,$@,$< flow/scan.tcl $(SETTINGS),$(call layout_command,flow/scan.tcl))

$(FLOW_DIR)/placed.def: $(FLOW_DIR)/scan.odb FORCE
	$(call stage,$@,$< flow/place.tcl $(PLACE_STEPS) $(SDC_FILES) $(SETTINGS) $(TOOL_FILES),FLOW_SDC=$(FUNC_SDC) $(call layout_command,flow/place.tcl))

$(FLOW_DIR)/placed.png: $(FLOW_DIR)/placed.def FORCE
	$(call stage,$@,$< flow/picture.tcl $(SETTINGS),FLOW_PICTURE=placed $(call picture_command,flow/picture.tcl))

# The clock tree stage also stitches the scan chains and writes cts.def.
$(FLOW_DIR)/cts.odb: $(FLOW_DIR)/placed.def FORCE
	$(call stage,$@,$< flow/cts.tcl flow/stitch.tcl $(SDC_FILES) $(SETTINGS) $(TOOL_FILES),FLOW_SDC=$(FUNC_SDC) $(call layout_command,flow/cts.tcl))

$(FLOW_DIR)/global_route.odb: $(FLOW_DIR)/cts.odb FORCE
	$(call stage,$@,$< flow/global_route.tcl $(SDC_FILES) $(SETTINGS) $(TOOL_FILES),FLOW_SDC=$(FUNC_SDC) $(call layout_command,flow/global_route.tcl))

$(FLOW_DIR)/route.odb: $(FLOW_DIR)/global_route.odb FORCE
	$(call stage,$@,$< flow/detail_route.tcl $(SDC_FILES) $(SETTINGS) $(TOOL_FILES),FLOW_SDC=$(FUNC_SDC) $(call layout_command,flow/detail_route.tcl))

$(FLOW_DIR)/eco.odb: $(FLOW_DIR)/route.odb FORCE
	$(call stage,$@,$< flow/eco.tcl $(SDC_FILES) $(SETTINGS) $(TOOL_FILES),FLOW_SDC=$(FUNC_SDC) $(call layout_command,flow/eco.tcl))

# The final stage also writes final.odb and final.v beside the DEF.
$(FLOW_DIR)/final.def: $(FLOW_DIR)/eco.odb FORCE
	$(call stage,$@,$< flow/final.tcl $(SDC_FILES) $(SETTINGS) $(TOOL_FILES),FLOW_SDC=$(FUNC_SDC) $(call layout_command,flow/final.tcl))

# Cells without a layout of their own: the ring and accumulator macros
GDS_ALLOW_EMPTY := fake.*
CELL_GDS := $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
CELL_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	$(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(foreach macro,$(call design_field,macros),$(PLATFORM_DIR)/lef/$(macro).lef)

$(FLOW_DIR)/final.gds: $(FLOW_DIR)/final.def FORCE
	$(call stage,$@,$< flow/gds.py,$(GDS_MERGE) flow/gds.py --def $< --top $(call design_field,top) \
		--technology $(PLATFORM_DIR)/KLayout/asap7.lyt --lef $(CELL_LEF) --gds $(CELL_GDS) \
		--allow-empty '$(GDS_ALLOW_EMPTY)' --work $(FLOW_DIR)/klayout --output $@)

$(FLOW_DIR)/final.png: $(FLOW_DIR)/final.def FORCE
	$(call stage,$@,$< flow/picture.tcl $(SETTINGS),FLOW_PICTURE=final $(call picture_command,flow/picture.tcl))

# Targets
.PHONY: all synth floorplan macros pins pdn reserve scan place picture cts route eco final gds picture-final doc-picture doc-units-picture signoff own-checks ci-flow clean views
all: gds picture picture-final
synth: $(FLOW_DIR)/synth.v
floorplan: $(FLOW_DIR)/scan.odb
macros: $(FLOW_DIR)/macros.odb
pins: $(FLOW_DIR)/pins.odb
pdn: $(FLOW_DIR)/pdn.odb
reserve: $(FLOW_DIR)/reserve.odb
scan: $(FLOW_DIR)/scan.odb
place: $(FLOW_DIR)/placed.def
picture: $(FLOW_DIR)/placed.png
cts: $(FLOW_DIR)/cts.odb
route: $(FLOW_DIR)/route.odb
eco: $(FLOW_DIR)/eco.odb
final: $(FLOW_DIR)/final.def
gds: $(FLOW_DIR)/final.gds
picture-final: $(FLOW_DIR)/final.png

# The release notes' picture of release 1.0, committed with the figures of the run that drew it
doc-picture: $(FLOW_DIR)/final.def
	FLOW_PICTURE=final FLOW_PICTURE_RESOLUTION=0.45 FLOW_PICTURE_OUTPUT=doc/layout.png $(call picture_command,flow/picture.tcl)

# The specification's picture of the placed units
PICTURE_PYTHON := $(or $(PYTHON_EXE),python3)
doc-units-picture: $(FLOW_DIR)/placed.def
	$(PICTURE_PYTHON) flow/units_picture.py $< doc/units.png

# Sign-off reads the synthesized netlist, the final DEF and the GDS, holds
# the committed views to those that make views builds, and runs for about
# 30 minutes for each release. Its reports are in build/signoff. The
# released layouts must also equal the release checksums, and
# release 2.2's masks may differ from release 2.1's on metal layers alone.
# Release 2.2's testbench must pass at every period and with two more
# cycles of latency in the core.
# RECORD=1 renews the five releases' rows of runs/signoff.csv.
signoff: $(FLOW_DIR)/final.gds $(ECO_FLOW)/final.gds
	$(MAKE) compact-gds
	$(MAKE) spares-gds
	$(MAKE) seq-gds
	$(MAKE) views compact-views spares-views seq-views
	$(MAKE) check-release-checksums
	$(MAKE) seq-masks
	signoff run signoff/orpiment_gob.toml $(if $(RECORD),--record)
	$(MAKE) own-checks
	signoff run signoff/orpiment_gob_eco.toml $(if $(RECORD),--record)
	$(MAKE) eco-own-checks
	signoff run signoff/orpiment_gob_compact.toml $(if $(RECORD),--record)
	$(MAKE) compact-own-checks
	signoff run signoff/orpiment_gob_spares.toml $(if $(RECORD),--record)
	$(MAKE) spares-own-checks
	signoff run signoff/orpiment_gob_seq.toml $(if $(RECORD),--record)
	$(MAKE) seq-own-checks
	$(MAKE) check-spare-patch-cases check-spare-timing-cases check-seq-masks-case
	$(MAKE) check-periods check-latency-case

# The project's own checks of the targets that sign-off does not measure,
# on the final netlist
own-checks: $(FLOW_DIR)/final.gds
	$(MAKE) check-scan-shift SCAN_NETLIST=$(FLOW_DIR)/final.v
	$(MAKE) check-xprop
	$(MAKE) check-xprop XPROP_NETLIST=$(FLOW_DIR)/final.v
	$(MAKE) check-power check-gating check-vt
	$(MAKE) check-view-timing check-view-lef

# CI runs the flow through the clock tree, which leaves the placed DEF for
# the early sign-off and equivalence, and the stitched chains in cts.def
# for the floorplan check.
ci-flow: $(FLOW_DIR)/cts.odb
	@cat $(FLOW_DIR)/reports/place.txt $(FLOW_DIR)/reports/cts.txt

clean:
	rm -rf $(FLOW_DIR)

# Hand-off views
# The views are made from the final database as it stands. The flow's
# targets are no prerequisites here, because in a copied build folder
# they would run every stage again.
VIEWS_DIR := $(FLOW_DIR)/views
VIEW_TOP := $(call design_field,top)
VIEW_CORNERS := ss ff
VIEW_FILES := $(VIEWS_DIR)/$(VIEW_TOP).lef $(VIEWS_DIR)/$(VIEW_TOP).gds \
	$(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(VIEW_TOP)_$(corner).spef) \
	$(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(VIEW_TOP)_$(corner).lib)
VIEW_CHECK_DIR := $(FLOW_DIR)/view_checks

define view_source
	@test -f $(FLOW_DIR)/$(1) || { echo "FAIL: $(FLOW_DIR)/$(1) is missing, run the flow first"; exit 1; }
endef

$(VIEWS_DIR)/$(VIEW_TOP).lef: FORCE
	$(call view_source,final.odb)
	$(call stage,$@,$(FLOW_DIR)/final.odb flow/views.tcl $(SETTINGS),FLOW_VIEWS_DIR=$(VIEWS_DIR) $(call layout_command,flow/views.tcl))

# The final stage's extraction serves both corners, since the kit's rules
# hold a single model.
$(VIEWS_DIR)/$(VIEW_TOP)_%.spef: FORCE
	$(call view_source,final.spef)
	@mkdir -p $(@D)
	cp $(FLOW_DIR)/final.spef $@

# Each corner's session also writes the integration constraints beside
# the Liberty.
$(VIEWS_DIR)/$(VIEW_TOP)_%.lib: $(VIEWS_DIR)/$(VIEW_TOP)_%.spef FORCE
	$(call view_source,final.odb)
	$(call stage,$@,$(FLOW_DIR)/final.odb $< flow/timing_view.tcl $(SDC_FILES) $(SETTINGS) $(TOOL_FILES),FLOW_SDC=$(FUNC_SDC) FLOW_VIEWS_DIR=$(VIEWS_DIR) FLOW_VIEW_CORNER=$* $(call layout_command,flow/timing_view.tcl))

$(VIEWS_DIR)/$(VIEW_TOP).gds: FORCE
	$(call view_source,final.gds)
	@mkdir -p $(@D)
	cp $(FLOW_DIR)/final.gds $@

# Once release 1.1's layout exists, its views are built too.
views: $(VIEW_FILES) $(if $(wildcard $(ECO_FLOW)/final.odb),eco-views)

# The abstract and the Liberty files are committed under views/, and
# sign-off compares them with a fresh build.
.PHONY: copy-views check-view-timing check-view-timing-case check-view-lef check-view-lef-case
copy-views: views $(if $(wildcard $(ECO_FLOW)/final.odb),eco-copy-views)
	@mkdir -p views
	cp $(VIEWS_DIR)/$(VIEW_TOP).lef $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(VIEW_TOP)_$(corner).lib) views/

# Ports timed by each Liberty against the routed block at its corner
check-view-timing: views
	python3 scripts/check_view_timing.py --views $(VIEWS_DIR) --top $(VIEW_TOP) --corners $(VIEW_CORNERS) \
		--work $(VIEW_CHECK_DIR)/timing

# The same check must fail on a slow-corner Liberty whose setup arcs on
# s_iq_tvalid were made 10 ps shorter.
VIEW_TIMING_CASE_DIR := $(VIEW_CHECK_DIR)/timing_case

check-view-timing-case: views
	@mkdir -p $(VIEW_TIMING_CASE_DIR)
	python3 tests/cases/view_changed_arc.py $(VIEWS_DIR)/$(VIEW_TOP)_ss.lib s_iq_tvalid -10 $(VIEW_TIMING_CASE_DIR)/changed_ss.lib
	@if python3 scripts/check_view_timing.py --views $(VIEWS_DIR) --top $(VIEW_TOP) --corners ss \
			--liberty ss=$(VIEW_TIMING_CASE_DIR)/changed_ss.lib --work $(VIEW_TIMING_CASE_DIR) > $(VIEW_TIMING_CASE_DIR)/check.log 2>&1; then \
		echo "FAIL check-view-timing-case: the check passed the changed Liberty"; exit 1; \
	fi
	@grep '^FAIL ss: s_iq_tvalid setup slack differs by +' $(VIEW_TIMING_CASE_DIR)/check.log \
		|| { echo "FAIL check-view-timing-case: no setup difference on s_iq_tvalid, see $(VIEW_TIMING_CASE_DIR)/check.log"; exit 1; }
	@echo "PASS check-view-timing-case: the check fails on the changed arc, as it must"

# Pins, outline and obstructions of the abstract against the final DEF
VIEW_TECH_LEF := $(firstword $(CELL_LEF))

check-view-lef: views
	python3 scripts/check_view_lef.py --lef $(VIEWS_DIR)/$(VIEW_TOP).lef --def $(FLOW_DIR)/final.def --tech-lef $(VIEW_TECH_LEF)

# The same check must fail on an abstract with a moved pin and on one
# that obstructs a reserved track.
VIEW_LEF_CASE_DIR := $(VIEW_CHECK_DIR)/lef_case

check-view-lef-case: views
	@mkdir -p $(VIEW_LEF_CASE_DIR)
	python3 tests/cases/view_lef_faults.py $(VIEWS_DIR)/$(VIEW_TOP).lef $(VIEW_LEF_CASE_DIR)
	@for fault in moved_pin blocked_track; do \
		if python3 scripts/check_view_lef.py --lef $(VIEW_LEF_CASE_DIR)/$$fault.lef --def $(FLOW_DIR)/final.def \
				--tech-lef $(VIEW_TECH_LEF) > $(VIEW_LEF_CASE_DIR)/$$fault.log 2>&1; then \
			echo "FAIL check-view-lef-case: the check passed $$fault.lef"; exit 1; \
		fi; \
		grep '^FAIL' $(VIEW_LEF_CASE_DIR)/$$fault.log; \
	done
	@grep -q '^FAIL pins: s_iq_tvalid ' $(VIEW_LEF_CASE_DIR)/moved_pin.log \
		|| { echo "FAIL check-view-lef-case: the moved pin was not named"; exit 1; }
	@grep -q '^FAIL reserved tracks: the LEF obstructs' $(VIEW_LEF_CASE_DIR)/blocked_track.log \
		|| { echo "FAIL check-view-lef-case: the obstructed track was not named"; exit 1; }
	@echo "PASS check-view-lef-case: the check fails on the moved pin and on the obstructed track, as it must"

# Release 1.1
# Release 1.1 is a functional ECO on release 1.0's final database. Its RTL,
# model and testbench are release 1.0's with the patches in eco/, applied
# to a copy of the tree, and its layout is built in a flow folder of its
# own. Inside the copy, build/flow is that folder, so the own checks and
# views of the copy judge release 1.1.
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_TREE_FILES := Makefile design.json constraints doc flow model rtl scripts signoff sim tb tests tools views

.PHONY: eco-tree
eco-tree:
	@rm -rf $(ECO_TREE) && mkdir -p $(ECO_TREE)/build $(ECO_FLOW)
	@cp -r $(ECO_TREE_FILES) $(ECO_TREE)/
	@for patch in $(ECO_PATCHES); do \
		patch -s -p1 -d $(ECO_TREE) < $$patch || { echo "FAIL: $$patch does not apply"; exit 1; }; \
	done
	@ln -s ../../flow $(ECO_TREE)/build/flow
	@python3 flow/eco_design.py $(ECO_TREE)/design.json $(ECO_TREE) > $(ECO_DIR)/design.json
	@echo "$(ECO_TREE): release 1.0 with $(words $(ECO_PATCHES)) patches"

ECO_RTL_FILES = $(addprefix $(ECO_TREE)/,$(RTL_FILES))
ECO_START := $(FLOW_DIR)/final.odb
ECO_INSERTED_PORTS := scan_out*

$(ECO_FLOW)/synth.v: eco-tree FORCE
	$(call stage,$@,$(ECO_RTL_FILES) $(SDC_FILES) $(SETTINGS) $(TOOL_FILES),FLOW_BUILD_DIR=$(ECO_FLOW) FLOW_RTL="$(ECO_RTL_FILES)" FLOW_SDC=$(FUNC_SDC) FLOW_LANES=$(LANES) FLOW_NETLIST=$@ FLOW_REPORTS=$(ECO_FLOW)/reports FLOW_STAGES=$(ECO_FLOW)/synth_stages $(synth_command))

# The patch: the new registers' fan-in cones and the changed port drivers,
# taken from the patched netlist against release 1.0's final netlist
$(ECO_FLOW)/patch.tcl: $(ECO_FLOW)/synth.v $(FLOW_DIR)/final.def FORCE
	$(call stage,$@,$(ECO_FLOW)/synth.v $(FLOW_DIR)/final.v flow/eco_patch.py,python3 flow/eco_patch.py --synth $(ECO_FLOW)/synth.v --start $(FLOW_DIR)/final.v --inserted '$(ECO_INSERTED_PORTS)' --output $@)

# The new cells, placed in free sites with every start cell locked, on
# their registers' clock leaves and in the nearest scan chain, routed
$(ECO_FLOW)/route.odb: $(ECO_FLOW)/patch.tcl FORCE
	$(call stage,$@,$(ECO_START) $< flow/functional_eco.tcl $(SDC_FILES) $(SETTINGS) $(TOOL_FILES),FLOW_BUILD_DIR=$(ECO_FLOW) FLOW_ECO_START=$(ECO_START) FLOW_ECO_PATCH=$< FLOW_SDC=$(FUNC_SDC) $(call layout_command,flow/functional_eco.tcl))

# Hold and limits on the extracted layout, and the final stage, as for
# release 1.0
$(ECO_FLOW)/eco.odb: $(ECO_FLOW)/route.odb FORCE
	$(call stage,$@,$< flow/eco.tcl $(SDC_FILES) $(SETTINGS) $(TOOL_FILES),FLOW_BUILD_DIR=$(ECO_FLOW) FLOW_SDC=$(FUNC_SDC) $(call layout_command,flow/eco.tcl))

$(ECO_FLOW)/final.def: $(ECO_FLOW)/eco.odb FORCE
	$(call stage,$@,$< flow/final.tcl $(SDC_FILES) $(SETTINGS) $(TOOL_FILES),FLOW_BUILD_DIR=$(ECO_FLOW) FLOW_SDC=$(FUNC_SDC) $(call layout_command,flow/final.tcl))

$(ECO_FLOW)/final.gds: $(ECO_FLOW)/final.def FORCE
	$(call stage,$@,$< flow/gds.py,$(GDS_MERGE) flow/gds.py --def $< --top $(call design_field,top) \
		--technology $(PLATFORM_DIR)/KLayout/asap7.lyt --lef $(CELL_LEF) --gds $(CELL_GDS) \
		--allow-empty '$(GDS_ALLOW_EMPTY)' --work $(ECO_FLOW)/klayout --output $@)

$(ECO_FLOW)/final.png: $(ECO_FLOW)/final.def FORCE
	$(call stage,$@,$< flow/picture.tcl $(SETTINGS),FLOW_BUILD_DIR=$(ECO_FLOW) FLOW_PICTURE=final $(call picture_command,flow/picture.tcl))

.PHONY: eco-synth eco-patch eco-layout eco-gds eco-views eco-copy-views eco-own-checks
eco-synth: $(ECO_FLOW)/synth.v
eco-patch: $(ECO_FLOW)/patch.tcl
eco-layout: $(ECO_FLOW)/route.odb
eco-gds: $(ECO_FLOW)/final.gds

# Views and own checks of release 1.1 run in the patched tree, where
# build/flow is the ECO's flow folder. Its abstract must equal release
# 1.0's, which sign-off holds it to, and its Liberty files are committed
# under views/release-1.1.
ECO_VIEWS := views/release-1.1

eco-views:
	$(MAKE) -C $(ECO_TREE) views

eco-copy-views: eco-views
	@mkdir -p $(ECO_VIEWS)
	cp $(foreach corner,$(VIEW_CORNERS),$(ECO_FLOW)/views/$(VIEW_TOP)_$(corner).lib) $(ECO_VIEWS)/

eco-own-checks:
	$(MAKE) -C $(ECO_TREE) check-scan-shift SCAN_NETLIST=build/flow/final.v
	$(MAKE) -C $(ECO_TREE) check-xprop
	$(MAKE) -C $(ECO_TREE) check-xprop XPROP_NETLIST=build/flow/final.v
	$(MAKE) -C $(ECO_TREE) check-power check-gating check-vt
	$(MAKE) -C $(ECO_TREE) check-view-timing check-view-lef

# Release 1.1's new cells over release 1.0's layout, drawn from the ECO's
# final DEF as it stands. The DEF is never rebuilt for the picture.
ECO_PICTURE_DIR := build/picture_eco

.PHONY: doc-eco-picture
doc-eco-picture:
	@test -s $(ECO_FLOW)/final.def || { echo "doc-eco-picture: no $(ECO_FLOW)/final.def, run the layout ECO first"; exit 1; }
	@mkdir -p $(ECO_PICTURE_DIR)
	set -o pipefail; $(PICTURE_PYTHON) flow/eco_picture.py $(ECO_FLOW)/final.def $(ECO_FLOW)/reports/functional_eco.txt doc/eco.png \
		| tee $(ECO_PICTURE_DIR)/eco_picture.log

# Release 2.0
# The compact derivative is a second layout of release 1.1's function. It
# is built in a copy of release 1.1's patched tree, where build/flow is
# the derivative's own flow folder, with VARIANT=compact.
COMPACT_DIR := build/compact
COMPACT_TREE := $(COMPACT_DIR)/tree
COMPACT_FLOW := $(COMPACT_DIR)/flow
COMPACT_MAKE = $(MAKE) -C $(COMPACT_TREE) VARIANT=compact
COMPACT_VIEWS := views/release-2.0

.PHONY: compact-tree compact-place compact-cts compact-gds compact-views compact-copy-views compact-own-checks compact-floorplan-check
compact-tree:
	@$(MAKE) --no-print-directory eco-tree ECO_DIR=$(COMPACT_DIR)

compact-place: compact-tree
	$(COMPACT_MAKE) place

compact-cts: compact-tree
	$(COMPACT_MAKE) cts

compact-gds: compact-tree
	$(COMPACT_MAKE) gds picture-final

compact-views: compact-tree
	$(COMPACT_MAKE) views

compact-copy-views: compact-views
	@mkdir -p $(COMPACT_VIEWS)
	cp $(COMPACT_FLOW)/views/$(VIEW_TOP).lef $(foreach corner,$(VIEW_CORNERS),$(COMPACT_FLOW)/views/$(VIEW_TOP)_$(corner).lib) $(COMPACT_VIEWS)/

compact-floorplan-check: compact-tree
	$(COMPACT_MAKE) check-floorplan check-floorplan-case

compact-own-checks: compact-tree
	$(COMPACT_MAKE) check-scan-shift SCAN_NETLIST=build/flow/final.v
	$(COMPACT_MAKE) check-xprop
	$(COMPACT_MAKE) check-xprop XPROP_NETLIST=build/flow/final.v
	$(COMPACT_MAKE) check-power check-gating check-vt
	$(COMPACT_MAKE) check-view-timing check-view-lef
	$(COMPACT_MAKE) check-floorplan

# The release notes' picture of the derivative, drawn from its final DEF as it
# stands
.PHONY: doc-compact-picture
doc-compact-picture:
	@test -s $(COMPACT_FLOW)/final.def || { echo "doc-compact-picture: no $(COMPACT_FLOW)/final.def, run make compact-gds first"; exit 1; }
	FLOW_BUILD_DIR=$(COMPACT_FLOW) FLOW_PICTURE=final FLOW_PICTURE_RESOLUTION=0.45 FLOW_PICTURE_OUTPUT=doc/compact.png $(call picture_command,flow/picture.tcl)

# Release 2.1
# Release 2.0's layout with spare cells for later metal-only changes. It
# is built like the derivative, in a copy of release 1.1's patched tree
# with a flow folder of its own, and the spare step runs in placement.
SPARES_DIR := build/spares
SPARES_TREE := $(SPARES_DIR)/tree
SPARES_FLOW := $(SPARES_DIR)/flow
SPARES_MAKE = $(MAKE) -C $(SPARES_TREE) VARIANT="compact spares"
SPARES_VIEWS := views/release-2.1

.PHONY: spares-tree spares-place spares-cts spares-gds spares-views spares-copy-views spares-own-checks spares-floorplan-check spares-check-ci
spares-tree:
	@$(MAKE) --no-print-directory eco-tree ECO_DIR=$(SPARES_DIR)

spares-place: spares-tree
	$(SPARES_MAKE) place

spares-cts: spares-tree
	$(SPARES_MAKE) cts

spares-gds: spares-tree
	$(SPARES_MAKE) gds picture-final

spares-views: spares-tree
	$(SPARES_MAKE) views

spares-copy-views: spares-views
	@mkdir -p $(SPARES_VIEWS)
	cp $(SPARES_FLOW)/views/$(VIEW_TOP).lef $(foreach corner,$(VIEW_CORNERS),$(SPARES_FLOW)/views/$(VIEW_TOP)_$(corner).lib) $(SPARES_VIEWS)/

spares-floorplan-check: spares-tree
	$(SPARES_MAKE) check-floorplan check-floorplan-case

# CI has the clock tree stage's DEF, where the chains are stitched.
spares-check-ci: spares-tree
	$(SPARES_MAKE) check-spares check-spares-case SPARE_DEF=build/flow/cts.def

spares-own-checks: spares-tree
	$(SPARES_MAKE) check-scan-shift SCAN_NETLIST=build/flow/final.v
	$(SPARES_MAKE) check-xprop
	$(SPARES_MAKE) check-xprop XPROP_NETLIST=build/flow/final.v
	$(SPARES_MAKE) check-power check-gating check-vt
	$(SPARES_MAKE) check-view-timing check-view-lef
	$(SPARES_MAKE) check-floorplan
	$(SPARES_MAKE) check-spares

# Spare cells against their plan. The default DEF is the tree's own
# layout, so the check belongs in release 2.1's tree, where build/flow is
# the release's flow folder. After a metal-only change, SPARE_USED names
# the list of the spares that it used, which must serve it, and every
# other spare is held to the plan.
SPARE_CHECK_DIR := build/spares_check
SPARE_DEF ?= $(FLOW_DIR)/final.def
SPARE_USED ?=
SPARE_CHECK = python3 scripts/check_spares.py --lef $(CELL_LEF) --targets scripts/spare_targets.toml

.PHONY: check-spares check-spares-case check-spares-used-case
check-spares:
	@mkdir -p $(SPARE_CHECK_DIR)
	$(SPARE_CHECK) --def $(SPARE_DEF) $(if $(SPARE_USED),--used $(SPARE_USED)) --listing $(SPARE_CHECK_DIR)/cells.txt

# The same check must fail on a spare input moved onto a functional net,
# on a spare flop whose QN drives another flop's D and on a lost cluster.
SPARE_CASE_DIR := $(SPARE_CHECK_DIR)/case

check-spares-case:
	@mkdir -p $(SPARE_CASE_DIR)
	python3 tests/cases/spare_faults.py $(SPARE_DEF) $(SPARE_CASE_DIR)
	@for fault in tie_moved qn_to_d missing_cluster; do \
		if $(SPARE_CHECK) --def $(SPARE_CASE_DIR)/$$fault.def > $(SPARE_CASE_DIR)/$$fault.log 2>&1; then \
			echo "FAIL check-spares-case: the check passed $$fault.def"; exit 1; \
		fi; \
		grep -A1 '^FAIL' $(SPARE_CASE_DIR)/$$fault.log; \
	done
	@grep -q '^  spare_c20_nand2xp5_6 A is on .*, not a tie net$$' $(SPARE_CASE_DIR)/tie_moved.log \
		|| { echo "FAIL check-spares-case: the moved tie input was not named"; exit 1; }
	@grep -q '^  spare_c10_sdfhx1_14 QN loads .* D (.*), which is no scan input$$' $(SPARE_CASE_DIR)/qn_to_d.log \
		|| { echo "FAIL check-spares-case: the D pin on a spare QN was not named"; exit 1; }
	@grep -q '^  cluster c17 is missing$$' $(SPARE_CASE_DIR)/missing_cluster.log \
		|| { echo "FAIL check-spares-case: the lost cluster was not named"; exit 1; }
	@echo "PASS check-spares-case: the check fails on the moved tie input, the spare QN on a D pin and the lost cluster, as it must"

# With the list of used spares, the check must fail on the list less its
# first spare, which then breaks the plan, and on the list with a free
# inverter added, which serves nothing.
check-spares-used-case:
	@test -s "$(SPARE_USED)" || { echo "FAIL check-spares-used-case: SPARE_USED names no list of used spares"; exit 1; }
	@mkdir -p $(SPARE_CASE_DIR)
	python3 tests/cases/spare_used_faults.py $(SPARE_USED) $(SPARE_DEF) $(SPARE_CASE_DIR)
	@for fault in missing extra; do \
		if $(SPARE_CHECK) --def $(SPARE_DEF) --used $(SPARE_CASE_DIR)/used_$$fault.txt > $(SPARE_CASE_DIR)/used_$$fault.log 2>&1; then \
			echo "FAIL check-spares-used-case: the check passed used_$$fault.txt"; exit 1; \
		fi; \
		grep -A1 '^FAIL' $(SPARE_CASE_DIR)/used_$$fault.log; \
	done
	@left_out=$$(sed -n 1p $(SPARE_CASE_DIR)/used_names.txt); \
	grep -q "^  $$left_out " $(SPARE_CASE_DIR)/used_missing.log \
		|| { echo "FAIL check-spares-used-case: $$left_out, left off the list, was not named"; exit 1; }
	@added=$$(sed -n 2p $(SPARE_CASE_DIR)/used_names.txt); \
	grep -q "^  $$added is listed as used, but " $(SPARE_CASE_DIR)/used_extra.log \
		|| { echo "FAIL check-spares-used-case: $$added, listed and free, was not named"; exit 1; }
	@echo "PASS check-spares-used-case: the check fails on a used spare left off the list and on a free one put on it, as it must"

# The release notes' picture of the spare cells, drawn from release 2.1's final
# DEF as it stands. The DEF is never rebuilt for the picture.
SPARES_PICTURE_DIR := build/picture_spares

.PHONY: doc-spares-picture
doc-spares-picture:
	@test -s $(SPARES_FLOW)/final.def || { echo "doc-spares-picture: no $(SPARES_FLOW)/final.def, run make spares-gds first"; exit 1; }
	@mkdir -p $(SPARES_PICTURE_DIR)
	set -o pipefail; $(PICTURE_PYTHON) flow/spares_picture.py $(SPARES_FLOW)/final.def $(SPARES_FLOW)/reports/spares.txt doc/spares.png \
		| tee $(SPARES_PICTURE_DIR)/spares_picture.log

# Metal-only ECO on release 2.1
# A patch in the form that flow/eco_patch.py writes is mapped onto free
# spare cells of release 2.1 and laid out on a copy of its final layout
# in metal alone: no cell is added, moved or removed, and only the nets
# whose pins change are routed again. The rehearsal moves one gated gather
# register bit and its small cone onto spares without a change of
# function. Every output is in build/spares_eco.
SPARE_ECO_DIR := build/spares_eco
SPARE_ECO_START := $(SPARES_FLOW)
SPARE_ECO_VARIANT := 'compact spares'
SPARE_ECO_SETTINGS := flow/settings.tcl flow/compact.tcl flow/spares.tcl
SPARE_ECO_REACH := 25
# A spare flop on a gate's leaf is clocked about 35 ps after its scan
# predecessor on the ungated tree at FF. One spare BUFx2 ahead of its scan
# input left 8 ps of shift hold in the rehearsal, so two go there.
SPARE_ECO_SCAN_BUFFERS := 2
# CI maps onto the clock tree stage's DEF, which holds every spare.
SPARE_ECO_DEF ?= $(SPARE_ECO_START)/final.def
SPARE_ECO_MAP_OPTIONS ?=
SPARE_ECO_MAP = python3 flow/spare_map.py --def $(SPARE_ECO_DEF) --platform $(PLATFORM_DIR) \
	--reach $(SPARE_ECO_REACH) --scan-buffers $(SPARE_ECO_SCAN_BUFFERS) $(SPARE_ECO_MAP_OPTIONS)
SPARE_ECO_LAYOUT = FLOW_BUILD_DIR=$(SPARE_ECO_DIR) FLOW_VARIANT=$(SPARE_ECO_VARIANT) FLOW_SPARE_MAP=$(SPARE_ECO_DIR)/map.tcl

# The rehearsal's patch is written from release 2.1's final netlist, so
# that it follows the layout when release 2.1 is built again. A pattern
# lets the script take the gated register whose cone has the most gates
# of spare kinds.
SPARE_ECO_REGISTERS := u_gather.*
SPARE_ECO_PATCH ?= $(SPARE_ECO_DIR)/rehearsal/patch.tcl

$(SPARE_ECO_DIR)/rehearsal/patch.tcl: FORCE
	$(call stage,$@,$(SPARE_ECO_START)/final.v flow/spare_rehearsal.py flow/eco_patch.py flow/spare_map.py,python3 flow/spare_rehearsal.py --netlist $(SPARE_ECO_START)/final.v --register '$(SPARE_ECO_REGISTERS)' --output $@)

# Mapping: each new cell onto the nearest free spare of its function
$(SPARE_ECO_DIR)/map.tcl: $(SPARE_ECO_PATCH) FORCE
	$(call stage,$@,$(SPARE_ECO_PATCH) $(SPARE_ECO_START)/final.def flow/spare_map.py flow/spare_def.py,$(SPARE_ECO_MAP) --patch $(SPARE_ECO_PATCH) --output $@ --report $(SPARE_ECO_DIR)/reports/map.txt)

# Layout: the connections on the database, the changed nets routed in a
# scratch session with every other wire held, and their wires spliced
# into the patched DEF
$(SPARE_ECO_DIR)/patched.def: $(SPARE_ECO_DIR)/map.tcl FORCE
	$(call stage,$@,$(SPARE_ECO_START)/final.odb $(SPARE_ECO_PATCH) $< flow/spare_eco.tcl $(SPARE_ECO_SETTINGS),$(SPARE_ECO_LAYOUT) FLOW_SPARE_START=$(SPARE_ECO_START)/final.odb FLOW_SPARE_PATCH=$(SPARE_ECO_PATCH) $(call layout_command,flow/spare_eco.tcl))

# Timing of the changed paths before they are routed: setup at SS and
# hold at SS and FF in the functional and the shift mode, the held nets on
# release 2.1's extraction and the changed nets estimated. A hold miss
# takes free spare buffers ahead of its pin, which adds the nets that they
# change to timed_nets.txt and the buffers to used_spares.txt.
SHIFT_SDC := constraints/shift.sdc
SPARE_ECO_TIMING = $(SPARE_ECO_LAYOUT) FLOW_SDC=$(FUNC_SDC) FLOW_SHIFT_SDC=$(SHIFT_SDC) \
	FLOW_SPARE_START_SPEF=$(SPARE_ECO_START)/final.spef FLOW_SPARE_REACH=$(SPARE_ECO_REACH)

$(SPARE_ECO_DIR)/timed.def: $(SPARE_ECO_DIR)/patched.def FORCE
	$(call stage,$@,$< $(SPARE_ECO_DIR)/changed_nets.txt $(SPARE_ECO_DIR)/renamed.txt $(SPARE_ECO_DIR)/map.tcl $(SPARE_ECO_START)/final.spef flow/spare_timing.tcl $(SDC_FILES) $(SPARE_ECO_SETTINGS),$(SPARE_ECO_TIMING) $(call layout_command,flow/spare_timing.tcl))

$(SPARE_ECO_DIR)/routed.def: $(SPARE_ECO_DIR)/timed.def FORCE
	$(call stage,$@,$< $(SPARE_ECO_DIR)/timed_nets.txt flow/spare_route.tcl $(SPARE_ECO_SETTINGS),$(SPARE_ECO_LAYOUT) $(call layout_command,flow/spare_route.tcl))

$(SPARE_ECO_DIR)/final.def: $(SPARE_ECO_DIR)/routed.def FORCE
	$(call stage,$@,$< $(SPARE_ECO_DIR)/timed.def $(SPARE_ECO_DIR)/timed_nets.txt flow/spare_splice.py flow/spare_def.py,python3 flow/spare_splice.py --patched $(SPARE_ECO_DIR)/timed.def --routed $< --changed $(SPARE_ECO_DIR)/timed_nets.txt --output $@)

# Every held net's wires, the cells, ports and supply wires against
# release 2.1
$(SPARE_ECO_DIR)/reports/held_wires.txt: $(SPARE_ECO_DIR)/final.def FORCE
	$(call stage,$@,$< $(SPARE_ECO_START)/final.def $(SPARE_ECO_DIR)/renamed.txt flow/spare_compare.py flow/spare_def.py,python3 flow/spare_compare.py --start $(SPARE_ECO_START)/final.def --final $< --renamed $(SPARE_ECO_DIR)/renamed.txt --report $@)

# Database, netlist, parasitics and timing of the final layout, read from
# its DEF. Nothing is written back to the layout.
$(SPARE_ECO_DIR)/final.v: $(SPARE_ECO_DIR)/final.def FORCE
	$(call stage,$@,$< $(SPARE_ECO_DIR)/used_spares.txt flow/spare_final.tcl $(SDC_FILES) $(SPARE_ECO_SETTINGS),$(SPARE_ECO_LAYOUT) FLOW_SDC=$(FUNC_SDC) $(call layout_command,flow/spare_final.tcl))

$(SPARE_ECO_DIR)/final.gds: $(SPARE_ECO_DIR)/final.def FORCE
	$(call stage,$@,$< flow/gds.py,$(GDS_MERGE) flow/gds.py --def $< --top $(call design_field,top) \
		--technology $(PLATFORM_DIR)/KLayout/asap7.lyt --lef $(CELL_LEF) --gds $(CELL_GDS) \
		--allow-empty '$(GDS_ALLOW_EMPTY)' --work $(SPARE_ECO_DIR)/klayout --output $@)

.PHONY: spare-patch spare-map spare-timing spare-layout spare-final spare-gds spare-signoff spare-probe
spare-patch: $(SPARE_ECO_DIR)/rehearsal/patch.tcl
spare-map: $(SPARE_ECO_DIR)/map.tcl
	@cat $(SPARE_ECO_DIR)/reports/map.txt
spare-timing: $(SPARE_ECO_DIR)/timed.def
	@cat $(SPARE_ECO_DIR)/reports/spare_timing.txt
spare-layout: $(SPARE_ECO_DIR)/reports/held_wires.txt
	@sed -n '1,/^rerouted nets:/p' $<
spare-final: $(SPARE_ECO_DIR)/final.v spare-layout
	@cat $(SPARE_ECO_DIR)/reports/final.txt
spare-gds: $(SPARE_ECO_DIR)/final.gds spare-final

# Sign-off of the rehearsal, about 30 minutes, against release 2.1's
# final layout as the frozen start
spare-signoff: spare-gds
	signoff run signoff/orpiment_gob_rehearsal.toml --out $(SPARE_ECO_DIR)/signoff

# Synthesis of a change's own logic onto the spare cells' functions
SPARE_SYNTH_FILES := $(SPARE_SYNTH_SCRIPT) flow/settings.tcl
SPARE_PATCH_FILES := flow/spare_patch.py flow/cell_functions.py flow/eco_patch.py flow/spare_map.py

# Capacity probe: release 1.1's patch taken as new on release 2.1, which
# already has its function. Its cone is written as a module, synthesized
# onto the spare functions and turned back into a patch, so that the
# cells of other functions are mapped too. Each new register is aimed at
# its namesake in release 2.1 and each gate at the mean of its nets. What
# finds no spare is listed, not stopped on.
SPARE_PROBE_DIR := $(SPARE_ECO_DIR)/probe

spare-probe:
	@test -s $(ECO_FLOW)/patch.tcl || $(MAKE) eco-patch
	@mkdir -p $(SPARE_PROBE_DIR)
	python3 flow/spare_cone.py --patch $(ECO_FLOW)/patch.tcl --platform $(PLATFORM_DIR) --module release_1_1_patch \
		--verilog $(SPARE_PROBE_DIR)/cone.v --bindings $(SPARE_PROBE_DIR)/cone.json > $(SPARE_PROBE_DIR)/cone.log \
		|| { cat $(SPARE_PROBE_DIR)/cone.log; exit 1; }
	FLOW_RTL=$(SPARE_PROBE_DIR)/cone.v FLOW_TOP=release_1_1_patch FLOW_NETLIST=$(SPARE_PROBE_DIR)/synth.v \
		FLOW_REPORTS=$(SPARE_PROBE_DIR)/synth $(spare_synth_command) > $(SPARE_PROBE_DIR)/synth.log 2>&1 \
		|| { tail -n 5 $(SPARE_PROBE_DIR)/synth.log; exit 1; }
	python3 flow/spare_patch.py --netlist $(SPARE_PROBE_DIR)/synth.v --layout $(SPARE_ECO_START)/final.v --platform $(PLATFORM_DIR) \
		--bindings $(SPARE_PROBE_DIR)/cone.json --output $(SPARE_PROBE_DIR)/patch.tcl --report $(SPARE_PROBE_DIR)/patch.txt \
		> $(SPARE_PROBE_DIR)/patch.log || { tail -n 5 $(SPARE_PROBE_DIR)/patch.log; exit 1; }
	$(SPARE_ECO_MAP) --patch $(SPARE_PROBE_DIR)/patch.tcl --pin-registers --survey --report $(SPARE_PROBE_DIR)/probe.txt > $(SPARE_PROBE_DIR)/probe.log
	@tail -n 1 $(SPARE_PROBE_DIR)/patch.txt
	@tail -n 1 $(SPARE_PROBE_DIR)/probe.log
	@sed -n '/^kind/,/^$$/p' $(SPARE_PROBE_DIR)/probe.txt

# The mapping must stop on a patch that wants more spares of a kind than
# lie within reach, and on one with a function that no spare kind has,
# each with its own message.
SPARE_ECO_CASES := reach function
SPARE_ECO_CASE_PATCH.reach := tests/cases/spare_out_of_reach.tcl
SPARE_ECO_CASE_MESSAGE.reach := no free XOR2 spare within $(SPARE_ECO_REACH) um of
SPARE_ECO_CASE_PATCH.function := tests/cases/spare_no_function.tcl
SPARE_ECO_CASE_MESSAGE.function := (AND3x1_ASAP7_75t_L) has a function that no spare kind has

.PHONY: check-spare-map-cases check-spare-held-case $(addprefix check-spare-map-,$(SPARE_ECO_CASES))
check-spare-map-cases: $(addprefix check-spare-map-,$(SPARE_ECO_CASES))
	@echo "PASS check-spare-map-cases: the mapping stops on each case with its own message, as it must"

$(addprefix check-spare-map-,$(SPARE_ECO_CASES)): check-spare-map-%:
	@mkdir -p $(SPARE_ECO_DIR)/cases/$*
	@log=$(SPARE_ECO_DIR)/cases/$*/map.log; \
	if $(SPARE_ECO_MAP) --patch $(SPARE_ECO_CASE_PATCH.$*) --output $(SPARE_ECO_DIR)/cases/$*/map.tcl \
			--report $(SPARE_ECO_DIR)/cases/$*/map.txt > $$log 2>&1; then \
		echo "FAIL check-spare-map-$*: the mapping passed $(SPARE_ECO_CASE_PATCH.$*), see $$log"; exit 1; \
	fi; \
	grep -q '^FAIL: .*$(SPARE_ECO_CASE_MESSAGE.$*)' $$log \
		|| { echo "FAIL check-spare-map-$*: the mapping stopped without the case's message, see $$log"; exit 1; }; \
	echo "PASS check-spare-map-$*: $$(grep -m1 '^FAIL: ' $$log | cut -c7-)"

# The layout step must stop on a mapping onto a cell that is no free spare.
SPARE_ECO_TAKEN_CASE := $(SPARE_ECO_DIR)/cases/taken

.PHONY: check-spare-layout-case
check-spare-layout-case:
	@mkdir -p $(SPARE_ECO_TAKEN_CASE)
	@log=$(SPARE_ECO_TAKEN_CASE)/layout.log; \
	if FLOW_BUILD_DIR=$(SPARE_ECO_TAKEN_CASE) FLOW_VARIANT=$(SPARE_ECO_VARIANT) FLOW_SPARE_START=$(SPARE_ECO_START)/final.odb \
			FLOW_SPARE_PATCH=tests/cases/spare_taken_patch.tcl FLOW_SPARE_MAP=tests/cases/spare_taken_map.tcl \
			$(call layout_command,flow/spare_eco.tcl) > $$log 2>&1; then \
		echo "FAIL check-spare-layout-case: the layout step took the working register, see $$log"; exit 1; \
	fi; \
	grep -q '^FLOW-FAIL: spare .* is not free: D is on ' $$log \
		|| { echo "FAIL check-spare-layout-case: the layout step stopped without naming the taken spare, see $$log"; exit 1; }; \
	echo "PASS check-spare-layout-case: $$(grep -m1 '^FLOW-FAIL: ' $$log | cut -c12-)"

# The held-wire check must fail on a copy of release 2.1 with one wire
# shifted by a track and on one with a cell moved by a site.
SPARE_ECO_HELD_CASE := $(SPARE_ECO_DIR)/cases/held

check-spare-held-case:
	@mkdir -p $(SPARE_ECO_HELD_CASE)
	python3 tests/cases/spare_held_faults.py $(SPARE_ECO_START)/final.def $(SPARE_ECO_HELD_CASE)
	@for fault in moved_wire moved_cell; do \
		if python3 flow/spare_compare.py --start $(SPARE_ECO_START)/final.def --final $(SPARE_ECO_HELD_CASE)/$$fault.def \
				--report $(SPARE_ECO_HELD_CASE)/$$fault.txt > $(SPARE_ECO_HELD_CASE)/$$fault.log 2>&1; then \
			echo "FAIL check-spare-held-case: the check passed $$fault.def"; exit 1; \
		fi; \
		grep -m1 '^FAIL' $(SPARE_ECO_HELD_CASE)/$$fault.log; \
	done
	@grep -q '^FAIL: held net .* has other wires than at the start$$' $(SPARE_ECO_HELD_CASE)/moved_wire.log \
		|| { echo "FAIL check-spare-held-case: the shifted wire was not named"; exit 1; }
	@grep -q '^FAIL: COMPONENTS differ' $(SPARE_ECO_HELD_CASE)/moved_cell.log \
		|| { echo "FAIL check-spare-held-case: the moved cell was not found"; exit 1; }
	@echo "PASS check-spare-held-case: the check fails on the shifted wire and on the moved cell, as it must"

# The timing step must mend a hold margin raised above what the
# rehearsal's changed paths keep with spare buffers, and stop on the same
# margin when no free buffer lies within 5 um of a failing pin.
SPARE_ECO_TIMING_CASE := $(SPARE_ECO_DIR)/cases/timing
SPARE_ECO_TIMING_CASE_SETTINGS := tests/cases/spare_hold_margin.tcl
SPARE_ECO_TIMING_CASE_REACH := 5
SPARE_ECO_TIMING_CASE_INPUTS := patched.def changed_nets.txt renamed.txt map.tcl

.PHONY: check-spare-timing-cases
check-spare-timing-cases: $(SPARE_ECO_DIR)/patched.def
	@for case in buffers reach; do \
		rm -rf $(SPARE_ECO_TIMING_CASE)/$$case && mkdir -p $(SPARE_ECO_TIMING_CASE)/$$case; \
		for file in $(SPARE_ECO_TIMING_CASE_INPUTS); do \
			ln -s $(abspath $(SPARE_ECO_DIR))/$$file $(SPARE_ECO_TIMING_CASE)/$$case/$$file; \
		done; \
	done
	@folder=$(SPARE_ECO_TIMING_CASE)/buffers; \
	if ! $(SPARE_ECO_TIMING) FLOW_BUILD_DIR=$$folder FLOW_SPARE_MAP=$$folder/map.tcl FLOW_SPARE_TIMING_SETTINGS=$(SPARE_ECO_TIMING_CASE_SETTINGS) \
			$(call layout_command,flow/spare_timing.tcl) > $$folder/timing.log 2>&1; then \
		echo "FAIL check-spare-timing-cases: the raised hold margin was not mended, see $$folder/timing.log"; exit 1; \
	fi; \
	count=$$(sed -n '/^hold buffers:/,/^$$/p' $$folder/reports/spare_timing.txt | grep -c ' spare_.*bufx2_'); \
	test "$$count" -gt 0 || { echo "FAIL check-spare-timing-cases: no spare buffer was used for the raised margin"; exit 1; }; \
	echo "PASS check-spare-timing-cases: $$count spare buffers mend the raised hold margin"
	@folder=$(SPARE_ECO_TIMING_CASE)/reach; \
	if $(SPARE_ECO_TIMING) FLOW_BUILD_DIR=$$folder FLOW_SPARE_MAP=$$folder/map.tcl FLOW_SPARE_TIMING_SETTINGS=$(SPARE_ECO_TIMING_CASE_SETTINGS) \
			FLOW_SPARE_REACH=$(SPARE_ECO_TIMING_CASE_REACH) $(call layout_command,flow/spare_timing.tcl) > $$folder/timing.log 2>&1; then \
		echo "FAIL check-spare-timing-cases: the timing step passed without a free buffer in reach, see $$folder/timing.log"; exit 1; \
	fi; \
	grep -q '^FLOW-FAIL: no free BUFx2 spare within $(SPARE_ECO_TIMING_CASE_REACH) um of ' $$folder/timing.log \
		|| { echo "FAIL check-spare-timing-cases: the step stopped without naming the pin that has no buffer, see $$folder/timing.log"; exit 1; }; \
	echo "PASS check-spare-timing-cases: $$(grep -m1 '^FLOW-FAIL: ' $$folder/timing.log | cut -c12-)"

# Release 2.2
# A metal-only change on release 2.1 that numbers the index beats. Its RTL,
# model and testbench are release 1.1's patched tree with the patches in
# eco/seq on top, applied to a copy. In the copy, build/flow is
# build/seq/flow, which holds the new tree's synthesis (the equivalence
# reference) and the layout that the metal-only ECO makes from release
# 2.1's, so the own checks and views of the copy judge release 2.2.
SEQ_DIR := build/seq
SEQ_TREE := $(SEQ_DIR)/tree
SEQ_FLOW := $(SEQ_DIR)/flow
SEQ_PATCHES := $(sort $(wildcard eco/seq/*.patch))
SEQ_MAKE = $(MAKE) -C $(SEQ_TREE) VARIANT="compact spares"

.PHONY: seq-tree seq-synth
seq-tree:
	@$(MAKE) --no-print-directory eco-tree ECO_DIR=$(SEQ_DIR)
	@for patch in $(SEQ_PATCHES); do \
		patch -s -p1 -d $(SEQ_TREE) < $$patch || { echo "FAIL: $$patch does not apply"; exit 1; }; \
	done
	@python3 flow/eco_design.py $(SEQ_TREE)/design.json $(SEQ_TREE) > $(SEQ_DIR)/design.json
	@echo "$(SEQ_TREE): release 1.1's tree with the $(words $(SEQ_PATCHES)) patches of release 2.2"

# The whole new tree, synthesized as release 1.1's was
seq-synth: seq-tree
	$(SEQ_MAKE) synth

# The change's own logic, u_gather.u_index_sequence, synthesized alone onto
# the spare cells' functions and bound to release 2.1's layout: its clock
# to the index gate, its reset to the gather's reset net ahead of that
# gate's enable, found in the netlist, and its count to the four index
# bits that are tied low today
SEQ_LOGIC_DIR := $(SEQ_FLOW)/patch_logic
SEQ_LOGIC_RTL := $(SEQ_TREE)/rtl/gob_index_sequence.v
SEQ_LOGIC := $(SEQ_LOGIC_DIR)/gob_index_sequence.v
SEQ_PATCH := $(SEQ_FLOW)/patch.tcl
SEQ_BINDINGS := --instance u_gather.u_index_sequence --clock clk=u_gather.u_index_gate.u_icg \
	--reset reset=u_gather.u_index_gate.u_icg --synchronizer u_core_reset --port 'number[3:0]=m_index_tdata[127:124]'
SEQ_PATCH_COMMAND = python3 flow/spare_patch.py --platform $(PLATFORM_DIR) $(SEQ_BINDINGS) --prefix eco_seq_

$(SEQ_LOGIC): FORCE
	@test -s $(SEQ_LOGIC_RTL) || $(MAKE) --no-print-directory seq-tree
	$(call stage,$@,$(SEQ_LOGIC_RTL) $(SPARE_SYNTH_FILES),FLOW_RTL=$(SEQ_LOGIC_RTL) FLOW_TOP=gob_index_sequence FLOW_NETLIST=$@ FLOW_REPORTS=$(SEQ_LOGIC_DIR)/reports $(spare_synth_command))

# make seq-tree runs eco-tree with ECO_DIR set to the sequence folder,
# where release 1.1's patch rule names the same file. That make has no
# use for this rule, which is left out there.
ifneq ($(ECO_FLOW),$(SEQ_FLOW))
$(SEQ_PATCH): $(SEQ_LOGIC) FORCE
	$(call stage,$@,$(SEQ_LOGIC) $(SPARE_ECO_START)/final.v $(SEQ_FLOW)/synth.v $(SPARE_PATCH_FILES),$(SEQ_PATCH_COMMAND) --netlist $(SEQ_LOGIC) --layout $(SPARE_ECO_START)/final.v --reference $(SEQ_FLOW)/synth.v --output $@ --report $(SEQ_FLOW)/reports/patch.txt)
endif

# Its registers are new, so no namesake places them, and their nets alone
# aim them at the port buffers, over 40 um from every leaf of the index
# gate. The mapping aims them at the nearest leaf instead, and takes their
# flops from the gather's register group, which sits beside those leaves
# and holds the buffers for their scan inputs. The gates are aimed by
# their new nets alone. The reset net's own BUFx4 then carries it the
# 90 um to the east edge, where an INVx1 halfway along had cost 44 ps of
# setup at SS (run record Sequence number in metal).
ifeq ($(SPARE_ECO_DIR),$(SEQ_FLOW))
SPARE_ECO_MAP_OPTIONS := --registers-at-leaves --register-spares 'spare_gather_*' --aim-at-new-nets
endif

.PHONY: seq-patch
seq-patch: $(SEQ_PATCH)
	@cat $(SEQ_FLOW)/reports/patch.txt

# Each step must stop on a bad input with its own message: synthesis on a
# constant output, the cone on a net that nothing drives, and the binding
# on a layout whose reset chain starts elsewhere, on one whose reset
# reaches the gate inverted, and on a netlist with an AND2.
SEQ_PATCH_CASE_DIR := build/seq_patch_cases
SEQ_PATCH_CASE_LAYOUT = $(SEQ_PATCH_COMMAND) --netlist $(SEQ_LOGIC) --layout tests/cases/$(1) \
	--output $(SEQ_PATCH_CASE_DIR)/$(2).tcl --report $(SEQ_PATCH_CASE_DIR)/$(2).txt

SEQ_PATCH_CASES := synth cone reset inverted cell
SEQ_PATCH_CASE.synth = FLOW_RTL=tests/cases/spare_synth_constant.v FLOW_TOP=spare_synth_constant \
	FLOW_NETLIST=$(SEQ_PATCH_CASE_DIR)/synth.v FLOW_REPORTS=$(SEQ_PATCH_CASE_DIR)/synth $(spare_synth_command)
SEQ_PATCH_MESSAGE.synth := ^FLOW-FAIL: no netlist of spare kinds for spare_synth_constant
SEQ_PATCH_CASE.cone = python3 flow/spare_cone.py --patch tests/cases/spare_cone_undriven.tcl --platform $(PLATFORM_DIR) \
	--verilog $(SEQ_PATCH_CASE_DIR)/cone.v --bindings $(SEQ_PATCH_CASE_DIR)/cone.json
SEQ_PATCH_MESSAGE.cone := ^FAIL: net eco_gone has no driver in the patch
SEQ_PATCH_CASE.reset = $(call SEQ_PATCH_CASE_LAYOUT,spare_patch_no_reset.v,reset)
SEQ_PATCH_MESSAGE.reset := ^FAIL: 0 inputs of _050390_ .* no reset net of the unit can be found
SEQ_PATCH_CASE.inverted = $(call SEQ_PATCH_CASE_LAYOUT,spare_patch_inverted_reset.v,inverted)
SEQ_PATCH_MESSAGE.inverted := ^FAIL: net net1844 at _050390_/A is the reset of u_core_reset after an odd number
SEQ_PATCH_CASE.cell = $(SEQ_PATCH_COMMAND) --netlist tests/cases/spare_patch_and2.v --layout $(SPARE_ECO_START)/final.v \
	--output $(SEQ_PATCH_CASE_DIR)/cell.tcl --report $(SEQ_PATCH_CASE_DIR)/cell.txt
SEQ_PATCH_MESSAGE.cell := ^FAIL: .* (AND2x2_ASAP7_75t_L) is no spare kind

.PHONY: check-spare-patch-cases $(addprefix check-spare-patch-,$(SEQ_PATCH_CASES))
check-spare-patch-cases: $(addprefix check-spare-patch-,$(SEQ_PATCH_CASES))
	@echo "PASS check-spare-patch-cases: each step stops on its bad input with its own message, as it must"

check-spare-patch-reset check-spare-patch-inverted: $(SEQ_LOGIC)

$(addprefix check-spare-patch-,$(SEQ_PATCH_CASES)): check-spare-patch-%:
	@mkdir -p $(SEQ_PATCH_CASE_DIR)
	@log=$(SEQ_PATCH_CASE_DIR)/$*.log; \
	if $(SEQ_PATCH_CASE.$*) > $$log 2>&1; then \
		echo "FAIL check-spare-patch-$*: the step passed its bad input, see $$log"; exit 1; \
	fi; \
	grep -q '$(SEQ_PATCH_MESSAGE.$*)' $$log \
		|| { echo "FAIL check-spare-patch-$*: the step stopped without the case's message, see $$log"; exit 1; }; \
	echo "PASS check-spare-patch-$*: $$(grep -m1 '$(SEQ_PATCH_MESSAGE.$*)' $$log)"

# Layout of release 2.2
# The metal-only ECO's stages on the change's patch, in build/seq/flow.
# Release 2.2 frees no register, so every spare keeps its name, and a
# name exchanged by the layout step stops it.
SEQ_ECO = $(MAKE) --no-print-directory SPARE_ECO_DIR=$(SEQ_FLOW) SPARE_ECO_PATCH=$(SEQ_PATCH)
SEQ_VIEWS := views/release-2.2

.PHONY: seq-map seq-layout seq-gds seq-views seq-copy-views seq-own-checks
seq-map: seq-synth
	$(SEQ_ECO) spare-map

seq-layout: seq-map
	$(SEQ_ECO) $(SEQ_FLOW)/patched.def
	@test ! -s $(SEQ_FLOW)/renamed.txt || { echo "FAIL seq-layout: names were exchanged: $$(cat $(SEQ_FLOW)/renamed.txt)"; exit 1; }
	$(SEQ_ECO) spare-timing spare-layout

seq-gds: seq-layout
	$(SEQ_ECO) spare-gds

# Views and own checks run in the new tree, as release 2.1's do in its
# own. A metal-only change keeps the abstract, which must equal release
# 2.1's byte for byte before the views are copied.
seq-views: seq-tree
	$(SEQ_MAKE) views

seq-copy-views: seq-views
	@cmp $(SEQ_FLOW)/views/$(VIEW_TOP).lef $(SPARES_VIEWS)/$(VIEW_TOP).lef \
		|| { echo "FAIL seq-copy-views: the abstract differs from release 2.1's"; exit 1; }
	@mkdir -p $(SEQ_VIEWS)
	cp $(SEQ_FLOW)/views/$(VIEW_TOP).lef $(foreach corner,$(VIEW_CORNERS),$(SEQ_FLOW)/views/$(VIEW_TOP)_$(corner).lib) $(SEQ_VIEWS)/

# The scan shift runs on the final netlist, where four spare flops have
# moved onto the index gate's leaves, and the spare check takes the list
# of the spares that the change used.
seq-own-checks: seq-tree
	$(SEQ_MAKE) check-scan-shift SCAN_NETLIST=build/flow/final.v
	$(SEQ_MAKE) check-xprop
	$(SEQ_MAKE) check-xprop XPROP_NETLIST=build/flow/final.v
	$(SEQ_MAKE) check-power check-gating check-vt
	$(SEQ_MAKE) check-view-timing check-view-lef
	$(SEQ_MAKE) check-floorplan
	$(SEQ_MAKE) check-spares check-spares-used-case SPARE_USED=build/flow/used_spares.txt

# Masks of release 2.2 against release 2.1
# Every layer of the two GDS files is compared flat, by XOR in tiles, in
# about a minute and a half. A metal-only change may differ on metal and
# via layers alone, and a layer that one file lacks fails as well.
SEQ_MASKS_BEFORE ?= $(SPARES_FLOW)/final.gds
SEQ_MASKS_AFTER ?= $(SEQ_FLOW)/final.gds
SEQ_MASKS_REPORT ?= $(SEQ_FLOW)/reports/masks.txt
SEQ_MASKS_DIR := build/seq_masks
KLAYOUT_PYTHON := $(or $(PYTHON_EXE),python3)
MASK_CHANGES = $(KLAYOUT_PYTHON) scripts/mask_changes.py --threads $(THREADS) \
	--layer-properties $(PLATFORM_DIR)/KLayout/asap7.lyp --technology $(PLATFORM_DIR)/KLayout/asap7.lyt

.PHONY: seq-masks check-seq-masks-case doc-seq-picture
seq-masks:
	$(MASK_CHANGES) $(SEQ_MASKS_BEFORE) $(SEQ_MASKS_AFTER) --report $(SEQ_MASKS_REPORT)

# The comparison must fail on a copy of release 2.1 with one inverter
# moved by a site, on its base layers, and on one without the M9 pin layer.
SEQ_MASKS_CASE_DIR := $(SEQ_MASKS_DIR)/case

check-seq-masks-case:
	@mkdir -p $(SEQ_MASKS_CASE_DIR)
	$(KLAYOUT_PYTHON) tests/cases/mask_faults.py $(SEQ_MASKS_BEFORE) $(SEQ_MASKS_CASE_DIR)
	@for fault in moved_cell missing_layer; do \
		if $(MASK_CHANGES) $(SEQ_MASKS_BEFORE) $(SEQ_MASKS_CASE_DIR)/$$fault.gds --report $(SEQ_MASKS_CASE_DIR)/$$fault.txt \
				> $(SEQ_MASKS_CASE_DIR)/$$fault.log 2>&1; then \
			echo "FAIL check-seq-masks-case: the comparison passed $$fault.gds"; exit 1; \
		fi; \
		grep -m1 '^FAIL' $(SEQ_MASKS_CASE_DIR)/$$fault.log; \
	done
	@grep -q '^FAIL: base layer Active (11/0) differs' $(SEQ_MASKS_CASE_DIR)/moved_cell.log \
		|| { echo "FAIL check-seq-masks-case: the moved cell's active layer was not named"; exit 1; }
	@grep -q '^FAIL: layer M9 pin (90/251) has [0-9]* shapes before and 0 after$$' $(SEQ_MASKS_CASE_DIR)/missing_layer.log \
		|| { echo "FAIL check-seq-masks-case: the missing M9 pin layer was not named"; exit 1; }
	@! grep '^FAIL: base layer' $(SEQ_MASKS_CASE_DIR)/missing_layer.log \
		|| { echo "FAIL check-seq-masks-case: base layers differ in the copy without M9 pins"; exit 1; }
	@echo "PASS check-seq-masks-case: the comparison fails on the moved cell's base layers and on the missing layer, as it must"

# The README's picture of release 2.2's change, drawn from its final DEF,
# map and changed nets as they stand. The nets and hold buffers of the
# timing step are drawn when it has written them.
SEQ_PICTURE_FOLDER ?= $(SEQ_FLOW)
SEQ_PICTURE ?= doc/seq.png
SEQ_PICTURE_TITLE ?= Release 2.2 on the spare cells of release 2.1
SEQ_PICTURE_NETS = $(firstword $(wildcard $(SEQ_PICTURE_FOLDER)/timed_nets.txt) $(SEQ_PICTURE_FOLDER)/changed_nets.txt)

doc-seq-picture:
	@test -s $(SEQ_PICTURE_FOLDER)/final.def || { echo "doc-seq-picture: no $(SEQ_PICTURE_FOLDER)/final.def, run make seq-gds first"; exit 1; }
	@mkdir -p $(SEQ_MASKS_DIR)
	set -o pipefail; $(PICTURE_PYTHON) flow/seq_picture.py $(SEQ_PICTURE_FOLDER)/final.def $(SEQ_PICTURE_FOLDER)/map.tcl $(SEQ_PICTURE_NETS) \
		$(SEQ_PICTURE) $(addprefix --used-spares ,$(wildcard $(SEQ_PICTURE_FOLDER)/used_spares.txt)) --title '$(SEQ_PICTURE_TITLE)' \
		| tee $(SEQ_MASKS_DIR)/seq_picture.log

# Release checksums
# The sums of every release's files are committed in the release checksums document.
# make signoff compares the rebuilt releases with them.
RELEASE_CHECKSUMS := doc/release_checksums.rst
RELEASE_FOLDERS := 1.0=$(FLOW_DIR) 1.1=$(ECO_FLOW) 2.0=$(COMPACT_FLOW) 2.1=$(SPARES_FLOW) 2.2=$(SEQ_FLOW)
# Releases whose sums are committed
CHECKSUM_RELEASES ?= 1.0 1.1 2.0 2.1 2.2
checksum_folders = $(filter $(addsuffix =%,$(CHECKSUM_RELEASES)),$(RELEASE_FOLDERS))

.PHONY: release-checksums check-release-checksums check-release-checksums-case
release-checksums:
	python3 scripts/release_checksums.py --notes $(RELEASE_CHECKSUMS) --write $(RELEASE_FOLDERS)

check-release-checksums:
	python3 scripts/release_checksums.py --notes $(RELEASE_CHECKSUMS) $(checksum_folders)

# The comparison must fail on notes whose first sum was changed.
CHECKSUM_CASE_DIR := build/checksum_case

check-release-checksums-case:
	@mkdir -p $(CHECKSUM_CASE_DIR)
	sed '0,/``[0-9a-f]/s/``[0-9a-f]/``x/' $(RELEASE_CHECKSUMS) > $(CHECKSUM_CASE_DIR)/changed.rst
	@if python3 scripts/release_checksums.py --notes $(CHECKSUM_CASE_DIR)/changed.rst $(firstword $(RELEASE_FOLDERS)) \
			> $(CHECKSUM_CASE_DIR)/check.log 2>&1; then \
		echo "FAIL check-release-checksums-case: the changed notes passed"; exit 1; \
	fi
	@grep '^FAIL 1.0 synth.v' $(CHECKSUM_CASE_DIR)/check.log \
		|| { echo "FAIL check-release-checksums-case: the changed sum was not named"; exit 1; }
	@echo "PASS check-release-checksums-case: the comparison fails on a changed sum, as it must"

# Worst paths by group of a stage's database, as the run records give them
# (PATH_STAGE: placed, cts or global_route)
PATH_STAGE ?= global_route
PATH_DIR := $(FLOW_DIR)/paths/$(PATH_STAGE)

.PHONY: path-groups
path-groups:
	@mkdir -p $(PATH_DIR)
	@test -s $(FLOW_DIR)/$(PATH_STAGE).odb || { echo "path-groups: no $(FLOW_DIR)/$(PATH_STAGE).odb"; exit 1; }
	FLOW_SDC=$(FUNC_SDC) FLOW_PATH_STAGE=$(PATH_STAGE) FLOW_PATH_DIR=$(PATH_DIR) $(call layout_command,flow/path_slacks.tcl) > $(PATH_DIR).log 2>&1 \
		|| { tail -n 20 $(PATH_DIR).log; exit 1; }
	python3 scripts/path_groups.py $(PATH_DIR) | tee $(PATH_DIR).md
