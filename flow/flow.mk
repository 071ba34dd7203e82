# Physical flow targets

export FLOW_HOME ?= /opt/orfs/flow
PYTHON_EXE ?= python3
FLOW_OVERRIDES ?=
FLOW_THREADS = 8
FLOW_CONFIG = flow/config.mk
FLOW_WORK = build/flow
FLOW_RESULTS = $(FLOW_WORK)/results/sky130hd/vd_slice/base
FLOW_REPORTS = $(FLOW_WORK)/reports/sky130hd/vd_slice/base
FLOW_STAMPS = $(FLOW_WORK)/stamps
VD_FLOW_SDC_FUNC = flow/constraints/vd_slice_func.sdc
# Scripts and constraint files that each stage sources or reads
# A stage's stamp hashes only its own, so an edit reruns that stage and those after it.
# The hooks named in flow/config.mk, the scripts that they source, and each stage's own entry
# script must be listed here: make check-stage-inputs checks that. The flow constraints
# source the functional ones, which source the signoff package's port budgets.
SDC_SCRIPTS = flow/constraints/vd_slice_flow.sdc flow/constraints/vd_slice_func.sdc /opt/signoff/sdc.tcl
KIT_SCRIPTS = flow/celllist/make_kit.py flow/celllist/cell_rules.py
SYNTH_SCRIPTS = flow/scripts/synth_keep.tcl $(SDC_SCRIPTS)
FLOORPLAN_SCRIPTS = flow/scripts/floorplan.tcl flow/scripts/scan_replace.tcl flow/scripts/tapcell.tcl \
  flow/scripts/pdn.tcl
PLACE_SCRIPTS = flow/scripts/scan_stitch.tcl flow/scripts/post_global_place.tcl flow/scripts/spare_cells.tcl \
  flow/scripts/strip_ties.tcl \
  flow/scripts/connect_supplies.tcl
