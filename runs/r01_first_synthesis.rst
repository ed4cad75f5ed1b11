r01: first synthesis and the engine count
=========================================

Synthesis of the full RTL with four engines, once flat (the netlist that the
flow takes) and once with every unit kept apart to count its cells
(``make synth``, ``make units``, RTL of commit 0339c78).

============== ========= ======= ========== =========
unit           instances cells   cells each area (um2)
============== ========= ======= ========== =========
ssu_engine     4         10,513  2,628      158,993
ssu_packer     1         4,581   4,581      79,299
ssu_cone_table 1         3,400   3,400      60,832
ssu_intake     1         2,437   2,437      38,411
ssu_dispatch   1         1,278   1,278      19,830
ssu_xbar       1         1,006   1,006      9,593
ssu_sched      1         662     662        16,667
ssu_bank       4         592     148        16,506
ssu_hit_pipe   1         256     256        12,541
ssu_pkt_rx     1         177     177        3,203
top level      1         184     184        1,945
ssu_clk_mux    1         25      25         846
total                    25,111             418,664
============== ========= ======= ========== =========

The flat netlist has 22,664 cells and 4,597 registers. Synthesis estimated the
7.272 ns clock met with 0.02 ns to spare. By unit, five engines come to 27,925
cells and six to 30,395; flat, 25,289 and 27,826.

We keep ``NUM_ENGINES`` at 4. The scheduler model gives the same rates with 4, 5
and 6 engines on every stream it runs (spread streams 1.000, the stream of
seeds 400, 612, 1124 and 1636 0.666, random seeds in rotating sectors 0.872),
because the bank schedule and not the engine count sets the rate. Engines 5 and
6 would add cells that serve no function. The placed block at four engines has
27,775 instances (r02), and the clock tree and hold repair will add more, so
the count as placed lies below the planned 32,000 by the difference between
the planned engine (4,300 cells) and the one built (2,628).
