import argparse
import copy
import random
import re
import sys
from pathlib import Path

from dps_model import (BRANCH_BASE, COEF_ALL_TILES, CONTROL, CONVERTER, DATA_MAX, DATA_MIN, GROUND, HARMONICS, NODES,
                       SAT_HARMONIC, STATUS, STATUS_OVERFLOW, STATUS_SAT, STATUS_START_MERGED, DpsModel, a_word, b_word,
                       beat_words, c_entry, coef_address, coefficient_words, k_word, signed16, stream_beats, v_entry,
                       z_word)

ROOT = Path(__file__).resolve().parent.parent
MAGIC = 0x5D500000
MAX_WORDS = 65536
DEFAULT_NODES = 6

OP_CFG = 0x01
OP_STEP = 0x02
OP_STEP2 = 0x03
OP_RST_CORE = 0x04
OP_RST_RING = 0x05
OP_READ = 0x06
OP_STATUS = 0x07
OP_SATURATION = 0x08
OP_END = 0xFF

ONE = 4096  # data format, 12 fraction bits
UNIT = 16384  # coefficient format, 14 fraction bits
FULL_SCALE = 30000  # coefficient of about 1.83


# NETWORK

class Network:
    def __init__(self, nodes, converter, branches):
        self.nodes = nodes
        self.converter = converter
        self.branches = branches  # (p, q), ground is N or more
        self.z = [{} for _ in range(HARMONICS)]
        self.a = [[(0, 0)] * nodes for _ in range(HARMONICS)]
        self.b = [[(0, 0)] * nodes for _ in range(HARMONICS)]
        self.k = [[(0, 0, 0, 0)] * HARMONICS for _ in range(HARMONICS)]

    def used(self, branch):
        p, q = self.branches[branch]
        return p < self.nodes or q < self.nodes

    def adjacent(self, row, column):
        return (row, column) in self.branches or (column, row) in self.branches

    def topology_writes(self):
        writes = [(CONVERTER, self.converter)]
        for branch, (p, q) in enumerate(self.branches):
            writes.append((BRANCH_BASE + branch, q << 4 | p))
        return writes

    def halves(self, tile):
        words = [None] * coefficient_words(self.nodes)
        for m, (k11, k12, k21, k22) in enumerate(self.k[tile]):
            words[k_word(m)] = (k11, k12)
            words[k_word(m) + 1] = (k21, k22)
        for (row, column), value in self.z[tile].items():
            words[z_word(row, column)] = value
        for branch in range(self.nodes):
            words[a_word(self.nodes, branch)] = self.a[tile][branch]
            words[b_word(self.nodes, branch)] = self.b[tile][branch]
        halves = []
        for low, high in words:
            halves += [low & 0xFFFF, high & 0xFFFF]
        return halves

    def writes(self):
        # Each half goes to every tile at once with its most common value, and
        # then to each tile that differs.
        writes = self.topology_writes()
        halves = [self.halves(tile) for tile in range(HARMONICS)]
        for half in range(len(halves[0])):
            values = [halves[tile][half] for tile in range(HARMONICS)]
            common = max(set(values), key=values.count)
            writes.append((coef_address(COEF_ALL_TILES, half), common))
            for tile in range(HARMONICS):
                if values[tile] != common:
                    writes.append((coef_address(tile, half), values[tile]))
        return writes


def pair(rng, low, high, spread):
    return (rng.randint(low, high), rng.randint(-spread, spread))


