import argparse
import pathlib
import re
import shlex
import subprocess
import sys
import time

import verilog_netlist

CHAIN_LINE = re.compile(r"chain (\d+) clock (\S+) length (\d+) scan_in\[(\d+)\] scan_out\[(\d+)\]")
RESULT_LINE = re.compile(r"port (\d+): (\S+), length (\d+), (\d+) compared, (\d+) wrong, (\d+) known before filling")
SCAN_PORTS = ("clk", "cfg_clk", "scan_en", "scan_mode", "scan_in", "scan_out")
SHIFT_CLOCKS = ("clk", "cfg_clk")


class ChainError(Exception):
    pass


class UntracedBlock(Exception):
    pass


def read_chain_list(path):
    chains = {}
    current = None
    for number, line in enumerate(pathlib.Path(path).read_text().splitlines(), 1):
        line = line.strip()
        if not line:
            continue
        match = CHAIN_LINE.fullmatch(line)
        if match:
            index, clock, length, scan_in, scan_out = match.groups()
            if scan_in != scan_out:
                raise ChainError(f"{path}:{number}: chain {index} leaves on another port bit")
            current = {"index": int(index), "clock": clock, "length": int(length), "flops": []}
            chains[int(scan_in)] = current
        elif current is None:
            raise ChainError(f"{path}:{number}: flop before the first chain line")
        else:
            current["flops"].append(line)
    for bit, chain in chains.items():
        if len(chain["flops"]) != chain["length"]:
            raise ChainError(f"{path}: chain {chain['index']} lists {len(chain['flops'])} flops "
                             f"for length {chain['length']}")
    return chains


def cell_kind(cell, blocks):
    if cell in blocks:
        return "block"
    if re.match(r"(BUF|HB)", cell):
        return "buffer"
    if cell.startswith(("INV", "CKINV")):
        return "inverter"
    if cell.startswith("SDF"):
        return "scan flop"
    return "logic"


class Netlist:
    def __init__(self, module, blocks):
        self.module = module
        self.blocks = blocks
        self.loads = {}
        self.drivers = {}
        for instance in module.instances:
            for pin, nets in instance.pins.items():
                for bit, net in enumerate(nets):
                    if self.is_output(instance, pin):
                        self.drivers[net] = (instance, pin, bit)
                    else:
                        self.loads.setdefault(net, []).append((instance, pin, bit))
        for target, source in module.assigns:
            self.loads.setdefault(source, []).append((None, target, 0))
            self.drivers[target] = (None, source, 0)

    def is_output(self, instance, pin):
        kind = cell_kind(instance.cell, self.blocks)
        if kind == "block":
            return self.blocks[instance.cell]["module"].directions.get(pin) == "output"
        return pin in ("Y", "QN", "Q", "GCLK", "H", "L", "CON", "SN")

    def follow(self, net, target):
        """Chain ends reached from a net through buffers and inverters, with the inversions on the way."""
        ends = []
        stack = [(net, 0)]
        seen = set()
        while stack:
            current, inversions = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            if current == target or (current.startswith("scan_out[") and "scan_out" in self.module.directions):
                ends.append(("port", current, inversions))
                continue
            for instance, pin, bit in self.loads.get(current, []):
                if instance is None:
                    stack.append((pin, inversions))
                    continue
                kind = cell_kind(instance.cell, self.blocks)
                if kind == "buffer" and pin == "A":
                    stack.append((instance.pins["Y"][0], inversions))
                elif kind == "inverter" and pin == "A":
                    stack.append((instance.pins["Y"][0], inversions + 1))
                elif kind == "scan flop" and pin == "SI":
                    ends.append(("flop", instance, inversions))
                elif kind == "block" and pin == "scan_in":
                    ends.append(("block", (instance, bit), inversions))
        return ends

    def source_port(self, net):
        """The input port behind a clock net, through buffers, inverters and clock gates."""
        for _ in range(1000):
            if self.module.directions.get(net.split("[")[0]) == "input":
                return net
            driver = self.drivers.get(net)
            if driver is None:
                return None
            instance, pin, bit = driver
            if instance is None:
                net = pin
            elif cell_kind(instance.cell, self.blocks) in ("buffer", "inverter"):
                net = instance.pins["A"][0]
            elif instance.cell.startswith("ICG"):
                net = instance.pins["CLK"][0]
            else:
                return None
        return None

    def trace(self, bit):
        """Walks the chain from scan_in[bit] to scan_out[bit]."""
        net = f"scan_in[{bit}]"
        target = f"scan_out[{bit}]"
        flops = []
        inversions = 0
        clocks = set()
        while True:
            ends = self.follow(net, target)
            if not ends:
                if not flops:
                    return None
                raise ChainError(f"scan_in[{bit}]: the chain stops after {len(flops)} flops at net {net}")
            if len(ends) > 1:
                names = [end[1] if end[0] == "port" else str(getattr(end[1], "name", end[1])) for end in ends]
                raise ChainError(f"scan_in[{bit}]: net {net} reaches {len(ends)} chain ends: {names[:4]}")
            kind, item, steps = ends[0]
            inversions += steps
            if kind == "port":
                if item != target:
                    raise ChainError(f"scan_in[{bit}]: the chain leaves at {item}")
                break
            if kind == "flop":
                flops.append(item.name)
                inversions += 1
                clocks.add(self.source_port(item.pins["CLK"][0]))
                net = item.pins["QN"][0]
            else:
                instance, inner = item
                block = self.blocks[instance.cell]
                if block["untraced"]:
                    raise UntracedBlock(instance.name)
                chain = block["chains"].get(inner)
                if chain is None:
                    raise ChainError(f"scan_in[{bit}]: {instance.name} has no chain on scan_in[{inner}]")
                flops.extend(f"{instance.name}/{name}" for name in chain["flops"])
                inversions += chain["inversions"]
                for clock in chain["clocks"]:
                    clocks.add(self.source_port(instance.pins[clock][0]) if clock else None)
                net = instance.pins["scan_out"][inner]
            if len(flops) > 100000:
                raise ChainError(f"scan_in[{bit}]: no end after {len(flops)} flops")
        return {"flops": flops, "inversions": inversions, "clocks": clocks}


