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

* ``rst_bx_n`` clears the crossing counter, the bank write enables and the flag
  that allows writing. The flag is set by a ``stub_bc0`` in the stub register
  once the synchronizer has released, so a ``stub_bc0`` sampled at the first
  ``clk_bx`` edge after the pin's release is never taken, one at the second is
  taken unless the release falls in the first stage's setup window, and one at
  the third or later always is.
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
The scan ports are in the RTL, with the outputs tied low until stitching. A
four-state run of the RTL holds them low (``make check-scan-ports``).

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

The north band above the columns (about 506 um) holds the intake over the west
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

Derivative ``ssu512``
---------------------

A second chip of the family has a longer trigger latency, so its requests name
crossings up to 436 crossings old, which a map of 256 cannot hold. The
derivative ``ssu512`` doubles the map to 512 crossings on eight
``RM_IHPSG13_2P_512x32_c2_bm_bist``. It is a level of its own, built and signed
off beside ``ssu`` from the same RTL and stage scripts. The top module stays
``ssu``, with the map depth as its parameter ``MAP_DEPTH`` (256 or 512), which the
define ``SSU_MAP_DEPTH`` of the derivative's design description sets. Without the
define the RTL, the model and the testbench are those of release 2.1, so the
instance names and the flow's queries are the same in both levels and no cell or
name of ``ssu``'s netlist changes. Each level has a settings file with its
outline, macro master, pin positions, trunk plan and read-clock lead (zero for
``ssu``), and the own checks that hold a level's figures take them from there.

The derivative keeps everything else of ``ssu``:

* the ports, their sides and order, drivers, loads and budgets;
* the clocks, the modes, the rate switch with its hold of 16 core edges, and both
  resets with their minimum lengths;
* the packets and registers apart from packet bit 25, and K;
* one region per core cycle on spread streams, and the first word within 16 core
  edges;
* every timing target: the uncertainties, skew 0.6 ns, insertion delay 2.7 ns
  from the pin, ``frm_*`` latency between modes within 150 ps, clock slew 150 ps,
  static IR drop 3% per rail and the routing layers;
* revision D's clock structure (clock mux, NAND scan mux, register gates with
  their output stages, a tree of buffers only), its bar of 3.615 ns at every core
  clock pin and the spread stop of the tree stage;
* scan, clock gates, spare cells and the ECO stage.

Its limits are those of ``ssu``, with a die area of at most 3,300,000 um2 and no
power goal, since the larger macros change the SRAM power. Power is reported on
the workload.

Map and requests
~~~~~~~~~~~~~~~~

The crossing counter counts modulo 512, and the map address of a crossing is its
number modulo 512 (9 bits). An orbit has 3,564 = 6 x 512 + 492 crossings, so its
last lap ends at address 491 and skips addresses 492 to 511. As in ``ssu``, a
request marks the orbit's last crossing with ``orbit_last``, and the read of
crossing N+1 after it goes to address 0. Otherwise N+1 is read at (N+1) mod 512.

The request's crossing field grows to 9 bits. Bits 7:0 stay at packet bits 7:0,
and bit 8 is packet bit 25, which ``ssu`` reserves and ignores. The tag of the
output word stays 8 bits, crossing[7:0], so two requests 256 crossings apart
carry equal tags and are told apart by request order. The SRAM wrapper, the
crossing counter, the request decode and queue, the scheduler and the engine
context carry the 9-bit address.

Request ages
~~~~~~~~~~~~

A request names a crossing 64 to 436 crossings old at the edge that takes it,
``ssu``'s 180 plus 256. The waits between that edge and the request's last map
read count core cycles on the same queues and clocks as in ``ssu``, so the
allowances are the same:

.. list-table::
   :header-rows: 1
   :widths: 44 34 11 11

   * - wait
     - time (ns)
     - ``clk_bx`` edges
     - allowed
   * - 17 regions ahead at two words each in ``lr``, and the 7 edges from the
       edge that takes the request to its last read
     - (34 + 7) x 14.545 = 596.3
     - 24
     - 25
   * - one rate switch from ``clk_hr`` to ``clk_lr``: 16 core edges of hold, at most
       4 of them on the old clock, and a stop of up to three cycles of each clock
     - 4 x 7.272 + 12 x 14.545 + 3 x (7.272 + 14.545) = 269.1
     - 11
     - 13
   * - ``frm_ready`` low for 16 core cycles in ``lr``
     - 16 x 14.545 = 232.7
     - 10
     - 10

