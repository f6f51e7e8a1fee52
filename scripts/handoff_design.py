"""Read-back of the hand-off netlists, DEF and LEF abstract.

The netlist, the netlist with supplies and the DEF must describe one design:
  - every instance of the netlist is in the netlist with supplies, with the same cell and the
    same signal connections, and the latter has no instance that the netlist lacks;
  - every supply pin that a cell's LEF declares (USE POWER or GROUND) is connected in the
    netlist with supplies, to the supply net that its name gives (vdd and vddarray to VDD,
    vss to VSS, iovdd to IOVDD, iovss to IOVSS), and no other pin is on a supply net but the
    bond pads over the supply pad cells, each on its pad's supply;
  - the DEF's components are the same instances with the same cells, its pins are the
    netlist's ports and the four supplies, and each of its signal nets joins the same
    instance pins and ports as the net of that name in the netlist;
  - the abstract is as large as the DEF's die, has the DEF's pins with the same shapes, and
    every signal pin is the outline of its bond pad, and every supply has one port on the
    outline of the bond pad of each of its supply pads.
Any line that the parsers do not recognise fails the check.

usage: handoff_design.py HANDOFF_DIR [LEF...], with the cells' LEFs from CELL_LEFS by default
"""

import os
import re
import sys

SUPPLY_NETS = {"vdd": "VDD", "vddarray": "VDD", "vss": "VSS", "iovdd": "IOVDD", "iovss": "IOVSS"}
# The bond pad over a supply pad cell is on that pad's supply
SUPPLY_PADS = {"sg13g2_IOPadVdd": "VDD", "sg13g2_IOPadVss": "VSS",
               "sg13g2_IOPadIOVdd": "IOVDD", "sg13g2_IOPadIOVss": "IOVSS"}
BOND_PAD_PREFIX = "IO_BOND_"
DIE = "skarn_trg"


def fail(message):
    print(f"handoff_design: FAIL {message}")
    sys.exit(1)


def plain_name(name):
    """A Verilog or DEF name without its escapes."""
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name.replace("\\", "")


def read_lef_supplies(paths):
    """Supply pins of every macro in the LEF files."""
    supplies = {}
    for path in paths:
        macro = None
        pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) >= 2:
                    macro = words[1]
                    supplies.setdefault(macro, set())
                elif words[0] == "PIN" and macro and len(words) >= 2:
                    pin = words[1]
                elif words[0] == "USE" and pin and len(words) >= 2 and words[1].rstrip(";") in ("POWER", "GROUND"):
                    supplies[macro].add(pin)
                elif words[0] == "END" and len(words) >= 2:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == macro:
                        macro = None
    if not supplies:
        fail(f"no macro in {' '.join(paths)}")
    return supplies


def read_netlist(path):
    """Ports and instances of the module skarn_trg: ports as {bit: direction}, instances as
    {name: (cell, {pin: connection})}."""
    text = open(path).read()
    match = re.search(r"\bmodule\s+" + DIE + r"\s*\((.*?)\);(.*)\bendmodule\b", text, re.S)
    if not match:
        fail(f"no module {DIE} in {path}")
    body = match.group(2)
    ports = {}
    instances = {}
    for statement in body.split(";"):
        statement = " ".join(statement.split())
        if not statement:
            continue
        words = statement.split(" ", 1)
        if words[0] in ("input", "output", "inout"):
            declared = re.fullmatch(r"(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+)", statement)
            if not declared:
                fail(f"unparsed declaration in {path}: {statement}")
            direction, high, low, name = declared.groups()
            if high is None:
                ports[name] = direction
            else:
                for bit in range(int(low), int(high) + 1):
                    ports[f"{name}[{bit}]"] = direction
            continue
        if words[0] == "wire":
            continue
        instance = re.fullmatch(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)", statement)
        if not instance:
            fail(f"unparsed statement in {path}: {statement[:200]}")
        cell, name, connections = instance.groups()
        pins = {}
        rest = connections.strip()
        while rest:
            connection = re.match(r"\.\s*(\\\S+|\w+)\s*\(([^()]*)\)\s*(,\s*|$)", rest)
            if not connection:
                fail(f"unparsed connection of {name} in {path}: {rest[:200]}")
            pins[plain_name(connection.group(1))] = " ".join(
                plain_name(part) for part in connection.group(2).replace(",", " , ").split())
            rest = rest[connection.end():]
        name = plain_name(name)
        if name in instances:
            fail(f"instance {name} twice in {path}")
        instances[name] = (cell, pins)
    if not ports or not instances:
        fail(f"{path} has {len(ports)} ports and {len(instances)} instances")
    return ports, instances


