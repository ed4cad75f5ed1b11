Analyses of the release layout: IR maps, power, scan, and moved straps
======================================================================

The analyses below are those of the release run r08 (commit 71ece41), whose final
DEF has sha256 98f285a9, the layout of run r07. ``make signoff`` ran them after
the sign-off command, from its folder build/signoff/ssu (SIGNOFF PASS) and the
final netlist, and rebuilt nothing for them. The commands are those of the make
log of r08.

IR maps
-------

::

    /opt/eda/bin/python3 -B flow/ir_map.py build/signoff/ssu build/ssu/analyses ""

``make ir-maps`` draws the map of each rail from the sign-off's
ir/NET.voltage.csv in bins of 10 um, marks the feed points and the worst pin,
and stops if the worst drop in the file differs from the report's. The two
pictures (about 14 kB each) are committed as r08_ir_VDD.png and
r08_ir_VSS.png.

==== ======== ======= ======= ======== ===== ================================
net  worst    worst   p99     mean     feeds worst pin
     (mV)     (%)     (mV)    (mV)
==== ======== ======= ======= ======== ===== ================================
VDD  2.964    0.247   2.552   1.075    52    _29386_ (1085.3, 464.4)
VSS  2.948    0.246   2.558   1.069    52    clkbuf_6_17__f__00519_ (781.4, 612.7)
==== ======== ======= ======= ======== ===== ================================

.. image:: r08_ir_VDD.png

.. image:: r08_ir_VSS.png

The drop is highest in the centre column level with the upper banks (y = 370 to
720 um), between the two strap heights, and lowest over the intake in the
north-west corner and along the straps themselves. The white patch at the
top of the centre column is the partial blockage over the east column's corner,
which holds almost no cells.

Moved straps
------------

Each case ran ``signoff run CASE.toml --only ir -j 4 --out ir_CASE`` from a copy
of the release checkout, with a copy of signoff/ssu.toml that includes a scratch
copy of signoff/ssu.power.toml with the strap heights changed, at most three at
a time. Each run took three to four minutes, activity and power included. The
case with the assumed heights gave 0.247% and 0.24567%, the figures of the r08
sign-off itself, so the scratch configuration measures the same thing. The table of all nine cases is in LEIPZIG-SSU integration notes,
section Power. In short, two pairs anywhere from the edges to 300 um inside the
assumed heights keep the worse rail between 0.247% and 0.366%, three pairs halve
it, and a single pair near one end gives up to 1.005%, against the limit of 3%.

The cases are those run on the r06 layout, except that the pair at the edges and
the single pair over the middle follow the fixed outline (1,212.28 and 616.14 um
instead of 1,216 and 618 um). They rank as they did there, and the worse rail of
every case is 4 to 8% higher than on r06 (0.119% to 0.958% there), with the
workload power at 66.65 mW instead of 63.97 mW.

Power
-----

::

    tests/gates/gates.sh rtl build/checks/gates build/ssu/analyses/gate_shares.txt
    python3 -B flow/power_summary.py build/signoff/ssu build/ssu/final/ssu.v build/ssu/final/ssu.def \
        build/ssu/analyses/gate_shares.txt build/ssu/analyses/power_summary.txt ""

``make power-summary`` reads the sign-off's power/instances.tsv and charges every
cell without a unit in its name to the units whose named cells it feeds. On the
workload (mode ``hr``, typical corner, 16.25 us) the block draws 66.65 mW:

============================== ============== ============
part                           mW             share
============================== ============== ============
SRAM macros                    23.364         35.1%
clock tree buffers             12.576         18.9%
packer                         6.390          9.6%
cone table                     4.710          7.1%
engines, each                  2.307 to 2.356 3.5%
scheduler                      2.335          3.5%
intake                         1.604          2.4%
dispatch                       1.590          2.4%
hit bus                        1.262          1.9%
banks without macros, each     0.590 to 0.692 0.9 to 1.0%
packet receiver                0.407          0.6%
============================== ============== ============

By kind of cell, the registers take 25.366 mW, the clock network 12.627 mW and
the combinational cells 5.295 mW, and leakage is 0.008 mW. The crossbar has no
registers, so its cells are charged to the engines that it feeds.

