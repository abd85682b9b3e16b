from dataclasses import dataclass, field


@dataclass(frozen=True)
class Code:
    name: str
    constraint_length: int
    generators: tuple
    inverted: tuple = ()

    @property
    def outputs(self):
        return len(self.generators)

    @property
    def taps(self):
        # generators of K < 7 move up so that the oldest 7 - K taps of the
        # 64-state register are zero
        shift = 7 - self.constraint_length
        return tuple(int(g, 8) << shift for g in self.generators)

    @property
    def inversions(self):
        return tuple(1 if j in self.inverted else 0 for j in range(self.outputs))


@dataclass(frozen=True)
class Segment:
    pattern: int
    period: int
    length: int = 0


@dataclass(frozen=True)
class Program:
    segments: tuple = field(default_factory=tuple)


def pattern_from_rows(rows):
    # one string per output, one character per step of the period
    period = len(rows[0])
    pattern = 0
    for k, row in enumerate(rows):
        assert len(row) == period
        for j, mark in enumerate(row):
            if mark == "1":
                pattern |= 1 << (4 * j + k)
    return pattern, period


def pattern_from_vector(vector):
    # a DAB vector lists the four outputs of each step in turn
    bits = vector.replace(" ", "")
    assert len(bits) % 4 == 0
    pattern = 0
    for position, mark in enumerate(bits):
        if mark == "1":
            pattern |= 1 << position
    return pattern, len(bits) // 4


def single_segment(rows):
    pattern, period = pattern_from_rows(rows)
    return Program((Segment(pattern, period, 0),))


# CCSDS 131.0-B, section 3: basic code with G2 inverted, punctured codes
# without the inversion
CCSDS_HALF = Code("ccsds-1/2", 7, ("171", "133"), inverted=(1,))
CCSDS = Code("ccsds", 7, ("171", "133"))

# ETSI EN 300 421, clause 4.4.3
DVBS = Code("dvbs", 7, ("171", "133"))

# IEEE 802.11-2016, clause 17.3.5.6
WLAN = Code("802.11", 7, ("133", "171"))

# ETSI EN 300 401, clause 11.1.1
DAB = Code("dab", 7, ("133", "171", "145", "133"))

# constraint lengths 5 and 6 of the programmable range
K5 = Code("k5", 5, ("23", "35"))
K6 = Code("k6", 6, ("53", "75", "67"))

# CCSDS 131.0-B section 3 and ETSI EN 300 421 clause 4.4.3 share these
STREAM_PUNCTURING = {
    "1/2": ("1", "1"),
    "2/3": ("10", "11"),
    "3/4": ("101", "110"),
    "5/6": ("10101", "11010"),
    "7/8": ("1000101", "1111010"),
}

# IEEE 802.11-2016, clause 17.3.5.6
WLAN_PUNCTURING = {
    "1/2": ("1", "1"),
    "2/3": ("11", "10"),
    "3/4": ("110", "101"),
}

# ETSI EN 300 401, clause 11.1.2: PI_1 to PI_8 add the second output step
# by step in this order, PI_9 to PI_16 the third, PI_17 to PI_24 the fourth
DAB_ORDER = (0, 4, 2, 6, 1, 5, 3, 7)


def dab_vector(index):
    assert 1 <= index <= 24
    groups = [[1, 0, 0, 0] for _ in range(8)]
    for i in range(index):
        output = 1 + i // 8
        groups[DAB_ORDER[i % 8]][output] = 1
        for lower in range(1, output):
            for step in range(8):
                groups[step][lower] = 1
    return " ".join("".join(str(b) for b in group) for group in groups)


DAB_TAIL = "1100 1100 1100 1100 1100 1100"


def dab_program(first_vector, first_groups, second_vector, second_groups):
    first, period = pattern_from_vector(dab_vector(first_vector))
    second, _ = pattern_from_vector(dab_vector(second_vector))
    tail, tail_period = pattern_from_vector(DAB_TAIL)
    return Program((
        Segment(first, period, 32 * first_groups),
        Segment(second, period, 32 * second_groups),
        Segment(tail, tail_period, tail_period),
    ))


# ETSI EN 300 401, clause 11.3.2: protection level 1-A at 64 kbit/s, n = 8,
# L1 = 6n - 3 groups of PI 24, L2 = 3 groups of PI 23
DAB_1A_64 = dab_program(24, 45, 23, 3)
DAB_1A_64_STEPS = 32 * 48

# ETSI EN 300 401, clause 11.2: fast information channel
DAB_FIC = dab_program(16, 21, 15, 3)
DAB_FIC_STEPS = 32 * 24


def wlan_program(data_rate, signal_steps=24):
    signal, signal_period = pattern_from_rows(WLAN_PUNCTURING["1/2"])
    data, data_period = pattern_from_rows(WLAN_PUNCTURING[data_rate])
    return Program((
        Segment(signal, signal_period, signal_steps),
        Segment(data, data_period, 0),
    ))
