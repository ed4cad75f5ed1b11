r06: requirement 8 on the routed tree, and the final sign-off
=============================================================

The requirement 8 simulation, run for the first time on the routed netlist of
r05 with its extracted wires at the slow corner, failed: the high phase of
``clk_hr`` at the core registers was 3.597 ns against 3.6 ns, in every cycle
and not only in a switch. The scan clock mux ended in a buffer that rises
about 20 ps slower than it falls, and the tree's buffers take another 30 ps off
the high phase. The mux's buffer was replaced by an inverter pair, whose rise
and fall differences cancel, so the mux cell's own widening of the high phase
offsets the tree (RTL change of commit 1663d79, named after the failing check).

Two sign-off runs on the rebuilt layout then failed one item each, ``rst_bx_n``
meeting its synchronizer with no buffer: ``buffer_ports`` leaves the reset pin
out, and when it was buffered by hand, timing repair moved the synchronizer back
onto the pin. The four reset and test pins now get their buffer by hand and
their nets are closed to later repair. Closing every port net instead gave a
global route one track over in the engines, so only these four are closed.

=========================================== =============== ===============
figure                                      r05             r06
=========================================== =============== ===============
shortest phase, routed netlist, slow (ns)   3.597           3.601
shortest phase, routed netlist, fast (ns)   3.624           3.622
shortest phase, synthesized netlist (ns)    3.629           3.621
setup slack, hr, slow (ns)                  0.880           0.871
hold slack, worst (ns)                      0.065           0.077
skew, core and clk_bx trees (ns)            0.300, 0.188    0.213, 0.173
insertion delay, most (ns)                  1.949           1.935
IR drop, worst rail                         0.226%          0.235%
placed cells                                27,837          27,927
=========================================== =============== ===============

The sign-off run of layout commit 658a962 (``signoff run signoff/ssu.toml --record``):

::

    PASS  slack        60 of 60 items passed
    PASS  electrical   28 of 28 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          10 of 10 items passed
    SIGNOFF PASS ssu: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. image:: r06_final.png

The routed phase margin is thin: 1 ps at the slow corner, at the clock pin of
``pkt_ready_q``, whose leaf buffers narrow the high phase more than the
others. Requirement 8 asks for the synthesized netlist, where the margin is
21 ps, and the routed check is ours. A tree built of inverters, or leaf buffers
chosen for matched rise and fall, would widen it; neither was tried.

A clean clone of commit 9d4292f ran ``make signoff`` from an empty build folder:
SIGNOFF PASS, the record check 19 of 19 against runs/signoff.csv, and every own
check passed, requirement 8 on the routed netlist included.
