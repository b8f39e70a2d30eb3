#!/usr/bin/env python3
import argparse
import collections
import glob
import itertools
import gzip
import json
import os
import random
import re
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
LIBERTY_DIR = os.path.join(FLOW_HOME, "platforms", "asap7", "lib", "NLDM")
BASE_NETLIST = "build/bira_tile/results/asap7/bira_tile/base/1_2_yosys.v"
ECO_NETLIST = "build/eco/synth/results/asap7/bira_tile/base/1_2_yosys.v"
STORE_MODULE = re.compile(r"^bira_fail_store\$bira_tile\.(.+)\.(u_fail_store)$")
# The AXI slave holds the REVISION constant, which the ECO changes in its read-data register bit 0.
SLAVE_MODULE = re.compile(r"^bira_axi_slave\$bira_tile\.(u_axi_slave)$")
INVERTER = "INVx1_ASAP7_75t_L"
OR_GATE = "OR2x2_ASAP7_75t_L"
AND_OR_GATE = "AO21x1_ASAP7_75t_L"           # Y = A1 & A2 | B
AND_GATES = {3: "AND3x1_ASAP7_75t_L", 4: "AND4x1_ASAP7_75t_L"}
SLAVE_PROOF_TRIES = 12
MAX_TERM_NETS = 4
NEIGHBOURHOOD_ROUNDS = 3
NEIGHBOURHOOD_LANES = 24
BEAM_WIDTH = 24
RESET_PORT = "rst_n"
RESET_PORTS = ("rst_n", "aresetn")
CLEAR_PORT = "clear"
CLOCK_PORT = "clk"
TOTALS = ("added_total", "removed", "reconnected_pins")

# The ECO may add or move 300 cells, and the layout stage can add a tie cell to a store.
PATCH_CELL_BUDGET = 290

# A store's patch from one donor is computed again at most this often from its proof's counterexamples
COUNTEREXAMPLE_ROUNDS = 6

SNAPSHOT_CYCLES = (12, 48, 96, 192)
DENSITIES = (0.0, 0.05, 0.5, 0.95, 1.0)


def fail(message):
    print(f"eco_patch: {message}", file=sys.stderr)
    sys.exit(1)


# LIBERTY
def module_parts(module_name):
    # Hierarchy levels of a patched module's instance: a fail store or the AXI slave
    match = STORE_MODULE.match(module_name) or SLAVE_MODULE.match(module_name)
    if not match:
        fail(f"{module_name} is neither a fail store nor the AXI slave")
    return match.groups()


def instance_of(module_name):
    return ".".join(module_parts(module_name))


def liberty_files():
    paths = set(glob.glob(os.path.join(LIBERTY_DIR, "*LVT*SS*")) + glob.glob(os.path.join(LIBERTY_DIR, "*SLVT*SS*")))
    paths = sorted(path for path in paths if "FAKE" not in path and "SRAM" not in path)
    if not paths:
        fail(f"no ASAP7 Liberty in {LIBERTY_DIR}")
    return paths


def read_functions(paths):
    functions = collections.defaultdict(dict)
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = None
        with opener(path, "rt") as handle:
            for line in handle:
                match = re.match(r'\s*cell\s*\(\s*"?(\w+)"?\s*\)', line)
                if match:
                    cell, pin = match.group(1), None
                    continue
                match = re.match(r'\s*pin\s*\(\s*"?(\w+)"?\s*\)', line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
                if match and cell and pin:
                    functions[cell][pin] = match.group(1)
    return functions


class CellLibrary:
    def __init__(self, functions):
        self.functions = functions
        self.compiled = {}

    def function(self, master, pin):
        key = (master, pin)
        if key not in self.compiled:
            if pin not in self.functions.get(master, {}):
                fail(f"no Liberty function for {master} pin {pin}")
            text = self.functions[master][pin]
            inputs = sorted(set(re.findall(r"[A-Za-z_]\w*", text)))
            body = re.sub(r"\b1\b", "M", text).replace("!", "~").replace("*", "&").replace("+", "|")
            self.compiled[key] = (inputs, eval(f"lambda {', '.join(['M'] + inputs)}: ({body}) & M"))
        return self.compiled[key]


# NETLISTS
def dump_json(netlist, json_path, libraries, log_path):
    script = [f"read_liberty -lib {path}" for path in libraries]
    script += [f"read_verilog {netlist}", "select *u_fail_store *u_axi_slave", f"write_json -selected -noscopeinfo {json_path}"]
    result = subprocess.run(["yosys", "-q", "-l", log_path, "-p", "; ".join(script)], capture_output=True, text=True)
    if result.returncode != 0 or not os.path.exists(json_path):
        fail(f"yosys could not dump {netlist} (see {log_path})")
    with open(json_path) as handle:
        return json.load(handle)["modules"]


def is_flop(master):
    return master.startswith("DFF")


class Netlist:
    def __init__(self, module, library):
        self.module = module
        self.library = library
        self.ports = module["ports"]
        self.cells = module["cells"]
        self.flops = {name: cell for name, cell in self.cells.items() if is_flop(cell["type"])}
        self.logic = {name: cell for name, cell in self.cells.items() if not is_flop(cell["type"])}
        self.driver = {}
        self.sinks = collections.defaultdict(list)
        for name, cell in self.cells.items():
            for pin, direction in cell["port_directions"].items():
                for bit in cell["connections"][pin]:
                    if direction == "output":
                        self.driver[bit] = (name, pin)
                    else:
                        self.sinks[bit].append((name, pin))
        self.port_bits = {bit for port in self.ports.values() for bit in port["bits"]}
        self.sources = {}
        for port, data in self.ports.items():
            if data["direction"] == "input":
                for index, bit in enumerate(data["bits"]):
                    self.sources[bit] = ("port", port, index)
        for name, cell in self.flops.items():
            self.sources[cell["connections"]["QN"][0]] = ("flop", name)
        self.order, self.level = self.sort()
        self.position = {name: position for position, name in enumerate(self.order)}
        self.fanout_cache = {}

    def pins(self, name, wanted):
        cell = self.cells[name]
        directions = cell["port_directions"]
        return [cell["connections"][pin][0] for pin, direction in directions.items() if direction == wanted]

    def inputs(self, name):
        return self.pins(name, "input")

    def outputs(self, name):
        return self.pins(name, "output")

    def sort(self):
        order, level, state = [], {}, {}
        for start in self.logic:
            if start in state:
                continue
            stack = [(start, 0)]
            while stack:
                name, position = stack.pop()
                state[name] = 1
                inputs = self.inputs(name)
                while position < len(inputs):
                    bit = inputs[position]
                    position += 1
                    upstream = self.driver.get(bit, (None,))[0]
                    if upstream in self.logic and state.get(upstream) != 2:
                        if state.get(upstream) == 1:
                            fail(f"combinational loop through {upstream}")
                        stack.append((name, position))
                        stack.append((upstream, 0))
                        break
                else:
                    state[name] = 2
                    order.append(name)
                    level[name] = 1 + max([level.get(self.driver.get(bit, (None,))[0], 0) for bit in inputs] + [0])
        return order, level

    def is_buffer(self, name):
        cell = self.cells[name]
        outputs = [pin for pin, direction in cell["port_directions"].items() if direction == "output"]
        return len(outputs) == 1 and self.library.functions.get(cell["type"], {}).get(outputs[0]) == "A"

    def bit_level(self, bit):
        return self.level.get(self.driver.get(bit, (None,))[0], 0)

    def simulate(self, values, width, overrides=None):
        mask = (1 << width) - 1
        signal = {"0": 0, "1": mask, "x": 0, "z": 0}
        for bit, key in self.sources.items():
            signal[bit] = values[key]
        for name in self.order:
            cell = self.logic[name]
            connections = cell["connections"]
            for pin, direction in cell["port_directions"].items():
                if direction != "output":
                    continue
                bit = connections[pin][0]
                if overrides and bit in overrides:
                    signal[bit] = overrides[bit]
                    continue
                inputs, function = self.library.function(cell["type"], pin)
                signal[bit] = function(mask, *[signal[connections[name][0]] for name in inputs])
        return signal

    def resimulate(self, signal, overrides, changed_bit):
        signal = dict(signal)
        mask = signal["1"]
        signal[changed_bit] = overrides[changed_bit]
        for name in sorted(self.fanout_cells(changed_bit), key=self.position.__getitem__):
            cell = self.logic[name]
            connections = cell["connections"]
            for pin, direction in cell["port_directions"].items():
                if direction != "output":
                    continue
                bit = connections[pin][0]
                if bit in overrides:
                    signal[bit] = overrides[bit]
                    continue
                inputs, function = self.library.function(cell["type"], pin)
                signal[bit] = function(mask, *[signal[connections[name][0]] for name in inputs])
        return signal

    def fanout_cells(self, bit):
        if bit not in self.fanout_cache:
            cells, stack, seen = set(), [bit], {bit}
            while stack:
                for name, _ in self.sinks.get(stack.pop(), ()):
                    if name in self.logic and name not in cells:
                        cells.add(name)
                        for output in self.outputs(name):
                            if output not in seen:
                                seen.add(output)
                                stack.append(output)
            self.fanout_cache[bit] = cells
        return self.fanout_cache[bit]

    def fanout_cone(self, bits):
        cone, stack = set(bits), list(bits)
        while stack:
            for name, _ in self.sinks.get(stack.pop(), ()):
                if name in self.logic:
                    for bit in self.outputs(name):
                        if bit not in cone:
                            cone.add(bit)
                            stack.append(bit)
        return cone

    def fanin_cone(self, bits):
        cone, stack = set(bits), list(bits)
        while stack:
            driver = self.driver.get(stack.pop(), (None,))[0]
            if driver in self.logic:
                for bit in self.inputs(driver):
                    if bit not in cone:
                        cone.add(bit)
                        stack.append(bit)
        return cone

    def checked_bits(self):
        # Register D pins and output ports, keyed by name so that both netlists line up
        checked = {("flop", name): cell["connections"]["D"][0] for name, cell in self.flops.items()}
        for port, data in self.ports.items():
            if data["direction"] == "output":
                for index, bit in enumerate(data["bits"]):
                    checked[("port", port, index)] = bit
        return checked


def verilog_names(module):
    names = {}
    ranked = sorted(module["netnames"].items(),
                    key=lambda item: (item[0] not in module["ports"], item[1]["hide_name"], item[0]))
    for name, data in ranked:
        if data["hide_name"]:
            continue
        text = name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name) else f"\\{name} "
        bits = data["bits"]
        for position, bit in enumerate(bits):
            if not isinstance(bit, int) or bit in names:
                continue
            if len(bits) == 1 and "offset" not in data:
                names[bit] = text
            else:
                offset = data.get("offset", 0)
                index = offset + (len(bits) - 1 - position if data.get("upto") else position)
                names[bit] = f"{text}[{index}]"
    return names


