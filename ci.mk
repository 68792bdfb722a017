# ----------------------------------------------------------------------------
# ci.mk : continuous integration and full sign-off targets
# ----------------------------------------------------------------------------

SIGNOFF_CONFIG := signoff/$(BLOCK)_1200.toml

.PHONY: ci ci-bench signoff

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

# Every step runs whatever the others give, and the last line counts them.
ci:
	@passed=0; failed=0; \
	for step in ci-bench ci-flow checks; do \
	    echo "== $$step"; \
	    if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
	    else failed=$$((failed + 1)); echo "FAIL $$step"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# Bench, coverage and mutants on the RTL
ci-bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff_ci

# ----------------------------------------------------------------------------
# Sign-off from a clean checkout
# ----------------------------------------------------------------------------

# Every stage from scratch, the whole sign-off run, then the project's own
# checks, which read its timing, and the hand-off views. SIGNOFF_FLAGS may
# add --record or --release to the run.
SIGNOFF_FLAGS ?=
SIGNOFF_OUT   ?= build/signoff_full

signoff:
	rm -rf $(BUILD) build/checks build/clock_figures
	$(MAKE) final
	signoff run $(SIGNOFF_CONFIG) --out $(SIGNOFF_OUT) $(SIGNOFF_FLAGS); \
	status=$$?; \
	$(MAKE) checks || status=1; \
	$(MAKE) correlation SIGNOFF_TIMING=$(SIGNOFF_OUT) || status=1; \
	$(MAKE) check-margins SIGNOFF_TIMING=$(SIGNOFF_OUT) || status=1; \
	$(MAKE) clock-figures SIGNOFF_DIR=$(SIGNOFF_OUT) || status=1; \
	$(MAKE) views || status=1; \
	$(MAKE) compare-views SIGNOFF_TIMING=$(SIGNOFF_OUT) || status=1; \
	exit $$status