A time t holds at most ceil(t / 24.95) ``clk_bx`` edges. The allowances add up to
48 crossings, so a request taken at age 436 has its last read at age 484 at
most. We keep the bound of ``ssu``, 53 crossings over the oldest age taken, and
hold the last read to age 489 or less.

A row is written again soonest on the last lap of an orbit. The row of crossing
N at address r (at most 491) of that lap is next written by crossing N + 492 at
address r of the next orbit, two ``clk_bx`` edges after that crossing is sampled,
which is at age 494 of crossing N. In a full lap the row is written again at age
514. A read at age 489 or less therefore comes more than four ``clk_bx`` periods
(about 100 ns) before any write of its row. That is requirement 7's written
reason for leaving the path from port A to port B through the macro untimed in
the derivative. In ``ssu`` the same count gives 233 against 238, from
3,564 = 13 x 256 + 236.

Memories
~~~~~~~~

Each bank is two ``RM_IHPSG13_2P_512x32_c2_bm_bist`` (685.49 x 219.77 um,
150,650 um2, every pin on the bottom edge). The low macro holds slots 0 and 1,
the high one slots 2 and 3, both at address = crossing mod 512, as in ``ssu``.
The ties, ``MEN`` held low in ``test_mode``, the wrapper and the registers in front
of the macro inputs are those of ``ssu``, with a 9-bit address. The eight macros
take 1,205,201 um2, against 770,133 um2 in ``ssu``.

The 512x32 is slower. Its clock-to-output at the slow corner is 6.57 ns at a
light load, against about 5.3 ns for the 256x32, which makes the read path into
the read-data registers the critical path of the derivative.

Read path
~~~~~~~~~

The read path runs from ``B_CLK`` through the macro to the read-data register, an
``sg13g2_sdfrbpq_1`` under the ``B_DOUT`` pins, in one core cycle (7.272 ns in
``hr``). It stays a single-cycle path, with no multicycle or false path on it. A
capture two cycles after the read fails, because the macro reads in every cycle
and at the fast corner the next read's data leaves the pins 2.360 to 2.465 ns
after the next edge, long before the second. Reading every other cycle would
halve the bank rate, which requirement 2 rules out. The margin comes from the
clock tree instead, where each ``B_CLK`` leads its read-data registers.

We time the path as sign-off does. Every cell and net delay is taken 5% late on
the launch side and 5% early on the capture side (``set_timing_derate`` in the
constraints), and the pessimism of the part that both clock paths share is
removed, so the derates act only on the two branches below the last tree cell
that ``B_CLK`` and the register share. Write a for the latency of ``B_CLK``'s own
branch and b for that of the register's own branch, both without derate, so the
lead is b - a. The path has zero setup slack when

::

    0.95 b - 1.05 a = 1.05 t_co + t_setup + 0.2 - 7.272

where t_co is the macro's clock-to-output, t_setup the flop's setup time and
0.2 ns the setup uncertainty of ``clk_hr``. The left side is the derated lead, the
lead less 0.05 (a + b). It is also the early arrival at the register's clock pin
less the late arrival at ``B_CLK``, plus the credit for the shared part. The wire
under the pins adds under 1 ps.

The figures come from the kit's slow Liberty (1.08 V, 125 C):

* t_co from the ``cell_rise`` and ``cell_fall`` tables of the macro's ``B_CLK`` to
  ``B_DOUT`` arc, over clock slew and load, and the data slew at the flop from its
  ``rise_transition`` and ``fall_transition`` tables, over load;
* t_setup from the ``rise_constraint`` and ``fall_constraint`` tables of the
  flop's ``setup_rising`` arc on D, over data slew and clock slew.

Each table is read linearly between the two nearest points of each index, and
linearly beyond its first or last point, as the timer does. A clock slew of
0.01 ns lies below the flop's first index of 0.0186 ns. The macro's table is read
at the clock slew as it stands, and its output transition is scaled by 0.75 into
the thresholds of the cells' Liberty (20 to 80%, against 30 to 70% with a slew
derate of 0.5 in the macro's), which is what the timer hands to the flop. Each
entry below takes the worse data edge, which is the rising one, and both clock
pins at the given slew. The tables of this section and the bar are generated by
tests/clock_tree/read_budget.py, which fails when the bar in
tests/clock/read_lead.txt differs from its own.

