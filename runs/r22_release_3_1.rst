r22: release 3.1, three levels from a clean checkout
====================================================

A clean checkout of commit 15c04a9 with an empty build folder ran ``make
signoff`` on the development machine: ``ssu`` (both configurations, with every
own check and analysis), then ``ssu512``, then ``ssu_wide`` (both
configurations), one after the other, ending with ``check-ssu-frozen`` and
``check-ssu512-frozen``. ``signoff run --release`` ran on each configuration as
soon as ``make signoff`` had signed it off, beside the rest of that run.

Verdicts
--------

::

    SIGNOFF PASS ssu: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS ssu_idle: 30 passed; not applicable: frozen, rebuilt, levels, faults
    signoff: ssu: 0 steps failed
    SIGNOFF PASS ssu512: 30 passed; not applicable: frozen, rebuilt, levels, faults
    signoff: ssu512: 0 steps failed
    SIGNOFF PASS ssu_wide: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS ssu_wide_idle: 30 passed; not applicable: frozen, rebuilt, levels, faults
    signoff: ssu_wide: 0 steps failed
    frozen: PASS, build/ssu/final/ssu.def equals the release 2.1 final DEF of ssu (commit 388b3c6, run r14) (84a5726c...)
    frozen: PASS, build/ssu512/final/ssu.def equals the release 3.0 final DEF of ssu512 (commit abd9883, run r18) (fe38c200...)
    signoff: 0 steps failed

================= ================= ==================== ==============
configuration     sign-off          ``--release``        time
================= ================= ==================== ==============
``ssu``           SIGNOFF PASS, 30  SIGNOFF PASS         406 s
``ssu_idle``      SIGNOFF PASS, 30  SIGNOFF PASS         434 s
``ssu512``        SIGNOFF PASS, 30  SIGNOFF PASS         469 s
``ssu_wide``      SIGNOFF PASS, 30  SIGNOFF PASS         528 s
``ssu_wide_idle`` SIGNOFF PASS, 30  SIGNOFF PASS         447 s
================= ================= ==================== ==============

``make signoff`` took 152 min 42 s for the three levels (8 threads a layout
run), with the ``--release`` runs beside it from its 66th minute on. The record
check passed on all five configurations, ``ssu_wide``'s against the figures
that r21 recorded.

Layouts
-------

============ ========================================= =========================
level        final DEF sha256                          GDS sha256
============ ========================================= =========================
``ssu``      84a5726c..., release 2.1's                9c23d15c..., release 2.1's
``ssu512``   fe38c200..., release 3.0's                351dd3d9..., release 3.0's
``ssu_wide`` 1262066f..., the development layout of    a3682254..., as in r21
             r21
============ ========================================= =========================

``ssu_wide``'s synthesized netlist passed ``check-netlist-same`` (sha256
3d0dc4ae, ``ssu``'s) and its bad case. Every figure of ``ssu`` repeats release
2.1's (run r14), every figure of ``ssu512`` release 3.0's (run r18), and every
figure of ``ssu_wide`` r21's: power 56.187 mW on the workload and 24.215 mW on
the idle window, setup +0.427 ns and hold +0.078 ns, 20,657 synthesized
cells, cell area 522,277 um2 on a die of 2,379.84 x 997.92 um; its own checks
gave insertion 2.138 ns, skew 0.320 ns, ``frm_*`` latency between modes 19 and
8 ps, worst phase 3.6239 ns (slow) and 3.6306 ns (fast), requirement 8 at
3.6330 ns synthesized and 3.6245 and 3.6324 ns routed, switch 5.50 ``clk_lr``
cycles, floorplan 34 passed, hand-off read-back 15 passed, strict antenna check
0 markers, and 50.80 mW at the tree stage (``make stage-power``). The bad cases
of the requirement 8 runs, clock tree, phases, duty, pins and netlist failed as
they must.

Not run here: the hand-off views in a chip top, and ``make -j`` on
``make signoff``.
