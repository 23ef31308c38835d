#!/usr/bin/env python3
# Functional patch from two syntheses

# Usage: eco_diff.py BASE.v PATCHED.v DB_CELLS.txt LEF_DIR REGISTERS.txt OUT.txt
# DB_CELLS.txt lists the database's instances, "NAME<tab>MASTER" a line.

import hashlib
import re
import sys
from collections import defaultdict

sys.setrecursionlimit(1000000)

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bhdoBHDO][0-9a-fA-FxXzZ_]+|\d+|\S")


# Read pin directions from the kit's LEF files
def read_lef_directions(paths):
    directions = defaultdict(dict)
    for path in paths:
        macro = None
        pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin:
                directions[macro][pin] = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    return directions


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    return TOKEN.findall(text)


def name_of(token):
    return token[1:] if token.startswith("\\") else token


# Parse a Yosys netlist into modules
class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.direction = {}
        self.width = {}
        self.cells = []
        self.assigns = []


def parse_range(toks, i):
    if toks[i] == "[":
        high = int(toks[i + 1])
        low = int(toks[i + 3])
        return (high, low), i + 5
    return None, i


def parse_netlist(path):
    toks = tokens(open(path).read())
    modules = {}
    i = 0
    while i < len(toks):
        if toks[i] != "module":
            i += 1
            continue
        module = Module(name_of(toks[i + 1]))
        modules[module.name] = module
        i += 2
        if toks[i] == "(":
            while toks[i] != ";":
                i += 1
        i += 1
        while toks[i] != "endmodule":
            word = toks[i]
            if word in ("input", "output", "inout", "wire", "reg"):
                i += 1
                bits, i = parse_range(toks, i)
                while True:
                    net = name_of(toks[i])
                    module.width[net] = bits
                    if word in ("input", "output", "inout"):
                        module.direction[net] = word
                        module.ports.append(net)
                    i += 1
                    if toks[i] == ",":
                        i += 1
                        continue
                    break
                i += 1
            elif word == "assign":
                end = toks.index(";", i)
                equal = toks.index("=", i)
                module.assigns.append((toks[i + 1:equal], toks[equal + 1:end]))
                i = end + 1
            else:
                cell_type = name_of(word)
                i += 1
                if toks[i] == "#":
                    depth = 0
                    while True:
                        if toks[i] == "(":
                            depth += 1
                        elif toks[i] == ")":
                            depth -= 1
                            if depth == 0:
                                break
                        i += 1
                    i += 1
                cell_name = name_of(toks[i])
                i += 2
                pins = {}
                while toks[i] != ")":
                    if toks[i] == ",":
                        i += 1
                        continue
                    pin = name_of(toks[i + 1])
                    i += 3
                    depth = 0
                    start = i
                    while depth > 0 or toks[i] != ")":
                        if toks[i] == "(":
                            depth += 1
                        elif toks[i] == ")":
                            depth -= 1
                        i += 1
                    pins[pin] = toks[start:i]
                    i += 1
                module.cells.append((cell_type, cell_name, pins))
                i += 2
        i += 1
    return modules


# Bit lists of expressions
def expression_bits(module, toks):
    bits = []
    i = 0
    parts = []
    if toks and toks[0] == "{":
        inner = toks[1:-1]
        part = []
        depth = 0
        for token in inner:
            if token == "," and depth == 0:
                parts.append(part)
                part = []
                continue
            if token in "[{":
                depth += 1
            elif token in "]}":
                depth -= 1
            part.append(token)
        parts.append(part)
    else:
        parts = [toks]
    for part in parts:
        if not part:
            continue
        first = part[0]
        if "'" in first:
            width, value = first.split("'")
            base = {"b": 2, "h": 16, "d": 10, "o": 8}[value[0].lower()]
            digits = value[1:].replace("_", "")
            if re.search("[xXzZ]", digits):
                number = 0
            else:
                number = int(digits, base)
            for bit in reversed(range(int(width))):
                bits.append(("const", (number >> bit) & 1))
            continue
        net = name_of(first)
        rng = module.width.get(net)
        if len(part) > 1 and part[1] == "[":
            if len(part) > 3 and part[3] == ":":
                high, low = int(part[2]), int(part[4])
                step = -1 if high >= low else 1
                for bit in range(high, low + step, step):
                    bits.append(("net", f"{net}[{bit}]"))
            else:
                bits.append(("net", f"{net}[{part[2]}]"))
        elif rng is not None:
            high, low = rng
            step = -1 if high >= low else 1
            for bit in range(high, low + step, step):
                bits.append(("net", f"{net}[{bit}]"))
        else:
            bits.append(("net", net))
    return bits


