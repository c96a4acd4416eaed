# Power, clock-gating and Vt checks, run with poppy and laypnr

PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
POWER_THREADS ?= 4
POWER_LAYOUT_TOOL := laypnr -exit -no_splash -threads $(POWER_THREADS)

# Layout under test
# The final layout once the flow has written it, else the placed one
# (make check-power POWER_LAYOUT=placed).
POWER_LAYOUT ?= $(if $(wildcard build/flow/final.def),final,placed)
POWER_DIR := build/checks/power/$(POWER_LAYOUT)
ifeq ($(POWER_LAYOUT),final)
POWER_DEF := build/flow/final.def
POWER_NETLIST := build/flow/final.v
POWER_NETLIST_FILE := $(abspath $(POWER_NETLIST))
POWER_SPEF := $(wildcard build/flow/final.spef)
else
POWER_DEF := build/flow/placed.def
POWER_NETLIST := $(POWER_DIR)/placed.v
POWER_NETLIST_FILE := $(POWER_NETLIST)
POWER_SPEF :=
endif

# Layout files are named by their full path where they are prerequisites,
# so that these checks never start the flow stage that writes them.
POWER_LAYOUT_FILES := $(abspath $(POWER_DEF) $(POWER_SPEF))

power_design_list = $(shell python3 -c 'import json; design = json.load(open("design.json")); print(" ".join($(1)))')
POWER_MACROS := $(call power_design_list,design["macros"])
POWER_BENCH := $(call power_design_list,design["bench"]["files"])

# The placed netlist comes without scan_out, which the equivalence check
# leaves out. The testbench connects it, so it is made a port again.
$(POWER_DIR)/placed.v: $(abspath build/flow/placed.def) tools/placed_netlist.tcl
	@mkdir -p $(@D)
	@echo "placed netlist into $@"
	@PLATFORM_DIR=$(PLATFORM_DIR) MACROS="$(POWER_MACROS)" PLACED_DEF=build/flow/placed.def NETLIST=$@.part \
		$(POWER_LAYOUT_TOOL) -log $(POWER_DIR)/placed_netlist.log tools/placed_netlist.tcl > /dev/null
	@sed -e '0,/);$$/s//,\n    scan_out);/' -e 's/^ wire \(\[[0-9]*:0\] \)\{0,1\}scan_out;$$/ output \1scan_out;/' $@.part > $@
	@grep -q '^ output .*scan_out;$$' $@
	@rm $@.part

# Simulation models
# Cell models without delays come from the TT Liberty of every Vt. Cells
# that sim/ models are taken from there, and the clock gates of other
# sizes are the ICGx1 model under their own names.
POWER_LIBERTY := $(foreach vt,LVT RVT SLVT,$(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_$(vt)_TT_nldm_2*.lib*))
POWER_OWN_MODELS := $(wildcard sim/*.v)

$(POWER_DIR)/cells.v: $(POWER_LIBERTY) $(POWER_OWN_MODELS)
	@mkdir -p $(@D)
	@echo "cell models into $@"
	@gatesyn models $(addprefix --lib ,$(POWER_LIBERTY)) -o $@.all > $(POWER_DIR)/models.log 2>&1 \
		|| { cat $(POWER_DIR)/models.log; exit 1; }
	@awk -v own="$(basename $(notdir $(POWER_OWN_MODELS)))" ' \
		BEGIN { count = split(own, names, " "); for (i = 1; i <= count; i++) skip[names[i]] = 1 } \
		/^module / { name = $$2; sub(/\(.*/, "", name); keep = !(name in skip) } \
		keep { print } \
		/^endmodule/ { keep = 0 }' $@.all > $@
	@rm $@.all

# Fill, decap and tap cells have no pins and no model, so they are dropped.
$(POWER_DIR)/netlist.v: $(POWER_NETLIST_FILE)
	@mkdir -p $(@D)
	@grep -vE '^ +[A-Za-z0-9_]+ +[^ ]+ +\(\);$$' $(POWER_NETLIST) > $@

