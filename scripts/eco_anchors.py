import gzip
import random
import re
import sys

# A signal such as the walker's wish to read is true in under 1% of random
# states, so enough states are drawn that a net lacking one of its terms
# differs in dozens of them.
VECTORS = 16384
REWIRED = ("walker_want", "completion_idle")
MASK = (1 << VECTORS) - 1
SEQUENTIAL = ("SDF", "DFF", "ICG", "TIE", "fakeram")

# LIBERTY FUNCTIONS
def read_functions(paths):
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = None
        pin = None
        with opener(path, "rt") as handle:
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*(\S+?)\s*\)", line)
                if match:
                    cell = match.group(1)
                    continue
                match = re.match(r"\s*pin\s*\(\s*(\S+?)\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
                if match and cell and pin:
                    text = match.group(1).replace("!", "~").replace("*", "&").replace("+", "|")
                    functions.setdefault(cell, {})[pin] = text
    return functions


# NETLIST
def read_netlist(path):
    text = open(path).read()
    instances = {}
    pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
    for match in pattern.finditer(text):
        cell, name, body = match.groups()
        if cell in ("module", "input", "output", "wire", "assign", "inout"):
            continue
        pins = {}
        for pin in re.finditer(r"\.(\w+)\(\s*(\\\S+\s|[\w\[\]\.\$]+|)\s*\)", body):
            pins[pin.group(1)] = pin.group(2).strip()
        instances[name.strip()] = (cell, pins)
    return instances


class Netlist:
    def __init__(self, instances, functions):
        self.instances = instances
        self.functions = functions
        self.driver = {}
        for name, (cell, pins) in instances.items():
            outputs = functions.get(cell, {})
            for pin, net in pins.items():
                if pin in outputs or (cell.startswith("fakeram") and pin.startswith("rd_out")):
                    self.driver[net] = (name, pin)
        self.support_memo = {}
        # register names without the escape and the suffix that synthesis adds
        self.registers = {}
        for name in instances:
            if self.boundary(name):
                self.registers[name.lstrip("\\").split("$")[0]] = name

    def boundary(self, name):
        return self.instances[name][0].startswith(SEQUENTIAL)

    # registers that a net depends on, or None past the depth
    def support(self, net, depth=14):
        if net in self.support_memo:
            return self.support_memo[net]
        driver = self.driver.get(net)
        if driver is None:
            result = frozenset([net])
        elif self.boundary(driver[0]):
            result = frozenset([driver[0]])
        elif depth == 0:
            result = None
        else:
            cell, pins = self.instances[driver[0]]
            found = set()
            result = frozenset()
            for pin, source in pins.items():
                if pin in self.functions[cell]:
                    continue
                part = self.support(source, depth - 1)
                if part is None:
                    result = None
                    break
                found |= part
            if result is not None:
                result = frozenset(found)
        self.support_memo[net] = result
        return result

    def inputs(self, net):
        name, pin = self.driver[net]
        cell, pins = self.instances[name]
        return [source for input_pin, source in pins.items() if input_pin not in self.functions.get(cell, {})]

    # bit-parallel value of a net from the values of the register outputs
    def value(self, net, outputs, memo):
        if net in memo:
            return memo[net]
        name, pin = self.driver[net]
        if self.boundary(name):
            result = outputs[name]
        else:
            cell, pins = self.instances[name]
            scope = {}
            for input_pin, source in pins.items():
                if input_pin not in self.functions[cell]:
                    scope[input_pin] = self.value(source, outputs, memo)
            result = eval(self.functions[cell][pin], {}, scope) & MASK
        memo[net] = result
        return result


# SIGNALS
# Each signal names its registers by pattern and gives its function of their
# stored values (Q, while the scan flops drive only QN).
def register(name):
    return name


def queue_valid():
    write = [register(f"u_queue.write_pointer[{i}]") for i in range(3)]
    read = [register(f"u_queue.read_pointer[{i}]") for i in range(3)]

    def function(q):
        result = 0
        for b in range(3):
            result |= q[write[b]] ^ q[read[b]]
        return result
    return write + read, function


def completion_bit(bit):
    entries = [register(f"u_completions.entries[{i}][{bit}]") for i in range(8)]
    write = [register(f"u_completions.write_pointer[{i}]") for i in range(4)]
    read = [register(f"u_completions.read_pointer[{i}]") for i in range(4)]
    incoming = register(f"completion_in[{bit}]")

    def function(q):
        queued = 0
        for b in range(4):
            queued |= q[write[b]] ^ q[read[b]]
        head = 0
        for i in range(8):
            select = MASK
            for b in range(3):
                select &= q[read[b]] if (i >> b) & 1 else ~q[read[b]] & MASK
            head |= select & q[entries[i]]
        return (queued & head) | (~queued & MASK & q[incoming])
    return entries + write + read + [incoming], function


def completion_idle():
    write = [register(f"u_completions.write_pointer[{i}]") for i in range(4)]
    read = [register(f"u_completions.read_pointer[{i}]") for i in range(4)]
    incoming = register("completion_in_valid")

    def function(q):
        queued = 0
        for b in range(4):
            queued |= q[write[b]] ^ q[read[b]]
        return ~(queued | q[incoming]) & MASK
    return write + read + [incoming], function


# The walker's wish to read a record, READ being state 2 of the walker and the
# engine's release states 6 and 10 of its own. The record read is issued,
# and the engine reads the wish, only while the engine is idle (0), waits to
# release (6) or decides a time release (9), and synthesis may give the
# wish any value in the other states, so they are left out of the
# comparison, as are the walker's unused codes. The wish is a conjunction,
# and synthesis reads some of its terms apart where a consumer has them
# already. States in which the found level fails are left out too, so that
# a net of the other terms is found, whose consumers then all follow the
# change.
def walker_want():
    walker_state = [register(f"u_walker.state[{i}]") for i in range(3)]
    engine_state = [register(f"u_engine.state[{i}]") for i in range(5)]
    found = [register(f"u_walker.group_found[{g}]") for g in range(4)]
    others = [register(name) for name in ("u_walker.first", "u_walker.band_valid", "u_release.credit",
                                            "release_credit_in", "u_release.reserved")]

    def function(q):
        result = 0
        care = 0
        for vector in range(VECTORS):
            def number(names):
                return sum(((q[name] >> vector) & 1) << i for i, name in enumerate(names))
            first, band_valid, credit, credit_in, reserved = [(q[name] >> vector) & 1 for name in others]
            found = number(found_names) != 0
            value = (number(walker_state) == 2 and not (first and not found) and band_valid
                     and (credit or credit_in) and not reserved and number(engine_state) not in (6, 10))
            result |= int(value) << vector
            care |= int(number(walker_state) <= 4 and number(engine_state) in (0, 6, 9)
                        and not (first and not found)) << vector
        return result, care
    found_names = found
    return walker_state + engine_state + found + others, function


def signals():
    table = {}
    for i in range(8):
        table[f"completion_handle_{i}"] = completion_bit(i)
    table["request_valid"] = queue_valid()
    table["completion_idle"] = completion_idle()
    table["walker_want"] = walker_want()
    return table


# SEARCH
# The routed netlist keeps only the registers' names, so a signal is found as
# a net that computes its function from them: every net whose registers all
# belong to the signal is simulated on random register values against the
# function, true or inverted.
def find(netlist, registers, function, generator):
    missing = [name for name in registers if name not in netlist.registers]
    if missing:
        raise SystemExit(f"registers not in the netlist: {missing[:4]}")
    wanted = set(netlist.registers[name] for name in registers)
    outputs = {}
    stored = {}
    for name in registers:
        instance = netlist.registers[name]
        outputs[instance] = generator.getrandbits(VECTORS)
        inverted = "QN" in netlist.instances[instance][1]
        stored[name] = ~outputs[instance] & MASK if inverted else outputs[instance]
    expected = function(stored)
    care = MASK
    if isinstance(expected, tuple):
        expected, care = expected
    candidates = []
    for net in netlist.driver:
        support = netlist.support(net)
        if support and support <= wanted and len(support) >= len(wanted) // 2:
            candidates.append(net)
    matches = []
    for net in sorted(candidates):
        value = netlist.value(net, outputs, {})
        if (value ^ expected) & care == 0:
            matches.append((net, 1))
        elif (value ^ ~expected) & care == 0:
            matches.append((net, 0))
    return matches


def main():
    netlist_path, output_path = sys.argv[1], sys.argv[2]
    functions = read_functions(sys.argv[3:])
    netlist = Netlist(read_netlist(netlist_path), functions)
    generator = random.Random(1)
    lines = []
    failed = []
    for name, (registers, function) in signals().items():
        matches = find(netlist, registers, function, generator)
        if not matches:
            failed.append(name)
            continue
        # The change rewires every net that computes one of these two signals
        # from other nets (a copy made from such a net follows it), and reads
        # one net of each of the others, in the sense that it prefers.
        if name in REWIRED:
            computed = set(net for net, polarity in matches)
            matches = [(net, polarity) for net, polarity in matches
                       if not computed & set(netlist.inputs(net))]
        nets = " ".join(f"{{{net} {polarity}}}" for net, polarity in matches)
        lines.append(f"dict set eco_anchors {name} {{{nets}}}")
        print(f"{name}: " + ", ".join(f"{net} ({'true' if polarity else 'inverted'})" for net, polarity in matches))
    if failed:
        raise SystemExit(f"no net computes {', '.join(failed)}")
    with open(output_path, "w") as handle:
        handle.write("# generated by scripts/eco_anchors.py from " + netlist_path + "\n")
        handle.write("set eco_anchors {}\n" + "\n".join(lines) + "\n")


main()
