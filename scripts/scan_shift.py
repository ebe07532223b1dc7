#!/usr/bin/env python3
import os
import random
import re
import shlex
import subprocess
import sys
import time
from pathlib import Path

REPEATER = re.compile(r"^(BUF|HB|INV|CKINV)")
INVERTER = re.compile(r"^(INV|CKINV)")
SCAN_FLOP = re.compile(r"^SDFH")
OUTPUTS = ("Y", "QN", "GCLK", "CON", "SN", "rd_out")
THRESHOLDS = ("R", "L", "SL")
MAX_LENGTH = 2048   # the bench's flops a chain


class CheckError(Exception):
    pass


def env(name, default=None):
    value = os.environ.get(name, "")
    if value == "":
        if default is None:
            raise CheckError(f"{name} is not set")
        return default
    return value


def plain(name):
    return name.replace("\\", "").strip()


# NETLIST
def read_netlist(path):
    text = Path(path).read_text()
    text = re.sub(r"//[^\n]*", "", text)
    body = text[text.index(");", text.index("module")) + 2:text.rindex("endmodule")]
    instances = {}
    aliases = {}
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        head = statement.split(None, 1)[0]
        if head in ("input", "output", "inout", "wire"):
            continue
        if head == "assign":
            match = re.match(r"assign\s+(\S+)\s*=\s*(\S+)", statement)
            if not match:
                raise CheckError(f"assignment not understood: {statement[:80]}")
            aliases[match.group(1)] = match.group(2)
            continue
        match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, re.S)
        if not match:
            raise CheckError(f"statement not understood: {statement[:80]}")
        master, name, ports = match.groups()
        pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\(\s*([^()]*?)\s*\)", ports)}
        instances[name] = (master, pins)
    return instances, aliases


class Connectivity:
    def __init__(self, instances, aliases):
        self.instances = instances
        self.loads = {}
        self.output_ports = {}
        for name, (master, pins) in instances.items():
            for pin, net in pins.items():
                if pin not in OUTPUTS and net:
                    self.loads.setdefault(net, []).append((name, pin))
        for port, net in aliases.items():
            self.output_ports.setdefault(net, []).append(port)

    # Follows a net through buffers and inverters to the first pins that
    # are not repeater inputs, and counts the inversions on the way.
    def sinks(self, net):
        found = []
        stack = [(net, 0)]
        seen = set()
        while stack:
            current, inversions = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            for port in self.output_ports.get(current, []):
                found.append(("port", port, inversions))
            if current.startswith("scan_out["):
                found.append(("port", current, inversions))
            for name, pin in self.loads.get(current, []):
                master, pins = self.instances[name]
                if REPEATER.match(master) and pin == "A":
                    stack.append((pins["Y"], inversions + (1 if INVERTER.match(master) else 0)))
                else:
                    found.append((name, pin, inversions))
        return found


def trace_chain(connectivity, chain):
    flops = []
    states = []
    parity = 0
    net = f"scan_in[{chain}]"
    while True:
        scan_sinks = [sink for sink in connectivity.sinks(net)
                      if sink[0] == "port" and sink[1].startswith("scan_out[")
                      or sink[1] == "SI" and SCAN_FLOP.match(connectivity.instances[sink[0]][0])]
        where = f"chain {chain} after {len(flops)} flops"
        if len(scan_sinks) != 1:
            raise CheckError(f"{where}: {len(scan_sinks)} scan sinks on {plain(net)}")
        name, pin, inversions = scan_sinks[0]
        parity ^= inversions & 1
        if name == "port":
            if pin != f"scan_out[{chain}]":
                raise CheckError(f"{where}: reaches {pin}")
            return flops, states, parity
        if name in flops:
            raise CheckError(f"{where}: loops back to {plain(name)}")
        flops.append(name)
        states.append(parity)
        parity ^= 1
        net = connectivity.instances[name][1].get("QN", "")
        if not net:
            raise CheckError(f"{where}: {plain(name)} has no QN net")


def scan_enable_pins(connectivity):
    pins = set()
    for name, pin, inversions in connectivity.sinks("scan_en"):
        if inversions % 2 == 0:
            pins.add((name, pin))
    return pins


def read_chain_list(path):
    chains = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"chain\s+(\d+)\s+(\d+) flops\s+first (\S+)\s+last (\S+)", line)
        if match:
            chains[int(match.group(1))] = (int(match.group(2)), plain(match.group(3)), plain(match.group(4)))
    return chains


