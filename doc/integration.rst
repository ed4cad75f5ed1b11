LEIPZIG-SSU integration notes
=============================

The block ``ssu`` is a flat strip between the pixel array and the uplink framer.
Its eight SRAM macros stand in two columns along the south edge, and its logic
fills the centre column and the band above the macros. The ports are defined in
LEIPZIG-SSU interface. These notes give what the chip top needs to place, power,
clock and time the block.

Figures that come from a layout name it. They come from run r14, the release
run of release 2.1 (revision D), unless a row names run r12, the release run of
release 2.0 (revision C), or run r08, the release run of release 1.0, whose
layout release 1.1 (run r09) kept for its base layers. The outline, the pins and
their order, the keep-outs, the supply stripes and the port budgets are the same
in all four releases. The sections on the releases at the end say what changed
for the chip top. The derivatives ``ssu512``, the same block with a map of 512
crossings, and ``ssu_wide``, the same block in a wide and low outline, have the
last two sections, with figures of their own.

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

The origin of the block is the south-west corner of the die.

Keep-outs
---------

We ask the chip top to keep these rules over the block:

* Nothing of the chip is drawn on Metal1 to TopMetal1 inside the outline. The
  block's abstract (LEF) obstructs Metal1 to Metal5 wherever the block has
  shapes, and TopMetal1 from x = 16.54 to 1,946.54 um over the whole height,
  which covers every supply stripe.
* TopMetal2 is left to the chip. The block draws nothing on it (the final DEFs
  and LEFs of runs r08, r12 and r14 hold no TopMetal2 shape), and the chip's power
  straps and wide wires can cross the block there.
* The south edge has no pins. The other edges need room outside the die for
  wires to reach the pins on their layers.

Pins
----

The hand-off file ``ssu_pins.csv`` lists every signal pin with its edge, layer
and centre (``pin,edge,layer,x_um,y_um``), ordered along each edge, west and east
from south to north and north from west to east. For release 1.0 the pin placer
put each pin near the cells it connects, not in bit order, so the chip top must
take the order from the file. Since the floorplan freeze the layout places the
pins from release 1.1's file (flow/pin_order.csv), and ``make check-pins`` holds
every layout to it. The rules that placed them are:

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

The pins lie as follows (ssu_pins.csv of runs r08, r12 and r14, which are equal):

========================================== ===== ===== ======== ==========================
pins                                       edge  count layers   position (um)
========================================== ===== ===== ======== ==========================
``stub_in``, ``stub_bc0``                  west  129   Metal3/5 y = 729.54 to 795.90
``hit_in``                                 west  128   Metal3/5 y = 836.22 to 1,015.14
``frm_data``                               east  40    Metal3/5 y = 797.58 to 988.26
``hit_out``                                east  128   Metal3/5 y = 836.22 to 1,015.98
``frm_valid``, ``frm_ready``               east  2     Metal3   y = 1,078.14 and 1,078.98
``scan_in[2]`` to ``scan_in[7]``           north 6     Metal2/4 x = 20.64 to 22.56
``scan_out``                               north 8     Metal2   x = 637.92 to 652.32
``pkt_data``, ``pkt_valid``, ``pkt_ready`` north 34    Metal2/4 x = 710.88 to 855.84
``rst_bx_n``                               north 1     Metal2   x = 821.28
``test_mode``                              north 1     Metal2   x = 936.48
``rst_core_n``                             north 1     Metal2   x = 948.96
``clk_bx``                                 north 1     Metal4   x = 974.40
``clk_hr``                                 north 1     Metal4   x = 979.20
``clk_lr``                                 north 1     Metal4   x = 984.00
``clk_scan``                               north 1     Metal4   x = 988.80
``scan_in[0]``, ``scan_in[1]``             north 2     Metal2/4 x = 1,940.64
``scan_en``                                north 1     Metal2   x = 1,941.60
========================================== ===== ===== ======== ==========================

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

The stripes start 7.56 um inside the west core edge and run from the south edge
of the die to the north edge (layouts of runs r08, r12 and r14). The chip feeds the block from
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
sign-off's IR check again with the feed points moved, on the release layout and
its workload power of 66.65 mW (run r08, ``signoff run --only ir`` with a scratch
copy of the power settings, one output folder for each case):

================================================ ====== ======== ======= ======== =======
pairs of straps at y (um)                        feeds  VDD      VDD     VSS      VSS
                                                 a net  drop     (mV)    drop     (mV)
================================================ ====== ======== ======= ======== =======
150 and 1,050, as assumed                        52     0.247%   2.96    0.246%   2.95
150, 600 and 1,050                               78     0.125%   1.49    0.123%   1.48
450 and 750, each moved 300 um to the middle     52     0.287%   3.44    0.301%   3.61
20 and 1,212.28, 20 um inside the edges          52     0.366%   4.39    0.361%   4.33
616.14 only, one pair over the middle            26     0.403%   4.84    0.426%   5.11
450 only, the south pair moved 300 um north      26     0.590%   7.08    0.617%   7.41
750 only                                         26     0.542%   6.51    0.551%   6.62
1,050 only                                       26     0.945%   11.3    0.951%   11.4
150 only                                         26     0.979%   11.8    1.005%   12.1
================================================ ====== ======== ======= ======== =======

