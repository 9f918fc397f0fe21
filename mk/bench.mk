# testbench: generated cases and the Verilator runs

BENCH_DIR ?= build/bench
BENCH_TOP := kvpu_tb
BENCH_TESTS := alu mac enable memory move axi lite reset_core reset_lite reset_both workload
BENCH_PERIOD_NS := 0.847
BENCH_BUILD_JOBS ?= 4
PYTHON ?= python3

# the sign-off command supplies the clock-gate cell; local runs take the own model
BENCH_ICG_MODEL ?= tb/models/ICGx2_ASAP7_75t_L.sv

BENCH_RTL := rtl/kvpu_pkg.sv $(filter-out rtl/kvpu_pkg.sv,$(sort $(wildcard rtl/*.sv))) \
	tb/models/fakeram7_256x32.sv tb/models/fakeram_256x128.sv
BENCH_SOURCES := $(BENCH_RTL) $(BENCH_ICG_MODEL) tb/kvpu_tb.sv
BENCH_BINARY := $(BENCH_DIR)/obj/V$(BENCH_TOP)

.PHONY: cases cases-check bench

cases:
	$(PYTHON) model/gen_cases.py --out tests/cases

cases-check:
	rm -rf $(BENCH_DIR)/cases
	$(PYTHON) model/gen_cases.py --out $(BENCH_DIR)/cases
	@status=0; \
	for file in $(BENCH_DIR)/cases/*.hex; do \
		cmp -s $$file tests/cases/$$(basename $$file) || { echo "cases: tests/cases/$$(basename $$file) differs from a fresh generation"; status=1; }; \
	done; \
	for file in tests/cases/*.hex; do \
		[ -e $(BENCH_DIR)/cases/$$(basename $$file) ] || { echo "cases: $$file is no longer generated"; status=1; }; \
	done; \
	exit $$status

$(BENCH_ICG_MODEL):
	@echo "bench: no model of ICGx2_ASAP7_75t_L at $@ (set BENCH_ICG_MODEL)" >&2
	@exit 1

$(BENCH_BINARY): $(BENCH_SOURCES)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY -Wno-TIMESCALEMOD \
		--top-module $(BENCH_TOP) -j $(BENCH_BUILD_JOBS) --Mdir $(BENCH_DIR)/obj $(BENCH_SOURCES)

# the cluster's own testbench, on its ports alone
CLUSTER_BENCH_TOP := kvpu_cluster_tb
CLUSTER_BENCH_TESTS := sanity reset
CLUSTER_BENCH_SOURCES := $(BENCH_RTL) $(BENCH_ICG_MODEL) tb/kvpu_cluster_tb.sv
CLUSTER_BENCH_BINARY := $(BENCH_DIR)/cluster_obj/V$(CLUSTER_BENCH_TOP)

$(CLUSTER_BENCH_BINARY): $(CLUSTER_BENCH_SOURCES)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY -Wno-TIMESCALEMOD \
		--top-module $(CLUSTER_BENCH_TOP) -j $(BENCH_BUILD_JOBS) --Mdir $(BENCH_DIR)/cluster_obj $(CLUSTER_BENCH_SOURCES)

# each run passes when its log ends with BENCH PASS, ahead of the simulator's own
# closing report, and holds no failure or error
BENCH_RUNS := $(addprefix top/,$(BENCH_TESTS)) $(addprefix cluster/,$(CLUSTER_BENCH_TESTS))

bench: $(BENCH_BINARY) $(CLUSTER_BENCH_BINARY)
	@mkdir -p $(BENCH_DIR)/logs
	@status=0; \
	for run in $(BENCH_RUNS); do \
		test=$${run#*/}; \
		if [ $${run%%/*} = top ]; then binary=$(BENCH_BINARY); log=$(BENCH_DIR)/logs/$$test.log; name=$$test; \
		else binary=$(CLUSTER_BENCH_BINARY); log=$(BENCH_DIR)/logs/cluster_$$test.log; name=$$run; fi; \
		start=$$(date +%s.%N); \
		code=0; $$binary +test=$$test +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1 || code=$$?; \
		seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
		if [ $$code -eq 0 ] && [ "$$(grep -v '^- ' $$log | tail -n 1)" = "BENCH PASS" ] && \
			! grep -q -e "BENCH FAIL" -e "%Error" -e "Assertion failed" $$log; then \
			result=pass; else result=FAIL; status=1; fi; \
		printf "%-14s %-5s %6.2f s  %s\n" $$name $$result $$seconds \
			"$$(grep -h -e '^FIGURE [a-z_]*per' -e '^MISS' $$log | tr '\n' ' ')"; \
	done; \
	exit $$status

# the same runs at other lane counts, from a copy of the package with LANES changed
BENCH_LANES_SWEEP ?= 4 6 7 8

.PHONY: bench-lanes

bench-lanes:
	@status=0; \
	for lanes in $(BENCH_LANES_SWEEP); do \
		dir=$(BENCH_DIR)/lanes$$lanes; \
		rm -rf $$dir; mkdir -p $$dir/logs; \
		sed 's/localparam int LANES = [0-9]*;/localparam int LANES = '$$lanes';/' rtl/kvpu_pkg.sv > $$dir/kvpu_pkg.sv; \
		grep -q "LANES = $$lanes;" $$dir/kvpu_pkg.sv || { echo "bench-lanes: LANES not set in the package copy"; exit 1; }; \
		KVPU_PACKAGE=$$dir/kvpu_pkg.sv $(PYTHON) model/gen_cases.py --out $$dir/tests/cases || exit 1; \
		verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY -Wno-TIMESCALEMOD \
			--top-module $(BENCH_TOP) -j $(BENCH_BUILD_JOBS) --Mdir $$dir/obj \
			$$dir/kvpu_pkg.sv $(filter-out rtl/kvpu_pkg.sv,$(BENCH_SOURCES)) > $$dir/build.log 2>&1 || \
			{ echo "bench-lanes: LANES $$lanes does not build, see $$dir/build.log"; exit 1; }; \
		for test in $(BENCH_TESTS); do \
			log=$$dir/logs/$$test.log; \
			code=0; (cd $$dir && obj/V$(BENCH_TOP) +test=$$test +period_ns=$(BENCH_PERIOD_NS)) > $$log 2>&1 || code=$$?; \
			if [ $$code -eq 0 ] && [ "$$(grep -v '^- ' $$log | tail -n 1)" = "BENCH PASS" ] && \
				! grep -q -e "BENCH FAIL" -e "%Error" -e "Assertion failed" $$log; then \
				result=pass; else result=FAIL; status=1; fi; \
			printf "LANES %s %-12s %-5s %s\n" $$lanes $$test $$result "$$(grep -h '^FIGURE [a-z_]*per' $$log | tr '\n' ' ')"; \
		done; \
	done; \
	exit $$status
