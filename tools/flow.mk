# TOOLS
GATESYN = gatesyn
LAYPNR = /usr/local/bin/laypnr
EQCHECK = eqcheck
THREADS = 8

# SYNTHESIS
SYNTH_DIR = $(BUILD)/synth
SYNTH_PARAMS = $(if $(PEND_DEPTH),PendDepth=$(PEND_DEPTH))
synth_env = RTL_LIST=$(1)/rtl.f SYNTH_DIR=$(1) SYNTH_PARAMS="$(SYNTH_PARAMS)" SYNTH_THREADS=$(THREADS)

define synthesis
$(1)/gelada_tmu.v: $(1)/rtl.f $(2) $$(SDC_FILES) tools/synth.tcl
	rm -rf $(1)/stages $(1)/hints
	$$(call synth_env,$(1)) SYNTH_VIEW=flat $$(GATESYN) tools/synth.tcl > $(1)/synth.log 2>&1 || (tail -20 $(1)/synth.log; exit 1)
	$$(call synth_env,$(1)) SYNTH_VIEW=units $$(GATESYN) tools/synth.tcl > $(1)/units.log 2>&1 || (tail -20 $(1)/units.log; exit 1)
	@# gatesyn only warns (SDC-002) of an SDC command that fails or finds nothing.
	@! grep -H "SDC-002\|SDC-003" $(1)/synth.log
	@grep "FLOW-040" $(1)/synth.log
endef

$(eval $(call synthesis,$(SYNTH_DIR),$(RTL_FILES)))

# LAYOUT
# ORFS runs each stage by its do- target; the stages' order and restarts
# follow the dependencies below.
ORFS_RESULTS = $(BUILD)/flow/results/asap7/gelada_tmu/base
ORFS_LOGS = $(BUILD)/flow/logs/asap7/gelada_tmu/base
ORFS_REPORTS = $(BUILD)/flow/reports/asap7/gelada_tmu/base
ECO_DONE = $(ORFS_RESULTS)/6_eco.done
# The final checks judge the layout after the timing ECO.
FINAL_RESULTS = $(ORFS_RESULTS)
FINAL_LOGS = $(ORFS_LOGS)
FINAL_REPORTS = $(ORFS_REPORTS)
FINAL_DONE = $(ECO_DONE)
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/config.mk \
       WORK_HOME=$(BUILD)/flow BUILD=$(BUILD) OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(THREADS)

# OpenSTA's warnings of a constraint that finds no object
LAYOUT_LOG_FAULTS = STA-0138\|STA-0349\|STA-0351\|STA-0354\|STA-0361\|STA-0363\|STA-0366\|STA-0471

$(ORFS_RESULTS)/1_synth.odb: $(SYNTH_DIR)/gelada_tmu.v $(SDC_FILES) flow/config.mk
	mkdir -p $(ORFS_RESULTS)
	cp $(SYNTH_DIR)/gelada_tmu.v $(ORFS_RESULTS)/1_2_yosys.v
	cp constraints/flow.sdc $(ORFS_RESULTS)/1_2_yosys.sdc
	$(ORFS) do-1_synth
	@! grep -H "$(LAYOUT_LOG_FAULTS)" $(ORFS_LOGS)/1_*.log

$(ORFS_RESULTS)/2_floorplan.odb: $(ORFS_RESULTS)/1_synth.odb $(BUILD)/floorplan/floorplan.tcl $(FLOORPLAN_SCRIPTS)
	$(ORFS) do-floorplan
	@! grep -H "$(LAYOUT_LOG_FAULTS)" $(ORFS_LOGS)/2_*.log

$(ORFS_RESULTS)/3_place.odb: $(ORFS_RESULTS)/2_floorplan.odb $(PLACE_SCRIPTS)
	$(ORFS) do-place
	@! grep -H "$(LAYOUT_LOG_FAULTS)" $(ORFS_LOGS)/3_*.log

# EQUIVALENCE
# eqcheck refuses paths through a link and inputs in its own folder, so it
# runs in the real folder with its inputs one folder below. Scan shift is
# held off and the scan outputs leave both designs.
EQ_DIR ?= $(BUILD)/eqcheck
EQ_ODB ?= $(ORFS_RESULTS)/3_place.odb
comma = ,
space = $(eval) $(eval)
EQ_LIBS = $(foreach group,AO INVBUF OA SEQ SIMPLE,$(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(group)_[LR]VT_SS_nldm_*.lib*)) \
          $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x64.lib \
          $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram7_64x28.lib

