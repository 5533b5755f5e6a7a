import pytest

from dps_model import (DpsModel, Mac, add, beat_words, c_entry, h_entry, round_shift, stream_beats,
                       a_word, b_word, coefficient_words, z_word)

N = 6
ONE = 4096
UNIT = 16384


def blank_model(nodes=N, hop_latency=1):
    model = DpsModel(nodes, hop_latency)
    words = 24 + nodes * (nodes + 1) // 2 + 2 * nodes
    for tile in range(12):
        for half in range(2 * words):
            model.write(0x1000 + 256 * tile + half, 0)
    return model


def set_word(model, tile, word, low, high):
    model.write(0x1000 + 256 * tile + 2 * word, low & 0xFFFF)
    model.write(0x1000 + 256 * tile + 2 * word + 1, high & 0xFFFF)


def set_identity_z(model, tiles=range(12)):
    for tile in tiles:
        for node in range(N):
            set_word(model, tile, 24 + node * (node + 1) // 2 + node, UNIT, 0)


def quiet_sources():
    return [[(0, 0)] * 12 for _ in range(N)]


def mac_of(*terms):
    mac = Mac()
    for coefficient, value in terms:
        mac.complex_term(coefficient, value)
    return mac.result()


# ARITHMETIC

@pytest.mark.parametrize("accumulator, expected", [
    (0x2000, 0), (0x6000, 2), (0xA000, 2), (0x2001, 1), (0x1FFF, 0),
    (-0x2000, 0), (-0x6000, -2), (-0xA000, -2), (-0x2001, -1), (-0x1FFF, 0),
])
def test_round_half_to_even(accumulator, expected):
    assert round_shift(accumulator) == expected


def test_mac_ties_through_products():
    half = (8192, 0)
    assert mac_of((half, (1, 0))) == ((0, 0), (0, 0))
    assert mac_of((half, (3, 0))) == ((2, 0), (0, 0))
    assert mac_of((half, (-1, 0))) == ((0, 0), (0, 0))
    assert mac_of((half, (-3, 0))) == ((-2, 0), (0, 0))
    assert mac_of((half, (0, 5))) == ((0, 2), (0, 0))
    assert mac_of((half, (0, -5))) == ((0, -2), (0, 0))


def test_mac_saturates_both_ways():
    assert mac_of(((32767, 0), (32767, -32768))) == ((32767, -32768), (1, -1))

    # 32767.5 rounds to 32768 and clamps, -32768.5 rounds to -32768 and does not
    assert mac_of(((UNIT, 0), (32767, 0)), ((8192, 0), (1, 0))) == ((32767, 0), (1, 0))
    assert mac_of(((UNIT, 0), (-32768, 0)), ((8192, 0), (-1, 0))) == ((-32768, 0), (0, 0))
    assert mac_of(((UNIT, 0), (-32768, 0)), ((8193, 0), (-1, 0))) == ((-32768, 0), (-1, 0))


def test_add_saturates_both_ways():
    assert add((32767, -32768), (1, -1)) == ((32767, -32768), (1, -1))
    assert add((32767, -32768), (-32768, 32767), subtract=True) == ((32767, -32768), (1, -1))
    assert add((0, 0), (-32768, -32768), subtract=True) == ((32767, 32767), (1, 1))
    assert add((32767, 100), (-32768, -100)) == ((-1, 0), (0, 0))


def test_complex_product():
    # (0.5 + 0.25j)(1 - 2j) = 1 - 0.75j
    assert mac_of(((8192, 4096), (ONE, -2 * ONE))) == ((ONE, -3072), (0, 0))


def test_matrix_mode():
    mac = Mac()
    mac.matrix_term((UNIT, 8192, -4096, 24576), (2 * ONE, ONE))
    assert mac.result() == ((10240, ONE), (0, 0))


def test_accumulator_holds_full_scale_coupling():
    mac = Mac()
    for _ in range(12):
        mac.matrix_term((-32768, -32768, -32768, -32768), (-32768, -32768))
    assert mac.result() == ((32767, 32767), (1, 1))


def test_coefficient_map():
    assert coefficient_words(6) == 57
    assert coefficient_words(8) == 76
    assert z_word(0, 0) == 24
    assert z_word(2, 4) == z_word(4, 2) == 36
    assert z_word(5, 5) == 44
    assert a_word(6, 0) == 45
    assert b_word(6, 5) == 56
    assert a_word(8, 0) == 60
    assert b_word(8, 7) == 75

    model = DpsModel(N)
    for half, data in enumerate((0x0001, 0x0002, 0xFFFF, 0x8000)):
        model.write(0x1000 + 256 * 4 + 12 + half, data)
    assert model.tiles[4].matrix(3) == (1, 2, -1, -32768)


# COUPLING

def test_dr1_real_part_into_harmonic_0():
    # i = s v with s = 2 cos(wt) gives I0 = 2 Re(V1)
    mac = Mac()
    mac.matrix_term((32767, 0, 0, 0), (ONE, 0))
    assert mac.result()[0] == (2 * ONE, 0)
    mac = Mac()
    mac.matrix_term((32767, 0, 0, 0), (0, ONE))
    assert mac.result()[0] == (0, 0)

    # a complex coefficient that gives 2 from 1 gives 2j from j
    assert mac_of(((32767, 0), (ONE, 0)))[0] == (2 * ONE, 0)
    assert mac_of(((32767, 0), (0, ONE)))[0] == (0, 2 * ONE)

    model = blank_model()
    conv = 2
    model.write(0x0002, conv)
    set_identity_z(model)
    set_word(model, 0, 22, 32767, 0)

    sources = quiet_sources()
    sources[conv][1] = (ONE, 0)
    assert model.step(sources)[conv][1] == (ONE, 0)
    assert model.tiles[0].entries[3 * N + conv] == (2 * ONE, 0)

    sources = quiet_sources()
    sources[conv][1] = (0, ONE)
    voltages = model.step(sources)
    assert voltages[conv][0] == (2 * ONE, 0)
    assert voltages[conv][1] == (0, ONE)
    assert model.tiles[0].entries[3 * N + conv] == (0, 0)
    assert model.step(quiet_sources())[conv][0] == (0, 0)


def test_conjugate_self_coupling():
    # 4096 * 1638 / 16384 = 409.5, a tie that goes to 410 and -410
    model = blank_model()
    set_identity_z(model, tiles=[1])
    set_word(model, 1, 0, 1638, 0)
    set_word(model, 1, 1, 0, -1638)

    sources = quiet_sources()
    sources[0][1] = (ONE, 0)
    model.step(sources)
    assert model.tiles[1].coupling == (410, 0)

    sources = quiet_sources()
    sources[0][1] = (-410, ONE)
    assert model.step(sources)[0][1] == (0, ONE)
    assert model.tiles[1].coupling == (0, -410)
    assert model.step(quiet_sources())[0][1] == (0, -410)


@pytest.mark.parametrize("hop_latency", [1, 2])
def test_coupling_takes_phasor_m_hops_upstream(hop_latency):
    model = blank_model(hop_latency=hop_latency)
    set_identity_z(model)
    sources = quiet_sources()
    for tile in range(12):
        sources[0][tile] = ((tile + 1) * 256, -(tile + 1))
        m = tile % 11 + 1
        set_word(model, tile, 2 * m, UNIT, 0)
        set_word(model, tile, 2 * m + 1, 0, UNIT)
    model.step(sources)
    for tile in range(12):
        upstream = (tile - (tile % 11 + 1)) % 12
        assert model.tiles[tile].coupling == ((upstream + 1) * 256, -(upstream + 1))


def test_hop_latency_gives_same_results():
    single = blank_model(hop_latency=1)
    double = blank_model(hop_latency=2)
    for model in (single, double):
        model.write(0x0002, 4)
        set_identity_z(model)
        for tile in range(12):
            for m in range(12):
                set_word(model, tile, 2 * m, 100 * m - tile, 37 * tile)
                set_word(model, tile, 2 * m + 1, -50 * m, 3 * m * tile)
    sources = quiet_sources()
    for tile in range(12):
        sources[4][tile] = (300 * tile - 1700, 1000 - 90 * tile)
    assert single.step(sources) == double.step(sources)
    assert single.step(quiet_sources()) == double.step(quiet_sources())


# TOPOLOGIES

def feeder_model():
    model = blank_model()
    for branch in range(N):
        model.write(0x0010 + branch, (branch + 1) << 4 | branch)
        for tile in range(12):
            set_word(model, tile, 45 + branch, 8192, 0)
    set_identity_z(model)
    return model


FEEDER_SOURCES = [4096, 2048, -1024, 8192, 0, -4096]


def feeder_sources():
    sources = quiet_sources()
    for node, value in enumerate(FEEDER_SOURCES):
        sources[node][0] = (value, 0)
    return sources


def check_feeder(model):
    voltages = model.step(feeder_sources())
    assert [voltages[node][0] for node in range(N)] == [(value, 0) for value in FEEDER_SOURCES]

    # branch voltages 0.5 0.75 -2.25 2 1 -1, halved by A
    history = [1024, 1536, -4608, 4096, 2048, -2048]
    assert [model.tiles[0].entries[2 * N + branch] for branch in range(N)] == [(h, 0) for h in history]
    carried = [-1024, -512, 6144, -8704, 2048, 4096]
    assert [model.tiles[0].entries[3 * N + node] for node in range(N)] == [(c, 0) for c in carried]

    voltages = model.step(quiet_sources())
    assert [voltages[node][0] for node in range(N)] == [(c, 0) for c in carried]
    history = [-256, -3328, 7424, -5376, -1024, 2048]
    assert [model.tiles[0].entries[2 * N + branch] for branch in range(N)] == [(h, 0) for h in history]
    carried = [256, 3072, -10752, 12800, -4352, -3072]
    assert [model.tiles[0].entries[3 * N + node] for node in range(N)] == [(c, 0) for c in carried]
    assert model.status() == 0


def test_feeder():
    check_feeder(feeder_model())


def test_star_saturates_at_every_injection():
    model = blank_model()
    for branch in range(N - 1):
        model.write(0x0010 + branch, 0 << 4 | branch + 1)
    model.write(0x0010 + N - 1, 0 << 4 | 0xF)
    for tile in range(12):
        for branch in range(N):
            set_word(model, tile, 45 + branch, UNIT, 0)
    set_identity_z(model)

    sources = quiet_sources()
    for node, value in enumerate([0, 16384, 16384, -16384, 4096, 8192]):
        sources[node][0] = (value, 0)
    model.step(sources)

    # 4 + 4 clamps to 32767, then -4 +1 +2 +0 lands one below the unclamped 7.0
    hub = model.tiles[0].entries[3 * N]
    assert hub == (28671, 0)
    assert [model.tiles[0].entries[3 * N + node] for node in range(1, N)] == \
        [(-16384, 0), (-16384, 0), (16384, 0), (-4096, 0), (-8192, 0)]
    assert model.status() == 1
    assert model.step(quiet_sources())[0][0] == (28671, 0)


def test_history_update():
    model = blank_model()
    model.write(0x0010, 0xF0)
    set_identity_z(model)
    set_word(model, 0, 45, 8192, 0)
    set_word(model, 0, 51, 0, 8192)
    sources = quiet_sources()
    sources[0][0] = (ONE, 0)
    model.step(sources)
    assert model.tiles[0].entries[2 * N] == (2048, 0)

    # 0.5 (-0.5) + 0.5j (0.5)
    assert model.step(quiet_sources())[0][0] == (-2048, 0)
    assert model.tiles[0].entries[2 * N] == (-1024, 1024)


def test_injection_order_within_branch():
    model = blank_model()
    model.write(0x0002, 1)
    model.write(0x0010, 0xF0)
    set_identity_z(model)
    set_word(model, 0, 0, UNIT, 0)
    set_word(model, 0, 1, 0, UNIT)
    set_word(model, 0, 45, UNIT, 0)
    set_word(model, 0, 51, UNIT, 0)
    sources = quiet_sources()
    sources[0][0] = (4 * ONE, 0)
    model.step(sources)
    assert model.tiles[0].entries[2 * N] == (4 * ONE, 0)

    # Branch 0 now has both ends on the converter node, which holds 7.0 from the coupling.
    # Subtracting first keeps it in range, adding first would clamp.
    model.write(0x0010, 0x11)
    sources = quiet_sources()
    sources[1][0] = (7 * ONE, 0)
    model.step(sources)
    assert model.tiles[0].entries[2 * N] == (4 * ONE, 0)
    assert model.tiles[0].entries[3 * N + 1] == (7 * ONE, 0)
    assert model.status() == 0


# REGISTERS AND RESETS

def test_registers():
    model = blank_model()
    assert [model.read(address) for address in (0x0000, 0x0001, 0x0002, 0x0003)] == [0, 0, 0, N]
    assert [model.read(0x0010 + branch) for branch in range(N)] == [0x00FF] * N

    model.write(0x0002, 3)
    model.write(0x0002, N)
    model.write(0x0002, 0xF)
    assert model.read(0x0002) == 3

    model.write(0x0000, 0xFFFF)
    model.write(0x0003, 2)
    model.write(0x0011, 0xA532)
    model.write(0x0010 + N, 0x0011)
    model.write(0x0005, 0x1234)
    assert model.read(0x0000) == 1
    assert model.read(0x0003) == N
    assert model.read(0x0011) == 0x0032
    assert model.read(0x0010 + N) == 0
    assert model.read(0x0005) == 0
    assert model.read(0x1000) == 0

    model.write(0x1000 + 114, 0x1234)
    model.write(0x1C00, 0x1234)
    assert len(model.tiles[0].halves) == 114
    with pytest.raises(RuntimeError):
        model.step(quiet_sources())


def test_status_write_one_to_clear():
    model = blank_model()
    set_identity_z(model)
    sources = quiet_sources()
    sources[0][0] = (32767, 0)
    set_word(model, 0, 24, 32767, 0)
    model.step(sources)
    assert model.status() == 1
    model.step(quiet_sources())
    assert model.status() == 1
    model.write(0x0001, 0x0006)
    assert model.read(0x0001) == 1
    model.write(0x0001, 0x0001)
    assert model.read(0x0001) == 0


# SATURATION PER HARMONIC

def saturating_model(harmonics):
    """Node 0 of each listed harmonic has Z = 2.0, so a source of 8.0 there clamps its solve row."""
    model = blank_model()
    set_identity_z(model)
    for tile in harmonics:
        set_word(model, tile, 24, 32767, 0)
    return model


def loud_sources(harmonics):
    sources = quiet_sources()
    for tile in harmonics:
        sources[0][tile] = (32767, 0)
    return sources


def test_step_harmonics():
    model = saturating_model([0, 5, 11])
    model.step(loud_sources([0, 5, 11]))
    assert model.step_harmonics == 0x821
    assert model.saturated_harmonics() == [0, 5, 11]
    assert model.read(0x0004) == 0x821
    assert model.status() == 1

    # a step with only harmonic 5 loud reports 5 alone, and the register keeps all three
    model.step(loud_sources([5]))
    assert model.saturated_harmonics() == [5]
    assert model.read(0x0004) == 0x821
    model.step(quiet_sources())
    assert model.step_harmonics == 0
    assert model.read(0x0004) == 0x821


def test_sat_harmonic_write_one_to_clear():
    model = saturating_model([0, 5, 11])
    model.step(loud_sources([0, 5, 11]))
    model.write(0x0004, 0x0020)
    assert model.read(0x0004) == 0x801
    model.write(0x0004, 0xF7DE)
    assert model.read(0x0004) == 0x801
    assert model.status() == 1

    # STATUS bits 1 and 2 leave it, bit 0 clears SAT and every bit
    model.write(0x0001, 0x0006)
    assert model.read(0x0004) == 0x801
    model.write(0x0001, 0x0001)
    assert model.read(0x0004) == 0
    assert model.status() == 0

    # a SAT_HARMONIC clear leaves SAT
    model.step(loud_sources([11]))
    model.write(0x0004, 0x0FFF)
    assert model.read(0x0004) == 0
    assert model.status() == 1


def test_sat_harmonic_resets():
    model = saturating_model([3, 7])
    model.step(loud_sources([3, 7]))
    model.reset_ring()
    assert model.read(0x0004) == 0x088
    model.reset_core()
    assert model.read(0x0004) == 0
    model.step(loud_sources([7]))
    assert model.read(0x0004) == 0x080


def test_saturating_entries_in_order():
    # tile 0 clamps V[0] in the solve, and the second of two branches from node 0 to ground clamps C[0]
    model = saturating_model([0])
    for branch in (N - 2, N - 1):
        model.write(0x0010 + branch, 0xF0)
        set_word(model, 0, 45 + branch, UNIT, 0)
    model.step(loud_sources([0]))
    assert model.tiles[0].entries[3 * N] == (-32768, 0)
    assert model.tiles[0].sat_entries == [0, 3 * N]
    assert model.tiles[1].sat_entries == []

    # the next step's source cancels the carried -8.0, and nothing clamps
    model.step(loud_sources([0]))
    assert model.tiles[0].sat_entries == []
    assert model.step_harmonics == 0


def test_reset_core_keeps_coefficients():
    model = feeder_model()
    model.write(0x0002, 4)
    model.step(feeder_sources())
    model.write(0x0000, 1)
    model.sat = True
    model.reset_core()

    assert all(entry == (0, 0) for tile in model.tiles for entry in tile.entries)
    assert model.read(0x0000) == 0
    assert model.read(0x0002) == 0
    assert [model.read(0x0010 + branch) for branch in range(N)] == [0x00FF] * N
    assert model.status() == 0
    assert model.tiles[5].halves[2 * 45] == 8192
    assert model.tiles[5].halves[2 * 24] == UNIT

    for branch in range(N):
        model.write(0x0010 + branch, (branch + 1) << 4 | branch)
    check_feeder(model)


def test_reset_ring_keeps_state():
    model = feeder_model()
    model.step(feeder_sources())
    model.overflow = True
    carried = model.tiles[0].entries[c_entry(N, 2)]
    history = model.tiles[0].entries[h_entry(N, 2)]
    model.reset_ring()
    assert model.overflow is False
    assert model.tiles[0].entries[c_entry(N, 2)] == carried == (6144, 0)
    assert model.tiles[0].entries[h_entry(N, 2)] == history == (-4608, 0)
    assert model.read(0x0012) == 0x32


# STREAMS

def test_stream_packing():
    values = [[(16 * node + k, -(16 * node + k)) for k in range(12)] for node in range(N)]
    beats = stream_beats(values)
    assert len(beats) == 3 * N

    # word 3i + g holds harmonic 4g + h of node i in bits [32h + 31 : 32h]
    assert beats[3 * 1 + 2] == (0xFFE5_001B << 96 | 0xFFE6_001A << 64 | 0xFFE7_0019 << 32 | 0xFFE8_0018)
    assert beats[0] & 0xFFFFFFFF == 0x0000_0000
    words = beat_words(beats)
    assert words[12 * 1 + 8] == 0xFFE8_0018
    assert words[12 * 5 + 11] == 0xFFA5_005B


def test_coefficient_write_to_all_tiles():
    model = DpsModel(6)
    model.write(0x1F00 + 3, 0x1234)
    model.write(0x1000 + 5 * 256 + 3, 0x4321)
    model.write(0x1D00 + 3, 0x7777)
    halves = [tile.halves[3] for tile in model.tiles]
    assert halves == [0x1234] * 5 + [0x4321] + [0x1234] * 6