def verilog_id(name):
    return name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name) else f"\\{name} "


# STIMULUS
def group_of(key):
    return key[1] if key[0] == "port" else key[1].split("[")[0]


def stimulus(eco, rng, lanes, random_vectors, unconstrained):
    # Each lane draws every input from its own pool of one, two or four values, or at random, so that
    # entries refill with addresses the fails repeat. Weighted random vectors follow, with one density
    # per port and register group. The new registers take any value in the samples, so that nets following
    # the count differ from their base counterparts.
    mask = (1 << lanes) - 1
    ports = [key for key in eco.sources.values() if key[0] == "port"]
    pool_selects = {}
    for port in sorted({key[1] for key in ports}):
        sizes = [rng.choice((1, 2, 4, 0)) for _ in range(lanes)]
        pool_selects[port] = [sum(1 << lane for lane, size in enumerate(sizes) if size == chosen)
                              for chosen in (2, 4, 0)]
    pool = {key: [rng.getrandbits(lanes) for _ in range(4)] for key in ports}
    state = {key: rng.getrandbits(lanes) for key in eco.sources.values() if key[0] == "flop"}
    snapshots = []
    for cycle in range(1, max(SNAPSHOT_CYCLES) + 1):
        values = dict(state)
        selects = {}
        for port, (two, four, free) in pool_selects.items():
            selects[port] = (rng.getrandbits(lanes) & (two | four), rng.getrandbits(lanes) & four, free)
        for key in ports:
            low, high, free = selects[key[1]]
            first, second, third, fourth = pool[key]
            chosen = (~high & ((~low & first) | (low & second))) | (high & ((~low & third) | (low & fourth)))
            values[key] = ((chosen & ~free) | (rng.getrandbits(lanes) & free)) & mask
        clear_pulses = mask
        for _ in range(5):
            clear_pulses &= rng.getrandbits(lanes)
        for port in RESET_PORTS:
            values[("port", port, 0)] = 0 if cycle == 1 else mask
        values[("port", CLEAR_PORT, 0)] = 0 if cycle == 1 else clear_pulses
        if cycle in SNAPSHOT_CYCLES:
            snapshots.append(values)
        signal = eco.simulate(values, lanes)
        state = {("flop", name): ~signal[cell["connections"]["D"][0]] & mask for name, cell in eco.flops.items()}

    densities = {}
    for group in sorted({group_of(key) for key in eco.sources.values()}):
        densities[group] = [rng.choice(DENSITIES) for _ in range(random_vectors)]
    vectors = {}
    for key in sorted(eco.sources.values()):
        word = 0
        for position, snapshot in enumerate(snapshots):
            sample = rng.getrandbits(lanes) if key in unconstrained else snapshot[key]
            word |= sample << (position * lanes)
        weighted = sum(1 << vector for vector, density in enumerate(densities[group_of(key)]) if rng.random() < density)
        vectors[key] = word | weighted << (len(snapshots) * lanes)
    return vectors, len(snapshots) * lanes + random_vectors