Every case meets the 3% limit, and the first row reproduces the signed-off
figure of run r08. On release 2.1's layout and its workload power of 55.80 mW,
the assumed feed points give 0.253% on VDD (3.04 mV) and 0.241% on VSS
(2.90 mV), sign-off ``ir`` and ``make ir-maps`` of run r14 (release 2.0: 0.240%
on both, run r12); the other cases were not run again. With two pairs on the block the worse rail moves by at most
0.12 points of the supply over the cases we ran, and a third pair halves it. A
single pair over the middle gives 1.7 times the assumed figure, and a single
pair near one end up to four times, worst at the far end of the stripes. A pair
whose VDD and VSS straps lie a strap width apart was not run. That offset is far
smaller than the moves above.

We ask the chip top for at least two pairs of straps across the block, each
crossing every stripe of its net with a TopVia2 array. The chip top must confirm
the heights it uses. If they differ from 150 and 1,050 um, we rerun the analysis
with its feed points, and ``make ir-maps`` draws the map of each rail from that
sign-off run.

On the workload the block draws 55.80 mW (run r14, mode ``hr``, typical corner,
sign-off ``power``), of which the macros take 23.36 mW, and on the workload's idle
window (400 to 1,900 ns, no request in the block) 23.46 mW, of which the macros
take 10.89 mW (sign-off ``power`` of signoff/ssu_idle.toml, run r14). Release
2.0 drew 53.22 and 22.86 mW, and release 1.1 66.65 and 39.53 mW.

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

=================================================== =============== ============ ===============================
rate switch figure                                  limit           measured     from
=================================================== =============== ============ ===============================
shortest core clock phase, synthesized netlist      >= 3.6 ns       3.633 ns     ``make check-req8``, run r14
shortest phase, routed netlist, slow and fast       >= 3.6 ns       3.625 ns,    ``make check-req8-routed``,
                                                                    3.631 ns     run r14
shortest phase at every core clock pin, hr, slow    >= 3.6 ns       3.6235 ns,   ``make check-clock-phases``,
and fast                                                            3.6306 ns    run r14
longest switch                                      <= 8 ``clk_lr`` 5.50 cycles  ``make check-req8``, run r14
=================================================== =============== ============ ===============================

The block holds itself to a bar of 3.615 ns on the same figures (LEIPZIG-SSU
specification, section Clock duty), so it uses at most 21 ps of the 36 ps of
duty-cycle distortion that requirement 8 allows in ``hr``. The figures assume a
clock at the pins whose high and low phases are equal, as the block's SDC gives
it, and a clock that comes with up to 15 ps of distortion still leaves every
core phase at 3.6 ns or more.

The port budgets of the core interface count from the mean arrival of the core
clock at the block's port registers. The framer and the packet sender must take
that latency as the block's clock insertion at ``frm_*`` and ``pkt_*``. The hr
and lr figures differ by a few picoseconds, which allows the framer to time the
port on the same figures in both modes.

===== ========= ============================== ==================================
mode  corner    mean arrival at the ``frm_*``  range at those registers (ns)
                and ``pkt_*`` registers, from
                the pin (ns)
===== ========= ============================== ==================================
hr    slow      2.417                          2.344 to 2.584
hr    typical   1.543                          1.497 to 1.639
hr    fast      1.045                          1.012 to 1.102
lr    slow      2.408                          2.336 to 2.575
lr    typical   1.538                          1.491 to 1.634
lr    fast      1.042                          1.009 to 1.099
===== ========= ============================== ==================================

The figures are the late arrivals of the rising core clock at the 93 registers
of ``frm_*`` and ``pkt_*`` in the hand-off timing summary of run r14
(ssu_timing.txt, with the hand-off SPEF of each corner). The sign-off's
``clocks`` check of the same run, over its core port registers, gives means of
2.275 ns (slow), 1.425 ns (typical) and 0.950 ns (fast) in hr. At the registers
behind ``frm_*`` and ``pkt_ready``, ``make check-clock-tree`` finds at most 6 ps
(slow) and 2 ps (fast) between lr and hr (``port_latency_delta``, run r14),
against a limit of 150 ps. ``clk_bx`` arrives at its port registers at 1.135 ns
(slow), 0.722 ns (typical) and 0.492 ns (fast), and ``clk_scan`` at 2.172, 1.358
and 0.904 ns in mode ``shift`` (sign-off ``clocks``, run r14). At the core port
registers the core clock arrives 0.352 ns later than in release 2.0 at the slow
corner (2.065 ns in hr, run r12), so a chip top that balanced its tree to
release 2.0's views must take the new ones.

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
``rst_bx_n``   4 ``clk_bx``    writes resume at address 0 with the first
                               ``stub_bc0`` that the block takes. One sampled
                               at the third ``clk_bx`` edge after the release or
                               later is always taken, one at the first or second
                               edge may be ignored
``rst_core_n`` 8 ``clk_lr``    the core restarts on ``clk_hr``, and ``pkt_ready``
                               rises within 12 ``clk_hr`` cycles
============== =============== ==================================================

The chip may release the two resets in either order or together. Each reset
alone leaves the other side running. A core reset keeps the map and the intake,
and a crossing reset keeps the core. Crossings from the last one sampled before
a crossing reset up to the first that the block writes after it count as not
written. While ``stub_bc0`` keeps its orbit through the reset, requests for
crossings written before it return their stubs, unless crossing N+1 counts as
not written. Inside the block the reset pins are bounded at 7 ns to every
register they reach. In ``test_mode`` the synchronizers are bypassed and the
pins reset the registers directly.

