LEIPZIG-SSU releases
====================

Every release of the block is built by ``make signoff`` from a clean checkout
of one commit with an empty build folder, and each was signed off in such a
release run. The newest release comes first. Figures, hashes and run names are
moved unchanged from the README that described each release, and each figure
names its run where that is not the release run.

======= ============================== ======= =========== ================ ================================
release levels                         commit  release run ``make signoff``  final DEF (sha256)
======= ============================== ======= =========== ================ ================================
3.1     ``ssu``, ``ssu512``,           15c04a9 r22         152 min 42 s     ``ssu_wide`` 1262066f, the
        ``ssu_wide``                                                        others unchanged
3.0     ``ssu``, ``ssu512``            abd9883 r18         112 min 36 s     ``ssu512`` fe38c200, ``ssu``
                                                                            unchanged
2.1     ``ssu`` (revision D)           388b3c6 r14         49 min 47 s      84a5726c
2.0     ``ssu`` (revision C)           8af96be r12         45 min 49 s      d270443f
1.1     ``ssu`` and ``ssu_cone_lock``  4c214f1 r09         72 min 5 s       227ef2b6 (revision B), 98f285a9
        (revision B)                                                        (release 1.0)
1.0     ``ssu``                        71ece41 r08         about 20 min     98f285a9
======= ============================== ======= =========== ================ ================================

Release 3.1
-----------

Release 3.1 holds three levels. ``ssu`` is release 2.1 and ``ssu512`` release
3.0, both with unchanged layouts and views. The derivative ``ssu_wide`` comes
with its two sign-off configurations (signoff/ssu_wide.toml with the locked
limits of signoff/ssu_wide.limits.toml, and signoff/ssu_wide_idle.toml with
``ssu_idle``'s window and goal), its own checks and its hand-off folder
(build/ssu_wide/handoff). The specification, the design review (rows W1 to
W11) and the integration notes each have a section on it, and the interface
says that it is ``ssu``'s. The shared flow gained a level setting for where the
latency trim measures (``ssu`` at each branch's first cell, ``ssu512`` and
``ssu_wide`` at the registers), level settings for the outline's ratio, the
pin band and gap, the hit-stage strips and a packer fence, and the checks
``check-ssu512-frozen``, ``check-netlist-same``, ``frm-ready-path`` and
``stage-power``. The units picture's legend is laid out from measured text, and
the pictures of ``ssu`` and ``ssu512`` were drawn again from their release
layouts.

``ssu_wide`` is release 2.1's block for a chip whose strip between pixel array
and uplink framer is at most 1,000 um tall. It synthesizes to ``ssu``'s
netlist and keeps its function, macros, ports, pin sides and order, clocks,
modes, constraints and every timing and power target, in a die of 2,379.84 x
997.92 um (2.40:1 in place of 1.6:1) with its own floorplan, pins, power feed
heights and clock tree (LEIPZIG-SSU specification, section Derivative
``ssu_wide``).

The derivative was developed in three recorded runs on the development machine:

* r19: the first placement, at 52.32% and 2.401:1 on a die of 2,379.84 x
  997.92 um. The hit-stage fences are 52% and 51% full, the packer's 58
  control registers stand in their fence, and the ``frm_ready`` paths have
  +0.691 ns with ideal clocks.
* r20: the tree trials on that placement. The builder alone stops on the
  spread (35.4 ps), release 2.1's first-cell trim ends its branches at 2.365 ns,
  and the level's passes with the trim at the registers at 2.247 ns with a
  spread of 14.7 ps, so no trunk plan is built.
* r21: the routed layout of that stage met every target of the table below on
  the first build, and both configurations passed with the record.

.. image:: ../runs/r21_ssu_wide_units.png

The picture of ``ssu_wide`` (``make LEVEL=ssu_wide picture-units
UNITS_DEF=build/ssu_wide/final/ssu.def``, layout of run r21) shows the routed
cells coloured by unit, with a black frame on each of the 52 clock gates of
registers, and has its legend below the die. The macros stand as in ``ssu`` and
the north band is 271 um tall. The intake lies over the west column, the packer
with its control registers fenced by the ``frm_*`` pins over the east column,
and the packet receiver, cone table and dispatch at the top of the centre
column, which holds the scheduler, crossbar and engines below them.

Figures of ``ssu_wide``
~~~~~~~~~~~~~~~~~~~~~~~

Figures of run r21, the development sign-off of the layout that the stage
scripts of commit c7f2852 built (final DEF sha256 1262066f), recorded in commit
15c04a9. The release run r22 (a clean checkout of commit 15c04a9) rebuilt the
same final DEF and GDS and gave SIGNOFF PASS on both configurations, with the
record, and the same figures. The die height and area limits are the
derivative's own (locked), the aspect ratio is the strip's, and every other
target is ``ssu``'s.

======================================= ================= ===================== ===============================
target                                  limit             measured              from
======================================= ================= ===================== ===============================
sign-off, hr, lr and shift, slow, fast  SIGNOFF PASS      SIGNOFF PASS, 29      signoff/ssu_wide.toml, r21
                                                          passed
sign-off on the idle window             SIGNOFF PASS      SIGNOFF PASS, 29      signoff/ssu_wide_idle.toml, r21
                                                          passed
power on the workload, hr, typical      <= 57.0 mW        56.19 mW              sign-off ``power``
power on the idle window (400 to        <= 27.67 mW       24.22 mW              sign-off ``power``,
1,900 ns)                                                                       ssu_wide_idle
power on the workload at the tree stage reported          50.80 mW              ``make stage-power``
setup slack, hr, slow (7.272 ns)        >= 0              +0.427 ns             sign-off ``slack``
``frm_ready`` paths at placement        reported          +0.691 ns             ``make frm-ready-path``, r19
hold slack, worst mode and corner       >= 0              +0.078 ns             sign-off ``slack``
regions per 1000 core cycles, K = 2,    >= 1000           1000                  bench ``test=workload``
spread streams
first word after a request, idle block  <= 16 cycles      12                    bench ``test=latency``
shortest phase at every core clock pin, >= 3.6 ns, bar    3.6239 ns slow,       ``make check-clock-phases``
4,017 pins, hr, routed, 5% derate       3.615 ns          3.6306 ns fast
spread of the high phase over those     stage stops over  14.7 ps placed,       tree stage,
pins, hr                                30 ps (placed)    14.7 ps routed        ``make check-clock-phases``
shortest core-clock phase in a switch,  >= 3.6 ns, bar    3.6330 ns             ``make check-req8``
synthesized netlist                     3.615 ns
the same on the routed netlist          >= 3.6 ns, bar    3.6245 ns slow,       ``make check-req8-routed``
                                        3.615 ns          3.6324 ns fast
rate switch time                        <= 8 clk_lr       5.50 clk_lr cycles    ``make check-req8``
clock skew, core with the read clocks,  <= 0.6 ns         0.320 ns, 0.171 ns    ``make check-clock-tree``
and clk_bx
insertion delay from the pin            <= 2.7 ns         2.138 ns              ``make check-clock-tree``
latency at ``frm_*`` flops, hr vs lr    <= 150 ps         19 ps slow, 8 ps fast ``make check-clock-tree``
clock slew at the registers, typical    <= 150 ps         52 ps                 sign-off ``clocks``
static IR drop per rail                 <= 3%             0.175%, 0.207%        sign-off ``ir``, fed where two
                                                                                assumed TopMetal2 straps cross
die height                              <= 1,000 um       997.92 um             sign-off ``goals``
die area                                <= 2,430,000 um2  2,374,890 um2         sign-off ``goals``
starting utilization                    52 +- 1%          52.32%                ``make check-floorplan``
aspect ratio                            2.40:1 (strip)    2.401                 ``make check-floorplan``
hit-stage fences, full                  about 60%         52.2%, 50.9%          ``make check-floorplan``, r19
pins and their order                    ``ssu``'s sides   485 of 485 in place,  ``make check-pins``
                                        and order, band,  band 729.12 to
                                        0.84 um apart     977.76 um, 0.84 um
signal layers                           Metal1 to Metal5  no wire above Metal5  sign-off ``routing``
TopMetal2                               left to the chip  no shape              ``make check-floorplan``
antennas, diodes counted per layer      0 markers         0 of 31 rules         ``make check-antenna-strict``
netlist                                 ``ssu``'s         sha256 3d0dc4ae       ``make check-netlist-same``
cells                                   <= 56,000         20,657 synthesized,   sign-off ``size``, ``placement``
                                                          27,470 placed
RTL line and branch coverage            >= 90%            100%, 100%            sign-off ``coverage``
mutants caught (all / control)          >= 85% / 70%      96.7% / 90%           sign-off ``mutants``
======================================= ================= ===================== ===============================

The tree is the builder's, with no trunk plan, since the tree trials on the
first placement put the latest sink at 2.247 ns with the level's passes (run
r20). The workload power leaves 0.81 mW under the goal, 0.39 mW more than
release 2.1 draws. The IR straps are assumed at y = 121.5 and 850.3 um
(LEIPZIG-SSU integration notes, section Power of ``ssu_wide``).

