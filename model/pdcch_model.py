from collections import Counter

# CONSTANTS

RE_PER_REG = 12
REGS_PER_CCE = 6
RE_PER_CCE = RE_PER_REG * REGS_PER_CCE
DATA_PER_REG = 9
DATA_PER_CCE = DATA_PER_REG * REGS_PER_CCE
DMRS_POSITIONS = (1, 5, 9)
BUNDLE_REGS = (2, 3, 6)

CLASS_NAMES = ("absent", "QPSK", "16QAM", "64QAM")
CLASS_G = (0, 1024, 458, 223)
CLASS_G2 = (0, 1024, 205, 49)
CLASS_LEVELS = ((), (-1, 1), (-3, -1, 1, 3), (-7, -5, -3, -1, 1, 3, 5, 7))
SERVING_SYMBOLS = ((1, 1), (1, -1), (-1, 1), (-1, -1))

EKW_K = (0, 2, 10, 18, 26, 34, 50, 58, 74, 98)
PASS_CLASS = (1, 2, 3, 3)
PASS_LANES = (5, 16, 32, 32)
LANES = 32
LLR_OUT_LOW = -127

# Every named clamp that bites is counted here, so the vector generator can
# tell ordinary cases from cases that saturate on purpose.
clamp_hits = Counter()


# ROUNDING AND SATURATION

def rhu(x, k):
    assert k >= 1
    return (x + (1 << (k - 1))) >> k


def clamp_s(x, w):
    low = -(1 << (w - 1))
    high = (1 << (w - 1)) - 1
    return min(max(x, low), high)


def clamp_u(x, w):
    return min(max(x, 0), (1 << w) - 1)


def _clamp_s(name, x, w):
    value = clamp_s(x, w)
    if value != x:
        clamp_hits[name] += 1
    return value


def _clamp_u(name, x, w):
    value = clamp_u(x, w)
    if value != x:
        clamp_hits[name] += 1
    return value


def to_unsigned(x, w):
    return x & ((1 << w) - 1)


def to_signed(x, w):
    x &= (1 << w) - 1
    return x - (1 << w) if x >> (w - 1) else x


# GOLD SEQUENCE

GOLD_NC = 1600
_x1_bits = bytearray([1] + [0] * 30)
_x2_cache = {}


def _extend_x1(length):
    x = _x1_bits
    while len(x) < length:
        n = len(x) - 31
        x.append(x[n + 3] ^ x[n])


def _x2_sequence(c_init, length):
    x = _x2_cache.get(c_init)
    if x is None:
        x = bytearray((c_init >> i) & 1 for i in range(31))
        _x2_cache[c_init] = x
    while len(x) < length:
        n = len(x) - 31
        x.append(x[n + 3] ^ x[n + 2] ^ x[n + 1] ^ x[n])
    return x


def gold_c_init(nid, slot, symbol):
    return ((1 << 17) * (14 * slot + symbol + 1) * (2 * nid + 1) + 2 * nid) % (1 << 31)


def gold_bits(c_init, start, count):
    """c(n) of TS 38.211, 5.2.1, for n = start .. start + count - 1."""
    end = GOLD_NC + start + count
    _extend_x1(end)
    x2 = _x2_sequence(c_init, end)
    x1 = _x1_bits
    return [x1[GOLD_NC + n] ^ x2[GOLD_NC + n] for n in range(start, start + count)]


def dmrs_symbols(nid, ref_rb, slot, symbol, crb):
    rb = (crb - ref_rb) % 512
    bits = gold_bits(gold_c_init(nid, slot, symbol), 6 * rb, 6)
    return [(1 - 2 * bits[2 * k], 1 - 2 * bits[2 * k + 1]) for k in range(3)]


# CHANNEL ESTIMATION

