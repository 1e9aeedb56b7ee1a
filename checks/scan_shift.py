#!/usr/bin/env python3
# ============================================================================
# scan_shift.py : shift simulation through every scan chain
# ============================================================================
import os
import random

from netlist import (CLOCK_PORTS, RESET_PORTS, SHIFT_HALF_PS, CheckError, Netlist, bench_end,
                     compile_bench, declarations, finish, idle_inputs, instance, parse_arguments,
                     read_chains, read_simulation, reference, run)

SNAPSHOTS = 64
CLOCKS = ("core_clk", "ring_clk")

arguments = parse_arguments(1800, chains=True)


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
    chains = read_chains(arguments.chains, design, ("index", "clock", "scan_in", "scan_out", "length",
                                                    "inverting_stages", "cells"))
    for chain in chains:
        index = chain["index"]
        if chain["clock"] not in CLOCKS:
            raise CheckError(f"chain {index} has an unknown clock {chain['clock']}")
        if chain["length"] != len(chain["cells"]) or chain["length"] < 1:
            raise CheckError(f"chain {index}: length {chain['length']} with {len(chain['cells'])} cells")
    scan_flops = set(design.masters(r"SDF"))
    listed = {cell for chain in chains for cell in chain["cells"]}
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
    lines = declarations(design, "scan_tb", "1ns/1ps", CLOCK_PORTS)
    lines.append("  reg shift_clock = 1'b0;")
    lines.append(f"  always #{SHIFT_HALF_PS // 1000} shift_clock = ~shift_clock;")
    lines.append(instance(design, {name: "shift_clock" for name in CLOCK_PORTS}))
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
    lines.extend(idle_inputs(design, ("scan_en",) + RESET_PORTS, CLOCK_PORTS))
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
    lines.extend(bench_end())

    # ------------------------------------------------------------------------
    # Icarus
    # ------------------------------------------------------------------------
    work = arguments.work
    simulation = compile_bench(design, lines, "scan_tb", work, arguments.timeout)
    output = run(["vvp", "-n", simulation], arguments.timeout, os.path.join(work, "vvp.log"))

    # ------------------------------------------------------------------------
    # Results
    # ------------------------------------------------------------------------
    found, macro_warnings, ended = read_simulation(output, {
        "seen":  r"SEEN (\d+) ([01xz]+)",
        "cells": r"CELLS (\d+) (\d+) ([01xz]+)",
    })
    if not ended:
        raise CheckError("the simulation ended before its checks")
    seen = {int(index): bits[::-1] for index, bits in found["seen"]}
    snapshots = {}
    for index, step, bits in found["cells"]:
        snapshots.setdefault(int(index), []).append((int(step), bits[::-1]))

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
