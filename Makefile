SHELL = bash
.SHELLFLAGS = -eu -o pipefail -c
.DELETE_ON_ERROR:
.DEFAULT_GOAL := synth

include tools/tools.mk
# Kept apart from tools.mk, whose hash is part of the synthesis stamp.
include tools/checks.mk

# DESIGN
RTL_DIR = rtl
RTL = $(sort $(wildcard $(RTL_DIR)/*.sv))
SDC_FUNC = constraints/manapouri_func.sdc
SDC_PORTS = constraints/manapouri_ports.sdc
SIGNOFF_CONFIG = signoff/manapouri.toml

# Physical design starts from the synthesized netlist under the functional constraints.
NETLIST = build/synth/manapouri.v
SDC_FILE = $(SDC_FUNC)
-include flow/flow.mk

# The physical design include names the placed database, the final layout and their checks.
PLACE_TARGET ?= place-global
PLACED_DEF ?= build/pnr/7_detail_place.def
PLACED_NETLIST ?= build/pnr/7_detail_place.v
FLOORPLAN_CHECK_TARGET ?= check-floorplan
FINAL_TARGET ?=
FINAL_LAYOUT ?= build/pnr/final

# STAMPS
# A stamp holds the tool version and the names and hashes of a stage's inputs. It is rewritten only when
# that text changes, so a stage reruns on new content and never on a new date alone.
define stamp
@mkdir -p $(@D)
@{ echo "$(2)"; sha256sum $(1); } > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

.PHONY: FORCE
FORCE:

# SYNTHESIS
build/synth/inputs.sha: FORCE
	$(call stamp,$(RTL) $(SDC_FUNC) $(SDC_PORTS) tools/synth.tcl tools/tools.mk tools/cell_summary.py,$(SYNTH_VERSION))

$(NETLIST): build/synth/inputs.sha
	rm -rf build/synth/hints
	$(call synthesize,build/synth,$(SDC_FUNC),$(RTL))
	python3 tools/cell_summary.py build/synth/cell_usage.txt | tee build/synth/summary.txt

.PHONY: synth
synth: $(NETLIST)

# EQUIVALENCE
# The checker refuses inputs in its own folder, so each run works in a folder with its inputs one below.
EQUIV_SCRIPTS = tools/tools.mk tools/equiv_job.py tools/strip_netlist.py

build/synth/equiv-synth.sha: $(NETLIST) FORCE
	$(call stamp,$(RTL) $(NETLIST) $(EQUIV_SCRIPTS),$(SYNTH_VERSION) $(EQUIV_VERSION))

build/synth/equiv-synth/pass: build/synth/equiv-synth.sha
	rm -rf $(@D)
	mkdir -p $(@D)/in
	$(call synth_reference,$(@D)/in/ref.v,$(RTL))
	cp -r $(NETLIST) build/synth/hints $(@D)/in/
	$(call equiv_job,$(@D)/job.yaml,$(@D)/in/ref.v,$(@D)/in/manapouri.v,$(@D)/in/ref.v.boxes,$(@D)/in/hints)
	$(call equiv,$(@D),$(@D)/job.yaml)
	touch $@

# The placed database, its DEF and its netlist come from one stage of the physical design.
$(PLACED_DEF) $(PLACED_NETLIST): $(PLACED_DEF:.def=.odb)
	@test -f $@

build/synth/equiv-placed.sha: $(NETLIST) $(PLACED_NETLIST) FORCE
	$(call stamp,$(RTL) $(NETLIST) $(PLACED_NETLIST) $(EQUIV_SCRIPTS),$(SYNTH_VERSION) $(EQUIV_VERSION))

# The placed netlist is proved against the synthesized one, which equiv-synth proves against the RTL. A direct
# proof against the RTL found no relation between the registers once scan flops and repair buffers were in.
# The chains are stitched, which the RTL lacks, so both sides are checked as copies with scan_en held low
# behind its pad.
build/synth/equiv-placed/pass: build/synth/equiv-placed.sha build/synth/equiv-synth/pass
	rm -rf $(@D)
	mkdir -p $(@D)/in
	$(call equiv_copy,$(NETLIST),$(@D)/in/synth.v)
	$(call equiv_copy,$(PLACED_NETLIST),$(@D)/in/placed.v)
	$(call equiv_job,$(@D)/job.yaml,$(@D)/in/synth.v,$(@D)/in/placed.v)
	$(call equiv,$(@D),$(@D)/job.yaml)
	touch $@

.PHONY: equiv-synth equiv-placed
equiv-synth: build/synth/equiv-synth/pass
equiv-placed: build/synth/equiv-placed/pass

# PROJECT CHECKS
# Targets that the sign-off command does not measure. Each check writes to build/checks and fails where its
# inputs are missing or its run ends early. The ECO's checks run several of them again with CHECKS_DIR, RTL_DIR,
# BENCH_DIR and RESET_CASE_DIR naming folders of the ECO. The routed netlist, the power dumps, latency and scan
# keep build/checks, since the ECO has targets of its own for them.
CHECKS_DIR = build/checks
KIT = $(PDK_ROOT)/ihp-sg13g2/libs.ref
KIT_TYPICAL_LIBS = $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                   $(KIT)/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib \
                   $(KIT)/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib \
                   $(KIT)/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_typ_1p20V_25C.lib
KIT_MODELS = $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
             $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
             $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
             $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v \
             $(KIT)/sg13g2_io/verilog/sg13g2_io.v \
             $(KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
             $(KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v
STREAM_BENCH = tests/link_stream_tb.sv

# A file list is rewritten only when its text changes, as a stamp is.
$(CHECKS_DIR)/rtl.f: FORCE
	@mkdir -p $(@D)
	@printf '%s\n' $(KIT_MODELS) $(RTL) $(STREAM_BENCH) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(CHECKS_DIR)/gates.f: FORCE
	@mkdir -p $(@D)
	@printf '%s\n' $(KIT_MODELS) $(NETLIST) $(STREAM_BENCH) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# The routed netlist without the bond pads, corners and pad fillers, which have no simulation or timing view.
ROUTED_NETLIST = $(PNR_DIR)/10_detail_route.v
# The power figures read the final layout's extraction at the typical corner.
ROUTED_SPEF = $(FINAL_LAYOUT).extracted/typical.spef

build/checks/routed.v: $(PNR_DIR)/10_detail_route.odb
	@mkdir -p $(@D)
	python3 tools/strip_netlist.py --top manapouri $(foreach cell,$(EQUIV_PHYSICAL_CELLS),--cell $(cell)) \
	  $(ROUTED_NETLIST) $@ > $@.log

build/checks/routed.f: FORCE
	@mkdir -p $(@D)
	@printf '%s\n' $(KIT_MODELS) build/checks/routed.v $(STREAM_BENCH) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Latency from the coordinate issue register to the disp_video pads, counted in register stages of the
# synthesized netlist with the issue register as cycle 0. coord_valid is left out, because it reaches the
# pads sooner by way of the compositor and the frame lock, which is no coordinate latency.
LATENCY_MAX_CYCLES = 9

.PHONY: check-latency
check-latency: $(NETLIST)
	@mkdir -p build/checks
	python3 scripts/latency_check.py --netlist $(NETLIST) --top manapouri \
	  $(foreach lib,$(TOOLS_SLOW_LIBS),--liberty $(lib)) \
	  --source '^u_core\.u_coord\.coord_(u|v)\[' --port 'disp_video\[[0-9]+\]' \
	  --max-cycles $(LATENCY_MAX_CYCLES) | tee build/checks/latency.txt

# No control output may be unknown once reset has acted, in four states, with the links idle (case idle) and
# running (case workload). The netlist runs the workload case up to RESET_GATES_CYCLES, past the first lock.
RESET_CASES = idle workload
RESET_CASE_DIR = tests/cases/
RESET_GATES_CYCLES = 200000

.PHONY: check-reset
check-reset: $(CHECKS_DIR)/rtl.f $(CHECKS_DIR)/gates.f
	@mkdir -p $(CHECKS_DIR)/reset
	@failed=0; \
	for test in $(RESET_CASES); do \
	  $(call sim_run,$(CHECKS_DIR)/reset/rtl_$$test.log,$(CHECKS_DIR)/rtl.f,link_stream_tb,+test=$$test +cases=$(RESET_CASE_DIR)) || failed=1; \
	  grep -h "UNKNOWN OUTPUTS\|ERROR" $(CHECKS_DIR)/reset/rtl_$$test.log | sed "s/^/rtl $$test: /" || failed=1; \
	  limit=; if [ $$test = workload ]; then limit=+cycles=$(RESET_GATES_CYCLES); fi; \
	  $(call sim_gates_run,$(CHECKS_DIR)/reset/gates_$$test.log,$(CHECKS_DIR)/gates.f,link_stream_tb,+test=$$test +cases=$(RESET_CASE_DIR) $$limit) \
	    || failed=1; \
	  grep -h "UNKNOWN OUTPUTS\|ERROR" $(CHECKS_DIR)/reset/gates_$$test.log | sed "s/^/gates $$test: /" || failed=1; \
	done; \
	test $$failed -eq 0

# Idle against full load standard-cell power of the routed netlist with its extracted wires, from a dump of
# that netlist over POWER_LINES whole display lines in each state, as the plan defines them (Idle power). Both
# come from the fullload case, which the model writes into the build folder because its files take 17 MB.
# Full load is display lines 32 to 39 of the first locked frame. Idle is lines 4 to 11 of the first display
# frame after the presence timeout: the last SOFi3 comes at about core cycle 1,878,700, video frames count as
# absent from about cycle 3,840,000, and the next frame opens at about cycle 3,847,000. The clock tree counts
# with the cells it drives.
POWER_MAX_PERCENT = 15
POWER_LINES = 8
POWER_LINE_CYCLES = 2400
POWER_CASES = build/checks/power/cases/
POWER_ROOT_GATES = u_core.u_clk_rst.u_window_gate.u_cell u_core.u_clk_rst.u_comp_gate.u_cell \
                   u_core.u_clk_rst.u_coord_gate.u_cell
IDLE_DUMP = +test=fullload +cases=$(POWER_CASES) +vcd=build/checks/power/idle.vcd +vcd_line=4 \
            +vcd_lines=$(POWER_LINES) +vcd_after=3800000 +cycles=4000000
FULL_LOAD_DUMP = +test=fullload +cases=$(POWER_CASES) +vcd=build/checks/power/fullload.vcd +vcd_line=32 \
                 +vcd_lines=$(POWER_LINES) +vcd_locked

$(POWER_CASES)fullload/params.hex: $(wildcard model/*.py)
	@mkdir -p $(POWER_CASES)
	python3 model/generate_cases.py --out $(POWER_CASES) fullload | tee $(POWER_CASES)fullload.log

build/checks/power/idle.vcd: build/checks/routed.f build/checks/routed.v $(STREAM_BENCH) \
                             $(POWER_CASES)fullload/params.hex
	@mkdir -p $(@D)
	$(call sim_gates_run,$(@D)/idle.log,build/checks/routed.f,link_stream_tb,$(IDLE_DUMP))
	grep "dump ends\|PIXELS" $(@D)/idle.log

build/checks/power/fullload.vcd: build/checks/routed.f build/checks/routed.v $(STREAM_BENCH) \
                                 $(POWER_CASES)fullload/params.hex
	@mkdir -p $(@D)
	$(call sim_gates_run,$(@D)/fullload.log,build/checks/routed.f,link_stream_tb,$(FULL_LOAD_DUMP))
	grep "dump ends\|dump window\|PIXELS" $(@D)/fullload.log

.PHONY: check-power
check-power: build/checks/power/idle.vcd build/checks/power/fullload.vcd $(ROUTED_SPEF)
	POWER_LIBERTY="$(KIT_TYPICAL_LIBS)" POWER_NETLIST=build/checks/routed.v POWER_SPEF=$(ROUTED_SPEF) \
	  POWER_TOP=manapouri POWER_SDC=$(SDC_FUNC) POWER_SCOPE=link_stream_tb/dut IDLE_VCD=build/checks/power/idle.vcd \
	  FULL_LOAD_VCD=build/checks/power/fullload.vcd POWER_LINES=$(POWER_LINES) POWER_LINE_CYCLES=$(POWER_LINE_CYCLES) \
	  POWER_ROOT_GATES="$(POWER_ROOT_GATES)" POWER_MAX_PERCENT=$(POWER_MAX_PERCENT) $(STA) scripts/power_ratio.tcl \
	  > build/checks/power/power.txt 2>&1 \
	  || { if grep -q "^by unit" build/checks/power/power.txt; then sed -n '/^by unit/,$$p' build/checks/power/power.txt; \
	       else grep -v "^Warning" build/checks/power/power.txt | tail -20; fi; exit 1; }
	sed -n '/^by unit/,$$p' build/checks/power/power.txt

# What switches in idle outside the three root gates, by kind of cell and unit, with the busiest cells and nets.
# It reads the idle dump of check-power and is not a check.
.PHONY: power-idle-toggles
power-idle-toggles: build/checks/power/idle.vcd $(ROUTED_SPEF)
	POWER_LIBERTY="$(KIT_TYPICAL_LIBS)" POWER_NETLIST=build/checks/routed.v POWER_SPEF=$(ROUTED_SPEF) \
	  POWER_TOP=manapouri POWER_SDC=$(SDC_FUNC) POWER_SCOPE=link_stream_tb/dut IDLE_VCD=build/checks/power/idle.vcd \
	  GATED_ROOTS="$(POWER_ROOT_GATES)" TOGGLE_ROWS=40 $(STA) scripts/idle_toggles.tcl \
	  > build/checks/power/idle_toggles.txt 2>&1 || { tail -20 build/checks/power/idle_toggles.txt; exit 1; }
	grep -v "^Warning" build/checks/power/idle_toggles.txt

# The isolation gates at the coordinate strobes and the CRC bytes must hold their outputs still through the idle
# dump of the power check.
ISOLATION_CELLS = *_isolation.g_bit*.u_cell
ISOLATION_COUNT = 35

.PHONY: check-isolation
check-isolation: $(CHECKS_DIR)/power/idle.vcd
	POWER_LIBERTY="$(KIT_TYPICAL_LIBS)" POWER_NETLIST=$(CHECKS_DIR)/routed.v POWER_TOP=manapouri POWER_SDC=$(SDC_FUNC) \
	  POWER_SCOPE=link_stream_tb/dut IDLE_VCD=$(CHECKS_DIR)/power/idle.vcd ISOLATION_CELLS="$(ISOLATION_CELLS)" \
	  ISOLATION_COUNT=$(ISOLATION_COUNT) $(STA) scripts/isolation_idle.tcl > $(CHECKS_DIR)/power/isolation.txt 2>&1 \
	  || { grep -v "^Warning" $(CHECKS_DIR)/power/isolation.txt | tail -20; exit 1; }
	grep -v "^Warning" $(CHECKS_DIR)/power/isolation.txt | grep "^u_core\|isolation"

# Standard cells and macros over the core area of the placed design, against the 53% starting target.
UTILIZATION_MAX_PERCENT = 53
UTILIZATION_LEFS = $(SC_LEF) $(IO_LEF) $(BONDPAD_LEF) $(MACRO_LEFS)

.PHONY: check-utilization
check-utilization: $(PLACED_DEF)
	@mkdir -p $(CHECKS_DIR)
	python3 scripts/utilization.py --def $(PLACED_DEF) $(foreach lef,$(UTILIZATION_LEFS),--lef $(lef)) \
	  --max-percent $(UTILIZATION_MAX_PERCENT) | tee $(CHECKS_DIR)/utilization.txt

# The kit's TopMetal2 wide-line spacing rule (TM2.bR) on the whole-chip GDS, read with no shape shielding another.
# The kit's deck, which the sign-off command runs, measures it with shielding and passes two rails 3 um apart.
TOP_METAL_GDS ?= $(FINAL_TARGET)

.PHONY: check-top-metal-spacing
check-top-metal-spacing: $(TOP_METAL_GDS) scripts/top_metal_spacing.py
	@mkdir -p $(CHECKS_DIR)
	python3 scripts/top_metal_spacing.py --gds $(TOP_METAL_GDS) --top $(DESIGN_NAME) | tee $(CHECKS_DIR)/top_metal_spacing.txt

# A shift through both scan chains of the routed netlist in four states, with test_mode and scan_en high and
# the three clock pads in phase. The trace fails where the netlist's chains differ from the chain plan, where a
# clock gate's test enable does not come from the scan_en pad, or where a clock has another number of gates than
# SCAN_CLOCK_GATES, and the expected counts come from the plan.
SCAN_PLAN = $(PNR_DIR)/scan_chains.json
SCAN_ORDER = $(PNR_DIR)/scan_chains.tcl
SCAN_BENCH = tests/scan_shift_tb.sv
SCAN_CLOCK_GATES = core_clk=17 vlink_clk=1 slink_clk=2

build/checks/scan.f: FORCE
	@mkdir -p $(@D)
	@printf '%s\n' $(KIT_MODELS) build/checks/routed.v $(SCAN_BENCH) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

.PHONY: check-scan
check-scan: build/checks/scan.f build/checks/routed.v
	@mkdir -p build/checks/scan
	@rm -f build/checks/scan/expected.args build/checks/scan/shift.log
	@failed=0; \
	python3 scripts/scan_chains.py --netlist $(ROUTED_NETLIST) --top manapouri \
	  $(foreach lib,$(TOOLS_SLOW_LIBS),--liberty $(lib)) --plan $(SCAN_PLAN) --order $(SCAN_ORDER) \
	  --args build/checks/scan/expected.args --output-gate $(SCAN_OUT_GATE_CELL) \
	  $(foreach gates,$(SCAN_CLOCK_GATES),--clock-gates $(gates)) | tee build/checks/scan/chains.txt \
	  || failed=1; \
	if [ -s build/checks/scan/expected.args ]; then \
	  status=0; \
	  $(call sim_gates_run,build/checks/scan/shift.log,build/checks/scan.f,scan_shift_tb,$$(cat build/checks/scan/expected.args)) \
	    || status=$$?; \
	  if [ $$status -eq 124 ]; then echo "check-scan: the simulation reached its limit of $(SIM_TIME_LIMIT) s"; fi; \
	  if [ $$status -ne 0 ]; then failed=1; fi; \
	  grep -h "^chain\|ERROR\|SCAN SHIFT" build/checks/scan/shift.log || failed=1; \
	  grep -q "SCAN SHIFT: pass" build/checks/scan/shift.log || failed=1; \
	else \
	  echo "check-scan: no expected counts, so no shift was run"; failed=1; \
	fi; \
	test $$failed -eq 0

# The sign-off testbench. Its twelve runs in the design description play every case of tests/cases, the frame
# gates' starts and resets included, so no project check repeats them.
BENCH_DIR = tb
BENCH = $(BENCH_DIR)/manapouri_tb.sv

# Every case folder must play exactly once in the twelve runs of its design description.
.PHONY: check-bench-cases
check-bench-cases:
	python3 scripts/bench_cases.py --frozen design.json --eco designs/manapouri_eco.json

$(CHECKS_DIR)/bench.f: FORCE
	@mkdir -p $(@D)
	@printf '%s\n' $(KIT_MODELS) $(RTL) $(BENCH) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# CASE RUNS ON THE RTL
# Each case plays once on the RTL in the gating check's lockstep run, and the gating, frame gate and four-state
# checks each judge their own lines of that one log. The frame gate cases play under link_gate_tb, which puts the
# frame gate probes around the same run. A log ends with the exit status of its run and stands until the stamp
# of its inputs changes, so a check reads the log of a case that another check has already played.
GATING_BENCH = tests/gating_check_tb.sv
GATE_BENCH = tests/link_gate_tb.sv
GATING_CASES = $(notdir $(patsubst %/params.hex,%,$(wildcard tests/cases/*/params.hex)))
CASE_RUNS = $(CHECKS_DIR)/gating
CASE_RUN_FILES = $(KIT_MODELS) $(RTL) $(wildcard $(BENCH_DIR)/*.sv) $(GATING_BENCH) $(GATE_BENCH)

# The frame gate of each link, edge by edge against its enable, which the bench computes from the receiver's own
# signals. Some cases also set the least number of starts, offsets and resets that their stream must hold.
GATE_CASES = gate_start gate_phases gate_reset gate_reset_late link_errors vlink_restart slink_clock_stop
GATE_EXPECT_gate_start = +expect_acquisition_sof=2 +expect_sof_after_eof=2 +expect_sof_after_idle=2
GATE_EXPECT_gate_phases = +expect_acquisition_sof=20 +expect_offsets=20
GATE_EXPECT_gate_reset = +expect_reset_open=2 +expect_reset_closed=2
GATE_EXPECT_gate_reset_late = +expect_reset_open=2 +expect_reset_closed=2

# $(call case_top,CASE): the bench top that plays CASE.
case_top = $(if $(filter $(1),$(GATE_CASES)),link_gate_tb,gating_check_tb)

$(CASE_RUNS)/rtl.f: FORCE
	@mkdir -p $(@D)
	@printf '%s\n' $(CASE_RUN_FILES) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

.PRECIOUS: $(CASE_RUNS)/%.sha
$(CASE_RUNS)/%.sha: $(CASE_RUNS)/rtl.f FORCE
	$(call stamp,$(CASE_RUN_FILES) tools/checks.mk $(wildcard tests/cases/$*/*.hex),$(SIM_VERSION) $(call case_top,$*) +test=$* $(GATE_EXPECT_$*))

