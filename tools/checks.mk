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

# Floorplan and scan targets on the design once the clock tree stage has
# stitched the chains. Each layout has its own outline targets, and a
# derivative's settings file is read after the shared one. A layout patched
# by the ECO flow has no clock tree stage of its own and is checked on its
# final DEF.
FLOORPLAN_DEF ?= $(firstword $(wildcard build/flow/cts.def build/flow/final.def) build/flow/cts.def)
FLOORPLAN_TARGETS ?= scripts/floorplan_targets/$(or $(firstword $(VARIANT)),release-1).tcl
FLOORPLAN_SETTINGS ?= flow/settings.tcl $(foreach variant,$(VARIANT),flow/$(variant).tcl)

.PHONY: check-floorplan
check-floorplan:
	@test -f $(FLOORPLAN_DEF) || { echo "$(FLOORPLAN_DEF) is missing: run the flow first"; exit 1; }
	@mkdir -p $(CHECK_DIR)
	@FLOORPLAN_DEF=$(FLOORPLAN_DEF) FLOORPLAN_TARGETS=$(FLOORPLAN_TARGETS) FLOORPLAN_SETTINGS="$(FLOORPLAN_SETTINGS)" \
		PLATFORM_DIR=$(PLATFORM_DIR) \
		laypnr -exit -no_splash scripts/check_floorplan.tcl > $(CHECK_DIR)/floorplan.log 2>&1; \
		status=$$?; \
		grep -E '^(PASS|FAIL|OPEN) |passed|rror' $(CHECK_DIR)/floorplan.log; \
		exit $$status

# The same check must fail on each bad input with the case's own line.
# The small outlines stand alone and read the shared settings only: a pin
# on the wrong edge under release 1.x's targets, and outlines at 1.6:1 and
# 1.503:1 under the compact derivative's. The other cases are the layout's
# own DEF and settings with one fault put in, under its own targets.
FLOORPLAN_CASE_DIR := $(CHECK_DIR)/floorplan_cases
FLOORPLAN_RELEASE_1 := scripts/floorplan_targets/release-1.tcl
FLOORPLAN_COMPACT := scripts/floorplan_targets/compact.tcl

# Inputs: DEF, targets and settings
FLOORPLAN_CASE.pin_on_wrong_edge := tests/cases/pin_on_wrong_edge.def $(FLOORPLAN_RELEASE_1) flow/settings.tcl
FLOORPLAN_CASE.compact_wide_outline := tests/cases/compact_wide_outline.def $(FLOORPLAN_COMPACT) flow/settings.tcl
FLOORPLAN_CASE.compact_outline_1503 := $(FLOORPLAN_CASE_DIR)/compact_outline_1503.def $(FLOORPLAN_COMPACT) flow/settings.tcl
FLOORPLAN_CASE.settings_written_forms := $(FLOORPLAN_DEF) $(FLOORPLAN_TARGETS) \
	$(FLOORPLAN_SETTINGS) tests/cases/settings_written_forms.tcl
FLOORPLAN_CASE.macro_backs_apart := $(FLOORPLAN_CASE_DIR)/macro_backs_apart.def $(FLOORPLAN_TARGETS) $(FLOORPLAN_SETTINGS)
FLOORPLAN_CASE.pins_removed := $(FLOORPLAN_CASE_DIR)/pins_removed.def $(FLOORPLAN_TARGETS) $(FLOORPLAN_SETTINGS)

# Lines the cases must fail with
FLOORPLAN_CASE_LINE.pin_on_wrong_edge := FAIL pins: s_iq_tvalid on south edge, wants west; \
	510 of the design's 513 ports have no pin: clk, rst_n, pclk, presetn, s_iq_tdata[0]
FLOORPLAN_CASE_LINE.compact_wide_outline := FAIL outline: core 183.38 by 114.75 um, 1.60:1 east-west, target 1.2:1 to 1.5:1
FLOORPLAN_CASE_LINE.compact_outline_1503 := FAIL outline: core 178.15 by 118.53 um, 1.503:1 east-west, target 1.2:1 to 1.5:1
FLOORPLAN_CASE_LINE.settings_written_forms := FAIL settings/floorplan: CORE_UTILIZATION is '60'; \
	pin_channel_width is '8.0'; MACRO_ROWS_HALO_X is '0.5'; MACRO_ROWS_HALO_Y is '0.5'