# ANALYSIS
class StoreEco:
    def __init__(self, instance, base, eco, vectors, width):
        self.instance = instance
        self.base = base
        self.eco = eco
        self.width = width
        self.mask = (1 << width) - 1
        self.new_flops = sorted(name for name in eco.flops if name not in base.flops)
        if any(name not in eco.flops for name in base.flops):
            fail(f"{instance}: a base register is missing from the ECO netlist")

        self.vectors = vectors
        self.base_signal = base.simulate(self.vectors, width)
        self.eco_signal = eco.simulate(self.vectors, width)

        # Base behaviour is the ECO with its new registers held at their reset value.
        reset = dict(self.vectors)
        reset[("port", RESET_PORT, 0)] = 0
        reset_signal = eco.simulate(reset, width)
        cofactor = dict(self.vectors)
        for name in self.new_flops:
            cofactor[("flop", name)] = ~reset_signal[eco.flops[name]["connections"]["D"][0]] & self.mask
        self.cofactor_signal = eco.simulate(cofactor, width)

        self.index = collections.defaultdict(list)
        base_bits = sorted((bit for bit in self.base_signal if isinstance(bit, int)),
                           key=lambda bit: (base.bit_level(bit), bit))
        for bit in base_bits:
            self.index[self.base_signal[bit]].append(bit)

        self.base_checked = base.checked_bits()
        self.eco_checked = eco.checked_bits()
        self.changed = self.wrong_outputs(self.base_signal)

    def lookup(self, signature, banned):
        # A net constant on every vector is left unmatched, since most such nets only stay at rest
        if signature in (0, self.mask):
            return None
        for polarity, value in ((0, signature), (1, signature ^ self.mask)):
            for bit in self.index.get(value, ()):
                if bit not in banned:
                    return bit, polarity
        return None

    def wrong_outputs(self, signal):
        wrong = set()
        for key, bit in self.base_checked.items():
            if signal[bit] != self.eco_signal[self.eco_checked[key]]:
                wrong.add(key)
        return wrong

    def cone(self, eco_bit, banned):
        # ECO cells needed to rebuild eco_bit from nets the base keeps
        cells, stack, seen = set(), [eco_bit], set()
        while stack:
            bit = stack.pop()
            if bit in seen or not isinstance(bit, int) or bit in self.eco.sources:
                continue
            seen.add(bit)
            if bit != eco_bit and self.lookup(self.eco_signal[bit], banned):
                continue
            if self.eco.is_buffer(self.eco.driver[bit][0]):
                stack.extend(self.eco.inputs(self.eco.driver[bit][0]))
                continue
            cells.add(self.eco.driver[bit][0])
            stack.extend(self.eco.inputs(self.eco.driver[bit][0]))
        return cells

    def rectify(self):
        # Base nets that equal an ECO net with the new registers at reset are candidate rectification
        # points. Each round takes the candidate that rights the most wrong outputs per new cell, and
        # a candidate that wrongs a right output is never taken.
        groups = collections.defaultdict(list)
        for bit, signature in self.eco_signal.items():
            if not isinstance(bit, int) or self.lookup(signature, set()):
                continue
            for polarity, value in ((0, self.cofactor_signal[bit]), (1, self.cofactor_signal[bit] ^ self.mask)):
                for base_bit in self.index.get(value, ()):
                    if base_bit not in self.base.port_bits and base_bit not in self.base.sources:
                        groups[(base_bit, polarity, signature)].append(bit)

        points, overrides, wrong, taken = [], {}, set(self.changed), set()
        signal = self.base_signal
        while wrong:
            reach = self.base.fanin_cone([self.base_checked[key] for key in wrong])
            best = None
            for (base_bit, polarity, signature), candidates in sorted(groups.items()):
                if base_bit in overrides or base_bit not in reach:
                    continue
                trial = dict(overrides)
                trial[base_bit] = signature ^ (self.mask if polarity else 0)
                trial_signal = self.base.resimulate(signal, trial, base_bit)
                now = self.wrong_outputs(trial_signal)
                if not now < wrong:
                    continue
                banned = self.base.fanout_cone(list(trial))
                cost, eco_bit = min((len(self.cone(bit, banned) - taken), bit) for bit in candidates)
                score = ((len(wrong) - len(now)) / (cost + polarity + 1), -self.base.bit_level(base_bit))
                if best is None or score > best[0]:
                    best = (score, base_bit, eco_bit, polarity, trial, trial_signal, now, banned)
            if best is None:
                break
            _, base_bit, eco_bit, polarity, overrides, signal, wrong, banned = best
            taken |= self.cone(eco_bit, banned)
            points.append((base_bit, eco_bit, polarity))

        # Prune points that later ones made redundant
        for point in list(reversed(points)):
            trial = {bit: value for bit, value in overrides.items() if bit != point[0]}
            if self.wrong_outputs(self.base.simulate(self.vectors, self.width, trial)) <= wrong:
                overrides = trial
                points.remove(point)
        self.points = points
        self.unfixed = sorted(wrong)