# Flatten the design into leaf cells and connected bits
class Flat:
    def __init__(self):
        self.parent = {}
        self.cells = {}
        self.const = {}

    def find(self, x):
        root = x
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while self.parent.get(x, x) != root:
            nxt = self.parent[x]
            self.parent[x] = root
            x = nxt
        return root

    def union(self, a, b):
        ra, rb = self.find(a), self.find(b)
        if ra != rb:
            self.parent[ra] = rb


def flatten(modules, top):
    flat = Flat()

    def bit_id(path, bit):
        kind, value = bit
        if kind == "const":
            return f"<const{value}>"
        return f"{path}{value}"

    def walk(module, path):
        for lhs, rhs in module.assigns:
            left = expression_bits(module, lhs)
            right = expression_bits(module, rhs)
            for a, b in zip(left, right):
                flat.union(bit_id(path, a), bit_id(path, b))
        for cell_type, cell_name, pins in module.cells:
            if cell_type in modules:
                child = modules[cell_type]
                child_path = f"{path}{cell_name}/"
                for pin, expr in pins.items():
                    outer = expression_bits(module, expr)
                    inner = expression_bits(child, [pin])
                    for a, b in zip(inner, outer):
                        flat.union(bit_id(child_path, a), bit_id(path, b))
                walk(child, child_path)
            else:
                conns = {}
                for pin, expr in pins.items():
                    bits = expression_bits(module, expr)
                    if len(bits) == 1:
                        conns[pin] = bit_id(path, bits[0])
                    for index, bit in enumerate(bits if len(bits) > 1 else []):
                        conns[f"{pin}[{len(bits) - 1 - index}]"] = bit_id(path, bit)
                flat.cells[f"{path}{cell_name}"] = (cell_type, conns)

    walk(modules[top], "")
    return flat


class Design:
    def __init__(self, path, top, directions):
        modules = parse_netlist(path)
        self.flat = flatten(modules, top)
        self.directions = directions
        self.top = modules[top]
        self.driver = {}
        self.loads = defaultdict(list)
        self.ports_in = {}
        self.ports_out = {}
        for port in self.top.ports:
            for kind, bit in expression_bits(self.top, [port]):
                net = self.flat.find(bit)
                if self.top.direction[port] == "input":
                    self.ports_in[bit] = net
                    self.driver[net] = ("port", bit)
                else:
                    self.ports_out[bit] = net
        for name, (cell_type, conns) in self.flat.cells.items():
            for pin, bit in conns.items():
                net = self.flat.find(bit)
                direction = directions.get(cell_type, {}).get(pin)
                if direction is None:
                    raise SystemExit(f"eco_diff: FAIL, no direction for {cell_type}/{pin}")
                if direction == "OUTPUT":
                    self.driver[net] = ("cell", name, pin)
                else:
                    self.loads[net].append((name, pin))
        for const in (0, 1):
            net = self.flat.find(f"<const{const}>")
            self.driver[net] = ("const", const)
        self.memo = {}
        self.alias = {}

    def kind(self, name):
        cell_type = self.flat.cells[name][0]
        return cell_kind(cell_type)

    # Structural signature of a net
    def signature(self, net):
        if net in self.memo:
            return self.memo[net]
        self.memo[net] = "<loop>"
        driver = self.driver.get(net)
        if driver is None:
            text = "undriven"
        elif driver[0] == "port":
            text = f"port {driver[1]}"
        elif driver[0] == "const":
            text = f"const {driver[1]}"
        else:
            name, pin = driver[1], driver[2]
            cell_type, conns = self.flat.cells[name]
            kind = cell_kind(cell_type)
            if kind in ("flop", "gate", "macro"):
                text = f"leaf {self.alias.get(name, name)} {pin}"
            elif kind == "buffer":
                text = self.signature(self.flat.find(conns["A"]))
            elif kind == "tie":
                text = f"const {1 if cell_type.startswith('TIEHI') else 0}"
            else:
                inputs = [f"{p}={self.signature(self.flat.find(b))}" for p, b in sorted(conns.items())
                          if self.directions[cell_type].get(p) != "OUTPUT"]
                text = f"{cell_type}.{pin}(" + ",".join(inputs) + ")"
        digest = hashlib.sha1(text.encode()).hexdigest() if not text.startswith(("leaf", "port", "const")) else text
        self.memo[net] = digest
        return digest

    # Endpoints and their signatures
    def endpoints(self):
        result = {}
        for name, (cell_type, conns) in self.flat.cells.items():
            kind = cell_kind(cell_type)
            if kind not in ("flop", "gate", "macro"):
                continue
            for pin, bit in conns.items():
                if self.directions[cell_type].get(pin) == "OUTPUT" or is_clock_pin(kind, pin):
                    continue
                result[(name, pin)] = self.signature(self.flat.find(bit))
        for port, net in self.ports_out.items():
            result[("<port>", port)] = self.signature(net)
        return result


