#!/usr/bin/env python3
"""Joins the top's SPEF with the partition's port nets into one SPEF of the flat slice."""

import argparse
import re
import sys

HEADER = ("*SPEF", "*DESIGN", "*DATE", "*VENDOR", "*PROGRAM", "*VERSION", "*DESIGN_FLOW", "*DIVIDER",
          "*DELIMITER", "*BUS_DELIMITER", "*T_UNIT", "*C_UNIT", "*R_UNIT", "*L_UNIT")
UNITS = ("*T_UNIT", "*C_UNIT", "*R_UNIT", "*L_UNIT", "*DIVIDER", "*DELIMITER", "*BUS_DELIMITER")


class SpefError(Exception):
    pass


class Net:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.pins = []
        self.caps = []
        self.resistors = []


def read_spef(path):
    """Returns the header lines, the port lines and the nets of one SPEF, with its name map resolved."""
    header = []
    ports = []
    nets = []
    names = {}
    section = "header"
    net = None

    def resolve(token):
        if token.startswith("*") and names:
            index, colon, rest = token[1:].partition(":")
            if index.isdigit():
                if index not in names:
                    raise SpefError(f"{path}: name map has no *{index}")
                return names[index] + colon + rest
        return token

    with open(path) as spef:
        for number, line in enumerate(spef, 1):
            words = line.split()
            if not words or words[0].startswith("//"):
                continue
            key = words[0]
            try:
                if key in HEADER and section == "header":
                    header.append(line.rstrip("\n"))
                elif key == "*NAME_MAP":
                    section = "names"
                elif key == "*PORTS":
                    section = "ports"
                elif key in ("*POWER_NETS", "*GROUND_NETS"):
                    section = "supplies"
                elif key == "*D_NET":
                    if net is not None:
                        raise SpefError("a net without *END")
                    net = Net(resolve(words[1]))
                    section = "net"
                elif key == "*CONN" and net is not None:
                    section = "conn"
                elif key == "*CAP" and net is not None:
                    section = "cap"
                elif key == "*RES" and net is not None:
                    section = "res"
                elif key == "*END" and net is not None:
                    nets.append(net)
                    net = None
                    section = "between"
                elif section == "names" and re.fullmatch(r"\*\d+", key) and len(words) == 2:
                    names[key[1:]] = words[1]
                elif section == "ports" and len(words) >= 2 and words[1] in ("I", "O", "B"):
                    ports.append(" ".join([resolve(key)] + words[1:]))
                elif section == "supplies":
                    continue
                elif section == "conn" and key in ("*P", "*I") and len(words) >= 3:
                    entry = [resolve(words[1])] + words[2:]
                    (net.ports if key == "*P" else net.pins).append(entry)
                elif section == "cap" and len(words) in (3, 4):
                    net.caps.append([resolve(word) for word in words[1:-1]] + [float(words[-1])])
                elif section == "res" and len(words) == 4:
                    net.resistors.append([resolve(words[1]), resolve(words[2]), float(words[3])])
                else:
                    raise SpefError("not understood")
            except (SpefError, ValueError, IndexError) as error:
                raise SpefError(f"{path} line {number}: {error}: {line.strip()}") from None
    if net is not None:
        raise SpefError(f"{path}: net {net.name} has no *END")
    return header, ports, nets


def units(header):
    return {line.split()[0]: line.split()[1:] for line in header if line.split()[0] in UNITS}


class Joined:
    """One net of the flat slice: the top's segment and the partition segments joined at the partition pins."""

    def __init__(self, top):
        self.name = top.name
        self.ports = list(top.ports)
        self.pins = []
        self.caps = []
        self.resistors = []
        self.names = {}
        self.next_node = 1 + max([int(node.rpartition(":")[2]) for node in self.own_nodes(top)] + [0])

    def own_nodes(self, net):
        nodes = set()
        for cap in net.caps:
            nodes.update(cap[:-1])
        for resistor in net.resistors:
            nodes.update(resistor[:2])
        return [node for node in nodes if node.startswith(net.name + ":") and node.rpartition(":")[2].isdigit()]

    def node(self, key):
        if key not in self.names:
            self.names[key] = f"{self.name}:{self.next_node}"
            self.next_node += 1
        return self.names[key]

    def add(self, net, rename):
        members = {entry[0] for entry in net.pins + net.ports}
        for cap in net.caps:
            # A coupling capacitor to another net is grounded here at this net's end, as the timer does when it reads
            # SPEF. The extractor lists either end first.
            own = [rename(node) for node in cap[:-1] if node in members or node.startswith(net.name + ":")]
            own = [node for node in own if node is not None]
            if not own:
                raise SpefError(f"net {net.name}: capacitor on no node of its own: {cap}")
            self.caps.append([own[0], cap[-1]])
        for first, second, value in net.resistors:
            first = rename(first)
            second = rename(second)
            if first is None or second is None:
                raise SpefError(f"net {net.name}: resistor to a node of another net")
            self.resistors.append([first, second, value])

    def write(self, out):
        total = sum(cap[-1] for cap in self.caps)
        out.write(f"*D_NET {self.name} {total:.6g}\n*CONN\n")
        for entry in self.ports:
            out.write("*P " + " ".join(entry) + "\n")
        for entry in self.pins:
            out.write("*I " + " ".join(entry) + "\n")
        out.write("*CAP\n")
        for index, (node, value) in enumerate(self.caps, 1):
            out.write(f"{index} {node} {value:.6g}\n")
        out.write("*RES\n")
        for index, (first, second, value) in enumerate(self.resistors, 1):
            out.write(f"{index} {first} {second} {value:.6g}\n")
        out.write("*END\n\n")


