#!/usr/bin/env python3
"""Helpers of the root buffer trial: root, bench, first, trace, figures and sweep."""
import pathlib
import re
import sys

CORE_DRIVER = r"\u_scan_mux_core.u_drive"

INSTANCE = re.compile(r"^\s*(sg13g2_\w+|RM_\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[\w\[\]]+)\s*\)")
TIMING_CHECK = re.compile(r"timing check.*")
UNKNOWN_LEVEL = re.compile(r"^ERROR (\S+) ns: (.* is [^01])$", re.M)
ANONYMOUS = re.compile(r"^dut\.(_\d+_|net\d+|clknet_\S+|clkload\d+|hold\d+)$")


def fail(message):
    print(f"root buffer: FAIL, {message}")
    sys.exit(1)


def read_log(path):
    return pathlib.Path(path).read_text(errors="replace")


# CORE TREE ROOT
# The root is the one cell on the net that the core scan mux drives.
def root(netlist):
    text = pathlib.Path(netlist).read_text()
    cells = []
    for master, name, pins in INSTANCE.findall(text):
        cells.append((master, name, {pin: net.strip() for pin, net in CONNECTION.findall(pins)}))
    drivers = [pins["Y"] for master, name, pins in cells if name == CORE_DRIVER]
    if len(drivers) != 1:
        fail(f"no {CORE_DRIVER} in {netlist}")
    loads = [(master, name) for master, name, pins in cells
             if name != CORE_DRIVER and drivers[0] in pins.values()]
    if len(loads) != 1:
        fail(f"{len(loads)} cells on the core root net {drivers[0]}, where one was expected")
    print(f"ROOT {loads[0][1]} {loads[0][0]} net {drivers[0]}")


# BENCH VARIANT
# The check's testbench with the drive delay taken from +DRIVE_DELAY, the reference
# edge moved from the scan mux output to the clock pin of packet_valid_q by
# +DRIVE_AT_PORT, and a waveform of the top level up to +VCD_UNTIL by +VCD.
def substitute(text, old, new):
    if text.count(old) != 1:
        fail(f"the testbench has {text.count(old)} copies of: {old.strip()}")
    return text.replace(old, new)


def bench(source, target):
    text = pathlib.Path(source).read_text()
    text = substitute(
        text,
        "  localparam real DRIVE_DELAY = 0.5;        // inputs change this long after a core edge\n",
        "  real DRIVE_DELAY = 0.5;\n"
        "  bit  drive_at_port = 1'b0;\n")
    text = substitute(
        text,
        "  // PACKETS\n",
        "  // DRIVE TIMING\n"
        "  wire port_clock = dut.\\u_pkt_rx.packet_valid_q$_DFF_PN0_ .CLK;\n"
        "  real port_arrival_min = 1.0e9;\n"
        "  real port_arrival_max = 0.0;\n"
        "  real core_edge_at = 0.0;\n"
        "  initial begin\n"
        "    if ($value$plusargs(\"DRIVE_DELAY=%f\", DRIVE_DELAY)) ;\n"
        "    drive_at_port = $test$plusargs(\"DRIVE_AT_PORT\");\n"
        "    $display(\"DRIVE delay %0.3f ns after %s\", DRIVE_DELAY,\n"
        "             drive_at_port ? \"the clock at packet_valid_q\" : \"the scan mux output\");\n"
        "  end\n"
        "  always @(posedge core) core_edge_at = $realtime;\n"
        "  always @(posedge port_clock) begin\n"
        "    if (armed) begin\n"
        "      if ($realtime - core_edge_at < port_arrival_min) port_arrival_min = $realtime - core_edge_at;\n"
        "      if ($realtime - core_edge_at > port_arrival_max) port_arrival_max = $realtime - core_edge_at;\n"
        "    end\n"
        "  end\n"
        "\n"
        "  task automatic drive_wait();\n"
        "    if (drive_at_port) @(posedge port_clock);\n"
        "    #(DRIVE_DELAY);\n"
        "  endtask\n"
        "\n"
        "  // WAVEFORM\n"
        "  string vcd_file;\n"
        "  real vcd_until;\n"
        "  initial begin\n"
        "    if ($value$plusargs(\"VCD=%s\", vcd_file)) begin\n"
        "      if (!$value$plusargs(\"VCD_UNTIL=%f\", vcd_until)) vcd_until = 1000.0;\n"
        "      $dumpfile(vcd_file);\n"
        "      $dumpvars(1, tb_rate_switch);\n"
        "      $dumpvars(1, dut);\n"
        "      #(vcd_until);\n"
        "      $dumpoff;\n"
        "    end\n"
        "  end\n"
        "\n"
        "  // PACKETS\n")
    text = substitute(
        text,
        "    @(posedge core);\n    #(DRIVE_DELAY);\n    pkt_data = word;\n",
        "    @(posedge core);\n    drive_wait();\n    pkt_data = word;\n")
    text = substitute(
        text,
        "    taken_at = $realtime;\n    #(DRIVE_DELAY);\n",
        "    taken_at = $realtime;\n    drive_wait();\n")
    text = substitute(
        text,
        "    $display(\"SUMMARY offset",
        "    $display(\"DRIVE clock at packet_valid_q %0.4f to %0.4f ns after the scan mux output\",\n"
        "             port_arrival_min, port_arrival_max);\n"
        "    $display(\"SUMMARY offset")
    pathlib.Path(target).write_text(text)
    print(f"BENCH written {target}")