Rebuilding release 3.1
~~~~~~~~~~~~~~~~~~~~~~

From a clean checkout of the release commit, with an empty build folder::

    make signoff
    signoff run signoff/ssu.toml --release --out build/signoff/release
    signoff run signoff/ssu_idle.toml --release --out build/signoff/release_idle
    signoff run signoff/ssu512.toml --release --out build/signoff/release_ssu512
    signoff run signoff/ssu_wide.toml --release --out build/signoff/release_ssu_wide
    signoff run signoff/ssu_wide_idle.toml --release --out build/signoff/release_ssu_wide_idle

``make signoff`` builds the three levels from synthesis to GDS and their
hand-off folders, proves each placed netlist equal to the RTL, runs the
sign-off command on each configuration, runs every own check and analysis of
each level, and ends with ``check-ssu-frozen`` and ``check-ssu512-frozen``.

Release run of 3.1
~~~~~~~~~~~~~~~~~~

Release 3.1 is built from commit 15c04a9. A clean checkout of that commit ran
``make signoff`` from an empty build folder in 152 min 42 s (run r22): SIGNOFF
PASS on all five configurations (30 passed each, the record included), every
own check and analysis of the three levels passing, and both frozen checks
passing, so "signoff: 0 steps failed". ``signoff run --release`` passed on
``ssu`` (406 s), ``ssu_idle`` (434 s), ``ssu512`` (469 s), ``ssu_wide`` (528 s)
and ``ssu_wide_idle`` (447 s), beside the later part of ``make signoff``. The
final DEFs are release 2.1's for ``ssu`` (84a5726c), release 3.0's for
``ssu512`` (fe38c200) and r21's for ``ssu_wide`` (1262066f, GDS a3682254), so
every figure of the table above and of the tables of ``ssu512`` (release 3.0)
and ``ssu`` (release 2.1) below is also release 3.1's. Later commits change
documents, and add the scan-port check of the RTL (``make check-scan-ports``)
to CI and to each level's own checks. They change no RTL, constraint or stage
script; ``make signoff`` has not been run with the new check, which passes on
its own on all three levels (commit 59ea080).

Open in release 3.1
~~~~~~~~~~~~~~~~~~~

* ``ssu512``'s grid puts a TopMetal1 VDD stripe at x = 1,491.84 um inside the
  first 30 um of its centre column beside the east macro column, and a VSS
  stripe at x = 773.64 um in the zone beside the west column (review row W3).
  Its layout is frozen, so they stay. No own check holds the stripes to these
  zones on any level; ``ssu_wide``'s were checked from its DEF only (run r19).
* ``ssu_wide``'s workload power is 56.19 mW against the goal of 57.0 mW,
  0.81 mW of margin. The tree-stage figure of ``make stage-power`` runs 5.4 to
  5.6 mW under the sign-off's and serves only to compare builds (row W10).
* The write data's tracks in the side channels are not checked by an own
  script on any level; the floorplan check reports the channels' fill after
  global placement (``ssu_wide``: 4.8% and 0.8%), and the router left no
  violation (run r21).
* ``make signoff`` has not been run under ``make -j``.
* The hand-off views of every level are estimates, and the read-back checks the
  GDS's die and pins against the abstract, not its cells against the signed-off
  GDS. In ``ssu_wide`` as in ``ssu512`` the fast corner takes the macro's
  Liberty at -55 C, the kit's only fast view of it.
* ``ssu_wide``'s IR drop was run with straps at 121.5 and 850.3 um only.
* The open items of release 3.0 still stand for ``ssu512`` and those of release
  2.1 for ``ssu``, whose layouts are unchanged. ``ssu_wide`` shares the netlist,
  bench and checks of ``ssu``: mutants 25, 96 and 101 survive on all three
  levels, the idle window is given as simulated time, the synthesized
  requirement 8 run takes its tree figures from tests/clock/ideal_tree.txt
  (``ssu``'s routed tree), and the ECO stage adds cells in every build (43 in
  r21).

Release 3.0
-----------

Release 3.0 holds both levels. ``ssu`` is release 2.1, with its views, its
sign-off on the workload and on the idle window, and its own checks. The
derivative ``ssu512`` comes with its own sign-off configuration
(signoff/ssu512.toml, with the locked limits of signoff/ssu512.limits.toml), own
checks and hand-off folder (build/ssu512/handoff). The specification, the
interface, the design review and the integration notes each have a section on
the derivative.

``ssu512`` is the derivative for a chip whose requests name crossings up to 436
crossings old, with a map of 512 crossings on eight
``RM_IHPSG13_2P_512x32_c2_bm_bist``. Ports, pin order, clocks, modes and every
timing target are those of ``ssu``, and a request carries the ninth bit of its
crossing in packet bit 25 (LEIPZIG-SSU interface, section Derivative
``ssu512``). The larger macro takes 6.57 ns from its read clock to its data at
the slow corner, so the clock tree gives each macro's read clock a lead of
about 0.45 ns over its read-data registers, and the read stays a single-cycle
path (LEIPZIG-SSU specification, section Derivative ``ssu512``).

The derivative was developed in three recorded runs on the development machine:

* r15: the trial synthesis (20,746 cells, 1,582,429 um2 with the macros) fixed
  the outline at 52.00% and 1.604:1, and the read path at placement, with ideal
  clocks, failed by 0.161 ns at all 256 read-data registers, as review row M1
  foresaw. Release 2.1's tree stage made it worse on this die.
* r16: the tree stage of commit d9235be gives each macro's registers a root
  buffer of their own, hangs ``B_CLK`` on the path above it, puts the read-data
  registers at the late end of the tree and builds the lead of inverter pairs.
  With placement wires the leads are 0.418 to 0.459 ns at a skew of 0.526 ns.