# CELL MODELS
# The kit's models name the regular-Vt cells only, so each file is written
# again for the low and super-low Vt names. The primitives are guarded by
# their own defines and compile once.
def write_cell_models(kit, work, masters):
    files = sorted(path for path in Path(kit).glob("*.v") if path.name != "dff.v")
    if not files:
        raise CheckError(f"no cell models in {kit}")
    defined = set()
    outputs = []
    for threshold in THRESHOLDS:
        text = [f"// Generated by scripts/scan_shift.py from the kit's cell models, {threshold} cells.\n"]
        for path in files:
            source = path.read_text().replace("_ASAP7_75t_R", f"_ASAP7_75t_{threshold}")
            defined.update(re.findall(r"^\s*module\s+(\w+)", source, re.M))
            text.append(source)
        output = work / f"cells_{threshold}.v"
        output.write_text("\n".join(text))
        outputs.append(output)
    missing = sorted(masters - defined - set(sram_masters()))
    if missing:
        raise CheckError(f"no model for {', '.join(missing[:5])}")
    return outputs


# The SRAMs of the memory organization, from the Makefile.
def sram_masters():
    return env("SRAM_MASTERS").split()


# CHAIN VIEW
# The hand-off's description of the chains, read strictly: a line that is
# not understood fails the check.
class Flop:
    def __init__(self, name, pin, master, inverters, state, unload):
        self.name = name
        self.pin = pin
        self.master = master
        self.inverters = inverters
        self.state = state
        self.unload = unload


class Chain:
    def __init__(self, number, fields):
        self.number = number
        self.fields = fields
        self.length = int(fields["length"])
        self.parity = int(fields["parity"])
        self.flops = []


CHAIN_FIELDS = ("in", "out", "clock", "enable", "length", "parity", "tail")


def read_chain_view(path, chain_count):
    chains = []
    total = None
    ended = False
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.split()
        where = f"{path} line {number}"
        if not words or words[0].startswith("#"):
            continue
        if ended:
            raise CheckError(f"{where}: text after the end line")
        if words[0] == "design" and len(words) == 6 and words[2] == "chains" and words[4] == "flops":
            total = int(words[5])
        elif words[0] == "chain" and len(words) == 2 + 2 * len(CHAIN_FIELDS):
            fields = dict(zip(words[2::2], words[3::2]))
            if tuple(words[2::2]) != CHAIN_FIELDS or int(words[1]) != len(chains):
                raise CheckError(f"{where}: chain header not understood")
            chains.append(Chain(int(words[1]), fields))
        elif words[0] == "flop" and len(words) == 9:
            chain, position, name, pin, master, inverters, state, unload = words[1:]
            if not chains or int(chain) != chains[-1].number or int(position) != len(chains[-1].flops):
                raise CheckError(f"{where}: flop out of sequence")
            if state not in "01" or unload not in "01":
                raise CheckError(f"{where}: polarity not 0 or 1")
            chains[-1].flops.append(Flop(name, pin, master, int(inverters), int(state), int(unload)))
        elif words == ["end"]:
            ended = True
        else:
            raise CheckError(f"{where}: not understood")
    if not ended:
        raise CheckError(f"{path}: no end line")
    if len(chains) != chain_count:
        raise CheckError(f"{path}: {len(chains)} chains, not {chain_count}")
    for chain in chains:
        if len(chain.flops) != chain.length:
            raise CheckError(f"{path}: chain {chain.number} lists {len(chain.flops)} flops, its header {chain.length}")
        if any(flop.state ^ flop.unload != chain.parity for flop in chain.flops):
            raise CheckError(f"{path}: chain {chain.number} has a flop whose polarities disagree with its parity")
    if total != sum(chain.length for chain in chains):
        raise CheckError(f"{path}: the design line does not count the flops of the chains")
    return chains


# The view against the chains traced from the netlist. A difference is
# reported but the simulation still runs, so that it is seen to catch it.
def compare_view(view, chains, instances):
    differences = []
    for chain, (flops, states, parity) in zip(view, chains):
        listed = [(flop.name, flop.master, flop.state) for flop in chain.flops]
        traced = [(plain(name), instances[name][0], state) for name, state in zip(flops, states)]
        if chain.parity != parity or chain.fields["in"] != f"scan_in[{chain.number}]" \
                or chain.fields["out"] != f"scan_out[{chain.number}]" or chain.fields["enable"] != "scan_en":
            differences.append(f"chain {chain.number}: header differs from the netlist trace")
        for position, (entry, actual) in enumerate(zip(listed, traced)):
            if entry != actual:
                differences.append(f"chain {chain.number} position {position}: the view lists "
                                   f"{' '.join(map(str, entry))}, the netlist has {' '.join(map(str, actual))}")
                break
        else:
            if len(listed) != len(traced):
                differences.append(f"chain {chain.number}: the view lists {len(listed)} flops, the netlist {len(traced)}")
    return differences


