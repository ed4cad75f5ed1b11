r14: release 2.1, revision D from a clean checkout
==================================================

Commit 388b3c6 was cloned into an empty folder, with a plain empty build
folder, and built and signed off, then run with the release bars:

::

    make signoff                                      49 min 47 s
    signoff run signoff/ssu.toml --release            6 min 48 s, out build/signoff/release
    signoff run signoff/ssu_idle.toml --release       7 min 26 s, out build/signoff/release_idle

``make signoff`` rebuilt the block from synthesis to GDS and its hand-off folder,
proved the placed netlist equal to the RTL, ran the sign-off command on the
workload (signoff/ssu.toml) and on its idle window (signoff/ssu_idle.toml), then
every own check and analysis. The final DEF hashes to sha256 84a5726c6c77...,
the same as the development layout of commit 1ba2718 in r13, and the GDS to
9c23d15ce574.... From its log:

::

    PASS  drc          3 of 3 items passed
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS ssu: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS ssu_idle: 30 passed; not applicable: frozen, rebuilt, levels, faults
    signoff: 0 steps failed

The release bars, which also compare the locked limits (the clone stood beside
the folder that holds them):

::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  slack        60 of 60 items passed, 106 s
    PASS  drc          3 of 3 items passed, 401 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    figures: ... synth_cells=20657 ... power_mw=55.803 period_ns=7.272 setup_slack_ns=0.77541 hold_slack_ns=0.06811 ...
    SIGNOFF PASS ssu: 30 passed; not applicable: frozen, rebuilt, levels, faults

``signoff run signoff/ssu_idle.toml --release`` passed as well (``SIGNOFF PASS
ssu_idle: 30 passed``, power_mw=23.461). The extra DRC rules that the release
bars leave out ran, and passed, in both sign-off runs of ``make signoff``.

Own checks of ``make signoff``
------------------------------

=================================== =================================================
check                               result
=================================== =================================================
check-req8 (synthesized)            56 passed, shortest phase 3.6330 ns, 5.50 clk_lr
check-req8-routed, slow and fast    56 and 56 passed, 3.6247 ns and 3.6307 ns
check-req8-bad                      2 passed: the broken mux (1.648 ns) and the
                                    slowed gated flop (3.5495 ns) fail the bar
check-xstate                        4 passed
check-scan                          8 chains flushed (330, 331, 653, 654 x 5)
check-sram-inputs                   301 registers, none with a live reset
check-floorplan                     30 passed
check-clock-tree                    26 passed, skew 0.380 / 0.080 ns, insertion
                                    2.593 ns, hr/lr latency 6 / 2 ps
check-clock-phases                  32 passed, 4,019 pins, worst 3.6235 ns (hr
                                    slow) and 3.6306 ns (hr fast)
check-clock-phases-bad              702 new failures, all at the loaded gate's pins
check-duty, check-duty-bad          42 passed, largest gap -13.5 ps (lr slow);
                                    the swapped cell and the cut-short trace fail
check-pins, check-pins-bad          485 pins on the frozen order; a moved pin fails
check-handoff                       15 passed, 22 views
check-gates                         12 runs passed, 48 gates beside 4 engine gates,
                                    0 loads missed, 0 registers unlike their shadow
enable-duty                         2,209 core edges, 207 in the idle window
check-antenna-strict                0 markers in 31 rules; its 4 bad cases as expected
ir-maps, power-summary,             written: 0.253% / 0.241%, 55.80 mW; 4,584 flops
power-compare, scan-figures         on the chains
picture-units, picture-final        written
=================================== =================================================

The ECO stage added 27 cells, resized 11 and routed 66 nets again; none of them
is a cell of a clock tree or of a gate's output stage.

Duty table against the timer
----------------------------

``make check-duty`` recomputed every stage of the worst pin of each kind from
the kit's Liberty at the traced load and slews, and compared the sum with the
timer's d at the pin (ps, ``hr``; all 42 sinks of the three modes passed, each
stage printed in the build log). The gap splits into what the wires add and what
the cells add beyond the Liberty, that is the 5% derate and the one traced load
that stands for both edges:

