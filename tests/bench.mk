BENCH_DIR ?= build/bench
BENCH_TOP = dunoon_mpp_tb
BENCH_PERIOD_NS ?= 1.0

include tools/sim.mk

bench_json = $(shell python3 -c 'import json; d = json.load(open("design.json")); print(*$(1))')
BENCH_RTL := $(call bench_json,d["files"])
BENCH_SOURCES := $(BENCH_RTL) tests/models/fakeram_256x128.sv tests/models/icg_model.sv \
  $(call bench_json,d["bench"]["files"])
BENCH_RUNS := $(patsubst +test=%,%,$(call bench_json,d["bench"]["plusargs"]))

# directed cases are named by their lane count, and the one for the other
# count runs on a build with that count
BENCH_LANES := $(shell sed -nE 's/^`define MPP_LANES ([0-9]+)/\1/p' rtl/mpp_pkg.sv)
BENCH_OTHER_LANES := $(if $(filter 8,$(BENCH_LANES)),6,8)
BENCH_RUNS += l$(BENCH_LANES)_directed

# every run goes ahead, and the target fails at the end if any run failed
.PHONY: bench
bench: $(BENCH_DIR)/files.f
	@failed=""; \
	for run in $(BENCH_RUNS); do \
	  $(MAKE) --no-print-directory -f tests/bench.mk bench-run RUN=$$run DEFINES= || failed="$$failed $$run"; \
	done; \
	$(MAKE) --no-print-directory -f tests/bench.mk bench-run RUN=l$(BENCH_OTHER_LANES)_directed \
	  DEFINES=MPP_LANES=$(BENCH_OTHER_LANES) BENCH_DIR=$(BENCH_DIR)/lanes$(BENCH_OTHER_LANES) \
	  || failed="$$failed l$(BENCH_OTHER_LANES)_directed"; \
	if [ -n "$$failed" ]; then echo "bench failed:$$failed"; exit 1; fi; \
	echo "bench passed: $(BENCH_RUNS) l$(BENCH_OTHER_LANES)_directed"

$(BENCH_DIR)/files.f: design.json
	@mkdir -p $(@D)
	printf '%s\n' $(BENCH_SOURCES) > $@

# one run, passed only on its exit status and a last line of BENCH PASS
.PHONY: bench-run
bench-run: $(BENCH_DIR)/files.f
	@mkdir -p $(BENCH_DIR)
	@start=$$(date +%s.%N); \
	$(call sim_run,$(BENCH_DIR)/files.f,$(BENCH_TOP),$(DEFINES),+test=$(RUN) +period_ns=$(BENCH_PERIOD_NS),$(BENCH_DIR)) \
	  > $(BENCH_DIR)/$(RUN).log 2>&1; status=$$?; \
	seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	grep '^FIGURE' $(BENCH_DIR)/$(RUN).log | sed "s/^/$(RUN): /"; \
	if [ $$status -eq 0 ] && [ "$$(tail -n 1 $(BENCH_DIR)/$(RUN).log)" = "BENCH PASS" ]; then \
	  echo "$(RUN): pass in $$seconds s"; \
	else \
	  grep -E '^MISMATCH|BENCH FAIL' $(BENCH_DIR)/$(RUN).log | head -5; \
	  echo "$(RUN): FAIL (exit $$status), see $(BENCH_DIR)/$(RUN).log"; exit 1; \
	fi

# rebuilds the committed cases from the reference model
.PHONY: bench-cases
bench-cases:
	python3 model/gen_cases.py

.PHONY: model-test
model-test:
	python3 model/test_model.py