The sign-off's bench cannot see the engines' clock gates, so the gate-closed
shares come from ``make check-gates``, which runs the RTL workload test in the
simulator and writes build/ssu/analyses/gate_shares.txt. Every engine's gate was
closed for 17.6% of the 2,209 core cycles of that run:

====== ======== =========== ===========
engine mW       gate closed core cycles
====== ======== =========== ===========
0      2.327    17.6%       2,209
1      2.332    17.6%       2,209
2      2.356    17.6%       2,209
3      2.307    17.6%       2,209
====== ======== =========== ===========

Scan
----

::

    python3 -B flow/scan_figures.py build/ssu/final/ssu.v build/ssu/scan_chains.txt \
        build/ssu/analyses/scan_figures.txt ""

``make scan-figures`` traces every chain in the final netlist from ``scan_in``
through buffers, inverters and delay cells to ``scan_out`` and compares the order
with the stitch order file, which it reads and checks as the scan flush test
does. In r08 the traced order is the same as that of build/ssu/scan_chains.txt.

===== ====== ========= =============================================================
chain flops  inverters largest units (flops)
===== ====== ========= =============================================================
0     330    8         intake 200, hit bus first stage 128, bx reset synchronizer 2
1     331    0         intake 203, hit bus second stage 128
2     653    0         cone table 228, scheduler 201, engine 0 78, bank 0 73
3     654    4         dispatch 193, engine 3 113, engine 2 105, engine 1 101
4     654    12        engine 3 230, engine 1 146, engine 2 142, cone table 65
5     653    26        engine 0 188, packer 175, engine 2 104, bank 2 73
6     654    0         packer 652, packet receiver 1, engine 1 1
7     654    10        cone table 435, packer 115, engine 1 93, packet receiver 9
===== ====== ========= =============================================================

The netlist has 4,641 flops. 4,583 of the design's 4,597 (99.70%) are on a chain.
The 14 clock-mux flops and the 44 spare flops are off the chains, and the spares'
scan inputs are tied.

Checks on bad inputs
--------------------

``make signoff`` does not run ``make analyses-bad``. We ran it once in a copy of
the release checkout, on the r08 sign-off folder and netlist, and each script
failed on its broken input::

    analyses bad: ir_line fails as it must: ir map: FAIL, .../VDD.voltage.csv:100: line not understood: [...]
    analyses bad: ir_missing fails as it must: ir map: FAIL, missing input .../VSS.voltage.csv
    analyses bad: ir_report fails as it must: ir map: FAIL, VDD: worst drop in the voltage file is 0.24700 %, the report gives 10.247 %
    analyses bad: power_missing fails as it must: power summary: FAIL, missing input .../gate_shares.txt
    analyses bad: power_none fails as it must: power summary: FAIL, no 'workload: engine N gate closed' line in .../gate_shares.txt
    analyses bad: power_line fails as it must: power summary: FAIL, .../gate_shares.txt:5: line not understood: workload: engine 2 gate closed about half of 4000 core cycles
    analyses bad: power_engines fails as it must: power summary: FAIL, .../gate_shares.txt gives engines [0], the netlist has engines [0, 1, 2, 3]
    analyses bad: power_layout fails as it must: power summary: FAIL, the sign-off in .../power_layout was run on another layout (DEF sha256 98f285a9d68f), not on .../ssu.v (ffef09790a6e)
    analyses bad: power_good passes as it must
    analyses bad: scan_missing fails as it must: scan figures: FAIL, missing input .../no_chains.txt
    analyses bad: scan_same passes as it must
    analyses bad: scan_swapped fails as it must: scan figures: FAIL, chain 0 differs from the chain file at position 9 (...)
    analyses bad: scan_header fails as it must: chain 0: 330 flops listed, header says 9330
    analyses bad: 13 passed, 0 failed

Not run
-------

* A VDD strap and its VSS strap a strap width apart were not run. Every case puts
  the two at the same height.
* The power figure has no glitch power, because the activity comes from a run
  without cell delays, as the sign-off notes. The gate-closed shares are those
  of the RTL run, not of the gate-level one.
