# changes since release 1.0, as patches applied in order to one copy of the
# released sources, which stay as they are

ECO_PATCHES := eco/error_drop.patch eco/status_handover.patch
ECO_DIR := $(BUILD)/eco
ECO_SRC := $(ECO_DIR)/src
ECO_RELEASED := $(sort $(wildcard rtl/*.sv tb/*.sv tb/models/*.sv model/*.py))

.PHONY: eco-src eco-cases eco-bench eco-bench-release eco-bench-bad eco-bench-handover-before

eco-src: $(ECO_SRC)/applied

# any offset, fuzz or rejected hunk fails, since each patch must fit the
# files as the patches before it left them
$(ECO_SRC)/applied: $(ECO_PATCHES) $(ECO_RELEASED)
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -rp rtl tb model $(ECO_SRC)/
	rm -rf $(ECO_SRC)/model/__pycache__
	: > $(ECO_DIR)/patch.log
	@for patch in $(ECO_PATCHES); do \
	  echo "applying $$patch" >> $(ECO_DIR)/patch.log; \
	  patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -d $(ECO_SRC) \
	    -i $(abspath .)/$$patch > $(ECO_DIR)/patch.one 2>&1 \
	    || { cat $(ECO_DIR)/patch.one; echo "eco: $$patch does not apply"; exit 1; }; \
	  cat $(ECO_DIR)/patch.one >> $(ECO_DIR)/patch.log; \
	  if grep -Eiq 'offset|fuzz|reject|fail' $(ECO_DIR)/patch.one; then \
	    cat $(ECO_DIR)/patch.one; echo "eco: $$patch does not apply cleanly"; exit 1; fi; \
	done
	@cat $(ECO_DIR)/patch.log
	touch $@

# The patched model must leave every released case as it is, but for the
# lite test, whose drop phase now reads and clears ERROR bit 5, and the new
# drop, handover and drop_handover tests.
ECO_CASES_CHANGED := lite.hex drop.hex handover.hex drop_handover.hex

# The cases are generated aside and replace the folder only when they
# differ, so that a run that reads them meanwhile never finds it empty.
eco-cases: $(ECO_SRC)/applied
	new=$(ECO_SRC)/tests/cases.new.$$$$; rm -rf $$new; \
	$(PYTHON) $(ECO_SRC)/model/gen_cases.py --out $$new || { rm -rf $$new; exit 1; }; \
	if diff -rq $$new $(ECO_SRC)/tests/cases > /dev/null 2>&1; then rm -rf $$new; \
	else rm -rf $(ECO_SRC)/tests/cases; mv $$new $(ECO_SRC)/tests/cases; fi
	@status=0; \
	for file in $(ECO_SRC)/tests/cases/*.hex; do \
	  name=$$(basename $$file); \
	  if echo " $(ECO_CASES_CHANGED) " | grep -q " $$name "; then \
	    cmp -s $$file tests/cases/$$name && { echo "eco-cases: $$name is the same as released"; status=1; }; \
	  else \
	    cmp -s $$file tests/cases/$$name || { echo "eco-cases: $$name differs from the released case"; status=1; }; \
	  fi; \
	done; \
	for file in tests/cases/*.hex; do \
	  [ -e $(ECO_SRC)/tests/cases/$$(basename $$file) ] || { echo "eco-cases: $$file is no longer generated"; status=1; }; \
	done; \
	exit $$status
	@echo "eco-cases: only $(ECO_CASES_CHANGED) differ from the released cases"

# the bench's own rules, run inside the patched copy
ECO_BENCH_MAKE = $(MAKE) --no-print-directory -C $(ECO_SRC) -f $(CURDIR)/mk/bench.mk SHELL=/bin/bash PYTHON=$(PYTHON)
ECO_BENCH_TESTS = $(BENCH_TESTS) drop handover drop_handover

eco-bench: eco-cases
	mkdir -p $(ECO_DIR)/bench
	$(ECO_BENCH_MAKE) bench BENCH_DIR=$(abspath $(ECO_DIR))/bench BENCH_TESTS="$(ECO_BENCH_TESTS)"

# The released testbench and cases on the patched RTL. The lite test reads
# ERROR with all bits after operations were dropped, so it must fail there
# and every other run must pass.
ECO_RELEASE_MISSES := lite
ECO_RELEASE_DIR := $(ECO_DIR)/release-bench

eco-bench-release: $(ECO_SRC)/applied
	mkdir -p $(ECO_RELEASE_DIR)
	$(MAKE) --no-print-directory bench BENCH_DIR=$(ECO_RELEASE_DIR) \
	  BENCH_RTL="$(ECO_SRC)/rtl/kvpu_pkg.sv $(filter-out $(ECO_SRC)/rtl/kvpu_pkg.sv,$(sort $(wildcard $(ECO_SRC)/rtl/*.sv))) tb/models/fakeram7_256x32.sv tb/models/fakeram_256x128.sv" \
	  > $(ECO_RELEASE_DIR)/bench.out 2>&1 || true
	@grep -E '^[a-z/_]+ +(pass|FAIL) ' $(ECO_RELEASE_DIR)/bench.out | tee $(ECO_RELEASE_DIR)/results.txt
	@grep -h "BENCH FAIL" $(ECO_RELEASE_DIR)/logs/*.log | head -n 5 || true
	@failed=$$(awk '$$2 == "FAIL" { print $$1 }' $(ECO_RELEASE_DIR)/results.txt | tr '\n' ' ' | sed 's/ $$//'); \
	runs=$$(wc -l < $(ECO_RELEASE_DIR)/results.txt); \
	[ $$runs -eq $(words $(BENCH_TESTS) $(CLUSTER_BENCH_TESTS)) ] || { echo "eco-bench-release: $$runs runs reported"; exit 1; }; \
	[ "$$failed" = "$(ECO_RELEASE_MISSES)" ] || { echo "eco-bench-release: failed '$$failed', expected '$(ECO_RELEASE_MISSES)'"; exit 1; }; \
	echo "eco-bench-release: only $(ECO_RELEASE_MISSES) fails on the patched RTL, as expected"

# The drop test must fail on each broken copy of the patched RTL in
# tests/cases/eco_drop_bad: the clear winning over the setting, and the bit
# set a cycle early or a cycle late.
ECO_BAD_DIR := tests/cases/eco_drop_bad
ECO_BAD_CASES := $(basename $(notdir $(wildcard $(ECO_BAD_DIR)/*.patch)))

eco-bench-bad: eco-cases
	@[ -n "$(ECO_BAD_CASES)" ] || { echo "eco-bench-bad: no cases in $(ECO_BAD_DIR)"; exit 1; }
	@set -e; for case in $(ECO_BAD_CASES); do \
	  work=$(abspath $(ECO_DIR))/bad/$$case; rm -rf $$work; mkdir -p $$work/bench; \
	  cp -rp $(ECO_SRC)/rtl $(ECO_SRC)/tb $(ECO_SRC)/model $(ECO_SRC)/tests $$work/; \
	  patch -p1 --batch --fuzz=0 -d $$work -i $(abspath $(ECO_BAD_DIR))/$$case.patch > $$work/patch.log \
	    || { cat $$work/patch.log; exit 1; }; \
	  $(MAKE) --no-print-directory -C $$work -f $(CURDIR)/mk/bench.mk SHELL=/bin/bash \
	    BENCH_DIR=$$work/bench $$work/bench/obj/Vkvpu_tb > $$work/build.log 2>&1 \
	    || { tail -n 20 $$work/build.log; exit 1; }; \
	  (cd $$work && bench/obj/Vkvpu_tb +test=drop +period_ns=$(BENCH_PERIOD_NS)) > $$work/drop.log 2>&1 || true; \
	  grep -h "BENCH FAIL" $$work/drop.log | head -n 3 > $$work/failures.txt || true; \
	  if [ ! -s $$work/failures.txt ] || [ "$$(grep -v '^- ' $$work/drop.log | tail -n 1)" = "BENCH PASS" ]; then \
	    tail -n 5 $$work/drop.log; echo "eco-bench-bad: the drop test passed $$case"; exit 1; fi; \
	  echo "eco-bench-bad: $$case fails the drop test:"; cat $$work/failures.txt; \
	done

# The handover test must fail on the patched copy with the released AXI4
# port, which lacks the mend, in each sub-case and only in the checks of the
# window between the first response and the second. ECO_BEFORE_PORT names
# the port that replaces the patched one.
ECO_BEFORE_PORT ?= rtl/kvpu_axi_port.sv
ECO_BEFORE_DIR := $(ECO_DIR)/handover-before
ECO_HANDOVER_CASES := r_ar r_aw b_ar b_aw

eco-bench-handover-before: eco-cases
	@[ -f "$(ECO_BEFORE_PORT)" ] || { echo "eco-bench-handover-before: no port at '$(ECO_BEFORE_PORT)'"; exit 1; }
	@work=$(abspath $(ECO_BEFORE_DIR)); log=$$work/handover.log; \
	rm -rf $$work; mkdir -p $$work/bench; \
	cp -rp $(ECO_SRC)/rtl $(ECO_SRC)/tb $(ECO_SRC)/model $(ECO_SRC)/tests $$work/; \
	cp $(ECO_BEFORE_PORT) $$work/rtl/kvpu_axi_port.sv; \
	$(MAKE) --no-print-directory -C $$work -f $(CURDIR)/mk/bench.mk SHELL=/bin/bash \
	  BENCH_DIR=$$work/bench $$work/bench/obj/Vkvpu_tb > $$work/build.log 2>&1 \
	  || { tail -n 20 $$work/build.log; echo "eco-bench-handover-before: the bench does not build"; exit 1; }; \
	code=0; (cd $$work && bench/obj/Vkvpu_tb +test=handover +period_ns=$(BENCH_PERIOD_NS)) > $$log 2>&1 || code=$$?; \
	status=0; \
	[ $$code -eq 0 ] || { echo "eco-bench-handover-before: the simulator exited with code $$code"; status=1; }; \
	last=$$(grep -v '^- ' $$log | tail -n 1); \
	echo "$$last" | grep -Eq '^BENCH FAIL [0-9]+ of [0-9]+ checks failed$$' \
	  || { echo "eco-bench-handover-before: the run ended with '$$last'"; status=1; }; \
	for case in $(ECO_HANDOVER_CASES); do \
	  failed=$$(sed -nE "s/^SUMMARY handover $$case: [0-9]+ checks, ([0-9]+) failed$$/\1/p" $$log); \
	  if [ -z "$$failed" ]; then echo "eco-bench-handover-before: no verdict for $$case"; status=1; \
	  elif [ $$failed -eq 0 ]; then echo "eco-bench-handover-before: $$case passed"; status=1; \
	  else echo "eco-bench-handover-before: $$case fails $$failed checks:"; grep "^BENCH FAIL handover $$case: " $$log || true; fi; \
	done; \
	other=$$(grep 'BENCH FAIL' $$log | grep -Ev -e 'before the second response' -e '^BENCH FAIL [0-9]+ of [0-9]+ checks failed$$' || true); \
	[ -z "$$other" ] || { echo "$$other"; echo "eco-bench-handover-before: failures other than an early idle interrupt"; status=1; }; \
	[ $$status -ne 0 ] || echo "eco-bench-handover-before: every sub-case fails on $(ECO_BEFORE_PORT), by an early idle interrupt only"; \
	exit $$status

# The layers that each ECO changed against its released layout, with M8, M9
# and their vias held and the supply nets unchanged; with ECO_LAYERS_DRC_a or
# _b naming sign-off output folders, the windows with a change are held
# against the windows that their DRC runs drew.
ECO_LAYERS_DIR := $(ECO_DIR)/layers
ECO_LAYERS_BAD := tests/cases/eco_layers_bad
ECO_LAYERS_DRC_a ?=
ECO_LAYERS_DRC_b ?=

.PHONY: eco-layers test-eco-layers

test-eco-layers:
	@mkdir -p $(ECO_LAYERS_DIR)
	@python3 scripts/eco_layers.py --before $(ECO_LAYERS_BAD)/before.def --after $(ECO_LAYERS_BAD)/good.def \
	  > $(ECO_LAYERS_DIR)/good.out 2>&1 || { cat $(ECO_LAYERS_DIR)/good.out; echo "FAIL test-eco-layers: the good case failed"; exit 1; }
	@for case in bad unknown_via before; do \
	  if python3 scripts/eco_layers.py --before $(ECO_LAYERS_BAD)/before.def --after $(ECO_LAYERS_BAD)/$$case.def \
	       > $(ECO_LAYERS_DIR)/$$case.out 2>&1; then \
	    cat $(ECO_LAYERS_DIR)/$$case.out; echo "FAIL test-eco-layers: $$case.def passed"; exit 1; fi; \
	  grep '^FAIL' $(ECO_LAYERS_DIR)/$$case.out; \
	done > $(ECO_LAYERS_DIR)/bad.fails
	@diff -u $(ECO_LAYERS_BAD)/expected_failures.txt $(ECO_LAYERS_DIR)/bad.fails \
	  || { echo "FAIL test-eco-layers: the check failed otherwise than expected"; exit 1; }
	@echo "PASS test-eco-layers: the check failed on $(ECO_LAYERS_BAD) as expected and passed its good case"

eco-layers: test-eco-layers
	@status=0; \
	python3 scripts/eco_layers.py --before $(BUILD)/kvpu_top/final/kvpu_top.def \
	  --after $(BUILD)/kvpu_top_m1/final/kvpu_top.def --json $(ECO_LAYERS_DIR)/a.json \
	  $(if $(ECO_LAYERS_DRC_a),--drc $(ECO_LAYERS_DRC_a)) | tee $(ECO_LAYERS_DIR)/a.rpt || status=1; \
	python3 scripts/eco_layers.py --before $(BUILD)/kvpu_top_revb/final/kvpu_top.def \
	  --after $(BUILD)/kvpu_top_revb_m1/final/kvpu_top.def --json $(ECO_LAYERS_DIR)/b.json \
	  $(if $(ECO_LAYERS_DRC_b),--drc $(ECO_LAYERS_DRC_b)) | tee $(ECO_LAYERS_DIR)/b.rpt || status=1; \
	exit $$status

# revision A's ECO: the changed nets' wires over the cells and macros of the
# spine and the lower clusters, with the taken spares highlighted
.PHONY: pictures-eco
pictures-eco: eco-layers $(SPARES_M1_TAKEN)
	python3 -c "import json, sys; print('\n'.join(json.load(open(sys.argv[1]))['nets']))" \
	  $(ECO_LAYERS_DIR)/a.json > $(ECO_LAYERS_DIR)/a_nets.txt
	LAYOUT_LEFS="$$($(kvpu_top_ORFS_FINAL) print-TECH_LEF print-SC_LEF print-ADDITIONAL_LEFS | sed 's/^[A-Z_]*: //')" \
	LAYOUT_DEF=$(BUILD)/kvpu_top_m1/final/kvpu_top.def LAYOUT_PICTURE=$(ECO_LAYERS_DIR)/eco_a.png \
	ECO_NETS=$(ECO_LAYERS_DIR)/a_nets.txt ECO_SPARES=$(SPARES_M1_TAKEN) \
	QT_QPA_PLATFORM=offscreen $(LAYOUT_VIEWER) -exit -no_init flow/pictures/eco.tcl
	klayout -b -rd source=$(ECO_LAYERS_DIR)/eco_a.png -rd target=doc/images/kvpu_top_eco_m1.png \
	  -rd width=$(DOC_PICTURE_WIDTH) -r flow/scripts/scale_picture.py
