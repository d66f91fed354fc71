import os
import sys
from pyosys import libyosys as ys

design_il = os.environ["PROOF_DESIGN"]
mutant_il = os.environ["PROOF_MUTANT"]
spec_file = os.environ["PROOF_SPEC"]
result = os.environ["PROOF_OUT"]


def fail(message):
    print("FAIL product: " + message, flush=True)
    sys.exit(1)


design = ys.Design()
ys.run_pass("read_rtlil " + design_il, design)
ys.run_pass("read_rtlil " + mutant_il, design)
ys.run_pass("miter -equiv -flatten -make_assert design mutant product", design)
ys.run_pass("hierarchy -top product", design)
module = design.top_module()
counter = [0]


def fresh(kind):
    counter[0] += 1
    return ys.IdString("$proof$%s$%d" % (kind, counter[0]))


def wire(name):
    found = module.wire(ys.IdString("\\" + name))
    if found is None:
        fail("no wire " + name)
    return ys.SigSpec(found)


def cell(name):
    found = module.cell(ys.IdString("\\" + name))
    if found is None:
        fail("no cell " + name)
    return found


def one(maker, *args):
    bit = ys.SigSpec(module.addWire(fresh("w"), 1))
    maker(fresh("c"), *args, bit)
    return bit


def const(value, width):
    return ys.SigSpec(ys.Const(value, width))


def g(label):
    return wire("gold.reg." + label)


def m(label):
    return wire("gate.reg." + label)


def eq(a, b):
    if isinstance(b, int):
        b = const(b, a.size())
    return one(module.addEq, a, b)


def ne(a, b):
    if isinstance(b, int):
        b = const(b, a.size())
    return one(module.addNe, a, b)


def ge(a, b):
    return one(module.addGe, a, const(b, a.size()))


def le(a, b):
    return one(module.addLe, a, const(b, a.size()))


def plus(a, b):
    total = ys.SigSpec(module.addWire(fresh("w"), a.size()))
    module.addAdd(fresh("c"), a, const(b, a.size()), total)
    return total


def choose(select, when_set, when_clear):
    picked = ys.SigSpec(module.addWire(fresh("w"), when_set.size()))
    module.addMux(fresh("c"), when_clear, when_set, select, picked)
    return picked


def all_of(*terms):
    bit = terms[0]
    for term in terms[1:]:
        bit = one(module.addAnd, bit, term)
    return bit


def any_of(*terms):
    bit = terms[0]
    for term in terms[1:]:
        bit = one(module.addOr, bit, term)
    return bit


def implies(a, b):
    return one(module.addOr, one(module.addNot, a), b)


def differs(label):
    return ne(g(label), m(label))


def previous(sig):
    held = ys.SigSpec(module.addWire(fresh("prev"), sig.size()))
    module.addDff(fresh("prev"), wire("in_clk"), sig, held)
    return held


def pick(bits, index):
    return any_of(*[all_of(eq(index, e), bit) for e, bit in enumerate(bits)])


labels = sorted(w.name.str()[len("\\in_init."):] for w in module.wires_.values()
                if w.port_input and w.name.str().startswith("\\in_init."))
prefix = wire("gold.prefix_q")
spec = {"g": g, "m": m, "eq": eq, "ne": ne, "all_of": all_of, "any_of": any_of,
        "implies": implies, "differs": differs, "pick": pick, "previous": previous, "const": const,
        "prefix": prefix, "ge": ge, "le": le, "plus": plus, "choose": choose}
exec(open(spec_file).read(), spec)
apart = spec.get("apart", [])
for label in apart:
    if label not in labels:
        fail("no register " + label)
shared_from = spec.get("shared_from", 0)

# a register outside the spec's list is kept once: the mutant's logic reads the
# design's copy, and the two next values must agree from prefix count shared_from on
terms = [any_of(*[eq(prefix, step) for step in range(5)])]
for label in labels + ["prefix_q"]:
    if label in apart:
        continue
    design_ff = cell("gold.ff." + label)
    mutant_ff = cell("gate.ff." + label)
    same = eq(design_ff.getPort(ys.IdString("\\D")), mutant_ff.getPort(ys.IdString("\\D")))
    if shared_from:
        same = implies(any_of(*[eq(prefix, step) for step in range(shared_from, 5)]), same)
    terms.append(same)
    if label == "prefix_q":
        output = mutant_ff.getPort(ys.IdString("\\Q"))
        module.remove(mutant_ff)
        module.connect(output, design_ff.getPort(ys.IdString("\\Q")))
    else:
        couple = cell("gate.couple." + label)
        output = couple.getPort(ys.IdString("\\Y"))
        module.remove(couple)
        module.remove(mutant_ff)
        module.connect(output, g(label))
