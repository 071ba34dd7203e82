# Detector slice flow settings

# Design
export DESIGN_NAME = vd_slice
export PLATFORM = sky130hd
export VD_FLOW = flow
export VD_KIT = build/kit
export VD_CONSTRAINTS = $(VD_FLOW)/constraints
# The sources in design.json's order; make stops here if design.json cannot be read
export VERILOG_FILES := $(or $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'),$(error VERILOG_FILES: no "files" list could be read from design.json))
ERR_BITS ?= 5
export VERILOG_TOP_PARAMS = ERR_BITS $(ERR_BITS)
export SDC_FILE = $(VD_CONSTRAINTS)/vd_slice_flow.sdc
export VD_FLOW_SDC = $(SDC_FILE)

ifeq ($(wildcard $(VD_KIT)/dont_use.txt),)
  $(error The restricted kit is missing: run make kit)
endif

# Restricted cell views
# The platform assigns these three unconditionally, so they are overridden here.
SRAM = sky130_sram_1kbyte_1rw1r_32x256_8
SRAM_SLOW_LIB = $(VD_KIT)/lib/$(SRAM)_TT_1p8V_25C_slow.lib
SRAM_FAST_LIB = $(VD_KIT)/lib/$(SRAM)_TT_1p8V_25C_fast.lib
SLOW_LIB = $(VD_KIT)/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
FAST_LIB = $(VD_KIT)/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib
override export LIB_FILES = $(SLOW_LIB) $(SRAM_SLOW_LIB)
override export CLKGATE_MAP_FILE = $(VD_KIT)/map/clock_gate.v
# No latch map: the list has no latch besides the clock gates, so a latch in the RTL
# stays unmapped and stops synthesis at its check of the mapped design.
override export LATCH_MAP_FILE =
export DONT_USE_CELLS = $(shell cat $(VD_KIT)/dont_use.txt)
export CORNERS = slow fast
export SLOW_LIB_FILES = $(SLOW_LIB) $(SRAM_SLOW_LIB)
export FAST_LIB_FILES = $(FAST_LIB) $(SRAM_FAST_LIB)

# SRAM macros
export ADDITIONAL_LEFS = $(VD_KIT)/lef/$(SRAM).lef
export ADDITIONAL_LIBS = $(SRAM_SLOW_LIB)
export ADDITIONAL_GDS = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds/$(SRAM).gds

# Synthesis
# ABC_AREA = 0 makes the installed flow run abc_speed.script. With abc_area.script
# (ABC_AREA = 1) the slice had 32,474 cells and 235,162 um2, and global routing ran short of
# tracks. With abc_speed.script it has 22,193 cells and 220,190 um2, 12% less routing
# demand, and the same slack after detailed placement (1.67 ns against 1.62),
# since the add-compare-select loop keeps its parallel-prefix carries written out in the
# RTL (run r10). The adder map puts the BMU's sums on fa_2 and ha_2.
export SYNTH_HDL_FRONTEND = slang
export ABC_AREA = 0
export ADDER_MAP_FILE = $(VD_KIT)/map/adders.v
export SYNTH_ARGS = -noabc
export ABC_CLOCK_PERIOD_IN_PS = 13333
export SYNTH_CANONICALIZE_TCL = $(VD_FLOW)/scripts/synth_keep.tcl
export VD_KEEP_UNITS = vd_input vd_tables vd_bmu vd_acs vd_survivor vd_sample_delay vd_regs vd_output

# Floorplan
# The outline, fixed at RTL freeze, gave 46% starting utilization: 235,162 um2 of cells
# then synthesized at ERR_BITS 5 over the core less the six SRAMs (1,144,275 um2), at twice
# as wide as tall.
export CORE_AREA = 10.12 10.88 1832.18 919.36
export DIE_AREA = 0 0 1842.30 930.24
export POST_FLOORPLAN_TCL = $(VD_FLOW)/scripts/floorplan.tcl
export TAPCELL_TCL = $(VD_FLOW)/scripts/tapcell.tcl
export PDN_TCL = $(VD_FLOW)/scripts/pdn.tcl
export MAX_ROUTING_LAYER = met4
export HOLD_SLACK_MARGIN = 0.05

# Placement
# Pins stand one track apart, so that 123 north pins fit over the west region.
export PLACE_PINS_ARGS = -min_distance 1 -min_distance_in_tracks
# The placer's target lies a few points above the west region's 72% (run r10), which leaves
# it little room for denser patches.
export PLACE_DENSITY = 0.80
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(VD_FLOW)/scripts/scan_stitch.tcl
export POST_GLOBAL_PLACE_TCL = $(VD_FLOW)/scripts/post_global_place.tcl

# Clock tree
export CTS_BUF_LIST = sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16
# The clock gates and the SRAM clock pins form the tree builder's macro tree, whose
# clusters it sizes to the macros by default (up to 960 um across in run r19). A table
# entry's gate in the west region then hung on a leaf in the spine 1,000 um away, with
# 387 ps of clock slew at tt_025C_1v80 on the routed database. Macro clusters of at most
# 100 um keep each gate on a leaf of its own neighbourhood. CTS_ARGS replaces the stock
# arguments, so they are repeated here.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -buf_list {$(CTS_BUF_LIST)} \
  -macro_clustering_max_diameter 100 -macro_clustering_size 4 -sink_clustering_buffer sky130_fd_sc_hd__clkbuf_8
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(VD_FLOW)/scripts/cts/post_cts.tcl
export PRE_CTS_TCL = $(VD_FLOW)/scripts/cts/pre_cts.tcl

# Routing
export PRE_GLOBAL_ROUTE_TCL = $(VD_FLOW)/scripts/route/grt_setup.tcl
# Global routing may end with at most 10 congested cells (route/grt_setup.tcl). With the spare clusters the
# overflow fell over the first 40 extra iterations, from 234 congested cells to 2, one track
# each at the top edge of a south survivor bank, and stayed there to 50 (run r51). The router
# gets 100, as the full routing after an incremental one does (route/grt_setup.tcl).
export GLOBAL_ROUTE_ARGS = -congestion_iterations 100 -congestion_report_iter_step 10 -verbose
# Antennas are repaired after global routing with a 10% margin on the ratio, by the hook
# below in place of the stage's own call, which has no margin. Detailed routing then
# repairs what is left, each round followed by a reroute.
export SKIP_ANTENNA_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(VD_FLOW)/scripts/route/antennas.tcl
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5
export PRE_DETAIL_ROUTE_TCL = $(VD_FLOW)/scripts/route/drt_setup.tcl
