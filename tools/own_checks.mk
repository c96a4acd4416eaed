# Scan shift and four-state simulations, run with poppy

PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
PLACED_DEF ?= build/flow/placed.def
SIM_CHECK_DIR ?= build/checks
SIM_THREADS ?= 4

SIM := poppy sim --threads $(SIM_THREADS) --timescale 1ns/1ps
NETLIST_SIM := $(SIM) -nospecify

design_entry = $(shell python3 -c 'import json; value = json.load(open("design.json"))["$(1)"]; print(" ".join(value) if isinstance(value, list) else value)')
SIM_RTL := $(call design_entry,files)
SIM_MACRO_MODELS := $(foreach macro,$(call design_entry,macros),sim/$(macro).v)

# Cell models
# The kit cells are modelled from the typical Liberty. Clock gates get no
# model there, so every ICG size takes a copy of the project's own ICGx1
# model under its name.
SIM_MODEL_DIR := $(SIM_CHECK_DIR)/models
SIM_LIBERTY := $(sort $(foreach vt,L R SL,$(foreach group,SEQ INVBUF SIMPLE AO OA,\
	$(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)VT_TT_nldm_*.lib*))))
SIM_CELL_MODELS := $(SIM_MODEL_DIR)/cells.v $(SIM_MODEL_DIR)/clock_gates.v

$(SIM_MODEL_DIR)/cells.v: $(SIM_LIBERTY)
	@mkdir -p $(@D)
	@echo "cell models into $@"
	@gatesyn models $(addprefix --lib ,$(SIM_LIBERTY)) -o $@ > $(@D)/cells.log 2>&1 || { cat $(@D)/cells.log; exit 1; }

SIM_SEQUENTIAL_LIBERTY := $(foreach lib,$(SIM_LIBERTY),$(if $(findstring _SEQ_,$(lib)),$(lib)))

$(SIM_MODEL_DIR)/clock_gates.v: sim/ICGx1_ASAP7_75t_L.v $(SIM_SEQUENTIAL_LIBERTY)
	@mkdir -p $(@D)
	@echo "clock gate models into $@"
	@cells=$$(zcat -f $(SIM_SEQUENTIAL_LIBERTY) | sed -n 's/^ *cell *( *\(ICG[A-Za-z0-9_]*\) *).*/\1/p' | sort -u); \
	test -n "$$cells" || { echo "no clock gate cells in the Liberty"; exit 1; }; \
	for cell in $$cells; do sed "s/\bICGx1_ASAP7_75t_L\b/$$cell/" $<; done > $@

# Netlists
# Physical cells have no model and no function, so they are left out.
# Netlists are never prerequisites here, because the Makefile would then
# run the flow stages behind them.
PHYSICAL_CELLS := '^ (FILLER|TAPCELL|DECAP)[A-Za-z0-9_]* [^ ]+ \(\);$$'
STITCHED_DEF ?= build/flow/cts.def
SIM_PLACED_NETLIST := $(SIM_CHECK_DIR)/placed.v

define placed_netlist
	@test -f $(STITCHED_DEF) || { echo "FAIL: $(STITCHED_DEF) is missing, run the flow first"; exit 1; }
	@mkdir -p $(SIM_CHECK_DIR)
	@PLATFORM_DIR=$(PLATFORM_DIR) MACROS="$(call design_entry,macros)" PLACED_DEF=$(STITCHED_DEF) NETLIST=$(SIM_PLACED_NETLIST) \
		laypnr -exit -no_splash -log $(SIM_CHECK_DIR)/placed_netlist.log tests/scan/def_to_verilog.tcl > /dev/null \
		|| { echo "FAIL: no netlist from $(STITCHED_DEF), see $(SIM_CHECK_DIR)/placed_netlist.log"; exit 1; }
endef

# Scan shift
# The stitched netlist is the clock tree stage's, where the chains are
# made, unless SCAN_NETLIST names another, for example build/flow/final.v.
SCAN_NETLIST ?= $(SIM_PLACED_NETLIST)
SCAN_DIR := $(SIM_CHECK_DIR)/scan_shift
SCAN_CASE_DIR := $(SIM_CHECK_DIR)/scan_shift_case
SCAN_CASE_CHAIN := 3

