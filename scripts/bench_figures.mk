# Bench latency and throughput figures

.PHONY: check-bench-figures

# Run the bench's list with the in-order test, then check its figures at every bank.
# The window and reference-case tests share one run, as in the sign-off design file.
FIGURES_BENCH_DIR = $(BUILD)/bench_figures
FIGURES_BENCH_TESTS = workload latency ordering full wrap ecc squash main_reset ring_reset window,cases random in_order

# The bench runs from FIGURES_BENCH_SOURCES, a tree with rtl/ and tb/: this one,
# or the patched copy of a change, which takes the vector files of tests/ by a link
FIGURES_BENCH_SOURCES ?= .

check-bench-figures:
	@test -e $(FIGURES_BENCH_SOURCES)/tests || ln -s $(abspath tests) $(FIGURES_BENCH_SOURCES)/tests
	$(MAKE) -C $(FIGURES_BENCH_SOURCES) -f $(abspath tb/bench.mk) bench BUILD=$(abspath $(BUILD)) \
	  BENCH_DIR=$(abspath $(FIGURES_BENCH_DIR)) BENCH_TESTS="$(FIGURES_BENCH_TESTS)" FLOW_HOME=$(FLOW_HOME)
	python3 scripts/bench_figures.py $(FIGURES_BENCH_DIR)
