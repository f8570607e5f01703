"""Gate-level netlists of the flow's databases, with cell functions from Liberty."""
import gzip
import random
import re
import subprocess

# LIBERTY
_TOKEN = re.compile(r"\s*(!|\*|\+|\^|&|\||\(|\)|[A-Za-z_][A-Za-z0-9_\[\]]*|0|1|')")


def parse_function(text):
    """Liberty function text to a nested tuple: ('var', name), ('const', v), ('not', x), (op, a, b)."""
    tokens = []
    position = 0
    text = text.strip()
    while position < len(text):
        match = _TOKEN.match(text, position)
        if not match:
            raise ValueError(f"cannot read function '{text}'")
        tokens.append(match.group(1))
        position = match.end()
    tokens.append(None)
    index = 0

    def peek():
        return tokens[index]

    def take():
        nonlocal index
        index += 1
        return tokens[index - 1]

    def primary():
        token = take()
        if token == "!":
            node = ("not", primary())
        elif token == "(":
            node = expression()
            if take() != ")":
                raise ValueError(f"unbalanced function '{text}'")
        elif token in ("0", "1"):
            node = ("const", int(token))
        elif token is not None and re.match(r"[A-Za-z_]", token):
            node = ("var", token)
        else:
            raise ValueError(f"unexpected '{token}' in '{text}'")
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def product():
        node = primary()
        while True:
            if peek() in ("*", "&"):
                take()
                node = ("and", node, primary())
            elif peek() is not None and (peek() in ("(", "!", "0", "1") or re.match(r"[A-Za-z_]", peek())):
                node = ("and", node, primary())
            else:
                return node

    def exclusive():
        node = product()
        while peek() == "^":
            take()
            node = ("xor", node, product())
        return node

    def expression():
        node = exclusive()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, exclusive())
        return node

    tree = expression()
    if peek() is not None:
        raise ValueError(f"trailing text in '{text}'")
    return tree


def read_liberty(paths):
    """Cell name to {'outputs': {pin: tree}, 'inputs': set, 'clocks': set, 'sequential': bool}."""
    cells = {}
    for path in paths:
        opener = gzip.open if str(path).endswith(".gz") else open
        with opener(path, "rt") as stream:
            text = stream.read()
        for match in re.finditer(r"^\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", text, re.M):
            name = match.group(1)
            depth = 0
            position = match.end() - 1
            end = position
            for end in range(position, len(text)):
                if text[end] == "{":
                    depth += 1
                elif text[end] == "}":
                    depth -= 1
                    if depth == 0:
                        break
            body = text[position:end]
            cell = {"outputs": {}, "inputs": set(), "clocks": set(),
                    "sequential": bool(re.search(r"^\s*(ff|latch|statetable)\s*\(", body, re.M))}
            for pin in re.finditer(r"^\s*pin\s*\(\s*\"?([\w\[\]]+)\"?\s*\)\s*\{", body, re.M):
                depth = 0
                for stop in range(pin.end() - 1, len(body)):
                    if body[stop] == "{":
                        depth += 1
                    elif body[stop] == "}":
                        depth -= 1
                        if depth == 0:
                            break
                pin_body = re.sub(r"\{[^{}]*\}", "", body[pin.end():stop])
                direction = re.search(r"direction\s*:\s*(\w+)", pin_body)
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", pin_body)
                if direction and direction.group(1) == "output":
                    cell["outputs"][pin.group(1)] = parse_function(function.group(1)) if function else None
                elif direction and direction.group(1) == "input":
                    cell["inputs"].add(pin.group(1))
                    if re.search(r"\bclock\s*:\s*true", pin_body):
                        cell["clocks"].add(pin.group(1))
            if any(tree is None for tree in cell["outputs"].values()):
                cell["sequential"] = True
            cells.setdefault(name, cell)
    return cells


