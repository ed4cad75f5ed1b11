#!/usr/bin/env python3
"""Judge the core-clock phases at every clock pin of the core tree: clock_phases.py OUT_DIR"""
import pathlib
import re
import sys

SESSIONS = [("hr", "slow"), ("hr", "fast"), ("lr", "slow"), ("lr", "fast")]
TRACED = SESSIONS + [("shift", "slow"), ("shift", "fast")]
KINDS = ["ungated", "engine", "cone_entry", "result_queue", "request_queue", "gate_clock", "macro"]
MACROS = 8
MACRO_PIN = re.compile(r"^g_bank\[\d+\]\.u_bank\.u_sram_(low|high)\.u_macro/B_CLK$")
LIMITS = pathlib.Path(__file__).resolve().parent.parent / "clock" / "phase_limits.txt"

# Fault lines of a record, by their first word
FAULTS = {
    "nested": "gate {2} is behind gate {1}",
    "other": "the clock of {1} reaches {2}, which is no clock pin",
    "foreign": "clock gate {1} on the core tree is no register gate",
    "offtree": "register gate {1} is not on the core tree",
    "unlisted": "gate {1} is of kind {2}, which gate_kinds.txt does not list",
    "ungrouped": "{1} is behind a gate but was not traced from one",
    "unannotated": "the clock net driven by {1} has no parasitics",
    "unmeasured": "no rise and fall of the core clock at {2} ({1})",
    "unmeasured_enable": "no enable slack or gated delay for {1}",
}

out = pathlib.Path(sys.argv[1])
passed = 0
failed = 0
lines = []
failures = []
sources = []
kind_rows = []
spread_rows = []
enable_rows = []
pins = {}
traced_kinds = {}


def miss(label, text):
    global failed
    failed += 1
    lines.append(f"FAIL {label}: {text}")
    failures.append(f"fault {label.replace(' ', '_')} {text}")


def number(text):
    try:
        return float(text)
    except ValueError:
        return None


# LIMITS
limits = {}
if LIMITS.exists():
    for line in LIMITS.read_text().splitlines():
        fields = line.split()
        if len(fields) == 2 and number(fields[1]) is not None:
            limits[fields[0]] = float(fields[1])
        elif fields:
            miss("limits", f"unparsed line '{line}' in {LIMITS}")
if "bar_ns" not in limits or "requirement_ns" not in limits:
    miss("limits", f"no bar_ns and requirement_ns in {LIMITS}")
    print("\n".join(lines))
    print(f"{passed} passed, {failed} failed")
    sys.exit(1)
bar = limits["bar_ns"]
requirement = limits["requirement_ns"]


# STAGES
# One trace per kind: stage lines numbered from 1, then the sink, and end last.
def read_stages(label, path):
    if not path.exists():
        miss(label, f"no stages ({path}, see the session's log)")
        return None
    records = [line.split() for line in path.read_text().splitlines() if line.strip()]
    if not records or records[-1] != ["end"]:
        miss(label, f"{path} is cut short")
        return None
    traces = {}
    stages = []
    for record in records[:-1]:
        if record[0] == "stage" and len(record) == 13 and record[3].isdigit() \
                and all(number(value) is not None for value in record[8:]):
            if int(record[3]) != len(stages) + 1 or (stages and stages[0][1:3] != record[1:3]):
                miss(label, f"stage out of order in {path}: '{' '.join(record)}'")
            stages.append(record)
        elif record[0] == "sink" and len(record) == 4 and number(record[3]) is not None:
            kind, sink = record[1], record[2]
            if kind not in KINDS or kind in traces:
                miss(label, f"kind {kind} traced twice or unknown in {path}")
            elif not stages or any(stage[1:3] != [kind, sink] for stage in stages):
                miss(label, f"the trace to {sink} in {path} has no stages of its own")
            else:
                traces[kind] = (sink, float(record[3]), len(stages))
            stages = []
        else:
            miss(label, f"unparsed line in {path}: '{' '.join(record)}'")
    if stages:
        miss(label, f"stages without a sink in {path}")
    return traces


