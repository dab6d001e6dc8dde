# FOUR-STATE RESET CHECK
# The RTL starts unknown and the bench drives every input from time 0.
POPPY  ?= poppy
PYTHON ?= python3

XCHECK_DIR     ?= build/checks/xcheck
XCHECK_RTL     ?= $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
XCHECK_MODELS  ?= rtl/macro/ICGx1_ASAP7_75t_L.sv rtl/macro/fakeregfile_128x64.sv
XCHECK_BENCH   ?= tests/xcheck/xcheck_tb.sv
XCHECK_SEED    ?= 1
XCHECK_THREADS ?= 2

.PHONY: xcheck
xcheck:
	@mkdir -p $(XCHECK_DIR)
	@for file in $(XCHECK_MODELS) $(XCHECK_RTL) $(XCHECK_BENCH); do \
	  test -f $$file || { echo "xcheck: missing input $$file"; exit 1; }; \
	done
	@printf '%s\n' $(XCHECK_MODELS) $(XCHECK_RTL) $(XCHECK_BENCH) > $(XCHECK_DIR)/files.f
	@start=$$(date +%s); \
	$(POPPY) sim -f $(XCHECK_DIR)/files.f --top xcheck_tb --seed $(XCHECK_SEED) \
	  --threads $(XCHECK_THREADS) --timescale 1ns/1ps > $(XCHECK_DIR)/sim.log 2>&1; status=$$?; \
	grep -E '^(ERROR|FATAL|xcheck:)' $(XCHECK_DIR)/sim.log; \
	echo "xcheck: exit $$status in $$(( $$(date +%s) - start )) s, log $(XCHECK_DIR)/sim.log"; \
	test $$status -eq 0
