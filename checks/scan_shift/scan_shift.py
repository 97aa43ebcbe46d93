#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
import time

HERE = os.path.dirname(os.path.abspath(__file__))
REPO = os.path.dirname(os.path.dirname(HERE))

CHAINS = {"afft_coset": 4, "afft_tile": 21}
PARTITION = "afft_coset"
PATTERN_MARGIN = 64   # pattern bits beyond the longest chain

SCAN_FLOP = re.compile(r"^SDF[HL]x\d+_ASAP7_75t_")
STORAGE = re.compile(r"^(DFF|DHL|DLL)\w*_ASAP7_75t_")
CLOCK_GATE = re.compile(r"^ICGx\w+_ASAP7_75t_")
BUFFER = re.compile(r"^(BUF|HB)\w*_ASAP7_75t_")
INVERTER = re.compile(r"^INV\w*_ASAP7_75t_")
THRESHOLD = re.compile(r"_ASAP7_75t_(R|L|SL)$")
CONSTANT = re.compile(r"\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+")

KIT_MODELS = ("asap7sc7p5t_AO_RVT_TT_201020.v", "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
              "asap7sc7p5t_OA_RVT_TT_201020.v", "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
              "asap7sc7p5t_SEQ_RVT_TT_220101.v", "empty.v")
MACRO_MODELS = ("fakeregfile_128x64.sv", "fakeregfile_64x64.sv", "fakeram7_256x256.sv",
                "thermal_voltage_sensor_model.sv")


class CheckError(Exception):
    pass


# NETLIST READER
# Structural Verilog as OpenROAD writes it: scalar pins on cells, bus pins on
# macros as concatenations, escaped names, and assign statements.
TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][\w$]*(?:\[\d+\])?)|(\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+)|(\d+)|(\S)")


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}        # name: (direction, width or None)
        self.port_order = []
        self.instances = []    # (master, name, {pin: [net, ...] msb first})
        self.assigns = []      # (lhs, rhs)

    def port_bits(self, name):
        direction, width = self.ports[name]
        if width is None:
            return [name]
        return [f"{name}[{bit}]" for bit in range(width - 1, -1, -1)]


def read_netlist(path):
    with open(path) as handle:
        text = re.sub(r"//[^\n]*", "", handle.read())
    stream = (next(value for value in match.groups() if value is not None) for match in TOKEN.finditer(text))
    modules = {}
    module = None
    for word in stream:
        if word == "module" and module is None:
            module = Module(next(stream))
            while next(stream) != ";":
                pass
        elif module is None:
            raise CheckError(f"{path}: '{word}' outside a module")
        elif word == "endmodule":
            modules[module.name] = module
            module = None
        elif word in ("input", "output", "inout", "wire"):
            width = None
            item = next(stream)
            if item == "[":
                high = int(next(stream))
                next(stream)
                low = int(next(stream))
                next(stream)
                width = abs(high - low) + 1
                item = next(stream)
            while item != ";":
                if item != "," and word != "wire":
                    module.ports[item] = (word, width)
                    module.port_order.append(item)
                item = next(stream)
        elif word == "assign":
            lhs = next(stream)
            next(stream)
            rhs = next(stream)
            next(stream)
            module.assigns.append((lhs, rhs))
        else:
            name = next(stream)
            if next(stream) != "(":
                raise CheckError(f"{path}: cannot read instance {name} of {word}")
            pins = {}
            item = next(stream)
            while item != ")":
                if item == ".":
                    pin = next(stream)
                    next(stream)
                    nets = []
                    item = next(stream)
                    if item == "{":
                        item = next(stream)
                        while item != "}":
                            if item != ",":
                                nets.append(item)
                            item = next(stream)
                        item = next(stream)
                    elif item != ")":
                        nets.append(item)
                        item = next(stream)
                    pins[pin] = nets
                item = next(stream)
            next(stream)
            module.instances.append((word, name, pins))
    if module is not None:
        raise CheckError(f"{path}: module {module.name} has no endmodule")
    return modules