# NETLIST
class Netlist:
    """A flat netlist as written by netlist_dump.tcl."""

    def __init__(self, path, cells):
        self.cells = cells
        self.ports = {}            # port name to (direction, net)
        self.instances = {}        # instance name to (master, {pin: net})
        self.driver = {}           # net to (instance, pin) or ('port', name)
        self.loads = {}            # net to [(instance, pin)]
        with open(path) as stream:
            for line in stream:
                fields = line.split()
                if not fields:
                    continue
                if fields[0] == "port":
                    _, name, direction, net = fields
                    self.ports[name] = (direction, net)
                    if net != "-" and direction == "INPUT":
                        self.driver[net] = ("port", name)
                elif fields[0] == "inst":
                    name, master = fields[1], fields[2]
                    pins = dict(field.split("=", 1) for field in fields[3:])
                    self.instances[name] = (master, pins)
        for name, (master, pins) in list(self.instances.items()):
            if not pins and master not in self.cells:
                del self.instances[name]
                continue
            cell = self.cell(master)
            for pin, net in pins.items():
                if pin in cell["outputs"]:
                    if net in self.driver:
                        raise ValueError(f"net {net} has two drivers")
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))

    def cell(self, master):
        if master not in self.cells:
            raise KeyError(f"no Liberty view of cell {master}")
        return self.cells[master]

    def sequential(self, instance):
        return self.cell(self.instances[instance][0])["sequential"]


def register_key(name):
    """A register's name without the suffix that synthesis gives its cell type."""
    return re.sub(r"\$_[A-Z]+_[A-Z0-9]*_$", "", name)


