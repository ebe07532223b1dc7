"""Broadcast sets and expected pass results for the metric array unit testbench."""

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", ".."))

from model import pdcch_model as pm  # noqa: E402

BCAST_BITS = 538
EXPECT_BITS = 2 + 2 + 19 + 8 * 18
LINE_BITS = 1 + 4 + BCAST_BITS


# TERMS

def clip(value, low, high):
    return max(low, min(high, value))


def full_terms(rng):
    reg_t = {"E": rng.randrange(1 << 16),
             "W": [0] + [rng.randrange(1 << 14) for _ in range(3)],
             "alpha": [0] + [rng.randrange(-8192, 8192) for _ in range(3)],
             "beta": [0] + [rng.randrange(-8192, 8192) for _ in range(3)]}
    re_t = {"ZI": rng.randrange(-32768, 32768), "ZQ": rng.randrange(-32768, 32768),
            "TI": [0] + [rng.randrange(-8192, 8192) for _ in range(3)],
            "TQ": [0] + [rng.randrange(-8192, 8192) for _ in range(3)]}
    return reg_t, re_t


def small_terms(rng):
    """Few distinct values, so that many metrics tie."""
    reg_t = {"E": rng.randrange(8),
             "W": [0] + [rng.randrange(3) for _ in range(3)],
             "alpha": [0] + [rng.randrange(-2, 3) for _ in range(3)],
             "beta": [0] + [rng.randrange(-2, 3) for _ in range(3)]}
    re_t = {"ZI": rng.randrange(-4, 5), "ZQ": rng.randrange(-4, 5),
            "TI": [0] + [rng.randrange(-2, 3) for _ in range(3)],
            "TQ": [0] + [rng.randrange(-2, 3) for _ in range(3)]}
    return reg_t, re_t


def high_terms(rng):
    """Largest energies: most metrics clamp at the top."""
    reg_t, re_t = full_terms(rng)
    reg_t["E"] = 65535 - rng.randrange(4)
    reg_t["W"] = [0] + [16383 - rng.randrange(4) for _ in range(3)]
    return reg_t, re_t


def low_terms(rng):
    """Zero energies and the largest correlations: metrics clamp at the bottom."""
    sign = rng.choice((-1, 1))
    reg_t = {"E": 0, "W": [0, 0, 0, 0],
             "alpha": [0] + [sign * 8191 for _ in range(3)],
             "beta": [0] + [sign * 8191 for _ in range(3)]}
    re_t = {"ZI": rng.choice((-32768, 32767)), "ZQ": rng.choice((-32768, 32767)),
            "TI": [0] + [rng.choice((-8192, 8191)) for _ in range(3)],
            "TQ": [0] + [rng.choice((-8192, 8191)) for _ in range(3)]}
    return reg_t, re_t


def channel_terms(rng):
    """Terms of a random two-cell channel, through the model's own precompute."""
    est = [tuple(rng.randrange(-600, 601) for _ in range(4)) for _ in range(4)]
    s_i, s_q = rng.choice(pm.SERVING_SYMBOLS)
    c = rng.randrange(4)
    if c:
        a = rng.choice(pm.CLASS_LEVELS[c]) * pm.CLASS_G[c] / 1024
        b = rng.choice(pm.CLASS_LEVELS[c]) * pm.CLASS_G[c] / 1024
    else:
        a = b = 0
    noise = rng.choice((0, 20, 200, 2000))
    y4 = []
    for hs_i, hs_q, hi_i, hi_q in est:
        y_i = 16 * (hs_i * s_i - hs_q * s_q + hi_i * a - hi_q * b) + rng.gauss(0, noise)
        y_q = 16 * (hs_i * s_q + hs_q * s_i + hi_i * b + hi_q * a) + rng.gauss(0, noise)
        y4.append((clip(int(y_i), -32768, 32767), clip(int(y_q), -32768, 32767)))
    return pm.reg_terms(est), pm.re_terms(est, y4)


KINDS = {"full": full_terms, "small": small_terms, "high": high_terms,
         "low": low_terms, "channel": channel_terms}


