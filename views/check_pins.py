import re
import sys

failures = 0


def result(ok, line):
    global failures
    print(("PASS " if ok else "FAIL ") + line)
    if not ok:
        failures += 1


def rtl_ports(path):
    ports = {}
    for line in open(path):
        line = line.strip()
        if not line or line.startswith("module "):
            continue
        match = re.fullmatch(r"(input|output|inout) \[(\d+):(\d+)\] (\S+)", line)
        if not match:
            result(False, f"RTL port list: unparsed line '{line}'")
            continue
        direction, high, low, name = match.group(1), int(match.group(2)), int(match.group(3)), match.group(4)
        if high == 0 and low == 0:
            ports[name] = direction
        else:
            for bit in range(min(high, low), max(high, low) + 1):
                ports[f"{name}[{bit}]"] = direction
    return ports


# LEF
def read_lef(path):
    pins = {}
    obstructions = {}
    size = None
    pin = None
    layer = None
    in_obs = False
    for line in open(path):
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "SIZE":
            size = (float(words[1]), float(words[3]))
        elif words[0] == "PIN" and pin is None:
            pin = {"name": words[1], "direction": None, "use": None, "rects": []}
        elif pin is not None and words[0] == "END" and len(words) > 1 and words[1] == pin["name"]:
            pins[pin["name"]] = pin
            pin = None
        elif pin is not None and words[0] == "DIRECTION":
            pin["direction"] = words[1].lower()
        elif pin is not None and words[0] == "USE":
            pin["use"] = words[1]
        elif words[0] == "OBS":
            in_obs = True
        elif in_obs and words == ["END"]:
            in_obs = False
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT":
            rect = tuple(float(value) for value in words[1:5])
            if pin is not None:
                pin["rects"].append((layer, rect))
            elif in_obs:
                obstructions.setdefault(layer, []).append(rect)
    return size, pins, obstructions


def check_lef(path, ports):
    size, pins, obstructions = read_lef(path)
    result(size is not None, f"LEF {path}: SIZE {size}")
    signals = {name: pin for name, pin in pins.items() if pin["use"] not in ("POWER", "GROUND")}
    compare(f"LEF {path}", ports, {name: pin["direction"] for name, pin in signals.items()})

    # Supply pins: the top joins every met5 strap at its west and east ends.
    for name, use in (("VPWR", "POWER"), ("VGND", "GROUND")):
        pin = pins.get(name)
        if pin is None:
            result(False, f"LEF supply pin {name} is missing")
            continue
        layers = sorted({layer for layer, rect in pin["rects"]})
        straps = {}
        for layer, (x0, y0, x1, y1) in pin["rects"]:
            straps.setdefault((y0, y1), []).append((x0, x1))
        through = [band for band, spans in straps.items() if size and (0.0, size[0]) in spans]
        result(pin["use"] == use and pin["direction"] == "inout",
               f"LEF supply pin {name}: USE {pin['use']} DIRECTION {pin['direction']}")
        result(layers == ["met5"] and straps and len(through) == len(straps),
               f"LEF supply pin {name}: {len(straps)} straps on {layers}, {len(through)} reach both the west and east edges")

    # Obstructions: the whole die on met1 to met4, none on met5
    for layer in ("met1", "met2", "met3", "met4"):
        whole = size is not None and (0.0, 0.0, size[0], size[1]) in obstructions.get(layer, [])
        result(whole, f"LEF obstruction covers the die on {layer}")
    result("met5" not in obstructions, f"LEF has no met5 obstruction ({len(obstructions.get('met5', []))} rectangles)")


# LIBERTY
def check_liberty(path, ports):
    pins = {}
    supplies = {}
    pin = None
    depth = 0
    pin_depth = None
    for line in open(path):
        text = line.strip()
        match = re.match(r'(pg_pin|pin)\s*\(\s*"?([^")]+)"?\s*\)\s*\{', text)
        if match and pin is None:
            kind, pin = match.group(1), match.group(2)
            pin_depth = depth
            (supplies if kind == "pg_pin" else pins)[pin] = None
        elif pin is not None and depth == pin_depth + 1:
            match = re.match(r"(direction|pg_type)\s*:\s*(\w+)\s*;", text)
            if match and match.group(1) == "direction":
                pins[pin] = match.group(2)
            elif match:
                supplies[pin] = match.group(2)
        depth += text.count("{") - text.count("}")
        if pin is not None and depth <= pin_depth:
            pin = None
    ranged = [name for name in pins if re.search(r"\[\d+:\d+\]", name)]
    result(not ranged, f"Liberty {path}: no pin given as a range {ranged[:3]}")
    compare(f"Liberty {path}", ports, pins)
    for name, kind in (("VPWR", "primary_power"), ("VGND", "primary_ground")):
        result(supplies.get(name) == kind, f"Liberty {path}: pg_pin {name} is {supplies.get(name)}, not a signal pin")


def compare(view, ports, pins):
    missing = sorted(set(ports) - set(pins))
    extra = sorted(set(pins) - set(ports))
    turned = sorted(name for name in set(ports) & set(pins) if pins[name] != ports[name])
    result(not missing, f"{view}: {len(ports) - len(missing)} of {len(ports)} RTL ports present, missing {missing[:5]}")
    result(not extra, f"{view}: {len(extra)} pins that the RTL does not have {extra[:5]}")
    result(not turned, f"{view}: {len(turned)} pins with another direction than the RTL {turned[:5]}")


def main():
    ports_file, views = sys.argv[1], sys.argv[2:]
    ports = rtl_ports(ports_file)
    result(len(ports) > 0, f"RTL {ports_file}: {len(ports)} port bits")
    for view in views:
        if view.endswith(".lef"):
            check_lef(view, ports)
        elif view.endswith(".lib"):
            check_liberty(view, ports)
        else:
            result(False, f"{view}: neither a LEF nor a Liberty file")
    print(("FAIL" if failures else "PASS") + " check-views-pins")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