# Arguments: netlist, folder. Each step adds its exit status to the
# folder's status file, and the simulation also fails without its pass line.
define scan_shift
	@rm -rf $(2) && mkdir -p $(2)
	@test -f $(1) || { echo "FAIL: $(1) is missing"; exit 1; }
	@grep -vE $(PHYSICAL_CELLS) $(1) > $(2)/netlist.v
	@tclsh tests/scan/trace_chains.tcl $(2)/netlist.v $(2)/chains.vh $(2)/chains.txt > $(2)/trace.log 2>&1; \
		echo $$? > $(2)/status; \
		grep '^FAIL' $(2)/trace.log || true
	@$(NETLIST_SIM) -I $(2) $(SIM_CELL_MODELS) $(SIM_MACRO_MODELS) $(2)/netlist.v tests/scan/scan_shift_tb.sv \
		--top scan_shift_tb > $(2)/simulation.log 2>&1; \
		echo $$? >> $(2)/status
	@sed -n '/^chain  clock/,$$p' $(2)/simulation.log
	@grep -q '^SCAN SHIFT PASS' $(2)/simulation.log || echo 1 >> $(2)/status
endef

.PHONY: check-scan-shift
check-scan-shift: $(SIM_CELL_MODELS)
	$(if $(filter $(SIM_PLACED_NETLIST),$(SCAN_NETLIST)),$(placed_netlist))
	$(call scan_shift,$(SCAN_NETLIST),$(SCAN_DIR))
	@if grep -qv '^0$$' $(SCAN_DIR)/status; then \
		echo "FAIL check-scan-shift on $(SCAN_NETLIST), see $(SCAN_DIR)"; exit 1; \
	fi
	@echo "PASS check-scan-shift on $(SCAN_NETLIST)"

# The same check must fail once one chain is cut in the middle.
.PHONY: check-scan-shift-case
check-scan-shift-case: $(SIM_CELL_MODELS)
	$(if $(filter $(SIM_PLACED_NETLIST),$(SCAN_NETLIST)),$(placed_netlist))
	@test -f $(SCAN_NETLIST) || { echo "FAIL: $(SCAN_NETLIST) is missing"; exit 1; }
	@rm -rf $(SCAN_CASE_DIR) && mkdir -p $(SCAN_CASE_DIR)/intact
	@grep -vE $(PHYSICAL_CELLS) $(SCAN_NETLIST) > $(SCAN_CASE_DIR)/intact/netlist.v
	@tclsh tests/scan/trace_chains.tcl $(SCAN_CASE_DIR)/intact/netlist.v $(SCAN_CASE_DIR)/intact/chains.vh \
		$(SCAN_CASE_DIR)/intact/chains.txt > $(SCAN_CASE_DIR)/intact/trace.log 2>&1 \
		|| { cat $(SCAN_CASE_DIR)/intact/trace.log; echo "FAIL check-scan-shift-case: $(SCAN_NETLIST) does not trace"; exit 1; }
	@tclsh tests/cases/break_scan_chain.tcl $(SCAN_CASE_DIR)/intact/netlist.v $(SCAN_CASE_DIR)/intact/chains.txt \
		$(SCAN_CASE_CHAIN) $(SCAN_CASE_DIR)/broken.v
	$(call scan_shift,$(SCAN_CASE_DIR)/broken.v,$(SCAN_CASE_DIR)/run)
	@if ! grep -qv '^0$$' $(SCAN_CASE_DIR)/run/status; then \
		echo "FAIL check-scan-shift-case: the check passed a netlist with chain $(SCAN_CASE_CHAIN) cut"; exit 1; \
	fi
	@grep -qE '^ +$(SCAN_CASE_CHAIN) +[a-z]+ +[0-9]+ +(yes|no) +[0-9]+ +[1-9][0-9]*$$' $(SCAN_CASE_DIR)/run/simulation.log \
		|| { echo "FAIL check-scan-shift-case: no shift mismatch on chain $(SCAN_CASE_CHAIN)"; exit 1; }
	@echo "PASS check-scan-shift-case: the check fails on the cut chain $(SCAN_CASE_CHAIN), as it must"

# Four-state run after reset
# The RTL by default. XPROP_NETLIST names a netlist to run instead, for
# example build/flow/synth.v or build/flow/final.v.
XPROP_NETLIST ?=
XPROP_DIR := $(SIM_CHECK_DIR)/xprop
XPROP_CASE_DIR := $(SIM_CHECK_DIR)/xprop_case
XPROP_CASE_PATCH := tests/cases/index_valid_without_reset.patch

