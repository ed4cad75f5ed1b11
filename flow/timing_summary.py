#!/usr/bin/env python3
import json
import os
import re
import sys
from pathlib import Path

MODES = ("hr", "lr", "shift")
CORNERS = ("slow", "typ", "fast")
CORE_CLOCKS = {"hr": "clk_hr", "lr": "clk_lr"}
PORT_LATENCY_TARGET = 0.150         # ns, core port registers, hr against lr


def fail(message):
    sys.exit(f"timing summary: {message}")


def read_text(path):
    if not path.is_file():
        fail(f"missing {path}")
    return path.read_text()


def read_paths(path):
    checks = json.loads(read_text(path)).get("checks")
    if checks is None:
        fail(f"{path} has no list of checks")
    return checks


def ns(seconds):
    return seconds * 1e9


# PORT PATH REPORTS
def port_paths(path):
    text = read_text(path)
    if text.strip() == "No paths found.":
        return []
    paths = []
    for block in text.split("Startpoint: ")[1:]:
        path_info = {"start": block.split()[0]}
        for key, pattern in (
            ("end", r"^Endpoint: (\S+)"),
            ("group", r"^Path Group: (.+)$"),
            ("slack", r"^\s+(-?\d+\.\d+)\s+slack \((?:MET|VIOLATED)\)"),
        ):
            found = re.search(pattern, block, re.M)
            if not found:
                fail(f"{path}: no {key} in a path from {path_info['start']}")
            path_info[key] = found.group(1)
        path_info["slack"] = float(path_info["slack"])
        clock = re.search(r"\((?:input|output) port clocked by (\S+)\)", block)
        path_info["clock"] = clock.group(1) if clock else None
        external = re.search(r"^\s+(-?\d+\.\d+)\s+-?\d+\.\d+\s+(?:[\^v]\s+)?(?:input|output) external delay", block, re.M)
        limit = re.search(r"^\s+(-?\d+\.\d+)\s+-?\d+\.\d+\s+max_delay", block, re.M)
        path_info["external"] = abs(float(external.group(1))) if external else None
        path_info["max_delay"] = float(limit.group(1)) if limit else None
        paths.append(path_info)
    if not paths:
        fail(f"{path}: no path could be read")
    return paths


# ONE CORNER
def read_corner(views_dir, corner):
    folder = views_dir / f"summary_{corner}"
    session = {"clocks": {}}
    for line in read_text(folder / "session.txt").splitlines():
        words = line.split()
        if words[0] == "clock":
            session["clocks"][(words[1], words[2])] = float(words[3])
        elif words[0] in ("corner", "libraries", "parasitics", "layout"):
            session[words[0]] = " ".join(words[1:])
        else:
            fail(f"{folder}/session.txt: unparsed line '{line}'")
    groups = []
    for line in read_text(folder / "port_groups.txt").splitlines():
        name, direction, ports = line.split(" ", 2)
        groups.append((name, direction, ports))

    result = {"session": session, "groups": groups, "modes": {}}
    for mode in MODES:
        setup = read_paths(folder / f"{mode}_groups_max.json")
        hold = read_paths(folder / f"{mode}_groups_min.json")
        violations = read_paths(folder / f"{mode}_violations_max.json")
        if not setup or not hold:
            fail(f"{corner} {mode}: no setup or no hold paths")
        ports = {}
        for name, direction, _ in groups:
            ports[name] = (port_paths(folder / f"{mode}_port_{name}_max.rpt"),
                           port_paths(folder / f"{mode}_port_{name}_min.rpt"))
            if not ports[name][0]:
                fail(f"{corner} {mode}: no setup path for the port group {name}")
        latency = {}
        if mode in CORE_CLOCKS:
            for line in read_text(folder / f"{mode}_latency.txt").splitlines():
                pin, clock, _, late = line.split()
                if clock == CORE_CLOCKS[mode]:
                    latency[pin] = float(late)
            if not latency:
                fail(f"{corner} {mode}: no core clock arrival at the port registers")
        result["modes"][mode] = {
            "setup": setup,
            "hold": hold,
            "tns": sum(ns(path["slack"]) for path in violations if path["slack"] < 0),
            "ports": ports,
            "latency": latency,
        }
    return result


# PORT BUDGET ROW
# An input's required time is the latest arrival at the port that meets setup,
# the budget plus the slack. An output's arrival is the time from the clock edge
# until the port settles, the period less the budget and the slack; a reset's is
# the delay to its registers, the maximum delay less the slack.
def budget_row(mode, corner, name, direction, setup_paths, hold_paths, clocks):
    worst = min(setup_paths, key=lambda path: path["slack"])
    hold = min((path["slack"] for path in hold_paths), default=None)
    hold_text = f"{hold:8.3f}" if hold is not None else "    none"
    if worst["max_delay"] is not None:
        budget = worst["max_delay"]
        return (f"{mode:6} {corner:5} {name:14} {direction:4} {'-':9} {'max delay':>9} {budget:7.3f} {'':>6} "
                f"{'arrival':9} {budget - worst['slack']:7.3f} {worst['slack']:8.3f} {hold_text}")
    clock = worst["clock"]
    if clock is None or worst["external"] is None:
        fail(f"{corner} {mode} {name}: the worst path has no port clock or external delay")
    period = clocks[(mode, clock)]
    budget = worst["external"]
    share = f"{100 * budget / period:5.1f}%"
    if direction == "in":
        kind, value = "required", budget + worst["slack"]
    else:
        kind, value = "arrival", period - budget - worst["slack"]
    return (f"{mode:6} {corner:5} {name:14} {direction:4} {clock:9} {period:9.3f} {budget:7.3f} {share:>6} "
            f"{kind:9} {value:7.3f} {worst['slack']:8.3f} {hold_text}")


