# Top-level testbench build and runs

BENCH_DIR ?= build/bench
BENCH_JOBS ?= 4
BENCH_TESTS := workload latency ordering full wrap ecc squash main_reset ring_reset window cases random
BENCH_SEED ?= 1

BENCH_RTL = rtl/shakuhachi_pkg.sv $(sort $(wildcard rtl/lib/*.sv)) $(sort $(wildcard rtl/bank/*.sv)) \
            $(sort $(wildcard rtl/spine/*.sv)) rtl/shakuhachi.sv
BENCH_MODELS = tb/fakeregfile_64x64.v $(BENCH_CELLS)
BENCH_CELLS ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
BENCH_SOURCES = $(BENCH_RTL) $(BENCH_MODELS) tb/shakuhachi_tb.sv
BENCH_DEPENDS = $(BENCH_RTL) tb/fakeregfile_64x64.v tb/shakuhachi_tb.sv
BENCH_BINARY = $(BENCH_DIR)/obj/Vshakuhachi_tb

.PHONY: bench bench-build bench-one

bench-build: $(BENCH_BINARY)

$(BENCH_BINARY): $(BENCH_DEPENDS)
	@test -f "$(BENCH_CELLS)" || { echo "clock-gate cell model not found: $(BENCH_CELLS) (set FLOW_HOME)"; exit 1; }
	@mkdir -p $(BENCH_DIR)
	verilator --binary --timing --top-module shakuhachi_tb -Wno-fatal -Wno-lint -Wno-style \
	  --build-jobs $(BENCH_JOBS) -Mdir $(BENCH_DIR)/obj $(BENCH_SOURCES) > $(BENCH_DIR)/build.log 2>&1 \
	  || { tail -40 $(BENCH_DIR)/build.log; exit 1; }

# Run every test from the project root and count the results
bench: $(BENCH_BINARY)
	@passed=0; failed=0; total=0; \
	for test in $(BENCH_TESTS); do \
	  args="+test=$$test"; \
	  if [ "$$test" = random ]; then args="$$args +seed=$(BENCH_SEED)"; fi; \
	  start=$$(date +%s%N); \
	  $(BENCH_BINARY) $$args > $(BENCH_DIR)/$$test.log 2>&1; \
	  finish=$$(date +%s%N); \
	  ms=$$(( (finish - start) / 1000000 )); \
	  total=$$((total + ms)); \
	  if [ "$$(grep -v '^- ' $(BENCH_DIR)/$$test.log | tail -n 1)" = "BENCH PASS" ] \
	     && ! grep -q -e 'BENCH FAIL' -e '%Error' $(BENCH_DIR)/$$test.log; then \
	    passed=$$((passed + 1)); echo "PASS $$test ($$ms ms)"; \
	  else \
	    failed=$$((failed + 1)); echo "FAIL $$test ($$ms ms): $$(grep -m 1 'BENCH ERROR' $(BENCH_DIR)/$$test.log)"; \
	  fi; \
	done; \
	echo "simulation took $$total ms in all"; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

bench-one: $(BENCH_BINARY)
	@test -n "$(TEST)" || { echo "usage: make bench-one TEST=name"; exit 1; }
	$(BENCH_BINARY) +test=$(TEST) +seed=$(BENCH_SEED) 2>&1 | tee $(BENCH_DIR)/$(TEST).log
	@grep -v '^- ' $(BENCH_DIR)/$(TEST).log | tail -n 1 | grep -qx 'BENCH PASS'
