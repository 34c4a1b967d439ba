#!/usr/bin/env python3
# ----------------------------------------------------------------
# phase_eco.py
# Cell edits that bring the routed tile to new RTL
# ----------------------------------------------------------------

"""Compares the routed tile's netlist with a synthesis of the new RTL and
writes the cell edits, as a Tcl list, that make the routed netlist compute
the new next state of the named registers.

Each register's next-state cone is taken from the new synthesis, back to
register outputs and ports. A net of the cone that computes what a net of
the routed tile computes is taken from there, so that only the logic that
changed is added. Nets are paired by their values under the same random
register states and port values in both netlists, and then by cells of the
same function on paired inputs. Sign-off's equivalence check proves the
result, so a false pairing can't pass unseen.
"""

import gzip

import argparse
import re
import sys
from collections import defaultdict

# ================================================================
# Netlists and cells
# ================================================================

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bhd][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{}.,;:=]")


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    return TOKEN.findall(text)


def plain(name):
    return name[1:] if name.startswith("\\") else name


class Netlist:
    """A flat structural netlist: ports, and instances with pin-to-net maps."""

    def __init__(self, path):
        self.inputs, self.outputs = set(), set()
        self.cells = {}
        self.masters = {}
        self.parse(tokens(open(path).read()))

    def parse(self, words):
        position = 0

        def net_at(index):
            name = plain(words[index])
            if index + 3 < len(words) and words[index + 1] == "[":
                return f"{name}[{words[index + 2]}]", index + 4
            return name, index + 1

        while position < len(words):
            word = words[position]
            if word in ("input", "output", "wire", "inout"):
                end = words.index(";", position)
                bits = None
                index = position + 1
                if words[index] == "[":
                    high, low = int(words[index + 1]), int(words[index + 3])
                    bits = range(min(high, low), max(high, low) + 1)
                    index += 5
                names = [plain(w) for w in words[index:end] if w != ","]
                for name in names:
                    expanded = [f"{name}[{bit}]" for bit in bits] if bits is not None else [name]
                    if word == "input":
                        self.inputs.update(expanded)
                    elif word == "output":
                        self.outputs.update(expanded)
                position = end + 1
            elif word in ("module", "endmodule", "assign"):
                position = words.index(";", position) + 1 if word != "endmodule" else position + 1
            elif position + 2 < len(words) and words[position + 2] == "(":
                master, instance = word, plain(words[position + 1])
                pins = {}
                index = position + 3
                while words[index] != ")":
                    if words[index] == ".":
                        pin = words[index + 1]
                        if words[index + 3] == ")":
                            index += 4
                        else:
                            net, after = net_at(index + 3)
                            pins[pin] = net
                            index = after + 1
                    else:
                        index += 1
                self.cells[instance] = pins
                self.masters[instance] = master
                position = words.index(";", index) + 1
            else:
                position += 1


def read_directions(lef_paths):
    """Output pins of every cell master, from the cell LEFs."""
    outputs = defaultdict(set)
    for path in lef_paths:
        macro = pin = None
        for line in open(path):
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "MACRO":
                macro = fields[1]
            elif fields[0] == "PIN" and macro:
                pin = fields[1]
            elif fields[0] == "DIRECTION" and macro and pin and fields[1].startswith("OUTPUT"):
                outputs[macro].add(pin)
            elif fields[0] == "END" and len(fields) > 1 and fields[1] == pin:
                pin = None
    return outputs


def read_functions(liberty_paths):
    """Output functions of every combinational cell, by cell name without Vt."""
    functions = {}
    for path in liberty_paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = None
        with opener(path, "rt") as channel:
            for line in channel:
                match = re.match(r"\s*cell\s*\(\s*\"?([A-Za-z0-9_]+)", line)
                if match:
                    cell = re.sub(r"_ASAP7_75t_[A-Z]+$", "", match.group(1))
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?([A-Za-z0-9_]+)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r'\s*function\s*:\s*"([^"]+)"', line)
                if match and cell and pin:
                    functions.setdefault(cell, {})[pin] = match.group(1)
    return functions


def evaluate(expression, values, mask):
    """A Liberty function on words of bits."""
    text = expression.replace("!", " ~ ").replace("*", " & ").replace("+", " | ")
    text = re.sub(r"\b([A-Za-z_][A-Za-z0-9_]*)\b", lambda m: f"values['{m.group(1)}']", text)
    return eval(text) & mask


