r13: revision D, the duty cycle of the core clock
=================================================

Revision D was built on the development machine from commit 9d6bab1 to commit
1ba2718. Each layout ran from synthesis to the hand-off folder (about three
minutes on 8 threads), and was judged with the new phase check
(``make check-clock-phases``, hand-off parasitics, every core clock pin against
the bar of 3.615 ns), ``make check-clock-tree`` and the requirement 8 runs.
Figures are at ``hr``, the slow corner unless said, and d is the high phase minus
3.636 ns.

Release 2.0 against the bar
---------------------------

Release 2.0's layout (final DEF sha256 d270443f) was measured once with the new
check. It fails the bar in ``hr`` at the slow corner at five kinds of pin, and no
pin is under requirement 8's 3.6 ns. Its read clocks meet both.

=================== ====== ========================= =========================
kind                pins   slow, high / low (ns)     fast, high / low (ns)
=================== ====== ========================= =========================
ungated             717    3.6098 / **3.6079**       3.6310 / 3.6197
engine              1,404  **3.6137** / 3.6424       3.6267 / 3.6384
cone entry          768    **3.6101** / 3.6273       3.6291 / 3.6311
result-queue entry  888    **3.6034** / 3.6393       3.6235 / 3.6355
request-queue entry 180    **3.6116** / 3.6584       3.6294 / 3.6416
gate clock pin      52     3.6361 / 3.6174           3.6392 / 3.6253
macro read clock    8      3.6225 / 3.6213           3.6353 / 3.6250
=================== ====== ========================= =========================

::

    hr slow: d from -32.6 to +28.1 ps, spread 60.7 ps, centre -2.3 ps, worst 3.6034 ns (u_packer.queue_stubs_q[717])
    hr fast: spread 28.8 ps, centre +1.9 ps, worst 3.6197 ns

The routed requirement 8 run with the new probes fails the bar at the slow corner
(shortest 3.6047 ns, a result-queue flop; the timer's worst ungated register
``g_bank[1].u_bank.rd_data[63]`` at 3.6092 ns) and passes at the fast one
(3.6203 ns). The synthesized run of release 2.0 gave 3.614 ns (r12).

Gate stage, scan mux and the first tree
---------------------------------------

Commit 9d6bab1 put ``sg13g2_dlygate4sd2_1`` and a kept ``sg13g2_buf_8`` behind
each gate cell, made the scan mux two ``sg13g2_nand2_2`` stages with an
``sg13g2_inv_2`` and an ``sg13g2_inv_8`` after them, and built the tree of
buffers only with the sizing and balance passes. The first routed layout met
the bar (d from -7.5 to +11.7 ps, 3.6243 ns) but failed the core skew:

::

    FIGURE clock_skew_core_hr_slow_ns 0.635
    FAIL clock_skew_core_hr_slow_ns 0.635 ns > 0.600
    hr slow core ... 1.763 2.398 0.635  g_bank[3].u_bank.u_sram_low.u_macro/B_CLK / g_engine[2].u_engine.kept_q[72]

The gated registers came at 2.21 to 2.40 ns and the rest at 1.76 to 1.99 ns:
the builder balances the gated branches without the delay of the new output
stage (review row D5). Three builds that tried to let the builder see it left
its own skew at 0.42 ns (stage cells free while the tree is built), 0.45 ns
(inverters allowed) and 0.46 ns (gated trees built first), and its option that
ignores insertion delays spread the latencies from 0.06 to 2.84 ns. Commit
4e57b8d instead puts chains of ``sg13g2_buf_2`` ahead of the ungated branches
(24 buffers on 6 branches) and balances towards d = 0: skew 0.367 ns, insertion
delay 2.610 ns, d from -14.7 to +5.1 ps, 3.6213 ns. Commit 1ba2718 balances in
two rounds from the root, which moved the centre from -4.8 to -2.0 ps.

A build with ``sg13g2_dlygate4sd1_1`` as the delay cell, 80 ps faster at the
slow corner, stopped in the tree stage:

::

    clock duty: final all 4018 pins, high phase offset -24.9 to +6.6 ps, spread 31.6 ps
    Error: cts.tcl, 118 cts: the core clock pins spread the high phase by 31.6 ps at hr slow, over 30.0

Root sizing
-----------

With an ``sg13g2_inv_2`` driving the tree root, the NAND scan mux left every core
pin short of high phase (centre -26.7 ps at slow, -5.4 ps at fast). The root
cells were swapped on one built tree and the spread timed again, with placement
wires:

=================================== ================= =================
root cells                          slow, centre (ps) fast, centre (ps)
=================================== ================= =================
``u_inv`` inv_2, ``u_drive`` inv_2  -26.7             -5.4
``u_drive`` inv_4                   -12.7             -1.0
``u_inv`` inv_4                     -17.7             -1.0
``u_inv`` inv_4, ``u_drive`` inv_4  -5.5              +2.7
``u_drive`` inv_8                   -0.7              +3.3
``u_inv`` inv_8                     -0.5              +9.2
``u_inv`` inv_8, ``u_drive`` inv_8  +17.8             +14.9
=================================== ================= =================

