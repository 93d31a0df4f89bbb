include flow/config.mk

PNR_DIR ?= build/pnr
export PNR_DIR

PLACE_TARGET := place-global
PLACED_DEF := $(PNR_DIR)/7_detail_place.def
PLACED_NETLIST := $(PNR_DIR)/7_detail_place.v
FLOORPLAN_CHECK_TARGET := check-floorplan

PNR_RUN = $(if $(PNR),$(PNR),$(error PNR is not set: include tools/tools.mk ahead of flow/flow.mk)) \
          -threads $(NUM_CORES) -exit
IMAGE_RUN = $(if $(OPENROAD),$(OPENROAD),$(error OPENROAD is not set: include tools/tools.mk ahead of flow/flow.mk)) \
            -threads $(NUM_CORES) -exit

# Each stage logs to its own file and keeps it when it fails.
define stage
	@mkdir -p $(PNR_DIR)
	@echo "$(1)"
	@start=$$(date +%s); status=0; $(PNR_RUN) flow/$(1).tcl > $(PNR_DIR)/$(1).log 2>&1 || status=$$?; \
	  echo "$(1) $$(( $$(date +%s) - start )) s" >> $(PNR_DIR)/stage_times.txt; \
	  if [ $$status -ne 0 ]; then tail -20 $(PNR_DIR)/$(1).log; exit $$status; fi
endef

# FLOORPLAN
$(PNR_DIR)/plan.tcl: flow/floorplan.py flow/config.mk
	@mkdir -p $(PNR_DIR)
	python3 flow/floorplan.py --tcl $@ --json $(PNR_DIR)/plan.json > $(PNR_DIR)/floorplan.txt
	@cat $(PNR_DIR)/floorplan.txt

$(PNR_DIR)/1_floorplan.odb: $(PNR_DIR)/plan.tcl flow/1_floorplan.tcl flow/common.tcl flow/wire_rc.tcl $(NETLIST) $(SDC_FILE)
	$(call stage,1_floorplan)

$(PNR_DIR)/2_macros.odb: $(PNR_DIR)/1_floorplan.odb flow/2_macros.tcl
	$(call stage,2_macros)

$(PNR_DIR)/3_scan_swap.odb: $(PNR_DIR)/2_macros.odb flow/3_scan_swap.tcl
	$(call stage,3_scan_swap)

$(PNR_DIR)/4_grid.odb: $(PNR_DIR)/3_scan_swap.odb flow/4_grid.tcl
	$(call stage,4_grid)

# PLACEMENT
PLACE_CHECKS = flow/report_placement.tcl flow/checks.tcl

$(PNR_DIR)/5_global_place.odb: $(PNR_DIR)/4_grid.odb flow/5_global_place.tcl flow/capture_place.tcl $(PLACE_CHECKS)
	$(call stage,5_global_place)

$(PNR_DIR)/scan_chains.tcl: $(PNR_DIR)/5_global_place.odb flow/scan_plan.py flow/layout_db.py
	python3 flow/scan_plan.py $(PNR_DIR)/5_global_place.def --tcl $@ --json $(PNR_DIR)/scan_chains.json \
	  > $(PNR_DIR)/scan_plan.log
	@cat $(PNR_DIR)/scan_plan.log

$(PNR_DIR)/6_stitch.odb: $(PNR_DIR)/scan_chains.tcl flow/6_stitch.tcl $(PLACE_CHECKS)
	$(call stage,6_stitch)

$(PNR_DIR)/7_detail_place.odb: $(PNR_DIR)/6_stitch.odb flow/7_detail_place.tcl flow/spare_cells.tcl $(PLACE_CHECKS)
	$(call stage,7_detail_place)

$(PNR_DIR)/placed.png: $(PNR_DIR)/7_detail_place.odb flow/image.tcl
	QT_QPA_PLATFORM=offscreen $(IMAGE_RUN) flow/image.tcl > $(PNR_DIR)/image.log 2>&1

# TARGETS
# place-global stops after the stitched, timing-driven global placement and is
# the one CI runs; place goes on through detailed placement and the checks.
.PHONY: place-global place check-floorplan placed-image
place-global: $(PNR_DIR)/6_stitch.odb

