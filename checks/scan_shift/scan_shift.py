import argparse
import os
import random
import re
import shutil
import subprocess
import sys
import time

from netlist import Design, NetlistError, copy_netlists, read_models, read_netlists

SCAN_FLOP = re.compile(r"SDFHx\d_ASAP7_75t_(L|R|SL)$")
BUFFER = re.compile(r"(BUFx|HB\dx)")
INVERTER = re.compile(r"(INVx|CKINV)")
GATE_PARITY = {"AND": 0, "OR": 0, "NAND": 1, "NOR": 1}
CLOCKS = ("clk", "ring_clk")
HELD_HIGH = ("test_mode", "scan_en", "rst_n", "ring_rst_n")
EXTRA_BITS = 64


class CheckFailure(Exception):
    pass


class RunError(Exception):
    pass


def gate_kind(master):
    match = re.match(r"(NAND|NOR|AND|OR)\d", master)
    return match.group(1) if match else None


def leads_to_chain(design, net, gates_left=4):
    """true where buffers, inverters and a few gates lead back to a scan flop output or a scan input"""
    for _ in range(256):
        source = design.driver.get(net)
        if source is None:
            return False
        if source[0] == "port":
            return source[1].startswith("scan_in[")
        master, _, pins = design.cells[source[0]]
        if SCAN_FLOP.match(master):
            return source[1] == "QN"
        # the partition's outputs pass the clamp and then the test-mode gate
        if gate_kind(master) and gates_left > 0:
            inputs = [pins[name][1] for name in sorted(pins) if pins[name][0] == "input"]
            return any(leads_to_chain(design, input_net, gates_left - 1) for input_net in inputs)
        if not (BUFFER.match(master) or INVERTER.match(master)):
            return False
        net = pins["A"][1]
    return False


def trace_chain(design, chain):
    """the chain from scan_out back to scan_in: flops in shift order, inversions and gates passed"""
    net = design.net(f"scan_out[{chain}]")
    flops, gates, parity, seen = [], [], 0, set()
    for _ in range(2 * len(design.cells)):
        source = design.driver.get(net)
        if source is None:
            raise CheckFailure(f"chain {chain}: net {net} has no driver after {len(flops)} flops")
        if source[0] == "port":
            if source[1] != f"scan_in[{chain}]":
                raise CheckFailure(f"chain {chain}: starts at port {source[1]}")
            flops.reverse()
            gates.reverse()
            return flops, parity, gates
        index, pin = source
        master, path, pins = design.cells[index]
        if SCAN_FLOP.match(master) and pin == "QN":
            if index in seen:
                raise CheckFailure(f"chain {chain}: loops at {path}")
            seen.add(index)
            flops.append(index)
            parity ^= 1
            net = pins["SI"][1]
        elif BUFFER.match(master) or INVERTER.match(master):
            parity ^= 1 if INVERTER.match(master) else 0
            net = pins["A"][1]
        elif gate_kind(master):
            inputs = [pins[name][1] for name in sorted(pins) if pins[name][0] == "input"]
            # an input reached through buffers alone wins over one reached through further gates
            leads = [input_net for input_net in inputs if leads_to_chain(design, input_net, 0)]
            if not leads:
                leads = [input_net for input_net in inputs if leads_to_chain(design, input_net)]
            if len(leads) != 1:
                raise CheckFailure(f"chain {chain}: {len(leads)} of the inputs of {master} {path} lead to a chain")
            gates.append(f"{master} {path}")
            parity ^= GATE_PARITY[gate_kind(master)]
            net = leads[0]
        else:
            raise CheckFailure(f"chain {chain}: {master} {path} pin {pin} stops the trace")
    raise CheckFailure(f"chain {chain}: the trace does not end")


def verilog_name(name):
    if name.startswith("\\"):
        return name + " "
    return name if re.match(r"[A-Za-z_][A-Za-z0-9_$]*$", name) else f"\\{name} "


