r09: release 1.1, revision B's cone-table lock on release 1.0
==============================================================

Two commits were each cloned into an empty folder, with a plain empty build
folder, and built and signed off in one step, then with the release bars: first
34ec095, then 4c214f1, which adds the strict antenna check to ``make signoff``
and changes nothing that the build reads. Release 1.1 is commit 4c214f1.

::

                                                         34ec095      4c214f1
    make signoff                                         48 min 5 s   72 min 5 s
    signoff run signoff/ssu.toml --release               7 min 11 s   8 min 48 s
    signoff run signoff/ssu_cone_lock.toml --release     8 min 0 s    9 min 15 s

The release runs wrote to build/signoff/release and
build/signoff/release_cone_lock. The second ``make signoff`` ran the strict
antenna deck twice, about 9 minutes each, and shared the machine with a CI run
for 6 minutes. Both runs gave the same final DEF and GDS files and the same 22
hand-off views in each folder, byte for byte (sha256 compared file by file; the
manifests differ only in the commit named).

``make signoff`` rebuilt release 1.0 from synthesis to GDS and its hand-off
folder, then revision B on it, and ran the sign-off command, the own checks and
the analyses on each. From the log of 4c214f1:

::

    SIGNOFF PASS ssu: 30 passed; not applicable: frozen, rebuilt, levels, faults
    readback of build/ssu/handoff: 15 passed, 0 failed
    antenna release_1_0: 19959472 polygons read, 31 rules, 0 markers (none)
    antenna bad: 0 of 4 cases not as expected
    summary: 0 cells added, removed, resized or moved; 30 pin connections changed; 14 nets rerouted; layers changed: Metal1 Metal2 Metal3 Metal4
    readback of build/cone_lock/handoff: 15 passed, 0 failed
    PASS  frozen       9 of 9 items passed, 182 s
    SIGNOFF PASS ssu_cone_lock: 31 passed; not applicable: rebuilt, levels, faults
    cone lock bad start: refused, DEF sha256 667e7946ed4deba3ac1c0a75de717257d5a9c1bb426bae8774b50ec68f0aa6f5
    antenna revision_b: 19959598 polygons read, 31 rules, 0 markers (none)
    cone lock checks: 0 of 10 failed
    signoff: 0 steps failed

    real    72m4.721s

The release bars, which also compare the locked limits (4c214f1; 34ec095 gave
the same lines and figures):

::

    signoff/ssu.toml --release:
    PASS  lock         2 of 2 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    figures: ... synth_cells=22395 ... setup_slack_ns=0.92891 hold_slack_ns=0.082689 timed_endpoints=31557 ...
    SIGNOFF PASS ssu: 30 passed; not applicable: frozen, rebuilt, levels, faults

    signoff/ssu_cone_lock.toml --release:
    PASS  lock         1 of 1 items passed, 0 s
    PASS  frozen       9 of 9 items passed, 198 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    figures: ... synth_cells=22389 ... setup_slack_ns=0.92888 hold_slack_ns=0.082689 timed_endpoints=31566 ...
    SIGNOFF PASS ssu_cone_lock: 31 passed; not applicable: rebuilt, levels, faults

Release 1.0, rebuilt
--------------------

The rebuild gave release 1.0's final DEF bit for bit (sha256 98f285a9), the
layout of r07 and r08. The GDS is now written without a time stamp, so it hashes
the same on every build of that layout (sha256 02bb4ef0). Release 1.0's own
checks, reading release 1.0's files, gave the results of r08, and its
hand-off folder now holds a timing view for every mode and corner.

The change
----------

The cut point was traced in release 1.0's final netlist
(build/cone_lock/cut_point.txt): from the load enables of the 768 cone-entry
flops back to the one net that all of them share below the address decode,
``_12866_``, the output of the ``sg13g2_nor2_1`` ``_30640_`` with inputs
``packet_q[29]`` and the shared write decode ``_12865_``. Its two loads,
``_30641_/A`` and ``_32589_/B_N``, move to the gated enable. The shared write
decode is not touched, so control writes still reach the control register. The
control write is ``_13111_`` (``sg13g2_nor4_1`` ``_30885_``).

The change script (eco/cone_lock/eco.tcl) checked the start's DEF hash and then
took the spares of group ``spare_16`` nearest the joined cells:

