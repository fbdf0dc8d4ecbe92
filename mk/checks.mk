# Project checks: unknowns after reset, scan shift, MBIST and flat timing

CHECKS_BUILD := $(BUILD)/checks
CASES := tests/cases

# Simulator command from the tool include
XCHECK_SIMULATOR = $(SIM)

.PHONY: xcheck xcheck-selftest scan-sim-slice scan-sim-top scan-sim-selftest flat-timing flat-timing-selftest \
	counter-test counter-test-selftest mbist-sim mbist-sim-selftest status-test reset-read-test unit-tests

# Four-state run of the top, RTL or the netlists in XCHECK_NETLISTS
xcheck:
	@test -n "$(XCHECK_SIMULATOR)" || { echo "xcheck: FAIL the tool include defines no SIM"; exit 2; }
	SIMULATOR="$(XCHECK_SIMULATOR)" scripts/xcheck.sh --out $(CHECKS_BUILD)/xcheck/$(if $(XCHECK_NETLISTS),netlist,rtl) \
		$(XCHECK_NETLISTS)

# Scan shift through every chain of a stitched netlist
scan-sim-slice: NETLIST ?= $(SLICE_BUILD)/place/msc_slice.v
scan-sim-slice:
	scripts/scan_shift.sh --top msc_slice --limit 1625 --chain scan_in:scan_out \
		--out $(CHECKS_BUILD)/scan/msc_slice $(NETLIST)

# The top's chains run through the slices, so the slice netlist comes too
scan-sim-top: NETLIST ?= $(TOP_BUILD)/place/3_place.v
scan-sim-top: SLICE_NETLIST ?= $(SLICE_BUILD)/place/msc_slice.v
scan-sim-top:
	scripts/scan_shift.sh --top msc_top --limit 2000 --chain scan_in:scan_out --block msc_slice \
		--out $(CHECKS_BUILD)/scan/msc_top $(NETLIST) $(SLICE_NETLIST)

# MBIST of both levels' netlists, all macros passing and then each macro failing alone
MBIST_SIMULATOR = $(SIM)
MBIST_TOP_NETLIST ?= $(TOP_BUILD)/final/msc_top.v
MBIST_SLICE_NETLIST ?= $(SLICE_BUILD)/final/msc_slice.v
MBIST_RUN = env SIMULATOR="$(MBIST_SIMULATOR)" scripts/mbist_sim.sh
mbist-sim:
	@test -n "$(MBIST_SIMULATOR)" || { echo "mbist-sim: FAIL the tool include defines no SIM"; exit 2; }
	$(MBIST_RUN) --out $(CHECKS_BUILD)/mbist $(MBIST_TOP_NETLIST) $(MBIST_SLICE_NETLIST)

# Flat timing of the top and the slices from the sign-off outputs, one session per corner and mode
FLAT_TIMING_SHELL ?= sta -no_splash -threads 2 -exit
FLAT_CORNERS := slow fast
FLAT_MODES := func shift mbist
flat-timing:
	@mkdir -p $(CHECKS_BUILD)/flat_timing
	@status=0; \
	for corner in $(FLAT_CORNERS); do \
		for mode in $(FLAT_MODES); do \
			echo "flat-timing: $$mode at $$corner"; \
			FLAT_CORNER=$$corner FLAT_MODE=$$mode FLAT_OUT=$(CHECKS_BUILD)/flat_timing \
				$(FLAT_TIMING_SHELL) scripts/flat_timing.tcl 2>&1 | tee $(CHECKS_BUILD)/flat_timing/$$mode.$$corner.log \
				|| status=1; \
			grep -q '^flat-timing: PASS' $(CHECKS_BUILD)/flat_timing/$$mode.$$corner.log || status=1; \
		done; \
	done; \
	exit $$status