FLOORPLAN_CASE_LINE.macro_backs_apart := FAIL macros/fakeram_256x128: u_ring.g_macro[1].u_ram.u_macro and \
	u_ring.g_macro[2].u_ram.u_macro leave 0.540 um between their backs, which must abut
FLOORPLAN_CASE_LINE.pins_removed := FAIL pins: no pins, the design has 513 ports

# Argument: case
define floorplan_case
@FLOORPLAN_DEF=$(word 1,$(FLOORPLAN_CASE.$(1))) FLOORPLAN_TARGETS=$(word 2,$(FLOORPLAN_CASE.$(1))) \
	FLOORPLAN_SETTINGS="$(wordlist 3,$(words $(FLOORPLAN_CASE.$(1))),$(FLOORPLAN_CASE.$(1)))" \
	FLOORPLAN_PENDING=/dev/null PLATFORM_DIR=$(PLATFORM_DIR) \
	laypnr -exit -no_splash scripts/check_floorplan.tcl > $(FLOORPLAN_CASE_DIR)/$(1).log 2>&1 \
	&& { echo "FAIL check-floorplan-case: check_floorplan.tcl passed $(1)"; exit 1; }; \
	grep -F -x "$(FLOORPLAN_CASE_LINE.$(1))" $(FLOORPLAN_CASE_DIR)/$(1).log \
	|| { echo "FAIL check-floorplan-case: $(1) failed without its own line, see $(FLOORPLAN_CASE_DIR)/$(1).log"; exit 1; }
@echo "check_floorplan.tcl fails on $(1), as it must"
endef

.PHONY: check-floorplan-case
check-floorplan-case:
	@test -f $(FLOORPLAN_DEF) || { echo "$(FLOORPLAN_DEF) is missing: run the flow first"; exit 1; }
	@rm -rf $(FLOORPLAN_CASE_DIR) && mkdir -p $(FLOORPLAN_CASE_DIR)
	@python3 tests/cases/compact_outline_1503.py $(FLOORPLAN_CASE_DIR)/compact_outline_1503.def
	@python3 tests/cases/macro_backs_apart.py $(FLOORPLAN_DEF) $(FLOORPLAN_CASE_DIR)/macro_backs_apart.def
	@python3 tests/cases/pins_removed.py $(FLOORPLAN_DEF) $(FLOORPLAN_CASE_DIR)/pins_removed.def
	$(call floorplan_case,pin_on_wrong_edge)
	$(call floorplan_case,compact_wide_outline)
	$(call floorplan_case,compact_outline_1503)
	$(call floorplan_case,settings_written_forms)
	$(call floorplan_case,macro_backs_apart)
	$(call floorplan_case,pins_removed)

# Equivalent mutants
# The checker takes only a netlist as the candidate. Each unit is therefore synthesized from the
# original RTL and proved against its words file (the RTL as read, with the netlist's flip-flops),
# and each mutant's words file is then proved against that same netlist.
MUTANT_DIR := $(CHECK_DIR)/mutants
MUTANT_CASE_DIR := $(CHECK_DIR)/mutants_case
EQUIVALENT_MUTANTS := mutant_saturation_bit33 mutant_base_bit10 mutant_slot_free_enable
MUTANT_CASE := mutant_base_bit16
MUTANT_WALL_S ?= 300
MUTANT_LIBERTY := $(foreach lib,$(CHECK_LIBERTY),$(if $(findstring _LVT_TT_nldm_2,$(lib)),$(lib)))

# Units
MUTANT_UNIT.mutant_saturation_bit33 := column
MUTANT_UNIT.mutant_base_bit10 := column
MUTANT_UNIT.mutant_base_bit16 := column
MUTANT_UNIT.mutant_slot_free_enable := sorter
MUTANT_TOP.column := gob_column_stage
MUTANT_TOP.sorter := gob_sorter_slot_view
MUTANT_SOURCES.column := rtl/gob_clock_gate.v rtl/gob_column_stage.v
MUTANT_SOURCES.sorter := rtl/gob_clock_gate.v rtl/gob_sorter.v tests/mutants/gob_sorter_slot_view.v

# Claims
# Synthesis joins register bits that are equal from reset on, such as the sign copies in
# odd_imag_q[18:16], and the words file wires them to their twin. The saturation mutant is
# equivalent only because of those copies, which keep each sum above -3 * 2^31. The slot mutant
# loads slot_free_slot in other cycles than the original, so its registers stay free and the
# proof starts from a reset of one cycle.
MUTANT_ORIGINAL_CLAIM := "registers: paired"
MUTANT_CLAIM.column := "registers: paired"
MUTANT_CLAIM.sorter := "mode: reset" "reset: {reset: 1}" "reset_cycles: 1"
MUTANT_CLAIM_TEXT.column := strict, registers paired
MUTANT_CLAIM_TEXT.sorter := reset of one cycle, registers free

