# OWN REPORTS
# ORFS and LAYPNR come from tools/flow.mk, which is included first.
OWN_DIR = $(BUILD)/own_checks
OWN_THREADS = 4

# STALL AND BROADCAST NETS
# The routed database is reported with its SPEF, for example
# make stall-report REPORT_ODB=$(FINAL_RESULTS)/6_final.odb REPORT_SPEF=$(FINAL_RESULTS)/6_final_SS.spef
REPORT_ODB ?= $(ORFS_RESULTS)/3_place.odb
REPORT_SPEF ?=
STALL_DIR = $(OWN_DIR)/$(basename $(notdir $(REPORT_ODB)))
STALL_TABLE = $(STALL_DIR)/stall_broadcast_raw.tsv

$(STALL_TABLE): $(REPORT_ODB) $(REPORT_SPEF) flow/stall_broadcast.tcl constraints/func.sdc
	mkdir -p $(STALL_DIR)
	REPORT_ODB=$(REPORT_ODB) REPORT_SPEF=$(REPORT_SPEF) REPORT_SDC=constraints/func.sdc REPORT_TABLE=$@.tmp \
	  REPORT_LIBS="$$($(ORFS) print-SS_LIB_FILES | sed 's/^[^:]*: //')" PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	  $(LAYPNR) -threads $(OWN_THREADS) -exit flow/stall_broadcast.tcl > $(STALL_DIR)/stall_broadcast.log 2>&1 \
	  || (tail -20 $(STALL_DIR)/stall_broadcast.log; exit 1)
	mv $@.tmp $@

# SCAN SHIFT NETLIST
SCAN_ODB ?= $(ORFS_RESULTS)/3_place.odb
SCAN_DIR = $(OWN_DIR)/scan_$(basename $(notdir $(SCAN_ODB)))
SCAN_NETLIST = $(SCAN_DIR)/netlist.v

$(SCAN_NETLIST): $(SCAN_ODB) flow/write_netlist.tcl
	mkdir -p $(SCAN_DIR)
	NETLIST_ODB=$< NETLIST_OUT=$@.tmp $(LAYPNR) -exit flow/write_netlist.tcl > $(SCAN_DIR)/netlist.log 2>&1 \
	  || (tail -20 $(SCAN_DIR)/netlist.log; exit 1)
	mv $@.tmp $@

# SCAN SHIFT SIMULATION
# scripts/scan_shift.py adds -f with its source list. The netlist starts from
# X and every chain is filled from scan_in, so no start state is set.
SCAN_SIMULATOR = poppy sim --top scan_shift_tb --timescale 1ns/1ps --seed 1 \
                 --threads $(OWN_THREADS) --build-threads $(OWN_THREADS)

# FLAT TIMING
# One session a mode and corner, on the routed database and an extraction of
# it, compared with sign-off's slacks in FLAT_SIGNOFF_DIR. The default is the
# flow's SPEF of that corner (6_final_<corner>.spef from the final report).
# FLAT_SPEF_DIR=$(BUILD)/signoff/full/parasitics takes sign-off's own files
# instead. No rule here names a file that the flow rules make, so these
# targets never start the layout again.
FLAT_DIR = $(BUILD)/flat_timing
FLAT_SPEF_DIR ?=
FLAT_TABLE_DIR = $(FLAT_DIR)$(if $(FLAT_SPEF_DIR),/signoff_spef)
FLAT_THREADS = 2
FLAT_MODES = func shift
FLAT_CORNERS = SS TT FF
FLAT_TABLES = $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(FLAT_TABLE_DIR)/$(mode)_$(corner).tsv))
FLAT_SIGNOFF_DIR ?= $(BUILD)/signoff/full
FLAT_ODB = $(FINAL_RESULTS)/6_final.odb
flat_spef = $(if $(FLAT_SPEF_DIR),$(FLAT_SPEF_DIR)/$(1).spef,$(FINAL_RESULTS)/6_final_$(1).spef)
FLAT_SPEFS = $(foreach corner,$(FLAT_CORNERS),$(call flat_spef,$(corner)))
# The stem is MODE_CORNER. ORFS prints the corner's library list; the call
# names make itself rather than $(MAKE), so that make -n does not run it.
flat_mode = $(word 1,$(subst _, ,$(1)))
flat_corner = $(word 2,$(subst _, ,$(1)))
flat_libs = $$(make --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/config.mk WORK_HOME=$(BUILD)/flow \
              BUILD=$(BUILD) print-$(call flat_corner,$(1))_LIB_FILES | sed 's/^[^:]*: //')

