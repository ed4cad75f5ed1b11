LEIPZIG-SSU integration notes
=============================

The block ``ssu`` is a flat strip between the pixel array and the uplink framer.
Its eight SRAM macros stand in two columns along the south edge, and its logic
fills the centre column and the band above the macros. The ports are defined in
LEIPZIG-SSU interface. These notes give what the chip top needs to place, power,
clock and time the block.

Figures that come from a layout name it. Most come from the layout of run r06
(commit 658a962), the last signed-off development layout, and will be replaced
by those of the release run. They are kept in tables to make that easy. The
outline below is fixed and holds for the release.

Outline
-------

The outline is fixed at the chip's floorplan freeze. The core is sized from the
first synthesis at 52% starting utilization and 1.6:1 (LEIPZIG-SSU
specification, section Floorplan) and rounded to whole sites and rows. The
margins are whole sites and rows as well.

=============================== ============================ ==================
item                            derivation                   size
=============================== ============================ ==================
core width                      4,047 sites of 0.48 um       1,942.56 um
core height                     322 rows of 3.78 um          1,217.16 um
margin, east and west           21 sites                     10.08 um each
margin, north and south         2 rows                       7.56 um each
die                             core plus margins            1,962.72 x 1,232.28 um
die area                                                     2,418,619 um2
=============================== ============================ ==================

The origin of the block is the south-west corner of the die. The layout of run
r06 still had the earlier outline of 1,961.28 x 1,236.06 um. Its pin
coordinates below will shift by a few micrometres in the release.

We ask the chip top to keep these rules over the block:

* Nothing of the chip is drawn on Metal1 to TopMetal1 inside the outline. The
  block's abstract (LEF) obstructs those layers wherever the block has shapes,
  and TopMetal1 over the whole width of its supply stripes.
* TopMetal2 is left to the chip. The block draws nothing on it, and the chip's
  power straps and wide wires can cross the block there.
* The south edge has no pins. The other edges need room outside the die for
  wires to reach the pins on their layers.

Pins
----

``make pins`` writes the pin order file ``ssu_pins.csv`` from the final DEF. It
lists every signal pin with its edge, layer and centre (``pin,edge,layer,x_um,y_um``),
ordered along each edge, west and east from south to north and north from west to
east. The pin placer puts each pin near the cells it connects, not in bit order,
so the chip top must take the order from the file. The rules that place them
are:

====== ============================================ ================ =================================
edge   ports                                        layers           place
====== ============================================ ================ =================================
west   ``stub_in``, ``stub_bc0``, ``hit_in``        Metal3, Metal5   beside the north band, from 10 um
                                                                     above the macro columns (or half
                                                                     the die height, if higher) to
                                                                     20 um below the north edge
east   ``hit_out``, ``frm_data``, ``frm_valid``,    Metal3, Metal5   as on the west edge
       ``frm_ready``
north  ``pkt_*``, clocks, resets, ``test_mode``,    Metal2, Metal4   whole edge, 20 um from the corners
       ``scan_en``, ``scan_in``, ``scan_out``
south  none
====== ============================================ ================ =================================

The four clock pins are centred on the middle of the north edge on Metal4, 4.8
um apart, in the order ``clk_bx``, ``clk_hr``, ``clk_lr``, ``clk_scan``, so
``clk_hr`` is next to ``clk_lr``.

In the layout of run r06 the pins lie as follows (pin order file of that layout):

