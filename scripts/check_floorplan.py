#!/usr/bin/env python3
# ============================================================================
# check_floorplan.py   Placed partition against its floorplan and scan targets
# ============================================================================
"""Holds a placed partition and its flow settings to the floorplan and scan
targets; exits 1 if any check fails."""

import argparse
import glob
import os
import re
import sys

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------
START_UTILIZATION = (0.50, 0.54)      # first synthesis over the core
PLACED_UTILIZATION_MAX = 0.70         # room left for the tree and hold buffers
BAND_SHARE = (0.33, 0.34)             # M6 height left to the top
TOP_LAYER = "M6"
LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]

# Pin sides: (ports, edge, layers, within this distance of the edge's middle)
PIN_RULES = [
    (r"mac_(tx|rx)_.*|port_rst_n", "N", {"M3", "M5"}, None),
    (r"port_clk", "N", {"M3", "M5"}, 2.0),
    (r"(req|beat|stat)_.*|core_rst_n", "S", {"M3", "M5"}, None),
    (r"core_clk", "S", {"M3", "M5"}, 2.0),
    (r"scan_.*", "W", {"M4"}, None),
]

# Chains by clock, as the package numbers them
CHAIN_CLOCKS = [("PORT_CORE_CHAINS", "core_clk"), ("PORT_PORT_CHAINS", "port_clk")]

results = []


def check(name, passed, detail):
    passed = bool(passed)
    results.append(passed)
    print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")


# ----------------------------------------------------------------------------
# Readers
# ----------------------------------------------------------------------------
def read_config(path):
    """export NAME = VALUE lines of a flow config, with $(NAME) expanded."""
    settings = dict(os.environ)
    pattern = re.compile(r"^(?:override\s+)?(?:export\s+)?(\w+)\s*[:?]?=\s*(.*)$")
    lines = open(path).read().replace("\\\n", " ").splitlines()
    for line in lines:
        match = pattern.match(line.strip())
        if not match:
            continue
        name = match.group(1)
        value = re.sub(r"\$\((\w+)\)", lambda m: settings.get(m.group(1), ""), match.group(2)).strip()
        if "?=" not in line or name not in settings:
            settings[name] = value
    return settings


def read_lefs(paths):
    """Size, class and pin directions of each cell."""
    cells = {}
    for path in paths:
        name = None
        pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                cells[name] = {"size": (0.0, 0.0), "class": "", "pins": {}}
            elif name and words[0] == "CLASS" and pin is None:
                cells[name]["class"] = words[1]
            elif name and words[0] == "SIZE":
                cells[name]["size"] = (float(words[1]), float(words[3]))
            elif name and words[0] == "PIN":
                pin = words[1]
            elif pin and words[0] == "DIRECTION":
                cells[name]["pins"][pin] = words[1]
            elif words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == name:
                    name = None
    return cells


