# ============================================================================
# signoff.mk                    Continuous integration and sign-off targets
# ============================================================================

SIGNOFF_OUT := $(BUILD)/signoff

.PHONY: ci ci-bench ci-docs signoff

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

ci: ci-docs model-test ci-bench ci-tile ci-top-early

ci-docs:
	for doc in doc/*.rst; do python3 -m docutils --halt=warning $$doc /dev/null || exit 1; done

ci-bench:
	signoff run signoff/tme_top.toml --only lock,design,bench --out $(SIGNOFF_OUT)/tme_top.ci
	signoff run signoff/tme_tile.toml --only lock,design,bench --out $(SIGNOFF_OUT)/tme_tile.ci