# EXPECTED RESULTS

def pass_results(reg_t, re_t):
    """Per pass, the result fields (min, absent) that the array must give, cross-checked."""
    results = []
    for pass_index in range(4):
        bcast = pm.broadcast(reg_t, re_t, pass_index)
        lanes = []
        for lane in range(pm.LANES):
            point = pm.lane_point(pass_index, lane)
            if point is not None:
                a, b = point
                lanes.append(pm.lane_metrics(bcast, a, b, a * a + b * b))
        if pass_index == 0:
            minimum = [min(m[s] for m in lanes[:4]) for s in range(4)]
            absent = lanes[4]
        else:
            minimum = [min(m[s] for m in lanes) for s in range(4)]
            absent = None
        results.append((bcast, minimum, absent))

    reference = pm.class_minima(reg_t, re_t)
    assert results[0][1] == reference[1] and results[0][2] == reference[0]
    assert results[1][1] == reference[2]
    assert [min(x, y) for x, y in zip(results[2][1], results[3][1])] == reference[3]
    return results


# PACKING

def unsigned(value, width):
    assert -(1 << width) <= value < (1 << width), (value, width)
    return value & ((1 << width) - 1)


class Packer:
    def __init__(self):
        self.value = 0
        self.width = 0

    def put(self, field, width):
        self.value = (self.value << width) | unsigned(field, width)
        self.width += width


def pack_slot(slot):
    packer = Packer()
    for name, width in (("is_re", 1), ("last", 1), ("abort", 1), ("reg_first", 1),
                        ("tag", 4), ("ll_slot", 5), ("index", 6)):
        packer.put(slot[name], width)
    return packer.value


def pack_bcast(valid, bcast, slot):
    packer = Packer()
    packer.put(valid, 1)
    packer.put(bcast["pass"], 2)
    packer.put(pack_slot(slot), 19)
    for j in reversed(range(10)):
        packer.put(bcast["ekw"][j], 21)
    for field in ("ti", "tq", "al", "be"):
        for n in reversed(range(4)):
            packer.put(bcast[field][n], 17)
    packer.put(bcast["gp"], 17)
    packer.put(bcast["gm"], 17)
    assert packer.width == BCAST_BITS
    return packer.value


def pack_expect(check_min, check_absent, pass_index, slot, minimum, absent):
    packer = Packer()
    packer.put(check_min, 1)
    packer.put(check_absent, 1)
    packer.put(pass_index, 2)
    packer.put(pack_slot(slot), 19)
    for values in (minimum, absent):
        for s in reversed(range(4)):
            packer.put(values[s], 18)
    assert packer.width == EXPECT_BITS
    return packer.value


# SEQUENCE

class Sequence:
    def __init__(self, rng):
        self.rng = rng
        self.lines = []        # (reset, class_enable, bcast word)
        self.expects = []      # (cycle of the pass, expect word)
        self.tag = 0
        self.class_enable = 0xF
        self.index = 0
        self.clamped = 0

    def idle(self, cycles, reset=False):
        for _ in range(cycles):
            filler = pm.broadcast(*full_terms(self.rng), self.rng.randrange(4))
            slot = self.random_slot()
            self.lines.append((int(reset), self.rng.randrange(16),
                               pack_bcast(0, filler, slot)))

    def random_slot(self):
        return {"is_re": self.rng.randrange(2), "last": self.rng.randrange(2),
                "abort": self.rng.randrange(2), "reg_first": self.rng.randrange(2),
                "tag": self.rng.randrange(16), "ll_slot": self.rng.randrange(18),
                "index": self.rng.randrange(54)}

    def new_cce(self, class_enable):
        self.tag = (self.tag + 1) % 16
        self.class_enable = class_enable
        self.index = 0

    def re(self, kind):
        reg_t, re_t = KINDS[kind](self.rng)
        slot = {"is_re": 1, "last": 0, "abort": 0, "reg_first": int(self.index % 9 == 0),
                "tag": self.tag, "ll_slot": self.tag, "index": self.index}
        self.index = (self.index + 1) % 54
        before = sum(pm.clamp_hits.values())
        results = pass_results(reg_t, re_t)
        self.clamped += sum(pm.clamp_hits.values()) > before
        for pass_index, (bcast, minimum, absent) in enumerate(results):
            class_index = pm.PASS_CLASS[pass_index]
            check_min = (self.class_enable >> class_index) & 1
            check_absent = int(pass_index == 0 and self.class_enable & 1)
            self.expects.append((len(self.lines), pack_expect(
                check_min, check_absent, pass_index, slot, minimum, absent or [0, 0, 0, 0])))
            self.lines.append((0, self.class_enable, pack_bcast(1, bcast, slot)))

    def drop_reset_casualties(self):
        """A pass whose pipeline sees a reset edge never gives a result."""
        resets = {i for i, (reset, _, _) in enumerate(self.lines) if reset}
        self.expects = [(cycle, word) for cycle, word in self.expects
                        if not any(cycle + d in resets for d in range(1, 5))]


