#!/usr/bin/env python3
"""Count the top's wires across each cut of the floorplan against the usable tracks there.

usage: cut_count.py TOP_NETLIST TECH_LEF SLOT_RAM_LEF [--band UM] [--spine UM] [--channel UM]
    [--bank-width UM] [--bank-height UM] [--usable SHARE] [--merge-at-egress] [--m6-south REGEX ...]
"""
import argparse
import re
import sys
from collections import defaultdict

# FLOORPLAN MODEL
# The top's routing space as a tree of regions. Band regions lie over each
# bank column (B0..B3) with X where band and spine meet; each spine half has
# a middle (crossbar, engines) and an end (level RAMs, edge pins, register
# front end). The outer banks' spine wires cross their channel (C..) and the
# inner bank (O..) on M6. Cells may stand only in band and spine.
BAND_TILES = ["B0", "B1", "B2", "B3"]
PLACEABLE = {"B0", "B1", "X", "B2", "B3", "SM", "SE", "NM", "NE"}
SPINE_SIDE = {0: "C01S", 1: "SM", 2: "SM", 3: "C23S", 4: "C01N", 5: "NM", 6: "NM", 7: "C23N"}

# Spine channel pins of the bank; every other signal pin is on the band edge
SPINE_PINS = re.compile(r"^(link_|wheel_req|wheel_cpl)")

# Top ports by edge
PORT_EDGES = [
    (re.compile(r"^(req_|md_)"), "B0"),
    (re.compile(r"^(ack_|rel0_|rel1_)"), "B3"),
    (re.compile(r"^(reg_|exchange_time)"), "NE"),
    (re.compile(r"^(clk|rst_n|scan_|test_mode)"), "SE"),
]

# Nets with more pins than this are clock, reset and test trees
TREE_PINS = 40

SEQUENTIAL = re.compile(r"DFF|SDF|DHL|DLL|fakeram|^crs_bank$")
OUTPUT_PINS = re.compile(r"^(Y|Q|QN|CON|SN|GCLK|H|L|rd_out(\[\d+\])?)$")


def layer_tracks(tech_lef):
    """Direction and track pitch of M2..M7 from the tech LEF."""
    layers = {}
    name = None
    quoted = False
    with open(tech_lef) as handle:
        for raw in handle:
            line = raw.split("#")[0].strip()
            if raw.count('"') % 2:
                quoted = not quoted
                continue
            if quoted or not line:
                continue
            words = line.rstrip(";").split()
            if words[0] == "LAYER" and len(words) == 2:
                name = words[1]
                layers.setdefault(name, {})
            elif words[0] == "END" and len(words) == 2 and words[1] == name:
                name = None
            elif name and words[0] == "DIRECTION":
                layers[name]["direction"] = words[1].lower()
            elif name and words[0] == "PITCH" and "pitch" not in layers[name]:
                layers[name]["pitch"] = [float(value) for value in words[1:]]
    result = {}
    for metal in ["M2", "M3", "M4", "M5", "M6", "M7"]:
        entry = layers.get(metal, {})
        if "direction" not in entry or "pitch" not in entry:
            sys.exit(f"cut_count: no direction or pitch of {metal} in {tech_lef}")
        pitch = entry["pitch"]
        # A pair gives x then y; the tracks of a horizontal layer step in y
        if len(pitch) == 2:
            pitch = pitch[1] if entry["direction"] == "horizontal" else pitch[0]
        else:
            pitch = pitch[0]
        result[metal] = (entry["direction"], pitch)
    return result


def macro_width(lef):
    with open(lef) as handle:
        found = re.search(r"SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)", handle.read())
    if not found:
        sys.exit(f"cut_count: no SIZE in {lef}")
    return float(found.group(1))