# FUNCTIONS
class Evaluator:
    """Bit-parallel simulation and SMT-LIB terms of nets, over shared leaf variables.

    A leaf is a register or macro output (keyed by register name and pin), an input port, or a
    net without a driver. Held inputs are constants."""

    def __init__(self, netlist, prefix, held=None, alias=None):
        self.netlist = netlist
        self.alias = alias or {}
        self.prefix = prefix
        self.held = held or {}
        self.values = {}
        self.terms = {}
        self.width = 0

    def leaf(self, net):
        driver = self.netlist.driver.get(net)
        if driver is None:
            return ("free", net)
        instance, pin = driver
        if instance == "port":
            if pin in self.held:
                return ("const", self.held[pin])
            return ("port", pin)
        if self.netlist.sequential(instance):
            return ("register", self.alias.get(instance, register_key(instance)) + "/" + pin)
        return None

    def simulate(self, nets, patterns):
        """Values of nets, as integers with one bit per pattern; patterns maps leaf to bits."""
        self.width = patterns["__width__"]
        mask = (1 << self.width) - 1
        values = self.values
        for root in nets:
            stack = [root]
            while stack:
                net = stack[-1]
                if net in values:
                    stack.pop()
                    continue
                leaf = self.leaf(net)
                if leaf is not None:
                    if leaf[0] == "const":
                        values[net] = mask if leaf[1] else 0
                    else:
                        values[net] = patterns.setdefault(leaf, random.getrandbits(self.width))
                    stack.pop()
                    continue
                instance, pin = self.netlist.driver[net]
                master, pins = self.netlist.instances[instance]
                pending = [pins[name] for name in self._inputs(master, pin) if pins[name] not in values]
                if pending:
                    stack.extend(pending)
                    continue
                tree = self.netlist.cell(master)["outputs"][pin]
                values[net] = self._evaluate(tree, pins, mask)
                stack.pop()
        return values

    def _inputs(self, master, pin):
        names = set()

        def walk(node):
            if node[0] == "var":
                names.add(node[1])
            elif node[0] != "const":
                for child in node[1:]:
                    walk(child)
        walk(self.netlist.cell(master)["outputs"][pin])
        return sorted(names)

    def _evaluate(self, node, pins, mask):
        kind = node[0]
        if kind == "var":
            net = pins.get(node[1])
            return 0 if net is None else self.values[net]
        if kind == "const":
            return mask if node[1] else 0
        if kind == "not":
            return ~self._evaluate(node[1], pins, mask) & mask
        left = self._evaluate(node[1], pins, mask)
        right = self._evaluate(node[2], pins, mask)
        if kind == "and":
            return left & right
        if kind == "or":
            return left | right
        return left ^ right

    def term(self, net, definitions, leaves):
        """SMT-LIB name of a net; its definition and leaves are added in order."""
        if net in self.terms:
            return self.terms[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.terms:
                stack.pop()
                continue
            leaf = self.leaf(current)
            if leaf is not None:
                if leaf[0] == "const":
                    self.terms[current] = "true" if leaf[1] else "false"
                else:
                    name = "|leaf " + "/".join(str(part) for part in leaf).replace("|", "_").replace("\\", "") + "|"
                    leaves.setdefault(name, leaf)
                    self.terms[current] = name
                stack.pop()
                continue
            instance, pin = self.netlist.driver[current]
            master, pins = self.netlist.instances[instance]
            pending = [pins[name] for name in self._inputs(master, pin) if pins[name] not in self.terms]
            if pending:
                stack.extend(pending)
                continue
            name = f"|{self.prefix} {current}|".replace("\\", "")
            body = self._smt(self.netlist.cell(master)["outputs"][pin], pins)
            definitions.append(f"(define-fun {name} () Bool {body})")
            self.terms[current] = name
            stack.pop()
        return self.terms[net]

    def _smt(self, node, pins):
        kind = node[0]
        if kind == "var":
            net = pins.get(node[1])
            return "false" if net is None else self.terms[net]
        if kind == "const":
            return "true" if node[1] else "false"
        if kind == "not":
            return f"(not {self._smt(node[1], pins)})"
        return f"({kind} {self._smt(node[1], pins)} {self._smt(node[2], pins)})"

    def fanin(self, roots):
        """Nets and instances in the combinational fan-in of roots, up to leaves."""
        nets, instances = set(), set()
        stack = list(roots)
        while stack:
            net = stack.pop()
            if net in nets:
                continue
            nets.add(net)
            if self.leaf(net) is not None:
                continue
            instance, pin = self.netlist.driver[net]
            instances.add(instance)
            master, pins = self.netlist.instances[instance]
            stack.extend(pins[name] for name in self._inputs(master, pin))
        return nets, instances


class Solver:
    """Equivalence queries to z3 over SMT-LIB text, one process for a batch."""

    def __init__(self, timeout_s=600):
        self.timeout_s = timeout_s

    def differ(self, definitions, leaves, pairs):
        """For each (a, b, complement) pair: None if equal, else a counterexample {leaf: 0 or 1}."""
        lines = ["(set-option :produce-models true)"]
        lines += [f"(declare-const {name} Bool)" for name in leaves]
        lines += definitions
        names = list(leaves)
        for a, b, complement in pairs:
            right = f"(not {b})" if complement else b
            lines.append("(push 1)")
            lines.append(f"(assert (not (= {a} {right})))")
            lines.append("(check-sat)")
            lines.append(f"(get-value ({' '.join(names) if names else 'true'}))")
            lines.append("(pop 1)")
        result = subprocess.run(["z3", "-in", f"-T:{self.timeout_s}"], input="\n".join(lines) + "\n",
                                capture_output=True, text=True)
        output = result.stdout
        marks = list(re.finditer(r"^(sat|unsat|unknown|timeout)\s*$", output, re.M))
        if len(marks) != len(pairs):
            raise RuntimeError(f"z3 gave {len(marks)} verdicts for {len(pairs)} queries: "
                               f"{result.stderr.strip()[:400]} {output[-400:]}")
        answers = []
        for index, mark in enumerate(marks):
            verdict = mark.group(1)
            if verdict == "unsat":
                answers.append(None)
            elif verdict == "sat":
                stop = marks[index + 1].start() if index + 1 < len(marks) else len(output)
                model = {}
                for name, value in re.findall(r"\((\|[^|]*\|)\s+(true|false)\)", output[mark.end():stop]):
                    if name in leaves:
                        model[leaves[name]] = 1 if value == "true" else 0
                answers.append(model)
            else:
                raise RuntimeError(f"z3 left a query undecided ({verdict})")
        return answers
