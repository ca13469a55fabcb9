#!/usr/bin/env python3
# Scan chain trace and shift simulation

import argparse
import glob
import os
import re
import shutil
import subprocess
import sys
import time

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
HERE = os.path.join(ROOT, "tests", "scan")
CHAINS = 16

FLAVOURS = {"L": "LVT", "SL": "SLVT", "R": "RVT"}
FAMILIES = ["AO", "OA", "INVBUF", "SIMPLE", "SEQ"]

# ASAP7's clock gate is a statetable in Liberty, which read_liberty leaves
# out, so each gate used gets this latch model instead
GATE_MODEL = """module {name} (CLK, ENA, SE, GCLK);
  input CLK;
  input ENA;
  input SE;
  output GCLK;
  reg enable_latch;
  always @(CLK or ENA or SE)
    if (CLK === 1'b0)
      enable_latch = ENA | SE;
    else if (CLK !== 1'b1 && enable_latch !== (ENA | SE))
      enable_latch = 1'bx;
  assign GCLK = CLK & enable_latch;
endmodule
"""

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|//[^\n]*|/\*.*?\*/|\S",
                   re.S)


def say(text):
    print(f"scan: {text}", flush=True)


def give_up(text):
    say(text)
    print("scan: 0 passed, 1 failed", flush=True)
    sys.exit(1)


def run(command, log, limit, env=None):
    start = time.time()
    with open(log, "w") as output:
        try:
            result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, timeout=limit, env=env,
                                    cwd=ROOT)
        except subprocess.TimeoutExpired:
            give_up(f"{command[0]} passed its time limit of {limit} s (log {log})")
        except OSError as error:
            give_up(f"cannot run {command[0]}: {error}")
    if result.returncode != 0:
        with open(log) as text:
            tail = text.read().splitlines()[-15:]
        print("\n".join(tail))
        give_up(f"{command[0]} exited with status {result.returncode} (log {log})")
    return time.time() - start


# Reader for the flat netlist that OpenROAD writes, keeping the ports and
# each instance's scalar connections
class Netlist:
    def __init__(self, path):
        self.inputs = set()
        self.outputs = set()
        self.instances = {}
        self.assigns = []
        with open(path) as source:
            tokens = [token for token in TOKEN.findall(source.read()) if not token.startswith(("//", "/*"))]
        self.parse(tokens)

    @staticmethod
    def name(token):
        return token[1:] if token.startswith("\\") else token

    def parse(self, tokens):
        modules = [index for index, token in enumerate(tokens) if token == "module"]
        if len(modules) != 1:
            raise ValueError(f"expected one flat module, found {len(modules)}")
        self.top = tokens[modules[0] + 1]
        position = tokens.index(";", modules[0]) + 1
        while position < len(tokens):
            token = tokens[position]
            if token == "endmodule":
                return
            end = tokens.index(";", position)
            statement = tokens[position:end]
            position = end + 1
            if token in ("input", "output", "inout"):
                self.declare(statement)
            elif token in ("wire", "supply0", "supply1"):
                continue
            elif token == "assign":
                equals = statement.index("=")
                self.assigns.append((self.expression(statement[1:equals]), self.expression(statement[equals + 1:])))
            else:
                self.instance(statement)
        raise ValueError("no endmodule")

    def declare(self, statement):
        ports = self.inputs if statement[0] == "input" else self.outputs
        width = None
        rest = statement[1:]
        if rest and rest[0] == "[":
            width = (int(rest[1]), int(rest[3]))
            rest = rest[5:]
        for token in rest:
            if token == ",":
                continue
            name = self.name(token)
            if width is None:
                ports.add(name)
            else:
                low, high = min(width), max(width)
                ports.update(f"{name}[{bit}]" for bit in range(low, high + 1))

    def expression(self, tokens):
        if len(tokens) == 1:
            return self.name(tokens[0])
        if len(tokens) == 4 and tokens[1] == "[" and tokens[3] == "]":
            return f"{self.name(tokens[0])}[{tokens[2]}]"
        return None

    def instance(self, statement):
        master = statement[0]
        name = self.name(statement[1])
        if statement[2] != "(" or statement[-1] != ")":
            raise ValueError(f"cannot read instance {name} of {master}")
        pins = {}
        position = 3
        while position < len(statement) - 1:
            if statement[position] == ",":
                position += 1
                continue
            if statement[position] != ".":
                raise ValueError(f"cannot read the pins of {name}")
            pin = self.name(statement[position + 1])
            depth = 0
            start = position + 3
            scan = position + 2
            while True:
                if statement[scan] == "(":
                    depth += 1
                elif statement[scan] == ")":
                    depth -= 1
                    if depth == 0:
                        break
                scan += 1
            pins[pin] = self.expression(statement[start:scan]) if scan > start else None
            position = scan + 1
        self.instances[name] = (master, pins)