$(CASE_RUNS)/%.log: $(CASE_RUNS)/%.sha
	@echo "case run: $*"
	@status=0; \
	$(call sim_run,$@.run,$(CASE_RUNS)/rtl.f,$(call case_top,$*),+test=$* $(GATE_EXPECT_$*)) || status=$$?; \
	echo "run: exit $$status" >> $@.run; \
	mv $@.run $@

# $(call case_runs,CASES): plays the cases whose logs are not up to date, CASE_RUN_JOBS at a time, each simulation
# on two threads. An empty list plays nothing.
CASE_RUN_JOBS ?= 4
case_runs = $(if $(strip $(1)),$(MAKE) --no-print-directory -j $(CASE_RUN_JOBS) $(patsubst %,$(CASE_RUNS)/%.log,$(1)),:)

# FRAME GATE CHECK
.PHONY: check-link-gate
check-link-gate:
	@$(call case_runs,$(GATE_CASES))
	@failed=0; \
	$(foreach test,$(GATE_CASES), \
	  log=$(CASE_RUNS)/$(test).log; \
	  { grep -v warning $$log | grep "link:\|wanted\|_probe\|error:\|FRAME GATE" | sed "s/^/$(test): /"; } || true; \
	  grep -q "^SUMMARY $(test):" $$log || { echo "$(test): the run ended before the case"; failed=1; }; \
	  grep -q "^run: exit 0$$" $$log || { echo "$(test): the run failed"; failed=1; }; \
	  grep -q "FRAME GATE: pass" $$log || { echo "$(test): FAIL"; failed=1; };) \
	test $$failed -eq 0