def fill_coefficients(rng, network, diagonal=(4900, 8200), coupling=800):
    # Two tiles get coefficients of their own and the rest share one set, so
    # most of a case's configuration goes out as broadcast writes.
    n = network.nodes
    own = sorted(rng.sample(range(1, HARMONICS), 2))
    for tile in [0] + own:
        for row in range(n):
            network.z[tile][row, row] = pair(rng, *diagonal, 1600)
            for column in range(row):
                if network.adjacent(row, column):
                    network.z[tile][row, column] = pair(rng, 800, 2400, 800)
                else:
                    network.z[tile][row, column] = pair(rng, -400, 400, 400)
        for branch in range(n):
            if network.used(branch):
                network.a[tile][branch] = pair(rng, 1600, 4000, 1600)
                network.b[tile][branch] = pair(rng, 5000, 11000, 3000)
        for m in range(HARMONICS):
            network.k[tile][m] = tuple(rng.randint(-coupling, coupling) for _ in range(4))
    for tile in range(1, HARMONICS):
        if tile not in own:
            network.z[tile] = dict(network.z[0])
            network.a[tile] = list(network.a[0])
            network.b[tile] = list(network.b[0])
            network.k[tile] = list(network.k[0])


def random_ground(rng, nodes):
    return rng.randint(nodes, GROUND)


def random_network(rng, nodes, **scales):
    branches = []
    for node in range(1, nodes):
        other = rng.randrange(node)
        branches.append((node, other) if rng.random() < 0.5 else (other, node))
    branches.append((rng.randrange(nodes), random_ground(rng, nodes)))
    network = Network(nodes, rng.randrange(nodes), branches)
    fill_coefficients(rng, network, **scales)
    return network


def random_sources(rng, nodes, spread=6000):
    return [[pair(rng, -spread, spread, spread) for _ in range(HARMONICS)] for _ in range(nodes)]


def injection_distances(network):
    """Read-cycle distances between consecutive injections into one node."""
    last = {}
    distances = set()
    for branch, (p, q) in enumerate(network.branches):
        for node, cycle in ((p, 2 * branch + 6), (q, 2 * branch + 7)):
            if node < network.nodes:
                if node in last:
                    distances.add(cycle - last[node])
                last[node] = cycle
    return distances


# CASE FILE

class Case:
    def __init__(self, name, nodes, seed):
        self.name = name
        self.nodes = nodes
        self.rng = random.Random(seed)
        self.models = [DpsModel(nodes)]
        self.words = [MAGIC | nodes, 0]
        self.steps = 0

    @property
    def model(self):
        return self.models[0]

    def record(self, opcode, count=0):
        self.words.append(opcode << 24 | count)

    def cfg(self, writes):
        self.record(OP_CFG, len(writes))
        for address, data in writes:
            self.words.append(address << 16 | data & 0xFFFF)
            for model in self.models:
                model.write(address, data)

    def step(self, sources):
        results = [model.step(sources) for model in self.models]
        if any(result != results[0] for result in results):
            raise AssertionError(f"{self.name}: expected voltages depend on the race outcome")
        self.record(OP_STEP)
        self.words += beat_words(stream_beats(sources))
        self.words += beat_words(stream_beats(results[0]))
        self.steps += 1
        return results[0]

    def race(self, writes, sources):
        """CFG whose writes race the step start, then STEP2 with both outcomes."""
        if len(self.models) != 1:
            raise AssertionError("one race at a time")
        after = copy.deepcopy(self.model)
        expected_after = after.step(sources)
        before = self.model
        self.cfg(writes)
        for address, data in writes:
            after.write(address, data)
        expected_before = before.step(sources)
        if expected_after == expected_before:
            raise AssertionError(f"{self.name}: the race outcomes cannot be told apart")
        self.record(OP_STEP2)
        self.words += beat_words(stream_beats(sources))
        self.words += beat_words(stream_beats(expected_after))
        self.words += beat_words(stream_beats(expected_before))
        self.models = [after, before]
        self.steps += 1

    def trial(self, writes, source_list):
        """Voltages of the next steps if the model took the writes first."""
        model = copy.deepcopy(self.model)
        for address, data in writes:
            model.write(address, data)
        return [model.step(sources) for sources in source_list]

    def reset_core(self):
        self.record(OP_RST_CORE)
        for model in self.models:
            model.reset_core()

    def reset_ring(self):
        self.record(OP_RST_RING)
        for model in self.models:
            model.reset_ring()

    def read(self, addresses):
        self.record(OP_READ, len(addresses))
        for address in addresses:
            values = {model.read(address) for model in self.models}
            if len(values) != 1:
                raise AssertionError(f"{self.name}: read of {address:#06x} depends on the race outcome")
            self.words.append(address << 16 | values.pop())

    def status(self, expected=None):
        value = self.model.status() & 0x7
        if expected is not None and value != expected:
            raise AssertionError(f"{self.name}: STATUS {value} where the case needs {expected}")
        self.record(OP_STATUS)
        self.words.append(value)

    def saturation(self, final=0):
        """The last step's saturation per harmonic, and which of those harmonics saturated in its final write."""
        harmonics = self.model.step_harmonics
        if final & ~harmonics:
            raise AssertionError(f"{self.name}: final saturation {final:03x} outside the step's {harmonics:03x}")
        self.record(OP_SATURATION)
        self.words.append(final << 16 | harmonics)

    def write_file(self, folder):
        self.record(OP_END)
        self.words[1] = len(self.words)
        if len(self.words) > MAX_WORDS:
            raise AssertionError(f"{self.name}: {len(self.words)} words")
        lines = ["// generated by model/gen_cases.py; do not edit"]
        lines += [f"{word:08x}" for word in self.words]
        (folder / f"{self.name}.hex").write_text("\n".join(lines) + "\n")


