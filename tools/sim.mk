# SIMULATION
# Included from the top Makefile and run from the repository root.

SIM_DIR       ?= $(or $(BUILD),build)/sim
SIM_SEED      ?= 1
SIM_RTL       ?= $(if $(wildcard $(DESIGN_JSON)),$(RTL_FILES),$(sort $(wildcard rtl/*.sv)))
SIM_MODELS    ?= tb/macros/fakeram7_64x28.v tb/macros/fakeram_256x64.v tb/cells/ICGx1_ASAP7_75t_R.v
BENCH_FILES   := tb/tmu_tb_pkg.sv tb/tmu_core_model.sv tb/tmu_l1_model.sv tb/tmu_scoreboard.sv \
                 tb/tmu_pt_checker.sv tb/gelada_tmu_tb.sv
BENCH_PERIOD  ?= 1

.PHONY: xcheck bench no-attach-bad split-idle-bad shift-checks-bad

# Four-state run: no control output may be unknown once the reset has acted.
$(SIM_DIR)/xcheck.f: $(SIM_RTL) $(SIM_MODELS) tb/xcheck_tb.sv
	mkdir -p $(SIM_DIR)
	printf '%s\n' $(SIM_MODELS) $(SIM_RTL) tb/xcheck_tb.sv > $@

xcheck: $(SIM_DIR)/xcheck.f
	poppy sim -f $(SIM_DIR)/xcheck.f --top xcheck_tb --seed $(SIM_SEED) > $(SIM_DIR)/xcheck.log 2>&1 \
	  || { tail -n 20 $(SIM_DIR)/xcheck.log; exit 1; }
	grep -q '^xcheck: 28 packets, 27 results, 0 cycles' $(SIM_DIR)/xcheck.log \
	  || { tail -n 20 $(SIM_DIR)/xcheck.log; exit 1; }
	tail -n 1 $(SIM_DIR)/xcheck.log

# MAIN TESTBENCH
# Every run of BENCH_RUNS, one log a run, for example BENCH_RUNS=merges for
# one. Commas separate the plusargs of a run. The word random-start fills every
# register of the block at random, from draws of seed 1, before the power-on
# reset.
BENCH_RUNS    := workload latency vectors misses merges pending descriptors addressing reset \
                 no_attach random,seed=1 random,seed=2 random,seed=3,random-start
BENCH_RANDOM_START = --two-state=random:1 --two-state-module gelada_tmu
BENCH_LOG_DIR = $(SIM_DIR)/bench

$(SIM_DIR)/bench.f: $(SIM_RTL) $(SIM_MODELS) $(BENCH_FILES)
	mkdir -p $(SIM_DIR)
	printf '%s\n' $(SIM_MODELS) $(SIM_RTL) $(BENCH_FILES) > $@

# A run passes on exit 0, BENCH PASS and no BENCH FAIL in its log.
bench: $(SIM_DIR)/bench.f
	@mkdir -p $(BENCH_LOG_DIR); failed=0; runs=0; bench_start=$$(date +%s%N); \
	for run in $(BENCH_RUNS); do \
	  case ,$$run, in *,random-start,*) start='$(BENCH_RANDOM_START)' ;; *) start= ;; esac; \
	  args="+test=$$(echo $$run | sed 's/,random-start//; s/,/ +/g') +period_ns=$(BENCH_PERIOD)"; \
	  log=$(BENCH_LOG_DIR)/$$(echo $$run | tr ',=' '__').log; \
	  run_start=$$(date +%s%N); \
	  poppy sim -f $(SIM_DIR)/bench.f --top gelada_tmu_tb --seed $(SIM_SEED) $$start $$args > $$log 2>&1; \
	  code=$$?; ms=$$(( ($$(date +%s%N) - run_start) / 1000000 )); runs=$$((runs + 1)); \
	  if [ $$code -eq 0 ] && grep -q '^BENCH PASS' $$log && ! grep -q 'BENCH FAIL' $$log; then \
	    printf 'pass %s, %d.%03d s\n' $$run $$((ms / 1000)) $$((ms % 1000)); \
	  else \
	    printf 'FAIL %s, exit %d, %d.%03d s, %s\n' $$run $$code $$((ms / 1000)) $$((ms % 1000)) $$log; \
	    tail -n 5 $$log; failed=$$((failed + 1)); \
	  fi; \
	done; \
	ms=$$(( ($$(date +%s%N) - bench_start) / 1000000 )); \
	printf 'bench: %d runs, %d failed, %d.%03d s\n' $$runs $$failed $$((ms / 1000)) $$((ms % 1000)); \
	test $$failed -eq 0 -a $$runs -gt 0

# The no_attach run must fail on a copy of the RTL whose attach state is never
# set by a write. The sed must change the copy, or the target fails.
NO_ATTACH_BAD_DIR = $(SIM_DIR)/no_attach_bad

no-attach-bad: $(SIM_RTL) $(SIM_MODELS) $(BENCH_FILES)
	rm -rf $(NO_ATTACH_BAD_DIR)
	mkdir -p $(NO_ATTACH_BAD_DIR)/rtl
	cp $(SIM_RTL) $(NO_ATTACH_BAD_DIR)/rtl/
	sed -i 's/no_attach_q <= data_key\.u\[44\];/no_attach_q <= 1'"'"'b0;/' $(NO_ATTACH_BAD_DIR)/rtl/tmu_arb.sv
	! cmp -s rtl/tmu_arb.sv $(NO_ATTACH_BAD_DIR)/rtl/tmu_arb.sv
	printf '%s\n' $(SIM_MODELS) $(addprefix $(NO_ATTACH_BAD_DIR)/,$(SIM_RTL)) $(BENCH_FILES) > $(NO_ATTACH_BAD_DIR)/bench.f
	-poppy sim -f $(NO_ATTACH_BAD_DIR)/bench.f --top gelada_tmu_tb --seed $(SIM_SEED) +test=no_attach \
	  +period_ns=$(BENCH_PERIOD) > $(NO_ATTACH_BAD_DIR)/no_attach.log 2>&1
	grep -m 1 '^BENCH FAIL cycle' $(NO_ATTACH_BAD_DIR)/no_attach.log
	grep '^BENCH FAIL: .* in run no_attach' $(NO_ATTACH_BAD_DIR)/no_attach.log

# The addressing run must fail on a copy of the RTL whose split sequencer does
# not keep the phase running, so that a split quad on an otherwise idle block
# is never answered. The sed must change the copy, or the target fails.
SPLIT_IDLE_BAD_DIR = $(SIM_DIR)/split_idle_bad

split-idle-bad: $(SIM_RTL) $(SIM_MODELS) $(BENCH_FILES)
	rm -rf $(SPLIT_IDLE_BAD_DIR)
	mkdir -p $(SPLIT_IDLE_BAD_DIR)/rtl
	cp $(SIM_RTL) $(SPLIT_IDLE_BAD_DIR)/rtl/
	sed -i 's/assign ag_busy = ag1_valid_q | valid_q | split_q;/assign ag_busy = ag1_valid_q | valid_q;/' $(SPLIT_IDLE_BAD_DIR)/rtl/tmu_addr.sv
	! cmp -s rtl/tmu_addr.sv $(SPLIT_IDLE_BAD_DIR)/rtl/tmu_addr.sv
	printf '%s\n' $(SIM_MODELS) $(addprefix $(SPLIT_IDLE_BAD_DIR)/,$(SIM_RTL)) $(BENCH_FILES) > $(SPLIT_IDLE_BAD_DIR)/bench.f
	-poppy sim -f $(SPLIT_IDLE_BAD_DIR)/bench.f --top gelada_tmu_tb --seed $(SIM_SEED) +test=addressing \
	  +period_ns=$(BENCH_PERIOD) > $(SPLIT_IDLE_BAD_DIR)/addressing.log 2>&1
	grep -m 1 '^BENCH FAIL cycle [0-9]*: split quad on an idle block, .* not answered within' $(SPLIT_IDLE_BAD_DIR)/addressing.log
	grep '^BENCH FAIL: .* in run addressing' $(SPLIT_IDLE_BAD_DIR)/addressing.log

# The reset run must fail on a copy of the RTL whose assertions stay on in
# scan shift: its first failed assertion must come inside a shift, between the
# lines that the bench prints at its start and at its end. The sed must change
# the copy, or the target fails.
SHIFT_CHECKS_BAD_DIR = $(SIM_DIR)/shift_checks_bad

shift-checks-bad: $(SIM_RTL) $(SIM_MODELS) $(BENCH_FILES)
	rm -rf $(SHIFT_CHECKS_BAD_DIR)
	mkdir -p $(SHIFT_CHECKS_BAD_DIR)/rtl
	cp $(SIM_RTL) $(SHIFT_CHECKS_BAD_DIR)/rtl/
	sed -i '/assign checks_on = /s/ & ~test_mode & ~shifted_q;/;/' $(SHIFT_CHECKS_BAD_DIR)/rtl/gelada_tmu.sv
	! cmp -s rtl/gelada_tmu.sv $(SHIFT_CHECKS_BAD_DIR)/rtl/gelada_tmu.sv
	printf '%s\n' $(SIM_MODELS) $(addprefix $(SHIFT_CHECKS_BAD_DIR)/,$(SIM_RTL)) $(BENCH_FILES) > $(SHIFT_CHECKS_BAD_DIR)/bench.f
	! poppy sim -f $(SHIFT_CHECKS_BAD_DIR)/bench.f --top gelada_tmu_tb --seed $(SIM_SEED) +test=reset \
	  +period_ns=$(BENCH_PERIOD) > $(SHIFT_CHECKS_BAD_DIR)/reset.log 2>&1
	awk 'found && NR == found + 1 { print } \
	  /^BENCH scan shift [0-9]* from cycle/ { shifting = 1; if (!found) start = $$0 } \
	  /^BENCH scan shift [0-9]* ended/ { shifting = 0 } \
	  /ProcAssertFail/ && !any { any = 1; if (shifting) { found = NR; print start; print } } \
	  END { exit !found }' $(SHIFT_CHECKS_BAD_DIR)/reset.log
