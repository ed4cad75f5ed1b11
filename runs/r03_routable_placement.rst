r03: routable placement
=======================

The first clock tree and global route (on the placement of r02 with shared tie
cells) overflowed by 6,683 tracks on 2,342 gcell edges. Almost all of it sat in
bank 1's channel (west column, upper bank, y 511 to 590 um), and the nets there
were the intake's binner: global placement had pulled 2,069 intake cells, more
than half the channel's area, between the two macros, where every wire has to
leave sideways because Metal1 to Metal4 cannot cross a macro. Scheduler,
dispatch and cone table sat over the west column, so their wires and the write
data of banks 0 and 1 all turned round the column's top corner, where a
TopMetal1 via stack took 6 of the 17 vertical tracks.

Fixes (flow of commit d6e35ff, RTL with the rewritten binner):

* a fence for the intake (its flops other than the bank write registers, and
  the gates that only feed them) in the band over the west column, and one for
  each bank channel with its own registers, tie cells and write registers, both
  during global placement only;
* a keep-out over the east half of that band during global placement, so the
  scheduler and dispatch settle in the centre;
* soft blockages 30 um wide along both edges of the centre column;
* west and east pins above the macro columns;
* placement density 0.5, and the TopMetal1 stripes shifted so that no via stack
  stands in the first 30 um of the centre column.

.. image:: r03_congestion.png

================================== =================== ================
figure                             before (r02, ties)  after
================================== =================== ================
trial global route at placement    7,164 tracks        6 tracks
global route after the clock tree  6,683 tracks        0 (worst 88%)
setup WNS, hr, slow                +0.885 ns           +0.959 ns
hold before repair at global route -0.353 ns           +0.021 ns (fast)
instances after the clock tree     29,373              27,688
================================== =================== ================

The clock tree after the change spreads clk_hr from 1.64 to 2.07 ns (skew 0.43
ns rising, 0.55 ns falling, against 0.6 ns), and clk_bx by 0.29 ns; these are
placement estimates. The corner gcells of the centre column are still at 16 of
17 tracks. The band over the west column is mostly empty, since the 52%
starting utilization leaves it spare.
