LEIPZIG-SSU specification
=========================

LEIPZIG-SSU is the calorimeter-seeded stub selector of the region-of-interest
tracker readout chip. Each crossing's stubs are sorted into four phi-sector
banks and stored in a circular map of 256 crossings. A region request names a
crossing, a seed position and an energy bin. The block reads the stubs of that
crossing and the next one in the banks under the request's window, weights each
stub by the distance between its bend and the cone's predicted bend, and sends
the best K stubs to the uplink framer. It is built flat as one block, ``ssu``,
in IHP SG13G2, with eight two-port SRAMs, timed at 137.5 MHz at the slow corner
(1.08 V, 125 C).

What the ports show is defined in the interface note (LEIPZIG-SSU interface),
which is the reference for the testbench and the model. This note gives the
design behind it.

Clocks and modes
----------------

=========== ========== ========= ===================================================
clock       frequency  period    use
=========== ========== ========= ===================================================
clk_bx      40.08 MHz  24.95 ns  stub intake, map writes, hit bus
clk_hr      137.5 MHz  7.272 ns  core in mode ``hr``
clk_lr      68.75 MHz  14.545 ns core in mode ``lr``
clk_scan    20 MHz     50 ns     every register in mode ``shift``
=========== ========== ========= ===================================================

The core clock is ``clk_hr`` or ``clk_lr``, chosen by the rate bit of the control
word through a glitch-free mux inside the block, then passed through the scan
mux. ``clk_bx`` has its own scan mux. ``clk_bx`` is asynchronous to both core
clocks. The modes are:

* ``hr``: ``test_mode`` low, rate bit 0, core on ``clk_hr``.
* ``lr``: ``test_mode`` low, rate bit 1, core on ``clk_lr``.
* ``shift``: ``test_mode`` and ``scan_en`` high, every register on ``clk_scan``.

Units
-----

================== ======== ==========================================================
unit               clock    job
================== ======== ==========================================================
``ssu_hit_pipe``   bx       two 128-bit register stages, one at each edge of the block
``ssu_intake``     bx       stub register, crossing counter, binner, bank write registers
``ssu_bank`` (x4)  bx, core two SRAM wrappers, read address and read-data registers
``ssu_pkt_rx``     core     packet register, decode, control register, rate-switch hold
``ssu_cone_table`` core     32 cone entries of 24 bits in flops
``ssu_dispatch``   core     window arithmetic, request queue, engine and bank-slot choice
``ssu_sched``      core     bank read tables, read addresses, crossbar selects
``ssu_xbar``       core     bank-to-engine crossbar, 4 x 64 bits
``ssu_engine`` (N) core     stub evaluators and best-four ranking, own clock gate
``ssu_packer``     core     result queue in request order, 40-bit words, output register
``ssu_clk_mux``    hr, lr   glitch-free clock mux with its synchronizers
wrappers                    ``ssu_clk_gate``, ``ssu_clk_scan_mux``, ``ssu_sync``,
                            ``ssu_reset_sync``, ``ssu_sram_2p``
================== ======== ==========================================================

``NUM_ENGINES`` sets the number of engines (3 to 6). Its default in ``ssu`` is
the only setting, so synthesis, the testbench, the mutants and equivalence see
the same design.

Sizing
------

We build four engines. The dispatch never waits for an engine at four or more,
since an engine's turn comes round exactly when it is freed, so ``engine_free``
is always true and a fifth engine would change nothing at the ports. The first
synthesis (run r01) counted 2,628 cells an engine and 25,111 cells by unit, and
the placed block of that run had 27,775 instances. The planned size is
therefore about 28,000 cells as placed, against the requirements' 32,000, which
assumed an engine of about 4,300 cells. The spare cells below are counted apart
from these figures.

Intake and map
--------------

The stub register samples ``stub_in`` and ``stub_bc0``. The crossing counter
loads 0 with ``stub_bc0`` and otherwise counts up, modulo 256. The binner picks,
for each bank, the first four valid lanes whose position lies in that bank and
puts them in slots 0 to 3. The bank write registers hold the 64-bit word and the
address and drive port A of both macros of the bank directly, so a crossing is
written at the second ``clk_bx`` edge after the one that samples it.