Hit bus
-------

The 128-bit hit bus enters as ``hit_in`` on the west edge and leaves as
``hit_out`` on the east edge two ``clk_bx`` cycles later. It passes two
register stages of 128 flops, which belong to the neighbours and sit in 40 um
columns at the edges of the north band. They have no reset, and neither block
reset touches them.

====== ===== ==================== ==================== ==========================
stage  edge  x in run r08 (um)    y in run r08 (um)    budget at its pin
====== ===== ==================== ==================== ==========================
first  west  10.08 to 49.92       733 to 1,217         input, 50% of ``clk_bx``
second east  1,912.80 to 1,952.64 756 to 1,168         output, 50% of ``clk_bx``
====== ===== ==================== ==================== ==========================

The coordinates are the extent of the stage's 128 flops in the final DEF.

In ``test_mode`` the first stage lies in scan chain 0 and the second in chain 1,
both on ``clk_scan``. The bus does not pass through the block in test.

Requests and the crossing number
--------------------------------

``stub_bc0`` is sampled with ``stub_in`` on ``clk_bx`` and has the same input
budget (11 ns). It must be high on crossing 0 of every orbit, every 3,564
crossings. Since a ``stub_bc0`` at the first or second ``clk_bx`` edge after the
release of ``rst_bx_n`` may be ignored (see `Resets`_), up to 3,565 crossings
sampled after the release (about 89 us) count as not written.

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
and ``scan_en`` held at 0, and the scan ports in mode ``shift``. There is one
Liberty view for each mode and corner. The core ports of a mode's view are
related to that mode's core clock (``clk_hr`` in ``hr``, ``clk_lr`` in ``lr``,
``clk_scan`` in ``shift``), so the chip top must time each mode with that mode's
views and SDC.

Scan
----

The block has eight chains. Chains 0 and 1 hold the ``clk_bx`` registers and
chains 2 to 7 the core registers. All of them shift on ``clk_scan`` in
``test_mode``. The 14 flops of the clock mux and the 44 spare flops are left off
the chains. In the final netlist of run r14 (``make scan-figures``) the chains
are, as in run r12:

===== =============================================== ======
chain main units                                      flops
===== =============================================== ======
0     intake, hit bus first stage                     330
1     intake, hit bus second stage                    331
2     engines 1 and 0, scheduler, bank 0              653
3     engines 2 and 3, scheduler, bank 1              654
4     packer, engines 0, 1 and 3                      654
5     packer, banks 2 and 3, engine 1                 654
6     cone table, packer, packet receiver             654
7     cone table, dispatch, engine 2, scheduler       654
===== =============================================== ======

That puts 4,584 of the design's 4,598 flops (99.70%) on a chain. A flop behind
a clock gate shifts like any other, since every gate is open in ``test_mode``.

Spare cells
-----------

The block contains 374 spare cells (``spare_*``) in 22 groups of 13 cells and 4
tie cells each, on a 200 um grid over the standard-cell area: four groups in the
centre column and 18 in the north band. They are placed, powered and tied inside
the block and appear in both netlists, so the chip top needs no action for them.
They serve a metal-only change of the block, which connects a spare by new wires
and takes its inputs off the tie net (LEIPZIG-SSU specification, section Spare
cells). The 44 spare flops are clocked by the core tree (34) or the ``clk_bx``
tree (10), never behind a clock gate, and are off the scan chains (run r14).

Hand-off views
--------------

``make handoff`` writes the views below into build/ssu/handoff, running the flow
from synthesis to the routed layout where needed, and ``make signoff`` runs the
full sign-off on the same layout. The folder handed off with release 2.1 is that
of run r14. Its manifest.csv lists every file with its size, sha256, the command that made it,
the commit (clean tree) and the layout it rests on, and the chip top should
check the files against it before use.

==================== ================================================================
file                 contents
==================== ================================================================
ssu.gds              full layout, merged with the standard-cell and SRAM layouts
ssu.lef              abstract with pins, the TopMetal1 supply stripes and obstructions
ssu_MODE_CORNER.lib  timing abstract, one per mode (``hr``, ``lr``, ``shift``) and
                     corner (``slow`` 1.08 V 125 C, ``typ`` 1.2 V 25 C, ``fast``
                     1.32 V -40 C), each written in a session with that corner
                     alone, drivers on the ports left out
ssu.v                netlist for timing and equivalence, fill cells left out, tie
                     cells and antenna diodes kept
ssu_physical.v       netlist of every instance with its supply pins, fill cells
                     included
ssu_CORNER.spef      extracted parasitics, one per corner
ssu_MODE.sdc         constraints of one mode (``hr``, ``lr``, ``shift``), with the
                     port budgets against this layout's clock arrivals
ssu_pins.csv         edge, layer and position of every signal pin
ssu_scan_chains.txt  every chain's flops from scan input to scan output
ssu_timing.txt       setup and hold per mode and corner, port budgets, clock
                     latency at the core port registers
manifest.csv         size, sha256, command, commit and source of the 22 views
==================== ================================================================

The source constraints are in constraints/. The SPEF and Liberty views
come from the PDK flow's one set of extraction rules, the same at every corner,
so their figures are estimates. The sign-off scales that extraction to maximum
and minimum RC for its own timing.