place: $(PNR_DIR)/7_detail_place.odb check-floorplan

check-floorplan: $(PNR_DIR)/7_detail_place.odb flow/check_floorplan.py
	python3 flow/check_floorplan.py --floorplan $(PNR_DIR)/3_scan_swap.def --placed $(PLACED_DEF) \
	  --plan $(PNR_DIR)/plan.json

placed-image: $(PNR_DIR)/placed.png

# FAST CORNER
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                        $(PLATFORM_DIR)/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib \
                        $(SRAM_DIR)/lib/$(WINDOW_MACRO)_fast_1p32V_m55C.lib \
                        $(SRAM_DIR)/lib/$(BUFFER_MACRO)_fast_1p32V_m55C.lib

# TIMING MODES
export SHIFT_SDC_FILE = constraints/manapouri_shift.sdc
export EXTRACTION_RULES = $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules

# CLOCK TREE
export ROOT_GATE_CELL = sg13g2_slgcp_1
export ROOT_GATE_INSET = 10
export CLOCK_ROOTS = flow/clock_roots.tcl
export LINK_CLOCK_PORTS = vlink_clk slink_clk
export FRAME_GATE_PATTERN = *.u_frame_gate.*
export CTS_BUFFERS = sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16
export CTS_ROOT_BUFFER = sg13g2_buf_16
# Sizes that the buffers of the branches running in idle take once the tree
# is built: cell, size inside the branch, size at a leaf.
export IDLE_TREE_SIZES = {sg13g2_buf_16 sg13g2_buf_8 sg13g2_buf_4} {sg13g2_buf_8 sg13g2_buf_8 sg13g2_buf_4} \
                         {sg13g2_buf_4 sg13g2_buf_4 sg13g2_buf_2}
export CTS_CLUSTER_SIZE = 8
# Bound on the skew of each tree that the tree builder builds (ns). At 0.15 ns the short branches' gate pins
# came up to 1.23 ns, over their 1.2 ns budget, once the pending lists doubled (record R21).
export CTS_MAX_SKEW ?= 0.22
# Branches that take a string of buffers at their gate's output once the tree is built: gate, cells.
export CLOCK_BRANCH_BUFFERS ?= u_core.u_clk_rst.u_pixel_gate.u_cell {sg13g2_buf_2 sg13g2_buf_2} \
                               u_core.u_clk_rst.u_window_gate.u_cell {sg13g2_buf_2 sg13g2_buf_2 sg13g2_buf_2} \
                               u_core.u_clk_rst.u_comp_gate.u_cell {sg13g2_buf_2 sg13g2_buf_2} \
                               u_core.u_clk_rst.u_coord_gate.u_cell sg13g2_buf_2 \
                               u_core.u_regs.u_list0_gate.u_cell {sg13g2_buf_2 sg13g2_buf_2} \
                               u_core.u_regs.u_list1_gate.u_cell {sg13g2_buf_2 sg13g2_buf_2} \
                               u_core.u_regs.u_coef_u_gate.u_cell {sg13g2_buf_2 sg13g2_buf_2} \
                               u_core.u_regs.u_coef_v_gate.u_cell sg13g2_buf_2 \
                               u_core.u_regs.u_curve_gate.u_cell sg13g2_buf_2 \
                               u_core.u_regs.u_replay_gate.u_cell sg13g2_buf_2 \
                               u_core.u_regq.u_read_gate.u_cell sg13g2_buf_2
# Clock pins that take a string of buffers of their own once the tree is built: pin, cells.
export CLOCK_SINK_BUFFERS ?=
export SETUP_SLACK_MARGIN = 0.3
export HOLD_SLACK_MARGIN ?= 0.02
# 1 to repair hold only after detailed routing, on the extraction of the routed wires; 0 to repair it in the
# clock tree and global route stages on estimates, as up to release 1.1.
export HOLD_REPAIR_ROUTED ?= 1
# Options of the routed hold repair. By default it also pads ends that already meet the margin: it put in 688
# cells, where with -hold_missed_only 210 met hold at every corner and mode (record T3).
export ROUTED_HOLD_OPTIONS ?= -hold_missed_only
# Passes of the routed hold repair: a pass after the first reads the rerouted wires again and runs only where
# hold is still short of the margin (flow/10_detail_route.tcl, record R25).
export HOLD_ROUTED_PASSES ?= 2
# The extraction as sign-off makes it, for the stages that read it.
export EXTRACT_COMMAND = $(EXTRACT_RUN)

