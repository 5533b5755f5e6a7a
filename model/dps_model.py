from collections import Counter

HARMONICS = 12
COUPLING_WORDS = 24
SHIFT = 14
ACC_BITS = 40
DATA_MAX = 32767
DATA_MIN = -32768
ZERO = (0, 0)

# TOP REGISTERS
CONTROL = 0x0000
STATUS = 0x0001
CONVERTER = 0x0002
NODES = 0x0003
SAT_HARMONIC = 0x0004
BRANCH_BASE = 0x0010
COEF_BASE = 0x1000
COEF_TILE_STRIDE = 256
COEF_ALL_TILES = 15
BRANCH_RESET = 0x00FF
GROUND = 0xF

STATUS_SAT = 0x1
STATUS_OVERFLOW = 0x2
STATUS_START_MERGED = 0x4
HARMONIC_MASK = (1 << HARMONICS) - 1


# NUMBER FORMATS

def signed16(value):
    value &= 0xFFFF
    return value - 0x10000 if value & 0x8000 else value


def pack(value):
    return (value[1] & 0xFFFF) << 16 | (value[0] & 0xFFFF)


def unpack(word):
    return (signed16(word), signed16(word >> 16))


def saturate(value):
    """Clamp to 16 bits, returning the value and the clamp direction (1, -1 or 0)."""
    if value > DATA_MAX:
        return DATA_MAX, 1
    if value < DATA_MIN:
        return DATA_MIN, -1
    return value, 0


def round_shift(accumulator):
    kept = accumulator >> SHIFT
    dropped = accumulator & ((1 << SHIFT) - 1)
    half = 1 << (SHIFT - 1)
    if dropped > half or (dropped == half and kept & 1):
        kept += 1
    return kept


# MAC AND ADD UNIT

class Mac:
    def __init__(self):
        self.re = 0
        self.im = 0

    def complex_term(self, coefficient, value):
        self.re += coefficient[0] * value[0] - coefficient[1] * value[1]
        self.im += coefficient[0] * value[1] + coefficient[1] * value[0]

    def matrix_term(self, matrix, value):
        k11, k12, k21, k22 = matrix
        self.re += k11 * value[0] + k12 * value[1]
        self.im += k21 * value[0] + k22 * value[1]

    def result(self):
        limit = 1 << (ACC_BITS - 1)
        for part in (self.re, self.im):
            if not -limit <= part < limit:
                raise OverflowError("accumulator beyond 40 bits")
        re, re_clamp = saturate(round_shift(self.re))
        im, im_clamp = saturate(round_shift(self.im))
        return (re, im), (re_clamp, im_clamp)


def add(a, b, subtract=False):
    sign = -1 if subtract else 1
    re, re_clamp = saturate(a[0] + sign * b[0])
    im, im_clamp = saturate(a[1] + sign * b[1])
    return (re, im), (re_clamp, im_clamp)


# REGISTER FILE AND COEFFICIENT MAPS

def v_entry(nodes, node):
    return node


def i_entry(nodes, node):
    return nodes + node


def h_entry(nodes, branch):
    return 2 * nodes + branch


def c_entry(nodes, node):
    return 3 * nodes + node


def coefficient_words(nodes):
    return COUPLING_WORDS + nodes * (nodes + 1) // 2 + 2 * nodes


def k_word(m):
    return 2 * m


def z_word(row, column):
    if column > row:
        row, column = column, row
    return COUPLING_WORDS + row * (row + 1) // 2 + column


def a_word(nodes, branch):
    return COUPLING_WORDS + nodes * (nodes + 1) // 2 + branch


def b_word(nodes, branch):
    return a_word(nodes, branch) + nodes


def coef_address(tile, half):
    return COEF_BASE + COEF_TILE_STRIDE * tile + half


# TILE

