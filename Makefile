# ============================================================================
# Makefile : Corsham-VCAT chip flow
# ============================================================================
SHELL        := /bin/bash
.SHELLFLAGS  := -o pipefail -c
.DELETE_ON_ERROR:

include tools/tools.mk
include tools/simulate.mk

FLOW_DIR     ?= build/flow
THREADS      ?= 6
RTL          ?= rtl/vcat_pkg.sv $(filter-out rtl/vcat_pkg.sv,$(sort $(wildcard rtl/*.sv)))
SDC          ?= constraints/vcat_func.sdc
SDC_ALL       = $(sort $(wildcard $(dir $(SDC))*.sdc))
SETTINGS     := flow/settings.tcl flow/common.tcl

export FLOW_DIR THREADS
export SDC_FILE      = $(abspath $(SDC))
export SYNTH_DIR     = $(abspath $(FLOW_DIR))/synth
export SYNTH_TOP     = vcat_chip
export SYNTH_RTL     = $(abspath $(RTL))
export SYNTH_SDC     = $(abspath $(SDC))
export NETLIST       = $(abspath $(FLOW_DIR))/synth/vcat_chip.v

.PHONY: all synth floorplan place route-trial cts global-route route eco gds layout-picture flow-ci check-floorplan check-constraints pad-map image clean-flow FORCE

all: place

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------
# A stage reruns when the content of its inputs changes, not their dates: its
# stamp holds a checksum of the inputs and is rewritten only when that changes.
define stamp
$(FLOW_DIR)/stamps/$(1).sum: $(2) FORCE
	@mkdir -p $$(@D)
	@cat $(2) | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
$(eval $(call stamp,synth,$(RTL) $(SDC_ALL) tools/synth.tcl tools/tools.mk))

$(FLOW_DIR)/synth/vcat_chip.v: $(FLOW_DIR)/stamps/synth.sum
	@mkdir -p $(@D) $(FLOW_DIR)/logs
	$(SYNTHESIZE) > $(FLOW_DIR)/logs/synth.log 2>&1

synth: $(FLOW_DIR)/synth/vcat_chip.v

# ----------------------------------------------------------------------------
# Layout stages: each reads the database of the one before
# ----------------------------------------------------------------------------
STAGES := floorplan pads macros scan_swap pdn global_place scan_stitch detail_place

floorplan_input    := $(FLOW_DIR)/synth/vcat_chip.v
pads_input         := $(FLOW_DIR)/floorplan/vcat_chip.odb
macros_input       := $(FLOW_DIR)/pads/vcat_chip.odb
scan_swap_input    := $(FLOW_DIR)/macros/vcat_chip.odb
pdn_input          := $(FLOW_DIR)/scan_swap/vcat_chip.odb
global_place_input := $(FLOW_DIR)/pdn/vcat_chip.odb
scan_stitch_input  := $(FLOW_DIR)/global_place/vcat_chip.odb
detail_place_input := $(FLOW_DIR)/scan_stitch/vcat_chip.odb

define layout_stage
$(eval $(call stamp,$(1),flow/$(1).tcl $(SETTINGS) $(SDC_ALL) tools/tools.mk $($(1)_input)))
$(FLOW_DIR)/$(1)/vcat_chip.odb: $(FLOW_DIR)/stamps/$(1).sum
	@mkdir -p $(FLOW_DIR)/logs
	$$(PLACE_ROUTE) flow/$(1).tcl > $(FLOW_DIR)/logs/$(1).log 2>&1
endef
$(foreach stage,$(STAGES),$(eval $(call layout_stage,$(stage))))

# After placement, outside CI
LATE_STAGES := cts cts_repair global_route hold_repair detail_route eco

cts_input          := $(FLOW_DIR)/detail_place/vcat_chip.odb
cts_repair_input   := $(FLOW_DIR)/cts/vcat_chip.odb
global_route_input := $(FLOW_DIR)/cts_repair/vcat_chip.odb
hold_repair_input  := $(FLOW_DIR)/global_route/vcat_chip.odb
detail_route_input := $(FLOW_DIR)/hold_repair/vcat_chip.odb
eco_input          := $(FLOW_DIR)/detail_route/vcat_chip.odb

$(foreach stage,$(LATE_STAGES),$(eval $(call layout_stage,$(stage))))

$(eval $(call stamp,report_cts,flow/report_cts.tcl $(SETTINGS) $(SDC_ALL) $(FLOW_DIR)/cts_repair/vcat_chip.odb))

$(FLOW_DIR)/reports/cts.txt: $(FLOW_DIR)/stamps/report_cts.sum
	$(PLACE_ROUTE) flow/report_cts.tcl > $(FLOW_DIR)/logs/report_cts.log 2>&1

cts: $(FLOW_DIR)/cts_repair/vcat_chip.odb $(FLOW_DIR)/reports/cts.txt

global-route: $(FLOW_DIR)/hold_repair/vcat_chip.odb

$(eval $(call stamp,report_route,flow/report_route.tcl $(SETTINGS) $(SDC_ALL) $(FLOW_DIR)/detail_route/vcat_chip.odb))

$(FLOW_DIR)/reports/routed_timing.txt: $(FLOW_DIR)/stamps/report_route.sum
	$(PLACE_ROUTE) flow/report_route.tcl > $(FLOW_DIR)/logs/report_route.log 2>&1

route: $(FLOW_DIR)/detail_route/vcat_chip.odb $(FLOW_DIR)/reports/routed_timing.txt

# Repair of the routed design in every mode, with its own database
eco: $(FLOW_DIR)/eco/vcat_chip.odb

# Files written beside a stage's database
$(FLOW_DIR)/floorplan/geometry.tcl: $(FLOW_DIR)/floorplan/vcat_chip.odb ;
$(FLOW_DIR)/detail_place/vcat_chip.def: $(FLOW_DIR)/detail_place/vcat_chip.odb ;
$(FLOW_DIR)/detail_route/vcat_chip.def: $(FLOW_DIR)/detail_route/vcat_chip.odb ;
$(FLOW_DIR)/eco/vcat_chip.def: $(FLOW_DIR)/eco/vcat_chip.odb ;

floorplan: $(FLOW_DIR)/pdn/vcat_chip.odb

place: $(FLOW_DIR)/detail_place/vcat_chip.odb $(FLOW_DIR)/reports/setup.txt \
       $(FLOW_DIR)/reports/vcat_chip.png check-floorplan

# ----------------------------------------------------------------------------
# Reports and picture
# ----------------------------------------------------------------------------
$(eval $(call stamp,report,flow/report.tcl $(SETTINGS) $(SDC_ALL) $(FLOW_DIR)/detail_place/vcat_chip.odb))

$(FLOW_DIR)/reports/setup.txt: $(FLOW_DIR)/stamps/report.sum
	$(PLACE_ROUTE) flow/report.tcl > $(FLOW_DIR)/logs/report.log 2>&1

# Global route of the placed design, for congestion
$(eval $(call stamp,route_trial,flow/route_trial.tcl $(SETTINGS) $(FLOW_DIR)/detail_place/vcat_chip.odb))

$(FLOW_DIR)/reports/route_trial.txt: $(FLOW_DIR)/stamps/route_trial.sum
	$(PLACE_ROUTE) flow/route_trial.tcl > $(FLOW_DIR)/logs/route_trial.log 2>&1
	grep -A9 'Final congestion report' $(FLOW_DIR)/logs/route_trial.log > $@
	grep -E 'GRT-90(10|11)' $(FLOW_DIR)/logs/route_trial.log >> $@

route-trial: $(FLOW_DIR)/reports/route_trial.txt

IMAGE_LEFS = $(shell tclsh scripts/lef_list.tcl)

$(eval $(call stamp,image,scripts/layout_image.tcl $(FLOW_DIR)/detail_place/vcat_chip.def))

$(FLOW_DIR)/reports/vcat_chip.png: $(FLOW_DIR)/stamps/image.sum
	@mkdir -p $(@D)
	IMAGE_DEF=$(abspath $(FLOW_DIR))/detail_place/vcat_chip.def IMAGE_PNG=$(abspath $@) IMAGE_WIDTH=1600 \
	IMAGE_LEFS="$(IMAGE_LEFS)" $(DRAW_IMAGE) scripts/layout_image.tcl > $(FLOW_DIR)/logs/image.log 2>&1

image: $(FLOW_DIR)/reports/vcat_chip.png

# ----------------------------------------------------------------------------
# GDS: seal ring, cell layouts and fill
# ----------------------------------------------------------------------------
GDS_DIR      := $(FLOW_DIR)/gds
ROUTED_DEF   := $(FLOW_DIR)/eco/vcat_chip.def

$(GDS_DIR)/sealring.gds: $(FLOW_DIR)/floorplan/geometry.tcl
	@mkdir -p $(@D)
	side=$$(awk '$$2 == "die_side" {print $$3}' $<); \
	$(SEAL_RING) -rd width=$$side -rd height=$$side -rd output=$(abspath $@) > $(FLOW_DIR)/logs/sealring.log 2>&1

$(eval $(call stamp,stream,scripts/stream_gds.py scripts/layout_files.tcl $(ROUTED_DEF) $(GDS_DIR)/sealring.gds))

$(GDS_DIR)/vcat_chip_merged.gds: $(FLOW_DIR)/stamps/stream.sum
	$(RUN_LAYOUT) scripts/stream_gds.py -rd def=$(ROUTED_DEF) -rd seal=$(GDS_DIR)/sealring.gds \
	  -rd lefs="$$(tclsh scripts/layout_files.tcl lef)" -rd layouts="$$(tclsh scripts/layout_files.tcl gds)" \
	  -rd tech="$$(tclsh scripts/layout_files.tcl tech)" -rd map="$$(tclsh scripts/layout_files.tcl map)" \
	  -rd output=$@ > $(FLOW_DIR)/logs/stream.log 2>&1

$(eval $(call stamp,fill,scripts/metal_fill.py $(GDS_DIR)/vcat_chip_merged.gds))

$(GDS_DIR)/vcat_chip.gds: $(FLOW_DIR)/stamps/fill.sum
	$(RUN_LAYOUT) scripts/metal_fill.py -rd input=$(GDS_DIR)/vcat_chip_merged.gds -rd output=$@ \
	  > $(FLOW_DIR)/logs/fill.log 2>&1
	grep '^metal_fill' $(FLOW_DIR)/logs/fill.log > $(FLOW_DIR)/reports/fill.txt

gds: $(GDS_DIR)/vcat_chip.gds

# doc/layout.png is generated by this target from the routed DEF
$(eval $(call stamp,picture,scripts/layout_image.tcl $(ROUTED_DEF)))

doc/layout.png: $(FLOW_DIR)/stamps/picture.sum
	IMAGE_DEF=$(abspath $(ROUTED_DEF)) IMAGE_PNG=$(abspath $@) IMAGE_WIDTH=600 \
	IMAGE_LEFS="$(IMAGE_LEFS)" $(DRAW_IMAGE) scripts/layout_image.tcl > $(FLOW_DIR)/logs/picture.log 2>&1

layout-picture: doc/layout.png

# ----------------------------------------------------------------------------
# Checks and generated documents
# ----------------------------------------------------------------------------
check-floorplan: $(FLOW_DIR)/detail_place/vcat_chip.odb
	$(PLACE_ROUTE) scripts/check_floorplan.tcl 2>&1 | tee $(FLOW_DIR)/logs/check_floorplan.log | grep -E '^(check|PASS|FAIL)'

check-constraints: $(FLOW_DIR)/global_place/vcat_chip.odb
	$(CHECK_LOG) $(FLOW_DIR)/logs/global_place.log

flow-ci: $(FLOW_DIR)/detail_place/vcat_chip.odb $(FLOW_DIR)/reports/setup.txt check-constraints check-floorplan

pad-map: doc/pads.csv

$(eval $(call stamp,pad_map,scripts/pad_map.tcl flow/settings.tcl $(FLOW_DIR)/floorplan/geometry.tcl))

doc/pads.csv: $(FLOW_DIR)/stamps/pad_map.sum
	tclsh scripts/pad_map.tcl $(FLOW_DIR)/floorplan/geometry.tcl > $@

clean-flow:
	rm -rf $(FLOW_DIR)

# LCAS models, outside CI
.PHONY: model
model:
	$(MAKE) --no-print-directory -C model/murphi model BUILD=$(abspath build/model)

# ----------------------------------------------------------------------------
# Whole sign-off
# ----------------------------------------------------------------------------
# Rebuilds every stage to the GDS, runs the project's own checks, then the
# whole sign-off command beside the long testbench runs. The verdict is the
# last line of its report, and the target fails unless it is SIGNOFF PASS
# and every long run passes.
SIGNOFF_FULL_DIR ?= build/signoff/full
SIGNOFF_JOBS     ?= $(THREADS)
SIGNOFF_FLAGS    ?=

# The project's checks run on the final netlist, after the ECO stage, and
# the run's figures are recorded in runs/signoff.csv. SIGNOFF_FLAGS=--release
# holds the run to the release bars instead. A release run compares its
# figures with the committed record and cannot write one, so it leaves out
# --record.
SIGNOFF_RECORD = $(if $(filter --release,$(SIGNOFF_FLAGS)),,--record)

.PHONY: signoff
signoff: gds
	$(MAKE) --no-print-directory checks PLACED_NETLIST=$(FINAL_NETLIST)
	@mkdir -p $(dir $(SIGNOFF_FULL_DIR)) $(SCENARIO_DIR)
	$(MAKE) --no-print-directory -j $(words $(SCENARIOS)) scenarios > $(SCENARIO_DIR).txt 2>&1 & scenarios=$$!; \
	signoff run signoff/vcat_chip.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_RECORD) $(SIGNOFF_FLAGS) --out $(SIGNOFF_FULL_DIR) | tee $(SIGNOFF_FULL_DIR).txt; \
	verdict=$$?; \
	wait $$scenarios; \
	long=$$?; \
	cat $(SCENARIO_DIR).txt; \
	[ $$verdict -eq 0 ] && [ $$long -eq 0 ]
	tail -n 1 $(SIGNOFF_FULL_DIR).txt | grep -q '^SIGNOFF PASS'

FORCE:
include scripts/checks.mk
include scripts/scenarios.mk
include tools/equivalence.mk
include ci.mk
include scripts/handoff.mk
