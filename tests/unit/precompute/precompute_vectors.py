"""REG estimates, RE slots and expected broadcast sets for the precompute unit testbench."""

import argparse
import math
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", ".."))

from model import pdcch_model as pm  # noqa: E402

SLOT_BITS = pm.SLOT_BITS
BCAST_BITS = pm.BCAST_BITS
REG_BITS = 8 + 192
ITEM_BITS = 2 + 8 + 16 + SLOT_BITS + 128
EXPECT_BITS = 1 + BCAST_BITS

ITEM_RE = 0
ITEM_MARKER = 1
ITEM_RESET = 2


# ESTIMATES AND SAMPLES

def scaled(rng, bits, top):
    """A value of about `bits` bits, within the signed range of `top` bits."""
    bits = min(bits, top)
    low = -(1 << (top - 1))
    high = (1 << (top - 1)) - 1
    return max(low, min(high, rng.randrange(-(1 << (bits - 1)), 1 << (bits - 1))))


def random_estimate(rng, kind):
    if kind == "full":
        return [tuple(rng.randrange(-2048, 2048) for _ in range(4)) for _ in range(4)]
    if kind == "corner":
        return [tuple(rng.choice((-2048, -2047, -1, 0, 1, 2047)) for _ in range(4))
                for _ in range(4)]
    if kind == "same":
        # equal serving and neighbor channels, so rho is as large as Es and Ei
        est = []
        for _ in range(4):
            h_i, h_q = rng.randrange(-2048, 2048), rng.randrange(-2047, 2048)
            est.append((h_i, h_q, h_i, h_q) if rng.random() < 0.5 else (h_i, h_q, -h_q, h_i))
        return est
    bits = rng.randrange(1, 13)
    return [tuple(scaled(rng, bits, 12) for _ in range(4)) for _ in range(4)]


def random_samples(rng, kind):
    if kind == "full":
        return [(rng.randrange(-32768, 32768), rng.randrange(-32768, 32768)) for _ in range(4)]
    if kind == "corner":
        return [(rng.choice((-32768, -32767, -1, 0, 1, 32767)),
                 rng.choice((-32768, -32767, -1, 0, 1, 32767))) for _ in range(4)]
    bits = rng.randrange(1, 17)
    return [(scaled(rng, bits, 16), scaled(rng, bits, 16)) for _ in range(4)]


# ROUNDING AND CLAMP BOUNDARIES
# Raw values are placed at a rounding tie of a term and one or two below it,
# near its clamp limits and in mid range, and on the first values that reach
# a limit.