def signatures(view, functions, register_values, port_values, width):
    """Value of every net under the given register and port values."""
    mask = (1 << width) - 1
    value = {}
    for net in view.netlist.inputs:
        value[net] = port_values(net)
    for instance, master in view.netlist.masters.items():
        if is_sequential(master):
            state = register_values(register_name(instance))
            for pin, net in view.output_pins(instance).items():
                value[net] = (~state & mask) if pin == "QN" else state
    pending = [i for i, m in view.netlist.masters.items() if not is_sequential(m)]
    while pending:
        waiting = []
        for instance in pending:
            inputs = view.input_pins(instance)
            if any(net not in value for net in inputs.values()):
                waiting.append(instance)
                continue
            base = re.sub(r"_ASAP7_75t_[A-Z]+$", "", view.netlist.masters[instance])
            pins = {pin: value[net] for pin, net in inputs.items()}
            for pin, net in view.output_pins(instance).items():
                if base.startswith("TIEHI"):
                    value[net] = mask
                elif base.startswith("TIELO"):
                    value[net] = 0
                else:
                    value[net] = evaluate(functions[base][pin], pins, mask)
        if len(waiting) == len(pending):
            sys.exit(f"phase_eco: {len(waiting)} cells on a loop or without inputs, such as {waiting[0]}")
        pending = waiting
    return value


def function_of(master):
    base = re.sub(r"_ASAP7_75t_[A-Z]+$", "", master)
    return re.sub(r"(x\d+f?|xp\d+)$", "", base)


def is_sequential(master):
    return bool(re.match(r"(DFF|SDF|DHL|DLL|ICG|ASYNC)", master))


def is_wire_cell(master):
    return bool(re.match(r"(BUF|HB\d)", master))


def register_name(instance):
    return instance.split("$")[0]


# ================================================================
# Drivers and canonical nets
# ================================================================


class View:
    """Drivers and loads of one netlist."""

    def __init__(self, netlist, outputs):
        self.netlist = netlist
        self.outputs = outputs
        self.driver = {}
        self.loads = defaultdict(list)
        for instance, pins in netlist.cells.items():
            master = netlist.masters[instance]
            for pin, net in pins.items():
                if pin in outputs[master]:
                    self.driver[net] = (instance, pin)
                else:
                    self.loads[net].append((instance, pin))

    def input_pins(self, instance):
        master = self.netlist.masters[instance]
        return {pin: net for pin, net in self.netlist.cells[instance].items()
                if pin not in self.outputs[master]}

    def output_pins(self, instance):
        master = self.netlist.masters[instance]
        return {pin: net for pin, net in self.netlist.cells[instance].items()
                if pin in self.outputs[master]}

    def root(self, net):
        """The net behind any chain of buffers and delay cells."""
        seen = set()
        while net in self.driver and net not in seen:
            seen.add(net)
            instance, _ = self.driver[net]
            master = self.netlist.masters[instance]
            if is_wire_cell(master):
                net = next(iter(self.input_pins(instance).values()))
                continue
            # an inverter pair from repair counts as a wire too
            if function_of(master) == "INV":
                inner = next(iter(self.input_pins(instance).values()))
                if inner in self.driver:
                    first, _ = self.driver[inner]
                    if function_of(self.netlist.masters[first]) == "INV":
                        net = next(iter(self.input_pins(first).values()))
                        continue
            break
        return net

    def canonical(self, net):
        """The net that new loads join: an input port's buffer output."""
        if net in self.netlist.inputs:
            for instance, _ in self.loads[net]:
                if is_wire_cell(self.netlist.masters[instance]):
                    return next(iter(self.output_pins(instance).values()))
        return net


