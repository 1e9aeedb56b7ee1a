#!/usr/bin/env python3
# ============================================================================
# reset_x.py : four-state reset simulation of the netlist
# ============================================================================
import argparse
import os
import re

from netlist import CheckError, Netlist, check_icarus, finish, prepare_models, reference, run

CORE_HALF_PS = 555.5
RING_HALF_PS = 2000
RING_PHASE_PS = 700
RESET_PS = 20000
READY_LIMIT = 400
SETTLE_CYCLES = 8
CONTROL_OUTPUTS = ["in_ready", "out_valid", "out_first", "out_last", "out_bytes", "out_beat",
                   "ring_out_valid", "scan_out"]

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True)
parser.add_argument("--work", required=True)
parser.add_argument("--timeout", type=int, default=900)
arguments = parser.parse_args()


def register_of(flop):
    return re.sub(r"\[\d+\](_reg)?$", r"[*]\1", flop)


rows = []
failures = []
try:
    design = Netlist(arguments.netlist)
    missing = [port for port in CONTROL_OUTPUTS + ["clk", "ring_clk", "rst_n", "ring_rst_n"]
               if port not in design.ports]
    if missing:
        raise CheckError(f"{arguments.netlist} has no port {', '.join(missing)}")

    flops = sorted(design.masters(r"(DFF|SDF)"))
    if not flops:
        raise CheckError(f"{arguments.netlist} holds no flops")
    gated = [flop for flop in flops if design.clock_gate_of(flop)]
    ungated = sorted(set(flops) - set(gated))

    # Every clock gate must lead to flops, or a gated flop was missed
    gates = design.masters(r"ICG")
    idle_gates = set(gates) - {design.clock_gate_of(flop) for flop in gated}
    if idle_gates:
        raise CheckError(f"no flop is traced to clock gate {sorted(idle_gates)[0]}"
                         f" and {len(idle_gates) - 1} more")

    # ------------------------------------------------------------------------
    # Testbench
    # ------------------------------------------------------------------------
    lines = ["`timescale 1ps/100fs", "module reset_tb;"]
    for name in design.port_order:
        direction, width, msb, lsb = design.ports[name]
        vector = f"[{msb}:{lsb}] " if width > 1 or msb else ""
        kind = "reg" if direction == "input" else "wire"
        lines.append(f"  {kind} {vector}{reference(name)};")

    # Inputs idle, egress ready, resets asserted
    lines.append("  initial begin")
    for name in design.port_order:
        if design.ports[name][0] == "input":
            value = 1 if name == "out_ready" else 0
            lines.append(f"    {reference(name)} = {value};")
    lines.append("  end")
    lines.append("")
    lines.append(f"  always #{CORE_HALF_PS} clk = ~clk;")
    lines.append(f"  initial begin #{RING_PHASE_PS}; forever #{RING_HALF_PS} ring_clk = ~ring_clk; end")
    lines.append("")
    connections = ", ".join(f".{reference(name)}({reference(name)})" for name in design.port_order)
    lines.append(f"  khadi_qm dut ({connections});")
    lines.append("")

    # Reset, then wait for the end of the sweep
    lines.append("  integer cycles;")
    lines.append("  integer data_unknown;")
    lines.append("  initial begin")
    lines.append(f"    #{RESET_PS};")
    lines.append("    rst_n = 1;")
    lines.append("    ring_rst_n = 1;")
    lines.append("    cycles = 0;")
    lines.append(f"    while (in_ready !== 1'b1 && cycles < {READY_LIMIT}) begin")
    lines.append("      @(posedge clk);")
    lines.append("      cycles = cycles + 1;")
    lines.append("    end")
    lines.append("    $display(\"READY %0d %b\", cycles, in_ready);")
    lines.append(f"    repeat ({SETTLE_CYCLES}) @(posedge clk);")
    lines.append("    @(negedge clk);")
    lines.append("")

    # Outputs and flops
    for name in design.port_order:
        if design.ports[name][0] == "output":
            lines.append(f"    $display(\"PORT {name} %b\", {reference(name)});")
    for index, flop in enumerate(gated):
        lines.append(f"    if (^dut.{reference(flop)}.QN === 1'bx) $display(\"GATED %0d\", {index});")
    lines.append("    data_unknown = 0;")
    for flop in ungated:
        lines.append(f"    if (^dut.{reference(flop)}.QN === 1'bx) data_unknown = data_unknown + 1;")
    lines.append("    $display(\"DATA %0d\", data_unknown);")
    lines.append("    $display(\"END\");")
    lines.append("    $finish(0);")
    lines.append("  end")
    lines.append("endmodule")

    work = arguments.work
    files = prepare_models(design, work)
    bench = os.path.join(work, "reset_tb.v")
    open(bench, "w").write("\n".join(lines) + "\n")

    # ------------------------------------------------------------------------
    # Icarus
    # ------------------------------------------------------------------------
    check_icarus()
    simulation = os.path.join(work, "reset_tb.vvp")
    run(["iverilog", "-g2012", "-o", simulation, "-s", "reset_tb", bench] + files,
        arguments.timeout, os.path.join(work, "iverilog.log"))
    output = run(["vvp", "-n", simulation], arguments.timeout, os.path.join(work, "vvp.log"))

    # ------------------------------------------------------------------------
    # Results
    # ------------------------------------------------------------------------
    ready = None
    ports = {}
    gated_unknown = []
    data_unknown = None
    macro_warnings = 0
    ended = False
    for line in output.splitlines():
        if match := re.fullmatch(r"READY (\d+) (\S)", line):
            ready = (int(match.group(1)), match.group(2))
        elif match := re.fullmatch(r"PORT (\S+) ([01xz]+)", line):
            ports[match.group(1)] = match.group(2)
        elif match := re.fullmatch(r"GATED (\d+)", line):
            gated_unknown.append(gated[int(match.group(1))])
        elif match := re.fullmatch(r"DATA (\d+)", line):
            data_unknown = int(match.group(1))
        elif re.fullmatch(r"warning: ce_in=1, we_in is \S+, addr_in = \S+ in fakeram\w+", line):
            macro_warnings += 1
        elif line == "END":
            ended = True
        elif line.strip():
            raise CheckError(f"unparsed simulator line '{line[:80]}'")
    if not ended or ready is None or data_unknown is None:
        raise CheckError("the simulation ended before its checks")

    cycles, ready_level = ready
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