def read_netlist(path, top):
    """Ports with widths, every instance of the top with its type and pin nets,
    and the port directions of each module kept below it."""
    with open(path) as handle:
        text = re.sub(r"/\*.*?\*/", "", handle.read(), flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    modules = dict(re.findall(r"\bmodule\s+(\S+?)\s*\((.*?)\bendmodule\b", text, flags=re.S))
    if top not in modules:
        sys.exit(f"cut_count: no module {top} in {path}")
    kept = {}
    for module, body in modules.items():
        if module != top:
            kept[module] = dict((name, direction) for direction, name in
                                re.findall(r"(input|output|inout)\s+(?:\[\d+:\d+\]\s+)?(\S+)\s*;", body))
    ports = {}
    directions = {}
    instances = []
    for statement in modules[top].split(";")[1:]:
        statement = statement.strip()
        if not statement or statement.startswith("wire"):
            continue
        declared = re.match(r"(input|output|inout)\s+(\[(\d+):(\d+)\]\s+)?(\S+)$", statement)
        if declared:
            name = declared.group(5)
            directions[name] = declared.group(1)
            if declared.group(2):
                high, low = int(declared.group(3)), int(declared.group(4))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[f"{name}[{bit}]"] = name
            else:
                ports[name] = name
            continue
        header = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, flags=re.S)
        if not header:
            sys.exit(f"cut_count: cannot read statement: {statement[:80]}")
        cell, name, pins = header.groups()
        name = name.lstrip("\\")
        connections = []
        for pin, nets in re.findall(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?=,\s*\.|$)", pins, flags=re.S):
            if nets.startswith("{"):
                bits = [bit.strip() for bit in nets.strip("{} \n").split(",")]
            elif nets:
                bits = [nets]
            else:
                bits = []
            width = len(bits)
            for index, net in enumerate(bits):
                # Concatenations list the high bit first
                bit_pin = f"{pin}[{width - 1 - index}]" if width > 1 or nets.startswith("{") else pin
                connections.append((bit_pin, net.lstrip("\\").strip()))
        instances.append((cell, name, connections))
    return ports, directions, instances, kept


def stage_tile(name, merge_at_egress):
    """Region of a kept instance: a merge stage beside its bank, a wheel or
    crossbar part in the spine half of its row or engine, else None."""
    found = re.match(r"u_(egress\.u_lane\d|ack_merge)\.g_stage\[(\d)\]\.u_stage$", name)
    if found:
        return "B3" if merge_at_egress else BAND_TILES[int(found.group(2)) % 4]
    found = re.match(r"u_xbar\.(u_wheel\.)?g_row\[(\d)\]\.", name)
    if found:
        return "SM" if int(found.group(2)) == 0 else "NM"
    found = re.match(r"u_xbar\.g_engine\[(\d)\]\.", name)
    if found:
        return "SM" if int(found.group(1)) < 2 else "NM"
    return None


def fixed_tile(name, merge_at_egress):
    """Region of a sequential cell or macro by the plan's placement, else None."""
    # A front's copy of its unlink's handle and the result of the check
    # against it stand beside the other half's engines, and the tick's copies
    # for the banks and the dispatcher where band and spine meet.
    found = re.match(r"u_xbar\.u_wheel\.g_front\[(\d)\]\.(u_front\.far_local|far_insert)", name)
    if found:
        return "NM" if int(found.group(1)) < 4 else "SM"
    if name.startswith("u_xbar.u_wheel.u_tick.current_tick_"):
        return "X"
    found = re.match(r"u_xbar\.(g_bank\[(\d)\]|wheel_req_credit\[(\d)\]|u_wheel\.g_front\[(\d)\])", name)
    if found:
        bank = int(next(group for group in found.groups()[1:] if group is not None))
        return "SM" if bank < 4 else "NM"
    found = re.match(r"u_xbar\.u_wheel\.g_level\[(\d)\]\.(u_slot_ram)?", name)
    if found:
        south = int(found.group(1)) < 2
        if found.group(2):
            return "SE" if south else "NE"
        return "SM" if south else "NM"
    # Engine links stand in their engine's half, and the capture registers
    # of the other half's pending inserts in the row that they serve.
    found = re.match(r"u_xbar\.g_engine\[(\d)\]\.", name)
    if found:
        return "SM" if int(found.group(1)) < 2 else "NM"
    found = re.match(r"u_xbar\.(u_wheel\.)?g_row\[(\d)\]\.", name)
    if found:
        return "SM" if int(found.group(2)) == 0 else "NM"
    found = re.match(r"u_xbar\.u_wheel\.row_insert(_handle)?\[(\d+)\]", name)
    if found:
        row = int(found.group(2)) // (132 if found.group(1) else 12)
        return "SM" if row == 0 else "NM"
    if name.startswith(("u_xbar.u_wheel.u_tick", "u_xbar.time_q")):
        return "NE"
    if name.startswith("u_xbar."):
        return "X"
    if name.startswith("u_ingress."):
        return "B0"
    if name.startswith(("u_egress.", "u_ack_merge.")):
        return "B3"
    if name.startswith(("u_regfile.", "u_reg_front.", "u_reg_reset.")):
        return "NE"
    if name.startswith("u_core_reset."):
        return "SE"
    return None


