# ============================================================================
# checks.mk : the project's own checks on RTL and netlists
# ============================================================================
include tools/simulate.mk

CHECK_DIR      ?= build/checks
PYTHON         ?= python3
KIT_REF         = $(PDK_ROOT)/ihp-sg13g2/libs.ref
CELL_LIBERTY    = $(KIT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                  $(KIT_REF)/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
SRAM_NAMES      = RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist \
                  RM_IHPSG13_1P_256x32_c2_bm_bist
SRAM_MODELS     = $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
                  $(foreach name,$(SRAM_NAMES),$(KIT_REF)/sg13g2_sram/verilog/$(name).v)
PLACED_NETLIST ?= $(FLOW_DIR)/detail_place/vcat_chip.v
FINAL_NETLIST  ?= $(FLOW_DIR)/eco/vcat_chip.v
SYNTH_NETLIST  ?= $(FLOW_DIR)/synth/vcat_chip.v
SCAN_CHAINS    ?= $(FLOW_DIR)/scan/chains.txt

.PHONY: checks check-scan check-reset check-reset-netlist check-reset-placed check-shift-groups check-ir-shift \
        check-shift-skew check-hold-buffers

checks: check-reset check-reset-netlist check-reset-placed check-scan check-shift-groups check-ir-shift \
        check-shift-skew check-hold-buffers

# ----------------------------------------------------------------------------
# Cell models from Liberty
# ----------------------------------------------------------------------------
# $(1) output, $(2) netlist whose cells are modelled, or empty for all
define cell_models
	@mkdir -p $(dir $(1))
	$(PYTHON) scripts/liberty_cells.py $(addprefix --liberty ,$(CELL_LIBERTY)) \
	  $(if $(2),--netlist $(2)) $(addprefix --external ,$(SRAM_NAMES)) \
	  --empty bondpad_70x70 --empty 'sg13g2_Filler*' --empty sg13g2_Corner --output $(1)
endef

# $(1) command, $(2) log, $(3) line that the testbench prints last when it
# passes; a run that stops before that line fails, whatever its exit code
define run_check
	@start=$$SECONDS; \
	if $(1) > $(2) 2>&1 && grep -q '^$(3)$$' $(2); then \
	  echo "$(3) in $$((SECONDS - start)) s ($(2))"; \
	else \
	  grep -E '^(scan|reset|ERROR|FATAL)' $(2) | tail -20; \
	  echo "FAIL: $(3) not reached in $$((SECONDS - start)) s ($(2))"; \
	  exit 1; \
	fi
endef

# ----------------------------------------------------------------------------
# Scan shift, capture and unload on the placed netlist
# ----------------------------------------------------------------------------
check-scan: $(FLOW_DIR)/detail_place/vcat_chip.odb
	@mkdir -p $(CHECK_DIR)/scan
	$(call cell_models,$(CHECK_DIR)/scan/cells.sv,$(PLACED_NETLIST))
	$(PYTHON) scripts/scan_chains.py --chains $(SCAN_CHAINS) --netlist $(PLACED_NETLIST) \
	  --output $(CHECK_DIR)/scan/vcat_scan_chains.svh
	printf '%s\n' +incdir+$(CHECK_DIR)/scan $(CHECK_DIR)/scan/cells.sv $(SRAM_MODELS) \
	  $(PLACED_NETLIST) tb/vcat_scan_tb.sv > $(CHECK_DIR)/scan/files.f
	$(call run_check,$(call simulate_netlist,$(CHECK_DIR)/scan/files.f,vcat_scan_tb),$(CHECK_DIR)/scan/scan.log,SCAN SHIFT PASS)

# ----------------------------------------------------------------------------
# Outputs known after the pad reset, on RTL and on both netlists
# ----------------------------------------------------------------------------
check-reset:
	@mkdir -p $(CHECK_DIR)/reset
	$(call cell_models,$(CHECK_DIR)/reset/cells.sv,)
	printf '%s\n' $(CHECK_DIR)/reset/cells.sv $(SRAM_MODELS) $(RTL) tb/vcat_reset_tb.sv \
	  > $(CHECK_DIR)/reset/rtl.f
	$(call run_check,$(call simulate,$(CHECK_DIR)/reset/rtl.f,vcat_reset_tb),$(CHECK_DIR)/reset/rtl.log,RESET X CHECK PASS)

check-reset-netlist: $(SYNTH_NETLIST)
	@mkdir -p $(CHECK_DIR)/reset
	$(call cell_models,$(CHECK_DIR)/reset/cells_synth.sv,$(SYNTH_NETLIST))
	printf '%s\n' $(CHECK_DIR)/reset/cells_synth.sv $(SRAM_MODELS) $(SYNTH_NETLIST) \
	  tb/vcat_reset_tb.sv > $(CHECK_DIR)/reset/synth.f
	$(call run_check,$(call simulate_netlist,$(CHECK_DIR)/reset/synth.f,vcat_reset_tb),$(CHECK_DIR)/reset/synth.log,RESET X CHECK PASS)

check-reset-placed: $(FLOW_DIR)/detail_place/vcat_chip.odb
	@mkdir -p $(CHECK_DIR)/reset
	$(call cell_models,$(CHECK_DIR)/reset/cells_placed.sv,$(PLACED_NETLIST))
	printf '%s\n' $(CHECK_DIR)/reset/cells_placed.sv $(SRAM_MODELS) $(PLACED_NETLIST) \
	  tb/vcat_reset_tb.sv > $(CHECK_DIR)/reset/placed.f
	$(call run_check,$(call simulate_netlist,$(CHECK_DIR)/reset/placed.f,vcat_reset_tb),$(CHECK_DIR)/reset/placed.log,RESET X CHECK PASS)

# ----------------------------------------------------------------------------
# Scan flops on each shift edge, from the placed database
# ----------------------------------------------------------------------------
check-shift-groups: $(FLOW_DIR)/detail_place/vcat_chip.odb
	@mkdir -p $(CHECK_DIR)
	$(PLACE_ROUTE) scripts/check_shift_groups.tcl > $(CHECK_DIR)/shift_groups.log 2>&1 && \
	  grep -q '^check shift_groups: PASS$$' $(CHECK_DIR)/shift_groups.log || \
	  { tail -12 $(CHECK_DIR)/shift_groups.log; exit 1; }
	@grep -A6 '^Group gate' $(CHECK_DIR)/shift_groups.log

# ----------------------------------------------------------------------------
# Static IR drop at 1.25 times scan-shift power, on the routed design
# ----------------------------------------------------------------------------
# The ECO stage writes the final database with its parasitics
check-ir-shift: $(FLOW_DIR)/eco/vcat_chip.odb
	@mkdir -p $(CHECK_DIR)
	$(PLACE_ROUTE) scripts/ir_shift.tcl > $(CHECK_DIR)/ir_shift.log 2>&1 && \
	  test $$(grep -cE '^ir_shift: (VDD|VSS) worst drop .*, PASS$$' $(CHECK_DIR)/ir_shift.log) -eq 2 || \
	  { grep -E '^(ir_shift|Error|\[ERROR)' $(CHECK_DIR)/ir_shift.log | grep -v ' source on ' | tail -12; exit 1; }
	@grep -E '^ir_shift: (shift power|VDD|VSS)' $(CHECK_DIR)/ir_shift.log | grep -v ' source on '

# ----------------------------------------------------------------------------
# Clock skew in each shift group, after the clock tree stage
# ----------------------------------------------------------------------------
check-shift-skew: $(FLOW_DIR)/reports/cts.txt
	@grep -q '^check shift_skew: PASS ' $< || { grep '^check shift_skew' $< || echo "FAIL: no shift skew line in $<"; exit 1; }
	@sed -n '1,/^check shift_skew/p' $<

# ----------------------------------------------------------------------------
# Hold buffer area on the final database
# ----------------------------------------------------------------------------
HOLD_AREA_LIMIT ?= 10.0

check-hold-buffers: $(FLOW_DIR)/eco/vcat_chip.odb
	@line=$$(grep '^hold buffers ' $(FLOW_DIR)/reports/eco_timing.txt) || { echo "FAIL: no hold buffer line"; exit 1; }; \
	share=$$(echo "$$line" | sed -n 's/.* \([0-9.]*\) % of cell area.*/\1/p'); \
	test -n "$$share" || { echo "FAIL: unparsed line: $$line"; exit 1; }; \
	if awk -v share=$$share -v limit=$(HOLD_AREA_LIMIT) 'BEGIN { exit !(share < limit) }'; then \
	  echo "check hold_buffers: PASS $$share % of cell area, limit $(HOLD_AREA_LIMIT) %"; \
	else \
	  echo "check hold_buffers: FAIL $$share % of cell area, limit $(HOLD_AREA_LIMIT) %"; exit 1; \
	fi
