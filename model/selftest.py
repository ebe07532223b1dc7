import os
import random
import sys

from model import pdcch_model as pm


# INDEPENDENT GOLD GENERATOR

def naive_gold(c_init, start, count):
    """Both LFSRs as 31-bit shift registers, clocked one step at a time from n = 0."""
    x1 = 1
    x2 = c_init
    bits = []
    for n in range(pm.GOLD_NC + start + count):
        if n >= pm.GOLD_NC + start:
            bits.append((x1 ^ x2) & 1)
        x1_new = ((x1 >> 3) ^ x1) & 1
        x2_new = ((x2 >> 3) ^ (x2 >> 2) ^ (x2 >> 1) ^ x2) & 1
        x1 = (x1 >> 1) | (x1_new << 30)
        x2 = (x2 >> 1) | (x2_new << 30)
    return bits


def test_c_init():
    assert pm.gold_c_init(0, 0, 0) == 1 << 17
    assert pm.gold_c_init(1, 0, 0) == 3 * (1 << 17) + 2
    assert pm.gold_c_init(0, 1, 2) == 17 * (1 << 17)
    # 14 * 255 + 14 = 7 * 2^9, and 7 * 131071 = 25 mod 32, so the product wraps to 25 * 2^26
    assert pm.gold_c_init(65535, 255, 13) == 25 * (1 << 26) + 131070


def test_gold_first_bits():
    # worked by hand from the recursions: in x1(0 .. 62) only 0, 31, 59 and 62 are set, and
    # with c_init = 1 the set bits of x2(0 .. 62) are 0, 31, 59, 60, 61 and 62
    x1 = pm.gold_bits(0, -pm.GOLD_NC, 63)
    assert [n for n, bit in enumerate(x1) if bit] == [0, 31, 59, 62]
    x2 = [a ^ b for a, b in zip(pm.gold_bits(1, -pm.GOLD_NC, 63), x1)]
    assert [n for n, bit in enumerate(x2) if bit] == [0, 31, 59, 60, 61, 62]


def test_gold_against_naive():
    rng = random.Random(1)
    cases = [(0, 0, 64), (1, 0, 64), (0x7FFFFFFF, 3000, 72)]
    cases += [(rng.getrandbits(31), rng.randrange(3066), 6) for _ in range(20)]
    for c_init, start, count in cases:
        assert pm.gold_bits(c_init, start, count) == naive_gold(c_init, start, count), c_init


def test_gold_linear():
    # x2 is linear in c_init and x1 does not depend on it
    rng = random.Random(2)
    for _ in range(10):
        a = rng.getrandbits(31)
        b = rng.getrandbits(31)
        ca = pm.gold_bits(a, 100, 40)
        cb = pm.gold_bits(b, 100, 40)
        c0 = pm.gold_bits(0, 100, 40)
        cab = pm.gold_bits(a ^ b, 100, 40)
        assert cab == [p ^ q ^ r for p, q, r in zip(ca, cb, c0)]


def test_dmrs_mapping():
    nid, slot, symbol = 301, 7, 1
    c_init = pm.gold_c_init(nid, slot, symbol)
    for crb, ref_rb in ((0, 0), (10, 10), (37, 4), (3, 20), (511, 0)):
        rb = (crb - ref_rb) % 512
        bits = naive_gold(c_init, 6 * rb, 6)
        expected = [(1 - 2 * bits[2 * k], 1 - 2 * bits[2 * k + 1]) for k in range(3)]
        assert pm.dmrs_symbols(nid, ref_rb, slot, symbol, crb) == expected
    assert pm.dmrs_symbols(5, 0, 0, 0, 12) == pm.dmrs_symbols(5, 512 - 12 + 24, 0, 0, 24)


# ARITHMETIC