def require(condition, message):
    if not condition:
        raise AssertionError(message)


def saturation_kinds(model):
    return {kind for kind, count in model.saturations().items() if count}


# CASES

def case_workload(nodes):
    case = Case("workload", nodes, 1)
    network = random_network(case.rng, nodes)
    case.cfg(network.writes())
    peak = 0
    for _ in range(8):
        voltages = case.step(random_sources(case.rng, nodes))
        peak = max(peak, max(abs(part) for row in voltages for value in row for part in value))
    require(not case.model.sat, "workload saturates")
    require(peak < 6 * ONE, "workload leaves the comfortable range")
    return case


def case_feeder(nodes):
    case = Case("feeder", nodes, 2)
    branches = [(branch, branch + 1) for branch in range(nodes - 1)] + [(nodes - 1, nodes)]
    network = Network(nodes, min(2, nodes - 1), branches)
    fill_coefficients(case.rng, network)
    require(1 in injection_distances(network), "feeder has no injections one cycle apart")
    case.cfg(network.writes())
    for _ in range(3):
        case.step(random_sources(case.rng, nodes))
    require(not case.model.sat, "feeder saturates")
    return case


def case_star(nodes):
    case = Case("star", nodes, 3)
    hub = 0
    branches = []
    for branch, leaf in enumerate(range(1, nodes)):
        branches.append((leaf, hub) if branch % 3 == 0 else (hub, leaf))
    branches.append((GROUND, hub))
    network = Network(nodes, hub, branches)
    fill_coefficients(case.rng, network)
    require({1, 2} <= injection_distances(network), "star lacks injections one and two cycles apart")
    case.cfg(network.writes())
    for _ in range(3):
        case.step(random_sources(case.rng, nodes))
    require(not case.model.sat, "star saturates")
    return case


def case_saturation(nodes):
    case = Case("saturation", nodes, 4)
    branches = [(node, (node + 1) % nodes) for node in range(nodes)]
    network = Network(nodes, 0, branches)
    fill_coefficients(case.rng, network, diagonal=(FULL_SCALE, FULL_SCALE))
    case.cfg(network.writes())

    case.step(random_sources(case.rng, nodes, spread=200))
    case.status(expected=0)

    high = (32767, -32768)
    low = (-32768, 32767)
    for _ in range(2):
        sources = [[high if node % 2 == 0 else low] * HARMONICS for node in range(nodes)]
        case.step(sources)
    require(saturation_kinds(case.model) == {("mac", 1), ("mac", -1), ("add", 1), ("add", -1)},
            "saturation misses a unit or a direction")
    case.status(expected=1)
    case.cfg([(STATUS, 0x0001)])
    case.status(expected=0)
    return case