class Patch:
    def __init__(self, store):
        self.store = store
        self.base = store.base
        self.eco = store.eco
        self.cells = []                   # (name, master, {pin: net reference}, source)
        self.nets = []
        self.provided = {}
        self.matches = []
        self.inverted = {}
        self.reconnect = {}               # (cell, pin) -> net reference
        self.substitutions = []
        self.banned = self.base.fanout_cone([point[0] for point in store.points])
        self.flop_outputs = {}
        for name in store.new_flops:
            self.flop_outputs[self.eco.flops[name]["connections"]["QN"][0]] = self.new_net()

    def new_net(self):
        name = f"eco_net_{len(self.nets)}"
        self.nets.append(name)
        return ("net", name)

    def add_cell(self, master, pins, source, name=None):
        name = name or f"eco_cell_{sum(1 for cell in self.cells if cell[0].startswith('eco_cell_'))}"
        self.cells.append((name, master, pins, source))
        return name

    def invert(self, base_bit):
        if base_bit not in self.inverted:
            net = self.new_net()
            self.add_cell(INVERTER, {"A": ("base", base_bit), "Y": net}, "inverter")
            self.inverted[base_bit] = net
        return self.inverted[base_bit]

    def provide(self, eco_bit, exact=False):
        if not isinstance(eco_bit, int):
            return ("const", eco_bit)
        if eco_bit in self.provided:
            return self.provided[eco_bit]
        source = self.eco.sources.get(eco_bit)
        if source and source[0] == "port":
            reference = ("base", self.base.ports[source[1]]["bits"][source[2]])
        elif source and source[1] in self.base.flops:
            reference = ("base", self.base.flops[source[1]]["connections"]["QN"][0])
        elif source:
            reference = self.flop_outputs[eco_bit]
        else:
            match = None if exact else self.store.lookup(self.store.eco_signal[eco_bit], self.banned)
            if match:
                self.matches.append((eco_bit, match[0], match[1]))
            if match and match[1] == 0:
                reference = ("base", match[0])
            elif match:
                reference = self.invert(match[0])
            elif self.eco.is_buffer(self.eco.driver[eco_bit][0]):
                reference = self.provide(self.eco.inputs(self.eco.driver[eco_bit][0])[0], exact)
            else:
                driver, _ = self.eco.driver[eco_bit]
                cell = self.eco.cells[driver]
                pins, outputs = {}, {}
                for pin, direction in cell["port_directions"].items():
                    bit = cell["connections"][pin][0]
                    if direction == "input":
                        pins[pin] = self.provide(bit)
                    else:
                        outputs[pin] = bit
                for pin, bit in outputs.items():
                    pins[pin] = self.provided.get(bit) or self.new_net()
                    self.provided[bit] = pins[pin]
                self.add_cell(cell["type"], pins, driver)
                reference = self.provided[eco_bit]
        self.provided[eco_bit] = reference
        return reference

    def build(self):
        for base_bit, eco_bit, polarity in self.store.points:
            net = self.provide(eco_bit, exact=True)
            if polarity:
                inverted = self.new_net()
                self.add_cell(INVERTER, {"A": net, "Y": inverted}, "inverter")
                net = inverted
            self.substitutions.append((base_bit, eco_bit, polarity, net))
            for cell, pin in self.base.sinks.get(base_bit, ()):
                self.reconnect[(cell, pin)] = net
        for key in self.store.unfixed:
            if key[0] != "flop":
                fail(f"{self.store.instance}: output {key} differs and no rectification covers it")
            self.reconnect[(key[1], "D")] = self.provide(self.store.eco_checked[key])
        for name in self.store.new_flops:
            cell = self.eco.flops[name]
            pins = {"CLK": ("base", self.base.ports[CLOCK_PORT]["bits"][0]),
                    "D": self.provide(cell["connections"]["D"][0]),
                    "QN": self.flop_outputs[cell["connections"]["QN"][0]]}
            self.add_cell(cell["type"], pins, name, name=name)
        self.sweep()

    def sweep(self):
        # Base cells that only fed replaced nets are dead once their sinks move
        def live_cells(connection):
            live, stack = set(self.base.flops), []
            for name in self.base.flops:
                stack.extend(connection(name, pin) for pin in ("D", "CLK"))
            stack += list(self.base.ports[port]["bits"][index] for port, data in self.base.ports.items()
                          if data["direction"] == "output" for index in range(len(data["bits"])))
            stack += [reference[1] for cell in self.cells for reference in cell[2].values() if reference[0] == "base"]
            seen = set()
            while stack:
                bit = stack.pop()
                if bit is None or bit in seen or not isinstance(bit, int):
                    continue
                seen.add(bit)
                driver = self.base.driver.get(bit, (None,))[0]
                if driver in self.base.logic and driver not in live:
                    live.add(driver)
                    stack.extend(connection(driver, pin) for pin, direction
                                 in self.base.cells[driver]["port_directions"].items() if direction == "input")
            return live

        def original(cell, pin):
            return self.base.cells[cell]["connections"][pin][0]

        def patched(cell, pin):
            reference = self.reconnect.get((cell, pin))
            if reference is None:
                return original(cell, pin)
            return reference[1] if reference[0] == "base" else None

        before = live_cells(original)
        after = live_cells(patched)
        self.removed = sorted(before - after)
        self.reconnect = {key: value for key, value in self.reconnect.items() if key[0] not in self.removed}

    def depth(self):
        if getattr(self, "levels", None) is not None:
            return self.levels
        # Logic levels that the patch adds to the insertion loop: the level of each new net that replaces a
        # base net, counted from the base flops and ports and from the new flops, over that base net's own
        level = {}
        producers = {}
        for name, master, pins, _ in self.cells:
            outputs = self.base.library.functions.get(master, {})
            for pin, reference in pins.items():
                if pin in outputs and reference[0] == "net":
                    producers[reference[1]] = (master, pins)

        def reference_level(reference, stack):
            kind, value = reference
            if kind == "base":
                return self.base.bit_level(value)
            if kind == "net":
                return net_level(value, stack)
            return 0

        def net_level(net, stack=()):
            if net in level:
                return level[net]
            master, pins = producers.get(net, (None, None))
            if master is None or is_flop(master) or net in stack:
                level[net] = 0
                return 0
            outputs = self.base.library.functions.get(master, {})
            inputs = [reference for pin, reference in pins.items() if pin not in outputs]
            level[net] = 1 + max([reference_level(reference, stack + (net,)) for reference in inputs] + [0])
            return level[net]

        added = [net_level(net[1]) - self.base.bit_level(base_bit)
                 for base_bit, _, _, net in self.substitutions if net[0] == "net"]
        return max(added + [0])

    def module(self):
        # The patched store as a yosys JSON module, for simulation
        module = json.loads(json.dumps(self.base.module))
        next_bit = 1 + max(bit for cell in module["cells"].values() for bits in cell["connections"].values()
                           for bit in bits if isinstance(bit, int))
        bits = {}
        for net in self.nets:
            bits[net] = next_bit
            next_bit += 1

        def resolve(reference):
            kind, value = reference
            return {"base": value, "net": bits.get(value), "const": value}[kind]

        for name in self.removed:
            del module["cells"][name]
        for (cell, pin), reference in self.reconnect.items():
            module["cells"][cell]["connections"][pin] = [resolve(reference)]
        for name, master, pins, _ in self.cells:
            outputs = self.base.library.functions.get(master, {})
            directions = {pin: "output" if pin in outputs else "input" for pin in pins}
            module["cells"][name] = {"type": master, "port_directions": directions,
                                     "connections": {pin: [resolve(reference)] for pin, reference in pins.items()}}
        return module


# VERILOG
def module_spans(lines):
    spans, start, name = {}, None, None
    for number, line in enumerate(lines):
        match = re.match(r"module\s+(\\\S+|\S+)\s*\(", line)
        if match:
            start, name = number, match.group(1).lstrip("\\")
        elif line.startswith("endmodule") and start is not None:
            spans[name] = (start, number)
            start = None
    return spans


def cell_spans(lines, start, end):
    spans, name, first = {}, None, None
    for number in range(start + 1, end):
        line = lines[number]
        if name is None:
            match = re.match(r"\s+[A-Za-z_]\w*\s+(\\\S+|[A-Za-z_][\w$]*)\s*\($", line)
            if match:
                name, first = match.group(1).lstrip("\\"), number
        elif re.match(r"\s*\);\s*$", line):
            spans[name] = (first, number)
            name = None
    return spans