class Tile:
    def __init__(self, nodes):
        self.nodes = nodes
        self.halves = [None] * (2 * coefficient_words(nodes))  # never reset
        self.entries = [ZERO] * (4 * nodes)
        self.saturations = Counter()  # (unit, direction) -> count
        self.sat = False
        self.sat_entries = []  # entries whose write saturated in this step, in the model's order
        self.coupling = ZERO

    def write_half(self, half, data):
        self.halves[half] = data & 0xFFFF

    def word(self, address):
        low = self.halves[2 * address]
        high = self.halves[2 * address + 1]
        if low is None or high is None:
            raise ValueError(f"coefficient word {address} read before it was written")
        return (signed16(low), signed16(high))

    def matrix(self, m):
        return self.word(k_word(m)) + self.word(k_word(m) + 1)

    def clear(self):
        self.entries = [ZERO] * len(self.entries)

    def add_op(self, destination, a, b, subtract=False):
        value, clamps = add(a, b, subtract)
        self.note("add", clamps, destination)
        self.entries[destination] = value

    def mac_op(self, destination, mac):
        value, clamps = mac.result()
        self.note("mac", clamps, destination)
        self.entries[destination] = value

    def note(self, unit, clamps, destination):
        for clamp in clamps:
            if clamp:
                self.saturations[unit, clamp] += 1
                self.sat = True
        if any(clamps):
            self.sat_entries.append(destination)


# BLOCK