DPLACE_SCRIPTS =
CTS_SCRIPTS = flow/scripts/cts/*.tcl flow/scripts/route/legalize.tcl $(SDC_SCRIPTS)
GRT_SCRIPTS = flow/scripts/route/*.tcl
ROUTE_SCRIPTS = flow/scripts/route/*.tcl
ECO_SCRIPTS = flow/scripts/eco/*.tcl flow/scripts/cts/balance_clocks.tcl flow/scripts/route/legalize.tcl \
  flow/scripts/route/drt_setup.tcl $(SDC_SCRIPTS) \
  $(FLOW_HOME)/platforms/sky130hd/setRC.tcl
FINAL_SCRIPTS =
GDS_SCRIPTS =
FLOW_PLACED = $(FLOW_RESULTS)/3_3_place_gp.odb
KIT_DIR = build/kit
PDK_LIBS = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
PDK_SRAM = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
# The kit's extraction rules for the slow and fast corners, which the ECO extracts with
RCX_SLOW = $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre
RCX_FAST = $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.min.calibre

# Run the flow's make alone, at a pinned thread count
# Yosys's abc hangs when TMPDIR is long, and a parent make's flags would run the flow's
# steps in parallel.
FLOW_MAKE = env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL TMPDIR=/tmp \
  make --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(FLOW_CONFIG) \
  WORK_HOME=$(FLOW_WORK) NUM_CORES=$(FLOW_THREADS) FLOW_HOME=$(FLOW_HOME) $(FLOW_OVERRIDES)
RUN_STAGE = $(PYTHON_EXE) flow/scripts/run_stage.py --config $(FLOW_CONFIG) --make "$(FLOW_MAKE)"
CHECK_CELLS = $(PYTHON_EXE) flow/celllist/check_cells.py --removed $(KIT_DIR)/removed_cells.txt

.PHONY: kit synth floorplan place dplace cts grt route eco final gds check-floorplan ci-flow \
  eco1-synth eco1-synth-run eco1 eco1-layout \
  test-cell-check test-floorplan-check views check-stage-inputs \
  views-check cell-list-report views-doc test-views-check test-wire-turns test-eco-checks

# Each stage's input list holds the scripts that it sources, read from config.mk's hooks
check-stage-inputs:
	$(PYTHON_EXE) flow/scripts/check_stage_inputs.py --config $(FLOW_CONFIG) --make "$(MAKE)"

# Restricted kit views
kit:
	$(PYTHON_EXE) flow/scripts/run_stage.py --stage kit --stamp $(KIT_DIR)/stamp.json \
	  --config $(FLOW_CONFIG) \
	  --inputs $(KIT_SCRIPTS) $(PDK_LIBS)/sky130_fd_sc_hd__ss_100C_1v60.lib \
	    $(PDK_LIBS)/sky130_fd_sc_hd__tt_025C_1v80.lib $(PDK_LIBS)/sky130_fd_sc_hd__ff_n40C_1v95.lib \
	    $(PDK_SRAM)/lib/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib \
	    $(PDK_SRAM)/lef/sky130_sram_1kbyte_1rw1r_32x256_8.lef \
	  --outputs $(KIT_DIR)/removed_cells.txt $(KIT_DIR)/dont_use.txt $(KIT_DIR)/map/adders.v \
	    $(KIT_DIR)/map/clock_gate.v $(KIT_DIR)/lib/sky130_fd_sc_hd__ss_100C_1v60.lib \
	    $(KIT_DIR)/lib/sky130_fd_sc_hd__tt_025C_1v80.lib $(KIT_DIR)/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib \
	    $(KIT_DIR)/lib/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C_slow.lib \
	    $(KIT_DIR)/lib/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C_fast.lib \
	    $(KIT_DIR)/lef/sky130_sram_1kbyte_1rw1r_32x256_8.lef \
	  -- $(PYTHON_EXE) flow/celllist/make_kit.py --out $(KIT_DIR)

# Synthesis, then the cell list on its netlist
synth: kit
	$(RUN_STAGE) --stage synth --stamp $(FLOW_STAMPS)/synth.json --inputs $(SYNTH_SCRIPTS) \
	  --outputs $(FLOW_RESULTS)/1_synth.odb $(FLOW_RESULTS)/1_2_yosys.v $(FLOW_RESULTS)/1_synth.sdc \
	  -- $(FLOW_MAKE) do-yosys-canonicalize do-yosys do-1_synth
	$(CHECK_CELLS) $(FLOW_RESULTS)/1_2_yosys.v --report $(FLOW_REPORTS)/cell_check_synth.txt

# Floorplan, macros, taps, power grid and scan replacement
floorplan: synth
	$(RUN_STAGE) --stage floorplan --stamp $(FLOW_STAMPS)/floorplan.json \
	  --inputs $(FLOW_RESULTS)/1_synth.odb $(FLOW_RESULTS)/1_synth.sdc $(FLOORPLAN_SCRIPTS) \
	  --outputs $(FLOW_RESULTS)/2_floorplan.odb $(FLOW_RESULTS)/2_floorplan.sdc \
	  -- $(FLOW_MAKE) do-floorplan

# Global placement and scan stitching, then the cell list and floorplan checks
place: floorplan
	$(RUN_STAGE) --stage place --stamp $(FLOW_STAMPS)/place.json \
	  --inputs $(FLOW_RESULTS)/2_floorplan.odb $(FLOW_RESULTS)/2_floorplan.sdc $(PLACE_SCRIPTS) \
	  --outputs $(FLOW_PLACED) \
	  -- $(FLOW_MAKE) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	$(CHECK_CELLS) $(FLOW_PLACED) --report $(FLOW_REPORTS)/cell_check_place.txt

# Resizing and detailed placement
dplace: place
	$(RUN_STAGE) --stage place --stamp $(FLOW_STAMPS)/dplace.json \
	  --inputs $(FLOW_PLACED) $(FLOW_RESULTS)/2_floorplan.sdc $(DPLACE_SCRIPTS) \
	  --outputs $(FLOW_RESULTS)/3_place.odb $(FLOW_RESULTS)/3_place.sdc \
	  -- $(FLOW_MAKE) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

# Clock trees and the repair after them
cts: dplace
	$(RUN_STAGE) --stage cts --stamp $(FLOW_STAMPS)/cts.json \
	  --inputs $(FLOW_RESULTS)/3_place.odb $(FLOW_RESULTS)/3_place.sdc $(CTS_SCRIPTS) \
	  --outputs $(FLOW_RESULTS)/4_cts.odb \
	  -- $(FLOW_MAKE) do-4_1_cts do-4_cts
	$(CHECK_CELLS) $(FLOW_RESULTS)/4_cts.odb --report $(FLOW_REPORTS)/cell_check_cts.txt

# Global routing with antenna repair
grt: cts
	$(RUN_STAGE) --stage grt --stamp $(FLOW_STAMPS)/grt.json \
	  --inputs $(FLOW_RESULTS)/4_cts.odb $(GRT_SCRIPTS) \
	  --outputs $(FLOW_RESULTS)/5_1_grt.odb \
	  -- $(FLOW_MAKE) do-5_1_grt

# Detailed routing and filler cells
route: grt
	$(RUN_STAGE) --stage route --stamp $(FLOW_STAMPS)/route.json \
	  --inputs $(FLOW_RESULTS)/5_1_grt.odb $(ROUTE_SCRIPTS) \
	  --outputs $(FLOW_RESULTS)/5_3_fillcell.odb \
	  -- $(FLOW_MAKE) do-5_2_route do-5_3_fillcell

# Timing ECO on the routed database
# One round of residual repairs on the extracted wires: SRAM read pins, slew, capacitance,
# setup, hold and antennas. It keeps its input database when that meets every limit.
eco: route
	$(RUN_STAGE) --stage route --stamp $(FLOW_STAMPS)/eco.json \
	  --inputs $(FLOW_RESULTS)/5_3_fillcell.odb $(ECO_SCRIPTS) $(KIT_DIR)/dont_use.txt $(RCX_SLOW) $(RCX_FAST) \
	  --outputs $(FLOW_RESULTS)/5_route.odb \
	  -- env VD_ROUTED=$(FLOW_RESULTS)/5_3_fillcell.odb VD_ECO=$(FLOW_RESULTS)/5_route.odb \
	    VD_KIT=$(KIT_DIR) VD_CONSTRAINTS=flow/constraints VD_FLOW_SDC=flow/constraints/vd_slice_flow.sdc \
	    VD_ECO_REPORTS=$(FLOW_REPORTS) \
	    PLATFORM_DIR=$(FLOW_HOME)/platforms/sky130hd VD_RCX_SLOW=$(RCX_SLOW) VD_RCX_FAST=$(RCX_FAST) \
	    openroad -exit -no_init -threads $(FLOW_THREADS) flow/scripts/eco/run_eco.tcl
	$(FLOW_MAKE) do-5_route.sdc

# Final database, netlist, parasitics and reports
final: eco
	$(RUN_STAGE) --stage final --stamp $(FLOW_STAMPS)/final.json \
	  --inputs $(FLOW_RESULTS)/5_route.odb $(FINAL_SCRIPTS) \
	  --outputs $(FLOW_RESULTS)/6_final.odb $(FLOW_RESULTS)/6_final.v $(FLOW_RESULTS)/6_final.sdc \
	  -- $(FLOW_MAKE) do-finish
	$(CHECK_CELLS) $(FLOW_RESULTS)/6_final.odb --report $(FLOW_REPORTS)/cell_check_final_odb.txt

# Layout stream
gds: final
	$(RUN_STAGE) --stage final --stamp $(FLOW_STAMPS)/gds.json \
	  --inputs $(FLOW_RESULTS)/6_final.odb $(GDS_SCRIPTS) \
	  --outputs $(FLOW_RESULTS)/6_final.gds \
	  -- $(FLOW_MAKE) do-gds
	$(CHECK_CELLS) $(FLOW_RESULTS)/6_final.gds --report $(FLOW_REPORTS)/cell_check_final_gds.txt

# ECO 1: reference netlist of the patched copy, from the base's own synthesis script
ECO1_WORK = build/eco1
ECO1_FLOW = $(ECO1_WORK)/flow
ECO1_SYNTH = $(ECO1_FLOW)/results/sky130hd/vd_slice/base/1_2_yosys.v
ECO1_RESULTS = $(FLOW_WORK)/results/sky130hd/vd_slice/eco1
ECO1_VERILOG = $(shell $(PYTHON_EXE) -c 'import json; print(" ".join(json.load(open("$(ECO1_WORK)/src/design.json"))["files"]))')
ECO1_LEFS = $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef \
  $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef $(KIT_DIR)/lef/sky130_sram_1kbyte_1rw1r_32x256_8.lef
# The copy's file list is read from its design.json, which eco1-src writes, so the synthesis
# runs in a make of its own: read when this make started, the list was empty from an empty
# build, and synthesis found no files (run r58).
eco1-synth: kit
	$(MAKE) --no-print-directory eco1-src
	$(MAKE) --no-print-directory eco1-synth-run

eco1-synth-run:
	$(PYTHON_EXE) flow/scripts/run_stage.py --stage synth --stamp $(ECO1_FLOW)/stamps/synth.json \
	  --config $(FLOW_CONFIG) --make "$(FLOW_MAKE) WORK_HOME=$(ECO1_FLOW)" \
	  --inputs $(SYNTH_SCRIPTS) $(ECO1_WORK)/src/rtl/*.sv \
	  --outputs $(ECO1_SYNTH) \
	  -- $(FLOW_MAKE) WORK_HOME=$(ECO1_FLOW) VERILOG_FILES="$(ECO1_VERILOG)" do-yosys-canonicalize do-yosys
	$(CHECK_CELLS) $(ECO1_SYNTH) --report $(ECO1_WORK)/cell_check_synth.txt

# ECO 1 layout on the base's final database: spares connected by metal and vias only
# The change's nets are routed in a scratch session that holds every other net fixed, and
# their wiring is spliced into the edited DEF, from which the variant eco1 takes its final
# report and GDS.
# The change's nets route on met1 to met3: the tapped nets to the parameter store's met4 pins
# keep their wires and get branches, so that via3 and met4 keep their masks where no net that
# is routed again whole had wires there.
ECO1_TOP_LAYER = met3
# Every net that the edit changes or taps is held to its driver's load limit before routing
# (load_rule.py, on the trimmed layout): its whole load below 80% of the load at which the driver
# gives 0.5 ns at ss_100C_1v60. The edit of commit e4c8f64 on run r58's base fails it on 16 nets.
# A net that loses pins keeps its wires but for the branches to them (trim_def.py), and one that
# gains loads gets a branch to its wires. A spare whose pin a clock net's wires block is not
# taken again: the edit and the routing run up to three times, each time without the spares
# that the routing found blocked.
ECO1_SCRIPTS = eco/eco1_edit.py eco/load_rule.py eco/drive_limits.py eco/trim_def.py eco/eco1_route.py eco/splice_def.py eco/eco1_database.tcl eco/changed_masks.py
eco1: gds eco1-synth
	$(PYTHON_EXE) flow/scripts/run_stage.py --stage final --stamp $(ECO1_WORK)/stamps/layout.json \
	  --config $(FLOW_CONFIG) --make "$(FLOW_MAKE)" \
	  --inputs $(FLOW_RESULTS)/6_final.odb $(FLOW_RESULTS)/6_final.sdc $(ECO1_SCRIPTS) $(ECO1_SYNTH) \
	    $(KIT_DIR)/lib/sky130_fd_sc_hd__tt_025C_1v80.lib \
	  --outputs $(ECO1_RESULTS)/6_final.odb $(ECO1_RESULTS)/6_final.v $(ECO1_RESULTS)/6_final.gds \
	  -- $(MAKE) --no-print-directory eco1-layout

eco1-layout:
	rm -rf $(ECO1_RESULTS) $(ECO1_WORK)/layout
	mkdir -p $(ECO1_RESULTS) $(ECO1_WORK)/layout
	: > $(ECO1_WORK)/spares_avoided.txt
	for attempt in 1 2 3; do \
	  openroad -python -exit -threads $(FLOW_THREADS) eco/eco1_edit.py --odb $(FLOW_RESULTS)/6_final.odb \
	    --liberty $(KIT_DIR)/lib/sky130_fd_sc_hd__tt_025C_1v80.lib \
	    --slow-liberty $(KIT_DIR)/lib/sky130_fd_sc_hd__ss_100C_1v60.lib \
	      $(KIT_DIR)/lib/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C_slow.lib \
	    --rc $(FLOW_HOME)/platforms/sky130hd/setRC.tcl --out-odb $(ECO1_WORK)/layout/edited.odb \
	    --out-def $(ECO1_WORK)/layout/edited.def --changed $(ECO1_WORK)/changed_nets_edit.txt \
	    --used $(ECO1_WORK)/spares_used.txt --tapped $(ECO1_WORK)/tapped_edit.txt \
	    --trim $(ECO1_WORK)/trim_pins.txt --avoid $(ECO1_WORK)/spares_avoided.txt \
	    --touched-out $(ECO1_WORK)/touched_registers.txt || exit 1; \
	  $(PYTHON_EXE) eco/trim_def.py --def $(ECO1_WORK)/layout/edited.def $(addprefix --lef ,$(ECO1_LEFS)) \
	    --pins $(ECO1_WORK)/trim_pins.txt --out $(ECO1_WORK)/layout/trimmed.def \
	    --untrimmed $(ECO1_WORK)/untrimmed_nets.txt --changed $(ECO1_WORK)/changed_nets_edit.txt \
	    --tapped $(ECO1_WORK)/tapped_edit.txt --tapped-out $(ECO1_WORK)/tapped_nets.txt \
	    --route-out $(ECO1_WORK)/route_nets.txt || exit 1; \
	  openroad -python -exit -threads 1 eco/load_rule.py --def $(ECO1_WORK)/layout/trimmed.def \
	    $(addprefix --lef ,$(ECO1_LEFS)) \
	    --changed $(ECO1_WORK)/changed_nets_edit.txt --tapped $(ECO1_WORK)/tapped_nets.txt \
	    --liberty $(KIT_DIR)/lib/sky130_fd_sc_hd__ss_100C_1v60.lib \
	      $(KIT_DIR)/lib/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C_slow.lib \
	    --rc $(FLOW_HOME)/platforms/sky130hd/setRC.tcl --report $(ECO1_WORK)/load_rule.txt || exit 1; \
	  $(PYTHON_EXE) eco/eco1_route.py --rounds 4 --end-iteration 16 --def $(ECO1_WORK)/layout/trimmed.def \
	    $(addprefix --lef ,$(ECO1_LEFS)) --changed $(ECO1_WORK)/route_nets.txt \
	    --changed-out $(ECO1_WORK)/routed_nets.txt --tapped $(ECO1_WORK)/tapped_nets.txt \
	    --tapped-out $(ECO1_WORK)/tapped_final.txt \
	    --blocked-out $(ECO1_WORK)/spares_blocked.txt \
	    --out-def $(ECO1_WORK)/layout/routed.def --drc-report $(ECO1_WORK)/route_drc.rpt --threads $(FLOW_THREADS) \
	    --top-layer $(ECO1_TOP_LAYER); \
	  status=$$?; \
	  if [ $$status -eq 0 ]; then break; fi; \
	  if [ $$status -ne 3 ] || [ $$attempt -eq 3 ]; then exit 1; fi; \
	  cat $(ECO1_WORK)/spares_blocked.txt >> $(ECO1_WORK)/spares_avoided.txt; \
	done
	$(PYTHON_EXE) eco/splice_def.py --base $(ECO1_WORK)/layout/trimmed.def --routed $(ECO1_WORK)/layout/routed.def \
	  --changed $(ECO1_WORK)/routed_nets.txt --tapped $(ECO1_WORK)/tapped_final.txt --out $(ECO1_WORK)/layout/spliced.def
	sort -u $(ECO1_WORK)/changed_nets_edit.txt $(ECO1_WORK)/routed_nets.txt > $(ECO1_WORK)/changed_nets.txt
	VD_LEFS="$(ECO1_LEFS)" VD_SPLICED_DEF=$(ECO1_WORK)/layout/spliced.def \
	  VD_ANTENNA_REPORT=$(ECO1_WORK)/antenna.rpt VD_ECO_ODB=$(ECO1_RESULTS)/6_1_fill.odb \
	  openroad -exit -no_init -threads $(FLOW_THREADS) eco/eco1_database.tcl
	cp $(FLOW_RESULTS)/6_final.sdc $(ECO1_RESULTS)/6_1_fill.sdc
	cp $(FLOW_RESULTS)/6_final.sdc $(ECO1_RESULTS)/6_final.sdc
	$(FLOW_MAKE) FLOW_VARIANT=eco1 do-6_report do-gds
	$(PYTHON_EXE) eco/changed_masks.py --base $(FLOW_RESULTS)/6_final.def --final $(ECO1_RESULTS)/6_final.def \
	  --changed $(ECO1_WORK)/changed_nets.txt --report $(ECO1_WORK)/changed_masks.txt
	$(CHECK_CELLS) $(ECO1_RESULTS)/6_final.gds --report $(ECO1_WORK)/cell_check_gds.txt

# Hand-off views: GDS, LEF abstract, Liberty by corner, netlist, SPEF, and SDC by mode and corner
# The final stage extracts one SPEF, with the flow's single-corner rules, so each corner's
# parasitics come from the sign-off run on the same database, which must have run first.
VIEWS_DIR = build/views
VIEWS_WORK = build/views_work
VIEWS_THREADS = 4
VIEWS_CORNERS = ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
VIEWS_MODES = func shift
# Views of ECO 1's database, the release, unless VIEWS_VARIANT=base
VIEWS_VARIANT ?= eco1
ifeq ($(VIEWS_VARIANT),base)
  VIEWS_RESULTS = $(FLOW_RESULTS)
  SIGNOFF_REPORTS = build/signoff/vd_slice
  VIEWS_SPARES_USED =
else
  VIEWS_RESULTS = $(ECO1_RESULTS)
  SIGNOFF_REPORTS = build/signoff/vd_slice_eco1
  VIEWS_SPARES_USED = $(ECO1_WORK)/spares_used.txt
endif
views: $(if $(filter base,$(VIEWS_VARIANT)),gds,eco1)
	rm -rf $(VIEWS_DIR) $(VIEWS_WORK)
	mkdir -p $(VIEWS_DIR) $(VIEWS_WORK)
	$(PYTHON_EXE) flow/scripts/handoff/take_parasitics.py --signoff $(SIGNOFF_REPORTS) \
	  --final $(VIEWS_RESULTS)/6_final.odb --corners $(VIEWS_CORNERS) --out $(VIEWS_DIR)
	for corner in $(VIEWS_CORNERS); do \
	  VD_FINAL=$(VIEWS_RESULTS)/6_final.odb VD_KIT=$(KIT_DIR) VD_CORNER=$$corner \
	    VD_SDC=$(VD_FLOW_SDC_FUNC) VD_SPEF=$(VIEWS_DIR)/vd_slice_$$corner.spef VD_VIEWS=$(VIEWS_DIR) \
	    VD_WORK=$(VIEWS_WORK) openroad -exit -no_init -threads $(VIEWS_THREADS) \
	    flow/scripts/handoff/write_views.tcl || exit 1; \
	done
	$(PYTHON_EXE) flow/scripts/handoff/redraw_obstructions.py $(VIEWS_WORK)/vd_slice.raw.lef \
	  $(VIEWS_DIR)/vd_slice.lef --tech-lef $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef
	cp $(VIEWS_RESULTS)/6_final.gds $(VIEWS_DIR)/vd_slice.gds
	cp flow/constraints/vd_slice_func.sdc flow/constraints/vd_slice_shift.sdc $(VIEWS_DIR)/
	for corner in $(VIEWS_CORNERS); do \
	  for mode in $(VIEWS_MODES); do \
	    VD_FINAL=$(VIEWS_RESULTS)/6_final.odb VD_KIT=$(KIT_DIR) VD_CORNER=$$corner \
	      VD_SDC=flow/constraints/vd_slice_$$mode.sdc VD_SPEF=$(VIEWS_DIR)/vd_slice_$$corner.spef \
	      VD_OUT=$(VIEWS_DIR)/vd_slice_$${mode}_$$corner.sdc \
	      openroad -exit -no_init -threads $(VIEWS_THREADS) flow/scripts/handoff/resolve_sdc.tcl || exit 1; \
	  done; \
	done
	VD_FINAL=$(VIEWS_RESULTS)/6_final.odb VD_SPARES_USED="$(VIEWS_SPARES_USED)" \
	  VD_TABLE=$(VIEWS_DIR)/vd_slice_spares.txt openroad -exit -no_init flow/scripts/handoff/spare_table.tcl
	$(MAKE) --no-print-directory views-check cell-list-report
	ls -l $(VIEWS_DIR)

# Read-back of the views in KLayout and OpenSTA
# The resolved constraints are compared with the mode files in openroad, which links the
# netlist through the LEF views.
VIEWS_LEFS = $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef \
  $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef \
  $(KIT_DIR)/lef/sky130_sram_1kbyte_1rw1r_32x256_8.lef
VIEWS_CHECK = $(PYTHON_EXE) flow/scripts/handoff/check_views.py --kit $(KIT_DIR) \
  --sdc $(VD_FLOW_SDC_FUNC) --corners $(VIEWS_CORNERS) --modes $(VIEWS_MODES) \
  --constraints flow/constraints --lefs $(VIEWS_LEFS)
views-check:
	$(VIEWS_CHECK) --views $(VIEWS_DIR) --work $(VIEWS_WORK) --report $(VIEWS_DIR)/readback.txt

# Removed cells in the final netlist and GDS, by family
cell-list-report:
	$(PYTHON_EXE) flow/scripts/handoff/cell_list_report.py --removed $(KIT_DIR)/removed_cells.txt \
	  --work $(VIEWS_WORK) --report $(VIEWS_DIR)/cell_list.txt \
	  $(VIEWS_RESULTS)/6_final.v $(VIEWS_RESULTS)/6_final.gds

# Generated tables of the integration notes, named after the run that made the views
views-doc:
	@test -n "$(RUN)" || { echo "views-doc: name the run, as in make views-doc RUN=r16"; exit 1; }
	$(PYTHON_EXE) flow/scripts/handoff/pin_table.py $(VIEWS_DIR)/vd_slice.lef doc/integration_pins.inc \
	  --run $(RUN)
	$(PYTHON_EXE) flow/scripts/handoff/timing_tables.py --final $(VIEWS_RESULTS)/6_final.odb \
	  --views $(VIEWS_DIR) --work $(VIEWS_WORK) --kit $(KIT_DIR) --sdc $(VD_FLOW_SDC_FUNC) \
	  --signoff $(SIGNOFF_REPORTS) --corners $(VIEWS_CORNERS) --threads $(VIEWS_THREADS) --run $(RUN) \
	  --out doc/integration_timing.inc

# Read-back and cell-list report, seen to fail on broken copies of the views
test-views-check:
	PYTHON_EXE=$(PYTHON_EXE) bash flow/scripts/handoff/test_views_check.sh $(VIEWS_DIR) $(VIEWS_WORK) \
	  $(KIT_DIR) $(VD_FLOW_SDC_FUNC) $(VIEWS_LEFS)

# The ECO's re-encoding of misread wires, on nets built on the kit's technology alone
test-wire-turns:
	PLATFORM_DIR=$(FLOW_HOME)/platforms/sky130hd openroad -exit -no_init -threads 1 \
	  tests/eco/wire_turns_test.tcl

# Floorplan and scan targets on the placed design
check-floorplan: place
	$(FLOW_MAKE) print-MIN_ROUTING_LAYER print-MAX_ROUTING_LAYER \
	  | sed -E 's/^([A-Z_]+): (.*)$$/export \1=\2/' > $(FLOW_REPORTS)/routing_layers.sh
	. $(FLOW_REPORTS)/routing_layers.sh && VD_PLACED=$(FLOW_PLACED) \
	  VD_SYNTH_STAT=$(FLOW_REPORTS)/synth_stat.txt VD_REPORT=$(FLOW_REPORTS)/check_floorplan.txt \
	  openroad -exit -no_init -threads $(FLOW_THREADS) scripts/check_floorplan.tcl

# Flow through global placement with its checks, for CI
ci-flow: place check-floorplan
	for sdc in vd_slice_flow vd_slice_func vd_slice_shift; do \
	  VD_PLACED=$(FLOW_PLACED) VD_KIT=$(KIT_DIR) VD_CONSTRAINTS=flow/constraints \
	    VD_SDC=flow/constraints/$$sdc.sdc openroad -exit -no_init -threads $(FLOW_THREADS) \
	    flow/scripts/ci_checks.tcl || exit 1; \
	done
	signoff run signoff/vd_slice.toml --early $(FLOW_PLACED)

# Cell-list check, seen to fail on a planted cell
test-cell-check: kit
	$(PYTHON_EXE) tests/cases/cell_check/make_cases.py build/tests/cell_check
	for name in clean planted; do \
	  CASE_NETLIST=build/tests/cell_check/$$name.v openroad -exit -no_init \
	    tests/cases/cell_check/make_odb.tcl >/dev/null || exit 1; \
	done
	for kind in v odb gds; do \
	  echo "Clean $$kind must pass"; \
	  $(CHECK_CELLS) build/tests/cell_check/clean.$$kind || exit 1; \
	  echo "Planted $$kind must fail"; \
	  if $(CHECK_CELLS) build/tests/cell_check/planted.$$kind \
	       --report build/tests/cell_check/planted_$$kind.txt; then \
	    echo "FAIL: the planted cell was not found in $$kind"; exit 1; \
	  fi; \
	  grep -q "u_planted_mux4\|sky130_fd_sc_hd__mux4_2" build/tests/cell_check/planted_$$kind.txt || exit 1; \
	done
	@echo "test-cell-check passed"

# Floorplan check, seen to fail on planted faults
test-floorplan-check: place
	mkdir -p build/tests/floorplan_check
	VD_PLACED=$(FLOW_PLACED) VD_BAD=build/tests/floorplan_check/bad.odb \
	  openroad -exit -no_init tests/cases/floorplan_check/make_bad.tcl
	if VD_PLACED=build/tests/floorplan_check/bad.odb VD_SYNTH_STAT=$(FLOW_REPORTS)/synth_stat.txt \
	     VD_REPORT=build/tests/floorplan_check/report.txt MIN_ROUTING_LAYER=met1 MAX_ROUTING_LAYER=met4 \
	     openroad -exit -no_init scripts/check_floorplan.tcl; then \
	  echo "FAIL: the planted faults passed"; exit 1; \
	fi
	for fault in "orientation param" "pin sides" "scan coverage" "frozen outline" \
	    "read word capture" "register port at port 0"; do \
	  grep -q "^FAIL $$fault" build/tests/floorplan_check/report.txt \
	    || { echo "FAIL: $$fault was not caught"; exit 1; }; \
	done
	@echo "test-floorplan-check passed"

# The strip and rerouted-net checks, seen to pass on clean cases and to fail on planted ones
test-eco-checks:
	$(PYTHON_EXE) tests/cases/strip_nets/make_cases.py build/tests/eco_checks
	python3 scripts/strip_nets.py --def build/tests/eco_checks/clean.def
	if python3 scripts/strip_nets.py --def build/tests/eco_checks/strip_bad.def; then \
	  echo "FAIL: a net along the strip passed"; exit 1; fi
	python3 scripts/eco_rerouted.py --base-def build/tests/eco_checks/clean.def \
	  --final-def build/tests/eco_checks/final_moved.def --changed build/tests/eco_checks/listed_data.txt
	if python3 scripts/eco_rerouted.py --base-def build/tests/eco_checks/clean.def \
	     --final-def build/tests/eco_checks/final_moved.def --changed build/tests/eco_checks/listed_none.txt; then \
	  echo "FAIL: a rerouted net missing from the list passed"; exit 1; fi
	if python3 scripts/eco_rerouted.py --base-def build/tests/eco_checks/clean.def \
	     --final-def build/tests/eco_checks/final_same.def --changed build/tests/eco_checks/listed_data.txt; then \
	  echo "FAIL: a listed net with unchanged wiring passed"; exit 1; fi
	@echo "test-eco-checks passed"
