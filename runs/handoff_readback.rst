Hand-off read-back
==================

The hand-off folder of ``ssu`` is that of the release run r08 (commit 71ece41).
``make signoff`` in a clean checkout of that commit built it from the routed
layout with ``make handoff`` and read it back with ``make check-handoff``, in
sessions of their own, the way the chip top will read it. The layout read:

========================= ==================================================================
file                      sha256
========================= ==================================================================
build/ssu/final.odb       d6a2d685a6160d8c3ff08401d0e9a8963493b4ebf12a782f967858435ae764ef
build/ssu/final/ssu.def   98f285a9d68f9743366090fc46011414611d54e43c530c38d734bb9720f759c2
build/ssu/final/ssu.gds   40a53b00a220ada218087e7a61b5655acb91763769e8484f16697cc741816df6
build/ssu/final/ssu.v     ffef09790a6e2822a29f61a04b800bbb9226ccfbd360be5c8b14fa6308cd9af5
========================= ==================================================================

The DEF is the layout of run r07. The manifest (build/ssu/handoff/manifest.csv)
lists 15 views, every one made at commit 71ece4175f71 from a clean tree:

============== ==================================================================
view           sha256
============== ==================================================================
ssu.gds        40a53b00a220ada218087e7a61b5655acb91763769e8484f16697cc741816df6
ssu.lef        9899d8a070a8c01c2d73cb30193e5d0a9b8e68c161a05a8ef87761c93cbc92ac
ssu.v          ffef09790a6e2822a29f61a04b800bbb9226ccfbd360be5c8b14fa6308cd9af5
ssu_physical.v a008ec50ce9458e303a395c407ca41e3c654f048c5037fc998b807ce52b54ebe
ssu_slow.lib   91fc8d5c74df72585e1614cdf90d7b3748e1bb7fa272124947d814ab255dc0ae
ssu_typ.lib    032ddd0da5195f7de6f21d40c520fba5ef145e1ea69d1649834b90a65001637f
ssu_fast.lib   5d9ed8a7c7066bca68edded172ebb278853c2b1a74c62d3fa7eb83bc9077942c
ssu_slow.spef  be5a2bcca1703af2f081f09ac524f134088196c749a538762b303b2fdda5e764
ssu_typ.spef   6c3428ef43cefc11c4775dc006a00302b2ca0f6453a65cf742bbfb0b4a3c05aa
ssu_fast.spef  5dec249a2146dc36b98d72f8cc99a8332a220b8c291b97e10564fb7df8ddc401
ssu_hr.sdc     3ec1e658663cf77aa42821fcfa123ba42dda9b0bbdbf53b3e4edeb53ab6cb386
ssu_lr.sdc     6e2cd73e462871bb49d7d7b32a8df1fd66abf70028da5b5705b7c179a236574e
ssu_shift.sdc  240067d9cd535cf9ab6f16f1153321942a776e48c08f9203ea28c86b8ec59bf5
ssu_pins.csv   71de3035ce1d8d7ff241fc2f5c2a86aca42c474bb1acd434fcfbf0f38c831509
ssu_timing.txt b50c6c5a4b94b72d6971e784a349231258e658ddf4392b01e12a829d3bcf5593
============== ==================================================================

Read-back
---------

Each step runs in a session of its own, and the timing steps fail on any warning.
The make log of r08 closes with ``readback of build/ssu/handoff: 8 passed, 0 failed``.

============= =============================== ======================================= ======================================= ======
step          read                            compared                                counts                                  result
============= =============================== ======================================= ======================================= ======
manifest      manifest.csv, every file        size and sha256, every file listed      15 views, commit 71ece4175f71 (clean)   pass
gds           ssu.gds in KLayout, ssu.lef,    die box; each LEF pin rectangle covered die 1962.72 x 1232.28 um in both; 487   pass
              ssu_pins.csv                    by a top-cell pin shape on its layer;   pins, 641 of 641 rectangles, 487
                                              a label on each pin; no other pin       labels; 485 pins in the pin order
                                              shapes or labels; pin order on the pins
blackbox      ssu.lef and ssu_CORNER.lib      pin names and directions; link of a     485 pins in both; 479 with paths, 477   pass at
              under a top netlist             top netlist; clocks of ssu_hr.sdc;      ports with a delay in ssu_hr.sdc;       slow, typ,
                                              a setup path through every pin with an  clk_scan, scan_en and test_mode have    fast
                                              arc, a hold path through every port     no arc
                                              with a delay in ssu_hr.sdc