# FOUR-STATE BENCH
# The bench's registers run in four states on the RTL. A compared pixel that is unknown counts as a mismatch,
# so an unwritten window cell of weight 0 must not reach disp_video. The map of this run ends on the last
# written column. A case that the gating check plays is judged from the bench's own lines in its log, and any
# other case, such as the ECO's expectations, plays here alone.
FOURSTATE_CASES = registers
FOURSTATE_SHARED = $(filter $(GATING_CASES),$(FOURSTATE_CASES))

.PHONY: check-fourstate
check-fourstate: $(CHECKS_DIR)/bench.f
	@$(call case_runs,$(FOURSTATE_SHARED))
	@mkdir -p $(CHECKS_DIR)/fourstate
	@failed=0; \
	for test in $(FOURSTATE_CASES); do \
	  case " $(FOURSTATE_SHARED) " in \
	    *" $$test "*) \
	      log=$(CASE_RUNS)/$$test.log; \
	      grep -q "^run: exit 0$$" $$log || failed=1;; \
	    *) \
	      log=$(CHECKS_DIR)/fourstate/$$test.log; \
	      $(call sim_run,$$log,$(CHECKS_DIR)/bench.f,manapouri_tb,+test=$$test) || failed=1;; \
	  esac; \
	  grep -h "^SUMMARY\|^checks failed" $$log || failed=1; \
	  grep -q "^BENCH PASS" $$log || failed=1; \
	done; \
	test $$failed -eq 0