=================================== ===== ===== ========== ==========================
pins                                edge  count layers     position (um)
=================================== ===== ===== ========== ==========================
``stub_in``, ``stub_bc0``           west  129   Metal3/5   y = 732.90 to 800.10
``hit_in``                          west  128   Metal3/5   y = 840.42 to 1,014.30
``frm_data``                        east  40    Metal3/5   y = 794.22 to 1,000.86
``hit_out``                         east  128   Metal3/5   y = 839.58 to 1,015.14
``frm_valid``, ``frm_ready``        east  2     Metal3     y = 1,084.02 and 1,084.86
``scan_in[2]`` to ``scan_in[7]``    north 6     Metal2/4   x = 20.64 to 22.56
``scan_out``                        north 8     Metal2     x = 611.04 to 621.60
``pkt_data``, ``pkt_valid``,        north 34    Metal2/4   x = 685.92 to 867.36
``pkt_ready``
``rst_bx_n``                        north 1     Metal2     x = 722.40
``test_mode``                       north 1     Metal2     x = 912.48
``rst_core_n``                      north 1     Metal2     x = 947.04
``clk_bx``                          north 1     Metal4     x = 973.44
``clk_hr``                          north 1     Metal4     x = 978.24
``clk_lr``                          north 1     Metal4     x = 983.04
``clk_scan``                        north 1     Metal4     x = 987.84
``scan_in[0]``, ``scan_in[1]``      north 2     Metal2/4   x = 1,939.68
``scan_en``                         north 1     Metal2     x = 1,940.64
=================================== ===== ===== ========== ==========================

That is 257 pins on the west edge, 170 on the east edge and 58 on the north
edge, 485 in all.

Power
-----

The block's supply pins are its TopMetal1 stripes. They run north to south over
the whole height of the block, macros included.

======= ======= ========= ========= ====================== ==============
net     stripes width     pitch     first stripe           last stripe
======= ======= ========= ========= ====================== ==============
VDD     26      2.2 um    75.6 um   x = 55.44 um           x = 1,945.44 um
VSS     26      2.2 um    75.6 um   x = 17.64 um           x = 1,907.64 um
======= ======= ========= ========= ====================== ==============

The stripes start 7.56 um inside the west core edge. The east and west margins
are 10.08 um in the layout of run r06 as in the fixed outline, and the stripes
stand at the same positions in both. The chip feeds the block from
its TopMetal2 straps, which run east to west over the block and meet the stripes
of their own net through TopVia2.

The sign-off's IR-drop figure assumes one VDD strap and one VSS strap at y = 150
um and another pair at y = 1,050 um, in block coordinates. The feed points are
the crossings of these heights with the stripes of each net (52 a net), as
flow/power_sources.py writes them into the sign-off's power settings. Each
crossing is an ideal source, so the width and resistance of the straps and the
drop in the chip's own grid do not enter the figure and come on top of it. In
the model a VDD strap and its VSS strap are at the same height. In the chip the
two lie side by side.

The 3% limit per rail is the block's share of the chip's budget. We ran the
sign-off's IR check again with the feed points moved, on the layout of run r06
and its workload power of 63.97 mW (``signoff run --only ir`` with a scratch
copy of the power settings, one output folder for each case):

============================================ ====== ======== ======= ======== =======
pairs of straps at y (um)                    feeds  VDD      VDD     VSS      VSS
                                             a net  drop     (mV)    drop     (mV)
============================================ ====== ======== ======= ======== =======
150 and 1,050, as assumed                    52     0.235%   2.82    0.220%   2.64
150, 600 and 1,050                           78     0.118%   1.41    0.119%   1.43
450 and 750, each moved 300 um to the middle 52     0.276%   3.31    0.279%   3.35
20 and 1,216, at the block's edges           52     0.352%   4.23    0.332%   3.98
618 only, one pair over the middle           26     0.380%   4.56    0.398%   4.77
450 only, the assumed pair moved 300 um      26     0.559%   6.71    0.581%   6.98
north, which takes the north pair off
the block
750 only                                     26     0.502%   6.03    0.520%   6.24
1,050 only                                   26     0.888%   10.7    0.905%   10.9
150 only                                     26     0.947%   11.4    0.958%   11.5
============================================ ====== ======== ======= ======== =======

Every case meets the 3% limit, and the first row reproduces the signed-off
figure of run r06. With two pairs on the block the drop moves by at most 0.12
points of the supply over the cases we ran. A single pair over the middle gives
1.6 times the assumed figure, and a single pair near one end up to four times,
worst at the far end of the stripes. A pair whose VDD and VSS straps lie a strap
width apart was not run. That offset is far smaller than the moves above.

We ask the chip top for at least two pairs of straps across the block, each
crossing every stripe of its net with a TopVia2 array. The chip top must confirm
the heights it uses. If they differ from 150 and 1,050 um, we rerun the analysis
with its feed points, and ``make ir-maps`` draws the map of each rail from that
sign-off run.

