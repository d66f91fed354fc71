import os
import sys
from pyosys import libyosys as ys

GATE_CELL = "\\ICGx1_ASAP7_75t_L"
MACRO_PREFIX = "\\fakeram"

sources = os.environ["PROOF_SOURCES"].split()
models = os.environ["PROOF_MODELS"].split()
top = os.environ["PROOF_TOP"]
name = os.environ["PROOF_NAME"]
result = os.environ["PROOF_OUT"]


def fail(message):
    print("FAIL prepare %s: %s" % (name, message), flush=True)
    sys.exit(1)


def bit_key(bit):
    if bit.wire is None:
        return None
    return (bit.wire.name.str(), bit.offset)


def port(cell, pin):
    return cell.getPort(ys.IdString("\\" + pin))


def named(label):
    wire = module.wire(ys.IdString("\\" + label))
    if wire is None:
        fail("no wire " + label)
    return ys.SigSpec(wire)


def slice_name(sig):
    bits = [bit_key(bit) for bit in sig.bits()]
    if None in bits:
        fail("a register drives a constant")
    wire = bits[0][0]
    offsets = [offset for _, offset in bits]
    if any(w != wire for w, _ in bits) or offsets != list(range(offsets[0], offsets[0] + len(offsets))):
        fail("register output %s is not one slice of one wire" % wire)
    if len(offsets) == module.wire(ys.IdString(wire)).width:
        return wire[1:]
    return "%s[%d+:%d]" % (wire[1:], offsets[0], len(offsets))


counter = [0]


def fresh(kind):
    counter[0] += 1
    return ys.IdString("$proof$%s$%d" % (kind, counter[0]))


def gate_wire(width=1):
    return ys.SigSpec(module.addWire(fresh("w"), width))


design = ys.Design()

# elaboration; macros and the clock gate cell stay black boxes
ys.run_pass("read_verilog -sv -lib " + " ".join(models), design)
ys.run_pass("read_slang --top %s --ignore-assertions --no-implicit-memories %s" % (top, " ".join(sources)), design)
ys.run_pass("hierarchy -top " + top, design)
ys.run_pass("proc", design)
ys.run_pass("flatten", design)
ys.run_pass("opt_clean", design)
module = design.top_module()

clk = named("clk")
clk_key = bit_key(clk.bits()[0])
power_up = named("power_up")
checked = named("checked")

gates = {}
registers = []
for cell in list(module.cells_.values()):
    kind = cell.type.str()
    if kind == GATE_CELL:
        gates[bit_key(port(cell, "GCLK").bits()[0])] = cell
    elif kind.startswith("$") and cell.is_builtin_ff():
        if kind not in ("$dff", "$dffe"):
            fail("register %s of type %s" % (cell.name.str(), kind))
        registers.append(cell)
    elif kind.startswith("$mem"):
        fail("memory " + cell.name.str())
    elif kind.startswith("\\") and not kind.startswith(MACRO_PREFIX):
        fail("unknown cell type " + kind)

# a register behind clock gates takes clk, and the product of (ENA | SE) along
# the chain of gates as its enable, as the gate latches it while clk is low
for cell in registers:
    key = bit_key(port(cell, "CLK").bits()[0])
    enable = None
    depth = 0
    while key in gates:
        gate = gates[key]
        term = gate_wire()
        module.addOr(fresh("or"), port(gate, "ENA"), port(gate, "SE"), term)
        if enable is not None:
            both = gate_wire()
            module.addAnd(fresh("and"), enable, term, both)
            term = both
        enable = term
        key = bit_key(port(gate, "CLK").bits()[0])
        depth += 1
        if depth > 4:
            fail("clock gates chained too deep at " + cell.name.str())
    if key != clk_key:
        fail("register %s runs on %s" % (cell.name.str(), key))
    if enable is not None:
        data = port(cell, "D")
        held = gate_wire(data.size())
        module.addMux(fresh("hold"), port(cell, "Q"), data, enable, held)
        cell.setPort(ys.IdString("\\D"), held)
        cell.setPort(ys.IdString("\\CLK"), clk)

for cell in list(module.cells_.values()):
    if cell.type.str().startswith(MACRO_PREFIX) and bit_key(port(cell, "clk").bits()[0]) != clk_key:
        fail("macro %s does not run on clk" % cell.name.str())
for gate in gates.values():
    module.remove(gate)

# every register powers up at the value of an input port init.<name>, which the
# two designs of a proof share; the wrapper's prefix count alone starts at 0
seen = set()
for cell in registers:
    q = port(cell, "Q")
    label = slice_name(q)
    if label in seen:
        fail("two registers named " + label)
    seen.add(label)
    module.rename(cell, ys.IdString("\\ff." + label))
    if label == "prefix_q":
        continue
    raw = module.addWire(fresh("q"), q.size())
    start = module.addWire(ys.IdString("\\init." + label), q.size())
    start.port_input = True
    module.addMux(ys.IdString("\\couple." + label), ys.SigSpec(raw), ys.SigSpec(start), power_up, q)
    cell.setPort(ys.IdString("\\Q"), ys.SigSpec(raw))
    seen_as = module.addWire(ys.IdString("\\reg." + label), q.size())
    seen_as.set_bool_attribute(ys.IdString("\\keep"), True)
    module.connect(ys.SigSpec(seen_as), q)
module.fixup_ports()

# macro pins become ports: their inputs are compared, their outputs shared
ys.run_pass("expose -evert t:fakeram*", design)
ys.run_pass("opt_clean -purge", design)
module = design.top_module()

# outputs read 0 until the reset has been held
outputs = [wire for wire in module.wires_.values() if wire.port_output]
for wire in outputs:
    label = wire.name.str()
    module.rename(wire, fresh("out"))
    wire.port_output = False
    shown = module.addWire(ys.IdString(label), wire.width)
    shown.port_output = True
    module.addMux(fresh("mask"), ys.SigSpec(ys.Const(0, wire.width)), ys.SigSpec(wire), checked, ys.SigSpec(shown))
module.fixup_ports()
print("prepare %s: %d clock gates, %d registers, %d outputs" % (name, len(gates), len(registers), len(outputs)))

ys.run_pass("hierarchy -top " + top, design)
ys.run_pass("rename %s %s" % (top, name), design)
ys.run_pass("opt_clean", design)
ys.run_pass("setundef -zero -init", design)
ys.run_pass("check -assert", design)
ys.run_pass("write_rtlil " + result, design)