def patched_verilog(lines, patches):
    lines = list(lines)
    spans = module_spans(lines)
    deleted = set()
    inserts = collections.defaultdict(list)
    for module_name, patch in patches.items():
        start, end = spans[module_name]
        names = verilog_names(patch.base.module)

        def text(reference):
            kind, value = reference
            if kind == "base":
                return names[value]
            if kind == "const":
                return "1'b" + value
            return value

        cell_lines = cell_spans(lines, start, end)
        missing = sorted(set(patch.base.cells) - set(cell_lines))
        if missing:
            fail(f"{module_name}: cells {missing[:3]} not found in the netlist text")
        for name in patch.removed:
            first, last = cell_lines[name]
            while lines[first - 1].lstrip().startswith("(*"):
                first -= 1
            deleted.update(range(first, last + 1))
        for (cell, pin), reference in patch.reconnect.items():
            first, last = cell_lines[cell]
            pattern = re.compile(r"^(\s*\." + re.escape(pin) + r"\()(.*)(\)[,]?\s*)$")
            hits = [number for number in range(first, last + 1) if pattern.match(lines[number])]
            if len(hits) != 1:
                fail(f"{module_name}: pin {cell}/{pin} not found exactly once")
            line = pattern.match(lines[hits[0]])
            lines[hits[0]] = line.group(1) + text(reference) + line.group(3)
        first_cell = min(first for first, _ in cell_lines.values())
        declaration = max(number for number in range(start, first_cell) if re.match(r"\s*wire\b", lines[number]))
        inserts[declaration] += [f"  wire {net};\n" for net in patch.nets]
        body = []
        for name, master, pins, _ in patch.cells:
            connections = ",\n".join(f"    .{pin}({text(reference)})" for pin, reference in pins.items())
            body.append(f"  {master} {verilog_id(name)} (\n{connections}\n  );\n")
        inserts[end - 1] += body
    output = []
    for number, line in enumerate(lines):
        if number not in deleted:
            output.append(line)
        output.extend(inserts.get(number, ()))
    return output


# PROOF
def proof_script(libraries, gold_netlist, gate_netlist, module_name):
    read = [f"read_liberty -ignore_miss_func {path}" for path in libraries]
    top = verilog_id(module_name).strip()
    script = []
    for role, netlist in (("gold", gold_netlist), ("gate", gate_netlist)):
        script += read + [f"read_verilog {netlist}", f"hierarchy -top {top}", "flatten -noscopeinfo",
                          f"rename -top {role}",
                          # Only ports and the registers' state keep their names, so registers pair by instance.
                          "rename -hide w:* w:*.IQN %d", "opt_clean", f"design -stash {role}"]
    # With every register paired, one induction step proves that equal states and inputs give equal
    # next states and outputs.
    script += ["design -copy-from gold -as gold gold", "design -copy-from gate -as gate gate",
               "equiv_make gold gate equiv", "hierarchy -top equiv", "equiv_induct -seq 1", "equiv_status -assert"]
    return "\n".join(script) + "\n"


def prove(libraries, gold, gate, module_names, folder, threads):
    os.makedirs(folder, exist_ok=True)

    def run(module_name):
        label = instance_of(module_name)
        script_path = os.path.join(folder, f"{label}.ys")
        log_path = os.path.join(folder, f"{label}.log")
        with open(script_path, "w") as handle:
            handle.write(proof_script(libraries, gold, gate, module_name))
        started = time.time()
        result = subprocess.run(["yosys", "-q", "-l", log_path, "-s", script_path], capture_output=True, text=True)
        log = open(log_path).read() if os.path.exists(log_path) else ""
        counts = re.findall(r"Found (\d+) \$equiv cells in equiv:\s*\n\s*"
                            r"Of those cells (\d+) are proven and (\d+) are unproven", log)
        proven = result.returncode == 0 and "Equivalence successfully proven!" in log
        counts = counts[-1] if counts else None
        return module_name, "proven" if proven else "failed", time.time() - started, counts, log_path

    with ThreadPoolExecutor(max_workers=threads) as pool:
        return list(pool.map(run, module_names))


def counterexample(libraries, gold, gate, module_name, eco, folder):
    # A failed induction step means that some state and input give different next states or outputs. With
    # every register turned into an input and an output (expose -evert-dff), a SAT miter of the two
    # netlists finds one such state and input, which the vectors then include. Each register's exposed
    # input is its QN value, as in the simulation.
    os.makedirs(folder, exist_ok=True)
    label = instance_of(module_name)
    json_path = os.path.join(folder, f"{label}.json")
    if os.path.exists(json_path):
        os.remove(json_path)
    script = proof_script(libraries, gold, gate, module_name).split("\n")
    script = script[:script.index("design -copy-from gold -as gold gold")]
    script += ["design -copy-from gold -as gold gold", "design -copy-from gate -as gate gate",
               "expose -evert-dff gold", "expose -evert-dff gate", "setattr -mod -unset keep_hierarchy *",
               "miter -equiv -flatten -make_outputs -ignore_gold_x gold gate miter", "hierarchy -top miter",
               f"sat -prove trigger 0 -dump_json {json_path} -timeout 1800 miter"]
    script_path = os.path.join(folder, f"{label}.ys")
    log_path = os.path.join(folder, f"{label}.log")
    with open(script_path, "w") as handle:
        handle.write("\n".join(script) + "\n")
    subprocess.run(["yosys", "-q", "-l", log_path, "-s", script_path], capture_output=True, text=True)
    log = open(log_path).read() if os.path.exists(log_path) else ""
    if "SAT proof finished - model found: FAIL!" not in log or not os.path.exists(json_path):
        fail(f"{label}: the proof failed but the miter gave no counterexample ({log_path})")
    flop_of_port = {}
    for name, cell in eco.flops.items():
        for port, data in eco.ports.items():
            if data["bits"] == [cell["connections"]["QN"][0]]:
                flop_of_port[port] = name
    example = {}
    for signal in json.load(open(json_path))["signal"]:
        name = signal["name"]
        if not name.startswith("in_"):
            continue
        name = name[3:]
        wave = signal["wave"][0]
        bits = signal["data"][0][::-1] if wave == "=" else wave
        if name.endswith(".IQN.q") or name.endswith(".q"):
            flop = name[:-len(".IQN.q")] if name.endswith(".IQN.q") else flop_of_port.get(name[:-len(".q")])
            if flop not in eco.flops or len(bits) != 1:
                fail(f"{label}: counterexample signal {signal['name']} names no register")
            example[("flop", flop)] = int(bits)
        elif name in eco.ports:
            for index, bit in enumerate(bits):
                example[("port", name, index)] = int(bit)
        else:
            fail(f"{label}: counterexample signal {signal['name']} is neither a port nor a register")
    missing = [key for key in eco.sources.values() if key not in example and key[1] != CLOCK_PORT]
    if missing:
        fail(f"{label}: the counterexample leaves {len(missing)} sources open, such as {missing[:3]}")
    return example