sdc           ssu.v, ssu_slow.spef and        no helper sourced or called, no         see below                               pass for
              ssu_MODE.sdc, nothing else      warning, check_setup clean                                                      hr, lr,
                                                                                                                              shift
============= =============================== ======================================= ======================================= ======

The written constraints give the same slack as the timing summary
(ssu_timing.txt), which reads the source constraints with the sign-off's helper
(slow corner, ns):

===== ===================== ================== ==================== =================
mode  setup, hand-off SDC   setup, summary     hold, hand-off SDC   hold, summary
===== ===================== ================== ==================== =================
hr    0.774                 0.773              0.119                0.119
lr    4.361                 4.361              0.119                0.119
shift 1.647                 1.647              0.322                0.323
===== ===================== ================== ==================== =================

The differences of 1 ps come from the reference registers of the port budgets,
which the hand-off SDC takes nearest the mean arrival over all three corners and
the summary at each corner alone.

Because the sign-off of r08 ran on the same DEF, the summary can be set against
it. The sign-off extracts the wires itself and scales them to maximum and minimum
RC, where the hand-off views use the kit flow's one set of rules at every corner:

========================= ============== ==============
figure (ns)               summary        sign-off
========================= ============== ==============
setup WNS, hr, slow       0.773          0.929
setup WNS, lr, slow       4.361          4.368
setup WNS, shift, slow    1.647          1.486
hold WNS, hr, fast        0.083          0.083
hold WNS, lr, fast        0.083          0.083
hold WNS, shift, fast     0.105          0.105
========================= ============== ==============

Bad inputs
----------

``make check-handoff-bad`` ran in a copy of the release checkout, on the same
hand-off files, and not in the release checkout itself. It links the folder
three times with one view spoilt. Each copy failed at the step that reads that
view, and at the manifest, whose checksum no longer matched (``3 passed, 0
failed``):

==================== ========================================= ============= ================================================================================
case                 spoilt view                               failed step   first line
==================== ========================================= ============= ================================================================================
lef_pin_moved        ssu.lef, clk_bx 2 um along the north edge gds           pin clk_bx: no Metal4 pin shape in the GDS covers (976.3,1231.56;976.5,1232.28)
liberty_pin_renamed  ssu_slow.lib, frm_ready renamed           blackbox_slow pin frm_ready of the LEF is not in the Liberty
sdc_with_helper      ssu_hr.sdc, sourcing the helper           sdc_hr        ssu_hr.sdc uses source
==================== ========================================= ============= ================================================================================

Wires of later scenes
---------------------

The order of a timing session in flow/views.tcl was fixed on the development
layout of run r06 (views of commit 41da105), and the figures below are of that
layout. The first timing summary there showed hold misses in lr and shift and a
core-clock latency at the port registers 0.475 ns lower in lr than in hr. The
extraction had been read before the lr and shift scenes were defined, and a
scene defined later has no wires. The summary and the constraints session now
define every scene first, then read the wires, then the constraints.

=============================================== =============== ===============
figure, slow corner, layout of r06 (ns)         wires first     scenes first
=============================================== =============== ===============
hold WNS, lr                                    -0.408          0.085
hold WNS, shift                                 -0.062          0.315
setup WNS, shift                                2.853           1.614
latency at the port registers, lr less hr       -0.475          0.007
=============================================== =============== ===============

In r08 the same latency difference is 7 ps at the slow corner (timing summary).

Not checked
-----------

* The hand-off figures are estimates: the SPEF and the Liberty views come from the
  kit flow's one set of extraction rules, and the SRAM timing is that of its
  Liberty. They were set against the sign-off's worst slacks only, not path by
  path.
* The Liberty views are of mode hr only. The timing view leaves out the
  exceptions that end on the synchronizers' first stages, as the timing tool
  warns when it writes the view, so it can be tighter there.
* The read-back runs no DRC or LVS on the GDS, and does not compare the physical
  netlist with it. The sign-off's own DRC and LVS of r08 passed on the same GDS.
* The timing read-back ran in the flow's own timing tool. No other was tried,
  and the hand-off SDC was read at the slow corner only.