def test_rounding():
    assert [pm.rhu(x, 1) for x in (-3, -2, -1, 0, 1, 2, 3)] == [-1, -1, 0, 0, 1, 1, 2]
    assert pm.rhu(-5, 2) == -1 and pm.rhu(-6, 2) == -1 and pm.rhu(-7, 2) == -2
    assert pm.clamp_s(2048, 12) == 2047 and pm.clamp_s(-2049, 12) == -2048
    assert pm.clamp_s(-2048, 12) == -2048
    assert pm.clamp_u(-1, 8) == 0 and pm.clamp_u(256, 8) == 255 and pm.clamp_u(255, 8) == 255


def test_packing():
    rng = random.Random(3)
    for _ in range(50):
        est = [tuple(rng.randrange(-2048, 2048) for _ in range(4)) for _ in range(4)]
        word = pm.pack_estimate(est)
        assert word < 1 << 192 and pm.unpack_estimate(word) == est
        y4 = [(rng.randrange(-32768, 32768), rng.randrange(-32768, 32768)) for _ in range(4)]
        assert pm.unpack_re_data(pm.pack_re_data(y4)) == y4
    est = [(1, -1, 2, -2), (0, 0, 0, 0), (0, 0, 0, 0), (0, 0, 0, -2048)]
    assert pm.pack_estimate(est) == (0x001 | 0xFFF << 12 | 0x002 << 24 | 0xFFE << 36 | 0x800 << 180)
    assert pm.unpack_re_data(0xFFFF0001) == [(1, -1), (0, 0), (0, 0), (0, 0)]
    assert pm.make_tag(300, 13, 1, 0, 1) == 300 | 13 << 9 | 1 << 13 | 1 << 15
    cfg = dict(pm.default_config(), nid_serving=0x8001, penalty=[0, 0, 0, 0xABC])
    assert pm.pack_config(cfg) == (0x8001 << (pm.CFG_BITS - 16)) | 0xABC
    assert pm.CFG_BITS == 129


# CHANNEL ESTIMATION

def _random_dmrs(rng, n):
    return [(rng.choice((-1, 1)), rng.choice((-1, 1))) for _ in range(n)]


def _cmul(x, y):
    return (x[0] * y[0] - x[1] * y[1], x[0] * y[1] + x[1] * y[0])


def test_estimate_noiseless():
    # y = 16 (hs ds + hi di) with well separated DMRS must return hs and hi to within one step
    rng = random.Random(4)
    tried = 0
    for _ in range(200):
        n = rng.choice((6, 9, 18))
        ds = _random_dmrs(rng, n)
        di = _random_dmrs(rng, n)
        h = [tuple(rng.randrange(-300, 300) for _ in range(4)) for _ in range(4)]
        y = []
        for m in range(n):
            re = []
            for a in range(4):
                s = _cmul((h[a][0], h[a][1]), ds[m])
                i = _cmul((h[a][2], h[a][3]), di[m])
                re.append((16 * (s[0] + i[0]), 16 * (s[1] + i[1])))
            y.append(re)
        detail = pm.estimate_bundle_detail(y, ds, di, 1)
        if detail["fallback"] or detail["D"] < n * n // 4:
            continue
        tried += 1
        for a in range(4):
            for f in range(4):
                assert abs(detail["est"][a][f] - h[a][f]) <= 1, (n, detail["D"], a, f)
    assert tried > 100


def test_estimate_fallback():
    rng = random.Random(5)
    ds = _random_dmrs(rng, 6)
    y = [[(rng.randrange(-4000, 4000), rng.randrange(-4000, 4000)) for _ in range(4)] for _ in range(6)]
    detail = pm.estimate_bundle_detail(y, ds, ds, 0)
    assert detail["D"] == 0 and detail["fallback"] and detail["C"] == (6, 0)
    assert all(e[2] == 0 and e[3] == 0 for e in detail["est"])
    serving_only = pm.estimate_bundle_detail(y, ds, [(0, 0)] * 6, 0)
    assert [e[:2] for e in detail["est"]] == [e[:2] for e in serving_only["est"]]

    # one RE out of six turned by 90 degrees gives C = 5 + j and D = 10
    di = list(ds)
    di[2] = (-ds[2][1], ds[2][0])
    detail = pm.estimate_bundle_detail(y, ds, di, 10)
    assert abs(detail["C"][0]) == 5 and abs(detail["C"][1]) == 1 and detail["D"] == 10
    assert not detail["fallback"] and detail["R"] == (1 << 20) // 10
    assert pm.estimate_bundle_detail(y, ds, di, 11)["fallback"]