def read_def(path):
    """Components as {name: cell}, pin names, and signal nets as {net: {(instance, pin)}},
    with ("PIN", port) for a port."""
    components = {}
    pins = set()
    nets = {}
    supplies = set()
    section = None
    statement = ""
    net = None
    with open(path) as def_file:
        for line in def_file:
            words = line.split()
            if not words:
                continue
            if words[0] in ("NETS", "SPECIALNETS") and section is None:
                section = words[0]
                continue
            if section in ("NETS", "SPECIALNETS"):
                if words[0] == "END" and len(words) >= 2 and words[1] == section:
                    section = None
                    net = None
                    continue
                if words[0] == "-":
                    net = plain_name(words[1])
                    if net in nets:
                        fail(f"net {net} twice in {path}")
                    nets[net] = set()
                    collecting = True
                    words = words[2:]
                    # The supplies join their cells by wildcard; their pins are judged in the netlist
                    if section == "SPECIALNETS" and net in SUPPLY_NETS.values():
                        supplies.add(net)
                        del nets[net]
                        collecting = False
                elif net is None:
                    fail(f"unparsed NETS line in {path}: {line.strip()[:200]}")
                if not collecting:
                    continue
                for index, word in enumerate(words):
                    if word in ("+", ";"):
                        collecting = False
                        break
                if collecting:
                    connections = " ".join(words)
                else:
                    connections = " ".join(words[:index])
                for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", connections):
                    nets[net].add((plain_name(instance), plain_name(pin)))
                leftover = re.sub(r"\(\s*\S+\s+\S+\s*\)", "", connections).strip()
                if leftover:
                    fail(f"unparsed connection of net {net} in {path}: {leftover[:200]}")
                continue
            if words[0] in ("COMPONENTS", "PINS") and section is None:
                section = words[0]
                continue
            if words[0] == "END" and len(words) >= 2 and words[1] == section:
                if statement.strip():
                    fail(f"unfinished {section} statement in {path}: {statement[:200]}")
                section = None
                continue
            if section is None:
                continue
            statement += " " + line.strip()
            if not statement.rstrip().endswith(";"):
                continue
            fields = statement.split()
            statement = ""
            if fields[0] != "-" or len(fields) < 3:
                fail(f"unparsed {section} statement in {path}: {' '.join(fields)[:200]}")
            if section == "COMPONENTS":
                components[plain_name(fields[1])] = fields[2]
            else:
                pins.add(plain_name(fields[1]))
    if not components or not pins or not nets:
        fail(f"{path} has {len(components)} components, {len(pins)} pins and {len(nets)} signal nets")
    if supplies != set(SUPPLY_NETS.values()):
        fail(f"{path} has the supply nets {' '.join(sorted(supplies))}, not {' '.join(sorted(set(SUPPLY_NETS.values())))}")
    return components, pins, nets


def read_def_geometry(path):
    """Database units, die area and pins of the DEF: pins as {pin: {(layer, x1, y1, x2, y2)}}
    in database units, each port's boxes moved to its place."""
    units = None
    die = None
    pins = {}
    section = False
    statement = ""
    with open(path) as def_file:
        for line in def_file:
            words = line.split()
            if not words:
                continue
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = int(words[3])
            elif words[0] == "DIEAREA":
                numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                if len(numbers) != 4:
                    fail(f"unparsed DIEAREA in {path}: {line.strip()}")
                die = tuple(numbers)
            elif words[0] == "PINS":
                section = True
            elif words[:2] == ["END", "PINS"]:
                section = False
            elif section:
                statement += " " + line.strip()
                if not statement.rstrip().endswith(";"):
                    continue
                pin, boxes = parse_def_pin(path, statement)
                pins[pin] = boxes
                statement = ""
    if units is None or die is None or not pins:
        fail(f"{path} lacks its units, its die area or its pins")
    return units, die, pins


def parse_def_pin(path, statement):
    fields = statement.split()
    if fields[0] != "-" or fields[-1] != ";":
        fail(f"unparsed pin in {path}: {statement[:200]}")
    name = plain_name(fields[1])
    boxes = set()
    ports = re.split(r"\+ PORT\b", statement)
    if len(ports) == 1:
        ports = ["", statement]
    for port in ports[1:]:
        place = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)", port)
        layers = re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port)
        if not place or not layers:
            fail(f"unparsed port of pin {name} in {path}: {port[:200]}")
        if place.group(3) != "N":
            fail(f"pin {name} in {path} has orientation {place.group(3)}, which this check does not turn")
        x, y = int(place.group(1)), int(place.group(2))
        for layer, x1, y1, x2, y2 in layers:
            boxes.add((layer, x + int(x1), y + int(y1), x + int(x2), y + int(y2)))
    return name, boxes


