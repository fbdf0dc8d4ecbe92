# Slice flow commands for gatesyn, laypnr and eqcheck

SLICE_THREADS := 8
LAYOUT := laypnr -exit -no_splash -threads $(SLICE_THREADS)
# top synthesis, the slice as a black box
TOP_SYNTHESIS := gatesyn tools/synth_top.tcl

# flat timing of both levels, which the layout tool reads in a minute where sta took several
FLAT_TIMING_SHELL := laypnr -exit -no_splash -threads 4

# simulator for the project's own four-state checks
SIM := poppy sim --seed 1 --threads 2 --build-threads 2

# The synthesis, layout, equivalence and simulation tools that the flow and CI call
FLOW_TOOLS := gatesyn laypnr eqcheck poppy

.PHONY: flow-tools-check
flow-tools-check:
	@for tool in $(FLOW_TOOLS); do command -v $$tool >/dev/null 2>&1 || { echo "flow tools: $$tool is not on PATH"; exit 1; }; done
	@echo "flow tools: $(FLOW_TOOLS) found"

# Settings of the layout tool that the stage scripts source by name
LAYOUT_HOOKS := $(CURDIR)/tools/hooks
export LAYOUT_HOOKS

KIT_LIBS := $(FLOW_HOME)/platforms/asap7/lib/NLDM

# Slow-corner views that synthesis maps to, as eqcheck reads them
SLICE_SYNTH_LIBS := \
	$(foreach flavour,RVT LVT, \
		asap7sc7p5t_INVBUF_$(flavour)_SS_nldm_220122.lib.gz \
		asap7sc7p5t_SIMPLE_$(flavour)_SS_nldm_211120.lib.gz \
		asap7sc7p5t_AO_$(flavour)_SS_nldm_211120.lib.gz \
		asap7sc7p5t_OA_$(flavour)_SS_nldm_211120.lib.gz \
		asap7sc7p5t_SEQ_$(flavour)_SS_nldm_220123.lib) \
	fakeram7_256x32.lib fakeram_256x128.lib fakeregfile_128x64.lib

# Write a stage's input hashes, touching the file only when they change
define stamp
	@mkdir -p $(@D)
	@{ $(1) ; sha256sum $(2) ; } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; echo "$(@D): inputs changed"; fi
endef

.PHONY: FORCE
FORCE:

# Synthesis
$(SLICE_BUILD)/synth/inputs.sha256: FORCE
	$(call stamp,gatesyn --version; echo threads $(SLICE_THREADS),$(SLICE_RTL) $(SLICE_SDC) tools/synth.tcl)

# The sources are copied first, so that the equivalence check reads exactly what was synthesized.
$(SLICE_BUILD)/synth/msc_slice.v: $(SLICE_BUILD)/synth/inputs.sha256
	@echo "synth-slice: $(words $(SLICE_RTL)) sources"
	rm -rf $(@D)/stages $(@D)/rtl
	mkdir -p $(@D)/rtl
	cp --parents $(SLICE_RTL) $(@D)/rtl/
	set -o pipefail; gatesyn tools/synth.tcl $(@D) sdc/msc_slice_func.sdc $(SLICE_THREADS) $(addprefix $(@D)/rtl/,$(SLICE_RTL)) 2>&1 | tee $(@D)/synth.log
	grep -E '^(cells|registers|area|worst slack|total negative slack)' $(@D)/results.rpt

# Floorplan, scan flops, taps, power grid and abstract
$(SLICE_BUILD)/floorplan/inputs.sha256: $(SLICE_BUILD)/synth/msc_slice.v FORCE
	$(call stamp,laypnr --version,$< $(SLICE_SDC) $(SLICE_FLOORPLAN_SCRIPTS))

$(SLICE_BUILD)/floorplan/msc_slice.odb: $(SLICE_BUILD)/floorplan/inputs.sha256
	set -o pipefail; $(LAYOUT) flow/slice/floorplan.tcl 2>&1 | tee $(@D)/floorplan.log
	set -o pipefail; $(LAYOUT) flow/slice/pdn.tcl 2>&1 | tee $(@D)/pdn.log

# Global placement and scan stitching, with the checks that CI relies on
$(SLICE_BUILD)/gpl/inputs.sha256: $(SLICE_BUILD)/floorplan/msc_slice.odb FORCE
	$(call stamp,laypnr --version,$< $(SLICE_SDC) $(SLICE_GPL_SCRIPTS))

$(SLICE_BUILD)/gpl/msc_slice.def: $(SLICE_BUILD)/gpl/inputs.sha256
	set -o pipefail; $(LAYOUT) flow/slice/global_place.tcl 2>&1 | tee $(@D)/global_place.log
	@if grep -E '\[WARNING STA-[0-9]+\].*(not found|does nothing)' $(@D)/global_place.log; then \
		echo "gpl-slice: a constraint matches nothing"; rm -f $@; exit 1; fi