# METRICS

def _random_terms(rng, scale):
    est = [tuple(rng.randrange(-scale, scale) for _ in range(4)) for _ in range(4)]
    y4 = [(rng.randrange(-32768, 32768), rng.randrange(-32768, 32768)) for _ in range(4)]
    return est, y4


def test_metric_is_distance():
    # without clamps, m_c(s, a, b) is |y - 16 hs s - 16 hi g x|^2 - |y|^2 over 2^16, to rounding
    rng = random.Random(6)
    for _ in range(200):
        est = [tuple(rng.randrange(-200, 200) for _ in range(4)) for _ in range(4)]
        y4 = [(rng.randrange(-6000, 6000), rng.randrange(-6000, 6000)) for _ in range(4)]
        reg_t = pm.reg_terms(est)
        re_t = pm.re_terms(est, y4)
        c = rng.randrange(4)
        s = rng.choice(pm.SERVING_SYMBOLS)
        a, b = rng.choice(pm.class_points(c)) if c else (0, 0)
        g = pm.CLASS_G[c] / 1024.0 if c else 0.0
        distance = 0.0
        for (sI, sQ, iI, iQ), (yI, yQ) in zip(est, y4):
            rI = yI - 16 * (sI * s[0] - sQ * s[1]) - 16 * g * (iI * a - iQ * b)
            rQ = yQ - 16 * (sI * s[1] + sQ * s[0]) - 16 * g * (iI * b + iQ * a)
            distance += rI * rI + rQ * rQ - yI * yI - yQ * yQ
        value = pm.metric(c, s, a, b, reg_t, re_t)
        # each rounded term is off by half a step, times its weight in the sum
        bound = 2 + abs(a) + abs(b) + 0.5 * (a * a + b * b) + 0.01 * abs(value)
        assert abs(value - distance / 65536.0) < bound, (c, a, b, value, distance / 65536.0)


def test_lanes_match_metric():
    rng = random.Random(7)
    for trial in range(300):
        est, y4 = _random_terms(rng, 2048 if trial % 3 == 0 else 400)
        reg_t = pm.reg_terms(est)
        re_t = pm.re_terms(est, y4)
        for pass_index in range(4):
            bcast = pm.broadcast(reg_t, re_t, pass_index)
            c = pm.PASS_CLASS[pass_index]
            for lane in range(pm.LANES):
                point = pm.lane_point(pass_index, lane)
                if point is None:
                    continue
                a, b = point
                got = pm.lane_metrics(bcast, a, b, a * a + b * b)
                want = [pm.metric(0 if point == (0, 0) else c, s, a, b, reg_t, re_t)
                        for s in pm.SERVING_SYMBOLS]
                assert got == want, (pass_index, lane)
        assert pm.array_minima(reg_t, re_t) == pm.class_minima(reg_t, re_t)


def test_bcast_packing():
    rng = random.Random(11)
    est, y4 = _random_terms(rng, 2048)
    bcast = pm.broadcast(pm.reg_terms(est), pm.re_terms(est, y4), 3)
    slot = pm.pack_slot(is_re=1, last=1, tag=9, ll_slot=17, index=53)
    assert slot == (1 << 18) | (1 << 17) | 9 << 11 | 17 << 6 | 53
    word = pm.pack_bcast(bcast, slot)
    assert word >> (pm.BCAST_BITS - 1) == 1 and pm.BCAST_BITS == 538
    assert word >> (pm.BCAST_BITS - 3) & 3 == 3
    assert pm.to_signed(word, 17) == bcast["gm"]
    assert pm.to_signed(word >> 17, 17) == bcast["gp"]
    assert pm.to_signed(word >> 34, 17) == bcast["be"][0]
    assert pm.to_signed(word >> (34 + 3 * 17), 17) == bcast["be"][3]
    assert word >> (34 + 16 * 17) & 0x1FFFFF == bcast["ekw"][0]
    assert word >> (34 + 16 * 17 + 9 * 21) & 0x1FFFFF == bcast["ekw"][9]
    assert word >> (34 + 16 * 17 + 10 * 21) & 0x7FFFF == slot