shared = len(terms) - 1


def port_names(item, port, mutant):
    names = []
    for bit in item.getPort(ys.IdString(port)).bits():
        if bit.wire is None:
            names.append(str(bit.data))
            continue
        name = bit.wire.name.str()
        if mutant and name.startswith("\\gate."):
            name = "\\gold." + name[len("\\gate."):]
        names.append((name, bit.offset))
    return tuple(names)


def signature(item, mutant):
    params = tuple(sorted((key.str(), item.getParam(key).as_int()) for key in item.parameters.keys()))
    return (item.type.str(), params, port_names(item, "\\A", mutant), port_names(item, "\\B", mutant))


def free_input(width):
    made = module.addWire(fresh("free"), width)
    made.port_input = True
    return ys.SigSpec(made)


# cells of the types in the spec's list become uninterpreted functions. For a
# design cell and a mutant cell of one type and one set of parameters whose inputs
# have the same names, the design's result is a fresh input, and the mutant's is
# that input when both operands agree and another fresh input when they do not.
# Every run of the two designs is still a run of the product, so the proof stays
# sound, and the solver no longer has to show that two multipliers agree
uninterpreted = spec.get("uninterpreted", [])
cut = 0
if uninterpreted:
    # merge the cells that read the same signals in both designs first, so that
    # only pairs reading registers kept apart remain and the control stays exact
    ys.run_pass("opt_merge -share_all", design)
    found = list(module.cells_.values())
    design_cells = {}
    for item in found:
        name = item.name.str().replace("$flatten\\", "\\")
        if item.type.str() in uninterpreted and name.startswith("\\gold."):
            design_cells[signature(item, False)] = item
    for item in found:
        name = item.name.str().replace("$flatten\\", "\\")
        if item.type.str() not in uninterpreted or not name.startswith("\\gate."):
            continue
        twin = design_cells.pop(signature(item, True), None)
        if twin is None:
            continue
        value = item.getPort(ys.IdString("\\Y"))
        twin_value = twin.getPort(ys.IdString("\\Y"))
        item.setPort(ys.IdString("\\Y"), ys.SigSpec(module.addWire(fresh("cut"), value.size())))
        twin.setPort(ys.IdString("\\Y"), ys.SigSpec(module.addWire(fresh("cut"), value.size())))
        module.connect(twin_value, free_input(value.size()))
        agree = all_of(eq(item.getPort(ys.IdString("\\A")), twin.getPort(ys.IdString("\\A"))),
                       eq(item.getPort(ys.IdString("\\B")), twin.getPort(ys.IdString("\\B"))))
        module.addMux(fresh("c"), free_input(value.size()), twin_value, agree, value)
        cut += 1
    module.fixup_ports()

# the spec's invariants hold from prefix count settle_from on, its lemmas always
settle = any_of(*[eq(prefix, step) for step in range(spec.get("settle_from", 0), 5)])
invariants = [implies(settle, term) for term in spec.get("invariants", [])]
terms += spec.get("lemmas", []) + invariants
print("product: %d registers shared, %d apart, %d cells cut, %d lemmas, %d invariants"
      % (shared, len(apart), cut, len(spec.get("lemmas", [])), len(invariants)))
if os.environ.get("PROOF_PROBES"):
    for index, term in enumerate(terms):
        probe = module.addWire(ys.IdString("\\holds_%d" % index), 1)
        module.connect(ys.SigSpec(probe), term)

check = module.addCell(fresh("assert"), ys.IdString("$assert"))
check.setPort(ys.IdString("\\A"), all_of(*terms))
check.setPort(ys.IdString("\\EN"), const(1, 1))

ys.run_pass("flatten", design)
if os.environ.get("PROOF_RTLIL"):
    ys.run_pass("write_rtlil " + os.environ["PROOF_RTLIL"], design)
ys.run_pass("techmap", design)
ys.run_pass("opt_clean", design)
ys.run_pass("setundef -zero", design)
ys.run_pass("aigmap", design)
ys.run_pass("opt_clean", design)
ys.run_pass("write_aiger -zinit " + result, design)