# PLANTED FAULTS
# A copy of the netlist whose chain skips one flop: its SI takes the scan
# net of the flop before, so the chain is one shorter and of the other
# parity, while the expectation stays that of the netlist as built.
def plant_fault(netlist, work, instances, flops):
    victim = flops[len(flops) // 2]
    source = instances[flops[len(flops) // 2 - 1]][1]["SI"]
    target = instances[victim][1]["SI"]
    text = Path(netlist).read_text()
    start = text.index(victim + " ")
    end = text.index(";", start)
    cell = text[start:end]
    # The source net may be an escaped name, so it goes in literally.
    edited = re.sub(r"\.SI\(\s*" + re.escape(target) + r"\s*\)", lambda match: f".SI({source} )", cell)
    if edited == cell:
        raise CheckError(f"cannot plant the fault at {plain(victim)}")
    copy = work / "planted.v"
    copy.write_text(text[:start] + edited + text[end:])
    return copy, plain(victim)


# Faults of the view, on the simulated netlist as built: two flops of a
# chain exchanged whose loaded bits differ (swap), or one flop left out
# (omit). Both views stay well formed.
def plant_view_fault(view, mode, stream, load_cycles):
    kind, _, number = mode.partition(":")
    chain = view[int(number)]
    flops = chain.flops
    middle = len(flops) // 2
    if kind == "swap":
        def loaded(position):
            return (stream[load_cycles - 1 - position] >> chain.number & 1) ^ flops[position].state
        other = next((position for position in range(middle + 1, len(flops)) if loaded(position) != loaded(middle)), None)
        if other is None:
            raise CheckError(f"no flop to swap with in chain {chain.number}")
        first, second = flops[middle], flops[other]
        first.name, second.name = second.name, first.name
        first.master, second.master = second.master, first.master
        return f"chain {chain.number}: {second.name} at position {middle} and {first.name} at {other} exchanged, " \
               f"the view now lists {first.name} at {middle}"
    if kind == "omit":
        left_out = flops.pop(middle)
        chain.length -= 1
        chain.fields["length"] = str(chain.length)
        return f"chain {chain.number}: {left_out.name} at position {middle} left out"
    raise CheckError(f"CHECK_PLANT_VIEW={mode} is neither swap:N nor omit:N")


def write_observe(path, view):
    lines = [f"// Generated by scripts/scan_shift.py from the chain view, one flop a line.\n"]
    for chain in view:
        for position, flop in enumerate(chain.flops):
            lines.append(f"observe({chain.number}, {position}, dut.\\{flop.name} .QN);\n")
    path.write_text("".join(lines))


def main():
    netlist = env("CHECK_NETLIST")
    work = Path(env("CHECK_WORK"))
    view_file = env("CHECK_CHAIN_VIEW")
    kit = env("CHECK_CELL_MODELS", os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7/verilog/stdcell"))
    sram_models = [f"tb/models/{master}.v" for master in sram_masters()]
    bench = env("CHECK_BENCH", "tests/scan/scan_shift_tb.sv")
    simulator = shlex.split(env("CHECK_SIM"))
    chain_count = int(env("CHECK_CHAINS", "16"))
    plant = os.environ.get("CHECK_PLANT", "")
    plant_view = os.environ.get("CHECK_PLANT_VIEW", "")
    work.mkdir(parents=True, exist_ok=True)

    # CHAIN TRACE
    instances, aliases = read_netlist(netlist)
    connectivity = Connectivity(instances, aliases)
    enabled = scan_enable_pins(connectivity)
    print(f"netlist {netlist}: {len(instances)} instances")
    chains = []
    problems = []
    for chain in range(chain_count):
        flops, states, parity = trace_chain(connectivity, chain)
        not_enabled = [name for name in flops if (name, "SE") not in enabled]
        if not_enabled:
            problems.append(f"chain {chain}: {len(not_enabled)} flops without scan_en on SE, first {plain(not_enabled[0])}")
        chains.append((flops, states, parity))
        print(f"chain {chain:2d}  {len(flops):5d} flops  parity {parity}  first {plain(flops[0])}  last {plain(flops[-1])}")
    # Spare flops stay off the chains, with SE tied low.
    spare_prefix = os.environ.get("CHECK_SPARE_PREFIX", "spare_")
    spares = {name for name, (master, pins) in instances.items()
              if SCAN_FLOP.match(master) and plain(name).startswith(spare_prefix)}
    scan_flops = {name for name, (master, pins) in instances.items() if SCAN_FLOP.match(master)} - spares
    chained = {name for flops, states, parity in chains for name in flops}
    if scan_flops != chained:
        problems.append(f"{len(scan_flops - chained)} scan flops on no chain")
    if spares & chained or any((name, "SE") in enabled for name in spares):
        problems.append("a spare flop is on a chain or has scan_en on SE")
    print(f"spare flops {len(spares)}, off the chains")
    gates = [name for name, (master, pins) in instances.items() if master.startswith("ICG")]
    ungated = [name for name in gates if (name, "SE") not in enabled]
    if ungated:
        problems.append(f"{len(ungated)} clock gates without scan_en on SE, first {plain(ungated[0])}")
    print(f"scan flops {len(scan_flops)}, clock gates {len(gates)}, scan_en reaches {len(enabled)} pins")

    chain_list = os.environ.get("CHECK_CHAIN_LIST", "")
    if chain_list:
        listed = read_chain_list(chain_list)
        for chain, (flops, states, parity) in enumerate(chains):
            if listed.get(chain) != (len(flops), plain(flops[0]), plain(flops[-1])):
                problems.append(f"chain {chain} differs from {chain_list}")
    if problems:
        raise CheckError("; ".join(problems))

    # LOAD STREAM
    # One pseudo-random bit a chain and cycle. The load fills the longest
    # chain, and the unload that follows is as long again.
    view = read_chain_view(view_file, chain_count)
    load_cycles = max(chain.length for chain in view)
    cycles = 2 * load_cycles
    seed = int(env("CHECK_SEED", "1"))
    generator = random.Random(seed)
    stream = [generator.getrandbits(chain_count) for cycle in range(cycles)]
    if plant_view:
        print(f"planted view fault: {plant_view_fault(view, plant_view, stream, load_cycles)}")
    differences = compare_view(view, chains, instances)
    for difference in differences:
        print(f"view: {difference}")
    print(f"view {view_file}: {sum(chain.length for chain in view)} flops in {len(view)} chains, "
          f"{len(differences)} chains differ from the netlist trace")

    # SIMULATION INPUTS
    masters = {master for master, pins in instances.values()}
    models = write_cell_models(kit, work, masters)
    simulated = netlist
    if plant:
        simulated, victim = plant_fault(netlist, work, instances, chains[int(plant)][0])
        print(f"planted fault: chain {plant} skips {victim}")
    header = "// Generated by scripts/scan_shift.py from the chain view"
    (work / "chains.hex").write_text(f"{header}: parity and length of each chain.\n" + "".join(
        f"{chain.parity:01x}{chain.length:04x}\n" for chain in view))
    (work / "polarity.hex").write_text(f"{header}: state and unload polarity of each flop.\n" + "".join(
        f"@{chain.number * MAX_LENGTH + position:x} {flop.state * 2 + flop.unload:x}\n"
        for chain in view for position, flop in enumerate(chain.flops)))
    (work / "stream.hex").write_text("// Generated by scripts/scan_shift.py: scan_in of each cycle.\n" + "".join(
        f"{word:04x}\n" for word in stream))
    write_observe(work / "scan_observe.svh", view)
    file_list = work / "files.f"
    file_list.write_text("\n".join(str(path) for path in [*models, *sram_models, simulated, bench]) + "\n")

    # SIMULATION
    command = [*simulator, f"+incdir+{work}", "-f", str(file_list), "--top", "scan_shift_tb",
               f"+chains={work / 'chains.hex'}", f"+polarity={work / 'polarity.hex'}",
               f"+stream={work / 'stream.hex'}", f"+load={load_cycles}", f"+cycles={cycles}"]
    print(" ".join(command))
    sys.stdout.flush()
    log = work / "simulation.log"
    started = time.monotonic()
    with open(log, "w") as output:
        status = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT).returncode
    print(f"simulation {time.monotonic() - started:.1f} s, {cycles} cycles")
    lines = log.read_text().splitlines()
    for line in lines:
        match = re.match(r"flop mismatch chain (\d+) position (\d+) (.*)", line)
        if match:
            chain, position = int(match.group(1)), int(match.group(2))
            print(f"chain {chain} position {position} {view[chain].flops[position].name}: {match.group(3)}")
        elif line.startswith(("chain ", "mismatch ", "SCAN SHIFT")):
            print(line)
    verdict = [line for line in lines if line.startswith("SCAN SHIFT")]
    if status != 0 or not verdict or verdict[-1] != "SCAN SHIFT PASS":
        tail = verdict[-1] if verdict else "no verdict"
        raise CheckError(f"simulation exit {status}, {tail}, see {log}")
    if differences:
        raise CheckError(f"the view differs from the netlist trace in {len(differences)} chains")
    return len(chains), cycles


if __name__ == "__main__":
    try:
        count, cycles = main()
    except (CheckError, OSError, ValueError, KeyError, IndexError) as error:
        print(f"CHECK SCAN_SHIFT FAIL: {error}")
        sys.exit(1)
    print(f"{count} chains loaded, read back and unloaded in {cycles} cycles")
    print("CHECK SCAN_SHIFT PASS")
    sys.exit(0)
