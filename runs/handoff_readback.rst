Hand-off read-back
==================

The hand-off folder of ``ssu`` was built from the routed layout of the last
signed-off run, as copied into build/handoff-dev, and read back once in clean
sessions the way the chip top will read it. The layout read:

=============================== ==================================================================
file                            sha256
=============================== ==================================================================
build/handoff-dev/final.odb     b651ac744ca5b17b78d6e292ea2c95b721b0d25fed3a8b196431ecfc0541fbdb
build/handoff-dev/final/ssu.def 7c4296d350c7e02cf2d4dc04ec9ee50e5f4d311b8bc2be8b8c62f1866e580c84
build/handoff-dev/final/ssu.gds 08a0e4fbbcb6b7d43dc99a8a820cc3ecc5ff638ec97668cf3fb2ca1d6040a0ba
=============================== ==================================================================

The route stage is not in that folder, so make was told to take the final DEF
and GDS as they stand:

::

    SSU_THREADS=4 make handoff BUILD=build/handoff-dev \
        -o build/handoff-dev/final/ssu.def -o build/handoff-dev/final/ssu.gds
    make check-handoff BUILD=build/handoff-dev
    make check-handoff-bad BUILD=build/handoff-dev

The views were made at commit 41da105 from a work tree with 36 or 37 changed files,
and the manifest says so for every view.

Read-back
---------

Each step runs in a session of its own, and the timing steps fail on any warning.

============= =============================== ======================================= ======================================= ======
step          read                            compared                                counts                                  result
============= =============================== ======================================= ======================================= ======
manifest      manifest.csv, every file        size and sha256, every file listed      15 views                                pass
gds           ssu.gds in KLayout, ssu.lef,    die box; each LEF pin rectangle covered die 1961.28 x 1236.06 um; 487 pins,     pass
              ssu_pins.csv                    by a top-cell pin shape on its layer;   641 of 641 rectangles, 487 labels;
                                              a label on each pin; no other pin       485 pins in the pin order
                                              shapes or labels; pin order on the pins
blackbox      ssu.lef and ssu_CORNER.lib      pin names and directions; link of a     485 pins in both; 479 with paths;       pass at
              under a top netlist             top netlist; clocks of ssu_hr.sdc;      clk_scan, scan_en and test_mode have    slow, typ,
                                              a setup path through every pin with an  no arc                                  fast
                                              arc, a hold path through every port
                                              with a delay in ssu_hr.sdc
sdc           ssu.v, ssu_slow.spef and        no helper sourced or called, no         see below                               pass for
              ssu_MODE.sdc, nothing else      warning, check_setup clean                                                      hr, lr,
                                                                                                                              shift
============= =============================== ======================================= ======================================= ======

The written constraints give the same slack as the timing summary, which reads
the source constraints with the sign-off's helper (slow corner, ns):

===== ===================== ================== ==================== =================
mode  setup, hand-off SDC   setup, summary     hold, hand-off SDC   hold, summary
===== ===================== ================== ==================== =================
hr    0.793                 0.792              0.085                0.085
lr    4.522                 4.522              0.085                0.085
shift 1.614                 1.614              0.316                0.315
===== ===================== ================== ==================== =================

The small differences come from the reference registers of the port budgets,
which the hand-off SDC takes nearest the mean arrival over all three corners
and the summary at each corner alone.

Bad inputs
----------

``make check-handoff-bad`` copies the folder three times with one view spoilt.
Each copy failed at the step that reads that view, and at the manifest, whose
checksum no longer matched:

==================== ========================================= ============= ================================================================================
case                 spoilt view                               failed step   first line
==================== ========================================= ============= ================================================================================
lef_pin_moved        ssu.lef, clk_bx 2 um along the north edge gds           pin clk_bx: no Metal4 pin shape in the GDS covers (975.34,1235.34;975.54,1236.06)
liberty_pin_renamed  ssu_slow.lib, frm_ready renamed           blackbox_slow pin frm_ready of the LEF is not in the Liberty
sdc_with_helper      ssu_hr.sdc, sourcing the helper           sdc_hr        ssu_hr.sdc uses source
==================== ========================================= ============= ================================================================================

Wires of later scenes
---------------------

The first timing summary showed hold misses in lr and shift and a core-clock
latency at the port registers 0.475 ns lower in lr than in hr. The extraction
had been read before the lr and shift scenes were defined, and a scene defined
later has no wires. Both the summary and the constraints session of
flow/views.tcl now define every scene first, then read the wires, then the
constraints. The constraints session had the same order before this change, so
the earlier hand-off SDC of lr and shift took its reference registers from
arrivals without wires.

=============================================== =============== ===============
figure, slow corner (ns)                        wires first     scenes first
=============================================== =============== ===============
hold WNS, lr                                    -0.408          0.085
hold WNS, shift                                 -0.062          0.315
setup WNS, shift                                2.853           1.614
latency at the port registers, lr less hr       -0.475          0.007
=============================================== =============== ===============

Not checked
-----------

* The figures are estimates: the SPEF and the Liberty views come from the kit
  flow's one set of extraction rules, and the SRAM timing is that of its
  Liberty. They were not compared with the sign-off's, whose extraction
  differs and whose copied report names another DEF (sha256 16d26bd8...).
* The Liberty views are of mode hr only. The timing view leaves out the
  exceptions that end on the synchronizers' first stages, as the timing tool
  warns when it writes the view, so it can be tighter there.
* The GDS was not run through DRC or LVS here, and the physical netlist was not
  compared with it.
* The timing read-back ran in the flow's own timing tool; no other was tried.
  The black-box timing was not compared path by path with flat timing, and the
  hand-off SDC was read at the slow corner only.