def model_outputs(paths):
    """Output pins of every cell and macro model, read from its Verilog."""
    outputs = {}
    for path in paths:
        with open(path) as handle:
            text = re.sub(r"//[^\n]*", "", handle.read())
        for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, re.S):
            names = set()
            for declaration in re.finditer(r"\boutput\b([^;]*?)(?=;|\binput\b|\)\s*;)", match.group(2), re.S):
                body = re.sub(r"\[[^\]]*\]|\b(output|reg|wire|logic)\b", " ", declaration.group(1))
                names.update(re.findall(r"[A-Za-z_]\w*", body))
            outputs[match.group(1)] = names
    return outputs


# CHAIN TRACE
class Level:
    def __init__(self, module, outputs, synchronizers, partition=None):
        self.module = module
        self.synchronizers = synchronizers
        self.outputs = outputs
        self.partition = partition
        self.sinks = {}
        self.driver = {}
        self.scan_flops = set()
        for index, (master, name, pins) in enumerate(module.instances):
            if SCAN_FLOP.match(master):
                self.scan_flops.add(index)
            outputs = self.master_outputs(master)
            for pin, nets in pins.items():
                for position, net in enumerate(nets):
                    bit = len(nets) - 1 - position
                    if pin in outputs:
                        self.driver[net] = (index, pin, bit)
                    else:
                        self.sinks.setdefault(net, []).append((index, pin, bit))
        for lhs, rhs in module.assigns:
            self.driver[lhs] = ("assign", rhs, None)
            self.sinks.setdefault(rhs, []).append(("assign", lhs, None))

    def is_partition(self, master):
        return self.partition is not None and master == self.partition.module.name

    def master_outputs(self, master):
        if self.is_partition(master):
            return {name for name, (direction, width) in self.partition.module.ports.items() if direction == "output"}
        key = THRESHOLD.sub("_ASAP7_75t_R", master)
        if key not in self.outputs:
            raise CheckError(f"no simulation model for {master}")
        return self.outputs[key]

    def chain_sinks(self, net):
        """Scan flops, partition chains and scan_out ports that a net reaches through buffers and inverters."""
        found = []
        pending = [(net, 0)]
        seen = set()
        while pending:
            net, parity = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            if re.fullmatch(r"scan_out\[\d+\]", net):
                found.append(("port", int(net[9:-1]), parity))
            for index, pin, bit in self.sinks.get(net, []):
                if index == "assign":
                    pending.append((pin, parity))
                    continue
                master, name, pins = self.module.instances[index]
                if SCAN_FLOP.match(master) and pin == "SI":
                    found.append(("flop", index, parity))
                elif self.is_partition(master) and pin == "scan_in":
                    found.append(("partition", (index, bit), parity))
                elif BUFFER.match(master) and pin == "A":
                    pending.append((pins["Y"][0], parity))
                elif INVERTER.match(master) and pin == "A":
                    pending.append((pins["Y"][0], parity ^ 1))
        return found

    def trace(self):
        """Length, inversion parity and end port of the chain behind each scan_in port."""
        self.chains = {}
        visited = set()
        partition_chains = set()
        for net in self.module.port_bits("scan_in"):
            chain = int(net[8:-1])
            length = 0
            parity = 0
            while True:
                sinks = self.chain_sinks(net)
                if len(sinks) != 1:
                    raise CheckError(f"chain {chain}: net {net} after {length} flops reaches "
                                     f"{len(sinks)} chain elements instead of one")
                kind, item, path_parity = sinks[0]
                parity ^= path_parity
                if kind == "port":
                    break
                if kind == "flop":
                    if item in visited:
                        raise CheckError(f"chain {chain}: flop {self.module.instances[item][1]} reached twice")
                    visited.add(item)
                    length += 1
                    parity ^= 1   # QN
                    master, name, pins = self.module.instances[item]
                    if not pins.get("QN"):
                        raise CheckError(f"chain {chain}: flop {name} has no QN net")
                    net = pins["QN"][0]
                    continue
                if item in partition_chains:
                    raise CheckError(f"chain {chain}: partition chain {item} reached twice")
                partition_chains.add(item)
                index, bit = item
                inner_length, inner_parity, inner_end = self.partition.chains[bit]
                if inner_end != bit:
                    raise CheckError(f"chain {chain}: partition chain {bit} ends on scan_out[{inner_end}]")
                length += inner_length
                parity ^= inner_parity
                scan_out = self.module.instances[index][2]["scan_out"]
                net = scan_out[len(scan_out) - 1 - bit]
            self.chains[chain] = (length, parity, item)

        # Every scan flop and every partition chain on exactly one chain
        missing = self.scan_flops - visited
        if missing:
            names = sorted(self.module.instances[index][1] for index in missing)
            raise CheckError(f"{len(missing)} scan flops on no chain, first {names[0]}")
        self.flops = len(self.scan_flops)
        self.kept = [name for master, name, pins in self.module.instances if STORAGE.match(master)]
        unscanned = [name for name in self.kept if not self.synchronizers.search(name)]
        if unscanned:
            raise CheckError(f"{len(unscanned)} flops or latches outside synchronizers are not scan flops, "
                             f"first {unscanned[0]}")
        if self.partition is not None:
            copies = [index for index, instance in enumerate(self.module.instances) if self.is_partition(instance[0])]
            for index in copies:
                for bit in self.partition.chains:
                    if (index, bit) not in partition_chains:
                        raise CheckError(f"chain {bit} of {self.module.instances[index][1]} is on no tile chain")
            self.flops += len(copies) * self.partition.flops

    # SHIFT CONE
    # Cells that can reach a scan flop's SI, SE or CLK pin, a clock gate's SE
    # or CLK pin, or a scan_out port. Data and clock enable pins are not
    # followed, so they read X, which a scan flop ignores only while SE is 1
    # and a clock gate only while SE is 1.
    def shift_cone(self):
        pending = list(self.module.port_bits("scan_out"))
        for master, name, pins in self.module.instances:
            if SCAN_FLOP.match(master):
                pending += pins["SI"] + pins["SE"] + pins["CLK"]
            elif CLOCK_GATE.match(master):
                pending += pins["SE"] + pins["CLK"]
        self.cone = set()
        self.cone_inputs = set()
        seen = set()
        while pending:
            net = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            if net not in self.driver:
                self.cone_inputs.add(net)
                continue
            index, pin, bit = self.driver[net]
            if index == "assign":
                pending.append(pin)
                continue
            self.cone.add(index)
            master, name, pins = self.module.instances[index]
            if SCAN_FLOP.match(master):
                pending += pins["SI"] + pins["SE"] + pins["CLK"]
            elif CLOCK_GATE.match(master):
                pending += pins["SE"] + pins["CLK"]
            elif self.is_partition(master):
                for port in self.partition.module.port_order:
                    for inner, outer in zip(self.partition.module.port_bits(port), pins.get(port, [])):
                        if inner in self.partition.cone_inputs:
                            pending.append(outer)
            else:
                outputs = self.master_outputs(master)
                for inner, nets in pins.items():
                    if inner not in outputs:
                        pending += nets