============== ===================== =============== ======================================
role           cell                  place (um)      connections
============== ===================== =============== ======================================
lock flop      ``spare_16_11``       797.0, 1135.9   D ``lock_next``, Q ``lock_q``, clock
               ``sg13g2_sdfrbpq_1``                  leaf ``clknet_leaf_366__00519_``
                                                     (unchanged), reset leaf ``net4190``
                                                     (now 8 loads), ``scan_en`` leaf
                                                     ``scan_en_tree_206`` (now 7 loads)
load mux       ``spare_16_7``        794.9, 1124.5   A0 ``lock_q``, A1 ``packet_q[3]``,
               ``sg13g2_mux2_1``                     S ``_13111_``, X ``lock_next``
cut inverter   ``spare_16_5``        782.9, 1139.7   A ``_12866_``, Y ``cone_write_n``
               ``sg13g2_inv_4``
cut gate       ``spare_16_3``        785.3, 1132.1   A ``cone_write_n``, B ``lock_q``,
               ``sg13g2_nor2_2``                     Y ``cone_write``
============== ===================== =============== ======================================

The reset leaf is driven from ``u_reset_sync_core.u_bypass``, the core reset
behind its synchronizer, and neither leaf needed a spare buffer. The lock flop
joined chain 2 between ``u_cone_table.entry_q[493]`` and
``u_cone_table.entry_q[456]``, the link that it lengthens least (0.0 um).

From the change report (build/cone_lock/reports/cone_lock_changes.rpt), which
compares the start's DEF with the result:

::

    summary: 0 cells added, removed, resized or moved; 30 pin connections changed;
    14 nets rerouted; layers changed: Metal1 Metal2 Metal3 Metal4

The rerouted nets are ``_12866_``, ``_13111_``, ``net4190``,
``scan_en_tree_206``, the four tie nets that the used spares leave,
``u_cone_table.entry_q[493]``, ``u_pkt_rx.packet_q[3]`` and the new nets
``u_pkt_rx.lock_q``, ``lock_next``, ``cone_write`` and ``cone_write_n``. The
router left 0 antenna violations, so no layer change was needed for them. The
result's final DEF has sha256 227ef2b6 on every run.

.. image:: r09_cone_lock.png

The sign-off's frozen check found 0 changes in base layers, pins, pin order,
outline, clock tree, TopVia1, TopMetal1, TopVia2 and TopMetal2, and its goals
0 cells added, removed, moved or resized and 14 nets rerouted (at most 20).
Equivalence proved the revision's netlist equal to the patched RTL, synthesized
and as written, with 4,600 registers' next states (scan_en held at 0).

Timing before and after
-----------------------

Worst slack from the sign-off's ``slack`` check, release 1.0 and revision B
(ns):

===== ======= ============ ============ =========== ===========
mode  corner  setup, 1.0   setup, B     hold, 1.0   hold, B
===== ======= ============ ============ =========== ===========
hr    slow    0.929        0.929        0.164       0.164
hr    typ     2.013        2.013        0.180       0.180
hr    fast    2.647        2.647        0.083       0.083
lr    slow    4.368        4.368        0.164       0.164
lr    typ     5.400        5.400        0.180       0.180
lr    fast    5.952        5.952        0.083       0.083
shift slow    1.486        1.486        0.325       0.325
shift typ     3.661        3.661        0.188       0.188
shift fast    4.906        4.906        0.105       0.105
===== ======= ============ ============ =========== ===========

Setup in ``hr`` at the slow corner moved from 0.928907 to 0.928877 ns. The lock
flop's own paths (``make cone-lock-timing``, slack in ns, worst over the modes):

====================================== ============= ============= ============ ============
path                                   setup, slow   setup, fast   hold, slow   hold, fast
====================================== ============= ============= ============ ============
load path into the lock flop (D)       4.396         5.995         0.718        0.265
lock flop to the cone entries          2.787         5.272         1.313        0.504
chain link into the lock flop (SCD)    6.293         6.758         0.567        0.201
chain link out of the lock flop        6.313         6.764         0.544        0.194
reset, recovery and removal            3.698         5.689         2.840        1.120
====================================== ============= ============= ============ ============

In mode ``shift`` the reset synchronizer is bypassed, so the lock flop's reset
comes from the ``rst_core_n`` pin, whose hold paths the constraints leave
untimed, and the report gives no removal slack there. Its recovery is the 7 ns
maximum delay of the reset ports (3.902 ns slack at the slow corner).

