SHELL = bash
.SHELLFLAGS = -eu -o pipefail -c
.DELETE_ON_ERROR:
.DEFAULT_GOAL := synth

include tools/tools.mk

# DESIGN
RTL = $(sort $(wildcard rtl/*.sv))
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

# SIGN-OFF
.PHONY: signoff-design signoff-early signoff
signoff-design:
	signoff run $(SIGNOFF_CONFIG) -j 4 --only lock,design,bench --out build/signoff-design

signoff-early: $(PLACED_DEF)
	signoff run $(SIGNOFF_CONFIG) -j 4 --early $(PLACED_DEF) --out build/signoff-early

signoff: $(FINAL_TARGET)
	signoff run $(SIGNOFF_CONFIG) -j 4 -D layout=$(FINAL_LAYOUT) --out build/signoff-full

# CONTINUOUS INTEGRATION
CI_CHECKS = lock,design,bench,mutants
CI_STEPS = tools-check ci-signoff ci-place equiv-placed signoff-early ci-floorplan

.PHONY: ci ci-signoff ci-place ci-floorplan
ci-signoff:
	signoff run $(SIGNOFF_CONFIG) -j 4 --only $(CI_CHECKS) --out build/signoff-ci

ci-place:
	$(MAKE) --no-print-directory $(PLACE_TARGET)

ci-floorplan:
	$(MAKE) --no-print-directory $(FLOORPLAN_CHECK_TARGET)

# Every step runs even after a failure, so that one run shows them all, and the target then fails.
ci:
	@mkdir -p build/synth
	@rm -f build/synth/ci-times.txt
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  start=$$SECONDS; \
	  if $(MAKE) --no-print-directory $$step; then result=pass; passed=$$((passed + 1)); \
	  else result=FAIL; failed=$$((failed + 1)); fi; \
	  printf 'ci: %-14s %s in %d s\n' $$step $$result $$((SECONDS - start)) | tee -a build/synth/ci-times.txt; \
	done; \
	echo "ci: $$passed passed, $$failed failed"; \
	test $$failed -eq 0