def estimate_bundle_detail(y, ds, di, det_floor):
    n = len(y)
    assert n == len(ds) == len(di) and n in (6, 9, 18)

    c_i2 = sum(sI * iI + sQ * iQ for (sI, sQ), (iI, iQ) in zip(ds, di))
    c_q2 = sum(sI * iQ - sQ * iI for (sI, sQ), (iI, iQ) in zip(ds, di))
    assert c_i2 % 2 == 0 and c_q2 % 2 == 0
    c_i = c_i2 // 2
    c_q = c_q2 // 2
    det = n * n - c_i * c_i - c_q * c_q

    ss = []
    si = []
    for antenna in range(4):
        ss_i = ss_q = si_i = si_q = 0
        for re, (sI, sQ), (iI, iQ) in zip(y, ds, di):
            yI, yQ = re[antenna]
            ss_i += sI * yI + sQ * yQ
            ss_q += sI * yQ - sQ * yI
            si_i += iI * yI + iQ * yQ
            si_q += iI * yQ - iQ * yI
        ss.append((ss_i, ss_q))
        si.append((si_i, si_q))

    fallback = det < max(det_floor, 1)
    if fallback:
        c_fit = (0, 0)
        si_fit = [(0, 0)] * 4
        det_fit = n * n
    else:
        c_fit = (c_i, c_q)
        si_fit = si
        det_fit = det
    recip = (1 << 20) // det_fit

    cI, cQ = c_fit
    ns = []
    ni = []
    est = []
    for antenna in range(4):
        ss_i, ss_q = ss[antenna]
        si_i, si_q = si_fit[antenna]
        ns_i = n * ss_i - (cI * si_i - cQ * si_q)
        ns_q = n * ss_q - (cI * si_q + cQ * si_i)
        ni_i = n * si_i - (cI * ss_i + cQ * ss_q)
        ni_q = n * si_q - (cI * ss_q - cQ * ss_i)
        ns.append((ns_i, ns_q))
        ni.append((ni_i, ni_q))
        est.append(tuple(_clamp_s("estimate", rhu(num * recip, 25), 12)
                         for num in (ns_i, ns_q, ni_i, ni_q)))

    return {"N": n, "Ss": ss, "Si": si, "C": (c_i, c_q), "D": det,
            "fallback": fallback, "D_fit": det_fit, "R": recip,
            "Ns": ns, "Ni": ni, "est": est}


def estimate_bundle(y, ds, di, det_floor):
    detail = estimate_bundle_detail(y, ds, di, det_floor)
    return detail["est"], detail["fallback"]


def pack_estimate(est):
    word = 0
    for antenna in range(4):
        for index, value in enumerate(est[antenna]):
            assert -2048 <= value <= 2047
            word |= to_unsigned(value, 12) << (12 * (4 * antenna + index))
    return word


def unpack_estimate(word):
    return [tuple(to_signed(word >> (12 * (4 * antenna + index)), 12) for index in range(4))
            for antenna in range(4)]


# METRIC PRECOMPUTE

def reg_terms(est):
    es = sum(sI * sI + sQ * sQ for sI, sQ, _, _ in est)
    ei = sum(iI * iI + iQ * iQ for _, _, iI, iQ in est)
    rho_i = sum(sI * iI + sQ * iQ for sI, sQ, iI, iQ in est)
    rho_q = sum(sI * iQ - sQ * iI for sI, sQ, iI, iQ in est)

    w = [0] * 4
    alpha = [0] * 4
    beta = [0] * 4
    for c in (1, 2, 3):
        w[c] = _clamp_u("W", rhu(CLASS_G2[c] * ei, 18), 14)
        alpha[c] = _clamp_s("alpha", rhu(CLASS_G[c] * (rho_i + rho_q), 17), 14)
        beta[c] = _clamp_s("beta", rhu(CLASS_G[c] * (rho_i - rho_q), 17), 14)

    return {"Es": es, "Ei": ei, "rhoI": rho_i, "rhoQ": rho_q,
            "E": _clamp_u("E", rhu(es, 7), 16), "W": w, "alpha": alpha, "beta": beta}