# Arguments: simulator command with its sources, log. True only when the
# simulator exits 0 and the bench prints its pass line.
xprop = { $(1) tests/xprop/xprop_tb.sv --top xprop_tb > $(2) 2>&1; status=$$?; grep -E '^[0-9.]+ ns: |unknown in|^cycles |^XPROP ' $(2); test $$status -eq 0 && grep -q '^XPROP PASS' $(2); }

ifeq ($(XPROP_NETLIST),)
XPROP_SOURCES := sim/ICGx1_ASAP7_75t_L.v sim/AO22x1_ASAP7_75t_L.v $(SIM_MACRO_MODELS) $(SIM_RTL)
XPROP_COMMAND := $(SIM) $(XPROP_SOURCES)
XPROP_NAME := RTL
else
XPROP_SOURCES := $(SIM_CELL_MODELS) $(SIM_MACRO_MODELS)
XPROP_COMMAND := $(NETLIST_SIM) $(SIM_CELL_MODELS) $(SIM_MACRO_MODELS) $(XPROP_DIR)/netlist.v
XPROP_NAME := $(XPROP_NETLIST)
endif

.PHONY: check-xprop
check-xprop: $(XPROP_SOURCES)
	@rm -rf $(XPROP_DIR) && mkdir -p $(XPROP_DIR)
	@$(if $(XPROP_NETLIST),test -f $(XPROP_NETLIST) || { echo "FAIL: $(XPROP_NETLIST) is missing"; exit 1; })
	@$(if $(XPROP_NETLIST),grep -vE $(PHYSICAL_CELLS) $(XPROP_NETLIST) > $(XPROP_DIR)/netlist.v)
	@if $(call xprop,$(XPROP_COMMAND),$(XPROP_DIR)/simulation.log); then \
		echo "PASS check-xprop on $(XPROP_NAME)"; \
	else \
		echo "FAIL check-xprop on $(XPROP_NAME), see $(XPROP_DIR)/simulation.log"; exit 1; \
	fi

# The same check must fail on the RTL with the reset of the index stream's
# valid register taken out.
.PHONY: check-xprop-case
check-xprop-case:
	@rm -rf $(XPROP_CASE_DIR) && mkdir -p $(XPROP_CASE_DIR)/rtl
	@cp rtl/gob_gather.v $(XPROP_CASE_DIR)/rtl/gob_gather.v
	@patch -s $(XPROP_CASE_DIR)/rtl/gob_gather.v $(XPROP_CASE_PATCH) \
		|| { echo "FAIL check-xprop-case: $(XPROP_CASE_PATCH) does not apply to rtl/gob_gather.v"; exit 1; }
	@if $(call xprop,$(SIM) sim/ICGx1_ASAP7_75t_L.v sim/AO22x1_ASAP7_75t_L.v $(SIM_MACRO_MODELS) \
			$(patsubst rtl/gob_gather.v,$(XPROP_CASE_DIR)/rtl/gob_gather.v,$(SIM_RTL)),$(XPROP_CASE_DIR)/simulation.log); then \
		echo "FAIL check-xprop-case: the check passed the RTL without the reset"; exit 1; \
	fi
	@grep -q '^m_index_tvalid unknown in' $(XPROP_CASE_DIR)/simulation.log \
		|| { echo "FAIL check-xprop-case: m_index_tvalid was never unknown"; exit 1; }
	@echo "PASS check-xprop-case: the check fails without the reset of index_valid, as it must"

# Top-level testbench at LANES = 8
# Every run but the workload, whose rate of 66.0 subcarriers per us needs
# 16 lanes. The bench's runs and their plusargs come from design.json, and
# a second top sets the parameter, since the bench itself may not.
LANES8_DIR := $(SIM_CHECK_DIR)/lanes8
LANES8_CASE_DIR := $(SIM_CHECK_DIR)/lanes8_case
BENCH_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
BENCH_RUNS := $(shell python3 -c 'import json; print(" ".join(arguments.replace(" ", ",") for arguments in json.load(open("design.json"))["bench"]["plusargs"]))')
LANES8_RUNS := $(filter-out +test=workload,$(BENCH_RUNS))
LANES8_SOURCES := sim/ICGx1_ASAP7_75t_L.v sim/AO22x1_ASAP7_75t_L.v $(SIM_MACRO_MODELS) $(SIM_RTL) $(BENCH_FILES) \
	tests/lanes8/lanes8_setting.v

# Arguments: plusargs with commas, log. True only when the simulator exits 0
# and the bench prints its pass line.
lanes8_run = { $(SIM) --top orpiment_gob_tb --top lanes8_setting $(LANES8_SOURCES) $$(echo $(1) | tr ',' ' ') > $(2) 2>&1; status=$$?; test $$status -eq 0 && grep -q '^BENCH PASS' $(2); }

