r12: release 2.0, revision C from a clean checkout
==================================================

Commit 8af96be was cloned into an empty folder, with a plain empty build
folder, and built and signed off, then run with the release bars:

::

    make signoff                                      45 min 49 s
    signoff run signoff/ssu.toml --release            6 min 44 s, out build/signoff/release

``make signoff`` rebuilt the block from synthesis to GDS and its hand-off folder,
proved the placed netlist equal to the RTL, ran the sign-off command on the
workload (signoff/ssu.toml) and on its idle window (signoff/ssu_idle.toml), then
every own check and analysis. The final DEF hashes to sha256 d270443f2a8a...,
the same as the layout of commit e3d4f65 in r11. From its log:

::

    equiv: PASS ... equals the RTL: RTL to synthesis EQUIVALENT (exit 0), synthesis to placed EQUIVALENT (exit 0)
    PASS  drc          3 of 3 items passed, 924 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS ssu: 30 passed; not applicable: frozen, rebuilt, levels, faults
    PASS  power        5 of 5 items passed, 183 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS ssu_idle: 30 passed; not applicable: frozen, rebuilt, levels, faults
    signoff: 0 steps failed

The release bars, which also compare the locked limits:

::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  slack        60 of 60 items passed, 110 s
    PASS  drc          3 of 3 items passed, 399 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    figures: ... synth_cells=20621 ... power_mw=53.217 period_ns=7.272 setup_slack_ns=0.47976 hold_slack_ns=0.071174 ...
    SIGNOFF PASS ssu: 30 passed; not applicable: frozen, rebuilt, levels, faults

``signoff run signoff/ssu_idle.toml --release`` passed as well (6 min 42 s,
``SIGNOFF PASS ssu_idle: 30 passed``, power_mw=22.855).

The extra DRC rules that the release bars leave out ran, and passed, in both
sign-off runs of ``make signoff``. The final GDS hashes to sha256
f58a1233443d19bc..., and the power comparison equals the one of the development
build byte for byte.

Own checks of ``make signoff``
------------------------------

=================================== =================================================
check                               result
=================================== =================================================
check-req8 (synthesized)            56 passed, shortest phase 3.614 ns, 5.49 clk_lr
check-req8-routed, slow and fast    56 and 56 passed, 3.604 ns and 3.626 ns
check-xstate                        4 passed
check-scan                          8 chains flushed (330, 331, 653, 654 x 5)
check-sram-inputs                   301 registers, none with a live reset
check-floorplan                     30 passed, starting utilization 51.15%
check-clock-tree                    26 passed, skew 0.224 / 0.144 ns, insertion
                                    2.180 ns, hr/lr latency 23 / 9 ps
check-clock-phases                  8 passed, shortest gated phase 3.6034 ns at
                                    ``u_packer.queue_stubs_q[717]`` (hr, slow)
check-pins, check-pins-bad          485 pins on the frozen order; a moved pin fails
check-handoff                       15 passed, 22 views
check-gates                         12 runs passed, 48 gates beside 4 engine gates,
                                    0 loads missed, 0 registers unlike their shadow
enable-duty                         2,209 core edges, 207 in the idle window
check-antenna-strict                0 markers in 31 rules; its 4 bad cases as expected
ir-maps, power-summary,             written: 0.240% / 0.240%, 53.22 mW; the
power-compare, scan-figures         comparison below; 4,584 flops on the chains
picture-units, picture-final        written
=================================== =================================================

Release 1.1 against release 2.0
-------------------------------

Release 1.1's figures are those of r09 on its layout (DEF sha256 227ef2b6), its
power on the idle window that of r10; release 2.0's are from this run.

==================================== ============== ==============
figure                               release 1.1    release 2.0
==================================== ============== ==============
setup slack, hr, slow / typ / fast   0.929 / 2.013  0.480 / 1.854
(ns)                                 / 2.647        / 2.535
setup slack, lr, slow / typ / fast   4.368 / 5.400  4.132 / 5.256
                                     / 5.952        / 5.856
setup slack, shift, slow / typ /     1.486 / 3.661  1.948 / 3.868
fast                                 / 4.906        / 4.982
hold slack, hr, slow / typ / fast    0.164 / 0.180  0.214 / 0.163
                                     / 0.083        / 0.071