=================== ======= ======= ======= ====== ====== ======= ======= ======= ====== ======
kind                slow                                  fast
------------------- ------------------------------------- -------------------------------------
\                   timer   Liberty gap     wires  cells  timer   Liberty gap     wires  cells
=================== ======= ======= ======= ====== ====== ======= ======= ======= ====== ======
ungated             -12.5   -0.1    -12.5   -2.4   -10.1  +5.4    +9.6    -4.3    -1.5   -2.8
engine              -7.5    +2.6    -10.1   -2.2   -7.9   +4.3    +7.6    -3.3    -1.2   -2.0
cone entry          +4.8    +14.0   -9.2    -2.3   -6.9   +2.2    +6.5    -4.3    -1.3   -3.1
result queue        -4.8    +5.8    -10.6   -2.5   -8.1   +2.2    +6.1    -3.9    -1.4   -2.5
request queue       +5.1    +13.7   -8.7    -2.3   -6.3   +2.5    +6.1    -3.6    -1.4   -2.1
gate clock pin      +8.6    +11.8   -3.2    -2.0   -1.2   +3.4    +5.2    -1.8    -1.0   -0.8
macro read clock    -12.3   -1.9    -10.4   -2.6   -7.8   +3.7    +7.9    -4.2    -1.1   -3.1
=================== ======= ======= ======= ====== ====== ======= ======= ======= ====== ======

At no traced cell does the timer's asymmetry differ from the Liberty's by more
than 2.1 ps; the gaps build up over paths of 12 to 19 cells.

Release 2.0 against release 2.1
-------------------------------

Release 2.0's figures are those of r12 on its layout (DEF sha256 d270443f), its
phases by kind those of r13 with revision D's check on that layout; release
2.1's are from this run. Phases are high / low in ns, at ``hr``, from the phase
check with the hand-off parasitics.

==================================== ================= =================
figure                               release 2.0       release 2.1
==================================== ================= =================
ungated registers, slow              3.6098 / 3.6079   3.6235 / 3.6303
engine-gated registers, slow         3.6137 / 3.6424   3.6285 / 3.6297
cone-entry-gated registers, slow     3.6101 / 3.6273   3.6318 / 3.6312
result-queue-gated registers, slow   3.6034 / 3.6393   3.6312 / 3.6330
request-queue-gated registers, slow  3.6116 / 3.6584   3.6337 / 3.6309
gates' clock pins, slow              3.6361 / 3.6174   3.6290 / 3.6274
macros' read clocks, slow            3.6225 / 3.6213   3.6237 / 3.6364
ungated registers, fast              3.6310 / 3.6197   3.6351 / 3.6306
engine-gated registers, fast         3.6267 / 3.6384   3.6323 / 3.6317
cone-entry-gated registers, fast     3.6291 / 3.6311   3.6349 / 3.6338
result-queue-gated registers, fast   3.6235 / 3.6355   3.6355 / 3.6338
request-queue-gated registers, fast  3.6294 / 3.6416   3.6350 / 3.6335
gates' clock pins, fast              3.6392 / 3.6253   3.6340 / 3.6326
macros' read clocks, fast            3.6353 / 3.6250   3.6358 / 3.6323
spread of d, slow / fast (ps)        60.7 / 28.8       21.1 / 9.1
centre of d, slow / fast (ps)        -2.3 / +1.9       -2.0 / +0.8
requirement 8, synthesized (ns)      3.614             3.633
requirement 8, routed, slow / fast   3.604 / 3.626     3.625 / 3.631
(ns)
clock skew, core / clk_bx, hr slow   0.224 / 0.144     0.380 / 0.080
(ns, ``check-clock-tree``)
insertion delay, core, hr slow (ns)  2.180             2.593
core latency at ``frm_*``, lr - hr,  23 / 9            6 / 2
slow / fast (ps)
setup slack, hr, slow / typ / fast   0.480 / 1.854     0.775 / 2.075
(ns)                                 / 2.535           / 2.690
hold slack, hr, slow / typ / fast    0.214 / 0.163     0.194 / 0.140
(ns)                                 / 0.071           / 0.068
worst enable setup slack of a        1.661             1.488
register gate, hr slow (ns)
power, workload (mW)                 53.217            55.803
power, idle window (mW)              22.855            23.461
cells, synthesized / placed          20,621 / 27,157   20,657 / 27,241
standard-cell area, final (um2)      510,955           521,836
clock network cells, power analysis  -                 1,159
==================================== ================= =================

The setup slack in ``hr`` at the slow corner rose from 0.480 to 0.775 ns. In the
hand-off timing summary, with the hand-off's own extraction, the worst slow path
of ``clk_hr`` runs from an engine's ``evaluated_q`` to a result-queue entry
(0.714 ns). Power rose by 2.59 mW on the workload and 0.61 mW on the idle
window, mostly in the clock tree (+2.31 and +0.45 mW, ``make power-compare``,
whose output still labels the layout under test "revision C"), and stays under
both goals. The enables lost 0.17 ns of setup slack to the gate stage at the worst
gate.

The duty check at the worst ungated register shows where the remaining spread
comes from: the first buffer of a latency chain hangs on a leaf that drives
197 fF and gets a 175 ps edge, which costs -12.6 ps, and the rest of that path
holds d within a few ps (run r13 gives the path stage by stage).

Not run: the stricter DRC of the hand-off GDS against the physical netlist
outside the sign-off, and the IR cases of other strap positions on this layout.