def main():
    views_dir, output = Path(sys.argv[1]), Path(sys.argv[2])
    corners = {corner: read_corner(views_dir, corner) for corner in CORNERS}
    first = corners[CORNERS[0]]
    lines = [
        f"Timing summary of {os.environ.get('SSU_LEVEL', 'ssu')}",
        "",
        "Computed by flow/timing_summary.tcl, not taken from the sign-off report: one timing",
        "session per corner on the final layout, with the modes hr, lr and shift from the",
        "constraints in constraints/, clocks propagated, and the hand-off SPEF of that corner.",
        "These figures are estimates: the SPEF comes from the kit flow's one set of extraction",
        "rules, so every corner has the same wires, and the SRAM timing is that of its Liberty.",
        f"Layout: {first['session']['layout']}",
    ]
    for corner in CORNERS:
        session = corners[corner]["session"]
        lines.append(f"Corner {corner}: {session['libraries']}, {session['parasitics']}")
    lines += ["All times in ns.", ""]

    lines += ["SLACK", f"{'mode':6} {'corner':6} {'setup WNS':>10} {'setup TNS':>10} {'hold WNS':>9}"]
    for mode in MODES:
        for corner in CORNERS:
            data = corners[corner]["modes"][mode]
            setup = min(ns(path["slack"]) for path in data["setup"])
            hold = min(ns(path["slack"]) for path in data["hold"])
            lines.append(f"{mode:6} {corner:6} {setup:10.3f} {data['tns']:10.3f} {hold:9.3f}")
    lines += ["WNS is the worst slack, positive where every path is met.", ""]

    lines += ["WORST PATH OF EACH PATH GROUP",
              f"{'mode':6} {'corner':6} {'check':5} {'group':12} {'slack':>8}  path"]
    for mode in MODES:
        for corner in CORNERS:
            data = corners[corner]["modes"][mode]
            for check, paths in (("setup", data["setup"]), ("hold", data["hold"])):
                for path in sorted(paths, key=lambda path: path["path_group"]):
                    lines.append(f"{mode:6} {corner:6} {check:5} {path['path_group']:12} {ns(path['slack']):8.3f}  "
                                 f"{path['startpoint']} to {path['endpoint']}")
    lines.append("")

    lines += ["PORT BUDGETS",
              f"{'mode':6} {'corner':5} {'group':14} {'dir':4} {'clock':9} {'period':>9} {'budget':>7} {'share':>6} "
              f"{'time':9} {'':>7} {'setup':>8} {'hold':>8}"]
    for mode in MODES:
        for corner in CORNERS:
            data = corners[corner]["modes"][mode]
            clocks = corners[corner]["session"]["clocks"]
            for name, direction, _ in corners[corner]["groups"]:
                setup_paths, hold_paths = data["ports"][name]
                lines.append(budget_row(mode, corner, name, direction, setup_paths, hold_paths, clocks))
    lines += [
        "The budget is the external delay of the constraints, the share that the requirements give",
        "to the sender or receiver, or the maximum delay of the reset pins. An input's required time",
        "is the latest arrival at the port that meets setup (budget plus slack). An output's arrival",
        "is the time from the clock edge at the registers' mean arrival until the port settles, with",
        "the setup uncertainty (period less budget less slack). A reset's arrival is the delay to its",
        "registers with their recovery time. The reset pins have no hold check (none).",
        "Port groups:",
    ]
    for name, direction, ports in first["groups"]:
        lines.append(f"  {name:14} {ports}")
    lines += ["test_mode and scan_en are held by case analysis in every mode and have no paths.", ""]

    lines += ["CLOCK LATENCY AT THE CORE PORT REGISTERS",
              "Late arrival of the rising core clock at the registers of frm_* and pkt_* (ns).",
              f"{'mode':6} {'corner':6} {'registers':>9} {'least':>7} {'mean':>7} {'most':>7}"]
    for mode in CORE_CLOCKS:
        for corner in CORNERS:
            latency = corners[corner]["modes"][mode]["latency"]
            values = list(latency.values())
            lines.append(f"{mode:6} {corner:6} {len(values):9d} {min(values):7.3f} "
                         f"{sum(values) / len(values):7.3f} {max(values):7.3f}")
    lines.append(f"{'corner':6} {'lr - hr, largest':>16}  register (target {PORT_LATENCY_TARGET:.3f})")
    for corner in CORNERS:
        hr_latency = corners[corner]["modes"]["hr"]["latency"]
        lr_latency = corners[corner]["modes"]["lr"]["latency"]
        if set(hr_latency) != set(lr_latency):
            fail(f"{corner}: the port registers differ between hr and lr")
        pin = max(hr_latency, key=lambda name: abs(lr_latency[name] - hr_latency[name]))
        lines.append(f"{corner:6} {lr_latency[pin] - hr_latency[pin]:16.3f}  {pin}")

    output.write_text("\n".join(lines) + "\n")
    print(f"timing summary: {output}, {len(MODES)} modes at {len(CORNERS)} corners")


if __name__ == "__main__":
    main()