# GATING CHECK
# Every bench stream runs on the RTL beside a twin whose new clock gates are held open, and every register behind
# such a gate must agree in both after each edge of its source clock, and an edge that the compositor's gate
# passes for a symbology sweep alone must find the compositor with no line in hand. The check must first fail
# on three broken copies of the RTL, one with the frame gate closing an edge early, one with the timer gate
# blind to frame_mark and one whose sweep opens the compositor's gate in the middle of a line, before the case
# runs of the RTL as it stands are judged.

# $(call gating_mutant,NAME,FILE,CASE,EDIT): a copy of the RTL with one sed edit, on which the check must fail.
define gating_mutant
	@rm -rf $(CHECKS_DIR)/gating/$(1) && mkdir -p $(CHECKS_DIR)/gating/$(1)
	@cp $(RTL) $(CHECKS_DIR)/gating/$(1)/
	@sed -i '$(4)' $(CHECKS_DIR)/gating/$(1)/$(2)
	@if cmp -s $(RTL_DIR)/$(2) $(CHECKS_DIR)/gating/$(1)/$(2); then echo "check-gating: the edit of $(1) matches nothing"; exit 1; fi
	@printf '%s\n' $(KIT_MODELS) $(addprefix $(CHECKS_DIR)/gating/$(1)/,$(notdir $(RTL))) $(wildcard $(BENCH_DIR)/*.sv) \
	  $(GATING_BENCH) > $(CHECKS_DIR)/gating/$(1)/rtl.f
	@$(call sim_run,$(CHECKS_DIR)/gating/$(1)/$(3).log,$(CHECKS_DIR)/gating/$(1)/rtl.f,gating_check_tb,+test=$(3)) || true
	@if grep -q "GATING CHECK $(3): FAIL" $(CHECKS_DIR)/gating/$(1)/$(3).log; then echo "mutant $(1): caught on $(3)"; \
	else echo "check-gating: mutant $(1) was not caught on $(3)"; exit 1; fi
endef

.PHONY: check-gating
check-gating:
	@$(call case_runs,$(GATING_CASES))
	$(call gating_mutant,frame_early,link_rx.sv,link_errors,s/| (ordered_done \& is_sof) | in_frame;/| (ordered_done \& is_sof) | (in_frame \& ~(frame_end | frame_drop));/)
	$(call gating_mutant,timer_blind,disp_timing.sv,relock,s/assign timer_enable = frame_mark | /assign timer_enable = /)
	$(call gating_mutant,sweep_moves,compositor.sv,pairing_gap_cut,s/assign hold = ~video_present \& (sweep_edge | ~work_pending);/assign hold = video_present \& ~video_present;/)
	$(call gating_mutant,sweep_reads,compositor.sv,pairing_gap_cut_lead,s/assign sbuf_rd_enable = sbuf_read \& ~hold;/assign sbuf_rd_enable = sbuf_read;/)
	@failed=0; \
	for test in $(GATING_CASES); do \
	  log=$(CASE_RUNS)/$$test.log; \
	  grep -h "GATING CHECK" $$log || { echo "check-gating: $$test gave no verdict"; failed=1; }; \
	  grep -q "^run: exit 0$$" $$log || { echo "check-gating: the run of $$test failed"; failed=1; }; \
	  grep -q "GATING CHECK $$test: pass" $$log || failed=1; \
	done; \
	test $$failed -eq 0

# Every check runs even after a failure, and the target then fails. A check that fails with a row of its own
# name in the pending list is a listed miss, which is printed and does not fail the target; a listed check that
# passes fails it, since its row must go.
PROJECT_CHECKS = check-bench-cases check-gating check-latency check-reset check-utilization check-clock-tree timing-report \
                 check-timing-correlation check-scan check-power check-isolation check-link-gate check-fourstate check-top-metal-spacing
PENDING = signoff/pending

# $(call judge_check,NAME,STATUS): prints the check's result, and returns 1 where it counts as a failure.
judge_check = if grep -q "^$(1)[[:space:]]" $(PENDING); then \
                if [ $(2) -ne 0 ]; then echo "checks: $(1) FAIL, listed as pending: $$(grep "^$(1)[[:space:]]" $(PENDING) | \
                  sed 's/^[^[:space:]]*[[:space:]]*//' | cut -c1-160)"; false; \
                else echo "checks: $(1) passes, but $(PENDING) still lists it"; true; fi; \
              elif [ $(2) -ne 0 ]; then echo "checks: $(1) FAIL"; true; else false; fi

.PHONY: checks
checks:
	@failed=0; \
	for check in $(PROJECT_CHECKS); do \
	  status=0; $(MAKE) --no-print-directory $$check || status=1; \
	  if $(call judge_check,$$check,$$status); then failed=1; fi; \
	done; \
	test $$failed -eq 0

# HAND-OFF VIEWS
# The views of one routed layout go to build/handoff/NAME. Another design, such as an ECO, names its own
# layout, folder and power check. The frozen layout is the default.
HANDOFF_NAME ?= manapouri
HANDOFF_LAYOUT ?= $(FINAL_LAYOUT)
HANDOFF_DIR ?= build/handoff/$(HANDOFF_NAME)
HANDOFF_POWER_TARGET ?= check-power
HANDOFF_POWER_REPORT ?= build/checks/power/power.txt
HANDOFF_WORK = $(HANDOFF_DIR)/work
HANDOFF_TOP = $(DESIGN_NAME)
HANDOFF_CORNERS = slow typical fast
HANDOFF_SDC = $(SDC_FUNC) $(SHIFT_SDC_FILE) $(SDC_PORTS)
HANDOFF_NETLISTS = $(HANDOFF_DIR)/netlist/$(HANDOFF_NAME).v $(HANDOFF_DIR)/netlist/$(HANDOFF_NAME)_physical.v
HANDOFF_LIBS = $(HANDOFF_CORNERS:%=$(HANDOFF_DIR)/lib/$(HANDOFF_NAME)_%.lib)
HANDOFF_SPEFS = $(HANDOFF_CORNERS:%=$(HANDOFF_DIR)/spef/$(HANDOFF_NAME)_%.spef)
HANDOFF_CHECKS = $(HANDOFF_CORNERS:%=$(HANDOFF_WORK)/check_flat_%.txt) \
                 $(HANDOFF_CORNERS:%=$(HANDOFF_WORK)/check_model_%.txt) \
                 $(HANDOFF_WORK)/check_lef.txt $(HANDOFF_WORK)/check_gds.txt
PACKAGE_LEADS = 100
PAD_COUNT = 96

# The views are read back by the open tools, not by the one that wrote them.
VIEW_CHECK_RUN = $(OPENROAD) -threads $(NUM_CORES) -exit

# $(call handoff_step,LOG,COMMAND): runs a step into its log and shows the log's end when it fails.
handoff_step = $(2) > $(1) 2>&1 || { tail -20 $(1); exit 1; }

$(HANDOFF_DIR)/$(HANDOFF_NAME).gds: $(HANDOFF_LAYOUT).gds
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/sdc/%.sdc: constraints/%.sdc
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/pads.csv: $(HANDOFF_LAYOUT).def flow/pad_list.py
	@mkdir -p $(HANDOFF_WORK)
	$(call handoff_step,$(HANDOFF_WORK)/pads.log,python3 flow/pad_list.py --def $< --lef $(IO_LEF) --lef $(BONDPAD_LEF) \
	  --bondpad $(IO_BONDPAD_NAME) --leads $(PACKAGE_LEADS) --pads $(PAD_COUNT) --out $@)
	@cat $(HANDOFF_WORK)/pads.log

# Flat timing reports come from the timing report of the layout, run in the hand-off folder, and each corner's
# SPEF is the extraction that the report read at that corner.
$(HANDOFF_WORK)/timing/summary.txt: $(HANDOFF_LAYOUT).odb $(HANDOFF_CORNERS:%=$(HANDOFF_LAYOUT).extracted/%.spef) \
                                    $(HANDOFF_SDC) flow/timing_report.tcl scripts/timing_summary.py
	$(MAKE) --no-print-directory timing-report TIMING_LAYOUT=$(HANDOFF_LAYOUT) TIMING_DIR=$(HANDOFF_WORK)/timing

$(HANDOFF_DIR)/timing/summary.txt: $(HANDOFF_WORK)/timing/summary.txt
	rm -rf $(@D)
	mkdir -p $(@D)
	cp -r $(HANDOFF_CORNERS:%=$(HANDOFF_WORK)/timing/%) $< $(@D)/

$(HANDOFF_DIR)/spef/$(HANDOFF_NAME)_%.spef: $(HANDOFF_LAYOUT).extracted/%.spef
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/$(HANDOFF_NAME).lef $(HANDOFF_NETLISTS) &: $(HANDOFF_LAYOUT).odb flow/handoff_views.tcl
	@mkdir -p $(HANDOFF_WORK)
	$(call handoff_step,$(HANDOFF_WORK)/views.log,HANDOFF_LAYOUT=$(HANDOFF_LAYOUT) HANDOFF_DIR=$(HANDOFF_DIR) \
	  HANDOFF_NAME=$(HANDOFF_NAME) $(PNR_RUN) flow/handoff_views.tcl)

# The models are written from the functional constraints without the board's driving cells.
$(HANDOFF_WORK)/model/$(notdir $(SDC_FUNC)): $(SDC_FUNC) $(SDC_PORTS)
	@mkdir -p $(@D)
	for file in $^; do grep -v '^set_driving_cell' $$file > $(@D)/$$(basename $$file); done
	! grep -n 'set_driving_cell' $(@D)/*.sdc

$(HANDOFF_DIR)/lib/$(HANDOFF_NAME)_%.lib: $(HANDOFF_WORK)/model/$(notdir $(SDC_FUNC)) $(HANDOFF_DIR)/spef/$(HANDOFF_NAME)_%.spef \
                                          flow/handoff_model.tcl
	@mkdir -p $(@D)
	@test -n "$(TIMING_LIBS_$*)" || { echo "handoff: no Liberty for corner $*" >&2; exit 1; }
	$(call handoff_step,$(HANDOFF_WORK)/model_$*.log,HANDOFF_LIB_FILES="$(TIMING_LIBS_$*)" \
	  HANDOFF_LAYOUT=$(HANDOFF_LAYOUT) HANDOFF_MODEL_SDC=$< HANDOFF_SPEF=$(HANDOFF_DIR)/spef/$(HANDOFF_NAME)_$*.spef \
	  HANDOFF_LIBRARY=$(HANDOFF_NAME)_$* HANDOFF_MODEL=$@ $(PNR_RUN) flow/handoff_model.tcl)

# CHECKS OF THE VIEWS
# Each corner is timed again from the delivered netlist, SDC and that corner's SPEF, and from the delivered model
# in a test top, and both must give the flat report's slacks. The LEF must hold the die and the pad list's bond pads.
$(HANDOFF_WORK)/check_flat_%.txt: $(HANDOFF_NETLISTS) $(HANDOFF_DIR)/spef/$(HANDOFF_NAME)_%.spef \
                                  $(HANDOFF_SDC:constraints/%=$(HANDOFF_DIR)/sdc/%) flow/handoff_check_flat.tcl
	$(call handoff_step,$@.log,HANDOFF_CORNER=$* HANDOFF_LIB_FILES="$(TIMING_LIBS_$*)" \
	  HANDOFF_NETLIST=$(HANDOFF_DIR)/netlist/$(HANDOFF_NAME)_physical.v HANDOFF_TOP=$(HANDOFF_TOP) \
	  HANDOFF_FUNC_SDC=$(HANDOFF_DIR)/sdc/$(notdir $(SDC_FUNC)) HANDOFF_SHIFT_SDC=$(HANDOFF_DIR)/sdc/$(notdir $(SHIFT_SDC_FILE)) \
	  HANDOFF_SPEF=$(HANDOFF_DIR)/spef/$(HANDOFF_NAME)_$*.spef HANDOFF_FIGURES=$(HANDOFF_WORK)/timing/$*/figures.txt \
	  $(STA) flow/handoff_check_flat.tcl)
	grep -h '^check\|check .*: pass' $@.log > $@

