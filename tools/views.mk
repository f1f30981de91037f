# HAND-OFF VIEWS
# The views are taken from the routed database as it stands. No rule here
# names a file that the flow rules make, so a change upstream never starts
# the layout again from these targets.
VIEWS_DIR = $(BUILD)/views
VIEWS_THREADS = 2
VIEWS_ODB = $(FINAL_RESULTS)/6_final.odb
# Sign-off's extraction, one SPEF a corner, as the final report reads it
VIEWS_CORNERS = SS FF
VIEWS_SPEF = $(FINAL_RESULTS)/6_final_$(1).spef
VIEWS_LAYPNR = $(LAYPNR) -threads $(VIEWS_THREADS) -exit
# ORFS prints each corner's library list. The call names make itself rather
# than $(MAKE), so that make -n does not run the recipe that holds it.
VIEWS_LIBS = $$(make --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/config.mk WORK_HOME=$(BUILD)/flow \
               BUILD=$(BUILD) print-$(1)_LIB_FILES | sed 's/^[^:]*: //')

VIEWS_DATABASE = $(addprefix $(VIEWS_DIR)/gelada_tmu,.lef .v _pins.tsv)
VIEWS = $(VIEWS_DIR)/gelada_tmu.gds $(VIEWS_DATABASE) \
        $(VIEWS_DIR)/gelada_tmu_SS.spef $(VIEWS_DIR)/gelada_tmu_FF.spef \
        $(VIEWS_DIR)/gelada_tmu_SS.lib $(VIEWS_DIR)/gelada_tmu_FF.lib \
        $(VIEWS_DIR)/gelada_tmu_func.sdc $(VIEWS_DIR)/gelada_tmu_shift.sdc

VIEWS_MANIFEST = $(VIEWS_DIR)/gelada_tmu_manifest.tsv

views: $(VIEWS) $(VIEWS_MANIFEST)

# Each view names the commit and the routed DEF that it was built from, and
# the manifest gives every view's sha256.
$(VIEWS_MANIFEST): $(VIEWS) scripts/stamp_views.py
	python3 scripts/stamp_views.py --views $(VIEWS_DIR) --commit $$(git rev-parse HEAD) \
	  $$(git diff --quiet HEAD -- || echo --modified) --layout $(FINAL_RESULTS)/6_final.def

# The GDS stage runs after the final database is written, so an older GDS
# belongs to an earlier layout.
$(VIEWS_DIR)/gelada_tmu.gds: $(VIEWS_ODB)
	mkdir -p $(VIEWS_DIR)
	test $(FINAL_RESULTS)/6_final.gds -nt $(VIEWS_ODB) || (echo "6_final.gds is older than 6_final.odb"; exit 1)
	cp $(FINAL_RESULTS)/6_final.gds $@

$(VIEWS_DATABASE) &: $(VIEWS_ODB) flow/views.tcl scripts/lef_obstructions.py
	mkdir -p $(VIEWS_DIR)/logs
	VIEWS_ODB=$(VIEWS_ODB) VIEWS_DIR=$(VIEWS_DIR) \
	  $(VIEWS_LAYPNR) flow/views.tcl > $(VIEWS_DIR)/logs/views.log 2>&1 || (tail -20 $(VIEWS_DIR)/logs/views.log; exit 1)
	python3 scripts/lef_obstructions.py $(VIEWS_DIR)/gelada_tmu_abstract.lef $(VIEWS_DIR)/gelada_tmu.lef

$(VIEWS_DIR)/gelada_tmu_%.spef: $(call VIEWS_SPEF,%)
	mkdir -p $(VIEWS_DIR)
	cp $< $@

# One session a corner, with that corner's libraries and SPEF alone, because
# with both loaded the fast model takes the slow clock-to-output times.
$(VIEWS_DIR)/gelada_tmu_%.lib: $(VIEWS_ODB) $(call VIEWS_SPEF,%) flow/views_liberty.tcl constraints/views.sdc constraints/common.sdc
	mkdir -p $(VIEWS_DIR)/logs
	VIEWS_ODB=$(VIEWS_ODB) VIEWS_SPEF=$(call VIEWS_SPEF,$*) VIEWS_CORNER=$* VIEWS_LIBS="$(call VIEWS_LIBS,$*)" \
	  VIEWS_LIBERTY=$@.tmp $(VIEWS_LAYPNR) flow/views_liberty.tcl > $(VIEWS_DIR)/logs/liberty_$*.log 2>&1 \
	  || (tail -20 $(VIEWS_DIR)/logs/liberty_$*.log; exit 1)
	! grep -H "$(LAYOUT_LOG_FAULTS)" $(VIEWS_DIR)/logs/liberty_$*.log
	mv $@.tmp $@

$(VIEWS_DIR)/gelada_tmu_%.sdc: constraints/%.sdc constraints/common.sdc $(VIEWS_ODB) $(foreach corner,$(VIEWS_CORNERS),$(call VIEWS_SPEF,$(corner))) flow/views_sdc.tcl
	mkdir -p $(VIEWS_DIR)/logs
	VIEWS_ODB=$(VIEWS_ODB) VIEWS_SS_SPEF=$(call VIEWS_SPEF,SS) VIEWS_FF_SPEF=$(call VIEWS_SPEF,FF) VIEWS_SDC=$< VIEWS_OUT=$@.tmp \
	  VIEWS_SS_LIBS="$(call VIEWS_LIBS,SS)" VIEWS_FF_LIBS="$(call VIEWS_LIBS,FF)" \
	  $(VIEWS_LAYPNR) flow/views_sdc.tcl > $(VIEWS_DIR)/logs/sdc_$*.log 2>&1 || (tail -20 $(VIEWS_DIR)/logs/sdc_$*.log; exit 1)
	! grep -H "$(LAYOUT_LOG_FAULTS)" $(VIEWS_DIR)/logs/sdc_$*.log
	mv $@.tmp $@

