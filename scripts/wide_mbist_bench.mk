# Bench of the wide-word derivative with the memory test: the locked bench with the lines of
# tests/mbist_bench/added_lines.txt inserted at their anchors, and its run list
WIDE_MBIST_DIR ?= build/wide_mbist
WIDE_MBIST_TB = $(WIDE_MBIST_DIR)/dunoon_mpp_tb.sv
WIDE_MBIST_BENCH_LOCKED = tests/bench/dunoon_mpp_tb.sv
WIDE_MBIST_BENCH_ADDED = tests/mbist_bench/added_lines.txt
WIDE_MBIST_BENCH_RUNS = tests/mbist_bench/bench_runs.json
WIDE_MBIST_BENCH_FAULT = $(WIDE_MBIST_DIR)/bench_fault/dunoon_mpp_tb.sv

.PHONY: wide-mbist-bench check-wide-mbist-bench check-wide-mbist-bench-fault
wide-mbist-bench:
	@mkdir -p $(WIDE_MBIST_DIR)
	python3 scripts/wide_mbist_bench.py generate --locked $(WIDE_MBIST_BENCH_LOCKED) \
	  --added $(WIDE_MBIST_BENCH_ADDED) --bench $(WIDE_MBIST_TB)

# The run list is checked against the twelve runs of the wide-word derivative, which make wide-source writes
# into the patched copy's description.
check-wide-mbist-bench:
	python3 scripts/wide_mbist_bench.py check --locked $(WIDE_MBIST_BENCH_LOCKED) \
	  --added $(WIDE_MBIST_BENCH_ADDED) --bench $(WIDE_MBIST_TB) \
	  --runs $(WIDE_MBIST_BENCH_RUNS) --base $(MODE_HEADER_SOURCE)/design.json

# one line of the locked part changed in a copy of the generated bench, which the check must refuse
check-wide-mbist-bench-fault: wide-mbist-bench
	@mkdir -p $(dir $(WIDE_MBIST_BENCH_FAULT))
	sed 's/^  localparam int MAX_CYCLES = 16384;$$/  localparam int MAX_CYCLES = 16383;/' $(WIDE_MBIST_TB) \
	  > $(WIDE_MBIST_BENCH_FAULT)
	@test "$$(diff $(WIDE_MBIST_TB) $(WIDE_MBIST_BENCH_FAULT) | grep -c '^>')" = 1 \
	  || { echo "check-wide-mbist-bench-fault: the copy does not differ in exactly one line"; exit 1; }
	@if python3 scripts/wide_mbist_bench.py check --locked $(WIDE_MBIST_BENCH_LOCKED) \
	  --added $(WIDE_MBIST_BENCH_ADDED) --bench $(WIDE_MBIST_BENCH_FAULT) 2> $(WIDE_MBIST_BENCH_FAULT).log; then \
	  echo "check-wide-mbist-bench-fault: the check passed a bench with a changed line"; exit 1; \
	fi
	@grep -q "differs from the locked bench .* at line 7:" $(WIDE_MBIST_BENCH_FAULT).log \
	  || { cat $(WIDE_MBIST_BENCH_FAULT).log; echo "check-wide-mbist-bench-fault: refused for another reason"; exit 1; }
	@cat $(WIDE_MBIST_BENCH_FAULT).log
	@echo "check-wide-mbist-bench-fault: the check refuses the changed line, as it must"