# Arguments: unit, folder holding the rtl/ copy, output stem
mutant_synthesis = gatesyn -e "set_thread_count $(CHECK_THREADS)" $(foreach lib,$(MUTANT_LIBERTY),"read_liberty $(lib)") \
	"read_rtl -top $(MUTANT_TOP.$(1)) -undefined fixed $(patsubst rtl/%,$(2)/rtl/%,$(MUTANT_SOURCES.$(1)))" \
	"set_reset_inputs reset" "set_register_policy keep" "set_design_rules -same_polarity" \
	"synthesize -effort 0 -stages $(3)_stages -words $(3)_words.v" "write_netlist $(3).v" > $(3).log 2>&1

# Arguments: proof folder, golden, netlist, stages, top, claim. The folder's result file gets the
# exit status and the verdict of the report, or "unread".
define mutant_proof
rm -rf $(1) && mkdir -p $(1)/in && cp $(2) $(1)/in/golden.v && cp $(3) $(1)/in/netlist.v && cp -r $(4) $(1)/in/stages && \
	{ \
		echo "input_paths: ['in/golden.v', 'in/netlist.v']"; \
		echo "verilog_design1_top: '$(5)'"; \
		echo "verilog_design2_top: '$(5)'"; \
		echo "liberty_files: [$$(for lib in $(MUTANT_LIBERTY); do printf "'%s', " $$(realpath $$lib); done | sed 's/, $$//')]"; \
		echo "coarse_cells: words"; \
		echo "golden_x: free"; \
		echo "controls: plain"; \
		echo "clock: clk"; \
		printf '%s\n' $(6); \
		echo "hints: ['in/stages']"; \
		echo "report_json: 'report.json'"; \
		echo "log_file: 'equivalence.log'"; \
		echo "threads: $(CHECK_THREADS)"; \
		echo "budget_wall_s: $(MUTANT_WALL_S)"; \
	} > $(1)/job.yaml && \
	(cd $$(realpath $(1)) && eqcheck --config job.yaml > run.log 2>&1); \
	echo "$$? $$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["verdict"])' $(1)/report.json 2>/dev/null || echo unread)" > $(1)/result
endef

# Arguments: folder, unit
define mutant_original
@start=$$SECONDS; \
	if $(call mutant_synthesis,$(2),$(1)/original,$(1)/original/$(2)); then \
		$(call mutant_proof,$(1)/original/$(2)_proof,$(1)/original/$(2)_words.v,$(1)/original/$(2).v,$(1)/original/$(2)_stages,$(MUTANT_TOP.$(2)),$(MUTANT_ORIGINAL_CLAIM)); \
	else \
		echo "synthesis failed, see $(1)/original/$(2).log" > $(1)/original/$(2)_failure; \
	fi; \
	result="$$(cat $(1)/original/$(2)_proof/result 2>/dev/null)"; \
	if [ "$$result" = "0 EQUIVALENT" ]; then \
		echo "PASS netlist of $(MUTANT_TOP.$(2)) against its RTL: strict, registers paired ($$((SECONDS - start)) s)"; \
	else \
		echo "FAIL netlist of $(MUTANT_TOP.$(2)) against its RTL: $${result:-$$(cat $(1)/original/$(2)_failure)}, see $(1)/original"; \
	fi
endef