# Name of an instance in the database, which escapes brackets
def db_name(name):
    return name.replace("[", "\\[").replace("]", "\\]")


# Name of a copied cell, apart from the base's own numbering
def new_name(name, kind):
    if kind in ("flop", "gate", "macro"):
        return db_name(name)
    head, _, leaf = name.rpartition("/")
    return db_name(f"{head}/eco1_{leaf}" if head else f"eco1_{leaf}")


def cell_kind(cell_type):
    if re.match(r"^(DFF|SDF|DHL|DLL|ASYNC)", cell_type):
        return "flop"
    if cell_type.startswith("ICG"):
        return "gate"
    if cell_type.startswith(("fakeram", "fakeregfile")):
        return "macro"
    if re.match(r"^BUFx", cell_type):
        return "buffer"
    if cell_type.startswith("TIE"):
        return "tie"
    return "logic"


def is_clock_pin(kind, pin):
    return pin in ("CLK", "clk")


def pattern(text):
    return re.compile("^" + ".*".join(re.escape(part) for part in text.split("*")) + "$")


def register_name(name):
    return re.sub(r"\$_[A-Z0-9_]+_$", "", name)


def main():
    base_path, patched_path, db_cells_path, lef_dir, registers_path, out_path = sys.argv[1:7]
    import glob
    directions = read_lef_directions(sorted(glob.glob(f"{lef_dir}/*.lef")))
    db_cells = {}
    for line in open(db_cells_path):
        name, master = line.rstrip("\n").split("\t")
        db_cells[name] = master
    declared = {"changed": [], "new": []}
    for line in open(registers_path):
        words = line.split()
        if words and not words[0].startswith("#"):
            declared[words[0]].append(pattern(words[1]))

    # Read both syntheses
    print("eco_diff: reading the released netlist", flush=True)
    base = Design(base_path, "spinebill_rast", directions)
    print("eco_diff: reading the patched netlist", flush=True)
    patched = Design(patched_path, "spinebill_rast", directions)

    # Pair the flops of the two syntheses by register name
    # Synthesis numbers a few flops afresh (_4301_ for _4389_). Those left
    # over pair up in order within their module, and a declared new register
    # pairs with nothing.
    def sequential(design):
        return [name for name, (cell_type, _) in design.flat.cells.items()
                if cell_kind(cell_type) in ("flop", "gate", "macro")]
    base_by_register = {register_name(name): name for name in sequential(base)}
    alias = {}
    new_cells = []
    left_over = defaultdict(list)
    for name in sequential(patched):
        register = register_name(name)
        if register in base_by_register:
            alias[name] = base_by_register.pop(register)
        elif any(rule.match(register) for rule in declared["new"]):
            new_cells.append(name)
        else:
            left_over[name.rpartition("/")[0]].append(name)
    unpaired_base = defaultdict(list)
    for name in base_by_register.values():
        unpaired_base[name.rpartition("/")[0]].append(name)
    number = lambda name: [int(value) for value in re.findall(r"\d+", name)]
    for module, names in left_over.items():
        partners = sorted(unpaired_base.pop(module, []), key=number)
        if len(partners) != len(names):
            raise SystemExit(f"eco_diff: FAIL, {module} has {len(names)} unpaired patched and "
                             f"{len(partners)} unpaired released flops")
        for name, partner in zip(sorted(names, key=number), partners):
            alias[name] = partner
            print(f"eco_diff: paired {name} with {partner}", flush=True)
    removed = [name for names in unpaired_base.values() for name in names]
    patched.alias = alias

    # Find the changed endpoints
    # Declared registers change, and so does any output port whose cone does.
    base_ends = base.endpoints()
    patched_ends = patched.endpoints()
    changed = []
    for (name, pin), signature in patched_ends.items():
        if name == "<port>":
            if base_ends.get((name, pin)) != signature:
                changed.append((name, pin))
        elif name not in new_cells and any(rule.match(register_name(name)) for rule in declared["changed"]):
            changed.append((name, pin))
    for rule in declared["changed"] + declared["new"]:
        if not any(rule.match(register_name(name)) for name in sequential(patched)):
            raise SystemExit(f"eco_diff: FAIL, {rule.pattern} matches no register")
    print(f"eco_diff: {len(patched_ends)} endpoints, {len(changed)} changed, "
          f"{len(new_cells)} new and {len(removed)} removed flops, gates and macros", flush=True)

    # Index the released nets that survive in the database
