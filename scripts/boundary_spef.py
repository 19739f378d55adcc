#!/usr/bin/env python3
"""Parasitics of the nets that cross a partition's boundary, for flat timing.

A flat session reads the top's SPEF and each partition instance's SPEF (with
read_spef -path). A net that crosses a partition pin is then two networks:
the top's wires, which end at the partition pin, and the partition's wires,
which end at its port. The timer keeps one network for each net at the top of
the hierarchy, so the last file read wins and the other part is lost: the
driver sees only half its load and the loads on the far side see no wire.

This script writes one SPEF with a network for each such net, made of both
parts joined at the pin: the top's net name, the top's leaf pins and internal
nodes, and the partition's leaf pins and internal nodes under the instance's
path. Read after the other files, it replaces the halves. Coupling
capacitance is grounded at the net's own node, as read_spef does by default.

It stops with an error on anything it cannot place: a line it does not parse,
units or delimiters that differ between the files, a partition pin whose port
the partition's SPEF does not list, or a top SPEF with no partition pin.

Usage: boundary_spef.py --partition CELL TOP_SPEF PARTITION_SPEF OUT_SPEF
"""

import argparse
import sys

HEADER_KEYS = ("*DIVIDER", "*DELIMITER", "*BUS_DELIMITER", "*T_UNIT", "*C_UNIT", "*R_UNIT")


class SpefError(Exception):
    pass


def read_sections(path):
    """Header lines, the name map, the ports, and the D_NET blocks of a SPEF."""
    header = {}
    header_lines = []
    name_map = {}
    ports = None
    nets = []
    section = "header"
    block = None
    with open(path) as handle:
        for number, raw in enumerate(handle, 1):
            line = raw.strip()
            if block is not None:
                block.append((number, line))
                if line == "*END":
                    nets.append(block)
                    block = None
                continue
            if not line or line.startswith("//"):
                continue
            if line.startswith("*D_NET"):
                block = [(number, line)]
                section = "nets"
                continue
            if line == "*NAME_MAP":
                section = "map"
                continue
            if line == "*PORTS":
                section = "ports"
                ports = set()
                continue
            if section == "header":
                word = line.split()[0]
                if word in HEADER_KEYS:
                    header[word] = " ".join(line.split()[1:])
                header_lines.append(line)
                continue
            if section == "map":
                fields = line.split()
                if len(fields) != 2 or not fields[0].startswith("*"):
                    raise SpefError(f"{path}:{number}: unparsed name map line: {line}")
                name_map[fields[0]] = fields[1]
                continue
            if section == "ports":
                fields = line.split()
                if len(fields) < 2:
                    raise SpefError(f"{path}:{number}: unparsed port line: {line}")
                ports.add(name_map.get(fields[0], fields[0]))
                continue
            raise SpefError(f"{path}:{number}: unparsed line: {line}")
    if block is not None:
        raise SpefError(f"{path}: the last D_NET has no *END")
    return header, header_lines, name_map, ports, nets


def resolve(token, name_map, delimiter):
    """A SPEF name with its name map entries replaced."""
    if token.startswith("*"):
        head, sep, tail = token.partition(delimiter)
        if head not in name_map:
            raise SpefError(f"name {head} is not in the name map")
        return name_map[head] + sep + tail
    return token


def parse_net(path, block, name_map, delimiter):
    """One D_NET block: name, connections, capacitances and resistances."""
    number, first = block[0]
    fields = first.split()
    if len(fields) != 3:
        raise SpefError(f"{path}:{number}: unparsed D_NET line: {first}")
    net = {"name": resolve(fields[1], name_map, delimiter), "ports": [], "pins": [], "caps": [], "res": []}
    part = None
    for number, line in block[1:]:
        if not line:
            continue
        if line in ("*CONN", "*CAP", "*RES", "*END"):
            part = line
            continue
        fields = line.split()
        if part == "*CONN" and fields[0] == "*P" and len(fields) >= 3:
            net["ports"].append((resolve(fields[1], name_map, delimiter), fields[2:]))
        elif part == "*CONN" and fields[0] == "*I" and len(fields) >= 3:
            pin = resolve(fields[1], name_map, delimiter)
            instance, _, port = pin.rpartition(delimiter)
            cell = fields[fields.index("*D") + 1] if "*D" in fields else None
            net["pins"].append((pin, instance, port, cell, fields[2:]))
        elif part == "*CAP" and len(fields) == 3:
            net["caps"].append((resolve(fields[1], name_map, delimiter), None, float(fields[2])))
        elif part == "*CAP" and len(fields) == 4:
            net["caps"].append((resolve(fields[1], name_map, delimiter),
                                resolve(fields[2], name_map, delimiter), float(fields[3])))
        elif part == "*RES" and len(fields) == 4:
            net["res"].append((resolve(fields[1], name_map, delimiter),
                               resolve(fields[2], name_map, delimiter), fields[3]))
        else:
            raise SpefError(f"{path}:{number}: unparsed line in D_NET {net['name']}: {line}")
    return net


