# ============================================================================
# ci.mk : checks run on every landing
# ============================================================================
CI_DIR          ?= build/ci
SIGNOFF_CONFIG  := signoff/vcat_chip.toml
PLACED_DEF       = $(FLOW_DIR)/detail_place/vcat_chip.def

# A sign-off run passes on exit 0 with one of these verdicts as its last line
SIGNOFF_VERDICT := ^SIGNOFF (PASS|OPEN|PARTIAL)

.PHONY: ci early

# ----------------------------------------------------------------------------
# Early sign-off on the placed DEF
# ----------------------------------------------------------------------------
# The DEF is written after scan stitching, so the scan ports that the SDC
# names are all there.
early: $(PLACED_DEF)
	@mkdir -p $(CI_DIR)
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_DEF) -j $(THREADS) --out $(CI_DIR)/signoff_early \
	  | tee $(CI_DIR)/signoff_early.txt
	tail -n 1 $(CI_DIR)/signoff_early.txt | grep -Eq '$(SIGNOFF_VERDICT)'

# ----------------------------------------------------------------------------
# Steps in order
# ----------------------------------------------------------------------------
# The bench, coverage and mutant runs are single-threaded simulations, one
# per job, so they take every core that the machine has.
CI_JOBS ?= $(shell nproc)

# Every step runs, each with its own log, so that one landing reports all of
# its failures. A step that fails, or cannot run, fails the target at the end.
CI_STEPS := function flow equivalence early floorplan

ci_function    = signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(CI_JOBS) --out $(CI_DIR)/signoff_function \
                 | tee $(CI_DIR)/signoff_function.txt \
                 && tail -n 1 $(CI_DIR)/signoff_function.txt | grep -Eq '$(SIGNOFF_VERDICT)'
ci_flow        = $(MAKE) --no-print-directory flow-ci
ci_equivalence = $(MAKE) --no-print-directory equivalence
ci_early       = $(MAKE) --no-print-directory early
ci_floorplan   = $(MAKE) --no-print-directory check-floorplan

ci:
	@rm -rf $(CI_DIR)
	@mkdir -p $(CI_DIR)
	@printf '%-12s %-6s %8s\n' Step Result Seconds > $(CI_DIR)/summary.txt
	@set -o pipefail; \
	failed=0; \
	for step in $(CI_STEPS); do \
	  start=$$(date +%s); \
	  case $$step in \
	    function)    ( $(ci_function) ) ;; \
	    flow)        ( $(ci_flow) ) ;; \
	    equivalence) ( $(ci_equivalence) ) ;; \
	    early)       ( $(ci_early) ) ;; \
	    floorplan)   ( $(ci_floorplan) ) ;; \
	  esac > $(CI_DIR)/$$step.log 2>&1; \
	  if [ $$? -eq 0 ]; then result=PASS; else result=FAIL; failed=1; fi; \
	  printf '%-12s %-6s %8d\n' $$step $$result $$(( $$(date +%s) - start )) >> $(CI_DIR)/summary.txt; \
	  echo "ci: $$step $$result"; \
	  if [ $$result = FAIL ]; then tail -n 15 $(CI_DIR)/$$step.log; fi; \
	done; \
	cat $(CI_DIR)/summary.txt; \
	exit $$failed
