# LIBRARIES
export PLATFORM_DIR ?= $(FLOW_HOME)/platforms/ihp-sg13g2
export SRAM_DIR ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
export TECH_LEF = $(PLATFORM_DIR)/lef/sg13g2_tech.lef
export SC_LEF = $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
export IO_LEF = $(PLATFORM_DIR)/lef/sg13g2_io.lef
export BONDPAD_LEF = $(PLATFORM_DIR)/lef/bondpad_70x70.lef
export WINDOW_MACRO = RM_IHPSG13_1P_512x64_c2_bm_bist
export BUFFER_MACRO = RM_IHPSG13_2P_512x32_c2_bm_bist
export MACRO_LEFS = $(SRAM_DIR)/lef/$(WINDOW_MACRO).lef $(SRAM_DIR)/lef/$(BUFFER_MACRO).lef
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                        $(PLATFORM_DIR)/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
                        $(SRAM_DIR)/lib/$(WINDOW_MACRO)_slow_1p08V_125C.lib \
                        $(SRAM_DIR)/lib/$(BUFFER_MACRO)_slow_1p08V_125C.lib

# DESIGN
export DESIGN_NAME = manapouri
export NETLIST ?= build/synth/manapouri.v
export SDC_FILE ?= constraints/manapouri.sdc
export NUM_CORES = 4

# FLOORPLAN
export PLACE_SITE = CoreSite
export IO_BONDPAD_NAME = bondpad_70x70
export IO_SEALRING_OFFSET = 70
export IO_CORNER = sg13g2_Corner
export IO_FILLER_CELLS = sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200
# Square die of the core that holds the routed cells and macros at 53%, with the ring band outside it.
export DIE_SIZE = 2840
export CORE_MARGIN = 30
export UTILIZATION_TARGET = 53
export UTILIZATION_TOLERANCE = 5

# MACROS
export MACRO_PLACE_HALO = 20
export WINDOW_SPINE = 150
export WINDOW_CHANNEL = 112
export WINDOW_EAST_STRIP = 180
export VBUF_CHANNEL = 100
export VBUF_GAP = 60
export SBUF_BAND = 100
export SBUF_GAP = 60
export CHANNEL_MOUTH = 30
export FENCE_UNITS = u_coord
export FENCE_DENSITY = 0.55
export ALWAYS_ON_UNITS = u_timing u_vmon u_smon u_status u_clk_rst

# POWER GRID
# The two ring rails are wider than 5 um and run side by side the length of each edge, so the kit's TopMetal2
# rule for such lines (TM2.bR) sets their spacing at 5 um or more.
export PDN_RING_WIDTH = 10
export PDN_RING_OFFSET = 3
export PDN_RING_SPACING = 5
export PDN_STRAP_PITCH = 75.6

# PLACEMENT AND ROUTING LAYERS
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export PLACE_DENSITY = 0.62
export SCAN_CHAINS = 2
export SCAN_BALANCE = 4
export LOCKUP_CELL = sg13g2_dllrq_1
export SCAN_OUT_GATE_CELL = sg13g2_and2_1
export DONT_USE_CELLS = sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_antennanp

# SPARE CELLS
export SPARE_UNIT = u_fetch
export SPARE_GROUPS = 4
export SPARE_CELLS = sg13g2_nand2_1 4 sg13g2_nor2_1 4 sg13g2_inv_1 3 sg13g2_xor2_1 4 sg13g2_xnor2_1 4 \
                     sg13g2_a21oi_1 3 sg13g2_o21ai_1 3 sg13g2_mux2_1 4 sg13g2_nand3_1 1 sg13g2_buf_2 1
