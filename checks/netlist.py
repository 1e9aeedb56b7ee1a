# ============================================================================
# netlist.py : flat netlist reader and simulation models
# ============================================================================
import os
import re
import subprocess
import sys

KIT_VERILOG = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7", "verilog")
MACRO_MASTERS = os.environ.get("MACRO_MASTERS", "fakeram_256x128 fakeram7_256x32").split()
OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "H", "L", "CON", "SN", "rd_out"}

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

    def clock_gate_of(self, flop):
        """The clock gate whose output clocks a flop, through buffers and inverters."""
        net = self.instances[flop][1].get("CLK")
        for _ in range(64):
            net = self.aliases.get(net, net)
            driver = self.drivers.get(net)
            if driver is None:
                return None
            master, pins = self.instances[driver]
            if master.startswith("ICG"):
                return driver
            if not re.match(r"(BUF|INV|HB)", master):
                return None
            net = pins.get("A")
        return None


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


def finish(rows, header, failures, notes=()):
    widths = [max(len(str(row[i])) for row in [header] + rows) for i in range(len(header))]
    for row in [header] + rows:
        print("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    for note in notes:
        print("note  " + note)
    for failure in failures:
        print("FAIL  " + failure)
    sys.exit(1 if failures else 0)
