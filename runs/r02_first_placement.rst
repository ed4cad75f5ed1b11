r02: first placement
====================

Floorplan, macro and pin placement, power grid, scan swap and stitch, global
and detailed placement with repair (``make place``, flow of commit 9641831 on
the RTL of commit 0339c78).

.. image:: r02_placed.png

The outline at 52% starting utilization and 1.6:1 is a core of 1,942.6 x
1,217.2 um. Four engines need less than the plan's 0.58 mm2 of cells, so the
centre column is 416.5 um wide instead of 515 um. The scan swap replaced 4,583
flops; 14 flops of the clock mux stay plain.

Setup at the slow corner in ``hr``, ideal clocks, with scan flops, clock gates,
5% derates and uncertainty in: WNS 0, worst slack +0.90 ns. The ten worst paths
run from an engine's merge into the packer's result queue, about 30 cells deep,
since the last merge writes the queue in the same cycle. The macro read into
the read-data registers has 1.2 ns of slack once the registers sit under the
``B_DOUT`` pins. Hold with ideal clocks is -0.68 ns into the SRAM ``A_DIN`` pins,
which the clock tree and hold repair have to fix.

A trial global route (not saved) gave 8,402 tracks of overflow, 1.9% of the die
above 100%. The worst spot is the west end of bank 1's channel at 141%, where
about 500 of the 2,034 tie cells of the macros' tied inputs crowd the write and
read data. Nothing was routed in this run.
