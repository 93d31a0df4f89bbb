M2: the scan output gate and the mutant check
=============================================

The whole sign-off run on the final layout (record R14) passed the mutant
check with three survivors::

   PASS  mutants      2 of 2 items passed, 4516 s
     all: 93.333 % (at least 85), 28 of 30 caught (2 others proved equivalent, 1 set aside)
     control: 95 % (at least 70), 19 of 20 caught (3 others proved equivalent)
     survivor 11 (all): rtl/manapouri.sv:79: u_core.u_clk_rst.u_slink.u_base_reset.test_mode stuck at 1 at pin B of g_scan_out[0].u_gate
     survivor 18 (all): rtl/sync_cell.sv:11: u_core.u_smon.u_sof_sync.meta is never reset
     survivor 95 (control): rtl/reset_sync.sv:17: u_core.u_clk_rst.u_slink.u_read_reset.stage1 is never reset

Survivors 18 and 95 are the mutants that record M1 calls 17 and 95: the same
changes, renumbered in the draw after the scan output gate was added to
``rtl/manapouri.sv``. What M1 says of them stands, and both stay open.

Survivor 11 is new. It ties pin B of the AND gate in front of ``scan_out[0]``
to 1, so that ``scan_out[0]`` follows pin A in functional operation.

In the RTL, pin A is ``core_scan_out[0]``, which ``cmp_core`` drives with the
constant 0 (``assign scan_out = 2'b00``), since the chains exist only after
stitching. The gate's output is therefore 0 with pin B at either value, and
no simulation of the RTL can tell the mutant from the design: the mutant is
equivalent on the RTL, although the check did not prove it so. After
stitching, pin A is the last flop of chain 0, and the mutant would put the
chain's end on the pin.

What the design does was not written in the specification, which gave
``scan_out`` no defined value in normal operation. The interface
specification (Pins) now says that ``scan_out`` is held low while
``test_mode`` is low, in reset as well, and the bench checks it at every
``core_clk`` edge of every run, as a new check kind ``scan`` in its summary.
The RTL was not changed.

The new check cannot fail on the RTL, for the reason above. It was seen to
fail on the routed netlist with pin B of ``g_scan_out[0].u_gate`` tied to
1'b1 (a scratch copy of ``build/checks/routed.v``, not kept), running the
``workload`` case of the bench in the simulator without timing, next to the
unchanged netlist::

   unchanged netlist:
   checks failed: pixel 0, zero 0, raster 0, interval 0, timing 0, alarm 0, lock 0, unknown 0, scan 0, end 0
   BENCH PASS

   pin B tied high:
   ERROR 851651.22 ns: scan_out 01 with test_mode low
   checks failed: pixel 0, zero 0, raster 0, interval 0, timing 0, alarm 0, lock 0, unknown 0, scan 565080, end 0
   BENCH FAIL

Each run took about 75 s. The sign-off command's gate-level simulation runs
the same bench on the final netlist, where the chains exist, so from now on
it checks the gate there.

The bench stage of ``signoff run signoff/manapouri.toml -j 4 --only
lock,design,bench,coverage,mutants`` passed with the new check (17 of 17
bench items, coverage 96.496% and 95.806%, mutants 28 of 30 and 19 of 20,
survivors 11, 18 and 95 as above, 2 min 52 s).

Not checked
-----------

* The equivalence of survivor 11 on the RTL rests on the argument above; no
  proof was run.
* Survivors 18 and 95 remain as M1 describes.
