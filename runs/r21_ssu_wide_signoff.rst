r21: ssu_wide routed, signed off on the development machine
===========================================================

The routed layout of ``ssu_wide`` was built from run r19's placement with the
tree stage of run r20 (stage scripts of commit c7f2852) by ``make LEVEL=ssu_wide
gds``, 8 threads, in 3 min 29 s from the placed layout. Final DEF sha256
1262066f, GDS a3682254. The sign-off ran four times on it: once per
configuration before the figures were recorded, and once per configuration with
``--record``, which wrote the rows of runs/signoff.csv committed in 15c04a9.
The own checks ran in the level's build folder, one after the other.

Routing and ECO
---------------

Global routing ends with three gcell edges over their adjusted capacity by
three tracks in all, each with free tracks (the route stage's rule), and 26% of
the resources used. The router's first pass found 176
antenna violations, the repair left one and then none, and detailed routing
ends with 0 violations. The ECO stage, on the extracted wires of every mode and
corner, added 43 cells, resized 16 and rerouted 109 nets:

::

    scene      setup_wns setup_tns  hold_wns  hold_tns   setup_wns setup_tns  hold_wns  hold_tns
    hr_slow        0.394     0.000     0.081     0.000       0.394     0.000     0.141     0.000
    hr_fast        2.357     0.000     0.057     0.000       2.357     0.000     0.079     0.000
    shift_fast     4.917     0.000     0.084     0.000       4.916     0.000     0.092     0.000

Sign-off
--------

::

    SIGNOFF PASS ssu_wide: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS ssu_wide_idle: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The first run of each configuration, before the record, passed every check
but ``record``, which found no row of the configuration in runs/signoff.csv.
A whole run took 17 min.

========================================= ================= =====================
figure                                    limit             r21
========================================= ================= =====================
power on the workload, hr, typical        <= 57.0 mW        56.19 mW (macros
                                                            23.36, clock 10.25)
power on the idle window, 400 to 1,900 ns <= 27.67 mW       24.22 mW
setup slack, hr, slow                     >= 0              +0.427 ns
hold slack, worst mode and corner         >= 0              +0.078 ns (hr, lr fast)
hold slack in shift                       >= 0              +0.100 ns (fast)
clock slew at the registers, typical      <= 150 ps         52 ps
static IR drop, VDD and VSS               <= 3%             0.175%, 0.207%
die height                                <= 1,000 um       997.92 um
die area                                  <= 2,430,000 um2  2,374,890 um2
cells, synthesized and placed             <= 56,000         20,657 and 27,470
========================================= ================= =====================

Own checks
----------

All passed. The figures at ``hr``:

======================================== ================ ===========================
check                                    limit            r21
======================================== ================ ===========================
clock skew, core and clk_bx, slow        <= 0.6 ns        0.320 ns, 0.171 ns
insertion delay from the pin, slow       <= 2.7 ns        2.138 ns
latency at ``frm_*``, lr against hr      <= 150 ps        19 ps slow, 8 ps fast
shortest phase at every core clock pin   >= 3.615 ns      3.6239 ns slow, 3.6306 fast
spread of the high phase, slow           stage stop 30 ps 14.7 ps at the stage, 14.7
                                                          routed
requirement 8, synthesized netlist       >= 3.615 ns      3.6330 ns
requirement 8, routed, slow and fast     >= 3.615 ns      3.6245 ns, 3.6324 ns
rate switch                              <= 8 clk_lr      5.50 cycles
strict antenna check                     0 markers        0 of 31 rules
======================================== ================ ===========================

The worst phase is a result-queue register, ``u_packer.queue_stubs_q[720]``.
Also passed: check-netlist-same with its bad case, equivalence of the placed
netlist with the RTL (13 s), check-req8-bad, the four-state reset check, the
scan flush of the eight chains (330, 331 and 6 x 653 or 654 flops), the macro
input check, check-clock-tree-bad, check-clock-phases-bad, check-duty and its
bad case, check-pins and its bad case, the hand-off read-back (15 items),
check-gates (12 runs), check-floorplan (34 passed) and its bad cases, and
frm-ready-path. The analyses ir-maps and power-summary read a sign-off folder
named after the level, which the development runs did not write, and were not
run here.

Power at the tree stage
-----------------------

``make LEVEL=ssu_wide stage-power`` on the tree stage's database reads 50.80 mW
(sequential 10.90, combinational 5.96, clock 10.60, macros 23.40), and the same
target on ``ssu``'s gives 50.20 mW (clock 10.00). The sign-off's figures on the
routed layouts are 56.19 and 55.80 mW, so the stage figure foretold 0.60 mW
more than ``ssu`` where the sign-off found 0.39 mW more (review row W10).

.. image:: r21_ssu_wide_units.png