def trace_level(module, blocks, chain_list):
    netlist = Netlist(module, blocks)
    traced = {}
    skipped = {}
    problems = []
    for bit in range(module.width("scan_in")):
        listed = chain_list.get(bit)
        try:
            chain = netlist.trace(bit)
        except UntracedBlock as block:
            skipped[bit] = str(block)
            continue
        except ChainError as error:
            problems.append(str(error))
            continue
        if chain is None:
            if listed is not None:
                problems.append(f"scan_in[{bit}]: chain {listed['index']} is listed but not connected")
            continue
        if listed is not None and chain["flops"] != listed["flops"]:
            first = next((k for k, (a, b) in enumerate(zip(chain["flops"], listed["flops"])) if a != b),
                         min(len(chain["flops"]), len(listed["flops"])))
            problems.append(f"scan_in[{bit}]: the netlist chain ({len(chain['flops'])} flops) differs from "
                            f"chain {listed['index']} of the list ({listed['length']} flops) at position {first}")
        chain["listed"] = listed
        traced[bit] = chain
    for bit, listed in chain_list.items():
        if bit >= module.width("scan_in"):
            problems.append(f"chain {listed['index']} names scan_in[{bit}], which the level lacks")
    return traced, skipped, problems


def load_block(text, blocks):
    name, _, files = text.partition("=")
    netlist_path, _, chains_path = files.partition(":")
    module = verilog_netlist.read(netlist_path)[name]
    block = {"module": module, "netlist": netlist_path, "chains": {}, "untraced": not chains_path}
    if chains_path:
        traced, skipped, problems = trace_level(module, {}, read_chain_list(chains_path))
        if problems:
            raise ChainError(f"block {name}: " + "; ".join(problems))
        block["chains"] = traced
    blocks[name] = block


def write_wrapper(path, module, width):
    lines = ["// Level under scan shift, its functional inputs tied low.",
             "module scan_level (",
             "  input  logic clk,",
             "  input  logic cfg_clk,",
             "  input  logic scan_en,",
             "  input  logic scan_mode,",
             f"  input  logic [{width - 1}:0] scan_in,",
             f"  output logic [{width - 1}:0] scan_out",
             ");",
             "",
             f"  {module.name} u_level ("]
    connections = []
    for port in module.ports:
        if port in SCAN_PORTS:
            connections.append(f"    .{port} ({port})")
        elif module.directions.get(port) == "input":
            connections.append(f"    .{port} ('0)")
        else:
            connections.append(f"    .{port} ()")
    lines.append(",\n".join(connections))
    lines += ["  );", "", "endmodule", ""]
    path.write_text("\n".join(lines))


