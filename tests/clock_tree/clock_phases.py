#!/usr/bin/env python3
"""Judge the core-clock phases at the gated clock pins: clock_phases.py OUT_DIR"""
import pathlib
import sys

MIN_PHASE = 3.6
SESSIONS = [("hr", "slow"), ("hr", "fast"), ("lr", "slow"), ("lr", "fast")]

out = pathlib.Path(sys.argv[1])
passed = 0
failed = 0
lines = []
rows = []
pins = {}
sources = []


def miss(text):
    global failed
    failed += 1
    lines.append(f"FAIL {text}")


def judge(name, value, pin):
    global passed, failed
    lines.append(f"FIGURE {name} {value:.4f}")
    if value >= MIN_PHASE:
        passed += 1
        lines.append(f"PASS {name} {value:.4f} ns >= {MIN_PHASE:.4f} at {pin}")
    else:
        failed += 1
        lines.append(f"FAIL {name} {value:.4f} ns < {MIN_PHASE:.4f} at {pin}")


def shortest(measured):
    """The pins with the shortest high and the shortest low phase."""
    high = min(measured, key=lambda item: (item[1], item[0]))
    low = min(measured, key=lambda item: (item[2], item[0]))
    return high, low


for mode, corner in SESSIONS:
    label = f"{mode} {corner}"
    path = out / f"{mode}_{corner}.phases"
    if not path.exists():
        miss(f"{label}: no phases ({path})")
        continue
    records = [line.split() for line in path.read_text().splitlines() if line.strip()]
    if not records or records[-1] != ["end"]:
        miss(f"{label}: {path} is cut short")
        continue
    required = {}
    gates = {}
    gated = []
    ungated = []
    for record in records:
        head = record[0]
        if head == "parasitics":
            sources.append(f"{label}: {record[1]}")
        elif head in ("def", "period", "end"):
            pass
        elif head == "required":
            required[record[1]] = " ".join(record[2:])
        elif head == "gate":
            gates[record[2]] = (record[1], int(record[3]), " ".join(record[4:]))
        elif head == "gated" and len(record) == 8:
            kind, gate, pin = record[1:4]
            high, low = float(record[6]), float(record[7])
            gated.append((pin, high, low, kind, gate))
            pins.setdefault(pin, {"kind": kind, "gate": gate})[label] = (high, low)
        elif head == "ungated" and len(record) == 6:
            ungated.append((record[1], float(record[4]), float(record[5])))
        elif head == "nested":
            miss(f"{label}: gate {record[2]} is behind gate {record[1]}")
        elif head == "other":
            miss(f"{label}: the clock of gate {record[1]} reaches {record[2]}, which is no clock pin")
        elif head == "unmeasured":
            miss(f"{label}: no rise and fall of the core clock at {record[2]}")
        elif head == "unannotated":
            miss(f"{label}: {record[2]} nets of {record[1]}'s clock without parasitics, such as the one of {record[3]}")
        else:
            miss(f"{label}: unparsed line '{' '.join(record)}'")

    # GATES AND KINDS
    kinds = {}
    for gate, (kind, count, kind_label) in gates.items():
        kinds.setdefault(kind, [kind_label, 0, 0])
        kinds[kind][1] += 1
        kinds[kind][2] += count
        if count == 0:
            miss(f"{label}: no flop behind gate {gate}")
    for kind, kind_label in required.items():
        if kind not in kinds:
            miss(f"{label}: no gate of kind {kind} ({kind_label})")
    if not gated:
        miss(f"{label}: no gated clock pin measured")
        continue
    if not ungated:
        miss(f"{label}: no ungated core flop measured")

    # FIGURES
    (high_pin, high, _, _, _), (low_pin, _, low, _, _) = shortest(gated)
    judge(f"clock_phase_gated_high_{mode}_{corner}_ns", high, high_pin)
    judge(f"clock_phase_gated_low_{mode}_{corner}_ns", low, low_pin)
    for kind, (kind_label, count, flops) in sorted(kinds.items()):
        measured = [item for item in gated if item[3] == kind]
        if not measured:
            miss(f"{label}: no flop measured behind the gates of kind {kind}")
            continue
        (kind_high_pin, kind_high, _, _, _), (kind_low_pin, _, kind_low, _, _) = shortest(measured)
        rows.append((mode, corner, kind_label, kind, count, len(measured), kind_high, kind_high_pin,
                     kind_low, kind_low_pin))
    if ungated:
        (core_high_pin, core_high, _), (core_low_pin, _, core_low) = shortest(ungated)
        rows.append((mode, corner, "ungated", "core tree", "-", len(ungated), core_high, core_high_pin,
                     core_low, core_low_pin))

# REPORT
# Every gated pin is judged, and the ungated core flops are shown beside them.
report = [
    f"Core-clock phases at the flops, late arrivals with the mode's derates (ns), limit {MIN_PHASE} ns",
    f"{'mode':<5} {'corner':<6} {'group':<12} {'gates':>5} {'flops':>6} {'high':>7} {'low':>7}  "
    "shortest high at / shortest low at",
]
for mode, corner, group, kind, count, flops, high, high_pin, low, low_pin in rows:
    report.append(f"{mode:<5} {corner:<6} {group:<12} {count:>5} {flops:>6} {high:>7.4f} {low:>7.4f}  "
                  f"{high_pin} / {low_pin}")
report.append("")
report.extend(f"Parasitics {source}" for source in sources)
report.extend(lines)
report.append(f"{passed} passed, {failed} failed")
(out / "phases.txt").write_text("\n".join(report) + "\n")

labels = [f"{mode} {corner}" for mode, corner in SESSIONS]
with open(out / "pins.txt", "w") as stream:
    stream.write("pin kind gate " + " ".join(f"{label.replace(' ', '_')}_high {label.replace(' ', '_')}_low"
                                             for label in labels) + "\n")
    for pin in sorted(pins):
        entry = pins[pin]
        figures = " ".join("{:.4f} {:.4f}".format(*entry[label]) if label in entry else "- -" for label in labels)
        stream.write(f"{pin} {entry['kind']} {entry['gate']} {figures}\n")

print("\n".join(report))
sys.exit(1 if failed or not passed else 0)
