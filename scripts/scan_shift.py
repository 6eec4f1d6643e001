#!/usr/bin/env python3
import argparse
import json
import os
import random
import re
import shutil
import subprocess
import sys
from collections import defaultdict

REPO = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
SCRIPTS = os.path.join(REPO, "scripts")
PARTITION = "xcorr_corr"
TOP = "xcorr_top"
PARTITIONS = 4
THREADS = 3

# the shortest stretch of a trace that counts as a match
WINDOW = 256

REGISTER = re.compile(r"^sky130_fd_sc_hd__(s|e|se)?df")
BUFFER = re.compile(r"^sky130_fd_sc_hd__(buf|clkbuf|bufbuf|clkdlybuf4s\d+|dlygate4sd\d|dlymetal6s\ds)_\d+$")
INVERTER = re.compile(r"^sky130_fd_sc_hd__(inv|clkinv|clkinvlp|bufinv)_\d+$")
CLOCK_GATE = re.compile(r"^sky130_fd_sc_hd__s?dlclkp_\d+$")


class ScanError(Exception):
    pass


def run(command, log, cwd=None, timeout=1200, env=None):
    try:
        with open(log, "w") as handle:
            result = subprocess.run(command, cwd=cwd, stdout=handle, stderr=subprocess.STDOUT,
                                    timeout=timeout, env=env)
    except FileNotFoundError:
        raise ScanError(f"{command[0]} not found")
    except subprocess.TimeoutExpired:
        raise ScanError(f"{command[0]} timed out after {timeout} s, log in {log}")
    if result.returncode != 0:
        with open(log) as handle:
            tail = [line.rstrip() for line in handle if "error" in line.lower()][:10]
        for line in tail:
            print("  " + line)
        raise ScanError(f"{command[0]} exited with {result.returncode}, log in {log}")


def netlist(source, name, work):
    if not os.path.isfile(source):
        raise ScanError(f"no file {source}")
    if source.endswith(".v"):
        return source
    if not source.endswith(".odb"):
        raise ScanError(f"{source} is neither a database (.odb) nor a netlist (.v)")
    output = os.path.join(work, name + ".v")
    if os.path.exists(output):
        os.remove(output)
    env = dict(os.environ, SCAN_DB=os.path.abspath(source), SCAN_NETLIST=output)
    run(["openroad", "-no_init", "-no_splash", "-threads", "1", "-exit", os.path.join(SCRIPTS, "scan_shift.tcl")],
        os.path.join(work, name + "_netlist.log"), env=env, timeout=600)
    if not os.path.isfile(output):
        raise ScanError(f"openroad wrote no netlist from {source}")
    return output


class Netlist:
    def __init__(self, path, module, work):
        output = os.path.join(work, module + ".json")
        run(["yosys", "-q", "-p", f"read_verilog {path}; write_json {output}"],
            os.path.join(work, module + "_json.log"), timeout=600)
        with open(output) as handle:
            modules = json.load(handle)["modules"]
        if module not in modules:
            raise ScanError(f"no module {module} in {path}")
        self.path = path
        self.ports = modules[module]["ports"]
        self.cells = modules[module]["cells"]
        self.loads = defaultdict(list)
        for name, cell in self.cells.items():
            for pin, bits in cell["connections"].items():
                for bit in bits:
                    if isinstance(bit, int):
                        self.loads[bit].append((name, pin))
        self.registers = {name for name, cell in self.cells.items() if REGISTER.match(cell["type"])}

    def port(self, name, index=0):
        if name not in self.ports:
            raise ScanError(f"no port {name} in {self.path}")
        return self.ports[name]["bits"][index]

    def output(self, cell, pin):
        bits = self.cells[cell]["connections"].get(pin, [])
        return bits[0] if bits and isinstance(bits[0], int) else None

    # cells reached from a net through buffers, inverters and clock gates,
    # and the nets on the way
    def fanout(self, bit):
        found = []
        stack = [bit]
        seen = set()
        while stack:
            net = stack.pop()
            if net is None or net in seen:
                continue
            seen.add(net)
            for name, pin in self.loads.get(net, ()):
                kind = self.cells[name]["type"]
                if pin == "A" and BUFFER.match(kind):
                    stack.append(self.output(name, "X"))
                elif pin == "A" and INVERTER.match(kind):
                    stack.append(self.output(name, "Y"))
                elif pin == "CLK" and CLOCK_GATE.match(kind):
                    stack.append(self.output(name, "GCLK"))
                else:
                    found.append((name, pin))
        return found, seen

    def clocked(self, clock):
        registers = set()
        partitions = set()
        for name, pin in self.fanout(self.port(clock))[0]:
            if name in self.registers and pin in ("CLK", "CLK_N"):
                registers.add(name)
            elif self.cells[name]["type"] == PARTITION:
                partitions.add(name)
        return registers, partitions


