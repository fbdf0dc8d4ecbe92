# Whole sign-off of every level, from a clean checkout

.PHONY: signoff
signoff:
	scripts/run_steps.sh \
	  layout-slice "$(MAKE) final-slice equiv-slice" \
	  signoff-slice "signoff run signoff/msc_slice.toml -j 8 --out build/signoff/msc_slice" \
	  layout-top "$(MAKE) final-top" \
	  views "$(MAKE) views" \
	  signoff-top "signoff run signoff/msc_top.toml -j 8 --out build/signoff/msc_top" \
	  flat-timing "$(MAKE) flat-timing" \
	  xcheck "$(MAKE) xcheck" \
	  xcheck-netlist "$(MAKE) xcheck XCHECK_NETLISTS='$(TOP_BUILD)/final/msc_top.v $(SLICE_BUILD)/final/msc_slice.v'" \
	  scan-sim-slice "$(MAKE) scan-sim-slice NETLIST=$(SLICE_BUILD)/final/msc_slice.v" \
	  scan-sim-top "$(MAKE) scan-sim-top NETLIST=$(TOP_BUILD)/final/msc_top.v SLICE_NETLIST=$(SLICE_BUILD)/final/msc_slice.v" \
	  mbist-sim "$(MAKE) mbist-sim MBIST_TOP_NETLIST=$(TOP_BUILD)/final/msc_top.v MBIST_SLICE_NETLIST=$(SLICE_BUILD)/final/msc_slice.v" \
	  floorplan-check "$(MAKE) check-floorplan check-channels check-slvt check-bumps" \
	  ir-split "$(MAKE) check-ir-split"
