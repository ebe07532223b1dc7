#!/usr/bin/env python3
"""Vectors for the DMRS estimator testbench: DMRS items in, bundle status and estimate words expected."""

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", ".."))

from model import pdcch_model as pm  # noqa: E402

DESC_ENTRIES = 16
ITEM_BITS = 320
STATUS_BITS = 232
SCENARIOS = ("random", "special", "backtoback", "sustained", "burst")


def pack_info(tag, reg_seq, reg_in_cce, k, crb, symbol, abort, rb_ptr, reg_seq_next):
    fields = ((tag, 4), (reg_seq, 8), (reg_in_cce, 3), (k, 2), (crb, 9), (symbol, 4),
              (abort, 1), (rb_ptr, 9), (reg_seq_next, 8))
    word = 0
    for value, width in fields:
        assert 0 <= value < (1 << width)
        word = (word << width) | value
    return word


class Stream:
    """DMRS items as the input stage sends them, with the statuses they must give."""

    def __init__(self, rng):
        self.rng = rng
        self.items = []
        self.statuses = []
        self.reg_seq = 0
        self.tag = 0
        self.bundles = 0
        self.fallbacks = 0
        self.near_singular = 0
        self.aborts = 0
        self.clamped = 0

    def item(self, gap, info, data=0, cfg=None):
        word = data | info << 128
        if cfg is not None:
            word |= pm.pack_config(cfg) << 176 | 1 << 313
        word |= gap << 305
        self.items.append(word)

    def status(self, tag, abort, first_reg_seq, regs, rb_ptr, reg_seq_next, fallback, word):
        fields = ((tag, 4), (abort, 1), (first_reg_seq, 8), (regs, 3), (rb_ptr, 9),
                  (reg_seq_next, 8), (fallback, 1), (word, 192))
        value = 0
        for field, width in fields:
            assert 0 <= field < (1 << width)
            value = (value << width) | field
        self.statuses.append(value)

    def cce(self, cfg, regs, channel, gaps, cut=None, extra_reg=False):
        """One CCE: regs is a list of six (crb, symbol); cut ends it after that many DMRS items."""
        rng = self.rng
        tag = self.tag
        self.tag = (self.tag + 1) % DESC_ENTRIES
        size = pm.bundle_regs(cfg)
        sent = 0
        first = True
        bundle_y = []
        bundle_ds = []
        bundle_di = []
        bundle_seq = 0
        for reg_in_cce, (crb, symbol) in enumerate(regs):
            if cut is not None and sent == cut:
                break
            seq = self.reg_seq
            self.reg_seq = (self.reg_seq + 1) % 256
            if reg_in_cce % size == 0:
                bundle_y, bundle_ds, bundle_di = [], [], []
                bundle_seq = seq
                hs, hi = channel(cfg)
            ds = pm.dmrs_symbols(cfg["nid_serving"], cfg["ref_rb_serving"], cfg["slot"], symbol, crb)
            di = pm.dmrs_symbols(cfg["nid_neighbor"], cfg["ref_rb_neighbor"], cfg["slot"], symbol, crb)
            for k in range(3):
                if cut is not None and sent == cut:
                    break
                y4 = make_re(rng, hs, hi, ds[k], di[k], cfg.get("noise", 300))
                info = pack_info(tag, seq, reg_in_cce, k, crb, symbol, 0, rng.randrange(512),
                                 rng.randrange(256))
                self.item(gaps(), info, pm.pack_re_data(y4), cfg if first else None)
                first = False
                sent += 1
                bundle_y.append(y4)
                bundle_ds.append(ds[k])
                bundle_di.append(di[k])
            if len(bundle_y) == 3 * size:
                clamps = pm.clamp_hits["estimate"]
                est, fallback = pm.estimate_bundle(bundle_y, bundle_ds, bundle_di, cfg["det_floor"])
                self.status(tag, 0, bundle_seq, size, 0, 0, int(fallback), pm.pack_estimate(est))
                self.clamped += pm.clamp_hits["estimate"] - clamps
                det = pm.estimate_bundle_detail(bundle_y, bundle_ds, bundle_di, 0)["D"]
                self.bundles += 1
                self.fallbacks += int(fallback)
                self.near_singular += int(not fallback and det <= 6 * size)

        if cut is None:
            return

        # An abort item names the last REG that was started and the next one
        if extra_reg and sent % 3 == 0 and sent < 18:
            self.reg_seq = (self.reg_seq + 1) % 256
        last_seq = (self.reg_seq - 1) % 256
        rb_ptr = rng.randrange(512)
        info = pack_info(tag, last_seq, 0, 0, 0, 0, 1, rb_ptr, self.reg_seq)
        self.item(gaps(), info, rng.getrandbits(128), cfg if first else None)
        self.status(tag, 1, last_seq, 0, rb_ptr, self.reg_seq, 0, 0)
        self.aborts += 1