Releases 1.1 and 2.0
--------------------

Release 1.1 (revision B) added a lock to the cone table as a metal-only change
of release 1.0, and release 2.0 (revision C) is a full-layer revision that keeps
the lock in its RTL and cuts the block's power with clock gates. Neither changes
a port, a pin or its order, the outline, the keep-outs, the supply stripes or a
port budget, so the chip top's floorplan of release 1.0 holds for both.

Bit 3 of the control word (address 32) is the lock. While it is 1, writes to the
cone entries are taken and dropped, and control writes still set K, the rate bit
and the lock itself (LEIPZIG-SSU interface, section Cone-table lock). The chip's
host must know three things:

* Every control write carries the lock bit. A host written for release 1.0, which
  writes bit 3 as 0, sees release 1.0, and it clears the lock whenever it writes K
  or the rate bit. To keep the table locked, every control write must set bit 3.
* Release 1.0 ignored the control bits above 2. A host that wrote them at random
  must write bit 3 as 0 unless it means to lock.
* ``rst_core_n`` clears the lock and ``rst_bx_n`` leaves it.

Release 2.0 gates the clocks of the 32 cone entries, the 12 result-queue entries
and the 4 request-queue entries inside the block (LEIPZIG-SSU specification,
section Clock gates). Every gate is open in ``test_mode``, so scan shift and
capture see every flop as before. For the chip top this changes the power, the
scan chains and the timing views:

====================================== ============== ============== ==============
figure                                 release 1.1    release 2.0    from
====================================== ============== ============== ==============
power, workload (mW)                   66.65          53.22          sign-off
                                                                     ``power``
power, idle window 400 to 1,900 ns     39.53          22.86          sign-off
of the workload (mW)                                                 ``power``,
                                                                     ssu_idle
macros' share of either (mW)           23.36, 10.89   23.36, 10.89
====================================== ============== ============== ==============

Release 1.1's figures are from run r10, measured on its layout (DEF sha256
227ef2b6), and release 2.0's from run r12; both at the typical corner in mode
``hr``. The idle window is the stretch of the workload in which the map is
written at every crossing and no request is in the block, the block's state for
most of an orbit at the trigger rate.

The scan chains hold the same flops, the lock flop included, now placed by the
synthesized design instead of a spare, so two chain lengths change. A chip-level
flush or pattern set must take them from the chain file of the release it tests,
``ssu_scan_chains.txt`` of its hand-off folder:

===== ============= ============= =============
chain release 1.0   release 1.1   release 2.0
===== ============= ============= =============
0     330           330           330
1     331           331           331
2     653           654           653
3     654           654           654
4     654           654           654
5     653           653           654
6     654           654           654
7     654           654           654
===== ============= ============= =============

Every view of release 2.0's hand-off folder is new, since its base layers are
new. The port budgets in its SDC are the same; the clock arrivals at the port
registers moved, and are given above under Clocks.

Release 2.1
-----------

Release 2.1 (revision D) is a full-layer revision of release 2.0 that gives
requirement 8 a margin at every clock pin of the core tree (LEIPZIG-SSU
specification, section Clock duty). It changes cells on the clock paths only:
the output stage of every register clock gate, the scan muxes of both trees and
the core tree. Ports, pins and their order, the outline, the keep-outs, the
supply stripes, the port budgets, the scan chains and the spare cells are those
of release 2.0. For the chip top:

* The core clock reaches the port registers about 0.35 ns later at the slow
  corner (2.417 ns against 2.065 ns in hr, mean at ``frm_*`` and ``pkt_*``), and
  ``clk_bx`` about 0.27 ns earlier (1.135 ns against 1.408 ns). The tables under
  Clocks give release 2.1's figures, and every view of its hand-off folder is new.
* The block draws 2.59 mW more on the workload (55.80 mW) and 0.61 mW more on the
  idle window (23.46 mW), nearly all of it in the clock tree.
* The shortest core clock phase is 3.6235 ns at the slow corner and 3.6306 ns at
  the fast one, over all 4,019 core clock pins (run r14), where release 2.0 had
  3.6034 ns. A clock that reaches the pins with up to 15 ps of duty-cycle
  distortion keeps every core phase at 3.6 ns or more.

Derivative ``ssu512``
---------------------

``ssu512`` is the block with a map of 512 crossings, for a chip whose requests
name crossings up to 436 crossings old. Its eight macros are
``RM_IHPSG13_2P_512x32_c2_bm_bist`` (685.49 x 219.77 um), again in two columns
of four along the south edge, so the die is larger. The top cell is still
``ssu``. Its ports, their sides and order, the clocks and modes, the resets, the
rate switch, the port budgets with their drivers and loads, and the SDC
assumptions are those of ``ssu``, and the rules of the sections above hold for
it. Their layout figures are ``ssu``'s. This section gives the derivative's own,
every one of them from run r17, the development sign-off of its layout (final
DEF sha256 fe38c200), and none from a release run. The positions of the hit-bus
stages and the spare cells were not measured for it.

Outline of ``ssu512``
~~~~~~~~~~~~~~~~~~~~~

The core is sized from the derivative's first synthesis at 52% starting
utilization and 1.6:1 (LEIPZIG-SSU specification, section Derivative
``ssu512``), with the margins of ``ssu``.

