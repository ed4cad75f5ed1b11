Hand-off read-back
==================

Release 1.1 has two hand-off folders: build/ssu/handoff, release 1.0's layout,
and build/cone_lock/handoff, revision B's. Both are those of run r09 (commit
34ec095). ``make signoff`` in a clean checkout of that commit built them from
the final layouts with ``make handoff`` and ``make cone-lock-handoff`` and read
them back with ``make check-handoff`` and ``make cone-lock-check-handoff``, each
step in a session of its own, the way the chip top will read them. The layouts
read:

=============================== ================================================================
file                            sha256
=============================== ================================================================
build/ssu/final.odb             d6a2d685a6160d8c3ff08401d0e9a8963493b4ebf12a782f967858435ae764ef
build/ssu/final/ssu.def         98f285a9d68f9743366090fc46011414611d54e43c530c38d734bb9720f759c2
build/ssu/final/ssu.gds         02bb4ef098217e03e18fdf222b704e573648de04cb6eb3156f144fedf4eb13eb
build/ssu/final/ssu.v           ffef09790a6e2822a29f61a04b800bbb9226ccfbd360be5c8b14fa6308cd9af5
build/cone_lock/final.odb       4e43a49e3d150f0d51bc3861f302341b188a757cac8c364a6b73769dc633e63a
build/cone_lock/final/ssu.def   227ef2b641cc8a718f4ba33851bc5d7522cb2cbed71fdbb2bfbeba1ae9159301
build/cone_lock/final/ssu.gds   1425f0dfe1031784e46a93937af62ed7465cd0ffff8c69ee606a14f50c548a9c
build/cone_lock/final/ssu.v     9f83d1661f5b91c7f1913ee48284593050a18f4fc34adf20cb35e66285a9506e
=============================== ================================================================

Release 1.0's DEF, database and netlist are those of runs r07 and r08; its GDS
now carries no write time. The second build of r09, of commit 4c214f1 (release
1.1), gave the same layout files and the same 22 views in each folder, byte for
byte, and the same read-back counts; its manifests name that commit. Each manifest (manifest.csv in each folder) lists 22
views, every one made at commit 34ec095dd508 from a clean tree. Their sha256,
first 16 digits, where "same" marks a view of revision B equal to release 1.0's:

=================== ================ ================
view                release 1.0      revision B
=================== ================ ================
ssu.gds             02bb4ef098217e03 1425f0dfe1031784
ssu.lef             9899d8a070a8c01c a383e1281188c220
ssu.v               ffef09790a6e2822 9f83d1661f5b91c7
ssu_physical.v      a008ec50ce9458e3 367ee24c9732bbbe
ssu_hr_slow.lib     baaef470efab2553 a02c2fb181e42162
ssu_hr_typ.lib      746e2141bcc366d9 68fd3b99b08d32ce
ssu_hr_fast.lib     f55ce410f7ea8a1b e07d1f4dac8a4274
ssu_lr_slow.lib     7f1d0ac9fb666c07 a4ce98b4213e795d
ssu_lr_typ.lib      bedae977009aa50a 786338702af7f0b6
ssu_lr_fast.lib     22a45ae480c710ce 7ca9782b9d006e84
ssu_shift_slow.lib  0d6b22b0044e7992 2a71c8b942b621e7
ssu_shift_typ.lib   0e1970faf1892dfa 428b37601b183d90
ssu_shift_fast.lib  08b1b88fa6b2d3e8 32535d88e0c8f892
ssu_slow.spef       be5a2bcca1703af2 7f10c605600c95ea
ssu_typ.spef        6c3428ef43cefc11 fa015e4068dd5cf3
ssu_fast.spef       5dec249a2146dc36 0a8c0d63e8ffd43e
ssu_hr.sdc          3ec1e658663cf77a same
ssu_lr.sdc          6e2cd73e462871bb same
ssu_shift.sdc       240067d9cd535cf9 same
ssu_pins.csv        71de3035ce1d8d7f same
ssu_scan_chains.txt b8a9b9281c617ac0 e982767b08ff7465
ssu_timing.txt      b50c6c5a4b94b72d 48f6f84bd481d026
=================== ================ ================

Against r08, release 1.0's LEF, netlists, SPEF, SDC, pin order and timing
summary are unchanged. The GDS differs by the missing time stamp, the chain
file is new, and the three Liberty views of mode ``hr`` (ssu_slow.lib,
ssu_typ.lib and ssu_fast.lib in r08) are now nine, one for each mode and
corner, each written in a session with one corner loaded. In revision B the pin
order and the three SDC files are release 1.0's; the other views are made from
its own database.

Read-back
---------

The make log of r09 gives ``readback of build/ssu/handoff: 15 passed, 0
failed`` and ``readback of build/cone_lock/handoff: 15 passed, 0 failed``. The
timing steps fail on any warning. The counts are the same in both folders
except where the table says:

============= =============================== ======================================= ======================================= ========
step          read                            compared                                counts                                  result
============= =============================== ======================================= ======================================= ========
manifest      manifest.csv, every file        size and sha256, every file listed      22 views, commit 34ec095dd508 (clean)   pass
gds           ssu.gds in KLayout, ssu.lef,    die box; each LEF pin rectangle covered die 1962.72 x 1232.28 um in both; 487   pass
              ssu_pins.csv                    by a top-cell pin shape on its layer;   pins, 641 of 641 rectangles, 487
                                              a label on each pin; no other pin       labels; 485 pins in the pin order
                                              shapes or labels; pin order on the pins
scan_chains   ssu_scan_chains.txt, ssu.v      each flop's scan input comes from the   8 chains; release 1.0: chain 2 of 653,  pass
                                              flop before it in its chain             4,591 of 4,591 links; revision B:
                                                                                      chain 2 of 654, 4,592 of 4,592 links
blackbox\_    ssu.lef and ssu_MODE_CORNER.lib pin names and directions; link of a     485 pins in both; 76 of 76 core pins    pass,
MODE_CORNER   under a top netlist, with       top netlist; each core pin related to   related to clk_hr, clk_lr or clk_scan   9 of 9
              ssu_MODE.sdc                    that mode's core clock alone; a setup   alone; 477 of 477 ports with a delay
                                              path through every pin with an arc, a   related only to their clocks; 479 pins
                                              hold path through every port with a     with paths; no arc on clk_scan,
                                              delay in ssu_MODE.sdc                   scan_en, test_mode (hr, lr) or on
                                                                                      scan_en, test_mode (shift)
sdc_MODE      ssu.v, ssu_slow.spef and        no helper sourced or called, no         see below                               pass,
              ssu_MODE.sdc, nothing else      warning, check_setup clean                                                      3 of 3
============= =============================== ======================================= ======================================= ========

The written constraints give the same slack as the timing summary
(ssu_timing.txt), which reads the source constraints with the sign-off's helper
(slow corner, ns). The figures are the same in both folders:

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

Because the sign-off of r09 ran on the same DEF, the summary can be set against
it. The sign-off extracts the wires itself and scales them to maximum and minimum
RC, where the hand-off views use the kit flow's one set of rules at every corner
(release 1.0's folder):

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

``make check-handoff-bad`` and ``make cone-lock-check-handoff-bad`` ran in the
checkout of r09 after its sign-off, on the same hand-off files, each case in a
scratch folder (build/ssu/readback_bad, build/cone_lock/readback_bad) that links
the folder with one view spoilt. Each case failed at the step that reads that
view, and at the manifest, whose checksums no longer matched or which does not
list the extra view (``6 passed, 0 failed`` for each folder). The first lines,
from release 1.0's folder (revision B's give the same, with its own paths):

==================== ========================================== ================ ================================================================================
case                 spoilt view                                failed step      first line
==================== ========================================== ================ ================================================================================
lef_pin_moved        ssu.lef, clk_bx 2 um along the north edge  gds              pin clk_bx: no Metal4 pin shape in the GDS covers (976.3,1231.56;976.5,1232.28)
liberty_pin_renamed  ssu_hr_slow.lib, frm_ready renamed         blackbox_hr_slow pin frm_ready of the LEF is not in the Liberty
hr_view_as_lr        ssu_lr_slow.lib: the hr view, renamed      blackbox_lr_slow core pin u_ssu/pkt_data[31] is related to {clk_hr} in ssu_lr_slow, not to clk_lr
view_without_mode    an extra ssu_slow.lib (the hr view),       manifest         ssu_slow.lib is not in the manifest
                     as in r08
scan_flops_swapped   ssu_scan_chains.txt, flops 2 and 3         scan_chains      scan input of u_pkt_rx.packet_q[0]$_DFFE_PP_ (chain 2) comes from
                     of chain 2 swapped                                          u_pkt_rx.packet_q[9]$_DFFE_PP_, not from u_cone_table.entry_q[561]$_DFFE_PN0P_
sdc_with_helper      ssu_hr.sdc, sourcing the helper            sdc_hr           ssu_hr.sdc uses source
==================== ========================================== ================ ================================================================================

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
* The timing views leave out the exceptions that end on the synchronizers' first
  stages, as the timing tool warns when it writes them, so they can be tighter
  there.
* The read-back runs no DRC or LVS on the GDS, and does not compare the physical
  netlist with it. The hand-off GDS of each folder is, byte for byte, the file
  on which the sign-off's DRC and LVS of r09 passed, and the strict antenna
  check of r09 found no marker in it.
* The timing read-back ran in the flow's own timing tool. No other was tried,
  and the hand-off SDC was read at the slow corner only.
