#!/usr/bin/env python3
# ============================================================================
# scan_reset.py : scan shift pattern cleared by the functional reset
# ============================================================================
import os
import random
import re

from netlist import (CLOCK_PORTS, CONTROL_OUTPUTS, RESET_PORTS, SHIFT_HALF_PS, CheckError, Netlist,
                     bench_end, compile_bench, declarations, functional_clocks, idle_inputs, instance,
                     parse_arguments, read_chains, read_simulation, reference, require_ports,
                     reset_sweep, run)

SHOWN = 20

# A flop that takes an even function of the shifted bits, such as the XOR of
# two of them, reads the same for a pattern and its complement. The second
# pattern, drawn independently, exposes it.
PAIRS = [("first pattern", "first complement"), ("second pattern", "second complement")]
PLUSARGS = {"first pattern":     [],
            "first complement":  ["+complement"],
            "second pattern":    ["+second"],
            "second complement": ["+second", "+complement"]}

arguments = parse_arguments(1800, chains=True)


def output_pin(master):
    return "Q" if re.match(r"DFF[HL]Qx", master) else "QN"


def sampled(design, vector, flops, label):
    """Each flop's output copied into a vector, and the vector displayed."""
    lines = []
    for position, flop in enumerate(flops):
        pin = output_pin(design.instances[flop][0])
        lines.append(f"    {vector}[{position}] = dut.{reference(flop)}.{pin};")
    lines.append(f"    $display(\"{label} %b\", {vector});")
    return lines


def listing(names):
    shown = ", ".join(names[:SHOWN])
    return shown + (f" and {len(names) - SHOWN} more" if len(names) > SHOWN else "")


def bits_of(design, name, value):
    """Port bits as (name, level), most significant first as Icarus prints them."""
    direction, width, msb, lsb = design.ports[name]
    if width == 1 and not msb:
        return [(name, value)]
    step = -1 if msb >= lsb else 1
    return [(f"{name}[{index}]", level) for index, level in zip(range(msb, lsb + step, step), value)]


def unsettled(levels):
    """Whether the levels of one bit differ between the runs or are unknown."""
    return len(set(levels)) > 1 or levels[0] not in "01"


