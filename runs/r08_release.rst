r08: release 1.0
================

Commit 71ece41 was cloned into an empty folder, with a plain empty build folder,
and built and signed off in two steps:

::

    make signoff                                 # 19 min 60 s, 8 threads for the layout
    signoff run signoff/ssu.toml --release       # 6 min 25 s, out build/signoff/release

``make signoff`` rebuilt everything from synthesis through the ECO stage to the
GDS and the hand-off folder, proved the placed netlist equal to the RTL, ran the
sign-off command and then every own check and analysis:

::

    SIGNOFF PASS ssu: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    PASS  drc          3 of 3 items passed, 988 s
    PASS  record       19 of 19 items passed, 0 s
    signoff: 0 steps failed

The checkout lay where the locked limits folder was out of reach, so the lock
check had nothing to compare in this step. The same checkout, moved to where the
lock is in reach and with its build folder as ``make signoff`` left it, then ran
the release bars, which compared the lock and passed every check:

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  slack        60 of 60 items passed, 82 s
    PASS  drc          3 of 3 items passed, 379 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
            note: density was not checked
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS ssu: 30 passed; not applicable: frozen, rebuilt, levels, faults

The extra DRC rules that the release run leaves out did run, and pass, in the
``make signoff`` step. The layout is the one of r07 bit for bit (final DEF
sha256 98f285a9), so the figures of r07 stand for the release.

Own checks of ``make signoff``
------------------------------

=================================== =================================================
check                               result
=================================== =================================================
check-req8 (synthesized)            56 passed, shortest phase 3.621 ns, 5.49 clk_lr
check-req8-routed, slow and fast    56 and 56 passed, 3.613 ns and 3.624 ns
check-xstate                        4 passed
check-scan                          8 chains flushed
check-sram-inputs                   301 registers, none with a live reset
check-floorplan                     30 passed
check-clock-tree                    26 passed, skew 0.271 / 0.207 ns, latency 9 / 5 ps
check-handoff                       8 passed
check-gates                         12 passed, each engine's gate closed 17.6%
ir-maps, power-summary,             written: 0.247% / 0.246%, 66.65 mW, 4,583 of 4,597
scan-figures                        design flops on the chains
picture-units, picture-final        written
=================================== =================================================

.. image:: r08_ir_VDD.png

The static IR-drop map of VDD from the sign-off's own analysis; VSS is
``r08_ir_VSS.png``. The analyses and the hand-off read-back have records of
their own in runs/.

Not run in this release: the stricter antenna deck that counts only diodes
(the sign-off's antenna check and the router's passed), a typical-corner
simulation of requirement 8, and DRC and LVS of the hand-off GDS against the
physical netlist outside the sign-off.
