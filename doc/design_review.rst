LEIPZIG-SSU design review
=========================

The plan was reviewed before any design work by reviewers who had no part in it
and had only the requirements and the plan. They worked concrete cases through
it (area and pins against the floorplan, timing budgets, the clock and power
plans, the design's own hazards) and kept only faults they could show. A second
pass added five cases (R1 to R5). Every fix below is in the specification as it
now stands. The last column names the covering test or run, not its result, and
"planned" marks one that does not exist yet.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 32 17

   * - case
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - O1
     - Seeds that rotate through the sectors can still load one bank unevenly. Seeds 400, 612,
       1124 and 1636 with half-width 200 read bank 1 for three regions out of four, which caps
       the rate at 0.67 whatever the scheduler does.
     - serious
     - Only touched banks are read, and requirement 2 applies to spread streams as defined in
       LEIPZIG-SSU interface, section Throughput and latency (see R5).
     - test=workload (limit 1000), test=patterns for this stream and for random seeds in
       rotating sectors (measured, no limit), scheduler model
   * - O2
     - The orbit of 3,564 crossings is not a multiple of 256. The read of N+1 after the orbit's
       last crossing went to address 236 and returned stubs 255 crossings old under the tag of
       N.
     - serious
     - The read of N+1 after the orbit's last crossing goes to address 0, and the request marks
       that crossing (see R1).
     - test=orbit
   * - O3
     - The plan counted only dispatch and results across the hit bus. About 300 bank write nets
       and both clock trees cross its band as well.
     - minor
     - Every group that crosses the band is listed and crosses on Metal2 and Metal4.
     - check-floorplan, nets crossing the hit-bus band after global placement; the route
       stage's count after global route (883 nets against 2,154 upright tracks in r07)
   * - O4
     - The engine range left out three engines, which the requirements accept.
     - minor
     - Three to six engines are allowed. Three caps the rate at 0.75 and stays a listed miss.
     - first synthesis cell count in runs/
   * - O5
     - The plan cites the requirements by file path.
     - minor
     - No change. The plan is a working file outside the design, and the specification cites by
       title and section.
     - none needed
   * - L1
     - A rate write stops the core clock for several cycles while ``pkt_ready`` and
       ``frm_valid`` hold their last values, so a sender or framer on the other clock counts a
       transfer twice or loses one.
     - serious
     - ``pkt_ready`` and ``frm_valid`` stay low for 16 core edges from the write, at most 4 of
       them on the old clock, and the neighbours change clock inside that window. The core
       restarts on ``clk_hr`` after a core reset.
     - test=rate_switch, test=resets (core reset in ``lr``, packet in the first cycle after
       release)
   * - L2
     - The map address came from a counter started at the release of ``rst_bx_n``, which can
       land one ``clk_bx`` edge late, so a request for crossing N read N+1 and N+2.
     - serious
     - The ``stub_bc0`` input loads the crossing counter with 0 (see R2 for the time before it).
     - test=bx_reset
   * - L3
     - Through the clock-gate, OR and mux cells at the slow corner the ``clk_hr`` low phase
       comes out near 3.57 ns, under the 3.6 ns of requirement 8.
     - serious
     - The combining gate and the gates ahead of it are chosen for matched rise and fall delay.
       Requirement 8 is shown on the synthesized netlist.
     - check-req8, the requirement 8 simulation on the synthesized netlist (tests/clock/), and
       check-req8-routed on the routed netlist at slow and fast (runs r06 to r08)
   * - L4
     - K was read live, so a K write accepted under back-pressure changed regions already in the
       engines and the packer.
     - serious
     - K and the cone entry are taken with each request, so a write applies exactly to the
       requests after it.
     - test=backpressure, test=random (seeds 1 and 2)
   * - L5
     - The clock-mux interlock paths cross between ``clk_hr`` and ``clk_lr`` without a
       synchronizer entry or a bound.
     - minor
     - Both are listed synchronizers with a 7 ns maximum delay. No clock groups are declared
       between the three functional clocks.
     - sign-off crossings and constrained checks in ``hr``, ``lr`` and ``shift``
   * - B1
     - The centre between the macro columns was 0.39 mm2, against about 0.34 mm2 of cells for
       four engines before tree and repair, and 0.50 mm2 for six. Side channels of 40 um were
       too narrow for two banks of write wires.
     - serious
     - The centre column runs the full core height (about 0.51 mm2 at 416.5 um), intake and packer sit over
       the macro columns, and side channels are 60 um.
     - check-floorplan (cell area per region after global placement), global-route overflow
       in runs/
   * - B2
     - The locked size of 64,000 cells, with the tolerance of sign-off's size check, would pass
       a netlist of 96,000 cells.
     - minor
     - The planned size is corrected to about 28,000 cells as placed with four engines, and the
       locked ceiling to twice that, 56,000, a limit against a runaway netlist.
     - first synthesis cell count in runs/
   * - B3
     - Skew, insertion delay and the latency match between modes are not in the limits.
     - minor
     - No change. Sign-off's clock figures leave out the macro clock pins, so own scripts
       measure these and fail the sign-off build when over.
     - check-clock-tree on the routed layout, every corner and mode (runs r05 to r08)
   * - R1
     - Address 235 occurs in every lap, not only the last. A request for crossing 235 of a full
       lap read N+1 at address 0 and missed its late stubs, in 13 of 14 laps.
     - serious
     - The request carries an ``orbit_last`` bit. N+1 is read at address 0 only when it is set.
     - test=orbit
   * - R2
     - After a bx reset the counter ran from 0 until the next ``stub_bc0``, up to one orbit
       later, so crossings went to wrong rows and a read could meet the write of its own row.
     - serious
     - After ``rst_bx_n`` nothing is written until the first ``stub_bc0`` that the block takes
       after the release. Crossings up to it count as not written, and older rows are kept.
     - test=bx_reset
   * - R3
     - A legal request 230 crossings old, held in ``lr`` behind a framer stall, reached its map
       read at an age near 242, after its row was rewritten.
     - serious
     - A request must be 64 to 180 crossings old when taken, which holds it to 233 at the last
       read, provided ``frm_ready`` is low for at most 16 core cycles with at most one rate
       switch (LEIPZIG-SSU interface, section Request age).
     - test=age
   * - R4
     - A reset asserted just after a write edge cleared the macro address inside its hold
       window, so a write could land in another row.
     - serious
     - Address, data and mask registers of both ports have no reset, and the port enables are
       cleared synchronously. The reset minimum lengths include those cycles.
     - check-sram-inputs (every register in front of a macro input has a constant reset),
       test=resets, sign-off hold at the fast corner
   * - R5
     - With only touched banks read, seeds 100, 768, 1280 and 1792 at half-width 255 read bank 3
       four times in four regions, not six. Plain lockstep still puts seeds 100 and 1792 both on
       bank 3 in the same cycles and gives 0.5.
     - serious
     - Only touched banks are read. A one-bank region may read in either cycle class and a
       two-bank region may swap its classes. The scheduler model then serves this stream at one
       region per cycle, and the interface note requires that rate on it by name. The
       definition of spread streams is kept to distinct lower banks in any four requests,
       because the looser "two regions per bank" reading admits streams served at 0.5.
     - scheduler model (model/ssu_sched_model.py), test=workload, test=patterns

The reviewers found sound the port widths, windows across the bank 3 to bank 0
wrap, the output rate at K of 2 or less, the latency count (now 13 edges against
16), the SRAM read path, the crossbar path, the port budgets and the pin counts.
test=directed, test=random (seeds 1 and 2) and test=latency cover these.

Surviving mutants
-----------------

The sign-off's mutant check leaves three mutants alive. For each, we looked for a
legal input that carries the change to a port or a register, and wrote a test
that reaches it where one exists. The design is not changed for them. The draw
of revision C's RTL holds the same three, numbered 25, 96 and 101 (21, 97 and 101
in release 1.0's draw); every mutant that it draws in the gates' enables and
the gated registers is caught by the bench.

.. list-table::
   :header-rows: 1
   :widths: 8 52 40

   * - mutant
     - why no port or register sees it
     - test that comes nearest
   * - 25 (21)
     - The valid bit of kept entry 1 is stuck at 1 in ``order[j] >= order[i]`` of engine 3.
       An accepted stub always weighs 1 or more, since its bend distance is at most the bend
       width (7 or less) and w(7) = 1, and an unused entry is all zero. The forced bit makes an
       empty entry {valid, weight 0, key 1111}, which still ranks below every accepted stub and
       level with every empty one, so no input changes a port or a register. A proof by
       property directed reachability of the engine against the mutated copy, from a zero
       start, found them equal; that proof script is not kept in the repository.
     - test=directed, a weight-1 stub at the last source key merged against a list of one stub
       and against an empty list, at K = 1 to 4
   * - 96 (97)
     - Engine 1's clock gate is held open. An idle engine that keeps its clock only reloads
       registers with words marked invalid, and a new region clears its list at its first
       merge, so only power changes. The bench may not look inside the design, so the gate
       rule is checked by an own check with a monitor bound into ``ssu``.
     - check-gates, which fails on a copy of the RTL with engine 1's gate held open
   * - 101
     - ``u_pkt_rx.hold_q`` loses its reset. It only forces ``frm_valid`` low, which the output
       valid register already does in reset, and keeps a hold going while the reset hold
       counter is non-zero. The first core edge after release loads it with 0, since
       ``pkt_ready`` is low in reset and no write can be taken, and that edge comes two edges
       before the core reset synchronizer releases, so no port or other register sees the
       stale value.
     - test=resets, from a random start state, with a rate write offered in the first cycle
       after release

Revision B: cone-table lock
---------------------------

The plan of revision B, a metal-only change that adds the cone-table lock to
release 1.0, was reviewed in the same way against the requirements and the
documents, RTL, flow and check scripts of release 1.0. Cases were worked by
reading. The order rules held in every case worked, among them a lock write and
a cone write back to back and a lock write with a rate switch. E4 was found later,
when release 1.0's testbench was run on the patched RTL.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 32 17

   * - case
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - E1
     - The floorplan-rules check leaves every spare flop out of the scan flops. A chain file
       that lists the lock flop fails its tree, membership and port items, and a chain file
       without it fails the port item and the flush, where the walking one comes out one edge
       late.
     - serious
     - The revision writes its own chain file. Its own checks read the revision's DEF, netlist
       and chain file and count the lock flop as a core scan flop, while every other spare
       stays off the chains. Release 1.0's checks read release 1.0's files.
     - cone-lock-check-scan, cone-lock-check-floorplan and cone-lock-check-floorplan-bad,
       cone-lock-scan-figures, and release 1.0's check-scan and check-floorplan
   * - E2
     - The frozen start was the routed database as the flow rebuilds it, which is the layout
       before the ECO stage and fill. The released layout has 17 more cells, 4 resized cells
       and the fill, so a base-layer check against that start either fails a correct change
       or passes a layout that lacks cells of the masks.
     - serious
     - The start is release 1.0's final database. The change script stops unless its DEF
       hashes to the released one (sha256 98f285a9), and runs no repair, resizing, antenna
       repair or filler placement.
     - the frozen check of the revision's sign-off configuration, the hash check in the
       change script, and cone-lock-eco-bad, which starts from the database before fill and
       must be refused
   * - E3
     - The integration notes gave chain 2 as 653 flops. A chip-level flush written from them
       fails on the chain that holds the lock flop, on every revision B die.
     - moderate
     - The integration notes give the revision's chain lengths, and its hand-off folder holds
       its own chain file, which the manifest lists.
     - cone-lock-check-handoff (the chain file against the netlist) and cone-lock-check-scan
       (the flush from that file)
   * - E4
     - Release 1.0's interface note says that bits of the control word above 2 are ignored, and
       release 1.0's testbench writes them at random. On revision B such a host sets the lock by
       chance and its later cone writes are dropped. Release 1.0's testbench failed in this way
       on the patched RTL.
     - moderate
     - The revision's interface note says that a host must write bit 3 as 0 unless it means to
       lock, and the integration notes repeat it. The patched testbench writes bit 3
       deliberately in every control write.
     - the patched testbench's control writes and its lock tests

The lesser points were taken into the plan before the change was made:

- The cut point for the cone-entry write enable is traced in the flat release
  netlist, from the cone entries' load enables back, and recorded in the
  revision's build. The shared write decode, which also enables control writes,
  is never the cut, or a control write could not clear the lock.
- The lock flop is reset by the core reset behind its synchronizer, on a leaf of
  that tree, and takes the leaf of the ``scan_en`` tree nearest to it. A leaf
  already at the fanout limit of 8 would take a spare buffer.
- The lock flop joins a core chain (2 to 7), and the hold slack of its two chain
  links and of its load path is reported with the revision's timing.
- A host written for release 1.0 clears the lock with every K or rate write, since
  every control write carries the lock bit. The interface and integration notes
  say so.

Revision C: power recovery
--------------------------

The plan of revision C, a full-layer revision that folds the cone-table lock into
the RTL and gates the clocks of the cone table and the result queue, was reviewed
in the same way against the requirements, the plan and release 1.1's
specification, RTL, constraints, clock-tree and requirement 8 scripts, power
analysis and the Liberty of the gate cell. Cases were worked by reading. The
functional cases held: cone writes under the lock, queue writes and reads, the
rate switch, each reset, scan shift and capture, and the four-state check, since
every new enable is built from reset flops and every gate is open in
``test_mode``. Enable timing, insertion delay with one more stage, the ``frm_*``
latency between modes and hold in ``lr`` and ``shift`` were worked and held.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 32 17

   * - case
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - C1
     - The routed low phase of the core clock was 3.613 ns, so the high phase at the
       registers is about 3.65 ns. ``sg13g2_slgcp_1`` rises slower than it falls at the slow
       corner (33 ps at 23 fF, 87 ps at 108 fF), so a queue gate that drives eleven leaf
       buffers leaves about 3.56 ns at its flops, and a gate behind an engine gate loses it
       twice. The synthesized-netlist check treated only the engine gates' outputs as ideal,
       and both requirement 8 checks probed only ungated pins, so both would still pass. The
       release's engine gates were never measured.
     - serious
     - No gate sits behind another gate. Each gate drives one ``sg13g2_buf_2``, an output
       stage in its wrapper and the smallest load a stage can offer, and the tree starts at
       that buffer. Gate and stage are moved to the median of their flops after global
       placement. Before layout every gated clock net is
       cut and given a tree root's load. Both requirement 8 runs probe one flop behind each
       kind of gate, and a timer report gives the shortest high and low phase at every gated
       flop in ``hr`` and ``lr`` at both corners. Release 1.1's engine gates were measured the
       same way.
     - check-req8 and check-req8-routed with the gated probes, check-clock-phases and
       check-clock-phases-bad, all in ``make signoff``; release 1.1's engine gates in run r10
   * - C2
     - Once revision B is in the sources, only commit 4c214f1 builds release 1.1's layout, so
       a clean checkout of revision C has no release 1.1 netlist to measure idle power on, and
       a comparison inside ``make signoff`` cannot run.
     - moderate
     - Release 1.1's idle power is measured once from a clean build of 4c214f1, with the
       window configuration in a scratch copy, and recorded with the window and the layout's
       DEF hash. Its figures by unit and kind are kept in runs/power_release_1_1.csv, written
       by the comparison script. Revision C's idle configuration holds a goal of 0.7 times
       that figure.
     - the sign-off of signoff/ssu_idle.toml and power-compare in ``make signoff``; the
       baseline in run r10
   * - C3
     - The plan removes the load multiplexers of both queues behind their gates. Every gate
       is open in ``test_mode``, and the testbench runs requests through the block on
       ``clk_scan`` in test mode, so a result-queue entry without its write condition is
       overwritten at every edge and a word leaves with the wrong tag. This was seen when the
       testbench failed on a first version of the RTL.
     - moderate
     - The request and result queues keep their write as a load condition behind the gate;
       only the cone entries lose theirs. The area saving is about 14,500 um2 where the plan
       expected 30,000, and the starting utilization stays inside 52 +- 1%.
     - test=resets, whose test-mode part checks every word's tag; enable-duty and
       check-gates, which compare each gated register with a shadow copy loaded on the
       ungated write

The lesser points were taken into the plan before the RTL was written:

- The 11.1 mW that the plan names is the cone table and the whole packer, not the
  queue alone. Power by unit for release 1.1 and revision C is compared in
  runs/ for both windows.
- The output word register loads in about 80% of workload cycles, so the rule of
  the plan leaves it ungated. The specification's table gives every register
  group with a load enable, its duty on both windows and the reason for each
  decision.
- Removing load multiplexers moves the starting utilization towards the floorplan
  check's lower edge of 51%. The plan now says when the outline is derived again.
- The idle goal was checked against its floor: the map writes and the ``clk_bx``
  side stay.

Revision D: duty-cycle margin of the core clock
-----------------------------------------------

The plan of revision D, a full-layer revision that gives requirement 8 a margin at
every clock pin of the core tree, was reviewed against the requirements, the
plan, release 2.0's specification, the three clock wrappers, the constraints'
derates, the clock-tree and ECO stages, the phase report and the requirement 8
scripts, runs r11 and r12, and cell asymmetries recomputed from the kit's slow
and fast Liberty. No flow was run for the review. The sign convention, the
budget, the gate cell's figures, the effect of the derate on a phase (about 1 ps
of pessimism) and the fast corner held, as did insertion delay, skew, the
latency between modes and the power goals. Rows D5 to D8 were found while the
revision was built.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 32 17

   * - case
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - D1
     - On release 2.0's layout (``hr``, slow) one ungated register has d = -26 ps and
       another d = +28 ps, 54 ps apart. The clock mux, the scan mux and the root drive
       shift every pin by the same amount, and the gate stage touches no ungated pin, so
       no change there brings both inside the 21 ps that the bar leaves. The first tree
       rules of the plan (inverters only, or no ``sg13g2_buf_8`` and ``_16``) are those
       that run r11 measured worse.
     - serious
     - The spread is a target of the clock tree stage. The tree is built of buffers
       only, buffers below 20 fF become ``sg13g2_buf_2``, and each tree buffer, from
       the root down, takes the size among ``sg13g2_buf_2``, ``_8`` and ``_16`` that
       brings the pins below it closest to d = 0, timed with the cell in place. The
       stage stops before routing when the spread over all core clock pins exceeds
       30 ps at ``hr`` slow. The scan mux is centred by its cells (row D9).
     - the stop in the tree stage; ``make tree-trials`` (run r13); the spread and
       centre in check-clock-phases
   * - D2
     - The phase report dropped every macro pin, never measured the gates' own clock
       pins, and judged only the gated pins against 3.6 ns, a limit written in two
       places. An ungated low phase of 3.594 ns (r11) and one of 3.608 ns (r12, under
       the new bar) passed. The worst ungated register sits on the bank-channel trunk
       beside the macros' read clocks, which the routed simulation probed at one macro
       of eight.
     - serious
     - The report judges every clock pin of the core tree (4,019 on the revision's
       layout: ungated registers with the spares, gated registers of each kind, the
       gates' clock pins and the eight read clocks) in ``hr`` and ``lr`` at both
       corners against the bar, with requirement 8's line beside it, and reports the
       spread and centre of d. Both numbers stand in one file. A pin that cannot be
       measured fails. The requirement 8 runs probe the timer's worst ungated register
       and worst read clock besides one flop behind each kind of gate. Release 2.0's
       layout fails the bar at 3.6034 ns, and its read clocks meet 3.6 ns (3.6213 ns
       at the worst).
     - check-clock-phases and check-clock-phases-bad, check-req8-routed, all in
       ``make signoff``; release 2.0's layout in run r13
   * - D3
     - The run on the synthesized netlist cut the gated nets at the gate, so the gate
       saw an ideal slew and 30 fF: ``sg13g2_slgcp_1`` with ``sg13g2_buf_2`` gives
       d = -32 ps there against -18 ps in the layout. Release 2.0's synthesized figure,
       3.614 ns, is already under the bar.
     - moderate
     - The run cuts the nets behind each gate's root buffer and behind the scan mux.
       Each cut driver gets the load of the first tree stage, and each clock pin on a
       cut net the slew of the slowest leaf, both read off the routed layout and kept
       in the tests' own file. The scripts find the stage by following the wrapper's
       cells. The duty table has a column for these conditions.
     - check-req8 in ``make signoff``; the synthesized column of the duty table
   * - D4
     - ``sg13g2_mux2_1`` gives +25 ps at 5 fF and -16 ps at 108 fF, and a NAND stage
       +42 to +65 ps at 23 fF. The tree builder decides the load behind the gate, so
       the stage's sign and slew would follow the layout.
     - moderate
     - ``ssu_clk_gate`` is ``sg13g2_slgcp_1``, then ``sg13g2_dlygate4sd2_1``, then a
       ``sg13g2_buf_8`` that is kept by the flow and roots the gated tree. The delay cell
       drives only the buffer's input, and the three cells are placed side by side.
     - the wrapper's rows of the duty table and check-duty; check-clock-tree's slews
   * - D5
     - The tree builder balances the branches behind the gates without the delay of
       the new output stage. On the first routed layout the gated registers came at
       2.21 to 2.40 ns and the rest at 1.76 to 1.99 ns (``hr`` slow), and the core skew
       read 0.635 ns against the limit of 0.6 ns.
     - serious
     - The tree stage puts chains of up to four ``sg13g2_buf_2`` ahead of each branch
       that leads only to ungated registers and macros, until its middle latency meets
       that of the gated registers (24 buffers on 6 branches). Skew 0.367 ns and
       insertion delay 2.610 ns on the next layout. Building the gated trees first, or
       leaving the stage's cells free while the tree is built, left the builder's own
       skew at 0.42 and 0.46 ns.
     - check-clock-tree in ``make signoff``; run r13
   * - D6
     - With ``sg13g2_dlygate4sd1_1`` as the delay cell, chosen from the Liberty at a
       leaf slew of 0.12 ns, the gate cell is 4 to 5 ps worse at the real leaf slews
       (40 to 60 ps), and an engine's root buffer drives 130 fF and adds -9 ps. The
       engine-gated registers reached d = -25 ps.
     - moderate
     - ``sg13g2_dlygate4sd2_1``, which falls about 8 ps slower again at its load. A trial
       layout with the smaller cell stopped in the tree stage at a spread of 31.6 ps.
     - the stop in the tree stage; check-duty
   * - D7
     - Not worked in the review: the repairs of the route and ECO stages may resize
       tree cells, which would move the phases measured in the tree stage.
     - moderate
     - Every tree cell and every cell of the gates' output stages is kept by the later
       stages. The ECO report lists each resized cell.
     - the ECO report of runs r13 and r14, which list no tree cell; check-clock-phases
       on the final layout
   * - D8
     - The latency trim brings the ungated branches up to the gated registers, so the
       insertion delay rises from 2.180 ns (release 2.0) to 2.610 ns, 90 ps under the
       limit of 2.7 ns.
     - minor
     - None. A delay cell with less delay leaves the engine-gated registers short
       (row D6).
     - check-clock-tree in ``make signoff``
   * - D9
     - With the NAND scan mux and an ``sg13g2_inv_2`` root driver, every core pin moved
       by -53 ps at the slow corner and -21 ps at the fast one, twice what the Liberty
       gives for the changed root cells alone, and the middle of the spread sat at
       d = -27 ps (slow).
     - minor
     - The root inverter pair was sized on the timer, on one tree: the sizes tried moved
       the middle by up to 44 ps at slow, and an ``sg13g2_inv_8`` as the second inverter
       put it 0.7 ps under d = 0 at slow and 3.3 ps over at fast. The tree stage then
       balances towards d = 0 on every layout (row D1).
     - the centre figures of check-clock-phases; run r13

The lesser points were taken into the plan:

- The mux cell adds +34 ps as placed in release 2.0's scan mux. The scan mux is
  now two ``sg13g2_nand2_2`` stages of equal load, which cancel, followed by the
  inverter pair, of which the second, an ``sg13g2_inv_8``, drives the tree root.
  Its size was chosen on the timer by moving the middle of the spread to
  d = 0 (row D9).
- A NAND stage cancels only at a small load, so each NAND of the scan mux drives
  one cell input.
- Light inverters change sign between corners, so the tree uses no inverters and
  the only pair is the scan mux's, which is sized as a whole.
- The delay of the gate stage makes each gate's clock earlier than its flops', and
  the enable's setup pays for it. The phase report gives the enable slack and the
  gate-to-register delay of every kind.
- The scan mux module is shared by both trees, and its instance names changed with
  its cells in one commit, together with the scripts that name them.


Derivative ``ssu512``
---------------------

The plan of the derivative, a map of 512 crossings on eight 512x32 macros beside
release 2.1, was reviewed against the requirements, the plan, release 2.1's
specification, interface and integration notes, RTL, constraints, flow and check
scripts, runs r13 and r14, and the kit's Liberty and LEF of both macros and of the
scan flop. Cases were worked by reading, and no flow was run. The macro and
outline arithmetic, the columns, north band and centre column, the pin edges,
hold at the read-data registers at the fast corner in every mode, the read path
in ``lr``, the ruling out of a two-cycle read, the request ages (last read at age
489 or less, the row written again at 494 on the last lap), the orbit wrap at
address 491, packet bit 25, equal tags 256 crossings apart with results in request
order, throughput, latency and the defines of the design description held. Row
M6 corrects a lesser point of the review. Rows M7 and M8 were found while the
read-path budget and the floorplan were derived for the specification, M7 with
the timer on release 2.1's final layout, and rows M9 to M13 while the
derivative was built (runs r15 to r17).

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 32 17

   * - case
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - M1
     - The read path fails at zero skew. ``B_CLK`` to ``B_DOUT`` of the 512x32 is
       6.571 ns at the slow corner with 8 ps of clock slew and 5.1 fF (6.603 ns at
       0.1 ns), 6.899 ns with the 5% late derate. ``sg13g2_sdfrbpq_1`` needs 0.32 to
       0.35 ns of setup at these slews, not the 0.13 ns that the plan's 50 ps
       implied, which holds only at 2.5 ns of clock slew. 7.272 - 6.899 - 0.335 -
       0.2 = -0.16 ns. Release 2.1's 256x32 path has about 1.2 ns at zero skew, and
       the 512x32 is 1.365 ns slower derated. A lead of 0.3 ns leaves 0.10 to
       0.14 ns before the derates on the branches that ``B_CLK`` and its registers
       do not share (0.115 ns when they split 1 ns above ``B_CLK``), and release
       2.1's registers sit in the middle of the tree, which caps the lead at about
       0.31 ns inside 0.6 ns of skew.
     - serious
     - The specification derives the budget from the Liberty (LEIPZIG-SSU
       specification, section Derivative ``ssu512``, Read path). Every ``B_CLK``
       must lead its read-data registers by at least 0.241 ns after derates, for
       ``B_CLK`` slews up to 0.1 ns and ``B_DOUT`` loads up to 20 fF. The tree builds
       about 0.45 ns (0.42 to 0.46 ns inside the skew budget, row M12) with the
       registers at the late end of the tree and the two branches
       split near the leaves (row M7). The clock-tree check reads the bar from
       tests/clock/read_lead.txt and fails below it.
     - check-clock-tree and check-clock-tree-bad on ``ssu512``, lead at every
       macro; sign-off setup on the read path at the slow corner in ``hr``
   * - M2
     - The latency trim of the tree stage treats ungated and macro pins alike and
       adds up to four ``sg13g2_buf_2`` to any branch whose sinks are only of those
       kinds, until its latency is within half a buffer of the gated middle, so a
       ``B_CLK`` branch of its own loses its lead. Changing the trim, or planning
       the trunk for the larger die, in the shared stage also acts on ``ssu``. Its
       eight ``B_CLK`` pins and its tree move, and main no longer rebuilds release
       2.1's layout (DEF 84a5726c), whose views were handed off.
     - serious
     - The read-clock lead and the trunk plan are settings of the level, with zero
       lead and release 2.1's tree for ``ssu``. The trim aims a branch that leads
       only to read clocks at its registers' latency less the lead, and never trims
       the lead away. ``make signoff`` fails when ``ssu``'s final DEF differs from
       release 2.1's (sha256 84a5726c).
     - check-ssu-frozen in ``make signoff``, with check-ssu-frozen-bad as its bad
       case; the derivative's lead in check-clock-tree
   * - M3
     - The plan gave the macro input figures of ``B_ADDR`` at the smallest slew
       only. At the slow corner ``B_MEN`` needs +0.32 to +0.97 ns of setup and
       ``B_REN`` -0.08 to +0.65 ns, and ``B_ADDR`` 0.17 to 1.38 ns of hold.
     - minor
     - None needed. Each path is a register and at most one gate in the bank
       channel, and after the lead it keeps more than 5 ns for setup. The
       specification tabulates every input pin at the tree's slews, with what the
       lead costs in setup and gives in hold.
     - sign-off setup and hold into the macros in every mode at the slow and fast
       corners; check-sram-inputs
   * - M4
     - The sign-off allows twelve bench runs for each design description, and
       ``ssu``'s list has twelve, so the derivative's cases cannot be added to it.
     - minor
     - The derivative's cases (ages 64 and 436, two requests 256 crossings apart,
       the orbit wrap at address 491, packet bit 25 set and clear, each reset alone
       and together at its minimum length in mid-traffic, the workload and the
       latency) go into the runs of its own list, at most twelve, besides
       ``ssu``'s cases. ``ssu``'s twelve runs keep every check.
     - the derivative's bench runs in the sign-off of signoff/ssu512.toml;
       ``ssu``'s twelve runs
   * - M5
     - The floorplan check holds the macro master, sites and rows of ``ssu`` in its
       own code, so it fails the derivative's correct floorplan.
     - minor
     - The own checks that hold a level's figures (floorplan rules, pins, scan,
       clock tree, phases, duty, hand-off read-back) take them from the level's
       settings.
     - check-floorplan on both levels, taking the level's settings
   * - M6
     - The specification gave ``ssu``'s north band as about 494 um, and the review
       took that figure against the plan's 506 um. On release 2.1's layout the band
       runs from y 719.09 to 1,224.72 um, 505.6 um, from the top of the columns as
       the macro script snaps them to rows to the top of the core.
     - minor
     - The specification now gives about 506 um. The derivative's band is derived
       in the same way, from the snapped columns (366 um).
     - check-floorplan, the band's extent in its hit-bus band item
   * - M7
     - On release 2.1's final layout (run r14, DEF 84a5726c), timed in ``hr`` at
       the slow corner with its extracted wires, six of the eight read clocks share
       only the root buffer of the core tree with their read-data registers, and
       bank 3's two share one stage more. The latency trim's chains start just below
       the root on both sides. ``B_CLK`` arrives 1.56 to 1.73 ns (late) after the
       root's output and its registers 1.41 to 1.52 ns (early), so the derated lead
       is -0.26 to -0.08 ns and the read path has 0.93 to 1.11 ns of slack, not the
       1.2 ns it has at zero skew. Built the same way, the derivative's lead of
       0.45 ns keeps 0.95 x 0.45 - 0.1 x 1.65 = 0.26 ns after derates, 0.02 ns
       over the bar, and the larger die lengthens both branches.
     - serious
     - ``B_CLK`` leaves its registers' path inside the bank channel, no more than
       about 0.5 ns above its pin, and the registers' side carries the stages that
       make the lead. No trim chain sits between the two. The planned lead then
       leaves 0.14 to 0.17 ns over the bar (LEIPZIG-SSU specification, section
       Derivative ``ssu512``, Read path). The read clock pass finds the point where
       each read clock leaves, on the path that its 32 registers share (row M10).
     - check-clock-tree and check-clock-tree-bad on ``ssu512``, lead at every
       macro; the read path measured at placement before the tree (run r15);
       sign-off setup on the read path at the slow corner in ``hr``
   * - M8
     - The derivative's north band is 366 um high against 506 um, and the strip
       above the east column has about 270,000 um2 of rows against 381,000. The
       packer fills 47% of that strip on release 2.1's layout (check-floorplan,
       region density), and would fill about two thirds of the smaller one.
     - minor
     - None in the plan. The centre column beside it has twice ``ssu``'s area, and
       the region densities are checked after global placement.
     - check-floorplan on ``ssu512``, region density after global placement
   * - M9
     - Release 2.1's latency trim times a branch at the input of its first cell
       and compares that with the latency of the gated registers, so each trimmed
       branch ends late by its own depth. On the derivative's die the ungated
       registers came 0.2 ns after the gated ones and the latest at 2.762 ns, over
       the insertion limit of 2.7 ns (run r15).
     - serious
     - In a level with a read-clock lead the trim measures each branch at its
       registers. ``ssu``'s trim is unchanged, since its final DEF must not move.
     - check-clock-tree on ``ssu512``, insertion delay; runs r15 and r16
   * - M10
     - The read-data registers of one macro lie under 32 ``B_DOUT`` pins along
       685 um and fall on several leaves of the tree. A read clock hung on the
       path of the earliest register still shared only the root with the others,
       and the routed read path kept +0.006 ns (run r16).
     - serious
     - Each macro's read-data registers get a root buffer of their own before the
       tree is built, and the read clock is hung on the path above it, so all 32
       registers share the split.
     - check-clock-tree on ``ssu512``, derated lead at every macro; sign-off setup
       in ``hr`` at slow
   * - M11
     - ``sg13g2_buf_2`` at a light load widens the high phase by about 5 ps a
       stage, so a chain of four that delays the read-data registers took them to
       +24 ps, over the tree stage's stop of 30 ps of spread (run r16).
     - serious
     - The derivative's chains are pairs of ``sg13g2_inv_2``, which cancel their
       own asymmetry, and the duty balance runs before the passes that add them.
     - the tree stage's spread stop; check-clock-phases on ``ssu512``
   * - M12
     - The read clocks 0.45 ns ahead of registers that sit in the middle of the
       tree make a skew of about 0.75 ns over the core domain (run r15).
     - serious
     - A pass brings the read-data registers to the latest register that is not
       one of them, and the read clock pass keeps every read clock within a skew
       budget of 0.52 ns of the latest register, which holds the leads to 0.42 to
       0.46 ns.
     - check-clock-tree on ``ssu512``, skew with the read clocks
   * - M13
     - The GDS merge read only the 256x32 macro's LEF, so the derivative's mirrored
       macros landed 219.77 um low in its GDS, and the sign-off's LVS failed on
       the cells (run r17).
     - serious
     - The merge reads the LEF of every kit macro that the DEF places.
     - sign-off ``lvs`` on ``ssu512``; ``ssu``'s GDS is unchanged (sha256 9c23d15c)