def unit_of(name):
    """The top unit that a cell belongs to, for the table of bank pins."""
    rules = [
        (r"u_xbar\.g_bank\[\d\]|u_xbar\.wheel_req_credit", "crossbar (per bank)"),
        (r"u_xbar\.g_engine\[\d\]\.(u_cpl_launch|u_link\.u_launch)", "crossing launch (per engine)"),
        (r"u_xbar\.g_engine\[\d\]", "engine link (per engine)"),
        (r"u_xbar\.g_row\[\d\]\.g_far\[\d\]\.g_landing", "crossing landing (per row)"),
        (r"u_xbar\.g_row\[\d\]\.u_return_select", "return select (per row)"),
        (r"u_xbar\.u_wheel\.g_row\[\d\]", "row stage"),
        (r"u_xbar\.u_wheel\.g_front", "wheel front (per bank)"),
        (r"u_xbar\.u_wheel\.g_level", "wheel engine"),
        (r"u_xbar\.u_wheel\.u_dispatch", "wheel dispatch"),
        (r"u_xbar\.u_wheel\.u_tick|u_xbar\.time_q", "tick tracker"),
        (r"u_xbar\.", "crossbar (shared)"),
        (r"u_egress\.u_lane\d\.g_stage", "release stage (per bank)"),
        (r"u_egress\.", "egress lane"),
        (r"u_ack_merge\.g_stage", "ack stage (per bank)"),
        (r"u_ack_merge\.", "ack merge"),
        (r"u_ingress\.", "ingress"),
        (r"u_regfile\.", "register file"),
        (r"u_reg_front\.", "register front end"),
        (r"u_core_reset\.|u_reg_reset\.", "reset"),
        (r"clockgate", "clock gate"),
    ]
    for pattern, unit in rules:
        if re.match(pattern, name):
            return unit
    return "other"


