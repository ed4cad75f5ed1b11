r18: release 3.0, both levels from a clean checkout
===================================================

A clean checkout of commit abd9883 with an empty build folder ran ``make
signoff`` on the development machine, then ``signoff run --release`` on
``ssu``, ``ssu_idle`` and ``ssu512``. ``make signoff`` built and signed off
``ssu`` (both configurations, with every own check and analysis), then
``ssu512`` likewise, and ended with ``check-ssu-frozen``.

Verdicts
--------

::

    SIGNOFF PASS ssu: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS ssu_idle: 30 passed; not applicable: frozen, rebuilt, levels, faults
    signoff: ssu: 0 steps failed
    SIGNOFF PASS ssu512: 30 passed; not applicable: frozen, rebuilt, levels, faults
    signoff: ssu512: 0 steps failed
    frozen: PASS, build/ssu/final/ssu.def equals release 2.1's final DEF (84a5726c6c778ea55726b1b23aec95f5242b459960ea3f719de38564c63faee4)
    signoff: 0 steps failed

============ ================= ==================== ==============
run          sign-off          ``--release``        time
============ ================= ==================== ==============
``ssu``      SIGNOFF PASS, 30  SIGNOFF PASS         424 s
``ssu_idle`` SIGNOFF PASS, 30  SIGNOFF PASS         522 s
``ssu512``   SIGNOFF PASS, 30  SIGNOFF PASS         471 s   
============ ================= ==================== ==============

``make signoff`` took 112 min 36 s for both levels (8 threads a layout run). The record check passed on
all three configurations, ``ssu512``'s against the figures that r17 recorded.

Layouts
-------

============ ========================================= =========================
level        final DEF sha256                          GDS sha256
============ ========================================= =========================
``ssu``      84a5726c..., release 2.1's                9c23d15c..., release 2.1's
``ssu512``   fe38c200..., the development layout of    351dd3d9..., as in r17
             r17
============ ========================================= =========================

Every figure of ``ssu`` repeats release 2.1's (run r14), and every figure of
``ssu512`` repeats r17's: setup +0.184 ns and hold +0.080 ns, power 64.58 mW on
the workload (macros 31.00 mW), IR drop 0.364%, 20,738 synthesized and 27,817
placed cells, 526,486 um2 of cells on a die of 3,235,061 um2, coverage 100% and
100%, mutants 96.7% and 90%, DRC 0. The derivative's own checks gave the
figures of r17 again (read leads, skew, insertion, phases, requirement 8,
floorplan, pins, scan, hand-off read-back).

Not run here: the stricter antenna deck on the GDS outside ``make signoff``
beyond ``check-antenna-strict``, and the hand-off views in a chip top.
