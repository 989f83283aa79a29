# =================================================================
# check_slice_abstract.py  port edges and supply pins of the slice LEF
# =================================================================
import argparse
import fnmatch
import re
import sys

# Edges and layers of the slice ports, as the top's pin plan places them
EDGES = [
    ("north", ["M7"],       ["req*", "rsp*", "core_clk_north"]),
    ("east",  ["M4", "M6"], ["pull_*", "reply_*", "core_clk_east"]),
    ("west",  ["M4"],       ["core_rst_n", "fabric_clk", "test_mode", "scan_en", "scan_in*",
                             "scan_out*", "ahb_*"]),
    ("south", ["M5"],       ["ref_clk"]),
]
SUPPLY_LAYER = "M9"
SUPPLY_PINS  = {"VDD": "POWER", "VSS": "GROUND"}
# LEF coordinates are written to the database unit of 1 nm
EDGE_TOL_UM  = 0.001


def read_macro(path, name):
    """Origin, size and pins of macro name: {pin: {"use": USE, "shapes": [(layer, x0, y0, x1, y1)]}}."""
    origin = (0.0, 0.0)
    size = None
    pins = {}
    inside = False
    pin = None
    layer = None
    for line in open(path):
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "MACRO":
            inside = words[1] == name
            continue
        if not inside:
            continue
        if words[0] == "ORIGIN" and pin is None:
            origin = (float(words[1]), float(words[2]))
        elif words[0] == "SIZE" and pin is None:
            size = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            pin = words[1]
            pins[pin] = {"use": "SIGNAL", "shapes": []}
        elif pin and words[0] == "USE":
            pins[pin]["use"] = words[1]
        elif pin and words[0] == "LAYER":
            layer = words[1]
        elif pin and words[0] == "RECT":
            pins[pin]["shapes"].append((layer,) + tuple(float(value) for value in words[1:5]))
        elif pin and words[0] == "END" and len(words) > 1 and words[1] == pin:
            pin = None
        elif words[0] == "END" and len(words) > 1 and words[1] == name:
            inside = False
    return origin, size, pins


def netlist_ports(path, module):
    """Bit names of the ports of module in a Verilog netlist."""
    ports = []
    inside = False
    for line in open(path):
        if not inside:
            inside = re.match(r"\s*module\s+%s\b" % re.escape(module), line) is not None
            continue
        if re.match(r"\s*endmodule\b", line):
            break
        match = re.match(r"\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([^;]+);", line)
        if not match:
            continue
        for name in match.group(4).split(","):
            name = name.strip()
            if match.group(2) is None:
                ports.append(name)
            else:
                high, low = int(match.group(2)), int(match.group(3))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports.append("%s[%d]" % (name, bit))
    return ports


def on_edge(edge, shape, width, height):
    layer, x0, y0, x1, y1 = shape
    return {"north": abs(y1 - height) <= EDGE_TOL_UM, "south": abs(y0) <= EDGE_TOL_UM,
            "west": abs(x0) <= EDGE_TOL_UM, "east": abs(x1 - width) <= EDGE_TOL_UM}[edge]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--macro", default="lenok_dir")
    arguments = parser.parse_args()

    origin, size, pins = read_macro(arguments.lef, arguments.macro)
    ports = netlist_ports(arguments.netlist, arguments.macro)
    misses = []
    if size is None or not pins:
        misses.append("no macro %s with pins in %s" % (arguments.macro, arguments.lef))
        size = (0.0, 0.0)
    if origin != (0.0, 0.0):
        misses.append("origin is %s, not 0 0" % (origin,))
    if not ports:
        misses.append("no port of module %s in %s" % (arguments.macro, arguments.netlist))
    width, height = size

    # Signal pins against the netlist and their edge
    counts = {edge: 0 for edge, _, _ in EDGES}
    signals = [name for name, pin in pins.items() if pin["use"] not in ("POWER", "GROUND")]
    for name in sorted(set(ports) - set(signals)):
        misses.append("port %s of the netlist has no pin" % name)
    for name in sorted(set(signals) - set(ports)):
        misses.append("pin %s is no port of the netlist" % name)
    for name in sorted(signals):
        pin = pins[name]
        groups = [(edge, layers) for edge, layers, patterns in EDGES
                  if any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)]
        if len(groups) != 1:
            misses.append("pin %s matches %d edge groups" % (name, len(groups)))
            continue
        edge, layers = groups[0]
        if not pin["shapes"]:
            misses.append("pin %s has no shape" % name)
            continue
        for shape in pin["shapes"]:
            if shape[0] not in layers:
                misses.append("pin %s is on %s, not %s" % (name, shape[0], " or ".join(layers)))
            if not on_edge(edge, shape, width, height):
                misses.append("pin %s is not on the %s edge" % (name, edge))
        counts[edge] += 1

    # Supply pins
    supply_shapes = {}
    for name, use in SUPPLY_PINS.items():
        pin = pins.get(name)
        if pin is None:
            misses.append("no supply pin %s" % name)
            continue
        if pin["use"] != use:
            misses.append("supply pin %s has USE %s, not %s" % (name, pin["use"], use))
        layers = sorted({shape[0] for shape in pin["shapes"]})
        if layers != [SUPPLY_LAYER]:
            misses.append("supply pin %s is on %s, not %s" % (name, " ".join(layers) or "no layer", SUPPLY_LAYER))
        supply_shapes[name] = len(pin["shapes"])
    for name, pin in pins.items():
        if pin["use"] in ("POWER", "GROUND") and name not in SUPPLY_PINS:
            misses.append("supply pin %s is not expected" % name)

    for text in misses[:20]:
        print("MISS " + text)
    if len(misses) > 20:
        print("MISS ... %d more" % (len(misses) - 20))
    print("%.3f x %.3f um, %d signal pins (%s), supply shapes on %s: %s" % (
        width, height, len(signals), ", ".join("%s %d" % (edge, count) for edge, count in counts.items()),
        SUPPLY_LAYER, ", ".join("%s %d" % item for item in sorted(supply_shapes.items()))))
    if misses:
        print("SLICE ABSTRACT CHECK FAILED: %d misses" % len(misses))
        sys.exit(1)
    print("SLICE ABSTRACT CHECK PASSED")


main()