# FIRST FAULTS OF A RUN
# The first timing check that fired and the first unknown level that the monitor saw,
# in the order of the log, and the end of a waveform 20 ns after that level.
def first(log):
    text = read_log(log)
    check = TIMING_CHECK.search(text)
    print(f"FIRST {check.group(0) if check else 'timing check: none fired'}")
    unknown = UNKNOWN_LEVEL.search(text)
    if unknown:
        print(f"FIRST unknown level at {unknown.group(1)} ns: {unknown.group(2)}")
        print(f"UNTIL {float(unknown.group(1)) + 20.0:.0f}")
    else:
        print("FIRST unknown level: none")
        print("UNTIL 1000")


# FIRST UNKNOWN
# Reads a VCD and lists, in time order, the first change to X or Z of every signal
# after the given time, with the last change before it. Unnamed nets are left out
# unless they come first.
def trace(vcd, after, count):
    after_ps = float(after) * 1000.0
    scale = {"s": 1e12, "ms": 1e9, "us": 1e6, "ns": 1e3, "ps": 1.0, "fs": 1e-3}
    names = {}
    scope = []
    timescale_ps = None
    timescale_text = ""
    first_unknown = {}
    last_change = {}
    time_ps = 0.0
    header = True
    with open(vcd, errors="replace") as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if header:
                if words[0] == "$timescale" or (timescale_text == "open"):
                    unit = "".join(w for w in words if w not in ("$timescale", "$end"))
                    timescale_text = "open" if not unit else unit
                    if unit:
                        match = re.match(r"(\d+)(s|ms|us|ns|ps|fs)$", unit)
                        timescale_ps = int(match.group(1)) * scale[match.group(2)]
                elif words[0] == "$scope":
                    scope.append(words[2])
                elif words[0] == "$upscope":
                    scope.pop()
                elif words[0] == "$var":
                    names.setdefault(words[3], []).append(".".join(scope[1:] + [" ".join(words[4:-1])]))
                elif words[0] == "$enddefinitions":
                    header = False
                continue
            head = words[0]
            if head == "$dumpoff":
                break
            if head[0] == "#":
                time_ps = int(head[1:]) * timescale_ps
                continue
            if head[0] in "bBrR":
                value, code = head[1:], words[1]
            elif head[0] in "01xXzZ":
                value, code = head[0], head[1:]
            else:
                continue
            if any(c in "xXzZ" for c in value) and time_ps > after_ps and code not in first_unknown:
                first_unknown[code] = (time_ps, last_change.get(code))
            last_change[code] = (time_ps, value)
    if timescale_ps is None:
        fail(f"no timescale in {vcd}")
    ranked = sorted(first_unknown.items(), key=lambda item: item[1][0])
    if not ranked:
        print(f"TRACE no unknown level after {after} ns")
        return
    shown = 0
    for index, (code, (at, before)) in enumerate(ranked):
        name = " = ".join(names[code])
        if index > 0 and ANONYMOUS.match(names[code][0]):
            continue
        before_text = f"was {before[1]} from {before[0] / 1000:.3f} ns" if before else "never known"
        print(f"TRACE {at / 1000:.3f} ns {name} unknown, {before_text}")
        shown += 1
        if shown >= int(count):
            break


