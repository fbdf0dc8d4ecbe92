# Continuous integration

CI_SIGNOFF_ONLY ?= lock,design,bench,coverage,mutants

.PHONY: ci
ci:
	scripts/run_steps.sh \
	  lock "signoff lock" \
	  unit-tests "$(MAKE) unit-tests" \
	  bench-mutants "$(MAKE) bench-mutants" \
	  function-slice "signoff run signoff/msc_slice.toml --only $(CI_SIGNOFF_ONLY) --out build/ci/signoff_slice" \
	  function-top "signoff run signoff/msc_top.toml --only $(CI_SIGNOFF_ONLY) --out build/ci/signoff_top" \
	  place-slice "$(MAKE) gpl-slice" \
	  equiv-slice "$(MAKE) equiv-slice" \
	  early-slice "signoff run signoff/msc_slice.toml --early build/msc_slice/gpl/msc_slice.def --out build/ci/early_slice" \
	  synth-top "$(MAKE) synth-top" \
	  early-top "signoff run signoff/msc_top.toml --early build/msc_top/synth/msc_top.v --out build/ci/early_top" \
	  floorplan-check "$(MAKE) check-floorplan" \
	  floorplan-check-selftest "$(MAKE) check-floorplan-selftest" \
	  views-selftest "$(MAKE) views-selftest"
