BUILD ?= build
DESIGN_JSON ?= design.json
PEND_DEPTH ?=

RTL_FILES = $(if $(wildcard $(DESIGN_JSON)),$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON)))
SDC_FILES = $(wildcard constraints/*.sdc)
FLOORPLAN_SCRIPTS = flow/config.mk flow/pdn.tcl flow/scan_swap.tcl flow/check_floorplan.tcl
PLACE_SCRIPTS = flow/scan_stitch.tcl flow/place_pre.tcl flow/place_post.tcl flow/spares.tcl flow/placed_report.tcl
PLACED_DEF = $(ORFS_RESULTS)/3_place.def

.PHONY: synth floorplan place images equivalence early fpcheck fpcheck-bad spares-check spares-check-bad
.PHONY: route gds eco clock-report clock-report-bad signoff signoff-quick eco-run stall-record ir-share ir-share-bad
.PHONY: drc-sweep drc-sweep-bad
.DELETE_ON_ERROR:

include tools/flow.mk
-include tools/sim.mk

# SYNTHESIS
synth: $(SYNTH_DIR)/summary.json

$(SYNTH_DIR)/rtl.f: $(DESIGN_JSON)
	mkdir -p $(SYNTH_DIR)
	python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' $< > $@

%/summary.json: %/gelada_tmu.v scripts/netlist_stats.py
	python3 scripts/netlist_stats.py --flat $< --units $*/units.v --json $@ > $*/summary.txt \
	  || (cat $*/summary.txt; exit 1)
	cat $*/summary.txt

# FLOORPLAN
floorplan: $(ORFS_RESULTS)/2_floorplan.odb

$(BUILD)/floorplan/floorplan.tcl: $(SYNTH_DIR)/summary.json flow/floorplan.py
	python3 flow/floorplan.py --summary $< --out $(BUILD)/floorplan

# PLACEMENT
place: $(PLACED_DEF)
	python3 scripts/check_floorplan.py --floorplan $(ORFS_RESULTS)/2_floorplan.def --placed $(PLACED_DEF)
	python3 scripts/path_triage.py $(ORFS_REPORTS)/3_unrepaired_paths.json > $(ORFS_REPORTS)/3_unrepaired_triage.txt
	python3 scripts/path_triage.py $(ORFS_REPORTS)/3_placed_paths.json > $(ORFS_REPORTS)/3_path_triage.txt
	cat $(ORFS_REPORTS)/3_unrepaired_timing.rpt
	head -3 $(ORFS_REPORTS)/3_placed_timing.rpt
	head -20 $(ORFS_REPORTS)/3_path_triage.txt

images: $(BUILD)/images/layout.png

# CHECKS
early: $(PLACED_DEF)
	signoff run signoff/gelada_tmu.toml --early $(PLACED_DEF) --out $(BUILD)/signoff/early

fpcheck: $(PLACED_DEF) scripts/check_floorplan.py
	python3 scripts/check_floorplan.py --floorplan $(ORFS_RESULTS)/2_floorplan.def --placed $(PLACED_DEF)

# The checker must fail on a pin moved to the wrong edge, on a cut file and
# on a missing one.
fpcheck-bad: $(PLACED_DEF) scripts/check_floorplan.py tests/cases/pin_on_wrong_edge.awk
	mkdir -p $(BUILD)/tests
	awk -f tests/cases/pin_on_wrong_edge.awk $(PLACED_DEF) > $(BUILD)/tests/pin_on_wrong_edge.def
	python3 scripts/check_floorplan.py --floorplan $(ORFS_RESULTS)/2_floorplan.def \
	  --placed $(BUILD)/tests/pin_on_wrong_edge.def > $(BUILD)/tests/pin_on_wrong_edge.log 2>&1; \
	  test $$? -eq 1 && grep "pin pt_in\[0\] is on the top edge, expected left" $(BUILD)/tests/pin_on_wrong_edge.log
	head -c 100000 $(PLACED_DEF) > $(BUILD)/tests/cut.def
	python3 scripts/check_floorplan.py --floorplan $(ORFS_RESULTS)/2_floorplan.def \
	  --placed $(BUILD)/tests/cut.def > $(BUILD)/tests/cut.log 2>&1; \
	  test $$? -eq 2 && grep "cannot check" $(BUILD)/tests/cut.log
	python3 scripts/check_floorplan.py --floorplan $(ORFS_RESULTS)/2_floorplan.def \
	  --placed $(BUILD)/tests/missing.def > $(BUILD)/tests/missing.log 2>&1; \
	  test $$? -eq 2 && grep "no such file" $(BUILD)/tests/missing.log

# SPARE CELLS
# Every kind in each of the 60 islands, each kind within 18 um of every row.
SPARES_DEF ?= $(PLACED_DEF)
SPARES_CHECK = python3 scripts/check_spares.py --islands 60 --reach 18

spares-check: $(SPARES_DEF) scripts/check_spares.py
	$(SPARES_CHECK) $(SPARES_DEF)

# The check must fail on a layout without one island's NAND2, and on a DEF
# cut short.
spares-check-bad: $(PLACED_DEF) scripts/check_spares.py tests/cases/spare_removed.awk
	mkdir -p $(BUILD)/tests
	awk -f tests/cases/spare_removed.awk $(PLACED_DEF) > $(BUILD)/tests/spare_removed.def
	$(SPARES_CHECK) $(BUILD)/tests/spare_removed.def > $(BUILD)/tests/spare_removed.log 2>&1; \
	  test $$? -eq 1 && grep "59 cells of kind nand2, expected 60" $(BUILD)/tests/spare_removed.log
	head -c 100000 $(PLACED_DEF) > $(BUILD)/tests/spare_cut.def
	$(SPARES_CHECK) $(BUILD)/tests/spare_cut.def > $(BUILD)/tests/spare_cut.log 2>&1; \
	  test $$? -eq 2 && grep "cannot check" $(BUILD)/tests/spare_cut.log

# ROUTING
route: $(ORFS_RESULTS)/6_final.gds
	head -4 $(ORFS_REPORTS)/6_final_timing.rpt

gds: $(ORFS_RESULTS)/6_final.gds

# Timing repair on the routed database, for the last few violations
eco: eco-run

# CLOCK REPORT
clock-report: $(CLOCK_TABLES) scripts/clock_report.py
	python3 scripts/clock_report.py $(CLOCK_TABLES) > $(FINAL_REPORTS)/clock_report.txt \
	  || (cat $(FINAL_REPORTS)/clock_report.txt; exit 1)
	cat $(FINAL_REPORTS)/clock_report.txt

# The report must fail on a clock pin over the slew limit, on a port register
# 40 ps late, on a cut table and on a missing one.
clock-report-bad: $(FINAL_REPORTS)/clock_SS.tsv scripts/clock_report.py
	mkdir -p $(BUILD)/tests
	awk -F '\t' -v OFS='\t' '$$3 == "register" && !done { $$7 = "75.00"; done = 1 } { print }' $< > $(BUILD)/tests/slow_clock_pin.tsv
	python3 scripts/clock_report.py $(BUILD)/tests/slow_clock_pin.tsv > $(BUILD)/tests/slow_clock_pin.log 2>&1; \
	  test $$? -eq 1 && grep "SLEW .* 75.0 ps > 60.0 ps" $(BUILD)/tests/slow_clock_pin.log
	awk -F '\t' -v OFS='\t' '$$8 == "1" && !done { $$6 += 40; done = 1 } { print }' $< > $(BUILD)/tests/late_port_register.tsv
	python3 scripts/clock_report.py $(BUILD)/tests/late_port_register.tsv > $(BUILD)/tests/late_port_register.log 2>&1; \
	  test $$? -eq 1 && grep "PORT .* over 30.0 ps" $(BUILD)/tests/late_port_register.log
	head -1000 $< > $(BUILD)/tests/cut_clock_table.tsv
	python3 scripts/clock_report.py $(BUILD)/tests/cut_clock_table.tsv > $(BUILD)/tests/cut_clock_table.log 2>&1; \
	  test $$? -eq 2 && grep "cannot check .*cut short" $(BUILD)/tests/cut_clock_table.log
	python3 scripts/clock_report.py $(BUILD)/tests/missing.tsv > $(BUILD)/tests/missing_clock_table.log 2>&1; \
	  test $$? -eq 2 && grep "cannot check .*no such file" $(BUILD)/tests/missing_clock_table.log

# SIGN-OFF
# The full run takes about 80 minutes and 36 GB, most of it in the audit,
# which ends at its 60-minute time-out: run nothing else beside it.
# The own checks run on the repaired layout first, and every step runs even
# when an earlier one fails; the target fails at the end if any did.
SIGNOFF_OUT ?= $(BUILD)/signoff/full
# The early run on the routed layout judges sdc, constrained and exceptions
# with the chains stitched, where the full run's audit cannot finish.
EARLY_FINAL_OUT ?= $(BUILD)/signoff/early_final
QUICK_OUT ?= $(BUILD)/signoff/quick
FINAL_CHECKS = fpcheck "spares-check SPARES_DEF=$(FINAL_RESULTS)/6_final.def" clock-report \
  "vt-share VT_DESIGN=$(FINAL_RESULTS)/6_final.def" \
  "stall-report REPORT_ODB=$(FINAL_RESULTS)/6_final.odb REPORT_SPEF=$(FINAL_RESULTS)/6_final_SS.spef" \
  "scan-sim SCAN_ODB=$(FINAL_RESULTS)/6_final.odb" hold-classes equivalence \
  "equivalence EQ_ODB=$(FINAL_RESULTS)/6_final.odb EQ_DIR=$(EQ_DIR)_final"

signoff: $(FINAL_DONE)
	@failed=""; \
	for check in $(FINAL_CHECKS); do \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $${check%% *}"; \
	done; \
	signoff run signoff/gelada_tmu.toml --early $(FINAL_RESULTS)/6_final.def --out $(EARLY_FINAL_OUT) \
	  -j $(THREADS) || failed="$$failed early-final"; \
	signoff run signoff/gelada_tmu.toml --out $(SIGNOFF_OUT) -j $(THREADS) || failed="$$failed signoff"; \
	$(MAKE) --no-print-directory flat-timing FLAT_SIGNOFF_DIR=$(SIGNOFF_OUT) || failed="$$failed flat-timing"; \
	$(MAKE) --no-print-directory sram-margins || failed="$$failed sram-margins"; \
	$(MAKE) --no-print-directory views views-check || failed="$$failed views"; \
	if [ -n "$$failed" ]; then echo "make signoff: failed:$$failed"; exit 1; fi

# Run record of the stall and broadcast nets, from the reports of make signoff
STALL_RECORD_RUN ?= make signoff
stall-record: scripts/stall_record.py
	python3 scripts/stall_record.py --table $(OWN_DIR)/6_final/stall_broadcast.tsv \
	  --placed-equivalence $(EQ_DIR)/report.json --routed-equivalence $(EQ_DIR)_final/report.json \
	  --signoff $(SIGNOFF_OUT)/report.json --layout $(FINAL_RESULTS)/6_final.def --commit $$(git rev-parse HEAD) \
	  --run "$(STALL_RECORD_RUN)" --out runs/stall_broadcast.rst

signoff-quick: $(FINAL_DONE)
	signoff run signoff/gelada_tmu.toml --only slack,electrical --out $(QUICK_OUT) -j $(THREADS)

# STATIC DROP BY LAYER
# The flow's analysis on sign-off's layout and instance powers, each macro
# with the IR budget of the limits added as sign-off adds it, and the drop of
# the worst sinks booked to each layer. Outside make signoff.
IR_DIR ?= $(BUILD)/ir_share
IR_MACRO_MW = $(shell python3 -c 'import tomllib; print(" ".join(f"{k}={v}" for k, v in tomllib.load(open("signoff/gelada_tmu.limits.toml", "rb"))["power"]["macro_mw"].items()))')
IR_SHARE = python3 scripts/ir_share.py --prefix u_tag.g_copy --prefix u_bank.g_bank

$(IR_DIR)/%.sp: $(SIGNOFF_OUT)/report.json flow/ir_share.tcl flow/parasitics.tcl signoff/gelada_tmu.limits.toml
	mkdir -p $(IR_DIR)
	IR_ODB=$(SIGNOFF_OUT)/layout/final.odb IR_POWER=$(SIGNOFF_OUT)/power/instances.tsv IR_NET=$* IR_OUT=$(IR_DIR) \
	  IR_MACRO_MW="$(IR_MACRO_MW)" PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	  openroad -no_splash -no_init -threads 1 -exit flow/ir_share.tcl > $(IR_DIR)/$*.log 2>&1 \
	  || (tail -20 $(IR_DIR)/$*.log; exit 1)
	grep -q "^ir_share: done" $(IR_DIR)/$*.log || (tail -20 $(IR_DIR)/$*.log; exit 1)

ir-share: $(IR_DIR)/VSS.sp $(IR_DIR)/VDD.sp scripts/ir_share.py
	for net in VSS VDD; do \
	  $(IR_SHARE) $(IR_DIR)/$$net.sp --voltage $(IR_DIR)/$$net.voltage.csv \
	    --places $(SIGNOFF_OUT)/ir/$$net.voltage.csv --json $(IR_DIR)/$$net.json || exit 1; \
	done

# The solution must differ from a voltage file with one instance 1 mV off.
ir-share-bad: $(IR_DIR)/VSS.sp scripts/ir_share.py tests/cases/ir_voltage_off.awk
	awk -f tests/cases/ir_voltage_off.awk $(IR_DIR)/VSS.voltage.csv > $(IR_DIR)/VSS.voltage_off.csv
	! $(IR_SHARE) $(IR_DIR)/VSS.sp --voltage $(IR_DIR)/VSS.voltage_off.csv > $(IR_DIR)/bad.log 2>&1
	grep "differs from the voltage file" $(IR_DIR)/bad.log

# DRC SWEEP
# Sign-off's drc deck runs on a fifth of the die's windows, drawn by --seed.
# A run writes all its window files before the deck starts, so the windows of
# 252 seeds were read from runs stopped early on the release 1.3 layout. Each
# seed below was the one that added most windows at its turn, and none of
# them is covered by the others. They checked 329 of the 330 windows there
# and 327 on the release 1.4 layout, because windows over the banks are seldom
# drawn and the draw moves with the layout, so the script still fails. Check
# the union again on each new layout.
DRC_SEEDS = 1 5 13 1007 60 15 18 51 17 8 11 24 84 21 30 119 72 213 63 29 12 36 110 138 202
DRC_SWEEP_DIRS = $(foreach seed,$(DRC_SEEDS),$(BUILD)/signoff/drc_seed$(seed))
PYTHON_EXE ?= python3

drc-sweep: scripts/drc_windows.py
	mkdir -p $(BUILD)/signoff
	printf '%s\n' $(DRC_SEEDS) | xargs -P 3 -I SEED sh -c \
	  'signoff run signoff/gelada_tmu.toml --only drc --seed SEED --out $(BUILD)/signoff/drc_seedSEED -j 4 \
	    > $(BUILD)/signoff/drc_seedSEED.log 2>&1; echo "seed SEED: $$(tail -1 $(BUILD)/signoff/drc_seedSEED.log)"'
	$(PYTHON_EXE) scripts/drc_windows.py $(DRC_SWEEP_DIRS) --json $(BUILD)/signoff/drc_sweep.json

# Left out, the first seed must leave windows unchecked that the whole sweep
# covers, and a run whose report is cut short must stop the script.
DRC_SWEEP_REST = $(wordlist 2,$(words $(DRC_SWEEP_DIRS)),$(DRC_SWEEP_DIRS))
DRC_CUT_DIR = $(BUILD)/tests/drc_cut/$(notdir $(firstword $(DRC_SWEEP_DIRS)))

drc-sweep-bad: scripts/drc_windows.py
	mkdir -p $(DRC_CUT_DIR)
	$(PYTHON_EXE) scripts/drc_windows.py $(DRC_SWEEP_DIRS) --json $(BUILD)/tests/drc_sweep_all.json \
	  > $(BUILD)/tests/drc_sweep_all.log 2>&1; test $$? -le 1
	$(PYTHON_EXE) scripts/drc_windows.py $(DRC_SWEEP_REST) --json $(BUILD)/tests/drc_seed_left_out.json \
	  > $(BUILD)/tests/drc_seed_left_out.log 2>&1; \
	  test $$? -eq 1 && grep -q "FAIL: .* windows never checked" $(BUILD)/tests/drc_seed_left_out.log
	python3 -c 'import json, sys; unchecked = [set(json.load(open(path))["unchecked"]) for path in sys.argv[1:]]; \
	  sys.exit(not unchecked[1] > unchecked[0])' $(BUILD)/tests/drc_sweep_all.json $(BUILD)/tests/drc_seed_left_out.json
	report=$(firstword $(DRC_SWEEP_DIRS))/report.json; \
	  head -c $$(( $$(wc -c < $$report) / 2 )) $$report > $(DRC_CUT_DIR)/report.json
	ln -sfn $(abspath $(firstword $(DRC_SWEEP_DIRS)))/drc $(DRC_CUT_DIR)/drc
	ln -sfn $(abspath $(firstword $(DRC_SWEEP_DIRS)))/layout $(DRC_CUT_DIR)/layout
	$(PYTHON_EXE) scripts/drc_windows.py $(DRC_CUT_DIR) $(DRC_SWEEP_REST) > $(BUILD)/tests/drc_cut_report.log 2>&1; \
	  test $$? -eq 2 && grep "cannot check: .*cut short" $(BUILD)/tests/drc_cut_report.log

# MODELS AND BENCH
.PHONY: model model-test bench-signoff ci

# Murphi models of the fill link and the miss pipeline; run outside CI.
model:
	bash formal/run_models.sh

model-test:
	python3 -m pytest model -q

SIGNOFF_CONFIG = signoff/gelada_tmu_ci.toml
# Coverage joined at RTL freeze. The placement check measures the outline
# goal on the placed layout here, and on the routed one in the full run.
CI_CHECKS = lock,design,bench,coverage,mutants,placement,goals

bench-signoff: $(PLACED_DEF)
	signoff run $(SIGNOFF_CONFIG) --only $(CI_CHECKS) -D def=$(PLACED_DEF) -j $(THREADS) --out $(BUILD)/signoff/ci

# CI: function checks, the bench and the four-state check in the simulator,
# the flow through global placement with its own checks, equivalence of the
# placed netlist with the RTL, and the early sign-off run.
ci: model-test bench no-attach-bad split-idle-bad shift-checks-bad xcheck place spares-check spares-check-bad bench-signoff fpcheck-bad equivalence early

# OWN TARGET CHECKS
# Targets of the specification that sign-off does not measure. Each *-bad
# target gives its check a broken input and passes only when the check fails.
.PHONY: vt-share vt-share-bad stall-report stall-report-bad scan-sim scan-sim-bad flat-timing flat-timing-bad
.PHONY: sram-margins sram-margins-bad hold-classes

include tools/reports.mk

VT_DESIGN ?= $(PLACED_DEF)

vt-share: $(VT_DESIGN) scripts/vt_share.py
	python3 scripts/vt_share.py $(VT_DESIGN)

vt-share-bad: $(VT_DESIGN) scripts/vt_share.py tests/cases/slvt_swap.awk
	mkdir -p $(BUILD)/tests
	awk -f tests/cases/slvt_swap.awk $(VT_DESIGN) > $(BUILD)/tests/slvt_swap.def
	python3 scripts/vt_share.py $(BUILD)/tests/slvt_swap.def > $(BUILD)/tests/slvt_swap.log 2>&1; \
	  test $$? -eq 1 && grep "FAIL: SLVT" $(BUILD)/tests/slvt_swap.log
	head -c 100000 $(VT_DESIGN) > $(BUILD)/tests/cut_vt.def
	python3 scripts/vt_share.py $(BUILD)/tests/cut_vt.def > $(BUILD)/tests/cut_vt.log 2>&1; \
	  test $$? -eq 2 && grep "cannot check" $(BUILD)/tests/cut_vt.log
	python3 scripts/vt_share.py $(BUILD)/tests/missing.def > $(BUILD)/tests/missing_vt.log 2>&1; \
	  test $$? -eq 2 && grep "cannot check: .*no such file" $(BUILD)/tests/missing_vt.log

# Hold buffers of the final netlist by the endpoints that they serve
hold-classes: $(FINAL_DONE) scripts/hold_classes.py
	python3 scripts/hold_classes.py $(FINAL_RESULTS)/6_final.v --tsv $(FINAL_REPORTS)/hold_classes.tsv

stall-report: $(STALL_TABLE) scripts/stall_broadcast.py
	python3 scripts/stall_broadcast.py $(STALL_TABLE) --tsv $(STALL_DIR)/stall_broadcast.tsv \
	  --text $(STALL_DIR)/stall_broadcast.txt

# The report must fail on a stall clone left out, on a cut table and on a
# missing one.
stall-report-bad: $(STALL_TABLE) scripts/stall_broadcast.py tests/cases/stall_clone_missing.awk
	mkdir -p $(BUILD)/tests
	awk -f tests/cases/stall_clone_missing.awk $(STALL_TABLE) > $(BUILD)/tests/stall_clone_missing.tsv
	python3 scripts/stall_broadcast.py $(BUILD)/tests/stall_clone_missing.tsv --tsv $(BUILD)/tests/bad.tsv \
	  --text $(BUILD)/tests/bad.txt > $(BUILD)/tests/stall_clone_missing.log 2>&1; \
	  test $$? -eq 2 && grep "net of u_stall.stall_q\[3\] not found" $(BUILD)/tests/stall_clone_missing.log
	head -50 $(STALL_TABLE) > $(BUILD)/tests/cut_stall_table.tsv
	python3 scripts/stall_broadcast.py $(BUILD)/tests/cut_stall_table.tsv --tsv $(BUILD)/tests/bad.tsv \
	  --text $(BUILD)/tests/bad.txt > $(BUILD)/tests/cut_stall_table.log 2>&1; \
	  test $$? -eq 2 && grep "cannot check: .*cut short" $(BUILD)/tests/cut_stall_table.log
	python3 scripts/stall_broadcast.py $(BUILD)/tests/missing.tsv --tsv $(BUILD)/tests/bad.tsv \
	  --text $(BUILD)/tests/bad.txt > $(BUILD)/tests/missing_stall_table.log 2>&1; \
	  test $$? -eq 2 && grep "cannot check: .*no such file" $(BUILD)/tests/missing_stall_table.log

scan-sim: $(SCAN_NETLIST) scripts/scan_shift.py scripts/cell_models.py tb/scan_shift_tb.sv
	python3 scripts/scan_shift.py $(SCAN_NETLIST) --out $(SCAN_DIR)/good --simulator "$(SCAN_SIMULATOR)"

# One scan input tied low in the middle of a chain must fail the simulation.
scan-sim-bad: $(SCAN_NETLIST) scripts/scan_shift.py scripts/cell_models.py tb/scan_shift_tb.sv tests/cases/cut_scan_chain.awk
	mkdir -p $(SCAN_DIR)/cut
	awk -f tests/cases/cut_scan_chain.awk $(SCAN_NETLIST) > $(SCAN_DIR)/cut/netlist.v
	python3 scripts/scan_shift.py $(SCAN_DIR)/cut/netlist.v --out $(SCAN_DIR)/cut \
	  --simulator "$(SCAN_SIMULATOR)" > $(SCAN_DIR)/cut/scan_shift.log 2>&1; \
	  test $$? -eq 1 && grep "FAIL: chain .* ends after" $(SCAN_DIR)/cut/scan_shift.log \
	  && grep "SCAN SHIFT FAIL" $(SCAN_DIR)/cut/scan_shift.log
	python3 scripts/scan_shift.py $(SCAN_DIR)/missing.v --out $(SCAN_DIR)/missing --simulator "$(SCAN_SIMULATOR)" \
	  > $(SCAN_DIR)/missing.log 2>&1; \
	  test $$? -eq 2 && grep "cannot check: .*no such file" $(SCAN_DIR)/missing.log

# HAND-OFF VIEWS
.PHONY: views views-check views-check-bad

include tools/views.mk

# CLUSTER TRIAL
# The block's own trial of its abstract in a cluster, run outside CI.
.PHONY: cluster-trial cluster-trial-bad cluster-trial-run

include tools/trial.mk

# SRAM PATH SLACKS
# Written by the flat timing sessions in func mode; estimates, since the
# SRAMs have a typical view only.
SRAM_TABLES = $(foreach corner,$(FLAT_CORNERS),$(FLAT_TABLE_DIR)/func_$(corner).sram.tsv)

sram-margins: $(FLAT_TABLES) scripts/sram_margins.py
	python3 scripts/sram_margins.py $(SRAM_TABLES) > $(FLAT_TABLE_DIR)/sram_margins.txt \
	  || (cat $(FLAT_TABLE_DIR)/sram_margins.txt; exit 1)
	cat $(FLAT_TABLE_DIR)/sram_margins.txt

# The report must fail on a negative slack, on a table cut short and on a
# missing one.
sram-margins-bad: $(FLAT_TABLES) scripts/sram_margins.py
	mkdir -p $(FLAT_BAD_DIR)
	awk -F '\t' -v OFS='\t' 'NR == 2 { $$5 = -3.0 } { print }' $(FLAT_TABLE_DIR)/func_SS.sram.tsv > $(FLAT_BAD_DIR)/negative.sram.tsv
	python3 scripts/sram_margins.py $(FLAT_BAD_DIR)/negative.sram.tsv > $(FLAT_BAD_DIR)/sram_negative.log 2>&1; \
	  test $$? -eq 1 && grep "FAIL: SS max slack into the SRAMs is -3.0 ps" $(FLAT_BAD_DIR)/sram_negative.log
	head -3 $(FLAT_TABLE_DIR)/func_SS.sram.tsv > $(FLAT_BAD_DIR)/cut.sram.tsv
	python3 scripts/sram_margins.py $(FLAT_BAD_DIR)/cut.sram.tsv > $(FLAT_BAD_DIR)/sram_cut.log 2>&1; \
	  test $$? -eq 2 && grep "cannot check: .*cut short" $(FLAT_BAD_DIR)/sram_cut.log
	python3 scripts/sram_margins.py $(FLAT_BAD_DIR)/missing.sram.tsv > $(FLAT_BAD_DIR)/sram_missing.log 2>&1; \
	  test $$? -eq 2 && grep "cannot check: .*no such file" $(FLAT_BAD_DIR)/sram_missing.log
