#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# conformance.py          DVB-T2 conformance cases and fact checks
# -----------------------------------------------------------------------------

import argparse
import dataclasses
import os
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(HERE))
sys.path.insert(0, HERE)

import facts  # noqa: E402

# -----------------------------------------------------------------------------
# Register map and table layout
# -----------------------------------------------------------------------------

REG_CTRL        = 0x004
REG_SF_PERIOD   = 0x008
REG_CFG_LOAD    = 0x00C
CHANNEL_BASE    = 0x100
CHANNEL_STRIDE  = 0x40
REG_CARRIERS    = 0x00
REG_PILOTS      = 0x04
REG_SYMBOLS     = 0x08
REG_FRAMES      = 0x0C
REG_FRAME_LEN   = 0x10
REG_FEF_LEN     = 0x14
REG_AMP_SP_CP   = 0x18
REG_AMP_P2_P1   = 0x1C
REG_BALANCE     = 0x20
REG_TABLE_ADDR  = 0x24
REG_TABLE_DATA  = 0x28

TABLE_WORDS     = 512
WORD_P1_GAP     = 0
WORD_S1         = 96
WORD_PN         = 106
WORD_RESERVED   = 192
WORD_CP         = 336
RESERVED_SIZE   = 288
CP_SIZE         = 352

P1_CARRIERS     = 853
P1_ACTIVE       = 384

# Distinct amplitudes, so that every pilot class can be told from its value
AMP_SP          = 1000
AMP_CP          = 1400
AMP_P2          = 1800
AMP_P1          = 2200
AMPLITUDE_NAMES = {AMP_SP: "A_SP", AMP_CP: "A_CP", AMP_P2: "A_P2", AMP_P1: "A_P1"}

# -----------------------------------------------------------------------------
# Sequences from the recorded facts
# -----------------------------------------------------------------------------


def bits(text):
    return [int(character) for character in text]