def read_def(path):
    text = open(path).read()
    design = {"components": {}, "pins": {}, "blockages": [], "straps": [], "nets": {}}
    design["dbu"] = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    dbu = design["dbu"]
    die = [float(v) / dbu for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    design["die"] = die

    design["rows"] = [(float(x) / dbu, float(y) / dbu, int(count), float(step) / dbu)
                      for x, y, count, step in re.findall(
                          r"^ROW \S+ \S+ (\S+) (\S+) \S+ DO (\d+) BY 1 STEP (\S+) \S+ ;", text, re.M)]

    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S).group(1)
    for entry in section.split(";"):
        match = re.search(r"- (\S+) (\S+).*?\+ (?:PLACED|FIXED) \( (\S+) (\S+) \) (\S+)", entry, re.S)
        if match:
            name, master, x, y, orient = match.groups()
            design["components"][name] = (master, float(x) / dbu, float(y) / dbu, orient)

    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S).group(1)
    for entry in section.split(";"):
        name = re.search(r"- (\S+)", entry)
        layer = re.search(r"\+ LAYER (\S+) \( (\S+) (\S+) \) \( (\S+) (\S+) \)", entry)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (\S+) (\S+) \)", entry)
        use = re.search(r"\+ USE (\S+)", entry)
        direction = re.search(r"\+ DIRECTION (\S+)", entry)
        if name and layer and place:
            box = [float(v) / dbu for v in layer.groups()[1:]]
            x, y = float(place.group(1)) / dbu, float(place.group(2)) / dbu
            design["pins"][name.group(1)] = {
                "layer": layer.group(1), "x": x, "y": y,
                "y_range": (y + box[1], y + box[3]),
                "use": use.group(1) if use else "SIGNAL",
                "direction": direction.group(1) if direction else "INPUT"}

    section = re.search(r"^BLOCKAGES \d+ ;(.*?)^END BLOCKAGES", text, re.M | re.S)
    if section:
        for layer, *box in re.findall(r"- LAYER (\S+).*?RECT \( (\S+) (\S+) \) \( (\S+) (\S+) \)",
                                      section.group(1)):
            design["blockages"].append((layer, [float(v) / dbu for v in box]))

    section = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.M | re.S)
    if section:
        for layer, width, *ends in re.findall(
                r"(M\d) (\d+) \+ SHAPE STRIPE \( (\S+) (\S+) \) \( (\S+) (\S+) \)", section.group(1)):
            x1, y1, x2, y2 = ends
            y2 = y1 if y2 == "*" else y2
            design["straps"].append((layer, float(width) / dbu, float(y1) / dbu, float(y2) / dbu))

    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S).group(1)
    for entry in section.split(";"):
        name = re.search(r"- (\S+)", entry)
        if name:
            design["nets"][name.group(1)] = re.findall(r"\( (\S+) (\S+) \)", entry.split("+")[0])
    return design


# ----------------------------------------------------------------------------
# Netlist helpers
# ----------------------------------------------------------------------------
class Netlist:
    def __init__(self, design, cells):
        self.design = design
        self.cells = cells
        self.net_of = {}
        for net, terms in design["nets"].items():
            for instance, pin in terms:
                self.net_of[(instance, pin)] = net

    def master(self, instance):
        return self.design["components"][instance][0]

    def direction(self, instance, pin):
        """A port's direction is seen from inside: an input port drives its net."""
        if instance == "PIN":
            return "OUTPUT" if self.design["pins"][pin]["direction"] == "INPUT" else "INPUT"
        return self.cells[self.master(instance)]["pins"].get(pin, "INPUT")

    def is_repeater(self, instance):
        return re.match(r"(BUF|INV|CKINV|HB)", self.master(instance)) is not None

    def loads(self, net):
        return [(i, p) for i, p in self.design["nets"].get(net, []) if self.direction(i, p) == "INPUT"]

    def driver(self, net):
        for instance, pin in self.design["nets"].get(net, []):
            if self.direction(instance, pin) == "OUTPUT":
                return instance, pin
        return None

    def scan_next(self, net):
        """SI pins and scan outputs that a net reaches through repeaters."""
        found, todo, seen = [], [net], set()
        while todo:
            net = todo.pop()
            if net in seen:
                continue
            seen.add(net)
            for instance, pin in self.loads(net):
                if instance == "PIN":
                    if pin.startswith("scan_out"):
                        found.append(("PIN", pin))
                elif pin == "SI":
                    found.append((instance, pin))
                elif self.is_repeater(instance):
                    output = [p for p, d in self.cells[self.master(instance)]["pins"].items()
                              if d == "OUTPUT"]
                    todo.extend(self.net_of[(instance, p)] for p in output if (instance, p) in self.net_of)
        return found

    def clock_source(self, instance):
        """The port whose clock reaches a flop, back through repeaters and clock gates."""
        net = self.net_of.get((instance, "CLK"))
        for _ in range(64):
            driver = self.driver(net) if net else None
            if driver is None:
                return None
            if driver[0] == "PIN":
                return driver[1]
            cell = driver[0]
            input_pin = "CLK" if self.master(cell).startswith("ICG") else "A"
            net = self.net_of.get((cell, input_pin))
        return None


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
def check_utilization(design, cells, synth):
    heights = sorted({y for _, y, _, _ in design["rows"]})
    row_height = heights[1] - heights[0]
    core_area = sum(count * step * row_height for _, _, count, step in design["rows"])
    placed = sum(cells[m]["size"][0] * cells[m]["size"][1]
                 for m, *_ in design["components"].values() if cells[m]["class"] != "BLOCK"
                 and not m.startswith(("FILLER", "DECAP")))
    synthesized = 0.0
    for master in re.findall(r"^\s*(\w+_ASAP7_75t_\w+)\s+\S+\s*\(", open(synth).read(), re.M):
        width, height = cells[master]["size"]
        synthesized += width * height
    start = synthesized / core_area
    check("start utilization", START_UTILIZATION[0] <= start <= START_UTILIZATION[1],
          f"{100 * start:.1f}% of {core_area:.0f} um2 (synthesis {synthesized:.0f} um2), "
          f"target {100 * START_UTILIZATION[0]:.0f} to {100 * START_UTILIZATION[1]:.0f}%")
    check("placed utilization", placed / core_area <= PLACED_UTILIZATION_MAX,
          f"{100 * placed / core_area:.1f}% ({placed:.0f} um2, {len(design['components'])} instances), "
          f"at most {100 * PLACED_UTILIZATION_MAX:.0f}%")


