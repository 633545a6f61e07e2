# Bench latency and throughput figures

.PHONY: check-bench-figures

# Run the bench's list with the in-order and map-out tests, then check its figures at every
# bank. The window and reference-case tests share one run, as in the sign-off design file.
FIGURES_BENCH_DIR = $(BUILD)/bench_figures
FIGURES_BENCH_TESTS = workload latency ordering full wrap ecc squash main_reset ring_reset window,cases random in_order,map_out

check-bench-figures: $(BENCH_TB)
	$(MAKE) --no-print-directory bench BENCH_DIR=$(abspath $(FIGURES_BENCH_DIR)) BENCH_TESTS="$(FIGURES_BENCH_TESTS)"
	python3 scripts/bench_figures.py $(FIGURES_BENCH_DIR)
