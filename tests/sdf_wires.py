#!/usr/bin/env python3

import argparse
import re
import sys


def pick(triple, index):
    values = triple.split(":")
    if len(values) == 1:
        values = values * 3
    value = values[index] or values[1] or values[2 - index]
    if value == "":
        raise ValueError(f"empty delay triple ({triple})")
    return float(value)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sdf", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--value", choices=["min", "max"], required=True)
    parser.add_argument("--sdf-out", required=True)
    parser.add_argument("--netlist-out", required=True)
    parser.add_argument("--reference", required=True)
    parser.add_argument("--names", required=True)
    parser.add_argument("--removed", required=True)
    args = parser.parse_args()
    index = 0 if args.value == "min" else 2

    # SDF
    # The cell delays are written out again. The SRAM macros are left out,
    # because their behavioural model has no timing paths.
    delays = {}
    port_loads = []
    macros = 0
    interconnect = re.compile(r"^\s*\(INTERCONNECT (\S+) (\S+) \(([^)]*)\)(?: \(([^)]*)\))?\)\s*$")
    with open(args.sdf) as source, open(args.sdf_out, "w") as out:
        cell = []
        in_cell = False
        for line in source:
            if line.startswith(" (CELL"):
                in_cell = True
                cell = [line]
                continue
            if not in_cell:
                out.write(line)
                continue
            cell.append(line)
            if line.rstrip() != " )":
                continue
            in_cell = False
            celltype = re.search(r'\(CELLTYPE "([^"]*)"\)', cell[1]).group(1)
            if celltype == "lpm_rtb":
                for entry in cell:
                    if "INTERCONNECT" not in entry:
                        continue
                    match = interconnect.match(entry)
                    if not match:
                        sys.exit(f"Error: unparsed line {entry.strip()}")
                    driver, load, rise, fall = match.groups()
                    rise = pick(rise, index)
                    fall = pick(fall if fall is not None else match.group(3), index)
                    if "." not in load:
                        port_loads.append((load, max(rise, fall)))
                        continue
                    if load in delays:
                        sys.exit(f"Error: two entries for load pin {load}")
                    delays[load] = (rise, fall)
            elif celltype.startswith("sky130_sram_"):
                macros += 1
            else:
                out.writelines(cell)

    # NETLIST
    # Icarus looks up each INTERCONNECT entry by a search of the whole flat
    # scope, which takes about 40 minutes for this block. Each load pin with
    # an entry gets a wire of its own instead, driven from the net with the
    # entry's rise and fall delays.
    connection = re.compile(r"\.(\w+)\(([^()]*)\)")
    wires = []
    used = set()

    # Antenna diodes are left out of the netlist, and so are their wires
    with open(args.removed) as source:
        removed = set(source.read().split())
    diodes = {key for key in delays if key.rsplit(".", 1)[0] in removed}

    def delayed(instance, pin, net):
        key = f"{instance}.{pin}"
        if key not in delays:
            return net
        used.add(key)
        wire = f"ic_{len(wires)}"
        wires.append((wire, net, delays[key]))
        return wire

    def rewrite(statement):
        head = statement.split("(", 1)[0].split()
        if len(head) != 2:
            return statement
        instance = head[1]

        def replace(match):
            pin, net = match.group(1), match.group(2).strip()
            if net.startswith("{"):
                bits = [bit.strip() for bit in net.strip("{}").split(",")]
                width = len(bits)
                bits = [delayed(instance, f"{pin}[{width - 1 - i}]", bit) for i, bit in enumerate(bits)]
                return f".{pin}({{{', '.join(bits)}}})"
            return f".{pin}({delayed(instance, pin, net)})"

        return connection.sub(replace, statement)

    with open(args.netlist) as source:
        text = source.read()
    body, end = text.rsplit("endmodule", 1)
    statements = re.split(r"(?<=;)", body)
    cells = [i for i, statement in enumerate(statements) if re.match(r"\s*sky130_", statement)]
    for i in cells:
        statements[i] = rewrite(statements[i])
    with open(args.netlist_out, "w") as out:
        out.write("`timescale 1ns / 1ps\n")
        out.writelines(statements[:cells[0]])
        out.write("\n")
        for wire, _, _ in wires:
            out.write(f" wire {wire};\n")
        out.writelines(statements[cells[0]:])
        out.write("\n\n // INTERCONNECT DELAYS\n")
        for wire, net, (rise, fall) in wires:
            out.write(f" assign #({rise:.4f}, {fall:.4f}) {wire} = {net};\n")
        out.write("endmodule" + end)

    # REFERENCE NETLIST
    # The netlist written from the database must hold the same cells, under
    # the same flow names, as the netlist that the flow wrote.
    original = {}
    with open(args.names) as names:
        for line in names:
            kind, plain, name = line.split(" ", 2)
            if kind == "instance":
                original[plain] = name.rstrip("\n")
    cell = re.compile(r"^\s*(sky130_\w+)\s+(\\\S+\s|\S+)\s*\(", re.M)
    # The database escapes the brackets in its names
    written = {(original[match.group(2).strip()].replace("\\", ""), match.group(1)) for match in cell.finditer(text)}
    with open(args.reference) as source:
        reference = {(match.group(2).strip().lstrip("\\"), match.group(1)) for match in cell.finditer(source.read())}
    print(f"cells in the reference netlist: {len(reference)}, in the netlist written: {len(written)}, "
          f"differing: {len(reference ^ written)}")
    for name, celltype in sorted(reference ^ written)[:10]:
        print(f"Error: cell {name} ({celltype}) is in only one of the two netlists")
    if reference ^ written:
        sys.exit("Error: the database does not match the reference netlist")

    missing = sorted(set(delays) - used - diodes)
    for pin in missing[:20]:
        print(f"Error: no netlist pin for interconnect load {pin}")
    longest = max((delay for _, delay in port_loads), default=0.0)
    print(f"interconnect delays moved into the netlist: {len(used)}")
    print(f"interconnect delays to antenna diodes left out with the diodes: {len(diodes)}")
    print(f"interconnect delays to output ports left out: {len(port_loads)}, longest {longest:.4f} ns")
    print(f"SRAM macro cells left out of the SDF: {macros}")
    if missing:
        sys.exit(f"Error: {len(missing)} interconnect loads not found in the netlist")


if __name__ == "__main__":
    main()