def case_coupling(nodes):
    case = Case("coupling", nodes, 5)
    network = random_network(case.rng, nodes, coupling=2000)
    conv = network.converter
    n = nodes

    # harmonic 0 takes 2 Re(V[conv]) of harmonic 1, which needs a matrix
    network.k[0] = [(0, 0, 0, 0)] * HARMONICS
    network.k[0][11] = (32767, 0, 0, 0)

    # harmonic 1 couples conj(V[conv]) to itself with 0.1, and its converter row is the identity
    network.k[1] = [(0, 0, 0, 0)] * HARMONICS
    network.k[1][0] = (1638, 0, 0, -1638)
    for column in range(n):
        network.z[1][max(conv, column), min(conv, column)] = (UNIT, 0) if column == conv else (0, 0)
    case.cfg(network.writes())

    sources = random_sources(case.rng, n)
    sources[conv][1] = (ONE, 0)
    voltages = case.step(sources)
    require(voltages[conv][1] == (ONE, 0), "V1 is not 1")
    require(case.model.tiles[0].coupling == (2 * ONE, 0), "V1 = 1 does not give 2 at harmonic 0")
    require(case.model.tiles[1].coupling == (410, 0), "K[0] does not give 0.1")

    carried = case.model.tiles[1].entries[c_entry(n, conv)]
    sources = random_sources(case.rng, n)
    sources[conv][1] = (-carried[0], ONE - carried[1])
    voltages = case.step(sources)
    require(voltages[conv][1] == (0, ONE), "V1 is not j")
    require(case.model.tiles[0].coupling == (0, 0), "V1 = j does not give 0 at harmonic 0")
    require(case.model.tiles[1].coupling == (0, -410), "K[0] does not give -0.1j")

    case.step(random_sources(case.rng, n))
    require(not case.model.sat, "coupling saturates")
    return case


def case_config(nodes):
    case = Case("config", nodes, 6)
    network = random_network(case.rng, nodes)
    conv = network.converter
    moved = (conv + 1) % nodes
    network.z[0][moved, moved] = (FULL_SCALE, 0)
    case.cfg(network.writes())

    branches = [BRANCH_BASE + branch for branch in range(nodes)]
    case.read([CONTROL, CONVERTER, NODES] + branches)

    p, q = network.branches[0]
    case.cfg([
        (CONTROL, 0xFFFF),
        (CONVERTER, moved),
        (CONVERTER, nodes),
        (CONVERTER, GROUND),
        (BRANCH_BASE, 0xA500 | q << 4 | p),
        (NODES, 1),
        (0x0004, 0x1234),
        (BRANCH_BASE + nodes, 0x0011),
        (coef_address(0, 2 * coefficient_words(nodes)), 0x5555),
        (coef_address(HARMONICS, 0), 0x5555),
    ])
    require(case.model.converter == moved, "CONVERTER write of N or more was taken")
    case.read([CONTROL, CONVERTER, NODES, BRANCH_BASE, 0x0004, BRANCH_BASE + nodes,
               coef_address(0, 0), coef_address(HARMONICS, 0)])
    case.cfg([(CONTROL, 0x0000)])
    case.read([CONTROL])

    sources = random_sources(case.rng, nodes)
    sources[moved][0] = (32767, -32768)
    case.step(sources)
    require(case.model.sat, "config step does not saturate")
    case.status(expected=1)
    case.cfg([(STATUS, 0x0006)])
    case.status(expected=1)
    case.cfg([(STATUS, 0x0001)])
    case.status(expected=0)
    return case