``u_drive`` as ``sg13g2_inv_8`` was taken: it centres both corners and keeps the
first inverter small.

Tree trials on one placement
----------------------------

``make tree-trials`` (commit 1ba2718) builds the tree five ways on the placement
of that commit and measures the spread over the 4,019 core clock pins with
placement wires, before routing:

============================================= ==================== =========== ==========
trial                                         d at hr slow (ps)    spread (ps) build skew
============================================= ==================== =========== ==========
release 2.0's cells, inverters too, no passes -13.6 to +25.6       39.2, stop  453 ps
buffers only                                  -7.7 to +20.9        28.5        379 ps
buffers, sized by load                        -9.3 to +17.6        26.9        379 ps
buffers, sized and balanced                   -6.3 to +7.1         13.4        379 ps
the stage: latency trim, sized and balanced   -8.2 to +8.2         16.4        379 ps
============================================= ==================== =========== ==========

The build skew is the builder's own figure before the passes. Only the last
trial meets the core skew once routed; the balance alone gives the narrowest
spread, and the trim costs 3 ps of it.

Layout of commit 1ba2718
------------------------

With the hand-off parasitics (``make check-clock-phases``):

=================== ====== ========================= =========================
kind                pins   slow, high / low (ns)     fast, high / low (ns)
=================== ====== ========================= =========================
ungated             719    3.6235 / 3.6303           3.6351 / 3.6306
engine              1,404  3.6285 / 3.6297           3.6323 / 3.6317
cone entry          768    3.6318 / 3.6312           3.6349 / 3.6338
result-queue entry  888    3.6312 / 3.6330           3.6355 / 3.6338
request-queue entry 180    3.6337 / 3.6309           3.6350 / 3.6335
gate clock pin      52     3.6290 / 3.6274           3.6340 / 3.6326
macro read clock    8      3.6237 / 3.6364           3.6358 / 3.6323
=================== ====== ========================= =========================

::

    hr slow: d from -12.5 to +8.6 ps, spread 21.1 ps, centre -2.0 ps, worst 3.6235 ns
    hr fast: d from -3.7 to +5.4 ps, spread 9.1 ps, centre +0.8 ps, worst 3.6306 ns
    lr: worst 7.2561 ns (slow), 7.2673 ns (fast)
    check-clock-tree: core skew 0.380 ns (slow), insertion 2.593 ns, frm_* between modes 6 ps (slow) and 2 ps (fast), 26 passed

The worst pin's path, stage by stage (``make check-duty``, a timer's and a lib
the Liberty's asymmetry at the traced load and slews, d in ps):

::

    hr slow ungated: clk_hr to u_dispatch.engine_q[2]$_DFFE_PN0P_/CLK
     1 u_clk_mux.u_gate_hr.u_cell   sg13g2_slgcp_1   13.2 fF  a timer -32.5  a lib -30.5  d timer -34.1
     2 u_clk_mux.u_inv_hr           sg13g2_inv_4      6.9 fF           4.1          4.6           38.2
     3 u_clk_mux.u_combine          sg13g2_nand2_2    9.0 fF          28.3         26.8           -9.9
     4 u_scan_mux_core.u_func       sg13g2_nand2_2    7.7 fF          17.2         16.1           27.1
     5 u_scan_mux_core.u_mux        sg13g2_nand2_2    6.9 fF          16.5         16.0          -10.6
     6 u_scan_mux_core.u_inv        sg13g2_inv_2     24.8 fF         -11.3        -10.4           -0.7
     7 u_scan_mux_core.u_drive      sg13g2_inv_8     75.2 fF           1.5          2.5            2.2
     8 clkbuf_0__00519_             sg13g2_buf_16   106.7 fF           0.8          1.0            2.7
     9 clkbuf_leaf_0__00519_        sg13g2_buf_8    197.2 fF          -5.3         -3.4           -2.6
    10 clkbuf_latency9270           sg13g2_buf_2     20.3 fF         -12.6        -10.5          -15.5
    ...
    19 clkbuf_leaf_79__00519_       sg13g2_buf_8     37.1 fF          -0.1          0.3          -12.5
    sink: d timer -12.5 ps, d Liberty -0.1 ps, gap -12.5 ps (wires -2.4, cells -10.1), limit 16.0 ps

The timer's asymmetry stays within 2.1 ps of the Liberty's at every traced cell
(42 sinks, both corners, three modes). The gap at the sink is the sum of those
small differences, which the 5% derate makes mostly negative, and the wires.
The weakest stage is the first buffer of a latency chain hung on a heavily
loaded leaf (175 ps input slew, -12.6 ps). The enables keep 1.49 ns of setup
slack at the worst (a result-queue gate) against 1.66 ns in release 2.0.

Not judged here: the full sign-off and the clean rebuild, which run r14 covers.
