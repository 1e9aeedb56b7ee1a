# ============================================================================
# netlist.py : netlist reader, chain file and testbench pieces
# ============================================================================
import argparse
import json
import os
import re
import subprocess
import sys

KIT_VERILOG = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7", "verilog")
MACRO_MASTERS = os.environ.get("MACRO_MASTERS", "fakeram_256x128 fakeram7_256x32").split()
OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "H", "L", "CON", "SN", "rd_out"}
CLOCK_PORTS = ("clk", "ring_clk")
RESET_PORTS = ("rst_n", "ring_rst_n")

SIMPLE_NAME = re.compile(r"[A-Za-z_][\w$]*")
INSTANCE = re.compile(r"([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
DECLARATION = re.compile(r"(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?(.+)", re.S)


class CheckError(Exception):
    pass


def plain(name):
    """Name without Verilog escapes, as the database and chain file give it."""
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return re.sub(r"\\([\[\]./])", r"\1", name)


def reference(name):
    return name if SIMPLE_NAME.fullmatch(name) else "\\" + name + " "


class Netlist:
    def __init__(self, path, top="khadi_qm"):
        if not os.path.isfile(path):
            raise CheckError(f"netlist {path} is missing")
        self.path = path
        self.ports = {}
        self.port_order = []
        self.instances = {}
        self.aliases = {}

        text = open(path).read()
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        match = re.search(r"\bmodule\s+" + re.escape(top) + r"\b(.*?)\bendmodule\b", text, re.S)
        if not match:
            raise CheckError(f"{path} holds no module {top}")
        body = match.group(1)

        header, _, body = body.partition(";")
        for statement in body.split(";"):
            statement = statement.strip()
            if not statement or statement.startswith(("wire ", "wire[", "reg ", "supply")):
                continue
            declared = DECLARATION.fullmatch(statement)
            if declared:
                direction, msb, lsb, names = declared.groups()
                for name in names.split(","):
                    name = plain(name)
                    width = abs(int(msb) - int(lsb)) + 1 if msb else 1
                    self.ports[name] = (direction, width, int(msb or 0), int(lsb or 0))
                    self.port_order.append(name)
                continue
            if statement.startswith("assign "):
                target, _, source = statement[len("assign "):].partition("=")
                self.aliases[plain(target)] = plain(source)
                continue
            instance = INSTANCE.fullmatch(statement)
            if not instance:
                raise CheckError(f"{path}: cannot read statement '{statement[:80]}'")
            master, name, connections = instance.groups()
            pins = {pin: plain(net) for pin, net in CONNECTION.findall(connections)}
            self.instances[plain(name)] = (master, pins)

        if not self.ports:
            raise CheckError(f"{path}: module {top} declares no ports")

        self.drivers = {}
        for name, (master, pins) in self.instances.items():
            for pin, net in pins.items():
                if pin in OUTPUT_PINS:
                    self.drivers[net] = name

    def masters(self, pattern):
        expression = re.compile(pattern)
        return [name for name, (master, _) in self.instances.items() if expression.match(master)]

    def clock_source(self, flop):
        """Net and driving cell that clock a flop, through buffers and inverters."""
        net = self.instances[flop][1].get("CLK")
        for _ in range(64):
            net = self.aliases.get(net, net)
            driver = self.drivers.get(net)
            if driver is None:
                return net, None
            master, pins = self.instances[driver]
            if not re.match(r"(BUF|INV|HB)", master):
                return net, driver
            net = pins.get("A")
        return None, None

    def clock_gate_of(self, flop):
        driver = self.clock_source(flop)[1]
        return driver if driver and self.instances[driver][0].startswith("ICG") else None

    def clock_port_of(self, flop):
        net, driver = self.clock_source(flop)
        return net if driver is None and net in CLOCK_PORTS else None

    def flops_by_gate(self):
        """Sorted flops behind a clock gate, and the others."""
        flops = sorted(self.masters(r"(DFF|SDF)"))
        if not flops:
            raise CheckError(f"{self.path} holds no flops")
        gates = {flop: self.clock_gate_of(flop) for flop in flops}
        gated = [flop for flop in flops if gates[flop]]
        ungated = [flop for flop in flops if not gates[flop]]

        # Every clock gate must lead to flops, or a gated flop was missed
        idle_gates = set(self.masters(r"ICG")) - set(gates.values())
        if idle_gates:
            raise CheckError(f"no flop is traced to clock gate {sorted(idle_gates)[0]}"
                             f" and {len(idle_gates) - 1} more")
        return gated, ungated


# ----------------------------------------------------------------------------
# Chain file
# ----------------------------------------------------------------------------
def read_chains(path, design, fields=("index", "scan_in", "scan_out", "cells")):
    """Chains of a chain file, with their ports and cells found in the netlist."""
    if not os.path.isfile(path):
        raise CheckError(f"chain file {path} is missing")
    try:
        chains = json.load(open(path))["chains"]
        chains = [{field: chain[field] for field in fields} for chain in chains]
    except (ValueError, KeyError, TypeError) as error:
        raise CheckError(f"cannot read {path}: {error!r}")
    if not chains:
        raise CheckError(f"{path} lists no chains")
    if len({chain["index"] for chain in chains}) != len(chains):
        raise CheckError(f"{path} repeats a chain index")

    scan_flops = set(design.masters(r"SDF"))
    listed = set()
    for chain in chains:
        index = chain["index"]
        chain["cells"] = [plain(cell) for cell in chain["cells"]]
        for end in ("scan_in", "scan_out"):
            port = re.sub(r"\[\d+\]$", "", chain[end])
            if not re.fullmatch(r"\w+(\[\d+\])?", chain[end]) or port not in design.ports:
                raise CheckError(f"chain {index}: port {chain[end]} is not in the netlist")
        for cell in chain["cells"]:
            if cell not in scan_flops:
                raise CheckError(f"chain {index}: {cell} is not a scan flop of the netlist")
            if cell in listed:
                raise CheckError(f"chain {index}: {cell} is listed twice")
            listed.add(cell)
    return chains


# ----------------------------------------------------------------------------
# Simulation models
# ----------------------------------------------------------------------------
def kit_models():
    stdcell = os.path.join(KIT_VERILOG, "stdcell")
    if not os.path.isdir(stdcell):
        raise CheckError(f"cell models {stdcell} are missing, FLOW_HOME is '{os.environ.get('FLOW_HOME', '')}'")
    files = sorted(os.path.join(stdcell, name) for name in os.listdir(stdcell)
                   if re.fullmatch(r"asap7sc7p5t_\w+_RVT_TT_\d+\.v", name))
    files.append(os.path.join(stdcell, "empty.v"))
    return files


def prepare_models(netlist, work):
    """Write the run-time netlist and macro models into work, return the file list."""
    os.makedirs(work, exist_ok=True)

    # The kit models only RVT cells, and the other flavours share their function
    mapped = os.path.join(work, "netlist.v")
    with open(netlist.path) as source, open(mapped, "w") as target:
        for line in source:
            target.write(re.sub(r"^(\s*\w+_ASAP7_75t_)(L|SL)(\s)", r"\1R\3", line))

    # The kit's fakeram model ORs each write into the old word, so a word
    # that starts unknown stays unknown. The copy writes the word whole, as
    # the macro does, and drops the specify block that Icarus cannot parse.
    files = [mapped]
    for master in MACRO_MASTERS:
        kit_model = os.path.join(KIT_VERILOG, master + ".v")
        if not os.path.isfile(kit_model):
            raise CheckError(f"macro model {kit_model} is missing")
        text = open(kit_model).read()
        text, writes = re.subn(r"\(wd_in\)\s*\|\s*\(mem\[addr_in\]\)", "wd_in", text)
        text, blocks = re.subn(r"\n\s*specify\b.*?\bendspecify", "\n", text, flags=re.S)
        if writes != 1 or blocks != 1:
            raise CheckError(f"macro model {kit_model} is not in the expected form")
        copy = os.path.join(work, master + ".v")
        open(copy, "w").write(text)
        files.append(copy)

    # Physical cells without a model, such as taps with filler, have no pins
    files.extend(kit_models())
    modelled = set()
    for model in files[1:]:
        modelled.update(re.findall(r"^\s*module\s+(\w+)", open(model).read(), re.M))
    empty = sorted({re.sub(r"_ASAP7_75t_(L|SL)$", "_ASAP7_75t_R", master)
                    for master, pins in netlist.instances.values() if not pins} - modelled)
    if empty:
        physical = os.path.join(work, "physical.v")
        open(physical, "w").write("".join(f"module {master};\nendmodule\n" for master in empty))
        files.append(physical)
    return files


# ----------------------------------------------------------------------------
# Testbench pieces
# ----------------------------------------------------------------------------
CONTROL_OUTPUTS = ["in_ready", "out_valid", "out_first", "out_last", "out_bytes", "out_beat",
                   "ring_out_valid", "scan_out"]
MACRO_WARNING = re.compile(r"warning: ce_in=1, we_in is \S+, addr_in = \S+ in fakeram\w+")

# Times in ps
CORE_HALF_PS  = 555.5
RING_HALF_PS  = 2000
RING_PHASE_PS = 700
SHIFT_HALF_PS = 5000
RESET_PS      = 20000

# Reset sweep in core cycles
READY_LIMIT   = 400
SETTLE_CYCLES = 8


def require_ports(design, names):
    missing = [name for name in names if name not in design.ports]
    if missing:
        raise CheckError(f"{design.path} has no port {', '.join(missing)}")


def declarations(design, module, timescale, skipped=()):
    lines = [f"`timescale {timescale}", f"module {module};"]
    for name in design.port_order:
        if name in skipped:
            continue
        direction, width, msb, lsb = design.ports[name]
        vector = f"[{msb}:{lsb}] " if width > 1 or msb else ""
        kind = "reg" if direction == "input" else "wire"
        lines.append(f"  {kind} {vector}{reference(name)};")
    return lines


def instance(design, signals=None):
    signals = signals or {}
    connections = ", ".join(f".{reference(name)}({signals.get(name, reference(name))})"
                            for name in design.port_order)
    return f"  khadi_qm dut ({connections});"


def idle_inputs(design, high, skipped=()):
    return [f"    {reference(name)} = {1 if name in high else 0};" for name in design.port_order
            if design.ports[name][0] == "input" and name not in skipped]


def functional_clocks(start=None):
    """Core and ring clocks, running from time zero or once the start signal is set."""
    wait = f"wait ({start}); " if start else ""
    return [f"  initial begin {wait}forever #{CORE_HALF_PS} clk = ~clk; end",
            f"  initial begin {wait}#{RING_PHASE_PS}; forever #{RING_HALF_PS} ring_clk = ~ring_clk; end"]


def reset_sweep(design):
    """Release of both resets, the wait for the end of the sweep, and every output displayed.

    The testbench declares the integer cycles."""
    displays = [f"    $display(\"PORT {name} %b\", {reference(name)});" for name in design.port_order
                if design.ports[name][0] == "output"]
    return [f"    #{RESET_PS};",
            "    rst_n = 1;",
            "    ring_rst_n = 1;",
            "    cycles = 0;",
            f"    while (in_ready !== 1'b1 && cycles < {READY_LIMIT}) begin",
            "      @(posedge clk);",
            "      cycles = cycles + 1;",
            "    end",
            "    $display(\"READY %0d %b\", cycles, in_ready);",
            f"    repeat ({SETTLE_CYCLES}) @(posedge clk);",
            "    @(negedge clk);",
            ""] + displays


def bench_end():
    """Close of the checking block, with the END line that read_simulation waits for."""
    return ["    $display(\"END\");", "    $finish(0);", "  end", "endmodule"]


def compile_bench(design, lines, module, work, timeout):
    """Write the testbench and the models into work and compile them, return the simulation."""
    files = prepare_models(design, work)
    bench = os.path.join(work, module + ".v")
    open(bench, "w").write("\n".join(lines) + "\n")
    check_icarus()
    simulation = os.path.join(work, module + ".vvp")
    run(["iverilog", "-g2012", "-o", simulation, "-s", module, bench] + files,
        timeout, os.path.join(work, "iverilog.log"))
    return simulation


def read_simulation(output, patterns, where=""):
    """Groups of the lines that match each pattern, the macro warning count and whether END came."""
    found = {key: [] for key in patterns}
    macro_warnings = 0
    ended = False
    for line in output.splitlines():
        for key, pattern in patterns.items():
            if match := re.fullmatch(pattern, line):
                found[key].append(match.groups())
                break
        else:
            if MACRO_WARNING.fullmatch(line):
                macro_warnings += 1
            elif line == "END":
                ended = True
            elif line.strip():
                raise CheckError(f"unparsed simulator line '{line[:80]}'{where}")
    return found, macro_warnings, ended


def check_icarus():
    # Icarus 12 never drives the delayed inputs of the kit's flop models, so
    # every flop stays unknown
    version = run(["iverilog", "-V"], 60, os.devnull, allow_failure=True)
    match = re.search(r"Icarus Verilog version (\d+)", version)
    if not match or int(match.group(1)) < 13:
        raise CheckError(f"Icarus Verilog 13 or later is needed, found '{version.splitlines()[0] if version else ''}'")


def run(command, timeout, log, allow_failure=False):
    try:
        result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                text=True, timeout=timeout)
    except FileNotFoundError:
        raise CheckError(f"{command[0]} is not installed")
    except subprocess.TimeoutExpired as expired:
        output = expired.stdout or ""
        open(log, "w").write(output if isinstance(output, str) else output.decode())
        raise CheckError(f"{os.path.basename(command[0])} timed out after {timeout} s, see {log}")
    open(log, "w").write(result.stdout)
    if result.returncode != 0 and not allow_failure:
        raise CheckError(f"{os.path.basename(command[0])} exited with {result.returncode}, see {log}")
    return result.stdout


def parse_arguments(timeout, chains=False):
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    if chains:
        parser.add_argument("--chains", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--timeout", type=int, default=timeout)
    return parser.parse_args()


def finish(rows, header, failures, notes=()):
    widths = [max(len(str(row[i])) for row in [header] + rows) for i in range(len(header))]
    for row in [header] + rows:
        print("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    for note in notes:
        print("note  " + note)
    for failure in failures:
        print("FAIL  " + failure)
    sys.exit(1 if failures else 0)