def case_hold(nodes):
    case = Case("hold", nodes, 7)
    network = random_network(case.rng, nodes)
    conv = network.converter
    other = (conv + 1) % nodes
    tile = 5
    case.cfg(network.writes())
    case.step(random_sources(case.rng, nodes))

    word = z_word(conv, other)
    old = network.z[tile][max(conv, other), min(conv, other)]
    new = (old[0] + 3000, old[1] - 2000)
    low = (coef_address(tile, 2 * word), new[0] & 0xFFFF)
    high = (coef_address(tile, 2 * word + 1), new[1] & 0xFFFF)
    sources = [random_sources(case.rng, nodes)]
    mixes = [case.trial([], sources), case.trial([low], sources), case.trial([high], sources)]
    case.cfg([(CONTROL, 1), low, high, (CONTROL, 0)])
    voltages = case.step(sources[0])
    require(all(voltages != mix[0] for mix in mixes), "the Z update cannot be told from a mix")
    case.read([CONTROL])
    return case


def case_race(nodes):
    case = Case("race", nodes, 8)
    require(nodes >= 4, "race needs two spare nodes")

    # Nodes 1 and N-1 carry no branch, so the raced coefficient reaches only their voltages
    # and the state after STEP2 is the same for both outcomes.
    conv = 0
    spare = (1, nodes - 1)
    wired = [node for node in range(nodes) if node not in spare]
    branches = [(wired[index], wired[index + 1]) for index in range(len(wired) - 1)]
    branches.append((wired[-1], random_ground(case.rng, nodes)))
    branches += [(GROUND, GROUND)] * (nodes - len(branches))
    network = Network(nodes, conv, branches)
    fill_coefficients(case.rng, network)
    case.cfg(network.writes())
    case.step(random_sources(case.rng, nodes))

    tile = 3
    word = z_word(nodes - 1, 1)
    old = network.z[tile][nodes - 1, 1]
    case.race([(coef_address(tile, 2 * word), (old[0] + 4000) & 0xFFFF)], random_sources(case.rng, nodes))
    case.step(random_sources(case.rng, nodes))
    require(not case.model.sat, "race saturates")
    return case


def queued_topology(case, group):
    model = case.model
    nodes = case.nodes
    if group % 2 == 0:
        moved = (model.converter + case.rng.randint(1, nodes - 1)) % nodes
        return (CONVERTER, moved)
    branch = case.rng.randrange(nodes)
    while True:
        p = case.rng.randrange(nodes)
        q = case.rng.choice([node for node in range(nodes) if node != p] + [GROUND])
        if q << 4 | p != model.branches[branch]:
            return (BRANCH_BASE + branch, q << 4 | p)


def queued_companion(case):
    nodes = case.nodes
    tile = case.rng.choice([case.rng.randrange(HARMONICS), COEF_ALL_TILES])
    branch = case.rng.randrange(nodes)
    kind = case.rng.randrange(3)
    if kind == 0:
        return (coef_address(tile, 2 * a_word(nodes, branch)), case.rng.randint(1600, 4000))
    if kind == 1:
        return (coef_address(tile, 2 * b_word(nodes, branch)), case.rng.randint(5000, 11000))
    return (coef_address(tile, 2 * k_word(case.rng.randint(1, HARMONICS - 1)) + 1), case.rng.randint(-800, 800))


def queued_impedance(case):
    tile = case.rng.choice([case.rng.randrange(HARMONICS), COEF_ALL_TILES])
    row = case.rng.randrange(case.nodes)
    half = 2 * z_word(row, case.rng.randint(0, row)) + case.rng.randint(0, 1)
    old = signed16(case.model.tiles[0 if tile == COEF_ALL_TILES else tile].halves[half])
    change = case.rng.choice((-1, 1)) * case.rng.randint(1500, 3000)
    return (coef_address(tile, half), max(-FULL_SCALE, min(FULL_SCALE, old + change)) & 0xFFFF)


