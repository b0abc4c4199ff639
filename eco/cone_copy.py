# ----------------------------------------------------------------------
# cone_copy.py
# Changed register cones between two synthesized netlists
# ----------------------------------------------------------------------

"""Usage: cone_copy.py OLD.v NEW.v CELLS.txt PLAN.tcl REPORT.txt LIBERTY...

Compares the netlist that the database was built from (OLD) with the
netlist of the patched RTL (NEW), both from the same synthesis script.
Every net is given a structural signature from the state elements, ports
and constants that drive it, so that equal logic matches whatever the
names of its gates and nets. A register whose inputs have another
signature in NEW, or that OLD lacks, is changed. The plan lists the gates
of NEW that drive those inputs and have no match in OLD, each input of
such a gate as a new net or as the driver pin of a matching OLD net, and
the register pins to reconnect. eco/functional_eco.tcl applies it.
CELLS lists the instances of the database; an OLD gate that repair has
since removed is copied from NEW instead of referenced.
"""

import gzip
import hashlib
import os
import re
import subprocess
import sys
import threading

# ----------------------------------------------------------------------
# Liberty: pin directions and state elements
# ----------------------------------------------------------------------


def read_liberty(paths):
    directions = {}
    functions = {}
    sequential = set()
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = None
        pin = None
        with opener(path, "rt") as text:
            for line in text:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    directions.setdefault(cell, {})
                    pin = None
                    continue
                if cell is None:
                    continue
                match = re.match(r"\s*(pin|bus)\s*\(\s*\"?([\w$\[\]]+)\"?\s*\)", line)
                if match:
                    pin = match.group(2)
                    continue
                match = re.match(r"\s*direction\s*:\s*\"?(\w+)\"?", line)
                if match and pin is not None:
                    directions[cell][pin] = match.group(1)
                    continue
                match = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
                if match and pin is not None:
                    functions.setdefault(cell, {})[pin] = match.group(1)
                    continue
                if re.match(r"\s*(ff|latch|ff_bank|latch_bank|statetable)\s*\(", line) \
                        or "clock_gating_integrated_cell" in line or "memory (" in line:
                    sequential.add(cell)

    # Macros have outputs without a function and are taken as state
    for cell, pins in directions.items():
        if any(direction == "output" and pin not in functions.get(cell, {}) for pin, direction in pins.items()):
            sequential.add(cell)
    return directions, functions, sequential


# ----------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------


# The database keeps an escaped identifier's brackets escaped
def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        text = text[1:].strip().replace("[", "\\[").replace("]", "\\]")
    return text


class Netlist:
    def __init__(self, path, directions):
        self.inputs = set()
        self.outputs = set()
        self.cells = {}          # instance -> (cell, {pin: net})
        self.driver = {}         # net -> (instance, pin) or ("<port>", name)
        self.loads = {}          # net -> [(instance, pin)]
        self.parse(path, directions)

    def parse(self, path, directions):
        with open(path) as handle:
            text = handle.read()
        text = re.sub(r"\(\*.*?\*\)", "", text, flags=re.S)
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        body = text[text.index(");", text.index("module")) + 2:text.rindex("endmodule")]
        statements = body.split(";")
        for statement in statements:
            statement = statement.strip()
            if not statement:
                continue
            match = re.match(r"(input|output|inout|wire)\s*(\[(\d+):(\d+)\])?\s*(.+)$", statement, re.S)
            if match:
                kind = match.group(1)
                names = [net_name(name) for name in match.group(5).split(",")]
                bits = []
                for name in names:
                    if match.group(2):
                        high = int(match.group(3))
                        low = int(match.group(4))
                        for bit in range(min(low, high), max(low, high) + 1):
                            bits.append("%s[%d]" % (name, bit))
                    else:
                        bits.append(name)
                if kind == "input":
                    self.inputs.update(bits)
                elif kind == "output":
                    self.outputs.update(bits)
                continue
            if statement.startswith("assign"):
                raise SystemExit("cone_copy: assign statements are not handled: %s" % statement[:80])
            match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, re.S)
            if not match:
                raise SystemExit("cone_copy: unparsed statement: %s" % statement[:120])
            cell = match.group(1)
            instance = net_name(match.group(2))
            pins = {}
            for pin, net in re.findall(r"\.(\w+)\s*\(\s*((?:\\\S+\s)|[^()]*?)\s*\)", match.group(3)):
                net = net_name(net)
                if net:
                    pins[pin] = net
            if cell not in directions:
                raise SystemExit("cone_copy: no Liberty view of %s (%s)" % (cell, instance))
            self.cells[instance] = (cell, pins)
        for name in self.inputs:
            self.driver[name] = ("<port>", name)
        for instance, (cell, pins) in self.cells.items():
            for pin, net in pins.items():
                direction = directions[cell].get(pin)
                if direction is None:
                    raise SystemExit("cone_copy: %s has no pin %s" % (cell, pin))
                if direction == "output":
                    if net in self.driver:
                        raise SystemExit("cone_copy: net %s has two drivers" % net)
                    self.driver[net] = (instance, pin)
                else:
                    self.loads.setdefault(net, []).append((instance, pin))