# MAIN
def patch_store(instance, base, eco, library, seed_number, counterexamples=()):
    seed = f"{seed_number}/{instance}"
    new_registers = {("flop", name) for name in eco.flops if name not in base.flops}
    vectors, width = stimulus(eco, random.Random(seed), 1024, 2048, new_registers)
    check_vectors, check_width = stimulus(eco, random.Random(seed + "/check"), 4096, 16384, new_registers)
    # Each counterexample of a failed proof joins both sets as one vector, so that the patch is computed
    # again on the state that the random vectors missed. A vector for each source bit flipped around it, as
    # the AXI slave's search uses, grew domain 3's patch from domain 1 from 90 to 169 cells, over the budget.
    for example in counterexamples:
        for key in vectors:
            vectors[key] |= example.get(key, 0) << width
        for key in check_vectors:
            check_vectors[key] |= example.get(key, 0) << check_width
        width += 1
        check_width += 1
    check = StoreEco(instance, base, eco, check_vectors, check_width)
    added_vectors = 0

    # Vectors on which a match or the patched store fails are added, and the patch is computed again.
    for attempt in range(8):
        store = StoreEco(instance, base, eco, vectors, width)
        store.rectify()
        patch = Patch(store)
        patch.build()
        failing = 0
        for eco_bit, base_bit, polarity in patch.matches:
            failing |= check.base_signal[base_bit] ^ check.eco_signal[eco_bit] ^ (check.mask if polarity else 0)
        patched = Netlist(patch.module(), library)
        patched_signal = patched.simulate(check_vectors, check_width)
        eco_checked = eco.checked_bits()
        for key, bit in patched.checked_bits().items():
            failing |= patched_signal[bit] ^ check.eco_signal[eco_checked[key]]
        print(f"eco_patch: {instance}: pass {attempt}: {len(store.points)} points, {len(store.unfixed)} outputs "
              f"copied, {len(patch.cells)} cells, {bin(failing).count('1')} check vectors fail")
        if not failing:
            break
        positions = [position for position in range(check_width) if failing >> position & 1][:256]
        for key in vectors:
            column = sum((check_vectors[key] >> position & 1) << index for index, position in enumerate(positions))
            vectors[key] |= column << width
        width += len(positions)
        added_vectors += len(positions)
    else:
        fail(f"{instance}: the patch still fails check vectors after eight passes")
    patch.check = {"vectors": width, "check_vectors": check_width, "vectors_added": added_vectors}
    return patch, store


def main():
    parser = argparse.ArgumentParser(description="Gate-level ECO of the fail stores and the AXI slave by functional "
                                                 "matching")
    parser.add_argument("--base", default=BASE_NETLIST)
    parser.add_argument("--eco", default=ECO_NETLIST)
    parser.add_argument("--out", default="build/eco_patch")
    parser.add_argument("--threads", type=int, default=3)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--no-proof", action="store_true")
    parser.add_argument("--self-test", action="store_true",
                        help="also prove a patch with two inputs of one new cell swapped, which must fail")
    arguments = parser.parse_args()
    os.chdir(ROOT)
    for path in (arguments.base, arguments.eco):
        if not os.path.exists(path):
            fail(f"missing netlist {path}")
    work = os.path.join(arguments.out, "work")
    os.makedirs(work, exist_ok=True)
    libraries = liberty_files()
    library = CellLibrary(read_functions(libraries))

    # NETLISTS
    started = time.time()
    with ThreadPoolExecutor(max_workers=2) as pool:
        base_job = pool.submit(dump_json, os.path.abspath(arguments.base), os.path.join(work, "base.json"), libraries,
                               os.path.join(work, "base_json.log"))
        eco_job = pool.submit(dump_json, os.path.abspath(arguments.eco), os.path.join(work, "eco.json"), libraries,
                              os.path.join(work, "eco_json.log"))
        base_modules, eco_modules = base_job.result(), eco_job.result()
    store_names = sorted(name for name in base_modules if STORE_MODULE.match(name))
    slave_names = sorted(name for name in base_modules if SLAVE_MODULE.match(name))
    module_names = store_names + slave_names
    if len(store_names) != 4 or len(slave_names) != 1 or sorted(eco_modules) != sorted(module_names):
        fail(f"expected the four fail stores and the AXI slave in both netlists, found {sorted(base_modules)} "
             f"and {sorted(eco_modules)}")
    print(f"eco_patch: netlists read in {time.time() - started:.0f} s")

    # PATCH PER MODULE
    # The four stores come from one RTL module, so each ECO store netlist serves every base store. Of the
    # patches that stay within the cell budget, the stores take those that add the fewest logic levels in
    # all to the nets they replace, which lie on the insertion loop, and then the fewest cells. The AXI
    # slave has one patch, from its own ECO netlist, and its cells count against the same budget.
    eco_netlists = {name: Netlist(eco_modules[name], library) for name in module_names}
    trials = {}
    for module_name in module_names:
        started = time.time()
        instance = instance_of(module_name)
        base = Netlist(base_modules[module_name], library)
        trials[module_name] = []
        for eco_name in (store_names if module_name in store_names else [module_name]):
            if module_name in slave_names:
                with open(arguments.base) as handle:
                    base_lines = handle.readlines()
                patch, store = patch_slave(instance, module_name, base, eco_netlists[eco_name], library, libraries,
                                           os.path.abspath(arguments.eco), base_lines,
                                           os.path.join(arguments.out, "slave"), arguments.seed)
            else:
                patch, store = patch_store(instance, base, eco_netlists[eco_name], library, arguments.seed)
            patch.eco_module = eco_name
            levels = patch.depth()
            eco_instance = instance_of(eco_name)
            print(f"eco_patch: {instance}: from {eco_instance}: {len(patch.cells)} cells, {levels} levels added")
            trials[module_name].append((levels, len(patch.cells), patch, store))
        print(f"eco_patch: {instance}: {len(trials[module_name])} patches in {time.time() - started:.0f} s")
    # CHOICE AND PROOF
    # Check vectors pass a patch only where they reach, so each chosen patch is proved, and a store whose
    # patch fails its proof takes the next choice without it. Proofs are kept per store and donor.
    with open(arguments.base) as handle:
        lines = handle.readlines()
    netlist_path = os.path.join(arguments.out, "bira_tile_eco.v")
    proof_folder = os.path.join(arguments.out, "proof")
    proofs = {}
    counterexamples = {}
    status = 0
    while True:
        choices = [choice for choice in itertools.product(*[trials[name] for name in module_names])
                   if all(proofs.get((name, trial[2].eco_module), ("proven",))[0] == "proven"
                          for name, trial in zip(module_names, choice))]
        if not choices:
            fail("no choice of patches is left whose every proof passes")
        fitting = [choice for choice in choices if sum(trial[1] for trial in choice) <= PATCH_CELL_BUDGET]
        if fitting:
            chosen = min(fitting, key=lambda choice: (sum(trial[0] for trial in choice),
                                                      sum(trial[1] for trial in choice)))
        else:
            chosen = min(choices, key=lambda choice: sum(trial[1] for trial in choice))
            print(f"eco_patch: WARNING no choice of patches stays within {PATCH_CELL_BUDGET} cells")

        patches, report = {}, {}
        for module_name, (levels, _, patch, store) in zip(module_names, chosen):
            instance = instance_of(module_name)
            patches[module_name] = patch
            added = collections.Counter("register" if is_flop(cell[1]) else "inverter" if cell[3] == "inverter"
                                        else "logic" for cell in patch.cells)
            report[module_name] = {
                "eco_module": patch.eco_module,
                "changed_outputs": len(store.changed),
                "rectification_points": len(store.points),
                "added": dict(added), "added_total": len(patch.cells), "levels_added": levels,
                "removed": len(patch.removed), "reconnected_pins": len(patch.reconnect),
            }
            print(f"eco_patch: {instance}: {len(store.changed)} outputs changed, {len(store.points)} points, "
                  f"{len(patch.cells)} cells added {dict(added)}, {levels} levels added, {len(patch.removed)} "
                  f"removed, {len(patch.reconnect)} pins reconnected, from {patch.eco_module}")

        with open(netlist_path, "w") as handle:
            handle.writelines(patched_verilog(lines, patches))
        write_patch_json(os.path.join(arguments.out, "patch.json"), arguments, patches, report)
        total = {key: sum(entry[key] for entry in report.values()) for key in TOTALS}
        print(f"eco_patch: in all {total['added_total']} cells added, {total['removed']} removed, "
              f"{total['reconnected_pins']} pins reconnected")
        if arguments.no_proof:
            break

        pending = [name for name in module_names if (name, patches[name].eco_module) not in proofs]
        results = prove(libraries, os.path.abspath(arguments.eco), os.path.abspath(netlist_path), pending,
                        proof_folder, arguments.threads)
        failed = False
        for module_name, result, seconds, counts, log in results:
            proofs[(module_name, patches[module_name].eco_module)] = (result, seconds, counts, log)
            print(f"eco_patch: proof {module_name}: {result} in {seconds:.0f} s, $equiv cells (all, proven, unproven) "
                  f"{counts} ({log})")
            if result != "proven":
                failed = True
                donor = patches[module_name].eco_module
                kept = log[:-len(".log")] + f".from_{instance_of(donor)}.failed.log"
                os.replace(log, kept)
                examples = counterexamples.setdefault((module_name, donor), [])
                if module_name in store_names and len(examples) < COUNTEREXAMPLE_ROUNDS:
                    # The patch is computed again with the proof's counterexample among its vectors, and
                    # proved again.
                    examples.append(counterexample(libraries, os.path.abspath(arguments.eco),
                                                   os.path.abspath(netlist_path), module_name,
                                                   eco_netlists[donor],
                                                   os.path.join(proof_folder, "counterexamples",
                                                                f"{len(examples)}_from_{instance_of(donor)}")))
                    base = Netlist(base_modules[module_name], library)
                    patch, store = patch_store(instance_of(module_name), base, eco_netlists[donor], library,
                                               arguments.seed, examples)
                    patch.eco_module = donor
                    trials[module_name] = [trial for trial in trials[module_name] if trial[2].eco_module != donor]
                    trials[module_name].append((patch.depth(), len(patch.cells), patch, store))
                    del proofs[(module_name, donor)]
                    print(f"eco_patch: {instance_of(module_name)}: the patch from {donor} fails its proof (log "
                          f"{kept}); computed again with {len(examples)} counterexample(s): {len(patch.cells)} "
                          f"cells, {patch.depth()} levels added")
                    continue
                print(f"eco_patch: {instance_of(module_name)}: the patch from {donor} fails its proof (log {kept}), "
                      f"so it is left out of the next choice")
        if not failed:
            break
    if arguments.self_test:
        status |= self_test(arguments, libraries, library, lines, patches, module_names[0])
        status |= self_test_slave(arguments, libraries, slave_names[0])
    sys.exit(status)


