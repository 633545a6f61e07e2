# Bench latency and throughput figures

.PHONY: check-bench-figures

# Run the bench, then check its figures at every bank
check-bench-figures:
	$(MAKE) bench BUILD=$(BUILD) BENCH_DIR=$(BENCH_DIR)
	python3 scripts/bench_figures.py $(BENCH_DIR)