# SESSIONS
for mode, corner in SESSIONS:
    label = f"{mode} {corner}"
    path = out / f"{mode}_{corner}.phases"
    if not path.exists():
        miss(label, f"no phases ({path}, see {mode}_{corner}.log)")
        continue
    records = [line.split() for line in path.read_text().splitlines() if line.strip()]
    if not records or records[-1] != ["end"]:
        miss(label, f"{path} is cut short")
        continue
    period = None
    required = {}
    gates = {}
    measured = {kind: [] for kind in KINDS}
    enables = []
    unparsed = []
    for record in records[:-1]:
        head = record[0]
        if head == "parasitics" and len(record) == 2:
            sources.append(f"{label}: {record[1]}")
        elif head == "def":
            pass
        elif head == "clock" and len(record) == 3 and number(record[2]):
            period = float(record[2])
        elif head == "required" and len(record) >= 4:
            required[record[1]] = " ".join(record[3:])
        elif head == "gate" and len(record) == 5 and record[4].isdigit():
            gates[record[1]] = (record[3], int(record[4]))
        elif head == "pin" and len(record) == 9 and record[1] in KINDS \
                and all(number(value) is not None for value in record[4:]):
            kind, gate, pin = record[1:4]
            high, low, d = (float(value) for value in record[6:9])
            measured[kind].append((pin, gate, high, low, d))
            entry = pins.setdefault(pin, {"kind": kind, "gate": gate})
            entry[label] = (high, low)
        elif head == "enable" and len(record) == 7 and all(number(value) is not None for value in record[3:]):
            enables.append((record[1], record[2], float(record[3]), float(record[4]), float(record[5]),
                            int(record[6])))
        elif head in FAULTS and len(record) == FAULTS[head].count("{") + 1:
            miss(label, FAULTS[head].format(*record))
        else:
            unparsed.append(" ".join(record))
    for text in unparsed[:5]:
        miss(label, f"unparsed line '{text}'")
    if len(unparsed) > 5:
        miss(label, f"{len(unparsed) - 5} more unparsed lines in {path}")
    if period is None:
        miss(label, "no clock period in the record")
        continue
    half = period / 2

    # GATES AND KINDS
    counts = {}
    for gate, (kind, flops) in gates.items():
        counts[kind] = counts.get(kind, 0) + 1
        if flops == 0:
            miss(label, f"no register behind gate {gate}")
    for kind, kind_label in required.items():
        if kind not in counts:
            miss(label, f"no gate of kind {kind} ({kind_label})")
    if len(measured["gate_clock"]) != len(gates):
        miss(label, f"{len(measured['gate_clock'])} gate clock pins measured for {len(gates)} gates")
    macros = [pin for pin, *_ in measured["macro"]]
    if len(macros) != MACROS or not all(MACRO_PIN.match(pin) for pin in macros):
        miss(label, f"{len(macros)} macro clock pins on the core tree, not the {MACROS} B_CLK pins: {' '.join(macros)}")
    if not measured["ungated"]:
        miss(label, "no ungated register measured")

    # PHASES BY KIND
    everything = []
    short = []
    for kind in KINDS:
        group = measured[kind]
        if not group:
            continue
        everything.extend(group)
        high_pin, _, high, _, _ = min(group, key=lambda item: (item[2], item[0]))
        low_pin, _, _, low, _ = min(group, key=lambda item: (item[3], item[0]))
        least_pin, _, _, _, least = min(group, key=lambda item: (item[4], item[0]))
        most_pin, _, _, _, most = max(group, key=lambda item: (item[4], item[0]))
        kind_rows.append((mode, corner, kind, len(group), high, low, least, most, least_pin, most_pin))
        name = f"clock_phase_{kind}_{mode}_{corner}"
        under = [item for item in group if min(item[2], item[3]) < bar]
        worst = min(high, low)
        worst_pin = high_pin if high <= low else low_pin
        if under:
            failed += 1
            lines.append(f"FAIL {name} {worst:.4f} ns < bar {bar:.3f} at {worst_pin}, "
                         f"{len(under)} of {len(group)} pins under the bar")
            failures.extend(f"pin {mode} {corner} {kind} {gate} {pin} {h:.6f} {l:.6f}" for pin, gate, h, l, _ in under)
        else:
            passed += 1
            lines.append(f"PASS {name} {worst:.4f} ns >= bar {bar:.3f} at {worst_pin}")
        for pin, gate, h, l, _ in group:
            if min(h, l) < requirement:
                short.append(f"FAIL requirement_8_{mode}_{corner} {min(h, l):.4f} ns < {requirement:.3f} "
                             f"at {pin} ({kind})")

    # REQUIREMENT 8
    # Every pin under the requirement is named, beside the bar's verdicts.
    if short:
        failed += len(short)
        lines.extend(short)
    elif everything:
        passed += 1
        worst_pin, _, high, low, _ = min(everything, key=lambda item: (min(item[2], item[3]), item[0]))
        lines.append(f"PASS requirement_8_{mode}_{corner} {min(high, low):.4f} ns >= {requirement:.3f} at {worst_pin}")

    # SPREAD
    if everything:
        least_pin, _, _, _, least = min(everything, key=lambda item: (item[4], item[0]))
        most_pin, _, _, _, most = max(everything, key=lambda item: (item[4], item[0]))
        worst = half - max(abs(least), abs(most))
        spread = most - least
        centre = (most + least) / 2
        lines.append(f"FIGURE clock_phase_worst_{mode}_{corner}_ns {worst:.4f}")
        lines.append(f"FIGURE clock_phase_spread_{mode}_{corner}_ns {spread:.4f}")
        lines.append(f"FIGURE clock_phase_centre_{mode}_{corner}_ns {centre:.4f}")
        spread_rows.append((mode, corner, len(everything), worst, least, most, spread, centre, least_pin, most_pin))

    # STAGES AGAINST THE RECORD
    traces = read_stages(label, out / f"{mode}_{corner}.stages")
    if traces is not None:
        traced_kinds[label] = set(traces)
        for kind in KINDS:
            group = measured[kind]
            if not group:
                continue
            if kind not in traces:
                miss(label, f"no stage trace for kind {kind}")
                continue
            sink, d, _ = traces[kind]
            largest = max(abs(item[4]) for item in group)
            if not any(item[0] == sink for item in group) or abs(abs(d) - largest) > 1e-5:
                miss(label, f"the trace of kind {kind} ends at {sink}, which is not its pin of largest |d|")
    if mode == "hr" and corner == "slow":
        enable_rows = enables
        if len(enables) != len(gates):
            miss(label, f"{len(enables)} enables measured for {len(gates)} gates")