def test_lane_schedule_covers_points():
    for c, passes in ((1, [0]), (2, [1]), (3, [2, 3])):
        points = [pm.lane_point(p, lane) for p in passes for lane in range(pm.LANES)]
        points = [x for x in points if x is not None and x != (0, 0)]
        assert sorted(points) == sorted(pm.class_points(c))
    assert pm.lane_point(0, 4) == (0, 0)


# LLRS AND DECISION

def test_llr_and_decision():
    assert pm.llr_pair([0, 100, 300, 400], 64) == (pm.rhu(64 * 300, 12), pm.rhu(64 * 100, 12))
    assert pm.llr_pair([0, 0, 100000, 100000], 255) == (127, 0)
    assert pm.llr_pair([100000, 0, 100000, 0], 255) == (pm.rhu(0, 12), -128)
    assert pm.llr_pair([-8, 0, 0, 0], 1) == (pm.rhu(8, 12), pm.rhu(8, 12))
    minima = [[0, 0, 16, 16], [0, 0, 0, 0], [0, 0, 0, 0], [0, 64, 0, 64]]
    word = pm.llr_word(minima, 256)
    assert word & 0xFF == 1 and word >> 8 & 0xFF == 0 and word >> 56 & 0xFF == 4
    assert pm.likelihood([5, -3, 7, 0], 10) == 7

    assert pm.decide([10, 10, 10, 10], 0xF) == (0, 0)
    assert pm.decide([10, 10, 10, 10], 0xE) == (1, 0)
    assert pm.decide([100, 50, 50, 200], 0xF) == (1, 0)
    assert pm.decide([100, 50, 66, 200], 0xF) == (1, 1)
    assert pm.decide([100, 50, 65, 200], 0xF) == (1, 0)
    assert pm.decide([-5000, 50, 65, 200], 0xF) == (0, 255)
    assert pm.decide([-5000, 50, 65, 200], 0x4) == (2, 255)
    assert pm.decide([-5000, 50, 65, 200], 0xC) == (2, 8)


def test_output_clamp():
    # -128 leaves as -127 in either byte, every other value as it is
    assert pm.output_beat(0x8080) == 0x8181
    assert pm.output_beat(0x7F80) == 0x7F81
    assert pm.output_beat(0x8001) == 0x8101
    assert pm.output_beat(0x817F) == 0x817F
    assert pm.output_beat(0x0000) == 0x0000
    assert pm.output_beat(0xFFFF) == 0xFFFF
    for value in range(-127, 128):
        byte = pm.to_unsigned(value, 8)
        assert pm.output_beat(byte | byte << 8) == byte | byte << 8

    # the LL word keeps the saturated -128, only the beat changes
    minima = [[100000, 0, 100000, 0]] * 4
    assert pm.llr_pair(minima[0], 255) == (0, -128)
    word = pm.llr_word(minima, 255)
    assert word >> 8 & 0xFF == 0x80
    assert pm.output_beat(word & 0xFFFF) == 0x8100


# DETECTOR

def _config(**fields):
    cfg = dict(pm.default_config(), nid_serving=17, nid_neighbor=900, ref_rb_neighbor=3,
               slot=4, bundle=0, class_enable=0xF, llr_scale=32, det_floor=4,
               penalty=[0, 8, 16, 24])
    cfg.update(fields)
    return cfg


def _load(detector, context, cfg):
    for addr, data in pm.context_register_writes(context, cfg):
        assert detector.apb_write(addr, data) == 0
    assert detector.apb_write(pm.ADDR_COMMIT, 1 << context) == 0
    detector.apb_settle()