$(POWER_DIR)/clock_gates.v: $(POWER_DIR)/netlist.v
	@for master in $$(grep -oE '^ +ICG[A-Za-z0-9_]+' $< | sort -u); do \
		if [ ! -f sim/$$master.v ]; then \
			printf 'module %s (input CLK, input ENA, input SE, output GCLK);\n  ICGx1_ASAP7_75t_L gate (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));\nendmodule\n' $$master; \
		fi; \
	done > $@

# Netlist runs
# Each run goes twice. The first must pass and prints its power window,
# and the second records activity from the window start and stops at its
# end. Times on the command line are in ticks of 1 ps.
POWER_RUNS := workload idle partial
POWER_SIM_FILES := $(POWER_BENCH) tests/power_window.sv $(POWER_DIR)/netlist.v $(POWER_DIR)/cells.v \
	$(POWER_DIR)/clock_gates.v $(POWER_OWN_MODELS)
POWER_SIM = poppy sim --top power_window --threads $(POWER_THREADS) --cache $(POWER_DIR)/cache $(POWER_SIM_FILES)
POWER_SCOPE := power_window/bench/dut

$(POWER_DIR)/%.window: $(POWER_SIM_FILES)
	@echo "$*: netlist run"
	@$(POWER_SIM) +test=$* > $(POWER_DIR)/$*.log 2>&1 || { tail -n 20 $(POWER_DIR)/$*.log; echo "$*: the netlist run failed, see $(POWER_DIR)/$*.log"; exit 1; }
	@tail -n 5 $(POWER_DIR)/$*.log | grep -q '^BENCH PASS' || { echo "$*: the netlist run did not pass, see $(POWER_DIR)/$*.log"; exit 1; }
	@start=$$(sed -n 's/^FIGURE $*_start_ns //p' $(POWER_DIR)/$*.log); \
	end=$$(sed -n 's/^FIGURE $*_end_ns //p' $(POWER_DIR)/$*.log); \
	if [ -z "$$start" ] || [ -z "$$end" ]; then echo "$*: the run printed no power window"; exit 1; fi; \
	echo "$$start $$end" > $@; \
	echo "$*: power window $$start to $$end ns"

$(POWER_DIR)/%.saif: $(POWER_DIR)/%.window
	@echo "$*: activity run"
	@read start end < $<; \
	from=$$(awk -v t=$$start 'BEGIN { printf "%d", t * 1000 + 0.5 }'); \
	length=$$(awk -v a=$$start -v b=$$end 'BEGIN { printf "%d", (b - a) * 1000 + 0.5 }'); \
	$(POWER_SIM) +test=$* +window_end_ns=$$end --activity $@.part --activity-scope $(subst /,.,$(POWER_SCOPE)) \
		--activity-from $$from > $(POWER_DIR)/$*_activity.log 2>&1 \
		|| { tail -n 20 $(POWER_DIR)/$*_activity.log; echo "$*: the activity run failed"; exit 1; }; \
	grep -q '^WINDOW END' $(POWER_DIR)/$*_activity.log || { echo "$*: the activity run ended before its window"; exit 1; }; \
	grep -q "^(TIMESCALE 1 ps)" $@.part && grep -q "^(DURATION $$length)" $@.part \
		|| { echo "$*: the activity does not span the window of $$length ps"; exit 1; }; \
	mv $@.part $@

.SECONDARY: $(foreach run,$(POWER_RUNS),$(POWER_DIR)/$(run).window)

POWER_ACTIVITY := $(foreach run,$(POWER_RUNS),$(run) $(POWER_DIR)/$(run).saif)