# Each bad input must fail its check, and the good one pass
define expect_check
	name=$$1; wanted=$$2; pattern=$$3; shift 3; \
	echo "selftest $$name: $$*"; \
	output=$$("$$@" 2>&1) && status=0 || status=$$?; echo "$$output" | sed 's/^/    /'; \
	if [ $$status -eq $$wanted ] && echo "$$output" | grep -q -- "$$pattern"; then \
		echo "selftest $$name: ok (exit $$status)"; passed=$$((passed + 1)); \
	else \
		echo "selftest $$name: WRONG (exit $$status, wanted $$wanted and '$$pattern')"; failed=$$((failed + 1)); \
	fi
endef

xcheck-selftest:
	@test -n "$(XCHECK_SIMULATOR)" || { echo "xcheck-selftest: FAIL the tool include defines no SIM"; exit 2; }
	@passed=0; failed=0; \
	expect() { $(expect_check); }; \
	expect unreset-output 1 "mbist_done is unknown" env SIMULATOR="$(XCHECK_SIMULATOR)" \
		scripts/xcheck.sh --wrapper $(CASES)/xcheck_unreset_top.sv --out $(CHECKS_BUILD)/xcheck/selftest; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

scan-sim-selftest:
	@passed=0; failed=0; \
	expect() { $(expect_check); }; \
	expect good-chains 0 "scan: PASS scan_small" scripts/scan_shift.sh --top scan_small --limit 1600 \
		--out $(CHECKS_BUILD)/scan/selftest_good $(CASES)/scan_small/scan_small.v; \
	expect open-scan-input 1 "ends after 1 flops" scripts/scan_shift.sh --top scan_small --limit 1600 \
		--out $(CHECKS_BUILD)/scan/selftest_broken $(CASES)/scan_broken/scan_small.v; \
	expect scan-enable-low 1 "bits wrong after 3 cycles" scripts/scan_shift.sh --top scan_small --limit 1600 \
		--out $(CHECKS_BUILD)/scan/selftest_enable $(CASES)/scan_no_enable/scan_small.v; \
	expect long-chain 1 "over the limit of 2" scripts/scan_shift.sh --top scan_small --limit 2 \
		--out $(CHECKS_BUILD)/scan/selftest_limit $(CASES)/scan_small/scan_small.v; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# A build without the final netlists must fail, and so must a corner that the kit lacks
flat-timing-selftest:
	@mkdir -p $(CHECKS_BUILD)/flat_timing_selftest
	@passed=0; failed=0; \
	expect() { $(expect_check); }; \
	expect missing-build 1 "flat-timing: FAIL missing input" env FLAT_BUILD=$(CHECKS_BUILD)/flat_timing_selftest \
		FLAT_OUT=$(CHECKS_BUILD)/flat_timing_selftest $(FLAT_TIMING_SHELL) scripts/flat_timing.tcl; \
	expect unknown-corner 1 "flat-timing: FAIL unknown corner typical" env FLAT_CORNER=typical \
		FLAT_OUT=$(CHECKS_BUILD)/flat_timing_selftest $(FLAT_TIMING_SHELL) scripts/flat_timing.tcl; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# A fault must be found in its own macro alone, within the cycle limit and the time limit
MBIST_SELFTEST = $(CHECKS_BUILD)/mbist_selftest
mbist-sim-selftest:
	@test -n "$(MBIST_SIMULATOR)" || { echo "mbist-sim-selftest: FAIL the tool include defines no SIM"; exit 2; }
	@passed=0; failed=0; \
	expect() { $(expect_check); }; \
	expect good-fault 0 "mbist: PASS 1 runs" $(MBIST_RUN) --runs 33 --out $(MBIST_SELFTEST)/good \
		$(MBIST_TOP_NETLIST) $(MBIST_SLICE_NETLIST); \
	expect wrong-macro 1 "expected 00000004_00000000" $(MBIST_RUN) --runs 33 --expect 33=34 \
		--out $(MBIST_SELFTEST)/wrong_macro $(MBIST_TOP_NETLIST) $(MBIST_SLICE_NETLIST); \
	expect two-macros 1 "the fault reached 2 macros" $(MBIST_RUN) --runs 33 \
		--name 33=dut.u_slice_5.u_pipeline.u_sector_way --out $(MBIST_SELFTEST)/two_macros \
		$(MBIST_TOP_NETLIST) $(MBIST_SLICE_NETLIST); \
	expect over-limit 1 "over the limit of 5000" $(MBIST_RUN) --runs clean --limit 5000 \
		--out $(MBIST_SELFTEST)/over_limit $(MBIST_TOP_NETLIST) $(MBIST_SLICE_NETLIST); \
	expect time-out 1 "timed out after 4 s" $(MBIST_RUN) --runs clean --timeout 4 \
		--out $(MBIST_SELFTEST)/time_out $(MBIST_TOP_NETLIST) $(MBIST_SLICE_NETLIST); \
	expect missing-netlist 2 "cannot read netlist" $(MBIST_RUN) --out $(MBIST_SELFTEST)/missing \
		$(MBIST_SELFTEST)/no_such_netlist.v $(MBIST_SLICE_NETLIST); \
	expect no-runs 2 "no runs given" $(MBIST_RUN) --runs "" --out $(MBIST_SELFTEST)/no_runs \
		$(MBIST_TOP_NETLIST) $(MBIST_SLICE_NETLIST); \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# Event counter against a plain count, past the carries into bits 8 and 16