def check_bands(design):
    x1, y1, x2, y2 = design["die"]
    bands = sorted(box for layer, box in design["blockages"] if layer == TOP_LAYER)
    share = sum(box[3] - box[1] for box in bands) / (y2 - y1)
    full = all(box[0] <= x1 and box[2] >= x2 for box in bands)
    check("M6 bands", BAND_SHARE[0] <= share <= BAND_SHARE[1] and full and bands,
          f"{len(bands)} bands over the full width, {100 * share:.1f}% of the height")

    inside = [s for s in design["straps"] if s[0] == TOP_LAYER and any(
        b[1] < (s[2] + s[3]) / 2 + s[1] / 2 and (s[2] + s[3]) / 2 - s[1] / 2 < b[3] for b in bands)]
    straps = [s for s in design["straps"] if s[0] == TOP_LAYER]
    check("M6 straps in bands", straps and len(inside) <= 2 * len(bands),
          f"{len(straps)} strap segments, {len(inside)} in a band (one supply pair a band at most)")


def check_pins(design):
    x1, y1, x2, y2 = design["die"]
    tolerance = 0.5
    wrong = []
    signal = {n: p for n, p in design["pins"].items() if p["use"] not in ("POWER", "GROUND")}
    for name, pin in signal.items():
        bare = re.sub(r"\[\d+\]$", "", name)
        rule = next((r for r in PIN_RULES if re.fullmatch(r[0], bare)), None)
        if rule is None:
            wrong.append(f"{name} has no side")
            continue
        _, edge, layers, middle = rule
        at = {"N": abs(pin["y"] - y2), "S": abs(pin["y"] - y1),
              "W": abs(pin["x"] - x1), "E": abs(pin["x"] - x2)}[edge]
        if at > tolerance:
            wrong.append(f"{name} off edge {edge}")
        if pin["layer"] not in layers:
            wrong.append(f"{name} on {pin['layer']}")
        if middle is not None and abs(pin["x"] - (x1 + x2) / 2) > middle:
            wrong.append(f"{name} {abs(pin['x'] - (x1 + x2) / 2):.1f} um from the middle")
    sides = {}
    for name, pin in signal.items():
        edge = min(("N", abs(pin["y"] - y2)), ("S", abs(pin["y"] - y1)),
                   ("W", abs(pin["x"] - x1)), ("E", abs(pin["x"] - x2)), key=lambda e: e[1])[0]
        sides[edge] = sides.get(edge, 0) + 1
    check("pin sides", not wrong,
          f"{len(signal)} pins, " + ", ".join(f"{n} {e}" for e, n in sorted(sides.items()))
          + ("; " + "; ".join(wrong[:8]) if wrong else ""))


def check_macros(design, cells):
    blocks = [(n, c[0], c[3]) for n, c in design["components"].items() if cells[c[0]]["class"] == "BLOCK"]
    check("macros", not blocks, "none in the partition" if not blocks else
          "; ".join(f"{n} {m} {o}" for n, m, o in blocks[:5]))