$(EQ_DIR)/in/ref.v: $(SYNTH_DIR)/gelada_tmu.v
	mkdir -p $(EQ_DIR)/in
	$(GATESYN) ref --top gelada_tmu $(addprefix --lib ,$(EQ_LIBS)) $(addprefix -G ,$(SYNTH_PARAMS)) \
	  --remove-port scan_out --findings $(EQ_DIR)/in/ref.findings --threads $(THREADS) \
	  -o $@ $(RTL_FILES) > $(EQ_DIR)/ref.log 2>&1 || (tail -20 $(EQ_DIR)/ref.log; exit 1)
	rm -rf $(EQ_DIR)/in/stages
	cp -r $(SYNTH_DIR)/hints $(EQ_DIR)/in/stages

$(EQ_DIR)/in/net.v: $(EQ_ODB) flow/write_netlist.tcl scripts/drop_ports.py
	mkdir -p $(EQ_DIR)/in
	NETLIST_ODB=$< NETLIST_OUT=$(EQ_DIR)/layout.v $(LAYPNR) -exit flow/write_netlist.tcl > $(EQ_DIR)/netlist.log 2>&1
	python3 scripts/drop_ports.py $(EQ_DIR)/layout.v $@ scan_out

$(EQ_DIR)/job.yaml: $(EQ_DIR)/in/ref.v $(EQ_DIR)/in/net.v
	printf '%s\n' \
	  "input_paths:" \
	  "  - ['in/ref.v', 'in/ref.v.boxes']" \
	  "  - ['in/net.v', 'in/ref.v.boxes']" \
	  "verilog_design1_top: 'gelada_tmu'" \
	  "verilog_design2_top: 'gelada_tmu'" \
	  "liberty_files: [$(subst $(space),$(comma)$(space),$(strip $(foreach lib,$(EQ_LIBS),'$(lib)')))]" \
	  "mode: replace" \
	  "golden_x: free" \
	  "coarse_cells: true" \
	  "clock: ['clk']" \
	  "constants: {scan_en: 0}" \
	  "hints: ['in/stages']" \
	  "threads: $(THREADS)" \
	  "budget_wall_s: 3600" \
	  "report_json: 'report.json'" \
	  "log_file: 'eqcheck.log'" > $@

.PHONY: equivalence eqcheck-run
equivalence: eqcheck-run

eqcheck-run: $(EQ_DIR)/job.yaml
	cd $(realpath $(EQ_DIR)) && $(EQCHECK) --config job.yaml

# EARLY SIGN-OFF INPUT
$(ORFS_RESULTS)/3_place.def: $(ORFS_RESULTS)/3_place.odb
	@test -f $@ || (echo "the placement wrote no DEF"; exit 1)

# PICTURES
$(BUILD)/images/layout.png: $(ORFS_RESULTS)/3_place.def flow/images.tcl
	mkdir -p $(BUILD)/images
	IMAGE_DEF=$< IMAGE_DIR=$(BUILD)/images QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/images.tcl > $(BUILD)/images/images.log 2>&1
	test -s $(BUILD)/images/layout.png && test -s $(BUILD)/images/density.png
	python3 scripts/png_palette.py --colours 8 $(BUILD)/images/layout.png $(BUILD)/images/layout_small.png

# CLOCK TREE AND ROUTING
# The tree builder spends skew on timing unless -max_skew bounds it, and
# aims at -max_slew on register clock pins. The tree is held to 40 ps of skew
# and 45 ps of slew at SS, below the 60 ps clock-pin limit, which applies at TT.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -max_skew 40 -max_slew 45
CTS_SCRIPTS = flow/cts_pre.tcl flow/cts_post.tcl flow/scan_order.tcl flow/parasitics.tcl

$(ORFS_RESULTS)/4_cts.odb: $(ORFS_RESULTS)/3_place.odb $(CTS_SCRIPTS)
	$(ORFS) do-cts
	@! grep -H "$(LAYOUT_LOG_FAULTS)" $(ORFS_LOGS)/4_*.log
	cat $(ORFS_REPORTS)/4_repaired_timing.rpt | head -4