def tie_values(g, shift, limits):
    """Raw x with rhu(g x, shift) near each limit and g x + 2^(shift-1) at or just below a tie."""
    modulus = 1 << shift
    half = modulus >> 1
    common = math.gcd(g, modulus)
    step = modulus // common
    inverse = pow(g // common, -1, step)
    values = set()
    for target in limits:
        center = (target * modulus - half) / g
        for residue in (0, modulus - common, modulus - 2 * common):
            x0 = ((residue - half) // common * inverse) % step
            t = round((center - x0) / step)
            values.update(x0 + u * step for u in (t - 1, t, t + 1))
        first = -((half - target * modulus) // g)
        values.update((first - 1, first))
    return sorted(values)


def split_sum(value, weight, count):
    """count + 1 samples y with weight * (y[0] + .. + y[count-1]) + y[count] = value."""
    high = round(value / weight)
    low = value - weight * high
    parts = []
    for _ in range(count):
        part = max(-32768, min(32767, high))
        parts.append(part)
        high -= part
    if high != 0 or not -32768 <= low <= 32767:
        return None
    return parts + [low]


# zs on antennas 0 and 1, zi on antennas 2 and 3: each sum is -2048 y + y'
EST_NARROW = [(-2048, 0, 0, 0), (1, 0, 0, 0), (0, 0, -2048, 0), (0, 0, 1, 0)]
# zi over antennas 1 to 3, for the 64QAM limits of TI beyond 2^26
EST_WIDE = [(-2048, 0, 0, 0), (0, 0, -2048, 0), (0, 0, -2048, 0), (0, 0, 1, 0)]


def narrow_samples(zs_i, zs_q, zi_i, zi_q):
    parts = [split_sum(value, -2048, 1) for value in (zs_i, zs_q, zi_i, zi_q)]
    if None in parts:
        return None
    return [(parts[0][0], parts[1][0]), (parts[0][1], parts[1][1]),
            (parts[2][0], parts[3][0]), (parts[2][1], parts[3][1])]


def wide_samples(zi_i, zi_q, rng):
    parts = [split_sum(value, -2048, 2) for value in (zi_i, zi_q)]
    if None in parts:
        return None
    return [(rng.randrange(-32768, 32768), rng.randrange(-32768, 32768))] + \
        [(parts[0][n], parts[1][n]) for n in range(3)]


def boundary_res(rng):
    """(estimate, samples) of the directed REs."""
    cases = []
    z_values = tie_values(1, 11, (32767, 32768, -32768, -32769, 5, -5))
    t_values = {c: tie_values(pm.CLASS_G[c], 21, (8191, 8192, -8192, -8193, 3, -3))
                for c in (1, 2, 3)}
    for c in (1, 2, 3):
        for t in t_values[c]:
            other = rng.choice(t_values[c])
            for zi_i, zi_q in ((t, other), (other, t)):
                y4 = narrow_samples(rng.choice(z_values), rng.choice(z_values), zi_i, zi_q)
                if y4 is None:
                    y4 = wide_samples(zi_i, zi_q, rng)
                    cases.append((EST_WIDE, y4))
                else:
                    cases.append((EST_NARROW, y4))
    for z in z_values:
        other = rng.choice(z_values)
        for zs_i, zs_q in ((z, other), (other, z)):
            cases.append((EST_NARROW, narrow_samples(zs_i, zs_q, rng.randrange(-1 << 20, 1 << 20),
                                                     rng.randrange(-1 << 20, 1 << 20))))
    return [(est, y4) for est, y4 in cases if y4 is not None]


def squares(value, terms=8):
    """At most `terms` roots of at most 2048 whose squares sum to value."""
    roots = []
    for left in range(terms, 0, -1):
        root = min(2048, math.isqrt(value))
        while root > 0 and value - root * root > (left - 1) * 2048 * 2048:
            root += 1
        if root > 2048:
            return None
        roots.append(root)
        value -= root * root
    return roots if value == 0 else None


def energy_estimate(es, ei):
    """Estimate whose Es and Ei are the given sums, if one is found."""
    s_roots = squares(es)
    i_roots = squares(ei)
    if s_roots is None or i_roots is None:
        return None
    signed = [[-r if r == 2048 else r for r in roots] for roots in (s_roots, i_roots)]
    return [(signed[0][2 * a], signed[0][2 * a + 1], signed[1][2 * a], signed[1][2 * a + 1])
            for a in range(4)]


def rho_estimate(r_plus, r_minus):
    """Estimate with rhoI + rhoQ = r_plus and rhoI - rhoQ = r_minus, if one is found."""
    # hsI is 2047, 1 and 1 on antennas 0 to 2 and hsQ zero, so that
    # rhoI + rhoQ = sum hsI (hiI + hiQ) and rhoI - rhoQ = sum hsI (hiI - hiQ)
    for u0 in range(round(r_plus / 2047) - 1, round(r_plus / 2047) + 2):
        for v0 in range(round(r_minus / 2047) - 1, round(r_minus / 2047) + 2):
            if (u0 - v0) % 2:
                continue
            for u2 in (-1, 0, 1):
                for v2 in (-1, 0, 1):
                    u1 = r_plus - 2047 * u0 - u2
                    v1 = r_minus - 2047 * v0 - v2
                    if (u2 - v2) % 2 or (u1 - v1) % 2:
                        continue
                    his = [((u + v) // 2, (u - v) // 2) for u, v in ((u0, v0), (u1, v1), (u2, v2))]
                    if all(-2048 <= h <= 2047 for pair in his for h in pair):
                        return [(2047, 0) + his[0], (1, 0) + his[1], (1, 0) + his[2], (0, 0, 0, 0)]
    return None


def boundary_regs(rng):
    """Estimates of the directed REGs."""
    ests = []
    e_values = [e for e in tie_values(1, 7, (65535, 65536, 7)) if e >= 0]
    for c in (1, 2, 3):
        for w in tie_values(pm.CLASS_G2[c], 18, (16383, 16384, 4)):
            if 0 <= w <= 8 * 2048 * 2048:
                ests.append(energy_estimate(rng.choice(e_values), w))
        ab_values = tie_values(pm.CLASS_G[c], 17, (8191, 8192, -8192, -8193, 2, -2))
        for value in ab_values:
            other = rng.choice(ab_values)
            ests.append(rho_estimate(value, other))
            ests.append(rho_estimate(other, value))
    for e in e_values:
        ests.append(energy_estimate(e, rng.randrange(1 << 24)))
    return [est for est in ests if est is not None]


# CLAMP COVERAGE
# Each clamp that can bite, by direction. W of 64QAM never exceeds 6272 and
# no energy is negative, so those clamps cannot be reached.

def clamp_events(est, y4):
    reg_t = pm.reg_terms(est)
    re_t = pm.re_terms(est, y4)
    events = set()
    if pm.rhu(reg_t["Es"], 7) > 65535:
        events.add("E high")
    for c in (1, 2, 3):
        if pm.rhu(pm.CLASS_G2[c] * reg_t["Ei"], 18) > 16383:
            events.add(f"W{c} high")
        for name, value in (("alpha", reg_t["rhoI"] + reg_t["rhoQ"]),
                            ("beta", reg_t["rhoI"] - reg_t["rhoQ"])):
            raw = pm.rhu(pm.CLASS_G[c] * value, 17)
            if raw > 8191:
                events.add(f"{name}{c} high")
            if raw < -8192:
                events.add(f"{name}{c} low")
        for name, value in (("TI", re_t["ziI"]), ("TQ", re_t["ziQ"])):
            raw = pm.rhu(pm.CLASS_G[c] * value, 21)
            if raw > 8191:
                events.add(f"{name}{c} high")
            if raw < -8192:
                events.add(f"{name}{c} low")
    for name, value in (("ZI", re_t["zsI"]), ("ZQ", re_t["zsQ"])):
        raw = pm.rhu(value, 11)
        if raw > 32767:
            events.add(f"{name} high")
        if raw < -32768:
            events.add(f"{name} low")
    return events


def all_clamp_events():
    events = {"E high", "ZI high", "ZI low", "ZQ high", "ZQ low", "W1 high", "W2 high"}
    for c in (1, 2, 3):
        for name in ("alpha", "beta", "TI", "TQ"):
            events.add(f"{name}{c} high")
            events.add(f"{name}{c} low")
    return events


# SEQUENCE

class Sequence:
    def __init__(self, rng):
        self.rng = rng
        self.regs = []        # (load delay, estimate)
        self.items = []       # (item kind, gap, REG or reset length, slot word, samples)
        self.expects = []     # (check data, bcast word)
        self.events = set()
        self.tag = 0
        self.index = 0

    def slot(self, is_re, reg_first, last=0, abort=0):
        word = pm.pack_slot(is_re=is_re, last=last, abort=abort, reg_first=reg_first,
                            tag=self.tag, ll_slot=self.tag + 1, index=self.index)
        if is_re:
            self.index += 1
            if self.index == pm.DATA_PER_CCE:
                self.index = 0
                self.tag = (self.tag + 1) % 16
        return word

    def reg(self, est, res, gaps=None, load_delay=0, sample_kind=None):
        """One REG: its estimate load and `res` data REs."""
        self.regs.append((load_delay, est))
        reg_index = len(self.regs) - 1
        reg_t = pm.reg_terms(est)
        for n in range(res):
            kind = sample_kind or self.rng.choice(("full", "corner", "scaled", "scaled"))
            y4 = random_samples(self.rng, kind)
            self.re(reg_index, est, reg_t, y4, n == 0, gaps[n] if gaps else 0)

    def re(self, reg_index, est, reg_t, y4, first, gap):
        re_t = pm.re_terms(est, y4)
        self.events |= clamp_events(est, y4)
        slot = self.slot(1, int(first))
        samples = 0
        for antenna, (y_i, y_q) in enumerate(y4):
            samples |= pm.to_unsigned(y_i, 16) << (32 * antenna)
            samples |= pm.to_unsigned(y_q, 16) << (32 * antenna + 16)
        self.items.append((ITEM_RE, gap, reg_index, slot, samples))
        for pass_index in range(4):
            bcast = pm.broadcast(reg_t, re_t, pass_index)
            self.expects.append((1, pm.pack_bcast(bcast, slot=slot)))

    def marker(self, gap=0):
        slot = self.slot(0, 0, last=1, abort=1)
        self.items.append((ITEM_MARKER, gap, 0, slot, self.rng.getrandbits(128)))
        self.tag = (self.tag + 1) % 16
        self.index = 0
        filler = {"pass": 0, "ekw": [0] * 10, "ti": [0] * 4, "tq": [0] * 4, "al": [0] * 4,
                  "be": [0] * 4, "gp": 0, "gm": 0}
        for pass_index in range(4):
            filler["pass"] = pass_index
            self.expects.append((0, pm.pack_bcast(filler, slot=slot)))

    def reset(self, wait, length):
        self.items.append((ITEM_RESET, wait, length, 0, 0))


def build(seed, regs):
    rng = random.Random(seed)
    seq = Sequence(rng)

    # Extremes: every sign combination at full scale, back to back
    def low(sign):
        return -2048 if sign > 0 else 2047

    for sign_s in (1, -1):
        for sign_i in (1, -1):
            est = [(low(sign_s), low(sign_s), low(sign_i), low(sign_i))] * 4
            seq.reg(est, 3, sample_kind="corner")
            est = [(low(-sign_s), low(sign_s), low(-sign_i), low(sign_i))] * 4
            seq.reg(est, 3, sample_kind="full")
    seq.reg([(0, 0, 0, 0)] * 4, 2, sample_kind="full")

    # Rounding ties and clamp edges of every term
    cases = boundary_res(rng)
    for est in (EST_NARROW, EST_WIDE):
        samples = [y4 for case_est, y4 in cases if case_est is est]
        for start in range(0, len(samples), pm.DATA_PER_REG):
            seq.reg(est, 0)
            reg_index = len(seq.regs) - 1
            reg_t = pm.reg_terms(est)
            for n, y4 in enumerate(samples[start:start + pm.DATA_PER_REG]):
                seq.re(reg_index, est, reg_t, y4, n == 0, 0)
    for est in boundary_regs(rng):
        seq.reg(est, 1)

    # Full REGs at the densest schedule, each estimate kind
    for kind in ("full", "corner", "same", "scaled", "scaled", "full"):
        seq.reg(random_estimate(rng, kind), pm.DATA_PER_REG)

    # Short REGs, so that the next load and first RE come as early as allowed
    for _ in range(24):
        seq.reg(random_estimate(rng, rng.choice(("full", "scaled", "same"))),
                rng.randrange(1, 4), load_delay=rng.randrange(0, 4))

    # A marker between REGs and one in a REG, then a reset in mid-traffic and
    # a load and RE in the first cycles after it
    seq.reg(random_estimate(rng, "full"), 4)
    seq.marker()
    seq.reg(random_estimate(rng, "scaled"), 2)
    seq.marker(gap=3)
    seq.reg(random_estimate(rng, "full"), 5)
    seq.reset(wait=2, length=16)
    seq.reg(random_estimate(rng, "full"), 3)
    seq.reg(random_estimate(rng, "corner"), 3)
    seq.reset(wait=9, length=16)
    seq.reg(random_estimate(rng, "scaled"), 2)

    # Random REGs, gaps and load delays
    for _ in range(regs):
        res = rng.choice((1, 2, 3, 9, 9, 9))
        gaps = [rng.choice((0, 0, 0, 1, 2, 5, 11)) for _ in range(res)]
        seq.reg(random_estimate(rng, rng.choice(("full", "corner", "same", "scaled", "scaled"))),
                res, gaps=gaps, load_delay=rng.choice((0, 0, 1, 2, 3, 7)))
        if rng.random() < 0.1:
            seq.marker(gap=rng.randrange(0, 3))
    return seq


def write(path, header, words, width):
    digits = (width + 3) // 4
    with open(path, "w") as out:
        out.write(f"// generated by {header}\n")
        for word in words:
            out.write(f"{word:0{digits}x}\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", default="build/unit_precompute")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--regs", type=int, default=300, help="random REGs after the directed part")
    parser.add_argument("--corrupt", action="store_true", help="flip one expected bit, to see the bench fail")
    args = parser.parse_args()

    seq = build(args.seed, args.regs)
    missing = all_clamp_events() - seq.events
    if missing:
        sys.exit(f"clamps not reached: {', '.join(sorted(missing))}")
    if args.corrupt:
        index = len(seq.expects) // 2
        check, word = seq.expects[index]
        seq.expects[index] = (check, word ^ (1 << 100))

    os.makedirs(args.out, exist_ok=True)
    header = f"tests/unit/precompute/precompute_vectors.py --seed {args.seed} --regs {args.regs}"
    write(os.path.join(args.out, "precompute_reg.hex"), header,
          [(delay << 192) | pm.pack_estimate(est) for delay, est in seq.regs], REG_BITS)
    items = []
    for kind, gap, reg_index, slot, samples in seq.items:
        word = kind
        for value, width in ((gap, 8), (reg_index, 16), (slot, SLOT_BITS), (samples, 128)):
            word = (word << width) | value
        items.append(word)
    write(os.path.join(args.out, "precompute_item.hex"), header, items, ITEM_BITS)
    write(os.path.join(args.out, "precompute_expect.hex"), header,
          [(check << BCAST_BITS) | word for check, word in seq.expects], EXPECT_BITS)
    write(os.path.join(args.out, "precompute_count.hex"), header,
          [len(seq.regs), len(seq.items), len(seq.expects)], 32)
    print(f"{len(seq.regs)} REGs, {len(seq.items)} items, {len(seq.expects)} passes, "
          f"{len(seq.events)} clamp kinds reached")


if __name__ == "__main__":
    main()
