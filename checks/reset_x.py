#!/usr/bin/env python3
# ============================================================================
# reset_x.py : four-state reset simulation of the netlist
# ============================================================================
import os
import re

from netlist import (CLOCK_PORTS, CONTROL_OUTPUTS, RESET_PORTS, CheckError, Netlist, bench_end,
                     compile_bench, declarations, finish, functional_clocks, idle_inputs, instance,
                     parse_arguments, read_simulation, reference, require_ports, reset_sweep, run)

arguments = parse_arguments(900)


def register_of(flop):
    return re.sub(r"\[\d+\](_reg)?$", r"[*]\1", flop)


rows = []
failures = []
try:
    design = Netlist(arguments.netlist)
    require_ports(design, CONTROL_OUTPUTS + list(CLOCK_PORTS + RESET_PORTS))

    gated, ungated = design.flops_by_gate()
    gates = design.masters(r"ICG")

    # ------------------------------------------------------------------------
    # Testbench
    # ------------------------------------------------------------------------
    lines = declarations(design, "reset_tb", "1ps/100fs")

    # Inputs idle, egress ready, resets asserted
    lines.append("  initial begin")
    lines.extend(idle_inputs(design, ["out_ready"]))
    lines.append("  end")
    lines.append("")
    lines.extend(functional_clocks())
    lines.append("")
    lines.append(instance(design))
    lines.append("")

    # Reset, then wait for the end of the sweep
    lines.append("  integer cycles;")
    lines.append("  integer data_unknown;")
    lines.append("  initial begin")
    lines.extend(reset_sweep(design))

    # Flops
    for index, flop in enumerate(gated):
        lines.append(f"    if (^dut.{reference(flop)}.QN === 1'bx) $display(\"GATED %0d\", {index});")
    lines.append("    data_unknown = 0;")
    for flop in ungated:
        lines.append(f"    if (^dut.{reference(flop)}.QN === 1'bx) data_unknown = data_unknown + 1;")
    lines.append("    $display(\"DATA %0d\", data_unknown);")
    lines.extend(bench_end())

    # ------------------------------------------------------------------------
    # Icarus
    # ------------------------------------------------------------------------
    work = arguments.work
    simulation = compile_bench(design, lines, "reset_tb", work, arguments.timeout)
    output = run(["vvp", "-n", simulation], arguments.timeout, os.path.join(work, "vvp.log"))

    # ------------------------------------------------------------------------
    # Results
    # ------------------------------------------------------------------------
    found, macro_warnings, ended = read_simulation(output, {
        "ready": r"READY (\d+) (\S)",
        "port":  r"PORT (\S+) ([01xz]+)",
        "gated": r"GATED (\d+)",
        "data":  r"DATA (\d+)",
    })
    if not ended or not found["ready"] or not found["data"]:
        raise CheckError("the simulation ended before its checks")
    cycles, ready_level = int(found["ready"][-1][0]), found["ready"][-1][1]
    ports = dict(found["port"])
    gated_unknown = [gated[int(index)] for index, in found["gated"]]
    data_unknown = int(found["data"][-1][0])

    if ready_level != "1":
        failures.append(f"in_ready is {ready_level} after {cycles} core cycles, the sweep never ended")
    rows.append(["core ready after reset", f"{cycles} cycles", "", "PASS" if ready_level == "1" else "FAIL"])

    for name in CONTROL_OUTPUTS:
        value = ports.get(name)
        if value is None:
            raise CheckError(f"output {name} was not sampled")
        unknown = sum(bit in "xz" for bit in value)
        rows.append([f"output {name}", value, f"{unknown} unknown", "FAIL" if unknown else "PASS"])
        if unknown:
            failures.append(f"{name} is {value} after reset")

    rows.append(["clock gates", len(gates), "", ""])
    rows.append(["gated flops", len(gated), f"{len(gated_unknown)} unknown",
                 "FAIL" if gated_unknown else "PASS"])

    # Unknown gated flops by register, every bit in the work folder
    registers = {}
    for flop in gated:
        registers.setdefault(register_of(flop), [0, 0, design.clock_gate_of(flop)])[0] += 1
    for flop in gated_unknown:
        registers[register_of(flop)][1] += 1
    for register, (bits, unknown, gate) in sorted(registers.items()):
        if unknown:
            failures.append(f"{register}: {unknown} of {bits} bits unknown, clock gate {gate}")
    open(os.path.join(work, "unknown_gated_flops.txt"), "w").write("\n".join(gated_unknown) + "\n")

    rows.append(["other flops", len(ungated), f"{data_unknown} unknown", "INFO"])
    other_outputs = [name for name in ports if name not in CONTROL_OUTPUTS]
    unknown_bits = sum(sum(bit in "xz" for bit in ports[name]) for name in other_outputs)
    total_bits = sum(len(ports[name]) for name in other_outputs)
    rows.append(["other outputs", f"{total_bits} bits", f"{unknown_bits} unknown", "INFO"])
    rows.append(["macro accesses", "unknown address", f"{macro_warnings}", "INFO"])

except CheckError as error:
    failures.append(str(error))

print(f"four-state reset simulation of {arguments.netlist}")
finish(rows, ["item", "value", "state", "result"], failures)
