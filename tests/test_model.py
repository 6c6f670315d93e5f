# -----------------------------------------------------------------------------
# test_model.py           Self-checks of the reference model
# -----------------------------------------------------------------------------

import cmath
import dataclasses
import filecmp
import os
import pathlib
import random
import sys

import pytest

ROOT = pathlib.Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT / "model"))

import fmux_model as model  # noqa: E402
import make_cases  # noqa: E402

# -----------------------------------------------------------------------------
# Helpers
# -----------------------------------------------------------------------------


def transition_power(step, width, exponent):
    """Columns of the GF(2) matrix of `step` raised to `exponent`."""
    def apply(columns, state):
        result = 0
        for bit in range(width):
            if state >> bit & 1:
                result ^= columns[bit]
        return result

    base = [step(1 << bit) for bit in range(width)]
    power = [1 << bit for bit in range(width)]
    while exponent:
        if exponent & 1:
            power = [apply(base, column) for column in power]
        base = [apply(base, column) for column in base]
        exponent >>= 1
    return power


def is_maximal(step, width, prime_factors):
    identity = [1 << bit for bit in range(width)]
    period = (1 << width) - 1
    if transition_power(step, width, period) != identity:
        return False
    return all(transition_power(step, width, period // factor) != identity
               for factor in prime_factors)


def small_tables(cp_gaps, symbols=8, seed=7, reserved_gaps=()):
    generator = random.Random(seed)
    positions = sorted(generator.sample(range(44, 810), model.P1_ACTIVE))
    gaps = [positions[0]] + [positions[i] - positions[i - 1] for i in range(1, len(positions))]
    return model.ChannelTables(
        p1_gaps=gaps,
        s1=[generator.getrandbits(1) for _ in range(64)],
        s2=[generator.getrandbits(1) for _ in range(256)],
        pn=[generator.getrandbits(1) for _ in range(32 * ((symbols + 31) // 32))],
        cp_gaps=list(cp_gaps),
        reserved_gaps=list(reserved_gaps))


def marker(word):
    return word >> 30


def real_part(word):
    return model.signed(word, 15)


def imaginary_part(word):
    return model.signed(word >> 15, 15)

# -----------------------------------------------------------------------------
# Shift registers
# -----------------------------------------------------------------------------


def test_noise_registers_are_maximal():
    assert is_maximal(model.NoiseFiller.step_u, 31, [])
    assert is_maximal(model.NoiseFiller.step_v, 23, [47, 178481])


def test_sequence_periods_are_maximal():
    p1 = model.p1_prbs()
    register = model.P1_PRBS_SEED
    seen = set()
    while register not in seen:
        seen.add(register)
        register = ((register << 1) & 0x7FFF) | (((register >> 14) ^ (register >> 13)) & 1)
    assert len(seen) == (1 << 15) - 1 and register == model.P1_PRBS_SEED
    assert len(p1) == model.P1_ACTIVE

    reference = model.reference_sequence(3 * 2047)
    assert reference[:2047] == reference[2047:4094]
    assert all(reference[:period] != reference[period:2 * period]
               for period in (23, 89))


def test_noise_values_follow_the_bit_sequence():
    channel = 2
    filler = model.NoiseFiller(channel, 0x8000)
    u_bits = [(filler.register_u >> (30 - n)) & 1 for n in range(31)]
    v_bits = [(filler.register_v >> (22 - n)) & 1 for n in range(23)]
    for _ in range(200):
        u_new = []
        v_new = []
        for _ in range(9):
            u_bits.append(u_bits[-31] ^ u_bits[-28])
            v_bits.append(v_bits[-23] ^ v_bits[-18])
            u_new.append(u_bits[-1])
            v_new.append(v_bits[-1])
        u = int("".join(map(str, u_new)), 2)
        v = int("".join(map(str, v_new)), 2)
        n1 = model.LN[u] * model.SINE[(v + 128) % 512]
        n2 = model.LN[u] * model.SINE[v]
        word = filler.sample()
        assert model.sample_parts(word) == ((n1 * 0x8000) >> 16, (n2 * 0x8000) >> 16)


def test_noise_seeds_differ_by_channel():
    assert model.NoiseFiller(0, 1).register_u == 0x2AAAAAAA
    assert model.NoiseFiller(2, 1).register_u == 0x2AAAAAA8
    assert model.NoiseFiller(2, 1).register_v == 0x5A585A

# -----------------------------------------------------------------------------
# Carrier mapper
# -----------------------------------------------------------------------------


def test_table_layout_round_trip():
    table = small_tables([5, 7, 300], reserved_gaps=[9, 2])
    words = table.to_words()
    decoded = model.decode_tables(words)
    assert decoded["p1_gaps"] == table.p1_gaps
    assert decoded["s1"] == table.s1 and decoded["s2"] == table.s2
    assert decoded["pn"][:len(table.pn)] == table.pn
    assert decoded["cp_positions"] == [5, 12, 312]
    assert decoded["reserved_positions"] == [9, 11]
    assert words[192] == (2 << 16) | 9 and words[193] == 0
    assert words[336] == (7 << 16) | 5 and words[337] == 300
    assert table.used_words()[-4:] == [192, 193, 336, 337]


def test_full_gap_lists_have_no_closing_gap():
    table = small_tables([1] * 352, reserved_gaps=[3] * 288)
    words = table.to_words()
    decoded = model.decode_tables(words)
    assert decoded["reserved_positions"] == [3 * (n + 1) for n in range(288)]
    assert decoded["cp_positions"] == list(range(1, 353))
    used = table.used_words()
    assert used[-176 - 144:] == list(range(192, 512))


def test_loading_rule_of_the_standard_tables():
    # S1 pattern 000 and the first PN bytes as the standard tabulates them in
    # hexadecimal (Frame structure channel coding and modulation for a second
    # generation digital terrestrial television broadcasting system (DVB-T2),
    # P1 symbol and reference-sequence clauses); chips are taken MSB first.
    s1 = model.chips_from_hex("124721741D482E7B")
    pn = model.chips_from_hex("4DC2AF7B")
    assert pn[:8] == [0, 1, 0, 0, 1, 1, 0, 1]
    table = model.ChannelTables(p1_gaps=[44] + [1] * 383, s1=s1, s2=[0] * 256, pn=pn, cp_gaps=[])
    words = table.to_words()
    assert (words[96], words[97], words[106]) == (0x2E84E248, 0xDE7412B8, 0xDEF543B2)


def test_sequence_heads():
    reference = "".join(map(str, model.reference_sequence(40)))
    assert reference == "1111111111100000000011000000011110000011"
    assert model.reference_sequence(12, 30) == model.reference_sequence(42)[30:]
    assert "".join(map(str, model.p1_prbs()[:30])) == "101001101001010111010111011111"


def test_p1_symbol():
    table = model.decode_tables(small_tables([10]).to_words())
    words = model.p1_symbol(table, 3052, model.MARKER_SUPERFRAME)
    assert len(words) == model.P1_CARRIERS
    assert marker(words[0]) == model.MARKER_SUPERFRAME
    assert all(marker(word) == 0 for word in words[1:])
    active = [k for k, word in enumerate(words) if real_part(word)]
    assert len(active) == model.P1_ACTIVE
    assert all(abs(real_part(words[k])) == 3052 and imaginary_part(words[k]) == 0 for k in active)


def test_p1_coded_bits_for_s1_000():
    s1 = model.chips_from_hex("124721741D482E7B")
    table = model.ChannelTables(p1_gaps=[44] + [1] * 383, s1=s1, s2=[0] * 256, pn=[0] * 32,
                                cp_gaps=[])
    words = model.p1_symbol(model.decode_tables(table.to_words()), 1000, model.MARKER_P1)
    coded = ["1" if real_part(words[k]) < 0 else "0" for k in range(44, 52)]
    assert "".join(coded) == "10111010"


def test_data_symbol_classes():
    config = model.ChannelConfig(carriers=853, dx=3, dy=4, n_p2=1, n_data=4)
    table = model.decode_tables(small_tables([4, 3, 1, 100, 745, 10]).to_words())
    continual = {4, 7, 8, 108, 853}
    for symbol in range(1, 5):
        classes = model.carrier_classes(config, table, False, symbol)
        assert len(classes) == 853
        for k, kind in enumerate(classes):
            if k in (0, 852):
                expected = model.EDGE
            elif k % 12 == 3 * (symbol % 4):
                expected = model.SCATTERED
            elif k in continual:
                expected = model.CONTINUAL
            else:
                expected = model.CELL
            assert kind == expected, (symbol, k)


def test_p2_symbol_classes_1k():
    # The ten P2 reserved carriers of 1K, taken from the implementation of the
    # standard in GNU Radio (gr-dtv), since the standard's table was not available.
    reserved = [116, 130, 134, 157, 182, 256, 346, 478, 479, 532]
    config = model.ChannelConfig(carriers=853, p2_step=3, n_p2=2)
    table = model.decode_tables(small_tables(
        [4, 3], reserved_gaps=model.gaps_from_positions(reserved)).to_words())
    for symbol in range(2):
        classes = model.carrier_classes(config, table, True, symbol)
        assert classes.count(model.P2_PILOT) + classes.count(model.EDGE) == 285
        assert [k for k, kind in enumerate(classes) if kind == model.RESERVED] == reserved
        assert classes.count(model.CELL) == 558
        assert model.CONTINUAL not in classes and model.SCATTERED not in classes


def test_p2_extended_band_and_reserved_order():
    config = model.ChannelConfig(carriers=6913, k_ext=48, extended=True, p2_step=3)
    reserved = [47, 120, 121, 6865, 6913]
    table = model.decode_tables(small_tables(
        [], reserved_gaps=model.gaps_from_positions(reserved)).to_words())
    classes = model.carrier_classes(config, table, True, 0)
    band = [k for k in range(6913) if k < 48 or k >= 6865]
    assert all(classes[k] in (model.EDGE, model.P2_PILOT) for k in band)
    assert [k for k, kind in enumerate(classes) if kind == model.RESERVED] == [121]
    assert classes[120] == model.P2_PILOT
    assert classes.count(model.CELL) == 6913 - 2305 - 64 - 1


def test_8k_p2_cells_normal_and_extended():
    normal = model.ChannelConfig(carriers=6817, k_ext=48, p2_step=3)
    extended = model.ChannelConfig(carriers=6913, k_ext=48, extended=True, p2_step=3)
    empty = model.decode_tables(small_tables([]).to_words())
    assert model.carrier_classes(normal, empty, True, 0).count(model.CELL) == 6817 - 2273
    assert model.carrier_classes(extended, empty, True, 0).count(model.CELL) == 6913 - 2305 - 64


def test_scattered_pilots_in_extended_mode():
    for carriers, k_ext, dx, dy, differs in ((6913, 48, 24, 4, True), (6913, 48, 6, 16, True),
                                             (13921, 144, 24, 4, True), (27841, 288, 24, 4, False),
                                             (6913, 48, 3, 4, False), (6913, 48, 6, 2, False)):
        extended = model.ChannelConfig(carriers=carriers, k_ext=k_ext, extended=True, dx=dx, dy=dy)
        normal_rule = dataclasses.replace(extended, extended=False)
        empty = model.decode_tables(small_tables([]).to_words())
        for symbol in range(1, dy + 1):
            ext = model.carrier_classes(extended, empty, False, symbol)
            assert all(ext[k] == model.SCATTERED for k in range(1, carriers - 1)
                       if (k - k_ext) % (dx * dy) == dx * (symbol % dy))
            same = ext == model.carrier_classes(normal_rule, empty, False, symbol)
            assert same != differs, (carriers, dx, dy, symbol)


def test_continual_pilot_on_a_scattered_pilot():
    config = model.ChannelConfig(carriers=27265, k_ext=288, dx=24, dy=4, n_p2=1, n_data=4,
                                 amp_sp=1001, amp_cp=1002)
    table = model.decode_tables(small_tables([264]).to_words())
    for symbol in range(1, 5):
        amplitude = model.symbol_layout(config, table, False, symbol)[264][0]
        assert amplitude == (1001 if symbol % 4 == 3 else 1002)


def test_pilot_sign_and_reference_offset():
    empty = model.decode_tables(small_tables([], reserved_gaps=[103]).to_words())
    for config in (model.ChannelConfig(carriers=853, amp_sp=1001, amp_p2=1003),
                   model.ChannelConfig(carriers=6817, k_ext=48, dx=24, dy=2),
                   model.ChannelConfig(carriers=6913, k_ext=48, extended=True, dx=24, dy=2)):
        k_ref = 0 if config.extended else config.k_ext
        reference = model.reference_sequence(config.carriers + k_ref)
        for p2_symbol, symbol in ((True, 0), (False, 1)):
            layout = model.symbol_layout(config, empty, p2_symbol, symbol)
            for k, entry in enumerate(layout):
                if entry is not None and entry[0]:
                    assert entry[1] == reference[k + k_ref] ^ empty["pn"][symbol]
            assert layout[103] == ((0, 0) if p2_symbol else None)
    config = model.ChannelConfig(carriers=853, amp_sp=1001, amp_p2=1003)
    table = model.decode_tables(small_tables([3, 1]).to_words())
    p2 = model.symbol_layout(config, table, True, 0)
    data = model.symbol_layout(config, table, False, 2)
    assert [p2[k][0] for k in (0, 3, 852)] == [1003, 1003, 1003] and p2[4] is None
    assert [data[k][0] for k in (0, 6, 852)] == [1001, 1001, 1001] and data[5] is None


def test_superframe_structure():
    config = model.ChannelConfig(carriers=853, n_p2=2, n_data=3, n_t2=3)
    tables = small_tables([40, 40])
    decoded = model.decode_tables(tables.to_words())
    generator = random.Random(1)
    cells = make_cases.make_cells([config] * 2, decoded, make_cases.default_cell_plan, generator)
    words = model.map_carriers([config] * 2, tables.to_words(), cells)
    per_frame = 853 + 5 * 853
    assert len(words) == 2 * 3 * per_frame
    markers = [(index, marker(word)) for index, word in enumerate(words) if marker(word)]
    expected = []
    for frame in range(6):
        base = frame * per_frame
        expected.append((base, 3 if frame % 3 == 0 else 2))
        expected += [(base + 853 * (1 + symbol), 1) for symbol in range(5)]
    assert markers == expected

# -----------------------------------------------------------------------------
# Bias balancing
# -----------------------------------------------------------------------------


def test_bias_sums_saturate_and_clamp():
    balancer = model.BiasBalancer(1500)
    for _ in range(1100):
        balancer.add(8191, -8192)
    assert (balancer.sum_real, balancer.sum_imaginary) == (model.SUM_MAX, model.SUM_MIN)
    assert balancer.balance() == (-1500, 1500)
    assert (balancer.sum_real, balancer.sum_imaginary) == (model.SUM_MAX - 1500, model.SUM_MIN + 1500)
    for _ in range(1024):
        balancer.add(-8192, 8191)
    assert (balancer.sum_real, balancer.sum_imaginary) == (-1501, 476)
    assert balancer.balance() == (1500, -476)
    assert balancer.balance() == (1, 0)
    assert balancer.balance() == (0, 0)


def test_bias_sums_clear_at_every_symbol():
    config = model.ChannelConfig(carriers=853, n_p2=1, n_data=1, bb_limit=8191)
    tables = small_tables([200])
    decoded = model.decode_tables(tables.to_words())
    first, second = model.cells_per_symbol(config, decoded)
    cells = [(model.CELL_L1, model.cell_data(1000, -1000))] * 3
    cells += [(model.CELL_DATA, 0)] * (first - 3)
    cells += [(model.CELL_L1, model.cell_data(100, -100)), (model.CELL_BIAS, model.cell_data(77, 77))]
    cells += [(model.CELL_DATA, 0)] * (second - 2)
    cells = [(index == 0, kind, data) for index, (kind, data) in enumerate(cells)]
    words = model.map_carriers([config], tables.to_words(), cells)
    values = [(real_part(word), imaginary_part(word)) for word in words]
    assert (-100, 100) in values
    assert (-3100, 3100) not in values and (77, 77) not in values


def test_bias_case_reaches_saturation():
    case = make_cases.bias_case()

    class Unsaturated(model.BiasBalancer):
        def add(self, real, imaginary):
            self.sum_real += real
            self.sum_imaginary += imaginary

    channels = make_cases.build_case(case)
    entry = channels[1]
    saved = model.BiasBalancer
    model.BiasBalancer = Unsaturated
    try:
        unsaturated = model.map_carriers(entry["configs"], entry["words"], entry["cells"])
    finally:
        model.BiasBalancer = saved
    assert unsaturated != entry["carriers"]

# -----------------------------------------------------------------------------
# Sample path
# -----------------------------------------------------------------------------


def test_p1_prefix_and_postfix_follow_the_main_part():
    generator = random.Random(5)
    main_part = [model.sample_word(generator.randrange(-20000, 20000),
                                   generator.randrange(-20000, 20000)) for _ in range(1024)]
    output = model.p1_output(main_part)
    assert len(output) == 2048
    assert output[542:1566] == main_part
    for n in range(1024):
        rotated = output[n] if n < 542 else output[1024 + n]
        real, imaginary = model.sample_parts(main_part[n])
        exact = complex(real, imaginary) * cmath.exp(2j * cmath.pi * n / 1024)
        got = complex(*model.sample_parts(rotated))
        assert abs(got - exact) < 2.0, n


def test_rotation_saturates():
    word = model.sample_word(32767, 32767)
    assert model.sample_parts(model.rotate(word, 0)) == (32766, 32766)
    assert model.sample_parts(model.rotate(word, 128)) == (0, 32767)
    corner = model.sample_word(-32768, -32768)
    assert model.sample_parts(model.rotate(corner, 640)) == (0, 32767)


def test_east_schedule_with_fef_and_fill():
    config = model.ChannelConfig(n_t2=2, fef_interval=1, frame_len=100, fef_len=50)
    generator = random.Random(3)
    samples = make_cases.make_samples([config] * 2, generator)
    east = model.east_samples(1, [config] * 2, samples, 4500, 2)
    assert len(east) == 9000
    filler = model.NoiseFiller(1, config.noise_gain)
    frames = model.split_superframes([config] * 2, samples)
    expected = []
    for superframe in frames:
        for main_part, body in superframe:
            expected += model.p1_output(main_part) + body
            expected += [filler.sample() for _ in range(50)]
        expected += [filler.sample() for _ in range(4500 - 2 * (2048 + 100 + 50))]
    assert east == expected


def test_east_cut_inside_a_frame():
    config = model.ChannelConfig(n_t2=2, frame_len=1000, fef_interval=0)
    samples = make_cases.make_samples([config] * 2, random.Random(4))
    east = model.east_samples(0, [config] * 2, samples, 5000, 3)
    frames = model.split_superframes([config] * 2, samples)
    first = model.p1_output(frames[0][0][0]) + frames[0][0][1] + model.p1_output(frames[0][1][0])
    third = model.p1_output(frames[1][0][0]) + frames[1][0][1] + model.p1_output(frames[1][1][0])
    assert east[:5000] == first[:5000]
    filler = model.NoiseFiller(0, config.noise_gain)
    assert east[5000:10000] == [filler.sample() for _ in range(5000)]
    assert east[10000:] == third[:5000]


def test_configuration_change_takes_effect_at_the_boundary():
    first = model.ChannelConfig(n_t2=1, frame_len=300, fef_interval=1, fef_len=100, noise_gain=0x1000)
    second = model.ChannelConfig(n_t2=2, frame_len=200, fef_interval=0, noise_gain=0x9000)
    configs = [first, second]
    samples = make_cases.make_samples(configs, random.Random(6))
    assert len(samples) == 1324 + 2 * 1224
    east = model.east_samples(2, configs, samples, 4600, 2)
    frames = model.split_superframes(configs, samples)
    filler = model.NoiseFiller(2, 0x1000)
    expected = model.p1_output(frames[0][0][0]) + frames[0][0][1]
    expected += [filler.sample() for _ in range(4600 - len(expected))]
    filler.gain = 0x9000
    for main_part, body in frames[1]:
        expected += model.p1_output(main_part) + body
    expected += [filler.sample() for _ in range(9200 - len(expected))]
    assert east == expected


def test_disabled_channel_sends_zero():
    config = model.ChannelConfig(enabled=False)
    assert model.east_samples(2, [config], [], 3000, 2) == [0] * 6000

# -----------------------------------------------------------------------------
# Cases
# -----------------------------------------------------------------------------


@pytest.mark.parametrize("channels", sorted(make_cases.LEVELS))
def test_committed_cases_are_generated(tmp_path, channels):
    assert make_cases.main(["--channels", str(channels), "--out", str(tmp_path)]) == 0
    committed = ROOT / "tests" / "cases" / make_cases.LEVELS[channels]
    levels = {folder for folder in make_cases.LEVELS.values() if folder}
    names = sorted(os.listdir(tmp_path))
    assert names and sorted(set(os.listdir(committed)) - levels) == names
    for name in names:
        files = sorted(os.listdir(tmp_path / name))
        assert sorted(os.listdir(committed / name)) == files
        match, mismatch, errors = filecmp.cmpfiles(tmp_path / name, committed / name, files,
                                                   shallow=False)
        assert not mismatch and not errors, (name, mismatch, errors)