def read_directions(paths):
    directions = {}
    module = None
    for path in paths:
        with open(path) as source:
            tokens = [token for token in TOKEN.findall(source.read()) if not token.startswith(("//", "/*"))]
        for index, token in enumerate(tokens):
            if token == "module":
                module = tokens[index + 1]
                directions[module] = {}
            elif token in ("input", "output") and module is not None:
                scan = index + 1
                while tokens[scan] not in (";", ")"):
                    if tokens[scan] == "[":
                        scan = tokens.index("]", scan) + 1
                        continue
                    if tokens[scan] not in (",", "wire", "reg", "input", "output"):
                        directions[module][Netlist.name(tokens[scan])] = token
                    if tokens[scan] in ("input", "output"):
                        break
                    scan += 1
    return directions


def build_models(masters, kit, build, limit):
    flavours = set()
    gates = set()
    for master in masters:
        match = re.search(r"_ASAP7_75t_([A-Z]+)$", master)
        if not match:
            continue
        if match.group(1) not in FLAVOURS:
            give_up(f"{master}: no Liberty flavour for suffix {match.group(1)}")
        flavours.add(FLAVOURS[match.group(1)])
        if master.startswith("ICG"):
            gates.add(master)

    libraries = []
    for flavour in sorted(flavours):
        for family in FAMILIES:
            found = sorted(glob.glob(os.path.join(kit, "lib", "NLDM", f"asap7sc7p5t_{family}_{flavour}_TT_*.lib*")))
            if len(found) != 1:
                give_up(f"expected one {family} {flavour} TT Liberty file in {kit}/lib/NLDM, found {len(found)}")
            libraries.append(found[0])

    script = os.path.join(build, "models.ys")
    raw = os.path.join(build, "models_liberty.v")
    with open(script, "w") as text:
        for library in libraries:
            text.write(f"read_liberty -ignore_miss_func {library}\n")
        text.write(f"write_verilog -noattr {raw}\n")
    seconds = run(["yosys", "-q", "-s", script], os.path.join(build, "models.log"), limit)
    say(f"cell models from {len(libraries)} Liberty files in {seconds:.0f} s")

    # Keep the used cells only, with the latch model for clock gates
    with open(raw) as text:
        source = text.read()
    models = os.path.join(build, "models.v")
    kept = set()
    with open(models, "w") as text:
        for block in re.findall(r"^module .*?^endmodule\n", source, re.S | re.M):
            name = re.match(r"module\s+(\S+?)\s*\(", block).group(1)
            if name in masters and name not in gates:
                text.write(block + "\n")
                kept.add(name)
        for gate in sorted(gates):
            text.write(GATE_MODEL.format(name=gate) + "\n")
            kept.add(gate)
    return models, kept


