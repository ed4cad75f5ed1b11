r10: revision C baseline, and release 1.1 measured on the idle window
=====================================================================

Revision C starts from the sources with revision B's lock folded in (commit
e77e5eb) and no new clock gate. Before any gate was added, the flow ran once on
that RTL from a clean checkout, so that the gates' effect can be told apart from
that of a new build. Release 1.1 itself was measured once on the idle window,
from a clean build of 4c214f1.

Baseline build
--------------

The first build, at commit 82325fb, stopped at global route:

::

    [INFO GRT-9010] 1 gcell edges exceed the adjusted capacity by 1 tracks; all have free tracks.
    violation type: Vertical congestion ... bbox = (1000.8000, 489.6000) - (1008.0000, 496.8000)
    Error: route.tcl, 51 route: global route overflows by 1 tracks

The edge lies in the crossbar, where the read data turns up towards the engines.
Metal2 then kept 60% of its tracks instead of 65% (commit 5d299cd), and the next
build stopped the same way on one Metal3 edge where bank 3's read data enters
the centre column (1180.8, 511.2 um). Metal3 then kept 45% instead of 50%, and
the layer shares moved to a file of the route stage alone (commit f80692f). That
build routed with no overflow and reached GDS. A third stop of the same kind on
the gated netlist (r11) led to the rule that the route stage now applies: a few
tracks over the adjusted capacity pass when the router reports free tracks on
every such edge.

The baseline's figures, from ``signoff run signoff/ssu.toml --only
size,placement,power,slack,clocks,goals`` and the same configuration with the
idle window (a scratch copy of signoff/ssu_idle.toml in that checkout):

======================================== ============ ============
figure                                   release 1.1  baseline
======================================== ============ ============
synthesized cells (sign-off ``size``)    22,389       22,389
standard-cell area, final (um2)          523,950      525,070
setup slack, worst mode, slow (ns)       +0.929       +0.926
hold slack, worst mode, fast (ns)        +0.083       +0.082
power, workload (mW)                     66.653       64.751
power, idle window (mW)                  39.534       37.185
======================================== ============ ============

The baseline's own layout draws 1.9 mW less on the workload than release 1.1's,
all of it in the clock tree (12.63 against 10.53 mW), whose internal power fell
from 6.29 to 4.28 mW with 1,227 tree cells against 1,081. The function and the
cells of the logic are the same, so this is the new build's tree, not the lock.
The verdict of that run was FAIL on ``goals`` alone: 64.751 mW is over the new
limit of 57.0 mW, and ``--only`` leaves out the bench figures that the other
goals read.

Power by unit, mW, from ``flow/power_compare.py`` on the two runs:

======================= ========== ========== ========== ==========
unit                    workload              idle window
----------------------- --------------------- ---------------------
\                       release    baseline   release    baseline
                        1.1                   1.1
======================= ========== ========== ========== ==========
SRAM macros             23.364     23.364     10.891     10.891
clock tree              12.576     10.474     10.127     7.786
engines                 9.282      9.423      0.003      0.003
packer                  6.396      6.384      5.625      5.597
cone table              4.710      4.704      4.574      4.551
banks, logic            2.511      2.516      1.877      1.882
scheduler               2.358      2.370      1.612      1.601
intake                  1.605      1.622      1.572      1.587
dispatch                1.596      1.579      1.200      1.194
hit pipe                1.262      1.289      1.263      1.292
other                   0.993      1.026      0.790      0.801
total                   66.653     64.751     39.534     37.185
======================= ========== ========== ========== ==========

By kind on the workload: registers 25.367 and 25.294 mW, combinational 5.294
and 5.561, SRAM macros 23.364 and 23.364, clock tree 12.607 and 10.511, clock
gates 0.021 and 0.021. On the idle window the registers draw 17.15 mW of
release 1.1's 39.53, nearly all of it at their clock pins, since nothing loads:
the packer and the cone table take 10.2 mW, and their share of the clock tree
another 5.5 mW (3.05 and 2.41).

Release 1.1 on the idle window
------------------------------

Commit 4c214f1 was cloned into an empty folder with an empty build folder and
built with ``make cone-lock-gds cone-lock-synth`` (25 minutes). Its revision B
layout, build/cone_lock/final/ssu.def, hashes to sha256
227ef2b641cc8a718f4ba33851bc5d7522cb2cbed71fdbb2bfbeba1ae9159301, the released
one. A scratch copy of the idle configuration, pointed at that layout, was run
with ``--only power`` there, and ``signoff/ssu_cone_lock.toml --only power`` for
the workload:

::

    idle_r11      power_mw 39.534, internal 33.770, switching 5.756, leakage 0.008,
                  clock 10.166, sequential 17.152, combinational 1.325, macro 10.891,
                  workload_ns 1500
    workload_r11  power_mw 66.653, clock 12.627, sequential 25.367, combinational 5.295,
                  macro 23.364, workload_ns 16254.528

The window is 400 to 1,900 ns of the workload run (``test=workload``). A
monitor bound into the RTL saw the last configuration write taken at 313.8 ns,
the first map write at 359.1 ns and the first request packet at 1,971.8 ns; in
the window there are 60 map writes and no packet, request, dispatch, engine or
output activity. The idle goal of revision C is 0.7 x 39.534 = 27.67 mW. The
figures of both runs by unit and kind are kept in runs/power_release_1_1.csv
(``make power-release-1-1-record`` wrote it from copies of the two runs).

Release 1.1's engine gates
--------------------------

``check-clock-phases`` was run once on release 1.1's layout (the same DEF,
hand-off SPEF of that build), with the engine gates as the only kind. Phases
are late arrivals with the mode's 5% derate, in ns:

=============== ===================== =====================
mode, corner    engine flops (1,404)  ungated core flops
                high / low            (2,552) high / low
=============== ===================== =====================
hr, slow        3.618 / 3.618         3.653 / 3.605
hr, fast        3.629 / 3.630         3.649 / 3.618
lr, slow        7.250 / 7.259         7.285 / 7.247
lr, fast        7.264 / 7.268         7.283 / 7.257
=============== ===================== =====================

No phase at release 1.1's gated flops is under 3.6 ns, so nothing joins release
1.1's open list. The margin is 18 ps at the slow corner. The requirement 8
simulation with a probe behind an engine gate agreed: 3.607 ns on the
synthesized netlist, 3.618 ns routed at slow and 3.627 ns at fast, 56 of 56
passed in each.

Not run on the baseline: DRC, LVS, the bench on its netlists, the own checks.
