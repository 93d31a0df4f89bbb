R20: release runs of the fitted-wire layouts (not completed; release 1.2 not made)
=================================================================================

Record R20 was to make release 1.2 of both designs from one clean clone of one
commit, with the new layouts of record T3. It ran from commit 45003d8, cloned
into an empty folder with an empty build folder on 2026-12-23 (start 08:40:51
UTC), with version 1.6d of the sign-off command, in the order of record R19:

#. ``make build/pnr/final.gds build/synth/manapouri.v
   build/handoff/manapouri/pads.csv`` (08:42:20), then ``make eco-layout
   build/eco/synth/manapouri.v build/handoff/manapouri_eco/pads.csv``
   (08:43:58);
#. ``make signoff``, then ``make eco-signoff``, then ``make handoff``;
#. beside step 2: ``signoff run signoff/manapouri.toml -j 4 -D
   layout=build/pnr/final --release``, then ``signoff run
   signoff/manapouri_eco.toml -j 4 -D frozen=build/pnr/final --release``.

The ECO release run failed the electrical check on a fault of the ECO stage,
so ``make eco-signoff`` was stopped about 15 minutes into its run and ``make
handoff`` was not started. The fault is fixed in commit dee66c2 (record T3).
No clean-clone run of the fixed ECO, and no hand-off, was made before the
session ended, so release 1.2 is not made and release 1.1 (commit e49d11c,
record R19) stays the latest release.

Layouts
-------

As printed by ``md5sum`` after step 1::

    a16ddae07018da7f5eddcc27aa27c08f  build/pnr/final.def
    bb741c81891cce486fa308511fd469a5  build/eco/pnr/final.def

Both equal the layouts that record T3 measured in the working folder. The ECO
layout of commit dee66c2 differs (md5 fac1e8af, record T3).

Verdict lines
-------------

As printed::

    make signoff (exit 0, 71 minutes)
    SIGNOFF OPEN manapouri (not signed off): 30 passed; open: mutants; not applicable: frozen, levels, faults

    signoff run signoff/manapouri.toml --release (exit 1)
    SIGNOFF FAIL manapouri (not signed off): 30 passed; failed: mutants; not applicable: frozen, levels, faults

    signoff run signoff/manapouri_eco.toml --release (exit 1)
    SIGNOFF FAIL manapouri_eco (not signed off): 30 passed; failed: mutants, electrical; not applicable: levels, faults

The frozen design: ``make signoff`` ran the whole sign-off and then every
project check of ``make checks``, and all passed, so it exited 0. Its
``record`` row passed (17 of 17 items) against the figures that record T3
wrote to ``runs/signoff.csv``. Figures of that run: coverage 98.077% of lines
(1,071 of 1,092) and 97.263% of branches (462 of 475); DRC 863 KLayout rules
with density and 0 markers; LVS passed; static IR drop 0.253% on VDD and
0.119% on VSS; 27,872 cells without buffers and ties. Among the project
checks: the clock tree check passed (insertion 2.433 ns, skew 0.445 ns),
latency 9 register stages (8 clock edges after issue), utilization 52.5%,
idle power 14.6% (3.022 mW against 20.733 mW), and the scan shift of both
chains of 2,552 flops with 0 mismatches.

The ECO release run failed ``electrical`` on the fanout of one pin at every
mode and corner::

    fail fanout/func/slow_1p08V_125C: 1 pins over; worst u_core.u_coord.count[4]$_DFF_PN0_/Q 9 (at most 8)

The frozen net of ``u_coord.count[4]`` had 8 loads in the new layout, the
limit, and the ECO stage hung its tap buffer on it as a ninth. Commit dee66c2
moves one of such a net's own loads onto the tap; on the same frozen layout
the fixed ECO passed electrical, slack and clocks (record T3). The rest of
that run, ``record`` included (18 of 18 items), passed but ``mutants``.

Mutants
-------

Frozen (whole and release runs): 24 of 30 caught (80%, 3 others proved
equivalent) and 17 of 20 in control logic (85%), survivors 9, 12, 18, 20,
21 and 27, control 91, 95 and 108. ECO release run: 25 of 30 (83.3%, 4 others
proved equivalent), survivors 9, 12, 18, 20 and 21, control 91, 95 and 108.
These are the survivors and figures of records R17 to R19, on the same RTL and
bench, so the 'tool:' rows of the pending list stand as they are.

Not run
-------

``make eco-signoff`` (stopped), the ECO's project checks, ``make handoff``
for both designs, and every step for commit dee66c2 from a clean clone.
``make check-timing-correlation`` was not run either.