# Repair and detailed placement, reports and a picture
$(SLICE_BUILD)/place/inputs.sha256: $(SLICE_BUILD)/gpl/msc_slice.def FORCE
	$(call stamp,laypnr --version,$(SLICE_BUILD)/gpl/msc_slice.odb $(SLICE_SDC) $(SLICE_PLACE_SCRIPTS))

$(SLICE_BUILD)/place/msc_slice.def: $(SLICE_BUILD)/place/inputs.sha256
	set -o pipefail; $(LAYOUT) flow/slice/place.tcl 2>&1 | tee $(@D)/place.log
	PICTURE_LEFS="$(addprefix $(FLOW_HOME)/platforms/asap7/lef/,asap7_tech_1x_201209.lef asap7sc7p5t_28_R_1x_220121a.lef \
		asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef fakeram7_256x32.lef fakeram_256x128.lef \
		fakeregfile_128x64.lef)" PICTURE_DEF=$@ PICTURE_PNG=$(@D)/msc_slice.png QT_QPA_PLATFORM=offscreen \
		openroad -exit -no_splash flow/common/picture.tcl > $(@D)/picture.log 2>&1
	cat $(@D)/reports/summary.rpt

# Equivalence of the synthesized netlist and the RTL
# eqcheck refuses links and inputs in its own folder, so it runs in the real folder with inputs in in/.
$(SLICE_BUILD)/equivalence/inputs.sha256: $(SLICE_BUILD)/synth/msc_slice.v FORCE
	$(call stamp,eqcheck --version; gatesyn --version,$(addprefix $(SLICE_BUILD)/synth/rtl/,$(SLICE_RTL)) $< tools/eqcheck_slice.yaml)

$(SLICE_BUILD)/equivalence/passed: $(SLICE_BUILD)/equivalence/inputs.sha256
	rm -rf $(@D)/in $@
	mkdir -p $(@D)/in/lib
	for lib in $(SLICE_SYNTH_LIBS); do zcat -f $(KIT_LIBS)/$$lib > $(@D)/in/lib/$${lib%.gz}; done
	gatesyn ref --top msc_slice $(addprefix --lib $(KIT_LIBS)/,$(SLICE_SYNTH_LIBS)) \
		-o $(@D)/in/ref.v --findings $(@D)/in/findings.txt $(addprefix $(SLICE_BUILD)/synth/rtl/,$(SLICE_RTL))
	cp $(SLICE_BUILD)/synth/msc_slice.v $(@D)/in/
	cp -r $(SLICE_BUILD)/synth/stages $(@D)/in/stages
	set -o pipefail; cd "$$(realpath $(@D))" && eqcheck --config $(CURDIR)/tools/eqcheck_slice.yaml 2>&1 | tee run.log
	touch $@

# Clock tree, hold and setup repair
$(SLICE_BUILD)/cts/inputs.sha256: $(SLICE_BUILD)/place/msc_slice.def FORCE
	$(call stamp,laypnr --version,$(SLICE_BUILD)/place/msc_slice.odb $(SLICE_SDC) $(SLICE_CTS_SCRIPTS))

$(SLICE_BUILD)/cts/msc_slice.def: $(SLICE_BUILD)/cts/inputs.sha256
	set -o pipefail; $(LAYOUT) flow/slice/cts.tcl 2>&1 | tee $(@D)/cts.log
	cat $(@D)/reports/summary.rpt $(@D)/reports/clock_sinks.rpt

# Global route with repair, detailed route and fill
$(SLICE_BUILD)/route/inputs.sha256: $(SLICE_BUILD)/cts/msc_slice.def FORCE
	$(call stamp,laypnr --version,$(SLICE_BUILD)/cts/msc_slice.odb $(SLICE_SDC) $(SLICE_ROUTE_SCRIPTS))

$(SLICE_BUILD)/route/msc_slice.def: $(SLICE_BUILD)/route/inputs.sha256
	set -o pipefail; $(LAYOUT) flow/slice/route.tcl 2>&1 | tee $(@D)/route.log
	cat $(@D)/reports/summary.rpt

# Timing ECO on the routed design, a copy where nothing needs repair
$(SLICE_BUILD)/eco/inputs.sha256: $(SLICE_BUILD)/route/msc_slice.def FORCE
	$(call stamp,laypnr --version,$(SLICE_BUILD)/route/msc_slice.odb $(SLICE_BUILD)/route/msc_slice.spef $(SLICE_SDC) $(SLICE_ECO_SCRIPTS))

$(SLICE_BUILD)/eco/msc_slice.def: $(SLICE_BUILD)/eco/inputs.sha256
	set -o pipefail; $(LAYOUT) flow/slice/eco.tcl 2>&1 | tee $(@D)/eco.log
	cat $(@D)/reports/summary.rpt

# Final database, netlist, constraints, abstract, timing views, GDS and picture
SLICE_KIT := $(FLOW_HOME)/platforms/asap7
SLICE_LEFS := $(addprefix $(SLICE_KIT)/lef/,asap7_tech_1x_201209.lef asap7sc7p5t_28_R_1x_220121a.lef \
	asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef fakeram7_256x32.lef fakeram_256x128.lef \
	fakeregfile_128x64.lef)
