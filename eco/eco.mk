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
ECO_UNCHANGED_RUNS = idle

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
