# RELEASE 2.0 AGAINST RELEASE 1.3
# The equivalence checker cannot take a gated clock as a macro port's
# enable, so release 2.0 is compared with release 1.3 in simulation. Release
# 1.3's sources are copied with their module names prefixed (r13_) and run
# beside the bench's design from a second top, tb/ha_lockstep.sv, which
# drives them with the bench's inputs and compares every output at each
# falling edge of uclk and of rclk. It reaches into the bench, so it runs
# here and never in sign-off's bench.
B0_VERIFY_DIR   = $(B0_DIR)/verify
B0_R13_DIR      = $(B0_VERIFY_DIR)/r13
B0_LOCKSTEP_DIR = $(B0_VERIFY_DIR)/lockstep
B0_READ_LATE    = $(B0_VERIFY_DIR)/read-late
B0_GATE_EARLY   = $(B0_VERIFY_DIR)/gate-early
B0_TEST_RUN     = +test=directed

# RTL and bench files of a design description, read when the recipe runs.
b0_sources = $(shell test -f $(1) && $(PYTHON) -c 'import json, sys; \
  d = json.load(open(sys.argv[1])); print(" ".join(d["files"] + d["bench"]["files"]))' $(1))

# $(1) run folder, $(2) run name, $(3) RTL and bench files, $(4) plusargs
b0_lockstep_run = $(MAKE) --no-print-directory sim SIM_DIR=$(1) SIM_NAME=$(2) SIM_TOP=home_agent_tb \
  SIM_MORE_TOPS=ha_lockstep SIM_FILES="$(3) $(shell cat $(B0_R13_DIR)/files.txt 2>/dev/null) tb/ha_lockstep.sv" \
  SIM_PLUSARGS="$(4)" < /dev/null > /dev/null 2>&1

# The patched copies stand in for build/b0/src in release 2.0's file list.
B0_READ_LATE_FILES     = $(subst $(B0_SRC)/,$(B0_READ_LATE)/src/,$(call b0_sources,$(B0_DESIGN)))
B0_READ_LATE_PLUSARGS  = $(B0_TEST_RUN) +cases=$(B0_READ_LATE)/src/tests/cases +period_ns=1.111
B0_GATE_EARLY_FILES    = $(subst $(B0_SRC)/,$(B0_GATE_EARLY)/src/,$(call b0_sources,$(B0_DESIGN)))
B0_GATE_EARLY_PLUSARGS = $(B0_TEST_RUN) +cases=$(B0_GATE_EARLY)/src/tests/cases +period_ns=1.111

# $(1) folder of the copy, $(2) patch on top of release 2.0's sources
define b0_patched_copy
	@rm -rf $(1)/src $(1)/sim && mkdir -p $(1)/src
	@cp -r $(B0_SRC)/. $(1)/src/
	@patch -d $(1)/src -p1 --quiet --no-backup-if-mismatch < $(2) \
	  || { echo "$@: $(2) does not apply"; exit 1; }
endef

.PHONY: b0-r13 b0-lockstep b0-lockstep-test b0-gate-check-test

b0-r13: e7200-src
	@$(PYTHON) scripts/prefix_modules.py $(E7200_DESIGN) --prefix r13_ --out $(B0_R13_DIR)