=============================== ============================ ==================
item                            derivation                   size
=============================== ============================ ==================
core width                      4,700 sites of 0.48 um       2,256.00 um
core height                     372 rows of 3.78 um          1,406.16 um
margin, east and west           21 sites                     10.08 um each
margin, north and south         2 rows                       7.56 um each
die                             core plus margins            2,276.16 x 1,421.28 um
die area                                                     3,235,061 um2
=============================== ============================ ==================

The macro columns stand at x = 70.16 um (west) and 1,520.24 um (east), flush
with the south core edge, and reach y = 1,051.37 um. The keep-outs are those of
``ssu``. The abstract obstructs TopMetal1 from x = 16.54 to 2,248.94 um over the
whole height, and neither the final layout nor the abstract holds a TopMetal2
shape.

Pins of ``ssu512``
~~~~~~~~~~~~~~~~~~

The pins keep ``ssu``'s edges, layers and order (flow/pin_order.csv).
flow/levels/pin_spread.py spreads them over the larger die into the level's pin
file, flow/levels/ssu512_pins.csv. North pins move with the die's width. West and
east pins keep their place beside the north band, their distance below the north
edge scaled with the band's height. The layout places the pins from that file,
``make LEVEL=ssu512 check-pins`` holds the layout to it, and the hand-off file
``ssu_pins.csv`` gives every pin's edge, layer and centre as for ``ssu``.

========================================== ===== ===== ======== ==========================
pins                                       edge  count layers   position (um)
========================================== ===== ===== ======== ==========================
``stub_in``, ``stub_bc0``                  west  129   Metal3/5 y = 1,058.82 to 1,106.70
``hit_in``                                 west  128   Metal3/5 y = 1,135.68 to 1,264.62
``frm_data``                               east  40    Metal3/5 y = 1,107.96 to 1,245.30
``hit_out``                                east  128   Metal3/5 y = 1,135.68 to 1,265.46
``frm_valid``, ``frm_ready``               east  2     Metal3   y = 1,309.98 and 1,310.82
``scan_in[2]`` to ``scan_in[7]``           north 6     Metal2/4 x = 24.00 to 26.40
``scan_out``                               north 8     Metal2   x = 739.68 to 756.48
``pkt_data``, ``pkt_valid``, ``pkt_ready`` north 34    Metal2/4 x = 824.64 to 992.64
``rst_bx_n``                               north 1     Metal2   x = 952.32
``test_mode``                              north 1     Metal2   x = 1,086.24
``rst_core_n``                             north 1     Metal2   x = 1,100.64
``clk_bx``                                 north 1     Metal4   x = 1,129.92
``clk_hr``                                 north 1     Metal4   x = 1,135.68
``clk_lr``                                 north 1     Metal4   x = 1,140.96
``clk_scan``                               north 1     Metal4   x = 1,146.72
``scan_in[0]``, ``scan_in[1]``             north 2     Metal2/4 x = 2,250.72
``scan_en``                                north 1     Metal2   x = 2,251.68
========================================== ===== ===== ======== ==========================

That is 257 pins on the west edge, 170 on the east edge and 58 on the north
edge, 485 in all, and none on the south edge. The clock pins sit near the middle
of the north edge, 5.28 to 5.76 um apart, with ``clk_hr`` next to ``clk_lr``.

Power of ``ssu512``
~~~~~~~~~~~~~~~~~~~

The supply pins are TopMetal1 stripes from the south edge of the die to the
north edge, over the macros as well.

======= ======= ========= ========= ====================== ==============
net     stripes width     pitch     first stripe           last stripe
======= ======= ========= ========= ====================== ==============
VDD     30      2.2 um    75.6 um   x = 55.44 um           x = 2,247.84 um
VSS     30      2.2 um    75.6 um   x = 17.64 um           x = 2,210.04 um
======= ======= ========= ========= ====================== ==============

The sign-off's IR-drop figure assumes one pair of the chip's TopMetal2 straps
at y = 150 um and another at y = 1,239 um, which is as far below the north edge
as 1,050 um is in ``ssu``. Their crossings with the stripes give 60 feed points
a net, which flow/power_sources.py writes into signoff/ssu512.power.toml. As for
``ssu``, each feed point is an ideal source. On the workload the static drop is
0.364% on VDD (4.36 mV) and 0.317% on VSS (3.81 mV), sign-off ``ir`` of run r17,
against the limit of 3% per rail. No other strap positions were run for
``ssu512``. We ask the chip top for at least two pairs of straps across the
block, and rerun the analysis at the heights it uses if they differ.

On the workload the block draws 64.58 mW (mode ``hr``, typical corner,
sign-off ``power`` of run r17), of which the macros take 31.00 mW and the clock
network 10.73 mW. The derivative has no power goal, since the larger macros set
their own share, and its idle window was not run.

Clocks of ``ssu512``
~~~~~~~~~~~~~~~~~~~~

Each macro's read clock leads its read-data registers inside the block, by
about 0.45 ns as built (LEIPZIG-SSU specification, section Derivative
``ssu512``). This is inside the core tree and changes nothing at the ports. The
core clock reaches the port registers as follows:

===== ========= ============================== ==================================
mode  corner    mean arrival at the ``frm_*``  range at those registers (ns)
                and ``pkt_*`` registers, from
                the pin (ns)