Each bank is two ``RM_IHPSG13_2P_256x32_c2_bm_bist``. The low macro holds slots 0
and 1, the high one slots 2 and 3, both at address = crossing. Port A writes on
``clk_bx`` and port B reads on the core clock. The address, data and mask
registers of both ports have no reset, and the port enables are cleared
synchronously, so a reset that asserts just after a clock edge cannot move an
address or data bit inside the macro's hold window. ``B_WEN``, ``B_DIN``,
``B_BM``, the BIST inputs and ``A_BM`` are tied, ``A_DLY`` and ``B_DLY`` are tied
to 1, and both ``MEN`` pins are held low in ``test_mode``.

A request names a crossing at least 64 crossings old, and at most 233 old at the
last read. That is the written reason for leaving the path from port A to port
B through the macro untimed.

Core pipeline
-------------

Edges are counted from the edge that takes a request at ``pkt_data`` (edge 0).

===== ======================================================================
edge  register loaded
===== ======================================================================
0     packet register
1     decoded request: cone entry, window low edge, lower bank, two-bank flag,
      K, crossing N and N+1 address, into the request queue
2     dispatch: engine and bank read slots chosen, engine context loaded
3-6   read address register of each bank, from its read table
4-7   macro read (port B clock edge)
5-8   read-data register, under the macro's data pins
6-9   engine input register, through the crossbar
7-10  evaluated stubs: window test, bend distance, weight, source key
8-11  best-four merge; the last merge writes the list into the result queue
12    output register, first word on ``frm_data``
===== ======================================================================

On an idle block the framer can take the first word at edge 13, against the
limit of 16. Later words of the same region follow in the next cycles.

Dispatch and bank schedule
--------------------------

Each bank answers one read a cycle, and a region reads two or four words, one a
cycle. A visit is the two reads of one bank for a region (crossings N and N+1).
A region that touches one bank needs one visit, and one that touches two needs
two. An engine holds a region for a window of exactly four address cycles, the
edges E+1 to E+4 after its dispatch edge E.

A free-running two-bit phase counter on the core clock splits the cycles into
two classes: L (phase 0 and 1) and U (phase 2 and 3). Every window of four
consecutive cycles has exactly two of each. A visit takes both cycles of one
class in its window, crossing N in the earlier one. The dispatcher tries, in
order:

* two banks: lower bank in L and upper bank in U, then lower in U and upper in L.
* one bank: the bank in L, then in U.

It takes the first choice whose bank cycles are not reserved yet. Decoded
requests wait for dispatch in a request queue of four entries. If none is
free, the region waits a cycle and tries again. Regions are dispatched in request
order to engines in turn (0, 1, ..., N-1, 0, ...), and only when the engine's
previous window has ended and the result queue has a place reserved for it.

With four engines and a request every cycle, every engine must start a new
region every four cycles, so one region per cycle needs a free choice for every
region. When the lower banks of any four consecutive requests differ, every
first choice is free: among four overlapping windows the L reads fall on
different banks, and so do the U reads, which are the upper banks. A one-bank
region on a bank that an older two-bank region holds in L takes U instead, which
is how the repeated stream of seeds 100, 768, 1280 and 1792 keeps one region per
cycle. The choice looks at no later request, so a one-bank region that takes L
can block a later two-bank region with the same lower bank. The scheduler model
(model/ssu_sched_model.py) checks the rule cycle by cycle on the streams of the
interface note, on random streams and on every stream of up to eight requests.

Each bank keeps a read table of the next four address cycles: busy, engine,
address and crossing flag. The read address register loads the table's first
entry every cycle, and the engine and crossing flag follow the read through the
macro and the read-data register to select the crossbar input of that engine.

Engines
-------

An engine holds its region's context (window low edge, half-width, lower bank,
predicted bend, bend width, K, tag) from dispatch on. Each word passes:

* evaluate: for each of the four slots, the window test, the bend distance, the
  weight w(d), and a 4-bit source key {crossing, bank b or b+1, slot}.
* merge: the four evaluated stubs and the four kept ones are ranked together by
  {weight, inverted source key}, and the best four are kept. The first word of a
  region merges against an empty list.

After the fourth window cycle's word, the list (with K and the tag) enters the
result queue. The engine's clock gate is open while a request waits in the
request queue with that engine next in turn, and from dispatch until its last
word has been merged, so it passes the dispatch edge E and the edges E+1 to E+9.
In every other cycle it is closed. In ``test_mode`` every engine gate is open.

