M1: surviving mutants of the bench
==================================

The mutant check of the sign-off command passed on the current RTL, but three
mutants survived all twelve bench runs::

   PASS  mutants      2 of 2 items passed, 460 s
     all: 93.333 % (at least 85), 28 of 30 caught (2 others proved equivalent, 1 set aside)
     control: 95 % (at least 70), 19 of 20 caught (3 others proved equivalent)
     survivor 6 (all): rtl/reg_file.sv:302: u_core.u_regs.coef_v[368] stuck at 1 (Yosys's $aldff, pin Q, bit 8 of 24)
     survivor 17 (all): rtl/sync_cell.sv:11: u_core.u_smon.u_sof_sync.meta is never reset
     survivor 95 (control): rtl/reset_sync.sv:16: u_core.u_clk_rst.u_slink.u_read_reset.stage1 is never reset

For each one run M1 looked for an input sequence at the pins, within the
interface specification, that changes an output. The RTL was not changed.

.. list-table::
   :header-rows: 1

   * - Survivor
     - Mutant
     - Outcome
   * - 6
     - bit 8 of ``COEF_V[3][3]`` stuck at 1
     - caught by the ``registers`` run with a new map
   * - 17
     - first stage of the symbology SOF synchronizer never reset
     - no sequence within the specification changes an output
   * - 95
     - first stage of the symbology read-side reset never reset
     - changes ``disp_video`` when a symbology link reset falls inside a
       composition, a case the specification, the model and the RTL do not
       agree on. No test, open

Coefficient bit (survivor 6)
----------------------------

Bit 8 of ``COEF_V[3][3]`` adds 256 to ``a[3][3]``. The first Horner step
turns that into at most ``floor(256 y / 1024)``, which is 7 on a 32-line
raster, and the next two steps multiply by ``y / 1024``, below 1/32 there. So
the change is lost in the floors before it reaches ``c[3]``, unless they sit
on their edges. A change of one in ``c[3]`` moves ``A`` by ``x^3``, so ``v``
moves by at most one count (2^-12 pixel), which shows only where ``v`` lies
one count below a 1/16 pixel fetch step. Every map in the cases had
``a[3][1]`` and ``a[3][2]`` at 0, and in none of them did bit 8 move the
coordinate of a displayed pixel across a step.

The ``registers`` run now has a cubic term in v on top of its identity map
(``fetch_step_map`` in ``model/generate_cases.py``):

.. list-table::
   :header-rows: 1

   * - Register
     - Value
     - Purpose
   * - ``COEF_V[3][0]`` (0x3C)
     - 1153359
     - the smallest ``c[3]`` that leaves ``v`` at column 62 one count below a
       fetch step (``c[3] * 62^3`` just under 2^38)
   * - ``COEF_V[3][1]`` (0x3D)
     - 64
     - puts the floor of the last Horner step on its edge at lines 27 to 31
   * - ``COEF_V[3][2]`` (0x3E)
     - -992 (0xFFFC20)
     - puts the floor of the middle step on its edge at the same lines

At lines 27 to 31 the bit raises ``t`` after the first step from -992 to -986
or -985, ``t`` after the second step by one (37 to 38 at line 27), and
``c[3]`` by one. The low 12 bits of ``v`` at column 62 then go from 0x8FF to
0x900, so ``fv`` goes from 8 to 9 (0 to 1 before the 0.5 pixel offset in
``COEF_V[0][0]`` takes effect). The term shifts ``v`` by about 1/16 pixel at most.
Setting any of bits 7 to 22 of ``COEF_V[3][3]`` now moves at least one
coordinate of this run across a fetch step. With the old identity map only
bit 23 did, and the workload map reaches bits 16 to 23.

With bit 8 forced in its rendering, the model predicts 39 changed pixels in
the compared frames, all at column 62 of lines 27 to 31. The check's mutant
build gave exactly these on the new case::

   SUMMARY registers: 9 frames seen, 8 locked, 8 compared, 39 mismatches (first at frame 1 (video 0) x 62 y 27 expected 644 got 636), raster checked on 35883 pixels, 383 hsync periods, 6 vsync intervals
   checks failed: pixel 39, zero 0, raster 0, interval 0, timing 0, alarm 0, lock 0, unknown 0, end 0
   BENCH FAIL

Only ``tests/cases/registers`` changed. ``slink.hex`` carries three more
records in its first container, ``expect.hex`` has the new pixels and every
file has the new purpose line. The stream lengths (39,148 and 39,146
entries), the run length (88,514 core cycles), the eight compared frames, the
alarms (10000110) and the 128 don't-care pixels are as before. A second
generation wrote the same bytes, and a full generation changed no other run.

SOF synchronizer (survivor 17)
------------------------------

``u_smon.u_sof_sync`` brings ``sof_toggle`` of ``u_srx`` (cleared by
``rst_slink_n``) to ``core_clk`` and is cleared by ``rst_sread_n``. In the
mutant ``meta`` loads ``sof_toggle`` at every ``core_clk`` edge, in reset as
well, while ``q`` keeps its clear. Only ``q`` is read, and it first loads
``meta`` at the edge after ``rst_sread_n`` rises. The mutant can therefore
differ only if ``meta`` is 1 at the edge where ``rst_sread_n`` rises.

With ``test_mode`` low, ``rst_slink_n`` and ``rst_sread_n`` are ``stage2`` of
``u_slink.u_link_reset`` (on ``slink_clk``) and ``u_slink.u_read_reset`` (on
``core_clk``). Both are cleared by the same ``clear_n = rst_n & ~slink_hold``.
The sequence is:

#. ``clear_n`` falls (``rst_n`` low, or ``slink_hold`` set by ``CONTROL``
   bit 1 or a lost ``slink_clk``). Both ``stage2`` flops clear at once, so
   ``rst_slink_n`` and ``rst_sread_n`` fall together and ``sof_toggle`` is
   cleared in the same instant.