.PHONY: check-lanes8
check-lanes8: $(LANES8_SOURCES)
	@rm -rf $(LANES8_DIR) && mkdir -p $(LANES8_DIR)
	@test -n "$(LANES8_RUNS)" || { echo "FAIL check-lanes8: no runs in design.json"; exit 1; }
	@failed=0; \
	for run in $(LANES8_RUNS); do \
		log=$(LANES8_DIR)/$$(echo $$run | tr -d '+=' | tr ',' '_').log; \
		if $(call lanes8_run,$$run,$$log); then \
			echo "PASS $$run at LANES = 8"; \
		else \
			echo "FAIL $$run at LANES = 8, see $$log"; failed=$$((failed + 1)); \
		fi; \
	done; \
	test $$failed -eq 0

# The workload run must fail at LANES = 8, on its rate or its time limit.
.PHONY: check-lanes8-case
check-lanes8-case: $(LANES8_SOURCES)
	@rm -rf $(LANES8_CASE_DIR) && mkdir -p $(LANES8_CASE_DIR)
	@if $(call lanes8_run,+test=workload,$(LANES8_CASE_DIR)/workload.log); then \
		echo "FAIL check-lanes8-case: the workload run passed at LANES = 8"; exit 1; \
	fi
	@grep -qE '^ERROR .*(workload rate|watchdog)' $(LANES8_CASE_DIR)/workload.log \
		|| { echo "FAIL check-lanes8-case: the workload run failed for another reason, see $(LANES8_CASE_DIR)/workload.log"; exit 1; }
	@echo "PASS check-lanes8-case: the workload run fails at LANES = 8, as it must"

# Bad inputs of the release 1.1 testbench
# Each case patches its own copy of the ECO tree and runs one bench run at
# each period of BENCH_CASE_PERIODS, which must fail with the bench's own
# message for that fault. The same runs go first on an unpatched copy and
# must pass there, or a failing case would prove nothing. The tree's build/
# link is left out of every copy.
BENCH_CASE_PERIODS ?= 0.941 0.800
ECO_BENCH_TREE ?= build/eco/tree
ECO_BENCH_DIR := build/checks/eco_bench_cases
ECO_BENCH_TIMEOUT := 120
ECO_BENCH_CASES := eco_index_power_bit21 eco_rank1_power eco_empty_power eco_rank_power_plain_waves

# Runs and expected lines
# A run takes commas for spaces, and every pattern must match a line of the
# case's log. index_power_wrong matches an index beat of the given run that
# differs from the model in its power alone.
index_power_wrong = '\($(1)\): index beat [0-9]+: got group ([0-9]+) power [0-9]+( last|) (\[[ 0-9]+\]) \([0-9a-f]+\), expected group \1 power [0-9]+\2 \3$$'

ECO_BENCH_RUN_eco_index_power_bit21 = +test=rank_power
ECO_BENCH_EXPECT_eco_index_power_bit21 = $(call index_power_wrong,rank_power) \
	'\(rank_power\): no rank-0 power with bit 21 set$$'

ECO_BENCH_RUN_eco_rank1_power = +test=short
ECO_BENCH_EXPECT_eco_rank1_power = $(call index_power_wrong,short)

ECO_BENCH_RUN_eco_empty_power = +test=rank_power
ECO_BENCH_EXPECT_eco_empty_power = \
	'\(rank_power\): index beat [0-9]+: got group ([0-9]+) empty power [1-9][0-9]*( last|) (\[[ 0-9]+\]) \([0-9a-f]+\), expected group \1 empty power 0\2 \3$$'

ECO_BENCH_RUN_eco_rank_power_plain_waves = +test=rank_power
ECO_BENCH_EXPECT_eco_rank_power_plain_waves = \
	'\(rank_power\): no group with a tie at rank 0 and a nonzero power$$' \
	'\(rank_power\): no group under [0-9]+ subcarriers$$' \
	'\(rank_power\): no empty index beat$$' \
	'\(rank_power\): no rank-0 power with bit 21 set$$'

ECO_BENCH_RUNS = $(sort $(foreach case,$(ECO_BENCH_CASES),$(ECO_BENCH_RUN_$(case))))

