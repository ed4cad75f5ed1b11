r19: the derivative ssu_wide, outline, regions and frm_ready at placement
=========================================================================

The first layout of ``ssu_wide`` was built on the development machine from
commit d2b33fb with ``make LEVEL=ssu_wide place``, 8 threads, from an empty
build folder. Synthesis to the placed layout took 16 s. Figures are at ``hr``,
the slow corner, with placement wires.

Netlist and outline
-------------------

The level builds ``ssu``'s RTL without a define. Its synthesized netlist has
sha256 3d0dc4ae, that of ``ssu``'s netlist of release 3.0 (``make LEVEL=ssu_wide
check-netlist-same``; the bad case sizes one buffer up and fails). The
floorplan stage prints the areas that set the outline:

::

    floorplan: cells 374824 um2, scan swap adds 66530 um2, macros 770133 um2
    floorplan: core 2359.68 x 982.80 um, 260 rows of 4916 sites, starting utilization 52.24%

================================== ====================== ======================
figure                             plan                   r19
================================== ====================== ======================
core rows                          260 (982.80 um)        260
core sites                         about 4,916            4,916 (2,359.68 um)
starting utilization               52%                    52.24% (52.32% with ties)
core aspect ratio                  about 2.4              2.401
die (um)                           2,379.84 x 997.92      2,379.84 x 997.92
die height (um), limit 1,000       997.92                 997.92
die area (um2), limit 2,430,000    2,374,890              2,374,890
centre column (um)                 about 834              833.65
north band over the columns (um)   about 271              271.27
================================== ====================== ======================

The macros stand as in ``ssu``: columns at x 70.16 and 1,606.64 um, their top at
y 719.09 um. No TopMetal1 stripe falls in the first 30 um of the centre column
on either side (west zone 777.99 to 807.99 um between stripes at 773.64 and
811.44 um, east zone 1,571.64 to 1,601.64 um between 1,567.44 and 1,605.24 um).

Regions after global placement
------------------------------

From ``make LEVEL=ssu_wide check-floorplan`` (34 passed, 0 failed, 3 reported):

=================================== ============ ===========
region                              cell area    fill
=================================== ============ ===========
hit stage 1 fence (62.4 um wide)    8,503 um2    52.2%
hit stage 2 fence (62.4 um wide)    8,291 um2    50.9%
intake fence                        26,371 um2   28.9%
packer fence (150 um wide)          4,130 um2    10.5%
band over the west column           35,381 um2   17.5%
band over the east column           75,213 um2   37.2%
centre column                       321,530 um2  41.8%
west and east side channels         1,898 / 327  4.8% / 0.8%
bank channels                       9,788 to     24.6% to
                                    10,072 um2   25.3%
=================================== ============ ===========

The 58 control and output registers of the packer stand in their fence. Of the
packer's queue registers, 620 lie over the east column and 267 in the centre
column. The hit bus takes 256 repeaters between the stages, 13 of them south of
the band, and 867 nets cross the band's south edge. In global routing of the
placed layout (``make LEVEL=ssu_wide congestion``) one gcell edge on Metal3 ends
one track over its adjusted capacity, with free tracks beside it, and the
tightest area, at (1,468.8, 633.6) um at the east column's top corner, is 93%
full.

The frm_ready path
------------------

``make LEVEL=ssu_wide frm-ready-path`` reports the paths from ``frm_ready`` on the
placed layout with ideal clocks::

    frm_ready path: worst slack 0.691 ns at u_packer.output_data_q[33]$_DFFE_PP_/D
    u_packer.filled_q[3]$_DFF_PN0_/D (sg13g2_sdfrbpq_1)    6.705    5.980    0.725 (MET)

Release 2.0 had +0.480 ns on this path with the packer beside the pins. The
layout's worst slack at placement is +0.63 ns, with no failing endpoint.

.. image:: r19_ssu_wide_placed_units.png

Not checked at this stage: the side channels' write-data tracks, which only the
router's result shows (no violation after routing, run r21).