def _cce_res(rng, context, crbs, symbol=0, amplitude=3000):
    res = []
    for reg, crb in enumerate(crbs):
        for p in range(12):
            tag = pm.make_tag(crb, symbol, p % 4 == 1, reg == 0 and p == 0, context)
            y4 = [(rng.randrange(-amplitude, amplitude), rng.randrange(-amplitude, amplitude))
                  for _ in range(4)]
            res.append((tag, pm.pack_re_data(y4)))
    return res


def test_apb_registers():
    detector = pm.Detector()
    assert detector.apb_read(pm.ADDR_ID) == pm.ID_VALUE
    assert detector.apb_read(0x7FC) == 0 and detector.apb_write(0x7FC, 5) == 0
    assert detector.apb_write(0x04C, 0x00000003 | 0xF << 4) == 1
    assert detector.apb_write(0x04C, 0x00000001) == 1
    assert detector.apb_read(0x04C) == pm.MODE_RESET
    assert detector.apb_write(0x04F, 0xFFFFFFF2) == 0
    assert detector.apb_read(0x04C) == 0x01FFFFF2
    assert detector.apb_write(0x044, 0xFFFFFFFF) == 0 and detector.apb_read(0x044) == 0x01FF01FF
    assert detector.apb_write(pm.ADDR_COMMIT, 1) == 0
    assert detector.apb_read(pm.ADDR_STATUS) == 0b01011
    assert detector.apb_write(0x050, 1) == 1
    assert detector.apb_write(0x090, 1) == 0
    assert detector.apb_write(pm.ADDR_COMMIT, 2) == 1
    detector.apb_settle()
    assert detector.apb_read(pm.ADDR_STATUS) == 0b01000
    assert detector.apb_read(pm.ADDR_COMMIT) == 0
    assert detector.core_cfg[0]["bundle"] == 2 and detector.core_cfg[0]["det_floor"] == 0x1FF
    assert detector.core_cfg[1] is None


def test_detector_stream():
    rng = random.Random(8)
    detector = pm.Detector()
    _load(detector, 0, _config())
    _load(detector, 1, _config(bundle=2, class_enable=0x6, nid_serving=5))

    stray = _cce_res(rng, 0, [9])[1:4]
    good = _cce_res(rng, 0, [10, 11, 40, 41, 70, 71])
    cut = _cce_res(rng, 1, [1, 2, 3, 4, 5, 6])[:30]
    wrong = _cce_res(rng, 0, [10, 11, 40, 41, 70, 71])
    tag, data = wrong[20]
    wrong[20] = (tag ^ 1 << 13, data)
    other = _cce_res(rng, 1, [1, 2, 3, 4, 5, 6])

    for tag, data in stray + good + cut + wrong + other:
        detector.push_re(tag, data)
    kinds = [out[0] for out in detector.outputs]
    assert kinds == ["cce", "error", "error", "cce"], kinds
    assert detector.outputs[3][1] in (1, 2)
    assert all(len(out[3]) == 54 for out in detector.outputs if out[0] == "cce")
    assert detector.counters["dropped_re"] == 3 + 51
    assert detector.counters["decided"] == 2 and detector.counters["aborted"] == 2
    assert detector.apb_read(pm.ADDR_COUNT0) == 2 | 2 << 16

    # the LLR beats are the winner's bytes of the LL words, clamped at the output
    log = detector.cce_log[0]
    assert detector.outputs[0][3] == [pm.output_beat(w >> (16 * log["class"]) & 0xFFFF)
                                      for w in log["ll_words"]]


def test_commit_takes_effect_at_cce_start():
    rng = random.Random(9)
    detector = pm.Detector()
    _load(detector, 0, _config(llr_scale=16))
    first = _cce_res(rng, 0, [10, 11, 12, 13, 14, 15])
    for tag, data in first[:40]:
        detector.push_re(tag, data)
    _load(detector, 0, _config(llr_scale=200))
    for tag, data in first[40:]:
        detector.push_re(tag, data)
    for tag, data in first:
        detector.push_re(tag, data)
    assert detector.cce_log[0]["cfg"]["llr_scale"] == 16
    assert detector.cce_log[1]["cfg"]["llr_scale"] == 200