* r17: the routed layout of that stage met every target below, with the
  sign-off short only of its record. On the way the first layout with read
  clocks had three leads under the bar and +0.006 ns of setup, and the first GDS
  failed LVS until the GDS merge read the 512x32 macro's LEF (commit f634030).

.. image:: ../runs/r17_ssu512_units.png

The picture of ``ssu512`` (``make LEVEL=ssu512 picture-units
UNITS_DEF=build/ssu512/final/ssu.def``, layout of run r17, legend redrawn in
release 3.1) is drawn as ``ssu``'s. The die is 16% wider and 15% taller, and
the taller macros leave a lower north band. The intake lies over the west
column, the packet receiver, cone table and dispatch at the top of the centre,
and the packer over the east column and the top of the centre column. The
scheduler runs down the west side of the centre column, beside the crossbar and
the four engines.

Figures of ``ssu512``
~~~~~~~~~~~~~~~~~~~~~

Figures of run r17, the development sign-off of the layout that the stage
scripts of commit d9235be built, with the GDS merged as in commit f634030,
unless the row says otherwise. The release run r18 (a clean checkout of commit
abd9883) rebuilt the same final DEF and GDS and gave SIGNOFF PASS with the same
figures; r17's own sign-off had stopped short of it on the record check alone.
The read-clock bar, the planned lead and the read path are derived in the
specification (section Derivative ``ssu512``, Read path), the other targets are
``ssu``'s, and the die area limit is the derivative's own.

======================================= ================= ===================== ===============================
target                                  limit             measured              from
======================================= ================= ===================== ===============================
sign-off, hr, lr and shift, slow, fast  SIGNOFF PASS      SIGNOFF PASS, 30      signoff/ssu512.toml, r18;
                                                          passed                ``--release`` passed
power on the workload, hr, typical      reported, no goal 64.58 mW, macros      sign-off ``power``
                                                          31.00 mW
setup slack, hr, slow (7.272 ns)        >= 0              +0.184 ns             sign-off ``slack``
read path from ``B_DOUT`` into the      >= 0, one cycle,  +0.184 ns sign-off,   sign-off ``slack``, hand-off
read-data registers, hr, slow           no exception      +0.128 ns hand-off    timing summary
derated lead of each read clock over    >= 0.241 ns,      0.287 to 0.344 ns     ``make check-clock-tree``
its read-data registers, hr, slow       0.45 ns planned
``B_CLK`` slew, ``B_DOUT`` load         <= 0.1 ns, 20 fF  0.038 ns, 5.46 fF     ``make check-clock-tree``
hold slack, worst mode and corner       >= 0              +0.080 ns             sign-off ``slack``
regions per 1000 core cycles, K = 2,    >= 1000           1000                  bench ``test=workload``
spread streams
first word after a request, idle block  <= 16 cycles      12                    bench ``test=latency``
shortest phase at every core clock pin, >= 3.6 ns, bar    3.6167 ns slow,       ``make check-clock-phases``
4,064 pins, hr, routed, 5% derate       3.615 ns          3.6272 ns fast
spread of the high phase over those     stage stops over  29.7 ps placed,       tree stage,
pins, hr                                30 ps (placed)    30.6 ps slow and      ``make check-clock-phases``
                                                          11.0 ps fast routed
shortest core-clock phase in a switch,  >= 3.6 ns, bar    3.6328 ns             ``make check-req8``
synthesized netlist                     3.615 ns
the same on the routed netlist          >= 3.6 ns, bar    3.6177 ns slow,       ``make check-req8-routed``
                                        3.615 ns          3.6279 ns fast
rate switch time                        <= 8 clk_lr       5.50 clk_lr cycles    ``make check-req8``
clock skew, core with the read clocks,  <= 0.6 ns         0.529 ns, 0.076 ns    ``make check-clock-tree``
and clk_bx
insertion delay from the pin            <= 2.7 ns         2.476 ns              ``make check-clock-tree``
latency at ``frm_*`` flops, hr vs lr    <= 150 ps         15 ps slow, 6 ps fast ``make check-clock-tree``
clock slew at the registers, typical    <= 150 ps         63 ps                 sign-off ``clocks``
static IR drop per rail                 <= 3%             0.364%, 0.317%        sign-off ``ir``, fed where two
                                                                                assumed TopMetal2 straps cross
die area                                <= 3,300,000 um2  3,235,061 um2         sign-off ``goals``
starting utilization                    52 +- 1%          52.06%                ``make check-floorplan``
aspect ratio                            1.6:1             1.604                 ``make check-floorplan``
pins and their order                    ``ssu``'s sides   485 of 485 in place   ``make check-pins``
                                        and order
signal layers                           Metal1 to Metal5  no wire above Metal5  sign-off ``routing``
TopMetal2                               left to the chip  no shape              ``make check-floorplan``
antennas, diodes counted per layer      0 markers         0 of 31 rules         ``make check-antenna-strict``
cells                                   <= 56,000         20,738 synthesized,   sign-off ``size``, ``placement``
                                                          27,817 placed
RTL line and branch coverage            >= 90%            100%, 100%            sign-off ``coverage``
mutants caught (all / control)          >= 85% / 70%      96.7% / 90%           sign-off ``mutants``
======================================= ================= ===================== ===============================

The sign-off counts 19,540 cells against the 56,000 planned, buffers and ties
aside. Its worst setup path runs from ``B_DOUT[4]`` of bank 3's low macro into
``rd_data[4]``, and the hand-off timing summary's from ``B_DOUT[5]`` of bank 2's
high macro into ``rd_data[37]``. Both are read paths, and at placement, before
any tree work, every read path failed by 0.161 ns (run r15). The own checks of
r17 ran in a scratch folder on copies of the layout and its hand-off folder.
The IR straps are assumed at y = 150 and 1,239 um (LEIPZIG-SSU integration
notes, section Power of ``ssu512``).

Rebuilding release 3.0
~~~~~~~~~~~~~~~~~~~~~~

From a clean checkout of the release commit, with an empty build folder::

    make signoff
    signoff run signoff/ssu.toml --release --out build/signoff/release
    signoff run signoff/ssu_idle.toml --release --out build/signoff/release_idle
    signoff run signoff/ssu512.toml --release --out build/signoff/release_ssu512

``make signoff`` builds both levels from synthesis to GDS and their hand-off
folders, proves each placed netlist equal to the RTL, runs the sign-off command
on ``ssu``'s workload and idle window and on ``ssu512``'s workload, runs every
own check and analysis of each level, and ends with ``check-ssu-frozen``. Each
``signoff run --release`` then applies the release bars to one configuration.

Release run of 3.0
~~~~~~~~~~~~~~~~~~

Release 3.0 is built from commit abd9883. A clean checkout of that commit ran
``make signoff`` from an empty build folder in 112 min 36 s (run r18): SIGNOFF
PASS for ``ssu`` and ``ssu_idle`` (30 passed each), every own check and analysis
of ``ssu`` passing, SIGNOFF PASS for ``ssu512`` (30 passed, the record included),
every own check and analysis of ``ssu512`` passing, and ``check-ssu-frozen``
passing, so "signoff: 0 steps failed". ``signoff run --release`` then passed on
``ssu`` (424 s), ``ssu_idle`` (522 s) and ``ssu512`` (471 s). ``ssu``'s final DEF
is release 2.1's (sha256 84a5726c) and its GDS too (9c23d15c). ``ssu512``'s final
DEF (fe38c200) and GDS (351dd3d9) equal those of the development run r17, so
every figure of r17 above is also release 3.0's. Later commits change documents
only.

