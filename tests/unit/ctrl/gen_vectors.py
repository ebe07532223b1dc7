#!/usr/bin/env python3
import argparse
import os
import random
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__)))))
sys.path.insert(0, ROOT)

from model import pdcch_model as pm  # noqa: E402

# re.hex control byte
CTRL_LOAD = 0x01       # load the context in bits 1 and 3:2 before offering this RE
CTRL_LOAD_LATER = 0x10  # load it 300 cycles after this RE is first offered
CTRL_END = 0x80

# cce.hex kinds
KIND_DECIDED = 1
KIND_ABORTED = 2


def random_config(rng, bundle):
    cfg = pm.default_config()
    cfg.update(nid_serving=rng.randrange(1 << 16), nid_neighbor=rng.randrange(1 << 16),
               ref_rb_serving=rng.randrange(512), ref_rb_neighbor=rng.randrange(512),
               slot=rng.randrange(160), bundle=bundle, class_enable=15,
               llr_scale=rng.randrange(1, 256), det_floor=rng.randrange(64),
               penalty=[rng.randrange(4096) for _ in range(4)])
    return cfg


def random_data(rng):
    return rng.getrandbits(128)


def reg_word(reg_in_cce, crb, symbol, dmrs_data):
    """Estimate word that the bench's estimator stub writes for a REG."""
    word = 0
    for k, data in enumerate(dmrs_data):
        field = (crb << 9 | symbol << 5 | k << 3 | reg_in_cce) << 46 | (data & ((1 << 46) - 1))
        word |= field << (64 * k)
    return word


class Stream:
    def __init__(self, rng, workload):
        self.rng = rng
        self.workload = workload
        self.lines = []
        self.cces = []
        self.res = []
        self.regs = []
        self.detector = pm.Detector()
        self.pending_ctrl = 0
        self.pending_id = 0
        self.loads = 0

    def idle(self):
        if self.workload or self.rng.random() < 0.7:
            return 0
        return self.rng.choice((1, 2, 3, 7, 20))

    def push(self, tag, data):
        control = self.pending_ctrl
        self.pending_ctrl = 0
        self.lines.append(self.pending_id << 160 | control << 152 | self.idle() << 144
                          | tag << 128 | data)
        self.pending_id = 0
        self.detector.push_re(tag, data)

    def load(self, context, bundle, later=False):
        assert self.pending_ctrl == 0, "one load per RE"
        cfg = random_config(self.rng, bundle)
        self.loads += 1
        cfg["nid_serving"] = self.loads
        self.detector.core_cfg[context] = cfg
        self.pending_id = self.loads
        flag = CTRL_LOAD_LATER if later else CTRL_LOAD
        self.pending_ctrl |= flag | context << 1 | bundle << 2

    def cce(self, context, cut=None, wrong=None):
        """One CCE; cut ends it before RE cut, wrong flips the dmrs bit of that RE."""
        crb0 = self.rng.randrange(512)
        symbol0 = self.rng.randrange(14)
        cfg = self.detector.core_cfg[context]
        identity = cfg["nid_serving"] << 2 | cfg["bundle"]
        data_res = []
        regs = []
        dmrs_data = []
        outputs_before = len(self.detector.outputs)
        for index in range(pm.RE_PER_CCE):
            if cut is not None and index == cut:
                break
            reg, position = divmod(index, pm.RE_PER_REG)
            crb = (crb0 + reg) % 512
            symbol = (symbol0 + reg) % 14
            dmrs = position in pm.DMRS_POSITIONS
            if wrong == index:
                dmrs = not dmrs
            data = random_data(self.rng)
            self.push(pm.make_tag(crb, symbol, dmrs, index == 0, context), data)
            if wrong == index:
                break
            if dmrs:
                dmrs_data.append(data)
                if len(dmrs_data) == 3:
                    regs.append(reg_word(reg, crb, symbol, dmrs_data))
                    dmrs_data = []
            else:
                data_res.append(data)
        assert len(self.detector.outputs) >= outputs_before
        self.cces.append((identity, data_res, regs))

    def drop(self, count):
        for _ in range(count):
            tag = pm.make_tag(self.rng.randrange(512), self.rng.randrange(14),
                              self.rng.random() < 0.25, False, self.rng.randrange(2))
            self.push(tag, random_data(self.rng))

    def finish(self):
        self.lines.append(CTRL_END << 152)
        outputs = self.detector.outputs
        assert len(outputs) == len(self.cces), (len(outputs), len(self.cces))
        records = []
        for output, (identity, data_res, regs) in zip(outputs, self.cces):
            if output[0] == "cce":
                assert len(data_res) == pm.DATA_PER_CCE and len(regs) == pm.REGS_PER_CCE
                kind = KIND_DECIDED
            else:
                kind = KIND_ABORTED
            records.append(identity << 20 | kind << 16 | len(regs) << 8 | len(data_res))
            self.res += data_res
            self.regs += regs
        return records


def build(seed, workload):
    rng = random.Random(seed)
    stream = Stream(rng, workload)
    bundles = [0, 2]
    stream.load(0, bundles[0])
    if workload:
        for number in range(40):
            if number == 1:
                stream.load(1, bundles[1])
            stream.cce(number % 2)
        return stream

    # context 1 arrives while its first CCE waits in the input stage
    stream.cce(0)
    stream.load(1, bundles[1], later=True)
    stream.cce(1)
    stream.drop(3)

    # a cut CCE is always followed by a CCE, which makes the cut
    cut_open = False
    for number in range(60):
        choice = rng.random()
        if cut_open and choice >= 0.9:
            choice = 0.0
        context = rng.randrange(2)
        if rng.random() < 0.1:
            bundles[context] = rng.randrange(3)
            stream.load(context, bundles[context])
        cut_open = False
        if choice < 0.55:
            stream.cce(context)
        elif choice < 0.75:
            stream.cce(context, cut=rng.randrange(1, pm.RE_PER_CCE))
            cut_open = True
        elif choice < 0.9:
            stream.cce(context, wrong=rng.randrange(pm.RE_PER_CCE))
            stream.drop(rng.randrange(4))
        else:
            stream.drop(rng.randrange(1, 5))

    # cuts at the last REs of a REG and the first RE of a CCE
    for cut in (10, 11, 22, 23, 34, 35, 70, 71):
        stream.cce(0, cut=cut)
        stream.cce(1, cut=cut)
    for wrong in (0, 1, 10, 11, 69, 70, 71):
        stream.cce(rng.randrange(2), wrong=wrong)
    stream.cce(0)
    stream.cce(1)
    return stream


def write_hex(path, values, digits):
    with open(path, "w") as handle:
        for value in values:
            handle.write("%0*x\n" % (digits, value))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--workload", action="store_true")
    parser.add_argument("out")
    args = parser.parse_args()

    stream = build(args.seed, args.workload)
    records = stream.finish()
    os.makedirs(args.out, exist_ok=True)
    write_hex(os.path.join(args.out, "re.hex"), stream.lines, 42)
    write_hex(os.path.join(args.out, "cce.hex"), records + [0], 8)
    write_hex(os.path.join(args.out, "data.hex"), stream.res or [0], 32)
    write_hex(os.path.join(args.out, "reg.hex"), stream.regs or [0], 48)
    write_hex(os.path.join(args.out, "dropped.hex"), [stream.detector.counters["dropped_re"]], 4)
    print("%d REs, %d CCEs, %d dropped" % (len(stream.lines) - 1, len(records),
                                           stream.detector.counters["dropped_re"]))


if __name__ == "__main__":
    main()