def join(top_path, part_path, instances, out_path):
    top_header, top_ports, top_nets = read_spef(top_path)
    part_header, _, part_nets = read_spef(part_path)
    if units(top_header) != units(part_header):
        raise SpefError(f"units or delimiters differ: {units(top_header)} and {units(part_header)}")
    divider = units(top_header)["*DIVIDER"][0]
    delimiter = units(top_header)["*DELIMITER"][0]

    # Partition nets by the port they reach
    port_nets = {}
    for net in part_nets:
        for port in net.ports:
            if port[0] in port_nets:
                raise SpefError(f"{part_path}: port {port[0]} on two nets")
            port_nets[port[0]] = net

    # The extractor escapes the dot in a hierarchical instance name and the netlist does not, so names are
    # compared without their escapes.
    def unescaped(name):
        return name.replace("\\", "")

    prefixes = {unescaped(instance) for instance in instances}
    joined_count = 0
    reached = set()
    with open(out_path, "w") as out:
        out.write("\n".join(top_header) + "\n\n*PORTS\n" + "\n".join(top_ports) + "\n\n")
        for top in top_nets:
            at_partitions = [pin for pin in top.pins if unescaped(pin[0].rpartition(delimiter)[0]) in prefixes]
            if not at_partitions:
                plain = Joined(top)
                plain.pins = list(top.pins)
                plain.add(top, lambda node: node)
                plain.write(out)
                continue
            joined = Joined(top)
            joined.pins = [pin for pin in top.pins if pin not in at_partitions]
            junctions = {}
            for pin in at_partitions:
                instance, _, port = pin[0].rpartition(delimiter)
                junctions[pin[0]] = joined.node(("junction", pin[0]))
                reached.add((instance, port))

            def top_node(node):
                return junctions.get(node, node)
            joined.add(top, top_node)

            for pin in at_partitions:
                instance, _, port = pin[0].rpartition(delimiter)
                inner = port_nets.get(port)
                if inner is None:
                    continue
                local_pins = {entry[0] for entry in inner.pins}
                path = instance + divider

                def inner_node(node, inner=inner, instance=instance, port=port, path=path, local_pins=local_pins):
                    if node == port:
                        return junctions[instance + delimiter + port]
                    if node in local_pins:
                        return path + node
                    if node.startswith(inner.name + ":"):
                        return joined.node((instance, node))
                    return None
                joined.pins.extend([[path + entry[0]] + entry[1:] for entry in inner.pins])
                joined.add(inner, inner_node)
                if len(inner.ports) != 1:
                    raise SpefError(f"{part_path}: net {inner.name} reaches ports {[p[0] for p in inner.ports]}")
            joined.write(out)
            joined_count += 1

    unjoined = sorted({port for port in port_nets} - {port for _, port in reached})
    return joined_count, len(reached), unjoined


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("top_spef")
    parser.add_argument("part_spef")
    parser.add_argument("out_spef")
    parser.add_argument("instances", nargs="+", help="partition instance names as the top's SPEF writes them")
    args = parser.parse_args()
    try:
        joined, pins, unjoined = join(args.top_spef, args.part_spef, args.instances, args.out_spef)
    except (OSError, SpefError) as error:
        print(f"flat_spef: FAIL: {error}")
        return 1
    print(f"flat_spef: {joined} top nets joined with the partition nets at {pins} partition pins")
    if unjoined:
        print(f"flat_spef: partition port nets reached from no top net: {' '.join(unjoined)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
