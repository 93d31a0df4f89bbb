# TOOL VERSIONS
# Each stage stamp holds the version of its tool, so that a new release reruns the stage.
SYNTH_VERSION := $(shell gatesyn --version 2>&1 | head -1)
PNR_VERSION := $(shell laypnr -version 2>&1 | head -1)
SIM_VERSION := $(shell poppy --version 2>&1 | head -1)
EQUIV_VERSION := $(shell eqcheck --version 2>&1 | head -1)

# SLOW CORNER LIBRARIES
TOOLS_KIT = $(PDK_ROOT)/ihp-sg13g2/libs.ref
TOOLS_SLOW_LIBS = $(TOOLS_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                  $(TOOLS_KIT)/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
                  $(TOOLS_KIT)/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib \
                  $(TOOLS_KIT)/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib

# SYNTHESIS
# $(call synthesize,OUT_DIR,SDC,SOURCES)
synthesize = gatesyn tools/synth.tcl $(1) $(2) $(3) > $(1)/synth.log 2>&1

# $(call synth_reference,OUT_FILE,SOURCES): pads that synthesis keeps unread stay boxes here too.
synth_reference = gatesyn ref --top manapouri --all-boxes $(foreach lib,$(TOOLS_SLOW_LIBS),--lib $(lib)) \
                  --findings $(1).findings -o $(1) $(2) > $(1).log 2>&1

# PLACE AND ROUTE
PNR = laypnr
# Options and checks of the router's own, used by the stages after placement.
export PNR_HOOKS = tools/pnr_hooks.tcl
# Options of the router's own for the ECO stage alone, so that the frozen layout's hooks stay as they were.
export ECO_HOOKS = tools/eco_hooks.tcl

# Pictures come from the open tool, because the router draws none.
OPENROAD = openroad

# SIMULATION
SIM = poppy

# EQUIVALENCE
# $(call equiv_job,JOB_FILE,GOLDEN,CANDIDATE[,BOXES,HINTS_DIR]): boxes and hints serve a reference of the RTL.
equiv_job = python3 tools/equiv_job.py --job $(1) --golden $(2) --candidate $(3) \
            $(if $(4),--boxes $(4)) $(if $(5),--hints $(5)) $(TOOLS_SLOW_LIBS)

# $(call equiv_copy,NETLIST,COPY): the checker takes pads for boxes, so the constant on scan_en stops at its pad.
# The copy holds the pad's core net low instead, feeds the scan_out pads 0 as the RTL does, and loses the bond
# pads, corners and fillers, which stand on port nets with no Liberty view.
EQUIV_PHYSICAL_CELLS = bondpad_70x70 sg13g2_Corner sg13g2_Filler200 sg13g2_Filler400 sg13g2_Filler1000 \
                       sg13g2_Filler2000 sg13g2_Filler4000 sg13g2_Filler10000
equiv_copy = python3 tools/strip_netlist.py --top manapouri --hold u_pad_scan_en.u_cell:p2c --tie g_scan_out:c2p \
             $(foreach cell,$(EQUIV_PHYSICAL_CELLS),--cell $(cell)) $(1) $(2) > $(2).log

# $(call equiv,WORK_DIR,JOB_FILE): the checker refuses links, so it runs in the real folder. Only exit 0 is a pass.
equiv = job=$$(realpath $(2)) && cd $$(realpath $(1)) && status=0 && { eqcheck --config $$job > equiv.log 2>&1 || status=$$?; } && \
        grep -h "Verdict" equiv.log | tail -1 && exit $$status

# INSTALLATION
# CI stops at once where a tool of the flow is missing, rather than at the stage that needs it.
.PHONY: tools-check
tools-check:
	@for command in signoff gatesyn laypnr poppy eqcheck openroad; do \
	  command -v $$command > /dev/null || { echo "tools: $$command is not installed on this machine" >&2; exit 1; }; \
	done
