Root buffer trial: the routed rate-switch check with an sg13g2_buf_8 root
=========================================================================

During closure (run r07, section Clock phase) a core tree built with an
``sg13g2_buf_8`` root broke the routed requirement 8 simulation, with width
violations in the engine clock gates and no phase measured. It was not kept and
not analysed then. We analysed it once, to its cause, with
``make analysis-root-buffer`` (tests/clock/root_buffer_trial.sh) at commit
5885f4d, in 603 s with 8 layout threads and four simulations at a time. The
script copies the committed sources into its own folder, rebuilds the placed
layout there (the same DEF as release 1.0's), builds the trees in two ways and
runs the committed check, ``tests/clock/rate_switch.sh``, on each and on release
1.0 at the slow and fast corners. It never writes into build/ssu.

* ``option``: the tree builder is given ``-root_buf sg13g2_buf_8``. This sets
  every tree root, not the core root alone, and rebuilds the trees: 11 roots
  (10 of them ``sg13g2_buf_8``) against 9 in the release, and 646
  ``sg13g2_buf_2`` against 46. This is the trial of r07.
* ``swap``: only the core root ``clkbuf_0__00519_`` is changed from
  ``sg13g2_buf_16`` to ``sg13g2_buf_8``, after global route, with the rest of the
  release tree kept.

Both routed with 0 overflow and 0 router violations.

Cause
-----

In the ``option`` tree at the slow corner the clock reaches ``packet_valid_q``
1.323 ns after the scan mux output, 0.204 ns later than in the release tree. The
check's testbench changes ``pkt_valid`` and ``pkt_data`` a fixed 0.5 ns after the
scan mux output edge, so the change reaches the port registers' data pins
(267.202 ns) inside their setup window before the clock (267.462 ns). From the
simulation log and the waveform of run 0:

====================================== ========== ================================================
event                                  time (ns)  where
====================================== ========== ================================================
control write taken at the mux output  266.159
``pkt_valid``, ``pkt_data`` change     266.659    testbench, 0.5 ns after the edge
change at the port register D pins     267.202
setup check fires                      267.462    ``u_pkt_rx.packet_q[0]`` (limit 341 ps)
hold check fires                       267.502    ``u_pkt_rx.packet_valid_q`` (limit -266 ps)
unknown                                267.850    ``u_pkt_rx.packet_valid_q``
unknown                                275.042    ``u_pkt_rx.rate_q``, through the control decode
unknown                                282.558    ``u_clk_mux.u_sync_sel_hr.stage1_q``
unknown                                294.845    gated ``clk_hr`` in the clock mux
unknown                                295.247    core clock at the scan mux output
first width check in a clock gate      1565.052   ``g_engine[3].u_clk_gate`` (800 in all)
====================================== ========== ================================================

Every run then runs to its time-out, and the check prints only "no phase
measured". At the fast corner the same tree passes the committed check (56
passed, 3.616 ns).

With stimulus that keeps the port contract, changed 0.5, 1.0 or 3.0 ns after the
clock reaches ``packet_valid_q`` (a testbench variant made in the trial folder
only), no timing check fires and no level is unknown in any tree at either
corner. The ``option`` tree then passes all 48 switch checks, but its shortest
phase at the slow corner is the low phase at the SRAM ``B_CLK`` pins, exactly
3.600 ns, which the check counts as short. The ``swap`` tree passes the committed
check as it stands (3.613 ns slow, 3.625 ns fast).

Verdict: an artefact of the check's stimulus, not a hazard in the design and not
a model fault. The cell checks fire where the library's windows put them, and the
failure needs inputs that change before the clock reaches the port registers,
which the port budgets do not allow.

Margin of the committed check
-----------------------------

The drive delay after the scan mux output was swept from 0 to 2.0 ns in steps of
0.05 ns, at one start offset. A delay counts as a fault on any timing check,
unknown level or failed switch check.

============ ======================= ===========================================
tree         faults up to, slow/fast margin of the 0.5 ns used, slow/fast
============ ======================= ===========================================
release 1.0  0.25 / 0.15 ns          0.25 / 0.35 ns
option       0.50 / 0.20 ns          none at slow
swap         0.30 / 0.15 ns          0.20 / 0.35 ns
============ ======================= ===========================================

Weaknesses of the committed check, left as they are in this release:

* The stimulus is timed from the scan mux output, not from the clock at the port
  registers, so it leaves the port contract and has 0.25 ns of margin on the
  release tree at the slow corner. A tree that puts the port clock 0.25 ns later
  breaks the check without a fault in the design.
* The phase comparison subtracts simulation times in floating point, so a phase
  of exactly 3.600 ns counts as short (187.387 - 183.787 gives 3.5999999999999943).
* When the core clock goes unknown, the closing line says only "no phase
  measured"; the first violations are found only in the run logs.

Not covered: the sweep used one start offset of the eight, and the swap made
right after the tree, before routing, was tried only by hand.