COUNTER_TEST = $(SIM) --top msc_event_counter_tb
counter-test:
	@mkdir -p $(CHECKS_BUILD)/counter
	cd $(CHECKS_BUILD)/counter && $(COUNTER_TEST) $(CURDIR)/rtl/top/msc_event_counter.sv \
		$(CURDIR)/tests/unit/msc_event_counter_tb.sv

counter-test-selftest:
	@mkdir -p $(CHECKS_BUILD)/counter_selftest
	@passed=0; failed=0; \
	expect() { $(expect_check); }; \
	expect good-counter 0 "counter: PASS" $(MAKE) -s counter-test; \
	expect broken-carry 1 "expected 00000100" sh -c "cd $(CHECKS_BUILD)/counter_selftest && \
		$(COUNTER_TEST) $(CURDIR)/$(CASES)/bad_event_counter.sv $(CURDIR)/tests/unit/msc_event_counter_tb.sv"; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# Clock-crossing tests of the APB registers, on this tree's RTL or on the RTL under UNIT_RTL_DIR
UNIT_RTL_DIR ?= $(CURDIR)/rtl
UNIT_BUILD = $(CHECKS_BUILD)/unit
UNIT_SOURCE = $(abspath $(UNIT_RTL_DIR))
UNIT_RTL = $(UNIT_SOURCE)/msc_pkg.sv $(sort $(wildcard $(UNIT_SOURCE)/lib/*.sv)) \
	$(CURDIR)/sim/cells/ICGx1_ASAP7_75t_R.v \
	$(addprefix $(UNIT_SOURCE)/top/,msc_reset_control.sv msc_event_counter.sv msc_statistics.sv \
	msc_mbist_sequencer.sv msc_mbist_control.sv msc_apb_registers.sv)

# Run one testbench into its own log, which must hold its PASS line
define unit_test
	@mkdir -p $(UNIT_BUILD)/$(1)
	@echo "$(1): $(2) on $(UNIT_SOURCE)"
	@cd $(UNIT_BUILD)/$(1) && set -o pipefail && \
		$(SIM) --top $(2) $(UNIT_RTL) $(CURDIR)/tests/unit/$(2).sv 2>&1 | tee run.log && \
		grep -q '^$(1): PASS' run.log || { echo "$(1): FAIL, log in $(UNIT_BUILD)/$(1)/run.log"; exit 1; }
endef

# MBIST done and fail in STATUS with unequal routes from the core
status-test:
	$(call unit_test,status,msc_status_crossing_tb)

# Counter snapshot and MBIST results held while STATUS qualifies them, through rst_n alone
reset-read-test:
	$(call unit_test,reset-read,msc_core_reset_read_tb)

unit-tests:
	@failed=0; \
	$(MAKE) -s status-test || failed=$$((failed + 1)); \
	$(MAKE) -s reset-read-test || failed=$$((failed + 1)); \
	echo "$$((2 - failed)) passed, $$failed failed"; \
	[ $$failed -eq 0 ]