# Arguments: folder, mutant. The mutant's line file holds its PASS or FAIL line.
define mutant_one
@mkdir -p $(1)/$(2) && cp -r rtl $(1)/$(2)/; \
	unit=$(MUTANT_UNIT.$(2)); \
	start=$$SECONDS; \
	if [ -z "$$unit" ]; then \
		line="FAIL $(2): no unit is named for it"; \
	elif [ ! -f tests/cases/$(2).patch ]; then \
		line="FAIL $(2): tests/cases/$(2).patch is missing"; \
	elif ! patch -s -p1 -d $(1)/$(2) < tests/cases/$(2).patch > $(1)/$(2)/patch.log 2>&1; then \
		line="FAIL $(2): tests/cases/$(2).patch does not apply to rtl/"; \
	elif [ "$$(cat $(1)/original/$${unit}_proof/result 2>/dev/null)" != "0 EQUIVALENT" ]; then \
		line="FAIL $(2): the netlist of $(MUTANT_TOP.$(MUTANT_UNIT.$(2))) is not proved against its RTL"; \
	elif ! $(call mutant_synthesis,$(MUTANT_UNIT.$(2)),$(1)/$(2),$(1)/$(2)/$(MUTANT_UNIT.$(2))); then \
		line="FAIL $(2): synthesis failed, see $(1)/$(2)/$${unit}.log"; \
	else \
		$(call mutant_proof,$(1)/$(2)/proof,$(1)/$(2)/$${unit}_words.v,$(1)/original/$${unit}.v,$(1)/original/$${unit}_stages,$(MUTANT_TOP.$(MUTANT_UNIT.$(2))),$(MUTANT_CLAIM.$(MUTANT_UNIT.$(2)))); \
		result="$$(cat $(1)/$(2)/proof/result)"; \
		if [ "$$result" = "0 EQUIVALENT" ]; then \
			line="PASS $(2): $(MUTANT_CLAIM_TEXT.$(MUTANT_UNIT.$(2))) ($$((SECONDS - start)) s)"; \
		else \
			line="FAIL $(2): exit and verdict $$result, see $(1)/$(2)/proof/run.log"; \
		fi; \
	fi; \
	echo "$$line" | tee $(1)/$(2)/line
endef

define mutant_newline


endef

# Arguments: folder, mutants
define mutant_check
@test -n "$(MUTANT_LIBERTY)" || { echo "FAIL: no typical LVT Liberty under $(PLATFORM_DIR)"; exit 1; }
@rm -rf $(1) && mkdir -p $(1)/original && cp -r rtl $(1)/original/
$(foreach unit,$(sort $(foreach mutant,$(2),$(MUTANT_UNIT.$(mutant)))),$(call mutant_original,$(1),$(unit))$(mutant_newline))
$(foreach mutant,$(2),$(call mutant_one,$(1),$(mutant))$(mutant_newline))
endef

.PHONY: check-equivalent-mutants
check-equivalent-mutants: $(MUTANT_LIBERTY)
	$(call mutant_check,$(MUTANT_DIR),$(EQUIVALENT_MUTANTS))
	@passed=$$(cat $(foreach mutant,$(EQUIVALENT_MUTANTS),$(MUTANT_DIR)/$(mutant)/line) 2>/dev/null | grep -c '^PASS'); \
	failed=$$(($(words $(EQUIVALENT_MUTANTS)) - passed)); \
	echo "check-equivalent-mutants: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# The same check must fail on a mutant that changes the rounded beam.
.PHONY: check-equivalent-mutants-case
check-equivalent-mutants-case: $(MUTANT_LIBERTY)
	$(call mutant_check,$(MUTANT_CASE_DIR),$(MUTANT_CASE))
	@if grep -q '^PASS' $(MUTANT_CASE_DIR)/$(MUTANT_CASE)/line; then \
		echo "FAIL check-equivalent-mutants-case: the check passed $(MUTANT_CASE)"; exit 1; \
	fi
	@test "$$(cat $(MUTANT_CASE_DIR)/$(MUTANT_CASE)/proof/result 2>/dev/null)" = "1 NOT-EQUIVALENT" \
		|| { echo "FAIL check-equivalent-mutants-case: no difference was shown in $(MUTANT_CASE)"; exit 1; }
	@echo "PASS check-equivalent-mutants-case: the check fails on $(MUTANT_CASE), as it must"

# ECO stops
# Each case must stop the ECO stage, run on a copy of the routed layout, with its own stop's message.
# A case that passes, or ends in any other way, fails the check.
ECO_STOP_DIR := build/stops
ECO_STOP_LAYOUT ?= build/flow/route.odb
ECO_STOP_CASES := hold setup limits
ECO_STOP_SDC.hold := tests/cases/eco_stop_hold.sdc
ECO_STOP_SDC.setup := constraints/func.sdc
ECO_STOP_SDC.limits := constraints/func.sdc
ECO_STOP_HOOKS.hold := $(FLOW_HOOKS)
ECO_STOP_HOOKS.setup := tools/cases/eco_stop_setup
ECO_STOP_HOOKS.limits := tools/cases/eco_stop_limits
ECO_STOP_MESSAGE.hold := hold at FF misses by
ECO_STOP_MESSAGE.setup := setup at SS went from
ECO_STOP_MESSAGE.limits := (slew|capacitance|fanout)_violations rose from

