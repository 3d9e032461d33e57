# Release 1.2 bench runs: the patched copy, release 1.1's RTL under the patched tests, and mutants of STATUS.busy

ECO_BENCH_DIR := build/eco_bench

# the copy's RTL without its top, and the runs that its design.json lists
eco_bench_rtl = $(filter-out $(1)/rtl/plane_setup.sv,$(wildcard $(1)/rtl/*.sv)) $(wildcard $(1)/rtl/models/*.sv)
eco_bench_tests = $(shell $(PYTHON) -c 'import json, sys; \
	print(" ".join(arg[6:] for arg in json.load(open(sys.argv[1]))["bench"]["plusargs"] if arg.startswith("+test=")))' \
	$(1)/design.json)

.PHONY: eco-bench eco-bench-on-base eco-bench-or-terms

# Whole patched bench
eco-bench: BENCH_TB = $(ECO_COPY)/tb
eco-bench: patched
	$(call bench_build,$(ECO_BENCH_DIR)/patched,$(ECO_COPY)/rtl/plane_setup.sv,$(call eco_bench_rtl,$(ECO_COPY)))
	tests="$(call eco_bench_tests,$(ECO_COPY))"; \
	test -n "$$tests" || { echo "FAIL: no runs in $(ECO_COPY)/design.json"; exit 1; }; \
	status=0; \
	for test in $$tests; do \
		$(call bench_run,$(ECO_BENCH_DIR)/patched,$$test,+verilator+seed+1,$(ECO_BENCH_DIR)/patched/$$test.log,); \
	done; \
	exit $$status

# New and changed checks on release 1.1's RTL
# Each line is a run and the start of the message by which the check must fail there. Any other error in these runs
# fails the target, so that a check is seen failing by its own message and not behind another.
define ECO_BASE_CHECKS
config|config, ID: register 000 reads 50530001
config|config, ID after a write: register 000 reads 50530001
config|config: a sequential byte read of ID gives 50530001
latency|latency, busy with four tags announced and the lanes idle:
fabric_reset|fabric_reset, STATUS after the first copy:
busy|busy, one tag announced and nothing else inside:
busy|busy, plane of a released tag held at port 0:
busy|busy, zero plane of an illegal request held at port 1:
busy|busy, fall after the last release:
endef
export ECO_BASE_CHECKS

# ECO_BASE_COPY=build/patched points the target at the patched RTL, where it must fail
ECO_BASE_COPY ?= $(ECO_BASE_TESTS)
ECO_BASE_DIR = $(ECO_BENCH_DIR)/base_checks/$(notdir $(ECO_BASE_COPY))

eco-bench-on-base: BENCH_TB = $(ECO_BASE_COPY)/tb
eco-bench-on-base: patched-tests-on-base
	$(call bench_build,$(ECO_BASE_DIR),$(ECO_BASE_COPY)/rtl/plane_setup.sv,$(call eco_bench_rtl,$(ECO_BASE_COPY)))
	status=0; \
	for test in $$(echo "$$ECO_BASE_CHECKS" | cut -d'|' -f1 | sort -u); do \
		log=$(ECO_BASE_DIR)/$$test.log; \
		$(ECO_BASE_DIR)/obj/bench +verilator+seed+1 +test=$$test +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1 || true; \
		if grep -qx 'BENCH PASS' $$log || ! grep -q '^BENCH FAIL' $$log || grep -q '%Error' $$log; then \
			echo "FAIL: the $$test run passed, crashed or did not finish (log $$log)"; status=1; \
		fi; \
		grep '^ERROR' $$log > $$log.errors || true; \
		while read -r line; do \
			known=0; \
			while IFS='|' read -r check message; do \
				if [ "$$check" = "$$test" ] && [[ "$$line" == *"test $$test: $$message"* ]]; then known=1; fi; \
			done <<< "$$ECO_BASE_CHECKS"; \
			if [ $$known = 0 ]; then echo "unexpected: $$line"; status=1; fi; \
		done < $$log.errors; \
	done; \
	while IFS='|' read -r test message; do \
		if grep -qF "test $$test: $$message" $(ECO_BASE_DIR)/$$test.log; then \
			echo "fails as expected: $$test: $$message"; \
		else \
			echo "NOT FAILED: $$test: $$message"; status=1; \
		fi; \
	done <<< "$$ECO_BASE_CHECKS"; \
	exit $$status

# Mutants of the OR behind STATUS.busy
# Each copy of the patched top drops one group of terms. A copy that the edit left unchanged fails the target.
ECO_OR_DIR := $(ECO_BENCH_DIR)/or_terms
ECO_OR_MUTANTS := no_crossbar no_tags no_old_terms
ECO_OR_SED_no_crossbar := s/ | crossbar_busy//
ECO_OR_SED_no_tags := s/ | (tags_in_use != 6.d0)//
ECO_OR_SED_no_old_terms := s/stage_busy | constants_busy | (|lane_busy) | store_busy | //

eco-bench-or-terms: BENCH_TB = $(ECO_COPY)/tb
eco-bench-or-terms: patched
	status=0; \
	tests="$(call eco_bench_tests,$(ECO_COPY))"; \
	test -n "$$tests" || { echo "FAIL: no runs in $(ECO_COPY)/design.json"; exit 1; }; \
	for mutant in $(ECO_OR_MUTANTS); do \
		dir=$(ECO_OR_DIR)/$$mutant; \
		mkdir -p $$dir; \
		case $$mutant in \
			no_crossbar) edit='$(ECO_OR_SED_no_crossbar)';; \
			no_tags) edit='$(ECO_OR_SED_no_tags)';; \
			no_old_terms) edit='$(ECO_OR_SED_no_old_terms)';; \
		esac; \
		sed "/assign core_busy =/$$edit" $(ECO_COPY)/rtl/plane_setup.sv > $$dir/plane_setup.sv; \
		if cmp -s $(ECO_COPY)/rtl/plane_setup.sv $$dir/plane_setup.sv; then \
			echo "FAIL: the $$mutant edit changed nothing"; status=1; continue; \
		fi; \
		echo "$$mutant: $$(grep -m1 'assign core_busy =' $$dir/plane_setup.sv | sed 's/^ *//')"; \
		$(MAKE) --no-print-directory eco-bench-or-one ECO_OR_ONE=$$mutant ECO_OR_TESTS="$$tests" || status=1; \
	done; \
	exit $$status

# one mutant: built and run through every test; caught when some run fails by a bench check
.PHONY: eco-bench-or-one
eco-bench-or-one: BENCH_TB = $(ECO_COPY)/tb
eco-bench-or-one:
	$(call bench_build,$(ECO_OR_DIR)/$(ECO_OR_ONE),$(ECO_OR_DIR)/$(ECO_OR_ONE)/plane_setup.sv,$(call eco_bench_rtl,$(ECO_COPY)))
	caught=0; \
	for test in $(ECO_OR_TESTS); do \
		log=$(ECO_OR_DIR)/$(ECO_OR_ONE)/$$test.log; \
		$(ECO_OR_DIR)/$(ECO_OR_ONE)/obj/bench +verilator+seed+1 +test=$$test +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1 || true; \
		if grep -q '^ERROR' $$log && ! grep -qx 'BENCH PASS' $$log; then \
			echo "caught $(ECO_OR_ONE) by $$test: $$(grep -m1 '^ERROR' $$log)"; caught=1; \
		fi; \
	done; \
	if [ $$caught = 0 ]; then echo "NOT CAUGHT $(ECO_OR_ONE)"; exit 1; fi