# LOCKSTEP OVER EVERY BENCH RUN
# A run passes when the simulator exits 0, the bench's last line is BENCH
# PASS and the lockstep prints its pass line. The runs go one after the
# other, to keep to the simulator's four threads.
b0-lockstep: b0-src b0-r13
	@mkdir -p $(B0_LOCKSTEP_DIR)
	@$(PYTHON) -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' \
	  $(B0_DESIGN) > $(B0_LOCKSTEP_DIR)/runs.txt
	@test -s $(B0_LOCKSTEP_DIR)/runs.txt || { echo "b0-lockstep: no bench runs in $(B0_DESIGN)"; exit 1; }
	@passed=0; failed=0; logs=""; \
	while IFS= read -r plusargs; do \
	  name=$$(echo "$$plusargs" | sed -e 's/ *+cases=[^ ]*//' -e 's/ *+period_ns=[^ ]*//' -e 's/^+//' -e 's/ +/,/g'); \
	  log=$(B0_LOCKSTEP_DIR)/$$name/sim.log; logs="$$logs $$log"; \
	  $(call b0_lockstep_run,$(B0_LOCKSTEP_DIR),$$name,$(call b0_sources,$(B0_DESIGN)),$$plusargs); \
	  status=$$?; \
	  if [ $$status -eq 0 ] && [ "$$(grep -v '^LOCKSTEP' $$log | tail -1)" = "BENCH PASS" ] \
	     && ! grep -q 'BENCH FAIL\|^ERROR' $$log && grep -q '^LOCKSTEP PASS' $$log; then \
	    passed=$$((passed + 1)); verdict=pass; \
	  else \
	    failed=$$((failed + 1)); verdict="FAIL (exit $$status)"; \
	  fi; \
	  echo "b0-lockstep: $$name $$verdict"; \
	  grep -h '^LOCKSTEP\|BENCH FAIL\|^ERROR' $$log 2>/dev/null | head -4 | sed 's/^/  /'; \
	done < $(B0_LOCKSTEP_DIR)/runs.txt; \
	cat $$logs | awk '/^LOCKSTEP PASS/ {u += $$3; r += $$6; c += $$9} \
	  END {printf "b0-lockstep: %d uclk and %d rclk cycles, %d comparisons found equal\n", u, r, c}'; \
	echo "b0-lockstep: $$passed passed, $$failed failed"; \
	test $$failed -eq 0 -a $$passed -gt 0

# THE LOCKSTEP SEEN TO FAIL
# Pair 1's read-return reads a cycle late (tests/cases/b0_read_late.patch).
# Their gate moves with them, so the gate check stays quiet and the late
# data must show in the comparison with release 1.3. The bench's own data
# check fails on it as well.
b0-lockstep-test: b0-src b0-r13
	$(call b0_patched_copy,$(B0_READ_LATE),tests/cases/b0_read_late.patch)
	@log=$(B0_READ_LATE)/sim/directed/sim.log; \
	$(call b0_lockstep_run,$(B0_READ_LATE)/sim,directed,$(B0_READ_LATE_FILES),$(B0_READ_LATE_PLUSARGS)) \
	  && { echo "b0-lockstep-test: the run passed with a read a cycle late"; exit 1; }; \
	grep -h 'LOCKSTEP' $$log | head -4; \
	grep -h 'BENCH PASS\|BENCH FAIL\|GATE CHECK' $$log | head -2; \
	grep -q 'LOCKSTEP: .* differs at' $$log \
	  || { echo "b0-lockstep-test: no mismatch reported, see $$log"; exit 1; }; \
	echo "b0-lockstep-test: the lockstep reported the late read, as it must"

# THE GATE CHECK SEEN TO FAIL
# Pair 1's write-data write gate closes after the first beat
# (tests/cases/b0_gate_early.patch), in one bench run with the gate check.
b0-gate-check-test: b0-src
	$(call b0_patched_copy,$(B0_GATE_EARLY),tests/cases/b0_gate_early.patch)
	@log=$(B0_GATE_EARLY)/sim/directed/sim.log; \
	$(MAKE) --no-print-directory sim SIM_DIR=$(B0_GATE_EARLY)/sim SIM_NAME=directed SIM_TOP=home_agent_tb \
	  SIM_FILES="$(B0_GATE_EARLY_FILES)" SIM_PLUSARGS="$(B0_GATE_EARLY_PLUSARGS)" \
	  < /dev/null > /dev/null 2>&1 \
	  && { echo "b0-gate-check-test: the run passed with a gate closed early"; exit 1; }; \
	grep -h 'GATE CHECK' $$log | head -3; \
	grep -q 'GATE CHECK' $$log || { echo "b0-gate-check-test: no GATE CHECK in $$log"; exit 1; }; \
	echo "b0-gate-check-test: the gate check caught the early close, as it must"
