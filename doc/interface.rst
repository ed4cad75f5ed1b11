LEIPZIG-SSU interface
=====================

The block ``ssu`` is the stub selector of the region-of-interest tracker readout
chip. It stores the stubs of every bunch crossing in a map of 256 crossings and
answers region requests with the best K stubs inside each request's curvature
cone. This note gives everything that is seen at the ports, with the outcome
wherever two requests can meet on one address or resource. The internal design
is in the specification. The derivative ``ssu_wide``, the same block in a wide
and low outline, has this interface unchanged.

Ports
-----

All ports are single-ended CMOS at the core supply. Inputs are sampled on the
rising edge of their clock. "Core" means the clock that the block runs its core
on: ``clk_hr`` after a core reset, ``clk_lr`` after a rate write that selects it
(see `Rate switch`_).

============== ===== ====== ========== =================================================
port           width dir    clock      function
============== ===== ====== ========== =================================================
``stub_in``    128   in     clk_bx     eight stubs of one crossing, lane j at [16j+15:16j]
``stub_bc0``   1     in     clk_bx     the crossing on ``stub_in`` is crossing 0 of an orbit
``hit_in``     128   in     clk_bx     chip hit bus, from the pixel array
``hit_out``    128   out    clk_bx     chip hit bus, ``hit_in`` two cycles later
``pkt_data``   32    in     core       request or configuration packet
``pkt_valid``  1     in     core       ``pkt_data`` holds a packet
``pkt_ready``  1     out    core       the block takes the packet at this edge
``frm_data``   40    out    core       output word to the uplink framer
``frm_valid``  1     out    core       ``frm_data`` holds a word
``frm_ready``  1     in     core       the framer takes the word at this edge
``clk_bx``     1     in                40.08 MHz crossing clock
``clk_hr``     1     in                137.5 MHz high-rate word clock
``clk_lr``     1     in                68.75 MHz low-rate word clock
``clk_scan``   1     in                20 MHz scan shift clock
``rst_bx_n``   1     in     async      crossing-side reset, active low
``rst_core_n`` 1     in     async      core reset, active low
``test_mode``  1     in     static     1: every register runs on ``clk_scan``
``scan_en``    1     in     clk_scan   1: registers shift
``scan_in``    8     in     clk_scan   scan chain inputs
``scan_out``   8     out    clk_scan   scan chain outputs
============== ===== ====== ========== =================================================

In functional operation ``test_mode`` and ``scan_en`` are low. The RTL ties
``scan_out`` low. In the netlist of the layout the chains are stitched after
placement, and each ``scan_out`` bit is driven from the last register of its
chain (the scan chain file of the hand-off), so it changes in functional
operation too. ``hit_in`` and
``hit_out`` only pass through two register stages of the block, which belong to
the neighbours. They have no reset and are not affected by either reset.

Stubs
-----

A stub is 16 bits. The same format is used on ``stub_in``, in the map and in
the output words.

====== ========== ===========================================
bits   field      meaning
====== ========== ===========================================
15     valid      the lane holds a stub
14:11  bend       signed, -8 to +7
10:0   position   phi position, 0 to 2047
====== ========== ===========================================

The position's two upper bits give the stub's phi sector, which is also its
bank (bank = position[10:9]). Positions wrap, so sector 3 is next to sector 0.

Crossings and the map
---------------------

Every ``clk_bx`` edge samples one crossing on ``stub_in`` and ``stub_bc0``. The
crossing sampled with ``stub_bc0`` high is crossing 0. The crossing number of
later crossings counts up by one per edge, and the map address of a crossing is
its number modulo 256. An orbit has 3,564 crossings, so its last lap ends at
address 235 and is followed by address 0.

For each crossing the block sorts the valid stubs by bank. Each bank keeps its
first four stubs in lane order (lane 0 first) in slots 0 to 3 and drops the
rest. Unused slots are written as zero. All four banks are written for every
crossing, whether it has stubs or not.

After ``rst_bx_n`` the block writes nothing until it takes a crossing sampled
with ``stub_bc0`` high (see `Resets`_), which it writes at address 0. Crossings
from the last one sampled before the assertion of ``rst_bx_n`` up to that one
count as not written. Their map rows keep what they held before, and a request
whose crossing N or N+1 is one of them returns unspecified stubs.

Packets
-------

A packet is taken at a rising core edge with ``pkt_valid`` and ``pkt_ready``
both high. ``pkt_data`` and ``pkt_valid`` must be held until then. Bits 31:30
give the type.