def write_bench(path, module, chains, seed):
    generator = random.Random(seed)
    inputs, outputs = [], []
    for port in module.ports:
        span = module.ranges.get(port)
        width = f"[{span[0]}:{span[1]}] " if span else ""
        (inputs if module.directions[port] == "input" else outputs).append((port, width))
    lines = ["module scan_shift_bench;", ""]
    for port, width in inputs:
        value = "1'b1" if port in HELD_HIGH else "0"
        lines.append(f"  reg {width}{verilog_name(port)} = {value};")
    for port, width in outputs:
        lines.append(f"  wire {width}{verilog_name(port)};")
    lines.append("")
    connections = ",\n".join(f"    .{port}({verilog_name(port)})" for port in module.ports)
    lines += [f"  {module.name} dut (", connections, "  );", ""]

    # one pattern a chain, a little longer than the chain
    cycles = 0
    for chain, (length, parity) in chains.items():
        bits = length + EXTRA_BITS
        pattern = "".join(generator.choice("01") for _ in range(bits))
        lines.append(f"  localparam [{bits - 1}:0] pattern_{chain} = {bits}'b{pattern[::-1]};")
        cycles = max(cycles, bits + length)
    lines += ["", "  integer cycle;", "  integer position;"]
    for chain in chains:
        lines.append(f"  integer compared_{chain} = 0, mismatches_{chain} = 0, unknowns_{chain} = 0;")
    clocks = [clock for clock, _ in inputs if clock in CLOCKS]

    lines += ["", "  initial begin", f"    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin"]
    for chain, (length, parity) in chains.items():
        bits = length + EXTRA_BITS
        lines.append(f"      scan_in[{chain}] = cycle < {bits} ? pattern_{chain}[cycle] : 1'b0;")
    lines.append("      #5;")
    lines += [f"      {clock} = 1'b1;" for clock in clocks]
    lines.append("      #5;")
    lines += [f"      {clock} = 1'b0;" for clock in clocks]

    # scan_out shows after each rising edge the bit that entered length - 1 edges before
    for chain, (length, parity) in chains.items():
        bits = length + EXTRA_BITS
        lines += [
            f"      position = cycle - {length - 1};",
            f"      if (position >= 0 && position < {bits}) begin",
            f"        compared_{chain} = compared_{chain} + 1;",
            f"        if (scan_out[{chain}] !== 1'b0 && scan_out[{chain}] !== 1'b1)",
            f"          unknowns_{chain} = unknowns_{chain} + 1;",
            f"        else if (scan_out[{chain}] !== (pattern_{chain}[position] ^ 1'b{parity}))",
            f"          mismatches_{chain} = mismatches_{chain} + 1;",
            "      end",
        ]
    lines.append("    end")
    for chain, (length, parity) in chains.items():
        lines.append(f'    $display("CHAIN {chain} length {length} inversion {parity} compared %0d '
                     f'mismatches %0d unknowns %0d", compared_{chain}, mismatches_{chain}, unknowns_{chain});')
    lines += [f'    $display("CYCLES {cycles}");', "    $finish;", "  end", "", "endmodule"]
    with open(path, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    return cycles


def run(command, log, limit):
    with open(log, "w") as stream:
        try:
            result = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, timeout=limit)
        except subprocess.TimeoutExpired:
            raise RunError(f"{command[0]} ran past {limit} s, log in {log}")
    if result.returncode != 0:
        raise RunError(f"{command[0]} exited with {result.returncode}, log in {log}")
    with open(log) as stream:
        for line in stream:
            if re.search(r"\b(warning|error|sorry)\b", line, re.I):
                raise RunError(f"{command[0]}: {line.strip()}")