hold slack, lr, slow / typ / fast    0.164 / 0.180  0.214 / 0.163
                                     / 0.083        / 0.071
hold slack, shift, slow / typ /      0.325 / 0.188  0.325 / 0.188
fast                                 / 0.105        / 0.105
clock skew, core / clk_bx, hr slow   0.271 / 0.207  0.224 / 0.144
(ns, ``check-clock-tree``)
insertion delay, core, hr slow (ns)  1.968          2.180
core latency at ``frm_*``, lr - hr,  9 / 5          23 / 9
slow / fast (ps)
requirement 8, synthesized (ns)      3.621          3.614
requirement 8, routed, slow / fast   3.613 / 3.624  3.604 / 3.626
(ns)
shortest phase at gated flops, hr,   3.618 (engine  3.603
slow, timer (ns)                     gates only)
shortest phase at ungated flops,     3.605          3.608
hr, slow, timer (ns)
starting utilization                 51.85%         51.15%
cells, synthesized / placed          22,389 / -     20,621 / 27,157
standard-cell area, final (um2)      523,950        510,955
clock gates of registers             4              52
power, workload (mW)                 66.653         53.217
power, idle window (mW)              39.534         22.855
==================================== ============== ==============

The setup slack in ``hr`` at the slow corner fell from 0.929 to 0.480 ns. Its
worst path now runs from the port ``frm_ready`` to ``u_packer.filled_q[3]``: the
core clock reaches the port registers 0.226 ns later than in release 1.0, and
the input budget counts from that arrival.

Power by unit, mW, from ``make power-compare``:

======================= ============ ============ ============ ============
unit                    workload                  idle window
----------------------- ------------------------- -------------------------
\                       release 1.1  release 2.0  release 1.1  release 2.0
======================= ============ ============ ============ ============
hit pipe                       1.262        1.274        1.263        1.276
intake                         1.605        1.612        1.572        1.578
banks, logic                   2.511        2.567        1.877        1.884
banks, SRAM macros            23.364       23.364       10.891       10.891
packet receiver                0.413        0.451        0.311        0.338
cone table                     4.710        1.549        4.574        0.001
dispatch                       1.596        0.877        1.200        0.131
scheduler                      2.358        2.395        1.612        1.600
engines                        9.282        9.240        0.003        0.003
packer                         6.396        2.004        5.625        0.345
reset synchronizers            0.015        0.015        0.016        0.016
clock muxes                    0.116        0.113        0.117        0.114
clock tree                    12.576        7.126       10.127        4.233
clock gates and enables        0.067        0.248        0.008        0.107
spare cells                    0.213        0.212        0.214        0.214
port buffers                   0.168        0.169        0.123        0.124
total                         66.653       53.217       39.534       22.855
======================= ============ ============ ============ ============

Power by kind, mW:

======================= ============ ============ ============ ============
kind                    workload                  idle window
----------------------- ------------------------- -------------------------
\                       release 1.1  release 2.0  release 1.1  release 2.0
======================= ============ ============ ============ ============
clock tree                    12.607        7.180       10.159        4.261
clock gates                    0.021        0.135        0.008        0.107
registers                     25.367       17.128       17.152        6.229
combinational                  5.294        5.410        1.324        1.366
SRAM macros                   23.364       23.364       10.891       10.891
total                         66.653       53.217       39.534       22.855
======================= ============ ============ ============ ============

By part, from the sign-off's own figures: on the workload internal power fell
from 54.878 to 43.384 mW and switching power from 11.767 to 9.825 mW, on the
idle window from 33.770 to 19.280 mW and from 5.756 to 3.567 mW; leakage stays
at 0.008 mW. The full tables, with each kind split by part and the clock
network charged to the units it clocks, are in build/power/power_compare.txt.

The workload draws 13.44 mW less, 20%: 5.43 mW less in the clock tree and
8.24 mW less in the registers, while the gates themselves add 0.11 mW. By unit,
the cone table's and the packer's cells draw 7.55 mW less between them. On the idle window the draw falls by 16.68 mW,
42%, to 22.86 mW, of which the SRAM macros take 10.89 mW for the map writes; the
cone table is down to 1 uW and the packer to 0.35 mW.

Not run: the stricter DRC of the hand-off GDS against the physical netlist
outside the sign-off, and the IR cases of other strap positions on this layout.