def case_queued(nodes):
    case = Case("queued", nodes, 13)
    network = random_network(case.rng, nodes)
    case.cfg(network.writes())
    case.step(random_sources(case.rng, nodes))

    # Each group is sent while the step before it runs, so it waits in the crossing until step_done.
    # Its last write changes Z, which the next step's voltages show at once.
    for group in range(6):
        writes = []
        if group % 3 != 2:
            writes.append(queued_topology(case, group))
        if group % 2 == 1:
            writes.append(queued_companion(case))
        writes.append(queued_impedance(case))
        sources = random_sources(case.rng, nodes)
        require(case.trial(writes[:-1], [sources]) != case.trial(writes, [sources]),
                f"queued group {group} ends with a write that the step does not show")
        case.cfg(writes)
        case.step(sources)
    case.step(random_sources(case.rng, nodes))
    require(not case.model.sat, "queued saturates")
    return case


def reset_case(name, nodes, seed, ring_too):
    case = Case(name, nodes, seed)
    network = random_network(case.rng, nodes)
    boosted = (network.converter + 1) % nodes
    network.z[7][boosted, boosted] = (FULL_SCALE, 0)
    case.cfg(network.writes())
    first = random_sources(case.rng, nodes)
    second = random_sources(case.rng, nodes)
    second[boosted][7] = (32767, 32767)
    before = [case.step(first), case.step(second)]
    require(case.model.sat, f"{name} does not saturate before the reset")
    case.status(expected=1)
    case.cfg([(CONTROL, 1)])

    case.reset_core()
    if ring_too:
        case.reset_ring()
    case.status(expected=0)
    case.read([CONTROL, CONVERTER] + [BRANCH_BASE + branch for branch in range(nodes)])
    case.cfg(network.topology_writes())
    after = [case.step(first), case.step(second)]
    require(after == before, f"{name} does not restart from a zero state")
    case.status(expected=1)
    return case


def case_reset_core(nodes):
    return reset_case("reset_core", nodes, 9, ring_too=False)


def case_reset_both(nodes):
    return reset_case("reset_both", nodes, 11, ring_too=True)


def case_reset_ring(nodes):
    case = Case("reset_ring", nodes, 10)
    network = random_network(case.rng, nodes)
    conv = network.converter
    first, second = (conv + 1) % nodes, (conv + 2) % nodes
    case.cfg(network.writes())
    case.step(random_sources(case.rng, nodes))
    case.cfg([(CONVERTER, first)])
    case.step(random_sources(case.rng, nodes))

    case.reset_ring()
    sources = [random_sources(case.rng, nodes) for _ in range(2)]
    stale = case.trial([], sources)
    case.cfg([(CONVERTER, second)])
    voltages = [case.step(source) for source in sources]
    require(voltages != stale, "the converter update is not visible")
    case.read([CONVERTER])
    require(not case.model.sat, "reset_ring saturates")
    return case


def case_replay(nodes):
    case = Case("replay", nodes, 12)
    network = random_network(case.rng, nodes)
    case.cfg(network.writes())

    branch = 1
    p, q = network.branches[branch]
    tile = 9
    word = z_word(0, 0)
    zero_real = coef_address(tile, 2 * word)
    base = network.z[tile][0, 0][0]
    old_branch = (BRANCH_BASE + branch, q << 4 | GROUND)
    old_z = (zero_real, base + 2500)
    new_branch = (BRANCH_BASE + branch, GROUND << 4 | p)
    new_z = (zero_real, base - 2500)
    case.cfg([old_branch, old_z])
    case.step(random_sources(case.rng, nodes))
    case.cfg([new_branch, new_z])

    case.reset_ring()
    sources = [random_sources(case.rng, nodes) for _ in range(2)]
    expected = case.trial([], sources)
    for stale in ([old_branch], [old_z], [old_branch, old_z]):
        require(case.trial(stale, sources) != expected, "a replayed write would pass")
    case.read([BRANCH_BASE + branch])
    for source in sources:
        case.step(source)
    require(not case.model.sat, "replay saturates")
    return case


# SATURATION PER HARMONIC
# The hub's last two branch slots run from ground, with A = 1 and B = 0, so its two injections each add -V[hub]
# and only the second, the step's final write, can clamp. The spare node carries no branch and only its solve
# row can clamp. Both are cut off from the other nodes in Z, so each step picks its own harmonics.