Packer
------

The result queue holds 12 results in request order. A result reserves its place
at dispatch, so the engines never wait for the packer. The packer sends
ceil(K/2) words per result from an output register. ``frm_valid`` is the output
register's valid bit, forced low during the rate-switch hold.

Clock gates
-----------

Requests come at the trigger rate, so most core registers with a load enable
hold their value in most cycles, and between requests none of them loads. A
group of 8 or more flops on the core clock whose busiest copy loads in under
half the cycles of the workload run gets a clock gate for each copy, an
``ssu_clk_gate`` (``sg13g2_slgcp_1``) with ``test_mode`` as its test enable, as
the engines have. No gate sits behind another gate, so the registers inside an
engine keep only the engine's gate. The ``clk_bx`` side (hit stages, stub
register, bank write registers) loads at every crossing and is not gated, and
the clock-mux flops stay as they are.

This gives 48 gates: one for each of the 32 cone entries
(``u_cone_table.g_entry[i].u_clk_gate``), the 12 result-queue entries
(``u_packer.g_queue[i].u_clk_gate``) and the 4 request-queue entries
(``u_dispatch.g_queue[i].u_clk_gate``). Each enable is the write of its entry,
decoded from registers, and the gated clock nets are ``entry_clk[i]`` and
``queue_clk[i]``. A gate passes an edge when its enable was high in the cycle
before it, exactly as a load enable acts, so a cone entry loads ``write_data``
at every edge that its gate passes and has no load multiplexer.

Every gate is open in ``test_mode``. The request and result queues keep the
write as a load condition behind their gates, so that requests still pass the
block in scan capture (``scan_en`` low). A cone entry has none and takes the
packet register's low 24 bits at every capture edge. Scan shifting overwrites
the table anyway, so it is written again after a test.

The table lists every core register group with a load enable. A duty is the
share of core edges at which one copy loads, for the busiest copy, from
enable-duty on the RTL: the workload run (2,209 core edges after the reset) and
its idle window from 400 to 1,900 ns (207 core edges), in which the
configuration writes are done, crossings are written and no request has
entered.

================== ====================== ======= ========================== ======= ===== ==========================
unit               register               flops   enable                     run     idle  gate
================== ====================== ======= ========================== ======= ===== ==========================
``ssu_cone_table`` ``entry_q``            32 x 24 cone write to the entry    0.045%  0     one for each entry
``ssu_dispatch``   ``queue_*_q``          4 x 45  request, write pointer     19.9%   0     one for each entry
``ssu_packer``     ``queue_*_q``          12 x 74 result, write pointer      6.7%    0     one for each entry
``ssu_pkt_rx``     ``packet_q``           32      packet taken               80.1%   0     none, loads in 80%
``ssu_packer``     ``output_data_q``      40      word loaded                79.7%   0     none, loads in 80%
``ssu_engine``     ``context_*_q``        4 x 36  ``start``                  19.9%   0     none, behind engine gate
``ssu_engine``     ``evaluate_*_q``       4 x 36  ``stage_q[3]``             19.9%   0     none, behind engine gate
``ssu_engine``     ``done_*_q``           4 x 10  ``stage_q[7]``             19.9%   0     none, behind engine gate
``ssu_pkt_rx``     K, rate bit, lock      4       control write              0.045%  0     none, under 8 flops
``ssu_pkt_rx``     ``hold_count_q``       4       hold start or count        0       0     none, under 8 flops
``ssu_dispatch``   ``write_pointer_q``    2       request                    79.7%   0     none, under 8 flops
``ssu_dispatch``   ``read_pointer_q``     2       dispatch                   79.7%   0     none, under 8 flops
``ssu_dispatch``   ``engine_q``           3       dispatch                   79.7%   0     none, under 8 flops
``ssu_dispatch``   ``engine_wait_q``      4 x 2   engine start or count      79.7%   0     none, under 8 flops
``ssu_packer``     ``write_pointer_q``    4       result                     79.7%   0     none, under 8 flops
``ssu_packer``     ``read_pointer_q``     4       last word loaded           79.7%   0     none, under 8 flops
``ssu_packer``     ``word_q``             1       word loaded                79.7%   0     none, under 8 flops
``ssu_packer``     ``output_valid_q``     1       word loaded or taken       80.1%   0     none, under 8 flops
================== ====================== ======= ========================== ======= ===== ==========================

