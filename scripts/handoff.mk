# ============================================================================
# handoff.mk : hand-off views and mode reports of the final layout
# ============================================================================
HANDOFF_DIR     ?= $(dir $(abspath $(FLOW_DIR)))handoff
PARASITICS_DIR  ?= build/signoff/parasitics
HANDOFF_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
HANDOFF_MODES   := func shift capture
FINAL_ODB       := $(FLOW_DIR)/eco/vcat_chip.odb
FINAL_DEF       := $(FLOW_DIR)/eco/vcat_chip.def
FINAL_GDS       := $(FLOW_DIR)/gds/vcat_chip.gds
HANDOFF_LOGS     = $(HANDOFF_DIR)/logs

export HANDOFF_DIR
export SPEF_DIR = $(abspath $(PARASITICS_DIR))/parasitics

.PHONY: handoff parasitics

# ----------------------------------------------------------------------------
# Parasitics of every corner, extracted by the sign-off command
# ----------------------------------------------------------------------------
# The sign-off configuration reads the layout from build/flow, so the flow
# folder must be that one, or the parasitics would belong to another layout.
$(PARASITICS_DIR).txt: $(FINAL_DEF)
	@test "$$(readlink -f build/flow)" = "$$(readlink -f $(FLOW_DIR))" || \
	  { echo "FAIL: sign-off reads build/flow, but FLOW_DIR is $(FLOW_DIR)"; exit 1; }
	@mkdir -p $(dir $@)
	signoff run $(SIGNOFF_CONFIG) --only parasitics -j $(THREADS) --out $(PARASITICS_DIR) | tee $@.new
	grep -q '^PASS  *parasitics ' $@.new
	mv $@.new $@

parasitics: $(PARASITICS_DIR).txt

# ----------------------------------------------------------------------------
# Copies of the final layout, netlist and parasitics
# ----------------------------------------------------------------------------
$(HANDOFF_DIR)/gds/vcat_chip.gds: $(FINAL_GDS)
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/netlist/vcat_chip.v: $(FINAL_ODB)
	@mkdir -p $(@D)
	cp $(FLOW_DIR)/eco/vcat_chip.v $@

$(HANDOFF_DIR)/spef/vcat_chip_%.spef: $(PARASITICS_DIR).txt
	@mkdir -p $(@D)
	cp $(SPEF_DIR)/$*.spef $@

# ----------------------------------------------------------------------------
# Abstract, constraints, pad map and scan description
# ----------------------------------------------------------------------------
HANDOFF_SDC := $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/sdc/vcat_$(mode).sdc)

$(HANDOFF_DIR)/lef/vcat_chip.lef: $(FINAL_ODB) scripts/handoff_views.tcl $(SDC_ALL) $(SETTINGS)
	@mkdir -p $(HANDOFF_LOGS)
	$(PLACE_ROUTE) scripts/handoff_views.tcl > $(HANDOFF_LOGS)/views.log 2>&1 || { tail -3 $(HANDOFF_LOGS)/views.log; exit 1; }
	grep '^handoff_views:' $(HANDOFF_LOGS)/views.log

$(HANDOFF_SDC) $(HANDOFF_LOGS)/pads_placed.csv: $(HANDOFF_DIR)/lef/vcat_chip.lef ;

$(HANDOFF_DIR)/pads.csv: $(HANDOFF_LOGS)/pads_placed.csv $(FLOW_DIR)/floorplan/geometry.tcl scripts/pad_map.tcl scripts/handoff_pads.py
	tclsh scripts/pad_map.tcl $(FLOW_DIR)/floorplan/geometry.tcl > $(HANDOFF_LOGS)/pads_slots.csv
	$(PYTHON) scripts/handoff_pads.py --slots $(HANDOFF_LOGS)/pads_slots.csv --placed $< --output $@

$(HANDOFF_DIR)/scan/vcat_chip_scan.txt: $(FINAL_ODB) $(FLOW_DIR)/detail_place/vcat_chip.odb scripts/handoff_scan.tcl
	@mkdir -p $(HANDOFF_LOGS)
	$(PLACE_ROUTE) scripts/handoff_scan.tcl > $(HANDOFF_LOGS)/scan.log 2>&1 || { tail -3 $(HANDOFF_LOGS)/scan.log; exit 1; }
	grep '^handoff_scan:' $(HANDOFF_LOGS)/scan.log

