Runs
====

Each row is a run that decided something. WNS and TNS are setup at the slow
corner (1.08 V, 125 C) in mode ``hr``, hold is the worst hold slack, overflow
is global-route overflow in tracks, DRC counts the router's violations and the
sign-off deck's markers, and area is the standard-cell area (the macros' 770,133
um2 apart). A dash marks a figure that the run does not give.

=== =============================== ======= ======== ======== ========= ======== ===== ========== ======================================
run stage reached                   commit  WNS (ns) TNS (ns) hold (ns) overflow DRC   area (um2) record
=== =============================== ======= ======== ======== ========= ======== ===== ========== ======================================
r01 synthesis, units kept apart     9641831 -        -        -         -        -     418,664    `r01 <r01_first_synthesis.rst>`_
r02 placement and repair            9641831 0        0        -0.68     8,402    -     494,863    `r02 <r02_first_placement.rst>`_
r03 clock tree, global route        d6e35ff 0        0        +0.021    0        -     -          `r03 <r03_routable_placement.rst>`_
r04 routed, full sign-off (FAIL)    d6e35ff 0        0        +0.059    0        0     513,500    `r04 <r04_first_signoff.rst>`_
r05 routed, full sign-off (PASS)    2e788ab 0        0        +0.065    0        0     512,223    `r05 <r05_signoff_pass.rst>`_
r06 routed, full sign-off (PASS)    658a962 0        0        +0.077    0        0     510,367    `r06 <r06_routed_clock_phase.rst>`_
r07 routed, ECO, sign-off (PASS)    5b7aafb 0        0        +0.083    0        0     523,950    `r07 <r07_closure.rst>`_
r08 release 1.0, clean checkout     71ece41 0        0        +0.083    0        0     523,950    `r08 <r08_release.rst>`_
r09 release 1.1, revision B         4c214f1 0        0        +0.083    0        0     523,950    `r09 <r09_release_1_1.rst>`_
r10 revision C baseline, no gates   f80692f 0        0        +0.082    0        -     525,070    `r10 <r10_revision_c_baseline.rst>`_
r11 clock gates and their tree      e3d4f65 0        0        +0.071    0        0     510,955    `r11 <r11_gates_and_tree.rst>`_
r12 release 2.0, clean checkout     8af96be 0        0        +0.071    0        0     510,955    `r12 <r12_release_2_0.rst>`_
r13 revision D layouts, tree trials 1ba2718 0        0        +0.068    0        0     521,836    `r13 <r13_revision_d.rst>`_
r14 release 2.1, clean checkout     388b3c6 0        0        +0.068    0        0     521,836    `r14 <r14_release_2_1.rst>`_
r15 ssu512, synthesis, placement    d5c4326 -0.161   -40.14   -         -        -     486,357    `r15 <r15_ssu512_first_layout.rst>`_
r16 ssu512, clock tree stage        d9235be 0        0        -         -        -     525,461    `r16 <r16_ssu512_read_clocks.rst>`_
r17 ssu512, routed, sign-off (FAIL) d9235be 0        0        +0.080    2        0     526,486    `r17 <r17_ssu512_signoff.rst>`_
r18 release 3.0, clean checkout     abd9883 0        0        +0.080    2        0     526,486    `r18 <r18_release_3_0.rst>`_
r19 ssu_wide, placement             d2b33fb 0        0        -         1        -     478,915    `r19 <r19_ssu_wide_first_placement.rst>`_
r20 ssu_wide, tree trials           d40db6d 0        0        -         -        -     521,277    `r20 <r20_ssu_wide_tree_trials.rst>`_
r21 ssu_wide, routed, sign-off      15c04a9 0        0        +0.078    3        0     522,277    `r21 <r21_ssu_wide_signoff.rst>`_
r22 release 3.1, clean checkout     15c04a9 0        0        +0.078    3        0     522,277    `r22 <r22_release_3_1.rst>`_
=== =============================== ======= ======== ======== ========= ======== ===== ========== ======================================

In r02 the hold figure is with ideal clocks, and the overflow is that of a
trial global route at placement. In r03 hold is before the repair at global
route, at the fast corner. From r04 on the figures are the sign-off's, with its
own extraction: WNS is the worst setup slack when positive (r04 +1.066 ns, r05
+0.880 ns, r06 +0.871 ns, r07 to r09 +0.929 ns, r10 +0.926 ns, r11 and r12
+0.480 ns, r13 and r14 +0.775 ns), hold the worst over all modes at the fast
corner. From r07 on the layout holds the 374 spare cells. In r09 the figures
are the same for release 1.0 and for revision B, which uses four of the spares.
In r10 the DRC deck was not run. r11 records several layouts of one line of
work; its row gives the last, the layout of commit e3d4f65, which r12 rebuilt.
r13 likewise gives the layout of commit 1ba2718, signed off on the development
machine, which r14 rebuilt.

Runs r15 to r17 are of the derivative ``ssu512``. Its area column is the
standard-cell area with its macros' 1,205,201 um2 apart. In r15 the figures are
those of the placement with ideal clocks, before any clock tree, and the area
is after the repair at placement. In r16 WNS and TNS are the tree stage's own
after its repair, with placement wires, on the placement of r15, and the area
is that of the stage's output. r17 is the routed layout of r16's stage, signed
off on the development machine. Its WNS is +0.184 ns and its overflow that of
the global route. Every check of its sign-off passed but the record, which found
no row of ``ssu512`` in runs/signoff.csv. r18 is the release run of both
levels; its row gives ``ssu512``'s figures, which repeat r17's, and ``ssu``'s
repeat r14's.

Runs r19 to r21 are of the derivative ``ssu_wide``, whose macros are ``ssu``'s.
In r19 the figures are those of the placement with ideal clocks, the overflow
that of a global route of the placed layout, and the area after the repair at
placement. In r20 the row gives the stage trial, the level's own tree stage, on
r19's placement: WNS and TNS after its repair with placement wires, and the
area of its output. r21 is the routed layout of that stage, signed off on the
development machine with its figures recorded in commit 15c04a9; its WNS is
+0.427 ns and its overflow that of the global route. r22 is the release run of
the three levels; its row gives ``ssu_wide``'s figures, which repeat r21's, and
those of ``ssu`` and ``ssu512`` repeat r14's and r18's.

Two records belong to no single run: the analyses for the chip top
(`analyses.rst <analyses.rst>`_), on release 1.0's layout, and the analysis of
the root buffer trial of r07 (`root_buffer_trial.rst <root_buffer_trial.rst>`_).
The hand-off read-back (`handoff_readback.rst <handoff_readback.rst>`_) is that
of r09 and covers the hand-off folders of both configurations of release 1.1;
release 2.0's read-back is in r12, release 2.1's in r14 and the development
read-back of ``ssu512`` in r17.
