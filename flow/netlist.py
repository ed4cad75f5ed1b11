"""Reads the flat gate-level netlist of the block and the pin directions of its cells."""
import os
import re

DECLARATION = re.compile(r"^(input|output|inout|wire)\s*(?:\[(\d+):(\d+)\])?\s*(.*)$", re.DOTALL)
INSTANCE = re.compile(r"^(\w+)\s+(\\\S+|\w+)\s*\((.*)\)$", re.DOTALL)
PIN = re.compile(r"\s*,?\s*\.(\w+)\s*\(")
NAME = re.compile(r"\\\S+\s|[^,\s]+")


class NetlistError(Exception):
    pass


def plain(name):
    """A name as the sign-off and the chain file write it, without escapes."""
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def read_netlist(path):
    """Returns the top module's ports {bit: direction} and instances {name: (cell, {pin: net})}."""
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        raise NetlistError(f"missing netlist {path}")
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.DOTALL)
    text = re.sub(r"//[^\n]*", " ", text)
    ports = {}
    instances = {}
    modules = 0
    for statement in split_statements(text):
        statement = statement.strip()
        if not statement or statement == "endmodule":
            continue
        if statement.startswith("module "):
            modules += 1
            if modules > 1:
                raise NetlistError(f"{path}: more than one module, the netlist is not flat")
            continue
        declaration = DECLARATION.match(statement)
        if declaration:
            kind, high, low, names = declaration.groups()
            if kind == "wire":
                continue
            for name in names.split(","):
                name = plain(name)
                if high is None:
                    ports[name] = kind
                else:
                    for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                        ports[f"{name}[{bit}]"] = kind
            continue
        if statement.startswith("assign "):
            found = re.match(r"assign\s+(\\\S+\s|\S+)\s*=\s*(\\\S+\s|\S+)$", statement)
            if not found:
                raise NetlistError(f"{path}: assignment not understood: {statement[:80]}")
            instances[f"assign {plain(found.group(1))}"] = \
                ("assign", {"A": plain(found.group(2)), "X": plain(found.group(1))})
            continue
        instance = INSTANCE.match(statement)
        if not instance:
            raise NetlistError(f"{path}: statement not understood: {statement[:80]}")
        cell, name, body = instance.groups()
        pins = connections(body)
        if pins is None:
            raise NetlistError(f"{path}: connections of {name} not understood")
        instances[plain(name)] = (cell, pins)
    if modules != 1 or not instances:
        raise NetlistError(f"{path}: no module with instances")
    return ports, instances


def skip_name(text, position):
    while position < len(text) and not text[position].isspace():
        position += 1
    return position


def connections(body):
    """{pin: net} of one instance, with a concatenation split into bits, highest first."""
    pins = {}
    position = 0
    while position < len(body):
        found = PIN.match(body, position)
        if not found:
            return None if body[position:].strip() else pins
        pin = found.group(1)
        position = start = found.end()
        depth = 1
        while depth:
            if position >= len(body):
                return None
            character = body[position]
            if character == "\\":
                position = skip_name(body, position)
                continue
            depth += {"(": 1, ")": -1}.get(character, 0)
            position += 1
        content = body[start:position - 1].strip()
        if content.startswith("{"):
            if not content.endswith("}"):
                return None
            bits = NAME.findall(content[1:-1])
            for index, net in enumerate(bits):
                pins[f"{pin}[{len(bits) - 1 - index}]"] = plain(net)
        else:
            pins[pin] = plain(content)
    return pins


def split_statements(text):
    """Splits on semicolons outside escaped names, which end at white space."""
    statements = []
    start = 0
    position = 0
    length = len(text)
    while position < length:
        character = text[position]
        if character == "\\":
            position = skip_name(text, position)
            continue
        if character == ";":
            statements.append(text[start:position])
            start = position + 1
        position += 1
    statements.append(text[start:])
    return statements


def kit_lefs():
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    pdk_root = os.environ.get("PDK_ROOT", "/opt/pdk")
    return [os.path.join(flow_home, "platforms", "ihp-sg13g2", "lef", "sg13g2_stdcell.lef"),
            os.path.join(pdk_root, "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lef",
                         "RM_IHPSG13_2P_256x32_c2_bm_bist.lef")]


def pin_directions(lef_paths=None):
    """{cell: {pin: direction}} from the kit's LEF files."""
    directions = {}
    for path in lef_paths or kit_lefs():
        if not os.path.isfile(path):
            raise NetlistError(f"missing LEF {path}")
        macro = pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                directions[macro] = {}
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin:
                directions[macro][pin] = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = pin = None
    directions["assign"] = {"A": "INPUT", "X": "OUTPUT"}
    if len(directions) < 10:
        raise NetlistError("the kit's LEF files give almost no cells")
    return directions


def connectivity(ports, instances, directions):
    """Driver {net: (instance, pin)} and loads {net: [(instance, pin)]}; ports use the name PORT."""
    drivers = {}
    loads = {}
    for name, direction in ports.items():
        if direction == "input":
            drivers[name] = ("PORT", name)
        else:
            loads.setdefault(name, []).append(("PORT", name))
    for name, (cell, pins) in instances.items():
        cell_pins = directions.get(cell)
        if cell_pins is None:
            raise NetlistError(f"no LEF view of cell {cell} ({name})")
        for pin, net in pins.items():
            if not net:
                continue
            direction = cell_pins.get(pin)
            if direction is None:
                raise NetlistError(f"cell {cell} has no pin {pin} ({name})")
            if direction == "OUTPUT":
                drivers[net] = (name, pin)
            else:
                loads.setdefault(net, []).append((name, pin))
    return drivers, loads