================ ======= ============================================
type (31:30)     name    action
================ ======= ============================================
00               request one region request, answered by output words
01               write   configuration write
10, 11                   taken and dropped
================ ======= ============================================

Request:

====== ============ ======================================================
bits   field        meaning
====== ============ ======================================================
7:0    crossing     map address of the crossing N (crossing number mod 256)
18:8   seed         seed phi position, 0 to 2047
23:19  energy       energy bin, selects cone entry 0 to 31
24     orbit_last   N is the last crossing of its orbit (number 3,563)
29:25  reserved     ignored
====== ============ ======================================================

Configuration write:

====== ========= ==========================
bits   field     meaning
====== ========= ==========================
23:0   data      register value
29:24  address   register address
====== ========= ==========================

Registers
---------

=========== ================ ============ ======================================
address     name             reset        fields
=========== ================ ============ ======================================
0 to 31     cone entry       0            see below
32          control          K = 2, hr,   [1:0] K-1, [2] rate (0 hr, 1 lr),
                             unlocked     [3] lock (1 locked)
33 to 63                                  writes are taken and ignored
=========== ================ ============ ======================================

Bits of the control word above 3 are ignored. Cone entry fields:

====== =========== ============================================================
bits   field       meaning
====== =========== ============================================================
23:15  offset      signed, -256 to +255, added to the seed to give the centre
14:7   half_width  0 to 255
6:3    pred_bend   signed predicted bend, -8 to +7
2:0    bend_width  0 to 7, largest accepted bend distance
====== =========== ============================================================

Registers cannot be read back. ``rst_core_n`` sets them to their reset values,
and ``rst_bx_n`` leaves them as they are.

Cone-table lock
~~~~~~~~~~~~~~~

While the lock bit is 1, a configuration write to addresses 0 to 31 is taken
at ``pkt_ready`` as usual and then dropped, so the cone table keeps its
entries. Control writes act as before while locked: they set K and the rate
bit, and they write the lock bit itself, so a control write with bit 3 at 0
clears the lock. The lock takes effect for every packet after the control write
that sets it and for none before it, in stream order, as every other register
does.

Every control write carries the lock bit. A host written for the first release,
which writes bit 3 as 0, therefore sees that release's behaviour, and it clears
the lock whenever it writes K or the rate bit. Release 1.0 ignored every bit of
the control word above 2, so a host that wrote them at random must be changed
to write bit 3 as 0, or it locks the table by chance. A host that uses the lock must
set bit 3 in every control write for as long as the table is to stay locked.
Writes to addresses 33 to 63 are ignored whether the lock is set or not.

Region result
-------------

For a request with crossing N, cone entry E = table[energy] and K from the
control word, each taken at the request's turn in the packet stream:

* centre = (seed + offset) mod 2048, low = (centre - half_width) mod 2048.
* A stub is inside the window when (position - low) mod 2048 <= 2 x half_width.
* The bend distance is d = abs(bend - pred_bend), 0 to 15. A stub with
  d > bend_width is rejected.