def saturation_network(rng, nodes):
    require(nodes >= 5, "saturation cases need five nodes")
    conv, hub, spare = 3, 1, 2
    chain = [conv, 0] + list(range(4, nodes))
    branches = [(chain[index], chain[index + 1]) for index in range(len(chain) - 1)]
    branches.append((chain[-1], random_ground(rng, nodes)))
    branches += [(GROUND, hub), (GROUND, hub)]
    network = Network(nodes, conv, branches)
    fill_coefficients(rng, network)

    # every tile takes tile 0's coefficients, so the load is broadcast writes alone
    for tile in range(HARMONICS):
        network.z[tile] = dict(network.z[0])
        network.a[tile] = list(network.a[0])
        network.b[tile] = list(network.b[0])
        network.k[tile] = list(network.k[0])
        for node in (hub, spare):
            for other in range(nodes):
                if other != node:
                    network.z[tile][max(node, other), min(node, other)] = (0, 0)
        network.z[tile][hub, hub] = (UNIT, 0)
        network.z[tile][spare, spare] = (FULL_SCALE, 0)
        for branch in (nodes - 2, nodes - 1):
            network.a[tile][branch] = (UNIT, 0)
            network.b[tile][branch] = (0, 0)
    return network, hub, spare


def saturation_step(case, hub, spare, solve, final):
    """A step whose harmonics in solve clamp in the spare node's solve row and those in final in the last injection."""
    nodes = case.nodes
    sources = random_sources(case.rng, nodes)
    for k, tile in enumerate(case.model.tiles):
        if k in solve:
            sources[spare][k] = (DATA_MAX, DATA_MIN)
        else:
            sources[spare][k] = pair(case.rng, -2000, 2000, 2000)

        # I[hub] = S + C lands on +-5.0 or on a small value, with the sign of the carried C
        size = 5 * ONE if k in final else case.rng.randint(1, ONE // 2)
        carried = tile.entries[c_entry(nodes, hub)]
        target = [size if part > 0 or part == 0 and case.rng.random() < 0.5 else -size for part in carried]
        sources[hub][k] = (target[0] - carried[0], target[1] - carried[1])
    case.step(sources)

    for k, tile in enumerate(case.model.tiles):
        expected = [v_entry(nodes, spare)] * (k in solve) + [c_entry(nodes, hub)] * (k in final)
        require(tile.sat_entries == expected, f"{case.name}: harmonic {k} saturates in {tile.sat_entries}")
    case.saturation(harmonic_mask(final))


def harmonic_mask(harmonics):
    return sum(1 << k for k in harmonics)


def case_sat_harmonic(nodes):
    case = Case("sat_harmonic", nodes, 14)
    network, hub, spare = saturation_network(case.rng, nodes)
    case.cfg(network.writes())

    def step(solve, final, status):
        saturation_step(case, hub, spare, solve, final)
        case.read([SAT_HARMONIC])
        case.status(expected=status)

    # cleared by STATUS alone, or bit by bit and then STATUS
    step({0, 5, 11}, set(), 1)
    case.cfg([(STATUS, STATUS_SAT)])
    case.read([SAT_HARMONIC])
    step(set(), {1, 2, 3, 4, 6, 7, 8, 9, 10}, 1)
    case.cfg([(SAT_HARMONIC, 0x07DE)])
    case.read([SAT_HARMONIC])
    case.status(expected=1)
    case.cfg([(STATUS, STATUS_SAT)])
    step(set(), set(), 0)

    # bits gather over steps until cleared
    step({4}, {4, 7}, 1)
    step({8}, set(), 1)
    case.cfg([(STATUS, STATUS_SAT)])
    case.read([SAT_HARMONIC])
    step(set(), set(range(HARMONICS)), 1)

    case.reset_ring()
    case.read([SAT_HARMONIC])
    case.status(expected=1)
    case.reset_core()
    case.read([SAT_HARMONIC])
    case.status(expected=0)
    case.cfg(network.topology_writes())
    step({2}, {10}, 1)
    case.cfg([(STATUS, STATUS_SAT)])
    step(set(), set(), 0)
    return case


SWEEP_POSITIONS = 5
STATUS_RACES = 5


def case_sat_clear(nodes):
    case = Case("sat_clear", nodes, 15)
    network, hub, spare = saturation_network(case.rng, nodes)
    case.cfg(network.writes())

    # bit by bit, ones on clear bits and unused bits, STATUS without bit 0, then STATUS bit 0
    saturation_step(case, hub, spare, {0, 5, 11}, set())
    case.read([SAT_HARMONIC])
    for writes in ([(SAT_HARMONIC, 1 << 5)], [(SAT_HARMONIC, 0xF7DE)], [(STATUS, STATUS_OVERFLOW | STATUS_START_MERGED)],
                   [(SAT_HARMONIC, 1 << 0)], [(STATUS, STATUS_SAT)]):
        case.cfg(writes)
        case.read([SAT_HARMONIC])
        case.status()
    require(case.model.sat_harmonic == 0 and not case.model.sat, "sat_clear leaves a bit set")

    # one harmonic clamps in the final write and one early; the bench clears both in the cycles after step_done
    for index in range(2 * SWEEP_POSITIONS):
        saturation_step(case, hub, spare, {(9 + index) % HARMONICS}, {(3 + index) % HARMONICS})
        case.cfg([(STATUS, STATUS_SAT)])

    # a STATUS clear races the start of a step that clamps harmonic 4, with harmonic 6 set before
    for _ in range(STATUS_RACES):
        saturation_step(case, hub, spare, {6}, set())
        saturation_step(case, hub, spare, set(), {4})
        case.cfg([(STATUS, STATUS_SAT)])
    return case


HOLD_GROUPS = 6


def case_sat_hold(nodes):
    case = Case("sat_hold", nodes, 16)
    network, hub, spare = saturation_network(case.rng, nodes)
    case.cfg(network.writes())

    # two steps back to back, the second clamping in its final write; the bench holds, reads and clears after them
    for group in range(HOLD_GROUPS):
        saturation_step(case, hub, spare, {group % HARMONICS}, set())
        saturation_step(case, hub, spare, set(), {(group + 5) % HARMONICS, (group + 7) % HARMONICS})
        case.cfg([(STATUS, STATUS_SAT)])
    return case


AGE_STEPS = 8


def case_sat_age(nodes):
    case = Case("sat_age", nodes, 17)
    network, hub, spare = saturation_network(case.rng, nodes)
    case.cfg(network.writes())
    for index in range(AGE_STEPS):
        saturation_step(case, hub, spare, {index % HARMONICS}, {(index + 6) % HARMONICS})
        case.cfg([(STATUS, STATUS_SAT)])
    return case


CASES = [case_workload, case_feeder, case_star, case_saturation, case_coupling, case_config,
         case_hold, case_race, case_queued, case_reset_core, case_reset_ring, case_reset_both, case_replay,
         case_sat_harmonic, case_sat_clear, case_sat_hold, case_sat_age]


def package_nodes():
    package = ROOT / "rtl" / "dps_pkg.sv"
    if not package.exists():
        return DEFAULT_NODES
    match = re.search(r"parameter\s+int\s+NODES\s*=\s*(\d+)\s*;", package.read_text())
    if not match:
        sys.exit(f"{package}: no NODES parameter")
    return int(match.group(1))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--nodes", type=int, default=None)
    parser.add_argument("--out", type=Path, default=ROOT / "tests" / "cases")
    args = parser.parse_args()
    nodes = args.nodes if args.nodes is not None else package_nodes()
    args.out.mkdir(parents=True, exist_ok=True)
    for build in CASES:
        case = build(nodes)
        case.write_file(args.out)
        print(f"{case.name:12s} {len(case.words):6d} words {case.steps:2d} steps")


if __name__ == "__main__":
    main()