def own_nodes(net, delimiter):
    """The node names that belong to a net: its pins, its ports and its internal nodes."""
    pins = {pin for pin, *_ in net["pins"]}
    ports = {port for port, _ in net["ports"]}
    prefix = net["name"] + delimiter

    def owns(node):
        return node in pins or node in ports or node.startswith(prefix)
    return owns


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--partition", required=True, help="the partition's cell name")
    parser.add_argument("top_spef")
    parser.add_argument("partition_spef")
    parser.add_argument("out_spef")
    args = parser.parse_args()

    top_header, top_header_lines, top_map, _, top_blocks = read_sections(args.top_spef)
    part_header, _, part_map, part_ports, part_blocks = read_sections(args.partition_spef)
    for key in HEADER_KEYS:
        if top_header.get(key) != part_header.get(key):
            raise SpefError(f"{key} differs: top {top_header.get(key)!r}, partition {part_header.get(key)!r}")
    delimiter = top_header.get("*DELIMITER", ":")
    divider = top_header.get("*DIVIDER", "/")

    # the partition's port nets, by port
    port_nets = {}
    for block in part_blocks:
        net = parse_net(args.partition_spef, block, part_map, delimiter)
        for port, _ in net["ports"]:
            if port in port_nets:
                raise SpefError(f"partition port {port} is on two nets")
            port_nets[port] = net

    # the top's nets with a partition pin
    merged = []
    instances = set()
    pins_joined = 0
    pins_bare = 0
    grounded = 0
    for block in top_blocks:
        # a cheap look first: most nets have no partition pin
        if not any(line.startswith("*I ") and ("*D " + args.partition) in line for _, line in block):
            continue
        net = parse_net(args.top_spef, block, top_map, delimiter)
        boundary = [pin for pin in net["pins"] if pin[3] == args.partition]
        if not boundary:
            continue
        name = net["name"]
        owns = own_nodes(net, delimiter)
        next_id = 1
        for node in [c[0] for c in net["caps"]] + [r[0] for r in net["res"]] + [r[1] for r in net["res"]]:
            if node.startswith(name + delimiter):
                suffix = node[len(name) + 1:]
                if suffix.isdigit():
                    next_id = max(next_id, int(suffix) + 1)
        renamed = {}

        def fresh(key):
            nonlocal next_id
            if key not in renamed:
                renamed[key] = f"{name}{delimiter}{next_id}"
                next_id += 1
            return renamed[key]

        pins = [pin for pin in net["pins"] if pin[3] != args.partition]
        caps = []
        res = list(net["res"])
        for node, other, value in net["caps"]:
            if other is not None and not owns(node):
                node = other
            if other is not None:
                grounded += 1
            caps.append((node, value))
        for pin, instance, port, _, _ in boundary:
            instances.add(instance)
            junction = fresh(("pin", pin))
            if part_ports is not None and port not in part_ports:
                raise SpefError(f"{pin}: the partition's SPEF has no port {port}")
            inner = port_nets.get(port)
            # the top's node at the partition pin becomes the junction
            caps = [(junction if node == pin else node, value) for node, value in caps]
            res = [(junction if a == pin else a, junction if b == pin else b, value) for a, b, value in res]
            if inner is None:
                pins_bare += 1
                continue
            pins_joined += 1
            inner_owns = own_nodes(inner, delimiter)
            inner_ports = {p for p, _ in inner["ports"]}
            inner_prefix = inner["name"] + delimiter

            def place(node, instance=instance, junction=junction, inner_ports=inner_ports, inner_prefix=inner_prefix):
                if node in inner_ports:
                    if node != port:
                        raise SpefError(f"{pin}: partition net {inner['name']} reaches port {node} too")
                    return junction
                if node.startswith(inner_prefix):
                    return fresh((instance, node))
                return instance + divider + node
            for ipin, _, _, cell, rest in inner["pins"]:
                pins.append((instance + divider + ipin, None, None, cell, rest))
            for node, other, value in inner["caps"]:
                if other is not None:
                    grounded += 1
                    if not inner_owns(node):
                        node = other
                caps.append((place(node), value))
            for a, b, value in inner["res"]:
                res.append((place(a), place(b), value))
        merged.append((name, net["ports"], pins, caps, res))

    if not instances:
        raise SpefError(f"the top's SPEF has no pin of a {args.partition} instance")

    with open(args.out_spef, "w") as out:
        for line in top_header_lines:
            out.write(line + "\n")
        out.write("\n")
        for name, ports, pins, caps, res in merged:
            out.write(f"*D_NET {name} {sum(v for _, v in caps):.6g}\n*CONN\n")
            for port, rest in ports:
                out.write(f"*P {port} {' '.join(rest)}\n")
            for pin, _, _, _, rest in pins:
                out.write(f"*I {pin} {' '.join(rest)}\n")
            out.write("*CAP\n")
            for index, (node, value) in enumerate(caps, 1):
                out.write(f"{index} {node} {value:.6g}\n")
            out.write("*RES\n")
            for index, (a, b, value) in enumerate(res, 1):
                out.write(f"{index} {a} {b} {value}\n")
            out.write("*END\n\n")
    print(f"boundary-spef: {len(merged)} nets at {pins_joined + pins_bare} pins of {len(instances)} "
          f"{args.partition} instances; {pins_joined} pins joined to the partition's wires, "
          f"{pins_bare} ports without a net in the partition; {grounded} coupling capacitances grounded")


if __name__ == "__main__":
    try:
        main()
    except (SpefError, OSError, ValueError) as error:
        print(f"boundary-spef: FAIL: {error}", file=sys.stderr)
        sys.exit(1)