class Tree:
    """The region tree, its cuts and the span of a set of regions."""

    def __init__(self, lengths):
        self.nodes = ["B0", "B1", "X", "B2", "B3", "SM", "SE", "NM", "NE",
                      "C01S", "O1", "C23S", "O2", "C01N", "O5", "C23N", "O6"]
        self.bit = {node: 1 << index for index, node in enumerate(self.nodes)}
        self.edges = [
            ("B0", "B1", "band_channel_01"), ("B1", "X", "band_spine_west"),
            ("X", "B2", "band_spine_east"), ("B2", "B3", "band_channel_23"),
            ("X", "SM", "crossing_south"), ("X", "NM", "crossing_north"),
            ("SM", "SE", "spine_south"), ("NM", "NE", "spine_north"),
            ("C01S", "O1", "channel_01_south"), ("O1", "SM", "over_bank_1"),
            ("C23S", "O2", "channel_23_south"), ("O2", "SM", "over_bank_2"),
            ("C01N", "O5", "channel_01_north"), ("O5", "NM", "over_bank_5"),
            ("C23N", "O6", "channel_23_north"), ("O6", "NM", "over_bank_6"),
        ]
        neighbours = defaultdict(list)
        for a, b, _ in self.edges:
            neighbours[a].append(b)
            neighbours[b].append(a)
        self.sides = []
        for a, b, cut in self.edges:
            seen = {a}
            stack = [a]
            while stack:
                node = stack.pop()
                for other in neighbours[node]:
                    if other not in seen and not (node == a and other == b):
                        seen.add(other)
                        stack.append(other)
            self.sides.append((sum(self.bit[node] for node in seen), lengths[cut], cut))
        # The vertical cut in the spine splits what lies west and east of X
        self.west = self.bit["B0"] | self.bit["B1"]
        self.east = self.bit["B2"] | self.bit["B3"]
        self.memo = {}

    def span(self, mask):
        """Length of the smallest subtree that joins the regions in mask."""
        if mask not in self.memo:
            self.memo[mask] = sum(length for side, length, _ in self.sides
                                  if mask & side and mask & ~side)
        return self.memo[mask]

    def cuts(self, mask):
        crossed = [cut for side, _, cut in self.sides if mask & side and mask & ~side]
        if mask & self.west and mask & self.east:
            crossed.append("band_in_spine")
        return crossed


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist")
    parser.add_argument("tech_lef")
    parser.add_argument("slot_ram_lef")
    parser.add_argument("--band", type=float, default=21.6)
    parser.add_argument("--spine", type=float, default=26.784)
    parser.add_argument("--channel", type=float, default=3.024)
    parser.add_argument("--bank-width", type=float, default=90.72)
    parser.add_argument("--bank-height", type=float, default=112.32)
    parser.add_argument("--usable", type=float, default=0.5)
    parser.add_argument("--detail", type=int, default=0, help="largest source and sink groups per cut")
    parser.add_argument("--merge-at-egress", action="store_true",
                        help="per-bank release and ack stages at the east end, not beside their bank")
    parser.add_argument("--m6-south", action="append", default=[],
                        help="driver instances of a named flop-to-flop bus that runs on M6 over the south row")
    options = parser.parse_args()

    tracks = layer_tracks(options.tech_lef)
    ram_width = macro_width(options.slot_ram_lef)
    ports, port_direction, instances, kept = read_netlist(options.netlist, "crs")
    banks = {}
    for cell, name, connections in instances:
        found = re.match(r"g_bank\[(\d)\]\.u_bank$", name)
        if cell == "crs_bank" and found:
            banks[name] = int(found.group(1))
    if sorted(banks.values()) != list(range(8)):
        sys.exit(f"cut_count: {len(banks)} banks in {options.netlist}, not g_bank[0..7]")

    # PINS OF EVERY NET
    # A pin is (kind, owner, pin); kind is port, bank or cell. A net's driver
    # is a cell output or an input port, else the bank pin on it.
    net_pins = defaultdict(list)
    net_driver = {}
    for port, base in ports.items():
        net_pins[port].append(("port", port, base))
    cell_tile = {}
    cell_kind = {}
    cell_inputs = defaultdict(list)
    cell_outputs = defaultdict(list)
    for index, (cell, name, connections) in enumerate(instances):
        if name in banks:
            for pin, net in connections:
                net_pins[net].append(("bank", name, pin))
            continue
        # A kept merge stage stands beside its bank and counts as an endpoint,
        # as a register does.
        if SEQUENTIAL.search(cell) or cell in kept:
            cell_kind[index] = "sequential"
            if cell in kept:
                tile = stage_tile(name, options.merge_at_egress)
            else:
                tile = fixed_tile(name, options.merge_at_egress)
            if tile is None:
                sys.exit(f"cut_count: no region for {cell} {name}")
            cell_tile[index] = tile
        elif cell.startswith("TIE"):
            cell_kind[index] = "tie"
        else:
            cell_kind[index] = "clock gate" if cell.startswith("ICG") else "logic"
        for pin, net in connections:
            net_pins[net].append(("cell", index, pin))
            if (kept[cell].get(re.sub(r"\[\d+\]$", "", pin)) == "output" if cell in kept
                    else OUTPUT_PINS.match(pin)):
                net_driver[net] = ("cell", index, pin)
                cell_outputs[index].append(net)
            else:
                cell_inputs[index].append(net)
    for net in [net for net in net_pins if net.startswith("1'b")]:
        del net_pins[net]
    for port, base in ports.items():
        if port in net_pins and port not in net_driver and port_direction[base] == "input":
            net_driver[port] = ("port", port, base)

    def pin_tile(pin):
        kind, owner, name = pin
        if kind == "port":
            for pattern, tile in PORT_EDGES:
                if pattern.match(name):
                    return tile
            sys.exit(f"cut_count: port {name} on no edge")
        if kind == "bank":
            bank = banks[owner]
            if SPINE_PINS.match(name):
                return SPINE_SIDE[bank]
            return BAND_TILES[bank % 4]
        return cell_tile.get(owner)

    # PLACEMENT OF THE TOP'S LOGIC
    # Each free cell goes to the region that makes its nets shortest along the
    # tree, first in order of distance from fixed pins, then in three sweeps.
    lengths = {
        "band_channel_01": options.bank_width + options.channel,
        "band_spine_west": options.bank_width / 2 + options.spine / 2,
        "band_spine_east": options.bank_width / 2 + options.spine / 2,
        "band_channel_23": options.bank_width + options.channel,
        "crossing_south": options.bank_height / 4 + options.band / 2,
        "crossing_north": options.bank_height / 4 + options.band / 2,
        "spine_south": options.bank_height / 2,
        "spine_north": options.bank_height / 2,
    }
    for cut in ["channel_01_south", "channel_23_south", "channel_01_north", "channel_23_north"]:
        lengths[cut] = options.channel + options.bank_width / 2
    for cut in ["over_bank_1", "over_bank_2", "over_bank_5", "over_bank_6"]:
        lengths[cut] = options.bank_width / 2 + options.spine / 2
    tree = Tree(lengths)
    placeable = sorted(PLACEABLE)
    net_fixed = {}
    net_free = {}
    cell_nets = defaultdict(list)
    for net, pins in net_pins.items():
        if len(pins) > TREE_PINS:
            continue
        mask = 0
        free = []
        for pin in pins:
            if pin[0] == "cell" and pin[1] not in cell_tile:
                free.append(pin[1])
            else:
                mask |= tree.bit[pin_tile(pin)]
        net_fixed[net] = mask
        net_free[net] = free
        for index in free:
            cell_nets[index].append(net)

    # A net weighs 1/(pins - 1), so that the shared selects of a mux do not
    # pull its data cells away from the data.
    def best_tile(index):
        masks = []
        for net in cell_nets[index]:
            mask = net_fixed[net]
            for other in net_free[net]:
                if other != index and other in cell_tile:
                    mask |= tree.bit[cell_tile[other]]
            if mask:
                masks.append((mask, 1.0 / (len(net_pins[net]) - 1)))
        if not masks:
            return None
        return min(placeable, key=lambda tile: sum(weight * tree.span(mask | tree.bit[tile])
                                                   for mask, weight in masks))

    order = []
    reached = set()
    frontier = [index for index in cell_nets if any(net_fixed[net] for net in cell_nets[index])]
    while frontier:
        following = []
        for index in frontier:
            if index in reached:
                continue
            reached.add(index)
            order.append(index)
            tile = best_tile(index)
            if tile:
                cell_tile[index] = tile
            for net in cell_nets[index]:
                following.extend(other for other in net_free[net] if other not in reached)
        frontier = following
    for _ in range(3):
        for index in order:
            tile = best_tile(index)
            if tile:
                cell_tile[index] = tile
    unplaced = [index for index in cell_kind if index not in cell_tile]
    for index in unplaced:
        cell_tile[index] = "X"

    # CONES
    # What drives a net and what it feeds, through the top's logic, up to
    # registers, RAMs, ports and bank pins.
    sys.setrecursionlimit(100000)
    source_memo = {}
    sink_memo = {}

    def endpoint(pin):
        kind, owner, name = pin
        if kind == "port":
            return "port " + re.sub(r"\[\d+\]$", "", name)
        if kind == "bank":
            return "bank"
        if cell_kind[owner] == "tie":
            return "tie cell"
        return unit_of(instances[owner][1])

    def sources(net):
        if net not in source_memo:
            source_memo[net] = frozenset()
            driver = net_driver.get(net)
            if len(net_pins[net]) > TREE_PINS:
                found = {"clock, reset or test tree"}
            elif driver is None:
                found = {endpoint(pin) for pin in net_pins[net] if pin[0] == "bank"}
            elif driver[0] == "cell" and cell_kind[driver[1]] == "logic":
                found = set()
                for other in cell_inputs[driver[1]]:
                    found |= sources(other)
            else:
                found = {endpoint(driver)}
            source_memo[net] = frozenset(found)
        return source_memo[net]

    def sinks(net):
        if net not in sink_memo:
            sink_memo[net] = frozenset()
            found = set()
            driver = net_driver.get(net)
            for pin in net_pins[net]:
                if pin == driver or (driver is None and pin[0] == "bank"):
                    continue
                if pin[0] == "cell" and cell_kind[pin[1]] == "logic":
                    for other in cell_outputs[pin[1]]:
                        found |= sinks(other)
                else:
                    found.add(endpoint(pin))
            sink_memo[net] = frozenset(found)
        return sink_memo[net]

    # BANK PINS BY CLASS AND REACH
    # An input pin of the bank is traced back to its sources, an output pin
    # forward to its loads.
    groups = {}
    for net, pins in net_pins.items():
        bank_pins = [(owner, name) for kind, owner, name in pins if kind == "bank"]
        if not bank_pins:
            continue
        driven = net in net_driver
        owners = {owner for owner, _ in bank_pins}
        for owner, name in bank_pins:
            base = re.sub(r"\[\d+\]$", "", name)
            edge = "spine" if SPINE_PINS.match(base) else "band"
            entry = groups.setdefault(base, {"edge": edge, "pins": 0, "nets": set(), "shared": set(),
                                             "direction": "in" if driven else "out", "reach": set()})
            entry["pins"] += 1
            entry["nets"].add(net)
            if len(owners) > 1:
                entry["shared"].add(net)
        base = re.sub(r"\[\d+\]$", "", bank_pins[0][1])
        groups[base]["reach"] |= (sources(net) if driven else sinks(net)) - {"bank"}

    print("bank pins by class (eight banks)")
    print(f"  {'pin':<18} {'edge':<6} {'dir':<4} {'pins':>5} {'nets':>5} {'shared':>6}  reaches")
    for edge in ["band", "spine"]:
        for base in sorted(groups):
            entry = groups[base]
            if entry["edge"] != edge:
                continue
            reached_units = ", ".join(sorted(entry["reach"])) or "nothing"
            print(f"  {base:<18} {edge:<6} {entry['direction']:<4} {entry['pins']:>5} {len(entry['nets']):>5} "
                  f"{len(entry['shared']):>6}  {reached_units}")

    # WIRES ACROSS EACH CUT
    net_class = {}
    # A named bus's net is driven by one of its registers, or by an inverter
    # or buffer on that register's output, since a scan flop has only QN.
    def named_bus(net):
        for _ in range(4):
            driver = net_driver.get(net)
            if driver is None or driver[0] != "cell":
                return False
            cell, name, _ = instances[driver[1]]
            if any(re.match(pattern, name) for pattern in options.m6_south):
                return True
            if not re.match(r"(INV|BUF|HB)", cell) or len(cell_inputs[driver[1]]) != 1:
                return False
            net = cell_inputs[driver[1]][0]
        return False

    crossing = defaultdict(lambda: defaultdict(int))
    flows = defaultdict(lambda: defaultdict(int))
    for net, pins in net_pins.items():
        if len(pins) < 2:
            continue
        mask = 0
        for pin in pins:
            mask |= tree.bit[pin_tile(pin) if pin[0] != "cell" else cell_tile[pin[1]]]
        edges = {("spine" if SPINE_PINS.match(name) else "band") for kind, _, name in pins if kind == "bank"}
        if len(pins) > TREE_PINS:
            kind = "trees"
        elif "spine" in edges:
            kind = "spine"
        elif "band" in edges:
            kind = "band"
        else:
            kind = "top"
        net_class[net] = kind
        # A named bus leaves the band for M6 over the south row
        on_m6 = kind != "trees" and named_bus(net)
        for cut in tree.cuts(mask):
            if on_m6 and cut.startswith("band_"):
                cut = "m6_south_" + cut
            crossing[cut][kind] += 1
            if options.detail:
                flow = ", ".join(sorted(sources(net))) + " > " + ", ".join(sorted(sinks(net)))
                flows[cut][flow] += 1

    def usable(length, layers):
        counts = {metal: int(length / tracks[metal][1]) for metal in layers}
        return counts, int(options.usable * sum(counts.values()))

    horizontal = [metal for metal in tracks if tracks[metal][0] == "horizontal"]
    vertical = [metal for metal in tracks if tracks[metal][0] == "vertical"]
    free_m3 = options.spine - 2 * ram_width
    cuts = [
        ("band_channel_01", "band at channel 0|1", options.band, horizontal),
        ("band_spine_west", "band at spine west edge", options.band, horizontal),
        ("band_in_spine", "band in the spine", options.band, horizontal),
        ("band_spine_east", "band at spine east edge", options.band, horizontal),
        ("band_channel_23", "band at channel 2|3", options.band, horizontal),
        ("crossing_south", "band to spine, south", options.spine, vertical),
        ("crossing_north", "band to spine, north", options.spine, vertical),
        ("spine_south", "spine south, at level RAMs", options.spine, vertical),
        ("spine_north", "spine north, at level RAMs", options.spine, vertical),
    ]
    # M6 over the south row carries the named buses and, over the inner
    # banks, the outer banks' spine wires
    if options.m6_south:
        for cut, over in [("band_channel_01", "over_bank_1"), ("band_spine_west", "over_bank_1"),
                          ("band_in_spine", None), ("band_spine_east", "over_bank_2"),
                          ("band_channel_23", "over_bank_2")]:
            if over:
                crossing["m6_south_" + cut]["spine"] += sum(crossing[over].values())
            cuts.append(("m6_south_" + cut, "M6 south row at " + cut[5:].replace("_", " "),
                         options.bank_height, ["M6"]))
    for side, inner in [("01", "1"), ("23", "2"), ("01", "5"), ("23", "6")]:
        row = "south" if inner in "12" else "north"
        cuts.append((f"channel_{side}_{row}", f"channel {side[0]}|{side[1]} {row}", options.bank_height, horizontal))
        cuts.append((f"over_bank_{inner}", f"over bank {inner}, M6 only", options.bank_height, ["M6"]))

    print()
    print(f"layers: " + ", ".join(f"{metal} {tracks[metal][0]} {tracks[metal][1]:.3f} um"
                                  for metal in tracks))
    print(f"usable share {options.usable:.2f}; band {options.band} um, spine {options.spine} um, "
          f"channel {options.channel} um, bank {options.bank_width} x {options.bank_height} um; "
          f"M3 beside the level RAMs {free_m3:.2f} um")
    if options.merge_at_egress:
        print("per-bank release and ack stages at the east end of the band")
    print(f"  {'cut':<30} {'band':>5} {'spine':>5} {'top':>5} {'trees':>5} {'wires':>6}  "
          f"{'tracks per layer':<36} {'usable':>6} {'share':>6}  size that holds")
    for key, label, length, layers in cuts:
        counts = crossing[key]
        wires = sum(counts.values())
        per_um = options.usable * sum(1 / tracks[metal][1] for metal in layers)
        if key.startswith("spine_"):
            # M3 runs only beside the two level RAMs, which block M1 to M4
            per_layer = {metal: int((free_m3 if metal == "M3" else length) / tracks[metal][1]) for metal in layers}
            total = int(options.usable * sum(per_layer.values()))
            least = max((wires + options.usable * 2 * ram_width / tracks["M3"][1]) / per_um, 2 * ram_width)
        else:
            per_layer, total = usable(length, layers)
            least = wires / per_um
        # Channel rows give the edge length that their wires need, not a width
        least_text = f"{least:.2f} um" + (" of edge" if key.startswith(("channel", "over")) else "")
        layer_text = " ".join(f"{metal}:{count}" for metal, count in per_layer.items())
        share = 100.0 * wires / total if total else float("inf")
        print(f"  {label:<30} {counts['band']:>5} {counts['spine']:>5} {counts['top']:>5} {counts['trees']:>5} "
              f"{wires:>6}  {layer_text:<36} {total:>6} {share:>5.0f}%  {least_text}")

    for key, label, _, _ in cuts[:options.detail and len(cuts)]:
        print(f"  {label}")
        for flow, count in sorted(flows[key].items(), key=lambda item: -item[1])[:options.detail]:
            print(f"    {count:>5}  {flow}")

    # EAST EDGE PINS
    # Pins stand on M4 and M6 at two-track spacing across the band's height
    east = [port for port in ports if PORT_EDGES[1][0].match(port)]
    slots = sum(int(options.band / tracks[metal][1] / 2) for metal in ["M4", "M6"])
    print()
    print(f"east edge: {len(east)} pins on {slots} slots of M4 and M6 at two-track spacing over the band "
          f"({100.0 * len(east) / slots:.0f}%)")
    logic = sum(1 for kind in cell_kind.values() if kind != "sequential")
    print(f"cells placed by the model: {logic}; left without a connected region: {len(unplaced)}")
    tiles = defaultdict(int)
    for index, kind in cell_kind.items():
        tiles[cell_tile[index]] += 1
    print("cells per region: " + ", ".join(f"{tile} {tiles[tile]}" for tile in tree.nodes if tiles[tile]))


if __name__ == "__main__":
    main()