# Runs a check script. Arguments: script, log name, environment.
define power_check
	@mkdir -p $(POWER_DIR)
	@rm -f $(POWER_DIR)/$(2).txt
	@$(3) $(POWER_LAYOUT_TOOL) $(1) > $(POWER_DIR)/$(2).log 2>&1; \
	status=$$?; \
	cat $(POWER_DIR)/$(2).txt 2>/dev/null; \
	if [ $$status -ne 0 ] && ! grep -qs '^FAIL' $(POWER_DIR)/$(2).txt; then \
		grep -E '^(Error|\[ERROR)' $(POWER_DIR)/$(2).log || tail -n 20 $(POWER_DIR)/$(2).log; \
	fi; \
	exit $$status
endef

# Runs a check script on a bad input and expects a miss.
# Arguments: script, log name, environment, the line that must come.
define power_case
	@mkdir -p $(POWER_DIR)
	@rm -f $(POWER_DIR)/$(2).txt
	@if $(3) $(POWER_LAYOUT_TOOL) $(1) > $(POWER_DIR)/$(2).log 2>&1; then \
		echo "$(1) passed on a bad input ($(2))"; \
		exit 1; \
	fi
	@grep '^$(4)' $(POWER_DIR)/$(2).txt || { \
		grep -E '^(Error|\[ERROR)' $(POWER_DIR)/$(2).log; \
		echo "$(1) failed on its bad input, but not with $(4)"; \
		exit 1; \
	}
	@echo "$(1) fails on its bad input, as it must"
endef

POWER_ENVIRONMENT := PLATFORM_DIR=$(PLATFORM_DIR) POWER_DEF=$(POWER_DEF) POWER_SPEF=$(POWER_SPEF) \
	POWER_NETLIST=$(POWER_NETLIST) POWER_ACTIVITY="$(POWER_ACTIVITY)" POWER_SCOPE=$(POWER_SCOPE)
GATING_ENVIRONMENT := PLATFORM_DIR=$(PLATFORM_DIR)
VT_ENVIRONMENT := PLATFORM_DIR=$(PLATFORM_DIR) VT_DEF=$(POWER_DEF) VT_SPEF=$(POWER_SPEF)

.PHONY: check-power check-power-case check-gating check-gating-case check-vt check-vt-case

check-power: $(POWER_LAYOUT_FILES) $(addprefix $(POWER_DIR)/,$(addsuffix .saif,$(POWER_RUNS)))
	$(call power_check,scripts/power.tcl,power,$(POWER_ENVIRONMENT) POWER_REPORT=$(POWER_DIR)/power.txt)

check-power-case: $(POWER_LAYOUT_FILES) $(addprefix $(POWER_DIR)/,$(addsuffix .saif,$(POWER_RUNS)))
	$(call power_case,scripts/power.tcl,power_case,$(POWER_ENVIRONMENT) POWER_REPORT=$(POWER_DIR)/power_case.txt \
		POWER_CASE_SCRIPT=tests/cases/clock_gates_open.tcl,FAIL power/idle_ratio)

check-gating: $(POWER_NETLIST_FILE)
	$(call power_check,scripts/clock_gating.tcl,gating,$(GATING_ENVIRONMENT) GATING_NETLIST=$(POWER_NETLIST) \
		GATING_TOP=orpiment_gob GATING_REPORT=$(POWER_DIR)/gating.txt)

check-gating-case:
	$(call power_case,scripts/clock_gating.tcl,gating_case,$(GATING_ENVIRONMENT) GATING_NETLIST=tests/cases/ungated_flops.v \
		GATING_TOP=ungated_flops GATING_REPORT=$(POWER_DIR)/gating_case.txt,FAIL clock_gating/gated_flops)

check-vt: $(POWER_LAYOUT_FILES)
	$(call power_check,scripts/vt_placement.tcl,vt,$(VT_ENVIRONMENT) VT_REPORT=$(POWER_DIR)/vt.txt)

check-vt-case: $(POWER_LAYOUT_FILES)
	$(call power_case,scripts/vt_placement.tcl,vt_case,$(VT_ENVIRONMENT) VT_REPORT=$(POWER_DIR)/vt_case.txt \
		VT_CASE_SCRIPT=tests/cases/all_slvt.tcl,FAIL vt/slvt_share)