# ================================================================
# Edits
# ================================================================


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--routed", required=True, help="netlist of the routed tile")
    parser.add_argument("--synthesis", required=True, help="synthesis of the new RTL")
    parser.add_argument("--lefs", required=True, nargs="+")
    parser.add_argument("--registers", required=True, nargs="+",
                        help="register name patterns whose next state is rebuilt")
    parser.add_argument("--substitute", nargs="*", default=[],
                        help="OLD:NEW:PATTERN, the register NEW takes the place of OLD where OLD is read "
                             "only on the way to registers matching PATTERN")
    parser.add_argument("--rename", nargs="*", default=[],
                        help="NEW=OLD, the new register NEW takes the flop of OLD")
    parser.add_argument("--inverter", default="INVx1_ASAP7_75t_R")
    parser.add_argument("--liberty", nargs="+", required=True, help="Liberty files for the cell functions")
    parser.add_argument("--width", type=int, default=2048, help="random runs for the net signatures")
    parser.add_argument("--band-nets", help="nets with wires near the outline, which new logic avoids reading")
    parser.add_argument("--copy-registers", action="store_true",
                        help="read a copy of a register whose output runs near the outline")
    parser.add_argument("--prefix", default="phase_eco")
    parser.add_argument("--twins", required=True, help="flop and scan twin base names, in pairs")
    parser.add_argument("--edits", required=True, help="Tcl list of edits to write")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    outputs = read_directions(args.lefs)
    routed = View(Netlist(args.routed), outputs)
    synthesis = View(Netlist(args.synthesis), outputs)
    twins = dict(zip(args.twins.split()[0::2], args.twins.split()[1::2]))
    patterns = [re.compile(pattern) for pattern in args.registers]

    def rebuilt(instance):
        return any(pattern.fullmatch(register_name(instance)) for pattern in patterns)

    # registers on both sides, by name without synthesis's type suffix
    routed_registers = {register_name(i): i for i, m in routed.netlist.masters.items() if is_sequential(m)}
    for entry in args.rename:
        new_name, old_name = entry.split("=")
        if old_name not in routed_registers:
            sys.exit(f"phase_eco: no register {old_name} in the routed tile for {new_name}")
        routed_registers[new_name] = routed_registers.pop(old_name)
    new_registers = {register_name(i): i for i, m in synthesis.netlist.masters.items() if is_sequential(m)}

    edits = []
    report = []
    counter = [0]

    def fresh(kind):
        counter[0] += 1
        return f"{args.prefix}_{kind}_{counter[0]}"

    # ------------------------------------------------------------
    # Structural hash of the routed tile's logic
    # ------------------------------------------------------------

    def routed_key(instance):
        pins = tuple(sorted((pin, routed.root(net)) for pin, net in routed.input_pins(instance).items()))
        return function_of(routed.netlist.masters[instance]), pins

    existing = {}
    for instance, master in routed.netlist.masters.items():
        if is_sequential(master) or is_wire_cell(master):
            continue
        key = routed_key(instance)
        if key not in existing:
            outputs_of = routed.output_pins(instance)
            existing[key] = {pin: routed.root(net) for pin, net in outputs_of.items()}

    # ------------------------------------------------------------
    # Net signatures under one random state of both netlists
    # ------------------------------------------------------------

    import random
    draw = random.Random(1)
    width = args.width
    mask = (1 << width) - 1
    state = {}

    def register_values(name):
        return state.setdefault(("register", name), draw.getrandbits(width))

    def port_values(name):
        return state.setdefault(("port", name), draw.getrandbits(width))

    functions = read_functions(args.liberty)
    routed_values = signatures(routed, functions, register_values, port_values, width)
    new_values = signatures(synthesis, functions, register_values, port_values, width)

    # Nearly constant values pair by chance, so they are left to the
    # structural match
    def telling(value):
        ones = bin(value).count("1")
        return width // 64 < ones < width - width // 64

    band = set()
    if args.band_nets:
        band = {line.strip() for line in open(args.band_nets) if line.strip()}

    # Among nets of one value, one without wires near the outline is
    # read first, then the inverse of one, then any
    candidates = {}
    for net, value in routed_values.items():
        if telling(value):
            candidates.setdefault(value, []).append(net)

    def choose(value, anywhere):
        same = [net for net in candidates.get(value, []) if net not in band]
        if same:
            return sorted(same)[0], False
        inverse = [net for net in candidates.get(value ^ mask, []) if net not in band]
        if inverse:
            return sorted(inverse)[0], True
        if anywhere and value in candidates:
            return routed.root(candidates[value][0]), False
        return None, False

    def read_as(net, inverted):
        if inverted:
            output = fresh("net")
            created_cells.append((fresh("cell"), args.inverter, {"A": net, "Y": output}))
            inverted_pairs[0] += 1
            return output
        return net

    paired = [0]
    inverted_pairs = [0]

    # ------------------------------------------------------------
    # Mapping of the new synthesis's nets onto the routed tile
    # ------------------------------------------------------------

    new_flops = {}
    mapped = {}
    created_cells = []
    reused = [0]

    def flop_output(name):
        if name in routed_registers:
            instance = routed_registers[name]
            return routed.netlist.cells[instance].get("QN") or routed.netlist.cells[instance].get("Q")
        if name not in new_flops:
            if name not in new_registers:
                sys.exit(f"phase_eco: register {name} is in neither netlist")
            # the database keeps the brackets of a register's name escaped,
            # as it read them from the routed netlist
            instance = new_registers[name].replace("[", "\\[").replace("]", "\\]")
            new_flops[name] = {"instance": instance, "net": fresh("net")}
        return new_flops[name]["net"]

    copies = []

    def logic_anew(net):
        """Whether the logic behind a net can be built from nets outside the band."""
        seen, stack = set(), [net]
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            value = new_values.get(current)
            if value is not None and choose(value, False)[0] is not None:
                continue
            if current in synthesis.netlist.inputs or current not in synthesis.driver:
                return False
            instance, _ = synthesis.driver[current]
            if is_sequential(synthesis.netlist.masters[instance]):
                continue
            stack.extend(synthesis.input_pins(instance).values())
            if len(seen) > 400:
                return False
        return True

    def copy_output(instance):
        name = register_name(instance) + "_copy"
        if name not in new_flops:
            escaped = (instance + "_copy").replace("[", "\\[").replace("]", "\\]")
            new_flops[name] = {"instance": escaped, "net": fresh("net"),
                               "master": synthesis.netlist.masters[instance]}
            data = synthesis.netlist.cells[instance]["D"]
            map_net(data)
            new_flops[name]["data"] = routed.canonical(mapped[data])
        return new_flops[name]["net"]

    def map_net(net):
        """The routed net that carries the value of this net of the new synthesis."""
        stack = [net]
        while stack:
            current = stack[-1]
            if current in mapped:
                stack.pop()
                continue
            value = new_values.get(current)
            if current in synthesis.netlist.inputs or current not in synthesis.driver:
                if current not in routed.netlist.inputs and current not in routed.driver:
                    sys.exit(f"phase_eco: net {current} of the synthesis has no counterpart in the routed tile")
                net, inverted = choose(value, False) if value is not None else (None, False)
                mapped[current] = read_as(net, inverted) if net is not None else routed.root(current)
                stack.pop()
                continue
            instance, pin = synthesis.driver[current]
            master = synthesis.netlist.masters[instance]
            # a net of the routed tile outside the band first, then one
            # inside it only for logic that cannot be built anew
            if value is not None and (value in candidates or (value ^ mask) in candidates):
                net, inverted = choose(value, False)
                if net is None and not is_sequential(master) and not logic_anew(current):
                    net, inverted = choose(value, True)
                if net is not None:
                    mapped[current] = read_as(net, inverted)
                    paired[0] += 1
                    stack.pop()
                    continue
            if is_sequential(master):
                name = register_name(instance)
                output = flop_output(name)
                if args.copy_registers and output in band and name not in new_flops:
                    # a copy of the register, away from the outline
                    copies.append(name)
                    output = copy_output(instance)
                mapped[current] = output
                stack.pop()
                continue
            inputs = synthesis.input_pins(instance)
            pending = [n for n in inputs.values() if n not in mapped]
            if pending:
                stack.extend(pending)
                continue
            stack.pop()
            if is_wire_cell(master):
                mapped[current] = mapped[next(iter(inputs.values()))]
                continue
            key = (function_of(master), tuple(sorted((p, mapped[n]) for p, n in inputs.items())))
            if key in existing and all(p in existing[key] for p in synthesis.output_pins(instance)):
                for out_pin, out_net in synthesis.output_pins(instance).items():
                    mapped[out_net] = existing[key][out_pin]
                reused[0] += 1
                continue
            name = fresh("cell")
            connections = {p: routed.canonical(mapped[n]) for p, n in inputs.items()}
            for out_pin, out_net in synthesis.output_pins(instance).items():
                connections[out_pin] = mapped.setdefault(out_net, fresh("net"))
            created_cells.append((name, master, connections))
            existing[key] = {p: connections[p] for p in synthesis.output_pins(instance)}

    # ------------------------------------------------------------
    # Next state of each rebuilt register
    # ------------------------------------------------------------

    reconnect = []
    for name, instance in sorted(new_registers.items()):
        if not rebuilt(instance):
            continue
        data = synthesis.netlist.cells[instance]["D"]
        map_net(data)
        target = mapped[data]
        if name in routed_registers:
            old = routed.netlist.cells[routed_registers[name]]["D"]
            if routed.root(old) == target:
                continue
            reconnect.append((routed_registers[name], "D", routed.canonical(target)))
        else:
            flop_output(name)
            new_flops[name]["master"] = synthesis.netlist.masters[instance]
            new_flops[name]["data"] = routed.canonical(target)

    removed_registers = [instance for name, instance in routed_registers.items()
                         if rebuilt(instance) and name not in new_registers]

    # ------------------------------------------------------------
    # Registers that take the place of others in some cones
    # ------------------------------------------------------------

    def registers_reached(net):
        found, stack, seen = set(), [net], set()
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            if current in routed.netlist.outputs:
                found.add("port " + current)
            for instance, pin in routed.loads[current]:
                if is_sequential(routed.netlist.masters[instance]):
                    found.add(register_name(instance))
                else:
                    stack.extend(routed.output_pins(instance).values())
        return found

    substituted = []
    inverters = []
    for entry in args.substitute:
        old_name, new_name, target = entry.split(":")
        target = re.compile(target)
        if old_name not in routed_registers:
            sys.exit(f"phase_eco: no register {old_name} in the routed tile")
        old_instance = routed_registers[old_name]
        source = routed.netlist.cells[old_instance].get("QN")
        new_output = flop_output(new_name)
        inverted_output = None
        # pins behind the register, through buffers and inverters, with
        # the number of inversions on the way
        stack = [(source, 0)]
        sinks = []
        while stack:
            net, parity = stack.pop()
            for instance, pin in routed.loads[net]:
                master = routed.netlist.masters[instance]
                if is_sequential(master):
                    continue
                if is_wire_cell(master) or function_of(master) == "INV":
                    step = 1 if function_of(master) == "INV" else 0
                    for out_net in routed.output_pins(instance).values():
                        reached = registers_reached(out_net)
                        if reached and all(target.fullmatch(name) for name in reached):
                            sinks.append((instance, pin, net, parity))
                        else:
                            stack.append((out_net, parity + step))
                    continue
                reached = set()
                for out_net in routed.output_pins(instance).values():
                    reached |= registers_reached(out_net)
                if reached and all(target.fullmatch(name) for name in reached):
                    sinks.append((instance, pin, net, parity))
        if not sinks:
            sys.exit(f"phase_eco: {old_name} reaches no register of {target.pattern} alone")
        for instance, pin, net, parity in sinks:
            if parity % 2 == 0:
                reconnect.append((instance, pin, new_output))
            else:
                if inverted_output is None:
                    inverted_output = fresh("net")
                    inverters.append((fresh("cell"), new_output, inverted_output))
                reconnect.append((instance, pin, inverted_output))
            substituted.append(f"{old_name} -> {new_name} at {instance}/{pin}")

    # ------------------------------------------------------------
    # Edit list
    # ------------------------------------------------------------

    nets = {net for _, _, connections in created_cells for net in connections.values()
            if net.startswith(args.prefix)}
    nets |= {flop["net"] for flop in new_flops.values()}
    nets |= {output for _, _, output in inverters}
    for net in sorted(nets):
        edits.append(["net", net])
    for name, master, connections in created_cells:
        edits.append(["cell", name, master])
        for pin, net in sorted(connections.items()):
            edits.append(["connect", name, pin, net])
    for name, source, output in inverters:
        edits.append(["cell", name, args.inverter])
        edits.append(["connect", name, "A", source])
        edits.append(["connect", name, "Y", output])
    for name, flop in sorted(new_flops.items()):
        if "master" not in flop:
            sys.exit(f"phase_eco: register {name} is read by the new logic but has no next state")
        base = re.sub(r"_ASAP7_75t_[A-Z]+$", "", flop["master"])
        suffix = flop["master"][len(base):]
        if base not in twins:
            sys.exit(f"phase_eco: flop {flop['master']} has no scan twin")
        edits.append(["flop", flop["instance"], twins[base] + suffix, flop["data"], flop["net"]])
    for instance, pin, net in reconnect:
        edits.append(["reconnect", instance, pin, net])
    for instance in removed_registers:
        edits.append(["remove_flop", instance])

    with open(args.edits, "w") as channel:
        for edit in edits:
            channel.write(" ".join("{" + str(word) + "}" for word in edit) + "\n")

    rebuilt_count = sum(1 for instance in new_registers.values() if rebuilt(instance))
    report.append(f"registers rebuilt      {rebuilt_count}")
    report.append(f"next states rewired    {len(reconnect)}")
    report.append(f"registers added        {len(new_flops)}, {len(copies)} of them copies away from the outline")
    report.append(f"registers removed      {len(removed_registers)}")
    report.append(f"cells added            {len(created_cells)}")
    report.append(f"cells reused           {reused[0]}")
    report.append(f"nets paired by value   {paired[0]}, {inverted_pairs[0]} of them through a new inverter")
    for name in sorted(new_flops):
        report.append(f"added register         {name}")
    for line in substituted:
        report.append(f"substituted            {line}")
    for instance, pin, _ in reconnect:
        report.append(f"rewired                {instance}/{pin}")
    with open(args.report, "w") as channel:
        channel.write("\n".join(report) + "\n")
    print("\n".join("phase_eco: " + line for line in report[:6]))


if __name__ == "__main__":
    main()
