# ============================================================================
# sim.mk : testbench builds and runs in Verilator and Poppy
# ============================================================================

# ---------------------------------------------------------------- sources
# BENCH_RTL_ROOT and BENCH_TB_ROOT name a folder that holds copies of rtl/
# and tb/ (the patched release 1.2 sources); left empty, the checkout's own
# folders are built.
BENCH_DIR      ?= build/bench
BENCH_RTL_ROOT ?=
BENCH_TB_ROOT  ?=
BENCH_TOP      := downlink_synth_tb
BENCH_PERIOD   := 0.714
BENCH_JOBS     := 4
BENCH_RUNS     ?= workload latency arming symbol_rules long_packets ingress_rules reset_core reset_apb reset_pulse reset_presetn reset_both

bench_rtl_root := $(if $(BENCH_RTL_ROOT),$(BENCH_RTL_ROOT)/)
bench_tb_root  := $(if $(BENCH_TB_ROOT),$(BENCH_TB_ROOT)/)

RTL_PACKAGES  := $(addprefix $(bench_rtl_root),rtl/common/dls_pkg.sv rtl/common/dls_tables_pkg.sv)
RTL_SOURCES   := $(RTL_PACKAGES) $(filter-out $(RTL_PACKAGES),$(sort $(shell find $(bench_rtl_root)rtl -name '*.sv')))
BENCH_SOURCES := $(addprefix $(bench_tb_root),tb/models/icg_cell.sv tb/models/ao22_cell.sv) \
                 $(sort $(wildcard $(bench_tb_root)tb/*.sv))
BENCH_CASES   := $(shell find tests/cases -name '*.hex' 2>/dev/null)

BENCH_BIN     := $(BENCH_DIR)/obj/$(BENCH_TOP)
POPPY_LIST    := $(BENCH_DIR)/poppy.f
POPPY_SEEDS   := 1 2 3

# verdict of one run log: PASS or FAIL, and the simulator's CPU seconds
define bench_verdict
awk 'BEGIN { pass = 0; fail = 0; cpu = "-" } \
     /BENCH FAIL|%Error|%Fatal/ { fail = 1 } \
     /^BENCH PASS/ { pass = 1 } \
     /^- Verilator: cpu/ { cpu = $$4 } \
     END { printf "%s %s\n", (pass && !fail) ? "PASS" : "FAIL", cpu }' $(1)
endef

.PHONY: bench bench-cases xcheck random-start

# ---------------------------------------------------------------- cases
bench-cases:
	python3 tests/gen_cases.py

# ---------------------------------------------------------------- Verilator
$(BENCH_BIN): $(RTL_SOURCES) $(BENCH_SOURCES)
	@mkdir -p $(BENCH_DIR)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY \
	  -Wno-UNOPTFLAT -Wno-TIMESCALEMOD --x-initial unique --x-assign unique -j $(BENCH_JOBS) \
	  --top-module $(BENCH_TOP) --Mdir $(BENCH_DIR)/obj -o $(BENCH_TOP) \
	  -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" $(RTL_SOURCES) $(BENCH_SOURCES) > $(BENCH_DIR)/build.log 2>&1 \
	  || { tail -20 $(BENCH_DIR)/build.log; exit 1; }

bench: $(BENCH_BIN) $(BENCH_CASES)
	@for run in $(BENCH_RUNS); do \
	  $(BENCH_BIN) +verilator+seed+1 +test=$$run +period_ns=$(BENCH_PERIOD) > $(BENCH_DIR)/$$run.log 2>&1; \
	  echo $$run $$($(call bench_verdict,$(BENCH_DIR)/$$run.log)); \
	done | awk '{ printf "%-16s %-5s %8s s\n", $$1, $$2, $$3; total += $$3; failed += ($$2 != "PASS") } \
	            END { printf "%-16s %-5s %8.2f s\n", "total", failed ? "FAIL" : "PASS", total; exit failed > 0 }'

bench-%: $(BENCH_BIN) $(BENCH_CASES)
	@$(BENCH_BIN) +verilator+seed+1 +test=$* +period_ns=$(BENCH_PERIOD) > $(BENCH_DIR)/$*.log 2>&1; \
	grep -E '^(FIGURE|ERROR|MISMATCH|BENCH)' $(BENCH_DIR)/$*.log | head -60; \
	set -- $$($(call bench_verdict,$(BENCH_DIR)/$*.log)); \
	printf '%-16s %-5s %8s s\n' $* $$1 $$2; \
	[ "$$1" = PASS ]

# ---------------------------------------------------------------- Poppy
$(POPPY_LIST): $(RTL_SOURCES) $(BENCH_SOURCES)
	@mkdir -p $(BENCH_DIR)
	@printf '%s\n' --timescale 1ns/1ps $(RTL_SOURCES) $(BENCH_SOURCES) > $@

# four states from all-X flops and memories: no control output may be unknown after reset
xcheck: $(POPPY_LIST) $(BENCH_CASES)
	poppy sim -f $(POPPY_LIST) --top $(BENCH_TOP) --seed 1 --threads 4 +test=xcheck +period_ns=$(BENCH_PERIOD) \
	  > $(BENCH_DIR)/xcheck.log 2>&1; \
	code=$$?; grep -E '^(ERROR|MISMATCH|BENCH)' $(BENCH_DIR)/xcheck.log | head -40; \
	[ $$code -eq 0 ] && grep -q '^BENCH PASS' $(BENCH_DIR)/xcheck.log && ! grep -q 'BENCH FAIL' $(BENCH_DIR)/xcheck.log

# the reset runs from random two-state contents of every flop and memory of the design
random-start: $(POPPY_LIST) $(BENCH_CASES)
	@status=0; \
	for seed in $(POPPY_SEEDS); do for run in reset_both reset_core; do \
	  poppy sim -f $(POPPY_LIST) --top $(BENCH_TOP) --seed $$seed --threads 4 --two-state=random:$$seed \
	    --two-state-module downlink_synth +test=$$run +period_ns=$(BENCH_PERIOD) \
	    > $(BENCH_DIR)/random-start.$$run.$$seed.log 2>&1; \
	  code=$$?; \
	  if [ $$code -eq 0 ] && grep -q '^BENCH PASS' $(BENCH_DIR)/random-start.$$run.$$seed.log \
	     && ! grep -q 'BENCH FAIL' $(BENCH_DIR)/random-start.$$run.$$seed.log; then verdict=PASS; \
	  else verdict=FAIL; status=1; fi; \
	  printf '%-16s seed %-3s %s\n' $$run $$seed $$verdict; \
	done; done; exit $$status

# ---------------------------------------------------------------- other lane counts
# The product uses LANES = 4 and the specification accepts 2 to 5. The design
# and the bench take LANES from the package alone, so a bench at five lanes
# is built from a copy of the patched sources' rtl/ with that package value
# (scripts/rtl_variant.py), with their tb/, and runs the cases written for
# five lanes.
LANES5_DIR   := $(BUILD)/lanes5
LANES5_RUNS  := lanes5
FAULTS_DIR   := $(BUILD)/faults
BENCH_FAULTS ?= tests/faults.txt

.PHONY: bench-lanes5 bench-faults

$(LANES5_DIR)/src/rtl/common/dls_pkg.sv: $(ECO_SRC)/applied scripts/rtl_variant.py
	python3 scripts/rtl_variant.py --rtl $(ECO_SRC)/rtl --lanes 5 --out $(LANES5_DIR)/src

bench-lanes5: $(LANES5_DIR)/src/rtl/common/dls_pkg.sv
	@$(MAKE) --no-print-directory bench BENCH_RTL_ROOT=$(LANES5_DIR)/src BENCH_TB_ROOT=$(ECO_SRC) \
	  BENCH_DIR=$(LANES5_DIR)/bench BENCH_RUNS="$(LANES5_RUNS)"

# Each row of $(BENCH_FAULTS) is one fault of the RTL in a copy of its own,
# which its run must fail with errors of the bench's checks or a failed
# assertion of its checkers. A copy that can't be written, a build failure, a
# crash, a watchdog end or a pass fails the target, as does a list without
# rows.
bench-faults: eco-src
	@status=0; n=0; \
	while IFS='|' read -r run lanes place old new <&3; do \
	  case "$$run" in ''|'#'*) continue ;; esac; \
	  n=$$((n + 1)); dir=$(FAULTS_DIR)/$$n; log=$$dir/$$run.log; \
	  if ! python3 scripts/rtl_variant.py --rtl $(ECO_SRC)/rtl --lanes "$$lanes" --fault "$$place" \
	       --old "$$old" --new "$$new" --out $$dir/src > /dev/null < /dev/null; then \
	    echo "fault $$n: no copy written for $$place"; status=1; continue; \
	  fi; \
	  if ! $(MAKE) --no-print-directory $$dir/bench/obj/$(BENCH_TOP) BENCH_RTL_ROOT=$$dir/src \
	       BENCH_TB_ROOT=$(ECO_SRC) BENCH_DIR=$$dir/bench > $$dir/build.out 2>&1 < /dev/null; then \
	    tail -20 $$dir/build.out; echo "fault $$n: the bench does not build"; status=1; continue; \
	  fi; \
	  $$dir/bench/obj/$(BENCH_TOP) +verilator+seed+1 +test=$$run +period_ns=$(BENCH_PERIOD) > $$log 2>&1 < /dev/null; \
	  grep -E '^(ERROR|MISMATCH|BENCH)|Assertion failed' $$log | head -4; \
	  if grep -qE '^BENCH (PASS|FAIL watchdog)' $$log; then verdict=MISSED; \
	  elif grep -q '^BENCH FAIL [0-9]* errors' $$log && grep -qE '^(ERROR|MISMATCH)' $$log; then verdict=seen; \
	  elif grep -qE '^(\[[0-9]+\] )?%Error: .*Assertion failed' $$log; then verdict=seen; \
	  else verdict=MISSED; fi; \
	  [ $$verdict = seen ] || status=1; \
	  echo "fault $$n: $$place '$$old' -> '$$new' at LANES = $$lanes, run $$run: $$verdict"; \
	done 3< $(BENCH_FAULTS); \
	if [ $$n -eq 0 ]; then echo "$(BENCH_FAULTS) lists no fault"; status=1; fi; \
	exit $$status

# ---------------------------------------------------------------- release 1.2
# The same rules on the copies of rtl/ and tb/ that make eco-src patches,
# with the run that the change adds. The cases stay those of tests/cases.
ECO_BENCH_DIR    := $(BUILD)/eco/bench
ECO_FROZEN_DIR   := $(BUILD)/eco/bench/frozen
ECO_MUTANTS      := $(BUILD)/eco/mutants
ECO_MUTANT_FLAGS ?=

.PHONY: eco-bench eco-bench-frozen eco-mutants

eco-bench: eco-src
	@$(MAKE) --no-print-directory bench BENCH_RTL_ROOT=$(ECO_SRC) BENCH_TB_ROOT=$(ECO_SRC) \
	  BENCH_DIR=$(ECO_BENCH_DIR) BENCH_RUNS="$(BENCH_RUNS) $(ECO_RUNS)"

# The patched bench on the RTL before each change (make $(ECO)/before/SET/applied).
# Each run that a set adds must end with BENCH FAIL and the checks' own error
# lines there, which shows that its cases see the change. A build failure, a
# crash or a watchdog end fails the target.
eco-bench-frozen: eco-src
	@status=0; \
	for set in $(PATCH_SETS); do \
	  $(MAKE) --no-print-directory $(ECO)/before/$$set/applied || exit 1; \
	  $(MAKE) --no-print-directory $(ECO_FROZEN_DIR)/$$set/obj/$(BENCH_TOP) BENCH_RTL_ROOT=$(ECO)/before/$$set \
	    BENCH_TB_ROOT=$(ECO_SRC) BENCH_DIR=$(ECO_FROZEN_DIR)/$$set || exit 1; \
	  for run in $$($(MAKE) --no-print-directory -s print-runs SET=$$set); do \
	    log=$(ECO_FROZEN_DIR)/$$set/$$run.log; \
	    $(ECO_FROZEN_DIR)/$$set/obj/$(BENCH_TOP) +verilator+seed+1 +test=$$run +period_ns=$(BENCH_PERIOD) > $$log 2>&1; \
	    grep -E '^(ERROR|MISMATCH)' $$log | head -40; grep -E '^BENCH' $$log; \
	    if grep -q '^BENCH FAIL [0-9]* errors' $$log && grep -qE '^(ERROR|MISMATCH)' $$log; then \
	      echo "$$run fails on the RTL before $$set, as it must"; \
	    else \
	      echo "$$run does not fail on the RTL before $$set with errors of its checks"; status=1; \
	    fi; \
	  done; \
	done; exit $$status

.PHONY: print-runs
print-runs:
	@echo $($(SET)_RUNS)

# Mutants of the lines that each set's RTL patch adds or changes, all behind
# one run-time select in an instrumented copy, so that the bench is built once
# a set. SET_MUTANT_RUNS gives a set's runs in order. ECO_MUTANT_FLAGS takes
# --runs or --cases. The check must fail on the cases that tests/gen_cases.py
# --without-windows writes, because they judge no sample.
out_gain_MUTANT_RUNS := gain_order,gain_round,dac_order,reset_both,reset_core,ingress_rules,reset_presetn,reset_apb,reset_pulse

# The Makefile sets PATCH_SETS after this file is read, so the sets are
# taken in the recipe.
eco-mutants:
	@status=0; for set in $(PATCH_SETS); do $(MAKE) --no-print-directory eco-mutants-$$set || status=1; done; \
	exit $$status

# A set's patch gives line numbers of the RTL that ends with its own change, so
# its mutants are drawn there, the RTL before the set with its patch applied,
# and judged with the whole patched bench. Later sets move those lines.
eco-mutants-%: eco-src
	@$(MAKE) --no-print-directory $(ECO)/before/$*/applied
	rm -rf $(ECO_MUTANTS)/$*/source
	mkdir -p $(ECO_MUTANTS)/$*/source
	cp -r $(ECO)/before/$*/rtl $(ECO_SRC)/tb $(ECO_MUTANTS)/$*/source/
	patch -p1 -s -d $(ECO_MUTANTS)/$*/source < eco/$*/rtl.patch
	python3 scripts/eco_mutants.py instrument --patch eco/$*/rtl.patch --source $(ECO_MUTANTS)/$*/source \
	  --out $(ECO_MUTANTS)/$*
	@$(MAKE) --no-print-directory $(ECO_MUTANTS)/$*/bench/obj/$(BENCH_TOP) BENCH_RTL_ROOT=$(ECO_MUTANTS)/$*/src \
	  BENCH_TB_ROOT=$(ECO_MUTANTS)/$*/src BENCH_DIR=$(ECO_MUTANTS)/$*/bench
	python3 scripts/eco_mutants.py run --out $(ECO_MUTANTS)/$* --bench $(ECO_MUTANTS)/$*/bench/obj/$(BENCH_TOP) \
	  --period $(BENCH_PERIOD) --jobs $(BENCH_JOBS) $(if $($*_MUTANT_RUNS),--runs $($*_MUTANT_RUNS)) $(ECO_MUTANT_FLAGS)
