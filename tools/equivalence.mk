# ============================================================================
# equivalence.mk : placed netlist proved equal to the RTL
# ============================================================================
EQUIV_TOOL      := eqcheck
REFERENCE_TOOL  := gatesyn ref

EQUIV_SYNTH     ?= $(FLOW_DIR)/synth/vcat_chip.v
EQUIV_HINTS     ?= $(FLOW_DIR)/synth/hints
EQUIV_NETLIST   ?= $(FLOW_DIR)/detail_place/vcat_chip.v
EQUIV_DIR       ?= $(FLOW_DIR)/eqcheck
EQUIV_THREADS   ?= $(THREADS)
EQUIV_WALL_S    ?= 300

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
# The reference keeps the pad cells of the RTL. The check reads them from
# tools/eqcheck/pads.v instead of the I/O Liberty, which would make them boxes,
# and which the models may not shadow.
EQUIV_KIT       := $(PDK_ROOT)/ihp-sg13g2/libs.ref
EQUIV_CELLS     := $(EQUIV_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
EQUIV_PADS      := $(EQUIV_KIT)/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
EQUIV_MACROS    := $(foreach size,512x64 64x64 256x32,$(EQUIV_KIT)/sg13g2_sram/lib/RM_IHPSG13_1P_$(size)_c2_bm_bist_slow_1p08V_125C.lib)
EQUIV_LIBERTY   := $(EQUIV_CELLS) $(EQUIV_MACROS)

equiv_comma     := ,
equiv_empty     :=
equiv_space     := $(equiv_empty) $(equiv_empty)

# Job file from its template, in the real folder of the step
define equiv_job
sed -e 's|@LIBERTY@|$(subst $(equiv_space),$(equiv_comma) ,$(strip $(EQUIV_LIBERTY)))|' \
    -e 's|@THREADS@|$(EQUIV_THREADS)|' -e 's|@WALL_S@|$(EQUIV_WALL_S)|' \
    tools/eqcheck/$(1).job > $(EQUIV_DIR)/$(1)/job.yaml
endef

# Only exit 0 passes
define equiv_run
cd "$$(readlink -f $(EQUIV_DIR)/$(1))" && $(EQUIV_TOOL) --config job.yaml > out/stdout.log 2>&1; \
  status=$$?; \
  grep -h 'Verdict:' out/stdout.log | cut -c1-400; \
  echo "eqcheck $(1): exit $$status"; \
  exit $$status
endef

.PHONY: eqcheck equivalence eqcheck-synthesis eqcheck-layout

equivalence: eqcheck

eqcheck: eqcheck-synthesis eqcheck-layout

# ----------------------------------------------------------------------------
# RTL against the synthesized netlist
# ----------------------------------------------------------------------------
# The tool refuses a path through a symbolic link and inputs in its own
# folder, so each step runs in the resolved folder with the inputs in in/.
# The hints are the stages that synthesis wrote beside this netlist, and
# each gets the pad models appended, since a stage is read alone.
eqcheck-synthesis: $(FLOW_DIR)/detail_place/vcat_chip.odb tools/eqcheck/synthesis.job tools/eqcheck/pads.v
	rm -rf $(EQUIV_DIR)/synthesis
	mkdir -p $(EQUIV_DIR)/synthesis/in $(EQUIV_DIR)/synthesis/out
	$(REFERENCE_TOOL) --top vcat_chip $(addprefix --lib ,$(EQUIV_CELLS) $(EQUIV_PADS) $(EQUIV_MACROS)) \
	  --findings $(EQUIV_DIR)/synthesis/in/reference.findings -o $(EQUIV_DIR)/synthesis/in/reference.v \
	  $(abspath $(RTL)) > $(EQUIV_DIR)/synthesis/reference.log 2>&1
	test -s $(EQUIV_SYNTH)
	test -s $(EQUIV_HINTS)/hints.lec
	cp -r $(EQUIV_HINTS) $(EQUIV_DIR)/synthesis/in/hints
	for stage in $(EQUIV_DIR)/synthesis/in/hints/*.v; do cat tools/eqcheck/pads.v >> $$stage; done
	cp $(EQUIV_SYNTH) $(EQUIV_DIR)/synthesis/in/vcat_chip.v
	cp tools/eqcheck/pads.v $(EQUIV_DIR)/synthesis/in/pads.v
	$(call equiv_job,synthesis)
	$(call equiv_run,synthesis)

# ----------------------------------------------------------------------------
# Synthesized netlist against the placed one
# ----------------------------------------------------------------------------
# Bond pads are deleted from the copy of the placed netlist: they sit on the
# port nets, have no logic and no partner. Both netlists get their shift
# group clocks joined (tools/eqcheck/group_clocks.py), which stops if a
# group gate is not open with test_mode low.
eqcheck-layout: $(FLOW_DIR)/detail_place/vcat_chip.odb tools/eqcheck/layout.job tools/eqcheck/pads.v tools/eqcheck/group_clocks.py
	rm -rf $(EQUIV_DIR)/layout
	mkdir -p $(EQUIV_DIR)/layout/in $(EQUIV_DIR)/layout/out
	test -s $(EQUIV_SYNTH)
	test -s $(EQUIV_NETLIST)
	python3 tools/eqcheck/group_clocks.py $(EQUIV_SYNTH) $(EQUIV_DIR)/layout/in/synthesis.v $(EQUIV_CELLS)
	sed '/^ *bondpad_70x70 /d' $(EQUIV_NETLIST) > $(EQUIV_DIR)/layout/placed.v
	python3 tools/eqcheck/group_clocks.py $(EQUIV_DIR)/layout/placed.v $(EQUIV_DIR)/layout/in/placed.v $(EQUIV_CELLS)
	rm $(EQUIV_DIR)/layout/placed.v
	cp tools/eqcheck/pads.v $(EQUIV_DIR)/layout/in/pads.v
	$(call equiv_job,layout)
	$(call equiv_run,layout)