=============== ========= ========= ========= =========== ============ ========== =========
clock slew (ns) load (fF) rise (ns) fall (ns) D slew (ns) derated (ns) setup (ns) lead (ns)
=============== ========= ========= ========= =========== ============ ========== =========
0.01            5         6.571     6.458     0.052       6.899        0.331      0.158
0.01            20        6.607     6.488     0.083       6.937        0.342      0.207
0.01            64        6.696     6.557     0.175       7.030        0.373      0.332
0.05            5         6.582     6.469     0.052       6.911        0.323      0.162
0.05            20        6.618     6.499     0.083       6.949        0.334      0.211
0.05            64        6.706     6.568     0.175       7.042        0.366      0.335
0.10            5         6.603     6.490     0.052       6.933        0.314      0.175
0.10            20        6.639     6.520     0.083       6.971        0.324      0.223
0.10            64        6.727     6.589     0.175       7.064        0.356      0.348
=============== ========= ========= ========= =========== ============ ========== =========

"Derated" is 1.05 t_co and "lead" the derated lead that leaves zero slack. The
register's D pin (2.6 fF) and the short wire to it make about 5 fF, where the
path needs 0.16 to 0.18 ns. The bar allows for a ``B_CLK`` slew of up to 0.1 ns and
a load of up to 20 fF on each ``B_DOUT``. Since the flop's setup falls as its own
clock slew rises, it takes the macro at 0.1 ns and 20 fF with the flop's setup at
a clock slew of 0.01 ns:

::

    min lead = 1.05 x 6.639 + 0.342 + 0.2 - 7.272 = 0.241 ns

Every ``B_CLK`` must lead each of its 32 read-data registers by at least 0.241 ns
after derates, with its own slew at 0.1 ns or less and each ``B_DOUT`` loaded with
20 fF or less.

The tree builds a lead of about 0.45 ns. Skew over the core domain, read clocks
included, stays within 0.6 ns, so with the read clocks 0.45 ns ahead the
read-data registers must lie within 0.15 ns of the latest core clock pin, at the
late end of the tree. The derated lead then depends on a. The setup slack that
the planned lead leaves, and what the macro inputs lose (below), are:

=============== ================== ================= =============== ===============
macro side (ns) register side (ns) derated lead (ns) read slack (ns) input loss (ns)
=============== ================== ================= =============== ===============
0.2             0.650              0.407             0.166           0.493
0.5             0.950              0.377             0.136           0.522
1.0             1.450              0.327             0.086           0.573
1.5             1.950              0.277             0.036           0.623
=============== ================== ================= =============== ===============

The slack is gone when a reaches 1.865 ns. Release 2.1's tree shares only its
root buffer, or the stage below it, between a read clock and its registers,
which leaves a at 1.3 to 1.65 ns (LEIPZIG-SSU design review, row M7). In the
derivative ``B_CLK`` therefore leaves its registers' path in the bank channel, no
more than about 0.5 ns above its pin, and the register side carries the stages
that make the lead. The latency trim of the tree stage leaves the read clocks
and the read-data registers to the read clock passes, which time each read
clock from below, so the lead is never trimmed away (section Clock tree below).

The bar, the planned lead and the slew and load that the bar assumes stand in
tests/clock/read_lead.txt, which the clock-tree check reads. The check reports,
at every macro, the derated lead over the earliest of its read-data registers in
``hr`` at the slow corner, and fails below the bar or where the ``B_CLK`` slew or
a ``B_DOUT`` load is over its limit. The sign-off's setup check on the read path
at the slow corner in ``hr`` stays the final judge. In ``lr`` the path has a whole
``clk_hr`` period more.

The address and enable paths into the macro (``B_ADDR``, ``B_REN``, ``B_MEN``)
start at the read address and enable registers in the bank channel, which hang on
the branch of the read-data registers, and pass at most one gate. They pay the
lead for setup and gain it for hold. Their launch comes at 1.05 b and their
capture at 0.95 a, so setup loses 1.05 b - 0.95 a, the lead plus 0.05 (a + b)
("input loss" above), and hold gains the derated lead. The macro's Liberty asks,
over clock slews of 0.01 to 0.1 ns, data slews of 0.05 to 0.35 ns and both data
edges (fast corner 1.32 V, -55 C):

====== ================ =============== ===============
pin    setup, slow (ns) hold, slow (ns) hold, fast (ns)
====== ================ =============== ===============
B_ADDR -0.780 to -0.289 0.393 to 0.894  0.016 to 0.380
B_REN  -0.119 to 0.418  0.100 to 0.457  -0.096 to 0.227
B_MEN  0.276 to 0.738   0.065 to 0.423  -0.107 to 0.220
====== ================ =============== ===============