class DpsModel:
    def __init__(self, nodes=6, hop_latency=1):
        if not 1 <= nodes < GROUND:
            raise ValueError(f"NODES {nodes} does not fit the 4-bit node fields")
        if hop_latency not in (1, 2):
            raise ValueError("hop latency is 1 or 2 cycles")
        self.nodes = nodes
        self.hop_latency = hop_latency
        self.tiles = [Tile(nodes) for _ in range(HARMONICS)]
        self.sat = False
        self.sat_harmonic = 0
        self.step_harmonics = 0  # harmonics that saturated in the last step, bit k for tile k
        self.overflow = False  # ring_clk side, set only by a full crossing
        self.start_merged = False  # set only by step_start timing at the ports
        self.reset_topology()

    def reset_topology(self):
        self.hold = False
        self.converter = 0
        self.branches = [BRANCH_RESET] * self.nodes

    # RESETS

    def reset_core(self):
        for tile in self.tiles:
            tile.clear()
        self.reset_topology()
        self.sat = False
        self.sat_harmonic = 0
        self.start_merged = False

    def reset_ring(self):
        self.overflow = False

    # REGISTER ACCESS

    def write(self, address, data):
        data &= 0xFFFF
        if address == CONTROL:
            self.hold = bool(data & 1)
        elif address == STATUS:
            if data & STATUS_SAT:
                self.sat = False
                self.sat_harmonic = 0
            if data & STATUS_OVERFLOW:
                self.overflow = False
            if data & STATUS_START_MERGED:
                self.start_merged = False
        elif address == SAT_HARMONIC:
            self.sat_harmonic &= ~data & HARMONIC_MASK
        elif address == CONVERTER:
            if data & 0xF < self.nodes:
                self.converter = data & 0xF
        elif BRANCH_BASE <= address < BRANCH_BASE + self.nodes:
            self.branches[address - BRANCH_BASE] = data & 0xFF
        elif COEF_BASE <= address < coef_address(HARMONICS, 0):
            tile, half = divmod(address - COEF_BASE, COEF_TILE_STRIDE)
            if half < len(self.tiles[tile].halves):
                self.tiles[tile].write_half(half, data)
        elif coef_address(COEF_ALL_TILES, 0) <= address < coef_address(COEF_ALL_TILES + 1, 0):
            half = address - coef_address(COEF_ALL_TILES, 0)
            for tile in self.tiles:
                if half < len(tile.halves):
                    tile.write_half(half, data)

    def read(self, address):
        if address == CONTROL:
            return int(self.hold)
        if address == STATUS:
            return self.status()
        if address == CONVERTER:
            return self.converter
        if address == NODES:
            return self.nodes
        if address == SAT_HARMONIC:
            return self.sat_harmonic
        if BRANCH_BASE <= address < BRANCH_BASE + self.nodes:
            return self.branches[address - BRANCH_BASE]
        return 0

    def status(self):
        return (STATUS_SAT * self.sat
                | STATUS_OVERFLOW * self.overflow
                | STATUS_START_MERGED * self.start_merged)

    def ends(self, branch):
        return self.branches[branch] & 0xF, self.branches[branch] >> 4

    # STEP

    def step(self, sources):
        """Run one step on sources[node][harmonic] and return voltages[node][harmonic]."""
        if self.hold:
            raise RuntimeError("no step starts while CONTROL.HOLD is set")
        n = self.nodes
        conv = self.converter
        for tile in self.tiles:
            tile.sat = False
            tile.sat_entries = []

        # assembly, then clears
        for k, tile in enumerate(self.tiles):
            for node in range(n):
                tile.add_op(i_entry(n, node), sources[node][k], tile.entries[c_entry(n, node)])
            for node in range(n):
                if node != conv:
                    tile.add_op(c_entry(n, node), ZERO, ZERO)

        # solve, converter row first
        rows = [conv] + [node for node in range(n) if node != conv]
        for tile in self.tiles:
            for row in rows:
                mac = Mac()
                for column in range(n):
                    mac.complex_term(tile.word(z_word(row, column)), tile.entries[i_entry(n, column)])
                tile.mac_op(v_entry(n, row), mac)

        self.couple(conv)

        # branch voltages and history
        for tile in self.tiles:
            for branch in range(n):
                p, q = self.ends(branch)
                tile.add_op(i_entry(n, branch), self.end_voltage(tile, p), self.end_voltage(tile, q), subtract=True)
            for branch in range(n):
                mac = Mac()
                mac.complex_term(tile.word(a_word(n, branch)), tile.entries[i_entry(n, branch)])
                mac.complex_term(tile.word(b_word(n, branch)), tile.entries[h_entry(n, branch)])
                tile.mac_op(h_entry(n, branch), mac)

        # injections in branch order
        for tile in self.tiles:
            for branch in range(n):
                p, q = self.ends(branch)
                history = tile.entries[h_entry(n, branch)]
                if p < n:
                    tile.add_op(c_entry(n, p), tile.entries[c_entry(n, p)], history, subtract=True)
                if q < n:
                    tile.add_op(c_entry(n, q), tile.entries[c_entry(n, q)], history)

        # readout
        self.step_harmonics = sum(1 << k for k, tile in enumerate(self.tiles) if tile.sat)
        self.sat_harmonic |= self.step_harmonics
        self.sat = self.sat or self.step_harmonics != 0
        return [[tile.entries[v_entry(n, node)] for tile in self.tiles] for node in range(n)]

    def saturated_harmonics(self):
        """Harmonics whose tile saturated in the last step, in ascending order."""
        return [k for k in range(HARMONICS) if self.step_harmonics >> k & 1]

    def end_voltage(self, tile, node):
        return tile.entries[v_entry(self.nodes, node)] if node < self.nodes else ZERO

    def couple(self, conv):
        n = self.nodes
        hop = self.hop_latency
        sums = []
        for tile in self.tiles:
            mac = Mac()
            mac.matrix_term(tile.matrix(0), tile.entries[v_entry(n, conv)])
            sums.append(mac)

        # With a register in every hop the ring holds an empty stage between tiles, so the
        # phasor m hops upstream arrives on shift hop * m.
        ring = [None] * (HARMONICS * hop)
        for k, tile in enumerate(self.tiles):
            ring[k * hop] = tile.entries[v_entry(n, conv)]
        for shift in range(1, (HARMONICS - 1) * hop + 1):
            ring = ring[-1:] + ring[:-1]
            if shift % hop == 0:
                for k, tile in enumerate(self.tiles):
                    sums[k].matrix_term(tile.matrix(shift // hop), ring[k * hop])

        for tile, mac in zip(self.tiles, sums):
            tile.mac_op(c_entry(n, conv), mac)
            tile.coupling = tile.entries[c_entry(n, conv)]

    def saturations(self):
        total = Counter()
        for tile in self.tiles:
            total.update(tile.saturations)
        return total


# STREAM PACKING

def stream_beats(values):
    """Pack values[node][harmonic] into 3N beats of 128 bits, node by node."""
    beats = []
    for node_values in values:
        for group in range(3):
            beat = 0
            for h in range(4):
                beat |= pack(node_values[4 * group + h]) << (32 * h)
            beats.append(beat)
    return beats


def beat_words(beats):
    return [beat >> (32 * h) & 0xFFFFFFFF for beat in beats for h in range(4)]