# FIGURES OF A SET OF RUNS
def figures(folder):
    logs = sorted(pathlib.Path(folder).glob("run_*.log"))
    if not logs:
        fail(f"no runs in {folder}")
    passed = failed = checks = unknown = 0
    lows = {}
    highs = {}
    arrivals = []
    for log in logs:
        text = read_log(log)
        closing = re.search(r"^rate switch at offset \S+: (\d+) passed, (\d+) failed$", text, re.M)
        if closing:
            passed += int(closing.group(1))
            failed += int(closing.group(2))
        else:
            failed += 1
        checks += len(TIMING_CHECK.findall(text))
        unknown += len(UNKNOWN_LEVEL.findall(text))
        for probe, high, low in re.findall(r"^PHASES (.*): shortest high (\S+) ns, shortest low (\S+) ns$", text, re.M):
            highs[probe] = min(highs.get(probe, 1e9), float(high))
            lows[probe] = min(lows.get(probe, 1e9), float(low))
        arrivals += [float(a) for a in re.findall(r"^DRIVE clock at packet_valid_q (\S+) to", text, re.M)]
        arrivals += [float(a) for a in re.findall(r"^DRIVE clock at packet_valid_q \S+ to (\S+) ns", text, re.M)]
    print(f"checks {passed} passed, {failed} failed; {checks} timing checks fired; {unknown} unknown levels")
    for probe in lows:
        print(f"phase {probe}: high {highs[probe]:.4f} ns, low {lows[probe]:.4f} ns")
    if arrivals and min(arrivals) < 1e8:
        print(f"clock at packet_valid_q {min(arrivals):.3f} to {max(arrivals):.3f} ns after the scan mux output")


# DRIVE DELAY SWEEP
# A delay is clean when no timing check fires, no level is unknown and every switch
# passes; the phase check is left out, since it does not depend on the stimulus.
def sweep(folder):
    results = []
    for log in pathlib.Path(folder).glob("delay_*.log"):
        delay = float(log.stem.split("_", 1)[1])
        text = read_log(log)
        complete = re.search(r"^rate switch at offset", text, re.M) is not None
        switches = re.findall(r"^CHECK switch \d+ to \w+ (PASS|FAIL)", text, re.M)
        clean = (complete and len(switches) == 6 and "FAIL" not in switches
                 and not TIMING_CHECK.search(text) and not UNKNOWN_LEVEL.search(text))
        results.append((delay, clean))
    if not results:
        fail(f"no runs in {folder}")
    results.sort()
    print("delays " + " ".join(f"{delay:.2f}{'' if clean else '!'}" for delay, clean in results))
    faults = [delay for delay, clean in results if not clean]
    if not faults:
        print("clean at every delay")
    else:
        print(f"last fault at {max(faults):.2f} ns, clean above it up to {results[-1][0]:.2f} ns")


if __name__ == "__main__":
    commands = {"root": (root, 1), "bench": (bench, 2), "first": (first, 1), "trace": (trace, 3),
                "figures": (figures, 1), "sweep": (sweep, 1)}
    if len(sys.argv) < 2 or sys.argv[1] not in commands or len(sys.argv) != commands[sys.argv[1]][1] + 2:
        print("usage: root_buffer.py root NETLIST | bench SOURCE TARGET | first LOG | trace VCD AFTER_NS COUNT"
              " | figures FOLDER | sweep FOLDER")
        sys.exit(2)
    commands[sys.argv[1]][0](*sys.argv[2:])