def read_abstract(path, units):
    """Size and pins of the abstract, as {pin: {(layer, x1, y1, x2, y2)}} in database units."""
    size = None
    pins = {}
    pin = None
    layer = None
    in_die = False
    with open(path) as lef:
        for line in lef:
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                in_die = words[1] == DIE
            elif not in_die:
                continue
            elif words[0] == "SIZE" and len(words) == 4 and words[2] == "BY":
                size = (round(float(words[1]) * units), round(float(words[3]) * units))
            elif words[0] == "PIN":
                pin = words[1]
                pins[pin] = set()
            elif words[0] == "LAYER" and pin:
                layer = words[1]
            elif words[0] == "RECT" and pin:
                if len(words) != 5 or layer is None:
                    fail(f"unparsed RECT of pin {pin} in {path}: {line.strip()}")
                x1, y1, x2, y2 = (round(float(word) * units) for word in words[1:])
                pins[pin].add((layer, x1, y1, x2, y2))
            elif words[0] == "END" and len(words) >= 2 and words[1] == pin:
                pin = None
                layer = None
            elif words[0] == "OBS":
                pin = None
    if size is None or not pins:
        fail(f"{path} has no macro {DIE} with a size and pins")
    return size, pins


def check_abstract(handoff_dir, pg_instances, def_components_path, problems):
    """The abstract against the DEF's die, pins and bond pads; returns what was compared."""
    units, die, def_pins = read_def_geometry(def_components_path)
    size, lef_pins = read_abstract(f"{handoff_dir}/{DIE}.lef", units)
    if (die[0], die[1]) != (0, 0) or (die[2], die[3]) != size:
        problems.append(f"the abstract is {size[0] / units} by {size[1] / units} um, the DEF's die {die}")
    for pin in sorted(set(lef_pins) | set(def_pins)):
        if lef_pins.get(pin) != def_pins.get(pin):
            problems.append(f"pin {pin} has other shapes in the abstract than in the DEF")
    # Bond pads as outlines in database units, from the DEF's components
    outlines = {}
    components = read_def_placements(def_components_path)
    for name, (cell, x, y) in components.items():
        if cell.startswith("bondpad_"):
            side = int(re.fullmatch(r"bondpad_(\d+)x\1", cell).group(1)) * units
            outlines[name] = (x, y, x + side, y + side)
    bonded = 0
    for name, outline in outlines.items():
        pad = pg_instances.get(name[len(BOND_PAD_PREFIX):])
        if pad is None:
            problems.append(f"bond pad {name} is over no pad cell")
            continue
        connection = pg_instances[name][1].get("pad")
        pin = SUPPLY_PADS.get(pad[0], connection)
        boxes = {box[1:] for box in lef_pins.get(pin, ())}
        if outline not in boxes:
            problems.append(f"no shape of pin {pin} in the abstract on bond pad {name}")
        else:
            bonded += 1
    return len(lef_pins), bonded


def read_def_placements(path):
    """Components of the DEF as {name: (cell, x, y)}."""
    placements = {}
    section = False
    statement = ""
    with open(path) as def_file:
        for line in def_file:
            words = line.split()
            if not words:
                continue
            if words[0] == "COMPONENTS":
                section = True
                continue
            if words[:2] == ["END", "COMPONENTS"]:
                break
            if not section:
                continue
            statement += " " + line.strip()
            if not statement.rstrip().endswith(";"):
                continue
            place = re.search(r"^\s*- (\S+) (\S+) .*\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \)", statement)
            if place:
                placements[plain_name(place.group(1))] = (place.group(2), int(place.group(3)), int(place.group(4)))
            statement = ""
    return placements


def netlist_nets(ports, instances, supply_pins):
    """Signal nets of a netlist as {net: {(instance, pin)}}, with ("PIN", port) for a port.
    A concatenation on a bus pin gives its bits from the most significant down."""
    nets = {}
    for port in ports:
        nets.setdefault(port, set()).add(("PIN", port))
    for name, (cell, pins) in instances.items():
        for pin, value in pins.items():
            if pin in supply_pins.get(cell, ()) or not value:
                continue
            if value.startswith("{"):
                if not value.endswith("}"):
                    fail(f"{name}: unparsed connection {pin}({value[:100]})")
                members = [member.strip() for member in value[1:-1].split(",")]
                for bit, member in enumerate(reversed(members)):
                    if member:
                        nets.setdefault(member, set()).add((name, f"{pin}[{bit}]"))
            else:
                nets.setdefault(value, set()).add((name, pin))
    return nets