def domains(design, clocks):
    counted = set()
    result = {}
    for clock in clocks:
        registers, partitions = design.clocked(clock)
        both = registers & counted
        if both:
            raise ScanError(f"{len(both)} registers of {design.path} are clocked from more than one port,"
                            f" for example {sorted(both)[0]}")
        result[clock] = (registers, partitions)
        counted |= registers
    missing = design.registers - counted
    if missing:
        example = sorted(missing)[0]
        raise ScanError(f"{len(missing)} registers of {design.path} are clocked from no port of"
                        f" {', '.join(clocks)}, for example {example}")
    return result


def cell_models(work):
    liberty = os.path.join(os.environ.get("PDK_ROOT", "/nonexistent"), "sky130A", "libs.ref", "sky130_fd_sc_hd",
                           "lib", "sky130_fd_sc_hd__tt_025C_1v80.lib")
    if not os.path.isfile(liberty):
        raise ScanError(f"no Liberty file {liberty}")
    output = os.path.join(work, "cells.v")

    # The clock gates have no function in the Liberty file, so they are
    # left out here and modelled in scan_shift_clkgate.v.
    run(["yosys", "-q", "-p", f"read_liberty -ignore_miss_func {liberty}; write_verilog -noattr {output}"],
        os.path.join(work, "cells.log"), timeout=300)
    return output


