Analyses of the r06 layout: IR maps, power, scan, and moved straps
==================================================================

We ran the new analysis targets (flow/analyses.mk) and the sign-off's IR check
with moved feed points on the layout of run r06 (commit 658a962), whose final
DEF has sha256 7c4296d3. Nothing of the layout was rebuilt.

Inputs
------

The sign-off folder handed over as that of r06 (build/handoff-dev/signoff_r06)
turned out to be the sign-off of r05. Its report names the DEF 16d26bd8, 27,837
placed cells and a die 1,960.8 um wide, where the r06 DEF has 27,927 cells and
is 1,961.28 um wide. ``make power-summary`` on it stops for that reason::

    power summary: FAIL, the sign-off in build/handoff-dev/signoff_r06 was run on
    another layout (DEF sha256 16d26bd8315c), not on build/handoff-dev/final/ssu.def (7c4296d350c7)

The figures below therefore come from the sign-off folder of the r06 run itself
(build/signoff_runs/full5, SIGNOFF PASS, DEF 7c4296d3), with
``BUILD=build/handoff-dev SIGNOFF_OUT=build/signoff_runs/full5``. The stitch order
file of r06 no longer exists, because the next layout build rewrote
build/ssu/scan_chains.txt.

IR maps
-------

``make ir-maps`` draws the map of each rail from the sign-off's ir/NET.voltage.csv
in bins of 10 um, marks the feed points and the worst pin, and stops if the worst
drop in the file differs from the report's. Both pictures are 14 kB.

==== ======== ======= ======= ======== ================================
net  worst    worst   p99     mean     worst pin
     (mV)     (%)     (mV)    (mV)
==== ======== ======= ======= ======== ================================
VDD  2.816    0.235   2.423   1.049    clkbuf_2_0__f__00519_ (1141, 695)
VSS  2.641    0.220   2.401   1.042    _35944_ (800, 502)
==== ======== ======= ======= ======== ================================

The drop is highest in the centre column level with the upper banks, between the
two strap heights, and lowest in the north-west corner over the intake.

Moved straps
------------

Each case ran ``signoff run build/integ/cases/CASE.toml --only ir --out
build/integ/ir_CASE``, a copy of signoff/ssu.toml that reads the r06 files and
includes a scratch copy of signoff/ssu.power.toml with the strap heights
changed. Each run took about three minutes, activity and power included. The
case with the assumed heights gave 0.23467% and 0.22008%, the figures of the r06
sign-off itself, so the scratch configuration measures the same thing. The
table of all nine cases is in LEIPZIG-SSU integration notes, section Power. In
short, two pairs anywhere from the edges to 300 um inside the assumed heights
keep the worse rail between 0.235% and 0.352%, three pairs halve it, and a
single pair near one end gives up to 0.958%, against the limit of 3%.

Power
-----

``make power-summary`` reads the sign-off's power/instances.tsv and charges every
cell without a unit in its name to the units whose named cells it feeds. On the
workload (mode ``hr``, typical corner, 16.25 us) the block draws 63.97 mW:

============================== ============== ============
part                           mW             share
============================== ============== ============
SRAM macros                    23.364         36.5%
clock tree buffers             10.165         15.9%
packer                         6.362          9.9%
cone table                     4.727          7.4%
scheduler                      2.371          3.7%
engines, each                  2.295 to 2.331 3.6%
intake                         1.641          2.6%
dispatch                       1.539          2.4%
hit bus                        1.265          2.0%
banks without macros, each     0.584 to 0.680 0.9 to 1.1%
============================== ============== ============

The crossbar has no registers, so its cells are charged to the engines that it
feeds. The target then stops, as it must until the bench prints the engines'
gate-closed shares::

    power summary: FAIL, no 'workload: engine N gate closed' line in
    build/signoff_runs/full5/bench/run.test=workload.log

Scan
----

``make scan-figures`` traces every chain in the final netlist from ``scan_in``
through buffers, inverters and delay cells to ``scan_out`` and compares the order
with the stitch order file, which it reads and checks as the scan flush test does. With BUILD=build/handoff-dev it stops on the missing
chain file. Against build/ssu/scan_chains.txt of the later layout it stops at
the first flop of chain 0, as it should. The figures of r06 were taken with the
traced order as the chain file, so for r06 the comparison with the stitch order
was not made. There are 8 chains of 330 to 654 flops, with 4,583 of the 4,597
flops (99.70%) on a chain, and the 14 clock-mux flops off them.

Checks on bad inputs
--------------------

``make analyses-bad`` runs each script on a broken copy of its inputs::

    analyses bad: ir_line fails as it must: ir map: FAIL, .../VDD.voltage.csv:100: line not understood
    analyses bad: ir_missing fails as it must: ir map: FAIL, missing input .../VSS.voltage.csv
    analyses bad: ir_report fails as it must: ir map: FAIL, VDD: worst drop in the voltage file is 0.23467 %, the report gives 10.23467 %
    analyses bad: power_none fails as it must: power summary: FAIL, no 'workload: engine N gate closed' line in ...
    analyses bad: power_line fails as it must: power summary: FAIL, ...:31: line not understood: workload: engine 2 gate closed about half of 4000 core cycles
    analyses bad: power_engines fails as it must: power summary: FAIL, the bench log gives engines [0], the netlist has engines [0, 1, 2, 3]
    analyses bad: power_layout fails as it must: power summary: FAIL, the sign-off in ... was run on another layout ...
    analyses bad: power_good passes as it must
    analyses bad: scan_missing fails as it must: scan figures: FAIL, missing input .../no_chains.txt
    analyses bad: scan_same passes as it must
    analyses bad: scan_swapped fails as it must: scan figures: FAIL, chain 0 differs from the chain file at position 9 ...
    analyses bad: scan_header fails as it must: chain 0: 330 flops listed, header says 9330
    analyses bad: 12 passed, 0 failed

Not run
-------

* No layout on the fixed outline (1,962.72 x 1,232.28 um) has been analysed yet.
* The gate-closed shares are not in any sign-off folder yet, so the power summary
  has not passed on a real bench log, only on a copy with four lines added.
* A VDD strap and its VSS strap a strap width apart were not run.