.PHONY: check-eco-stops-case $(addprefix check-eco-stop-,$(ECO_STOP_CASES))
check-eco-stops-case: $(addprefix check-eco-stop-,$(ECO_STOP_CASES))
	@echo "PASS check-eco-stops-case: each stop of the ECO stage fails on its own case, as it must"

$(addprefix check-eco-stop-,$(ECO_STOP_CASES)): check-eco-stop-%:
	@test -f $(ECO_STOP_LAYOUT) || { echo "FAIL check-eco-stop-$*: $(ECO_STOP_LAYOUT) is missing, run the flow first"; exit 1; }
	@rm -rf $(ECO_STOP_DIR)/$* && mkdir -p $(ECO_STOP_DIR)/$*
	@cp $(ECO_STOP_LAYOUT) $(ECO_STOP_DIR)/$*/route.odb
	@log=$(ECO_STOP_DIR)/$*/eco.log; \
	start=$$SECONDS; \
	FLOW_BUILD_DIR=$(ECO_STOP_DIR)/$* FLOW_THREADS=$(CHECK_THREADS) FLOW_HOOKS=$(ECO_STOP_HOOKS.$*) PLATFORM_DIR=$(PLATFORM_DIR) \
		FLOW_SDC=$(ECO_STOP_SDC.$*) $(call layout_command,flow/eco.tcl) > $$log 2>&1; \
	status=$$?; \
	seconds=$$((SECONDS - start)); \
	stop="$$(grep '^FLOW-FAIL: ' $$log)"; \
	if [ $$status -eq 0 ]; then \
		echo "FAIL check-eco-stop-$*: the stage passed in $$seconds s, see $$log"; exit 1; \
	elif [ $$status -ne 1 ] || ! grep -qE '^FLOW-FAIL: $(ECO_STOP_MESSAGE.$*)' <<< "$$stop"; then \
		echo "FAIL check-eco-stop-$*: the stage ended with status $$status and '$${stop:-no stop message}' after $$seconds s, see $$log"; exit 1; \
	fi; \
	echo "PASS check-eco-stop-$*: $${stop#FLOW-FAIL: } ($$seconds s)"

# The functional ECO must route again when the router stops on a pin without an access point. The case's
# hook makes the router stop so once, on a pin of a net that the patch did not change.
ECO_PIN_ACCESS_DIR := build/stops/pin_access
ECO_PIN_ACCESS_PATCH ?= build/eco/flow/patch.tcl
ECO_PIN_ACCESS_HOOKS ?= tools/cases/eco_pin_access

.PHONY: check-eco-pin-access-case
check-eco-pin-access-case:
	@test -f $(ECO_PIN_ACCESS_PATCH) || { echo "FAIL check-eco-pin-access-case: $(ECO_PIN_ACCESS_PATCH) is missing, run make eco-patch"; exit 1; }
	@rm -rf $(ECO_PIN_ACCESS_DIR) && mkdir -p $(ECO_PIN_ACCESS_DIR)
	@log=$(ECO_PIN_ACCESS_DIR)/functional_eco.log; \
	start=$$SECONDS; \
	FLOW_BUILD_DIR=$(ECO_PIN_ACCESS_DIR) FLOW_THREADS=$(CHECK_THREADS) FLOW_HOOKS=$(ECO_PIN_ACCESS_HOOKS) PLATFORM_DIR=$(PLATFORM_DIR) \
		FLOW_ECO_START=build/flow/final.odb FLOW_ECO_PATCH=$(ECO_PIN_ACCESS_PATCH) FLOW_SDC=constraints/func.sdc \
		$(call layout_command,flow/functional_eco.tcl) > $$log 2>&1; \
	status=$$?; \
	grep -E '^pin access case:|^eco: the router stopped' $$log; \
	if [ $$status -ne 0 ]; then \
		echo "FAIL check-eco-pin-access-case: the stage ended with status $$status after $$((SECONDS - start)) s, see $$log"; exit 1; \
	fi; \
	grep -q '^pin access case: the router will stop once on ' $$log \
		|| { echo "FAIL check-eco-pin-access-case: the case's hook did not run, see $$log"; exit 1; }; \
	grep -q '^eco: the router stopped on a pin without access, attempt 1, wires of 1 nets removed' $$log \
		|| { echo "FAIL check-eco-pin-access-case: the stage did not remove the named net's wires, see $$log"; exit 1; }; \
	echo "PASS check-eco-pin-access-case: the stage routed again after the stop ($$((SECONDS - start)) s)"