def build(seed, res, corrupt):
    rng = random.Random(seed)
    seq = Sequence(rng)
    seq.idle(3)

    # Every class, back to back, with each kind of terms
    seq.new_cce(0xF)
    for kind in KINDS:
        for _ in range(6):
            seq.re(kind)

    # Stale lanes: a strong 64QAM RE, then weak REs in every class mix
    for class_enable in (0xF, 0x7, 0x3, 0x5, 0x9, 0xE, 0xD, 0x1, 0x2, 0x4, 0x8, 0xB):
        seq.new_cce(0xF)
        seq.re("low")
        seq.new_cce(class_enable)
        seq.re("high")
        seq.re("channel")

    # A reset in mid-traffic, then traffic in the first cycle after it
    seq.new_cce(0xF)
    seq.re("full")
    seq.re("full")
    seq.idle(2, reset=True)
    seq.re("low")
    seq.re("full")

    # Random CCEs, class masks and gaps
    while len(seq.expects) < 4 * res:
        seq.new_cce(rng.randrange(1, 16))
        for _ in range(rng.randrange(1, 7)):
            seq.re(rng.choice(list(KINDS)))
            if rng.random() < 0.3:
                seq.idle(rng.randrange(1, 4))
    seq.idle(8)
    seq.drop_reset_casualties()

    if corrupt:
        checked = [i for i, (_, word) in enumerate(seq.expects) if word >> (EXPECT_BITS - 1)]
        cycle, word = seq.expects[checked[len(checked) // 2]]
        seq.expects[checked[len(checked) // 2]] = (cycle, word ^ (1 << 72))
    return seq


def write(path, header, words, width):
    digits = (width + 3) // 4
    with open(path, "w") as out:
        out.write(f"// generated by {header}\n")
        for word in words:
            out.write(f"{word:0{digits}x}\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", default="build/unit_array")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--res", type=int, default=400, help="REs in all, the directed ones included")
    parser.add_argument("--corrupt", action="store_true", help="flip one expected bit, so that the bench must fail")
    args = parser.parse_args()

    seq = build(args.seed, args.res, args.corrupt)
    os.makedirs(args.out, exist_ok=True)
    header = f"tests/unit/array/array_vectors.py --seed {args.seed} --res {args.res}"
    lines = [(reset << (LINE_BITS - 1)) | (class_enable << BCAST_BITS) | word
             for reset, class_enable, word in seq.lines]
    write(os.path.join(args.out, "array_bcast.hex"), header, lines, LINE_BITS)
    write(os.path.join(args.out, "array_expect.hex"), header, [w for _, w in seq.expects], EXPECT_BITS)
    write(os.path.join(args.out, "array_count.hex"), header, [len(seq.lines), len(seq.expects)], 32)
    checked = sum((w >> (EXPECT_BITS - 1)) + ((w >> (EXPECT_BITS - 2)) & 1) for _, w in seq.expects)
    print(f"{len(seq.lines)} cycles, {len(seq.expects)} pass results, {checked} minima checked, "
          f"{seq.clamped} REs with a clamp")


if __name__ == "__main__":
    main()