===== ========= ============================== ==================================
hr    slow      2.288                          2.251 to 2.339
hr    typical   1.473                          1.450 to 1.507
hr    fast      1.007                          0.991 to 1.028
lr    slow      2.300                          2.263 to 2.352
lr    typical   1.482                          1.458 to 1.516
lr    fast      1.012                          0.997 to 1.034
===== ========= ============================== ==================================

The figures are the late arrivals at the 93 registers of ``frm_*`` and
``pkt_*`` in the hand-off timing summary of run r17. The sign-off's ``clocks``
check, over its 104 core port registers, gives means of 2.276 ns (slow), 1.432
ns (typical) and 0.959 ns (fast) in hr. At the registers behind ``frm_*`` and
``pkt_ready``, ``make LEVEL=ssu512 check-clock-tree`` finds at most 15 ps (slow)
and 6 ps (fast) between lr and hr, against the limit of 150 ps. ``clk_bx``
arrives at its port registers at 1.305 ns (slow), 0.841 ns (typical) and 0.582
ns (fast), and ``clk_scan`` at 2.227, 1.402 and 0.939 ns in mode ``shift``
(sign-off ``clocks``). Against release 2.1 of ``ssu`` the core clock comes 0.129
ns earlier and ``clk_bx`` 0.170 ns later at the slow corner, so the chip top must
time each level with its own views.

The rate switch keeps its figures within the same limits and bar:

=================================================== =============== ============ ===============================
rate switch figure                                  limit           measured     from
=================================================== =============== ============ ===============================
shortest core clock phase, synthesized netlist      >= 3.6 ns       3.6328 ns    ``make check-req8``, run r17
shortest phase, routed netlist, slow and fast       >= 3.6 ns       3.6177 ns,   ``make check-req8-routed``,
                                                                    3.6279 ns    run r17
shortest phase at every core clock pin, hr, slow    >= 3.6 ns       3.6167 ns,   ``make check-clock-phases``,
and fast                                                            3.6272 ns    run r17
longest switch                                      <= 8 ``clk_lr`` 5.50 cycles  ``make check-req8``, run r17
=================================================== =============== ============ ===============================

The phases meet the bar of 3.615 ns, so a clock with up to 15 ps of duty-cycle
distortion at the pins still leaves every core phase at 3.6 ns or more. The
margin over the bar is 1.7 ps at the worst pin.

Requests of ``ssu512``
~~~~~~~~~~~~~~~~~~~~~~

The request packet of ``ssu`` names the crossing in bits 7:0. In ``ssu512`` the
crossing field has a ninth bit, packet bit 25, which ``ssu`` reserves and
ignores, and the output word's tag stays bits 7:0 of the field. A request must
name a crossing 64 to 436 crossings old at the edge that takes it, which holds
the block's last map read for it to age 489 or less. The framer's rule on
``frm_ready`` is unchanged. LEIPZIG-SSU interface, section Derivative
``ssu512``, gives the format, the ages and what happens when requests meet. A
host written for ``ssu`` must be changed to write bit 25.

Scan of ``ssu512``
~~~~~~~~~~~~~~~~~~

The eight chains hold 4,614 of the 4,700 flops (98.17%). The 14 flops of the
clock mux and the 72 spare flops are off the chains. In the final netlist of run
r17 (``make LEVEL=ssu512 scan-figures``) the chains are:

===== =============================================== ======
chain main units                                      flops
===== =============================================== ======
0     intake, a hit bus stage                         331
1     intake, a hit bus stage                         332
2     cone table, scheduler, bank 0, engine 2         658
3     engines 3, 0 and 1, scheduler                   659
4     dispatch, packer, cone table, engine 0          658
5     packer, engines 0, 1 and 3                      659
6     engines 2 and 1, packer, engine 3               658
7     cone table, packer, packet receiver             659
===== =============================================== ======

Hand-off views of ``ssu512``
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make LEVEL=ssu512 handoff`` writes the views of section `Hand-off views`_
into build/ssu512/handoff, with the same file names as ``ssu``'s, since the top
cell is ``ssu`` in both. The chip top must therefore keep the two folders apart
and check each against its own manifest.csv. The fast corner's timing takes the
macro's Liberty at 1.32 V and -55 C, the kit's only fast view of it, with the
cells at -40 C. The SPEF and Liberty views are estimates, as for ``ssu``. The
folder of run r17 is not for use, because its GDS was written before the GDS
merge placed the mirrored macros right.

Derivative ``ssu_wide``
-----------------------

``ssu_wide`` is release 2.1's block in the outline of a strip at most 1,000 um
tall, for a chip that has room for the block only between its pixel array and
its uplink framer. It is built from ``ssu``'s RTL and synthesizes to ``ssu``'s
netlist (``make LEVEL=ssu_wide check-netlist-same``), so its macros, ports,
their sides and order, clocks and modes, resets, rate switch, port budgets with
their drivers and loads, and SDC assumptions are those of ``ssu``, and the rules
of the sections above hold for it. The requests do not change either, so this
section has no part on them. The figures below are the derivative's own, every
one of them from run r21, the development sign-off of its routed layout (final
DEF sha256 1262066f, GDS a3682254, SIGNOFF PASS on signoff/ssu_wide.toml). The
release run r22 rebuilt the same DEF and GDS and gave the same figures.

Outline of ``ssu_wide``
~~~~~~~~~~~~~~~~~~~~~~~