def make_re(rng, hs, hi, ds, di, noise):
    y4 = []
    for antenna in range(4):
        hs_i, hs_q = hs[antenna]
        hi_i, hi_q = hi[antenna]
        y_i = hs_i * ds[0] - hs_q * ds[1] + hi_i * di[0] - hi_q * di[1]
        y_q = hs_i * ds[1] + hs_q * ds[0] + hi_i * di[1] + hi_q * di[0]
        if noise == "extreme":
            y_i = rng.choice([-32768, 32767]) if y_i == 0 else (32767 if y_i > 0 else -32768)
            y_q = rng.choice([-32768, 32767]) if y_q == 0 else (32767 if y_q > 0 else -32768)
        else:
            y_i += rng.randint(-noise, noise)
            y_q += rng.randint(-noise, noise)
        y4.append((pm.clamp_s(y_i, 16), pm.clamp_s(y_q, 16)))
    return y4


def random_channel(rng, scale):
    def gains():
        return [(rng.randint(-scale, scale), rng.randint(-scale, scale)) for _ in range(4)]

    def channel(cfg):
        return gains(), gains()
    return channel


def random_config(rng, bundle=None):
    cfg = pm.default_config()
    cfg["nid_serving"] = rng.randrange(1 << 16)
    cfg["nid_neighbor"] = rng.randrange(1 << 16)
    cfg["ref_rb_serving"] = rng.choice([0, rng.randrange(512)])
    cfg["ref_rb_neighbor"] = rng.choice([0, rng.randrange(512)])
    cfg["slot"] = rng.randrange(1 << 8)
    cfg["bundle"] = rng.randrange(3) if bundle is None else bundle
    cfg["class_enable"] = rng.randrange(1, 16)
    cfg["llr_scale"] = rng.randrange(256)
    cfg["det_floor"] = rng.choice([0, 1, rng.randrange(40), rng.randrange(512)])
    cfg["penalty"] = [rng.randrange(4096) for _ in range(4)]
    return cfg


def random_regs(rng):
    return [(rng.randrange(512), rng.randrange(14)) for _ in range(6)]


def matching_regs(rng, cfg, pattern):
    """REGs whose neighbor DMRS equals the serving one on the items that pattern marks."""
    regs = []
    for wanted in pattern:
        symbol = rng.randrange(14)
        for _ in range(20000):
            crb = rng.randrange(512)
            ds = pm.dmrs_symbols(cfg["nid_serving"], cfg["ref_rb_serving"], cfg["slot"], symbol, crb)
            di = pm.dmrs_symbols(cfg["nid_neighbor"], cfg["ref_rb_neighbor"], cfg["slot"], symbol, crb)
            if all((ds[k] == di[k]) == wanted[k] for k in range(3)):
                break
        regs.append((crb, symbol))
    return regs


def fixed_gap(value):
    return lambda: value