* Each accepted stub gets the weight w(d) from the table below, a Gaussian of
  the bend distance as in the reference paper ("Real-time reconstruction of
  long-lived particles at LHCb using FPGAs", section "Reconstruction of
  T-tracks in real time"), round(15 exp(-d^2/18)).

  ===== == == == = = = = = ===========
  d     0  1  2  3 4 5 6 7 8 and more
  w(d)  15 14 12 9 6 4 2 1 0
  ===== == == == = = = = = ===========

* The candidates are the valid stubs of crossings N and N+1 in the banks that
  the window touches. The window covers 2 x half_width + 1 <= 511 positions, so
  it touches the bank of ``low`` (the lower bank b) and at most bank b+1 mod 4.
  Crossing N+1 is at address 0 when ``orbit_last`` is set, else at (N+1) mod 256.
* Candidates inside the window and not rejected are ranked by weight, highest
  first. Ties go by source: crossing N before N+1, then bank b before b+1, then
  slot 0 to 3. The result is the first K of this list, and the order in which the
  block reads the map has no effect on it.

The result leaves as ceil(K/2) output words in rank order. An output word is:

====== ========== ===================================================
bits   field      meaning
====== ========== ===================================================
15:0   first      stub of rank 2i (word i)
31:16  second     stub of rank 2i+1
39:32  tag        the request's crossing field N
====== ========== ===================================================

A stub is sent as it is stored, with valid set. A rank that has no stub is sent
as 16 zero bits. Every request gives its words, even with no stub in it.

Results leave in request order. A word is taken at a rising core edge with
``frm_valid`` and ``frm_ready`` both high, and ``frm_data`` holds until then.
The framer may hold ``frm_ready`` low at any time, and the block then stops
taking packets once its queues are full.

Where requests meet
-------------------

============================================== ==================================================
case                                           outcome
============================================== ==================================================
cone write and a request with that entry       stream order: a request after the write uses the new
                                               entry, a request before it the old one, however full
                                               the queues are
control write (K) and requests in flight       K is taken with each request, so only later requests
                                               use the new K
lock write, then a cone write                  the cone write is dropped, and later requests use
                                               the old entry
cone write, then a lock write                  the cone write is taken, and later requests use the
                                               new entry
lock write among queued requests               no effect on any request: requests before the lock
                                               write use the table as the writes before them left
                                               it, and the lock only stops later cone writes
control write with the lock bit 0 while        the lock is cleared, and the next cone write in the
locked (unlock), then a cone write             stream is taken
control write that changes the rate or K       the new K and rate act as for any control write,
while locked, with bit 3 at 1                  with the same rate-switch window, and the lock stays
lock write that also changes the rate bit      the rate-switch window of `Rate switch`_ applies,
                                               and the lock holds from the first packet after the
                                               write
``rst_core_n`` with the lock set               the lock is cleared with the control word, so the
                                               first cone write after the release is taken
``rst_bx_n`` with the lock set                 the lock stays set
two requests for the same crossing or bank     independent, each gets its full result
one stub inside several windows                it goes to every region whose cone holds it
request and the intake write of its crossing   requests must name crossings old enough (see `Request
                                               age`_), so a read never meets the write of its row
framer back-pressure                           words wait, nothing is lost or repeated, requests wait
                                               at ``pkt_ready``
rate write and traffic                         see `Rate switch`_
reset in mid-transfer                          see `Resets`_
============================================== ==================================================

Request age
-----------

The age of a crossing is the number of ``clk_bx`` edges since it was sampled,
edges during ``rst_bx_n`` included. A request must name a crossing between 64 and 180 crossings old at the edge
where it is taken. The bound of 180 holds the age at the block's last map read
for the request to 233 or less, so that the row still holds crossing N and no
write of the same row can meet the read. It allows for a wait in the block of
up to 25 crossings (17 regions ahead of it at two words each, in ``lr``: the
decode stage, the request queue of 4 and the result queue of 12), 13
crossings for one rate switch, and 10 crossings of ``frm_ready`` low. The framer
must therefore hold ``frm_ready`` low for at most 16 core cycles in all while
a request is in the block, with at most one rate switch in that time.

Throughput and latency
----------------------

On an idle block, the first word of a region is on ``frm_data`` with
``frm_valid`` high at most 16 core edges after the edge that takes its request,
in both rate modes.

A stream is spread over the banks when the lower banks of any four consecutive
requests are all different, where the lower bank of a region that touches one
bank is that bank. With K of 2 or less, ``frm_ready`` high and a request offered
in every cycle, the block takes one request and sends one word per core cycle
on such a stream. The rate is measured as 1000 (R-1) / (t_R - t_1) regions per
thousand cycles, where t_i is the edge at which the word of region i is taken.

The same rate is also required on the repeated stream of seeds 100, 768, 1280
and 1792 with half-width 255 and offset 0, which reads bank 3 for two of every
four regions and so falls outside the definition. A looser definition (no bank
read for more than two regions of any four) admits streams that the bank
schedule serves at 0.5 regions per cycle, for example one-bank regions on banks
0 and 2 alternating with two-bank regions on banks 0 and 1 and banks 1 and 2.

Rate switch
-----------

A configuration write that changes the rate bit moves the core from one word
clock to the other. From the edge that takes the write, ``pkt_ready`` and
``frm_valid`` stay low for the next 16 core edges, of which at most 4 are edges
of the old clock. During this window the core clock stops for a few cycles and
then restarts on the new clock, and no phase of it is shorter than 3.6 ns. The
sender and the framer must move to the new clock inside the window. Packets and
words are neither lost nor repeated, and requests in flight complete with their
own K. A write that leaves the rate bit as it is has no such window.

Both ``clk_hr`` and ``clk_lr`` must run whenever ``rst_core_n`` is high.

Resets
------

Both resets assert asynchronously and are released synchronously inside the
block.

============== ============ ===================================================
reset          min. length  effect
============== ============ ===================================================
``rst_bx_n``   4 clk_bx     intake stops writing. Crossing counter cleared.
                            Writes resume at address 0 with the first
                            ``stub_bc0`` that the block takes. One sampled at
                            the third ``clk_bx`` edge after the release or later
                            is always taken, one at the first or second edge
                            may be ignored.
``rst_core_n`` 8 clk_lr     packet, queue, engine and output state cleared,
                            cone table and control word to reset values (K = 2,
                            hr, unlocked), core clock back to ``clk_hr``.
                            Regions in flight are lost.
============== ============ ===================================================

While ``rst_core_n`` is low, ``pkt_ready`` and ``frm_valid`` are low, no packet
is taken and the core clock is stopped. After the release the core restarts on
``clk_hr``, ``pkt_ready`` rises within 12 ``clk_hr`` cycles, and the neighbours
must use ``clk_hr`` until a rate write. A core reset alone leaves the map and
the intake running, so requests after it return the stored stubs. A crossing
reset alone leaves the core running. While ``stub_bc0`` keeps its orbit through
the reset, requests for crossings written before it return their stubs, unless
crossing N+1 counts as not written.

Derivative ``ssu512``
---------------------

The derivative ``ssu512`` keeps a map of 512 crossings. Its ports, clocks,
packets, registers, results, rate switch and resets are those of ``ssu``, and
every rule of this note holds for it, apart from the differences below.

=========================== ============================================ ============================================
item                        ``ssu``                                      ``ssu512``
=========================== ============================================ ============================================
map                         256 crossings                                512 crossings
map address of a crossing   crossing number mod 256                      crossing number mod 512
last lap of an orbit        ends at address 235, followed by address 0   ends at address 491, followed by address 0
request bits 7:0            crossing field N, bits 7:0                   crossing field N, bits 7:0
request bit 25              reserved, ignored                            crossing field N, bit 8
request bits 29:26          reserved, ignored                            reserved, ignored
``orbit_last`` (bit 24)     N is crossing 3,563 of its orbit, at         N is crossing 3,563 of its orbit, at
                            address 235                                  address 491
crossing N+1                address 0 with ``orbit_last``, else          address 0 with ``orbit_last``, else
                            (N+1) mod 256                                (N+1) mod 512
output tag (bits 39:32)     crossing field N                             N[7:0], the request's bits 7:0
request age when taken      64 to 180 crossings                          64 to 436 crossings
age at the last map read    233 or less                                  489 or less
=========================== ============================================ ============================================

The crossing field N of ``ssu512`` is {packet bit 25, packet bits 7:0}, the map
address of the named crossing. The region result is that of section `Region
result`_ with this N, and crossing N+1 as in the table. In the output word only
bits 7:0 of N appear.

Request ages in ``ssu512``
~~~~~~~~~~~~~~~~~~~~~~~~~~

A request must name a crossing between 64 and 436 crossings old at the edge where
it is taken. With the allowances of section `Request age`_ (a wait in the block of
up to 25 crossings, 13 for one rate switch and 10 for ``frm_ready`` low), this holds
the age at the block's last map read for the request to 489 or less. The row of a
crossing is written again at its age of 494 at the soonest, when the crossing lies
on the last lap of an orbit, so the row still holds crossing N and no write of
that row meets the read. The framer's rule is unchanged: ``frm_ready`` low for at
most 16 core cycles in all while a request is in the block, with at most one rate
switch in that time.

Where requests meet in ``ssu512``
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The cases of section `Where requests meet`_ hold, and the map of 512 adds these:

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - case
     - outcome
   * - two requests for crossings 256 apart (fields N and N + 256 mod 512)
     - different rows: each request gets the stubs of its own crossings N and N+1,
       and both results carry the same tag. Results leave in request order, which
       tells them apart
   * - request for the last crossing of an orbit, with ``orbit_last`` set (N = 491)
     - crossing N+1 is read at address 0, the first crossing of the next orbit
   * - request for address 511 without ``orbit_last``
     - crossing N+1 is read at address 0, which in a full lap holds the next crossing
   * - request with bit 25 clear from a host written for ``ssu``
     - it names address N[7:0], which is the intended crossing only when bit 8 of
       that crossing's address is 0, so a host must write that bit there
