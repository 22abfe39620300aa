#!/usr/bin/env python3
"""Write the hand-worked cases as $readmemh files (one 32-bit word a line).

The expected scores below are the hand calculations of README.rst. They are typed in,
not computed, so that a simulation of the model or the RTL checks them independently.
Run from any folder: python3 tests/cases/make_cases.py
"""

import os

HERE = os.path.dirname(os.path.abspath(__file__))

# word addresses of the sections
HEADER = 0x000
PULSE_SETTINGS = 0x010
PULSE_TABLES = 0x020
TRANSITIONS = 0x060
DESCRIPTORS = 0x100
TEMPLATES = 0x200
PULSES = 0x400
ENTRY = 0x600
EXPECTED = 0x700
SIZE = 0x900

NONE, SUBSTITUTE, INSERT, DELETE = 0, 1, 2, 3
INF = 65535


def descriptor(kind=NONE, base=0, position=0):
    return (kind << 14) | (base << 12) | (1 << 11) | position


def pulse(channel, width=6, gap=0, amplitude=120):
    return channel | (width << 2) | (gap << 12) | (amplitude << 22)


def make_template(length):
    # no base equals either of the two before it, so no homopolymer and no shift by one
    # or two bases lines up again
    bases = [0, 1]
    state = 2024
    while len(bases) < length:
        state = (1103515245 * state + 12345) % (1 << 31)
        allowed = [b for b in range(4) if b not in bases[-2:]]
        bases.append(allowed[(state >> 16) % len(allowed)])
    return bases


LONG_TEMPLATE = make_template(3 * 64 + 25)


def base_at(j):
    return LONG_TEMPLATE[j + 13]


def other_base(p):
    return [b for b in range(4) if b not in (base_at(p - 1), base_at(p), base_at(p + 1))][0]


def start_column():
    a = [INF] * 24
    a[12] = 0
    return a, [INF] * 24


class Case:
    def __init__(self, name, windows, count):
        self.name = name
        self.words = {}
        self.put(HEADER, [windows, count])
        self.pulse_tables(6, 48, 40, 24)
        self.put(PULSE_SETTINGS, [4, 8, 16, 50, 100, 200, 64, 16])
        self.transitions(2, 30, 10, 36, 12, 20)
        for v in range(2):
            self.entry(v, *start_column())
        self.windows = windows

    def put(self, address, values):
        for k, value in enumerate(values):
            self.words[address + k] = value

    def pulse_tables(self, match, mismatch, insert, merge):
        for k, value in enumerate([match, mismatch, insert, merge]):
            table = value if isinstance(value, list) else [value] * 16
            self.put(PULSE_TABLES + 16 * k, table)

    def transitions(self, *costs):
        for x in range(16):
            self.put(TRANSITIONS + 8 * x, list(costs))

    def entry(self, well, a, i):
        self.put(ENTRY + 64 * well, a + i)

    def window(self, w, template, descriptors, pulses_a, pulses_b):
        assert len(pulses_a) == 64 and len(pulses_b) == 64
        self.put(TEMPLATES + 128 * w, [template(j) for j in range(-13, 76)])
        self.put(DESCRIPTORS + 16 * w, descriptors)
        self.put(PULSES + 128 * w, pulses_a)
        self.put(PULSES + 128 * w + 64, pulses_b)

    def expect(self, w, scores_a, scores_b):
        total = [min(INF, a + b) for a, b in zip(scores_a, scores_b)]
        order = sorted(range(len(total)), key=lambda c: (total[c], c))
        base = EXPECTED + 128 * w
        self.put(base, scores_a)
        self.put(base + 16, scores_b)
        self.put(base + 32, total)
        self.put(base + 48, [order[0]])
        self.put(base + 64, order)

    def write(self):
        path = os.path.join(HERE, self.name + ".memh")
        with open(path, "w") as out:
            out.write("// %s, written by make_cases.py\n" % self.name)
            for address in sorted(self.words):
                out.write("@%03x %08x\n" % (address, self.words[address]))


def error_free(template, first=0, count=64):
    return [pulse(template(first + i)) for i in range(count)]


def long_template(window):
    return lambda j: LONG_TEMPLATE[64 * window + j + 13]


