r04: first full sign-off
========================

The first routed layout (flow of commit d6e35ff, RTL of commit 448d6c8) went
through ``signoff run signoff/ssu.toml`` whole: 24 checks passed, among them
slack in every mode and corner, DRC, LVS, antennas, routing and IR drop, and six
failed.

::

    FAIL  bench        17 of 18 items passed
            fail clock/clk_scan: period_ns is null; the runs applied 50.0 ns
    FAIL  crossings    2 of 4 items passed
            fail unlisted/hr: 11 crossings with no [[crossing]] entry: rst_bx_n
            (asynchronous) to u_reset_sync_bx.stage2_q (clk_bx), ...
    FAIL  electrical   27 of 28 items passed
            fail port_buffers: 39 ports meet logic with no buffer or pad between:
            frm_valid, pkt_data[0], pkt_data[10], pkt_data[11], pkt_data[12] and 34 more
    FAIL  equiv        4 of 6 items passed
            fail outputs: 8 of 178 outputs differ from the synthesised netlist: scan_out[0], ...
    FAIL  rtl          4 of 6 items passed
    ERROR record       runs/signoff.csv has no row for ssu

Causes and fixes:

* The testbench had just gained a test-mode phase on ``clk_scan`` (to catch a
  surviving mutant), and design.json still gave that clock no period. It now
  gives 50 ns.
* The crossings of the clock mux (rate bit and interlock) and the two reset
  pins had no entry. They are listed as a synchroniser and two reset schemes.
* The packet port, ``frm_valid`` and five scan ports met logic directly. The
  flow now buffers every switching port before repair.
* Scan is added after synthesis, so equivalence compared the scan paths too.
  The scan ports and ``scan_en`` are now under ``[[inserted]]``.
* The IR drop, fed over every TopMetal1 pin shape, read 0.07%. The feed points
  are now where two assumed chip TopMetal2 straps cross the block's stripes.

The clock-figure check on this layout gave core skew 0.252 ns, clk_bx 0.224 ns,
insertion at most 2.005 ns and 15 ps between hr and lr at the ``frm_*``
registers.