def simulate(work, sources, chains, cycles, top):
    seed = random.Random(4177)
    first = [[seed.randint(0, 1) for _ in range(chains)] for _ in range(cycles // 2)]
    pattern = first + [[1 - value for value in word] for word in first]
    with open(os.path.join(work, "pattern.mem"), "w") as handle:
        for word in pattern:
            handle.write("".join(str(value) for value in reversed(word)) + "\n")

    objects = os.path.join(work, "obj")
    shutil.rmtree(objects, ignore_errors=True)
    trace = os.path.join(work, "trace.txt")
    if os.path.exists(trace):
        os.remove(trace)
    command = ["verilator", "--binary", "--timing", "-j", str(THREADS), "--top-module", "scan_shift_tb",
               "--timescale", "1ns/1ps",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", f"-GCYCLES={len(pattern)}", "--Mdir", objects]
    if top:
        command.append("-DSCAN_SHIFT_TOP")
    run(command + sources + [os.path.join(SCRIPTS, "scan_shift_tb.sv")], os.path.join(work, "build.log"))
    run([os.path.join(objects, "Vscan_shift_tb")], os.path.join(work, "run.log"), cwd=work, timeout=600)

    with open(trace) as handle:
        words = [line.split() for line in handle if line.strip()]
    if len(words) != len(pattern) or any(len(word) != 3 or len(word[2]) != chains for word in words):
        raise ScanError(f"the trace {trace} holds {len(words)} of {len(pattern)} cycles or is malformed")

    # each chain is read only in the cycles in which its clock shifts
    measured = []
    for chain in range(chains):
        column = chains - 1 - chain
        shifting = [word for word in words if word[2][column] == "1"]
        sent = "".join(word[0][column] for word in shifting)
        received = "".join(word[1][column] for word in shifting)
        measured.append(delay(sent, received))
    return measured


# the smallest delay at which scan_out repeats scan_in, or repeats it inverted
def delay(sent, received):
    inverted = sent.translate(str.maketrans("01", "10"))
    count = len(sent)
    for shift in range(count - WINDOW + 1):
        if received[shift:] == sent[:count - shift]:
            return str(shift)
    for shift in range(count - WINDOW + 1):
        if received[shift:] == inverted[:count - shift]:
            return f"{shift} inverted"
    return "none"


def main():
    parser = argparse.ArgumentParser(description="scan shift simulation through every chain")
    parser.add_argument("design", choices=[PARTITION, TOP])
    parser.add_argument("source", help="database (.odb) or netlist (.v) of the design")
    parser.add_argument("partition", nargs="?", help="the partition's database or netlist, for the top")
    parser.add_argument("--work", default=None)
    args = parser.parse_args()
    work = os.path.abspath(args.work or os.path.join(REPO, "build", "scan", args.design))
    os.makedirs(work, exist_ok=True)

    if args.design == TOP and not args.partition:
        raise ScanError("the top needs the partition's database or netlist as well")
    partition = Netlist(netlist(args.partition or args.source, PARTITION, work), PARTITION, work)
    partition_length = len(domains(partition, ["clk_core"])["clk_core"][0])
    sources = [cell_models(work), os.path.join(SCRIPTS, "scan_shift_clkgate.v"), partition.path]

    if args.design == PARTITION:
        chains = [(f"{PARTITION} scan_in to scan_out", partition_length)]
    else:
        top = Netlist(netlist(args.source, TOP, work), TOP, work)
        found = domains(top, ["clk_core", "clk_reg"])
        instances = sorted(found["clk_core"][1])
        expected = [f"u_corr{index}" for index in range(PARTITIONS)]
        if instances != expected:
            raise ScanError(f"clk_core reaches partitions {', '.join(instances) or 'none'}, not {', '.join(expected)}")

        # chain p enters and leaves partition p
        for index, instance in enumerate(expected):
            enters = (instance, "scan_in") in top.fanout(top.port("scan_in", index))[0]
            leaves = top.port("scan_out", index) in top.fanout(top.output(instance, "scan_out"))[1]
            if not enters or not leaves:
                raise ScanError(f"scan_in[{index}] and scan_out[{index}] do not connect through {instance}")
        chains = [(f"{TOP} chain {index} through {instance}", partition_length)
                  for index, instance in enumerate(expected)]
        chains.append((f"{TOP} chain 4 clk_core", len(found["clk_core"][0])))
        chains.append((f"{TOP} chain 5 clk_reg", len(found["clk_reg"][0])))
        sources += [os.path.join(SCRIPTS, "scan_shift_sram.v"), top.path]

    longest = max(length for _, length in chains)
    cycles = 2 * (2 * longest + WINDOW)
    measured = simulate(work, sources, len(chains), cycles, args.design == TOP)

    width = max(len(name) for name, _ in chains)
    print(f"{'chain':<{width}}  {'expected':>8}  {'measured':>8}  result")
    failed = 0
    for (name, length), length_measured in zip(chains, measured):
        result = "PASS" if length_measured == str(length) else "FAIL"
        failed += result == "FAIL"
        print(f"{name:<{width}}  {length:>8}  {length_measured:>8}  {result}")
    print(f"{cycles} shift cycles, the partition netlist {partition.path}")
    if failed:
        raise ScanError(f"{failed} of {len(chains)} chains do not shift through their registers")
    print(f"scan_shift {args.design}: PASS")


if __name__ == "__main__":
    try:
        main()
    except ScanError as error:
        print(f"scan_shift: FAIL, {error}")
        sys.exit(1)