# Arguments: tree copy, plusargs, log. Sources and top come from the copy's
# own design.json, in the order of check-lanes8, at the default LANES.
eco_bench_sim = ( cd $(1) && arguments=$$(python3 -c 'import json; design = json.load(open("design.json")); \
	print(" ".join(["--top", design["bench"]["top"], "sim/ICGx1_ASAP7_75t_L.v", "sim/AO22x1_ASAP7_75t_L.v"] \
	+ ["sim/%s.v" % macro for macro in design["macros"]] + design["files"] + design["bench"]["files"]))') \
	&& timeout -k 10 $(ECO_BENCH_TIMEOUT) $(SIM) $$arguments $(2) ) > $(3) 2>&1

# Arguments: target, prefix of the tree, folder, cases, runs and expected
# lines (ECO_BENCH or SEQ_BENCH), and how the tree is made.
define bench_cases
	@test -f $($(2)_TREE)/design.json \
		|| { echo "FAIL $(1): $($(2)_TREE) is missing, $(3)"; exit 1; }
	@test -n "$(BENCH_CASE_PERIODS)" || { echo "FAIL $(1): no period in BENCH_CASE_PERIODS"; exit 1; }
	@rm -rf $($(2)_DIR) && mkdir -p $($(2)_DIR)
	@rsync -a --exclude=/build $($(2)_TREE)/ $($(2)_DIR)/unpatched/
	@failed=0; \
	for period in $(BENCH_CASE_PERIODS); do \
		for run in $($(2)_RUNS); do \
			plusargs="$$(echo $$run | tr , ' ') +period_ns=$$period"; \
			log=$($(2)_DIR)/unpatched_$$(echo $$run | tr -d '+=' | tr , _)_$$period.log; \
			if $(call eco_bench_sim,$($(2)_DIR)/unpatched,$$plusargs,$$log) && grep -q '^BENCH PASS' $$log; then \
				echo "PASS $$plusargs on the unpatched tree"; \
			else \
				echo "FAIL $$plusargs on the unpatched tree, see $$log"; failed=1; \
			fi; \
		done; \
	done; \
	test $$failed -eq 0 || { echo "FAIL $(1): the chosen runs must pass without a case"; exit 1; }
	@bench_case() { \
		name=$$1; period=$$3; plusargs="$$(echo $$2 | tr , ' ') +period_ns=$$period"; shift 3; \
		copy=$($(2)_DIR)/$$name; log=$($(2)_DIR)/$${name}_$$period.log; \
		if [ ! -d $$copy ]; then \
			rsync -a --exclude=/build $($(2)_TREE)/ $$copy/; \
			patch -s -p1 --forward --batch -d $$copy < tests/cases/$$name.patch > $($(2)_DIR)/$$name.patch.log 2>&1 \
				|| { echo "FAIL $$name: the patch does not apply, see $($(2)_DIR)/$$name.patch.log"; return 1; }; \
		fi; \
		$(call eco_bench_sim,$$copy,$$plusargs,$$log); status=$$?; \
		if [ $$status -eq 124 ]; then echo "FAIL $$name: $$plusargs timed out after $(ECO_BENCH_TIMEOUT) s"; return 1; fi; \
		if [ $$status -eq 0 ] || grep -q '^BENCH PASS' $$log; then echo "FAIL $$name: $$plusargs passed with the case applied"; return 1; fi; \
		grep -q '^BENCH FAIL' $$log || { echo "FAIL $$name: $$plusargs ended without the bench's verdict, see $$log"; return 1; }; \
		for pattern in "$$@"; do \
			grep -qE "$$pattern" $$log || { echo "FAIL $$name: $$plusargs failed for another reason, no line like $$pattern in $$log"; return 1; }; \
		done; \
		echo "PASS $$name: $$plusargs fails as it must"; \
		grep -m 1 -E "$$1" $$log | cut -c 1-160; \
	}; \
	failed=0; \
	for period in $(BENCH_CASE_PERIODS); do \
		$(foreach case,$($(2)_CASES),bench_case $(case) $($(2)_RUN_$(case)) $$period $($(2)_EXPECT_$(case)) || failed=$$((failed + 1));) \
	done; \
	test $$failed -eq 0 || { echo "FAIL $(1): $$failed of $$(( $(words $($(2)_CASES)) * $(words $(BENCH_CASE_PERIODS)) )) case runs"; exit 1; }
	@echo "PASS $(1): every case fails its run with the expected error at $(BENCH_CASE_PERIODS) ns"
endef

.PHONY: check-eco-bench-cases
check-eco-bench-cases:
	$(call bench_cases,check-eco-bench-cases,ECO_BENCH,the ECO tree must be made first (make eco-tree))