# Shift traces, not judged, must hold the kinds that hr slow traced.
for mode, corner in TRACED[len(SESSIONS):]:
    label = f"{mode} {corner}"
    traces = read_stages(label, out / f"{mode}_{corner}.stages")
    if traces is not None and set(traces) != traced_kinds.get("hr slow", set(traces)):
        miss(label, f"kinds traced {' '.join(sorted(traces))}, not those of hr slow")


# REPORT
def signed(value):
    return f"{value:+.4f}"


def table(title, widths, headings, rows):
    """Rows of cells under a title, a negative width left-aligned and the last cell free."""
    def text(cells):
        return " ".join(f"{cell:<{-width}}" if width < 0 else f"{cell:>{width}}"
                        for cell, width in zip(cells, widths + [1]))
    return ["", title, text(headings)] + [text(row) for row in rows]


report = [
    "Core-clock phases at every clock pin of the core tree, from the late rise and late fall "
    "with the mode's derates (ns)",
    f"d is the high phase minus half the period. Bar {bar:.3f} ns for both phases, "
    f"requirement 8 {requirement:.3f} ns.",
]
report += table(
    "By kind", [-5, -6, -14, 5, 7, 7, 8, 8],
    ["mode", "corner", "kind", "pins", "high", "low", "min d", "max d", " min d (shortest high) at / max d (shortest low) at"],
    [[mode, corner, kind, count, f"{high:.4f}", f"{low:.4f}", signed(least), signed(most), f" {least_pin} / {most_pin}"]
     for mode, corner, kind, count, high, low, least, most, least_pin, most_pin in kind_rows])
report += table(
    "Every core pin", [-5, -6, 5, 7, 8, 8, 7, 8],
    ["mode", "corner", "pins", "worst", "min d", "max d", "spread", "centre", " min d at / max d at"],
    [[mode, corner, count, f"{worst:.4f}", signed(least), signed(most), f"{spread:.4f}", signed(centre),
      f" {least_pin} / {most_pin}"]
     for mode, corner, count, worst, least, most, spread, centre, least_pin, most_pin in spread_rows])

# Enables are shown, not judged.
enable_table = []
for kind in KINDS:
    group = [row for row in enable_rows if row[1] == kind]
    if group:
        gate, _, slack, _, _, _ = min(group, key=lambda row: (row[2], row[0]))
        delays = f"{min(row[3] for row in group):.3f}-{max(row[4] for row in group):.3f}"
        enable_table.append([kind, len(group), f"{slack:.3f}", delays, f" {gate}"])
report += table(
    "Gate enables in hr slow: setup slack at GATE, and the delay from the gate's CLK to its registers' "
    "clock pins (late rises)", [-14, 5, 7, 13],
    ["kind", "gates", "slack", "delay", " worst slack at"], enable_table)
report.append("")
report.extend(f"Parasitics {source}" for source in sources)
report.extend(lines)
report.append(f"{passed} passed, {failed} failed")
(out / "phases.txt").write_text("\n".join(report) + "\n")
(out / "failures.txt").write_text("".join(f"{line}\n" for line in failures))

labels = [f"{mode}_{corner}" for mode, corner in SESSIONS]
with open(out / "pins.txt", "w") as stream:
    stream.write("pin kind gate " + " ".join(f"{label}_high {label}_low" for label in labels) + "\n")
    for pin in sorted(pins):
        entry = pins[pin]
        figures = " ".join("{:.4f} {:.4f}".format(*entry[label.replace("_", " ")])
                           if label.replace("_", " ") in entry else "- -" for label in labels)
        stream.write(f"{pin} {entry['kind']} {entry['gate']} {figures}\n")

print("\n".join(report))
sys.exit(1 if failed or not passed else 0)