def make_fault(copies, fault, design, flops):
    """one fault on the middle flop of a chain, in the copy of the netlist that holds it"""
    master, path, pins = design.cells[flops[len(flops) // 2]]
    pin = {"cut_si": "SI", "stuck_se": "SE"}[fault]
    netlist_path, name = copies[0], path
    if path.startswith("u_pf/") and len(copies) > 1:
        netlist_path, name = copies[1], path[len("u_pf/"):]
    with open(netlist_path) as stream:
        text = stream.read()
    head = f" {master} {verilog_name(name)}"
    start = text.find(head + " (")
    if start < 0:
        start = text.find(head + "(")
    if start < 0:
        raise RunError(f"fault: {path} not found in {netlist_path}")
    end = text.find(";", start)
    statement = text[start:end]
    changed = re.sub(r"\." + pin + r"\((?:\\\S+ |[^()]*)\)", f".{pin}(1'b0)", statement, count=1)
    if changed == statement:
        raise RunError(f"fault: pin {pin} of {path} not found")
    with open(netlist_path, "w") as stream:
        stream.write(text[:start] + changed + text[end:])


def check_level(level, netlists, arguments, fault=None):
    started = time.time()
    folder = os.path.join(arguments.out, level if fault is None else f"fault_{level}_{fault[0]}_{fault[1]}")
    shutil.rmtree(folder, ignore_errors=True)
    os.makedirs(folder)

    copies = copy_netlists(netlists, folder)
    models = read_models(arguments.models)
    design = Design(read_netlists(copies), models, level)
    if fault is not None:
        kind, chain = fault
        make_fault(copies, kind, design, trace_chain(design, chain)[0])
        design = Design(read_netlists(copies), models, level)

    # chains by structure
    count = len(design.top.port_bits("scan_in"))
    chains, report = {}, []
    for chain in range(count):
        flops, parity, gates = trace_chain(design, chain)
        chains[chain] = (len(flops), parity)
        report.append(f"chain {chain}: {len(flops)} flops, inversion {parity}, first "
                      f"{design.cells[flops[0]][1]}, last {design.cells[flops[-1]][1]}")
        report += [f"  through {gate}" for gate in gates]
        report += [f"  {design.cells[flop][1]}" for flop in flops]
    scan_flops = sum(1 for master, _, _ in design.cells if SCAN_FLOP.match(master))
    chained = sum(length for length, _ in chains.values())
    others = sorted(f"{master} {path}" for master, path, _ in design.cells
                    if re.match(r"(DFF|SDF|DHL|DLL)", master) and not SCAN_FLOP.match(master))
    report += [f"not scanned: {other}" for other in others]
    with open(os.path.join(folder, "chains.txt"), "w") as stream:
        stream.write("\n".join(report) + "\n")
    if chained != scan_flops:
        raise CheckFailure(f"{scan_flops - chained} of {scan_flops} scan flops are on no chain")

    # shift simulation
    bench = os.path.join(folder, "bench.v")
    cycles = write_bench(bench, design.top, chains, arguments.seed)
    image = os.path.join(folder, "bench.vvp")
    run(["iverilog", "-g2005-sv", "-o", image, "-s", "scan_shift_bench", bench, *copies, *arguments.models],
        os.path.join(folder, "compile.log"), arguments.limit)
    log = os.path.join(folder, "simulation.log")
    run(["vvp", "-n", image], log, arguments.limit)
    results = {}
    with open(log) as stream:
        for line in stream:
            match = re.match(r"CHAIN (\d+) length (\d+) inversion (\d) compared (\d+) mismatches (\d+) unknowns (\d+)", line)
            if match:
                results[int(match.group(1))] = [int(value) for value in match.group(2, 4, 5, 6)]
    if sorted(results) != sorted(chains):
        raise RunError(f"simulation reported chains {sorted(results)}, log in {log}")
    failed = []
    for chain, (length, compared, mismatches, unknowns) in sorted(results.items()):
        if compared != length + EXTRA_BITS or mismatches or unknowns:
            failed.append(f"chain {chain} compared {compared} mismatches {mismatches} unknowns {unknowns}")
    lengths = [length for length, _ in chains.values()]
    resized = sorted({master for master, _, _ in design.cells if SCAN_FLOP.match(master) and "x1_" not in master})
    figures = (f"{level} {count} chains of {min(lengths)} to {max(lengths)} flops ({chained} in all"
               f"{', some sized up to ' + ' '.join(resized) if resized else ''}), "
               f"{cycles} shift cycles, {time.time() - started:.0f} s")
    if failed:
        raise CheckFailure(f"{figures}: {'; '.join(failed)}")
    return figures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--models", nargs="+", required=True)
    parser.add_argument("--level", action="append", required=True, help="LEVEL=NETLIST[,NETLIST]")
    parser.add_argument("--fault", action="append", default=[], help="LEVEL:KIND:CHAIN, run instead of the check")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--limit", type=int, default=3600)
    arguments = parser.parse_args()
    levels = {}
    for spec in arguments.level:
        level, _, files = spec.partition("=")
        levels[level] = files.split(",")

    # each fault must fail the check on its own chain, and not for want of a run
    if arguments.fault:
        caught, missed = [], []
        for spec in arguments.fault:
            level, kind, chain = spec.split(":")
            name = f"{level} {kind} on chain {chain}"
            try:
                check_level(level, levels[level], arguments, (kind, int(chain)))
                missed.append(f"{name} passed")
            except CheckFailure as error:
                if re.search(rf"\bchain {chain}\b", str(error)):
                    caught.append(f"{name} ({str(error).split(': ')[-1]})")
                else:
                    missed.append(f"{name} failed elsewhere: {error}")
            except (RunError, NetlistError, OSError, KeyError) as error:
                missed.append(f"{name} did not run: {error}")
        if missed:
            print(f"check-scan-fault FAIL: {'; '.join(missed)}; caught {len(caught)}")
            return 1
        print(f"check-scan-fault PASS: {len(caught)} faults caught: {'; '.join(caught)}")
        return 0

    passed, failed, broken = [], [], []
    for level, files in levels.items():
        try:
            passed.append(check_level(level, files, arguments))
        except CheckFailure as error:
            failed.append(f"{level}: {error}")
        except (RunError, NetlistError, OSError) as error:
            broken.append(f"{level} did not run: {error}")
    if failed or broken:
        print("check-scan FAIL: " + "; ".join(broken + failed + passed))
        return 2 if broken else 1
    print("check-scan PASS: " + "; ".join(passed))
    return 0


if __name__ == "__main__":
    sys.exit(main())
