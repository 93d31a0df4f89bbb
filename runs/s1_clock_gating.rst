S1: clock gates at chip level
=============================

The Manapouri-CMP plan (Clock structure) expects synthesis to infer clock
gates on multi-bit enables beside the three root gates. The chip synthesized with none. Units synthesized alone
did get gates, and an earlier trial put the loss down to the second clock in
the constraints.

Cause
-----

The functional constraints were bisected on the whole chip, each variant a
full synthesis:

.. list-table::
   :header-rows: 1

   * - Constraints
     - Inferred gates
   * - ``core_clk`` alone, no port delays
     - 0
   * - ``core_clk`` with every input delayed to it
     - 456
   * - the same with ``vlink_clk`` added
     - 456
   * - the same with ``disp_clk``, both link clocks and their crossing bounds
     - 456
   * - the same with ``set_max_delay`` from ``rst_n``
     - 0
   * - functional constraints, ``rst_n`` given an input delay in place of its bound
     - 0
   * - the same, with ``test_mode`` also given an input delay
     - 456

The second clock is not the cause. Every flop's clear comes from the reset
bypass mux of its synchronizer (``u_bypass``), which reads ``rst_n`` and
``test_mode``. In the functional constraints ``rst_n`` is under a path
exception and ``test_mode`` has no input delay, so the clear of every register
counts as untimed, and synthesis keeps the enable multiplexer of every
register behind such a clear. Declaring ``rst_n`` a reset input of synthesis
did not change this.

Fix
---

The proposed synthesis script changes two things. The functional constraints
are left as they are:

* After the constraints are read, the bound on ``rst_n`` is replaced, for
  synthesis alone, by an input delay of 0.68 ns to ``core_clk``, which leaves
  the same 8.0 ns for the reset path in the core domain. ``test_mode`` gets an
  input delay of 0 ns. It is held at 0 in functional operation, so this costs
  nothing.
* The inferred gates come out with their test enable (``SCE``) tied low. The
  script moves these pins to the core-side net of the ``scan_en`` pad, which
  already drives the test enable of the three root gates.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Committed script
     - Proposed script
   * - Clock gates (root and inferred)
     - 3
     - 459
   * - Register bits behind inferred gates
     - 0
     - 2,579
   * - Flops
     - 5,047
     - 5,047
   * - Buffers
     - 2,048
     - 1,267
   * - Other logic
     - 22,389
     - 17,614
   * - Standard cells
     - 29,489
     - 24,389
   * - Standard-cell area (um2)
     - 469,223
     - 436,148
   * - Setup WNS / TNS, ideal clocks, before repair (ns)
     - -1.008 / -46.2
     - -1.879 / -147.6

The cell count drops by 5,100 and the cell area by 7%, because every gated
register loses its enable multiplexer. Of the enables that stay, 19 bits are
in sets too small to pay for a gate and 1,000 bits have an enable that is late
or untimed.

Note that the worst path before repair is now in the coordinate engine,
from ``u_coord.count`` to the coefficient registers ``u_coord.c`` and
``u_coord.t``. It is 0.87 ns worse than before and will need attention in the
layout. The display outputs miss their clock by the estimate both before and
after (0.81 and 0.91 ns), as they did in earlier runs.

Equivalence
-----------

The equivalence check uses the same job writer as the committed flow. The
proof stops at the ``scan_en`` pad, so with the gates' test enable on the pad's
core net the check reports a real difference: in shift, a gated register loads
its data where the RTL would hold it. The proof therefore runs with the pad's
core net held low on both sides, as the placed-netlist check already does:

.. list-table::
   :header-rows: 1

   * - Netlist
     - ``scan_en`` core net
     - Verdict
   * - gates with ``SCE`` tied low
     - free
     - equivalent
   * - gates with ``SCE`` on ``scan_en``
     - free
     - not equivalent, first at a buffer read address, with inferred gates
       among the suspects
   * - gates with ``SCE`` on ``scan_en``
     - held low on both sides
     - equivalent

When the proposed script is taken, the synthesized-netlist proof in the
Makefile needs the same hold on its reference and netlist copies. Shift with
the gates open is not covered by these proofs, which leave scan to the
layout's own checks.

Not checked
-----------

* The proposed netlist has not been placed, so the gates' effect on hold
  buffers, the clock tree and the coordinate engine's timing is unknown.
* The sign-off command's register and crossing checks have not run on the
  proposed netlist.
