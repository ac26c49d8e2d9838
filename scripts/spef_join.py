#!/usr/bin/env python3
import argparse
import re
import sys

UNIT_KEYS = ("*T_UNIT", "*C_UNIT", "*R_UNIT", "*L_UNIT")
NAME_KEYS = ("*DIVIDER", "*DELIMITER", "*BUS_DELIMITER")
MAPPED = re.compile(r"\*(\d+)(.*)$")


class SpefError(Exception):
    pass


class Net:
    def __init__(self, name, line):
        self.name = name
        self.line = line
        self.ports = []     # (node, rest of line)
        self.pins = []      # (node, rest of line)
        self.caps = []      # (node, value) or (node, node, value)
        self.resistors = []  # (node, node, value)


class Spef:
    """Header, name map and the nets that keep() selects, with every name written out."""

    def __init__(self, path, keep):
        self.path = path
        self.header = {}
        self.header_lines = []
        self.names = {}
        self.nets = []
        self.read(keep)

    def fail(self, number, text):
        raise SpefError(f"{self.path} line {number}: {text}")

    def resolve(self, token, number):
        match = MAPPED.match(token)
        if not match:
            return token
        name = self.names.get(match.group(1))
        if name is None:
            self.fail(number, f"no name map entry for *{match.group(1)}")
        return name + match.group(2)

    def value(self, token, number):
        try:
            return float(token)
        except ValueError:
            self.fail(number, f"value {token} is not a number")

    def read(self, keep):
        section = "header"
        net = None
        number = 0
        try:
            source = open(self.path, encoding="ascii")
        except OSError as error:
            raise SpefError(f"{self.path}: {error.strerror}")
        with source:
            for number, line in enumerate(source, 1):
                fields = line.split()
                if not fields or fields[0].startswith("//"):
                    continue
                key = fields[0]

                # NETS
                if key == "*D_NET":
                    if net is not None:
                        self.fail(number, f"*D_NET before the *END of {net.name}")
                    if len(fields) != 3:
                        self.fail(number, "bad *D_NET line")
                    self.value(fields[2], number)
                    net = Net(fields[1], number)
                    section = "net"
                elif section == "net" or section.startswith("*"):
                    if key in ("*CONN", "*CAP", "*RES"):
                        section = key
                    elif key == "*END":
                        if keep(net):
                            self.nets.append(self.resolved(net))
                        net = None
                        section = "between"
                    elif section == "*CONN" and key in ("*P", "*I") and len(fields) >= 3:
                        (net.ports if key == "*P" else net.pins).append((fields[1], " ".join(fields[2:])))
                    elif section == "*CAP" and len(fields) in (3, 4):
                        net.caps.append((*fields[1:-1], self.value(fields[-1], number)))
                    elif section == "*RES" and len(fields) == 4:
                        net.resistors.append((fields[1], fields[2], self.value(fields[3], number)))
                    else:
                        self.fail(number, f"cannot read {line.strip()[:60]}")

                # HEADER, NAME MAP AND PORTS
                elif section == "between":
                    self.fail(number, f"{key} outside a *D_NET")
                elif key == "*NAME_MAP":
                    section = "names"
                elif key == "*PORTS":
                    section = "ports"
                elif section == "header":
                    if not key.startswith("*"):
                        self.fail(number, f"unexpected {key} in the header")
                    self.header[key] = " ".join(fields[1:])
                    self.header_lines.append(line.rstrip("\n"))
                elif section == "names":
                    match = MAPPED.match(key)
                    if len(fields) != 2 or not match or match.group(2):
                        self.fail(number, "bad name map entry")
                    self.names[match.group(1)] = fields[1]
                elif len(fields) < 2:
                    self.fail(number, "bad port entry")
        if net is not None:
            self.fail(number, f"no *END for {net.name}")
        for key in ("*SPEF", "*DESIGN") + NAME_KEYS + UNIT_KEYS:
            if key not in self.header:
                raise SpefError(f"{self.path}: no {key} line")

    def resolved(self, net):
        number = net.line
        net.name = self.resolve(net.name, number)
        net.ports = [(self.resolve(node, number), rest) for node, rest in net.ports]
        net.pins = [(self.resolve(node, number), rest) for node, rest in net.pins]
        net.caps = [tuple(self.resolve(node, number) for node in cap[:-1]) + (cap[-1],) for cap in net.caps]
        net.resistors = [(self.resolve(first, number), self.resolve(second, number), value)
                         for first, second, value in net.resistors]
        return net