Open in release 3.0
~~~~~~~~~~~~~~~~~~~

* ``ssu512``'s shortest core clock phase is 3.6167 ns against the bar of
  3.615 ns (an engine-gated register, hr slow, run r17), and the routed
  requirement 8 run gives 3.6177 ns.
* ``ssu512``'s tree stage measured a spread of 29.7 ps against its stop of
  30 ps, and the routed layout reads 30.6 ps. The balance of the whole tree
  reaches only 28 ps on this die (run r16).
* The skew budget of 0.52 ns holds the read clocks' leads to 0.42 to 0.46 ns
  with placement wires, and bank 3's high macro stays 20 ps short of the
  planned 0.45 ns (run r16). The derated leads after routing are 0.287 to
  0.344 ns against the bar of 0.241 ns.
* The write data's tracks in ``ssu512``'s side channels, 1,044 um long, were not
  checked after placement, since the floorplan check reports region densities
  and the hit-bus band only. The router left no violation (run r17).
* The hand-off views of both levels are estimates, as before. In ``ssu512`` the
  fast corner takes the macro's Liberty at -55 C, the kit's only fast view of it.
* The hand-off read-back checks the GDS's die and pins against the abstract,
  not its cells against the signed-off GDS. The development folder of r17 kept
  the GDS of the failed first merge and passed all the same. The release run
  wrote the folder afresh, and its GDS is the signed-off one (sha256 351dd3d9).
* ``ssu512``'s synthesized requirement 8 run takes its tree figures from
  tests/clock/ideal_tree.txt, which holds ``ssu``'s routed tree.
* ``ssu512`` has no idle-window sign-off and no power goal, and its IR drop was
  run with straps at 150 and 1,239 um only.
* The open items of release 2.1 (section Release 2.1) still stand for ``ssu``,
  whose layout is unchanged. All of them but the insertion delay, the idle
  window and the IR feed heights hold for ``ssu512`` as well, and mutants 25, 96
  and 101 survive on both levels.

Release 2.1
-----------

Release 2.1 is revision D of ``ssu``, a full-layer revision of release 2.0.
It gives requirement 8 a margin at every clock pin of the core tree: the
register clock gates, the scan mux and the clock tree are built so that their
rise and fall delays cancel, and the tree stage holds the spread of the high
phase over all core clock pins. Function, ports, pin order, outline, macros,
the power goals and every timing target are those of release 2.0.

The picture of release 2.1's layout (run r14) stands at the top of the README.

Figures of release 2.1
~~~~~~~~~~~~~~~~~~~~~~

The layout of ``ssu`` is release 2.1's. On the development machine the flow of
the derivative's commits still writes release 2.1's final DEF (sha256 84a5726c)
and GDS (sha256 9c23d15c), and ``make signoff`` ends with ``check-ssu-frozen``,
which fails on any other DEF. Its figures are therefore those of release 2.1.

Figures of release 2.1 from the release run r14 (a clean checkout of commit
388b3c6, ``make signoff``) unless the row says otherwise. The design bar of
3.615 ns is the revision's own (specification, section Clock duty); requirement
8's limit is 3.6 ns.

======================================= ================= ===================== ===============================
target                                  limit             measured              from
======================================= ================= ===================== ===============================
sign-off, hr, lr and shift, slow, fast  SIGNOFF PASS      SIGNOFF PASS          ``make signoff``, r14
sign-off on the idle window             SIGNOFF PASS      SIGNOFF PASS          signoff/ssu_idle.toml, r14
power on the workload, hr, typical      <= 57.0 mW        55.80 mW              sign-off ``power``
power on the idle window (400 to        <= 27.67 mW       23.46 mW              sign-off ``power``, ssu_idle
1,900 ns), 0.7 of release 1.1's 39.53
setup slack, hr, slow (7.272 ns)        >= 0              +0.775 ns             sign-off ``slack``
hold slack, worst mode and corner       >= 0              +0.068 ns             sign-off ``slack``
regions per 1000 core cycles, K = 2,    >= 1000           1000                  bench ``test=workload``
spread streams
first word after a request, idle block  <= 16 cycles      12                    bench ``test=latency``
shortest phase at every core clock pin, >= 3.6 ns, bar    3.6235 ns slow,       ``make check-clock-phases``
4,019 pins, hr, routed, 5% derate       3.615 ns          3.6306 ns fast
spread of the high phase over those     stage stops over  21.1 ps slow,         ``make check-clock-phases``
pins, hr                                30 ps (placed)    9.1 ps fast
shortest core-clock phase in a switch,  >= 3.6 ns, bar    3.633 ns              ``make check-req8``
synthesized netlist                     3.615 ns
the same on the routed netlist          >= 3.6 ns, bar    3.625 ns slow,        ``make check-req8-routed``
                                        3.615 ns          3.631 ns fast
rate switch time                        <= 8 clk_lr       5.50 clk_lr cycles    ``make check-req8``
clock skew, core and clk_bx trees       <= 0.6 ns         0.380 ns, 0.080 ns    ``make check-clock-tree``
insertion delay from the pin            <= 2.7 ns         2.593 ns              ``make check-clock-tree``
latency at ``frm_*`` flops, hr vs lr    <= 150 ps         6 ps slow, 2 ps fast  ``make check-clock-tree``
clock slew at the registers, typical    <= 150 ps         61 ps                 sign-off ``clocks``
static IR drop per rail                 <= 3%             0.253%, 0.241%        sign-off ``ir``, fed where two
                                                                                assumed TopMetal2 straps cross
die area                                <= 2,430,000 um2  2,418,619 um2         sign-off ``goals``
starting utilization                    52 +- 1%          51.32%                ``make check-floorplan``
aspect ratio                            1.6:1             1.596                 ``make check-floorplan``
pins and their order                    release 1.1's     485 of 485 equal      ``make check-pins``
signal layers                           Metal1 to Metal5  no wire above Metal5  sign-off ``routing``
TopMetal2                               left to the chip  no shape              ``make check-floorplan``
antennas, diodes counted per layer      0 markers         0 of 31 rules         ``make check-antenna-strict``
cells                                   about 32,000      20,657 synthesized,   sign-off ``size``, ``placement``
                                                          27,241 placed
RTL line and branch coverage            >= 90%            100%, 100%            sign-off ``coverage``
mutants caught (all / control)          >= 85% / 70%      96.7% / 90%           sign-off ``mutants``
======================================= ================= ===================== ===============================

