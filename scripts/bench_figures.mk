# Bench latency and throughput figures

.PHONY: check-bench-figures

# Run the changed design's bench (release 1.2, from the ECO's patched copy),
# then check its figures at every bank
ECO_BENCH_DIR = $(BUILD)/bench_eco
ECO_BENCH_TESTS = workload latency ordering full wrap ecc squash main_reset ring_reset window,cases random in_order

check-bench-figures: eco-sources
	$(MAKE) bench BUILD=$(BUILD) BENCH_DIR=$(ECO_BENCH_DIR) BENCH_TESTS="$(ECO_BENCH_TESTS)" \
	  BENCH_RTL="$(addprefix $(ECO_SRC)/,$(BENCH_RTL))" \
	  BENCH_SOURCES="$(addprefix $(ECO_SRC)/,$(BENCH_RTL) tb/fakeregfile_64x64.v tb/shakuhachi_tb.sv) $(BENCH_CELLS)" \
	  BENCH_DEPENDS="$(ECO_SRC)/applied"
	python3 scripts/bench_figures.py $(ECO_BENCH_DIR)
