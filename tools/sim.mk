# SIMULATION
# Included from the top Makefile and run from the repository root.

SIM_DIR       ?= $(or $(BUILD),build)/sim
SIM_SEED      ?= 1
SIM_RTL       ?= $(if $(wildcard $(DESIGN_JSON)),$(RTL_FILES),$(sort $(wildcard rtl/*.sv)))
SIM_MODELS    ?= tb/macros/fakeram7_64x28.v tb/macros/fakeram_256x64.v tb/cells/ICGx1_ASAP7_75t_R.v
BENCH_FILES   := tb/tmu_tb_pkg.sv tb/tmu_core_model.sv tb/tmu_l1_model.sv tb/tmu_scoreboard.sv \
                 tb/tmu_pt_checker.sv tb/gelada_tmu_tb.sv
BENCH_RUNS    := workload latency vectors misses merges pending descriptors addressing reset \
                 random,seed=1 random,seed=2 random,seed=3,verilator+rand+reset+2,verilator+seed+1
BENCH_PERIOD  ?= 1

.PHONY: xcheck bench-poppy bench-verilator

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

# One run of the main testbench in Poppy, for example TEST=merges.
TEST ?= random
$(SIM_DIR)/bench.f: $(SIM_RTL) $(SIM_MODELS) $(BENCH_FILES)
	mkdir -p $(SIM_DIR)
	printf '%s\n' $(SIM_MODELS) $(SIM_RTL) $(BENCH_FILES) > $@

bench-poppy: $(SIM_DIR)/bench.f
	poppy sim -f $(SIM_DIR)/bench.f --top gelada_tmu_tb --seed $(SIM_SEED) +test=$(TEST) \
	  +seed=$(SIM_SEED) +period_ns=$(BENCH_PERIOD) > $(SIM_DIR)/bench_$(TEST).log 2>&1 \
	  || { tail -n 20 $(SIM_DIR)/bench_$(TEST).log; exit 1; }
	grep -q '^BENCH PASS' $(SIM_DIR)/bench_$(TEST).log || { tail -n 20 $(SIM_DIR)/bench_$(TEST).log; exit 1; }

# All runs of the main testbench in Verilator, as the sign-off builds it.
$(SIM_DIR)/obj/gelada_tmu_tb: $(SIM_DIR)/bench.f
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module gelada_tmu_tb \
	  -f $(SIM_DIR)/bench.f --Mdir $(SIM_DIR)/obj -o gelada_tmu_tb -j 4

bench-verilator: $(SIM_DIR)/obj/gelada_tmu_tb
	@failed=0; for run in $(BENCH_RUNS); do \
	  args="+test=$$(echo $$run | sed 's/,/ +/g') +period_ns=$(BENCH_PERIOD)"; \
	  log=$(SIM_DIR)/run_$$(echo $$run | tr ',=' '__').log; \
	  $(SIM_DIR)/obj/gelada_tmu_tb $$args > $$log 2>&1; \
	  if grep -q '^BENCH PASS' $$log && ! grep -q 'BENCH FAIL' $$log; then echo "pass $$run"; \
	  else echo "FAIL $$run ($$log)"; failed=1; fi; \
	done; exit $$failed