The workload writes 9 of the 32 cone entries once each. Registers that load at
every core edge have no load enable and are not listed: the read tables of the
scheduler, the bank read registers, the engines' input, evaluate and merge
stages, and counters such as the phase and the queue fill.

Rate switch
-----------

The clock mux has a latch-based clock gate on each of ``clk_hr`` and ``clk_lr``.
The enable of each gate is the rate bit synchronized into that gate's clock by
two flip-flops, and interlocked with the other gate's synchronized state, so a
gate opens only after the other has closed. The gated clocks are combined by
an OR built of two inverters and a NAND, which is low while both are stopped.
The flops of the mux run on ``clk_hr`` and ``clk_lr`` directly, are reset by
their own reset synchronizers, and are not scanned.

The control word's rate bit changes one edge after the write is taken. The old
clock then gives two more edges before its gate closes on a low phase, and the
new clock starts two or three of its own cycles after that. The switch takes at
most three cycles of each clock, under eight ``clk_lr`` cycles. The packet
receiver holds ``pkt_ready`` and ``frm_valid`` low for 16 core edges from the
write.

Resets
------

``rst_bx_n`` and ``rst_core_n`` each pass a two-flop reset synchronizer on their
clock (asynchronous assertion, synchronous release). The clock mux has one on
each word clock. In ``test_mode`` the synchronizers are bypassed, so the pins
reset the registers directly.

* ``rst_bx_n`` clears the crossing counter, the bank write enables and the
  synchronized flag that allows writing after the first ``stub_bc0``.
* ``rst_core_n`` clears every control register of the core, sets the cone table
  to 0, K to 2 and the rate bit to ``hr``, and stops the core clock until the
  mux restarts it on ``clk_hr`` after the release.

The minimum lengths of the interface note (4 ``clk_bx`` cycles, 8 ``clk_lr``
cycles) cover two synchronizer stages and the synchronous clear of the macro
enables on every clock involved. A core reset closes both gates of the clock
mux, each on a low phase of its own clock, so the core clock stops cleanly while
``rst_core_n`` is low. After the release the ``clk_hr`` side waits until the
``clk_lr`` side has been seen off through its synchronizer, then opens, and the
core reset synchronizer releases two core edges later. The core is clocked
again about 5 ``clk_hr`` cycles after the release and takes packets about 8
cycles after it.

Scan
----

Full scan with ``sg13g2_sdfrbpq_1``, swapped after the floorplan and stitched by
location after global placement, in eight chains: chains 0 and 1 on the
``clk_bx`` tree and chains 2 to 7 on the core tree. No chain crosses trees and
none ends on a synchronizer's first stage. The clock-mux flops are not scanned.
The scan ports are in the RTL, with the outputs tied low until stitching.

Floorplan
---------

The outline is sized from the first synthesis at 52% starting utilization,
counted as standard cells after the scan swap plus macros over the core area.
With four engines (run r01 in runs/):

================================ ==============
item                             area (um2)
================================ ==============
standard cells, synthesized      389,421
scan swap (4,583 flops)          66,518
eight macros                     770,133
sum                              1,226,072
core at 52%                      2,357,831
================================ ==============

At 1.6:1 this gives a core of 1,942.56 x 1,217.16 um after rounding to whole
sites (4,047 of 0.48 um) and rows (322 of 3.78 um), which is 51.86% starting
utilization at 1.596:1. The outline is fixed at these numbers in the flow's
settings, so that the chip top can plan against it, and is not recomputed from
later syntheses. The margins are 10.08 um at the west and east edges and
7.56 um at the north and south edges, for a die of 1,962.72 x 1,232.28 um
(2,418,619 um2, against the limit of 2,430,000 um2).

The outline stands while the starting utilization stays inside 52 +- 1%, and is
derived again at 52% and 1.6:1 only below that. Revision C's netlist, with the
clock gates and without the cone entries' load multiplexers, has 372,821 um2 of
cells and adds 66,532 um2 in the scan swap, which starts at 51.15%, so the
outline, the pins and the macro rows are those of release 1.0. Revision D's
clock cells bring it to 51.32% (run r14).

