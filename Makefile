BUILD ?= build
DESIGN_JSON ?= design.json
PEND_DEPTH ?=

RTL_FILES = $(if $(wildcard $(DESIGN_JSON)),$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON)))
SDC_FILES = $(wildcard constraints/*.sdc)
FLOORPLAN_SCRIPTS = flow/config.mk flow/pdn.tcl flow/scan_swap.tcl flow/check_floorplan.tcl
PLACE_SCRIPTS = flow/scan_stitch.tcl flow/placed_report.tcl
PLACED_DEF = $(ORFS_RESULTS)/3_place.def

.PHONY: synth floorplan place images eqcheck early fpcheck fpcheck-bad
.DELETE_ON_ERROR:

include tools/flow.mk
-include tools/sim.mk

# SYNTHESIS
synth: $(SYNTH_DIR)/summary.json

$(SYNTH_DIR)/rtl.f: $(DESIGN_JSON)
	mkdir -p $(SYNTH_DIR)
	python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' $< > $@

$(SYNTH_DIR)/summary.json: $(SYNTH_DIR)/gelada_tmu.v scripts/netlist_stats.py
	python3 scripts/netlist_stats.py --flat $< --units $(SYNTH_DIR)/units.v --json $@ > $(SYNTH_DIR)/summary.txt \
	  || (cat $(SYNTH_DIR)/summary.txt; exit 1)
	cat $(SYNTH_DIR)/summary.txt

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
eqcheck: eqcheck-run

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

# MODELS AND BENCH
.PHONY: model model-test bench-signoff ci

# Murphi models of the fill link and the miss pipeline; run outside CI.
model:
	bash formal/run_models.sh

model-test:
	python3 -m pytest model -q

SIGNOFF_CONFIG = signoff/gelada_tmu.toml
CI_CHECKS = lock,design,bench,mutants,goals

bench-signoff:
	signoff run $(SIGNOFF_CONFIG) --only $(CI_CHECKS) -j $(THREADS) --out $(BUILD)/signoff/ci

# CI: function checks, the flow through global placement with its own checks,
# equivalence of the placed netlist with the RTL, and the early sign-off run.
ci: model-test bench-signoff place fpcheck-bad eqcheck early