The rows follow from the die's height limit of 1,000 um, and the width from the
starting utilization of 52% and the places of the supply stripes (LEIPZIG-SSU
specification, section Derivative ``ssu_wide``). The margins are those of
``ssu``.

=============================== ============================ ==================
item                            derivation                   size
=============================== ============================ ==================
core width                      4,916 sites of 0.48 um       2,359.68 um
core height                     260 rows of 3.78 um          982.80 um
margin, east and west           21 sites                     10.08 um each
margin, north and south         2 rows                       7.56 um each
die                             core plus margins            2,379.84 x 997.92 um
die area                                                     2,374,890 um2
=============================== ============================ ==================

The sign-off holds the die to 1,000 um in height and 2,430,000 um2 in area. The
macro columns stand at x = 70.16 um (west) and 1,606.64 um (east), flush with
the south core edge, and reach y = 719.09 um. The keep-outs are those of
``ssu``. The abstract obstructs TopMetal1 from x = 16.54 to 2,362.34 um over the
whole height, and neither the final layout nor the abstract holds a TopMetal2
shape. The hit-bus stages stand in strips 62.4 um wide at the edges of the north
band, the first at x = 10.08 to 72.48 um and y = 730 to 987 um, the second at
x = 2,307.36 to 2,369.76 um and y = 733 to 987 um (extent of the 128 flops in
the final DEF). The block has 323 spare cells in 19 groups.

Pins of ``ssu_wide``
~~~~~~~~~~~~~~~~~~~~

The pins keep ``ssu``'s edges, layers and order (flow/pin_order.csv).
flow/levels/pin_spread.py spreads them into the level's pin file,
flow/levels/ssu_wide_pins.csv. North pins move with the die's width. West and
east pins spread over the band from 10 um above the macro columns to 20 um
below the north edge, each in proportion to its place in ``ssu``'s span, and
pins of one layer on one edge stand at least 0.84 um apart. The layout places
the pins from the pin file, ``make LEVEL=ssu_wide check-pins`` holds the layout
to it, and the hand-off file ``ssu_pins.csv`` gives every pin's edge, layer and
centre in the order along each edge.

========================================== ===== ===== ======== ==========================
pins                                       edge  count layers   position (um)
========================================== ===== ===== ======== ==========================
``stub_in``, ``stub_bc0``                  west  129   Metal3/5 y = 729.12 to 787.08
``hit_in``                                 west  128   Metal3/5 y = 821.94 to 977.76
``frm_data``                               east  40    Metal3/5 y = 729.12 to 897.96
``hit_out``                                east  128   Metal3/5 y = 763.56 to 921.90
``frm_valid``, ``frm_ready``               east  2     Metal3   y = 976.92 and 977.76
``scan_in[2]`` to ``scan_in[7]``           north 6     Metal2/4 x = 25.44 to 27.36
``scan_out``                               north 8     Metal2   x = 773.76 to 791.04
``pkt_data``, ``pkt_valid``, ``pkt_ready`` north 34    Metal2/4 x = 862.08 to 1,037.76
``rst_bx_n``                               north 1     Metal2   x = 996.00
``test_mode``                              north 1     Metal2   x = 1,135.68
``rst_core_n``                             north 1     Metal2   x = 1,151.04
``clk_bx``                                 north 1     Metal4   x = 1,181.76
``clk_hr``                                 north 1     Metal4   x = 1,187.52
``clk_lr``                                 north 1     Metal4   x = 1,193.28
``clk_scan``                               north 1     Metal4   x = 1,199.04
``scan_in[0]``, ``scan_in[1]``             north 2     Metal2/4 x = 2,353.44
``scan_en``                                north 1     Metal2   x = 2,354.40
========================================== ===== ===== ======== ==========================

That is 257 pins on the west edge, 170 on the east edge and 58 on the north
edge, 485 in all, and none on the south edge. The clock pins sit near the middle
of the north edge, 5.76 um apart, with ``clk_hr`` next to ``clk_lr``.

Power of ``ssu_wide``
~~~~~~~~~~~~~~~~~~~~~

The supply pins are TopMetal1 stripes from the south edge of the die to the
north edge, over the macros as well.

======= ======= ========= ========= ====================== ==============
net     stripes width     pitch     first stripe           last stripe
======= ======= ========= ========= ====================== ==============
VDD     31      2.2 um    75.6 um   x = 55.44 um           x = 2,323.44 um
VSS     32      2.2 um    75.6 um   x = 17.64 um           x = 2,361.24 um
======= ======= ========= ========= ====================== ==============

The sign-off's IR-drop figure assumes one pair of the chip's TopMetal2 straps
at y = 121.5 um and another at y = 850.3 um, ``ssu``'s heights of 150 and
1,050 um scaled with the die's height. Their crossings with the stripes give 62
feed points on VDD and 64 on VSS, which flow/power_sources.py writes into
signoff/ssu_wide.power.toml. As for ``ssu``, each feed point is an ideal
source. On the workload the static drop is 0.175% on VDD (2.11 mV) and 0.207%
on VSS (2.49 mV), against the limit of 3% per rail. No other strap positions
were run. We ask the chip top for at least two pairs of straps across the
block, and rerun the analysis at the heights it uses if they differ.

The derivative keeps ``ssu``'s power goals (mode ``hr``, typical corner,
sign-off ``power``):

============================= ============ ============ ============ ===============
figure                        limit        ``ssu_wide`` of which     ``ssu``,
                                                        macros       release 2.1