def re_terms(est, y4):
    zs_i = zs_q = zi_i = zi_q = 0
    for (sI, sQ, iI, iQ), (yI, yQ) in zip(est, y4):
        zs_i += sI * yI + sQ * yQ
        zs_q += sI * yQ - sQ * yI
        zi_i += iI * yI + iQ * yQ
        zi_q += iI * yQ - iQ * yI

    t_i = [0] * 4
    t_q = [0] * 4
    for c in (1, 2, 3):
        t_i[c] = _clamp_s("T", rhu(CLASS_G[c] * zi_i, 21), 14)
        t_q[c] = _clamp_s("T", rhu(CLASS_G[c] * zi_q, 21), 14)

    return {"zsI": zs_i, "zsQ": zs_q, "ziI": zi_i, "ziQ": zi_q,
            "ZI": _clamp_s("Z", rhu(zs_i, 11), 16), "ZQ": _clamp_s("Z", rhu(zs_q, 11), 16),
            "TI": t_i, "TQ": t_q}


# JOINT METRICS

def _cross_terms(c, s, reg_t):
    alpha = reg_t["alpha"][c]
    beta = reg_t["beta"][c]
    return {(1, 1): (alpha, beta), (1, -1): (beta, -alpha),
            (-1, 1): (-beta, alpha), (-1, -1): (-alpha, -beta)}[tuple(s)]


def metric(c, s, a, b, reg_t, re_t):
    s_i, s_q = s
    value = reg_t["E"] - s_i * re_t["ZI"] - s_q * re_t["ZQ"]
    if c != 0:
        p, q = _cross_terms(c, s, reg_t)
        value += (-a * re_t["TI"][c] - b * re_t["TQ"][c] + a * p + b * q
                  + (a * a + b * b) * reg_t["W"][c])
    return _clamp_s("metric", value, 18)


def class_points(c):
    return [(a, b) for b in CLASS_LEVELS[c] for a in CLASS_LEVELS[c]]


def class_minima(reg_t, re_t):
    minima = [[metric(0, s, 0, 0, reg_t, re_t) for s in SERVING_SYMBOLS]]
    for c in (1, 2, 3):
        points = class_points(c)
        minima.append([min(metric(c, s, a, b, reg_t, re_t) for a, b in points)
                       for s in SERVING_SYMBOLS])
    return minima


# BROADCAST BUS AND LANES

