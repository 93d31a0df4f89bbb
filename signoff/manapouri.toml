include = "signoff/manapouri.limits.toml"
design = "design.json"

[vars]
layout = "build/pnr/final"

[files]
synth = "build/synth/manapouri.v"
def = "$layout.def"
gds = "$layout.gds"

# PLATFORM
# The kit's lists lack the pads and bond pads of the ring, so the views are named in full.
[platform]
lef = [
  "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_tech.lef",
  "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef",
  "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_io.lef",
  "$FLOW_HOME/platforms/ihp-sg13g2/lef/bondpad_70x70.lef",
]
gds = [
  "$FLOW_HOME/platforms/ihp-sg13g2/gds/sg13g2_stdcell.gds",
  "$FLOW_HOME/platforms/ihp-sg13g2/gds/sg13g2_io.gds",
  "$FLOW_HOME/platforms/ihp-sg13g2/gds/bondpad_70x70.gds",
]
netlist = [
  "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/cdl/sg13g2_stdcell.cdl",
  "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/cdl/sg13g2_io.cdl",
]

# CORNERS
# Each locked corner adds the pads' Liberty of the same corner.
[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# MACROS
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/manapouri_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/manapouri_shift.sdc"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flops are swapped for scan flops after the floorplan and stitched into two chains after global placement"

# PORT BUDGETS
[[timing.port]]
name = ["stat_*"]
output_ns = [0.0, 4.0]
load_ff = 5000

[[timing.port]]
name = ["scan_out*"]
output_ns = [0.0, 4.0]
load_ff = 5000

[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_ns = [0.5, 1.0]

[[timing.port]]
name = ["scan_in*"]
modes = ["shift"]
input_ns = [2.0, 8.0]

# The link and display budgets hold in shift as well, where the tester drives the same pins.
[[timing.port]]
name = ["vlink_data*", "slink_data*"]
modes = ["shift"]
input_ns = [1.0, 8.5]

[[timing.port]]
name = ["disp_video*", "disp_hsync", "disp_vsync", "disp_de"]
modes = ["shift"]
output_ns = [-1.5, 7.8]

# Every input, clocks included, is driven on the board by a gate no stronger than this cell.
[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"

# The output pads drive board loads above their Liberty limits (2.2 pF for 16 mA, 0.6 pF for 4 mA) but inside
# their tables, which reach 10 pF.
[[timing.macro_pin]]
name = ["*.g_16ma.u_cell/pad", "*.g_4ma.u_cell/pad"]
reason = "board loads of 10 pF on the display pins and 5 pF on the status and scan pins, within the output pads' delay tables"

# HAND-OFF
# The committed pad list must equal the one that the hand-off writes from the layout.
[[rebuilt]]
committed = "doc/pads.csv"
built = "build/handoff/manapouri/pads.csv"

# STRUCTURE
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain changes clock domain; they pass data only while scan_en shifts"

# CROSSINGS
[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "test mode bypasses the reset synchronizers, so rst_n reaches every flop directly under the tester's control"

[[crossing]]
scheme = "other"
from = ["*"]
modes = ["shift"]
reason = "in shift the tester drives the three clock pads in phase at 25 MHz, and the chains change domain only through lockup latches"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "outside pin, asserted asynchronously and released through one reset synchronizer per clock domain"

[[crossing]]
scheme = "reset"
from = ["u_core.u_clk_rst.u_vlink.hold", "u_core.u_clk_rst.u_slink.hold", "u_core.u_clk_rst.u_vlink.u_link_reset.stage2", "u_core.u_clk_rst.u_slink.u_link_reset.stage2"]
modes = ["func"]
reason = "link reset handshake, in which the core holds a link in reset and releases its read side only once it has seen the link side in reset"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_vbuf.write_gray", "u_core.u_vbuf.read_gray", "u_core.u_regq.write_gray", "u_core.u_regq.read_gray"]
reason = "Gray-coded line counts of the video buffer and pointers of the register FIFO, one bit changing a step"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_sbuf.commit_toggle", "u_core.u_sbuf.release_toggle"]
reason = "symbology buffer slot toggles, one a slot each way, which change once when a line is committed to the slot and once when it is released"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_sbuf.write_container_gray"]
reason = "Gray-coded symbology container count, one bit changing a step and at most once a container"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_sbuf.aged", "u_core.u_sbuf.expired"]
reason = "symbology slot age and expiry flags, one of each a slot, each rising at most once while its slot holds a line and cleared only when the slot is taken again"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_sbuf.stale_request"]
reason = "symbology sweep request, a level that rises when a container starts while a line is held and falls once the sweep's releases have crossed back, read only while the compositor's count is to be taken again"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_vrx.error_toggle", "u_core.u_srx.error_toggle", "u_core.u_vrx.sof_toggle", "u_core.u_srx.sof_toggle", "u_core.u_vbuf.overflow_toggle", "u_core.u_sbuf.overflow_toggle", "u_core.u_regq.overflow_toggle"]
reason = "event toggles of the link side, each held until the next event, which comes at most once a link word"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_clk_rst.u_vlink.activity", "u_core.u_clk_rst.u_slink.activity"]
reason = "link clock activity toggles, sampled by the core's clock-loss counters"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_vrx.sync_state[1]", "u_core.u_srx.sync_state[1]"]
reason = "receiver sync state, quasi-static, brought to the core for the status pins"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_regq.entries"]
reason = "register FIFO storage, read only at entries that the synchronized write pointer has passed"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_vbuf.tag_line", "u_core.u_vbuf.tag_frame_start", "u_core.u_vbuf.tag_length"]
reason = "line tags, written with the line and read only after its Gray count has crossed"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_sbuf.tag_line", "u_core.u_sbuf.tag_length", "u_core.u_sbuf.tag_container", "u_core.u_sbuf.take_order"]
reason = "symbology slot tags and take order, written no later than the slot's commit toggle and read only while the crossed toggle shows the slot held"