SLICE_CELL_GDS := $(addprefix $(SLICE_KIT)/gds/,asap7sc7p5t_28_R_220121a.gds asap7sc7p5t_28_L_220121a.gds \
	asap7sc7p5t_28_SL_220121a.gds)
SLICE_VIEWS := slow fast typical

$(SLICE_BUILD)/final/inputs.sha256: $(SLICE_BUILD)/eco/msc_slice.def FORCE
	$(call stamp,laypnr --version; klayout -v,$(SLICE_BUILD)/eco/msc_slice.odb $(SLICE_SDC) $(SLICE_FINAL_SCRIPTS))

# Each timing view is written in a session of its own, so that it holds one corner's delays.
# The kit ships the macros without layout, so their cells stay empty in the GDS.
$(SLICE_BUILD)/final/msc_slice.gds: $(SLICE_BUILD)/final/inputs.sha256
	rm -f $@
	set -o pipefail; $(LAYOUT) flow/slice/finish.tcl 2>&1 | tee $(@D)/finish.log
	set -o pipefail; for view in $(SLICE_VIEWS); do \
		SLICE_VIEW=$$view $(LAYOUT) flow/slice/views.tcl 2>&1 | tee $(@D)/views_$$view.log || exit 1; done
	set -o pipefail; klayout -zz -rd def_file=$(@D)/msc_slice.def -rd gds_out=$@.new \
		-rd tech_file=$(SLICE_KIT)/KLayout/asap7.lyt -rd lef_files="$(SLICE_LEFS)" \
		-rd cell_gds="$(SLICE_CELL_GDS)" -rd allow_empty='fake.*' -r flow/slice/merge_gds.py 2>&1 | tee $(@D)/gds.log
	mv -f $@.new $@
	PICTURE_LEFS="$(SLICE_LEFS)" PICTURE_DEF=$(@D)/msc_slice.def PICTURE_PNG=$(@D)/msc_slice.png PICTURE_WIDTH=800 \
		QT_QPA_PLATFORM=offscreen openroad -exit -no_splash flow/common/picture.tcl > $(@D)/picture.log 2>&1
	cat $(@D)/reports/summary.rpt

# Random-run seed sweep in the simulator, outside CI
# The design part runs two-state, as in the bench's own simulator, since its data registers have
# no reset. Every seed seeds both the simulator and the testbench.
SWEEP_SEEDS ?= $(shell seq 1 30)
SWEEP_SIM := poppy sim --two-state=0 --two-state-module msc_top

.PHONY: random-seeds
random-seeds: bench-files
	@mkdir -p $(BENCH_DIR)/sweep
	@status=0; for seed in $(SWEEP_SEEDS); do \
		$(SWEEP_SIM) -f $(BENCH_DIR)/files.f --top $(BENCH_TOP) --seed $$seed \
			+test=random +seed=$$seed +period_ns=$(BENCH_PERIOD_NS) > $(BENCH_DIR)/sweep/seed_$$seed.log 2>&1 < /dev/null; \
		last=$$(grep -v '^- ' $(BENCH_DIR)/sweep/seed_$$seed.log | tail -1); \
		printf 'random seed %-3s %s\n' "$$seed" "$$last"; \
		[ "$$last" = "BENCH PASS" ] || status=1; \
	done; exit $$status

# Equivalence proofs of the mutants that the bench leaves alive, against the synthesized slice
# A result other than proved fails unless tests/mutants/open.txt lists the mutant.
# A name with :functional holds mbist_enable at 0.
MUTANT_PROOFS ?= base slice-0 slice-15 slice-24 slice-97 top-3 \
	slice-0:functional slice-24:functional slice-97:functional top-3:functional
MUTANT_BUDGET_S ?= 900
MUTANT_PROOF_DIR ?= $(BUILD)/mutant-proofs

.PHONY: mutant-proofs mutant-proofs-selftest
mutant-proofs: $(SLICE_BUILD)/synth/msc_slice.v
	tools/mutant_proofs.sh $(SLICE_BUILD) $(MUTANT_PROOF_DIR) tests/mutants/open.txt $(MUTANT_BUDGET_S) $(MUTANT_PROOFS)

# Mutant slice-1 inverts part of cfg_idle and is caught by the bench, so its proof must fail.
mutant-proofs-selftest: $(SLICE_BUILD)/synth/msc_slice.v
	@if tools/mutant_proofs.sh $(SLICE_BUILD) $(MUTANT_PROOF_DIR)/selftest tests/mutants/open.txt 300 slice-1; then \
		echo "mutant proofs selftest: FAIL, the known difference passed"; exit 1; fi
	@grep -q '^slice-1 disproved .* FAIL' $(MUTANT_PROOF_DIR)/selftest/summary.txt \
		|| { echo "mutant proofs selftest: FAIL, no disproof recorded"; exit 1; }
	@echo "mutant proofs selftest: PASS, the known difference was disproved and the run failed"