# SIMULATION NETLIST
# Cells of every threshold voltage take the RVT model, the only one the kit
# gives, and scan flops take the project's own model.
def write_module(handle, module, keep):
    ports = set()
    for name in module.port_order:
        ports.update(module.port_bits(name))

    def escape(net):
        if net in ports or re.fullmatch(r"[A-Za-z_]\w*", net) or CONSTANT.fullmatch(net):
            return net
        return "\\" + net + " "

    handle.write(f"module {module.name} (" + ", ".join(module.port_order) + ");\n")
    for name in module.port_order:
        direction, width = module.ports[name]
        vector = f" [{width - 1}:0]" if width else ""
        handle.write(f"  {direction}{vector} {name};\n")
    nets = set()
    for index in keep:
        for pin_nets in module.instances[index][2].values():
            nets.update(pin_nets)
    for lhs, rhs in module.assigns:
        nets.update((lhs, rhs))
    for net in sorted(nets - ports):
        if not CONSTANT.fullmatch(net):
            handle.write(f"  wire {escape(net)};\n")

    for index in sorted(keep):
        master, name, pins = module.instances[index]
        if SCAN_FLOP.match(master):
            master = "scan_flop #(.FALLING(1'b1))" if master.startswith("SDFL") else "scan_flop"
        master = THRESHOLD.sub("_ASAP7_75t_R", master)
        connections = []
        for pin, pin_nets in pins.items():
            if len(pin_nets) <= 1:
                connections.append(f".{pin}(" + "".join(escape(net) for net in pin_nets) + ")")
            else:
                connections.append(f".{pin}({{" + ", ".join(escape(net) for net in pin_nets) + "})")
        handle.write(f"  {master} {escape(name)} (" + ", ".join(connections) + ");\n")
    for lhs, rhs in module.assigns:
        handle.write(f"  assign {escape(lhs)} = {escape(rhs)};\n")
    handle.write("endmodule\n\n")


