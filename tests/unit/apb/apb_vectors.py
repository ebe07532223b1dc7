#!/usr/bin/env python3
"""Operations and expected results for the APB register file testbench, from the reference model."""

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", ".."))

from model import pdcch_model as pm  # noqa: E402

OP_WRITE = 1
OP_READ = 2
OP_SETTLE = 3
OP_CHECK_CTX = 4
OP_PULSES = 5
OP_WAIT = 6
OP_APB_RESET = 7
OP_CORE_RESET = 8
OP_RESET_IN_COMMIT = 9
OP_ACROSS_RESET = 10
OP_END = 15

RESET_APB = 1
RESET_CORE = 2
RESET_BOTH = 3
RESET_CORE_BEFORE = 6

COUNTER_NAMES = ("decided", "aborted", "fallback", "dropped_re")

# Snapshots come about every 64 APB cycles, so counts are read after two.
SNAPSHOT_WAIT = 150

UNMAPPED = (0x00C, 0x018, 0x03C, 0x058, 0x05C, 0x07C, 0x098, 0x0BC, 0x0C0, 0x100, 0x400, 0xFFC)


class Script:
    def __init__(self, rng):
        self.rng = rng
        self.ops = []
        self.configs = []
        self.model = pm.Detector()

    def add(self, op, a=0, b=0, addr=0, data=0, index_a=0, index_b=0):
        self.ops.append((op, a, b, addr, data, index_a, index_b))

    def write(self, addr, data):
        err = self.model.apb_write(addr, data)
        self.add(OP_WRITE, a=err, addr=addr, data=data)
        return err

    def read(self, addr, expected=None):
        value = self.model.apb_read(addr) if expected is None else expected
        self.add(OP_READ, addr=addr, data=value)

    def settle(self):
        self.add(OP_SETTLE)
        self.model.apb_settle()

    def config_index(self, cfg):
        self.configs.append(pm.pack_config(cfg))
        return len(self.configs) - 1

    def check_ctx(self, context, loaded):
        cfg = self.model.core_cfg[context]
        index = self.config_index(cfg) if loaded else 0
        self.add(OP_CHECK_CTX, a=context, b=int(loaded), data=index)

    def pulses(self, kind, count):
        self.add(OP_PULSES, a=kind, data=count)
        name = COUNTER_NAMES[kind]
        self.model.counters[name] = (self.model.counters[name] + count) & 0xFFFF

    def wait(self, cycles):
        self.add(OP_WAIT, data=cycles)

    def read_counts(self):
        self.wait(SNAPSHOT_WAIT)
        self.read(pm.ADDR_COUNT0)
        self.read(pm.ADDR_COUNT1)

    def random_config(self):
        rng = self.rng
        cfg = pm.default_config()
        cfg["nid_serving"] = rng.randrange(1 << 16)
        cfg["nid_neighbor"] = rng.randrange(1 << 16)
        cfg["ref_rb_serving"] = rng.randrange(1 << 9)
        cfg["ref_rb_neighbor"] = rng.randrange(1 << 9)
        cfg["slot"] = rng.randrange(1 << 8)
        cfg["bundle"] = rng.randrange(3)
        cfg["class_enable"] = rng.randrange(1, 16)
        cfg["llr_scale"] = rng.randrange(1 << 8)
        cfg["det_floor"] = rng.randrange(1 << 9)
        cfg["penalty"] = [rng.randrange(1 << 12) for _ in range(4)]
        return cfg

    def stage(self, context, cfg):
        """Writes a context with stray bits set in the unused fields."""
        for addr, value in pm.context_register_writes(context, cfg):
            offset = addr - pm.CONTEXT_BASE[context]
            noise = self.rng.randrange(1 << 32) & ~pm.REGISTER_MASK[offset] & 0xFFFFFFFF
            if offset == pm.OFFSET_MODE:
                noise &= ~0xC
            assert self.write(addr, value | noise) == 0

    def commit(self, mask):
        assert self.write(pm.ADDR_COMMIT, mask) == 0
        self.settle()
        for context in range(2):
            if mask >> context & 1:
                self.check_ctx(context, True)


