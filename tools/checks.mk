# Checks that call the synthesis, layout and equivalence tools

PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
PLACED_DEF ?= build/flow/placed.def
CHECK_DIR := build/checks
CHECK_THREADS ?= 4

design_list = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["$(1)"]))')
CHECK_TOP := $(shell python3 -c 'import json; print(json.load(open("design.json"))["top"])')
CHECK_RTL := $(call design_list,files)
CHECK_MACROS := $(call design_list,macros)

# Liberty for the equivalence check, every Vt at the typical corner and then the macros
CHECK_LIBERTY_SOURCES := $(sort $(foreach vt,L R SL,$(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_$(vt)VT_TT_nldm_*.lib*))) \
	$(foreach macro,$(CHECK_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
CHECK_LIBERTY := $(addprefix $(CHECK_DIR)/liberty/,$(patsubst %.gz,%,$(notdir $(CHECK_LIBERTY_SOURCES))))

$(CHECK_DIR)/liberty/%.lib:
	@mkdir -p $(@D)
	zcat -f $(filter %/$*.lib %/$*.lib.gz,$(CHECK_LIBERTY_SOURCES)) > $@

# Equivalence of the placed netlist with the RTL. The checker refuses paths through a link and inputs
# in its own folder, so it runs in the resolved folder with its inputs one level below.
EQUIVALENCE_DIR := $(CHECK_DIR)/equivalence
SYNTH_STAGES ?= build/flow/synth_stages

.PHONY: check-equivalence
check-equivalence: $(CHECK_LIBERTY)
	@test -f $(PLACED_DEF) || { echo "$(PLACED_DEF) is missing: run the flow first"; exit 1; }
	rm -rf $(EQUIVALENCE_DIR)
	mkdir -p $(EQUIVALENCE_DIR)/in
	if [ -d $(SYNTH_STAGES) ]; then cp -r $(SYNTH_STAGES) $(EQUIVALENCE_DIR)/in/stages; fi
	gatesyn ref --top $(CHECK_TOP) $(addprefix --lib ,$(CHECK_LIBERTY)) --remove-port scan_out \
		--findings $(EQUIVALENCE_DIR)/in/reference.findings -o $(EQUIVALENCE_DIR)/in/reference.v $(CHECK_RTL)
	PLATFORM_DIR=$(PLATFORM_DIR) MACROS="$(CHECK_MACROS)" PLACED_DEF=$(PLACED_DEF) NETLIST=$(EQUIVALENCE_DIR)/in/placed.v \
		laypnr -exit -no_splash -log $(EQUIVALENCE_DIR)/placed_netlist.log tools/placed_netlist.tcl > /dev/null
	@{ \
		echo "input_paths:"; \
		echo "  - ['in/reference.v', 'in/reference.v.boxes']"; \
		echo "  - ['in/placed.v', 'in/reference.v.boxes']"; \
		echo "verilog_design1_top: '$(CHECK_TOP)'"; \
		echo "verilog_design2_top: '$(CHECK_TOP)'"; \
		echo "liberty_files: [$$(for lib in $(CHECK_LIBERTY); do printf "'%s', " $$(realpath $$lib); done | sed 's/, $$//')]"; \
		echo "mode: replace"; \
		echo "golden_x: free"; \
		echo "coarse_cells: true"; \
		echo "clock: ['clk', 'pclk']"; \
		echo "control_rule: off"; \
		echo "constants: {scan_en: 0}"; \
		echo "report_json: 'report.json'"; \
		echo "log_file: 'equivalence.log'"; \
		echo "threads: $(CHECK_THREADS)"; \
		echo "budget_wall_s: 1500"; \
		if [ -d $(EQUIVALENCE_DIR)/in/stages ]; then echo "hints: ['in/stages']"; fi; \
	} > $(EQUIVALENCE_DIR)/job.yaml
	cd $$(realpath $(EQUIVALENCE_DIR)) && eqcheck --config job.yaml

# Floorplan and scan targets on the placed design
.PHONY: check-floorplan
check-floorplan:
	@test -f $(PLACED_DEF) || { echo "$(PLACED_DEF) is missing: run the flow first"; exit 1; }
	@mkdir -p $(CHECK_DIR)
	@FLOORPLAN_DEF=$(PLACED_DEF) PLATFORM_DIR=$(PLATFORM_DIR) \
		laypnr -exit -no_splash scripts/check_floorplan.tcl > $(CHECK_DIR)/floorplan.log 2>&1; \
		status=$$?; \
		grep -E '^(PASS|FAIL|OPEN) |passed|rror' $(CHECK_DIR)/floorplan.log; \
		exit $$status

# The same check must fail on a pin placed on the wrong edge.
.PHONY: check-floorplan-case
check-floorplan-case:
	@mkdir -p $(CHECK_DIR)
	@if FLOORPLAN_DEF=tests/cases/pin_on_wrong_edge.def FLOORPLAN_PENDING=/dev/null PLATFORM_DIR=$(PLATFORM_DIR) \
		laypnr -exit -no_splash scripts/check_floorplan.tcl > $(CHECK_DIR)/floorplan_case.log 2>&1; then \
		echo "check_floorplan.tcl passed tests/cases/pin_on_wrong_edge.def"; \
		exit 1; \
	fi
	@grep '^FAIL pins: s_iq_tvalid on south edge, wants west' $(CHECK_DIR)/floorplan_case.log
	@echo "check_floorplan.tcl fails on tests/cases/pin_on_wrong_edge.def, as it must"