#. ``clear_n`` rises. ``rst_sread_n`` rises at the second ``core_clk`` edge
   after it, at most 2 x 8.68 = 17.36 ns later.
#. ``rst_slink_n`` rises at the second ``slink_clk`` edge after ``clear_n``,
   at least one link period (18.82 ns) later. ``sof_toggle`` can change only
   some edges after that, once the receiver has found a comma, seen two more
   K28.5 groups and decoded an SOFi3.

``sof_toggle`` is therefore 0 at every ``core_clk`` edge from the first one
after step 1 up to and including the edge of step 2. Every such edge loads
0 into the mutant's ``meta``, and there is at least one of them, the edge of
step 2 itself. At the release ``meta`` is 0 in both designs, and from then on
both load the same values.

Only outside normal operation can the mutant show. With ``test_mode`` high
the bypass muxes drive both resets straight from ``rst_n``, and a ``rst_n``
pulse without a ``core_clk`` edge leaves ``meta`` at 1 if ``sof_toggle`` was
high. ``q`` would then pulse once after the release and set
``frames_present``. The specification keeps ``test_mode`` low in normal
operation and defines no outputs with it high, so no test was written. The mutant also changed no pin
in any of the 34 probe cases of survivor 95 below, which stop ``slink_clk``
at different times.

Read reset first stage (survivor 95)
------------------------------------

In the mutant, ``u_slink.u_read_reset.stage1`` is 1 from the first
``core_clk`` edge on, so ``rst_sread_n`` rises at the first ``core_clk`` edge
after ``clear_n`` rises instead of the second. With ``test_mode`` high the
bypass makes the stage irrelevant. In the extra cycle the link side is still
in reset, because it needs two ``slink_clk`` edges. The counts and toggles
that the read side of ``u_sbuf``, ``u_regq`` and ``u_smon`` sees are thus at
their reset values, and that logic stays in its reset state. The exception is
the read data capture of ``u_sbuf`` (``capture0``, ``capture1``,
``read_macro``, ``capture_macro``), which loads the macro outputs at every
``clk_comp`` edge. If the compositor is reading a paired symbology line in
that cycle, one word takes slot 0 of the buffer in the mutant and 0 in the
design. After a chip reset the compositor is idle, so the mutant only shows
on a symbology link reset during a composition. That can come from a lost
``slink_clk`` (32 core cycles without an edge) or from ``CONTROL`` bit 1
replayed out of lock.

