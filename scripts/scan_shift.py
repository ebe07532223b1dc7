#!/usr/bin/env python3
import os
import re
import shlex
import subprocess
import sys
from pathlib import Path

REPEATER = re.compile(r"^(BUF|HB|INV|CKINV)")
INVERTER = re.compile(r"^(INV|CKINV)")
SCAN_FLOP = re.compile(r"^SDFH")
OUTPUTS = ("Y", "QN", "GCLK", "CON", "SN", "rd_out")
THRESHOLDS = ("R", "L", "SL")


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
            return flops, parity
        if name in flops:
            raise CheckError(f"{where}: loops back to {plain(name)}")
        flops.append(name)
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


# PLANTED FAULT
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
    edited = re.sub(r"\.SI\(\s*" + re.escape(target) + r"\s*\)", f".SI({source} )", cell)
    if edited == cell:
        raise CheckError(f"cannot plant the fault at {plain(victim)}")
    copy = work / "planted.v"
    copy.write_text(text[:start] + edited + text[end:])
    return copy, plain(victim)


def main():
    netlist = env("CHECK_NETLIST")
    work = Path(env("CHECK_WORK"))
    kit = env("CHECK_CELL_MODELS", os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7/verilog/stdcell"))
    sram_models = [f"tb/models/{master}.v" for master in sram_masters()]
    bench = env("CHECK_BENCH", "tests/scan/scan_shift_tb.sv")
    simulator = shlex.split(env("CHECK_SIM"))
    chain_count = int(env("CHECK_CHAINS", "16"))
    plant = os.environ.get("CHECK_PLANT", "")
    work.mkdir(parents=True, exist_ok=True)

    # CHAIN TRACE
    instances, aliases = read_netlist(netlist)
    connectivity = Connectivity(instances, aliases)
    enabled = scan_enable_pins(connectivity)
    print(f"netlist {netlist}: {len(instances)} instances")
    chains = []
    problems = []
    for chain in range(chain_count):
        flops, parity = trace_chain(connectivity, chain)
        not_enabled = [name for name in flops if (name, "SE") not in enabled]
        if not_enabled:
            problems.append(f"chain {chain}: {len(not_enabled)} flops without scan_en on SE, first {plain(not_enabled[0])}")
        chains.append((flops, parity))
        print(f"chain {chain:2d}  {len(flops):5d} flops  parity {parity}  first {plain(flops[0])}  last {plain(flops[-1])}")
    # Spare flops stay off the chains, with SE tied low.
    spare_prefix = os.environ.get("CHECK_SPARE_PREFIX", "spare_")
    spares = {name for name, (master, pins) in instances.items()
              if SCAN_FLOP.match(master) and plain(name).startswith(spare_prefix)}
    scan_flops = {name for name, (master, pins) in instances.items() if SCAN_FLOP.match(master)} - spares
    chained = {name for flops, parity in chains for name in flops}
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
        for chain, (flops, parity) in enumerate(chains):
            if listed.get(chain) != (len(flops), plain(flops[0]), plain(flops[-1])):
                problems.append(f"chain {chain} differs from {chain_list}")
    if problems:
        raise CheckError("; ".join(problems))

    # SIMULATION INPUTS
    masters = {master for master, pins in instances.values()}
    models = write_cell_models(kit, work, masters)
    simulated = netlist
    if plant:
        simulated, victim = plant_fault(netlist, work, instances, chains[int(plant)][0])
        print(f"planted fault: chain {plant} skips {victim}")
    longest = max(len(flops) for flops, parity in chains)
    cycles = longest + 200
    seed = int(env("CHECK_SEED", "1"))
    expect = work / "chains.hex"
    expect.write_text("// Generated by scripts/scan_shift.py: parity and length of each chain.\n" + "".join(
        f"{parity:01x}{len(flops):04x}\n" for flops, parity in chains))
    file_list = work / "files.f"
    file_list.write_text("\n".join(str(path) for path in [*models, *sram_models, simulated, bench]) + "\n")

    # SIMULATION
    command = [*simulator, "-f", str(file_list), "--top", "scan_shift_tb",
               f"+chains={expect}", f"+cycles={cycles}", f"+seed={seed}"]
    print(" ".join(command))
    sys.stdout.flush()
    log = work / "simulation.log"
    with open(log, "w") as output:
        status = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT).returncode
    lines = log.read_text().splitlines()
    for line in lines:
        if line.startswith(("chain ", "SCAN SHIFT")):
            print(line)
    verdict = [line for line in lines if line.startswith("SCAN SHIFT")]
    if status != 0 or not verdict or verdict[-1] != "SCAN SHIFT PASS":
        tail = verdict[-1] if verdict else "no verdict"
        raise CheckError(f"simulation exit {status}, {tail}, see {log}")
    return len(chains), cycles


if __name__ == "__main__":
    try:
        count, cycles = main()
    except (CheckError, OSError, ValueError, KeyError, IndexError) as error:
        print(f"CHECK SCAN_SHIFT FAIL: {error}")
        sys.exit(1)
    print("CHECK SCAN_SHIFT PASS")
    sys.exit(0)