Derivative ``ssu_wide``
-----------------------

Rows W1 to W8 are the findings on the plan of the derivative ``ssu_wide``,
release 2.1's block in the outline of a strip at most 1,000 um tall. W3 to W8
are lesser points. Their figures come from the level's first placement (run
r19) and its tree trials (run r20) unless the row names a run. The last column
names the run in which each covering check ran, r21 being the development
sign-off of the routed layout. Rows W9 to W11 are findings made while the level
was built.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 32 17

   * - case
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - W1
     - The strip makes the core 2.40:1 (2,359.68 x 982.80 um). The floorplan
       check held every level to 1.6:1 within 2%, so it would fail the level's
       correct outline, and the limits had no figure for the strip's height.
     - serious
     - The ratio and its tolerance are settings of the level (``aspect_ratio``,
       ``aspect_tolerance``), 1.6 for ``ssu`` and ``ssu512`` and 2.40 for
       ``ssu_wide``, and the floorplan check takes them from there. The locked
       limits of ``ssu_wide`` hold ``die_height_um`` to 1,000 and
       ``die_area_um2`` to 2,430,000, ``ssu``'s budget. The outline is derived
       in the specification (LEIPZIG-SSU specification, section Derivative
       ``ssu_wide``, Outline).
     - check-floorplan on ``ssu``, ``ssu512`` and ``ssu_wide`` (``ssu_wide``:
       runs r19 and r21); sign-off ``goals``, ``die_height_um`` and
       ``die_area_um2``, on ``ssu_wide`` (run r21)
   * - W2
     - Release 2.1's latency trim measures a branch at its first cell, and
       ``ssu512``'s trim measures at the registers only in a level with a
       read-clock lead (row M9). ``ssu_wide`` has no lead, so it would take the
       first-cell trim, which on ``ssu512``'s larger die left each trimmed
       branch late by its own depth and the latest register at 2.762 ns, over
       2.7 ns (run r15).
     - serious
     - Where the trim measures is a setting of its own, ``latency_trim_at``,
       apart from the lead: ``first_cell`` for ``ssu``, whose layout must not
       move, and ``registers`` for ``ssu512`` and ``ssu_wide``. ``ssu_wide``
       takes ``ssu512``'s order (sizing, balance, trim) with chains of inverter
       pairs. The tree trials on the first placement come before any trunk
       plan, and a trunk is planned only where they need one. With the level's
       passes the latest sink came at 2.232 ns at placement, so none is built.
       At the end of the trials the timer's latency report puts the latest
       ``clk_hr`` pin at 2.365 ns with release 2.1's trim and at 2.247 ns with
       the level's passes.
     - check-clock-tree on ``ssu_wide``, insertion delay and skew (run r21);
       the record of ``make LEVEL=ssu_wide tree-trials`` (run r20);
       check-ssu-frozen in ``make signoff``
   * - W3
     - At the width that 52% gives, about 4,946 sites, a VSS TopMetal1 stripe
       of the shared grid stands at x 1,605.24 um, inside the first 30 um of the
       centre column beside the east macro column, where the bank channels'
       wires turn, and the east side channel keeps one stripe. ``ssu512`` has a
       VDD stripe at x 1,491.84 um in the same zone of its centre column and a
       VSS stripe at x 773.64 um in the zone beside its west column.
     - minor
     - ``ssu_wide``'s core is 4,916 sites wide, the middle of the widths from
       4,910 to 4,921 sites that clear both zones and keep two stripes over each
       side channel, at 52.32%. ``ssu512``'s layout is frozen and keeps its
       stripes, which stay open.
     - the TopMetal1 stripes of ``ssu_wide``'s placed layout (run r19) and of
       its abstract (run r21) against the zones (LEIPZIG-SSU specification,
       section Derivative ``ssu_wide``, Outline), no check of our own;
       ``ssu512`` open, its layout held by check-ssu512-frozen (row W11)
   * - W4
     - ``ssu_wide`` keeps the locked workload goal of 57.0 mW, and release 2.1
       draws 55.80 mW, 1.2 mW under it. The clock tree's power moved by 2.10 mW
       between two builds of the same function (run r10) and by 2.31 mW between
       releases 2.0 and 2.1 (run r14), and the sign-off measures power on the
       final layout only.
     - minor
     - Power with the workload's activity is reported from the clock tree stage
       on, so that a tree that draws more is seen before routing. The idle goal
       of 27.67 mW leaves 4.2 mW.
     - sign-off ``power`` on signoff/ssu_wide.toml and
       signoff/ssu_wide_idle.toml (run r21); ``make LEVEL=ssu_wide
       stage-power`` from the tree stage on (row W10, run r21)
   * - W5
     - The north band is 271 um tall. Release 2.1's packer fills 47% of the rows
       over the east column (check-floorplan, region density), which would be
       89% of the 202,000 um2 there. ``frm_ready`` reaches the packer's pop
       pointers and fill counters in the same cycle, and that path was release
       2.0's worst (+0.480 ns, run r12).
     - minor
     - The packer's 58 control and output registers are fenced 150 um wide
       beside the east hit stage, next to the ``frm_*`` pins. Its 888 queue
       flops are left to placement, which puts 267 of them over the centre
       column on the first placement. The slack of the ``frm_ready`` paths is
       reported at placement, +0.691 ns on the first placement.
     - ``make LEVEL=ssu_wide frm-ready-path`` (runs r19 and r21);
       check-floorplan's packer-fence item on ``ssu_wide`` (runs r19 and r21);
       sign-off ``slack`` in ``hr`` at the slow corner (run r21)
   * - W6
     - In the 271 um band a hit-stage strip of 40 um has 69 rows of two 16.8 um
       scan flops, 138 places for its 128 registers, and would be 93% full
       (78% of its row area).
     - minor
     - The level widens both strips to 62.4 um (``hit_stage_width``), three
       flops a row, 207 places, 62% full (50% of the row area).
     - check-floorplan on ``ssu_wide``, its hit-fences and fence-fill items
       (runs r19 and r21)
   * - W7
     - The pin generator scaled the west and east pins with the band's height,
       as for ``ssu512``. On ``ssu_wide``'s die that put the lowest west pin
       5.8 um above the macro columns, and 68 pairs of west Metal3 pins 0.42 um
       apart, on neighbouring tracks (198 such pairs on the west and east
       edges).
     - minor
     - ``--band 10 20`` spreads the west and east pins from 10 um over the
       columns to 20 um under the north edge, in proportion to their place in
       ``ssu``'s span, and ``--gap 0.84`` keeps pins of one layer at least
       0.84 um apart in ``ssu``'s order. The lowest pin stands at 729.12 um.
     - check-pins and check-pins-bad on ``ssu_wide``, with the band and gap of
       the level's settings ``pin_band`` and ``pin_min_gap`` (run r21)
   * - W8
     - The plan gave ``ssu``'s north band as about 494 um, where it is 506 um
       (row M6). It gave the band over each column as about 386,000 um2 of rows
       in ``ssu`` and 207,000 um2 in ``ssu_wide``, which is the whole band
       762.8 um wide, where its rows above the halo are 381,000 and 202,000 um2.
       It gave the starting utilization as 52.24%, the floorplan stage's line
       without the macros' 264 tie cells, where the count that gives release
       2.1's 51.32% gives 52.32%. Release 2.1's core is 2,364,406 um2, not
       2,364,414 um2.
     - minor
     - The specification gives the corrected figures (LEIPZIG-SSU
       specification, section Derivative ``ssu_wide``).
     - check-floorplan on ``ssu_wide``, utilization and region density (runs
       r19 and r21)
   * - W9
     - The pin check compared the level's pin file with the layout's pin list
       line by line. The layout's list runs by position along each edge, while
       the pin file keeps ``ssu``'s order where it spreads pins that ``ssu``
       has at one point. On ``ssu_wide`` seven pairs of pins stand in the other
       order in the two lists, so the check would fail a correct layout.
     - minor
     - The check compares both lists sorted. It still holds every pin to its
       edge, layer and point, and the order along each edge to ``ssu``'s
       frozen order.
     - check-pins and check-pins-bad on ``ssu_wide`` (run r21)
   * - W10
     - The workload power of row W4 was reported only by the sign-off, on the
       routed layout. Reported at the tree stage, it comes out 5.4 to 5.6 mW
       under the sign-off's figure on both levels: 50.80 mW against 56.19 mW
       (run r21) on ``ssu_wide`` and 50.20 mW against 55.80 mW (run r14) on
       ``ssu``. A stage figure under the goal of 57.0 mW therefore does not
       show that the routed layout meets it.
     - minor
     - ``make stage-power`` runs the workload test of the bench on the netlist
       of a saved stage with every net of the block dumped, and the timer
       reports power with that activity in ``hr`` at the typical corner, with
       placement wires at the tree stage. Both activities are zero-delay runs
       without glitches, so the gap comes from the stage's netlist and
       placement wires against the sign-off's own activity and extraction.
       The stage figure compares builds and is not a sign-off figure.
     - ``make LEVEL=ssu_wide stage-power`` (run r21); sign-off ``power``
   * - W11
     - ``make signoff`` held only ``ssu``'s final DEF to its release, so a
       change made for ``ssu_wide`` in the shared flow could move ``ssu512``'s
       layout, whose views were handed off with release 3.0. Nothing held a
       level built from ``ssu``'s RTL to ``ssu``'s netlist.
     - serious
     - ``make signoff`` also fails when ``ssu512``'s final DEF differs from
       release 3.0's (sha256 fe38c200). ``make check-netlist-same`` fails when
       a level built from ``ssu``'s RTL without a define does not synthesize to
       ``ssu``'s netlist of releases 2.1 and 3.0 (sha256 3d0dc4ae), and
       ``ssu_wide`` runs it among its own checks.
     - check-ssu512-frozen in ``make signoff``, with check-ssu512-frozen-bad
       as its bad case; check-netlist-same and check-netlist-same-bad on
       ``ssu_wide`` (run r21)
