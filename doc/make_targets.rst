LEIPZIG-SSU make targets
========================

The Makefile builds and checks the three levels of the block, ``ssu``,
``ssu512`` and ``ssu_wide``, from one RTL, one set of constraints and one set of
stage scripts. build/ is a link to a folder under /var/cache on the development
machine and a plain folder in a clean checkout.

Continuous integration
----------------------

The test command, which CI runs (``.ci/run``), is::

    make ci

For each level it runs the flow through placement (synthesis, floorplan, scan
swap and stitch, placement with spare cells, repair), early sign-off of the
placed layout, equivalence of the placed netlist with the RTL, the floorplan
and scan rules check, the pin order check, the scan flush and the macro input
check. ``ssu`` and ``ssu512`` also run the sign-off groups lock, design, bench,
coverage and mutants, and the scan-port check of the RTL with its bad case.
``ssu`` adds the clock-gate check, the load-enable duty table and the strict
antenna check's bad cases, and ``ssu512`` the read-path budget. ``ssu_wide``
runs ``check-netlist-same`` in place of the function groups: its design
description runs ``ssu``'s bench on ``ssu``'s RTL, and its netlist is
``ssu``'s. The three levels took 9 min 1 s on the development machine (32
steps, commit 59ea080). Each level writes its log to build/ci_LEVEL.log, and
the run ends with a line ``N passed, N failed``.

Targets
-------

The other targets build the level that ``LEVEL`` names, ``ssu`` by default,
``ssu512`` or ``ssu_wide`` (for example ``make LEVEL=ssu_wide place``), in
build/LEVEL/, apart from ``make signoff``, which builds all three:

================================ =========================================================
target                           result
================================ =========================================================
``make synth``, ``make units``   netlist, and cells by unit
``make place``                   placed layout in build/LEVEL/
``make cts route eco final gds`` clock tree, routing, ECO stage, filled database and GDS
``make handoff``                 build/LEVEL/handoff: GDS, LEF, Liberty for each mode and
                                 corner, SPEF, both netlists, SDC per mode, pin order,
                                 scan chains, timing summary and a manifest
``make signoff``                 all of the above for every level, the sign-off command on
                                 each level's workload and on the idle window of ``ssu``
                                 and ``ssu_wide`` (signoff/ssu_idle.toml,
                                 signoff/ssu_wide_idle.toml), the own checks and the
                                 analyses, then ``check-ssu-frozen`` and
                                 ``check-ssu512-frozen``; each level's steps go to
                                 build/signoff/level_LEVEL.log
``make check-ssu-frozen``        ``ssu``'s final DEF against release 2.1's
``make check-ssu512-frozen``     ``ssu512``'s final DEF against release 3.0's
``make check-netlist-same``      the level's synthesized netlist against ``ssu``'s
``make frm-ready-path``          the paths from ``frm_ready`` on the placed layout
``make stage-power``             workload power on a saved stage (``POWER_STAGE=cts``,
                                 the default, or ``final``), from the workload test
                                 run on that stage's netlist
``make check-req8``              requirement 8 on the synthesized netlist, against the bar
``make check-req8-routed``       requirement 8 on the routed netlist, slow and fast
``make check-clock-tree``        skew, insertion delay and hr/lr latency at ``frm_*``, and
                                 in ``ssu512`` the derated lead at every macro
``make read-budget``             the read-path budget of ``ssu512`` from the Liberty,
                                 against the bar in tests/clock/read_lead.txt
``make check-xstate``            four-state reset check of the synthesized netlist
``make check-scan``              scan flush through every chain
``make check-scan-ports``        four-state run of the RTL: ``scan_out`` reads 8'h00
                                 through the resets, functional operation, shift and
                                 capture, as the RTL ties it until stitching
``make check-gates``             every clock gate against its open window, and each gated
                                 register against a copy loaded on the ungated write
``make enable-duty``             load-enable duty of every core register group, on the
                                 workload and its idle window (``ssu``)
``make check-clock-phases``      both phases at every core clock pin against the bar, hr
                                 and lr, slow and fast, with the spread, the worst pin of
                                 each kind traced stage by stage, and the enables' slack
``make check-duty``              every traced stage against the kit's Liberty
``make duty-table``              writes doc/duty_table.rst from the traces
``make tree-trials``             the clock tree stage on one placement with other cells
                                 and passes, with the spread and skew of each
``make check-pins``              the layout's pins against the frozen pin order
``make check-floorplan``         floorplan, pin, layer and scan rules of the placed layout
``make check-handoff``           read-back of the hand-off folder
``make check-antenna-strict``    the kit's antenna deck with diodes counted per layer,
                                 on the final GDS
``make ir-maps``,                IR-drop maps, power by unit, scan chain figures
``power-summary``,
``scan-figures``
``make power-compare``           power by unit and kind on both windows, release 1.1
                                 (runs/power_release_1_1.csv) against the sign-off's runs
``make picture-units``           placement picture coloured by unit, with the clock gates
================================ =========================================================

Stages and single analyses
--------------------------

These targets are steps of the ones above, or serve a single analysis:

================================== =======================================================
target                             result
================================== =======================================================
``make floorplan``,                the stages up to placement, each saving its database
``global_place``, ``detail_place``
``make early``                     the sign-off command's early run on the placed layout
``make equiv``                     equivalence of the placed netlist with the RTL
``make function``                  the sign-off groups lock, design, bench, coverage and
                                   mutants
``make check-sram-inputs``         no register in front of a macro's address, data or
                                   enable pins has a live asynchronous reset
``make check-clock-tree-estimate`` the clock tree figures on the tree stage's database, with
                                   wires estimated from placement
``make pins``, ``timing-summary``  the hand-off pin order and timing summary alone
``make pictures``,                 pictures of the placed and of the final layout
``picture-final``
``make congestion``                global-route congestion of the placed layout
``make power-sources``             the power feed points of the level's sign-off
                                   configuration, written from the routed DEF
``make power-baseline``,           release 1.1's power runs, made once in a checkout of
``power-release-1-1-record``,      4c214f1, copied in and reduced to
``power-release-1-1``              runs/power_release_1_1.csv
``make ci-level``,                 one level's steps of ``make ci`` and ``make signoff``
``signoff-level``
================================== =======================================================

Bad cases
---------

These targets run the own checks on spoilt inputs, where each must fail:
``check-req8-bad``, ``check-xstate-bad``, ``check-scan-bad``,
``check-scan-ports-bad``, ``check-sram-inputs-bad``, ``check-clock-tree-bad``,
``check-floorplan-bad``, ``check-gates-bad``, ``check-handoff-bad``,
``check-antenna-strict-bad``, ``check-clock-phases-bad``, ``check-duty-bad``,
``check-pins-bad``, ``enable-duty-bad``,
``power-compare-bad``, ``analyses-bad``, ``check-ssu-frozen-bad``,
``check-ssu512-frozen-bad``, ``check-netlist-same-bad`` and ``equiv_bad``.
