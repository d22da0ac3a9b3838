# ============================================================================
# signoff.mk                    Continuous integration and sign-off targets
# ============================================================================

SIGNOFF_OUT := $(BUILD)/signoff
CI_CORES    := $(shell nproc)
CI_CPUS     := 0-$(shell expr $(CI_CORES) - 1)

.PHONY: ci ci-bench ci-docs ci-parallel signoff

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

# Bench and mutants run beside the tile's and the top's flows. The runs are
# pinned by thread count; the CPU list is the whole machine, so the same
# command serves a smaller host.
ci: ci-docs model-test reset-sim
	$(MAKE) -j 3 --output-sync=target ci-parallel TILE_CPUS=$(CI_CPUS) TOP_CPUS=$(CI_CPUS)

ci-parallel: ci-bench ci-tile ci-top

# The tile's floorplan is built here, once, because both flows start from it
# in make sessions of their own.
ci-tile: $(TILE_FLOORPLAN)

ci-docs:
	for doc in doc/*.rst runs/*.rst checks/README.rst; do python3 -m docutils --halt=warning $$doc /dev/null || exit 1; done

ci-bench:
	signoff run signoff/tme_top.toml --only lock,design,bench,coverage,mutants -j 6 --out $(SIGNOFF_OUT)/tme_top.ci
	signoff run signoff/tme_tile.toml --only lock,design,bench,coverage,mutants -j 6 --out $(SIGNOFF_OUT)/tme_tile.ci

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

# Every level is rebuilt to GDS, the sign-off command runs on each, the
# project's own checks run with their bad-input twins, and the hand-off
# views of both levels are written last. Every step runs
# whatever an earlier one finds, and the target fails if any step failed.
# The chain and shift twins assert their own failure lines and pass. The
# other twins must end in failure with their check's verdict line, so that a
# twin that cannot run is not taken for one that caught its bad input.
OWN_CHECKS  := check-chains-tile check-chains-top check-chains-bad shift-sim-tile shift-sim-top shift-sim-bad \
               reset-sim check-stagger check-flat-timing check-ir check-floor-figures
OWN_FAILING := reset-sim-bad=RESET.SIM.FAIL check-stagger-bad=STAGGER.SS.FAIL check-flat-timing-bad=FLAT.FAIL \
               check-ir-bad=IR.TOTAL.FAIL check-floor-figures-bad=FIGURES.FAIL

signoff:
	$(MAKE) tile-gds tile-views
	$(MAKE) top-gds
	status=0; \
	signoff run signoff/tme_tile.toml -j $(THREADS) --out $(SIGNOFF_OUT)/tme_tile || status=1; \
	signoff run signoff/tme_top.toml -j $(THREADS) --out $(SIGNOFF_OUT)/tme_top || status=1; \
	for check in $(OWN_CHECKS); do \
	    $(MAKE) $$check || { echo "own check failed: $$check"; status=1; }; \
	done; \
	mkdir -p $(SIGNOFF_OUT)/bad; \
	for twin in $(OWN_FAILING); do \
	    check=$${twin%%=*}; \
	    if $(MAKE) $$check > $(SIGNOFF_OUT)/bad/$$check.log 2>&1; then \
	        echo "bad input passed: $$check"; status=1; \
	    elif ! grep -qE "$${twin#*=}" $(SIGNOFF_OUT)/bad/$$check.log; then \
	        echo "bad input ended without its verdict: $$check"; status=1; \
	    else \
	        echo "bad input failed as it must: $$check"; \
	    fi; \
	done; \
	$(MAKE) views || { echo "hand-off views failed"; status=1; }; \
	exit $$status