Own checks on the revision
--------------------------

The own checks read the revision's final DEF, netlist and chain file:

=================================== =================================================
check                               result
=================================== =================================================
cone-lock-check-req8-routed         56 and 56 passed, 3.613 ns slow and 3.624 ns fast
cone-lock-check-clock-tree          26 passed, skew 0.271 / 0.207 ns slow
cone-lock-check-scan                8 chains flushed, chain 2 of 654 flops
cone-lock-scan-figures              chain 2 holds spare_16_11 and is one flop longer,
                                    4,584 flops on a chain
cone-lock-check-xstate              4 and 4 passed, synthesized and final netlists
cone-lock-check-floorplan           30 passed, the lock flop a core scan flop
cone-lock-check-floorplan-bad       3 cases fail as expected (release chain file,
                                    lock flop not named, layout edits)
cone-lock-check-sram-inputs         301 registers, none with a live reset
cone-lock-check-gates               12 passed, each engine's gate closed 17.6%
cone-lock-check-handoff             15 passed
cone-lock-eco-bad                   refused the database before fill
                                    (DEF sha256 667e7946)
cone-lock-check-antenna-strict      0 markers (4c214f1 only)
=================================== =================================================

The patched design in the sign-off (``make cone-lock-function`` and the full
run): bench 18 of 18 items, lines 348 of 348 and branches 131 of 131, mutants
29 of 30 (96.7%) and 18 of 20 control (90%). The survivors are release 1.0's
mutants 21, 97 and 101; both mutants in the lock logic that the draw holds
(``lock_q`` stuck at 1, ``lock_q`` inverted) were caught. The patched testbench
was also run on release 1.0's RTL, where 6 of its 12 runs failed, and on 13
wrong lock designs made in a scratch folder that was not kept (among them a lock
that ``rst_core_n`` does not clear, one that ``rst_bx_n`` clears, one that blocks
control writes and one that acts a packet late), each of which failed at least
one run.

Strict antenna deck
-------------------

The kit's antenna deck lets a gate off as protected when a diffusion of more
than 0.16 um2 sits anywhere on its net, even where only a higher metal joins
it. ``make check-antenna-strict`` and ``make cone-lock-check-antenna-strict``
run a copy of that deck, written to the build folder by
tests/antenna/strict_deck.py, in which a diffusion protects a gate only on the
layers through which it is joined, and every gate is held to the limit without
a diode (200 for the metal ratios). On the final GDS of release 1.0 (sha256
02bb4ef0) and of revision B (sha256 1425f0df) it gave 0 markers in 31 rules,
over 19,959,472 and 19,959,598 polygons, in about 9 minutes each; the same
figures came from a run on the layouts of 34ec095 before the check was
committed. ``make check-antenna-strict-bad`` ran in the same ``make signoff``:
on a generated layout with a 152 um2 Metal1 antenna on a gate of 0.2418 um2,
joined to its only diffusion through Metal2 (tests/cases/antenna/jumper_case.py),
the strict copy gave 14 markers, among them Ant.b_Metal1, and the kit's deck
gave none; a kit deck with a changed line was refused, and so was a log cut
before the last rule (0 of 4 cases not as expected).

Hand-off
--------

Both hand-off folders hold 22 views, with a Liberty view for each mode and
corner written in a session with one corner, and both were read back with 15 of
15 steps passing: every mode's views against that mode's own SDC, where the core
ports are related to ``clk_hr``, ``clk_lr`` and ``clk_scan`` in turn, and the
chain file against the netlist. The hand-off read-back has its own record.

Not run or open
---------------

* DRC and LVS were not run on the hand-off GDS apart from the sign-off's. The
  hand-off GDS of each folder is the file that the sign-off's DRC and LVS read,
  byte for byte (sha256 02bb4ef0 and 1425f0df in the manifests). The physical
  netlist of the hand-off was not compared with the GDS.
* The lock errors that act a packet late or early are caught by the directed
  run alone, a lock that ``rst_core_n`` does not clear by the resets run alone,
  and one that ``rst_bx_n`` clears by the resets and crossing-reset runs alone.
  The bench does not check that the write after a core reset is taken at the
  very first edge with ``pkt_ready`` high (it was taken at edge 8 after release).
* The bench's failure messages print a cone entry as it is when the failure is
  found, not as it was when the request was taken.