# ----------------------------------------------------------------------
# Signatures
# ----------------------------------------------------------------------


class Signatures:
    def __init__(self, netlist, directions, sequential):
        self.netlist = netlist
        self.directions = directions
        self.sequential = sequential
        self.memo = {}

    def of(self, net):
        if net in self.memo:
            return self.memo[net]
        if re.match(r"^\d+'[bh][01x]+$", net):
            result = "const:" + net
        elif net not in self.netlist.driver:
            result = "undriven:" + net
        else:
            instance, pin = self.netlist.driver[net]
            if instance == "<port>":
                result = "port:" + pin
            else:
                cell, pins = self.netlist.cells[instance]
                if cell in self.sequential:
                    result = "state:%s/%s" % (instance, pin)
                else:
                    inputs = sorted((name, self.of(other)) for name, other in pins.items()
                                    if self.directions[cell][name] != "output")
                    text = "%s/%s(%s)" % (cell, pin, ",".join("%s=%s" % item for item in inputs))
                    result = hashlib.sha1(text.encode()).hexdigest()
        self.memo[net] = result
        return result


# ----------------------------------------------------------------------
# Random simulation of the next-state functions
# ----------------------------------------------------------------------

# Liberty functions here use !, *, + and ^ on pin names, with parentheses.
def compile_function(text):
    tokens = re.findall(r"[A-Za-z_]\w*|[!*+^()'01]", text)
    position = [0]

    def peek():
        return tokens[position[0]] if position[0] < len(tokens) else None

    def take():
        token = tokens[position[0]]
        position[0] += 1
        return token

    def primary():
        token = take()
        if token == "!":
            return "(MASK ^ %s)" % primary()
        if token == "(":
            inner = expression()
            if take() != ")":
                raise SystemExit("cone_copy: unbalanced function %s" % text)
            result = "(%s)" % inner
        elif token == "0":
            result = "0"
        elif token == "1":
            result = "MASK"
        else:
            result = "P[%r]" % token
        while peek() == "'":
            take()
            result = "(MASK ^ %s)" % result
        return result

    def product():
        result = primary()
        while peek() in ("*", "!", "(") or (peek() is not None and re.match(r"[A-Za-z_]", peek())):
            if peek() == "*":
                take()
            result = "%s & %s" % (result, primary())
        return result

    def exclusive():
        result = product()
        while peek() == "^":
            take()
            result = "(%s ^ %s)" % (result, product())
        return result

    def expression():
        result = exclusive()
        while peek() == "+":
            take()
            result = "(%s | %s)" % (result, exclusive())
        return result

    code = expression()
    if position[0] != len(tokens):
        raise SystemExit("cone_copy: unparsed function %s" % text)
    return eval("lambda P, MASK: " + code)


