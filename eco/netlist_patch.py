"""Functional patch of a routed database from a resynthesised netlist.

The registers keep their names in both netlists, so we simulate both on the same random
register states and inputs, find the nets of the database whose function changed, and give
each the logic that the new netlist computes for it. Nets of the database with a function
that the new netlist also computes are reused, so only the changed gates are copied.
"""

import gzip
import random
import re
from collections import defaultdict

import odb

PATTERNS = 1 << 15
GROUPS = 16

PHYSICAL = re.compile(r"^(FILLER|TAPCELL|DECAP)")
FLOP = re.compile(r"^(DFF|SDF)")
CLOCK_GATE = re.compile(r"^ICG")


# Cell functions

def read_liberty(paths):
    """Output functions and input pins of every cell, from Liberty."""
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as file:
            text = file.read()
        for match in re.finditer(r"\n\s*cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            start = match.end()
            depth = 1
            position = start
            while depth:
                brace = re.compile(r"[{}]").search(text, position)
                depth += 1 if brace.group() == "{" else -1
                position = brace.end()
            body = text[start:position]
            pins = {}
            for pin in re.finditer(r"\n\s*pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
                segment = body[pin.end():pin.end() + 4000]
                segment = segment[:segment.find("\n    }") if "\n    }" in segment else len(segment)]
                direction = re.search(r"direction\s*:\s*(\w+)", segment)
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", segment)
                pins[pin.group(1)] = (direction.group(1) if direction else "",
                                      function.group(1) if function else None)
            cells[name] = {
                "inputs": [p for p, (d, _) in pins.items() if d == "input"],
                "outputs": {p: f for p, (d, f) in pins.items() if d == "output"},
            }
    return cells


def compile_function(expression, inputs):
    """A Liberty function as a Python function of bit-parallel integers."""
    text = expression.replace("!", "~").replace("*", "&").replace("+", "|")
    text = re.sub(r"\b(\w+)'", r"(~\1)", text)
    used = [p for p in inputs if re.search(r"\b%s\b" % p, text)]
    return used, eval("lambda %s: %s" % (", ".join(used) or "_unused=0", text))


class Library:
    def __init__(self, paths):
        self.cells = read_liberty(paths)
        self.compiled = {}

    def kind(self, master):
        if master.startswith("fake"):
            return "macro"
        if PHYSICAL.match(master):
            return "physical"
        if FLOP.match(master):
            return "flop"
        if CLOCK_GATE.match(master):
            return "gate"
        if master.startswith("TIEHI"):
            return "one"
        if master.startswith("TIELO"):
            return "zero"
        return "logic"

    def outputs(self, master):
        return list(self.cells[master]["outputs"]) if master in self.cells else []

    def function(self, master, output):
        key = (master, output)
        if key not in self.compiled:
            cell = self.cells[master]
            self.compiled[key] = compile_function(cell["outputs"][output], cell["inputs"])
        return self.compiled[key]


# Netlists

class Cell:
    __slots__ = ("name", "master", "pins", "kind")

    def __init__(self, name, master, kind):
        self.name = name
        self.master = master
        self.pins = {}
        self.kind = kind


class Netlist:
    """Cells with their pin nets, the driver of every net, and the ports."""

    def __init__(self, library):
        self.library = library
        self.cells = {}
        self.driver = {}
        self.loads = defaultdict(list)
        self.inputs = {}
        self.outputs = {}

    def add(self, name, master, pins):
        cell = Cell(name, master, self.library.kind(master))
        cell.pins = pins
        self.cells[name] = cell
        outputs = set(self.library.outputs(master))
        for pin, net in pins.items():
            if net is None:
                continue
            if pin in outputs or (cell.kind == "macro" and pin.startswith("rd_out")):
                self.driver[net] = (name, pin)
            elif cell.kind in ("one", "zero"):
                self.driver[net] = (name, pin)
            else:
                self.loads[net].append((name, pin))

    def order(self):
        """Logic cells in topological order."""
        pending = {}
        ready = []
        for cell in self.cells.values():
            if cell.kind != "logic":
                continue
            count = 0
            for pin in self.library.cells[cell.master]["inputs"]:
                net = cell.pins.get(pin)
                source = self.driver.get(net)
                if source and self.cells[source[0]].kind == "logic":
                    count += 1
            pending[cell.name] = count
            if count == 0:
                ready.append(cell.name)
        result = []
        while ready:
            name = ready.pop()
            result.append(name)
            cell = self.cells[name]
            for pin in self.library.outputs(cell.master):
                for load, load_pin in self.loads.get(cell.pins.get(pin), ()):
                    if load in pending and load_pin in self.library.cells[self.cells[load].master]["inputs"]:
                        pending[load] -= 1
                        if pending[load] == 0:
                            ready.append(load)
        if len(result) != len(pending):
            raise RuntimeError("combinational loop among %d cells" % (len(pending) - len(result)))
        return result


def normal(name):
    return name.replace("\\", "").strip()


def netlist_from_block(block, library):
    netlist = Netlist(library)
    for inst in block.getInsts():
        master = inst.getMaster().getName()
        if PHYSICAL.match(master):
            continue
        pins = {}
        for iterm in inst.getITerms():
            if iterm.getSigType() in ("POWER", "GROUND"):
                continue
            net = iterm.getNet()
            pins[iterm.getMTerm().getName()] = net.getName() if net else None
        netlist.add(normal(inst.getName()), master, pins)
    for bterm in block.getBTerms():
        net = bterm.getNet()
        if net is None or net.getSigType() in ("POWER", "GROUND"):
            continue
        target = netlist.inputs if bterm.getIoType() == "INPUT" else netlist.outputs
        target[normal(bterm.getName())] = net.getName()
    return netlist


def netlist_from_verilog(path, library):
    """A flat Yosys netlist written with -noattr -noexpr."""
    with open(path) as file:
        text = file.read()
    netlist = Netlist(library)
    body = text[text.index(");", text.index("module")) + 2:text.rindex("endmodule")]
    aliases = {}
    for match in re.finditer(r"\bassign\s+(.+?)\s*=\s*(.+?)\s*;", body):
        aliases[normal(match.group(1))] = normal(match.group(2))
    widths = {}
    for match in re.finditer(r"\b(input|output)\s+(\[(\d+):(\d+)\]\s+)?([\w\\.\[\]$]+)\s*;", body):
        name = normal(match.group(5))
        if match.group(2):
            high, low = int(match.group(3)), int(match.group(4))
            bits = ["%s[%d]" % (name, i) for i in range(low, high + 1)]
        else:
            bits = [name]
        widths[name] = bits
        target = netlist.inputs if match.group(1) == "input" else netlist.outputs
        for bit in bits:
            target[bit] = bit
    for match in re.finditer(r"\n\s*(\w+)\s+(\\?\S+)\s*\((.*?)\);", body, re.S):
        master, name, connections = match.groups()
        if master in ("wire", "input", "output", "assign", "reg"):
            continue
        pins = {}
        for pin in re.finditer(r"\.(\w+)\(([^()]*)\)", connections):
            value = pin.group(2).strip()
            if value.startswith("{"):
                bits = [normal(bit) for bit in value.strip("{}").split(",")]
                for index, net in enumerate(reversed(bits)):
                    pins["%s[%d]" % (pin.group(1), index)] = aliases.get(net, net)
                continue
            net = normal(value)
            pins[pin.group(1)] = aliases.get(net, net) if net else None
        netlist.add(normal(name), master, pins)
    for port in list(netlist.outputs):
        netlist.outputs[port] = aliases.get(port, port)
    return netlist


# Simulation

# Opcode fields
# Bits 7 to 3 of a beat's opcode are held low in half of the groups, so that the decodes of
# opcodes 0 to 7 are reached often.
OPCODE_FIELD = re.compile(r"(head_data|skid_data|west_data)\[([3-7])\]")


def stimulus(keys, seed):
    """Random words for every free variable, in groups of different bias."""
    generator = random.Random(seed)
    width = PATTERNS // GROUPS
    mask = (1 << width) - 1
    values = {}
    for key in sorted(keys):
        opcode_bit = OPCODE_FIELD.search(key[1]) is not None
        word = 0
        for group in range(GROUPS):
            depth = (1, 1, 2, 2, 3, 3, 5, 5)[group % 8]
            part = mask
            for _ in range(depth):
                part &= generator.getrandbits(width)
            if group % 2 and depth > 1:
                part = ~part & mask
            if opcode_bit and group >= GROUPS // 2:
                part = 0
            word |= part << (group * width)
        values[key] = word
    return values


MASK = (1 << PATTERNS) - 1


def free_variables(netlist):
    """Key of every net that the simulation takes as free: inputs, flop and macro outputs."""
    free = {}
    for port, net in netlist.inputs.items():
        free[net] = ("port", port, False)
    for cell in netlist.cells.values():
        if cell.kind == "flop":
            for pin, net in cell.pins.items():
                if net and pin in ("Q", "QN"):
                    free[net] = ("reg", cell.name, pin == "QN")
    for net, (name, pin) in netlist.driver.items():
        cell = netlist.cells[name]
        if cell.kind in ("macro", "gate"):
            free[net] = ("pin", name + "/" + pin, False)
    return free


def simulate(netlist, values, order, fixed=None):
    """Signatures of every net."""
    signature = {}
    for net, (kind, key, inverted) in netlist.free.items():
        word = values.get((kind, key))
        if word is None:
            word = values.setdefault(("extra", net), random.Random(net).getrandbits(PATTERNS))
        signature[net] = (~word & MASK) if inverted else word
    for cell in netlist.cells.values():
        if cell.kind in ("one", "zero"):
            for pin, net in cell.pins.items():
                if net:
                    signature[net] = MASK if cell.kind == "one" else 0
    if fixed:
        signature.update(fixed)
    evaluate(netlist, order, signature, fixed or {})
    return signature


def evaluate(netlist, order, signature, fixed):
    library = netlist.library
    for name in order:
        cell = netlist.cells[name]
        for output in library.outputs(cell.master):
            net = cell.pins.get(output)
            if net is None or net in fixed:
                continue
            used, function = library.function(cell.master, output)
            arguments = [signature.get(cell.pins.get(pin), 0) for pin in used]
            signature[net] = function(*arguments) & MASK


def targets(netlist, library):
    """Every point whose function is compared: flop data, clock gate enables, macro inputs, outputs."""
    points = {}
    for cell in netlist.cells.values():
        if cell.kind == "flop":
            points[("D", cell.name)] = cell.pins.get("D")
        elif cell.kind == "gate":
            points[("ENA", cell.name)] = cell.pins.get("ENA")
        elif cell.kind == "macro":
            for pin, net in cell.pins.items():
                if net and netlist.driver.get(net) != (cell.name, pin) and pin != "clk":
                    points[("macro", cell.name + "/" + pin)] = net
    for port, net in netlist.outputs.items():
        points[("port", port)] = net
    return points


def prepare(netlist):
    netlist.free = free_variables(netlist)
    netlist.topological = netlist.order()
    netlist.points = targets(netlist, netlist.library)


def fanout_order(netlist, nets):
    """Logic cells in the transitive fan-out of some nets, in topological order."""
    reached = set()
    stack = list(nets)
    seen = set(stack)
    while stack:
        net = stack.pop()
        for name, pin in netlist.loads.get(net, ()):
            cell = netlist.cells[name]
            if cell.kind != "logic" or name in reached:
                continue
            reached.add(name)
            for output in netlist.library.outputs(cell.master):
                out = cell.pins.get(output)
                if out and out not in seen:
                    seen.add(out)
                    stack.append(out)
    return [name for name in netlist.topological if name in reached], seen


def fanin(netlist, nets):
    """Nets in the transitive fan-in of some nets, through logic cells only."""
    seen = set()
    stack = [n for n in nets if n]
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        source = netlist.driver.get(net)
        if not source:
            continue
        cell = netlist.cells[source[0]]
        if cell.kind != "logic":
            continue
        for pin in netlist.library.cells[cell.master]["inputs"]:
            if cell.pins.get(pin):
                stack.append(cell.pins[pin])
    return seen


def repeater(netlist, net):
    """True for the output of a buffer or inverter, which is changed at its input instead."""
    cell = netlist.cells[netlist.driver[net][0]]
    return re.match(r"^(BUF|HB|INV)", cell.master) is not None


def popcount(word):
    return bin(word).count("1")


def failing_points(old, new, old_signature, new_signature):
    failing = []
    for key, net in old.points.items():
        if key[0] == "port" and key[1].startswith("scan_out"):
            continue
        if key not in new.points:
            raise RuntimeError("point %s of the start database is missing from the new netlist" % (key,))
        if old_signature.get(net, 0) != new_signature.get(new.points[key], 0):
            failing.append(key)
    for key in new.points:
        if key not in old.points:
            raise RuntimeError("point %s of the new netlist is missing from the start database" % (key,))
    return failing


def rectify(old, new, old_signature, new_signature, log):
    """Chooses nets of the start database and the new nets whose function each takes.

    Greedy: the bad net that fixes the most failing points, less twice those it breaks,
    goes first, with the new net nearest in function."""
    failing = set(failing_points(old, new, old_signature, new_signature))
    log("failing points: %d" % len(failing))
    new_functions = set(new_signature.values())
    old_functions = set(old_signature.values())
    chosen = []
    forced = {}
    while failing:
        old_cone = fanin(old, [old.points[k] for k in failing])
        new_cone = fanin(new, [new.points[k] for k in failing])
        bad = sorted(n for n in old_cone
               if old.driver.get(n) and old.cells[old.driver[n][0]].kind == "logic"
               and old_signature[n] not in new_functions and (~old_signature[n] & MASK) not in new_functions
               and not repeater(old, n))
        fresh = sorted(m for m in new_cone if new_signature.get(m) is not None
                       and new_signature[m] not in old_functions)
        point_net = defaultdict(list)
        for key in failing:
            point_net[old.points[key]].append(key)
        scored = []
        for net in bad:
            order, reached = fanout_order(old, [net])
            count = sum(len(point_net[n]) for n in reached if n in point_net)
            scored.append((-count, net, order, reached))
        scored.sort(key=lambda item: item[0])
        best = None
        for negative, net, order, reached in scored[:200]:
            if best and -negative <= best[0]:
                break
            distances = sorted(
                (min(popcount(new_signature[m] ^ old_signature[net]),
                     popcount(~new_signature[m] & MASK ^ old_signature[net])), m) for m in fresh)
            for _, candidate in distances[:8]:
                for inverted in (False, True):
                    word = (~new_signature[candidate] & MASK) if inverted else new_signature[candidate]
                    trial = dict(old_signature)
                    trial[net] = word
                    evaluate(old, order, trial, dict(forced, **{net: word}))
                    fixed = 0
                    broken = 0
                    for key, point in old.points.items():
                        if point not in reached:
                            continue
                        good = trial.get(point, 0) == new_signature.get(new.points.get(key), 0)
                        if key in failing and good:
                            fixed += 1
                        elif key not in failing and not good and not (key[0] == "port" and key[1].startswith("scan_out")):
                            broken += 1
                    gain = fixed - 2 * broken
                    if gain > 0 and (best is None or gain > best[0]):
                        best = (gain, net, candidate, inverted, trial)
        if best is None:
            raise RuntimeError("no single net fixes any of %d failing points: %s" % (len(failing), sorted(failing)[:10]))
        gain, net, candidate, inverted, trial = best
        log("net %s takes %s%s: %d points gained" % (net, "not " if inverted else "", candidate, gain))
        chosen.append((net, candidate, inverted))
        forced[net] = trial[net]
        old_signature.clear()
        old_signature.update(trial)
        failing = set(failing_points(old, new, old_signature, new_signature))
    return chosen


# Patch

class Patch:
    """New cells for the chosen nets, copied from the new netlist down to reusable nets."""

    def __init__(self, old, new, old_signature, new_signature, chosen, original=None, select=None, log=print):
        self.old = old
        self.new = new
        self.new_signature = new_signature
        self.cells = []
        self.nets = {}
        self.inverted = {}
        order, blocked = fanout_order(old, [net for net, _, _ in chosen])
        blocked |= {net for net, _, _ in chosen}
        self.reuse = {}
        for net, word in old_signature.items():
            if net in blocked or net not in old.driver and net not in old.free:
                continue
            self.reuse.setdefault(word, net)
        self.select = select
        self.chosen = chosen
        self.local_cells = set()
        self.reuse_free = {}
        for net, word in old_signature.items():
            if net in old.free and net not in blocked:
                self.reuse_free.setdefault(word, net)
        self.late = set()
        if select:
            # Nets that depend on the late select's registers are not used for y and z.
            late_registers = [net for net, (kind, key, _) in new.free.items()
                              if kind == "reg" and key.startswith("u_east_port.")]
            self.late = fanout_order(new, late_registers)[1]
            self.net(select[0], local=True)
        self.original = {}
        if select:
            # The old gates of a changed net read the new values of the changed nets ahead of
            # it, so its kept function is the one that they then compute.
            targets = {}
            for net, candidate, inverted in chosen:
                word = new_signature[candidate]
                targets[net] = (~word & MASK) if inverted else word
            self.context = dict(original)
            evaluate(old, old.topological, self.context, targets)
            for net in targets:
                self.original[net] = driver_value(old, self.context, net)
        self.log = log
        self.roots = []
        for net, candidate, inverted in chosen:
            word = new_signature[candidate]
            if inverted:
                word = ~word & MASK
            source = self.correction(net, word) if select else None
            if source is None:
                source = self.net(candidate)
                if inverted:
                    source = self.inverter(source)
            self.roots.append((net, source))

    # Corrections behind a late select
    # A net whose new function differs from its old one only where a late signal b is high, or
    # by one more signal, keeps its old gates: the new value is b ? y : G(old, z), so the late
    # signal passes one gate.
    GATES = (("AND2x2_ASAP7_75t_R", lambda a, b: a & b), ("OR2x2_ASAP7_75t_R", lambda a, b: a | b),
             ("NAND2x1_ASAP7_75t_R", lambda a, b: 1 - (a & b)), ("NOR2x1_ASAP7_75t_R", lambda a, b: 1 - (a | b)),
             ("XOR2x2_ASAP7_75t_R", lambda a, b: a ^ b), ("XNOR2x2_ASAP7_75t_R", lambda a, b: 1 - (a ^ b)))

    def cost(self, name, seen=None):
        """New cells needed for a net of the new netlist."""
        seen = set() if seen is None else seen
        if name in self.nets or name in seen:
            return 0
        seen.add(name)
        word = self.new_signature.get(name)
        if word is None:
            return 1000
        if word in self.reuse or (~word & MASK) in self.reuse:
            return 0 if word in self.reuse else 1
        source = self.new.driver.get(name)
        if not source or self.new.cells[source[0]].kind != "logic":
            return 1000
        cell = self.new.cells[source[0]]
        outputs = self.new.library.outputs(cell.master)
        return 1 + sum(self.cost(net, seen) for pin, net in cell.pins.items() if pin not in outputs and net)

    def candidates(self):
        if not hasattr(self, "_candidates"):
            cone = fanin(self.new, [candidate for _, candidate, _ in self.chosen])
            names = sorted(n for n in cone if n in self.new.driver and self.new.cells[self.new.driver[n][0]].kind == "logic"
                           and n not in self.late)
            self._candidates = [(n, self.new_signature[n]) for n in names if n in self.new_signature]
        return self._candidates

    def agreeing(self, target, care):
        """The cheapest net of the new netlist equal to target where care is set."""
        best = None
        for name, word in self.candidates():
            if (word ^ target) & care == 0:
                cost = self.cost(name)
                if best is None or cost < best[0]:
                    best = (cost, name)
                    if cost == 0:
                        break
        return best

    def two_input(self, old_word, target, care):
        """The cheapest G(old, z) equal to target where care is set."""
        best = None
        for name, word in self.candidates():
            for master, function in self.GATES:
                good = True
                for a in (0, 1):
                    for b in (0, 1):
                        combination = care & (old_word if a else ~old_word) & (word if b else ~word) & MASK
                        if combination and (target & combination) != (combination if function(a, b) else 0):
                            good = False
                            break
                    if not good:
                        break
                if good:
                    cost = self.cost(name) + 1
                    if best is None or cost < best[0]:
                        best = (cost, name, master)
                    break
        return best

    def correction(self, net, target):
        select_name, select = self.select
        low = ~select & MASK
        old_word = self.original[net]
        old_reference = ("old", net)

        # Where the select is low
        if (old_word ^ target) & low == 0:
            low_source = old_reference
            low_cost = 0
        else:
            found = self.two_input(old_word, target, low)
            if found is None:
                return None
            low_cost, name, master = found
            low_source = ("patch", "corrected_%s" % net)
            self.pending_gate = (master, {"A": old_reference, "B": name, "Y": low_source})

        # Where the select is high
        if target & select == 0:
            high = 0
        elif target & select == select:
            high = 1
        elif (old_word ^ target) & select == 0:
            high = old_reference
        else:
            found = self.agreeing(target, select)
            if found is None or found[0] > 8:
                return None
            high = found[1]

        if low_source != old_reference:
            master, pins = self.pending_gate
            pins = dict(pins, B=self.net(pins["B"]))
            self.cells.append((master, pins))
        select_source = self.net(select_name)
        output = ("patch", "root_%s" % net)
        if high == 0:
            self.cells.append(("AND2x2_ASAP7_75t_R", {"A": low_source, "B": self.inverter(select_source), "Y": output}))
        elif high == 1:
            self.cells.append(("OR2x2_ASAP7_75t_R", {"A": low_source, "B": select_source, "Y": output}))
        else:
            high_source = old_reference if high == old_reference else self.net(high)
            self.cells.append(("AO22x1_ASAP7_75t_R", {"A1": select_source, "A2": high_source,
                                                     "B1": self.inverter(select_source), "B2": low_source,
                                                     "Y": output}))
        self.log("net %s: old function %s behind the late select" % (
            net, "kept" if low_source == old_reference else "corrected"))
        return output

    def inverter(self, source):
        if source not in self.inverted:
            output = ("patch", "inverted_%d" % len(self.inverted))
            self.cells.append(("INVx1_ASAP7_75t_R", {"A": source, "Y": output}))
            self.inverted[source] = output
        return self.inverted[source]

    def net(self, name, local=False):
        """The net that carries the function of a net of the new netlist. A local copy reuses
        only register outputs and ports, so that its gates can sit beside those registers."""
        if name in self.nets:
            return self.nets[name]
        word = self.new_signature[name]
        reuse = self.reuse_free if local else self.reuse
        if word in reuse:
            result = ("old", reuse[word])
        elif (~word & MASK) in reuse:
            result = self.inverter(("old", reuse[~word & MASK]))
        else:
            cell_name, pin = self.new.driver[name]
            cell = self.new.cells[cell_name]
            if cell.kind not in ("logic", "one", "zero"):
                raise RuntimeError("net %s of the new netlist has no counterpart and comes from %s" % (name, cell.master))
            pins = {}
            result = ("patch", name)
            self.nets[name] = result
            for input_pin, input_net in cell.pins.items():
                if input_pin in self.new.library.outputs(cell.master):
                    continue
                pins[input_pin] = self.net(input_net, local)
            for output in self.new.library.outputs(cell.master):
                if cell.pins.get(output):
                    pins[output] = ("patch", cell.pins[output])
                    self.nets[cell.pins[output]] = ("patch", cell.pins[output])
            if local:
                self.local_cells.add(len(self.cells))
            self.cells.append((cell.master, pins))
        self.nets[name] = result
        return result


def apply_patch(block, patch, log, prefix="eco1"):
    """Creates the patch's cells and nets, moves the loads of each chosen net onto its new
    source, and removes the gates that then drive nothing. Returns the added and removed
    instance names."""
    db = block.getDataBase()
    created_nets = {}

    def db_net(reference):
        kind, name = reference
        if kind == "old":
            return block.findNet(name)
        if reference not in created_nets:
            created_nets[reference] = odb.dbNet_create(block, "%s_net_%d" % (prefix, len(created_nets)))
        return created_nets[reference]

    added = []
    for index, (master_name, pins) in enumerate(patch.cells):
        master = db.findMaster(master_name)
        if master is None:
            raise RuntimeError("no master %s" % master_name)
        kind = "select" if index in patch.local_cells else "cell"
        inst = odb.dbInst_create(block, master, "%s_%s_%d" % (prefix, kind, index))
        for pin, reference in pins.items():
            inst.findITerm(pin).connect(db_net(reference))
        added.append(inst)

    touched = set()
    patch.touched_nets = set()
    for old_name, source in patch.roots:
        old_net = block.findNet(old_name)
        target = db_net(source)
        if target.getName() == old_net.getName():
            continue
        driver = None
        for iterm in list(old_net.getITerms()):
            if iterm.isOutputSignal():
                driver = iterm
                continue
            if iterm.getInst().getName().startswith(prefix + "_"):
                continue
            iterm.disconnect()
            iterm.connect(target)
        for bterm in list(old_net.getBTerms()):
            bterm.disconnect()
            bterm.connect(target)
        patch.touched_nets.add(target.getName())
        if driver is not None:
            touched.add(driver.getInst().getName())
        log("net %s: loads moved to %s" % (old_name, target.getName()))

    # Dead gates
    removed = []
    candidates = set(touched)
    while candidates:
        name = candidates.pop()
        inst = block.findInst(name)
        if inst is None:
            continue
        master = inst.getMaster().getName()
        if PHYSICAL.match(master) or FLOP.match(master) or CLOCK_GATE.match(master) or master.startswith("fake"):
            continue
        outputs = [i for i in inst.getITerms() if i.isOutputSignal()]
        live = False
        for iterm in outputs:
            net = iterm.getNet()
            if net is None:
                continue
            if net.getBTerms() or any(not other.isOutputSignal() for other in net.getITerms()):
                live = True
        if live:
            continue
        inputs = []
        for iterm in inst.getITerms():
            net = iterm.getNet()
            if net is not None and not iterm.isOutputSignal() and iterm.getSigType() not in ("POWER", "GROUND"):
                inputs.append(net)
        for iterm in outputs:
            net = iterm.getNet()
            if net is not None:
                iterm.disconnect()
                if not net.getITerms() and not net.getBTerms():
                    odb.dbNet_destroy(net)
        removed.append((name, master))
        odb.dbInst_destroy(inst)
        for net in inputs:
            patch.touched_nets.add(net.getName())
            for other in net.getITerms():
                if other.isOutputSignal():
                    candidates.add(other.getInst().getName())
    for net in list(block.getNets()):
        if net.getSigType() in ("POWER", "GROUND"):
            continue
        if not net.getITerms() and not net.getBTerms():
            odb.dbNet_destroy(net)
    return added, removed


def old_cone_cells(netlist, net):
    """Logic cells of the start database that compute a net."""
    cells = set()
    stack = [net]
    seen = set()
    while stack:
        name = stack.pop()
        if name in seen:
            continue
        seen.add(name)
        source = netlist.driver.get(name)
        if not source or netlist.cells[source[0]].kind != "logic":
            continue
        cells.add(source[0])
        cell = netlist.cells[source[0]]
        for pin in netlist.library.cells[cell.master]["inputs"]:
            if cell.pins.get(pin):
                stack.append(cell.pins[pin])
    return cells


def place_near_pins(block, added):
    """Puts each new cell at the centre of the pins that it connects to."""
    locations = {}
    for _ in range(4):
        for inst in added:
            xs = []
            ys = []
            inputs_only = "_select_" in inst.getName()
            for iterm in inst.getITerms():
                net = iterm.getNet()
                if net is None or net.getSigType() in ("POWER", "GROUND"):
                    continue
                if inputs_only and iterm.isOutputSignal():
                    continue
                for other in net.getITerms():
                    if inputs_only and not other.isOutputSignal():
                        continue
                    other_inst = other.getInst()
                    if other_inst.getName() == inst.getName():
                        continue
                    if other_inst.getName() in locations:
                        x, y = locations[other_inst.getName()]
                    elif other_inst.isPlaced():
                        box = other_inst.getBBox()
                        x, y = (box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2
                    else:
                        continue
                    xs.append(x)
                    ys.append(y)
                for bterm in net.getBTerms():
                    box = bterm.getBBox()
                    xs.append((box.xMin() + box.xMax()) // 2)
                    ys.append((box.yMin() + box.yMax()) // 2)
            if xs:
                locations[inst.getName()] = (sorted(xs)[len(xs) // 2], sorted(ys)[len(ys) // 2])
    for inst in added:
        x, y = locations.get(inst.getName(), (0, 0))
        inst.setLocation(x, y)
        inst.setPlacementStatus("PLACED")


def driver_value(netlist, signature, net):
    """The value that the driver of a net computes from its inputs."""
    name, pin = netlist.driver[net]
    cell = netlist.cells[name]
    used, function = netlist.library.function(cell.master, pin)
    return function(*[signature.get(cell.pins.get(p), 0) for p in used]) & MASK


def simulate_patch(patch, library, old_signature, new_signature):
    """Signatures of the patch's nets on other states, from both netlists' signatures."""
    values = {}
    targets = {}
    for net, candidate, inverted in patch.chosen:
        word = new_signature[candidate]
        targets[net] = (~word & MASK) if inverted else word
    context = dict(old_signature)
    evaluate(patch.old, patch.old.topological, context, targets)

    def value(reference):
        if reference[0] == "old":
            if reference[1] in targets:
                return driver_value(patch.old, context, reference[1])
            return old_signature.get(reference[1], 0)
        return values.get(reference, 0)

    for master, pins in patch.cells:
        outputs = library.outputs(master)
        for output in outputs:
            if output not in pins:
                continue
            used, function = library.function(master, output)
            values[pins[output]] = function(*[value(pins[p]) for p in used]) & MASK
    return {net: value(source) for net, source in patch.roots}


# Formal check
# Random states rarely reach a wide decode that needs many registers at once (a codebook beat at
# the head of an idle block, for example), so the patch is also proved against the new netlist
# by yosys on the points that it can reach. A failing proof gives one state, which joins the
# next round of the search.

def patched_netlist(old, patch, prefix="eco1"):
    """The start netlist with the patch applied, as apply_patch edits the database."""
    library = old.library
    cells = {name: (cell.master, dict(cell.pins)) for name, cell in old.cells.items()}

    def net_name(reference):
        return reference[1] if reference[0] == "old" else "%s_patch_%s" % (prefix, reference[1])

    patch_names = set()
    for index, (master, pins) in enumerate(patch.cells):
        name = "%s_cell_%d" % (prefix, index)
        patch_names.add(name)
        cells[name] = (master, {pin: net_name(reference) for pin, reference in pins.items()})
    outputs = dict(old.outputs)
    for old_name, source in patch.roots:
        target = net_name(source)
        if target == old_name:
            continue
        for load, pin in old.loads.get(old_name, ()):
            if load not in patch_names:
                cells[load][1][pin] = target
        for port, net in outputs.items():
            if net == old_name:
                outputs[port] = target
    netlist = Netlist(library)
    netlist.inputs = dict(old.inputs)
    netlist.outputs = outputs
    for name, (master, pins) in cells.items():
        netlist.add(name, master, pins)
    prepare(netlist)
    return netlist


def write_cut(netlist, path, keys, points):
    """Verilog of the logic between the free variables (inputs i0, i1, ... in the order of keys)
    and the chosen points (outputs o0, o1, ... in the order of points)."""
    ids = {}

    def wire(net):
        if net not in ids:
            ids[net] = "n%d" % len(ids)
        return ids[net]

    index = {key: number for number, key in enumerate(keys)}
    body = []
    for net, (kind, key, inverted) in netlist.free.items():
        body.append("assign %s = %si%d;" % (wire(net), "~" if inverted else "", index[(kind, key)]))
    for cell in netlist.cells.values():
        if cell.kind == "one" or cell.kind == "zero":
            for pin, net in cell.pins.items():
                if net:
                    body.append("assign %s = 1'b%d;" % (wire(net), 1 if cell.kind == "one" else 0))
        elif cell.kind == "logic":
            connections = ", ".join(".%s(%s)" % (pin, wire(net)) for pin, net in cell.pins.items() if net)
            body.append("%s c%d (%s);" % (cell.master, len(body), connections))
    for number, key in enumerate(points):
        body.append("assign o%d = %s;" % (number, wire(netlist.points[key])))
    ports = ["i%d" % n for n in range(len(keys))] + ["o%d" % n for n in range(len(points))]
    with open(path, "w") as file:
        file.write("module top(%s);\n" % ", ".join(ports))
        file.write("".join("input i%d;\n" % n for n in range(len(keys))))
        file.write("".join("output o%d;\n" % n for n in range(len(points))))
        file.write("".join("wire %s;\n" % name for name in ids.values()))
        file.write("\n".join(body) + "\nendmodule\n")


def formal_counterexample(old, new, patch, liberty_paths, folder, log):
    """A state on which the patched netlist and the new netlist differ at a point that the patch
    reaches, or None when yosys proves them equal there."""
    import os
    import subprocess
    os.makedirs(folder, exist_ok=True)
    patched = patched_netlist(old, patch)
    roots = {net for net in patched.driver if net.startswith("eco1_patch_")}
    roots |= {old_name for old_name, source in patch.roots}
    roots |= {patched.cells[name].pins.get(out) for name in patched.cells if name.startswith("eco1_cell_")
              for out in patched.library.outputs(patched.cells[name].master)}
    reached = fanout_order(patched, [r for r in roots if r])[1]
    points = sorted(key for key, net in patched.points.items()
                    if net in reached and not (key[0] == "port" and key[1].startswith("scan_out")))
    keys = sorted({(kind, key) for kind, key, _ in list(patched.free.values()) + list(new.free.values())})
    write_cut(new, os.path.join(folder, "gold.v"), keys, points)
    write_cut(patched, os.path.join(folder, "gate.v"), keys, points)
    script = []
    for path in liberty_paths:
        plain = os.path.join(folder, os.path.basename(path).replace(".gz", ""))
        if not os.path.exists(plain):
            opener = gzip.open if path.endswith(".gz") else open
            with opener(path, "rt") as source, open(plain, "w") as target:
                target.write(source.read())
        if "SEQ" not in plain and "fake" not in plain:
            script.append("read_liberty -ignore_miss_func %s" % os.path.basename(plain))
    script += ["read_verilog gold.v", "rename top gold", "read_verilog gate.v", "rename top gate",
               "flatten", "opt_clean",
               "miter -equiv -flatten -make_outputs -ignore_gold_x gold gate miter",
               "hierarchy -top miter", "opt_clean",
               "sat -prove trigger 0 -show-inputs -timeout 1200 miter"]
    with open(os.path.join(folder, "check.ys"), "w") as file:
        file.write("\n".join(script) + "\n")
    result = subprocess.run(["yosys", "-q", "-l", "check.log", "check.ys"], cwd=folder,
                            stdout=subprocess.DEVNULL, stderr=subprocess.STDOUT)
    text = open(os.path.join(folder, "check.log")).read()
    log("formal check on %d points: %s" % (len(points), "proved" if "SUCCESS!" in text else "counterexample"
                                            if "FAIL!" in text else "undecided"))
    if "SUCCESS!" in text:
        return None
    if "FAIL!" not in text:
        raise RuntimeError("the formal check of the patch did not decide (yosys exit %d), see %s/check.log"
                           % (result.returncode, folder))
    state = {}
    for match in re.finditer(r"^\s+\\in_i(\d+)\s+\S+\s+\S+\s+([01])\s*$", text, re.M):
        state[keys[int(match.group(1))]] = int(match.group(2))
    if not state:
        raise RuntimeError("no counterexample could be read from %s/check.log" % folder)
    failing = [points[int(m.group(1))] for m in re.finditer(r"^\s+\\(?:gold|gate)_o(\d+)", text, re.M)]
    return state