$(HANDOFF_DIR)/scan/vcat_chip_scan.def: $(HANDOFF_DIR)/scan/vcat_chip_scan.txt ;

# ----------------------------------------------------------------------------
# Timing models, one corner a session
# ----------------------------------------------------------------------------
$(HANDOFF_DIR)/liberty/vcat_chip_%.lib: $(FINAL_ODB) $(PARASITICS_DIR).txt scripts/handoff_liberty.tcl scripts/corners.tcl $(SDC_ALL)
	@mkdir -p $(HANDOFF_LOGS)
	CORNER=$* $(PLACE_ROUTE) scripts/handoff_liberty.tcl > $(HANDOFF_LOGS)/liberty_$*.log 2>&1 || \
	  { tail -3 $(HANDOFF_LOGS)/liberty_$*.log; exit 1; }

# ----------------------------------------------------------------------------
# Each view read back by a tool that uses it
# ----------------------------------------------------------------------------
READ_BACK   := $(HANDOFF_LOGS)/read
HANDOFF_LIB  := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/liberty/vcat_chip_$(corner).lib)
HANDOFF_SPEF := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/spef/vcat_chip_$(corner).spef)

$(READ_BACK)/model_%.txt: $(HANDOFF_DIR)/lef/vcat_chip.lef $(HANDOFF_DIR)/liberty/vcat_chip_%.lib scripts/handoff_read.tcl
	@mkdir -p $(@D)
	VIEW=model CORNER=$* $(TIMER) scripts/handoff_read.tcl > $(@D)/model_$*.log 2>&1 || \
	  { tail -3 $(@D)/model_$*.log; exit 1; }
	grep '^handoff_read model' $(@D)/model_$*.log > $@

$(READ_BACK)/netlist.txt: $(HANDOFF_DIR)/netlist/vcat_chip.v $(HANDOFF_DIR)/scan/vcat_chip_scan.txt scripts/handoff_read.tcl
	@mkdir -p $(@D)
	VIEW=netlist $(TIMER) scripts/handoff_read.tcl > $(@D)/netlist.log 2>&1 || \
	  { tail -3 $(@D)/netlist.log; exit 1; }
	grep '^handoff_read netlist' $(@D)/netlist.log > $@

$(READ_BACK)/parasitics_%.txt: $(HANDOFF_DIR)/spef/vcat_chip_%.spef $(HANDOFF_DIR)/netlist/vcat_chip.v \
                               $(HANDOFF_DIR)/sdc/vcat_func.sdc scripts/handoff_read.tcl
	@mkdir -p $(@D)
	VIEW=parasitics CORNER=$* SPEF_DIR=$(HANDOFF_DIR)/spef $(TIMER) scripts/handoff_read.tcl > $(@D)/parasitics_$*.log 2>&1 || \
	  { tail -3 $(@D)/parasitics_$*.log; exit 1; }
	grep '^handoff_read parasitics' $(@D)/parasitics_$*.log > $@

# The notch runs from its corner in the core to 1 um short of the pad ring,
# whose corner cell has wells that reach 0.6 um beyond its outline
NOTCH_UM = $$(awk '$$2 ~ /^(die_side|pad_inner|notch_x|notch_y)$$/ {v[$$2] = $$3} \
             END {print v["notch_x"], v["notch_y"], v["die_side"] - v["pad_inner"] - 1, v["die_side"] - v["pad_inner"] - 1}' \
             $(FLOW_DIR)/floorplan/geometry.tcl)

$(READ_BACK)/sdc_%.txt: $(HANDOFF_DIR)/sdc/vcat_%.sdc $(HANDOFF_DIR)/netlist/vcat_chip.v scripts/handoff_read.tcl
	@mkdir -p $(@D)
	VIEW=sdc MODE=$* $(TIMER) scripts/handoff_read.tcl > $(@D)/sdc_$*.log 2>&1 || { tail -3 $(@D)/sdc_$*.log; exit 1; }
	grep '^handoff_read sdc' $(@D)/sdc_$*.log > $@

$(READ_BACK)/gds.txt: $(HANDOFF_DIR)/gds/vcat_chip.gds $(HANDOFF_DIR)/lef/vcat_chip.lef scripts/handoff_gds.py
	@mkdir -p $(@D)
	$(RUN_LAYOUT) scripts/handoff_gds.py -rd gds=$< -rd lef=$(HANDOFF_DIR)/lef/vcat_chip.lef -rd notch="$(NOTCH_UM)" \
	  > $(@D)/gds.log 2>&1 || { tail -3 $(@D)/gds.log; exit 1; }
	grep '^handoff_gds' $(@D)/gds.log > $@

