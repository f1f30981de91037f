# Run from the project root; BUILD is the build folder of the root Makefile.
BUILD ?= build

export DESIGN_NAME = gelada_tmu
export DESIGN_NICKNAME = gelada_tmu
export PLATFORM = asap7

# SYNTHESIS
export SYNTH_NETLIST_FILES = $(BUILD)/synth/gelada_tmu.v
export SDC_FILE = constraints/flow.sdc
export ASAP7_USE_VT = RVT LVT
# The platform's default corner is the fast one.
export CORNER = WC
SRAM_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PLATFORM_DIR)/lef/fakeram7_64x28.lef
SRAM_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x28.lib
export ADDITIONAL_LEFS = $(SRAM_LEFS)
export ADDITIONAL_LIBS = $(SRAM_LIBS)

# CORNERS
# The SRAMs have a typical view only; both corners take it, derated in the SDC.
export CORNERS = SS FF
export SS_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SRAM_LIBS)
export FF_LIB_FILES = $(BC_NLDM_LIB_FILES) $(SRAM_LIBS)
# The typical corner serves the clock report alone.
export TT_LIB_FILES = $(TC_NLDM_LIB_FILES) $(SRAM_LIBS)

# The platform sets this list after the design's settings, so it is forced
# here. Scan flops and clock gates stay out of repair, and DFFHQx4, latches
# and flops with asynchronous pins have no scan twin.
# The weak xp cells stay barred, apart from the HB delay cells. At FF an
# HB4xp67 gives 35 ps in the area of a BUFx4 (19 ps), so hold repair needs
# fewer cells.
override DONT_USE_CELLS = *x1p*_ASAP7* A*xp*_ASAP7* FILLERxp*_ASAP7* HAxp*_ASAP7* I*xp*_ASAP7* M*xp*_ASAP7* \
  N*xp*_ASAP7* O*xp*_ASAP7* X*xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*
export DONT_USE_CELLS

# FLOORPLAN
# The outline comes from flow/floorplan.py, which sizes it from the netlist.
-include $(BUILD)/floorplan/outline.mk
export FOOTPRINT_TCL = $(BUILD)/floorplan/floorplan.tcl
export POST_FLOORPLAN_TCL = flow/scan_swap.tcl
export MACRO_ROWS_HALO_X = 1.62
export MACRO_ROWS_HALO_Y = 1.08
export PDN_TCL = flow/pdn.tcl
export POST_PDN_TCL = flow/check_floorplan.tcl

# PLACEMENT
export POST_GLOBAL_PLACE_SKIP_IO_TCL = flow/scan_stitch.tcl
export PRE_GLOBAL_PLACE_TCL = flow/place_pre.tcl
export POST_GLOBAL_PLACE_TCL = flow/place_post.tcl
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export PLACE_DENSITY = 0.60
export POST_DETAIL_PLACE_TCL = flow/placed_report.tcl

# PARASITICS
# The platform's wire values, with clock wires on M5 and the upper layers
# given a resistance for the drop analysis.
export LAYER_PARASITICS_FILE = flow/parasitics.tcl

# CLOCK TREE
# Timing repair waits for flow/cts_post.tcl, which first hangs the SRAMs on
# the tree and reads the constraints again for the port budgets.
export PRE_CTS_TCL = flow/cts_pre.tcl
export POST_CTS_TCL = flow/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export LAYOUT_SDC = constraints/flow.sdc
export HOLD_SLACK_MARGIN = 10

# ROUTING
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export PRE_GLOBAL_ROUTE_TCL = flow/grt_pre.tcl
export POST_GLOBAL_ROUTE_TCL = flow/grt_post.tcl

# FINISH
export POST_FINAL_REPORT_TCL = flow/final_post.tcl
# flow/final_post.tcl writes 6_final_<corner>.spef for each of these, TT
# included for the clock report and flat timing.
export EXTRACTION_CORNERS = SS TT FF
