#!/usr/bin/env python3
"""Shift a random pattern through every scan chain of a valley_tm netlist.

Run with: python3 scripts/scan_shift.py NETLIST [OUT_DIR]

The kit's cell models are simulated in Icarus, with every flop output delayed
by 10 ps so that a zero-delay clock tree cannot race the data. The chains are
traced in the netlist first; each must return every bit it was given exactly
its own length later, inverted once per SDFH and once per inverter.
"""
import os
import re
import subprocess
import sys

FLAVOURS = ("R", "L", "SL")
MODEL_FILES = ("asap7sc7p5t_AO_RVT_TT_201020.v", "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
               "asap7sc7p5t_OA_RVT_TT_201020.v", "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
               "asap7sc7p5t_SEQ_RVT_TT_220101.v", "empty.v")
BENCH = "tb/scan_shift_tb.sv"
SRAM_MODELS = ("tb/models/fakeram_256x64.sv", "tb/models/fakeram_256x128.sv")


def fail(message):
    print(f"scan_shift: {message}")
    print("SCAN SHIFT FAIL")
    sys.exit(1)


def write_cell_models(path):
    """The kit ships RVT models only; the other flavours share their function."""
    stdcell = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/verilog/stdcell")
    primitives = {}
    modules = {}
    for name in MODEL_FILES:
        text = open(os.path.join(stdcell, name)).read()
        for match in re.finditer(r"^primitive\s+(\w+).*?^endprimitive", text, re.MULTILINE | re.DOTALL):
            primitives.setdefault(match.group(1), match.group(0))
        for match in re.finditer(r"^module\s+(\w+)_ASAP7_75t_R\b.*?^endmodule", text, re.MULTILINE | re.DOTALL):
            modules.setdefault(match.group(1), match.group(0))
    if not modules:
        fail(f"no cell models under {stdcell}")
    with open(path, "w") as out:
        out.write("`timescale 1ns/1ps\n")
        out.write("\n".join(primitives.values()) + "\n")
        for cell, body in sorted(modules.items()):
            if re.match(r"(DFF|SDF)", cell):
                body = re.sub(r"\bbuf \((QN?), ", r"buf #0.01 (\1, ", body)
            for flavour in FLAVOURS:
                out.write(body.replace(f"{cell}_ASAP7_75t_R", f"{cell}_ASAP7_75t_{flavour}", 1) + "\n")


def read_netlist(path):
    """Instances as (master, {pin: net}), and net aliases from assign statements."""
    text = open(path).read()
    instances = []
    pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((\s*\..*?)\);", re.MULTILINE | re.DOTALL)
    for match in pattern.finditer(text):
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\(\s*(\\\S+|[\w$]+(?:\[\d+\])?)\s*\)", match.group(3)):
            pins[pin] = net.lstrip("\\")
        instances.append((match.group(1), match.group(2).lstrip("\\"), pins))
    aliases = {}
    for left, right in re.findall(r"^\s*assign\s+(\\\S+|[\w$]+(?:\[\d+\])?)\s*=\s*(\\\S+|[\w$]+(?:\[\d+\])?)\s*;", text, re.MULTILINE):
        aliases.setdefault(right.lstrip("\\"), []).append(left.lstrip("\\"))
    return instances, aliases


def chain_count(netlist, bench):
    """Chains of the netlist, which the bench must drive one for one."""
    ports = re.search(r"^\s*input\s*\[(\d+):0\]\s*scan_in\s*;", open(netlist).read(), re.MULTILINE)
    if not ports:
        fail(f"{netlist} has no scan_in bus")
    chains = int(ports.group(1)) + 1
    driven = re.search(r"localparam int CHAINS = (\d+);", open(bench).read())
    if not driven or int(driven.group(1)) != chains:
        fail(f"{bench} drives {driven.group(1) if driven else 'no'} chains, the netlist has {chains}")
    return chains