$(HANDOFF_WORK)/check_model_%.txt: $(HANDOFF_DIR)/lib/$(HANDOFF_NAME)_%.lib $(HANDOFF_NETLISTS) \
                                   $(HANDOFF_SDC:constraints/%=$(HANDOFF_DIR)/sdc/%) flow/handoff_check_model.tcl
	$(call handoff_step,$@.log,HANDOFF_CORNER=$* HANDOFF_LIB_FILES="$(TIMING_LIBS_$*)" HANDOFF_MODEL=$< \
	  HANDOFF_NETLIST=$(HANDOFF_DIR)/netlist/$(HANDOFF_NAME).v HANDOFF_TOP=$(HANDOFF_TOP) HANDOFF_WORK=$(HANDOFF_WORK) \
	  HANDOFF_FUNC_SDC=$(HANDOFF_DIR)/sdc/$(notdir $(SDC_FUNC)) HANDOFF_FIGURES=$(HANDOFF_WORK)/timing/$*/figures.txt \
	  $(STA) flow/handoff_check_model.tcl)
	grep -h '^check\|^value\|check .*: pass' $@.log > $@

$(HANDOFF_WORK)/check_lef.txt: $(HANDOFF_DIR)/$(HANDOFF_NAME).lef $(HANDOFF_DIR)/pads.csv flow/handoff_check_lef.tcl
	$(call handoff_step,$@.log,HANDOFF_LEF=$< HANDOFF_TOP=$(HANDOFF_TOP) HANDOFF_PADS=$(HANDOFF_DIR)/pads.csv \
	  HANDOFF_DEF=$(HANDOFF_LAYOUT).def $(VIEW_CHECK_RUN) flow/handoff_check_lef.tcl)
	grep -h '^check\|check: pass' $@.log > $@