def trace(netlist, directions, report):
    loads = {}
    drivers = {}
    for name, (master, pins) in netlist.instances.items():
        for pin, net in pins.items():
            if net is None:
                continue
            direction = directions.get(master, {}).get(pin)
            if direction == "input":
                loads.setdefault(net, []).append((name, pin))
            elif direction == "output":
                drivers[net] = (name, pin)
    for target, source in netlist.assigns:
        if target is not None and source is not None:
            loads.setdefault(source, []).append((target, "assign"))

    def master_of(name):
        return netlist.instances[name][0] if name in netlist.instances else None

    def is_scan_flop(name):
        master = master_of(name)
        return master is not None and master.startswith("SDF")

    def is_repeater(name):
        master = master_of(name)
        return master is not None and re.match(r"(BUF|INV|HB\d|CKINV)", master) is not None

    def output_of(name):
        master, pins = netlist.instances[name]
        outputs = [pin for pin, way in directions[master].items() if way == "output"]
        if len(outputs) != 1:
            return None, None
        return outputs[0], pins.get(outputs[0])

    # Every SI, scan_out port or other SI reached from a net through
    # buffers and inverters, with the inversion on the way
    def follow(start):
        found = []
        seen = set()
        stack = [(start, 0)]
        while stack:
            net, inversion = stack.pop()
            if net is None or net in seen:
                continue
            seen.add(net)
            if net in netlist.outputs and net.startswith("scan_out["):
                found.append(("port", net, inversion))
            for name, pin in loads.get(net, []):
                if pin == "assign":
                    stack.append((name, inversion))
                elif is_scan_flop(name) and pin == "SI":
                    found.append(("flop", name, inversion))
                elif is_repeater(name):
                    _, output = output_of(name)
                    stack.append((output, inversion ^ ("INV" in master_of(name))))
        return found

    # Walk back from an SE pin through buffers to its port
    def enable_port(net):
        inversion = 0
        for _ in range(64):
            if net in netlist.inputs:
                return net, inversion
            driver = drivers.get(net)
            if driver is None or not is_repeater(driver[0]):
                return None, inversion
            master, pins = netlist.instances[driver[0]]
            inversion ^= "INV" in master
            inputs = [pin for pin, way in directions[master].items() if way == "input"]
            net = pins.get(inputs[0])
        return None, inversion

    # Spare flops stand off the chains with their inputs tied
    spares = sorted(name for name in netlist.instances if is_scan_flop(name) and name.startswith("spare_"))
    flops = sorted(name for name in netlist.instances if is_scan_flop(name) and name not in spares)
    results = []
    table = []
    on_chain = {}
    wrong_enable = []
    for chain in range(CHAINS):
        start = f"scan_in[{chain}]"
        members = []
        inversion = 0
        problem = None
        net = start if start in netlist.inputs else None
        if net is None:
            problem = f"no port {start}"
        while problem is None:
            found = follow(net)
            if len(found) != 1:
                places = ", ".join(f"{kind} {name}" for kind, name, _ in found[:4]) or "nothing"
                problem = f"after {len(members)} flops, {net} reaches {len(found)} scan inputs or outputs ({places})"
                break
            kind, name, step = found[0]
            inversion ^= step
            if kind == "port":
                if name != f"scan_out[{chain}]":
                    problem = f"ends at {name}"
                break
            if name in on_chain:
                problem = f"{name} is already on chain {on_chain[name]}"
                break
            on_chain[name] = chain
            members.append(name)
            master, pins = netlist.instances[name]
            output, net = output_of(name)
            if net is None:
                problem = f"{name} drives no chain net"
                break
            inversion ^= output == "QN"
            port, enable_inversion = enable_port(pins.get("SE"))
            if port != "scan_en" or enable_inversion:
                wrong_enable.append(name)
        if problem is None and not members:
            problem = "holds no flop"
        if problem is None:
            say(f"chain {chain}: {len(members)} flops, {'inverting' if inversion else 'not inverting'}")
            table.append(len(members) * 2 + inversion)
        else:
            say(f"chain {chain}: broken, {problem}")
            table.append(0)
        results.append((f"chain {chain} traced from scan_in[{chain}] to scan_out[{chain}]", problem is None,
                        problem or f"{len(members)} flops"))
        report.write(f"{chain} {len(members) if problem is None else 'broken'} {inversion} "
                     f"{members[0] if members else '-'} {members[-1] if members else '-'}\n")

    missing = [name for name in flops if name not in on_chain]
    results.append(("every scan flop on one chain", not missing and bool(flops),
                    f"{len(flops)} scan flops, {len(missing)} on no chain"
                    + (f", for example {missing[0]}" if missing else "")))
    spares_on_chain = [name for name in spares if name in on_chain]
    results.append(("spare flops off the chains", not spares_on_chain,
                    f"{len(spares)} spare flops, {len(spares_on_chain)} on a chain"))
    results.append(("every chain flop's SE driven from scan_en", not wrong_enable,
                    f"{len(wrong_enable)} of {len(on_chain)} driven otherwise"
                    + (f", for example {wrong_enable[0]}" if wrong_enable else "")))
    return results, table