With a up to 1.0 ns, the worst setup leaves 7.272 - 0.2 - 0.738 - 0.573 =
5.761 ns (late) for a register and a gate. The worst hold at the fast corner
asks 0.380 + 0.05 - 0.327 = 0.103 ns of their early delay, and at the slow corner
0.894 + 0.05 - 0.327 = 0.617 ns, which the hold repair covers as in ``ssu``. At
the read-data registers the fast clock-to-output of 2.360 to 2.465 ns (cells at
1.32 V, -40 C) leaves 2.289 to 2.334 ns of hold slack before the lead, of which
the lead with its derates takes 0.493 to 0.623 ns for a from 0.2 to 1.5 ns.

Outline
~~~~~~~

The outline is sized as ``ssu``'s: 52% starting utilization, counted as standard
cells after the scan swap plus macros over the core area, at 1.6:1, with margins
of 10.08 um at the west and east edges and 7.56 um at the north and south. It is
set from the derivative's first synthesis. With an estimate of 0.45 mm2 of cells
after the scan swap (``ssu`` has about 443,000 um2 at 51.32%, run r14):

======================================= ==============
item                                    area (um2)
======================================= ==============
standard cells after the scan swap      450,000
eight macros                            1,205,201
sum                                     1,655,201
core at 52%                             3,183,079
======================================= ==============

At 1.6:1 this gives a core of about 2,257.4 x 1,409.9 um (4,703 sites of 0.48 um,
373 rows of 3.78 um), 52.00% at 1.601:1, and a die of about 2,277.6 x 1,425.1 um
(3,245,717 um2) against the limit of 3,300,000 um2. At 52% and 1.6:1 the limit
holds up to about 477,800 um2 of cells, 6% over the estimate. The first
synthesis gives the cell area, the outline is derived again from it in the same
way and fixed in the level's settings, and it then stands while the starting
utilization stays inside 52 +- 1%.

Floorplan
~~~~~~~~~

The floorplan is ``ssu``'s. The macros stand in two columns of four, flush with
the south core edge, with a 60 um side channel outside each column. In a bank the
lower macro (MX, pins up) faces the upper one (R0, pins down) across a 70 um
channel that holds the read-data registers under the ``B_DOUT`` pins, the read
address and enable registers, the bank write registers and the tie cells. The
macro script snaps each macro to a row, which makes the bank channel 71.3 um and
the gap between the backs of two banks 22.2 um, so a column is 1,043.8 um tall
(4 x 219.77 + 2 x 71.3 + 22.2) and 685.5 um wide.

With the outline above, the north band over the columns is 1,409.9 - 1,043.8 =
366 um tall (``ssu``: 506 um), and the centre column is 2,257.4 - 2 x (60 + 685.5) =
766 um wide (``ssu``: 416.5 um). The centre column, about 1.08 mm2 against 0.51 mm2,
holds the scheduler and crossbar level with the bank channels and the engines
above them. The north band holds the intake over the west column, the packet
receiver, cone table and dispatch in the middle, the packer over the east
column, the hit-bus stages in their strips at the west and east edges and the
hit bus across it. It is 28% lower than in ``ssu`` and keeps 84% of the area
(0.83 mm2). The strip above the east column shrinks from about 381,000 um2 of
rows to about 270,000 um2, so the packer, which fills 47% there in release 2.1
(check-floorplan, region density), will fill about two thirds. The region
densities and the nets that cross the hit-bus band are checked after global
placement (check-floorplan). The write data's tracks in the side channels, now
1,044 um long, are not checked by a script of our own, only by the router's
overflow and the sign-off's routing check.

Pins keep ``ssu``'s sides and order, spread over the new edges, and the
integration notes give their positions. The power grid is ``ssu``'s, with the
Metal5 stripes crossing the larger macros' supply pins, and static IR drop stays
within 3% per rail.

Clock tree
~~~~~~~~~~

The die is about 16% larger than ``ssu``'s in each direction, and release 2.1's
core tree already spends 2.593 ns of the 2.7 ns insertion delay (run r14). The
derivative meets ``ssu``'s targets on its own tree: insertion delay 2.7 ns from
the pin, skew 0.6 ns over the core domain with the read clocks, ``frm_*``
latency between modes within 150 ps, clock slew 150 ps, and revision D's bar of
3.615 ns at every core clock pin and in both requirement 8 simulations, with
the spread stop of the tree stage. Hold into the macros and in ``lr`` and
``shift`` is repaired on the same tree.