def main():
    parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain of a placed level.")
    parser.add_argument("--level", required=True, help="top module of the netlist")
    parser.add_argument("--netlist", required=True, help="netlist written from the placed layout")
    parser.add_argument("--chains", required=True, help="chain list written by the stitching step")
    parser.add_argument("--block", action="append", default=[],
                        help="NAME=NETLIST[:CHAINS] of a hardened block; without a chain list its chains are not checked")
    parser.add_argument("--sources", required=True, help="cell and macro models and the bench, separated by spaces")
    parser.add_argument("--work", required=True, type=pathlib.Path)
    parser.add_argument("--simulate", required=True,
                        help="simulator command with {sources}, {width} and {table} in place")
    arguments = parser.parse_args()

    started = time.time()
    arguments.work.mkdir(parents=True, exist_ok=True)

    # TRACE
    blocks = {}
    try:
        for text in arguments.block:
            load_block(text, blocks)
        module = verilog_netlist.read(arguments.netlist)[arguments.level]
        chain_list = read_chain_list(arguments.chains)
    except (ChainError, KeyError, ValueError, OSError) as error:
        sys.exit(f"scan shift {arguments.level}: {error}")
    traced, skipped, problems = trace_level(module, blocks, chain_list)
    width = module.width("scan_in")
    for problem in problems:
        print(f"error: {problem}")

    # CHAIN TABLE
    table = []
    for bit in range(width):
        chain = traced.get(bit)
        if chain is None:
            table.append(0)
            continue
        clocks = chain["clocks"]
        if len(clocks) != 1 or next(iter(clocks)) not in SHIFT_CLOCKS:
            problems.append(f"scan_in[{bit}]: flops clocked from {sorted(map(str, chain['clocks']))}")
            print(f"error: {problems[-1]}")
            table.append(0)
            continue
        clock = next(iter(clocks))
        listed = chain["listed"]
        if listed is not None and listed["clock"] != clock:
            problems.append(f"scan_in[{bit}]: listed on {listed['clock']}, clocked from {clock}")
            print(f"error: {problems[-1]}")
        length = listed["length"] if listed is not None else len(chain["flops"])
        word = (1 << 31) | ((clock == "cfg_clk") << 17) | ((chain["inversions"] & 1) << 16) | length
        table.append(word)
        chain["clock"] = clock
        chain["length"] = length
    table_path = arguments.work / "chains.hex"
    table_path.write_text("".join(f"{word:08x}\n" for word in table))
    wrapper_path = arguments.work / "scan_level.sv"
    write_wrapper(wrapper_path, module, width)

    print(f"{arguments.level}: {len(traced)} chains traced on {width} ports, "
          f"{len(skipped)} behind blocks without a chain list, {len(problems)} problems")

    # SIMULATION
    sources = [str(path) for path in arguments.sources.split()]
    sources += [block["netlist"] for block in blocks.values()]
    sources += [arguments.netlist, str(wrapper_path)]
    command = arguments.simulate.format(sources=" ".join(sources), width=width, table=table_path)
    log_path = arguments.work / "simulation.log"
    with open(log_path, "w") as log:
        result = subprocess.run(shlex.split(command), stdout=log, stderr=subprocess.STDOUT)
    log_text = log_path.read_text()

    results = {}
    for match in RESULT_LINE.finditer(log_text):
        port, clock, length, compared, wrong, early = match.groups()
        results[int(port)] = (clock, int(length), int(compared), int(wrong), int(early))

    # REPORT
    failed = bool(problems) or result.returncode != 0 or "SCAN SHIFT PASS" not in log_text
    print(f"{'port':>5} {'clock':>8} {'length':>7} {'inverting':>10}  result")
    for bit in range(width):
        chain = traced.get(bit)
        if chain is None or "clock" not in chain:
            continue
        outcome = results.get(bit)
        if outcome is None:
            verdict = "no result"
            failed = True
        else:
            clock, length, compared, wrong, early = outcome
            if wrong or early or length != chain["length"]:
                verdict = f"FAIL ({wrong} of {compared} wrong, {early} known before filling)"
                failed = True
            else:
                verdict = f"pass ({compared} compared)"
        print(f"{bit:>5} {chain['clock']:>8} {chain['length']:>7} {'yes' if chain['inversions'] & 1 else 'no':>10}  {verdict}")
    for bit, instance in sorted(skipped.items()):
        print(f"{bit:>5} {'':>8} {'':>7} {'':>10}  not checked ({instance} has no chain list)")
    print(f"simulation log {log_path}, exit {result.returncode}, {time.time() - started:.1f} s")
    unchecked = f", {len(skipped)} ports not checked" if skipped else ""
    print(f"scan shift {arguments.level}: {'FAIL' if failed else 'PASS'}{unchecked}")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
