LEIPZIG-SSU integration notes
=============================

The block ``ssu`` is a flat strip between the pixel array and the uplink framer,
with eight SRAM macros along its south edge. Its die is 1,960.8 x 1,236.06 um
(1.6:1, long east to west), as built in run r06. The ports are defined in LEIPZIG-SSU interface, and these notes give what
the chip top has to provide and what it receives.

Clocks
------

=========== ========== ==========================================================
clock       frequency  must run
=========== ========== ==========================================================
clk_bx      40.08 MHz  whenever stubs are stored or hits pass, and during a bx reset
clk_hr      137.5 MHz  whenever ``rst_core_n`` is high, and during a core reset
clk_lr      68.75 MHz  whenever ``rst_core_n`` is high, and during a core reset
clk_scan    20 MHz     in ``test_mode`` only
=========== ========== ==========================================================

The word clock that the core does not use must run too, because the clock mux
synchronizes its select into both. After a core reset the core runs on
``clk_hr``, and the packet sender and the framer must use ``clk_hr`` until a
rate write selects ``clk_lr``.

The block's SDC creates the clocks on their ports and places no generated clock
on the mux. The core insertion delay is held to 2.7 ns from the pin through the
mux, and the clock latency at the ``frm_*`` registers differs by at most 150 ps
between ``hr`` and ``lr``, so the framer can time that port on the same
sources. On the routed layout of run r06 the insertion delay is at most 1.935 ns
and the difference 9 ps at the slow corner and 4 ps at the fast one.

Rate switch
-----------

A configuration write that changes the rate bit opens a window of 16 core edges
from the edge that takes it, of which at most 4 are edges of the old clock.
``pkt_ready`` and ``frm_valid`` stay low throughout, and the sender and the
framer must move to the new clock inside the window. The core clock stops for a
few cycles and restarts on the new clock with no phase shorter than 3.6 ns, and
the switch completes within eight ``clk_lr`` cycles. That is requirement 8. Its
simulation on the synthesized netlist (``make check-req8``) gives a shortest
phase of 3.621 ns and switches of at most 5.49 ``clk_lr`` cycles, and on the
routed netlist 3.601 ns at the slow corner and 3.622 ns at the fast one. A core reset
stops the core clock until the mux restarts it on ``clk_hr`` after the release.

Requests and the crossing number
--------------------------------

``stub_bc0`` is sampled with ``stub_in`` on ``clk_bx`` and has the same input
budget (11 ns). It must be high on crossing 0 of every orbit, every 3,564
crossings. After ``rst_bx_n`` the block writes nothing until the first
``stub_bc0``, so up to one orbit (about 89 us) of crossings count as not
written.

The chip top must keep three rules, which the block cannot check:

* Bit 24 of a request (``orbit_last``) is set when the named crossing is the
  last of its orbit (number 3,563). The block then reads crossing N+1 at map
  address 0.
* A request names a crossing 64 to 180 crossings old at the edge that takes
  it. This keeps the age at the block's last map read to 233 or less, so the
  row still holds that crossing.
* While a request is in the block, ``frm_ready`` is low for at most 16 core
  cycles in all, with at most one rate switch in that time.

Outside these rules the stubs returned for a request are not specified.

Hit bus
-------

The 128-bit hit bus enters as ``hit_in`` on the west edge and leaves as
``hit_out`` on the east edge two ``clk_bx`` cycles later. The two register
stages belong to the neighbours. They have no reset, and neither block reset
touches them. In ``test_mode`` they sit in scan chains 0 and 1 on ``clk_scan``,
so the bus does not pass through.

Resets
------

Both resets assert asynchronously and are released synchronously inside the
block. The lengths below are counted in cycles of running clocks, since the
macro port enables are cleared synchronously.