# GLOBAL ROUTE
# Percent of each slew and capacitance limit that the repair at global route keeps in hand.
export REPAIR_SLEW_MARGIN = 10
export REPAIR_CAP_MARGIN = 10
export ROUTING_LAYER_ADJUSTMENTS = Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15
export ANTENNA_CELL = sg13g2_antennanp
export ANTENNA_MARGIN = 10

# DETAILED ROUTE AND FILLERS
# The placer takes the widest cell that fits first, so no filler as wide as a decap cell is listed.
export FILL_CELLS = sg13g2_decap_8 sg13g2_decap_4 sg13g2_fill_2 sg13g2_fill_1

# METAL FILL, SEAL RING AND GDS
export FILL_CONFIG = flow/fill_rules.json
# Activ and GatPoly fill keeps 1.5 um from every cell, the largest spacing of the kit's fill rules (AFil.i).
DEVICE_FILL_CLEARANCE = 1.5
KLAYOUT ?= klayout
KIT_KLAYOUT = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout
LAYOUT_GDS = $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(PLATFORM_DIR)/gds/sg13g2_io.gds \
             $(PLATFORM_DIR)/gds/bondpad_70x70.gds $(SRAM_DIR)/gds/$(WINDOW_MACRO).gds $(SRAM_DIR)/gds/$(BUFFER_MACRO).gds
# The SRAM views hold placeholder cells of their bit kit with no shapes.
LAYOUT_EMPTY = RM_IHPSG13_1P_BITKIT RM_IHPSG13_2P_BITKIT

# ROUTING STAGES
# The stages after placement run on their own set of cores, so that routing
# times do not depend on the other jobs on the machine. They keep the
# NUM_CORES threads of the other stages.
ROUTE_CPUS ?= 7-14
ROUTE_STAGES = $(PNR_DIR)/8_clock_tree.odb $(PNR_DIR)/9_global_route.odb $(PNR_DIR)/10_detail_route.odb
$(ROUTE_STAGES): private PNR := taskset -c $(ROUTE_CPUS) $(PNR)

# CLOCK TREE AND REPAIR
# The stages after placement take their settings from this file, so they run again when it changes.
$(PNR_DIR)/8_clock_tree.odb: $(PNR_DIR)/7_detail_place.odb flow/8_clock_tree.tcl flow/post_place.tcl $(PNR_HOOKS) $(SHIFT_SDC_FILE) \
                              $(PLACE_CHECKS) $(CLOCK_ROOTS) flow/flow.mk
	$(call stage,8_clock_tree)

