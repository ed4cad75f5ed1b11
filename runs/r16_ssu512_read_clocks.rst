r16: the derivative's clock tree, read clocks ahead of their registers
======================================================================

The clock tree stage of ``ssu512`` was worked out on the placement of r15
(commit d5c4326) in timer sessions of the stage script with the passes in
different orders, and the stage that came out of it is commit d9235be. Figures
are at ``hr``, the slow corner, with placement wires, latencies at each sink's
clock pin. ``ssu``'s stage runs as before: its final DEF after every change
below was release 2.1's (sha256 84a5726c).

What the read path needs
------------------------

The specification's read-path budget (section Derivative ``ssu512``, Read
path) asks for a derated lead of at least 0.241 ns at every macro. Two things
decide whether a tree gives it:

* where ``B_CLK`` leaves the path of its registers, since the 5% derates act on
  both branches below that point (review row M7: release 2.1's tree splits them
  at the root);
* where the registers sit in the tree, since skew over the core domain counts
  the read clocks and is held to 0.6 ns. With a lead of 0.45 ns, the read-data
  registers must come within 0.15 ns of the latest core register.

Steps
-----

=========================================== ============== ======== ======== ======== =========
stage as run                                leads (ns)     skew (1) latest   spread   setup
                                                           (ns)     reg.     (ps)     after ECO
                                                                    (ns)              (ns)
=========================================== ============== ======== ======== ======== =========
release 2.1's passes, no lead (r15)         -0.1           0.47 (2) 2.762    19.4     -
B_CLK on its first register's path, buf_2   0.342 to 0.469 0.581    2.598    26.9     +0.006
register roots, pairs, late pass (stage)    0.418 to 0.459 0.526    2.592    29.7     +0.128
=========================================== ============== ======== ======== ======== =========

(1) from the earliest read clock to the latest register. (2) registers only,
the read clocks came after their registers.

* Hung on the path of its earliest register, ``B_CLK`` still shared only the
  root buffer with registers of the same macro on other branches: the 32
  registers under a 685 um macro spread over several leaves, and the worst read
  path after routing kept +0.006 ns (``g_bank[3].u_bank.rd_data[34]``, 1.11 ns of
  the clock path unshared). Each macro's registers now get a root buffer of
  their own before the build (``clkbuf_read_root*``), and ``B_CLK`` is hung on
  the path above it, so the split is shared by all 32 registers.
* The trim of release 2.1 times a branch at the input of its first cell, and
  on this die overshot by the branch's depth, 0.1 to 0.4 ns: the ungated
  registers came 0.2 ns after the gated ones. In a level with a read-clock lead
  the trim measures the branch at its registers.
* The duty balance moves latencies by up to 0.18 ns, so it runs before the trim
  and the read clock passes, which then only add.
* ``sg13g2_buf_2`` at 3 fF widens the high phase by about 5 ps a stage, and a
  chain of four took the read-data registers to +24 ps, over the 30 ps stop.
  Traced stage by stage::

      clkbuf_leaf_17__00519_     sg13g2_buf_8   load  40.6 fF rise 1.782 off  +6.2
      clkbuf_latency9113         sg13g2_buf_2   load   2.8 fF rise 1.897 off  +8.6
      clkbuf_latency9114         sg13g2_buf_2   load   2.8 fF rise 1.996 off +13.6
      clkbuf_latency9115         sg13g2_buf_2   load   2.8 fF rise 2.095 off +18.8
      clkbuf_latency9116         sg13g2_buf_2   load   8.7 fF rise 2.209 off +22.3

  The derivative's chains are pairs of ``sg13g2_inv_2``, about 80 ps a pair,
  which cancel their own asymmetry::

      clkbuf_leaf_159__00519_    sg13g2_buf_2   load   8.4 fF rise 1.897 off  +9.8
      clkbuf_read_pair_45_a      sg13g2_inv_2   load   6.2 fF rise 5.589 off -10.6
      clkbuf_read_pair_45_b      sg13g2_inv_2   load   6.2 fF rise 1.983 off +10.1
      clkbuf_read_pair_46_a      sg13g2_inv_2   load   6.2 fF rise 5.669 off -10.7
      clkbuf_read_pair_46_b      sg13g2_inv_2   load   4.2 fF rise 2.058 off +10.8

Tree trials
-----------

``make LEVEL=ssu512 tree-trials`` runs the stage of commit d9235be on the
placement of r15 with other passes (flow/tree_trial.tcl). Each trial prints the
lead at every macro and the skew from the earliest read clock to the latest
register after its repairs. The trials without the late pass leave the
read-data registers where the builder put them, 2.05 to 2.25 ns, below the
ungated and gated ones, and the skew budget then holds the read clocks to
leads of 0.01 to 0.40 ns.

================== ========================== ============== ======== ======== ========
trial              passes                     leads (ns)     skew     spread   setup
                                                             (ns)     (ps)     (ns)
================== ========================== ============== ======== ======== ========
buffers            none (stopped, spread)     -0.027 to      0.508    35.2     -
                                              0.123
release_2_1_passes latency size balance lead  0.011 to 0.403 0.699    24.5     -0.19
no_late            size balance latency lead  0.011 to 0.403 0.697    29.7     -0.19
stage              size balance latency late  0.418 to 0.459 0.526    29.7     0
                   lead
================== ========================== ============== ======== ======== ========

Setup is the stage's own estimate after its repair, with placement wires. In
the two trials without the late pass bank 0's high macro found no net early
enough on its registers' path below the trunk, was hung on
``clkbuf_5_2__f__00519_`` at 1.478 ns and kept no inverter pair, so its read
clock came at 1.859 ns, under the skew budget's 2.033 ns. Why the chain kept no
pair there was not looked into, since the stage never meets that case.

The stage
---------

The passes, in flow/levels/ssu512.tcl: sizing, duty balance, latency trim,
read-data registers to the late end, read clocks. From the stage's log::

    clock latency: registers behind gates at 2.445 ns (middle)
    read clock: read-data registers aimed at 2.553 ns, ... inverter pairs ahead of their roots
    read clock: g_bank\[2\].u_bank.u_sram_high.u_macro B_CLK from clkbuf_read_pair_65_a (1.731 ns), 3 inverter pairs, ...
    read clock: skew 0.526 ns from the earliest read clock (2.066 ns) to the latest register (2.592 ns), placement wires
    clock duty: final all      4064 pins, high phase offset  -13.5 to  +16.2 ps, spread  29.7 ps

The leads after the repairs are 0.418 to 0.459 ns. The skew budget of 0.52 ns
held bank 3's high macro 20 ps short of 0.45 ns. The spread of the high phase,
29.7 ps, is within the stop of 30 ps by little: the balance of the whole tree
reaches only 28 ps on this die (16.4 ps on ``ssu``), before any read clock pass.

Not run here: sign-off. The routed figures are in r17.
