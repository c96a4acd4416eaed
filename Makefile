# Orpiment-GOB synthesis and layout

SHELL := bash
.DEFAULT_GOAL := all

FLOW_DIR := build/flow
LOG_DIR := $(FLOW_DIR)/logs
THREADS ?= 4
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LANES ?=

include tools/flow.mk
-include tools/checks.mk
-include tools/power.mk
-include tools/own_checks.mk

design_field = $(shell python3 -c 'import json; value = json.load(open("design.json"))["$(1)"]; print(" ".join(value) if isinstance(value, list) else value)')
RTL_FILES := $(call design_field,files)
SDC_FILES := $(wildcard constraints/*.sdc)
FUNC_SDC := constraints/func.sdc
SETTINGS := flow/settings.tcl

export FLOW_BUILD_DIR := $(FLOW_DIR)
export FLOW_THREADS := $(THREADS)
export FLOW_HOOKS
export PLATFORM_DIR

# Stages
# A stage runs again only when the content of its inputs or its command
# changes. The hash of both is kept beside the output as OUTPUT.inputs.
# Arguments: output, inputs, command.
define stage
	@mkdir -p $(FLOW_DIR)/reports $(LOG_DIR)
	@hash=$$({ sha256sum $(2) | cut -d' ' -f1; echo "$(3)"; } | sha256sum | cut -d' ' -f1); \
	log=$(LOG_DIR)/$(notdir $(1)).log; \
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
	$(call stage,$@,$< flow/floorplan.tcl $(SDC_FILES) $(SETTINGS),FLOW_NETLIST=$< FLOW_SDC=$(FUNC_SDC) $(call layout_command,flow/floorplan.tcl))

$(FLOW_DIR)/macros.odb: $(FLOW_DIR)/floorplan.odb FORCE
	$(call stage,$@,$< flow/macros.tcl $(SETTINGS),$(call layout_command,flow/macros.tcl))

$(FLOW_DIR)/pins.odb: $(FLOW_DIR)/macros.odb FORCE
	$(call stage,$@,$< flow/pins.tcl $(SETTINGS),$(call layout_command,flow/pins.tcl))

$(FLOW_DIR)/pdn.odb: $(FLOW_DIR)/pins.odb FORCE
	$(call stage,$@,$< flow/pdn.tcl $(SETTINGS),$(call layout_command,flow/pdn.tcl))

$(FLOW_DIR)/reserve.odb: $(FLOW_DIR)/pdn.odb FORCE
	$(call stage,$@,$< flow/reserve.tcl $(SETTINGS),$(call layout_command,flow/reserve.tcl))

$(FLOW_DIR)/scan.odb: $(FLOW_DIR)/reserve.odb FORCE
	$(call stage,$@,$< flow/scan.tcl $(SETTINGS),$(call layout_command,flow/scan.tcl))

$(FLOW_DIR)/placed.def: $(FLOW_DIR)/scan.odb FORCE
	$(call stage,$@,$< flow/place.tcl flow/stitch.tcl $(SDC_FILES) $(SETTINGS) $(TOOL_FILES),FLOW_SDC=$(FUNC_SDC) $(call layout_command,flow/place.tcl))

$(FLOW_DIR)/placed.png: $(FLOW_DIR)/placed.def FORCE
	$(call stage,$@,$< flow/picture.tcl $(SETTINGS),FLOW_PICTURE=placed $(call picture_command,flow/picture.tcl))

$(FLOW_DIR)/cts.odb: $(FLOW_DIR)/placed.def FORCE
	$(call stage,$@,$< flow/cts.tcl $(SDC_FILES) $(SETTINGS) $(TOOL_FILES),FLOW_SDC=$(FUNC_SDC) $(call layout_command,flow/cts.tcl))

$(FLOW_DIR)/global_route.odb: $(FLOW_DIR)/cts.odb FORCE
	$(call stage,$@,$< flow/global_route.tcl $(SDC_FILES) $(SETTINGS) $(TOOL_FILES),FLOW_SDC=$(FUNC_SDC) $(call layout_command,flow/global_route.tcl))

$(FLOW_DIR)/route.odb: $(FLOW_DIR)/global_route.odb FORCE
	$(call stage,$@,$< flow/detail_route.tcl $(SDC_FILES) $(SETTINGS) $(TOOL_FILES),FLOW_SDC=$(FUNC_SDC) $(call layout_command,flow/detail_route.tcl))

# The final stage also writes final.odb and final.v beside the DEF.
$(FLOW_DIR)/final.def: $(FLOW_DIR)/route.odb FORCE
	$(call stage,$@,$< flow/final.tcl $(SDC_FILES) $(SETTINGS),FLOW_SDC=$(FUNC_SDC) $(call layout_command,flow/final.tcl))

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
.PHONY: all synth floorplan macros pins pdn reserve scan place picture cts route final gds picture-final doc-picture doc-units-picture signoff own-checks ci-flow clean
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
final: $(FLOW_DIR)/final.def
gds: $(FLOW_DIR)/final.gds
picture-final: $(FLOW_DIR)/final.png

# The README's picture, committed with the figures of the run that drew it
doc-picture: $(FLOW_DIR)/final.def
	FLOW_PICTURE=final FLOW_PICTURE_RESOLUTION=0.45 FLOW_PICTURE_OUTPUT=doc/layout.png $(call picture_command,flow/picture.tcl)

# The specification's picture of the placed units
PICTURE_PYTHON := $(or $(PYTHON_EXE),python3)
doc-units-picture: $(FLOW_DIR)/placed.def
	$(PICTURE_PYTHON) flow/units_picture.py $< doc/units.png

# Sign-off reads the synthesized netlist, the final DEF and the GDS, and
# runs for about 20 minutes. Its report is in build/signoff.
signoff: $(FLOW_DIR)/final.gds
	signoff run signoff/orpiment_gob.toml
	$(MAKE) own-checks

# The project's own checks of the targets that sign-off does not measure,
# on the final netlist
own-checks: $(FLOW_DIR)/final.gds
	$(MAKE) check-scan-shift SCAN_NETLIST=$(FLOW_DIR)/final.v
	$(MAKE) check-xprop
	$(MAKE) check-xprop XPROP_NETLIST=$(FLOW_DIR)/final.v
	$(MAKE) check-power check-gating check-vt

# CI runs the flow through placement, which leaves the placed DEF for the
# early sign-off and the synthesized netlist for equivalence.
ci-flow: $(FLOW_DIR)/placed.def
	@cat $(FLOW_DIR)/reports/place.txt

clean:
	rm -rf $(FLOW_DIR)