The tree stage takes its plan from the level's settings (flow/levels/ssu512.tcl):

* Before the build, each macro's 32 read-data registers get a root buffer of
  their own beside their middle, so that they share one branch.
* After the build the passes run in this order: sizing by load, the duty
  balance, the latency trim, the read-data registers to the late end, and the
  read clocks. The balance moves latencies by up to 0.18 ns on this die, so it
  comes before the passes that time branches.
* The trim brings each branch of ungated registers to the middle of the gated
  ones, measured at its registers (``ssu``'s trim measures at the branch's first
  cell, which overshoots by the branch's depth on this die).
* A chain ahead of each register root brings the middle of its registers
  nearest the latest register that is not a read-data register.
* The read clock pass hangs ``B_CLK`` on the registers' shared path, above that
  chain, at the deepest net that is early enough, and a chain brings it nearest
  the registers' earliest latency less 0.45 ns. No read clock comes earlier than
  the latest register less 0.52 ns, which keeps 80 ps of the skew limit for the
  chains' last step and the routed wires, and holds the leads to 0.42 to 0.46 ns.
* Every chain of these passes is made of pairs of ``sg13g2_inv_2``, about 80 ps
  a pair at the slow corner. A pair of equal inverters at equal loads cancels its
  own asymmetry, where ``sg13g2_buf_2`` at a light load widens the high phase by
  about 5 ps a stage.

``ssu``'s stage is unchanged: its passes (trim, sizing, balance) and cells are
those of release 2.1, and its read-clock lead is zero.

Derivative ``ssu_wide``
-----------------------

A third chip of the family has room for the block only in the strip between its
pixel array and its uplink framer, which is at most 1,000 um tall from north to
south and longer from east to west. The derivative ``ssu_wide`` is release 2.1's
block in the outline of that strip. It is built from ``ssu``'s RTL without a
define and has ``ssu``'s synthesized netlist, function, macros
(``RM_IHPSG13_2P_256x32_c2_bm_bist``), ports, pin sides and order, clocks, modes,
constraints and every timing and power target. ``make check-netlist-same`` holds
the netlist to ``ssu``'s. It compares the sha256 of the level's synthesized
netlist with that of ``ssu``'s netlist of release 2.1 and of release 3.0 (run
r18), which tests/frozen/ssu_netlist_release_2_1.sha256 holds, and
``check-netlist-same-bad`` shows it failing on a netlist with one cell sized up.
``ssu`` and ``ssu512`` do not change.

The level's settings (flow/levels/ssu_wide.tcl) give its outline and the ratio
that the floorplan check holds, its pin file, the width of the hit-stage strips,
a fence for the packer's control registers and the order and measuring point of
the tree stage's passes. Its limits are those of ``ssu``, with the strip as
``die_height_um`` of at most 1,000 um and ``ssu``'s die area budget of
2,430,000 um2, and its power goals are ``ssu``'s.

Outline
~~~~~~~

The 1.6:1 target stays ``ssu``'s and ``ssu512``'s. For ``ssu_wide`` the strip
takes its place. The die is at most 1,000 um tall, the starting utilization is
52%, counted as for ``ssu``, and the ratio follows from the two. With ``ssu``'s
margins of 7.56 um at the north and south edges, 260 rows of 3.78 um fit, a core
982.80 um tall. The floorplan stage of the first layout reports the netlist's
areas:

================================================ ==============
item                                             area (um2)
================================================ ==============
standard cells, synthesized                      374,824
scan swap (4,584 flops)                          66,530
eight macros                                     770,133
sum                                              1,211,487
sum with the 264 tie cells of the macros' inputs 1,213,411
core at 52%                                      2,333,483
================================================ ==============

The last sum is the one that the floorplan check counts, and release 2.1 has the
same, 51.32% of its core of 2,364,406 um2 (run r14). At 52% and 982.80 um the
core is 2,374.3 um wide, about 4,946 sites of 0.48 um.

The width is then set by the TopMetal1 stripes of the shared grid, which stand
every 75.6 um for each net, VSS from x = 17.64 um (7.56 um into the core) and VDD
37.8 um east of each VSS stripe. In ``ssu`` the grid's offset keeps their via
stacks out of the first 30 um of the centre column beside each macro column
(after the 5 um halo), where the bank channels' wires turn, and puts two stripes
over each side channel. The width of ``ssu_wide`` must keep both. The west
column stands at x 70.16 to 772.99 um in every width, and the east column 60 um
from the core's east edge:

=============================== ========================= ===================================== =====================================
zone                            x at 4,916 sites (um)     stripes, 4,916 sites                  stripes, 4,946 sites
=============================== ========================= ===================================== =====================================
west side channel               10.08 to 65.16            VSS 17.64, VDD 55.44                  the same
centre column, west 30 um       777.99 to 807.99          none, between VSS 773.64 and VDD      none, the same
                                                          811.44
centre column, east 30 um       1,571.64 to 1,601.64      none, between VDD 1,567.44 and VSS    VSS 1,605.24, in the zone from
                                                          1,605.24                              1,586.04 to 1,616.04
east side channel               2,314.47 to 2,369.76      VDD 2,323.44, VSS 2,361.24            VSS 2,361.24 only
=============================== ========================= ===================================== =====================================

Near 52% only the widths from 4,910 to 4,921 sites clear both zones and keep two
stripes over each side channel (52.39 to 52.27%). We take 4,916 sites, the middle
of that range:

================================ ==================================
figure                           ``ssu_wide``
================================ ==================================
core                             2,359.68 x 982.80 um (4,916 sites x 260 rows)
starting utilization             52.32% (floorplan check's count)
aspect ratio of the core         2.401:1
die                              2,379.84 x 997.92 um, 2,374,890 um2
================================ ==================================

The floorplan stage's own line gives 52.24%, since it leaves out the tie cells.
The floorplan check holds 52 +- 1% and the level's ratio of 2.40 within 2%
(settings ``aspect_ratio`` and ``aspect_tolerance``), and the sign-off holds the
die's height to 1,000 um and its area to 2,430,000 um2.

Floorplan
~~~~~~~~~

The macros stand as in ``ssu``, in two columns of four flush with the south core
edge, the west column at x 70.16 um and the east one at x 1,606.64 um, with their
tops at y 719.09 um. In a bank the two macros face each other across a 70 um
channel that holds the read-data registers, and each column has a 60 um side
channel on its outer side. A column is 711.5 um tall and, with its side channel,
762.8 um wide. The lower die moves area from the north band into the centre
column:

===================================== ================== ==================
figure                                ``ssu``            ``ssu_wide``
===================================== ================== ==================
north band over the columns           506 um             271 um
rows over each macro column           381,000 um2        202,000 um2
rows of the whole north band          971,000 um2        631,000 um2
centre column, width                  416.5 um           833.7 um
centre column, area                   0.51 mm2           0.82 mm2
hit-stage strips                      40 um              62.4 um
===================================== ================== ==================

Rows are counted above the macros' halos, as the floorplan check's regions count
them (``ssu`` from its check after global placement, ``ssu_wide`` from the rows of
its first placed layout).

The intake is fenced in the west half of the band over the west column, as in
``ssu``, with 1,865 cells (24,549 um2). The core units are placed from the data
flow without fences. The packet receiver, cone table and dispatch belong under
the north pins at the top of the centre column, the scheduler and crossbar level
with the bank channels, and the engines between them and the packer. On the
first placement the packet receiver's registers lie under the north pins and the
cone table's at the top of the centre column and in the band above it, while
the dispatch's lie in the middle of the centre column, the scheduler's at its
foot and the engines' over most of its height.

In release 2.1 the packer fills 47% of the rows over the east column, which
would be 89% of the rows there in ``ssu_wide``. ``frm_ready`` reaches its pop
pointers and fill counters in the same cycle, and that path was release 2.0's
worst (+0.480 ns, run r12). The packer's control and output registers (pointers,
fill counters, reserved counters, output word and output registers, 58 flops)
are therefore fenced in a strip 150 um wide beside the east hit stage, next to
the ``frm_*`` pins, from 10 um over the column to the top of the core. Its 12
queue entries (888 flops) are left to global placement and may move into the
band over the centre column. On the first placement 620 of them lie over the
east column and 267 over the centre column, and the worst ``frm_ready`` path
has +0.691 ns of setup slack at ``u_packer.output_data_q[33]`` (``hr``, slow
corner, ideal clocks, ``make frm-ready-path``).