# Bad inputs of the release 2.2 testbench
# The same, on release 2.2's tree: three RTL faults of the sequence number,
# the testbench without the count in join_models (finding S2),
# and a sequence run cut down to one plain symbol. A number-only mismatch
# is an index beat that equals the model's in all but its number.
SEQ_BENCH_TREE ?= build/seq/tree
SEQ_BENCH_DIR := build/checks/seq_bench_cases
SEQ_BENCH_CASES := seq_empty_not_counted seq_reset_not_cleared seq_moves_while_waiting seq_count_not_joined seq_plain_stream

index_number_wrong = '\($(1)\): index beat [0-9]+: got group ([0-9]+) number [0-9]+ (.*\]) \([0-9a-f]+\), expected group \1 number [0-9]+ \2$$'

SEQ_BENCH_RUN_seq_empty_not_counted = +test=sequence
SEQ_BENCH_EXPECT_seq_empty_not_counted = \
	'\(sequence\): index beat [0-9]+ \(empty\): number ([0-9]+) follows \1$$' \
	$(call index_number_wrong,sequence)

SEQ_BENCH_RUN_seq_reset_not_cleared = +test=sequence
SEQ_BENCH_EXPECT_seq_reset_not_cleared = \
	'\(sequence\): index beat [0-9]+: the first beat after the core reset is numbered [1-9][0-9]*$$' \
	$(call index_number_wrong,sequence)

SEQ_BENCH_RUN_seq_moves_while_waiting = +test=sequence
SEQ_BENCH_EXPECT_seq_moves_while_waiting = \
	'\(sequence\): index beat number changed from [0-9]+ to [0-9]+ while stalled$$' \
	$(call index_number_wrong,sequence)

# The testbench itself without the count in join_models (finding S2): the
# racing applies at the end of the run must then find no model that
# numbers the beats as the design does.
SEQ_BENCH_RUN_seq_count_not_joined = +test=sequence
SEQ_BENCH_EXPECT_seq_count_not_joined = $(call index_number_wrong,sequence)

SEQ_BENCH_RUN_seq_plain_stream = +test=sequence
SEQ_BENCH_EXPECT_seq_plain_stream = \
	'\(sequence\): no index beat numbered 0 after one numbered 15$$' \
	'\(sequence\): no empty index beat between full ones$$' \
	'\(sequence\): no index beat waited [0-9]+ cycles on m_index_tready$$' \
	'\(sequence\): no core reset in mid-stream followed by a beat numbered 0$$' \
	'\(sequence\): no core reset with a beat waiting on m_index_tready followed by a beat numbered 0$$' \
	'\(sequence\): no outcome went to a model whose beat count came from the other model$$'

SEQ_BENCH_RUNS = $(sort $(foreach case,$(SEQ_BENCH_CASES),$(SEQ_BENCH_RUN_$(case))))

.PHONY: check-seq-bench-cases
check-seq-bench-cases:
	$(call bench_cases,check-seq-bench-cases,SEQ_BENCH,the tree of release 2.2 must be made first (make seq-tree))

# Release 2.2's testbench at every period
# Every run of release 2.2's design.json on its RTL at each period of
# PERIODS, several at a time. The workload run's rate is printed for each
# period (16 cycles a subcarrier gives 66.4, 78.1 and 89.3).
PERIOD_TREE ?= $(SEQ_BENCH_TREE)
PERIOD_DIR := build/checks/periods
PERIODS ?= 0.941 0.800 0.700
PERIOD_JOBS ?= 4

