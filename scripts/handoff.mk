# ============================================================================
# handoff.mk : hand-off views of the signed-off layout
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
	$(PLACE_ROUTE) scripts/handoff_views.tcl > $(HANDOFF_LOGS)/views.log 2>&1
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

$(READ_BACK)/gds.txt: $(HANDOFF_DIR)/gds/vcat_chip.gds $(HANDOFF_DIR)/lef/vcat_chip.lef scripts/handoff_gds.py
	@mkdir -p $(@D)
	$(RUN_LAYOUT) scripts/handoff_gds.py -rd gds=$< -rd lef=$(HANDOFF_DIR)/lef/vcat_chip.lef \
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
