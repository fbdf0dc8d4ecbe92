# Top level build

TOP_BUILD ?= $(BUILD)/msc_top
export TOP_BUILD
TOP_CPUS ?= 0-3
TOP_THREADS := 4
PINNED := taskset -c $(TOP_CPUS)

# Top sources, the package first; the slice's own module is read for its ports alone
TOP_RTL ?= rtl/msc_pkg.sv \
	$(sort $(wildcard rtl/lib/*.sv)) \
	$(filter-out rtl/top/msc_top.sv,$(sort $(wildcard rtl/top/*.sv))) \
	rtl/top/msc_top.sv \
	rtl/slice/msc_slice.sv
TOP_SDC := $(sort $(wildcard sdc/msc_top_*.sdc))

# Top layout scripts by stage
TOP_SETTINGS := flow/top/settings.tcl
TOP_FLOORPLAN_SCRIPTS := $(TOP_SETTINGS) flow/top/floorplan.tcl flow/top/pdn.tcl flow/slice/scan.tcl
# Each stage's settings for the layout tool come from the tool include's hook folder.
TOP_PLACE_SCRIPTS := $(TOP_SETTINGS) flow/top/place.tcl flow/top/scan.tcl flow/top/picture.tcl \
	$(wildcard $(LAYOUT_HOOKS)/top_place*.tcl)
TOP_CTS_SCRIPTS := $(TOP_SETTINGS) flow/top/cts.tcl flow/top/reports.tcl flow/top/slice_clocks.tcl $(wildcard $(LAYOUT_HOOKS)/top_cts*.tcl)
TOP_ROUTE_SCRIPTS := $(TOP_SETTINGS) flow/top/route.tcl flow/top/reports.tcl flow/top/extract.tcl $(wildcard $(LAYOUT_HOOKS)/top_route*.tcl)
TOP_ECO_SCRIPTS := $(TOP_SETTINGS) flow/top/eco.tcl flow/top/reports.tcl flow/top/extract.tcl flow/top/slice_clocks.tcl flow/top/clock_eco.tcl flow/top/port_hold.tcl $(wildcard $(LAYOUT_HOOKS)/top_eco*.tcl)
TOP_MOVES_SCRIPTS := $(TOP_SETTINGS) flow/top/moves.tcl flow/top/reports.tcl flow/top/extract.tcl $(wildcard $(LAYOUT_HOOKS)/top_moves*.tcl)
TOP_PORTS_SCRIPTS := $(TOP_SETTINGS) flow/top/ports.tcl flow/top/reports.tcl flow/top/extract.tcl flow/top/slice_clocks.tcl flow/top/port_hold.tcl
TOP_FINAL_SCRIPTS := $(TOP_SETTINGS) flow/top/finish.tcl flow/top/reports.tcl flow/top/extract.tcl flow/top/merge_gds.py flow/top/layout_picture.py

# Slice views: the routed slice's once they exist, else the floorplan abstract without timing
TOP_SLICE_ABSTRACT := $(firstword $(wildcard $(SLICE_BUILD)/final/msc_slice.lef) $(SLICE_BUILD)/floorplan/msc_slice.lef)
TOP_SLICE_VIEWS := $(TOP_SLICE_ABSTRACT) $(wildcard $(SLICE_BUILD)/final/msc_slice_slow.lib $(SLICE_BUILD)/final/msc_slice_fast.lib)
TOP_SLICE_GDS := $(SLICE_BUILD)/final/msc_slice.gds
TOP_LAYOUT_VERSION := $(firstword $(LAYOUT)) --version; openroad -version

# Views for the checks and pictures
KIT_LEF := $(FLOW_HOME)/platforms/asap7/lef
CELL_LEFS := $(addprefix $(KIT_LEF)/,asap7_tech_1x_201209.lef asap7sc7p5t_28_R_1x_220121a.lef \
	asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef)
SLICE_MACRO_LEFS := $(addprefix $(KIT_LEF)/,fakeram7_256x32.lef fakeram_256x128.lef fakeregfile_128x64.lef)
TOP_SLICE_LEF := $(TOP_BUILD)/floorplan/msc_slice.lef
TOP_PICTURE = PICTURE_LEFS="$(CELL_LEFS) $(TOP_SLICE_LEF)" QT_QPA_PLATFORM=offscreen \
	openroad -gui -no_init -no_splash flow/top/picture.tcl

.PHONY: synth-top floorplan-top place-top cts-top route-top eco-top moves-top ports-top final-top clean-top
synth-top: $(TOP_BUILD)/synth/msc_top.v
floorplan-top: $(TOP_BUILD)/floorplan/2_pdn.odb
place-top: $(TOP_BUILD)/place/3_place.def
cts-top: $(TOP_BUILD)/cts/4_cts.def
route-top: $(TOP_BUILD)/route/5_route.def
eco-top: $(TOP_BUILD)/eco/5_eco.def
moves-top: $(TOP_BUILD)/moves/5_moves.def
ports-top: $(TOP_BUILD)/ports/5_ports.def
final-top: $(TOP_BUILD)/final/msc_top.gds

clean-top:
	rm -rf $(TOP_BUILD)

# Synthesis with the slice as a black box, redone when the content of its inputs changes
$(TOP_BUILD)/synth/inputs.sha256: FORCE
	$(call stamp,$(firstword $(TOP_SYNTHESIS)) --version; echo threads $(TOP_THREADS),$(TOP_RTL) $(TOP_SDC) \
		$(wildcard tools/synth_top.tcl))

$(TOP_BUILD)/synth/msc_top.v: $(TOP_BUILD)/synth/inputs.sha256
	@test -n "$(TOP_SYNTHESIS)" || { echo "synth-top: the tool include defines no TOP_SYNTHESIS"; exit 1; }
	@mkdir -p $(@D)
	@echo "synth-top: $(words $(TOP_RTL)) sources"
	rm -rf $(@D)/stages
	set -o pipefail; $(PINNED) $(TOP_SYNTHESIS) $(@D) sdc/msc_top_func.sdc $(TOP_THREADS) $(TOP_RTL) 2>&1 | tee $(@D)/synth.log
	grep -E '^(cells|registers|area|worst slack|total negative slack)' $(@D)/results.rpt

# Floorplan, pins, scan flops, taps and power grid, on the slice's current abstract
$(TOP_BUILD)/floorplan/inputs.sha256: $(TOP_BUILD)/synth/msc_top.v FORCE
	$(call stamp,$(TOP_LAYOUT_VERSION),$< $(TOP_SLICE_ABSTRACT) $(TOP_SDC) $(TOP_FLOORPLAN_SCRIPTS))

$(TOP_BUILD)/floorplan/2_pdn.odb: $(TOP_BUILD)/floorplan/inputs.sha256
	set -o pipefail; $(PINNED) $(LAYOUT) flow/top/floorplan.tcl 2>&1 | tee $(@D)/floorplan.log
	set -o pipefail; $(PINNED) $(LAYOUT) flow/top/pdn.tcl 2>&1 | tee $(@D)/pdn.log

# Placement inside the merge fences, repair and the slow-corner report, failing on a constraint that
# matches nothing
$(TOP_BUILD)/place/inputs.sha256: $(TOP_BUILD)/floorplan/2_pdn.odb FORCE
	$(call stamp,$(TOP_LAYOUT_VERSION),$< $(TOP_SLICE_VIEWS) $(TOP_SDC) $(TOP_PLACE_SCRIPTS))

$(TOP_BUILD)/place/3_place.def: $(TOP_BUILD)/place/inputs.sha256
	set -o pipefail; $(PINNED) $(LAYOUT) flow/top/place.tcl 2>&1 | tee $(@D)/place.log
	@if grep -E '\[WARNING STA-[0-9]+\].*(not found|does nothing|is dropped)' $(@D)/place.log; then \
		echo "place-top: a constraint matches nothing"; rm -f $@; exit 1; fi
	PICTURE_DEF=$@ PICTURE_PNG=$(@D)/msc_top.png $(TOP_PICTURE) > $(@D)/picture.log 2>&1
	PICTURE_DEF=$@ PICTURE_PNG=$(@D)/msc_top_middle.png \
		PICTURE_AREA="$$(awk '/^DIEAREA/ {print $$7 * 0.3 / 1000, $$8 * 0.6 / 1000, $$7 * 0.7 / 1000, $$8 / 1000}' $@)" \
		$(TOP_PICTURE) >> $(@D)/picture.log 2>&1
	cat $(@D)/reports/summary.rpt

# Clock tree, setup and hold repair at both corners
$(TOP_BUILD)/cts/inputs.sha256: $(TOP_BUILD)/place/3_place.def FORCE
	$(call stamp,$(TOP_LAYOUT_VERSION),$(TOP_BUILD)/place/3_place.odb $(TOP_SLICE_VIEWS) $(TOP_SDC) $(TOP_CTS_SCRIPTS))

$(TOP_BUILD)/cts/4_cts.def: $(TOP_BUILD)/cts/inputs.sha256
	set -o pipefail; $(PINNED) $(LAYOUT) flow/top/cts.tcl 2>&1 | tee $(@D)/cts.log
	cat $(@D)/reports/summary.rpt $(@D)/reports/slice_clocks.rpt

# Global route with repair, detailed route and fill, stopping on any global-route overflow
$(TOP_BUILD)/route/inputs.sha256: $(TOP_BUILD)/cts/4_cts.def FORCE
	$(call stamp,$(TOP_LAYOUT_VERSION),$(TOP_BUILD)/cts/4_cts.odb $(TOP_SLICE_VIEWS) $(TOP_SDC) $(TOP_ROUTE_SCRIPTS))

$(TOP_BUILD)/route/5_route.def: $(TOP_BUILD)/route/inputs.sha256
	set -o pipefail; $(PINNED) $(LAYOUT) flow/top/route.tcl 2>&1 | tee $(@D)/route.log
	cat $(@D)/reports/summary.rpt

# Timing ECO on the extracted routes
$(TOP_BUILD)/eco/inputs.sha256: $(TOP_BUILD)/route/5_route.def FORCE
	$(call stamp,$(TOP_LAYOUT_VERSION),$(TOP_BUILD)/route/5_route.odb $(TOP_BUILD)/route/5_route.spef $(TOP_SLICE_VIEWS) \
		$(TOP_SDC) $(TOP_ECO_SCRIPTS))

$(TOP_BUILD)/eco/5_eco.def: $(TOP_BUILD)/eco/inputs.sha256
	set -o pipefail; $(PINNED) $(LAYOUT) flow/top/eco.tcl 2>&1 | tee $(@D)/eco.log
	cat $(@D)/reports/summary.rpt

# Registers moved to their logic, or clocked earlier for their ports, on the routed design
$(TOP_BUILD)/moves/inputs.sha256: $(TOP_BUILD)/eco/5_eco.def FORCE
	$(call stamp,$(TOP_LAYOUT_VERSION),$(TOP_BUILD)/eco/5_eco.odb $(TOP_BUILD)/eco/5_eco.spef $(TOP_SLICE_VIEWS) \
		$(TOP_SDC) $(TOP_MOVES_SCRIPTS))

$(TOP_BUILD)/moves/5_moves.def: $(TOP_BUILD)/moves/inputs.sha256
	set -o pipefail; $(PINNED) $(LAYOUT) flow/top/moves.tcl 2>&1 | tee $(@D)/moves.log
	cat $(@D)/reports/summary.rpt

# Port buffers balanced once more on the final routes
$(TOP_BUILD)/ports/inputs.sha256: $(TOP_BUILD)/moves/5_moves.def FORCE
	$(call stamp,$(TOP_LAYOUT_VERSION),$(TOP_BUILD)/moves/5_moves.odb $(TOP_BUILD)/moves/5_moves.spef $(TOP_SLICE_VIEWS) \
		$(TOP_SDC) $(TOP_PORTS_SCRIPTS))

$(TOP_BUILD)/ports/5_ports.def: $(TOP_BUILD)/ports/inputs.sha256
	set -o pipefail; $(PINNED) $(LAYOUT) flow/top/ports.tcl 2>&1 | tee $(@D)/ports.log
	cat $(@D)/reports/summary.rpt

# Final DEF and netlist, GDS with the slice's own GDS in place of its abstract, and a picture
TOP_KIT := $(FLOW_HOME)/platforms/asap7
TOP_CELL_GDS := $(addprefix $(TOP_KIT)/gds/,asap7sc7p5t_28_R_220121a.gds asap7sc7p5t_28_L_220121a.gds \
	asap7sc7p5t_28_SL_220121a.gds)

# GDS layers left out of the picture: wells, implants, threshold marks, boundary and the supply mesh
TOP_PICTURE_HIDDEN := 1 2 7 8 10 11 12 13 16 17 18 88 97 98 99 100 110 235 75 80 85 90 95

$(TOP_BUILD)/final/inputs.sha256: $(TOP_BUILD)/ports/5_ports.def FORCE
	$(call stamp,$(TOP_LAYOUT_VERSION); klayout -v,$(TOP_BUILD)/ports/5_ports.odb $(TOP_SLICE_VIEWS) $(TOP_SLICE_GDS) \
		$(TOP_SDC) $(TOP_FINAL_SCRIPTS))

$(TOP_BUILD)/final/msc_top.gds: $(TOP_BUILD)/final/inputs.sha256
	rm -f $@
	set -o pipefail; $(PINNED) $(LAYOUT) flow/top/finish.tcl 2>&1 | tee $(@D)/finish.log
	set -o pipefail; klayout -zz -rd def_file=$(@D)/msc_top.def -rd gds_out=$@.new \
		-rd tech_file=$(TOP_KIT)/KLayout/asap7.lyt -rd lef_files="$(CELL_LEFS) $(TOP_SLICE_LEF)" \
		-rd gds_files="$(TOP_CELL_GDS) $(TOP_SLICE_GDS)" -rd allow_empty='fake.*' \
		-r flow/top/merge_gds.py 2>&1 | tee $(@D)/gds.log
	mv -f $@.new $@
	klayout -zz -rd gds_file=$@ -rd layer_properties=$(TOP_KIT)/KLayout/asap7.lyp -rd picture_width=1600 \
		-rd hide_layers="$(TOP_PICTURE_HIDDEN)" -rd picture_png=$(@D)/msc_top.png \
		-r flow/top/layout_picture.py > $(@D)/picture.log 2>&1
	cat $(@D)/reports/summary.rpt

# The final top's extracted wires against their placement-estimate lengths, from which the flow's
# signal wire values for estimates are taken (a measurement, not a check)
.PHONY: wire-calibration
wire-calibration: $(TOP_BUILD)/final/msc_top.gds
	mkdir -p $(TOP_BUILD)/final/reports
	set -o pipefail; WIRE_LENGTHS=$(TOP_BUILD)/final/reports/wire_lengths.txt $(PINNED) $(LAYOUT) \
		flow/top/wire_lengths.tcl 2>&1 | tail -3
	set -o pipefail; python3 scripts/wire_calibration.py --lengths $(TOP_BUILD)/final/reports/wire_lengths.txt \
		--spef $(TOP_BUILD)/final/msc_top.spef | tee $(TOP_BUILD)/final/reports/wire_calibration.rpt

# Floorplan, scan and channel checks on the placed levels, SLVT on the hand-off databases
.PHONY: check-floorplan check-floorplan-slice check-floorplan-top check-slvt check-channels check-ir-split check-bumps \
	check-floorplan-selftest
check-floorplan: check-floorplan-slice check-floorplan-top

# The slice is checked after legalization, since global placement leaves cells in the keep-outs.
check-floorplan-slice: $(SLICE_BUILD)/place/msc_slice.def
	python3 scripts/check_floorplan.py slice $< $(addprefix --lef ,$(CELL_LEFS) $(SLICE_MACRO_LEFS)) \
		--config flow/slice/settings.tcl

check-floorplan-top: $(TOP_BUILD)/place/3_place.def
	python3 scripts/check_floorplan.py top $< $(addprefix --lef ,$(CELL_LEFS) $(TOP_SLICE_LEF)) \
		--config flow/top/settings.tcl

check-channels: $(TOP_BUILD)/place/3_place.def
	python3 scripts/check_channels.py $< $(addprefix --lef ,$(TOP_SLICE_LEF))

# The ECO and ports stages add SLVT cells, so the share is counted in the final DEF of each level.
check-slvt: $(SLICE_BUILD)/final/msc_slice.def $(TOP_BUILD)/final/msc_top.def
	status=0; for design in $^; do python3 scripts/check_slvt.py $$design || status=1; done; exit $$status

# The bumps' supply points of the sign-off configuration against the routed top's M9 straps
check-bumps: $(TOP_BUILD)/final/msc_top.def
	python3 scripts/bump_sources.py --def $<

# Static drop of both levels together, from their sign-off reports
check-ir-split:
	python3 scripts/check_ir_split.py --slice build/signoff/msc_slice/report.json --top build/signoff/msc_top/report.json

# Each bad input must fail its check, and the good one pass
FLOORPLAN_CASES := tests/cases
CASE_TOP_ARGS := --lef $(FLOORPLAN_CASES)/floorplan_cells.lef --config $(FLOORPLAN_CASES)/floorplan_top.mk
check-floorplan-selftest:
	@passed=0; failed=0; \
	expect() { \
		name=$$1; wanted=$$2; pattern=$$3; shift 3; \
		echo "selftest $$name: $$*"; \
		output=$$("$$@" 2>&1) && status=0 || status=$$?; echo "$$output" | sed 's/^/    /'; \
		if [ $$status -eq $$wanted ] && echo "$$output" | grep -q -- "$$pattern"; then \
			echo "selftest $$name: ok (exit $$status)"; passed=$$((passed + 1)); \
		else \
			echo "selftest $$name: WRONG (exit $$status, wanted $$wanted and '$$pattern')"; failed=$$((failed + 1)); \
		fi; \
	}; \
	expect good-top 0 "0 failed" python3 scripts/check_floorplan.py top $(FLOORPLAN_CASES)/floorplan_top_good.def $(CASE_TOP_ARGS); \
	expect wrong-pin-side 1 "FAIL  pin sides: .*host_req_valid on the west edge" \
		python3 scripts/check_floorplan.py top $(FLOORPLAN_CASES)/floorplan_top_pin_side.def $(CASE_TOP_ARGS); \
	expect wide-channel 1 "FAIL  channels: u_slice_0 to u_slice_1 is 14.00 um" \
		python3 scripts/check_floorplan.py top $(FLOORPLAN_CASES)/floorplan_top_channel.def $(CASE_TOP_ARGS); \
	expect truncated-def 2 "could not be read" \
		python3 scripts/check_floorplan.py top $(FLOORPLAN_CASES)/floorplan_truncated.def $(CASE_TOP_ARGS); \
	expect channel-script 1 "FAIL  u_slice_3 to u_slice_4: 14.000 um" \
		python3 scripts/check_channels.py $(FLOORPLAN_CASES)/floorplan_top_channel.def --lef $(FLOORPLAN_CASES)/floorplan_cells.lef; \
	expect slvt-share 1 "FAIL  SLVT share 37.5%" \
		python3 scripts/check_slvt.py $(FLOORPLAN_CASES)/floorplan_slvt.v; \
	expect slvt-share-final 1 "FAIL  SLVT share 37.5%" \
		python3 scripts/check_slvt.py $(FLOORPLAN_CASES)/floorplan_slvt_final.def; \
	expect ir-split-good 0 "ok    slice and top together" python3 scripts/check_ir_split.py \
		--slice $(FLOORPLAN_CASES)/ir_split/slice_good.json --top $(FLOORPLAN_CASES)/ir_split/top_good.json; \
	expect ir-split-over 1 "FAIL  slice and top together: 3.130%" python3 scripts/check_ir_split.py \
		--slice $(FLOORPLAN_CASES)/ir_split/slice_good.json --top $(FLOORPLAN_CASES)/ir_split/top_over.json; \
	expect ir-split-missing 2 "has no ir_drop_pct figure" python3 scripts/check_ir_split.py \
		--slice $(FLOORPLAN_CASES)/ir_split/slice_good.json --top $(FLOORPLAN_CASES)/ir_split/top_missing.json; \
	expect bumps-good 0 "VSS: 1425 points read against 156 M9 stripes" \
		python3 scripts/bump_sources.py --def $(FLOORPLAN_CASES)/bumps/good.def; \
	expect bumps-moved-strap 1 "VDD point (16.08, 18.0) lies on no M9 stripe of VDD" \
		python3 scripts/bump_sources.py --def $(FLOORPLAN_CASES)/bumps/moved.def; \
	expect bumps-no-grid 1 "no M9 stripe of VDD" \
		python3 scripts/bump_sources.py --def $(FLOORPLAN_CASES)/floorplan_top_good.def; \
	expect wire-calibration-good 0 "40 and over                  1      0.220       34.2" python3 scripts/wire_calibration.py \
		--lengths $(FLOORPLAN_CASES)/wire_calibration/lengths.txt --spef $(FLOORPLAN_CASES)/wire_calibration/small.spef; \
	expect wire-calibration-unknown-net 2 "1 nets have no SPEF entry, first net_c" python3 scripts/wire_calibration.py \
		--lengths $(FLOORPLAN_CASES)/wire_calibration/unknown_net.txt --spef $(FLOORPLAN_CASES)/wire_calibration/small.spef; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# Annotated floorplan of the final top for the README, from its DEF and the slice abstract. KLayout's
# Python module draws it, so the interpreter must be one that imports klayout.
.PHONY: floorplan-picture floorplan-picture-selftest
PICTURE_PYTHON ?= $(or $(PYTHON_EXE),python3)
FLOORPLAN_DEF ?= $(TOP_BUILD)/final/msc_top.def
FLOORPLAN_PNG ?= doc/images/msc_top_floorplan.png
floorplan-picture: $(FLOORPLAN_DEF) $(TOP_SLICE_LEF)
	@test -n "$(FLOORPLAN_RUN)" || { echo "floorplan-picture: name the layout run of the DEF, as in FLOORPLAN_RUN=top-58"; exit 2; }
	@mkdir -p $(dir $(FLOORPLAN_PNG))
	$(PINNED) $(PICTURE_PYTHON) scripts/floorplan_picture.py --def $(FLOORPLAN_DEF) --lef $(TOP_SLICE_LEF) \
		--run $(FLOORPLAN_RUN) --out $(FLOORPLAN_PNG)

# The good case must give a picture, and a DEF without slices or without feeds an error
PICTURE_CASES := tests/cases/floorplan_picture
PICTURE_SELFTEST := $(BUILD)/selftest/floorplan_picture
PICTURE_RUN = $(PICTURE_PYTHON) scripts/floorplan_picture.py --lef $(PICTURE_CASES)/slice.lef --run selftest
floorplan-picture-selftest:
	@mkdir -p $(PICTURE_SELFTEST)
	@rm -f $(PICTURE_SELFTEST)/*.png
	@passed=0; failed=0; \
	expect() { $(expect_check); }; \
	expect good 0 "wrote $(PICTURE_SELFTEST)/good.png (1200 x 707 px)" \
		$(PICTURE_RUN) --def $(PICTURE_CASES)/good.def --out $(PICTURE_SELFTEST)/good.png; \
	if [ "$$(head -c 4 $(PICTURE_SELFTEST)/good.png 2>/dev/null | tail -c 3)" != PNG ]; then \
		echo "selftest good: WRONG, $(PICTURE_SELFTEST)/good.png is no PNG"; failed=$$((failed + 1)); fi; \
	expect no-slices 1 "has no component of master msc_slice" \
		$(PICTURE_RUN) --def $(PICTURE_CASES)/no_slices.def --out $(PICTURE_SELFTEST)/no_slices.png; \
	expect no-feeds 1 "has no component named slice_clock_feed" \
		$(PICTURE_RUN) --def $(PICTURE_CASES)/no_feeds.def --out $(PICTURE_SELFTEST)/no_feeds.png; \
	expect missing-def 1 "no_such.def: No such file" \
		$(PICTURE_RUN) --def $(PICTURE_CASES)/no_such.def --out $(PICTURE_SELFTEST)/missing.png; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]
