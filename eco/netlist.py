# ============================================================================
# netlist.py            Gate netlist, Liberty functions and signatures
# ============================================================================

import gzip
import random
import re


def unescape(name):
    return name.replace("\\", "")


# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------

class CellFunctions:
    """Output functions and pin directions of the library's cells."""

    def __init__(self, paths):
        self.outputs = {}
        self.inputs = {}
        self.output_buses = {}
        self.sequential = set()
        for path in paths:
            opener = gzip.open if path.endswith(".gz") else open
            with opener(path, "rt") as handle:
                self._read(handle.read())

    def _read(self, text):
        for match in re.finditer(r"\n\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            end = text.find("\n  cell (", match.end())
            body = text[match.end():end if end > 0 else len(text)]
            outputs, inputs = {}, []
            for pin in re.finditer(r"\n\s*pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
                stop = re.search(r"\n\s*pin\s*\(", body[pin.end():])
                pin_body = body[pin.end():pin.end() + (stop.start() if stop else len(body))]
                direction = re.search(r"direction\s*:\s*\"?(\w+)", pin_body)
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", pin_body)
                if direction and direction.group(1) == "output":
                    outputs[pin.group(1)] = function.group(1) if function else None
                elif direction and direction.group(1) == "input":
                    inputs.append(pin.group(1))
            if re.search(r"\n\s*(ff|latch|clock_gating_integrated_cell)\b", body) or \
               re.search(r"\n\s*(ff|latch)\s*\(", body):
                self.sequential.add(name)
            buses = set()
            for bus in re.finditer(r"\n\s*bus\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
                direction = re.search(r"direction\s*:\s*\"?(\w+)", body[bus.end():])
                if direction and direction.group(1) == "output":
                    buses.add(bus.group(1))
            self.outputs[name] = outputs
            self.inputs[name] = inputs
            self.output_buses[name] = buses

    def is_output(self, cell, pin):
        return pin in self.outputs.get(cell, {}) or pin.split("[")[0] in self.output_buses.get(cell, ())

    def combinational(self, cell):
        if cell not in self.outputs or cell in self.sequential or self.output_buses[cell]:
            return False
        outputs = self.outputs[cell].values()
        return bool(outputs) and all(function is not None for function in outputs)

    def evaluator(self, cell, pin):
        expression = self.outputs[cell][pin]
        python = expression.replace("!", "~").replace("*", "&").replace("+", "|")
        python = re.sub(r"\b([A-Za-z_]\w*)\b", r"v['\1']", python)
        python = python.replace("v['1']", "-1").replace("v['0']", "0")
        if expression.strip() == "1":
            python = "-1"
        elif expression.strip() == "0":
            python = "0"
        return compile(python, f"{cell}.{pin}", "eval")


# ----------------------------------------------------------------------------
# Verilog gate netlist written by Yosys
# ----------------------------------------------------------------------------

class Netlist:
    """A flat gate netlist: cells with pin connections, nets and ports."""

    def __init__(self):
        self.cells = {}          # name -> (master, {pin: net})
        self.driver = {}         # net -> (cell, pin) or ("port", name)
        self.loads = {}          # net -> [(cell, pin)]
        self.inputs = set()
        self.outputs = set()

    @classmethod
    def read_verilog(cls, path, functions):
        netlist = cls()
        text = open(path).read()
        header = re.search(r"\bmodule\s+\w+\s*\((.*?)\);", text, re.S)
        body = text[header.end():]
        for kind, width, names in re.findall(r"\b(input|output)\s+(\[\d+:\d+\])?\s*([^;]+);", body):
            for name in names.split(","):
                name = unescape(name.strip())
                if width:
                    high, low = (int(v) for v in width[1:-1].split(":"))
                    bits = [f"{name}[{i}]" for i in range(min(high, low), max(high, low) + 1)]
                else:
                    bits = [name]
                (netlist.inputs if kind == "input" else netlist.outputs).update(bits)
        for bit in netlist.inputs:
            netlist.driver[bit] = ("port", bit)
        cell_re = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
        pin_re = re.compile(r"\.(\w+)\(([^()]*)\)")
        for master, name, pins in cell_re.findall(body):
            if master in ("module", "input", "output", "wire", "assign"):
                continue
            name = unescape(name.strip())
            connections = {}
            for pin, net in pin_re.findall(pins):
                net = net.strip()
                if net.startswith("{"):
                    bits = [unescape(bit.strip()) for bit in net.strip("{} ").split(",")]
                    for index, bit in enumerate(reversed(bits)):
                        connections[f"{pin}[{index}]"] = bit
                elif net:
                    connections[pin] = unescape(net)
            netlist.add_cell(name, master, connections, functions)
        return netlist

    def add_cell(self, name, master, connections, functions):
        self.cells[name] = (master, connections)
        for pin, net in connections.items():
            if functions.is_output(master, pin):
                self.driver[net] = (name, pin)
            else:
                self.loads.setdefault(net, []).append((name, pin))


# ----------------------------------------------------------------------------
# Signatures by random simulation
# ----------------------------------------------------------------------------

class Simulator:
    """Values of nets as bit vectors, one bit per random pattern.

    A register output, port or macro output is a leaf. Its vector follows
    from its name alone, so that two netlists get the same leaf values."""

    def __init__(self, netlist, functions, patterns, seed):
        self.netlist = netlist
        self.functions = functions
        self.patterns = patterns
        self.mask = (1 << patterns) - 1
        self.seed = seed
        self.values = {}
        self.code = {}
        self.alias = {}

    def leaf(self, key):
        generator = random.Random(f"{self.seed}:{key}")
        words = []
        # a quarter of the patterns are biased towards 1 and a quarter
        # towards 0, so that wide gates also see both values
        quarter = self.patterns // 4
        value = generator.getrandbits(2 * quarter)
        biased_high = generator.getrandbits(quarter) | generator.getrandbits(quarter) | generator.getrandbits(quarter)
        biased_low = generator.getrandbits(quarter) & generator.getrandbits(quarter) & generator.getrandbits(quarter)
        words = value | (biased_high << (2 * quarter)) | (biased_low << (3 * quarter))
        return words & self.mask

    def value(self, net):
        if net in self.values:
            return self.values[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            source = self.netlist.driver.get(current)
            if source is None:
                raise KeyError(f"net {current} has no driver")
            cell, pin = source
            if cell == "port":
                self.values[current] = self.leaf(f"port:{pin}")
                stack.pop()
                continue
            master, connections = self.netlist.cells[cell]
            if not self.functions.combinational(master):
                if master in self.functions.sequential:
                    self.values[current] = self.leaf(f"reg:{self.alias.get(cell, cell)}:{pin}")
                else:
                    self.values[current] = self.leaf(f"macro:{cell}:{pin}")
                stack.pop()
                continue
            pending = [connections[p] for p in self.functions.inputs[master]
                       if p in connections and connections[p] not in self.values]
            if pending:
                stack.extend(pending)
                continue
            key = (master, pin)
            if key not in self.code:
                self.code[key] = self.functions.evaluator(master, pin)
            inputs = {p: self.values[connections[p]] for p in self.functions.inputs[master] if p in connections}
            self.values[current] = eval(self.code[key], {}, {"v": inputs}) & self.mask
            stack.pop()
        return self.values[net]

    def degenerate(self, value, least):
        ones = bin(value).count("1")
        return ones < least or self.patterns - ones < least


# ----------------------------------------------------------------------------
# Proofs with an SMT solver
# ----------------------------------------------------------------------------

def smt_function(expression, operand):
    """Liberty function to an SMT-LIB term; operand maps a pin to a term."""
    tokens = re.findall(r"[A-Za-z_]\w*|[01]|[!*&+|^()]", expression)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def unary():
        token = take()
        if token == "!":
            return f"(not {unary()})"
        if token == "(":
            term = disjunction()
            take()
            return term
        if token == "1":
            return "true"
        if token == "0":
            return "false"
        return operand(token)

    def conjunction():
        terms = [unary()]
        while peek() in ("*", "&"):
            take()
            terms.append(unary())
        return terms[0] if len(terms) == 1 else f"(and {' '.join(terms)})"

    def exclusive():
        terms = [conjunction()]
        while peek() == "^":
            take()
            terms.append(conjunction())
        term = terms[0]
        for other in terms[1:]:
            term = f"(xor {term} {other})"
        return term

    def disjunction():
        terms = [exclusive()]
        while peek() in ("+", "|"):
            take()
            terms.append(exclusive())
        return terms[0] if len(terms) == 1 else f"(or {' '.join(terms)})"

    return disjunction()


class Prover:
    """Proves nets of two netlists equal over their common leaves with z3."""

    def __init__(self, functions, sides):
        self.functions = functions
        self.sides = sides          # side name -> (netlist, alias)
        self.lines = []
        self.defined = set()
        self.leaves = {}

    def leaf(self, key):
        if key not in self.leaves:
            name = f"l{len(self.leaves)}"
            self.leaves[key] = name
            self.lines.append(f"(declare-const {name} Bool)")
        return self.leaves[key]

    def term(self, side, net):
        netlist, alias = self.sides[side]
        stack = [net]
        while stack:
            current = stack[-1]
            symbol = self.name(side, netlist, current)
            if symbol in self.defined:
                stack.pop()
                continue
            cell, pin = netlist.driver[current]
            if cell == "port":
                expression = self.leaf(f"port:{pin}")
            else:
                master, connections = netlist.cells[cell]
                if not self.functions.combinational(master):
                    kind = "reg" if master in self.functions.sequential else "macro"
                    expression = self.leaf(f"{kind}:{alias.get(cell, cell)}:{pin}")
                else:
                    inputs = [connections[p] for p in self.functions.inputs[master] if p in connections]
                    pending = [n for n in inputs if self.name(side, netlist, n) not in self.defined]
                    if pending:
                        stack.extend(pending)
                        continue
                    expression = smt_function(
                        self.functions.outputs[master][pin],
                        lambda p: self.name(side, netlist, connections[p]))
            self.lines.append(f"(define-fun {symbol} () Bool {expression})")
            self.defined.add(symbol)
            stack.pop()
        return self.name(side, netlist, net)

    def name(self, side, netlist, net):
        return "|" + f"{side}:{net}".replace("|", "_").replace("\\", "_") + "|"

    def prove(self, pairs, solver="z3", seconds=600):
        """pairs: [(side_a, net_a, side_b, net_b)]; returns a list of booleans."""
        import subprocess
        queries = []
        for side_a, net_a, side_b, net_b in pairs:
            a = self.term(side_a, net_a)
            b = self.term(side_b, net_b)
            queries.append(f"(push 1)\n(assert (not (= {a} {b})))\n(check-sat)\n(pop 1)")
        script = "\n".join(self.lines + queries) + "\n(exit)\n"
        done = subprocess.run([solver, "-in", "-smt2"], input=script, capture_output=True,
                              text=True, timeout=seconds)
        answers = [line.strip() for line in done.stdout.splitlines() if line.strip() in ("sat", "unsat", "unknown")]
        if done.returncode != 0 or len(answers) != len(pairs):
            raise RuntimeError(f"{solver} gave {len(answers)} answers for {len(pairs)} queries: "
                               f"{done.stdout[-400:]} {done.stderr[-400:]}")
        if "unknown" in answers:
            raise RuntimeError(f"{solver} left {answers.count('unknown')} queries undecided")
        return [answer == "unsat" for answer in answers]