def trace_chains(instances, aliases, count):
    loads = {}
    for master, name, pins in instances:
        for pin, net in pins.items():
            loads.setdefault(net, []).append((master, name, pin, pins))

    def followers(net, inversions):
        found = []
        for alias in aliases.get(net, []):
            found += followers(alias, inversions)
        for master, name, pin, pins in loads.get(net, []):
            if pin == "SI" and master.startswith("SDFH"):
                found.append((name, pins["QN"] if "QN" in pins else None, inversions))
            elif pin == "A" and re.match(r"(BUF|HB|INV)", master) and "Y" in pins:
                found += followers(pins["Y"], inversions + master.startswith("INV"))
        return found

    def reaches(net, port, inversions):
        if net == port:
            return inversions
        for alias in aliases.get(net, []):
            found = reaches(alias, port, inversions)
            if found is not None:
                return found
        for master, name, pin, pins in loads.get(net, []):
            if pin == "A" and re.match(r"(BUF|HB|INV)", master) and "Y" in pins:
                found = reaches(pins["Y"], port, inversions + master.startswith("INV"))
                if found is not None:
                    return found
        return None

    chains = []
    seen = set()
    for chain in range(count):
        net, length, inversions = f"scan_in[{chain}]", 0, 0
        while True:
            following = followers(net, 0)
            if not following:
                tail = reaches(net, f"scan_out[{chain}]", 0)
                if tail is None:
                    fail(f"chain {chain} stops after {length} flops")
                inversions += tail
                break
            if len(following) != 1:
                fail(f"chain {chain} branches after {length} flops")
            name, net, step = following[0]
            if name in seen or net is None:
                fail(f"chain {chain} loops or ends at {name}")
            seen.add(name)
            length += 1
            inversions += step + 1
        chains.append((length, inversions % 2))
    flops = sum(1 for master, _, _ in instances if master.startswith("SDFH"))
    if len(seen) != flops:
        fail(f"{flops - len(seen)} of {flops} scan flops are in no chain")
    return chains


def main():
    if len(sys.argv) < 2:
        fail("usage: scan_shift.py NETLIST [OUT_DIR]")
    netlist = sys.argv[1]
    out = sys.argv[2] if len(sys.argv) > 2 else "build/backend/scan_shift"
    if not os.path.isfile(netlist):
        fail(f"no netlist {netlist}")
    os.makedirs(out, exist_ok=True)

    count = chain_count(netlist, BENCH)
    chains = trace_chains(*read_netlist(netlist), count)
    print(f"scan_shift: {len(chains)} chains traced, {sum(length for length, _ in chains)} flops, longest {max(length for length, _ in chains)}")

    models = os.path.join(out, "cells.v")
    write_cell_models(models)
    binary = os.path.join(out, "scan_shift.vvp")
    compile_run = subprocess.run(["iverilog", "-g2012", "-o", binary, "-s", "scan_shift_tb",
                                  BENCH, netlist, models, *SRAM_MODELS],
                                 capture_output=True, text=True)
    if compile_run.returncode != 0:
        print(compile_run.stdout + compile_run.stderr)
        fail("the netlist does not compile")

    cycles = max(length for length, _ in chains) + 200
    log = os.path.join(out, "scan_shift.log")
    with open(log, "w") as output:
        run = subprocess.run(["vvp", "-n", binary, f"+cycles={cycles}"], stdout=output, stderr=subprocess.STDOUT,
                             timeout=3600)
    lines = open(log).read().splitlines()
    if run.returncode != 0 or "shift done" not in lines:
        fail(f"the simulation did not finish, see {log}")

    shown, applied = [], []
    for line in lines:
        match = re.match(r"shift (\d+) (\S+) (\S+)$", line)
        if match:
            shown.append(match.group(2).zfill(count))
            applied.append(match.group(3).zfill(count))

    # one character a chain, so that an unknown bit of one chain does not hide
    # the others
    def bit(word, chain):
        digit = word[len(word) - 1 - chain]
        if digit not in "01":
            return None
        return int(digit)

    failed = 0
    for chain, (length, inversions) in enumerate(chains):
        compared = mismatches = 0
        for cycle in range(length, len(shown)):
            given = bit(applied[cycle - length], chain)
            returned = bit(shown[cycle], chain)
            compared += 1
            if returned is None or returned != given ^ inversions:
                mismatches += 1
        verdict = "shifts" if compared >= 100 and mismatches == 0 else "FAILS"
        print(f"chain {chain:2d}: {length:4d} flops, {'inverting' if inversions else 'upright'}, "
              f"{compared} bits compared, {mismatches} wrong: {verdict}")
        failed += verdict != "shifts"

    if failed:
        fail(f"{failed} of {count} chains do not shift end to end")
    print("SCAN SHIFT PASS")


if __name__ == "__main__":
    main()