def main():
    parser = argparse.ArgumentParser(description="Trace the scan chains and simulate a shift through each.")
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--database", help="OpenROAD database after scan stitching")
    source.add_argument("--netlist", help="flat Verilog netlist after scan stitching")
    parser.add_argument("--build", default=os.path.join(ROOT, "build", "checks", "scan"))
    parser.add_argument("--kit", default=os.path.join(ROOT, "build", "kit", "asap7"))
    parser.add_argument("--timeout", type=int, default=900, help="seconds for each tool")
    arguments = parser.parse_args()

    build = os.path.abspath(arguments.build)
    os.makedirs(build, exist_ok=True)
    for tool in ("openroad", "yosys", "iverilog", "vvp"):
        if tool == "openroad" and not arguments.database:
            continue
        if shutil.which(tool) is None:
            give_up(f"{tool} not found")

    # Write the netlist from the database
    if arguments.database:
        database = os.path.abspath(arguments.database)
        if not os.path.isfile(database):
            give_up(f"no database {database}")
        netlist_path = os.path.join(build, os.path.splitext(os.path.basename(database))[0] + ".v")
        environment = dict(os.environ, SCAN_DATABASE=database, SCAN_NETLIST=netlist_path)
        seconds = run(["openroad", "-no_splash", "-threads", "1", "-exit", os.path.join(HERE, "write_netlist.tcl")],
                      os.path.join(build, "write_netlist.log"), arguments.timeout, environment)
        say(f"netlist {netlist_path} written from {database} in {seconds:.0f} s")
    else:
        netlist_path = os.path.abspath(arguments.netlist)
        if not os.path.isfile(netlist_path):
            give_up(f"no netlist {netlist_path}")

    # Read it
    start = time.time()
    try:
        netlist = Netlist(netlist_path)
    except (ValueError, IndexError) as error:
        give_up(f"cannot read {netlist_path}: {error}")
    masters = {master for master, _ in netlist.instances.values()}
    say(f"{len(netlist.instances)} instances of {len(masters)} masters read in {time.time() - start:.0f} s")

    # Models: kit cells from Liberty, macros from the project's models
    macro_models = sorted(glob.glob(os.path.join(ROOT, "rtl", "models", "*.v")))
    models, kept = build_models(masters, os.path.abspath(arguments.kit), build, arguments.timeout)
    directions = read_directions([models] + macro_models)
    unmodelled = sorted(master for master in masters if master not in kept and master not in directions)
    if unmodelled:
        give_up(f"no model for {', '.join(unmodelled)}")

    # Trace the chains
    with open(os.path.join(build, "chains.txt"), "w") as report:
        report.write("chain length inverting first last\n")
        results, table = trace(netlist, directions, report)
    table_path = os.path.join(build, "chains.hex")
    with open(table_path, "w") as text:
        text.write("".join(f"{entry:08x}\n" for entry in table))

    # Simulate the shift
    simulation = os.path.join(build, "scan_shift.vvp")
    seconds = run(["iverilog", "-g2012", "-o", simulation, "-s", "scan_shift_tb", models] + macro_models
                  + [netlist_path, os.path.join(HERE, "scan_shift_tb.sv")],
                  os.path.join(build, "compile.log"), arguments.timeout)
    say(f"compiled in {seconds:.0f} s, simulating")
    log = os.path.join(build, "scan_shift.log")
    start = time.time()
    try:
        with open(log, "w") as output:
            process = subprocess.Popen(["vvp", "-n", simulation, f"+chains={table_path}"], stdout=subprocess.PIPE,
                                       stderr=subprocess.STDOUT, text=True, cwd=build)
            for line in process.stdout:
                output.write(line)
                if line.startswith("scan"):
                    print(line, end="", flush=True)
                if time.time() - start > arguments.timeout:
                    process.kill()
                    give_up(f"simulation passed its time limit of {arguments.timeout} s")
            process.wait()
    except OSError as error:
        give_up(f"cannot run vvp: {error}")
    if process.returncode != 0:
        give_up(f"vvp exited with status {process.returncode}")
    say(f"simulated in {time.time() - start:.0f} s")

    # One result per chain from the simulation
    with open(log) as text:
        lines = text.read().splitlines()
    for chain in range(CHAINS):
        verdicts = [line for line in lines if re.match(rf"scan: chain {chain} (pass|FAIL)", line)]
        if len(verdicts) != 1:
            results.append((f"chain {chain} shifts its pattern", False, "no verdict in the simulation log"))
        else:
            results.append((f"chain {chain} shifts its pattern", " pass," in verdicts[0],
                            verdicts[0].split(", ", 1)[1]))
    if not any(line.startswith("scan shift: ") for line in lines):
        results.append(("simulation ran to its end", False, f"no result line in {log}"))

    passed = sum(1 for _, good, _ in results if good)
    for name, good, detail in results:
        print(f"{'pass' if good else 'FAIL'} {name}: {detail}")
    print(f"scan: {passed} passed, {len(results) - passed} failed", flush=True)
    sys.exit(0 if passed == len(results) else 1)


if __name__ == "__main__":
    main()