Run M1 built 34 probe cases in a scratch copy, not committed. Each has two
frames, then a frame whose symbology lines end after line 12, with
``slink_clk`` stopped for 16 link periods from one symbology entry between
15250 and 15283. The composition of video line 12 starts near entry 15278.
Each case ran with the check's mutant build, with no mutant and with mutants
95 and 17, and the display pins were compared cycle by cycle.

.. list-table::
   :header-rows: 1

   * - ``slink_clk`` stopped at entry
     - RTL against the model
     - Display pixels changed by mutant 95
     - By mutant 17
   * - 15250 to 15266
     - pass
     - 0
     - 0
   * - 15267 and 15268
     - pass
     - 6
     - 0
   * - 15269 to 15272
     - pass
     - 10
     - 0
   * - 15273 and 15274
     - fail, 32 mismatches
     - 0
     - 0
   * - 15275 to 15283
     - pass
     - 0
     - 0

So the mutant does change ``disp_video``. Where it does, the model marks
those pixels don't care, because its timing variants put the composition of
line 12 on both sides of the reset. Where the model is sure of the outcome,
the unmutated RTL fails against it::

   ERROR 310856.84 ns: video frame 2 x 57 y 9: expected 391, got 414

With a trace of the compositor, this gives three readings of a symbology
reset during a paired composition:

* The specification (Resets) has the compositor use coverage 0 until lines
  arrive again after the next SOFi3.
* The model keeps the symbology line that the composition was paired with.
* The RTL reads coverage 0 from the reset until one cycle after
  ``rst_sread_n`` rises (eight words at entry 15269), then reads slot 0 of
  the buffer again for the rest of the line. At entry 15269 that slot still
  held line 12.

The mutant moves the end of that gap by one word. A case can check it only
once the three readings agree. Until then its pixels are either don't care or
fail on the unmutated RTL. For the same reason ``rtl/compositor.sv`` lines
182 and 183 (``symbology_lost``) are among the uncovered lines. The
specification has to settle this case before the test can be written.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Mutant check
     - PASS, 2 of 2 items, 460 s
     - PASS, 2 of 2 items, 363 s
   * - All modules
     - 28 of 30 caught (93.333%)
     - 29 of 30 caught (96.667%)
   * - Control logic
     - 19 of 20 caught (95%)
     - 19 of 20 caught (95%)
   * - Survivors
     - 6, 17, 95
     - 17, 95
   * - Coverage, lines and branches
     - 96.496% and 95.806%
     - 96.496% and 95.806%
   * - Twelve bench runs, wall time together
     - 19.0 s
     - 16.7 s

The draw was the same in both runs. ``mutants.csv`` lists the same 56
mutants with the same changes, and only the verdict of mutant 6 and the run
that first caught some others differ. The wall time before comes from the
bench stage of an earlier run on the same cases, which was stopped during its
mutant stage. Other jobs ran on the machine during both, and the
``registers`` run itself took 1.0 s and 0.7 s. The after run reported::

   PASS  mutants      2 of 2 items passed, 363 s
           note: survivor 17 (all): rtl/sync_cell.sv:11: u_core.u_smon.u_sof_sync.meta is never reset
           note: survivor 95 (control): rtl/reset_sync.sv:16: u_core.u_clk_rst.u_slink.u_read_reset.stage1 is never reset

Commands::

   python3 model/generate_cases.py              # all runs; only registers changed
   python3 model/generate_cases.py registers
   python3 model/selftest.py                    # selftest: pass
   signoff run signoff/manapouri.toml -j 4 --only lock,design,bench,coverage,mutants --out /var/cache/wt_mutant-so

Not checked
-----------

* The argument for survivor 17 was not checked by a formal proof. The check's
  own proof gave no answer within its time.
* The probe cases of survivor 95 and the forced-bit rendering of the model
  were run from scratch copies and are not kept.
* Gate-level simulation and ``make ci`` were not run.
