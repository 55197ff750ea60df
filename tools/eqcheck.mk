# ============================================================================
# eqcheck.mk : placed netlist proved equal to the RTL
# ============================================================================
EQUIV_TOOL      := eqcheck
REFERENCE_TOOL  := gatesyn ref

EQUIV_NETLIST   ?= $(FLOW_DIR)/detail_place/vcat_chip.v
EQUIV_HINTS     ?= $(FLOW_DIR)/synth/hints
EQUIV_DIR       ?= $(FLOW_DIR)/eqcheck
EQUIV_THREADS   ?= $(THREADS)
EQUIV_WALL_S    ?= 1500

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
# The reference keeps the pad cells of the RTL. The check reads them from
# tools/eqcheck/pads.v instead of the I/O Liberty, which would make them boxes,
# and which the models may not shadow.
EQUIV_KIT       := $(PDK_ROOT)/ihp-sg13g2/libs.ref
EQUIV_LIBERTY   := $(EQUIV_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                   $(EQUIV_KIT)/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib \
                   $(EQUIV_KIT)/sg13g2_sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_slow_1p08V_125C.lib \
                   $(EQUIV_KIT)/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib
EQUIV_REF_LIBS  := $(firstword $(EQUIV_LIBERTY)) \
                   $(EQUIV_KIT)/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
                   $(wordlist 2,4,$(EQUIV_LIBERTY))

equiv_comma     := ,
equiv_empty     :=
equiv_space     := $(equiv_empty) $(equiv_empty)

.PHONY: eqcheck equivalence

equivalence: eqcheck

# ----------------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------------
# The tool refuses a path through a symbolic link and inputs in its own
# folder, so it runs in the resolved folder with the inputs in in/. The hints
# are those that synthesis wrote for this netlist, and each of their stages
# gets the pad models appended, since a stage is read alone. Bond pads are
# deleted from the copy of the netlist: they sit on the port nets, have no
# logic and no partner in the RTL. Any exit but 0 fails the target.
eqcheck: $(FLOW_DIR)/detail_place/vcat_chip.odb tools/eqcheck/vcat_chip.job tools/eqcheck/pads.v
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_DIR)/in $(EQUIV_DIR)/out
	$(REFERENCE_TOOL) --top vcat_chip $(addprefix --lib ,$(EQUIV_REF_LIBS)) \
	  --findings $(EQUIV_DIR)/in/reference.findings -o $(EQUIV_DIR)/in/reference.v \
	  $(abspath $(RTL)) > $(EQUIV_DIR)/reference.log 2>&1
	test -s $(EQUIV_NETLIST)
	test -s $(EQUIV_HINTS)/hints.lec
	cp -r $(EQUIV_HINTS) $(EQUIV_DIR)/in/hints
	for stage in $(EQUIV_DIR)/in/hints/*.v; do cat tools/eqcheck/pads.v >> $$stage; done
	sed '/^ bondpad_70x70 /d' $(EQUIV_NETLIST) > $(EQUIV_DIR)/in/vcat_chip.v
	cp tools/eqcheck/pads.v $(EQUIV_DIR)/in/pads.v
	sed -e 's|@LIBERTY@|$(subst $(equiv_space),$(equiv_comma) ,$(strip $(EQUIV_LIBERTY)))|' \
	    -e 's|@THREADS@|$(EQUIV_THREADS)|' -e 's|@WALL_S@|$(EQUIV_WALL_S)|' \
	    tools/eqcheck/vcat_chip.job > $(EQUIV_DIR)/job.yaml
	cd "$$(readlink -f $(EQUIV_DIR))" && $(EQUIV_TOOL) --config job.yaml > out/stdout.log 2>&1; \
	  status=$$?; \
	  grep -h 'Verdict:' out/stdout.log | cut -c1-400; \
	  echo "eqcheck: exit $$status"; \
	  exit $$status