def scenario(name, rng, count):
    stream = Stream(rng)
    if name == "random":
        def gaps():
            return rng.choice([0, 0, 1, 3, 3, 5, 11, rng.randrange(40)])
        for _ in range(count):
            cfg = random_config(rng)
            cfg["noise"] = rng.choice([0, 50, 300, 2000])
            channel = random_channel(rng, rng.choice([200, 3000, 11000]))
            cut = rng.randrange(19) if rng.random() < 0.15 else None
            stream.cce(cfg, random_regs(rng), channel, gaps, cut, rng.random() < 0.5)

    elif name == "special":
        gaps = fixed_gap(3)
        for index in range(count):
            case = index % 8
            cfg = random_config(rng)
            channel = random_channel(rng, 6000)
            regs = random_regs(rng)
            cut = None
            if case == 0:
                # Equal DMRS of both cells: C = N, D = 0
                cfg["nid_neighbor"] = cfg["nid_serving"]
                cfg["ref_rb_neighbor"] = cfg["ref_rb_serving"]
                cfg["det_floor"] = rng.choice([0, 1])
            elif case == 1:
                # Floor above every determinant
                cfg["det_floor"] = rng.choice([325, 400, 511])
            elif case == 2:
                # Near-singular: all but one DMRS RE of the bundle alike
                cfg["bundle"] = rng.randrange(3)
                size = pm.bundle_regs(cfg)
                pattern = [(True, True, True)] * 6
                for start in range(0, 6, size):
                    odd = rng.randrange(3)
                    pattern[start] = tuple(k != odd for k in range(3))
                regs = matching_regs(rng, cfg, pattern)
                cfg["det_floor"] = rng.choice([0, 1, 2])
                cfg["noise"] = rng.choice([300, 8000, 30000])
            elif case == 3:
                # Floor on the first bundle's determinant, met or missed by one
                cfg["bundle"] = 2
                regs = matching_regs(rng, cfg, [(True, True, False)] * 3 + [(False, True, False)] * 3)
                ds = []
                di = []
                for crb, symbol in regs:
                    ds += pm.dmrs_symbols(cfg["nid_serving"], cfg["ref_rb_serving"], cfg["slot"], symbol, crb)
                    di += pm.dmrs_symbols(cfg["nid_neighbor"], cfg["ref_rb_neighbor"], cfg["slot"], symbol, crb)
                det = pm.estimate_bundle_detail([[(0, 0)] * 4] * 18, ds, di, 0)["D"]
                cfg["det_floor"] = det + rng.choice([0, 1])
            elif case == 4:
                # Full-scale samples for the widest sums, some near-singular
                cfg["noise"] = "extreme"
                cfg["det_floor"] = rng.choice([0, 1, 300])
                if rng.random() < 0.5:
                    regs = matching_regs(rng, cfg, [(True, True, rng.random() < 0.5) for _ in range(6)])
            elif case == 5:
                channel = random_channel(rng, 16000)
            else:
                cut = rng.choice([0, 1, 2, 3, 5, 6, 8, 9, 12, 17, 18])
            stream.cce(cfg, regs, channel, gaps, cut, rng.random() < 0.5)

    elif name == "backtoback":
        gaps = fixed_gap(0)
        for _ in range(count):
            cfg = random_config(rng)
            cut = rng.randrange(19) if rng.random() < 0.1 else None
            stream.cce(cfg, random_regs(rng), random_channel(rng, 8000), gaps, cut)

    elif name == "sustained":
        # One RE every three cycles: a DMRS item every 12 cycles, bundles of 2
        gaps = fixed_gap(11)
        for _ in range(count):
            cfg = random_config(rng, bundle=0)
            stream.cce(cfg, random_regs(rng), random_channel(rng, 8000), gaps)

    elif name == "burst":
        # Two REGs at one RE a cycle (a DMRS item every 4 cycles), then a pause
        position = [0]

        def gaps():
            position[0] += 1
            return 150 if position[0] % 6 == 1 else 3
        for _ in range(count):
            cfg = random_config(rng)
            stream.cce(cfg, random_regs(rng), random_channel(rng, 8000), gaps)

    return stream


def write_files(out_dir, stream):
    os.makedirs(out_dir, exist_ok=True)
    header = "// generated by tests/unit/estimator/estimator_vectors.py\n"
    with open(os.path.join(out_dir, "items.hex"), "w") as f:
        f.write(header)
        for word in stream.items:
            f.write("%0*x\n" % (ITEM_BITS // 4, word))
    with open(os.path.join(out_dir, "statuses.hex"), "w") as f:
        f.write(header)
        for word in stream.statuses:
            f.write("%0*x\n" % (STATUS_BITS // 4, word))
    with open(os.path.join(out_dir, "counts.hex"), "w") as f:
        f.write(header)
        f.write("%08x\n%08x\n" % (len(stream.items), len(stream.statuses)))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--scenario", choices=SCENARIOS, default="random")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--cces", type=int, default=40)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    rng = random.Random(args.seed)
    stream = scenario(args.scenario, rng, args.cces)
    write_files(args.out, stream)
    print("%s: %d items, %d bundles, %d aborts, %d fallbacks, %d near-singular fits, %d clamped components"
          % (args.scenario, len(stream.items), stream.bundles, stream.aborts, stream.fallbacks,
             stream.near_singular, stream.clamped))


if __name__ == "__main__":
    main()