def register_tests(script):
    rng = script.rng

    # RESET VALUES
    for addr in (pm.ADDR_ID, pm.ADDR_COMMIT, pm.ADDR_STATUS, pm.ADDR_COUNT0, pm.ADDR_COUNT1):
        script.read(addr)
    for context in range(2):
        for offset in sorted(pm.REGISTER_MASK):
            script.read(pm.CONTEXT_BASE[context] + offset)
    for addr in UNMAPPED:
        script.read(addr)
    script.check_ctx(0, False)
    script.check_ctx(1, False)

    # EVERY REGISTER, WITH ADDRESS BITS 1:0 SET ON SOME ACCESSES
    for context in range(2):
        for offset in sorted(pm.REGISTER_MASK):
            addr = pm.CONTEXT_BASE[context] + offset
            for _ in range(3):
                value = rng.randrange(1 << 32)
                if offset == pm.OFFSET_MODE:
                    value = (value & ~0xF3) | rng.randrange(1, 16) << 4 | rng.randrange(3)
                script.write(addr | rng.randrange(4), value)
                script.read(addr | rng.randrange(4))
            script.write(addr, 0xFFFFFFFF if offset != pm.OFFSET_MODE else 0xFFFFFFF2)
            script.read(addr)

    # READ-ONLY AND UNMAPPED WRITES
    for addr in (pm.ADDR_ID, pm.ADDR_STATUS, pm.ADDR_COUNT0, pm.ADDR_COUNT1) + UNMAPPED:
        script.write(addr, rng.randrange(1 << 32))
        script.read(addr)

    # REFUSED MODE WRITES
    for context in range(2):
        addr = pm.CONTEXT_BASE[context] + pm.OFFSET_MODE
        for value in (0x00000001, 0xFFFFFF0F, 0x000000F3, 0x00000013, 0xFFFFFFF3):
            assert script.write(addr, value) == 1
            script.read(addr)

    # COMMIT OF NOTHING
    script.write(pm.ADDR_COMMIT, 0)
    script.read(pm.ADDR_STATUS)
    script.write(pm.ADDR_COMMIT, 0xFFFFFFFC)
    script.read(pm.ADDR_STATUS)


def commit_tests(script):
    rng = script.rng
    configs = [script.random_config(), script.random_config()]
    script.stage(0, configs[0])
    script.stage(1, configs[1])

    # ONE CONTEXT, WITH ONE ACCESS WHILE IT CROSSES
    # Only the first access after a commit is sure to meet it in flight.
    for context in (0, 1):
        other = 1 - context
        base = pm.CONTEXT_BASE[context]
        for probe in ("status", "same", "commit", "other"):
            assert script.write(pm.ADDR_COMMIT, 1 << context) == 0
            if probe == "status":
                script.read(pm.ADDR_STATUS)
            elif probe == "same":
                assert script.write(base + pm.OFFSET_SLOT, rng.randrange(256)) == 1
            elif probe == "commit":
                assert script.write(pm.ADDR_COMMIT, 3) == 1
            else:
                assert script.write(pm.CONTEXT_BASE[other] + pm.OFFSET_SLOT,
                                    rng.randrange(256)) == 0
            script.settle()
            script.read(pm.ADDR_STATUS)
            script.read(base + pm.OFFSET_SLOT)
            script.check_ctx(context, True)

    # BOTH CONTEXTS IN ONE CROSSING
    for _ in range(4):
        for context in range(2):
            script.stage(context, script.random_config())
        assert script.write(pm.ADDR_COMMIT, 3) == 0
        script.read(pm.ADDR_STATUS)
        script.settle()
        script.read(pm.ADDR_STATUS)
        script.check_ctx(0, True)
        script.check_ctx(1, True)


def counter_tests(script):
    script.read_counts()
    for kind in range(4):
        script.pulses(kind, 5 + 3 * kind)
    script.read_counts()
    # Past the 16-bit wrap
    script.pulses(0, 65530)
    script.pulses(3, 65536 + 7)
    script.read_counts()