.PHONY: check-periods
check-periods:
	@test -f $(PERIOD_TREE)/design.json \
		|| { echo "FAIL check-periods: $(PERIOD_TREE) is missing, the tree of release 2.2 must be made first (make seq-tree)"; exit 1; }
	@test -n "$(PERIODS)" || { echo "FAIL check-periods: no period in PERIODS"; exit 1; }
	@rm -rf $(PERIOD_DIR) && mkdir -p $(PERIOD_DIR)
	@rsync -a --exclude=/build $(PERIOD_TREE)/ $(PERIOD_DIR)/tree/
	@runs=$$(cd $(PERIOD_DIR)/tree && python3 -c 'import json; print(" ".join(arguments.replace(" ", ",") for arguments in json.load(open("design.json"))["bench"]["plusargs"]))'); \
	test -n "$$runs" || { echo "FAIL check-periods: no runs in design.json"; exit 1; }; \
	for period in $(PERIODS); do \
		for run in $$runs; do \
			echo "$$run,+period_ns=$$period"; \
		done; \
	done > $(PERIOD_DIR)/runs.txt
	@period_run() { \
		plusargs=$$(echo $$1 | tr , ' '); \
		log=$(PERIOD_DIR)/$$(echo $$1 | tr -d '+=' | tr , _).log; \
		if $(call eco_bench_sim,$(PERIOD_DIR)/tree,$$plusargs,$$log) && grep -q '^BENCH PASS' $$log; then \
			echo "PASS $$plusargs"; \
		else \
			echo "FAIL $$plusargs, see $$log"; \
		fi; \
	}; \
	xargs -P $(PERIOD_JOBS) -I RUN bash -c "$$(declare -f period_run); period_run RUN" < $(PERIOD_DIR)/runs.txt | sort -k 2 > $(PERIOD_DIR)/verdicts.txt; \
	cat $(PERIOD_DIR)/verdicts.txt; \
	test $$(grep -c '^PASS ' $(PERIOD_DIR)/verdicts.txt) -eq $$(wc -l < $(PERIOD_DIR)/runs.txt) \
		|| { echo "FAIL check-periods: $$(grep -vc '^PASS ' $(PERIOD_DIR)/verdicts.txt) of $$(wc -l < $(PERIOD_DIR)/runs.txt) runs"; exit 1; }
	@for period in $(PERIODS); do \
		rate=$$(sed -n 's/^FIGURE subcarriers_per_us //p' $(PERIOD_DIR)/testworkload_period_ns$$period.log); \
		test -n "$$rate" || { echo "FAIL check-periods: no workload rate at $$period ns"; exit 1; }; \
		echo "workload at $$period ns: $$rate subcarriers per us"; \
	done
	@echo "PASS check-periods: $$(wc -l < $(PERIOD_DIR)/runs.txt) runs at $(PERIODS) ns"

# Release 2.2 with two more cycles of latency
# A register slice on the IQ input and one on each output stream, reset
# with the core, keep the function and add a cycle each way. Every run must
# pass at 0.941 and 0.800 ns on the patched tree, whose first index and beam
# beats of the workload run must come exactly two cycles later than on the
# unpatched tree.
LATENCY_CASE_DIR := build/checks/latency_case
LATENCY_CASE_PATCH := tests/cases/latency_two_cycles.patch

.PHONY: check-latency-case
check-latency-case:
	@test -f $(SEQ_BENCH_TREE)/design.json \
		|| { echo "FAIL check-latency-case: $(SEQ_BENCH_TREE) is missing, the tree of release 2.2 must be made first (make seq-tree)"; exit 1; }
	@rm -rf $(LATENCY_CASE_DIR) && mkdir -p $(LATENCY_CASE_DIR)
	@rsync -a --exclude=/build $(SEQ_BENCH_TREE)/ $(LATENCY_CASE_DIR)/tree/
	@patch -s -p1 --forward --batch -d $(LATENCY_CASE_DIR)/tree < $(LATENCY_CASE_PATCH) > $(LATENCY_CASE_DIR)/patch.log 2>&1 \
		|| { echo "FAIL check-latency-case: $(LATENCY_CASE_PATCH) does not apply, see $(LATENCY_CASE_DIR)/patch.log"; exit 1; }
	@$(MAKE) --no-print-directory check-periods PERIOD_TREE=$(LATENCY_CASE_DIR)/tree PERIOD_DIR=$(LATENCY_CASE_DIR)/periods PERIODS="0.941 0.800"
	@$(call eco_bench_sim,$(SEQ_BENCH_TREE),+test=workload,$(LATENCY_CASE_DIR)/unpatched_workload.log) \
		|| { echo "FAIL check-latency-case: the workload run fails on the unpatched tree, see $(LATENCY_CASE_DIR)/unpatched_workload.log"; exit 1; }
	@first() { sed -n 's/^workload: first index beat \([0-9]*\) cycles and first beam beat \([0-9]*\) cycles after the first input beat$$/\1 \2/p' $$1; }; \
	before=$$(first $(LATENCY_CASE_DIR)/unpatched_workload.log); \
	after=$$(first $(LATENCY_CASE_DIR)/periods/testworkload_period_ns0.941.log); \
	test -n "$$before" -a -n "$$after" || { echo "FAIL check-latency-case: no latency line in the workload logs"; exit 1; }; \
	set -- $$before $$after; \
	echo "first index beat $$1 cycles, then $$3; first beam beat $$2 cycles, then $$4"; \
	test $$(($$3 - $$1)) -eq 2 -a $$(($$4 - $$2)) -eq 2 || { echo "FAIL check-latency-case: the case does not add two cycles"; exit 1; }
	@echo "PASS check-latency-case: every run passes with two more cycles of latency"