# CLOCK TREE CHECK
# Sinks per root against the table of clock roots, branch windows, and insertion
# and skew of core_clk from its pad at the slow corner over the rising-edge flops
# and the macro clock pins.
CLOCK_CHECK_STAGE ?= final
export CLOCK_CHECK_STAGE
# The slow corner's extraction of a routed stage; empty for a placed one, whose wires are estimated.
CLOCK_CHECK_SPEF ?= $(PNR_DIR)/$(CLOCK_CHECK_STAGE).extracted/slow.spef
export CLOCK_CHECK_SPEF
export CLOCK_INSERTION_LIMIT ?= 3.5
export CLOCK_SKEW_LIMIT ?= 0.6
export CLOCK_MACRO_PINS = 12
export CLOCK_BRANCH_WINDOW = 1.95 2.45
export CLOCK_ALWAYS_ON_ROOT = u_core.u_clk_rst.u_always_gate.u_cell
export CLOCK_ALWAYS_ON_BUFFERS = 45
export CLOCK_STRING_MAX = 4
# Display registers after the divider, r14's 0.176 to 0.362 ns with 0.25 ns either way.
export CLOCK_DIVIDER_DIFFERENCE = -0.074 0.612
export LINK_CAPTURE_FLOPS = 20
export LINK_CAPTURE_MAX = 1.50
# Cells that may drive the falling-edge divider's clock pin.
export DIVIDER_CLOCK_INVERTERS = sg13g2_inv_1 sg13g2_inv_2 sg13g2_inv_4 sg13g2_inv_8 sg13g2_inv_16
# Where that inverter takes its clock: leaf, as the tree builder left it, parent, the net above its leaf, or
# grandparent, the net above that; the cell it becomes, if any; and buffers in front of it. In the trials of
# record R27 the net above the leaf through an sg13g2_inv_1 put the divider at 1.938 to 1.961 ns, against the
# window's 1.95 ns; an sg13g2_buf_1 in front of an sg13g2_inv_4 gave 1.999 ns and a port skew of 0.455 ns at
# sign-off, where an sg13g2_inv_2 behind it gave 0.496 ns and an sg13g2_inv_1 0.524 ns.
export DIVIDER_CLOCK_FROM = parent
export DIVIDER_CLOCK_INVERTER = sg13g2_inv_4
export DIVIDER_CLOCK_BUFFERS = sg13g2_buf_1
# Buffers behind the core_clk pad, ahead of the whole core_clk tree, once it is built.
export CLOCK_TRUNK_BUFFERS =
export LINK_GATED_MARGIN = 0.3

.PHONY: check-clock-tree
check-clock-tree: $(PNR_DIR)/$(CLOCK_CHECK_STAGE).odb $(CLOCK_CHECK_SPEF) flow/check_clock_tree.tcl $(CLOCK_ROOTS)
	$(PNR_RUN) flow/check_clock_tree.tcl 2>&1 | tee $(PNR_DIR)/check_clock_tree_$(CLOCK_CHECK_STAGE).log | \
	  grep -E "^(figure|core_clk|CHECK|clock tree|  early|  late|Error)"

# GLOBAL ROUTE AND ANTENNAS
$(PNR_DIR)/9_global_route.odb: $(PNR_DIR)/8_clock_tree.odb flow/9_global_route.tcl flow/post_place.tcl $(PNR_HOOKS)
	$(call stage,9_global_route)

# DETAILED ROUTE AND FILLERS
$(PNR_DIR)/10_detail_route.odb: $(PNR_DIR)/9_global_route.odb flow/10_detail_route.tcl flow/post_place.tcl $(PNR_HOOKS) flow/extract_corners.tcl
	$(call stage,10_detail_route)

# PORTS, METAL FILL AND FINAL DATABASE
$(PNR_DIR)/11_finish.odb: $(PNR_DIR)/10_detail_route.odb flow/11_finish.tcl $(FILL_CONFIG)
	$(call stage,11_finish)

$(PNR_DIR)/final.def $(PNR_DIR)/final.odb: $(PNR_DIR)/11_finish.odb
	@test -f $@

# GDS
# The cells' own GDS replace their LEF shells. The kit's script then draws the
# seal ring into the 70 um band outside the bond pads.
$(PNR_DIR)/merged.gds: $(PNR_DIR)/final.def flow/merge_gds.py
	$(KLAYOUT) -zz -r flow/merge_gds.py -rd def_file=$(PNR_DIR)/final.def -rd map_file=$(PLATFORM_DIR)/sg13g2.map \
	  -rd lef_files="$(TECH_LEF) $(SC_LEF) $(IO_LEF) $(BONDPAD_LEF) $(MACRO_LEFS)" -rd gds_files="$(LAYOUT_GDS)" \
	  -rd allow_empty="$(LAYOUT_EMPTY)" -rd output=$@ > $(PNR_DIR)/merge_gds.log 2>&1 || { tail -5 $(PNR_DIR)/merge_gds.log; exit 1; }
	@tail -1 $(PNR_DIR)/merge_gds.log