$(HANDOFF_WORK)/check_gds.txt: $(HANDOFF_DIR)/$(HANDOFF_NAME).gds flow/handoff_check_gds.py
	cmp $< $(HANDOFF_LAYOUT).gds
	$(call handoff_step,$@.log,$(KLAYOUT) -zz -r flow/handoff_check_gds.py -rd gds_file=$< -rd def_file=$(HANDOFF_LAYOUT).def \
	  -rd top=$(HANDOFF_TOP))
	grep -h '^check\|check: pass' $@.log > $@

# POWER RATIO
# A power check that ends on its ratio verdict, pass or FAIL, is collected with it, and the summary ends on it, so a
# ratio over its limit does not hold back the views. A run that ends any other way, or leaves an old report, stops
# the hand-off.
$(HANDOFF_DIR)/power.txt: FORCE
	@mkdir -p $(HANDOFF_WORK)
	@touch $(HANDOFF_WORK)/power.start
	@status=0; $(MAKE) --no-print-directory $(HANDOFF_POWER_TARGET) > $(HANDOFF_WORK)/power.log 2>&1 || status=$$?; \
	if [ ! $(HANDOFF_POWER_REPORT) -nt $(HANDOFF_WORK)/power.start ]; then \
	  tail -20 $(HANDOFF_WORK)/power.log; echo "handoff: $(HANDOFF_POWER_TARGET) wrote no new $(HANDOFF_POWER_REPORT)" >&2; exit 1; \
	fi; \
	verdict=$$(tail -1 $(HANDOFF_POWER_REPORT)); \
	case "$$status:$$verdict" in \
	  "0:power: pass"|[1-9]*:"power: FAIL, idle ratio"*) ;; \
	  *) tail -20 $(HANDOFF_WORK)/power.log; echo "handoff: $(HANDOFF_POWER_TARGET) ended without a ratio verdict" >&2; exit 1;; \
	esac
	cp $(HANDOFF_POWER_REPORT) $@