# RECORD CHECK
# Line k of the record holds the bits that rising edge k takes and the
# scan_out values seen before it, so a chain of n flops shows bit k at line
# k + n, inverted when its parity is 1.
def judge(record_path, chains, cycles):
    with open(record_path) as handle:
        lines = [line.split() for line in handle if line.strip()]
    if len(lines) != cycles:
        raise CheckError(f"record has {len(lines)} of {cycles} cycles")
    results = {}
    for chain, (length, parity, end) in sorted(chains.items()):
        column = len(chains) - 1 - chain
        shifted = [int(line[0][column]) for line in lines]
        seen = [line[1][column] for line in lines]
        window = range(length, cycles)
        unknown = sum(1 for cycle in window if seen[cycle] not in "01")
        if unknown:
            results[chain] = (None, None, f"X or Z on {unknown} of {len(window)} cycles")
        elif all(seen[cycle] == str(shifted[cycle - length] ^ parity) for cycle in window):
            results[chain] = (length, parity, "flushes")
        else:
            results[chain] = (*measure(shifted, seen), "mismatch")
    return results


def measure(shifted, seen):
    """Lag and parity at which scan_out repeats the shifted bits, if any."""
    cycles = len(shifted)
    for lag in range(cycles - PATTERN_MARGIN):
        for parity in (0, 1):
            if all(seen[cycle] == str(shifted[cycle - lag] ^ parity) for cycle in range(lag, cycles)):
                return lag, parity
    return None, None


def run(command, log_path, timeout):
    with open(log_path, "w") as log:
        try:
            status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=timeout, cwd=REPO).returncode
        except subprocess.TimeoutExpired:
            raise CheckError(f"{command[0]} timed out after {timeout} s, log in {log_path}")
        except OSError as error:
            raise CheckError(f"{command[0]} cannot run: {error}")
    if status != 0:
        with open(log_path) as log:
            sys.stdout.write("".join(log.readlines()[-15:]))
        raise CheckError(f"{command[0]} exit status {status}, log in {log_path}")