# Activ and GatPoly fill goes in the top cell only, where no cell stands.
$(PNR_DIR)/filled.gds: $(PNR_DIR)/merged.gds $(PNR_DIR)/plan.tcl flow/device_fill.py
	$(KLAYOUT) -zz -r flow/device_fill.py -rd input_gds=$< -rd plan_file=$(PNR_DIR)/plan.json \
	  -rd clearance=$(DEVICE_FILL_CLEARANCE) -rd output=$@ > $(PNR_DIR)/device_fill.log 2>&1 || { tail -5 $(PNR_DIR)/device_fill.log; exit 1; }
	@tail -1 $(PNR_DIR)/device_fill.log

$(PNR_DIR)/final.gds: $(PNR_DIR)/filled.gds
	die=$$(python3 -c "import json; d = json.load(open('$(PNR_DIR)/plan.json'))['die']; print(d[2] - d[0], d[3] - d[1])"); \
	PDK=ihp-sg13g2 KLAYOUT_PATH=$(KIT_KLAYOUT) $(KLAYOUT) -n sg13g2 -zz -r $(KIT_KLAYOUT)/tech/scripts/sealring.py \
	  -rd width=$${die% *} -rd height=$${die#* } -rd input=$< -rd output=$@ > $(PNR_DIR)/sealring.log 2>&1 || \
	  { tail -5 $(PNR_DIR)/sealring.log; exit 1; }

FINAL_TARGET := $(PNR_DIR)/final.gds
FINAL_LAYOUT := $(PNR_DIR)/final

.PHONY: layout
layout: $(PNR_DIR)/final.gds

# PICTURES
$(PNR_DIR)/routed.png: $(PNR_DIR)/10_detail_route.odb flow/route_image.tcl
	QT_QPA_PLATFORM=offscreen $(IMAGE_RUN) flow/route_image.tcl > $(PNR_DIR)/route_image.log 2>&1

$(PNR_DIR)/congestion.png: $(PNR_DIR)/9_global_route.odb flow/congestion_image.tcl
	QT_QPA_PLATFORM=offscreen $(IMAGE_RUN) flow/congestion_image.tcl > $(PNR_DIR)/congestion_image.log 2>&1

.PHONY: route-images
route-images: $(PNR_DIR)/routed.png $(PNR_DIR)/congestion.png

# EXTRACTION
# Each routed layout is extracted once, as sign-off extracts it, and every figure that reads wires takes the
# SPEF of its corner from LAYOUT.extracted. The stages' estimates are fitted to this extraction (flow/wire_rc.tcl,
# record T3), and the routed hold repair and the ECO's post-route sizing read it. The open tool runs this step,
# because the router's own extraction reads 8% more capacitance than sign-off's (record T2).
EXTRACT_CORNERS = slow typical fast
EXTRACT_RUN = $(if $(OPENROAD),$(OPENROAD),$(error OPENROAD is not set: include tools/tools.mk ahead of flow/flow.mk)) \
              -no_splash -threads $(NUM_CORES) -exit

%.extracted/slow.spef %.extracted/typical.spef %.extracted/fast.spef: %.def flow/extract_corners.tcl
	@mkdir -p $*.extracted
	@echo "extract $*"
	@EXTRACT_LAYOUT=$* EXTRACT_DIR=$*.extracted $(EXTRACT_RUN) flow/extract_corners.tcl > $*.extracted/extract.log 2>&1 || \
	  { tail -20 $*.extracted/extract.log; exit 1; }
	@grep -h "^via resistance\|^corner " $*.extracted/extract.log | tr '\n' ' '; echo

.PHONY: extract
extract: $(EXTRACT_CORNERS:%=$(FINAL_LAYOUT).extracted/%.spef)

# ROUTED TIMING REPORT
# Each corner is timed in a separate session with only that corner's Liberty and SPEF and both modes. With
# several corners in one session the fast corner can take the slow corner's delays and hide hold misses.
TIMING_LAYOUT ?= $(PNR_DIR)/final
TIMING_DIR = $(PNR_DIR)/timing
TIMING_CORNERS = $(EXTRACT_CORNERS)
export TYPICAL_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                           $(PLATFORM_DIR)/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib \
                           $(SRAM_DIR)/lib/$(WINDOW_MACRO)_typ_1p20V_25C.lib \
                           $(SRAM_DIR)/lib/$(BUFFER_MACRO)_typ_1p20V_25C.lib
TIMING_LIBS_slow = $(SLOW_LIB_FILES)
TIMING_LIBS_typical = $(TYPICAL_LIB_FILES)
TIMING_LIBS_fast = $(FAST_LIB_FILES)

# Display port budget as the board needs it, checked against the constraints as read.
export DISPLAY_OUTPUT_MAX = 7.8
export DISPLAY_OUTPUT_HOLD = 1.5
export DISPLAY_LOAD = 10
export TIMING_MACROS = 12
# Endpoints listed by slack for each mode, check and corner, for the comparison with sign-off.
export TIMING_ENDPOINTS = 20

timing_step = start=$$(date +%s); status=0; $(1) > $(TIMING_DIR)/$(2).log 2>&1 || status=$$?; \
              echo "$(2) $$(( $$(date +%s) - start )) s" >> $(TIMING_DIR)/times.txt; \
              if [ $$status -ne 0 ]; then tail -20 $(TIMING_DIR)/$(2).log; exit $$status; fi

.PHONY: timing-report timing-start $(TIMING_CORNERS:%=timing-corner-%)
timing-start:
	@test -f $(TIMING_LAYOUT).odb || { echo "timing-report: no routed database $(TIMING_LAYOUT).odb" >&2; exit 1; }
	rm -rf $(TIMING_DIR)
	@mkdir -p $(TIMING_DIR)

$(TIMING_CORNERS:%=timing-corner-%): timing-corner-%: timing-start $(TIMING_LAYOUT).extracted/%.spef
	@$(call timing_step,TIMING_LAYOUT=$(TIMING_LAYOUT) TIMING_SPEF=$(TIMING_LAYOUT).extracted/$*.spef TIMING_DIR=$(TIMING_DIR) \
	  TIMING_CORNER=$* TIMING_LIB_FILES="$(TIMING_LIBS_$*)" $(PNR_RUN) flow/timing_report.tcl,$*)

timing-report: $(TIMING_CORNERS:%=timing-corner-%)
	python3 scripts/timing_summary.py --dir $(TIMING_DIR) $(foreach corner,$(TIMING_CORNERS),--corner $(corner)) \
	  --macros $(TIMING_MACROS) --out $(TIMING_DIR)/summary.txt

# CORRELATION WITH SIGN-OFF
# Each corner's extraction must equal the sign-off run's of the same layout. The report's worst slack of each kind
# of check at every mode and corner, and its worst endpoints for setup at slow and hold at fast, must equal
# sign-off's within 5 ps. Where launch and capture take opposite edges of one clock, the router's timer gives less
# clock reconvergence credit than sign-off's, by 56 to 59 ps at slow, 32 to 35 ps at typical and 20 to 22 ps at
# fast (record T2): on paths into and out of the falling-edge disp_clk divider, into the scan lockup latches, and
# to the display outputs, whose clock the divider makes. Those may differ by up to 65 ps.
TIMING_SIGNOFF_DIR ?= build/signoff-full
TIMING_TOLERANCE = 0.005
TIMING_TRACED = u_core.u_out.disp_clk$$_DFF_NN0_/*=0.065 scan_lockup_*=0.065 disp_*=0.065
SIGNOFF_CORNER_NAMES = slow=slow_1p08V_125C typical=typ_1p20V_25C fast=fast_1p32V_m40C

.PHONY: check-timing-correlation
check-timing-correlation:
	python3 scripts/timing_correlation.py --timing $(TIMING_DIR) --signoff $(TIMING_SIGNOFF_DIR) \
	  --extraction $(TIMING_LAYOUT).extracted $(foreach corner,$(SIGNOFF_CORNER_NAMES),--corner $(corner)) \
	  --mode func --mode shift --tolerance $(TIMING_TOLERANCE) $(foreach path,$(TIMING_TRACED),--traced '$(path)') \
	  --setup-corner slow --hold-corner fast --out $(TIMING_DIR)/correlation.txt

# DELAY CELLS
# Each delay cell of the routed layout with the worst hold path through it at each corner and mode, on that
# corner's extraction, by scripts/delay_cells.py: the endpoint group, the corner and mode that need it, and for
# the others the cause that put them in.
TRACE_LAYOUT ?= $(TIMING_LAYOUT)
TRACE_DIR = $(PNR_DIR)/delay_cells
TRACE_CELL_PATTERN = sg13g2_dlygate*
# Buffers whose names hold repair gives them are traced too.
TRACE_NAME_PATTERN = hold*
TRACE_STAGES = 8_clock_tree 9_global_route
# The stages that time hold on estimated wires. With HOLD_REPAIR_ROUTED at 1 their setup repair still puts in a
# few hold cells where its own moves break hold.
TRACE_ESTIMATE_STAGES = 8_clock_tree 9_global_route

.PHONY: trace-delay-cells $(TIMING_CORNERS:%=trace-delay-cells-%)
$(TIMING_CORNERS:%=trace-delay-cells-%): trace-delay-cells-%: $(TRACE_LAYOUT).extracted/%.spef
	@mkdir -p $(TRACE_DIR)
	TRACE_CORNER=$* TRACE_LIB_FILES="$(TIMING_LIBS_$*)" TRACE_LAYOUT=$(TRACE_LAYOUT) \
	  TRACE_SPEF=$(TRACE_LAYOUT).extracted/$*.spef TRACE_CELL_PATTERN='$(TRACE_CELL_PATTERN)' TRACE_NAME_PATTERN='$(TRACE_NAME_PATTERN)' \
	  TRACE_OUT=$(TRACE_DIR)/$*.txt $(PNR_RUN) flow/trace_delay_cells.tcl > $(TRACE_DIR)/$*.log 2>&1 || \
	  { tail -20 $(TRACE_DIR)/$*.log; exit 1; }

trace-delay-cells: $(TIMING_CORNERS:%=trace-delay-cells-%)
	python3 scripts/delay_cells.py $(foreach corner,$(TIMING_CORNERS),--trace $(corner)=$(TRACE_DIR)/$(corner).txt) \
	  --hold-margin $(HOLD_SLACK_MARGIN) --divided-clock disp_clk $(TRACE_ESTIMATE_STAGES:%=--estimate-stage %) \
	  --kind 'delay cells=sg13g2_dlygate*' --kind 'hold buffers=sg13g2_buf_*' \
	  $(foreach stage,$(TRACE_STAGES),--stage-def $(stage)=$(PNR_DIR)/$(stage).def) \
	  --liberty $(firstword $(SLOW_LIB_FILES)) --list $(TRACE_DIR)/cells.tsv | tee $(TRACE_DIR)/summary.txt

# WIRE ESTIMATES
# flow/wire_rc.tcl is generated: this target fits the estimates of the stages to FIT_LAYOUT and its typical
# extraction (flow/fit_wire_rc.py) and writes the result into FIT_DIR. It is copied over flow/wire_rc.tcl by hand,
# since a new fit changes every layout stage.
FIT_LAYOUT ?= $(PNR_DIR)/final
FIT_DIR ?= $(PNR_DIR)/fit

.PHONY: fit-wire-rc
fit-wire-rc: $(FIT_LAYOUT).extracted/typical.spef flow/fit_wire_rc.py flow/fit_estimate.tcl
	@mkdir -p $(FIT_DIR)
	FIT_LAYOUT=$(FIT_LAYOUT) FIT_ESTIMATE_SPEF=$(FIT_DIR)/estimate.spef $(PNR_RUN) flow/fit_estimate.tcl \
	  > $(FIT_DIR)/estimate.log 2>&1 || { tail -20 $(FIT_DIR)/estimate.log; exit 1; }
	python3 flow/fit_wire_rc.py --def $(FIT_LAYOUT).def --spef $(FIT_LAYOUT).extracted/typical.spef \
	  --estimate-spef $(FIT_DIR)/estimate.spef --tech-lef $(TECH_LEF) --tcl $(FIT_DIR)/wire_rc.tcl \
	  --summary $(FIT_DIR)/summary.txt
	@rm $(FIT_DIR)/estimate.spef
