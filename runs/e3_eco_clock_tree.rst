E3: the ECO's clock tree
========================

The ECO stage was run on the frozen routed database with the patch as it
stands on this branch, which adds 114 registers. Counted per clock root in the
synthesized netlists of the frozen and the patched RTL, 74 hang behind the
window gate, 29 behind the coordinate gate, 8 behind the raster gate and one
each behind the compositor, pixel and always-on gates. The ECO's table of
sinks per root (``eco/clock_roots.tcl``) now has those counts, and the clock
tree check found every sink where the table puts it.

Cause
-----

The clock arrival of the 4,193 frozen sinks on the ECO layout was compared
with the frozen layout, both extracted as the clock tree check extracts them.
Two causes made frozen sinks later.

* The new leaf buffers stood among their registers and took the clock from the
  net above the nearest frozen leaf. Those nets took long new wires and up to
  five new loads: ``clknet_6_6__f__00960_`` went from 3 to 8 loads and from
  287 to 1,225 um, its slew from 0.103 to 0.344 ns, and the 32 fetch registers
  behind it arrived up to 0.288 ns later. Many new registers of the fetch unit
  are placed beside the display timing, up to 700 um from any net of the
  window gate's tree, so the wires were long.
* New wires took the free tracks beside frozen clock wires. On paths with no
  other change the coupling made frozen sinks up to 52 ps later, for example
  ``clknet_6_0_0__00984_`` on the always-on branch gained 3 fF with the same
  38 um of wire.

The patch also listed the frozen leaves that the new clock pins were first
resolved to among its touched nets, so their wires were taken out and routed
again although their pins did not change.

Fix
---

Each new leaf buffer now stands beside a pin of a net one level above a frozen
leaf of its clock, so that the net gains one input pin and a short stub. A
cluster with no such net within 150 um joins a group behind a new branch
buffer, sized for its wire, which stands beside a net two levels up. A new
step writes the start's clock arrivals, and the patch chooses taps that keep
the new registers and the frozen registers behind the tap under 2.45 ns,
with drivers of at least the new buffer's strength, one tap a path where it
can. In the router, a frozen clock net that gains a clock buffer keeps its
wire, and the free track on either side of each frozen clock wire without a
spacing rule is blocked while the router runs.

Results
-------

``make eco-check-clock-tree`` on the final ECO layout::

   figure branch core_clk u_core.u_clk_rst.u_window_gate.u_cell sinks 2.020 to 2.446, gate pin 0.790
   figure branch core_clk u_core.u_clk_rst.u_always_gate.u_cell sinks 2.339 to 2.484, gate pin 0.291
   clock tree check passed: insertion 2.484 ns (limit 3.50), skew 0.464 ns (limit 0.60), 21 roots

.. list-table::
   :header-rows: 1

   * - Figure
     - frozen layout
     - ECO stage before
     - ECO stage after
   * - window gate sinks
     - 2.020 to 2.317 ns
     - 2.022 to 2.758 ns
     - 2.020 to 2.446 ns
   * - always-on gate sinks
     - 2.285 to 2.460 ns
     - 2.337 to 2.533 ns
     - 2.339 to 2.484 ns
   * - insertion and skew
     - 2.460 and 0.441 ns
     - 2.758 and 0.736 ns
     - 2.484 and 0.464 ns
   * - clock tree check
     - passes
     - fails on two windows and skew
     - passes
   * - frozen sinks later than on the frozen layout, median / 90th
       percentile / most
     -
     - 7.1 / 38.5 / 288 ps
     - 5.0 / 18.9 / 53 ps
   * - frozen sinks more than 25 ps later
     -
     - 1,064
     - 124
   * - changed instances (``make check-eco-count``)
     -
     - 1,044 (2.68%)
     - 1,164 (2.99%, at most 1,168)
   * - sign-off setup / hold, func
     -
     - +0.016 / -0.024 ns
     - -0.452 / +0.032 ns
   * - sign-off clocks
     -
     - fails, clock slew 156.7 ps at ``outside_e1[3]``
     - passes

The sign-off figures come from ``signoff run signoff/manapouri_eco.toml -j 4
--only slack,clocks``. ``make eco-equiv-layout`` ended in ``EQUIVALENT
(exit 0)``, and ``make eco-check-scan`` shifted 2,609 flops on each chain
with no mismatch.

Two variants of the router step were measured and left out. Two blocked
tracks on either side brought the 90th percentile to 15.1 ps, but the new
wires of the outside test took detours and sign-off setup fell to -1.310 ns.
With two tracks, blocking beside the nets with a spacing rule as well made
the router move 21 of them and put the always-on branch at 2.524 ns.

What failed or went unchecked
-----------------------------

* Sign-off setup fails by 0.452 ns on the outside test, from
  ``coord_v[13]`` to ``outside_e1[1]``. The data path takes about 7.5 ns of
  the 8.68 ns period. The ECO stage before this run met setup at sign-off
  only because the clock of ``outside_e1`` arrived 0.45 ns late, outside the
  window gate's window. Without the blocked tracks, two routings gave -0.65
  and -0.78 ns, so the router's choices move this path by some tenths.
* Frozen sinks are not within a few ps of the frozen layout. The ten registers
  behind ``clknet_9_1_0__00984_`` are 53 ps later, because the one new
  register of the always-on branch (``tail_started``) found no tap with a
  strong driver there. Each tap on a net driven by ``sg13g2_buf_8`` still
  costs about 5 ps, three branch buffers on ``clknet_5_7__f__00960_`` about
  12 ps, and coupling across two tracks and to crossing wires up to 20 ps on
  paths with no other change.
* The detailed router moves frozen clock nets that lie near its violations.
  20 frozen clock nets with unchanged pins have new wires, 2 of them with the
  spacing rule of the upper tree.
* The ECO count is 4 instances under its limit. The 120 cells more than
  before come mostly from the timing repair of the new registers, whose clock
  now arrives earlier.
* The clock arrival that the patch expects for a new register is the latest
  frozen register behind its tap plus 0.35 ps for each um of wire, which was
  read off these runs and not derived.
