r07: fixed outline, spare cells, ECO stage and the thin margins
===============================================================

The layout of r06 was rebuilt with the outline fixed at the 52% derivation, spare
cells, a scripted ECO stage on the routed database and a clock tree of matched
cells (``make final gds handoff``, then ``signoff run signoff/ssu.toml --record``,
flow of commit 5b7aafb). This record gives the runs that decided each change.

Outline
-------

The die is no longer sized from each synthesis. The core is 4,047 sites by 322
rows (1,942.56 x 1,217.16 um), as derived in r02, with margins of 10.08 um east
and west and 7.56 um north and south. With r06's margin of 11.34 um at the north
and south edges the die would have been 2,433,440 um2, over the limits' new goal
of 2,430,000 um2, so the margin was cut by one row. The die is 2,418,619 um2, and
the floorplan reports 51.77% starting utilization on the current synthesis.

The first global route of the fixed outline overflowed by 1 track, at the
top-west corner of the east macro column (1188, 712 um), and by 4 once the spare
cells were in:

::

    Metal2   145433   54929   37.77%   0 / 1 / 3
    Metal4   347565   78726   22.65%   0 / 1 / 1
    Tightest area (1080.0, 806.4) (1108.8, 835.2) um: 91% of what detailed routing can fill

Every overflowing cell lay within 100 um of that corner, on upright tracks, with
the engines' ``evaluated_q`` and ``kept_q`` nets on their way to the packer above
the east column. Two trials were judged at global route: Metal2's adjustment at
0.6 instead of 0.65, and a partial blockage of 50% over the corner (100 um west
of and below it, 130 um above it, 20 um over the column). Both routed with no
overflow. We kept the blockage, which acts at the cause and left the tightest
spot at 85% instead of 92%, and the adjustment stays. Placement leaves the
blocked area almost empty rather than half full (the white patch at the top of
the centre column in the picture below), about 0.03 mm2 that the centre column
can spare at 48% density.

Spare cells
-----------

22 groups of 13 cells stand on a 200 um grid over the standard-cell area, with
4 tie cells each (374 cells, 44 of them flops), as the specification lists them.
The first sign-off failed ``structure`` (44 undriven clock pins, since the flops'
clock pins are of the clock type and were left out of the tie net) and then
``constrained`` (44 register clock pins with no clock, tied low):

::

    fail undriven: 44 undriven nets and pins not listed under [[allow]] what = "undriven": spare_0_11.CLK, ...
    fail clock/hr: 44 register clock pins have no clock: spare_0_11/CLK, spare_0_12/CLK, ...

The flops now hang, after the tree is built, on the nearest leaf that drives
flops alone. Hung on any leaf with room, 26 of them reached leaves far away or
leaves of the macros and the clock gates, which broke the sign-off's clock-pin
slew at the typical corner (269 ps against 150) and our own skew check (0.849 ns
against 0.6, the spares arriving 0.6 ns early on the macros' leaves). With leaves
of 7 sinks, which leaves room on every leaf for a spare or a later register, and
only flop leaves taken, both pass.

ECO stage
---------

``flow/eco.tcl`` runs on the routed database in every build. It loads the three
modes at both corners, extracts the wires, repairs slew, capacitance, fanout,
setup and hold (to a 0.03 ns margin), legalizes only the changed cells, reroutes
their nets and reports. On this layout nothing missed before it ran; it still
added 17 cells and resized 4 (repair of slew and one hold buffer), and rerouted
25 nets:

::

    cells added 17, removed 0, resized 4, moved 0; nets rerouted 25
    electrical violations before 0, after 0
    scene      setup_wns setup_tns  hold_wns  hold_tns   setup_wns setup_tns  hold_wns  hold_tns
    hr_fast        2.542     0.000     0.078     0.000       2.542     0.000     0.083     0.000
    lr_fast        5.930     0.000     0.077     0.000       5.930     0.000     0.083     0.000

Clock phase
-----------

In r06 the routed requirement 8 check passed by 1 ps at the slow corner, at
``pkt_ready_q``. The tree was built mostly of ``sg13g2_buf_4``, whose rise at the
slow corner is 21 ps slower than its fall at no load and 35 ps at 94 fF, so
every stage narrowed the high phase. The larger buffers and the inverters are
matched within a few ps. The tree is now built without ``sg13g2_buf_4``, and the
phase at the registers observed lies within 9 ps of the phase at the scan mux output. The
shortest phase is now the low phase set by the scan mux itself, whose inverter
pair of r06 widens the high phase. A root buffer of ``sg13g2_buf_8`` instead of
the builder's choice was tried once and broke the simulation (no phase measured,
width violations in the engine clock gates); it was not kept and not analysed
further.

============================================ ============ ============
figure (check-req8-routed, check-req8)       r06          r07
============================================ ============ ============
shortest phase, routed netlist, slow (ns)    3.601        3.613
shortest phase, routed netlist, fast (ns)    3.622        3.624
shortest phase, synthesized netlist (ns)     3.621        3.621
rate switch time (clk_lr cycles)             5.49         5.49
============================================ ============ ============

The margin at the slow corner is 13 ps, against about 4 ps of change between
the extractions of r05 and r06.

Hold
----

The worst hold slack, +0.083 ns at the fast corner, is the same in ``hr`` and
``lr``: the intake's write-data registers into an SRAM's ``A_DIN``
(``u_intake.wr_data[214]`` to ``g_bank[3].u_bank.u_sram_low``), on the clk_bx
tree, against the macro's hold time of 0.373 ns. Neither the shared core tree
nor the mode sets it, since the clk_bx tree and its paths are the same in every
mode. In ``shift`` the worst is +0.105 ns, inside the clock mux
(``u_sync_sel_hr.stage2_q`` to ``hr_on_q``), with the shift paths next at about
0.104 ns. Both are set by the hold repair's margin of 0.1 ns on estimated wires,
less what the sign-off's extraction takes off, and not by skew between the modes.

Hit-bus band
------------

After global route 883 nets cross the south edge of the hit-bus band at
y = 719.09 um (618 unnamed logic and buffers, 201 engine nets, 39 clock nets, 16
from the packer and a few others), against 2,154 upright tracks on Metal2 and
Metal4 beside the macro columns, of which the global route leaves 1,292 free.
The count comes from ``flow/band_count.tcl`` in the route stage
(reports/route_band.rpt).

Results
-------

=========================================== =============== ===============
figure                                      r06             r07
=========================================== =============== ===============
die (um2)                                   2,424,264       2,418,619
setup slack, hr, slow (ns)                  0.871           0.929
hold slack, worst (ns)                      0.077           0.083
clock skew, core and clk_bx, slow (ns)      0.213, 0.173    0.271, 0.207
insertion delay, most (ns)                  1.935           1.968
latency at frm_*, lr - hr, slow / fast (ps) 9 / 4           9 / 5
IR drop, worst rail                         0.235%          0.247%
power on the workload (mW)                  64.0            66.65
standard cells, fill and spares apart       27,927          28,090
=========================================== =============== ===============

Power rose by 2.7 mW, most of it in the clock network (12.6 mW), from the larger
tree cells and the leaves of 7 sinks. The sign-off run:

::

    PASS  slack        60 of 60 items passed, 97 s
    PASS  clocks       21 of 21 items passed, 161 s
    PASS  drc          3 of 3 items passed, 867 s
    PASS  goals        3 of 3 items passed, 0 s
    SIGNOFF PASS ssu: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. image:: r07_units.png

The picture is ``make picture-units`` on the placed layout: registers carry
their unit's name, and each unnamed cell takes the unit of the registers that
its output reaches.