# CHECK
VIEWS_CHECK = python3 scripts/check_views.py --netlist $(VIEWS_DIR)/gelada_tmu.v --manifest $(VIEWS_MANIFEST) \
  --slow $(VIEWS_DIR)/gelada_tmu_SS.lib --fast $(VIEWS_DIR)/gelada_tmu_FF.lib --pins $(VIEWS_DIR)/gelada_tmu_pins.tsv

views-check: $(VIEWS) $(VIEWS_MANIFEST) scripts/check_views.py
	$(VIEWS_CHECK) --lef $(VIEWS_DIR)/gelada_tmu.lef

# The check must fail on a pin left out of the LEF, on supply pins closed
# off from the edge, on a model without the scan arcs, on a LEF that names no
# commit, on a manifest without the FF extraction, on a cut Liberty file and
# on a missing LEF.
views-check-bad: $(VIEWS) $(VIEWS_MANIFEST) scripts/check_views.py tests/cases/lef_pin_missing.awk \
                 tests/cases/lef_supply_closed.awk tests/cases/liberty_scan_arcs_missing.awk
	mkdir -p $(BUILD)/tests
	awk -f tests/cases/lef_pin_missing.awk $(VIEWS_DIR)/gelada_tmu.lef > $(BUILD)/tests/lef_pin_missing.lef
	$(VIEWS_CHECK) --lef $(BUILD)/tests/lef_pin_missing.lef > $(BUILD)/tests/lef_pin_missing.log 2>&1; \
	  test $$? -eq 1 && grep "FAIL: port pt_in has 287 bits in the LEF, 288 in the netlist" $(BUILD)/tests/lef_pin_missing.log
	awk -f tests/cases/lef_supply_closed.awk $(VIEWS_DIR)/gelada_tmu.lef > $(BUILD)/tests/lef_supply_closed.lef
	$(VIEWS_CHECK) --lef $(BUILD)/tests/lef_supply_closed.lef > $(BUILD)/tests/lef_supply_closed.log 2>&1; \
	  test $$? -eq 1 && grep "FAIL: the column of supply pin VDD at x = .* is not open on M9" $(BUILD)/tests/lef_supply_closed.log
	awk -f tests/cases/liberty_scan_arcs_missing.awk $(VIEWS_DIR)/gelada_tmu_SS.lib > $(BUILD)/tests/no_scan_arcs_SS.lib
	python3 scripts/check_views.py --netlist $(VIEWS_DIR)/gelada_tmu.v --lef $(VIEWS_DIR)/gelada_tmu.lef \
	  --manifest $(VIEWS_MANIFEST) --slow $(BUILD)/tests/no_scan_arcs_SS.lib --fast $(VIEWS_DIR)/gelada_tmu_FF.lib \
	  --pins $(VIEWS_DIR)/gelada_tmu_pins.tsv > $(BUILD)/tests/no_scan_arcs.log 2>&1; \
	  test $$? -eq 1 && grep "FAIL: .*no_scan_arcs_SS.lib: 10 scan inputs lack a setup or hold arc from clk" $(BUILD)/tests/no_scan_arcs.log
	tail -n +2 $(VIEWS_DIR)/gelada_tmu.lef > $(BUILD)/tests/lef_unstamped.lef
	$(VIEWS_CHECK) --lef $(BUILD)/tests/lef_unstamped.lef > $(BUILD)/tests/lef_unstamped.log 2>&1; \
	  test $$? -eq 1 && grep "FAIL: .*lef_unstamped.lef: names no commit and layout" $(BUILD)/tests/lef_unstamped.log
	rm -rf $(BUILD)/tests/no_FF_spef && mkdir -p $(BUILD)/tests/no_FF_spef
	ln -s $(abspath $(VIEWS)) $(BUILD)/tests/no_FF_spef/
	grep -v '^gelada_tmu_FF.spef' $(VIEWS_MANIFEST) > $(BUILD)/tests/no_FF_spef/$(notdir $(VIEWS_MANIFEST))
	$(VIEWS_CHECK) --lef $(VIEWS_DIR)/gelada_tmu.lef --manifest $(BUILD)/tests/no_FF_spef/$(notdir $(VIEWS_MANIFEST)) \
	  > $(BUILD)/tests/no_FF_spef.log 2>&1; \
	  test $$? -eq 1 && grep "FAIL: the manifest lists no gelada_tmu_FF.spef for the FF Liberty model" $(BUILD)/tests/no_FF_spef.log
	head -c 3000000 $(VIEWS_DIR)/gelada_tmu_FF.lib > $(BUILD)/tests/cut_FF.lib
	python3 scripts/check_views.py --netlist $(VIEWS_DIR)/gelada_tmu.v --lef $(VIEWS_DIR)/gelada_tmu.lef --manifest $(VIEWS_MANIFEST) \
	  --slow $(VIEWS_DIR)/gelada_tmu_SS.lib --fast $(BUILD)/tests/cut_FF.lib --pins $(VIEWS_DIR)/gelada_tmu_pins.tsv \
	  > $(BUILD)/tests/cut_liberty.log 2>&1; \
	  test $$? -eq 2 && grep "cannot check: .*cut_FF.lib" $(BUILD)/tests/cut_liberty.log
	$(VIEWS_CHECK) --lef $(BUILD)/tests/missing.lef > $(BUILD)/tests/missing_lef.log 2>&1; \
	  test $$? -eq 2 && grep "cannot check: .*no such file" $(BUILD)/tests/missing_lef.log