# The port budgets count from the register that sign-off took in the same
# mode and corner, as its effective SDC names it.
flat_effective = $(FLAT_SIGNOFF_DIR)/timing/$(call flat_mode,$(1))/$(call flat_corner,$(1))/effective.sdc

$(FLAT_TABLE_DIR)/%.tsv: $(FLAT_ODB) $(FLAT_SPEFS) $(FLAT_SIGNOFF_DIR)/report.json scripts/budget_reference.py \
                         flow/flat_timing.tcl constraints/func.sdc constraints/shift.sdc constraints/common.sdc
	mkdir -p $(FLAT_TABLE_DIR)
	reference=$$(python3 scripts/budget_reference.py $(call flat_effective,$*)) || exit 1; \
	FLAT_ODB=$(FLAT_ODB) FLAT_SPEF=$(call flat_spef,$(call flat_corner,$*)) FLAT_SDC=constraints/$(call flat_mode,$*).sdc FLAT_REFERENCE_PIN="$$reference" \
	  FLAT_MODE=$(call flat_mode,$*) FLAT_CORNER=$(call flat_corner,$*) FLAT_LIBS="$(call flat_libs,$*)" FLAT_TABLE=$@.tmp \
	  $(if $(filter func,$(call flat_mode,$*)),FLAT_SRAM_TABLE=$(FLAT_TABLE_DIR)/$*.sram.tsv) \
	  $(LAYPNR) -threads $(FLAT_THREADS) -exit flow/flat_timing.tcl > $(FLAT_TABLE_DIR)/$*.log 2>&1 \
	  || (tail -20 $(FLAT_TABLE_DIR)/$*.log; exit 1)
	mv $@.tmp $@

flat-timing: $(FLAT_TABLES) scripts/flat_timing.py
	python3 scripts/flat_timing.py $(FLAT_TABLES) --signoff $(FLAT_SIGNOFF_DIR) --layout $(FLAT_ODB) \
	  > $(FLAT_TABLE_DIR)/flat_timing.txt || (cat $(FLAT_TABLE_DIR)/flat_timing.txt; exit 1)
	cat $(FLAT_TABLE_DIR)/flat_timing.txt

# The comparison must fail on a setup slack moved by 50 ps, on a table cut
# short, on a table left out and on a sign-off folder without its report. The
# reference pin must not be taken from an SDC whose delays name no pin or two.
FLAT_BAD_DIR = $(FLAT_DIR)/tests
FLAT_KEPT = $(filter-out $(FLAT_TABLE_DIR)/func_SS.tsv,$(FLAT_TABLES))

