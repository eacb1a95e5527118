#!/usr/bin/env python3
"""Open nets of an extraction.

Reads a SPEF and prints one line for each net whose resistor network does
not join every load pin of its *CONN section to its driver: the net's name
and the pins that are not reached, with the names of the name map. A net
with pins and no resistor at all is printed with "(no resistors)". The last
line gives the count ("open nets: N"). A net without a driver is not read.
The ECO stage runs it on each of its extractions (flow/eco.tcl).
"""
import re
import sys


def main(path):
    names = {}
    rows = []
    state = None
    net = None
    conns = []
    res = []

    def finish():
        if net is None or not conns:
            return
        parent = {}

        def find(node):
            root = node
            while parent.get(root, root) != root:
                root = parent[root]
            while parent.get(node, node) != root:
                parent[node], node = root, parent[node]
            return root

        for a, b in res:
            ra, rb = find(a), find(b)
            if ra != rb:
                parent[ra] = rb
        drivers = [pin for pin, direction in conns if direction == "O"]
        if not drivers:
            return
        if not res:
            rows.append((net, ["(no resistors)"]))
            return
        root = find(drivers[0])
        missing = [pin for pin, direction in conns if direction == "I" and find(pin) != root]
        if missing:
            rows.append((net, missing))

    with open(path) as stream:
        for line in stream:
            if line.startswith("*NAME_MAP"):
                state = "map"
                continue
            if state == "map":
                match = re.match(r"^\*(\d+) (\S+)", line)
                if match:
                    names[match.group(1)] = match.group(2)
                    continue
                if not line.strip():
                    continue
                state = None
            if line.startswith("*D_NET"):
                finish()
                net = line.split()[1]
                conns = []
                res = []
                state = "net"
            elif line.startswith("*CONN"):
                state = "conn"
            elif line.startswith("*CAP"):
                state = "cap"
            elif line.startswith("*RES"):
                state = "res"
            elif line.startswith("*END"):
                state = None
            elif state == "conn" and line.startswith("*I"):
                fields = line.split()
                conns.append((fields[1], fields[2]))
            elif state == "conn" and line.startswith("*P"):
                # a port that the block drives in is an output of the net's driver
                fields = line.split()
                conns.append((fields[1], "O" if fields[2] == "I" else "I"))
            elif state == "res" and line.strip():
                fields = line.split()
                if len(fields) < 4:
                    sys.exit(f"spef_opens: unread resistor line in {path}: {line.rstrip()}")
                res.append((fields[1], fields[2]))
    finish()
    if not names:
        sys.exit(f"spef_opens: no name map in {path}")

    def name(node):
        node = node.lstrip("*")
        if ":" in node:
            instance, pin = node.split(":", 1)
            return names.get(instance, instance) + "/" + pin
        return names.get(node, node)

    for net_node, missing in rows:
        print(name(net_node), *[pin if pin.startswith("(") else name(pin) for pin in missing])
    print(f"open nets: {len(rows)}")


if __name__ == "__main__":
    main(sys.argv[1])