def main():
    if len(sys.argv) < 2:
        fail("usage: handoff_design.py HANDOFF_DIR [LEF...]")
    handoff_dir = sys.argv[1]
    lefs = sys.argv[2:] or os.environ.get("CELL_LEFS", "").split()
    if not lefs:
        fail("no LEF given, and CELL_LEFS is empty")
    supplies = read_lef_supplies(lefs)
    ports, instances = read_netlist(f"{handoff_dir}/{DIE}.v")
    pg_ports, pg_instances = read_netlist(f"{handoff_dir}/{DIE}_pg.v")
    components, def_pins, def_nets = read_def(f"{handoff_dir}/{DIE}.def")
    problems = []

    supply_ports = set(SUPPLY_NETS.values())
    for name, direction in ports.items():
        if pg_ports.get(name) != direction:
            problems.append(f"port {name} is {direction} in the netlist but {pg_ports.get(name)} with supplies")
    for name in pg_ports:
        if name not in ports and name not in supply_ports:
            problems.append(f"port {name} is only in the netlist with supplies")
    for name in supply_ports:
        if name not in pg_ports:
            problems.append(f"supply {name} is not a port of the netlist with supplies")

    supply_pins = 0
    for name, (cell, pg_pins) in pg_instances.items():
        if cell not in supplies:
            problems.append(f"{name}: cell {cell} is in no LEF")
            continue
        for pin in supplies[cell]:
            expected = SUPPLY_NETS.get(pin.rstrip("!").lower())
            if expected is None:
                problems.append(f"{name}: supply pin {pin} of {cell} has no supply net by name")
            elif pg_pins.get(pin) != expected:
                problems.append(f"{name}: supply pin {pin} is on {pg_pins.get(pin) or 'nothing'}, not {expected}")
            else:
                supply_pins += 1
        for pin, net in pg_pins.items():
            if pin not in supplies[cell] and net in supply_ports:
                bonded = pg_instances.get(name[len(BOND_PAD_PREFIX):]) if name.startswith(BOND_PAD_PREFIX) else None
                if bonded is None or SUPPLY_PADS.get(bonded[0]) != net:
                    problems.append(f"{name}: signal pin {pin} is on supply {net}")
        if name not in instances:
            problems.append(f"{name} is only in the netlist with supplies")
            continue
        plain_cell, plain_pins = instances[name]
        if plain_cell != cell:
            problems.append(f"{name} is {plain_cell} in the netlist but {cell} with supplies")
            continue
        signals = {pin: net for pin, net in pg_pins.items() if pin not in supplies[cell]}
        if signals != plain_pins:
            changed = sorted(pin for pin in set(signals) | set(plain_pins) if signals.get(pin) != plain_pins.get(pin))
            problems.append(f"{name}: pins {' '.join(changed[:5])} differ between the netlists")
    for name in instances:
        if name not in pg_instances:
            problems.append(f"{name} is only in the netlist without supplies")

    for name, (cell, _) in pg_instances.items():
        if components.get(name) != cell:
            problems.append(f"{name} is {cell} in the netlist but {components.get(name) or 'missing'} in the DEF")
    for name in components:
        if name not in pg_instances:
            problems.append(f"component {name} of the DEF is in no netlist")
    expected_pins = set(ports) | supply_ports
    for name in expected_pins ^ def_pins:
        problems.append(f"pin {name} is {'missing from' if name in expected_pins else 'only in'} the DEF")

    nets = netlist_nets(ports, instances, supplies)
    joined = 0
    for net, members in def_nets.items():
        if net not in nets:
            problems.append(f"net {net} of the DEF is in no netlist")
        elif nets[net] != members:
            changed = sorted(" ".join(member) for member in nets[net] ^ members)
            problems.append(f"net {net} joins {' , '.join(changed[:3])} in only one of the netlist and the DEF")
        else:
            joined += len(members)
    for net, members in nets.items():
        if net in supply_ports:
            continue
        if net not in def_nets and not (len(members) == 1 and next(iter(members))[0] != "PIN"):
            problems.append(f"net {net} of the netlist is not in the DEF")

    abstract_pins, bonded = check_abstract(handoff_dir, pg_instances, f"{handoff_dir}/{DIE}.def", problems)

    if problems:
        for problem in problems[:20]:
            print(f"    {problem}")
        fail(f"{len(problems)} differences between the netlists, the DEF and the abstract")
    print(f"handoff_design: PASS, {len(instances)} instances with the same cells and signal connections "
          f"in both netlists and the DEF, {len(def_nets)} signal nets with the same {joined} pins, "
          f"{supply_pins} supply pins on their nets, "
          f"{len(ports)} signal ports and {len(supply_ports)} supplies; the abstract's {abstract_pins} pins "
          f"as in the DEF, on all {bonded} bond pads")


main()
