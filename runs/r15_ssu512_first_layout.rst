r15: the derivative ssu512, trial synthesis, outline and read path at placement
===============================================================================

The derivative's first synthesis and placement were built on the development
machine from commit a8d09c9 (RTL) and d5c4326 (flow by level), with
``make LEVEL=ssu512 place``. Figures are at ``hr``, the slow corner.

Trial synthesis and outline
---------------------------

The synthesis of the RTL with ``SSU_MAP_DEPTH`` at 512 gives 20,746 cells, of
which 4,628 are registers, and 1,582,429 um2 with the eight macros (1,205,201
um2). Against ``ssu`` the 30 extra registers are the ninth address bit of the
crossing counter, the request queues, the read table and the bank address
registers. The same RTL without the define gives a netlist byte for byte equal
to release 2.1's (cmp).

The floorplan stage reads the netlist and prints the areas that set the outline:

::

    floorplan: cells 377392 um2, scan swap adds 66962 um2, macros 1205201 um2
    floorplan: core 2256.00 x 1406.16 um, 372 rows of 4700 sites, starting utilization 52.00%
    macros: columns at x 70.08 and 1520.16, top at y 1051.37, centre column 764.59 um wide

================================ =================== ====================
figure                           plan                r15
================================ =================== ====================
cells after the scan swap (um2)  about 450,000       444,354
core (um)                        about 2,256 x 1,410 2,256.00 x 1,406.16
aspect ratio                     1.6                 1.604
starting utilization             52%                 52.00%
die (um)                         about 2,276 x 1,425 2,276.16 x 1,421.28
die area (um2), limit 3,300,000  about 3,240,000     3,235,061
================================ =================== ====================

The outline is fixed in flow/levels/ssu512.tcl (4,700 sites by 372 rows), and
the pins of ``ssu``'s frozen order are spread over it by
flow/levels/pin_spread.py into flow/levels/ssu512_pins.csv.

Read path at placement, before any tree work
--------------------------------------------

With ideal clocks every one of the 256 read-data registers fails, by the same
amount, and no other path does (``placed_endpoints.rpt``)::

    g_bank[2].u_bank.u_sram_high.u_macro/B_CLK (RM_IHPSG13_2P_512x32_c2_bm_bist)   0.000
    g_bank[2].u_bank.u_sram_high.u_macro/B_DOUT[3]          0.006 pF  6.899    6.899 ^
    g_bank[2].u_bank.rd_data[35]$_DFF_P_/D (sg13g2_sdfrbpq_1)                   6.899
    clock uncertainty                                                 -0.200    7.072
    library setup time                                                -0.333    6.739
    slack (VIOLATED)                                                           -0.161

    wns max -0.16
    tns max -40.14

This is the review's case M1 exactly: 6.571 ns of clock-to-output with the 5%
late derate (6.899 ns), 0.333 ns of setup and 0.2 ns of uncertainty.

The tree of release 2.1's stage on this placement
-------------------------------------------------

The clock tree stage as release 2.1 runs it (trim, sizing, balance, no read
clock pass; only the trim's treatment of read clocks was changed for the
derivative) gave, with placement wires:

::

    clock latency: registers behind gates at 2.316 ns (middle)
    clock latency: 40 buffers ahead of 10 ungated branches and 0 groups of ungated pins
    clock duty: final all      4064 pins, ... spread  19.4 ps
    wns max -0.39
    tns max -57.03

The read path got worse, because each ``B_CLK`` came 0.05 to 0.1 ns after the
earliest of its registers. Two more faults showed in the latencies by kind
(ns, at each sink's clock pin):

================ ===== ===== ===== =====
kind             pins  min   mid   max
================ ===== ===== ===== =====
ungated          500   2.467 2.568 2.762
read-data        256   2.464 2.606 2.694
gated            3,248 2.297 2.368 2.481
read clock       8     2.527 2.543 2.641
================ ===== ===== ===== =====

* The ungated registers came 0.2 ns after the gated ones, and the latest
  (``u_pkt_rx.packet_q[21]``, 2.762 ns) over the insertion limit of 2.7 ns. The
  trim times a branch at the input of its first cell and compares that with the
  latency of the gated registers, so every trimmed branch overshoots by its own
  depth. On ``ssu``'s smaller die the branches are shallow enough that it does not
  matter, and its stage stays as it is.
* With the read clocks 0.45 ns ahead of registers in the middle of the tree, the
  skew over the core domain would be about 0.75 ns.

The next record (r16) gives the stage that the derivative uses.

Not run here: sign-off, routing.