def hex_chips(text):
    """Chips of a hexadecimal table string, most significant bit of each byte first."""
    data = bytes.fromhex(text)
    return [(data[index // 8] >> (7 - index % 8)) & 1 for index in range(8 * len(data))]


def extend(recorded, taps, length):
    """Continue a recorded sequence by its recurrence x(n) = xor of x(n - tap)."""
    sequence = list(recorded)
    while len(sequence) < length:
        value = 0
        for tap in taps:
            value ^= sequence[len(sequence) - tap]
        sequence.append(value)
    return sequence


def recurrence_holds(recorded, taps):
    start = max(taps)
    return all(recorded[n] == sum(recorded[n - tap] for tap in taps) % 2 for n in range(start, len(recorded)))


# w(k + 11) = w(k) xor w(k + 2) for 1 + x^2 + x^11, q(n + 15) = q(n + 1) xor q(n)
# for 1 + x^14 + x^15. Both are checked on the recorded bits before use.
W_TAPS = (11, 9)
Q_TAPS = (15, 14)
W_RECORDED = bits(facts.W_FIRST_40)
Q_RECORDED = bits(facts.P1_Q_FIRST_30)
REFERENCE = extend(W_RECORDED, W_TAPS, 32768 + 288)
SCRAMBLE = extend(Q_RECORDED, Q_TAPS, P1_ACTIVE)
S1_CHIPS = hex_chips(facts.S1_000_HEX)
PN_CHIPS = hex_chips(facts.PN_FIRST_HEX)

# -----------------------------------------------------------------------------
# Cases
# -----------------------------------------------------------------------------


@dataclasses.dataclass
class Case:
    name:      str
    fft:       str
    extended:  bool
    pattern:   str
    n_p2:      int
    n_data:    int
    n_t2:      int = 1
    continual: tuple = ()
    reserved:  tuple = ()
    full:      bool = False
    top:       bool = False

    @property
    def carriers(self):
        table = facts.CARRIERS_EXTENDED if self.extended else facts.CARRIERS_NORMAL
        return table[self.fft]

    @property
    def k_ext(self):
        return facts.K_EXT[self.fft]

    @property
    def k_ref(self):
        return 0 if self.extended else self.k_ext

    @property
    def k_sp(self):
        return self.k_ext if self.extended else 0

    @property
    def dx(self):
        return facts.PILOT_PATTERNS[self.pattern][0]

    @property
    def dy(self):
        return facts.PILOT_PATTERNS[self.pattern][1]

    @property
    def p2_step(self):
        return facts.P2_STEP[self.fft]

    @property
    def symbols(self):
        return self.n_p2 + self.n_data

    @property
    def length(self):
        return self.n_t2 * (P1_CARRIERS + self.symbols * self.carriers)

    def __post_init__(self):
        self.reserved_set = set(self.reserved)
        self.continual_set = set(self.continual)

    def title(self):
        mode = "extended" if self.extended else "normal"
        return "%s %s %s%s" % (self.fft, mode, self.pattern, ", full lists" if self.full else "")


def shifted(positions, offset):
    return tuple(position + offset for position in positions)


# The 32K PP7 set as software loads it: the groups merged, sorted and without
# duplicates.
CP_32K_PP7 = tuple(sorted(set(position for group in facts.CP_32K_PP7_GROUPS.values() for position in group)))
CP_32K_PP7_EXTENDED = tuple(sorted(set(CP_32K_PP7 + facts.CP_32K_PP7_EXTENDED_ADDED)))

# Each run of the RTL harness takes up to three cases, on channels 0, 1 and 2
# in order. A case marked top goes on the level's highest channel instead, so
# that the fourth channel of a four-channel level is tested too. The first
# three runs load only the recorded positions, the last one the full 32K lists.
RUNS = [
    [
        Case("1k_pp1", "1K", False, "PP1", n_p2=2, n_data=62, n_t2=2, reserved=facts.P2_RESERVED_1K),
        Case("8k_pp7", "8K", False, "PP7", n_p2=2, n_data=4, reserved=facts.P2_RESERVED_8K_KNOWN),
        Case("32k_pp7", "32K", False, "PP7", n_p2=1, n_data=3, continual=facts.CP_32K_PP7_FIRST),
    ],
    [
        Case("1k_pp2", "1K", False, "PP2", n_p2=1, n_data=3, reserved=facts.P2_RESERVED_1K),
        Case("8k_ext_pp7", "8K", True, "PP7", n_p2=2, n_data=4,
             continual=facts.CP_8K_PP7_EXTENDED_ADDED,
             reserved=shifted(facts.P2_RESERVED_8K_KNOWN, facts.K_EXT["8K"])),
        Case("32k_ext_pp7", "32K", True, "PP7", n_p2=1, n_data=3,
             continual=facts.CP_32K_PP7_FIRST + facts.CP_32K_PP7_EXTENDED_ADDED),
    ],
    [
        Case("8k_ext_pp8", "8K", True, "PP8", n_p2=2, n_data=4,
             reserved=shifted(facts.P2_RESERVED_8K_KNOWN, facts.K_EXT["8K"])),
        Case("8k_pp8", "8K", False, "PP8", n_p2=2, n_data=4, reserved=facts.P2_RESERVED_8K_KNOWN),
    ],
    [
        Case("32k_pp7_full", "32K", False, "PP7", n_p2=1, n_data=4, n_t2=2, full=True,
             continual=CP_32K_PP7, reserved=facts.P2_RESERVED_32K),
        Case("32k_ext_pp7_full", "32K", True, "PP7", n_p2=1, n_data=4, n_t2=2, full=True, top=True,
             continual=CP_32K_PP7_EXTENDED, reserved=shifted(facts.P2_RESERVED_32K, facts.K_EXT["32K"])),
    ],
]
CASES = {case.name: case for run in RUNS for case in run}

# The bad-load test writes this one continual pilot of the extended full list
# one carrier higher into the RTL's table, while the model keeps the list.
BAD_LOAD_CASE = "32k_ext_pp7_full"
BAD_LOAD_POSITION = (10568, 10569)


def channels_of(cases, channels):
    """Channel of each case of a run on a level with this many channels."""
    placed = [channels - 1 if case.top else index for index, case in enumerate(cases)]
    assert len(set(placed)) == len(placed) and max(placed) < channels, "cases overlap on a channel"
    return placed

# -----------------------------------------------------------------------------
# Tables and register writes
# -----------------------------------------------------------------------------

# The P1 positions of the standard are not recorded. The stand-in places the
# 384 active carriers at 44, 46, ... 810, so only their order is checked.
P1_GAPS = [44] + [2] * (P1_ACTIVE - 1)
P1_POSITIONS = [44 + 2 * index for index in range(P1_ACTIVE)]


def gap_list(positions):
    ordered = sorted(set(positions))
    return [position - previous for previous, position in zip([0] + ordered[:-1], ordered)]


def pack_bits(words, first, chips):
    for index, chip in enumerate(chips):
        words[first + index // 32] |= chip << (index % 32)


def pack_gaps(words, first, size, positions):
    gaps = gap_list(positions)
    assert len(gaps) <= size and all(0 < gap < 65536 for gap in gaps)
    if len(gaps) < size:
        gaps.append(0)
    for index, gap in enumerate(gaps):
        words[first + index // 2] |= gap << (16 * (index % 2))


def table_words(case, continual=None):
    words = [0] * TABLE_WORDS
    for index, gap in enumerate(P1_GAPS):
        words[WORD_P1_GAP + index // 4] |= gap << (8 * (index % 4))
    # No S2 pattern is recorded, so its words stay 0.
    pack_bits(words, WORD_S1, S1_CHIPS)
    pack_bits(words, WORD_PN, PN_CHIPS)
    pack_gaps(words, WORD_RESERVED, RESERVED_SIZE, case.reserved)
    pack_gaps(words, WORD_CP, CP_SIZE, case.continual if continual is None else continual)
    return words


def loaded_continual(case, bad_load):
    if not bad_load or case.name != BAD_LOAD_CASE:
        return case.continual
    right, wrong = BAD_LOAD_POSITION
    assert right in case.continual_set and wrong not in case.continual_set
    return tuple(sorted(set(case.continual) - {right} | {wrong}))


def channel_writes(channel, case, bad_load=False):
    base = CHANNEL_BASE + CHANNEL_STRIDE * channel
    writes = [
        (base + REG_CARRIERS, case.carriers | case.k_ext << 16 | int(case.extended) << 28),
        (base + REG_PILOTS, case.dx | case.dy << 8 | case.p2_step << 16),
        (base + REG_SYMBOLS, case.n_p2 | case.n_data << 16),
        (base + REG_FRAMES, case.n_t2),
        (base + REG_FRAME_LEN, 4096),
        (base + REG_FEF_LEN, 0),
        (base + REG_AMP_SP_CP, AMP_SP | AMP_CP << 16),
        (base + REG_AMP_P2_P1, AMP_P2 | AMP_P1 << 16),
        (base + REG_BALANCE, 0),
        (base + REG_TABLE_ADDR, 0),
    ]
    words = table_words(case, loaded_continual(case, bad_load))
    writes += [(base + REG_TABLE_DATA, word) for word in words]
    return writes


def run_script(cases, channels, bad_load=False):
    writes = []
    enable = 0
    for channel, case in zip(channels_of(cases, channels), cases):
        writes += channel_writes(channel, case, bad_load)
        enable |= 1 << channel
    writes += [(REG_SF_PERIOD, 1 << 20), (REG_CTRL, enable), (REG_CFG_LOAD, 1)]
    return writes


def cell_data(index):
    """Cell n: Q = n mod 8191 + 1, never 0, and I = n / 8191 (as the RTL harness sends it)."""
    return ((index % 8191 + 1) << 14) | (index // 8191)

# -----------------------------------------------------------------------------
# Expected carriers
# -----------------------------------------------------------------------------


def expected_carrier(case, symbol, k):
    """(class, amplitude) of carrier k of symbol l under the release 1.1 rules."""
    last = case.carriers - 1
    if symbol < case.n_p2:
        if k == 0 or k == last:
            return "edge", AMP_P2
        band = case.extended and (k < case.k_ext or k > last - case.k_ext)
        if k % case.p2_step == 0 or band:
            return "P2", AMP_P2
        if k in case.reserved_set:
            return "reserved", 0
        return "cell", None
    if k == 0 or k == last:
        return "edge", AMP_SP
    if (k - case.k_sp) % (case.dx * case.dy) == case.dx * (symbol % case.dy):
        return "SP", AMP_SP
    if k in case.continual_set:
        return "CP", AMP_CP
    return "cell", None


def pilot_bit(case, symbol, k):
    return REFERENCE[k + case.k_ref] ^ PN_CHIPS[symbol]


def p1_coded_bits():
    """c(i) over the first S1 copy, with d(-1) = 0."""
    coded = []
    differential = 0
    for index, chip in enumerate(S1_CHIPS):
        differential ^= chip
        coded.append(differential ^ SCRAMBLE[index])
    return coded

# -----------------------------------------------------------------------------
# Observed carriers
# -----------------------------------------------------------------------------


def signed(value, width):
    value &= (1 << width) - 1
    return value - (1 << width) if value >> (width - 1) else value


def decode(word):
    """(kind, value, marker): kind is cell, zero, pilot or odd."""
    marker = word >> 30
    real = signed(word, 15)
    imaginary = signed(word >> 15, 15)
    if imaginary != 0:
        if imaginary < 0 or real < 0:
            return "odd", (real, imaginary), marker
        return "cell", real * 8191 + imaginary - 1, marker
    if real == 0:
        return "zero", 0, marker
    return "pilot", real, marker


def amplitude_name(value):
    return AMPLITUDE_NAMES.get(abs(value), str(abs(value)))

# -----------------------------------------------------------------------------
# Fact book
# -----------------------------------------------------------------------------


class Fact:
    def __init__(self, name, text):
        self.name = name
        self.text = text
        self.checked = 0
        self.missed = 0
        self.examples = []
        self.unable = []

    def failed(self):
        return self.missed > 0 or self.checked == 0 or bool(self.unable)


class Book:
    """Evidence for each fact. A fact without evidence, or with a part that could not run, fails."""

    def __init__(self):
        self.facts = {}

    def declare(self, name, text):
        self.facts.setdefault(name, Fact(name, text))

    def check(self, name, good, miss):
        fact = self.facts[name]
        fact.checked += 1
        if not good:
            fact.missed += 1
            if len(fact.examples) < 4:
                fact.examples.append(miss() if callable(miss) else miss)

    def unable(self, name, reason):
        self.facts[name].unable.append(reason)

    def failed(self):
        return [fact.name for fact in self.facts.values() if fact.failed()]

    def incomplete(self):
        return [fact.name for fact in self.facts.values() if fact.unable]

    def report(self, target):
        for fact in self.facts.values():
            print("FACT %s %-24s %7d  %s" % ("FAIL" if fact.failed() else "PASS", fact.name, fact.checked,
                                             fact.text))
            for reason in fact.unable:
                print("       could not run: %s" % reason)
            if fact.checked == 0 and not fact.unable:
                print("       no evidence")
            for example in fact.examples:
                print("       %s" % example)
            if fact.missed > len(fact.examples):
                print("       %d misses of %d checks" % (fact.missed, fact.checked))
        for text in NOT_COVERED:
            print("NOT COVERED %s" % text)
        failed = self.failed()
        print("CONFORMANCE %s %s: %d of %d facts pass" % (target, "FAIL" if failed else "PASS",
                                                           len(self.facts) - len(failed), len(self.facts)))
        return failed


FACTS = [
    ("inputs", "recorded sequences follow their generators and give table words 96, 97 and 106"),
    ("reference_sequence", "w(0..39) on the K_ext band of 8K and 32K extended P2 symbols"),
    ("p1_s1_000", "P1 coded bits c(0..7) for S1 = 000"),
    ("p1_scrambler", "P1 scrambling bits q(0..29) behind c(i) = d(i) xor q(i), d(-1) = 0"),
    ("p1_symbol", "P1: c(0..63), 384 carriers at A_P1, the others 0, marker 3 then 2"),
    ("pn_chips", "PN chips 0..63 on carrier 0 of the 1K symbols, from l = 0 in each T2 frame"),
    ("p2_cells_1k", "1K P2 symbol: 285 P2 pilots, 10 reserved carriers, 558 cells"),
    ("p2_cells_8k", "8K normal P2 symbol: 4472 cells with 72 reserved (5 loaded)"),
    ("p2_cells_8k_extended", "8K extended P2 symbol: 136 cells fewer than release 1.0 (5 of 72 reserved loaded)"),
    ("p2_cells_32k", "32K normal P2 symbol: P2_STEP 6, 22432 cells with 288 reserved, plus those not loaded"),
    ("p2_band_extended", "every carrier of the K_ext bands of an extended P2 symbol is a P2 pilot"),
    ("p2_reserved", "P2 reserved carriers are 0 and take no cell"),
    ("p2_no_continual", "no continual pilot in P2 symbols"),
    ("cp_on_sp", "32K PP7 normal, k = 264: A_SP when l mod 4 = 3, else A_CP"),
    ("kext_offset", "normal 8K and 32K pilots carry w(k + K_ext), extended ones w(k)"),
    ("extended_sp", "extended 8K PP7 and PP8 scattered pilots at (k - K_ext) mod (Dx Dy)"),
    ("full_lists", "32K PP7 groups give 180 positions (182 extended) from the recorded first ten, "
                   "and 288 reserved carriers miss every P2 pilot"),
    ("cells_32k_full", "32K PP7 with the full lists: 22432 cells in each P2 symbol, 26836 normal and "
                       "27404 extended in each data symbol"),
]

# The RTL's captures are also compared with the model, word by word.
MODEL_FACTS = [
    ("model_full_lists", "32K PP7 with the full lists, normal and extended: class and value of every "
                         "carrier equal the model's"),
]


# Recorded figures that no case can reach with the lists at hand
NOT_COVERED = [
    "P1 carrier positions (a stand-in at 44 + 2i is loaded) and the coded bits after the first S1 copy "
    "(no S2 pattern is recorded)",
    "no 1K or 8K continual-pilot list, so no count of cells of a 1K or 8K data symbol (C_DATA)",
    "P2 reserved carriers: 1K and 32K complete, 8K %d of %d" %
    (len(facts.P2_RESERVED_8K_KNOWN), facts.P2_RESERVED_8K_COUNT),
    "the typed-in 32K lists position by position: a position typed wrong but still off the scattered "
    "pilots (continual) or the P2 pilots (reserved) keeps every count above",
    "PN chips beyond %d, the 2K, 4K and 16K modes, PP3 to PP6, MISO and frame closing symbols" %
    (len(PN_CHIPS) - 1),
]


def case_facts(case):
    return [
        ("classes_" + case.name, "%s: class of every carrier of P2 and data symbols" % case.title()),
        ("values_" + case.name, "%s: pilot signs, markers and cells in order" % case.title()),
    ]


def new_book(cases, more_facts=()):
    book = Book()
    for name, text in FACTS + list(more_facts):
        book.declare(name, text)
    for case in cases:
        for name, text in case_facts(case):
            book.declare(name, text)
    return book

# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------


def bit_text(values):
    return "".join("x" if value is None else str(value) for value in values)


def check_inputs(book):
    book.check("inputs", recurrence_holds(W_RECORDED, W_TAPS), "w(0..39) do not follow 1 + x^2 + x^11")
    book.check("inputs", W_RECORDED[:11] == [1] * 11, "w does not start from all ones")
    book.check("inputs", recurrence_holds(Q_RECORDED, Q_TAPS), "q(0..29) do not follow 1 + x^14 + x^15")
    book.check("inputs", PN_CHIPS[:8] == bits(facts.PN_FIRST_CHIPS), "PN chips 0..7 differ from the first byte")
    book.check("inputs", p1_coded_bits()[:8] == bits(facts.P1_C_S1_000),
               "the test's P1 coding differs from the recorded c(0..7)")
    words = table_words(RUNS[0][0])
    for address, value in ((WORD_S1, facts.TABLE_WORD_96), (WORD_S1 + 1, facts.TABLE_WORD_97),
                           (WORD_PN, facts.TABLE_WORD_106)):
        book.check("inputs", words[address] == value,
                   "table word %d is 0x%08X, recorded 0x%08X" % (address, words[address], value))

    groups = facts.CP_32K_PP7_GROUPS
    for name, size in facts.CP_32K_PP7_GROUP_SIZES.items():
        book.check("full_lists", len(groups[name]) == size,
                   "group %s has %d positions, recorded %d" % (name, len(groups[name]), size))
    book.check("full_lists", len(CP_32K_PP7) == facts.CP_32K_PP7_COUNT,
               "32K PP7 set has %d positions, recorded %d" % (len(CP_32K_PP7), facts.CP_32K_PP7_COUNT))
    book.check("full_lists", len(CP_32K_PP7_EXTENDED) == facts.CP_32K_PP7_EXTENDED_COUNT,
               "extended set has %d positions, recorded %d" %
               (len(CP_32K_PP7_EXTENDED), facts.CP_32K_PP7_EXTENDED_COUNT))
    first = CP_32K_PP7[:len(facts.CP_32K_PP7_FIRST)]
    book.check("full_lists", first == facts.CP_32K_PP7_FIRST,
               "32K PP7 set starts %s, recorded %s" % (first, facts.CP_32K_PP7_FIRST))
    reserved = facts.P2_RESERVED_32K
    book.check("full_lists", len(set(reserved)) == len(reserved) == facts.P2_RESERVED_32K_COUNT,
               "%d reserved carriers, %d distinct, recorded %d" %
               (len(reserved), len(set(reserved)), facts.P2_RESERVED_32K_COUNT))
    last = facts.CARRIERS_NORMAL["32K"] - 1
    on_pilots = [k for k in reserved if k % facts.P2_STEP["32K"] == 0 or not 0 < k < last]
    book.check("full_lists", not on_pilots, "reserved carriers on P2 pilots or edges: %s" % on_pilots)


def check_p1(book, case, frame, words):
    """words: the 853 carriers of one P1 symbol."""
    coded = p1_coded_bits()
    active = set(P1_POSITIONS)
    observed = []
    for k, word in enumerate(words):
        kind, value, marker = decode(word)
        want_marker = (3 if frame == 0 else 2) if k == 0 else 0
        book.check("p1_symbol", marker == want_marker,
                   lambda: "%s frame %d: P1 carrier %d marker %d, expected %d" % (case.name, frame, k, marker,
                                                                                 want_marker))
        if k in active:
            good = kind == "pilot" and abs(value) == AMP_P1
            book.check("p1_symbol", good, lambda: "%s frame %d: P1 carrier %d is %s, expected A_P1" %
                       (case.name, frame, k, describe(kind, value)))
            observed.append(int(value < 0) if good else None)
        else:
            book.check("p1_symbol", kind == "zero", lambda: "%s frame %d: P1 carrier %d is %s, expected 0" %
                       (case.name, frame, k, describe(kind, value)))
    for index, bit in enumerate(coded):
        book.check("p1_symbol", observed[index] == bit, lambda: "%s frame %d: c(%d) = %s, expected %d" %
                   (case.name, frame, index, bit_text([observed[index]]), bit))

    first = observed[:8]
    book.check("p1_s1_000", first == bits(facts.P1_C_S1_000), "%s frame %d: c(0..7) %s, recorded %s" %
               (case.name, frame, bit_text(first), facts.P1_C_S1_000))
    differential = 0
    recovered = []
    for index in range(len(Q_RECORDED)):
        differential ^= S1_CHIPS[index]
        recovered.append(None if observed[index] is None else observed[index] ^ differential)
    book.check("p1_scrambler", recovered == Q_RECORDED, "%s frame %d: q(0..29) %s, recorded %s" %
               (case.name, frame, bit_text(recovered), facts.P1_Q_FIRST_30))


def describe(kind, value):
    if kind == "pilot":
        return "pilot %s%s" % ("-" if value < 0 else "+", amplitude_name(value))
    if kind == "cell":
        return "cell %d" % value
    if kind == "odd":
        return "word I %d Q %d" % value
    return kind


def check_case(book, case, words):
    """words: the captured carrier words of one superframe of the case."""
    classes = "classes_" + case.name
    values = "values_" + case.name
    if len(words) < case.length:
        for name in (classes, values):
            book.unable(name, "%s: %d of %d carriers captured" % (case.name, len(words), case.length))
        return

    next_cell = 0
    position = 0
    for frame in range(case.n_t2):
        check_p1(book, case, frame, words[position:position + P1_CARRIERS])
        position += P1_CARRIERS
        for symbol in range(case.symbols):
            cells = 0
            for k in range(case.carriers):
                kind, value, marker = decode(words[position + k])
                want, amplitude = expected_carrier(case, symbol, k)
                if want == "cell":
                    class_good = kind == "cell"
                elif want == "reserved":
                    class_good = kind == "zero"
                else:
                    class_good = kind == "pilot" and abs(value) == amplitude
                book.check(classes, class_good, lambda: "%s frame %d l=%d k=%d: %s, expected %s" %
                           (case.name, frame, symbol, k, describe(kind, value), want))

                # A cell out of place moves the expected index, so one wrong class
                # is not counted again on every later cell.
                want_marker = 1 if k == 0 else 0
                value_good = marker == want_marker
                if class_good and kind == "pilot":
                    value_good = value_good and int(value < 0) == pilot_bit(case, symbol, k)
                if class_good and kind == "cell":
                    value_good = value_good and value == next_cell
                book.check(values, value_good, lambda: "%s frame %d l=%d k=%d: %s, marker %d, expected %s" %
                           (case.name, frame, symbol, k, describe(kind, value), marker,
                            expected_value(case, symbol, k, want, next_cell)))
                if kind == "cell":
                    cells += 1
                    next_cell = value + 1
                elif want == "cell":
                    next_cell += 1

                check_rules(book, case, frame, symbol, k, want, kind, value, class_good)
            if symbol < case.n_p2:
                check_p2_count(book, case, frame, symbol, cells)
            if case.full:
                check_full_count(book, case, frame, symbol, cells)
            position += case.carriers


def expected_value(case, symbol, k, want, next_cell):
    if want == "cell":
        return "cell %d" % next_cell
    if want == "reserved":
        return "0"
    amplitude = expected_carrier(case, symbol, k)[1]
    return "pilot %s%s" % ("-" if pilot_bit(case, symbol, k) else "+", AMPLITUDE_NAMES[amplitude])


def check_rules(book, case, frame, symbol, k, want, kind, value, class_good):
    """Evidence for the facts that single carriers carry."""
    p2_symbol = symbol < case.n_p2
    is_pilot = kind == "pilot"
    sign = int(value < 0) if is_pilot else None
    where = "%s frame %d l=%d k=%d" % (case.name, frame, symbol, k)

    if case.extended and p2_symbol and k < len(W_RECORDED) <= case.k_ext:
        bit = None if sign is None else sign ^ PN_CHIPS[symbol]
        book.check("reference_sequence", bit == W_RECORDED[k], lambda: "%s: w(%d) %s, recorded %d" %
                   (where, k, bit_text([bit]), W_RECORDED[k]))

    if case.fft == "1K" and k == 0:
        chip = None if sign is None else sign ^ REFERENCE[case.k_ref]
        book.check("pn_chips", chip == PN_CHIPS[symbol], lambda: "%s: chip %s, recorded %d" %
                   (where, bit_text([chip]), PN_CHIPS[symbol]))

    if p2_symbol and case.extended and (k < case.k_ext or k >= case.carriers - case.k_ext):
        book.check("p2_band_extended", class_good, lambda: "%s: %s" % (where, describe(kind, value)))

    if p2_symbol and want == "reserved":
        book.check("p2_reserved", class_good, lambda: "%s: %s" % (where, describe(kind, value)))

    if p2_symbol and k in case.continual_set and want == "cell":
        book.check("p2_no_continual", class_good, lambda: "%s: %s" % (where, describe(kind, value)))

    if case.name == "32k_pp7" and k == 264 and not p2_symbol:
        expected = AMP_SP if symbol % 4 == 3 else AMP_CP
        book.check("cp_on_sp", is_pilot and abs(value) == expected, lambda: "%s: %s, expected %s" %
                   (where, describe(kind, value), AMPLITUDE_NAMES[expected]))

    if case.fft in ("8K", "32K") and is_pilot and class_good:
        book.check("kext_offset", sign == pilot_bit(case, symbol, k),
                   lambda: "%s: sign %s, expected w(%d) xor pn(%d) = %d" %
                   (where, "-" if sign else "+", k + case.k_ref, symbol, pilot_bit(case, symbol, k)))

    if case.extended and case.fft == "8K" and not p2_symbol and 0 < k < case.carriers - 1:
        period = case.dx * case.dy
        phase = case.dx * (symbol % case.dy)
        if ((k - case.k_ext) % period == phase) != (k % period == phase):
            book.check("extended_sp", class_good, lambda: "%s: %s, expected %s" %
                       (where, describe(kind, value), want))


def check_p2_count(book, case, frame, symbol, cells):
    where = "%s frame %d l=%d" % (case.name, frame, symbol)
    if case.fft == "1K":
        expected = facts.C_P2["1K"]
        book.check("p2_cells_1k", cells == expected, "%s: %d cells, recorded %d" % (where, cells, expected))
    elif case.fft == "8K":
        # Only the recorded reserved carriers are loaded, so the count lies
        # above the recorded one by the reserved carriers left out.
        unloaded = facts.P2_RESERVED_8K_COUNT - len(case.reserved)
        if case.extended:
            release_1_0 = case.carriers - len([k for k in range(case.carriers)
                                               if k % case.p2_step == 0 or k == case.carriers - 1])
            expected = release_1_0 - facts.C_P2_8K_EXTENDED_BELOW_RELEASE_1_0 + unloaded
            book.check("p2_cells_8k_extended", cells == expected,
                       "%s: %d cells, expected %d (release 1.0 rules %d, less 136, plus %d not loaded)" %
                       (where, cells, expected, release_1_0, unloaded))
        else:
            expected = facts.C_P2["8K"] + unloaded
            book.check("p2_cells_8k", cells == expected, "%s: %d cells, expected %d (4472 plus %d not loaded)" %
                       (where, cells, expected, unloaded))
    elif case.fft == "32K" and not case.extended:
        unloaded = facts.P2_RESERVED_32K_COUNT - len(case.reserved)
        expected = facts.C_P2["32K"] + unloaded
        book.check("p2_cells_32k", cells == expected, "%s: %d cells, expected %d (22432 plus %d not loaded)" %
                   (where, cells, expected, unloaded))


def check_full_count(book, case, frame, symbol, cells):
    if symbol < case.n_p2:
        expected = facts.C_P2[case.fft]
    else:
        expected = facts.C_DATA_32K_PP7["extended" if case.extended else "normal"]
    book.check("cells_32k_full", cells == expected, "%s frame %d l=%d: %d cells, recorded %d" %
               (case.name, frame, symbol, cells, expected))


def carrier_places(case):
    """(frame, symbol, k) of every carrier word of a superframe; symbol is None in the P1."""
    places = []
    for frame in range(case.n_t2):
        places += [(frame, None, k) for k in range(P1_CARRIERS)]
        for symbol in range(case.symbols):
            places += [(frame, symbol, k) for k in range(case.carriers)]
    return places


def check_model_match(book, case, words, model_words):
    if isinstance(model_words, str):
        book.unable("model_full_lists", "%s: %s" % (case.name, model_words))
        return
    if len(words) < len(model_words):
        book.unable("model_full_lists", "%s: %d of %d carriers captured" %
                    (case.name, len(words), len(model_words)))
        return
    for (frame, symbol, k), word, model_word in zip(carrier_places(case), words, model_words):
        def miss():
            rtl_kind, rtl_value, rtl_marker = decode(word)
            model_kind, model_value, model_marker = decode(model_word)
            symbol_name = "P1" if symbol is None else "l=%d" % symbol
            return "%s frame %d %s k=%d: RTL %s marker %d, model %s marker %d" % (
                case.name, frame, symbol_name, k, describe(rtl_kind, rtl_value), rtl_marker,
                describe(model_kind, model_value), model_marker)
        book.check("model_full_lists", word == model_word, miss)


def check_streams(streams, target, model=None):
    """streams: case name -> captured words, or the reason why there are none.

    model, for the RTL: case name -> the model's words, compared for the full-list cases.
    """
    cases = [CASES[name] for name in streams]
    book = new_book(cases, MODEL_FACTS if model is not None else ())
    check_inputs(book)
    for case in cases:
        stream = streams[case.name]
        if isinstance(stream, str):
            for name, _ in case_facts(case):
                book.unable(name, "%s: %s" % (case.name, stream))
            if model is not None and case.full:
                book.unable("model_full_lists", "%s: %s" % (case.name, stream))
            continue
        check_case(book, case, stream)
        if model is not None and case.full:
            check_model_match(book, case, stream, model[case.name])
    return book

# -----------------------------------------------------------------------------
# RTL harness files
# -----------------------------------------------------------------------------


# runs.txt: run name, then the carrier count of each channel of the level
def write_cases(folder, channels, bad_load=False):
    os.makedirs(folder, exist_ok=True)
    with open(os.path.join(folder, "runs.txt"), "w") as runs:
        for index, cases in enumerate(RUNS):
            name = "run%d" % index
            placed = channels_of(cases, channels)
            with open(os.path.join(folder, name + ".hex"), "w") as script:
                script.write("// generated by tests/conformance/conformance.py: %s%s\n" %
                             (", ".join("%s on channel %d" % (case.name, channel)
                                        for case, channel in zip(cases, placed)),
                              ", bad load" if bad_load else ""))
                for address, data in run_script(cases, channels, bad_load):
                    script.write("%03x %08x\n" % (address, data))
            counts = [0] * channels
            for case, channel in zip(cases, placed):
                counts[channel] = case.length
            runs.write("%s %s\n" % (name, " ".join(str(count) for count in counts)))


def read_captures(folder):
    try:
        with open(os.path.join(folder, "cases", "runs.txt")) as handle:
            channels = {line.split()[0]: len(line.split()) - 1 for line in handle if line.strip()}
    except OSError as error:
        return {name: "no run list (%s)" % error for name in CASES}
    streams = {}
    for index, cases in enumerate(RUNS):
        name = "run%d" % index
        if name not in channels:
            for case in cases:
                streams[case.name] = "%s is not in the run list" % name
            continue
        captured = [[] for _ in range(channels[name])]
        try:
            with open(os.path.join(folder, name + ".carriers")) as handle:
                for line in handle:
                    channel, word = line.split()
                    captured[int(channel)].append(int(word, 16))
        except (OSError, ValueError, IndexError) as error:
            for case in cases:
                streams[case.name] = "no capture (%s)" % error
            continue
        for case, channel in zip(cases, channels_of(cases, channels[name])):
            streams[case.name] = captured[channel]
    return streams

# -----------------------------------------------------------------------------
# Model
# -----------------------------------------------------------------------------


def model_streams(cases=None):
    cases = list(CASES.values()) if cases is None else cases
    # MODEL_DIR can name another copy of the model.
    sys.path.insert(0, os.environ.get("MODEL_DIR", os.path.join(ROOT, "model")))
    try:
        import fmux_model as model
    except Exception as error:  # noqa: BLE001
        return {case.name: "model does not load (%s)" % error for case in cases}
    fields = {field.name for field in dataclasses.fields(model.ChannelConfig)}
    streams = {}
    for case in cases:
        missing = [name for name in ("k_ext", "extended") if name not in fields]
        if missing:
            streams[case.name] = "ChannelConfig has no field %s" % ", ".join(missing)
            continue
        try:
            config = model.ChannelConfig(
                carriers=case.carriers, k_ext=case.k_ext, extended=case.extended, dx=case.dx, dy=case.dy,
                p2_step=case.p2_step, n_p2=case.n_p2, n_data=case.n_data, n_t2=case.n_t2, fef_interval=0,
                frame_len=4096, fef_len=0, amp_sp=AMP_SP, amp_cp=AMP_CP, amp_p2=AMP_P2, amp_p1=AMP_P1,
                bb_limit=0)
            words = table_words(case)
            count = model.cells_per_superframe(config, model.decode_tables(words))
            cells = [(index == 0, 0, cell_data(index)) for index in range(count)]
            streams[case.name] = model.map_carriers([config], words, cells)
        except Exception as error:  # noqa: BLE001
            streams[case.name] = "model fails (%s: %s)" % (type(error).__name__, error)
    return streams

# -----------------------------------------------------------------------------
# Command line
# -----------------------------------------------------------------------------


def main(argv=None):
    parser = argparse.ArgumentParser(description="DVB-T2 conformance cases and fact checks")
    commands = parser.add_subparsers(dest="command", required=True)
    cases = commands.add_parser("cases", help="write the RTL harness scripts")
    cases.add_argument("folder")
    cases.add_argument("--channels", type=int, required=True, help="channel count of the level")
    cases.add_argument("--bad-load", action="store_true",
                       help="load one continual pilot of the extended full list one carrier off")
    rtl = commands.add_parser("check-rtl", help="check the RTL harness captures")
    rtl.add_argument("folder")
    rtl.add_argument("--expect-miss", default=None,
                     help="file of facts that must fail, and be the only ones that do")
    commands.add_parser("check-model", help="run the model on every case and check it")
    args = parser.parse_args(argv)

    if args.command == "cases":
        write_cases(args.folder, args.channels, args.bad_load)
        return 0
    if args.command == "check-model":
        return 1 if check_streams(model_streams(), "model").report("model") else 0

    full_cases = [case for case in CASES.values() if case.full]
    book = check_streams(read_captures(args.folder), "rtl", model_streams(full_cases))
    failed = book.report("rtl")
    if args.expect_miss is None:
        return 1 if failed else 0
    with open(args.expect_miss) as handle:
        expected = [line.split("#")[0].strip() for line in handle]
    expected = [name for name in expected if name]
    unexpected = [name for name in failed if name not in expected]
    missing = [name for name in expected if name not in failed]
    print("expected misses: %s" % " ".join(expected))
    print("missed:          %s" % " ".join(failed))
    if book.incomplete():
        print("CONFORMANCE NOT AS EXPECTED: incomplete runs behind %s" % " ".join(book.incomplete()))
        return 1
    if unexpected or missing:
        print("CONFORMANCE NOT AS EXPECTED: passed %s, failed %s" %
              (" ".join(missing) or "none", " ".join(unexpected) or "none"))
        return 1
    print("CONFORMANCE FAILED AS EXPECTED: %d facts" % len(failed))
    return 0


if __name__ == "__main__":
    sys.exit(main())