def reset_tests(script, offsets):
    rng = script.rng

    # APB RESET ALONE, FIRST ACCESS IN THE FIRST CYCLE AFTER IT
    script.add(OP_APB_RESET)
    script.model.apb_reset()
    script.read(pm.ADDR_COUNT0, expected=0)
    script.read(pm.ADDR_STATUS)
    for context in range(2):
        for offset in sorted(pm.REGISTER_MASK):
            script.read(pm.CONTEXT_BASE[context] + offset)
    script.check_ctx(0, True)
    script.check_ctx(1, True)
    script.read_counts()

    # ACCESSES THAT START IN AN APB RESET
    for context in range(2):
        script.add(OP_ACROSS_RESET, a=0, addr=pm.ADDR_ID, data=pm.ID_VALUE)
        script.model.apb_reset()
        addr = pm.CONTEXT_BASE[context] + pm.OFFSET_NID
        value = rng.randrange(1 << 32)
        script.add(OP_ACROSS_RESET, a=1, addr=addr, data=value)
        script.model.apb_reset()
        assert script.model.apb_write(addr, value) == 0
        script.read(addr)
        script.read(pm.ADDR_STATUS)
    script.add(OP_ACROSS_RESET, a=1, addr=pm.ADDR_COMMIT, data=3)
    script.model.apb_reset()
    assert script.model.apb_write(pm.ADDR_COMMIT, 3) == 0
    script.settle()
    script.check_ctx(0, True)
    script.check_ctx(1, True)
    script.stage(0, script.random_config())
    script.stage(1, script.random_config())
    script.commit(3)

    # CORE RESET ALONE, A PULSE IN THE FIRST CYCLE AFTER IT
    script.add(OP_CORE_RESET)
    script.model.core_reset()
    script.model.counters["decided"] = 1
    script.check_ctx(0, False)
    script.check_ctx(1, False)
    script.read_counts()
    script.stage(0, script.random_config())
    script.stage(1, script.random_config())
    script.commit(3)

    # RESETS DURING A COMMIT
    for kind in (RESET_APB, RESET_CORE, RESET_BOTH, RESET_CORE_BEFORE):
        for offset in offsets:
            if kind == RESET_CORE_BEFORE and offset > 12:
                continue
            if kind == RESET_BOTH:
                offset |= rng.randrange(24) << 16
            mask = rng.choice([1, 2, 3])
            old = script.random_config()
            new = script.random_config()
            for context in range(2):
                if mask >> context & 1:
                    script.stage(context, old)
            script.commit(mask)
            for context in range(2):
                if mask >> context & 1:
                    script.stage(context, new)
            index_old = script.config_index(old)
            index_new = script.config_index(new)
            script.add(OP_RESET_IN_COMMIT, a=kind, b=mask, data=offset, index_a=index_old,
                       index_b=index_new)
            if kind in (RESET_APB, RESET_BOTH):
                script.model.apb_reset()
            else:
                script.model.committed |= mask
            if kind != RESET_APB:
                script.model.core_reset()
                script.model.counters["decided"] = 1
            script.model.sending = 0
            script.read(pm.ADDR_STATUS)
            if rng.random() < 0.2:
                script.read_counts()
            # A known state again
            for context in range(2):
                script.stage(context, script.random_config())
            script.commit(3)


def random_tests(script, count):
    rng = script.rng
    for _ in range(count):
        choice = rng.random()
        context = rng.randrange(2)
        if choice < 0.45:
            offset = rng.choice(sorted(pm.REGISTER_MASK))
            value = rng.randrange(1 << 32)
            if offset == pm.OFFSET_MODE and rng.random() < 0.8:
                value = (value & ~0xF3) | rng.randrange(1, 16) << 4 | rng.randrange(3)
            script.write(pm.CONTEXT_BASE[context] + offset, value)
        elif choice < 0.75:
            addr = rng.choice([pm.ADDR_ID, pm.ADDR_COMMIT, pm.ADDR_STATUS]
                              + [pm.CONTEXT_BASE[context] + o for o in pm.REGISTER_MASK])
            script.read(addr)
        elif choice < 0.85:
            mask = rng.randrange(4)
            script.write(pm.ADDR_COMMIT, mask)
            script.read(pm.ADDR_STATUS)
            if mask:
                script.settle()
                for k in range(2):
                    if mask >> k & 1:
                        script.check_ctx(k, True)
        else:
            script.wait(rng.randrange(1, 12))


def write_files(out_dir, script):
    os.makedirs(out_dir, exist_ok=True)
    with open(os.path.join(out_dir, "ops.hex"), "w") as f:
        f.write("// generated by apb_vectors.py\n")
        for op, a, b, addr, data, index_a, index_b in script.ops + [(OP_END, 0, 0, 0, 0, 0, 0)]:
            word = (op << 76 | a << 72 | b << 68 | index_a << 56 | index_b << 44 | addr << 32
                    | data)
            f.write("%020x\n" % word)
    with open(os.path.join(out_dir, "configs.hex"), "w") as f:
        f.write("// generated by apb_vectors.py\n")
        for word in script.configs or [0]:
            f.write("%033x\n" % word)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--offsets", type=int, default=100,
                        help="reset offsets per reset kind, one core cycle apart")
    parser.add_argument("--random", type=int, default=400)
    parser.add_argument("--corrupt", action="store_true",
                        help="flip one bit of one expected read and of one committed context, "
                        "so the run must fail")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    script = Script(random.Random(args.seed))
    register_tests(script)
    commit_tests(script)
    counter_tests(script)
    reset_tests(script, list(range(args.offsets)))
    random_tests(script, args.random)
    if args.corrupt:
        reads = [n for n, op in enumerate(script.ops) if op[0] == OP_READ]
        op = list(script.ops[reads[len(reads) // 2]])
        op[4] ^= 1 << 9
        script.ops[reads[len(reads) // 2]] = tuple(op)
        checks = [op for op in script.ops if op[0] == OP_CHECK_CTX and op[2]]
        script.configs[checks[-1][4]] ^= 1 << 70
    write_files(args.out, script)
    print("%d operations, %d configurations" % (len(script.ops), len(script.configs)))


if __name__ == "__main__":
    main()