$(READ_BACK)/scan_table.txt: $(HANDOFF_DIR)/scan/vcat_chip_scan.txt $(HANDOFF_DIR)/netlist/vcat_chip.v scripts/scan_chains.py
	@mkdir -p $(@D)
	$(PYTHON) scripts/scan_chains.py --chains $< --netlist $(HANDOFF_DIR)/netlist/vcat_chip.v \
	  --output $(@D)/vcat_scan_chains.svh
	echo "handoff_scan table read by scripts/scan_chains.py: $$(grep -c '^chain ' $<) chains, $$(grep -c '^  ' $<) flops" > $@

$(READ_BACK)/scan_def.txt: $(HANDOFF_DIR)/scan/vcat_chip_scan.def $(HANDOFF_DIR)/scan/vcat_chip_scan.txt $(FINAL_DEF) scripts/handoff_read.tcl
	@mkdir -p $(@D)
	VIEW=scan $(TIMER) scripts/handoff_read.tcl > $(@D)/scan_def.log 2>&1 || { tail -3 $(@D)/scan_def.log; exit 1; }
	grep '^handoff_read scan' $(@D)/scan_def.log > $@

HANDOFF_READ := $(foreach corner,$(HANDOFF_CORNERS),$(READ_BACK)/model_$(corner).txt $(READ_BACK)/parasitics_$(corner).txt) \
                $(foreach mode,$(HANDOFF_MODES),$(READ_BACK)/sdc_$(mode).txt) \
                $(READ_BACK)/netlist.txt $(READ_BACK)/gds.txt $(READ_BACK)/scan_table.txt $(READ_BACK)/scan_def.txt

# ----------------------------------------------------------------------------
# Manifest
# ----------------------------------------------------------------------------
HANDOFF_VIEWS := gds/vcat_chip.gds lef/vcat_chip.lef $(patsubst $(HANDOFF_DIR)/%,%,$(HANDOFF_LIB)) \
                 netlist/vcat_chip.v $(patsubst $(HANDOFF_DIR)/%,%,$(HANDOFF_SPEF) $(HANDOFF_SDC)) \
                 scan/vcat_chip_scan.txt scan/vcat_chip_scan.def pads.csv

$(HANDOFF_DIR)/MANIFEST: $(addprefix $(HANDOFF_DIR)/,$(HANDOFF_VIEWS)) $(HANDOFF_READ)
	{ echo "# vcat_chip hand-off views, built by make handoff"; \
	  echo "# commit $$(git rev-parse HEAD)"; \
	  changed=$$(git status --porcelain --untracked-files=no | awk '{print $$2}' | tr '\n' ' '); \
	  if [ -n "$$changed" ]; then echo "# working tree differs from the commit in: $$changed"; fi; \
	  echo "# flow folder $(abspath $(FLOW_DIR))"; \
	  echo "# read back:"; \
	  cat $(HANDOFF_READ) | sed 's/^/#   /'; \
	  echo "# sha256 and file"; \
	  cd $(HANDOFF_DIR) && sha256sum $(HANDOFF_VIEWS); } > $@.new
	mv $@.new $@

handoff: $(HANDOFF_DIR)/MANIFEST
	@sed -n '/^# read back/,/^# sha256/p' $<

# ----------------------------------------------------------------------------
# Reports for each mode: routed timing, one mode and corner a session
# ----------------------------------------------------------------------------
MODE_REPORTS_DIR ?= $(dir $(abspath $(FLOW_DIR)))mode_reports
export MODE_REPORTS_DIR

MODE_TIMING := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(MODE_REPORTS_DIR)/$(mode)/$(corner)/summary.txt))

$(MODE_REPORTS_DIR)/%/summary.txt: $(FINAL_ODB) $(PARASITICS_DIR).txt scripts/mode_timing.tcl scripts/corners.tcl $(SDC_ALL)
	@mkdir -p $(@D)
	MODE=$(word 1,$(subst /, ,$*)) CORNER=$(word 2,$(subst /, ,$*)) $(PLACE_ROUTE) scripts/mode_timing.tcl \
	  > $(@D)/timing.log 2>&1 || { tail -3 $(@D)/timing.log; exit 1; }

