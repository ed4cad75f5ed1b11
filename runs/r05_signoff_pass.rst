r05: sign-off passes
====================

Layout of commit 2e788ab (port buffers) and the sign-off configuration with the
crossings, the inserted scan and the IR feed points, rebuilt with ``make place
cts route final gds`` and judged with ``signoff run signoff/ssu.toml --record``.

::

    PASS  slack        60 of 60 items passed
    PASS  electrical   28 of 28 items passed
    PASS  crossings    7 of 7 items passed
    PASS  equiv        6 of 6 items passed
    PASS  rtl          6 of 6 items passed
    PASS  ir           2 of 2 items passed
    PASS  lvs          10 of 10 items passed
    PASS  drc          3 of 3 items passed
    SIGNOFF PASS ssu: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. image:: r05_final.png

=============================== ========= ========= =========
figure                          hr        lr        shift
=============================== ========= ========= =========
setup slack, slow (ns)          0.880     4.537     2.812
setup slack, fast (ns)          2.629     6.021     5.385
hold slack, slow (ns)           0.144     0.144     0.311
hold slack, fast (ns)           0.065     0.065     0.101
=============================== ========= ========= =========

Other figures of the run: 27,837 placed cells (20,980 logic cells), utilization
54.5%, 2,496,873 um of signal wire with none on TopMetal1 or TopMetal2, power
64.1 mW on the workload (macros 23.4 mW), IR drop 0.217% on VDD and 0.226% on
VSS against 3%, clock slew 57 ps at the register clock pins.

The project's own checks on the same layout and netlists all passed: clock
figures (core skew 0.300 ns, clk_bx 0.188 ns, insertion at most 1.949 ns, hr
against lr at the ``frm_*`` registers -11 ps slow and -4 ps fast), requirement 8
(shortest phase 3.629 ns, longest switch 5.49 ``clk_lr`` cycles, on the
synthesized netlist with ideal clock trees), the four-state reset check, the
scan flush on the routed netlist (eight chains), the macro input registers and
the floorplan rules.

A clean clone of commit ff844b0 ran ``make signoff`` from an empty build folder in 19
minutes 42 seconds on 15 cores: the same SIGNOFF PASS, the sign-off's record
check 19 of 19 (every main figure within 2% of runs/signoff.csv), and every own
check passed.
