C2: scan shift on the routed netlist
====================================

The chip has two scan chains, from ``scan_in[1:0]`` to ``scan_out[1:0]``,
stitched after global placement from the chain plan in
``build/pnr/scan_chains.tcl`` and its summary ``scan_chains.json``. A
``sg13g2_dllrq_1`` lockup latch sits wherever a chain changes clock domain.
The new project check ``make check-scan`` shifts a pattern through both
chains of the routed netlist (``build/pnr/10_detail_route.v``) in four
states, with the kit's cell models and their delays off. ``test_mode`` and
``scan_en`` are high and the three clock pads are driven in phase at 25 MHz,
as in ``constraints/manapouri_shift.sdc``. The testbench
``tests/scan_shift_tb.sv`` changes ``scan_in`` 5 ns after the rising edge and
strobes ``scan_out`` 5 ns before the next one.

The check is in ``PROJECT_CHECKS``, so ``make checks`` and ``make signoff``
run it, and CI runs it on the layout that CI builds.

Chain trace and shift count
---------------------------

``scripts/scan_chains.py`` follows the netlist from each ``scan_in`` pad
through buffers and inverters to the next scan input (a flop's SCD, a lockup
latch's D or the ``scan_out`` pad) and follows each clock pin back to its pad
to find the domain and edge. It fails unless the traced chains hold the same
flops in the same order as the chain plan, with the same lockup latches and
domain segments as the summary, every scan flop of the netlist is on a chain,
and no chain inverts. The expected counts for the testbench are written from
the plan, with each flop's edge taken from the netlist's clock tree. A
stitching fault therefore fails the shift as well as the trace.

A rising flop adds one cycle. A lockup latch adds none, because it passes the
data in the low half of the cycle and the next domain takes it at the rising
edge. The disp_clk divider flop ``u_core.u_out.disp_clk`` heads chain 0 on
the falling edge. It takes ``scan_in`` half a cycle after the tester changes
it, and the rising flop behind it takes the bit half a cycle later, so this
flop adds no cycle either. A bit driven in cycle n is at ``scan_out`` at the
strobe of cycle n + 2524 on both chains.

.. list-table::
   :header-rows: 1

   * - Chain
     - Flops
     - Falling edge
     - Lockup latches
     - Domain segments
     - Shift cycles
   * - 0
     - 2525
     - 1
     - 0
     - core_clk 2525
     - 2524
   * - 1
     - 2524
     - 0
     - 2
     - slink_clk 604, vlink_clk 317, core_clk 1603
     - 2524

On a copy with the fault below repaired, an expected count of 2523 or 2525 on
chain 0 gave 2455 and 2456 mismatches, so the count is exact.

Each chain takes 2524 zeros, 2524 ones and then 5048 bits of a PRBS-31
sequence with a seed of its own, which is 10,096 compared bits a chain. The
flushes catch a stuck flop, and the random part catches an inverted, swapped,
shortened or lengthened chain.

Result on the routed layout
---------------------------

The trace agrees with the plan, and the shift fails on both chains::

   scan flops in the netlist: 5049, on no chain: 0
   scan chains: netlist and plan agree
   ERROR 202135.0 ns, cycle 5052: scan_out[0] is 0, bit 2528 of the pattern is 1
   ERROR 202175.0 ns, cycle 5053: scan_out[1] is 0, bit 2529 of the pattern is 1
   chain 0: 2525 flops, 2524 shift cycles, 10096 bits compared, 3560 mismatches
   chain 1: 2524 flops, 2524 shift cycles, 10096 bits compared, 3757 mismatches

The zeros pass. Every mismatch is a 0 where the pattern has a 1, from bit
2528 of chain 0 and bit 2529 of chain 1 on. Of the 2524 ones of the flush,
1764 and 2102 were lost. The cause is in ``rtl/reset_sync.sv``. The test
bypass mux drives the synchronizer's output from ``rst_n``, but the
synchronizer's own two flops are still cleared by ``clear_n = rst_n & ~hold``. For ``u_link_reset`` and ``u_read_reset`` of
both links, ``hold`` comes from ``u_vlink.hold`` and ``u_slink.hold``, which
are scan flops at places 402 and 484 of chain 0 (counted from 0 at
``scan_in``). During shift they hold chain data. Once the ones reach them
(``u_vlink.hold`` in cycle 2926), each holds the four synchronizer flops of
its link at 0, eight in all. These are the read reset stages at places 394
to 400 of chain 0 and the link reset stages at places 5, 7, 607 and 608 of
chain 1. The zeros they put into chain 0 reach ``u_vlink.hold`` four cycles
later, so the clear then toggles with the data.

The fix is in the RTL::

   assign clear_n = rst_n & (test_mode | ~hold);

In test mode the synchronizer is then cleared by ``rst_n`` alone, as the
bypass already assumes, and the function is unchanged with ``test_mode`` low.
To check the diagnosis, a scratch copy of the routed netlist had the ``hold``
inputs of the two clear gates (``_49689_`` and ``_49691_``) tied to their
inactive levels.

.. list-table::
   :header-rows: 1

   * - Netlist
     - Chain 0 mismatches
     - Chain 1 mismatches
     - Verdict
   * - routed layout
     - 3560 of 10,096
     - 3757 of 10,096
     - FAIL
   * - scratch copy, hold clears off
     - 0 of 10,096
     - 0 of 10,096
     - pass

After the fix, with synthesis and the layout run again, the check passes::

   scan chains: netlist and plan agree
   chain 0: 2525 flops, 2524 shift cycles, 10096 bits compared, 0 mismatches
   chain 1: 2524 flops, 2524 shift cycles, 10096 bits compared, 0 mismatches
   SCAN SHIFT: pass

That layout also holds each ``scan_out`` low outside test mode with an AND
gate in front of its pad (``g_scan_out[k].u_gate``). The chains now end at
the gate's A input, and the trace stands the gate for the pad.

Seen to fail
------------

Each bad input below is a scratch copy that was not committed. The netlist
copies start from the one with the hold clears off, so only the fault that
was put in can fail.

.. list-table::
   :header-rows: 1

   * - Bad input
     - Chain trace
     - Shift
   * - SCD pins of ``coef_u[125]`` and ``coef_u[122]`` swapped (chain 1)
     - 4 problems, 2523 flops on chain 1, ``coef_u[125]`` on no chain
     - chain 1 2508 mismatches, chain 0 none
   * - SCD of ``list_entry[30]`` tied low (chain 0)
     - chain 0 ends at ``list_entry[15]``, 1025 flops on no chain
     - chain 0 5084 mismatches, chain 1 none
   * - inverter in front of the SCD of ``coef_u[122]``
     - ``scan_in[1]: the chain inverts``
     - chain 1 10,096 mismatches, chain 0 none
   * - no routed netlist
     - stops at the netlist copy
     - not run
   * - no chain summary
     - ``cannot read the chain plan``
     - not run (``no expected counts``)
   * - time limit of 20 s
     - agrees
     - ``the simulation reached its limit of 20 s``

Every case exited non-zero. The testbench also failed with its counts
missing, in a trial on a small stand-in for the chip, and it fails any chain
that compares no bits.

Run time
--------

``make check-scan`` took 57.6 s and 46.1 s in two runs on the routed layout,
with under 0.5 GB of memory, while other jobs loaded the machine. The trace
takes about 6 s and the rest is the simulation, which compiles the netlist and
runs 12,620 shift cycles on two threads. The runs on the scratch copies took
46 to 65 s.

Not checked
-----------

* Only shift was simulated. Capture and the functional side of the scan
  muxes are not covered.
* The run has no delays, so it says nothing about shift timing, which is left
  to the shift mode of static timing. No race between clock branches showed
  up with delays off.
* The bad inputs above were made before the scan output gates went in. They
  were not repeated on the layout with the gates.
