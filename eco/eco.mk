# ECO: BORDER LEVEL
# The frozen RTL, bench and layout scripts stay as they are. The ECO design is the frozen RTL and bench with
# the patch applied, in a copy under build/eco, and its layout starts from the frozen routed database.
ECO_PATCH = eco/border_level.patch
ECO_DIR = build/eco
ECO_SRC = $(ECO_DIR)/src
ECO_RTL = $(addprefix $(ECO_SRC)/,$(RTL))
ECO_BENCH = $(ECO_SRC)/$(BENCH)
ECO_NETLIST = $(ECO_DIR)/synth/manapouri.v

# PATCHED COPY
# The patch must apply exactly: a rejected hunk, fuzz or a moved hunk stops the target, since it means the frozen
# files are no longer those the patch was made against.
$(ECO_SRC)/applied: $(ECO_PATCH) $(RTL) $(wildcard tb/*.sv)
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb $(ECO_SRC)/
	patch -d $(ECO_SRC) -p1 --fuzz=0 --forward --no-backup-if-mismatch --reject-file=- < $(ECO_PATCH) \
	  > $(ECO_SRC)/patch.log 2>&1 || { cat $(ECO_SRC)/patch.log; echo "eco-rtl: $(ECO_PATCH) does not apply"; exit 1; }
	@if grep -q "offset\|fuzz\|FAILED" $(ECO_SRC)/patch.log; then \
	  cat $(ECO_SRC)/patch.log; echo "eco-rtl: $(ECO_PATCH) does not apply cleanly"; exit 1; fi
	@cat $(ECO_SRC)/patch.log
	touch $@

$(ECO_RTL) $(ECO_BENCH): $(ECO_SRC)/applied
	@test -f $@

.PHONY: eco-rtl
eco-rtl: $(ECO_SRC)/applied

# SYNTHESIS
# The same script and settings as the frozen design, on the patched copy.
$(ECO_DIR)/synth/inputs.sha: $(ECO_SRC)/applied FORCE
	$(call stamp,$(ECO_RTL) $(SDC_FUNC) $(SDC_PORTS) tools/synth.tcl tools/tools.mk tools/cell_summary.py,$(SYNTH_VERSION))

$(ECO_NETLIST): $(ECO_DIR)/synth/inputs.sha
	rm -rf $(ECO_DIR)/synth/hints
	$(call synthesize,$(ECO_DIR)/synth,$(SDC_FUNC),$(ECO_RTL))
	python3 tools/cell_summary.py $(ECO_DIR)/synth/cell_usage.txt | tee $(ECO_DIR)/synth/summary.txt

.PHONY: eco-synth
eco-synth: $(ECO_NETLIST)

# EQUIVALENCE OF THE PATCHED NETLIST AND THE PATCHED RTL
$(ECO_DIR)/synth/equiv-synth.sha: $(ECO_NETLIST) FORCE
	$(call stamp,$(ECO_RTL) $(ECO_NETLIST) $(EQUIV_SCRIPTS),$(SYNTH_VERSION) $(EQUIV_VERSION))

$(ECO_DIR)/synth/equiv-synth/pass: $(ECO_DIR)/synth/equiv-synth.sha
	rm -rf $(@D)
	mkdir -p $(@D)/in
	$(call synth_reference,$(@D)/in/ref.v,$(ECO_RTL))
	cp -r $(ECO_NETLIST) $(ECO_DIR)/synth/hints $(@D)/in/
	$(call equiv_job,$(@D)/job.yaml,$(@D)/in/ref.v,$(@D)/in/manapouri.v,$(@D)/in/ref.v.boxes,$(@D)/in/hints)
	$(call equiv,$(@D),$(@D)/job.yaml)
	touch $@

.PHONY: eco-equiv-synth
eco-equiv-synth: $(ECO_DIR)/synth/equiv-synth/pass

# LATENCY
# The ECO keeps the frozen count of register stages from the coordinate issue register to the pads exactly, so
# that the raster outputs keep their delay.
ECO_LATENCY_STAGES = 9

.PHONY: check-eco-latency
check-eco-latency: $(ECO_NETLIST)
	@mkdir -p $(ECO_DIR)/checks
	python3 scripts/latency_check.py --netlist $(ECO_NETLIST) --top manapouri \
	  $(foreach lib,$(TOOLS_SLOW_LIBS),--liberty $(lib)) \
	  --source '^u_core\.u_coord\.coord_(u|v)\[' --port 'disp_video\[[0-9]+\]' \
	  --max-cycles $(LATENCY_MAX_CYCLES) --exact-cycles $(ECO_LATENCY_STAGES) | tee $(ECO_DIR)/checks/latency.txt

# BENCH RUNS
# The border runs and the ECO expectations of the frozen stimuli must pass on the patched RTL. The frozen RTL
# must fail every border run first, or the runs do not tell the two designs apart.
ECO_BORDER_RUNS = $(notdir $(wildcard tests/cases/border_*))
ECO_FROZEN_RUNS = $(filter-out eco $(ECO_BORDER_RUNS),$(notdir $(wildcard tests/cases/*)))
ECO_RUNS = $(ECO_BORDER_RUNS) $(addprefix eco/,$(ECO_FROZEN_RUNS))
# Frozen runs whose outputs the ECO design leaves as they are (the model's report of generate_cases.py --eco).
ECO_UNCHANGED_RUNS = idle cubic_u

$(ECO_DIR)/bench/rtl.f: $(ECO_SRC)/applied FORCE
	@mkdir -p $(@D)
	@printf '%s\n' $(KIT_MODELS) $(ECO_RTL) $(ECO_BENCH) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# $(call eco_bench_run,FILE_LIST,CASE,LOG): one run of the bench, ending in its verdict line.
eco_bench_run = $(call sim_run,$(3),$(1),manapouri_tb,+test=$(2)); grep -h "^BENCH" $(3) | tail -1

.PHONY: eco-bench eco-frozen-runs
eco-bench: $(ECO_DIR)/bench/rtl.f build/checks/bench.f
	@mkdir -p $(ECO_DIR)/bench/frozen_rtl
	@failed=0; \
	for test in $(ECO_BORDER_RUNS); do \
	  verdict=$$($(call eco_bench_run,build/checks/bench.f,$$test,$(ECO_DIR)/bench/frozen_rtl/$$test.log) || true); \
	  if [ "$$verdict" = "BENCH FAIL" ]; then echo "frozen RTL $$test: fails, as it must"; \
	  else echo "eco-bench: the frozen RTL gave '$$verdict' on $$test"; failed=1; fi; \
	done; \
	for test in $(ECO_RUNS); do \
	  log=$(ECO_DIR)/bench/$$(echo $$test | tr / _).log; \
	  verdict=$$($(call eco_bench_run,$(ECO_DIR)/bench/rtl.f,$$test,$$log) || true); \
	  grep -h "^SUMMARY" $$log || true; \
	  echo "ECO RTL $$test: $${verdict:-no verdict}"; \
	  [ "$$verdict" = "BENCH PASS" ] || failed=1; \
	done; \
	test $$failed -eq 0

# The frozen expectations on the patched RTL: the runs the ECO leaves unchanged must pass and every other one
# must fail, since its pixels or alarms change.
eco-frozen-runs: $(ECO_DIR)/bench/rtl.f
	@mkdir -p $(ECO_DIR)/bench/frozen_cases
	@failed=0; \
	for test in $(ECO_FROZEN_RUNS); do \
	  log=$(ECO_DIR)/bench/frozen_cases/$$test.log; \
	  verdict=$$($(call eco_bench_run,$(ECO_DIR)/bench/rtl.f,$$test,$$log) || true); \
	  checks=$$(grep -h "^checks failed" $$log | sed 's/checks failed: //'); \
	  case " $(ECO_UNCHANGED_RUNS) " in \
	    *" $$test "*) want="BENCH PASS";; \
	    *) want="BENCH FAIL";; \
	  esac; \
	  if [ "$$verdict" = "$$want" ]; then result="as expected"; else result=UNEXPECTED; failed=1; fi; \
	  echo "$$test: $${verdict:-no verdict} ($$checks), $$result"; \
	done; \
	test $$failed -eq 0

# LAYOUT
# The ECO starts from the frozen routed database and writes its own under build/eco/pnr. The patch is worked out
# from the start's DEF and the patched netlist, and the router then places, routes and fills it.
ECO_START ?= $(PNR_DIR)/final
ECO_START_DIR = $(dir $(ECO_START))
ECO_PNR = $(ECO_DIR)/pnr
ECO_LIBERTY = $(SLOW_LIB_FILES)
ECO_LEFS = $(TECH_LEF) $(SC_LEF) $(IO_LEF) $(BONDPAD_LEF) $(MACRO_LEFS)
comma = ,
space = $(subst ,, )

# The start is taken as it stands and never rebuilt from here, since it is the frozen database. A stamp of its
# files reruns the ECO when they change.
$(ECO_PNR)/start.sha: FORCE
	@test -f $(ECO_START).odb -a -f $(ECO_START).def || { echo "eco: no start database $(ECO_START).odb and .def"; exit 1; }
	$(call stamp,$(ECO_START).odb $(ECO_START).def $(ECO_START_DIR)plan.tcl $(ECO_START_DIR)plan.json,$(PNR_VERSION))

# The clock arrivals of the start, by which the patch chooses where the new registers' clock buffers join the
# tree. New registers are aimed inside the tighter of the clock tree check's branch windows.
$(ECO_PNR)/start_clocks.txt: $(ECO_PNR)/start.sha $(ECO_START).extracted/slow.spef flow/eco_start_clocks.tcl
	ECO_START=$(ECO_START) ECO_START_CLOCKS=$@ SDC_FILE=$(SDC_FILE) $(PNR_RUN) flow/eco_start_clocks.tcl \
	  > $(ECO_PNR)/start_clocks.log 2>&1 || { tail -20 $(ECO_PNR)/start_clocks.log; exit 1; }

# The falling-edge divider, whose clock sign-off's core_clk port skew compares with the mean arrival, and the
# register FIFO's read gate, whose clock pin lies 6 ps inside its 1.2 ns budget on the frozen layout (record
# R21), keep their clock paths free of new taps.
ECO_KEEP_CLOCK = u_core.u_out.disp_clk* u_core.u_regq.u_read_gate.u_cell
# The new registers' clock taps. On the layout of record R25 the fetch unit's new registers lay up to 1 mm from
# any net above the window gate's leaves that they could take in time, and one branch buffer for 8 leaf buffers
# put them at 2.571 ns against the branch's 2.50 ns. Two leaf buffers a branch buffer, taps up to two levels
# above the branch level for a group with none in time, and sg13g2_buf_16 branch buffers put them at 2.436 ns.
ECO_CLOCK_OPTIONS = --clock-branch-leaves 2 --clock-higher-levels 2 --clock-branch-cells sg13g2_buf_16

$(ECO_PNR)/patch.tcl: $(ECO_PNR)/start.sha $(ECO_PNR)/start_clocks.txt $(ECO_NETLIST) flow/eco_patch.py flow/layout_db.py eco/eco.mk \
                      scripts/netlist_graph.py
	@mkdir -p $(@D)
	python3 flow/eco_patch.py --start-def $(ECO_START).def --netlist $(ECO_NETLIST) --top $(DESIGN_NAME) \
	  --clock-arrivals $(ECO_PNR)/start_clocks.txt --clock-latest $(word 2,$(CLOCK_BRANCH_WINDOW)) \
	  $(foreach lib,$(ECO_LIBERTY),--liberty $(lib)) $(foreach lef,$(ECO_LEFS),--lef $(lef)) \
	  --hold scan_en=0 --ignore-pin SCD --ignore-pin SCE --ignore-instance 'g_scan_out' \
	  $(foreach pattern,$(ECO_KEEP_CLOCK),--keep-clock '$(pattern)') \
	  --region fence_above_window=$(subst $(space),$(comma),$(FENCE_UNITS)) \
	  --region always_on=$(subst $(space),$(comma),$(ALWAYS_ON_UNITS)) $(ECO_PATCH_SCAN) $(ECO_CLOCK_OPTIONS) \
	  --tcl $@ --report $(ECO_PNR)/patch.json | tee $(ECO_PNR)/patch.txt

ECO_ROUTE_OUTPUTS = $(addprefix $(ECO_PNR)/,final.odb final.def eco_route.v)

$(ECO_ROUTE_OUTPUTS) &: $(ECO_PNR)/patch.tcl flow/eco_route.tcl flow/post_place.tcl flow/common.tcl flow/wire_rc.tcl \
                        flow/extract_corners.tcl $(FILL_CONFIG) $(PNR_HOOKS) $(ECO_HOOKS)
	cp $(ECO_START_DIR)plan.tcl $(ECO_START_DIR)plan.json $(ECO_PNR)/
	@echo eco_route
	@start=$$(date +%s); status=0; \
	PNR_DIR=$(ECO_PNR) ECO_START=$(ECO_START) ECO_START_DIR=$(ECO_START_DIR) ECO_PATCH_TCL=$(ECO_PNR)/patch.tcl \
	  SDC_FILE=$(SDC_FILE) $(PNR_RUN) flow/eco_route.tcl > $(ECO_PNR)/eco_route.log 2>&1 || status=$$?; \
	  echo "eco_route $$(( $$(date +%s) - start )) s" >> $(ECO_PNR)/stage_times.txt; \
	  if [ $$status -ne 0 ]; then tail -20 $(ECO_PNR)/eco_route.log; exit $$status; fi

# The GDS steps of the layout run on the ECO's folder, from its final DEF on. In that call the layout's own rules
# name the same file, so this one stands aside. That call takes the DEF as old, so the GDS files of an earlier
# ECO are removed first, or they would stand as up to date.
ifneq ($(PNR_DIR),$(ECO_PNR))
$(ECO_PNR)/final.gds: $(ECO_PNR)/final.def
	rm -f $(ECO_PNR)/merged.gds $(ECO_PNR)/filled.gds $(ECO_PNR)/final.gds
	$(MAKE) --no-print-directory PNR_DIR=$(ECO_PNR) -o $(ECO_PNR)/final.def -o $(ECO_PNR)/plan.tcl $@
endif

.PHONY: eco-patch eco-layout
eco-patch: $(ECO_PNR)/patch.tcl
eco-layout: $(ECO_PNR)/final.gds

# SCAN
# The new registers are placed as the scan flops that the frozen scan swap takes, and each chain takes one piece
# of them between two of its flops near where they stand. The ECO writes its own chain order and summary.
ECO_SCAN_TWINS = sg13g2_dfrbp_1=sg13g2_sdfrbp_1 sg13g2_dfrbp_2=sg13g2_sdfrbp_2 \
                 sg13g2_dfrbpq_1=sg13g2_sdfrbpq_1 sg13g2_dfrbpq_2=sg13g2_sdfrbpq_2
ECO_PATCH_SCAN = $(foreach twin,$(ECO_SCAN_TWINS),--scan-twin $(twin))
ECO_START_ORDER = $(ECO_START_DIR)scan_chains.tcl
ECO_SCAN_STITCH = $(ECO_PNR)/scan_stitch.tcl
ECO_SCAN_OUTPUTS = $(ECO_SCAN_STITCH) $(ECO_PNR)/scan_chains.tcl $(ECO_PNR)/scan_chains.json

# The start's chain order is stamped, not made a prerequisite, since the layout's own rules would rebuild it.
$(ECO_PNR)/scan_start.sha: FORCE
	@test -f $(ECO_START_ORDER) || { echo "eco: no chain order $(ECO_START_ORDER) beside the start database"; exit 1; }
	$(call stamp,$(ECO_START_ORDER),chain order of the start)

# The GDS call of the layout's rules on the ECO's folder names the same chain order, so this rule stands aside there.
ifneq ($(PNR_DIR),$(ECO_PNR))
$(ECO_SCAN_OUTPUTS) &: $(ECO_PNR)/patch.tcl $(ECO_PNR)/scan_start.sha flow/eco_scan.py flow/scan_plan.py flow/layout_db.py
	python3 flow/eco_scan.py --start-def $(ECO_START).def --start-order $(ECO_START_ORDER) --patch $(ECO_PNR)/patch.tcl \
	  $(foreach lef,$(ECO_LEFS),--lef $(lef)) --balance $(SCAN_BALANCE) --tcl $(ECO_SCAN_STITCH) \
	  --order $(ECO_PNR)/scan_chains.tcl --json $(ECO_PNR)/scan_chains.json | tee $(ECO_PNR)/scan_plan.txt
endif

# The ECO stage sources the stitch right after the patch.
$(ECO_ROUTE_OUTPUTS): $(ECO_SCAN_STITCH)
$(ECO_ROUTE_OUTPUTS): export ECO_SCAN_TCL = $(ECO_SCAN_STITCH)

.PHONY: eco-scan
eco-scan: $(ECO_SCAN_OUTPUTS)

# A shift through both chains of the ECO's routed netlist, as check-scan runs it on the frozen layout, against the
# ECO's chain order. The ECO adds no clock gate.
ECO_SCAN_PLAN ?= $(ECO_PNR)/scan_chains.json
ECO_SCAN_ORDER ?= $(ECO_PNR)/scan_chains.tcl
ECO_SCAN_CLOCK_GATES = $(SCAN_CLOCK_GATES)
ECO_SCAN_CHECKS = $(ECO_DIR)/checks/scan

$(ECO_DIR)/checks/scan.f: FORCE
	@mkdir -p $(@D)
	@printf '%s\n' $(KIT_MODELS) $(ECO_DIR)/checks/routed.v $(SCAN_BENCH) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

.PHONY: eco-check-scan
eco-check-scan: $(ECO_DIR)/checks/scan.f $(ECO_DIR)/checks/routed.v
	@mkdir -p $(ECO_SCAN_CHECKS)
	@rm -f $(ECO_SCAN_CHECKS)/expected.args $(ECO_SCAN_CHECKS)/shift.log
	@failed=0; \
	python3 scripts/scan_chains.py --netlist $(ECO_ROUTED_NETLIST) --top manapouri \
	  $(foreach lib,$(TOOLS_SLOW_LIBS),--liberty $(lib)) --plan $(ECO_SCAN_PLAN) --order $(ECO_SCAN_ORDER) \
	  --args $(ECO_SCAN_CHECKS)/expected.args --output-gate $(SCAN_OUT_GATE_CELL) \
	  $(foreach gates,$(ECO_SCAN_CLOCK_GATES),--clock-gates $(gates)) | tee $(ECO_SCAN_CHECKS)/chains.txt \
	  || failed=1; \
	if [ -s $(ECO_SCAN_CHECKS)/expected.args ]; then \
	  status=0; \
	  $(call sim_gates_run,$(ECO_SCAN_CHECKS)/shift.log,$(ECO_DIR)/checks/scan.f,scan_shift_tb,$$(cat $(ECO_SCAN_CHECKS)/expected.args)) \
	    || status=$$?; \
	  if [ $$status -eq 124 ]; then echo "eco-check-scan: the simulation reached its limit of $(SIM_TIME_LIMIT) s"; fi; \
	  if [ $$status -ne 0 ]; then failed=1; fi; \
	  grep -h "^chain\|ERROR\|SCAN SHIFT" $(ECO_SCAN_CHECKS)/shift.log || failed=1; \
	  grep -q "SCAN SHIFT: pass" $(ECO_SCAN_CHECKS)/shift.log || failed=1; \
	else \
	  echo "eco-check-scan: no expected counts, so no shift was run"; failed=1; \
	fi; \
	test $$failed -eq 0

# INSTANCE COUNT
# Every instance added, removed, resized (another master) or reconnected (another net on any pin) counts, between
# the routed netlists of the start and of the ECO, without filler, decap, I/O filler and tap cells.
ECO_MAX_PERCENT = 3
ECO_COUNT_SKIP = sg13g2_fill_* sg13g2_decap_* sg13g2_Filler* *tap*
ECO_FROZEN_NETLIST ?= $(ECO_PNR)/start.v
ECO_ROUTED_NETLIST ?= $(ECO_PNR)/eco_route.v

.PHONY: check-eco-count
check-eco-count: $(ECO_ROUTED_NETLIST)
	@mkdir -p $(ECO_DIR)/checks
	python3 scripts/eco_count.py --frozen $(ECO_FROZEN_NETLIST) --eco $(ECO_ROUTED_NETLIST) --top $(DESIGN_NAME) \
	  $(foreach pattern,$(ECO_COUNT_SKIP),--skip '$(pattern)') --max-percent $(ECO_MAX_PERCENT) \
	  --list $(ECO_DIR)/checks/changed_instances.txt | tee $(ECO_DIR)/checks/eco_count.txt

# EQUIVALENCE OF THE ECO LAYOUT AND THE PATCHED NETLIST
# As for the frozen layout, both sides are copies with scan_en held low behind its pad.
$(ECO_DIR)/synth/equiv-layout.sha: $(ECO_NETLIST) $(ECO_ROUTED_NETLIST) FORCE
	$(call stamp,$(ECO_RTL) $(ECO_NETLIST) $(ECO_ROUTED_NETLIST) $(EQUIV_SCRIPTS),$(SYNTH_VERSION) $(EQUIV_VERSION))

$(ECO_DIR)/synth/equiv-layout/pass: $(ECO_DIR)/synth/equiv-layout.sha $(ECO_DIR)/synth/equiv-synth/pass
	rm -rf $(@D)
	mkdir -p $(@D)/in
	$(call equiv_copy,$(ECO_NETLIST),$(@D)/in/synth.v)
	$(call equiv_copy,$(ECO_ROUTED_NETLIST),$(@D)/in/routed.v)
	$(call equiv_job,$(@D)/job.yaml,$(@D)/in/synth.v,$(@D)/in/routed.v)
	$(call equiv,$(@D),$(@D)/job.yaml)
	touch $@

.PHONY: eco-equiv-layout
eco-equiv-layout: $(ECO_DIR)/synth/equiv-layout/pass

# POWER
# The project's power check on the ECO layout's routed netlist and wires, in a folder of its own, from the same
# full-load case as the frozen layout's check. make handoff takes it as its power target for the ECO's views.
ECO_CHECKS = $(ECO_DIR)/checks
ECO_SPEF = $(ECO_PNR)/final.extracted/typical.spef
# The stream bench checks the pixels of the full-load case, so the ECO layout plays it against the ECO design's
# expected frames, which the model writes beside the frozen case.
ECO_POWER_RUN = +test=eco/fullload
ECO_IDLE_DUMP = $(subst +test=fullload,$(ECO_POWER_RUN),$(subst +vcd=build/checks/power/,+vcd=$(ECO_CHECKS)/power/,$(IDLE_DUMP)))
ECO_FULL_LOAD_DUMP = $(subst +test=fullload,$(ECO_POWER_RUN),$(subst +vcd=build/checks/power/,+vcd=$(ECO_CHECKS)/power/,$(FULL_LOAD_DUMP)))

$(POWER_CASES)eco/fullload/params.hex: $(POWER_CASES)fullload/params.hex $(wildcard model/*.py)
	python3 model/generate_cases.py --eco --out $(POWER_CASES) fullload | tee $(POWER_CASES)eco_fullload.log

$(ECO_CHECKS)/routed.v: $(ECO_ROUTED_NETLIST)
	@mkdir -p $(@D)
	python3 tools/strip_netlist.py --top manapouri $(foreach cell,$(EQUIV_PHYSICAL_CELLS),--cell $(cell)) \
	  $(ECO_ROUTED_NETLIST) $@ > $@.log

$(ECO_CHECKS)/routed.f: FORCE
	@mkdir -p $(@D)
	@printf '%s\n' $(KIT_MODELS) $(ECO_CHECKS)/routed.v $(STREAM_BENCH) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO_CHECKS)/power/idle.vcd: $(ECO_CHECKS)/routed.f $(ECO_CHECKS)/routed.v $(STREAM_BENCH) \
                              $(POWER_CASES)eco/fullload/params.hex
	@mkdir -p $(@D)
	$(call sim_gates_run,$(@D)/idle.log,$(ECO_CHECKS)/routed.f,link_stream_tb,$(ECO_IDLE_DUMP))
	grep "dump ends\|PIXELS" $(@D)/idle.log

$(ECO_CHECKS)/power/fullload.vcd: $(ECO_CHECKS)/routed.f $(ECO_CHECKS)/routed.v $(STREAM_BENCH) \
                                  $(POWER_CASES)eco/fullload/params.hex
	@mkdir -p $(@D)
	$(call sim_gates_run,$(@D)/fullload.log,$(ECO_CHECKS)/routed.f,link_stream_tb,$(ECO_FULL_LOAD_DUMP))
	grep "dump ends\|dump window\|PIXELS" $(@D)/fullload.log

.PHONY: eco-check-power
eco-check-power: $(ECO_CHECKS)/power/idle.vcd $(ECO_CHECKS)/power/fullload.vcd
	POWER_LIBERTY="$(KIT_TYPICAL_LIBS)" POWER_NETLIST=$(ECO_CHECKS)/routed.v POWER_SPEF=$(ECO_SPEF) \
	  POWER_TOP=manapouri POWER_SDC=$(SDC_FUNC) POWER_SCOPE=link_stream_tb/dut IDLE_VCD=$(ECO_CHECKS)/power/idle.vcd \
	  FULL_LOAD_VCD=$(ECO_CHECKS)/power/fullload.vcd POWER_LINES=$(POWER_LINES) POWER_LINE_CYCLES=$(POWER_LINE_CYCLES) \
	  POWER_ROOT_GATES="$(POWER_ROOT_GATES)" POWER_MAX_PERCENT=$(POWER_MAX_PERCENT) $(STA) scripts/power_ratio.tcl \
	  > $(ECO_CHECKS)/power/power.txt 2>&1 \
	  || { if grep -q "^by unit" $(ECO_CHECKS)/power/power.txt; then sed -n '/^by unit/,$$p' $(ECO_CHECKS)/power/power.txt; \
	       else grep -v "^Warning" $(ECO_CHECKS)/power/power.txt | tail -20; fi; exit 1; }
	sed -n '/^by unit/,$$p' $(ECO_CHECKS)/power/power.txt

# HAND-OFF
# make eco-handoff writes the ECO design's views as make handoff does the frozen design's.
ECO_HANDOFF = HANDOFF_NAME=manapouri_eco HANDOFF_LAYOUT=$(ECO_PNR)/final HANDOFF_POWER_TARGET=eco-check-power \
              HANDOFF_POWER_REPORT=$(ECO_CHECKS)/power/power.txt

.PHONY: eco-handoff
eco-handoff: $(ECO_PNR)/final.gds $(ECO_SPEF)
	$(MAKE) --no-print-directory handoff $(ECO_HANDOFF)

# make handoff builds the views of both designs.
ifeq ($(HANDOFF_NAME),manapouri)
handoff: eco-handoff
endif

# CHECKS
# make eco-checks runs the project's checks on the ECO design and, as make checks does, goes on through a failure
# and fails at the end. A frozen check runs again in a make of its own, with the ECO's sources, netlist, layout and
# folder in place of the frozen ones. Latency and power are the ECO's own targets above. eco-check-scan belongs to
# the SCAN section. The utilization check stays out of the list: starting utilization belongs to the frozen
# placement, which the ECO keeps with its outline, and eco-check-utilization only reports the routed figure.
ECO_PROJECT_CHECKS = eco-check-gating check-eco-latency eco-check-reset eco-check-clock-tree \
                     eco-timing-report eco-check-timing-correlation eco-check-scan eco-check-power eco-check-isolation \
                     eco-check-link-gate eco-check-fourstate eco-check-top-metal-spacing
ECO_CHECK_SOURCES = RTL_DIR=$(ECO_SRC)/rtl BENCH_DIR=$(ECO_SRC)/tb CHECKS_DIR=$(ECO_CHECKS)

# The model writes the power check's cases into the ECO's folder too. Run alone, eco-check-power and
# eco-check-isolation keep them in build/checks/power/cases.
.PHONY: eco-checks
eco-checks:
	$(MAKE) --no-print-directory checks PROJECT_CHECKS="$(ECO_PROJECT_CHECKS)" POWER_CASES=$(ECO_CHECKS)/power/cases/

# The TopMetal2 spacing check reads the ECO's whole-chip GDS, with the frozen supply grid and the ECO's own fill.
.PHONY: eco-check-top-metal-spacing
eco-check-top-metal-spacing: $(ECO_PNR)/final.gds
	$(MAKE) --no-print-directory check-top-metal-spacing TOP_METAL_GDS=$(ECO_PNR)/final.gds CHECKS_DIR=$(ECO_CHECKS) \
	  -o $(ECO_PNR)/final.gds

# The gating and frame gate checks judge only their own probes, so they play the frozen stimuli and the border
# runs, which the ECO's cases share. The reset and four-state runs compare pixels and take the ECO design's
# expectations in tests/cases/eco.
.PHONY: eco-check-gating eco-check-link-gate eco-check-reset eco-check-fourstate
eco-check-gating eco-check-link-gate: eco-check-%: $(ECO_SRC)/applied
	$(MAKE) --no-print-directory check-$* $(ECO_CHECK_SOURCES)

# The netlist goes by its full path. Under its own name the frozen synthesis rule would be a second rule for it,
# and -o keeps that rule from running.
eco-check-reset: $(ECO_SRC)/applied $(ECO_NETLIST)
	$(MAKE) --no-print-directory check-reset $(ECO_CHECK_SOURCES) NETLIST=$(abspath $(ECO_NETLIST)) \
	  RESET_CASE_DIR=tests/cases/eco/ -o $(abspath $(ECO_NETLIST))

# A case in a folder logs into a folder of the same name, which the frozen check does not make.
eco-check-fourstate: $(ECO_SRC)/applied
	@mkdir -p $(ECO_CHECKS)/fourstate/eco
	$(MAKE) --no-print-directory check-fourstate $(ECO_CHECK_SOURCES) FOURSTATE_CASES="$(addprefix eco/,$(FOURSTATE_CASES))"

# The frozen check counts the placed design. The ECO places and routes in one stage, so its routed DEF is counted,
# with the clock tree buffers, repair buffers and hold cells that the frozen count comes before, and the figure
# compares only with the frozen routed DEF counted the same way.
.PHONY: eco-check-utilization eco-check-clock-tree eco-timing-report eco-check-isolation
eco-check-utilization: $(ECO_PNR)/final.odb
	$(MAKE) --no-print-directory check-utilization PLACED_DEF=$(ECO_PNR)/eco_route.def CHECKS_DIR=$(ECO_CHECKS)

# The clock tree check reads its stage from PNR_DIR and writes its log there, so it runs in a folder of its own
# with a link to the ECO's final database, and reads the slow corner's extraction of the ECO layout. The link has
# a name of its own, because under the name final the layout's own rules would build the frozen layout into that
# folder, through the link. Its table has the ECO's sinks.
ECO_CLOCK_ROOTS = eco/clock_roots.tcl
ECO_CLOCK_DIR = $(ECO_CHECKS)/clock_tree

eco-check-clock-tree: $(ECO_PNR)/final.odb $(ECO_PNR)/final.extracted/slow.spef $(ECO_CLOCK_ROOTS)
	@mkdir -p $(ECO_CLOCK_DIR)
	ln -sfn $(abspath $(ECO_PNR))/final.odb $(ECO_CLOCK_DIR)/eco_final.odb
	$(MAKE) --no-print-directory check-clock-tree PNR_DIR=$(ECO_CLOCK_DIR) CLOCK_CHECK_STAGE=eco_final \
	  CLOCK_CHECK_SPEF=$(ECO_PNR)/final.extracted/slow.spef CLOCK_ROOTS=$(ECO_CLOCK_ROOTS) ECO_START=$(ECO_START)

eco-timing-report: $(ECO_PNR)/final.odb
	$(MAKE) --no-print-directory timing-report TIMING_LAYOUT=$(ECO_PNR)/final TIMING_DIR=$(ECO_CHECKS)/timing

# The ECO's own sign-off run is the one that make eco-signoff writes.
.PHONY: eco-check-timing-correlation
eco-check-timing-correlation:
	$(MAKE) --no-print-directory check-timing-correlation TIMING_LAYOUT=$(ECO_PNR)/final TIMING_DIR=$(ECO_CHECKS)/timing \
	  TIMING_SIGNOFF_DIR=build/signoff-eco-full

# The isolation check reads the idle dump and routed netlist of the ECO's power check.
eco-check-isolation: $(ECO_CHECKS)/power/idle.vcd
	$(MAKE) --no-print-directory check-isolation CHECKS_DIR=$(ECO_CHECKS)

# SIGN-OFF
# The whole sign-off run of the ECO design and the project's checks on it, as make signoff does for the frozen
# design. The frozen start is the one the ECO was laid out on. The pad list comes from the hand-off's own rule,
# in a make with the ECO's hand-off settings, where this rule stands aside.
ECO_PADS = build/handoff/manapouri_eco/pads.csv

ifneq ($(HANDOFF_NAME),manapouri_eco)
$(ECO_PADS): $(ECO_PNR)/final.def flow/pad_list.py
	$(MAKE) --no-print-directory $@ $(ECO_HANDOFF)
endif

.PHONY: eco-signoff
eco-signoff: $(ECO_PNR)/final.gds $(ECO_NETLIST) $(ECO_PADS)
	@failed=0; \
	signoff run signoff/manapouri_eco.toml -j 4 -D frozen=$(ECO_START) --out build/signoff-eco-full $(SIGNOFF_FLAGS) \
	  || { echo "eco-signoff: sign-off run FAIL"; failed=1; }; \
	$(MAKE) --no-print-directory eco-checks || { echo "eco-signoff: project checks FAIL"; failed=1; }; \
	test $$failed -eq 0
