# Hand-off views of both levels

VIEWS_BUILD ?= $(BUILD)/views
SLICE_FINAL ?= $(SLICE_BUILD)/final
TOP_FINAL ?= $(TOP_BUILD)/final
VIEW_THREADS ?= 4
VIEW_CORNERS := slow typical fast
VIEW_MODES := func shift mbist
VIEW_SCRIPTS := flow/common/views.tcl scripts/check_views.py
VIEW_LAYOUT_VERSION := $(firstword $(LAYOUT)) --version

SLICE_VIEWS_DIR := $(VIEWS_BUILD)/msc_slice
TOP_VIEWS_DIR := $(VIEWS_BUILD)/msc_top
SLICE_VIEW_INPUTS := $(addprefix $(SLICE_FINAL)/msc_slice.,odb spef v gds)
TOP_VIEW_INPUTS := $(addprefix $(TOP_FINAL)/msc_top.,odb spef v gds)

.PHONY: views views-slice views-top views-selftest
views: views-slice views-top
views-slice: $(SLICE_VIEWS_DIR)/checked
views-top: $(TOP_VIEWS_DIR)/checked

# Write a level's views in one layout session a step: the abstract, each mode's constraints and
# each corner's timing view, then copy the layout, netlist and wires and check the lot
# $(1) level, $(2) final folder, $(3) view folder, $(4) check options, $(5) block settings
define write_views
	rm -f $@ $(addprefix $(3)/$(1),.gds .lef .v .spef $(VIEW_CORNERS:%=_%.lib) $(VIEW_MODES:%=_%.sdc))
	rm -rf $(3)/work $(3)/logs
	mkdir -p $(3)/logs
	set -o pipefail; VIEW_STEP=abstract $(call view_session,$(1),$(2),$(3),$(5)) 2>&1 | tee $(3)/logs/abstract.log
	set -o pipefail; for mode in $(VIEW_MODES); do \
		VIEW_STEP=mode VIEW_MODE=$$mode $(call view_session,$(1),$(2),$(3),$(5)) 2>&1 | tee $(3)/logs/mode_$$mode.log \
			|| exit 1; done
	set -o pipefail; for corner in $(VIEW_CORNERS); do \
		VIEW_STEP=liberty VIEW_CORNER=$$corner $(call view_session,$(1),$(2),$(3),$(5)) 2>&1 \
			| tee $(3)/logs/liberty_$$corner.log || exit 1; done
	cp $(2)/$(1).gds $(2)/$(1).v $(2)/$(1).spef $(3)/
	set -o pipefail; python3 scripts/check_views.py --level $(1) --dir $(3) --corners $(VIEW_CORNERS) \
		--modes $(VIEW_MODES) $(4) 2>&1 | tee $(3)/check.rpt
	touch $@
endef
view_session = VIEW_LEVEL=$(1) VIEW_DIR=$(3) VIEW_ODB=$(2)/$(1).odb VIEW_SPEF=$(2)/$(1).spef \
	VIEW_THREADS=$(VIEW_THREADS) $(4) $(LAYOUT) flow/common/views.tcl

# Stop at once when a final database is missing, since its stage is built elsewhere
define need_inputs
	@for file in $(1); do test -s $$file || { \
		echo "views: $$file is missing; run make final-slice final-top, or set SLICE_FINAL and TOP_FINAL"; exit 1; }; done
endef

$(SLICE_VIEWS_DIR)/inputs.sha256: FORCE
	$(call need_inputs,$(SLICE_VIEW_INPUTS))
	$(call stamp,$(VIEW_LAYOUT_VERSION),$(SLICE_VIEW_INPUTS) $(SLICE_SDC) $(VIEW_SCRIPTS))

$(SLICE_VIEWS_DIR)/checked: $(SLICE_VIEWS_DIR)/inputs.sha256
	$(call write_views,msc_slice,$(SLICE_FINAL),$(SLICE_VIEWS_DIR),--clocks clk,)

# The top is timed with the slices' views written above, corner by corner
$(TOP_VIEWS_DIR)/inputs.sha256: $(SLICE_VIEWS_DIR)/checked FORCE
	$(call need_inputs,$(TOP_VIEW_INPUTS))
	$(call stamp,$(VIEW_LAYOUT_VERSION),$(TOP_VIEW_INPUTS) $(TOP_SDC) $(VIEW_SCRIPTS) \
		$(addprefix $(SLICE_VIEWS_DIR)/msc_slice_,$(addsuffix .lib,$(VIEW_CORNERS))))

TOP_VIEW_BLOCKS := VIEW_BLOCK_DIR=$(SLICE_VIEWS_DIR) VIEW_BLOCKS=msc_slice
$(TOP_VIEWS_DIR)/checked: $(TOP_VIEWS_DIR)/inputs.sha256
	$(call write_views,msc_top,$(TOP_FINAL),$(TOP_VIEWS_DIR),--clocks clk pclk --blocks msc_slice,$(TOP_VIEW_BLOCKS))

# Each bad view must fail the check, and the good set pass
VIEW_CASES := tests/cases/views
VIEW_SELFTEST := $(VIEWS_BUILD)/selftest
views-selftest:
	@rm -rf $(VIEW_SELFTEST)
	@for case in good missing_view cut_gds $(notdir $(wildcard $(VIEW_CASES)/bad/*)); do \
		mkdir -p $(VIEW_SELFTEST)/$$case; cp $(VIEW_CASES)/good/* $(VIEW_SELFTEST)/$$case/; \
		python3 $(VIEW_CASES)/write_gds.py $(VIEW_SELFTEST)/$$case/views_small.gds views_small block_small >/dev/null; \
		if [ -d $(VIEW_CASES)/bad/$$case ]; then cp $(VIEW_CASES)/bad/$$case/* $(VIEW_SELFTEST)/$$case/; fi; \
	done
	@rm $(VIEW_SELFTEST)/missing_view/views_small_typical.lib
	@python3 $(VIEW_CASES)/write_gds.py --cut $(VIEW_SELFTEST)/cut_gds/views_small.gds views_small block_small >/dev/null
	@passed=0; failed=0; \
	expect() { $(expect_check); }; \
	check() { python3 scripts/check_views.py --level views_small --dir $(VIEW_SELFTEST)/$$1 --clocks clk \
		--blocks block_small; }; \
	expect good 0 "view check: .* 0 failed" check good; \
	expect missing-view 1 "FAIL  Liberty typical: .* is missing" check missing_view; \
	expect missing-lef-pin 1 "FAIL  LEF pins: 5 pins against 6 ports of the netlist, 1 missing (first data_out\[1\])" \
		check missing_lef_pin; \
	expect open-obstruction 1 "FAIL  LEF keep-outs: .*, none on pin layers M5" check open_obstruction; \
	expect wrong-corner 1 "FAIL  Liberty fast corner: 0.63 V, 100.0 C against 0.77 V, 0.0 C" check wrong_corner; \
	expect slow-delays-in-fast 1 "FAIL  insertion delay of clk" check slow_delays; \
	expect no-clock-pin 1 "FAIL  Liberty slow clock clk: no pin with clock : true" check no_clock_pin; \
	expect empty-spef 1 "FAIL  SPEF: .* is empty" check empty_spef; \
	expect shift-case 1 "FAIL  SDC shift scan_en: held at 0" check shift_case; \
	expect cut-gds 1 "FAIL  GDS stream: no header or cut short" check cut_gds; \
	expect bad-netlist 2 "could not be read" check bad_netlist; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]