def check(args, report):
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        raise CheckError("FLOW_HOME not set")
    cells = os.path.join(flow_home, "platforms/asap7/verilog/stdcell")
    kit = [os.path.join(cells, name) for name in KIT_MODELS]
    macros = [os.path.join(REPO, "models", name) for name in MACRO_MODELS]
    if args.level == "afft_tile" and not args.partition:
        raise CheckError("the tile needs --partition")
    netlists = [args.netlist] + ([args.partition] if args.level == "afft_tile" else [])
    for path in netlists + kit + macros:
        if not os.path.isfile(path):
            raise CheckError(f"{path} missing")
    os.makedirs(args.out, exist_ok=True)
    outputs = model_outputs(kit + macros)

    # Synchronizer flops stay off the chains, as the scan swap leaves them.
    with open(os.path.join(REPO, "flow/tcl/setup.tcl")) as handle:
        match = re.search(r"^set synchronizer_pattern \{(.*)\}$", handle.read(), re.M)
    if not match:
        raise CheckError("no synchronizer_pattern in flow/tcl/setup.tcl")
    synchronizers = re.compile(match.group(1))

    # TRACE
    def load(path, name):
        modules = read_netlist(path)
        if name not in modules:
            raise CheckError(f"{path} has no module {name}")
        return modules[name]

    partition = Level(load(netlists[-1], PARTITION), outputs, synchronizers)
    partition.trace()
    levels = [partition]
    if args.level == "afft_tile":
        levels.append(Level(load(args.netlist, "afft_tile"), outputs, synchronizers, partition))
        levels[-1].trace()
    chains = levels[-1].chains
    if len(chains) != CHAINS[args.level]:
        raise CheckError(f"{len(chains)} chains instead of {CHAINS[args.level]}")
    for chain, (length, parity, end) in sorted(chains.items()):
        if end != chain:
            raise CheckError(f"chain {chain} ends on scan_out[{end}]")
    longest = max(length for length, parity, end in chains.values())
    report(f"{args.level}: {len(chains)} chains, {levels[-1].flops} scan flops, longest chain {longest}")
    for level in levels:
        report(f"{level.module.name}: {len(level.kept)} synchronizer flops off the chains")

    # SIMULATION NETLIST
    netlist = os.path.join(args.out, "netlist.v")
    with open(netlist, "w") as handle:
        handle.write("// Generated by checks/scan_shift/scan_shift.py from " + ", ".join(netlists) + "\n\n")
        for level in levels:
            if args.full:
                keep = range(len(level.module.instances))
            else:
                level.shift_cone()
                keep = level.cone
            write_module(handle, level.module, keep)
            report(f"{level.module.name}: {len(keep)} of {len(level.module.instances)} instances simulated")

    # BUILD AND RUN
    # The pattern outlasts the longest chain, and every chain is watched until
    # the whole pattern has come out of it.
    cycles = 2 * longest + PATTERN_MARGIN
    bench = f"{args.level}_shift_tb"
    image = os.path.join(args.out, "shift.vvp")
    record = os.path.join(args.out, "record.txt")
    if os.path.exists(record):
        os.remove(record)
    sources = [os.path.join(HERE, name) for name in ("scan_shift_driver.sv", f"{bench}.sv", "scan_flop.v")]
    sources += [netlist] + macros + kit
    run(["iverilog", "-g2012", "-s", bench, "-o", image] + sources, os.path.join(args.out, "build.log"), 600)
    run(["vvp", "-n", image, f"+cycles={cycles}", f"+seed={args.seed}", f"+record={record}"],
        os.path.join(args.out, "run.log"), args.timeout)

    # RESULTS
    results = judge(record, chains, cycles)
    report(f"{cycles} shift cycles at 1 ns, seed {args.seed}")
    report(f"{'chain':>5} {'flops':>6} {'length':>6} {'parity':>6}  result")
    for chain, (length, parity, note) in sorted(results.items()):
        shown_length = "-" if length is None else length
        shown_parity = "-" if parity is None else parity
        report(f"{chain:>5} {chains[chain][0]:>6} {shown_length:>6} {shown_parity:>6}  {note}")
    return [chain for chain, result in results.items() if result[2] != "flushes"]


def main():
    parser = argparse.ArgumentParser(description="Scan shift simulation through every chain of a netlist.")
    parser.add_argument("level", choices=sorted(CHAINS))
    parser.add_argument("--netlist", required=True, help="netlist of the level")
    parser.add_argument("--partition", help="afft_coset netlist under the tile")
    parser.add_argument("--out", required=True, help="folder for the simulation and its report")
    parser.add_argument("--full", action="store_true", help="simulate every instance, not only the shift cone")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=900, help="seconds")
    args = parser.parse_args()
    for name in ("netlist", "partition", "out"):
        if getattr(args, name):
            setattr(args, name, os.path.abspath(getattr(args, name)))

    lines = []

    def report(line):
        print(f"scan_shift {line}", flush=True)
        lines.append(line)

    start = time.time()
    try:
        failed = check(args, report)
        report(f"{args.level}: {time.time() - start:.0f} s")
        if failed:
            report(f"FAIL {args.level}: {len(failed)} of {CHAINS[args.level]} chains do not flush "
                   f"({', '.join(str(chain) for chain in failed)})")
        else:
            report(f"PASS {args.level}: every chain flushes")
    except CheckError as error:
        failed = True
        report(f"FAIL {args.level}: {error}")
    except (KeyError, IndexError, ValueError, StopIteration) as error:
        failed = True
        report(f"FAIL {args.level}: netlist not understood ({type(error).__name__} {error})")
    if os.path.isdir(args.out):
        with open(os.path.join(args.out, "report.txt"), "w") as handle:
            handle.write("\n".join(lines) + "\n")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