def test_fallback_counted_per_bundle():
    rng = random.Random(10)
    detector = pm.Detector()
    _load(detector, 0, _config(nid_neighbor=17, ref_rb_neighbor=0, bundle=1))
    for tag, data in _cce_res(rng, 0, [20, 21, 22, 23, 24, 25]):
        detector.push_re(tag, data)
    for tag, data in _cce_res(rng, 0, [20, 21, 22, 23, 24, 25])[:3 * 12 + 10]:
        detector.push_re(tag, data)
    detector.push_re(pm.make_tag(0, 0, 0, 1, 0), 0)
    assert detector.counters["fallback"] == 2 + 1
    assert [out[0] for out in detector.outputs] == ["cce", "error"]


# GENERATED CASES

CASES = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "tests", "cases")


def _hex_lines(path):
    with open(path) as handle:
        return [int(line, 16) for line in (raw.strip() for raw in handle)
                if line and not line.startswith("//")]


def replay_case(folder):
    """Runs a case folder through a fresh model as the testbench reads it; returns mismatches."""
    res = _hex_lines(os.path.join(folder, "re.hex"))
    apb = _hex_lines(os.path.join(folder, "apb.hex"))
    expected = _hex_lines(os.path.join(folder, "out.hex"))
    detector = pm.Detector()
    problems = []

    segments = [[]]
    for word in apb:
        if word >> 44 == 15:
            segments.append([])
        else:
            segments[-1].append(word)
    segments.pop()
    pending = iter(segments)

    def run_segment():
        for word in next(pending):
            op, addr, data = word >> 44, word >> 32 & 0xFFF, word & 0xFFFFFFFF
            if op in (1, 2):
                pslverr = detector.apb_write(addr, data)
                if pslverr != (op == 2):
                    problems.append("pslverr %d at write %03X" % (pslverr, addr))
            elif op == 3:
                value = detector.apb_read(addr)
                if value != data:
                    problems.append("read %03X gives %08X, file has %08X" % (addr, value, data))
            else:
                problems.append("unknown op %d" % op)
        detector.apb_settle()

    run_segment()
    ended = False
    for word in res:
        control = word >> 152
        if control & 0x80:
            ended = True
            break
        if control & 0x01:
            run_segment()
        detector.push_re(word >> 128 & 0xFFFF, word & ((1 << 128) - 1))
    if not ended:
        problems.append("no end of stream")
    if next(pending, None) is not None:
        problems.append("APB segments left over")

    words = []
    for item in detector.outputs:
        if item[0] == "error":
            words.append(2 << 28)
        else:
            words.append(1 << 28 | item[1] << 26 | item[2] << 18)
            words += [3 << 28 | beat for beat in item[3]]
    words.append(0xF0000000)
    if words != expected:
        first = next((i for i, (a, b) in enumerate(zip(words, expected)) if a != b),
                     min(len(words), len(expected)))
        problems.append("out.hex differs from word %d" % first)
    return problems


def test_generated_cases_replay():
    index = os.path.join(CASES, "index.txt")
    assert os.path.exists(index), "no generated cases in %s" % CASES
    names = [line.split(":")[0] for line in open(index) if line.strip() and not line.startswith("//")]
    assert len(names) >= 20
    for name in names:
        problems = replay_case(os.path.join(CASES, name))
        assert not problems, (name, problems[:3])


# RUNNER

def main():
    tests = [(name, fn) for name, fn in sorted(globals().items())
             if name.startswith("test_") and callable(fn)]
    passed = failed = 0
    for name, fn in tests:
        try:
            fn()
        except Exception as error:
            failed += 1
            print("FAIL %s: %s: %s" % (name, type(error).__name__, error))
        else:
            passed += 1
            print("ok   %s" % name)
    print("selftest: %d passed, %d failed" % (passed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