flat-timing-bad: $(FLAT_TABLES) scripts/flat_timing.py scripts/budget_reference.py tests/cases/flat_timing_shift.awk \
                 tests/cases/budget_reference_edge.awk tests/cases/budget_reference_two.awk
	mkdir -p $(FLAT_BAD_DIR)
	awk -f tests/cases/budget_reference_edge.awk $(call flat_effective,func_SS) > $(FLAT_BAD_DIR)/edge.sdc
	python3 scripts/budget_reference.py $(FLAT_BAD_DIR)/edge.sdc > $(FLAT_BAD_DIR)/edge.log 2>&1; \
	  test $$? -eq 1 && grep "budget_reference: 1 of [0-9]* port delays in .* have no reference pin" $(FLAT_BAD_DIR)/edge.log
	awk -f tests/cases/budget_reference_two.awk $(call flat_effective,func_SS) > $(FLAT_BAD_DIR)/two.sdc
	python3 scripts/budget_reference.py $(FLAT_BAD_DIR)/two.sdc > $(FLAT_BAD_DIR)/two.log 2>&1; \
	  test $$? -eq 1 && grep "budget_reference: .* names 2 reference pins, expected 1" $(FLAT_BAD_DIR)/two.log
	awk -f tests/cases/flat_timing_shift.awk $(FLAT_TABLE_DIR)/func_SS.tsv > $(FLAT_BAD_DIR)/func_SS.tsv
	python3 scripts/flat_timing.py $(FLAT_KEPT) $(FLAT_BAD_DIR)/func_SS.tsv --signoff $(FLAT_SIGNOFF_DIR) \
	  > $(FLAT_BAD_DIR)/shifted.log 2>&1; \
	  test $$? -eq 1 && grep "FAIL: func/SS setup slack .* apart" $(FLAT_BAD_DIR)/shifted.log \
	  && ! grep "cannot check" $(FLAT_BAD_DIR)/shifted.log
	head -1 $(FLAT_TABLE_DIR)/func_SS.tsv > $(FLAT_BAD_DIR)/cut.tsv
	python3 scripts/flat_timing.py $(FLAT_KEPT) $(FLAT_BAD_DIR)/cut.tsv --signoff $(FLAT_SIGNOFF_DIR) > $(FLAT_BAD_DIR)/cut.log 2>&1; \
	  test $$? -eq 1 && grep "cannot check: .*cut.tsv: 0 lines of figures" $(FLAT_BAD_DIR)/cut.log
	python3 scripts/flat_timing.py $(FLAT_KEPT) --signoff $(FLAT_SIGNOFF_DIR) > $(FLAT_BAD_DIR)/left_out.log 2>&1; \
	  test $$? -eq 1 && grep "cannot check: no flat timing table for func/SS" $(FLAT_BAD_DIR)/left_out.log
	python3 scripts/flat_timing.py $(FLAT_TABLES) --signoff $(FLAT_BAD_DIR)/no_signoff > $(FLAT_BAD_DIR)/no_report.log 2>&1; \
	  test $$? -eq 1 && grep "cannot check: .*report.json: no such file" $(FLAT_BAD_DIR)/no_report.log

# SEARCH COST
# What one search from an input port costs the timer on sign-off's routed
# database and SS extraction, with and without the CRPR tags, in one thread
# (flow/search_cost.tcl). A measurement for the record of the port census,
# not a check: it fails only when the session or its table is incomplete.
COST_DIR = $(BUILD)/search_cost
COST_MODES = func shift
COST_TABLES = $(foreach mode,$(COST_MODES),$(COST_DIR)/$(mode).tsv)
COST_ROWS = 31
.PHONY: search-cost

$(COST_DIR)/%.tsv: $(FLAT_SIGNOFF_DIR)/report.json flow/search_cost.tcl constraints/%.sdc constraints/common.sdc
	mkdir -p $(COST_DIR)
	COST_ODB=$(FLAT_SIGNOFF_DIR)/layout/final.odb COST_SPEF=$(FLAT_SIGNOFF_DIR)/parasitics/SS.spef \
	  COST_SDC=constraints/$*.sdc COST_LIBS="$(call flat_libs,$*_SS)" COST_TABLE=$@.tmp \
	  openroad -no_splash -no_init -threads 1 -exit flow/search_cost.tcl > $(COST_DIR)/$*.log 2>&1 \
	  || (tail -20 $(COST_DIR)/$*.log; exit 1)
	grep -q "^search_cost: done" $(COST_DIR)/$*.log || (tail -20 $(COST_DIR)/$*.log; exit 1)
	test "$$(wc -l < $@.tmp)" -eq $(COST_ROWS) || (echo "search-cost: $@.tmp has not $(COST_ROWS) lines"; exit 1)
	mv $@.tmp $@

search-cost: $(COST_TABLES)
	for t in $(COST_TABLES); do echo "== $$t"; cat $$t; done