failures = []
notes = []
summary = None
try:
    design = Netlist(arguments.netlist)
    require_ports(design, CONTROL_OUTPUTS + list(CLOCK_PORTS + RESET_PORTS) + ["scan_en"])

    chains = read_chains(arguments.chains, design)
    for chain in chains:
        if not chain["cells"]:
            raise CheckError(f"chain {chain['index']} has no cells")

    # ------------------------------------------------------------------------
    # Flops by clock
    # ------------------------------------------------------------------------
    gated, ungated = design.flops_by_gate()

    # A flop whose clock is traced to neither a gate nor a port could be a
    # gated one that the trace lost, and would then pass unchecked
    lost = [flop for flop in ungated if design.clock_port_of(flop) is None]
    if lost:
        raise CheckError(f"the clock of {listing(lost)} is traced to neither a clock gate nor a clock port")

    # A scan output shows the last cell of its chain, so it is judged as that cell is
    last_cells = {chain["scan_out"]: chain["cells"][-1] for chain in chains}

    # ------------------------------------------------------------------------
    # Patterns
    # ------------------------------------------------------------------------
    generator = random.Random(7)
    steps = max(len(chain["cells"]) for chain in chains)
    for chain in chains:
        chain["patterns"] = ["".join(generator.choice("01") for _ in range(steps)) for _ in PAIRS]

    # ------------------------------------------------------------------------
    # Testbench
    # ------------------------------------------------------------------------
    lines = declarations(design, "scan_reset_tb", "1ps/100fs")
    lines.append(instance(design))
    lines.append("")

    for chain in chains:
        index = chain["index"]
        for number, pattern in enumerate(chain["patterns"]):
            lines.append(f"  reg [{steps - 1}:0] pattern_{index}_{number} = {steps}'b{pattern[::-1]};")
        lines.append(f"  reg [{len(chain['cells']) - 1}:0] loaded_{index};")
    lines.append(f"  reg [{max(len(gated), 1) - 1}:0] gated_state;")
    lines.append(f"  reg [{max(len(ungated), 1) - 1}:0] other_state;")
    lines.append("")

    # Functional clocks once the shift is over
    lines.append("  reg functional = 0;")
    lines.extend(functional_clocks("functional"))
    lines.append("")

    # Inputs idle, egress ready, scan enabled, resets released
    lines.append("  integer second;")
    lines.append("  integer complement;")
    lines.append("  integer step;")
    lines.append("  integer cycles;")
    lines.append("  initial begin")
    lines.append("    second = $test$plusargs(\"second\") ? 1 : 0;")
    lines.append("    complement = $test$plusargs(\"complement\") ? 1 : 0;")
    lines.extend(idle_inputs(design, ("out_ready", "scan_en") + RESET_PORTS))
    lines.append("")

    # Shift on both clocks at the scan rate
    lines.append(f"    for (step = 0; step < {steps}; step = step + 1) begin")
    for chain in chains:
        index = chain["index"]
        bit = f"(second ? pattern_{index}_1[step] : pattern_{index}_0[step])"
        lines.append(f"      {chain['scan_in']} = {bit} ^ complement;")
    lines.append(f"      #{SHIFT_HALF_PS};")
    lines.append("      clk = 1;")
    lines.append("      ring_clk = 1;")
    lines.append(f"      #{SHIFT_HALF_PS};")
    lines.append("      clk = 0;")
    lines.append("      ring_clk = 0;")
    lines.append("    end")
    for chain in chains:
        lines.extend(sampled(design, f"loaded_{chain['index']}", chain["cells"], f"LOADED {chain['index']}"))
    lines.append("")

    # Reset of both domains straight after the shift, then the sweep
    lines.append("    scan_en = 0;")
    lines.append("    rst_n = 0;")
    lines.append("    ring_rst_n = 0;")
    lines.append("    functional = 1;")
    lines.extend(reset_sweep(design))

    # Flops
    lines.extend(sampled(design, "gated_state", gated, "GATED"))
    lines.extend(sampled(design, "other_state", ungated, "OTHER"))
    lines.extend(bench_end())

    # ------------------------------------------------------------------------
    # Icarus, once for each pattern and each complement
    # ------------------------------------------------------------------------
    work = arguments.work
    simulation = compile_bench(design, lines, "scan_reset_tb", work, arguments.timeout)

    results = {}
    for run_name, plusargs in PLUSARGS.items():
        output = run(["vvp", "-n", simulation] + plusargs, arguments.timeout,
                     os.path.join(work, f"vvp_{run_name.replace(' ', '_')}.log"))
        found, macro_warnings, ended = read_simulation(output, {
            "loaded": r"LOADED (\d+) ([01xz]+)",
            "ready":  r"READY (\d+) (\S)",
            "port":   r"PORT (\S+) ([01xz]+)",
            "gated":  r"GATED ([01xz]+)",
            "other":  r"OTHER ([01xz]+)",
        }, f" in the {run_name} run")
        if not ended or not all(found[key] for key in ("ready", "gated", "other")):
            raise CheckError(f"the {run_name} run ended before its checks")
        results[run_name] = {
            "loaded":         {int(index): bits[::-1] for index, bits in found["loaded"]},
            "ready":          (int(found["ready"][-1][0]), found["ready"][-1][1]),
            "ports":          dict(found["port"]),
            "gated":          found["gated"][-1][0][::-1],
            "other":          found["other"][-1][0][::-1],
            "macro_warnings": macro_warnings,
        }

    # ------------------------------------------------------------------------
    # Results
    # ------------------------------------------------------------------------
    # Every chain cell must take each pattern and its complement, or the check
    # proves nothing for it
    unloaded = []
    for chain in chains:
        index = chain["index"]
        if any(index not in result["loaded"] for result in results.values()):
            raise CheckError(f"chain {index} was not recorded after the shift")
        for position, cell in enumerate(chain["cells"]):
            for pattern_run, complement_run in PAIRS:
                one = results[pattern_run]["loaded"][index][position]
                other = results[complement_run]["loaded"][index][position]
                if one not in "01" or other not in "01" or one == other:
                    unloaded.append(cell)
                    break
    if unloaded:
        failures.append(f"{len(unloaded)} chain cells do not take the shifted patterns: {listing(unloaded)}")

    for run_name, result in results.items():
        cycles, level = result["ready"]
        if level != "1":
            failures.append(f"in_ready is {level} after {cycles} core cycles in the {run_name} run,"
                            " the sweep never ended")
    if len({result["ready"][0] for result in results.values()}) > 1:
        timings = [f"{result['ready'][0]} core cycles in the {run_name} run"
                   for run_name, result in results.items()]
        failures.append(f"in_ready rises after {', '.join(timings)}")

    # Control outputs, and scan outputs whose chain ends in a gated flop
    control = []
    data = []
    for name in design.port_order:
        if design.ports[name][0] != "output":
            continue
        if any(name not in result["ports"] for result in results.values()):
            raise CheckError(f"output {name} was not sampled")
        columns = [bits_of(design, name, result["ports"][name]) for result in results.values()]
        for samples in zip(*columns):
            bit = samples[0][0]
            if name == "scan_out" and bit in last_cells:
                judged = control if last_cells[bit] in gated else data
            else:
                judged = control if name in CONTROL_OUTPUTS else data
            judged.append((bit, [level for _, level in samples]))

    def flop_levels(flops, key):
        return [(flop, [result[key][position] for result in results.values()])
                for position, flop in enumerate(flops)]

    kept = []
    unknown = []
    for name, levels in control + flop_levels(gated, "gated"):
        if any(level not in "01" for level in levels):
            unknown.append(name)
        elif len(set(levels)) > 1:
            kept.append(name)
    if kept:
        failures.append(f"{len(kept)} gated flops or control outputs keep the scan pattern through reset:"
                        f" {listing(kept)}")
    if unknown:
        failures.append(f"{len(unknown)} gated flops or control outputs are unknown after reset:"
                        f" {listing(unknown)}")

    # Data flops and outputs may keep the pattern
    other_flops = [flop for flop, levels in flop_levels(ungated, "other") if unsettled(levels)]
    differing_file = os.path.join(work, "differing_data_flops.txt")
    open(differing_file, "w").write("".join(f"{flop}\n" for flop in other_flops))
    data_bits = sum(unsettled(levels) for _, levels in data)
    notes.append(f"{len(other_flops)} of {len(ungated)} flops without a clock gate and {data_bits} of"
                 f" {len(data)} data output bits differ between the runs or are unknown, as they hold data")
    notes.append(f"{max(result['macro_warnings'] for result in results.values())} macro accesses with an"
                 " unknown address or write enable")
    summary = (f"PASS  {len(gated)} gated flops and {len(control)} control output bits agree after reset"
               f" for two patterns shifted into {len(chains)} chains, each with its complement")

except CheckError as error:
    failures.append(str(error))

print(f"scan shift then reset of {arguments.netlist} with {arguments.chains}")
for failure in failures:
    print("FAIL  " + failure)
if not failures:
    print(summary)
for note in notes:
    print("note  " + note)
raise SystemExit(1 if failures else 0)
