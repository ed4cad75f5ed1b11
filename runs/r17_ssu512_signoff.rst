r17: the derivative ssu512, routed layout and sign-off
======================================================

The derivative's layout was built on the development machine with ``make
LEVEL=ssu512`` from synthesis through floorplan, placement, repair, clock tree,
routing, the ECO stage, finish and GDS. It rests on the placement of r15 and
the clock tree stage of commit d9235be (r16), and its GDS was merged again as
commit f634030 does it (below). This is a development run, not a release run.
The final DEF hashes to sha256 fe38c200e933..., the signed-off GDS to
351dd3d9c8d2.... Figures are at ``hr`` and the slow corner unless a row says
otherwise.

Sign-off
--------

``signoff run signoff/ssu512.toml`` passed every check but the record, which
failed because runs/signoff.csv had no row for ``ssu512`` yet. From its log:

::

    PASS  slack        60 of 60 items passed, 179 s
    PASS  clocks       21 of 21 items passed, 362 s
    PASS  ir           2 of 2 items passed, 472 s
    PASS  lvs          10 of 10 items passed, 554 s
            note: black boxes, not checked inside: RM_IHPSG13_2P_512x32_c2_bm_bist (the kit's)
    PASS  drc          3 of 3 items passed, 1307 s
    PASS  goals        3 of 3 items passed, 0 s
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for ssu512: run once with --record, and commit it
    figures: ... synth_cells=20738 ... power_mw=64.585 period_ns=7.272 setup_slack_ns=0.1841 hold_slack_ns=0.07999 ...
    SIGNOFF FAIL ssu512 (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults

The IR report of VDD (ir/VDD.log) and the items of the other checks in
report.json::

    Worstcase IR drop: 4.36e-03 V
    Percentage drop  : 0.36 %
    drop/VSS        0.31733 % (at most 3), 3.81 mV at clkbuf_7_11__f__00519_ (876.917, 650.462)
    top/ssu         compared 125908 instances, 28632 nets and 487 ports
    deck            ran 862 KLayout rules
    total           64.58 mW on the run test=workload, mode hr, corner typ_1p20V_25C

================================================ ==================== ================================
figure                                           limit                r17
================================================ ==================== ================================
setup slack, hr, slow / typical / fast           >= 0                 +0.184 / +1.801 / +2.543 ns
setup slack, lr and shift, slow                  >= 0                 +4.191 and +1.531 ns
hold slack, worst mode and corner (fast, into    >= 0                 +0.080 ns
``A_DIN`` of bank 3's high macro)
power on the workload, hr, typical               reported, no goal    64.58 mW
of which macros and clock network                                     31.00 mW and 10.73 mW
static IR drop, VDD and VSS                      <= 3%                0.364% and 0.317%
clock slew at the registers, typical             <= 150 ps            62.9 ps
die area                                         <= 3,300,000 um2     3,235,061 um2
cells counted by the sign-off (buffers and ties  56,000 planned       19,540
aside)
cells synthesized / placed                                            20,738 / 27,817
standard-cell area, final (macros apart)                              526,486 um2
router violations, DRC markers                   0                    0, 0
RTL lines and branches covered                   >= 90%               100%, 100%
mutants caught (all / control)                   >= 85% / 70%         96.7% / 90%
regions per 1000 core cycles                     >= 1000              1000
first word after a request                       <= 16 cycles         12
================================================ ==================== ================================

The surviving mutants are 25, 96 and 101, the same three as in ``ssu``.

The read path after routing
---------------------------

Every read path meets setup. The hand-off timing summary, with the flow's own
extraction, gives the worst ``clk_hr`` path at the slow corner as

::

    hr     slow   setup clk_hr          0.128  g_bank[2].u_bank.u_sram_high.u_macro/B_DOUT[5] to g_bank[2].u_bank.rd_data[37]$_DFF_P_/D

The sign-off, which scales its extraction to maximum RC, finds its worst setup
path in another bank, at +0.184 ns (timing/hr/slow_1p08V_125C/setup.rpt)::

                    0.0363    0.0003    2.0159 ^ g_bank[3].u_bank.u_sram_low.u_macro/B_CLK (RM_IHPSG13_2P_512x32_c2_bm_bist)
     1    5.1882    0.0689    6.9067    8.9226 ^ g_bank[3].u_bank.u_sram_low.u_macro/B_DOUT[4] (RM_IHPSG13_2P_512x32_c2_bm_bist)
     ...
                    0.0469    0.0007    9.4697 ^ g_bank[3].u_bank.rd_data[4]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
                             -0.2000    9.2697   clock uncertainty
                              0.1609    9.4306   clock reconvergence pessimism
                             -0.3238    9.1068   library setup time
                                        0.1841   slack (MET)

``B_CLK`` leaves its registers' path at ``clkbuf_leaf_7__00519_`` and reaches
the macro through a buffer and two inverter pairs, while the register's branch
passes five pairs, the macro's own read root buffer (``clkbuf_read_root*``) and a
leaf buffer. The shared part is credited with 0.161 ns. The clock tree check
measures the derated lead of every macro with the hand-off parasitics, from
0.287 ns (bank 2, high) to 0.344 ns (bank 1, high) against the bar of 0.241 ns.
The ``B_CLK`` slews reach 0.038 ns and the ``B_DOUT`` loads 5.46 fF, well inside
what the bar assumes (0.1 ns, 20 fF).

Before and after, against the placement of r15:

================================================ =========================== ===========================
figure                                           r15, placement              r17, routed
================================================ =========================== ===========================
read path setup slack, hr slow                   -0.161 ns (ideal clocks)    +0.128 ns timing summary,
                                                                             +0.184 ns sign-off
failing endpoints, TNS                           256, -40.14 ns              0, 0
read clock against its registers                 0.05 to 0.1 ns late         derated lead 0.287 to
                                                 (release 2.1's tree)        0.344 ns
core skew, read clocks included                  0.47 ns, registers only     0.529 ns
                                                 (release 2.1's tree)
insertion delay, latest core register            2.762 ns                    2.476 ns
spread of the high phase, all core clock pins    19.4 ps                     29.7 ps at the tree stage,
                                                 (release 2.1's tree)        30.6 ps routed
================================================ =========================== ===========================

Own checks
----------

The own checks ran in a scratch folder on copies of this layout and its hand-off
folder, with the level's settings. The synthesized requirement 8 run, the
four-state check and the gate check ran on the same synthesized netlist, and the
floorplan check on the same placed DEF, as the layout.

=================================== ===================================================
check                               result
=================================== ===================================================
check-req8 (synthesized)            56 passed, shortest phase 3.6328 ns, switch
                                    5.496 clk_lr cycles
check-req8-routed, slow and fast    56 and 56 passed, 3.6177 ns and 3.6279 ns,
                                    5.389 and 5.448 clk_lr cycles
check-req8-bad                      2 passed: the broken mux and the slowed gated flop
                                    (3.5497 ns) fail the bar
check-xstate                        4 passed, ``pkt_ready`` up 8 clk_hr cycles after
                                    the release
check-scan                          8 chains flushed (331, 332, 658, 659, 658, 659,
                                    658, 659)
check-sram-inputs                   306 registers, none with a live reset
check-floorplan                     31 passed, 52.06% at 1.6044:1, bank channels
                                    71.29 um, side channels 60.08 and 60.35 um
check-clock-tree                    36 passed, skew 0.529 ns (core, read clocks
                                    included) and 0.076 ns (clk_bx), insertion
                                    2.476 ns, hr/lr latency at ``frm_*`` 15 / 6 ps,
                                    read leads 0.287 to 0.344 ns
check-clock-tree-bad                read clocks moved to the root and to a read-data
                                    register fail on skew and lead
check-clock-phases                  32 passed, 4,064 pins, worst 3.6167 ns (hr slow)
                                    and 3.6272 ns (hr fast)
check-clock-phases-bad              702 new failures, all at the loaded gate's pins
check-duty, check-duty-bad          42 passed, largest gap -13.4 ps (lr slow);
                                    the swapped cell and the cut-short trace fail
check-pins, check-pins-bad          485 pins on ``ssu``'s sides and order, at the
                                    points of the level's pin file; a moved pin and
                                    two swapped pins fail
check-handoff                       15 passed, 22 views
check-gates                         12 runs passed, 48 gates beside 4 engine gates,
                                    0 loads missed
check-antenna-strict                0 markers in 31 rules
scan-figures                        4,614 of 4,700 flops on the chains (98.17%)
picture-units                       written (runs/r17_ssu512_units.png)
=================================== ===================================================

The floorplan check also reports, after global placement, region densities of
17.5% in the packer's strip over the east column, 35.4% in the centre column
and 22.8% in the north band, and 715 nets with terminals both in the hit-bus
band (362 um high) and south of it. At global route 836 nets cross the band's
south edge, where 3,604 upright tracks on Metal2 and Metal4 run beside the macro
columns, 2,252 of them free (route_band.rpt). Global routing ended with an
overflow of 2 tracks and the router with no violation. The ECO stage added 16
cells, resized 3 and routed 37 nets again.

What failed on the way
----------------------

* The first layout with read clocks (04:23, ``B_CLK`` hung on its first
  register's path, r16) kept +0.006 ns of setup after the ECO stage, and the
  clock tree check failed three leads under the bar: 0.165 ns (bank 3, high),
  0.232 ns (bank 2, high) and 0.2407 ns (bank 1, low, printed as 0.241). Its duty
  check also failed once, at -6.1 ps in ``lr`` fast on an engine register,
  over the fast allowance of 6 ps. The stage of commit d9235be replaced it.
* The first GDS of this layout failed LVS and DRC (``signoff run --only`` into
  build/signoff/s512_phys). The GDS merge read only the LEF of the 256x32 macro,
  so each mirrored lower macro landed about one macro height (219.77 um) low::

      FAIL  lvs          1 of 3 items passed, 148 s
              fail gds/cells: 8 cells differ between the GDS and the database: g_bank[0].u_bank.u_sram_low.u_macro
              (RM_IHPSG13_2P_512x32_c2_bm_bist) is not at (412.90, 117.45) in the GDS, ..., only the GDS has a
              RM_IHPSG13_2P_512x32_c2_bm_bist at (412.90, -102.21) and 3 more

  DRC failed on the same cells and on 2,368 Metal1 spacing markers among others.
  The merge now reads the LEF of every kit macro that the DEF places (commit
  f634030). ``ssu``'s GDS came out unchanged (sha256 9c23d15c), and the GDS
  merged again passed both.
* The record check failed, as above. The row of ``ssu512`` in runs/signoff.csv
  comes from a run with ``--record``, which is not part of this record.

What is thin or unchecked
-------------------------

* The shortest core clock phase is 3.6167 ns against the bar of 3.615 ns, at
  ``g_engine[0].u_engine.input_data_q[59]`` (engine-gated, low phase, hr slow).
  The routed requirement 8 run gives 3.6177 ns.
* The tree stage measured a spread of 29.7 ps against its stop of 30 ps, and the
  phase check reads 30.6 ps on the routed layout.
* The skew budget of 0.52 ns holds the leads at 0.418 to 0.459 ns with placement
  wires, and bank 3's high macro stays 20 ps short of the planned 0.45 ns (r16).
* The write data's tracks in the side channels were not checked after placement.
  The floorplan check reports region densities and the hit-bus band only.
* The hand-off folder of this run (build/ssu512/handoff) was written before the
  GDS was merged again, so its ssu.gds (sha256 0c7872f5...) is the failed merge.
  Its read-back passed all the same, since it checks the GDS's die and pins
  against the abstract, not its cells. The folder must be written again before
  use.
* The synthesized requirement 8 run takes its tree figures from
  tests/clock/ideal_tree.txt, which holds ``ssu``'s routed tree, not this one.
* Not run in this record: read-budget, ir-maps, power-summary, picture-final,
  the IR cases of other strap positions, and power on an idle window.