On the workload the block draws 63.97 mW (layout of run r06, mode ``hr``, typical
corner, sign-off ``power``), of which the macros take 23.36 mW.

Clocks
------

============ ========== ========== ===================================================
clock        frequency  period     must run
============ ========== ========== ===================================================
``clk_bx``   40.08 MHz  24.95 ns   whenever stubs are stored or hits pass, and during
                                   a bx reset
``clk_hr``   137.5 MHz  7.272 ns   whenever ``rst_core_n`` is high, and during a core
                                   reset
``clk_lr``   68.75 MHz  14.545 ns  whenever ``rst_core_n`` is high, and during a core
                                   reset
``clk_scan`` 20 MHz     50 ns      in ``test_mode``
============ ========== ========== ===================================================

The block is timed in three modes:

===== ================================== ============ =========================================
mode  settings                           core clock   other clocks
===== ================================== ============ =========================================
hr    ``test_mode`` 0, rate bit 0        ``clk_hr``   ``clk_bx`` on the intake, map writes and
                                                      hit bus, ``clk_lr`` on the clock mux only
lr    ``test_mode`` 0, rate bit 1        ``clk_lr``   ``clk_bx`` as in hr, ``clk_hr`` on the
                                                      clock mux only
shift ``test_mode`` 1, ``scan_en`` 1     ``clk_scan`` ``clk_scan`` on every scanned register,
                                                      ``clk_hr`` and ``clk_lr`` on the clock mux
===== ================================== ============ =========================================

The word clock that the core does not use must still run, because the clock mux
synchronizes its select into both. ``clk_bx`` is asynchronous to both word
clocks. The block's SDC creates the clocks on their pins and places no
generated clock on the mux. The chip top must not add one either.

After a core reset the core runs on ``clk_hr``. A configuration write to the
control register (address 32) that changes the rate bit moves the core to the
other clock. From the edge that takes the write, ``pkt_ready`` and ``frm_valid``
stay low for the next 16 core edges, of which at most 4 are edges of the old
clock. The packet sender and the framer must move to the new clock inside this
window. They see no packet taken and no word offered during it, and nothing is
lost or repeated. The core clock stops for a few cycles and restarts on the new
clock with no phase shorter than 3.6 ns, and the switch completes within eight
``clk_lr`` cycles. While a request is in the block, at most one rate switch may
fall into the 16 core cycles for which ``frm_ready`` may be low.

================================================== =============== ============ ===============================
rate switch figure                                 limit           measured     from
================================================== =============== ============ ===============================
shortest core clock phase, synthesized netlist     >= 3.6 ns       3.621 ns     ``make check-req8``, run r06
shortest phase, routed netlist, slow and fast      >= 3.6 ns       3.601 ns,    ``make check-req8-routed``,
                                                                   3.622 ns     layout of run r06
longest switch                                     <= 8 ``clk_lr`` 5.49 cycles  ``make check-req8``, run r06
================================================== =============== ============ ===============================

The port budgets of the core interface count from the mean arrival of the core
clock at the block's port registers. The framer and the packet sender must take
that latency as the block's clock insertion at ``frm_*`` and ``pkt_*``. The hr
and lr figures differ by a few picoseconds, which allows the framer to time the
port on the same figures in both modes.

===== ========= ============================= ==================================
mode  corner    mean arrival at the core port range at the ``frm_*`` and
                registers, from the pin (ns)  ``pkt_ready`` registers (ns)
===== ========= ============================= ==================================
hr    slow      1.824                         1.792 to 1.874
hr    typical   1.161
hr    fast      0.785                         0.787 to 0.828
lr    slow      1.834                         1.801 to 1.883
lr    typical   1.166
lr    fast      0.787                         0.791 to 0.832
===== ========= ============================= ==================================