============== =============== ===================================================
reset          minimum length  notes
============== =============== ===================================================
``rst_bx_n``   4 ``clk_bx``    writes resume at the first ``stub_bc0`` after release
``rst_core_n`` 8 ``clk_lr``    ``pkt_ready`` rises within 8 core cycles of release
============== =============== ===================================================

Each reset alone leaves the other side running. Requests for crossings written
before a bx reset still return their stubs.

Pins
----

====== ============================================== ================
side   ports                                          layers
====== ============================================== ================
west   ``stub_in``, ``stub_bc0``, ``hit_in``          Metal3, Metal5
east   ``hit_out``, ``frm_data``, ``frm_valid``,      Metal3, Metal5
       ``frm_ready``
north  ``pkt_*``, clocks, resets, ``test_mode``,      Metal2, Metal4
       ``scan_en``, ``scan_in``, ``scan_out``
south  none
====== ============================================== ================

The port budgets of each mode's SDC are:

=============================================== ===========================================
ports                                           budget
=============================================== ===========================================
``stub_in``, ``stub_bc0``                       input 11 ns
``hit_in``, ``hit_out``                         50% of ``clk_bx``, in and out
``pkt_data``, ``pkt_valid``, ``frm_ready``      input 45% of the core period
``pkt_ready``, ``frm_data``, ``frm_valid``      output 40% of the core period
``scan_in``, ``scan_out`` (``shift``)           40% of ``clk_scan``
``rst_bx_n``, ``rst_core_n``                    asynchronous, bounded at 7 ns (max. delay)
=============================================== ===========================================

The west edge carries 257 pins and the east edge 170, both on the north half
of the edge level with the hit bus, and the north edge about 60. The clock pins sit at the centre of the north edge with ``clk_hr`` next to
``clk_lr``. Budgets count from the mean clock arrival at the port registers.
The SDC models every input as driven by ``sg13g2_buf_2`` (clocks by
``sg13g2_buf_8``) and every output as loaded with 20 fF. Exact pin positions
are in the pin order file of the hand-off.

Power
-----

The block's supply and ground pins are its TopMetal1 stripes, which run
north-south over the whole block, macros included: 26 for VDD and 26 for VSS,
2.2 um wide at a pitch of 75.6 um (VDD from x = 55.44 um, VSS from x = 17.64
um). Nothing is drawn on TopMetal2. The chip's TopMetal2 straps cross the
stripes and feed the block there. The block's IR-drop analysis assumes one
east-west strap of each net at y = 150 um and one at y = 1,050 um, and places
its sources at their crossings with the stripes (signoff/ssu.power.toml, made
by flow/power_sources.py). With that feed the static drop is 0.235% on VDD and
0.220% on VSS on the workload's 64.0 mW (run r06). The 3% per rail is the
block's share of the chip's budget, and the drop in the chip's own grid comes
on top. Straps placed elsewhere change the figure, so their positions must be
agreed with the chip top and the analysis repeated.

Hand-off views
--------------

============== ==============================================================
view           contents
============== ==============================================================
GDS            full layout, merged with the standard-cell and SRAM layouts
LEF            abstract with pins, the TopMetal1 supply stripes and blockages
Liberty        timing abstract, one per corner (slow 1.08 V 125 C, fast 1.32 V -40 C)
netlist        final gate-level netlist
SPEF           extracted parasitics, one per corner
SDC            one per mode: ``hr``, ``lr``, ``shift``
pin order      side, layer and position of every pin
timing summary setup and hold per mode and corner, port budgets, clock figures
============== ==============================================================

``make handoff pins`` builds the LEF, Liberty, SPEF, netlist, SDC and pin order
files in build/ssu/views/ from a clean checkout, running the flow from synthesis
to the routed layout where needed, and ``make signoff`` adds the GDS, the full
sign-off run and the timing summary (build/ssu/views/ssu_timing.txt). The views
of run r06 were built this way. The SDC of each mode in the hand-off is the
one the layout tool writes out; the source constraints are in constraints/.
