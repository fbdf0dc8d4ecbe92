# Rockface-MSC build

SHELL := /bin/bash
.DEFAULT_GOAL := place-slice

BUILD ?= build
SLICE_BUILD ?= $(BUILD)/msc_slice
export SLICE_BUILD

# Slice sources, the package first
SLICE_RTL ?= rtl/msc_pkg.sv \
	$(sort $(wildcard rtl/lib/*.sv)) \
	$(sort $(wildcard rtl/mem/*.sv)) \
	$(sort $(wildcard rtl/slice/*.sv))
SLICE_SDC := $(sort $(wildcard sdc/msc_slice_*.sdc))

# Slice layout scripts by stage
SLICE_SETTINGS := flow/slice/settings.tcl
SLICE_FLOORPLAN_SCRIPTS := $(SLICE_SETTINGS) flow/slice/floorplan.tcl flow/slice/scan.tcl flow/slice/pdn.tcl
SLICE_GPL_SCRIPTS := $(SLICE_SETTINGS) flow/slice/global_place.tcl flow/slice/scan.tcl flow/slice/checks.tcl
SLICE_PLACE_SCRIPTS := $(SLICE_SETTINGS) flow/slice/port_buffers.tcl flow/slice/place.tcl flow/slice/place_summary.tcl flow/common/picture.tcl
SLICE_CTS_SCRIPTS := $(SLICE_SETTINGS) flow/slice/port_buffers.tcl flow/slice/cts.tcl flow/slice/checks.tcl flow/slice/reports.tcl flow/slice/place_summary.tcl
SLICE_ROUTE_SCRIPTS := $(SLICE_SETTINGS) flow/slice/port_buffers.tcl flow/slice/route.tcl flow/slice/reports.tcl
SLICE_ECO_SCRIPTS := $(SLICE_SETTINGS) flow/slice/port_buffers.tcl flow/slice/eco.tcl flow/slice/reports.tcl
SLICE_FINAL_SCRIPTS := $(SLICE_SETTINGS) flow/slice/finish.tcl flow/slice/views.tcl flow/slice/reports.tcl \
	flow/slice/merge_gds.py flow/common/picture.tcl

# Slice stages
.PHONY: synth-slice floorplan-slice gpl-slice place-slice cts-slice route-slice eco-slice final-slice equiv-slice clean-slice
synth-slice: $(SLICE_BUILD)/synth/msc_slice.v
floorplan-slice: $(SLICE_BUILD)/floorplan/msc_slice.odb
gpl-slice: $(SLICE_BUILD)/gpl/msc_slice.def
place-slice: $(SLICE_BUILD)/place/msc_slice.def
cts-slice: $(SLICE_BUILD)/cts/msc_slice.def
route-slice: $(SLICE_BUILD)/route/msc_slice.def
eco-slice: $(SLICE_BUILD)/eco/msc_slice.def
final-slice: $(SLICE_BUILD)/final/msc_slice.gds
equiv-slice: $(SLICE_BUILD)/equivalence/passed

clean-slice:
	rm -rf $(SLICE_BUILD)

# Tool commands
include tools/flow.mk

# Bench, model and top targets
include $(sort $(wildcard mk/*.mk))