The means are those of the sign-off's ``clocks`` check over the 104 registers at
the core ports, and the ranges are the late arrivals of
``make check-clock-tree`` at the 56 registers behind ``frm_*`` and
``pkt_ready``, both on the layout of run r06. The same check gives at most 9 ps
(slow) and 4 ps (fast) between lr and hr at any of those registers, against a
limit of 150 ps. ``clk_bx`` arrives at its port registers at 1.254 ns (slow),
0.810 ns (typical) and 0.559 ns (fast), and ``clk_scan`` at 1.644, 1.045 and
0.711 ns in mode ``shift``.

Resets
------

Both resets assert asynchronously and are released synchronously inside the
block, each through a two-flop synchronizer on its clock. Their clocks must run
while they are low, because the lengths below count edges of running clocks.
The macro port enables are cleared synchronously, and the clock mux closes each
of its gates on a low phase of its own clock.

============== =============== ==================================================
reset          minimum length  after the release
============== =============== ==================================================
``rst_bx_n``   4 ``clk_bx``    nothing is written until the first ``stub_bc0``,
                               and writes resume there at address 0
``rst_core_n`` 8 ``clk_lr``    the core restarts on ``clk_hr``, and ``pkt_ready``
                               rises within 12 ``clk_hr`` cycles
============== =============== ==================================================

The chip may release the two resets in either order or together. Each reset
alone leaves the other side running. A core reset keeps the map and the intake,
and a crossing reset keeps the core and the rows written before it. After a
crossing reset, crossings up to the first ``stub_bc0`` count as not written, so
the first request that returns stubs must name a crossing written after that
``stub_bc0`` and at least 64 crossings old. Inside the block the reset pins are
bounded at 7 ns to every register they reach. In ``test_mode`` the synchronizers
are bypassed and the pins reset the registers directly.

Hit bus
-------

The 128-bit hit bus enters as ``hit_in`` on the west edge and leaves as
``hit_out`` on the east edge two ``clk_bx`` cycles later. It passes two
register stages of 128 flops, which belong to the neighbours and sit in 40 um
columns at the edges of the north band. They have no reset, and neither block
reset touches them.

====== ===== ==================== ==================== ==========================
stage  edge  x in run r06 (um)    y in run r06 (um)    budget at its pin
====== ===== ==================== ==================== ==========================
first  west  10.08 to 33.12       737 to 1,217         input, 50% of ``clk_bx``
second east  1,911 to 1,934       760 to 1,164         output, 50% of ``clk_bx``
====== ===== ==================== ==================== ==========================

In ``test_mode`` the first stage lies in scan chain 0 and the second in chain 1,
both on ``clk_scan``. The bus does not pass through the block in test.

Requests and the crossing number
--------------------------------

``stub_bc0`` is sampled with ``stub_in`` on ``clk_bx`` and has the same input
budget (11 ns). It must be high on crossing 0 of every orbit, every 3,564
crossings. After ``rst_bx_n`` the block writes nothing until the first
``stub_bc0``, so up to one orbit (about 89 us) of crossings count as not
written.

The chip top must keep three rules, which the block cannot check:

* Bit 24 of a request (``orbit_last``) is set when the named crossing is the
  last of its orbit (number 3,563). The block then reads crossing N+1 at map
  address 0.
* A request names a crossing 64 to 180 crossings old at the edge that takes
  it. This keeps the age at the block's last map read to 233 or less, so the
  row still holds that crossing.
* While a request is in the block, ``frm_ready`` is low for at most 16 core
  cycles in all, with at most one rate switch in that time.

Outside these rules the stubs returned for a request are not specified.

Port budgets, drivers and loads
-------------------------------

The block's SDC (constraints/) gives every port a budget against its clock,
counted from the mean arrival of that clock at the block's port registers.

=============================================== ====================== ========== ==========
ports                                           budget                 hr         lr
=============================================== ====================== ========== ==========
``stub_in``, ``stub_bc0``                       input, 11 ns           11 ns      11 ns
``hit_in``                                      input, 50% of clk_bx   12.475 ns  12.475 ns
``hit_out``                                     output, 50% of clk_bx  12.475 ns  12.475 ns
``pkt_data``, ``pkt_valid``, ``frm_ready``      input, 45% of core     3.272 ns   6.545 ns
``pkt_ready``, ``frm_data``, ``frm_valid``      output, 40% of core    2.909 ns   5.818 ns
``scan_in``, ``scan_out`` of chains 0 and 1     40% of clk_bx          9.98 ns    9.98 ns
``scan_in``, ``scan_out`` of chains 2 to 7      40% of core            2.909 ns   5.818 ns
``rst_bx_n``, ``rst_core_n``                    asynchronous, 7 ns     7 ns       7 ns
                                                maximum delay
