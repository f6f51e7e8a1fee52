"""Read-back of the hand-off netlists and DEF.

The netlist, the netlist with supplies and the DEF must describe one design:
  - every instance of the netlist is in the netlist with supplies, with the same cell and the
    same signal connections, and the latter has no instance that the netlist lacks;
  - every supply pin that a cell's LEF declares (USE POWER or GROUND) is connected in the
    netlist with supplies, to the supply net that its name gives (vdd and vddarray to VDD,
    vss to VSS, iovdd to IOVDD, iovss to IOVSS), and no other pin is on a supply net but the
    bond pads over the supply pad cells, each on its pad's supply;
  - the DEF's components are the same instances with the same cells, its pins are the
    netlist's ports and the four supplies, and each of its signal nets joins the same
    instance pins and ports as the net of that name in the netlist.
Any line that the parsers do not recognise fails the check.

usage: handoff_netlists.py HANDOFF_DIR [LEF...], with the cells' LEFs from CELL_LEFS by default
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
    print(f"handoff_netlists: FAIL {message}")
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
        fail("usage: handoff_netlists.py HANDOFF_DIR [LEF...]")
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

    if problems:
        for problem in problems[:20]:
            print(f"    {problem}")
        fail(f"{len(problems)} differences between the netlists and the DEF")
    print(f"handoff_netlists: PASS, {len(instances)} instances with the same cells and signal connections "
          f"in both netlists and the DEF, {len(def_nets)} signal nets with the same {joined} pins, "
          f"{supply_pins} supply pins on their nets, "
          f"{len(ports)} signal ports and {len(supply_ports)} supplies")


main()