# Power-up with short resets
# Both pins low from power-up, every register of the block from a random
# start state, no apply, then one symbol. Cases are name:rst_n:presetn with
# the release times in ns (pclk at 20 ns, first edge at 5 ns). The cases
# that keep the power-up limit (rst_n low for three pclk periods) must give
# the one empty index beat on every seed, and the short core reset must
# copy a random configuration on some seed, or the probe shows nothing.
POWER_UP_DIR := build/checks/power_up
POWER_UP_SEEDS ?= 100
POWER_UP_JOBS ?= 3
POWER_UP_SHORT := short:2.5:50 together:40:40
POWER_UP_LIMIT := limit:60.2:40.2 limit_late:60.2:50 long:80:50

.PHONY: probe-power-up
probe-power-up: $(XPROP_SOURCES)
	@rm -rf $(POWER_UP_DIR) && mkdir -p $(POWER_UP_DIR)
	@for case in $(POWER_UP_SHORT) $(POWER_UP_LIMIT); do \
		for seed in $$(seq 1 $(POWER_UP_SEEDS)); do echo "$$case:$$seed"; done; \
	done > $(POWER_UP_DIR)/runs.txt
	@power_up_run() { \
		IFS=: read name rst presetn seed <<< "$$1"; \
		log=$(POWER_UP_DIR)/$${name}_$$seed.log; \
		$(SIM) $(XPROP_SOURCES) tests/cases/power_up_resets.sv --top power_up_resets \
			--two-state=random:$$seed --two-state-module orpiment_gob +rst=$$rst +presetn=$$presetn > $$log 2>&1 \
			|| { echo "$$name $$seed FAILED"; return; }; \
		verdict=$$(sed -n 's/^POWER-UP \([A-Z]*\):.*/\1/p' $$log); \
		echo "$$name $$seed $${verdict:-NONE}"; \
	}; \
	xargs -P $(POWER_UP_JOBS) -I RUN bash -c "$$(declare -f power_up_run); power_up_run RUN" < $(POWER_UP_DIR)/runs.txt > $(POWER_UP_DIR)/verdicts.txt
	@status=0; \
	for case in $(POWER_UP_SHORT) $(POWER_UP_LIMIT); do \
		IFS=: read name rst presetn <<< "$$case"; \
		empty=$$(grep -c "^$$name [0-9]* EMPTY$$" $(POWER_UP_DIR)/verdicts.txt); \
		configured=$$(grep -c "^$$name [0-9]* CONFIGURED$$" $(POWER_UP_DIR)/verdicts.txt); \
		echo "$$name: rst_n released at $$rst ns, presetn at $$presetn ns: $$empty empty, $$configured configured"; \
	done; \
	if grep -vqE ' (EMPTY|CONFIGURED)$$' $(POWER_UP_DIR)/verdicts.txt; then \
		echo "FAIL probe-power-up: runs without a verdict:"; grep -vE ' (EMPTY|CONFIGURED)$$' $(POWER_UP_DIR)/verdicts.txt; status=1; \
	fi; \
	test $$(wc -l < $(POWER_UP_DIR)/verdicts.txt) -eq $$(wc -l < $(POWER_UP_DIR)/runs.txt) \
		|| { echo "FAIL probe-power-up: $$(wc -l < $(POWER_UP_DIR)/verdicts.txt) verdicts for $$(wc -l < $(POWER_UP_DIR)/runs.txt) runs"; status=1; }; \
	for case in $(POWER_UP_LIMIT); do \
		name=$${case%%:*}; \
		if grep -q "^$$name [0-9]* CONFIGURED$$" $(POWER_UP_DIR)/verdicts.txt; then \
			echo "FAIL probe-power-up: case $$name keeps the limit and still took a configuration"; status=1; \
		fi; \
	done; \
	name=$$(echo $(POWER_UP_SHORT) | cut -d: -f1); \
	grep -q "^$$name [0-9]* CONFIGURED$$" $(POWER_UP_DIR)/verdicts.txt \
		|| { echo "FAIL probe-power-up: the short core reset never took a configuration"; status=1; }; \
	test $$status -eq 0 && echo "PASS probe-power-up: $(POWER_UP_SEEDS) seeds a case"