=============================================== ====================== ========== ==========

In mode ``shift`` the scan ports, and the functional ports that reach scan
flops, have 40% of ``clk_scan`` (20 ns). An input budget is the time after the
clock edge that the chip may take to bring the signal to the pin, and an output
budget is the time that the chip may take from the pin to its own register. The
minimum input and output delays are zero, so the chip must hold its inputs until
the block's clock has arrived at the port registers, and the outputs may change
from that moment on.

The budgets rest on these assumptions, which the chip top must match or add:

================================= ======================================= =================================
assumption in the block's SDC     value                                   the chip top
================================= ======================================= =================================
driver of every input             ``sg13g2_buf_2``                        drives at least as strongly, or
                                                                          times the block with its own
                                                                          driver
driver of the clock pins          ``sg13g2_buf_8``                        gives edges as sharp
load of every output              20 fF                                   keeps pin, wire and sink under
                                                                          it
setup uncertainty                 0.2 ns ``clk_hr``, 0.4 ns ``clk_lr``,   adds its jitter and the skew
                                  0.6 ns ``clk_bx``, 1.0 ns ``clk_scan``  between its clock sources
hold uncertainty                  0.05 ns on every clock                  adds its own beyond it
on-chip variation                 derates 0.95 early, 1.05 late, on       applies its own to its paths
                                  cells and wires
clock source latency              none, clocks start at the pins          adds its tree up to the pins
================================= ======================================= =================================

The block's own paths from a clock pin to its registers are in its timing views.
The chip top times the interfaces in modes ``hr`` and ``lr`` with ``test_mode``
and ``scan_en`` held at 0, and the scan ports in mode ``shift``. The Liberty
views are written from mode ``hr``, and their core ports are timed against
``clk_hr`` only. In ``lr`` the latency at the port registers is within 9 ps of
that in ``hr`` (see Clocks) and the period is twice as long.

Scan
----

The block has eight chains. Chains 0 and 1 hold the ``clk_bx`` registers and
chains 2 to 7 the core registers. All of them shift on ``clk_scan`` in
``test_mode``. The 14 flops of the clock mux are left off the chains. In the
layout of run r06 the chains of its final netlist are:

===== =============================================== ======
chain main units                                      flops
===== =============================================== ======
0     intake, hit bus first stage                     330
1     intake, hit bus second stage                    331
2     scheduler, dispatch, engine 0, bank 0           653
3     engines                                         654
4     engines                                         654
5     packer, engine 0, bank 2, scheduler             653
6     packer, cone table, packet receiver             654
7     cone table, packer                              654
===== =============================================== ======

That puts 4,583 of the 4,597 flops (99.70%) on a chain.

Hand-off views
--------------

``make handoff`` and ``make pins`` build the views below from a clean checkout,
running the flow from synthesis to the routed layout where needed. ``make
signoff`` runs the full sign-off on the same layout.

============== ================================================================
view           contents
============== ================================================================
GDS            full layout, merged with the standard-cell and SRAM layouts
LEF            abstract with pins, the TopMetal1 supply stripes and obstructions
Liberty        timing abstract, one per corner (slow 1.08 V 125 C, typical
               1.2 V 25 C, fast 1.32 V -40 C)
netlist        final gate-level netlist
SPEF           extracted parasitics, one per corner
SDC            one per mode (``hr``, ``lr``, ``shift``), written from the layout
pin order      edge, layer and position of every pin (``ssu_pins.csv``)
timing summary setup and hold per mode and corner, port budgets, clock figures
============== ================================================================

The source constraints are in constraints/. The SPEF and Liberty views come from
the PDK flow's one set of extraction rules, the same at every corner. Their
figures are estimates for that reason. The sign-off scales that extraction to maximum and
minimum RC for its own timing.