# ----------------------------------------------------------------------------
# Static IR drop at 1.25 times scan-shift power and at 1.25 times workload power
# ----------------------------------------------------------------------------
# The workload's power per instance comes from the sign-off command's power
# check, which simulates the workload on the final netlist (about an hour).
POWER_DIR   ?= build/signoff/power
IR_DIR       = $(MODE_REPORTS_DIR)/ir
DIE_UM       = $$(awk '$$2 == "die_side" {print $$3}' $(FLOW_DIR)/floorplan/geometry.tcl)

# $(1) case, $(2) log of the solver's run
define drop_maps
	for net in VDD VSS; do \
	  $(PYTHON) scripts/drop_map.py --voltages $(FLOW_DIR)/ir_$(1)/$$net.voltage.csv --net $$net --supply 1.2 \
	    --scale 1.25 --limit-pct 2.0 --die-um $(DIE_UM) --output $(IR_DIR)/$(1)_$$net.png >> $(2) || exit 1; \
	done
endef

$(POWER_DIR)/power/instances.tsv: $(FINAL_DEF)
	@test "$$(readlink -f build/flow)" = "$$(readlink -f $(FLOW_DIR))" || \
	  { echo "FAIL: sign-off reads build/flow, but FLOW_DIR is $(FLOW_DIR)"; exit 1; }
	@mkdir -p $(dir $(POWER_DIR))
	signoff run $(SIGNOFF_CONFIG) --only power -j $(THREADS) --out $(POWER_DIR) | tee $(POWER_DIR).txt
	grep -q '^PASS  *power ' $(POWER_DIR).txt
	test -s $@

$(IR_DIR)/shift.txt: $(FINAL_ODB) scripts/ir_shift.tcl scripts/ir_grid.tcl scripts/drop_map.py constraints/vcat_shift.sdc
	@mkdir -p $(IR_DIR)
	$(PLACE_ROUTE) scripts/ir_shift.tcl > $(IR_DIR)/shift.log 2>&1 || \
	  { grep -E '^(ir_shift|Error)' $(IR_DIR)/shift.log | tail -5; exit 1; }
	$(call drop_maps,shift,$(IR_DIR)/shift.log)
	grep -E '^(ir_shift: (shift power|VDD|VSS)|drop_map)' $(IR_DIR)/shift.log | grep -v ' source on ' > $@

$(IR_DIR)/workload.txt: $(FINAL_ODB) $(POWER_DIR)/power/instances.tsv scripts/ir_workload.tcl scripts/ir_grid.tcl \
                        scripts/drop_map.py constraints/vcat_func.sdc
	@mkdir -p $(IR_DIR)
	POWER_FILE=$(abspath $(POWER_DIR))/power/instances.tsv $(PLACE_ROUTE) scripts/ir_workload.tcl \
	  > $(IR_DIR)/workload.log 2>&1 || { grep -E '^(ir_workload|Error)' $(IR_DIR)/workload.log | tail -5; exit 1; }
	$(call drop_maps,workload,$(IR_DIR)/workload.log)
	grep -E '^(ir_workload: (workload power|VDD|VSS)|drop_map)' $(IR_DIR)/workload.log | grep -v ' source on ' > $@

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------
.PHONY: mode-reports

$(MODE_REPORTS_DIR)/summary.txt: $(MODE_TIMING) $(IR_DIR)/shift.txt $(IR_DIR)/workload.txt
	{ echo "# Reports for each mode, built by make mode-reports"; \
	  echo "# commit $$(git rev-parse HEAD)"; \
	  changed=$$(git status --porcelain --untracked-files=no | awk '{print $$2}' | tr '\n' ' '); \
	  if [ -n "$$changed" ]; then echo "# working tree differs from the commit in: $$changed"; fi; \
	  echo "# flow folder $(abspath $(FLOW_DIR)), reports in $(MODE_REPORTS_DIR)"; \
	  for mode in $(HANDOFF_MODES); do for corner in $(HANDOFF_CORNERS); do \
	    sed -n 's/^\(setup\|hold \) /'"$$mode $$corner"' &/p' $(MODE_REPORTS_DIR)/$$mode/$$corner/summary.txt; \
	  done; done; \
	  cat $(IR_DIR)/shift.txt $(IR_DIR)/workload.txt; } > $@.new
	mv $@.new $@

mode-reports: $(MODE_REPORTS_DIR)/summary.txt
	@cat $<
