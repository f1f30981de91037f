#!/usr/bin/env python3
import argparse
import os
import re
import shlex
import subprocess
import sys
from collections import defaultdict

CHAINS = 8
SCAN_FLOP = re.compile(r"^SDFH")
SPARE_FLOP = re.compile(r"^spare_\d+_flop$")
SPARE_TIE = re.compile(r"^spare_\d+_lo$")
REPEATER = re.compile(r"^((CK)?(BUF|INV)|HB)")
INVERTER = re.compile(r"^(CK)?INV")
CELL_MODELS = ["tb/cells/ICGx1_ASAP7_75t_R.v"]
MACRO_MODELS = ["tb/macros/fakeram7_64x28.v", "tb/macros/fakeram_256x64.v"]
LIBERTY_GROUPS = ["AO", "INVBUF", "OA", "SEQ", "SIMPLE"]
TIME_LIMIT = 1800


class CheckError(Exception):
    pass


def net_name(text):
    text = text.strip()
    return text[1:] if text.startswith("\\") else text


def read_netlist(path):
    if not os.path.isfile(path):
        raise CheckError(f"{path}: no such file")
    with open(path) as netlist:
        text = netlist.read()
    if not re.search(r"^endmodule", text, re.M):
        raise CheckError(f"{path}: no endmodule, the netlist is cut short")
    body = text[text.index(";") + 1:text.rindex("endmodule")]
    instances = {}
    loads = defaultdict(list)
    for statement in re.split(r";\s*\n", body):
        statement = statement.strip()
        if not statement or re.match(r"(input|output|inout|wire)\b", statement):
            continue
        match = re.match(r"(\w+)\s+(\\\S+|\w+)\s*\((.*)\)$", statement, re.S)
        if not match:
            raise CheckError(f"{path}: unreadable statement: {statement[:80]}")
        master, name, connections = match.group(1), net_name(match.group(2)), match.group(3)
        pins = {pin: net_name(net) for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", connections)}
        instances[name] = (master, pins)
        for pin, net in pins.items():
            loads[net].append((name, pin))
    if not instances:
        raise CheckError(f"{path}: no cell instance")
    return instances, loads


def stitched_lengths(flops):
    return [flops // CHAINS + (1 if chain < flops % CHAINS else 0) for chain in range(CHAINS)]


def trace(chain, instances, loads):
    """Scan flops of one chain in order, and whether scan_out is inverted."""
    net, inverted, order, seen = f"scan_in[{chain}]", 0, [], set()
    while True:
        # Follow buffers and inverters to the next scan input or to scan_out.
        pending, found = [(net, inverted)], []
        while pending:
            wire, parity = pending.pop()
            if wire == f"scan_out[{chain}]":
                found.append(("port", None, parity))
            for inst, pin in loads[wire]:
                master, pins = instances[inst]
                if SCAN_FLOP.match(master) and pin == "SI":
                    found.append(("flop", inst, parity))
                elif REPEATER.match(master) and pin == "A" and "Y" in pins:
                    pending.append((pins["Y"], parity ^ bool(INVERTER.match(master))))
        if not found:
            raise CheckError(f"chain {chain} ends after {len(order)} flops at net {net}, which reaches no scan input "
                             f"and not scan_out[{chain}]")
        if len(found) > 1:
            raise CheckError(f"chain {chain} branches after {len(order)} flops at net {net}")
        kind, inst, parity = found[0]
        if kind == "port":
            return order, parity
        if inst in seen:
            raise CheckError(f"chain {chain} loops at {inst}")
        seen.add(inst)
        order.append(inst)
        # The scan flops have only QN.
        net, inverted = instances[inst][1].get("QN"), parity ^ 1
        if net is None:
            raise CheckError(f"{inst} has no QN net")


def run(command, log_path, cwd=None):
    with open(log_path, "w") as log:
        try:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, cwd=cwd, timeout=TIME_LIMIT)
        except FileNotFoundError:
            raise CheckError(f"{command[0]}: not found")
        except subprocess.TimeoutExpired:
            raise CheckError(f"{command[0]} ran out of its {TIME_LIMIT} s")
    return result.returncode


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--out", required=True, help="build folder of this run")
    parser.add_argument("--simulator", required=True,
                        help="command that compiles and runs the source list given to it as -f FILE")
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    faults = []

    try:
        command = shlex.split(args.simulator)
        if not command:
            raise CheckError("no simulator command was given")
        instances, loads = read_netlist(args.netlist)

        # CHAINS
        # Spare flops stay off the chains until an ECO stitches one in.
        idle_spares = {name for name, (master, pins) in instances.items()
                       if SPARE_FLOP.match(name) and SPARE_TIE.match(pins.get("SI", ""))}
        flops = sorted(name for name, (master, _) in instances.items()
                       if SCAN_FLOP.match(master) and name not in idle_spares)
        print(f"{len(flops)} scan flops, {len(idle_spares)} idle spare flops left out")
        expected = stitched_lengths(len(flops))
        lengths, inverted, on_chain = [], [], set()
        for chain in range(CHAINS):
            try:
                order, parity = trace(chain, instances, loads)
            except CheckError as error:
                faults.append(str(error))
                lengths.append(expected[chain])
                inverted.append(expected[chain] % 2)
                print(f"chain {chain}: not traced to scan_out, {expected[chain]} flops expected")
                continue
            on_chain |= set(order)
            if len(order) != expected[chain]:
                faults.append(f"chain {chain} has {len(order)} flops, expected {expected[chain]}")
            lengths.append(len(order))
            inverted.append(parity)
            print(f"chain {chain}: {len(order)} flops traced, {expected[chain]} expected, "
                  f"{'inverting' if parity else 'not inverting'}")
        off_chain = len(flops) - len(on_chain)
        if off_chain:
            faults.append(f"{off_chain} of {len(flops)} scan flops are on no traced chain")

        # MODELS
        # A chain that could not be traced is simulated at its expected length
        # and with the inversion of its flops alone, so that the flush shows
        # the fault too.
        with open(os.path.join(args.out, "scan_chains.svh"), "w") as header:
            header.write(f"localparam int CHAINS = {CHAINS};\n")
            header.write(f"localparam int LENGTH [CHAINS] = '{{{', '.join(str(value) for value in lengths)}}};\n")
            header.write(f"localparam bit INVERTED [CHAINS] = '{{{', '.join(str(int(value)) for value in inverted)}}};\n")
        if "FLOW_HOME" not in os.environ:
            raise CheckError("FLOW_HOME is not set, so the kit's Liberty files cannot be found")
        libraries = os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/lib/NLDM")
        liberty = sorted(os.path.join(libraries, name) for name in os.listdir(libraries)
                         if re.match(rf"asap7sc7p5t_({'|'.join(LIBERTY_GROUPS)})_(RVT|LVT|SLVT)_SS_", name))
        models = os.path.join(args.out, "cells.v")
        if run([sys.executable, "scripts/cell_models.py", "--netlist", args.netlist, "--liberty", *liberty,
                "--skip", "ICGx1_ASAP7_75t_R", "--out", models], os.path.join(args.out, "cell_models.log")):
            raise CheckError(f"cell_models failed, see {args.out}/cell_models.log")

        # SIMULATION
        sources = os.path.join(args.out, "sources.f")
        with open(sources, "w") as listing:
            listing.write("\n".join([f"+incdir+{args.out}", models, *CELL_MODELS, *MACRO_MODELS, args.netlist,
                                      "tb/scan_shift_tb.sv"]) + "\n")
        simulation_log = os.path.join(args.out, "simulation.log")
        code = run(command + ["-f", sources], simulation_log)
        with open(simulation_log) as log:
            output = log.read()
        if code or not re.search(r"^SCAN SHIFT (PASS|FAIL)", output, re.M):
            raise CheckError(f"the simulation ended without a verdict (exit {code}), see {simulation_log}")
    except CheckError as error:
        for fault in faults:
            print(f"FAIL: {fault}")
        print(f"scan_shift: cannot check: {error}")
        return 2

    for line in output.splitlines():
        if line.startswith("scan_shift:") or line.startswith("SCAN SHIFT"):
            print(line)
    if "SCAN SHIFT FAIL" in output:
        faults.append("the flush mismatched")
    for fault in faults:
        print(f"FAIL: {fault}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
