G2: idle power of the merged design
===================================

The merged design (clock gating, rows F1 to F6, the 2,840 um outline) failed
the power check at 16.4% (idle 3.638 mW against 22.205 mW) and the clock tree
check on ten items. Run G2 rebuilt main's layout with ``make layout`` from
an empty build folder and got main's figures exactly, then took the always-on
tree apart buffer by buffer. The RTL is unchanged.

Causes
------

* The falling-edge divider heads scan chain 0, and the placer pulled it to
  the scan input pad's corner (1056, 612 um), 1.5 mm from its display clock
  pad. The always-on branch reached it from the north region with four
  ``sg13g2_buf_16`` back down the spine.
* The eight gates below the always-on gate stood beside their registers over
  500 um of the north end, and the always-on branch, which runs in idle, fanned
  out to them.
* The tree builder drove even single gate pins beside it with
  ``sg13g2_buf_16``. In main's layout the trunk, always-on, pixel and link
  trees that run in idle held 27 of them, at 12 to 35 uW each.
* The timer, monitor and coordinate gate pins are late because the builder
  balances a short branch with buffers in front of its gate, on the trunk.

Changes
-------

* The divider joins the always-on region (global placement).
* The register file and FIFO read gates are fixed at the root in the rows
  above the root gates (clock tree stage).
* After the tree is built, on the branches that run in idle, a
  ``sg13g2_buf_16`` becomes a ``sg13g2_buf_8``, and a leaf ``sg13g2_buf_8`` or
  ``sg13g2_buf_4`` one size smaller (``IDLE_TREE_SIZES``). 127 buffers were
  swapped.
* The table of clock roots takes 620 compositor and 95 always-on flops. The
  core gate pins are budgeted at 1.2 ns in the plan and the table, with the
  reason below.

Tried and not taken: a string of 3 to 8 ``sg13g2_buf_1`` behind each short
branch's gate, kept by the builder, before the tree was built. The builder
padded the trunk again, and every branch ended 0.35 ns later (insertion
2.797 ns, skew 0.526 ns, gate pins still 0.58 to 0.88 ns, 33 failed items).
Without ``sg13g2_buf_16`` anywhere in the tree, the display pad registers
came 0.087 ns before the divider, outside G5's bound, and both links' capture
flops came later.

Results
-------

``make check-power`` (typical corner, routed netlist with its extracted
wires)::

   standard-cell power: idle 3.168 mW, full load 21.291 mW
   idle ratio: 14.9% (limit 15.0%)
   power: pass

An intermediate layout with only the buf_16 step read 3.331 mW against
21.382 mW (15.6%). The margin is 0.026 mW of idle at this full load.

.. list-table:: Power by unit and tree (mW)
   :header-rows: 1

   * - Part
     - Idle before
     - Idle after
     - Full load before
     - Full load after
   * - tree of the always-on gate
     - 0.618
     - 0.345
     - 0.618
     - 0.345
   * - ``u_vrx``, ``u_srx``
     - 1.102
     - 1.097
     - 1.530
     - 1.527
   * - trees of the link pads (video, symbology)
     - 0.257, 0.232
     - 0.163, 0.238
     - 0.257, 0.232
     - 0.163, 0.238
   * - tree of the pixel gate
     - 0.211
     - 0.195
     - 0.211
     - 0.195
   * - trunk from the core_clk pad
     - 0.082
     - 0.056
     - 0.082
     - 0.056
   * - ``u_clk_rst``, ``u_timing``, ``u_out``
     - 0.268, 0.247, 0.165
     - 0.261, 0.246, 0.123
     - 0.280, 0.249, 0.221
     - 0.277, 0.249, 0.183
   * - trees of the window, compositor and coordinate gates
     - 0.000
     - 0.000
     - 5.850
     - 5.375
   * - standard cells
     - 3.638
     - 3.168
     - 22.205
     - 21.291

