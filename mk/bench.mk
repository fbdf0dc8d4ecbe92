# Top-level testbench

BENCH_DIR ?= build/bench
BENCH_JSON := designs/msc_top.json
BENCH_TOP := msc_top_tb
BENCH_PERIOD_NS ?= 0.833
BENCH_THREADS ?= 4

# Design sources from the design file when it exists, else every RTL file, the package first
ifneq ($(wildcard $(BENCH_JSON)),)
BENCH_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(BENCH_JSON)"))["files"]))')
else
BENCH_RTL := rtl/msc_pkg.sv $(filter-out rtl/msc_pkg.sv,$(sort $(shell find rtl -name '*.sv')))
endif
BENCH_MODELS := $(sort $(wildcard sim/macros/*.v) $(wildcard sim/cells/*.v))

# Testbench sources in compile order
BENCH_TB := model/msc_ref_model.sv tb/msc_tb_pkg.sv tb/msc_apb_master.sv tb/msc_far_model.sv \
	tb/msc_near_model.sv tb/msc_protocol_checker.sv tb/msc_bandwidth_probe.sv tb/msc_top_tb.sv

# Runs, one plusargs entry a line
BENCH_RUNS := $(BENCH_DIR)/runs.txt
BENCH_RUN_LIST := \
	"+test=workload" \
	"+test=latency" \
	"+test=misses" \
	"+test=collisions" \
	"+test=far_error" \
	"+test=disabled" \
	"+test=mbist" \
	"+test=mbist_fail +mbist_stuck=u_slice_5.u_pipeline.u_sector_way1 +mbist_expect=33" \
	"+test=reset_core" \
	"+test=reset_apb" \
	"+test=reset_both" \
	"+test=random +seed=1"

BENCH_BIN := $(BENCH_DIR)/obj/V$(BENCH_TOP)
BENCH_FLAGS := --binary --timing -j $(BENCH_THREADS) --top-module $(BENCH_TOP) --timescale 1ns/1ps \
	-Wno-fatal -Wno-lint -Wno-style -Itb -Imodel

.PHONY: bench bench-one bench-build bench-files bench-always

bench-files: $(BENCH_DIR)/files.f

# rewrite the file list only when it changes, so a changed list rebuilds the bench
$(BENCH_DIR)/files.f: $(BENCH_RTL) $(BENCH_MODELS) $(BENCH_TB) mk/bench.mk bench-always
	mkdir -p $(BENCH_DIR)
	printf '%s\n' -Itb -Imodel $(BENCH_RTL) $(BENCH_MODELS) $(BENCH_TB) > $@.new
	cmp -s $@.new $@ && rm $@.new || mv $@.new $@

bench-build: $(BENCH_BIN)

$(BENCH_BIN): $(BENCH_DIR)/files.f $(BENCH_RTL) $(BENCH_MODELS) $(BENCH_TB)
	verilator $(BENCH_FLAGS) --Mdir $(BENCH_DIR)/obj -f $(BENCH_DIR)/files.f > $(BENCH_DIR)/build.log 2>&1 \
		|| { grep -A4 '%Error' $(BENCH_DIR)/build.log | head -40; exit 1; }

# run every entry and print its last line
bench: $(BENCH_BIN)
	@mkdir -p $(BENCH_DIR)/logs
	@printf '%s\n' $(BENCH_RUN_LIST) > $(BENCH_RUNS)
	@status=0; total_start=$$(date +%s.%N); \
	while read -r args; do \
		name=$$(echo "$$args" | sed 's/^+//; s/ +/,/g'); \
		start=$$(date +%s.%N); \
		$(BENCH_BIN) $$args +period_ns=$(BENCH_PERIOD_NS) > $(BENCH_DIR)/logs/$$name.log 2>&1 < /dev/null; \
		last=$$(grep -v '^- ' $(BENCH_DIR)/logs/$$name.log | tail -1); \
		seconds=$$(awk "BEGIN { print $$(date +%s.%N) - $$start }"); \
		printf '%-55s %6.1f s  %s\n' "$$name" "$$seconds" "$$last"; \
		[ "$$last" = "BENCH PASS" ] || status=1; \
	done < $(BENCH_RUNS); \
	echo "total $$(awk "BEGIN { print $$(date +%s.%N) - $$total_start }") s"; \
	exit $$status

# Mutants that a run must catch, as NAME:TEST: the patch tests/mutants/NAME.patch is applied to a
# copy of the RTL, the bench is built on it, and +test=TEST must end in BENCH FAIL. The bench check
# of the sign-off command runs the same test on the unchanged RTL.
BENCH_MUTANTS ?= apb-prdata-reset:reset_apb
BENCH_MUTANT_DIR ?= $(BUILD)/bench-mutants

.PHONY: bench-mutants
bench-mutants: $(BENCH_DIR)/files.f
	@status=0; \
	for entry in $(BENCH_MUTANTS); do \
		name=$${entry%%:*}; test=$${entry#*:}; dir=$(BENCH_MUTANT_DIR)/$$name; \
		rm -rf $$dir; mkdir -p $$dir; cp -r rtl $$dir/rtl; \
		if ! patch -s -p1 -d $$dir < tests/mutants/$$name.patch; then \
			echo "bench mutant $$name: FAIL, the patch does not apply"; status=1; continue; fi; \
		sed "s#^rtl/#$$dir/rtl/#" $(BENCH_DIR)/files.f > $$dir/files.f; \
		if ! verilator $(BENCH_FLAGS) --Mdir $$dir/obj -f $$dir/files.f > $$dir/build.log 2>&1; then \
			echo "bench mutant $$name: FAIL, the bench does not build"; status=1; continue; fi; \
		$$dir/obj/V$(BENCH_TOP) +test=$$test +period_ns=$(BENCH_PERIOD_NS) > $$dir/run.log 2>&1 < /dev/null; \
		last=$$(grep -v '^- ' $$dir/run.log | tail -1); \
		case "$$last" in \
			"BENCH FAIL"*) echo "bench mutant $$name: caught by test=$$test ($$(grep -c '^BENCH FAIL cycle' $$dir/run.log) failures, first: $$(grep -m1 '^BENCH FAIL cycle' $$dir/run.log))";; \
			*) echo "bench mutant $$name: FAIL, test=$$test ended with '$$last'"; status=1;; \
		esac; \
	done; exit $$status

# one run with its whole log, as in: make bench-one TEST=latency ARGS=+seed=3
bench-one: $(BENCH_BIN)
	$(BENCH_BIN) +test=$(TEST) $(ARGS) +period_ns=$(BENCH_PERIOD_NS)

bench-always:
