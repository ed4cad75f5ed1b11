r20: the tree trials of ssu_wide on its first placement
=======================================================

The trials ran on run r19's placed layout (commit d40db6d) with
``make LEVEL=ssu_wide tree-trials``: the clock tree stage in three folders of
its own, 8 threads each, three at once, in about three minutes. Each trial builds the
tree from the same placement with buffers only (``sg13g2_buf_2``, ``_8``,
``_16``) and differs in the passes after the build. Figures are at ``hr``, the
slow corner, with placement wires, at the 4,017 core clock pins (717 ungated
including spare flops, 3,240 behind register gates, 52 gate clock pins, 8 read
clocks).

=================== ================================== ===================================
trial               passes after the build             trim measured at
=================== ================================== ===================================
buffers             none                               no trim
release_2_1_trim    latency trim, sizing, balance      each branch's first cell
stage               sizing, balance, latency trim      the branch's registers (the level)
=================== ================================== ===================================

Latest sink of each kind and the spread of the high phase
----------------------------------------------------------

As built, before any pass, the same in all three trials:

=========== ====== =============== ===============
kind        pins   earliest (ns)   latest (ns)
=========== ====== =============== ===============
ungated     717    1.764           1.847
gated       3,240  2.067           2.143
gate clock  52     0.989           1.322
read clock  8      1.656           1.701
=========== ====== =============== ===============

The builder leaves the ungated registers about 0.3 ns earlier than the gated
ones and the read clocks 0.4 ns earlier, the pattern of ``ssu`` and ``ssu512``
(review rows D5 and M9), and spreads the high phase by 35.3 ps.

At the end of each trial's stage:

=================== ============== ============== ============ ============ =========
trial               ungated        gated          read clock   latest sink  spread
                    latest (ns)    latest (ns)    (ns)         (ns)         (ps)
=================== ============== ============== ============ ============ =========
buffers             1.847          2.143          1.656-1.701  2.143        35.4, stops
release_2_1_trim    2.365          2.203          2.055-2.189  2.365        16.2
stage               2.247          2.203          1.919-2.005  2.247        14.7
=================== ============== ============== ============ ============ =========

The builder alone stops on the stage's 30 ps spread limit, as on the other
levels. With release 2.1's order the trim, measured at each branch's first
cell, ends its branches 0.16 ns past the gated registers' latest (the overshoot
of review row M9), and puts a spare flop at 2.365 ns. Measured at the registers
after sizing and balance, the trim ends the ungated branches within 0.05 ns of
the gated ones, with the latest sink at 2.247 ns and a spread of 14.7 ps.

Decision
--------

The latest sink stays 0.45 ns under the 2.7 ns insertion target with the
level's passes, and the spread under half its stop, so no trunk plan is built:
the tree is the builder's, with the root at the centre of the north edge. The
level keeps the stage as tried (``latency_trim_at registers``, passes
``size balance latency``). On the routed layout (run r21) the core tree's
insertion delay is 2.138 ns and its skew 0.320 ns.