def neighbourhood(vectors, width, lanes):
    # For each given lane, one new lane per source bit with that bit flipped, so that the few vectors on
    # which an output changes are surrounded by the vectors that differ from them in one input or state bit
    keys = sorted(vectors)
    columns = {key: 0 for key in keys}
    count = 0
    for lane in lanes:
        for flipped in keys:
            for key in keys:
                bit = vectors[key] >> lane & 1
                columns[key] |= (bit ^ (key == flipped)) << count
            count += 1
    return {key: vectors[key] | columns[key] << width for key in keys}, width + count


def patch_slave(instance, module_name, base, eco, library, libraries, eco_path, base_lines, folder, seed_number):
    # The REVISION constant sets bits of the read data where the base reads 0. The register's ECO next state
    # is then its base next state ORed with a term that is 1 wherever they differ and 0 wherever the ECO
    # next state is 0. The term is one base net, or the AND of two, each of either polarity: the candidates
    # that the vectors allow are proved in turn, and the first proved one is the patch.
    seed = f"{seed_number}/{instance}"
    vectors, width = stimulus(eco, random.Random(seed), 4096, 16384, set())
    first = StoreEco(instance, base, eco, vectors, width)
    if len(first.changed) != 1 or next(iter(first.changed))[0] != "flop":
        fail(f"{instance}: expected one changed register, found {sorted(first.changed)}")
    key = next(iter(first.changed))
    e_bit = first.eco_checked[key]
    rng = random.Random(seed + "/neighbourhood")
    found = None
    # Three rounds, each around a sample of the differing vectors that the round before added, so that the
    # vectors drift away from the first ones in the inputs that do not matter.
    start = 0
    for _ in range(NEIGHBOURHOOD_ROUNDS):
        store = StoreEco(instance, base, eco, vectors, width)
        differing = store.base_signal[store.base_checked[key]] ^ store.eco_signal[e_bit]
        lanes = [lane for lane in range(start, width) if differing >> lane & 1]
        found = len(lanes) if found is None else found
        if not lanes:
            break
        start = width
        vectors, width = neighbourhood(vectors, width, sorted(rng.sample(lanes, min(len(lanes), NEIGHBOURHOOD_LANES))))
    store = StoreEco(instance, base, eco, vectors, width)
    lanes = [None] * found
    store.points, store.unfixed = [], []
    mask = store.mask
    b_bit = store.base_checked[key]
    base_next, eco_next = store.base_signal[b_bit], store.eco_signal[e_bit]
    if base_next & ~eco_next:
        fail(f"{instance}: {key[1]} clears bits that the base sets, which an OR cannot patch")
    term = eco_next & ~base_next
    print(f"eco_patch: {instance}: {key[1]} differs on {bin(term).count('1')} of {width} vectors "
          f"({len(lanes)} found at random, the rest around them)")

    nets = sorted((bit for bit in store.base_signal if isinstance(bit, int) and bit != b_bit),
                  key=lambda bit: (base.bit_level(bit), bit))
    covering = []
    for bit in nets:
        for polarity in (0, 1):
            value = store.base_signal[bit] ^ (mask if polarity else 0)
            if not term & ~value:
                covering.append((bin(value & ~eco_next).count("1"), base.bit_level(bit), bit, polarity, value))
    covering.sort()
    # Beam search over ANDs of up to four covering nets, keeping the combinations with the fewest vectors
    # on which the AND is 1 while the ECO next state is 0; those with none are the candidate terms.
    pool = covering[:600]
    beam = [((), mask)]
    candidates, seen = [], set()
    for _ in range(MAX_TERM_NETS):
        grown = []
        for nets_taken, value in beam:
            for excess, level, bit, polarity, net_value in pool:
                if any(bit == taken[0] for taken in nets_taken):
                    continue
                combined = value & net_value
                key_taken = tuple(sorted(nets_taken + ((bit, polarity),)))
                if key_taken in seen:
                    continue
                seen.add(key_taken)
                grown.append((bin(combined & ~eco_next).count("1"), len(key_taken), key_taken, combined))
        grown.sort(key=lambda entry: (entry[0], entry[1]))
        candidates += [entry[2] for entry in grown if entry[0] == 0]
        if len(candidates) >= SLAVE_PROOF_TRIES:
            break
        beam = [(entry[2], entry[3]) for entry in grown[:BEAM_WIDTH] if entry[0] > 0]
    print(f"eco_patch: {instance}: {len(covering)} nets cover the difference, {len(candidates)} candidate terms")

    flop = key[1]
    for number, term_nets in enumerate(candidates[:SLAVE_PROOF_TRIES]):
        patch = Patch(store)
        references = []
        for bit, polarity in term_nets:
            references.append(patch.invert(bit) if polarity else ("base", bit))
        output = patch.new_net()
        if len(references) == 1:
            patch.add_cell(OR_GATE, {"A": ("base", b_bit), "B": references[0], "Y": output}, "revision")
        elif len(references) == 2:
            patch.add_cell(AND_OR_GATE, {"A1": references[0], "A2": references[1], "B": ("base", b_bit),
                                         "Y": output}, "revision")
        else:
            conjunction = patch.new_net()
            pins = {pin: reference for pin, reference in zip(("A", "B", "C", "D"), references)}
            pins["Y"] = conjunction
            patch.add_cell(AND_GATES[len(references)], pins, "revision")
            patch.add_cell(OR_GATE, {"A": ("base", b_bit), "B": conjunction, "Y": output}, "revision")
        patch.reconnect[(flop, "D")] = output
        patch.sweep()
        patch.levels = 1 + (len(references) > 2) + max(polarity for _, polarity in term_nets)
        patch.check = {"vectors": width, "term_vectors": bin(term).count("1"), "candidate": number}
        os.makedirs(folder, exist_ok=True)
        netlist_path = os.path.join(folder, f"try_{number}.v")
        with open(netlist_path, "w") as handle:
            handle.writelines(patched_verilog(base_lines, {module_name: patch}))
        _, result, seconds, counts, log = prove(libraries, eco_path, os.path.abspath(netlist_path), [module_name],
                                                os.path.join(folder, f"proof_{number}"), 1)[0]
        names = verilog_names(base.module)
        described = " & ".join(("~" if polarity else "") + names[bit].strip() for bit, polarity in term_nets)
        print(f"eco_patch: {instance}: term {number} ({described}): proof {result} in {seconds:.0f} s")
        if result == "proven":
            return patch, store
    fail(f"{instance}: none of the first {SLAVE_PROOF_TRIES} candidate terms is proved")


