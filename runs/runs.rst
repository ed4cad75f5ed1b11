Runs
====

Each row is a run that decided something. WNS and TNS are setup at the slow
corner (1.08 V, 125 C) in mode ``hr`` unless the row says otherwise, hold is the
worst hold slack, overflow is global-route overflow in tracks, and area is the
standard-cell area (macros 770,133 um2 apart). A dash marks a figure that the
run does not give.

=== ========================== =========== ========= ========= ======== ======== ===== ========== ========================
run stage reached              commit      WNS (ns)  TNS (ns)  hold     overflow DRC   area (um2) record
=== ========================== =========== ========= ========= ======== ======== ===== ========== ========================
r01 synthesis, units apart     9641831     -         -         -        -        -     418,664    `r01 <r01_first_synthesis.rst>`_
r02 detailed placement, repair 9641831     0.000     0.000     -0.68    8,402    -     494,863    `r02 <r02_first_placement.rst>`_
=== ========================== =========== ========= ========= ======== ======== ===== ========== ========================