# A patched net reuses a released net of the same structure, taken from the
# layout by its driver's instance and pin, because synthesis numbers nets
# afresh.
    reuse = {}
    for net, driver in base.driver.items():
        if driver[0] == "cell":
            name, pin = driver[1], driver[2]
            if db_name(name) not in db_cells or base.kind(name) in ("buffer", "tie"):
                continue
            if name in removed:
                continue
            reuse.setdefault(base.signature(net), ("cell", name, pin))
        elif driver[0] == "port":
            reuse.setdefault(base.signature(net), driver)

    # Copy the new cones
    lines = []
    created = {}
    net_ids = {}

    def net_ref(net):
        driver = patched.driver.get(net)
        if driver is None:
            raise SystemExit(f"eco_diff: FAIL, undriven net {net} in the patched netlist")
        if driver[0] == "const":
            return f"const\t{driver[1]}"
        if driver[0] == "port":
            return f"port\t{driver[1]}"
        name, pin = driver[1], driver[2]
        kind = patched.kind(name)
        cell_type, conns = patched.flat.cells[name]
        if kind == "buffer":
            return net_ref(patched.flat.find(conns["A"]))
        if kind in ("flop", "gate", "macro") and name in alias:
            return f"pin\t{db_name(alias[name])}\t{pin}"
        if kind not in ("flop", "gate", "macro", "tie"):
            signature = patched.signature(net)
            if signature in reuse and reuse[signature][0] == "cell":
                return f"pin\t{db_name(reuse[signature][1])}\t{reuse[signature][2]}"
            if signature in reuse and reuse[signature][0] == "port":
                return f"port\t{reuse[signature][1]}"
        copy_cell(name)
        return f"new\t{net_ids[net]}"

    def copy_cell(name):
        if name in created:
            return
        cell_type, conns = patched.flat.cells[name]
        kind = patched.kind(name)
        created[name] = True
        for pin, bit in conns.items():
            if patched.directions[cell_type].get(pin) == "OUTPUT":
                net = patched.flat.find(bit)
                net_ids.setdefault(net, len(net_ids))
        lines.append(f"cell\t{new_name(name, kind)}\t{cell_type}\t{kind}")
        for pin, bit in sorted(conns.items()):
            net = patched.flat.find(bit)
            if patched.directions[cell_type].get(pin) == "OUTPUT":
                lines.append(f"drive\t{new_name(name, kind)}\t{pin}\t{net_ids[net]}")
            elif kind in ("flop", "gate", "macro") and is_clock_pin(kind, pin):
                continue
            else:
                lines.append(f"load\t{new_name(name, kind)}\t{pin}\t{net_ref(net)}")

    for name in new_cells:
        copy_cell(name)
        cell_type, conns = patched.flat.cells[name]
        clock = conns.get("CLK")
        if clock is not None:
            clock_signature = patched.signature(patched.flat.find(clock))
            peers = []
            for other, (other_type, other_conns) in base.flat.cells.items():
                if cell_kind(other_type) == "flop" and "CLK" in other_conns and db_name(other) in db_cells:
                    if base.signature(base.flat.find(other_conns["CLK"])) == clock_signature:
                        peers.append(db_name(other))
            lines.append("peers\t" + db_name(name) + "\t" + "\t".join(peers))
    for name, pin in changed:
        if name == "<port>":
            lines.append(f"port_end\t{pin}\t{net_ref(patched.ports_out[pin])}")
        elif name in new_cells:
            continue
        else:
            cell_type, conns = patched.flat.cells[name]
            lines.append(f"end\t{db_name(alias[name])}\t{pin}\t{net_ref(patched.flat.find(conns[pin]))}")
    for name in removed:
        lines.append(f"remove\t{db_name(name)}")

    with open(out_path, "w") as out:
        out.write("\n".join(lines) + "\n")
    counts = defaultdict(int)
    for line in lines:
        counts[line.split("\t")[0]] += 1
    print("eco_diff: " + ", ".join(f"{key} {value}" for key, value in sorted(counts.items())), flush=True)
    for name, pin in changed[:200]:
        print(f"eco_diff: changed {name} {pin}")


if __name__ == "__main__":
    main()
