# OWN REPORTS
# ORFS and LAYPNR come from tools/flow.mk, which is included first.
OWN_DIR = $(BUILD)/own_checks
OWN_THREADS = 4

# STALL AND BROADCAST NETS
# The routed database is reported with its SPEF, for example
# make stall-report REPORT_ODB=$(ORFS_RESULTS)/6_final.odb REPORT_SPEF=$(ORFS_RESULTS)/6_final.spef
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