The specification plans about 28,000 cells as placed, against the requirements'
32,000, because the engine built here has 2,628 cells where the plan estimated
4,300 and four engines already sustain one region per cycle: the dispatch never
waits for an engine at four (run r01, and the specification's sizing section).
The SDC sets no slew limit on clock paths, so no clock-slew script of our own is
needed beyond the sign-off's 150 ps. Nothing is drawn on TopMetal2, so its
spacing rule for wide lines cannot be broken inside the block.

Release 2.0 against release 2.1, by kind of core clock pin (``make
check-clock-phases``, hand-off parasitics, ``hr``; release 2.0's layout
measured once with revision D's check, run r13):

=================== ======= =================== =================== =================== ===================
kind of pin         pins    release 2.0, slow   release 2.1, slow   release 2.0, fast   release 2.1, fast
                            high / low (ns)     high / low (ns)     high / low (ns)     high / low (ns)
=================== ======= =================== =================== =================== ===================
ungated register    719     3.6098 / 3.6079     3.6235 / 3.6303     3.6310 / 3.6197     3.6351 / 3.6306
engine-gated        1,404   3.6137 / 3.6424     3.6285 / 3.6297     3.6267 / 3.6384     3.6323 / 3.6317
cone-entry-gated    768     3.6101 / 3.6273     3.6318 / 3.6312     3.6291 / 3.6311     3.6349 / 3.6338
result-queue-gated  888     3.6034 / 3.6393     3.6312 / 3.6330     3.6235 / 3.6355     3.6355 / 3.6338
request-queue-gated 180     3.6116 / 3.6584     3.6337 / 3.6309     3.6294 / 3.6416     3.6350 / 3.6335
gate clock pin      52      3.6361 / 3.6174     3.6290 / 3.6274     3.6392 / 3.6253     3.6340 / 3.6326
macro read clock    8       3.6225 / 3.6213     3.6237 / 3.6364     3.6353 / 3.6250     3.6358 / 3.6323
spread of d, all    4,019   60.7 ps             21.1 ps             28.8 ps             9.1 ps
=================== ======= =================== =================== =================== ===================

Power by unit, in mW, release 1.1 (run r10, layout DEF 227ef2b6), release 2.0
(run r12) and release 2.1 (run r14), from ``make power-compare``. Release 2.1's
clock tree draws 2.3 mW more than release 2.0's on the workload and 0.45 mW more
on the idle window. Its clock network has 1,159 cells (release 1.1: 1,081), of
which the latency trim added 24 buffers.

======================= ======== ======== ======== ======== ======== ========
unit                    workload                   idle window
----------------------- -------------------------- --------------------------
\                       1.1      2.0      2.1      1.1      2.0      2.1
======================= ======== ======== ======== ======== ======== ========
hit pipe                   1.262    1.274    1.276    1.263    1.276    1.278
intake                     1.605    1.612    1.641    1.572    1.578    1.606
banks, logic               2.511    2.567    2.537    1.877    1.884    1.889
banks, SRAM macros        23.364   23.364   23.364   10.891   10.891   10.891
packet receiver            0.413    0.451    0.437    0.311    0.338    0.338
cone table                 4.710    1.549    1.497    4.574    0.001    0.001
dispatch                   1.596    0.877    0.872    1.200    0.131    0.132
scheduler                  2.358    2.395    2.332    1.612    1.600    1.611
engines                    9.282    9.240    9.418    0.003    0.003    0.003
packer                     6.396    2.004    2.033    5.625    0.345    0.347
reset synchronizers        0.015    0.015    0.015    0.016    0.016    0.016
clock muxes                0.116    0.113    0.134    0.117    0.114    0.135
clock tree                12.576    7.126    9.438   10.127    4.233    4.684
clock gates and enables    0.067    0.248    0.350    0.008    0.107    0.107
spare cells                0.213    0.212    0.219    0.214    0.214    0.222
port buffers               0.168    0.169    0.241    0.123    0.124    0.202
total                     66.653   53.217   55.803   39.534   22.855   23.461
======================= ======== ======== ======== ======== ======== ========

Release run of 2.1
~~~~~~~~~~~~~~~~~~

Release 2.1 is built from commit 388b3c6. A clean checkout of that commit
ran ``make signoff`` from an empty build folder (run r14): SIGNOFF PASS for
``ssu`` and for ``ssu_idle``, every own check and analysis passing, and then
``signoff run --release`` passed on both configurations. Later commits up to
76e689e change documents only.

``make signoff`` took 49 min 47 s, and the release bars 6 min 48 s on ``ssu``
and 7 min 26 s on ``ssu_idle``. From a clean checkout of 388b3c6 with an empty
build folder::

    make signoff
    signoff run signoff/ssu.toml --release --out build/signoff/release
    signoff run signoff/ssu_idle.toml --release --out build/signoff/release_idle

Closed and open in release 2.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Closed:

* The phase check judges every clock pin of the core tree (4,019: registers
  gated and ungated, the gates' clock pins and the eight read clocks) in ``hr``
  and ``lr`` at slow and fast against the bar, with requirement 8's line beside
  it, reports the spread and centre of d, traces the worst pin of each kind stage
  by stage and fails on a pin it cannot measure. Both numbers stand in one file
  of the tests. Release 2.0's layout fails the bar at 3.6034 ns (run r13).
* The duty table in the specification (section Clock duty by stage), generated
  from the phase check's traces by ``make duty-table``, with the synthesized run's
  conditions beside the layout's, and ``make check-duty``, which compares every
  traced stage with the kit's Liberty.
* ``ssu_clk_gate`` is ``sg13g2_slgcp_1``, ``sg13g2_dlygate4sd2_1`` and a kept
  ``sg13g2_buf_8`` that roots the gated tree; the scan mux is two
  ``sg13g2_nand2_2`` and an inverter pair ending in ``sg13g2_inv_8``; the clock
  mux is unchanged. The enables keep 1.49 ns of setup slack at the worst.
* The tree stage builds buffers only, trims the latency of the ungated branches,
  sizes by load, balances towards d = 0 in two rounds and stops before routing
  over 30 ps of spread at ``hr`` slow. ``make tree-trials`` repeats the trials on
  one placement (run r13). Every tree cell is kept by the later repairs.
* Both requirement 8 runs meet the bar and probe the timer's worst ungated
  register and worst read clock besides one flop per kind of gate; the
  synthesized run takes a leaf's slew and a root's load from the routed layout.
* Everything of release 2.0 holds: both power goals, skew, insertion delay, the
  latency between modes, clock slew, hold in ``lr`` and ``shift``, pins, outline,
  scan chains, the four-state check, the gate checks, the macro inputs, the strict
  antenna check and the hand-off views, read back.
* Review rows D1 to D9 in the design review, each with its check or run.

Open:

* Mutants 25, 96 and 101 survive the sign-off's bench; they are release 1.0's
  21, 97 and 101, and the review table gives for each why no port or register
  can see it. The gate rule behind mutant 96 is checked by ``make check-gates``.
* A mutant that holds a request-queue entry's write condition true would
  survive, since the bench cannot see a queue entry loaded while it waits. It
  was not drawn; no own test covers it.
* The insertion delay is 2.593 ns against the limit of 2.7 ns (release 2.0:
  2.180 ns), because the latency trim raises the ungated branches to the gated
  registers (review row D8).
* The duty balance works on placement wires: the spread of 16.4 ps that the tree
  stage measures reads 21.1 ps on the routed layout, and the stage's stop at
  30 ps is judged before routing.
* The synthesized requirement 8 run takes its tree figures from a routed layout
  through a committed file (tests/clock/ideal_tree.txt), renewed by hand from
  what ``make check-req8-routed`` writes. The committed figures are those of the
  development layout of commit 4e57b8d; release 2.1's own differ from them by at
  most 6 fF of load and 5 ps of slew.
* ``make check-duty`` allows 16 ps (slow) and 6 ps (fast) between the timer and
  the Liberty at a sink, set from two layouts; a neighbouring size of one cell
  can stay inside that.
* The phase check's faults of structure (a gate behind a gate, an unannotated
  clock net) were seen to fire only on edited copies of its records, and the
  slowed-flop bad case of requirement 8 runs on the synthesized netlist only.
* The idle window is given in simulated time, 400 to 1,900 ns of the workload
  run, since the locked testbench prints nothing that marks it.
* The IR-drop feed points assume two chip TopMetal2 straps per net, at y = 150
  and 1,050 um; the other strap positions of the integration notes were run on
  release 1.0's layout only.
* The hand-off SPEF and Liberty views come from the kit flow's one set of
  extraction rules, the same wires at every corner, and the SRAMs' timing is
  that of their Liberty, so their figures are estimates.
* The ECO stage changes cells in every build from the repair's own margins.
* The requirement 8 checks compare phases in floating point, so a phase of
  exactly the bar counts as short.
* Some wrong lock designs are caught by one bench run alone, and the bench does
  not check that the first write after a core reset is taken at the first edge
  with ``pkt_ready`` high (release 1.1's item; the bench is locked).
* The hand-off physical netlist was not compared with the GDS; DRC and LVS ran
  only in the sign-off, on the same GDS.

Release 2.0
-----------

Release 2.0 is revision C of the block, a full-layer revision. It carries the
cone-table lock of release 1.1 in its RTL and gates the clocks of the cone
table and of the request and result queues, which load in a small share of the
cycles, with function, ports, pin order, outline, macros and every timing
target as in release 1.1. It is built from commit 8af96be: ``make signoff`` in
a clean checkout of that commit rebuilds it (final DEF sha256 d270443f), and
run r12 is its release run. Release 2.1 closes the thin phase margins among its
open items.

Figures of release 2.0
~~~~~~~~~~~~~~~~~~~~~~

Figures of release 2.0 from the release run r12 (a clean checkout of commit
8af96be, ``make signoff``) unless the row says otherwise.

======================================= ================= ===================== ===============================
target                                  limit             measured              from
======================================= ================= ===================== ===============================
sign-off, hr, lr and shift, slow, fast  SIGNOFF PASS      SIGNOFF PASS          ``make signoff``, r12
sign-off on the idle window             SIGNOFF PASS      SIGNOFF PASS          signoff/ssu_idle.toml, r12
power on the workload, hr, typical      <= 57.0 mW        53.22 mW              sign-off ``power``
power on the idle window (400 to        <= 27.67 mW       22.86 mW              sign-off ``power``, ssu_idle
1,900 ns), 0.7 of release 1.1's 39.53
setup slack, hr, slow (7.272 ns)        >= 0              +0.480 ns             sign-off ``slack``
hold slack, worst mode and corner       >= 0              +0.071 ns             sign-off ``slack``
regions per 1000 core cycles, K = 2,    >= 1000           1000                  bench ``test=workload``
spread streams
first word after a request, idle block  <= 16 cycles      12                    bench ``test=latency``
shortest core-clock phase in a switch,  >= 3.6 ns         3.614 ns              ``make check-req8``
synthesized netlist, ideal trees
the same on the routed netlist          >= 3.6 ns         3.604 ns slow,        ``make check-req8-routed``
                                                          3.626 ns fast
shortest phase at a flop behind a       >= 3.6 ns         3.603 ns slow,        ``make check-clock-phases``
clock gate, hr, late arrivals                             3.624 ns fast
rate switch time                        <= 8 clk_lr       5.49 clk_lr cycles    ``make check-req8``
clock skew, core and clk_bx trees       <= 0.6 ns         0.224 ns, 0.144 ns    ``make check-clock-tree``
insertion delay from the pin            <= 2.7 ns         2.180 ns              ``make check-clock-tree``
latency at ``frm_*`` flops, hr vs lr    <= 150 ps         23 ps slow, 9 ps fast ``make check-clock-tree``
static IR drop per rail                 <= 3%             0.240%, 0.240%        sign-off ``ir``, fed where two
                                                                                assumed TopMetal2 straps cross
die area                                <= 2,430,000 um2  2,418,619 um2         sign-off ``goals``
starting utilization                    52 +- 1%          51.15%                ``make check-floorplan``
aspect ratio                            1.6:1             1.596                 ``make check-floorplan``
pins and their order                    release 1.1's     485 of 485 equal      ``make check-pins``
signal layers                           Metal1 to Metal5  no wire above Metal5  sign-off ``routing``
TopMetal2                               left to the chip  no shape              ``make check-floorplan``
antennas, diodes counted per layer      0 markers         0 of 31 rules         ``make check-antenna-strict``
cells                                   about 32,000      20,621 synthesized,   sign-off ``size``, ``placement``
                                                          27,157 placed
RTL line and branch coverage            >= 90%            100%, 100%            sign-off ``coverage``
mutants caught (all / control)          >= 85% / 70%      96.7% / 90%           sign-off ``mutants``
======================================= ================= ===================== ===============================

Revision C's gates removed the load multiplexers of the 768 cone-entry flops,
which took the synthesized count from 22,389 to 20,621 (sign-off ``size``, runs
r10 and r12). The SDC sets no slew limit on clock paths, so no clock-slew script
of our own is needed beyond the sign-off's 150 ps (57 ps in r12). Nothing is
drawn on TopMetal2, so its spacing rule for wide lines cannot be broken inside
the block.

The power of release 2.0 by unit stands in the table of release 2.1, beside
release 1.1's and release 2.1's.

.. image:: ../runs/r12_units.png

The picture (``make picture-units UNITS_DEF=build/ssu/final/ssu.def``, layout
of run r12) shows the routed cells coloured by unit, with a black frame on each
of the 52 clock gates of registers: the hit pipe and intake at the west, the
banks' channels between the SRAMs, scheduler, crossbar and engines in the
centre column, and cone table, dispatch and packer in the north band. Each gate
sits among its flops.

Release run of 2.0
~~~~~~~~~~~~~~~~~~

Release 2.0 is built from commit 8af96be. A clean checkout of that commit
ran ``make signoff`` from an empty build folder (run r12): SIGNOFF PASS for
``ssu`` and for ``ssu_idle``, the same layout with the power check on the idle
window, every own check and analysis passing, and then ``signoff run
signoff/ssu.toml --release`` passed, as did the release bars of
signoff/ssu_idle.toml. Later commits change documents only.

``make signoff`` took 45 min 49 s, and the release bars 6 min 44 s on ``ssu``
and 6 min 42 s on ``ssu_idle``. From a clean checkout of 8af96be with an empty
build folder::

    make signoff
    signoff run signoff/ssu.toml --release --out build/signoff/release
    signoff run signoff/ssu_idle.toml --release --out build/signoff/release_idle

Closed and open in release 2.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Closed:

* Revision B's lock folded into the RTL, model, testbench and interface note,
  with its make targets and configuration left at 4c214f1.
* 48 clock gates through ``ssu_clk_gate``, test enable ``test_mode``: one per cone
  entry, result-queue entry and request-queue entry, chosen by the rule that the
  specification's table of register groups applies (section Clock gates), none
  behind another gate, with an output stage that keeps the gate's load small.
* Both power goals: 53.22 mW on the workload against 57.0, and 22.86 mW on the
  idle window against 27.67 (0.7 of release 1.1's 39.53, run r10).
* Requirement 8 behind every kind of gate: both simulations probe a flop behind
  each kind, and the phase report covers every gated flop at both corners.
  Release 1.1's engine gates were measured once (3.618 ns, none under 3.6).
* The pin order frozen as release 1.1's, with its own check; the outline kept
  (51.15% starting utilization).
* The hand-off folder with every view of release 1.1, read back, and the
  integration notes for the chip top (power on both windows, chain lengths,
  clock arrivals).
* Review rows C1 to C3 and the lesser points in the design review, each with
  its test.

Open:

* Mutants 25, 96 and 101 survive the sign-off's bench; they are release 1.0's
  21, 97 and 101, and the review table gives for each why no port or register
  can see it. The gate rule behind mutant 96 is checked by ``make check-gates``.
* A mutant that holds a request-queue entry's write condition true would
  survive, since the bench cannot see a queue entry loaded while it waits. It
  was not drawn; no own test covers it.
* The phase margins are thin: 3 ps at the worst gated flop (a result-queue
  entry) and 8 ps at the worst ungated flop at the slow corner, from the timer
  with its 5% derate. The gates and the tree's buffers move the phases by as
  much as the limit leaves, and the tree builder places them anew with every
  layout, so every build reruns the phase checks (``make signoff``).
* The idle window is given in simulated time, 400 to 1,900 ns of the workload
  run, since the locked testbench prints nothing that marks it. A change to the
  bench's start-up would move it; ``make enable-duty`` reports the duty in that
  window and would show it.
* The IR-drop feed points assume two chip TopMetal2 straps per net, at y = 150
  and 1,050 um; the other strap positions of the integration notes were run on
  release 1.0's layout only.
* The hand-off SPEF and Liberty views come from the kit flow's one set of
  extraction rules, the same wires at every corner, and the SRAMs' timing is
  that of their Liberty, so their figures are estimates.
* The ECO stage changes cells in every build from the repair's own margins (112
  hold buffers added, 2 cells resized and 214 nets routed again in r12).
* The routed requirement 8 check compares phases in floating point, so exactly
  3.600 ns counts as short.
* Some wrong lock designs are caught by one bench run alone, and the bench does
  not check that the first write after a core reset is taken at the first edge
  with ``pkt_ready`` high (release 1.1's item; the bench is locked).
* The hand-off physical netlist was not compared with the GDS; DRC and LVS ran
  only in the sign-off, on the same GDS.

Releases 1.1 and 1.0
--------------------

Release 1.0 is built from commit 71ece41 and release 1.1 (release 1.0 with
revision B, the cone-table lock as a metal-only change on release 1.0's final
database) from commit 4c214f1. ``make signoff`` in a clean checkout of 4c214f1
rebuilds both, bit for bit (final DEF sha256 98f285a9 for release 1.0 and
227ef2b6 for release 1.1), with revision B's patches, change script, sign-off
configuration ``signoff/ssu_cone_lock.toml``, own checks and hand-off folder,
which left the main line with revision C. ``make analysis-root-buffer`` there
reruns the root buffer trial of release 1.0 (run record Root buffer trial).

Both were signed off from clean checkouts: SIGNOFF PASS for ``ssu`` and
``ssu_cone_lock`` with every own check passing, and ``signoff run --release``
on both (runs r08 and r09). Their figures, from those runs, with release 2.0's
from run r12:

======================================= ============= ================= ================= =================
figure                                  limit         release 1.0 (r08) release 1.1 (r09) release 2.0 (r12)
======================================= ============= ================= ================= =================
setup slack, hr, slow                   >= 0          +0.929 ns         +0.929 ns         +0.480 ns
hold slack, worst mode and corner       >= 0          +0.083 ns         +0.083 ns         +0.071 ns
shortest phase, synthesized netlist     >= 3.6 ns     3.621 ns          3.621 ns          3.614 ns
shortest phase, routed, slow and fast   >= 3.6 ns     3.613, 3.624 ns   3.613, 3.624 ns   3.604, 3.626 ns
shortest phase at every core clock pin, >= 3.6 ns     not measured      not measured      3.6034 ns (r13)
hr, slow
clock skew, core and clk_bx             <= 0.6 ns     0.271, 0.207 ns   0.271, 0.207 ns   0.224, 0.144 ns
insertion delay from the pin            <= 2.7 ns     1.968 ns          1.968 ns          2.180 ns
static IR drop                          <= 3%         0.247%            0.247%            0.240%
power on the workload                   <= 57.0 mW    66.65 mW          66.65 mW          53.22 mW
                                        from 2.0
power on the idle window                <= 27.67 mW   not measured      39.53 mW (r10)    22.86 mW
                                        from 2.0
cells, synthesized                      about 32,000  22,395            22,389            20,621
mutants caught (all / control)          >= 85% / 70%  96.7% / 90%       96.7% / 90%       96.7% / 90%
======================================= ============= ================= ================= =================

Release 1.1's revision B changed 14 nets on Metal1 to Metal4 and no cell, so
its timing figures are release 1.0's; its lock flop's own paths had +0.265 ns
of hold on the load path and +0.201 and +0.194 ns on its two chain links. The
engine gates of release 1.1's layout were measured with the phase report of
revision C once (run r10): 3.618 ns at the slow corner, high and low, so no
phase of release 1.1 is under 3.6 ns.

Revision B: cone-table lock
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Revision B (``ssu_cone_lock``) adds a lock to the cone table: bit 3 of the
control word, while set, makes the block take and drop configuration writes to
the cone entries (LEIPZIG-SSU interface, section Cone-table lock). It is made as
a metal-only change on release 1.0's final database, from four spare cells and
new wires, so the base layers of release 1.0's masks stay valid. The RTL, model,
testbench and interface note of the revision are patches in eco/cone_lock/, and
``signoff/ssu_cone_lock.toml`` signs it off with release 1.0's layout as its
frozen start.

.. image:: ../runs/r09_cone_lock.png

The picture shows the changed nets over the cells near the packet receiver,
with the four spares used drawn dark: the lock flop ``lock_q`` (red), its load
multiplexer output (orange), the cut enable and its inverted form (green, cyan),
the gated cone write enable (blue), the control write (purple), packet bit 3
(olive), the reset leaf (pink), the ``scan_en`` leaf (grey) and the chain link
into the lock flop (brown).

Figures from run r09 unless the row says otherwise.

======================================= ================= ===================== ===============================
target                                  limit             measured              from
======================================= ================= ===================== ===============================
sign-off of ``ssu_cone_lock``           SIGNOFF PASS      SIGNOFF PASS          ``make signoff``, r09
base layers, pins, pin order, outline,  unchanged         unchanged             sign-off ``frozen``
clock tree, TopMetal1 and TopMetal2
cells added, removed, moved, resized    0                 0                     sign-off ``goals``
nets routed again                       <= 20             14                    sign-off ``goals``
layers changed                          Metal1 to Metal5  Metal1 to Metal4      ``make cone-lock-eco``
setup slack, hr, slow                   >= 0              +0.929 ns             sign-off ``slack``
hold slack, worst mode and corner       >= 0              +0.083 ns             sign-off ``slack``
hold, lock load path and chain links    >= 0              +0.265, +0.201,       ``make cone-lock-timing``
                                                          +0.194 ns (fast)
shortest core-clock phase, routed       >= 3.6 ns         3.613 ns slow,        ``make cone-lock-check-req8-routed``
                                                          3.624 ns fast
scan chains flushed                     8                 8, chain 2 is 654     ``make cone-lock-check-scan``
RTL line and branch coverage            >= 90%            100%, 100%            sign-off ``coverage``
mutants caught (all / control)          >= 85% / 70%      96.7% / 90%           sign-off ``mutants``
======================================= ================= ===================== ===============================

Release run of 1.1
~~~~~~~~~~~~~~~~~~

Release 1.1 is built from commit 4c214f1: release 1.0, unchanged, and revision
B on it. A clean checkout of that commit ran ``make signoff`` from an empty
build folder in 72 minutes: SIGNOFF PASS for ``ssu`` (30 passed) and for
``ssu_cone_lock`` (31 passed, the frozen check among them), every own check and
analysis passing on both (``signoff: 0 steps failed``), and both hand-off
folders read back 15 of 15. Then ``signoff run --release`` passed on both
configurations. A clean checkout of 34ec095, the commit before the strict
antenna check, gave the same layouts and views byte for byte (run r09 in runs/;
runs/signoff.csv holds both configurations' figures). Release 1.0's final DEF
came out bit for bit (sha256 98f285a9), and its GDS now hashes the same on
every build (sha256 02bb4ef0), since it is written without a time stamp. Later
commits change the CI target and documents only.

``make signoff`` took 72 min 5 s (48 min 5 s in the clean checkout of 34ec095),
and the release bars 8 min 48 s on ``ssu`` and 9 min 15 s on ``ssu_cone_lock``.
From a clean checkout of 4c214f1 with an empty build folder::

    make signoff
    signoff run signoff/ssu.toml --release --out build/signoff/release
    signoff run signoff/ssu_cone_lock.toml --release --out build/signoff/release_cone_lock

Closed and open in release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Closed:

* Revision B, the cone-table lock, as a metal-only change on release 1.0's
  final database: four spares, 30 pin connections, 14 nets rerouted on Metal1
  to Metal4, no cell added, removed or moved, with its patches, change script,
  sign-off configuration, own checks, picture and hand-off folder.
* A timing view for every mode and corner, each written in a session with one
  corner and read back with its own mode's SDC, in both hand-off folders
  (run record Hand-off read-back).
* The ``sg13g2_buf_8`` root trial of r07, analysed to its cause from the
  waveform: an artefact of the routed requirement 8 check's stimulus, not a
  hazard in the design nor a model fault (run record Root buffer trial).
* The GDS written without a time stamp.
* The strict antenna deck (``make check-antenna-strict``,
  ``make cone-lock-check-antenna-strict``): 0 markers on both final layouts,
  and its bad cases fail as they must (``make check-antenna-strict-bad``).

Open:

* Release 1.0's open items below stand for both configurations, except the
  root buffer trial and the strict antenna deck, which are closed here.
* Some wrong lock designs are caught by one bench run alone: a lock that acts a
  packet late or early by the directed run, one that ``rst_core_n`` does not
  clear by the resets run, one that ``rst_bx_n`` clears by the resets and
  crossing-reset runs. The bench does not check that the first write after a
  core reset is taken at the first edge with ``pkt_ready`` high.
* The physical netlist of either hand-off folder was not compared with its GDS;
  DRC and LVS were run only by the sign-off, on the same GDS files.

Release 1.0
~~~~~~~~~~~

Release 1.0 is built from commit 71ece41. A clean checkout of that commit ran
``make signoff`` from an empty build folder: SIGNOFF PASS in all three modes at
the slow and fast corners, every own check passing, and then
``signoff run signoff/ssu.toml --release`` passed as well (run r08 in runs/).

``make signoff`` took about 20 minutes with 8 threads for the layout, and the
release bars 6 min 25 s. From a clean checkout of 71ece41 with an empty build
folder::

    make signoff
    signoff run signoff/ssu.toml --release --out build/signoff/release

Release 1.0's figures from r08, as its README gave them (run r09 rebuilt the
same layout and gave the same figures):

======================================= ================= ===================== ===============================
target                                  limit             measured              from
======================================= ================= ===================== ===============================
sign-off, hr, lr and shift, slow, fast  SIGNOFF PASS      SIGNOFF PASS          ``make signoff``, r08
setup slack, hr, slow (7.272 ns)        >= 0              +0.929 ns             sign-off ``slack``
hold slack, worst mode and corner       >= 0              +0.083 ns             sign-off ``slack``
regions per 1000 core cycles, K = 2,    >= 1000           1000                  bench ``test=workload``
spread streams
first word after a request, idle block  <= 16 cycles      12                    bench ``test=latency``
shortest core-clock phase in a switch   >= 3.6 ns         3.621 ns              ``make check-req8``, synthesized
                                                                                netlist, ideal clock trees
the same on the routed netlist          >= 3.6 ns         3.613 ns slow,        ``make check-req8-routed``
                                                          3.624 ns fast
rate switch time                        <= 8 clk_lr       5.49 clk_lr cycles    ``make check-req8``
clock skew, core and clk_bx trees       <= 0.6 ns         0.271 ns, 0.207 ns    ``make check-clock-tree``
insertion delay from the pin            <= 2.7 ns         1.968 ns              ``make check-clock-tree``
latency at ``frm_*`` flops, hr vs lr    <= 150 ps         9 ps slow, 5 ps fast  ``make check-clock-tree``
static IR drop per rail                 <= 3%             0.247%                sign-off ``ir``, fed where two
                                                                                assumed TopMetal2 straps cross
die area                                <= 2,430,000 um2  2,418,619 um2         sign-off ``goals``
starting utilization                    52%               51.85%                ``make check-floorplan``
aspect ratio                            1.6:1             1.596                 ``make check-floorplan``
signal layers                           Metal1 to Metal5  no wire above Metal5  sign-off ``routing``
TopMetal2                               left to the chip  no shape              ``make check-floorplan``
cells                                   about 32,000      22,395 synthesized,   sign-off ``size``, final DEF
                                                          28,090 placed,
                                                          374 spares apart
power on the workload                   -                 66.65 mW              sign-off ``power``, typical
RTL line and branch coverage            >= 90%            100%, 100%            sign-off ``coverage``
mutants caught (all / control)          >= 85% / 70%      96.7% / 90%           sign-off ``mutants``
======================================= ================= ===================== ===============================

Closed: the specification, the reference and scheduler models, the RTL at four
engines (frozen at commit 448d6c8, changed once since, in commit 1663d79, for the
failing routed requirement 8 check), the testbench, constraints for the three
modes, the flow to GDS with spare cells and the ECO stage, the hand-off folder
(``make handoff``) with its read-back, the integration notes, the analyses and
the full sign-off with the project's own checks.

Open:

* Mutants 21, 97 and 101 survive the sign-off's bench. The review table gives
  for each why no port or register can see it; the gate rule behind mutant 97
  is checked by ``make check-gates`` instead, which the bench may not do.
* The IR-drop feed points assume two chip TopMetal2 straps per net, at y = 150
  and 1,050 um. The integration notes give the drop for other positions (at most
  1.005% with one strap, run r08); the chip top must confirm them.
* The hand-off SPEF and Liberty views come from the kit flow's one set of
  extraction rules, the same wires at every corner, and the SRAMs' timing is
  that of their Liberty, so their figures are estimates.
* The ECO stage changes a few cells in every build even when nothing misses
  (17 cells and 25 nets in r07), from the repair's own slew and hold margins.
* Not run in release 1.0: the stricter antenna deck that counts only diodes
  (the sign-off's antenna check and the router's passed), and DRC and LVS of the
  hand-off GDS against the physical netlist outside the sign-off. Release 1.1
  ran the strict deck on the same layout (0 markers), and its hand-off GDS is
  the file that the sign-off's DRC and LVS read.
* The routed requirement 8 check drives its inputs a fixed 0.5 ns after the
  scan mux output, not after the clock at the port registers, which leaves
  0.25 ns of margin on the release tree at the slow corner, and it compares
  phases in floating point, so exactly 3.600 ns counts as short. The
  ``sg13g2_buf_8`` root tried in r07 broke it for that reason alone: an artefact
  of the stimulus, not a hazard in the design
  (run record Root buffer trial, ``make analysis-root-buffer``).
