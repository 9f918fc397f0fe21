# IR feed points of the top: one at each bump of the integration notes' array,
# on the nearest M9 strap of the bump's net

BUMP_SOURCES := signoff/kvpu_top.bumps.toml
BUMP_DEF ?= $(BUILD)/kvpu_top/final/kvpu_top.def

.PHONY: bump-sources bump-sources-check test-bump-sources

bump-sources: test-bump-sources
	python3 scripts/bump_sources.py --def $(BUMP_DEF) --out $(BUMP_SOURCES)

# the committed feed points must be those of the routed top
bump-sources-check: test-bump-sources
	@mkdir -p $(BUILD)/power
	python3 scripts/bump_sources.py --def $(BUMP_DEF) --out $(BUILD)/power/bumps.toml
	@diff -u $(BUMP_SOURCES) $(BUILD)/power/bumps.toml \
	  || { echo "$(BUMP_SOURCES) is not that of the routed top: make bump-sources"; exit 1; }

test-bump-sources:
	@if python3 scripts/bump_sources.py --def tests/cases/bump_sources_bad/bad.def --out /dev/null \
	    > $(BUILD)/bump_sources_bad.out 2>&1; then \
	  echo "bump_sources passed a grid whose pads miss their straps"; exit 1; fi
	@grep -q 'covers no' $(BUILD)/bump_sources_bad.out || { cat $(BUILD)/bump_sources_bad.out; \
	  echo "bump_sources failed otherwise than expected"; exit 1; }
	@echo "bump_sources failed as expected"