# SUMMARY
HANDOFF_VIEWS = $(HANDOFF_DIR)/$(HANDOFF_NAME).gds $(HANDOFF_DIR)/$(HANDOFF_NAME).lef $(HANDOFF_LIBS) $(HANDOFF_NETLISTS) \
                $(HANDOFF_SPEFS) $(HANDOFF_SDC:constraints/%=$(HANDOFF_DIR)/sdc/%) $(HANDOFF_DIR)/timing/summary.txt \
                $(HANDOFF_DIR)/power.txt $(HANDOFF_DIR)/pads.csv

$(HANDOFF_DIR)/summary.txt: $(HANDOFF_VIEWS) $(HANDOFF_CHECKS)
	@{ echo "hand-off views of $(HANDOFF_LAYOUT), $(HANDOFF_NAME)"; \
	  for view in $(HANDOFF_VIEWS); do printf '%12d  %s\n' $$(stat -c %s $$view) $${view#$(HANDOFF_DIR)/}; done; \
	  echo; cat $(HANDOFF_CHECKS); echo; \
	  grep -h '^result:' $(HANDOFF_DIR)/timing/summary.txt; \
	  grep -h '^standard-cell power:\|^idle ratio:' $(HANDOFF_DIR)/power.txt; \
	  tail -1 $(HANDOFF_DIR)/power.txt; } > $@

.PHONY: handoff
handoff: $(HANDOFF_DIR)/summary.txt
	@cat $<

# SIGN-OFF
.PHONY: signoff-design signoff-early signoff
signoff-design:
	signoff run $(SIGNOFF_CONFIG) -j 4 --only lock,design,bench --out build/signoff-design

signoff-early: $(PLACED_DEF)
	signoff run $(SIGNOFF_CONFIG) -j 4 --early $(PLACED_DEF) --out build/signoff-early

# The whole sign-off run and the project checks both run, whichever fails, and either failure fails the target.
# The run compares the committed pad list with the one built from the layout.
# SIGNOFF_FLAGS=--record writes the run's figures to runs/signoff.csv.
SIGNOFF_FLAGS ?=
signoff: $(FINAL_TARGET) $(HANDOFF_DIR)/pads.csv
	@failed=0; \
	signoff run $(SIGNOFF_CONFIG) -j 4 -D layout=$(FINAL_LAYOUT) --out build/signoff-full $(SIGNOFF_FLAGS) || { echo "signoff: sign-off run FAIL"; failed=1; }; \
	$(MAKE) --no-print-directory checks || { echo "signoff: project checks FAIL"; failed=1; }; \
	test $$failed -eq 0

# CONTINUOUS INTEGRATION
CI_CHECKS = lock,design,bench,coverage,mutants
CI_STEPS = tools-check check-bench-cases ci-signoff check-link-gate check-fourstate check-gating ci-layout equiv-placed signoff-early ci-floorplan \
           check-latency check-reset check-utilization check-clock-tree timing-report check-scan check-isolation check-top-metal-spacing

.PHONY: ci ci-signoff ci-place ci-layout ci-floorplan
ci-signoff:
	signoff run $(SIGNOFF_CONFIG) -j 4 --only $(CI_CHECKS) --out build/signoff-ci

ci-place:
	$(MAKE) --no-print-directory $(PLACE_TARGET)

ci-layout:
	$(MAKE) --no-print-directory $(FINAL_TARGET)

ci-floorplan:
	$(MAKE) --no-print-directory $(FLOORPLAN_CHECK_TARGET)

# Every step runs even after a failure, so that one run shows them all, and the target then fails.
# ci-signoff needs only the sources and writes only build/signoff-ci, so it runs beside the other steps,
# which run one after another; its log is shown when it ends, and its result counts as any other step's.
CI_BACKGROUND_STEP = ci-signoff
ci:
	@mkdir -p build/synth
	@rm -f build/synth/ci-times.txt build/synth/ci-background.rc
	@passed=0; failed=0; listed=0; \
	( start=$$SECONDS; \
	  if $(MAKE) --no-print-directory $(CI_BACKGROUND_STEP) > build/synth/ci-background.log 2>&1; then code=0; else code=1; fi; \
	  echo "$$code $$((SECONDS - start))" > build/synth/ci-background.rc ) & background=$$!; \
	for step in $(filter-out $(CI_BACKGROUND_STEP),$(CI_STEPS)); do \
	  start=$$SECONDS; status=0; \
	  $(MAKE) --no-print-directory $$step || status=1; \
	  if $(call judge_check,$$step,$$status); then result=FAIL; failed=$$((failed + 1)); \
	  elif [ $$status -ne 0 ]; then result="listed miss"; listed=$$((listed + 1)); \
	  else result=pass; passed=$$((passed + 1)); fi; \
	  printf 'ci: %-14s %s in %d s\n' $$step "$$result" $$((SECONDS - start)) | tee -a build/synth/ci-times.txt; \
	done; \
	wait $$background || true; \
	cat build/synth/ci-background.log; \
	read code seconds < build/synth/ci-background.rc || { code=1; seconds=0; }; \
	if [ "$$code" = 0 ]; then result=pass; passed=$$((passed + 1)); else result=FAIL; failed=$$((failed + 1)); fi; \
	printf 'ci: %-14s %s in %d s (beside the others)\n' $(CI_BACKGROUND_STEP) "$$result" $$seconds | tee -a build/synth/ci-times.txt; \
	echo "ci: $$passed passed, $$listed listed misses, $$failed failed"; \
	test $$failed -eq 0

# ECO
# The border-level ECO's patch, synthesis, bench runs and layout stage.
include eco/eco.mk