$(ORFS_RESULTS)/5_1_grt.odb: $(ORFS_RESULTS)/4_cts.odb flow/grt_pre.tcl flow/grt_post.tcl
	$(ORFS) do-5_1_grt
	@! grep -H "$(LAYOUT_LOG_FAULTS)" $(ORFS_LOGS)/5_1_*.log
	@# The router ends with overflow only as a warning. The flow stops on any
	@# edge over its adjusted capacity in the last route of the stage. Its
	@# congestion_final.rpt keeps an earlier route's markers when the last
	@# one has none (GRT-1279), so the last congestion table is read instead.
	@awk '/GRT-0096/ { table = 1 } table && /^Total/ { total = $$0; table = 0 } \
	  END { if (total == "") { print "no congestion table in the log"; exit 2 } \
	        print "last global route: " total; exit (total ~ / 0 \/  0 \/  0$$/) ? 0 : 1 }' $(ORFS_LOGS)/5_1_grt.log
	test $(ORFS_REPORTS)/5_final_route.rpt -nt $(ORFS_RESULTS)/4_cts.odb && cat $(ORFS_REPORTS)/5_final_route.rpt

$(ORFS_RESULTS)/5_route.odb: $(ORFS_RESULTS)/5_1_grt.odb
	$(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	@! grep -H "$(LAYOUT_LOG_FAULTS)" $(ORFS_LOGS)/5_2_*.log
	test ! -s $(ORFS_REPORTS)/5_route_drc.rpt || (echo "detailed routing left violations"; exit 1)

$(ORFS_RESULTS)/6_final.def: $(ORFS_RESULTS)/5_route.odb flow/final_post.tcl flow/extraction.tcl
	$(ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report
	@! grep -H "$(LAYOUT_LOG_FAULTS)" $(ORFS_LOGS)/6_report.log
	head -4 $(ORFS_REPORTS)/6_final_timing.rpt

$(ORFS_RESULTS)/6_final.gds: $(ORFS_RESULTS)/6_final.def
	$(ORFS) do-gds
	grep -q "No orphan cells" $(ORFS_LOGS)/6_1_merge.log

# CLOCK REPORT
# One session a corner, on the routed database and that corner's extraction.
CLOCK_CORNERS = SS TT FF
CLOCK_TABLES = $(foreach corner,$(CLOCK_CORNERS),$(FINAL_REPORTS)/clock_$(corner).tsv)

$(FINAL_REPORTS)/clock_%.tsv: $(FINAL_DONE) flow/clock_report.tcl
	CLOCK_ODB=$(FINAL_RESULTS)/6_final.odb CLOCK_SPEF=$(FINAL_RESULTS)/6_final_$*.spef \
	  CLOCK_CORNER=$* CLOCK_SDC=constraints/flow.sdc CLOCK_TABLE=$@.tmp \
	  CLOCK_LIBS="$$($(ORFS) print-$*_LIB_FILES | sed 's/^[^:]*: //')" PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	  $(LAYPNR) -exit flow/clock_report.tcl > $(FINAL_LOGS)/clock_$*.log 2>&1 || (tail -20 $(FINAL_LOGS)/clock_$*.log; exit 1)
	mv $@.tmp $@

# ECO
# flow/eco.tcl repairs the routed database in place; the final report and
# the GDS are then made again from its result. The stamp orders the stage
# after routing, so that make rebuilds the repaired layout.
ECO_SETUP_MARGIN ?= 5
# laypnr pads ends that meet hold only narrowly, also at a margin of 0
# (RSZ-9495). -hold_missed_only leaves them as they are.
ECO_HOLD_ARGS ?= -hold_missed_only

$(ECO_DONE): $(ORFS_RESULTS)/6_final.gds flow/eco.tcl
	$(ORFS) run RUN_SCRIPT=flow/eco.tcl RUN_LOG_NAME_STEM=6_eco ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) \
	  ECO_HOLD_ARGS="$(ECO_HOLD_ARGS)"
	test ! -s $(ORFS_REPORTS)/6_eco_drc.rpt || (echo "the ECO route left violations"; exit 1)
	$(ORFS) do-6_report do-gds
	grep -q "No orphan cells" $(ORFS_LOGS)/6_1_merge.log
	head -4 $(ORFS_REPORTS)/6_final_timing.rpt
	touch $@

eco-run: $(ECO_DONE)