def ground_caps(net, delimiter):
    """Ground capacitance per node, with each coupling capacitance put on its own net's node."""
    local = {node for node, _ in net.ports + net.pins}
    for resistor in net.resistors:
        local.update(resistor[:2])
    for cap in net.caps:
        if len(cap) == 2:
            local.add(cap[0])
    prefix = net.name + delimiter
    caps = {}
    for cap in net.caps:
        nodes = [node for node in cap[:-1] if node in local or node.startswith(prefix)]
        if not nodes:
            raise SpefError(f"capacitance between {cap[0]} and {cap[1]} touches no node of {net.name}")
        for node in nodes:
            caps[node] = caps.get(node, 0.0) + cap[-1]
    return caps


def main():
    parser = argparse.ArgumentParser(
        description="Join the top's nets at the engine pins with the engine's port nets.")
    parser.add_argument("top", help="top SPEF")
    parser.add_argument("engine", help="engine SPEF")
    parser.add_argument("cell", help="cell name of the engine in the top SPEF")
    parser.add_argument("output", help="SPEF of the joined nets")
    arguments = parser.parse_args()

    def cell_of(rest):
        fields = rest.split()
        return fields[fields.index("*D") + 1] if "*D" in fields[:-1] else None

    def at_engine(net):
        return any(cell_of(rest) == arguments.cell for _, rest in net.pins)

    top = Spef(arguments.top, at_engine)
    engine = Spef(arguments.engine, lambda net: bool(net.ports))

    # Both files must share units and name syntax, since their values and names are mixed.
    for key in UNIT_KEYS + NAME_KEYS:
        if top.header[key] != engine.header[key]:
            raise SpefError(f"{key} differs: {top.header[key]} in {arguments.top}, "
                            f"{engine.header[key]} in {arguments.engine}")
    divider = top.header["*DIVIDER"]
    delimiter = top.header["*DELIMITER"]

    def unescaped(name):
        return name.replace("\\", "")

    # ENGINE PORT NETS
    port_nets = {}
    for net in engine.nets:
        if len(net.ports) > 1:
            ports = ", ".join(node for node, _ in net.ports)
            raise SpefError(f"{arguments.engine} line {net.line}: engine net {net.name} reaches ports {ports}")
        port_nets[unescaped(net.ports[0][0])] = net

    # JOIN
    lines = top.header_lines + [""]
    joined = 0
    for net in top.nets:
        caps = ground_caps(net, delimiter)
        resistors = list(net.resistors)
        pins = []
        for node, rest in net.pins:
            if cell_of(rest) != arguments.cell:
                pins.append((node, rest))
                continue
            instance, _, port = node.rpartition(delimiter)
            port_net = port_nets.get(unescaped(port))
            if port_net is None:
                raise SpefError(f"{arguments.top} line {net.line}: no net of engine port {port} "
                                f"in {arguments.engine} for {net.name}")

            # The engine's port node becomes the top's node of the engine pin.
            names = {port_net.ports[0][0]: node}
            for name, value in ground_caps(port_net, delimiter).items():
                name = names.get(name, instance + divider + name)
                caps[name] = caps.get(name, 0.0) + value
            for first, second, value in port_net.resistors:
                resistors.append((names.get(first, instance + divider + first),
                                  names.get(second, instance + divider + second), value))
            pins.extend((instance + divider + name, rest) for name, rest in port_net.pins)
            joined += 1

        lines.append(f"*D_NET {net.name} {sum(caps.values()):.6g}")
        lines.append("*CONN")
        lines.extend(f"*P {node} {rest}" for node, rest in net.ports)
        lines.extend(f"*I {node} {rest}" for node, rest in pins)
        lines.append("*CAP")
        lines.extend(f"{index} {node} {value:.6g}" for index, (node, value) in enumerate(caps.items(), 1))
        lines.append("*RES")
        lines.extend(f"{index} {first} {second} {value:.6g}"
                     for index, (first, second, value) in enumerate(resistors, 1))
        lines.extend(["*END", ""])

    with open(arguments.output, "w", encoding="ascii") as output:
        output.write("\n".join(lines) + "\n")
    print(f"{len(top.nets)} top nets joined at {joined} {arguments.cell} pins")


if __name__ == "__main__":
    try:
        main()
    except SpefError as error:
        print(f"Error: {error}", file=sys.stderr)
        sys.exit(1)