class Simulation:
    """Values of every net over WIDTH random assignments of the leaves."""

    WIDTH = 4096

    def __init__(self, netlist, directions, functions, sequential, signatures):
        self.netlist = netlist
        self.directions = directions
        self.functions = functions
        self.sequential = sequential
        self.signatures = signatures
        self.compiled = {}
        self.memo = {}
        self.mask = (1 << self.WIDTH) - 1

    def leaf(self, name):
        digest = hashlib.sha256(name.encode()).digest()
        value = 0
        counter = 0
        while value.bit_length() < self.WIDTH:
            value = (value << 256) | int.from_bytes(hashlib.sha256(digest + bytes([counter % 256, counter // 256])).digest(), "big")
            counter += 1
        return value & self.mask

    def of(self, net):
        if net in self.memo:
            return self.memo[net]
        signature = self.signatures.of(net)
        if signature.startswith(("state:", "port:", "undriven:")):
            result = self.leaf(signature)
        elif signature.startswith("const:"):
            result = self.mask if net.endswith("1") else 0
        else:
            instance, pin = self.netlist.driver[net]
            cell, pins = self.netlist.cells[instance]
            key = (cell, pin)
            if key not in self.compiled:
                if pin not in self.functions.get(cell, {}):
                    raise SystemExit("cone_copy: no function for %s/%s" % (cell, pin))
                self.compiled[key] = compile_function(self.functions[cell][pin])
            values = {name: self.of(other) for name, other in pins.items()
                      if self.directions[cell][name] != "output"}
            result = self.compiled[key](values, self.mask) & self.mask
        self.memo[net] = result
        return result


# ----------------------------------------------------------------------
# Proof of unchanged next-state functions
# ----------------------------------------------------------------------

def verilog_function(text, pins):
    tokens = re.findall(r"[A-Za-z_]\w*|[!*+^()'01]", text)
    out = []
    previous = None
    for token in tokens:
        operand_start = token == "!" or token == "(" or token in "01" or re.match(r"[A-Za-z_]", token)
        if previous is not None and operand_start and (previous == ")" or previous in "01" or previous == "'"
                                                       or re.match(r"[A-Za-z_]", previous)):
            out.append("&")
        if token == "!":
            out.append("~")
        elif token == "*":
            out.append("&")
        elif token == "+":
            out.append("|")
        elif token == "'":
            raise SystemExit("cone_copy: postfix complement not handled in %s" % text)
        elif token in "01":
            out.append("1'b" + token)
        elif re.match(r"[A-Za-z_]", token):
            out.append(pins[token])
        else:
            out.append(token)
        previous = token
    return " ".join(out)


def write_cut(netlist, module, prefix, points, leaves, directions, functions, sequential, path):
    """Netlist as logic between state elements: leaves in, points out."""
    names = {}

    def name(net):
        if net not in names:
            names[net] = "%s%d" % (prefix, len(names))
        return names[net]

    lines = []
    for leaf_name, leaf_net in leaves:
        if leaf_net is not None:
            lines.append("  assign %s = %s;" % (name(leaf_net), leaf_name))
    for instance, (cell, pins) in netlist.cells.items():
        if cell in sequential:
            continue
        inputs = {pin: name(net) for pin, net in pins.items() if directions[cell][pin] != "output"}
        for pin, net in pins.items():
            if directions[cell][pin] == "output":
                if pin not in functions.get(cell, {}):
                    raise SystemExit("cone_copy: no function for %s/%s" % (cell, pin))
                lines.append("  assign %s = %s;" % (name(net), verilog_function(functions[cell][pin], inputs)))
    for point_name, point_net in points:
        if point_net is None:
            lines.append("  assign %s = 1'b0;" % point_name)
        elif re.match(r"^\d+'[bh][01x]+$", point_net):
            lines.append("  assign %s = 1'b%s;" % (point_name, point_net[-1]))
        else:
            lines.append("  assign %s = %s;" % (point_name, name(point_net)))
    ports = [leaf for leaf, _ in leaves] + [point for point, _ in points]
    with open(path, "w") as handle:
        handle.write("module %s(%s);\n" % (module, ", ".join(ports)))
        for leaf, _ in leaves:
            handle.write("  input %s;\n" % leaf)
        for point, _ in points:
            handle.write("  output %s;\n" % point)
        for net in names.values():
            handle.write("  wire %s;\n" % net)
        handle.write("\n".join(lines) + "\nendmodule\n")


def prove_unchanged(old, new, candidates, directions, functions, sequential, work, jobs=6):
    """Register inputs of candidates that yosys proves equal in OLD and NEW."""
    leaf_nets = {}
    for netlist_index, netlist in enumerate((old, new)):
        for net, (instance, pin) in netlist.driver.items():
            if instance == "<port>":
                leaf_nets.setdefault("port:" + pin, [None, None])[netlist_index] = net
            elif netlist.cells[instance][0] in sequential:
                leaf_nets.setdefault("state:%s/%s" % (instance, pin), [None, None])[netlist_index] = net
    leaf_keys = sorted(leaf_nets)
    leaves_old = [("leaf%d" % index, leaf_nets[key][0]) for index, key in enumerate(leaf_keys)]
    leaves_new = [("leaf%d" % index, leaf_nets[key][1]) for index, key in enumerate(leaf_keys)]

    # The points are split over several yosys runs side by side
    chunks = [list(range(start, len(candidates), jobs)) for start in range(jobs)]
    runs = []
    for number, chunk in enumerate(chunks):
        if not chunk:
            continue
        folder = "%s/proof_%d" % (work, number)
        os.makedirs(folder, exist_ok=True)
        points_old = [("point%d" % index, old.cells[candidates[index][0]][1].get(candidates[index][1])) for index in chunk]
        points_new = [("point%d" % index, new.cells[candidates[index][0]][1].get(candidates[index][1])) for index in chunk]
        write_cut(old, "gold", "g", points_old, leaves_old, directions, functions, sequential, folder + "/gold.v")
        write_cut(new, "gate", "h", points_new, leaves_new, directions, functions, sequential, folder + "/gate.v")
        script = ("read_verilog %s/gold.v %s/gate.v; proc; opt_clean; "
                  "equiv_make gold gate equiv; hierarchy -top equiv; equiv_simple; "
                  "tee -o %s/equiv_status.txt equiv_status" % (folder, folder, folder))
        log = open(folder + "/yosys.log", "w")
        runs.append((folder, chunk, subprocess.Popen(["yosys", "-q", "-p", script], stdout=log, stderr=subprocess.STDOUT)))
    unproven = set()
    for folder, chunk, process in runs:
        process.wait()
        try:
            with open(folder + "/equiv_status.txt") as handle:
                status = handle.read()
        except OSError:
            raise SystemExit("cone_copy: yosys wrote no equivalence report in %s" % folder)
        match = re.search(r"Found (\d+) \$equiv cells", status)
        if not match or int(match.group(1)) != len(chunk):
            raise SystemExit("cone_copy: %s reports %s equivalence points for %d" % (folder, match and match.group(1), len(chunk)))
        unproven.update(int(index) for index in re.findall(r"point(\d+)_gold", status))
    proved = [candidates[index] for index in range(len(candidates)) if index not in unproven]
    return proved, unproven, ""


# ----------------------------------------------------------------------
# Plan
# ----------------------------------------------------------------------


def tcl_word(text):
    return "{%s}" % text


def main():
    if len(sys.argv) < 7:
        raise SystemExit(__doc__)
    old_path, new_path, cells_path, plan_path, report_path = sys.argv[1:6]
    directions, functions, sequential = read_liberty(sys.argv[6:])
    with open(cells_path) as handle:
        database_cells = set(line.strip() for line in handle if line.strip())
    if not database_cells:
        raise SystemExit("cone_copy: no cells listed in %s" % cells_path)

    old = Netlist(old_path, directions)
    new = Netlist(new_path, directions)
    old_signatures = Signatures(old, directions, sequential)
    new_signatures = Signatures(new, directions, sequential)

    # A matching OLD net for every signature; the first driver found serves
    old_by_signature = {}
    for net in sorted(old.driver):
        old_by_signature.setdefault(old_signatures.of(net), net)

    old_simulation = Simulation(old, directions, functions, sequential, old_signatures)
    new_simulation = Simulation(new, directions, functions, sequential, new_signatures)

    # Flat mapping restructures logic far from the patch, so a register
    # input whose structure differs is changed only where random values
    # tell the two apart or yosys cannot prove them equal.
    changed = []
    added = []
    candidates = []
    for instance in sorted(new.cells):
        cell, pins = new.cells[instance]
        if cell not in sequential:
            continue
        if instance not in old.cells:
            added.append(instance)
            continue
        old_cell, old_pins = old.cells[instance]
        for pin, net in sorted(pins.items()):
            if directions[cell][pin] == "output":
                continue
            if pin not in old_pins:
                changed.append((instance, pin, net))
            elif old_signatures.of(old_pins[pin]) == new_signatures.of(net):
                continue
            elif old_simulation.of(old_pins[pin]) != new_simulation.of(net):
                changed.append((instance, pin, net))
            else:
                candidates.append((instance, pin))
    work = os.path.dirname(os.path.abspath(report_path))
    proved, unproven, status = prove_unchanged(old, new, candidates, directions, functions, sequential, work)
    for index in sorted(unproven):
        instance, pin = candidates[index]
        changed.append((instance, pin, new.cells[instance][1][pin]))
    changed.sort()
    simulated_apart = len(changed) - len(unproven)
    removed = sorted(name for name, (cell, _) in old.cells.items()
                     if cell in sequential and name not in new.cells)
    if removed:
        raise SystemExit("cone_copy: registers removed by the patch are not handled: %s" % removed[:5])

    # Gates to copy, from each changed input back to matching logic
    copies = {}
    new_nets = {}
    references = {}

    def reference(net):
        if net in references:
            return references[net]
        signature = new_signatures.of(net)
        old_net = old_by_signature.get(signature)
        old_driver = old.driver[old_net][0] if old_net else None
        if old_driver == "<port>":
            result = ("port", old.driver[old_net][1])
        elif old_driver is not None and old_driver in database_cells:
            result = ("driver", old_driver, old.driver[old_net][1], old_net)
        elif old_driver is not None and signature.startswith("state:"):
            raise SystemExit("cone_copy: register %s is not in the database" % old_driver)
        else:
            instance, pin = new.driver[net]
            if instance == "<port>":
                raise SystemExit("cone_copy: port %s is not in the old netlist" % pin)
            cell, pins = new.cells[instance]
            name = "eco1_net_%d" % (len(new_nets) + 1)
            new_nets[net] = name
            result = ("new", name)
            references[net] = result
            if cell in sequential:
                if instance not in added:
                    raise SystemExit("cone_copy: unmatched output of old register %s" % instance)
            else:
                copy = "eco1_cell_%d" % (len(copies) + 1)
                copies[instance] = (copy, cell, {})
                for input_pin, input_net in sorted(pins.items()):
                    if directions[cell][input_pin] == "output":
                        copies[instance][2][input_pin] = ("new", name)
                    else:
                        copies[instance][2][input_pin] = reference(input_net)
        references[net] = result
        return result

    register_inputs = [(instance, pin, reference(net)) for instance, pin, net in changed]
    new_registers = []
    for instance in added:
        cell, pins = new.cells[instance]
        connections = {}
        for pin, net in sorted(pins.items()):
            if directions[cell][pin] == "output":
                connections[pin] = reference(net)
            else:
                connections[pin] = reference(net)
        # The sibling is the OLD register on the same clock with the longest common name
        clock = new_signatures.of(pins.get("CLK", ""))
        best = None
        for other in sorted(old.cells):
            other_cell, other_pins = old.cells[other]
            if other_cell not in sequential or "CLK" not in other_pins:
                continue
            if old_signatures.of(other_pins["CLK"]) != clock:
                continue
            common = 0
            for a, b in zip(other, instance):
                if a != b:
                    break
                common += 1
            if best is None or common > best[0]:
                best = (common, other)
        if best is None:
            raise SystemExit("cone_copy: no old register on the clock of %s" % instance)
        new_registers.append((instance, cell, connections, best[1]))

    # Every copied gate's input comes from a copy, a new register or the old design
    for instance, (copy, cell, connections) in copies.items():
        for pin, ref in connections.items():
            if ref[0] == "new" and ref[1] not in new_nets.values():
                raise SystemExit("cone_copy: dangling reference %s" % (ref,))

    def ref_text(ref):
        return "{%s}" % " ".join(tcl_word(word) for word in ref)

    with open(plan_path, "w") as plan:
        plan.write("# Generated by eco/cone_copy.py from %s and %s; do not edit\n\n" % (old_path, new_path))
        plan.write("set eco_nets {\n")
        for name in sorted(set(new_nets.values()), key=lambda text: int(text.rsplit("_", 1)[1])):
            plan.write("  %s\n" % name)
        plan.write("}\n\nset eco_cells {\n")
        for instance, (copy, cell, connections) in sorted(copies.items(), key=lambda item: int(item[1][0].rsplit("_", 1)[1])):
            pins = " ".join("{%s %s}" % (pin, ref_text(ref)) for pin, ref in sorted(connections.items()))
            plan.write("  {%s %s {%s}}\n" % (copy, cell, pins))
        plan.write("}\n\nset eco_registers {\n")
        for instance, cell, connections, sibling in new_registers:
            pins = " ".join("{%s %s}" % (pin, ref_text(ref)) for pin, ref in sorted(connections.items()))
            plan.write("  {%s %s {%s} %s}\n" % (tcl_word(instance), cell, pins, tcl_word(sibling)))
        plan.write("}\n\nset eco_register_inputs {\n")
        for instance, pin, ref in register_inputs:
            plan.write("  {%s %s %s}\n" % (tcl_word(instance), pin, ref_text(ref)))
        plan.write("}\n")

    cell_count = {}
    for copy, cell, _ in copies.values():
        cell_count[cell] = cell_count.get(cell, 0) + 1
    with open(report_path, "w") as report:
        report.write("cone_copy: %d registers changed (%d inputs), %d new registers, %d gates copied, %d new nets\n"
                     % (len({item[0] for item in changed}), len(changed), len(added), len(copies), len(new_nets)))
        report.write("cone_copy: %d inputs told apart by %d random assignments, %d restructured inputs proved equal, %d not proved\n"
                     % (simulated_apart, Simulation.WIDTH, len(proved), len(unproven)))
        report.write("\nChanged register inputs\n")
        for instance, pin, _ in changed:
            report.write("  %s/%s\n" % (instance, pin))
        report.write("\nNew registers and their siblings\n")
        for instance, cell, _, sibling in new_registers:
            report.write("  %-40s %-24s %s\n" % (instance, cell, sibling))
        report.write("\nCopied gates by cell\n")
        for cell in sorted(cell_count):
            report.write("  %-28s %d\n" % (cell, cell_count[cell]))
    with open(report_path) as report:
        print(report.readline().rstrip())


def run(status):
    try:
        main()
    except SystemExit as stop:
        if stop.code not in (None, 0):
            print(stop.code, file=sys.stderr)
            status.append(1)
    except Exception as error:
        print("cone_copy: %r" % error, file=sys.stderr)
        status.append(1)


if __name__ == "__main__":
    # Signatures recurse through cones hundreds of gates deep
    sys.setrecursionlimit(1000000)
    threading.stack_size(512 * 1024 * 1024)
    status = []
    thread = threading.Thread(target=run, args=(status,))
    thread.start()
    thread.join()
    sys.exit(1 if status else 0)
