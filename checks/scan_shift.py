#!/usr/bin/env python3
# ============================================================================
# scan_shift.py : shift simulation through every scan chain
# ============================================================================
import argparse
import json
import os
import random
import re

from netlist import CheckError, Netlist, check_icarus, finish, plain, prepare_models, reference, run

SHIFT_HALF_NS = 5
SNAPSHOTS = 64
CLOCKS = {"core_clk": "clk", "ring_clk": "ring_clk"}

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True)
parser.add_argument("--chains", required=True)
parser.add_argument("--work", required=True)
parser.add_argument("--timeout", type=int, default=1800)
arguments = parser.parse_args()


def follows(seen, pattern, delay, start):
    """Inversion with which seen[t] repeats pattern[t - delay] from start on, or None."""
    for inverted in (0, 1):
        if all(seen[t] == str(int(pattern[t - delay]) ^ inverted) for t in range(start, len(seen))):
            return inverted
    return None


def holds(values, pattern, position):
    """Inversion with which a cell's snapshots hold the bit shifted in ahead of it, or None."""
    flips = {int(value) ^ int(pattern[step - 1 - position]) if value in "01" else None
             for step, value in values.items()}
    return flips.pop() if len(flips) == 1 and None not in flips else None


rows = []
notes = []
failures = []
try:
    design = Netlist(arguments.netlist)

    # ------------------------------------------------------------------------
    # Chain file
    # ------------------------------------------------------------------------
    if not os.path.isfile(arguments.chains):
        raise CheckError(f"chain file {arguments.chains} is missing")
    try:
        chains = json.load(open(arguments.chains))["chains"]
        fields = ("index", "clock", "scan_in", "scan_out", "length", "inverting_stages", "cells")
        chains = [{field: chain[field] for field in fields} for chain in chains]
    except (ValueError, KeyError, TypeError) as error:
        raise CheckError(f"cannot read {arguments.chains}: {error!r}")
    if not chains:
        raise CheckError(f"{arguments.chains} lists no chains")
    if len({chain["index"] for chain in chains}) != len(chains):
        raise CheckError(f"{arguments.chains} repeats a chain index")

    scan_flops = set(design.masters(r"SDF"))
    listed = set()
    for chain in chains:
        index = chain["index"]
        chain["cells"] = [plain(cell) for cell in chain["cells"]]
        if chain["clock"] not in CLOCKS:
            raise CheckError(f"chain {index} has an unknown clock {chain['clock']}")
        for end in ("scan_in", "scan_out"):
            port = re.sub(r"\[\d+\]$", "", chain[end])
            if not re.fullmatch(r"\w+(\[\d+\])?", chain[end]) or port not in design.ports:
                raise CheckError(f"chain {index}: port {chain[end]} is not in the netlist")
        if chain["length"] != len(chain["cells"]) or chain["length"] < 1:
            raise CheckError(f"chain {index}: length {chain['length']} with {len(chain['cells'])} cells")
        for cell in chain["cells"]:
            if cell not in scan_flops:
                raise CheckError(f"chain {index}: {cell} is not a scan flop of the netlist")
            if cell in listed:
                raise CheckError(f"chain {index}: {cell} is listed twice")
            listed.add(cell)
    if "scan_en" not in design.ports:
        raise CheckError("the netlist has no scan_en port")

    # ------------------------------------------------------------------------
    # Patterns
    # ------------------------------------------------------------------------
    # A walking 1 shows the exact shift length, and the random bits behind it
    # show each cell in its place
    generator = random.Random(7)
    steps = max(2 * chain["length"] + SNAPSHOTS for chain in chains) + 1
    for chain in chains:
        length = chain["length"]
        chain["pattern"] = "1" + "0" * (length - 1) + "".join(
            generator.choice("01") for _ in range(steps - length))

    # ------------------------------------------------------------------------
    # Testbench
    # ------------------------------------------------------------------------
    lines = ["`timescale 1ns/1ps", "module scan_tb;"]
    for name in design.port_order:
        direction, width, msb, lsb = design.ports[name]
        vector = f"[{msb}:{lsb}] " if width > 1 or msb else ""
        kind = "reg" if direction == "input" else "wire"
        if name not in CLOCKS.values():
            lines.append(f"  {kind} {vector}{reference(name)};")
    lines.append("  reg shift_clock = 1'b0;")
    lines.append(f"  always #{SHIFT_HALF_NS} shift_clock = ~shift_clock;")
    connections = []
    for name in design.port_order:
        signal = "shift_clock" if name in CLOCKS.values() else reference(name)
        connections.append(f".{reference(name)}({signal})")
    lines.append(f"  khadi_qm dut ({', '.join(connections)});")
    lines.append("")

    for chain in chains:
        index = chain["index"]
        lines.append(f"  reg [{steps - 1}:0] pattern_{index} = {steps}'b{chain['pattern'][::-1]};")
        lines.append(f"  reg [{steps - 1}:0] seen_{index};")
        lines.append(f"  reg [{chain['length'] - 1}:0] cells_{index};")
        lines.append(f"  task sample_{index};")
        lines.append("    begin")
        for position, cell in enumerate(chain["cells"]):
            lines.append(f"      cells_{index}[{position}] = dut.{reference(cell)}.QN;")
        lines.append("    end")
        lines.append("  endtask")
        lines.append("")

    # Every input idle but scan enable, resets released
    lines.append("  integer step;")
    lines.append("  initial begin")
    for name in design.port_order:
        if design.ports[name][0] == "input" and name not in CLOCKS.values():
            value = "1" if name in ("scan_en", "rst_n", "ring_rst_n") else "0"
            lines.append(f"    {reference(name)} = {value};")
    for chain in chains:
        lines.append(f"    {chain['scan_in']} = pattern_{chain['index']}[0];")
    lines.append(f"    for (step = 1; step < {steps}; step = step + 1) begin")
    lines.append("      @(negedge shift_clock);")
    for chain in chains:
        index = chain["index"]
        first = 2 * chain["length"]
        lines.append(f"      seen_{index}[step] = {chain['scan_out']};")
        lines.append(f"      {chain['scan_in']} = pattern_{index}[step];")
        lines.append(f"      if (step >= {first} && step < {first + SNAPSHOTS}) begin")
        lines.append(f"        sample_{index};")
        lines.append(f"        $display(\"CELLS {index} %0d %b\", step, cells_{index});")
        lines.append("      end")
    lines.append("    end")
    for chain in chains:
        lines.append(f"    $display(\"SEEN {chain['index']} %b\", seen_{chain['index']});")
    lines.append("    $display(\"END\");")
    lines.append("    $finish(0);")
    lines.append("  end")
    lines.append("endmodule")

    work = arguments.work
    files = prepare_models(design, work)
    bench = os.path.join(work, "scan_tb.v")
    open(bench, "w").write("\n".join(lines) + "\n")

    # ------------------------------------------------------------------------
    # Icarus
    # ------------------------------------------------------------------------
    check_icarus()
    simulation = os.path.join(work, "scan_tb.vvp")
    run(["iverilog", "-g2012", "-o", simulation, "-s", "scan_tb", bench] + files,
        arguments.timeout, os.path.join(work, "iverilog.log"))
    output = run(["vvp", "-n", simulation], arguments.timeout, os.path.join(work, "vvp.log"))

    # ------------------------------------------------------------------------
    # Results
    # ------------------------------------------------------------------------
    seen = {}
    snapshots = {}
    macro_warnings = 0
    ended = False
    for line in output.splitlines():
        if match := re.fullmatch(r"SEEN (\d+) ([01xz]+)", line):
            seen[int(match.group(1))] = match.group(2)[::-1]
        elif match := re.fullmatch(r"CELLS (\d+) (\d+) ([01xz]+)", line):
            snapshots.setdefault(int(match.group(1)), []).append((int(match.group(2)), match.group(3)[::-1]))
        elif re.fullmatch(r"warning: ce_in=1, we_in is \S+, addr_in = \S+ in fakeram\w+", line):
            macro_warnings += 1
        elif line == "END":
            ended = True
        elif line.strip():
            raise CheckError(f"unparsed simulator line '{line[:80]}'")
    if not ended:
        raise CheckError("the simulation ended before its checks")

    for chain in chains:
        index = chain["index"]
        length = chain["length"]
        pattern = chain["pattern"]
        parity = chain["inverting_stages"] % 2
        if index not in seen or len(snapshots.get(index, [])) != SNAPSHOTS:
            raise CheckError(f"chain {index} was not recorded")

        # scan_out against scan_in, delayed by the length
        stream = seen[index]
        inverted = follows(stream, pattern, length, length)
        measured = "-"
        if inverted == parity:
            measured = length
        else:
            for delay in range(1, steps - SNAPSHOTS):
                if follows(stream, pattern, delay, delay) is not None:
                    measured = delay
                    break
            if inverted is None:
                failures.append(f"chain {index}: scan_out does not repeat scan_in after {length} cycles"
                                + (f", it does after {measured}" if measured != "-" else ""))
            else:
                failures.append(f"chain {index}: scan_out is {'' if inverted else 'not '}inverted,"
                                f" with {chain['inverting_stages']} inverting stages listed")

        # Each cell holds the bit shifted in before its position
        misplaced = 0
        for position, cell in enumerate(chain["cells"]):
            values = {step: bits[position] for step, bits in snapshots[index]}
            if holds(values, pattern, position) is not None:
                continue
            misplaced += 1
            if misplaced <= 5:
                found = [other for other in range(length) if holds(values, pattern, other) is not None]
                where = f"at position {found[0]}" if found else "in no position"
                failures.append(f"chain {index}: {cell} is listed at position {position} and shifts {where}")

        passed = measured == length and inverted == parity and not misplaced
        rows.append([index, chain["clock"], length, chain["inverting_stages"], measured,
                     "-" if inverted is None else ("yes" if inverted else "no"),
                     misplaced, "PASS" if passed else "FAIL"])

    rows.append(["all", "", sum(chain["length"] for chain in chains), "", "", "",
                 f"{len(scan_flops) - len(listed)} unlisted", "INFO"])
    notes.append(f"{macro_warnings} macro accesses with an unknown address or write enable")

except CheckError as error:
    failures.append(str(error))

print(f"scan shift of {arguments.netlist} with {arguments.chains}")
finish(rows, ["chain", "clock", "length", "inverting", "shift", "inverted", "misplaced", "result"],
       failures, notes)