============================= ============ ============ ============ ===============
workload                      <= 57.0 mW   56.19 mW     23.36 mW     55.80 mW
idle window, 400 to 1,900 ns  <= 27.67 mW  24.22 mW     10.89 mW     23.46 mW
============================= ============ ============ ============ ===============

The clock network takes 10.25 mW of the workload figure. The derivative draws
0.39 mW more than release 2.1 on the workload and 0.76 mW more on the idle
window.

Clocks of ``ssu_wide``
~~~~~~~~~~~~~~~~~~~~~~

The core tree is built from a root at the centre of the north edge, under the
clock pins, with release 2.1's clock mux, scan muxes and register gates and no
read-clock lead (LEIPZIG-SSU specification, section Derivative ``ssu_wide``).
This is inside the block and changes nothing at the ports. The core clock
reaches the port registers as follows:

===== ========= ============================== ==================================
mode  corner    mean arrival at the ``frm_*``  range at those registers (ns)
                and ``pkt_*`` registers, from
                the pin (ns)
===== ========= ============================== ==================================
hr    slow      2.039                          2.000 to 2.086
hr    typical   1.320                          1.294 to 1.352
hr    fast      0.907                          0.890 to 0.930
lr    slow      2.017                          1.978 to 2.064
lr    typical   1.306                          1.280 to 1.339
lr    fast      0.898                          0.882 to 0.921
===== ========= ============================== ==================================

The figures are the late arrivals at the 93 registers of ``frm_*`` and
``pkt_*`` in the hand-off timing summary of run r21. The sign-off's ``clocks``
check, over its 104 core port registers, gives means of 1.971 ns (slow), 1.250
ns (typical) and 0.846 ns (fast) in hr. At the registers behind ``frm_*`` and
``pkt_ready``, ``make LEVEL=ssu_wide check-clock-tree`` finds at most 19 ps
(slow) and 8 ps (fast) between lr and hr, against the limit of 150 ps.
``clk_bx`` arrives at its port registers at 1.204 ns (slow), 0.776 ns (typical)
and 0.538 ns (fast), and ``clk_scan`` at 1.867, 1.185 and 0.805 ns in mode
``shift`` (sign-off ``clocks``). Against release 2.1 of ``ssu`` the core clock
comes 0.378 ns earlier (2.039 against 2.417 ns) and ``clk_bx`` 0.069 ns later
(1.204 against 1.135 ns) at the slow corner, so the chip top must time each
level with its own views.

The rate switch keeps its figures within the same limits and bar:

=================================================== =============== ============ ===============================
rate switch figure                                  limit           measured     from
=================================================== =============== ============ ===============================
shortest core clock phase, synthesized netlist      >= 3.6 ns       3.6330 ns    ``make check-req8``, run r21
shortest phase, routed netlist, slow and fast       >= 3.6 ns       3.6245 ns,   ``make check-req8-routed``,
                                                                    3.6324 ns    run r21
shortest phase at every core clock pin, hr, slow    >= 3.6 ns       3.6239 ns,   ``make check-clock-phases``,
and fast                                                            3.6306 ns    run r21
longest switch                                      <= 8 ``clk_lr`` 5.50 cycles  ``make check-req8``, run r21
=================================================== =============== ============ ===============================

The phases meet the bar of 3.615 ns with 8.9 ps to spare at the worst pin, so a
clock with up to 15 ps of duty-cycle distortion at the pins still leaves every
core phase at 3.6 ns or more.

Scan of ``ssu_wide``
~~~~~~~~~~~~~~~~~~~~

The eight chains hold 4,584 of the 4,636 flops (98.88%). The 14 flops of the
clock mux and the 38 spare flops (34 on the core tree, 4 on the ``clk_bx``
tree) are off the chains. The chain lengths are those of release 2.1, and every
chain flushes a walking one in the final netlist (``make LEVEL=ssu_wide
check-scan``). In the final netlist of run r21 (``make LEVEL=ssu_wide
scan-figures``) the chains are:

===== =============================================== ======
chain main units                                      flops
===== =============================================== ======
0     intake, a hit bus stage                         330
1     intake, a hit bus stage                         331
2     scheduler, engine 1, dispatch, bank 1           653
3     engines 2 and 0, cone table, dispatch           654
4     cone table, packer, packet receiver             654
5     packer, engines 0, 2 and 3                      654
6     engines 1, 3, 0 and 2                           654
7     packer, banks 3 and 2, engine 3                 654
===== =============================================== ======

Hand-off views of ``ssu_wide``
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make LEVEL=ssu_wide handoff`` writes the views of section `Hand-off views`_
into build/ssu_wide/handoff, with the same file names as ``ssu``'s, since the
top cell is ``ssu`` in all three levels. The chip top must therefore keep the
folders apart and check each against its own manifest.csv. The fast corner's
timing takes the macro's Liberty at 1.32 V and -55 C, the kit's only fast view
of it, with the cells at -40 C. The SPEF and Liberty views are estimates, as
for ``ssu``. The folder of run r21 passed the read-back (``make LEVEL=ssu_wide
check-handoff``, 15 items), but it served development only: its manifest names
commit d2b33fb with files changed, not a clean tree. The folder of the release
run r22, written from a clean checkout of commit 15c04a9, passed the same
read-back and is the one to use.