The hit-bus stages keep their strips at the west and east edges of the band, from
10 um over the columns to the top of the core, and the bus crosses the band on
Metal3 and Metal5 (291 of its 300 mm of routed wire, traced from stage 1
through its repeaters in the final DEF of run r21). Each strip is fenced to its stage's 128
``sg13g2_sdfrbpq_1``, 16.8 um wide, in 69 rows. A 40 um strip takes two of them
a row, 138 places for 128 registers (93%), and they would cover 78% of its row
area. The level widens the strips to 62.4 um (``hit_stage_width``), which take
three a row, 207 places (62%), with 50% of the row area covered.

Pins
~~~~

Pins keep ``ssu``'s sides and order. flow/levels/pin_spread.py spreads them over
the new edges (``--band 10 20 --gap 0.84``) into flow/levels/ssu_wide_pins.csv.
The west pins (``stub_*``, ``hit_in``) and the east pins (``hit_out``, ``frm_*``)
stand from 10 um over the columns' top (729.09 um) to 20 um under the north edge
(977.92 um), each in proportion to its place between ``ssu``'s lowest and highest
pin on that edge. The north pins (packet port, clocks, resets, test and scan)
scale with the die's width, with ``clk_hr`` (x 1,187.52 um) next to ``clk_lr``
(x 1,193.28 um) at the centre. Pins of one layer on one edge stand at least
0.84 um apart:

===== ====== ==== ========================== ===============
edge  layer  pins span (um)                  closest (um)
===== ====== ==== ========================== ===============
west  Metal3 126  y 729.12 to 971.04         0.84
west  Metal5 131  y 729.12 to 977.76         0.84
east  Metal3 132  y 729.12 to 977.76         0.84
east  Metal5 38   y 729.12 to 900.48         0.84
north Metal2 44   x 25.44 to 2,354.40        0.96
north Metal4 14   x 25.44 to 2,353.44        0.96
===== ====== ==== ========================== ===============

The south edge has no pins, and the 485 pins are ``ssu``'s.

Power
~~~~~

The grid is ``ssu``'s, with Metal1 rails, TopMetal1 stripes over the whole block
(63 on this die) and Metal5 stripes over the macros, and static IR drop stays
within 3% per rail. The sign-off feeds the grid where it crosses two assumed
TopMetal2 straps of the chip. For ``ssu`` they stand at 150 and 1,050 um, and for
``ssu_wide`` at 121.5 and 850.3 um, the same heights scaled from ``ssu``'s die
height of 1,232.28 um to 997.92 um.

The power goals are ``ssu``'s:

======================================= ============ ==================== ==========
goal                                    limit        release 2.1, run r14 headroom
======================================= ============ ==================== ==========
workload, ``hr``, typical               <= 57.0 mW   55.80 mW             1.20 mW
idle window, 400 to 1,900 ns            <= 27.67 mW  23.46 mW             4.21 mW
======================================= ============ ==================== ==========

The workload's headroom is less than the clock tree's power moved between two
builds: by 2.10 mW between release 1.1 and a rebuild of the same function (run
r10) and by 2.31 mW between releases 2.0 and 2.1 (run r14). Power with the
workload's activity is therefore reported from the clock tree stage on, so that
a tree that draws more is seen before routing.

On the routed layout the block draws 56.19 mW on the workload and 24.22 mW on
the idle window, 0.81 and 3.45 mW under the goals, and the static drop is at
most 0.207% of the supply, on VSS (sign-off ``power`` and ``ir``, run r21). At
the tree stage of the same build ``make LEVEL=ssu_wide stage-power`` gives
50.80 mW, of which the clock network takes 10.60 mW. The stage figure runs
5.4 mW under the sign-off's, so it compares builds and is not held to the goal
(LEIPZIG-SSU design review, row W10).

Clock tree
~~~~~~~~~~

The clock pins stand at the centre of the north edge, and the clock mux and the
core scan mux, whose driver roots the core tree, are placed under them. The
targets are ``ssu``'s: insertion delay 2.7 ns from the pin, skew 0.6 ns over the
core domain with the read clocks, ``frm_*`` latency between modes within 150 ps,
clock slew 150 ps, revision D's bar of 3.615 ns at every core clock pin and in
both requirement 8 simulations, and the tree stage's spread stop at 30 ps. Hold
in ``lr`` and ``shift`` is repaired on the same tree.