def main():
    # a: error-free read from the start column
    case = Case("a_error_free", 1, 1)
    case.window(0, base_at, [descriptor()], error_free(base_at), error_free(base_at))
    case.expect(0, [512], [512])
    case.write()

    # b: one substituted pulse in well A at row 32
    case = Case("b_substitution", 1, 2)
    read_a = error_free(base_at)
    read_a[32] = pulse(other_base(32))
    case.window(0, base_at, [descriptor(), descriptor(SUBSTITUTE, other_base(32), 32)], read_a,
                error_free(base_at))
    case.expect(0, [554, 512], [512, 554])
    case.write()

    # c: insertion and deletion next to window boundaries, over three windows
    case = Case("c_boundary_indels", 3, 1)
    read_a = [base_at(j) for j in range(0, 61)] + [base_at(60)] + [base_at(j) for j in range(61, 130)] \
        + [base_at(j) for j in range(131, 192)]
    read_b = [base_at(j) for j in range(0, 62)] + [base_at(j) for j in range(63, 131)] + [base_at(130)] \
        + [base_at(j) for j in range(131, 192)]
    assert len(read_a) == 192 and len(read_b) == 192
    for w in range(3):
        case.window(w, long_template(w), [descriptor()],
                    [pulse(b) for b in read_a[64 * w:64 * w + 64]],
                    [pulse(b) for b in read_b[64 * w:64 * w + 64]])
    case.expect(0, [574], [548])
    case.expect(1, [512], [512])
    case.expect(2, [548], [574])
    case.write()

    # d: largest window score that a renormalized entry column allows
    case = Case("d_largest_score", 1, 2)
    case.pulse_tables(255, 255, 255, 255)
    case.transitions(255, 255, 255, 255, 255, 255)
    column = [0] + [INF] * 23
    for v in range(2):
        case.entry(v, column, [INF] * 24)
    case.window(0, base_at, [descriptor(), descriptor(SUBSTITUTE, other_base(5), 5)],
                error_free(base_at), error_free(base_at))
    case.expect(0, [32640, 32640], [32640, 32640])
    case.write()

    # d: candidate score saturation from large entry values, neither well saturated
    case = Case("d_saturation_sum", 1, 1)
    for v, value in enumerate([33000, 32100]):
        column = [INF] * 24
        column[12] = value
        case.entry(v, column, [INF] * 24)
    case.window(0, base_at, [descriptor()], error_free(base_at), error_free(base_at))
    case.expect(0, [33512], [32612])
    case.write()

    # d: window score saturation from large entry values
    case = Case("d_saturation_well", 1, 1)
    for v, value in enumerate([65100, 65000]):
        column = [INF] * 24
        column[12] = value
        case.entry(v, column, [INF] * 24)
    case.window(0, base_at, [descriptor()], error_free(base_at), error_free(base_at))
    case.expect(0, [65535], [65512])
    case.write()

    # e: ties between candidates, every descriptor type
    case = Case("e_ties", 1, 8)
    descriptors = [
        descriptor(SUBSTITUTE, other_base(10), 10),
        descriptor(),
        descriptor(SUBSTITUTE, base_at(20), 20),
        descriptor(SUBSTITUTE, other_base(10), 10),
        descriptor(INSERT, [b for b in range(4) if b not in (base_at(29), base_at(30))][0], 30),
        descriptor(DELETE, 0, 40),
        descriptor(SUBSTITUTE, other_base(63), 63),
        descriptor(SUBSTITUTE, other_base(0), 0),
    ]
    case.window(0, base_at, descriptors, error_free(base_at), error_free(base_at))
    scores = [554, 512, 512, 554, 548, 590, 554, 554]
    case.expect(0, scores, scores)
    case.write()

    # f: pulse classes at and below every threshold
    case = Case("f_pulse_classes", 1, 1)
    case.pulse_tables([q + 1 for q in range(16)], 48, 40, 24)
    at_threshold = ([3, 4, 8, 16], [49, 50, 100, 200])
    below_next = ([3, 7, 15, 1023], [49, 99, 199, 1023])
    reads = []
    for widths, amplitudes in (at_threshold, below_next):
        reads.append([pulse(base_at(i), widths[(i % 16) % 4], (16 * i) % 1024, amplitudes[(i % 16) // 4])
                      for i in range(64)])
    case.window(0, base_at, [descriptor()], reads[0], reads[1])
    case.expect(0, [672], [672])
    case.write()


if __name__ == "__main__":
    main()