The macros stand in two columns of four, flush with the south core edge. Each
column has a 60 um side channel on its outer side. In a bank the lower macro is
mirrored (MX) with its pins up and the upper one (R0) faces it with its pins
down across a channel of 70 um, which holds the read-data registers under the
``B_DOUT`` pins, the bank write registers and the tie cells of the macros' tied
inputs. The backs of the two banks of a column are about 22 um apart, under a
hard placement blockage. A column is 711.5 um tall and 702.8 um wide, so the
centre column between them is 1,942.6 - 2 x (60 + 702.8) = 416.5 um wide. It
holds the scheduler and crossbar level with the bank channels and the engines
above them.

The north band above the columns (about 494 um) holds the intake over the west
column, the packet receiver, cone table and dispatch in the middle, and the
packer over the east column. The hit bus stages sit in 40 um strips at the west
and east edges of the band, and the bus crosses it on Metal3 and Metal5.

Pins: ``stub_in``, ``stub_bc0`` and ``hit_in`` on the north half of the west
edge (Metal3, Metal5), ``hit_out`` and ``frm_*`` on the north half of the east
edge, and the packet port, clocks, resets, test and scan pins on the north edge
(Metal2, Metal4), with ``clk_hr`` next to ``clk_lr`` at the centre. The south
edge has no pins.

Clock trees and ECO stage
-------------------------

The trees are built after placement, behind the clock mux and the two scan
muxes, with a skew bound of 0.3 ns, of ``sg13g2_buf_2``, ``_8`` and ``_16`` only.
A leaf drives at most 7 registers. A register clock gate (section Clock gates)
is followed inside ``ssu_clk_gate`` by a delay cell and a root buffer, and the
tree behind the gate starts at that buffer. Gate, delay cell and buffer are
moved to the median of their flops after global placement and stand side by
side. The clock tree stage then runs three passes on the core tree, described in
section Clock duty: a latency trim, a sizing by load and a balance of the duty
cycle. Every tree cell and every cell of the gates' output stages is kept by the
repairs of the later stages.

The builder balances the branches behind the gates without the delay of their
output stage, about 0.55 ns at the slow corner, so the gated registers would come
about 0.4 ns after the rest of the core tree. Each branch that leads only to
ungated registers and macros therefore gets a chain of up to four
``sg13g2_buf_2`` at its start, until its middle latency meets that of the gated
registers. Skew, insertion delay from the pin and the ``frm_*`` latency between
modes are measured on the final layout against 0.6 ns, 2.7 ns and 150 ps.

Every build ends with an ECO stage on the routed database. It loads the three
modes at both corners with extracted wires, repairs whatever misses setup,
hold, slew, capacitance or fanout, reroutes only the changed nets and reports
each change, none included.

Clock duty
----------

Requirement 8 asks for no core-clock phase under 3.6 ns. In ``hr`` half the
period is 3.636 ns, so every cell between the clock pin and a clock pin of the
core tree must leave the high phase within 36 ps of it. We write the high phase
at a pin as half the period plus d, and hold a design bar of 3.615 ns for both
phases, d within 21 ps of zero, at every clock pin of the core tree:
registers gated and ungated, the gates' own clock pins and the macros' read
clocks, in ``hr`` and ``lr``, at the slow and the fast corner, routed with
extracted wires and the 5% derate, and in both requirement 8 simulations.
Requirement 8's 3.6 ns stays the requirement's line and is reported beside the
bar. The bar stands in one file of the tests and is held by ``make signoff``.

A cell adds to d its fall delay less its rise delay, and an inverting cell first
swaps the phases. Each asymmetry is cancelled where it arises:

* Clock mux. Gate, ``sg13g2_inv_4`` and the combining ``sg13g2_nand2_2`` as in
  section Rate switch. Their shifts are the same for every pin of the tree.
* Scan mux. Two ``sg13g2_nand2_2`` stages of equal load form the mux and cancel
  each other, where a ``sg13g2_mux2_1`` added about 35 ps. The inverter pair
  after them, an ``sg13g2_inv_2`` and an ``sg13g2_inv_8`` that drives the tree
  root, was sized on the timer so that the middle of the spread lies at
  d = 0. The module serves both trees.
* Register gates. ``sg13g2_slgcp_1`` rises about 20 to 25 ps slower than it falls
  at the slow corner. ``sg13g2_dlygate4sd2_1`` after it falls about 30 ps slower
  than it rises at its load of one ``sg13g2_buf_8`` input, and the buffer, which
  the flow keeps, roots the gated tree, so the load and slew of both cells are
  fixed by the wrapper and not by the tree builder.