def lane_point(pass_index, lane):
    """Point (a, b) of a lane in a pass, or None for an idle lane; pass 0 lane 4 is absent."""
    if pass_index == 0:
        if lane < 4:
            return (2 * (lane % 2) - 1, 2 * (lane // 2) - 1)
        return (0, 0) if lane == 4 else None
    if pass_index == 1:
        return (2 * (lane % 4) - 3, 2 * (lane // 4) - 3) if lane < 16 else None
    q = 32 * (pass_index - 2) + lane
    return (2 * (q % 8) - 7, 2 * (q // 8) - 7)


def broadcast(reg_t, re_t, pass_index):
    c = PASS_CLASS[pass_index]
    e = reg_t["E"]
    w = reg_t["W"][c]
    bcast = {
        "pass": pass_index,
        "class": c,
        "ekw": [e + k * w for k in EKW_K],
        "ti": [(2 * n + 1) * re_t["TI"][c] for n in range(4)],
        "tq": [(2 * n + 1) * re_t["TQ"][c] for n in range(4)],
        "al": [(2 * n + 1) * reg_t["alpha"][c] for n in range(4)],
        "be": [(2 * n + 1) * reg_t["beta"][c] for n in range(4)],
        "gp": re_t["ZI"] + re_t["ZQ"],
        "gm": re_t["ZI"] - re_t["ZQ"],
    }
    assert all(0 <= v < (1 << 21) for v in bcast["ekw"])
    for field in ("ti", "tq", "al", "be"):
        assert all(-(1 << 16) <= v < (1 << 16) for v in bcast[field])
    assert -(1 << 16) <= bcast["gp"] < (1 << 16) and -(1 << 16) <= bcast["gm"] < (1 << 16)
    return bcast


SLOT_BITS = 19
BCAST_BITS = 1 + 2 + SLOT_BITS + 10 * 21 + 16 * 17 + 2 * 17


def pack_slot(is_re=1, last=0, abort=0, reg_first=0, tag=0, ll_slot=0, index=0):
    """pdcch_slot_t as an integer."""
    word = 0
    for value, width in ((is_re, 1), (last, 1), (abort, 1), (reg_first, 1), (tag, 4),
                         (ll_slot, 5), (index, 6)):
        assert 0 <= value < (1 << width)
        word = (word << width) | value
    return word


def pack_bcast(bcast, slot=0, valid=1):
    """pdcch_bcast_t as an integer; element 0 of each packed array is its low end."""
    word = valid
    word = (word << 2) | bcast["pass"]
    word = (word << SLOT_BITS) | slot
    for value in reversed(bcast["ekw"]):
        word = (word << 21) | value
    for field in ("ti", "tq", "al", "be"):
        for value in reversed(bcast[field]):
            word = (word << 17) | to_unsigned(value, 17)
    word = (word << 17) | to_unsigned(bcast["gp"], 17)
    word = (word << 17) | to_unsigned(bcast["gm"], 17)
    return word


def _odd_multiple(table, a):
    value = table[(abs(a) - 1) // 2]
    return value if a > 0 else -value


def lane_metrics(bcast, a, b, k):
    """Metrics (+1,+1), (+1,-1), (-1,+1), (-1,-1) of lane point (a, b) with k = a^2 + b^2."""
    assert k == a * a + b * b
    f = bcast["ekw"][EKW_K.index(k)]
    y1 = -bcast["gp"]
    y2 = -bcast["gm"]
    if k:
        f -= _odd_multiple(bcast["ti"], a) + _odd_multiple(bcast["tq"], b)
        y1 += _odd_multiple(bcast["al"], a) + _odd_multiple(bcast["be"], b)
        y2 += _odd_multiple(bcast["be"], a) - _odd_multiple(bcast["al"], b)
    return [clamp_s(f + y1, 18), clamp_s(f + y2, 18), clamp_s(f - y2, 18), clamp_s(f - y1, 18)]


def array_minima(reg_t, re_t):
    """Class minima formed the way the array forms them, from the four broadcast passes."""
    minima = [None, None, None, [None] * 4]
    for pass_index in range(4):
        bcast = broadcast(reg_t, re_t, pass_index)
        results = []
        for lane in range(PASS_LANES[pass_index]):
            a, b = lane_point(pass_index, lane)
            results.append(lane_metrics(bcast, a, b, a * a + b * b))
        if pass_index == 0:
            minima[0] = results[4]
            minima[1] = [min(r[si] for r in results[:4]) for si in range(4)]
        elif pass_index == 1:
            minima[2] = [min(r[si] for r in results) for si in range(4)]
        else:
            part = [min(r[si] for r in results) for si in range(4)]
            minima[3] = part if pass_index == 2 else [min(x, y) for x, y in zip(minima[3], part)]
    return minima


# LLRS, LIKELIHOODS AND DECISION

def llr_pair(m_c, llr_scale):
    pp, pm, mp, mm = m_c
    llr0 = _clamp_s("llr", rhu(llr_scale * (min(mp, mm) - min(pp, pm)), 12), 8)
    llr1 = _clamp_s("llr", rhu(llr_scale * (min(pm, mm) - min(pp, mp)), 12), 8)
    return llr0, llr1


def llr_word(minima, llr_scale):
    word = 0
    for c in range(4):
        llr0, llr1 = llr_pair(minima[c], llr_scale)
        word |= (to_unsigned(llr0, 8) | to_unsigned(llr1, 8) << 8) << (16 * c)
    return word


def output_beat(beat):
    """A beat as it leaves on llr_data. Release 1.2 sends a byte of -128 as -127."""
    llr0 = max(to_signed(beat, 8), LLR_OUT_LOW)
    llr1 = max(to_signed(beat >> 8, 8), LLR_OUT_LOW)
    return to_unsigned(llr0, 8) | to_unsigned(llr1, 8) << 8


def likelihood(m_c, penalty):
    return min(m_c) + penalty


def decide(lambdas, class_enable):
    enabled = [c for c in range(4) if (class_enable >> c) & 1]
    assert enabled, "empty class mask"
    winner = min(enabled, key=lambda c: (lambdas[c], c))
    others = [lambdas[c] for c in enabled if c != winner]
    if not others:
        return winner, 255
    return winner, clamp_u((min(others) - lambdas[winner]) // 16, 8)


# CONFIGURATION

CFG_FIELDS = (("nid_serving", 16), ("nid_neighbor", 16), ("ref_rb_serving", 9),
              ("ref_rb_neighbor", 9), ("slot", 8), ("bundle", 2), ("class_enable", 4),
              ("llr_scale", 8), ("det_floor", 9), ("penalty0", 12), ("penalty1", 12),
              ("penalty2", 12), ("penalty3", 12))
CFG_BITS = sum(width for _, width in CFG_FIELDS)


def default_config():
    return {"nid_serving": 0, "nid_neighbor": 0, "ref_rb_serving": 0, "ref_rb_neighbor": 0,
            "slot": 0, "bundle": 0, "class_enable": 0, "llr_scale": 0, "det_floor": 0,
            "penalty": [0, 0, 0, 0]}


def pack_config(cfg):
    """pdcch_cfg_t as an integer, first field in the most significant bits."""
    flat = dict(cfg)
    for c in range(4):
        flat["penalty%d" % c] = cfg["penalty"][c]
    word = 0
    for name, width in CFG_FIELDS:
        assert 0 <= flat[name] < (1 << width), name
        word = (word << width) | flat[name]
    return word


def bundle_regs(cfg):
    return BUNDLE_REGS[cfg["bundle"]]


# REGISTER MAP

ADDR_ID = 0x000
ADDR_COMMIT = 0x004
ADDR_STATUS = 0x008
ADDR_COUNT0 = 0x010
ADDR_COUNT1 = 0x014
ID_VALUE = 0x4F445043
CONTEXT_BASE = (0x040, 0x080)
OFFSET_NID = 0x00
OFFSET_REFRB = 0x04
OFFSET_SLOT = 0x08
OFFSET_MODE = 0x0C
OFFSET_PEN01 = 0x10
OFFSET_PEN23 = 0x14
MODE_RESET = 0x000000F0  # every class enabled

REGISTER_MASK = {OFFSET_NID: 0xFFFFFFFF, OFFSET_REFRB: 0x01FF01FF, OFFSET_SLOT: 0x000000FF,
                 OFFSET_MODE: 0x01FFFFF3, OFFSET_PEN01: 0x0FFF0FFF, OFFSET_PEN23: 0x0FFF0FFF}


def config_to_registers(cfg):
    pen = cfg["penalty"]
    return {
        OFFSET_NID: cfg["nid_serving"] | cfg["nid_neighbor"] << 16,
        OFFSET_REFRB: cfg["ref_rb_serving"] | cfg["ref_rb_neighbor"] << 16,
        OFFSET_SLOT: cfg["slot"],
        OFFSET_MODE: (cfg["bundle"] | cfg["class_enable"] << 4 | cfg["llr_scale"] << 8
                      | cfg["det_floor"] << 16),
        OFFSET_PEN01: pen[0] | pen[1] << 16,
        OFFSET_PEN23: pen[2] | pen[3] << 16,
    }


def registers_to_config(regs):
    nid = regs[OFFSET_NID]
    refrb = regs[OFFSET_REFRB]
    mode = regs[OFFSET_MODE]
    return {
        "nid_serving": nid & 0xFFFF, "nid_neighbor": nid >> 16 & 0xFFFF,
        "ref_rb_serving": refrb & 0x1FF, "ref_rb_neighbor": refrb >> 16 & 0x1FF,
        "slot": regs[OFFSET_SLOT] & 0xFF,
        "bundle": mode & 3, "class_enable": mode >> 4 & 0xF,
        "llr_scale": mode >> 8 & 0xFF, "det_floor": mode >> 16 & 0x1FF,
        "penalty": [regs[OFFSET_PEN01] & 0xFFF, regs[OFFSET_PEN01] >> 16 & 0xFFF,
                    regs[OFFSET_PEN23] & 0xFFF, regs[OFFSET_PEN23] >> 16 & 0xFFF],
    }


def context_register_writes(context, cfg):
    base = CONTEXT_BASE[context]
    return [(base + offset, value) for offset, value in sorted(config_to_registers(cfg).items())]


def _decode_context_address(addr):
    for context, base in enumerate(CONTEXT_BASE):
        offset = addr - base
        if offset in REGISTER_MASK:
            return context, offset
    return None


# RE STREAM FIELDS

def make_tag(crb, symbol, dmrs, cce_first, context):
    assert 0 <= crb < 512 and 0 <= symbol < 16
    return crb | symbol << 9 | int(dmrs) << 13 | int(cce_first) << 14 | int(context) << 15


def split_tag(tag):
    return {"crb": tag & 0x1FF, "symbol": tag >> 9 & 0xF, "dmrs": tag >> 13 & 1,
            "cce_first": tag >> 14 & 1, "context": tag >> 15 & 1}


def pack_re_data(y4):
    word = 0
    for antenna, (y_i, y_q) in enumerate(y4):
        word |= (to_unsigned(y_i, 16) | to_unsigned(y_q, 16) << 16) << (32 * antenna)
    return word


def unpack_re_data(word):
    return [(to_signed(word >> (32 * antenna), 16), to_signed(word >> (32 * antenna + 16), 16))
            for antenna in range(4)]


# DETECTOR AT TRANSACTION LEVEL

class Detector:
    """The block at transaction level: APB accesses, RE pushes, outputs in order."""

    def __init__(self):
        self.apb_reset()
        self.core_reset()

    # RESETS

    def core_reset(self):
        self.core_cfg = [None, None]
        self.outputs = []
        self.cce_log = []
        self.counters = {"decided": 0, "aborted": 0, "fallback": 0, "dropped_re": 0}
        self.cce = None

    def apb_reset(self):
        self.staged = [{offset: MODE_RESET if offset == OFFSET_MODE else 0 for offset in REGISTER_MASK}
                       for _ in range(2)]
        self.sending = 0
        self.committed = 0

    # APB

    def apb_write(self, addr, data):
        """Returns the pslverr flag."""
        addr &= 0xFFC
        data &= 0xFFFFFFFF
        if addr == ADDR_COMMIT:
            if self.sending:
                return 1
            contexts = data & 3
            for context in range(2):
                if contexts >> context & 1:
                    self.core_cfg[context] = registers_to_config(self.staged[context])
            self.sending = contexts
            self.committed |= contexts
            return 0
        decoded = _decode_context_address(addr)
        if decoded is None:
            return 0
        context, offset = decoded
        if self.sending >> context & 1:
            return 1
        if offset == OFFSET_MODE and ((data >> 4) & 0xF == 0 or data & 3 == 3):
            return 1
        self.staged[context][offset] = data & REGISTER_MASK[offset]
        return 0

    def apb_read(self, addr):
        addr &= 0xFFC
        if addr == ADDR_ID:
            return ID_VALUE
        if addr == ADDR_STATUS:
            return int(self.sending != 0) | self.sending << 1 | self.committed << 3
        if addr == ADDR_COUNT0:
            return self.counters["decided"] | self.counters["aborted"] << 16
        if addr == ADDR_COUNT1:
            return self.counters["fallback"] | self.counters["dropped_re"] << 16
        decoded = _decode_context_address(addr)
        if decoded is None:
            return 0
        context, offset = decoded
        return self.staged[context][offset]

    def apb_settle(self):
        """The commit crossing completes, as when STATUS.busy has been read as 0."""
        self.sending = 0

    # RE STREAM

    def _count(self, name):
        self.counters[name] = (self.counters[name] + 1) & 0xFFFF

    def push_re(self, tag, data):
        fields = split_tag(tag)
        y4 = unpack_re_data(data) if isinstance(data, int) else [tuple(v) for v in data]

        if fields["cce_first"]:
            if self.cce is not None:
                self._abort("early cce_first at RE %d" % len(self.cce["res"]))
            self._open(fields["context"])
        elif self.cce is None:
            self._count("dropped_re")
            return

        cce = self.cce
        position = len(cce["res"]) % RE_PER_REG
        if fields["dmrs"] != (position % 4 == 1):
            self._abort("dmrs bit %d at RE %d" % (fields["dmrs"], len(cce["res"])))
            return

        if position == 0:
            cce["regs"].append((fields["crb"], fields["symbol"]))
        cce["res"].append(y4)
        if position == DMRS_POSITIONS[-1]:
            self._reg_dmrs_done()
        if len(cce["res"]) == RE_PER_CCE:
            self._finish()

    def _open(self, context):
        cfg = self.core_cfg[context]
        if cfg is None:
            raise RuntimeError("CCE names context %d, which was never loaded" % context)
        self.cce = {"cfg": dict(cfg, penalty=list(cfg["penalty"])), "context": context,
                    "res": [], "regs": [], "bundles": []}

    def _reg_dmrs_done(self):
        cce = self.cce
        regs = bundle_regs(cce["cfg"])
        if len(cce["regs"]) % regs:
            return
        first = len(cce["regs"]) - regs
        cfg = cce["cfg"]
        y = []
        ds = []
        di = []
        for reg in range(first, first + regs):
            crb, symbol = cce["regs"][reg]
            ds += dmrs_symbols(cfg["nid_serving"], cfg["ref_rb_serving"], cfg["slot"], symbol, crb)
            di += dmrs_symbols(cfg["nid_neighbor"], cfg["ref_rb_neighbor"], cfg["slot"], symbol, crb)
            y += [cce["res"][RE_PER_REG * reg + p] for p in DMRS_POSITIONS]
        detail = estimate_bundle_detail(y, ds, di, cfg["det_floor"])
        if detail["fallback"]:
            self._count("fallback")
        cce["bundles"].append(detail)

    def _abort(self, reason):
        self.outputs.append(("error",))
        self.cce_log.append({"status": "aborted", "reason": reason,
                             "context": self.cce["context"], "res": len(self.cce["res"]),
                             "bundles": self.cce["bundles"]})
        self._count("aborted")
        self.cce = None

    def _finish(self):
        cce = self.cce
        cfg = cce["cfg"]
        regs = bundle_regs(cfg)
        lambdas = [0, 0, 0, 0]
        words = []
        minima_all = []
        for index in range(RE_PER_CCE):
            position = index % RE_PER_REG
            if position in DMRS_POSITIONS:
                continue
            reg = index // RE_PER_REG
            est = cce["bundles"][reg // regs]["est"]
            if position == 0:
                reg_t = reg_terms(est)
            minima = class_minima(reg_t, re_terms(est, cce["res"][index]))
            minima_all.append(minima)
            for c in range(4):
                lambdas[c] += likelihood(minima[c], cfg["penalty"][c])
            words.append(llr_word(minima, cfg["llr_scale"]))

        winner, margin = decide(lambdas, cfg["class_enable"])
        beats = [output_beat((word >> (16 * winner)) & 0xFFFF) for word in words]
        self.outputs.append(("cce", winner, margin, beats))
        self.cce_log.append({"status": "decided", "context": cce["context"], "cfg": cfg,
                             "regs": cce["regs"], "bundles": cce["bundles"],
                             "lambda": lambdas, "class": winner, "margin": margin,
                             "ll_words": words, "minima": minima_all})
        self._count("decided")
        self.cce = None

    @property
    def open_res(self):
        """REs of the open CCE, or 0 when none is open."""
        return 0 if self.cce is None else len(self.cce["res"])