Where the latency trim measures a branch is a setting of the level,
``latency_trim_at``, apart from the read-clock lead. ``ssu`` measures at the
branch's first cell, as release 2.1 does, so its layout does not move, and
``ssu512`` and ``ssu_wide`` measure at the registers. The read-clock lead of
``ssu_wide`` is zero, since the 256x32's read path has 0.93 to 1.11 ns of slack
on release 2.1's tree (LEIPZIG-SSU design review, row M7). ``ssu_wide`` takes
``ssu512``'s order of passes: sizing by load, the duty balance, then the trim,
which brings each branch of ungated registers to the middle of the gated ones
with chains of ``sg13g2_inv_2`` pairs.

The tree trials (``make LEVEL=ssu_wide tree-trials``) ran the tree stage three
ways on the first placement. The spread of the high phase over the 4,017 core
clock pins at ``hr`` slow, in ps, as built, after the trial's passes and at the
end of the stage:

================ ======================================= ====== ====== ====== ==================================
trial            passes                                  built  passes end    result
================ ======================================= ====== ====== ====== ==================================
buffers          none, the builder alone                 35.3   35.3   35.4   stops on the spread stop (30 ps),
                                                                              as expected of the builder alone
release_2_1_trim release 2.1's: trim at the first cell,  35.3   16.7   16.2   24 ``sg13g2_buf_2`` on 6 branches
                 sizing, balance
stage            the level's: sizing, balance, trim at   35.3   16.5   14.7   28 pairs of ``sg13g2_inv_2`` on
                 the registers                                                6 branches
================ ======================================= ====== ====== ====== ==================================

The latency of each kind of pin, earliest and latest (``hr`` slow, placement
wires), as the builder leaves it in the buffers and stage trials and after the
stage trial's passes:

============================ ====== ====================== ======================
kind of pin                  pins   as built (ns)          stage, after passes (ns)
============================ ====== ====================== ======================
ungated register             717    1.764 to 1.847         2.088 to 2.232
gated register               3,240  2.067 to 2.143         2.028 to 2.203
gate clock pin               52     0.989 to 1.322         1.049 to 1.318
macro read clock             8      1.656 to 1.701         1.919 to 2.003
============================ ====== ====================== ======================

The buffers trial has no passes, so its figures stay as built. The
release_2_1_trim trial's log gives no latency of its own, and the timer's
latency report at the end of that trial puts its latest ``clk_hr`` pin at
2.365 ns, against 2.247 ns at the end of the stage trial. With the level's
passes the latest sink comes at 2.232 ns at placement, well under 2.7 ns, so no
trunk plan is built. The level takes the tree builder's own trunk, as ``ssu``
does.

The routed layout of run r21 has the stage as tried. The builder's tree of
``clk_hr`` starts at the core scan mux under the clock pins, at the centre of
the north edge, and has 805 buffers (``sg13g2_buf_2``, ``_8`` and ``_16``) in
12 to 17 levels above its 3,972 sinks. Sizing took four rounds, the duty
balance changed 220 tree cells, and the trim put 28 pairs of ``sg13g2_inv_2``
ahead of 6 ungated branches, aimed at the middle of the gated registers
(2.153 ns). At the end of the stage the latest sink came at 2.247 ns and the
high phase spread by 14.7 ps, as in the trial ``stage``. With the routed wires the
tree meets every target:

=========================================== ============ ================== ===============================
figure                                      target       run r21            from
=========================================== ============ ================== ===============================
insertion delay, core, ``hr`` slow          <= 2.7 ns    2.138 ns           ``make check-clock-tree``
skew over the core domain with the read     <= 0.6 ns    0.320 ns           ``make check-clock-tree``
clocks, ``hr`` slow
``frm_*`` latency between modes, slow and   <= 150 ps    19 ps, 8 ps        ``make check-clock-tree``
fast
clock slew at a register, typical           <= 150 ps    52.2 ps            sign-off ``clocks``
shortest phase at every core clock pin,     >= 3.615 ns  3.6239 ns,         ``make check-clock-phases``
``hr`` slow and fast                                     3.6306 ns
spread of the high phase, ``hr`` slow       (stop 30 ps) 14.7 ps            ``make check-clock-phases``
=========================================== ============ ================== ===============================

The earliest core sink is a read clock (1.819 ns) and the latest a result-queue
register (2.138 ns). The design's worst setup slack is +0.427 ns (``hr``, slow)
and its worst hold slack +0.078 ns (fast corner), sign-off ``slack`` of run
r21. LEIPZIG-SSU integration notes, section Derivative ``ssu_wide``, give the
clock arrivals at the ports and the rate switch figures of the same run.
