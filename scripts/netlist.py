# ============================================================================
# netlist.py : Flat gate netlist reader and simulation cell models
# ============================================================================

import os
import re
import subprocess

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
KIT = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "ihp-sg13g2")
PDK = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2")


class CheckError(Exception):
    pass


# ============================================================================
# Netlist
# ============================================================================

IDENTIFIER = r"(?:\\\S+|[A-Za-z_][\w$]*)"
DECLARATION = re.compile(r"^\s*(input|output|inout|wire)\s*(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(.*)$", re.S)
INSTANCE = re.compile(r"^\s*(" + IDENTIFIER + r")\s+(" + IDENTIFIER + r")\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+|[^()]*?)\s*\)", re.S)
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+|[^=\s]+)\s*=\s*(\\\S+|[^\s]+)\s*$", re.S)


def plain(name):
    """Escaped identifier without its backslash, so that every net has one spelling."""
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


class Netlist:
    def __init__(self, path, top):
        if not os.path.isfile(path):
            raise CheckError(f"netlist {path} not found")
        text = re.sub(r"//[^\n]*", "", open(path).read())
        text = re.sub(r"\(\*.*?\*\)", "", text, flags=re.S)
        modules = re.findall(r"\bmodule\s+(" + IDENTIFIER + r")", text)
        if plain(modules[0] if modules else "") != top and top not in [plain(m) for m in modules]:
            raise CheckError(f"netlist {path} has no module {top}")
        if len(modules) != 1:
            raise CheckError(f"netlist {path} holds {len(modules)} modules; a flat netlist of {top} is needed")
        body = text.split(";", 1)[1].rsplit("endmodule", 1)[0]

        self.path = path
        self.ports = {}
        self.instances = {}
        self.aliases = {}
        for statement in body.split(";"):
            statement = statement.strip()
            if not statement:
                continue
            declared = DECLARATION.match(statement)
            if declared:
                kind, _, msb, lsb, names = declared.groups()
                if kind != "wire":
                    for name in names.split(","):
                        width = abs(int(msb) - int(lsb)) + 1 if msb else 0
                        self.ports[plain(name)] = (kind, width)
                continue
            assigned = ASSIGN.match(statement)
            if assigned:
                self.aliases[plain(assigned.group(1))] = plain(assigned.group(2))
                continue
            instance = INSTANCE.match(statement)
            if not instance:
                raise CheckError(f"unparsed statement in {path}: {statement[:120]}")
            cell, name, connections = instance.groups()
            pins = {pin: plain(net) for pin, net in PIN.findall(connections) if net}
            self.instances[plain(name)] = (plain(cell), pins)

    def net(self, name):
        while name in self.aliases:
            name = self.aliases[name]
        return name

    def index(self, outputs):
        """Driver and loads of every net, with outputs(cell) giving each cell's output pins."""
        self.driver = {}
        self.loads = {}
        for name, (cell, pins) in self.instances.items():
            driven = outputs(cell)
            for pin, net in pins.items():
                net = self.net(net)
                if pin in driven:
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        for target, source in self.aliases.items():
            self.loads.setdefault(self.net(source), []).append((None, target))


# ============================================================================
# Cell models
# ============================================================================

def liberty_models(work, corner="typ_1p20V_25C"):
    """Verilog models of the standard cells from the kit's Liberty, and the output pins of each."""
    liberty = os.path.join(KIT, "lib", f"sg13g2_stdcell_{corner}.lib")
    if not os.path.isfile(liberty):
        raise CheckError(f"Liberty {liberty} not found")
    models = os.path.join(work, "stdcell_models.v")
    result = subprocess.run(["yosys", "-q", "-p", f"read_liberty -ignore_miss_func {liberty}; "
                             f"write_verilog -noattr {models}"], capture_output=True, text=True)
    if result.returncode != 0 or not os.path.isfile(models):
        raise CheckError(f"yosys read_liberty failed: {result.stderr.strip()[-400:]}")
    text = open(models).read()
    own = open(os.path.join(ROOT, "scripts", "cell_models.v")).read()
    for module in re.findall(r"^module (\w+)", own, re.M):
        text = re.sub(r"^module " + module + r"\(.*?^endmodule\n", "", text, flags=re.S | re.M)
    open(models, "w").write(text)
    outputs = {}
    for module, ports in re.findall(r"^module (\w+)\s*\((.*?)^endmodule", text + own, re.S | re.M):
        outputs[module] = set(re.findall(r"^\s*output\s+(?:reg\s+)?(\w+)", ports, re.M))
    return [models, os.path.join(ROOT, "scripts", "cell_models.v")], outputs


def sram_models():
    """The testbench's SRAM models, with the package and monitor that they use."""
    folder = os.path.join(ROOT, "tb", "models")
    models = sorted(os.path.join(folder, name) for name in os.listdir(folder) if name.endswith(".sv"))
    support = [os.path.join(ROOT, "tb", name) for name in ("rsp_tb_pkg.sv", "rsp_tb_macro_monitor.sv")]
    for path in support + models:
        if not os.path.isfile(path):
            raise CheckError(f"SRAM model file {path} not found")
    return support + models