def write_patch_json(path, arguments, patches, report):
    stores = {}
    for module_name, patch in patches.items():
        names = verilog_names(patch.base.module)

        def text(reference):
            kind, value = reference
            return names[value].strip() if kind == "base" else ("1'b" + value if kind == "const" else value)

        eco_names = verilog_names(patch.eco.module)
        instance = instance_of(module_name)
        stores[instance] = {
            "module": module_name,
            "eco_module": patch.eco_module,
            "layout_prefix": "/".join(module_parts(module_name)) + "/",
            "summary": report[module_name],
            "check": patch.check,
            "rectification_points": [
                {"base_net": names[base_bit].strip(), "eco_net": eco_names.get(eco_bit, str(eco_bit)).strip(),
                 "inverted": bool(polarity), "new_net": net[1]}
                for base_bit, eco_bit, polarity, net in patch.substitutions],
            "new_nets": patch.nets,
            "new_cells": [{"name": name, "master": master, "copied_from": source,
                           "pins": {pin: text(reference) for pin, reference in pins.items()}}
                          for name, master, pins, source in patch.cells],
            "removed_cells": [{"name": name, "master": patch.base.cells[name]["type"]} for name in patch.removed],
            "reconnected_pins": [{"cell": cell, "pin": pin,
                                  "from": names[patch.base.cells[cell]["connections"][pin][0]].strip(),
                                  "to": text(reference)}
                                 for (cell, pin), reference in sorted(patch.reconnect.items())],
        }
    totals = {key: sum(entry[key] for entry in report.values()) for key in TOTALS}
    with open(path, "w") as handle:
        json.dump({"base_netlist": arguments.base, "eco_netlist": arguments.eco, "totals": totals, "stores": stores},
                  handle, indent=1)
        handle.write("\n")


# SELF-TEST
def self_test(arguments, libraries, library, lines, patches, module_name):
    patch = patches[module_name]
    folder = os.path.join(arguments.out, "self_test")
    os.makedirs(folder, exist_ok=True)

    # Swap two inputs of the first new logic cell whose function the swap changes
    store = patch.store
    for position, (name, master, pins, source) in enumerate(patch.cells):
        inputs = [pin for pin in pins if patch.eco.cells.get(source, {}).get("port_directions", {}).get(pin) == "input"]
        for first in range(len(inputs)):
            for second in range(first + 1, len(inputs)):
                if pins[inputs[first]] == pins[inputs[second]]:
                    continue
                swapped = dict(pins)
                swapped[inputs[first]], swapped[inputs[second]] = pins[inputs[second]], pins[inputs[first]]
                patch.cells[position] = (name, master, swapped, source)
                patched = Netlist(patch.module(), library)
                signal = patched.simulate(store.vectors, store.width)
                if any(signal[bit] != store.eco_signal[patch.eco.checked_bits()[key]]
                       for key, bit in patched.checked_bits().items()):
                    netlist_path = os.path.join(folder, "bira_tile_eco.v")
                    with open(netlist_path, "w") as handle:
                        handle.writelines(patched_verilog(lines, {module_name: patch}))
                    patch.cells[position] = (name, master, pins, source)
                    results = prove(libraries, os.path.abspath(arguments.eco), os.path.abspath(netlist_path),
                                    [module_name], os.path.join(folder, "proof"), 1)
                    _, result, seconds, counts, log = results[0]
                    print(f"eco_patch: self-test, {name} with {inputs[first]} and {inputs[second]} swapped: "
                          f"proof {result} in {seconds:.0f} s, $equiv cells (all, proven, unproven) {counts} ({log})")
                    if result == "proven":
                        print("eco_patch: self-test proof passed a wrong patch", file=sys.stderr)
                        return 1
                    return 0
                patch.cells[position] = (name, master, pins, source)
    print("eco_patch: self-test found no swap that changes the store", file=sys.stderr)
    return 1


def self_test_slave(arguments, libraries, module_name):
    # The base AXI slave, without its patch, must fail the proof against the ECO netlist.
    folder = os.path.join(arguments.out, "self_test", "slave")
    _, result, seconds, counts, log = prove(libraries, os.path.abspath(arguments.eco), os.path.abspath(arguments.base),
                                            [module_name], folder, 1)[0]
    print(f"eco_patch: self-test, AXI slave without its patch: proof {result} in {seconds:.0f} s, $equiv cells "
          f"(all, proven, unproven) {counts} ({log})")
    if result == "proven":
        print("eco_patch: self-test proof passed the unpatched AXI slave", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    main()