* Tree. Buffers only, since an inverter pair cancels only with equal cell, load
  and slew. A buffer that drives under 20 fF becomes ``sg13g2_buf_2``, which stays
  within 3 ps there, while a lightly loaded ``sg13g2_buf_8`` or ``_16`` adds 6 to
  8 ps. Each tree buffer, from the root down, then takes the size among
  ``sg13g2_buf_2`` (up to 30 fF), ``_8`` and ``_16`` that brings the pins below
  it closest to d = 0, timed with placement wires and the cell in place.

The stage measures the spread of d over all core clock pins at ``hr`` slow and
stops before routing when it exceeds 30 ps. The phase check on the final layout
reports the spread and its centre in each mode and corner, traces the pin with
the largest \|d\| of each kind stage by stage, and compares each stage with the
kit's Liberty at the traced load and slews. The duty table below is generated
from those traces by ``make duty-table``, here on the layout of run r14, with a
column for the conditions of the synthesized run.

The gate's output stage and the gated tree make each gate's clock earlier than
its registers', by about 0.7 to 1.5 ns at the slow corner, and the enable's setup
pays for it. The phase check reports the worst enable slack of each kind of gate
at ``hr`` slow.

.. include:: duty_table.rst

Spare cells
-----------

For a metal-only change, groups of spare cells stand at the points of a 200 um
grid over the standard-cell area, after global placement. Points whose group
would reach a macro, its 5 um halo or a hard blockage are left out, which
leaves 22 groups: four in the centre column and 18 in the north band. A group
holds 13 cells and the tie cells that hold their inputs low:

================== ===== ===========================================
cell               count use
================== ===== ===========================================
sg13g2_nand2_2     2     logic
sg13g2_nor2_2      2     logic
sg13g2_inv_4       2     logic, inversion of a net
sg13g2_buf_4       1     buffering
sg13g2_mux2_1      1     selection
sg13g2_a21oi_1     1     logic
sg13g2_o21ai_1     1     logic
sg13g2_xor2_1      1     comparison, parity
sg13g2_sdfrbpq_1   2     register, with scan and reset pins
sg13g2_tielo       4     one for every 8 tied inputs
================== ===== ===========================================

That is 374 cells in all (``spare_*``), of which 44 are flops. Every data,
scan and reset input is tied low and the outputs are open. Just before the
clock trees are built, each spare flop's clock pin leaves its tie net for the
root of the tree whose flops lie nearest to it, the core's or clk_bx's, so the
builder gives it a leaf nearby and it is clocked in every mode. A spare never
hangs behind a clock gate. Release 1.0 hung the spares on leaves after the
build, but in revision C the packer's flops are behind the queue gates, and the
spares of the north band then found a free ungated leaf only 400 um away, with
a slew of 248 ps at their clock pins. Leaves take at most 7 sinks, one under the
fanout limit, which leaves room on every leaf for a register that a later change
adds. The cells and their tie nets are closed to repair, and they are left off
the scan chains. A change connects a spare by new wires and takes its inputs
off the tie net.

Signals route on Metal1 to Metal5. The power grid has Metal1 rails, TopMetal1
stripes over the whole block and Metal5 stripes over the macros that cross their
Metal4 supply pins and join TopMetal1. The supply pins are the TopMetal1
stripes, and nothing is drawn on TopMetal2, which is left to the chip.

Cone-table lock
---------------

Bit 3 of the control word is the lock. While it is set, the packet receiver
takes configuration writes to the cone entries and drops them, so a misdirected
or corrupted write cannot change the selection once the table is loaded.
Control writes still act, so the lock can be cleared. The order rules and the
resets are in the interface note (LEIPZIG-SSU interface, section Cone-table
lock).

The lock is one flop in the packet receiver, ``lock_q``, loaded from packet bit 3
by a control write and cleared by the core reset. It cuts the cone write enable
behind the shared write decode, so control writes are never blocked:

::

    cone_write = is_write & ~packet_q[29] & ~lock_q

Release 1.1 made the same function as a metal-only change of release 1.0, on
spare cells (revision B). From revision C on it is part of the RTL, and the
layout is built with it from synthesis.
