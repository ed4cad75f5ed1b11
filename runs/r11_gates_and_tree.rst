r11: clock gates, their tree and the clock phases
=================================================

The gated RTL (commit f5c04fa: 32 cone-entry, 12 result-queue and 4
request-queue gates) was taken through the flow five times while its clock tree
was settled. Each step was judged on the routed layout with ``signoff run
signoff/ssu.toml --only size,placement,power,slack,clocks,electrical``, the idle
configuration with ``--only power``, ``check-clock-phases``, the requirement 8
checks and ``check-clock-tree``. The flow reaches GDS from placement in under two
minutes on 8 threads, so each step was a whole layout.

First gated layout
------------------

Synthesis gave 20,566 cells against the baseline's 22,397, and the starting
utilization fell from 51.85% to 51.15%, inside 52 +- 1%, so the outline stands.
Global route again left one edge one track over the adjusted Metal3 capacity,
with free tracks on it (the third such stop, see r10), and the route stage now
lets such edges pass up to 4 tracks. The layout routed with no violation.

::

    figures: synth_cells=20558 cell_area_um2=5.1325e+05 power_mw=53.534 setup_slack_ns=0.84084 hold_slack_ns=0.080326
    ssu_idle: figures: power_mw=23.224

Both power goals were met at the first attempt. Every gate drove one
``sg13g2_buf_8``, the root buffer that the tree builder put behind it. The
phase report found the engine gates' flops at 3.604 ns (high phase, hr, slow,
late arrivals with the 5% derate), 4 ps above the limit:

::

    u_clk_mux.u_gate_hr.u_cell/GCLK       sg13g2_slgcp_1   f-r 3.6013
    u_scan_mux_core.u_drive/Y             sg13g2_inv_4     f-r 3.6615
    clkbuf_leaf_2__00519_/X               sg13g2_buf_16    f-r 3.6562
    g_engine[3].u_clk_gate.u_cell/GCLK    sg13g2_slgcp_1   f-r 3.6191
    clkbuf_0__00532_/X                    sg13g2_buf_8     f-r 3.6067
    clkbuf_leaf_14__00532_/Y              sg13g2_inv_4     f-r 3.6041

The gate cell took 37 ps of high phase and the buffer after it 12 ps more: the
gate rises slower than it falls the more it drives (17 ps at 1 fF, 32 ps at
23 fF in its slow Liberty), and its slow rising edge delays the rise through the
buffer. The routed requirement 8 check failed outright (0 of 56): its packets
changed 0.5 ns after the scan mux output, the packet register's clock arrived
later than that on this tree, two of its flops saw a setup miss and the rate bit
went unknown. The packets now change 0.5 ns after the clock at the packet port's
registers, from which the port budgets count.

Gate output stage, pins and spare clocks
----------------------------------------

- A ``sg13g2_buf_2`` behind each gate, the smallest input a stage offers, raised
  the shortest gated phase to 3.620 ns (a trial layout, extracted parasitics).
- The pin placer had put 298 of the 485 pins elsewhere than in release 1.1,
  since it follows the cells. The pins are now placed from release 1.1's pin
  order (flow/pin_order.csv), and ``check-pins`` holds every layout to it.
- The sign-off then failed ``clocks``: ``slew/hr/typ_1p20V_25C: 248.07 ps (at
  most 150), spare_10_11/CLK; 5 of 4642 pins over``. The spare flops were hung
  on the nearest ungated leaf after the build, and with the packer's flops
  behind the queue gates the nearest one for the north band's spares was
  400 um away. They now join the core or clk_bx tree root before the build
  (34 and 10), so the builder gives them leaves nearby: 60 ps.

Phase split between gated and ungated flops
-------------------------------------------

With those fixes the gated flops stood at 3.616 ns, but the phase report also
showed the ungated flops' shortest low phase at 3.594 ns (3.596 ns without the
derate, at ``g_bank[1].u_bank.rd_data[63]``). The clock leaves the scan mux with
the high phase 18 ps wider than the low, and the lightly loaded ``sg13g2_buf_16``
and ``_8`` of the trunk to the bank channels widened it by 22 ps more. The gated
flops need the wide high phase and the ungated flops the low one, so the split
was moved at the scan mux and the trunk was left to the builder. Four trial
layouts, each from the same placement:

========================================== =============== ===============
change                                     gated, high     ungated, low
========================================== =============== ===============
none (scan mux inverters inv_4, inv_4)     3.616           3.594
tree of inverters only                     3.611           3.587
tree without ``buf_8`` and ``buf_16``      3.566           3.583
tree root driver ``inv_2``                 3.614           3.597
both scan mux inverters ``inv_2``          3.612           3.608
========================================== =============== ===============

The last was taken. It failed the requirement 8 run on the synthesized netlist,
whose gated flops fell to 3.599 ns: that run gives every gated net the 30 fF of a
tree root, and with the stage added only in layout the gate cell itself carried
it. The stage is now part of ``ssu_clk_gate`` (the clock mux's gates have none),
so the synthesized netlist holds it and the run cuts the nets behind it.

Layout of commit e3d4f65
------------------------

::

    figures: synth_cells=20621 cell_area_um2=5.1095e+05 power_mw=53.217 period_ns=7.272 setup_slack_ns=0.47976 hold_slack_ns=0.071174
    PASS  clocks       21 of 21 items passed
    ssu_idle: figures: power_mw=22.855
    check-req8: FIGURE shortest_phase_ns 3.6140, 56 passed, 0 failed
    check-req8-routed: slow 3.6040, fast 3.6260, 56 passed each
    check-clock-tree: skew 0.224 ns core, 0.144 ns clk_bx; insertion 2.180 ns; hr/lr at frm_* 23 ps; 26 passed

Phases at the flops, hr, late arrivals with the 5% derate (ns):

=================== ======= ====== =============== ===============
group               gates   flops  slow high/low   fast high/low
=================== ======= ====== =============== ===============
engine              4       1,404  3.614 / 3.642   3.627 / 3.638
cone entry          32      768    3.610 / 3.627   3.629 / 3.631
request-queue entry 4       180    3.612 / 3.658   3.629 / 3.642
result-queue entry  12      888    3.603 / 3.639   3.624 / 3.636
ungated             -       717    3.610 / 3.608   3.631 / 3.620
=================== ======= ====== =============== ===============

Every phase is above 3.6 ns, by 3 ps at the worst gated flop. The margin is
thin because the gates and the trunk's buffers move the phases by as much as
the limit leaves, and the tree builder places them anew with every layout.

Not judged here: DRC, LVS and the bench on the netlists, which the full sign-off
of the release run covers.