def check_chains(design, cells, package):
    netlist = Netlist(design, cells)
    counts = {name: int(re.search(name + r"\s*=\s*(\d+)", open(package).read()).group(1))
              for name, _ in CHAIN_CLOCKS}
    scan_flops = {n for n, c in design["components"].items() if c[0].startswith("SDF")}
    plain = [n for n, c in design["components"].items() if re.match(r"DFF[HL]Q", c[0])]
    check("scan swap", not plain and scan_flops,
          f"{len(scan_flops)} scan flops, {len(plain)} plain flops left"
          + (f" ({plain[0]})" if plain else ""))

    chain = 0
    chained = set()
    for count_name, clock in CHAIN_CLOCKS:
        lengths = []
        for _ in range(counts[count_name]):
            problems = []
            net = netlist.net_of.get(("PIN", f"scan_in[{chain}]"))
            flops = []
            while True:
                following = netlist.scan_next(net) if net else []
                if len(following) != 1:
                    problems.append(f"{len(following)} successors after {flops[-1] if flops else 'scan_in'}")
                    break
                instance, pin = following[0]
                if instance == "PIN":
                    if pin != f"scan_out[{chain}]":
                        problems.append(f"ends at {pin}")
                    break
                if instance in chained:
                    problems.append(f"{instance} twice")
                    break
                chained.add(instance)
                flops.append(instance)
                net = netlist.net_of.get((instance, "QN"))
            clocks = {netlist.clock_source(f) for f in flops}
            if clocks != {clock}:
                problems.append(f"clocks {sorted(str(c) for c in clocks)}")
            if flops and ".stage1" in flops[-1]:
                problems.append(f"ends on synchronizer first stage {flops[-1]}")
            for first, second in zip(flops, flops[1:] + [""]):
                if ".stage1" in first and second != first.replace(".stage1", ".stage2"):
                    problems.append(f"{first} not followed by its second stage")
                    break
            check(f"scan chain {chain}", not problems,
                  f"{len(flops)} flops on {clock}" + ("; " + "; ".join(problems) if problems else ""))
            lengths.append(len(flops))
            chain += 1
        check(f"chain balance {clock}", min(lengths) > 0 and max(lengths) - min(lengths) <= 2,
              f"lengths {min(lengths)} to {max(lengths)}")
    missed = scan_flops - chained
    check("every scan flop chained", not missed,
          f"{len(missed)} left out" + (f" ({sorted(missed)[0]})" if missed else ""))


def check_layers(design, settings):
    top = settings.get("MAX_ROUTING_LAYER", "")
    check("routing layers", top == TOP_LAYER, f"MAX_ROUTING_LAYER {top}, target {TOP_LAYER}")
    limit = LAYER_ORDER.index(TOP_LAYER)
    high = [n for n, p in design["pins"].items() if LAYER_ORDER.index(p["layer"]) > limit]
    high += [f"{s[0]} strap" for s in design["straps"] if LAYER_ORDER.index(s[0]) > limit]
    supply = {p["layer"] for p in design["pins"].values() if p["use"] in ("POWER", "GROUND")}
    check("nothing above M6", not high, f"{len(high)} pins or straps above {TOP_LAYER}")
    check("supply pins", supply == {TOP_LAYER}, f"supply pins on {sorted(supply) or 'no layer'}")


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="placed DEF")
    parser.add_argument("--config", required=True, help="the level's flow config.mk")
    parser.add_argument("--synth", required=True, help="netlist of the first synthesis")
    parser.add_argument("--package", default="rtl/gre_pkg.sv", help="package with the chain counts")
    arguments = parser.parse_args()

    settings = read_config(arguments.config)
    if settings.get("DESIGN_NAME") != "gre_port":
        sys.exit(f"FAIL no floorplan targets for {settings.get('DESIGN_NAME')}")
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    lefs = sorted(glob.glob(f"{flow_home}/platforms/asap7/lef/asap7sc7p5t_28_*_1x_*.lef"))
    for path in [arguments.def_file, arguments.synth, arguments.package] + lefs[:1]:
        if not os.path.exists(path):
            sys.exit(f"FAIL missing {path}")

    cells = read_lefs(lefs)
    design = read_def(arguments.def_file)

    check_utilization(design, cells, arguments.synth)
    check_bands(design)
    check_pins(design)
    check_macros(design, cells)
    check_chains(design, cells, arguments.package)
    check_layers(design, settings)

    print(f"{sum(results)} passed, {len(results) - sum(results)} failed")
    sys.exit(0 if all(results) else 1)


if __name__ == "__main__":
    main()