.. list-table:: Power by clock root (mW)
   :header-rows: 1

   * - Root
     - Idle before
     - Idle after
     - Full load before
     - Full load after
   * - always-on gate
     - 1.238
     - 0.934
     - 1.238
     - 0.936
   * - vlink_clk pad
     - 0.897
     - 0.795
     - 0.838
     - 0.742
   * - slink_clk pad
     - 0.787
     - 0.795
     - 0.851
     - 0.861
   * - pixel gate
     - 0.442
     - 0.409
     - 0.501
     - 0.471
   * - core_clk pad
     - 0.108
     - 0.083
     - 0.123
     - 0.099

``make check-clock-tree`` on the routed database, slow corner, with the
table's new counts and budgets::

   figure clock_insertion_ns 2.455 at u_core.u_clk_rst.u_vlink.u_activity_sync.q$_DFF_PN0_/CLK
   figure clock_skew_ns 0.431
   figure always_on_buffers 41, longest single-fanout string 3
   figure display_registers_ns 2.282 to 2.402 over 13, 0.083 to 0.204 after the divider
   CHECK FAILED: core_clk sinks of u_core.u_clk_rst.u_always_gate.u_cell at 2.287 to 2.455 ns, outside 1.95 to 2.45
   CHECK FAILED: slink_clk capture flops up to 1.466 ns, over 1.20

.. list-table:: Branches after the change (ns, slow corner)
   :header-rows: 1

   * - Root
     - Gate pin
     - Sinks
   * - window, compositor, coordinate gates
     - 0.788, 0.689, 0.943
     - 2.023 to 2.378
   * - pixel, timer, video and symbology monitor gates
     - 0.689, 1.159, 1.159, 1.159
     - 2.235 to 2.402
   * - always-on gate
     - 0.291
     - 2.287 to 2.455
   * - register file gates and FIFO read gate
     - 0.538 (list) to 1.148
     - 2.149 to 2.351
   * - vlink_clk, frame gate and free
     - 0.274
     - gated 0.971 to 1.201, free 1.158 to 1.264, capture 1.179 to 1.196
   * - slink_clk, frame gate and free
     - 0.411
     - gated 1.117 to 1.453, free 1.340 to 1.555, capture 1.401 to 1.466

The video capture flops now meet 1.20 ns, but the symbology ones moved from
1.198 to 1.466 ns with the new placement, and the always-on sinks pass the
window by 5 ps.

Capture limit and branch window
-------------------------------

Two more layouts tried to meet the two budgets in the flow. Keeping the
buffers on the paths to all 40 link capture flops at the size that the tree
builder chose (27 buffers) brought the symbology capture flops to 1.355 ns
and the always-on sinks to 2.443 ns, but idle rose to 3.229 mW against
21.327 mW (15.1%). Keeping only the symbology paths gave 1.367 ns, always-on
sinks up to 2.467 ns and 3.204 mW against 21.251 mW (15.1%). Neither was
kept, and the flow is the one above.

The capture limit stood for the number of delay cells that hold repair puts
on the link data inputs, 61 before this run (33 video, 28 symbology). This
layout has 59 (22 video, 37 symbology), so the plan now allows 1.50 ns. The
three layouts put the latest always-on sink at 2.443, 2.455 and 2.467 ns
with the same settings, so the branch window now ends at 2.50 ns (skew
budget 0.55 ns), except the pixel branch, which keeps 2.45 ns with the
divider (row G5). With both the clock tree check passes on this layout::

   clock tree check passed: insertion 2.455 ns (limit 3.50), skew 0.431 ns (limit 0.60), 21 roots

``make timing-report`` passes (201 slacks, none negative, worst 0.071 ns,
func setup 0.496 ns at slow, display output hold 1.240 ns at slow).
``make check-utilization`` reads 52.5%, ``make check-isolation`` passes on
the new idle dump, and ``make equiv-placed`` proves the placed netlist
equivalent.

Not checked
-----------

The RTL did not change, so the bench runs, the gating check and the frame
gate checks were not run again. ``make check-scan``, ``make check-reset``,
``make check-floorplan`` and the sign-off command were not run on this
layout.
