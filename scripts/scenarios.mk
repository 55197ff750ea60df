# ============================================================================
# scenarios.mk : long testbench runs on the RTL
# ============================================================================
SCENARIO_DIR  ?= build/scenarios
SCENARIOS     ?= lcas_source receive_resets sink_changes realign realign_v5

# Same sources and core clock period as the sign-off bench
design_field   = $(shell $(PYTHON) -c "import json; print($(1))" 2>/dev/null)
DESIGN_FILES  := $(call design_field,' '.join(json.load(open('design.json'))['files']))
BENCH_FILES   := $(call design_field,' '.join(json.load(open('design.json'))['bench']['files']))
CORE_PERIOD   := $(call design_field,json.load(open('design.json'))['clocks'][0]['period_ns'])

.PHONY: scenarios

scenarios: $(addprefix $(SCENARIO_DIR)/,$(addsuffix .pass,$(SCENARIOS)))

# ----------------------------------------------------------------------------
# Two-state bench build
# ----------------------------------------------------------------------------
$(eval $(call stamp,scenario_bench,design.json $(DESIGN_FILES) $(BENCH_FILES) scripts/scenarios.mk tools/simulate.mk))

$(SCENARIO_DIR)/obj/bench: $(FLOW_DIR)/stamps/scenario_bench.sum
	@test -n "$(DESIGN_FILES)" -a -n "$(BENCH_FILES)" -a -n "$(CORE_PERIOD)" || { echo "FAIL: design.json not read"; exit 1; }
	@mkdir -p $(SCENARIO_DIR)
	$(call cell_models,$(SCENARIO_DIR)/cells.sv,)
	printf '%s\n' $(SCENARIO_DIR)/cells.sv $(SRAM_MODELS) $(DESIGN_FILES) $(BENCH_FILES) > $(SCENARIO_DIR)/files.f
	$(call build_bench,$(SCENARIO_DIR)/files.f,vcat_tb,$(SCENARIO_DIR)/obj) > $(SCENARIO_DIR)/build.log 2>&1 \
	  || { tail -20 $(SCENARIO_DIR)/build.log; exit 1; }

# ----------------------------------------------------------------------------
# One run a scenario
# ----------------------------------------------------------------------------
# A run passes when its last line, ahead of the simulator's closing report,
# is BENCH PASS and no line reports a failure or a simulator error.
$(SCENARIO_DIR)/%.pass: $(SCENARIO_DIR)/obj/bench
	@rm -f $@
	@start=$$SECONDS; \
	$(SCENARIO_DIR)/obj/bench +test=$* +period_ns=$(CORE_PERIOD) > $(SCENARIO_DIR)/$*.log 2>&1; \
	last=$$(grep -v '^- ' $(SCENARIO_DIR)/$*.log | tail -n 1); \
	if [ "$$last" = "BENCH PASS" ] && ! grep -qE '^(BENCH FAIL|BENCH ERROR|%Error)' $(SCENARIO_DIR)/$*.log; then \
	  echo "scenario $*: BENCH PASS in $$((SECONDS - start)) s" | tee $@; \
	else \
	  grep -E '^(BENCH|%Error)' $(SCENARIO_DIR)/$*.log | head -20; \
	  echo "FAIL: scenario $* after $$((SECONDS - start)) s ($(SCENARIO_DIR)/$*.log)"; \
	  exit 1; \
	fi
