#!/usr/bin/env python3
# ----------------------------------------------------------------
# check_scan_shift.py
# Scan chain trace and shift bench of a netlist
# ----------------------------------------------------------------

import argparse
import os
import re
import sys
from collections import deque

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|\S")
DECLARATIONS = ("input", "output", "inout", "wire", "tri", "supply0", "supply1")
CELL_SUFFIX = re.compile(r"_ASAP7_75t_(R|L|SL)$")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^INV")

# Bits observed on each chain after its first pattern bit comes out
OBSERVED = 64


class NetlistError(Exception):
    pass


# ================================================================
# Structural Verilog
# ================================================================

class Module:
    def __init__(self, name):
        self.name = name
        self.port_order = []
        self.ports = {}
        self.ranges = {}
        self.instances = []
        self.parent = {}
        self.constants = 0

    def root(self, bit):
        path = []
        while self.parent.get(bit, bit) != bit:
            path.append(bit)
            bit = self.parent[bit]
        for step in path:
            self.parent[step] = bit
        return bit

    def join(self, first, second):
        first = self.root(first)
        second = self.root(second)
        if first != second:
            self.parent[second] = first

    def bits(self, name):
        if name not in self.ranges:
            return [name]
        msb, lsb = self.ranges[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


def constant_bits(module, token):
    size, _, value = token.partition("'")
    base = value[0].lower() if value[0] not in "sS" else value[1].lower()
    digits = value[1:] if value[0] not in "sS" else value[2:]
    digits = digits.replace("_", "")
    width = {"b": 1, "o": 3, "h": 4}.get(base)
    if width is None:
        if not digits.isdigit():
            raise NetlistError(f"constant {token} not handled")
        bits = bin(int(digits))[2:]
    else:
        bits = "".join(
            digit.lower() * width if digit.lower() in "xz?" else format(int(digit, 16), f"0{width}b")
            for digit in digits)
    size = int(size) if size else len(bits)
    bits = bits.rjust(size, "0")[-size:]
    names = []
    for bit in bits:
        module.constants += 1
        names.append(f"const{module.constants}:{bit}")
    return names


class Parser:
    def __init__(self, tokens, file_name):
        self.tokens = tokens
        self.position = 0
        self.file_name = file_name

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self, expected=None):
        if self.position >= len(self.tokens):
            raise NetlistError(f"{self.file_name}: ends early")
        token = self.tokens[self.position]
        self.position += 1
        if expected is not None and token != expected:
            raise NetlistError(f"{self.file_name}: expected '{expected}', found '{token}'")
        return token

    def number(self):
        token = self.take()
        if not token.isdigit():
            raise NetlistError(f"{self.file_name}: expected a number, found '{token}'")
        return int(token)

    def expression(self, module):
        token = self.take()
        if token == "{":
            if (self.peek() or "").isdigit() and self.tokens[self.position + 1] == "{":
                count = self.number()
                inner = self.expression(module)
                self.take("}")
                return inner * count
            bits = self.expression(module)
            while self.peek() == ",":
                self.take()
                bits += self.expression(module)
            self.take("}")
            return bits
        if "'" in token:
            return constant_bits(module, token)
        if token.isdigit():
            return constant_bits(module, f"32'd{token}")
        if self.peek() == "[":
            self.take()
            msb = self.number()
            if self.peek() == ":":
                self.take()
                lsb = self.number()
                self.take("]")
                step = -1 if msb >= lsb else 1
                return [f"{token}[{index}]" for index in range(msb, lsb + step, step)]
            self.take("]")
            return [f"{token}[{msb}]"]
        return module.bits(token)

    def declaration(self, module, kind):
        span = None
        if self.peek() == "[":
            self.take()
            msb = self.number()
            self.take(":")
            lsb = self.number()
            self.take("]")
            span = (msb, lsb)
        while True:
            name = self.take()
            if span is not None:
                module.ranges[name] = span
            if kind in ("input", "output", "inout"):
                module.ports[name] = kind
            token = self.take()
            if token == ";":
                return
            if token != ",":
                raise NetlistError(f"{self.file_name}: {module.name}: declaration of {name} not understood")

    def instance(self, module, master):
        if self.peek() == "#":
            depth = 0
            self.take()
            while True:
                token = self.take()
                depth += {"(": 1, ")": -1}.get(token, 0)
                if depth == 0:
                    break
        name = self.take()
        self.take("(")
        pins = {}
        if self.peek() != ")":
            while True:
                if self.take() != ".":
                    raise NetlistError(f"{self.file_name}: {module.name}: {name} has ordered connections")
                pin = self.take()
                self.take("(")
                pins[pin] = [] if self.peek() == ")" else self.expression(module)
                self.take(")")
                if self.peek() != ",":
                    break
                self.take()
        self.take(")")
        self.take(";")
        module.instances.append((master, name, pins))

    def module(self):
        module = Module(self.take())
        if self.peek() == "#":
            raise NetlistError(f"{self.file_name}: {module.name}: parameters are not handled")
        if self.peek() == "(":
            self.take()
            while self.peek() != ")":
                token = self.take()
                if token in ("input", "output", "inout"):
                    raise NetlistError(f"{self.file_name}: {module.name}: ANSI ports are not handled")
                if token != ",":
                    module.port_order.append(token)
            self.take(")")
        self.take(";")
        while True:
            token = self.take()
            if token == "endmodule":
                return module
            if token in DECLARATIONS:
                self.declaration(module, token)
            elif token == "assign":
                while True:
                    left = self.expression(module)
                    self.take("=")
                    right = self.expression(module)
                    if len(left) != len(right):
                        raise NetlistError(f"{self.file_name}: {module.name}: assign of unequal widths")
                    for first, second in zip(left, right):
                        module.join(first, second)
                    if self.take() == ";":
                        break
            else:
                self.instance(module, token)


def read_netlists(paths):
    modules = {}
    for path in paths:
        try:
            with open(path) as netlist:
                text = netlist.read()
        except OSError as error:
            raise NetlistError(str(error))
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        parser = Parser(TOKEN.findall(text), path)
        while parser.peek() is not None:
            token = parser.take()
            if token != "module":
                raise NetlistError(f"{path}: '{token}' outside a module")
            module = parser.module()
            if module.name in modules:
                raise NetlistError(f"{path}: module {module.name} is defined twice")
            modules[module.name] = module
    return modules


# ================================================================
# Connectivity
# ================================================================

class Design:
    def __init__(self, modules, top):
        if top not in modules:
            raise NetlistError(f"no module {top}")
        self.modules = modules
        self.top = top
        self.loads = {}
        for module in modules.values():
            self.index(module)

    def index(self, module):
        loads = {}
        for position, (master, name, pins) in enumerate(module.instances):
            submodule = self.modules.get(master)
            for pin, bits in pins.items():
                if submodule is not None:
                    if pin not in submodule.ports:
                        raise NetlistError(f"{module.name}: {name} has no port {pin}")
                    width = len(submodule.bits(pin))
                    if len(bits) != width:
                        raise NetlistError(f"{module.name}: {name}.{pin} has {len(bits)} bits, "
                                           f"the port {width}")
                for offset, bit in enumerate(bits):
                    loads.setdefault(module.root(bit), []).append((position, pin, offset))
        port_bits = {}
        for port in module.ports:
            for bit in module.bits(port):
                port_bits.setdefault(module.root(bit), []).append((port, bit))
        self.loads[module.name] = (loads, port_bits)

    def module_at(self, path):
        module = self.modules[self.top]
        for position in path:
            module = self.modules[module.instances[position][0]]
        return module

    @staticmethod
    def base(master):
        return CELL_SUFFIX.sub("", master)

    def is_scan_flop(self, master, pins):
        return master not in self.modules and "SI" in pins and "SE" in pins

    def scan_output(self, module, position):
        pins = module.instances[position][2]
        for pin, inverting in (("QN", True), ("Q", False)):
            if pins.get(pin):
                return module.root(pins[pin][0]), inverting
        return None, False

    def next_element(self, path, root, inverted, scan_out):
        """Scan inputs and chain ends reached from a net through buffers,
        inverters and hierarchy, each with the inversion on the way, and
        the other top ports reached."""
        found = []
        other_ports = []
        queue = deque([(path, root, inverted)])
        seen = set()
        while queue:
            path, root, inverted = queue.popleft()
            if (path, root) in seen:
                continue
            seen.add((path, root))
            module = self.module_at(path)
            loads, port_bits = self.loads[module.name]

            for position, pin, offset in loads.get(root, []):
                master, _, pins = module.instances[position]
                submodule = self.modules.get(master)
                if submodule is not None:
                    if submodule.ports[pin] == "input":
                        inner = submodule.root(submodule.bits(pin)[offset])
                        queue.append((path + (position,), inner, inverted))
                elif self.is_scan_flop(master, pins):
                    if pin == "SI":
                        found.append(("flop", path + (position,), inverted))
                elif pin == "A" and pins.get("Y"):
                    base = self.base(master)
                    output = module.root(pins["Y"][0])
                    if BUFFER.match(base):
                        queue.append((path, output, inverted))
                    elif INVERTER.match(base):
                        queue.append((path, output, not inverted))

            for port, bit in port_bits.get(root, []):
                if module.ports[port] != "output":
                    continue
                if not path:
                    if port == scan_out:
                        found.append(("port", bit, inverted))
                    else:
                        other_ports.append(bit)
                    continue
                parent = self.module_at(path[:-1])
                pins = parent.instances[path[-1]][2]
                offset = module.bits(port).index(bit)
                queue.append((path[:-1], parent.root(pins[port][offset]), inverted))
        return found, other_ports

    def name(self, path):
        module = self.modules[self.top]
        names = []
        for position in path:
            master, name, _ = module.instances[position]
            names.append(name.lstrip("\\"))
            module = self.modules.get(master, module)
        return "/".join(names)

    def scan_flops(self, path=()):
        module = self.module_at(path)
        for position, (master, _, pins) in enumerate(module.instances):
            if master in self.modules:
                yield from self.scan_flops(path + (position,))
            elif self.is_scan_flop(master, pins):
                yield path + (position,)


# ================================================================
# Chains
# ================================================================

def trace_chains(design, scan_in, scan_out):
    top = design.modules[design.top]
    for port in (scan_in, scan_out):
        if port not in top.ports:
            raise NetlistError(f"{design.top} has no port {port}")
    if scan_in not in top.ranges or scan_out not in top.ranges:
        raise NetlistError(f"{scan_in} and {scan_out} must be buses")
    inputs = sorted(top.bits(scan_in), key=lambda bit: int(bit[bit.rindex("[") + 1:-1]))
    chains = []
    faults = []
    visited = set()
    for chain, bit in enumerate(inputs):
        root = top.root(bit)
        path = ()
        where = bit
        inverted = False
        length = 0
        while True:
            found, other_ports = design.next_element(path, root, inverted, scan_out)
            if not found:
                ports = f", reaching only {', '.join(other_ports)}" if other_ports else ""
                faults.append(f"chain {chain} stops after {length} flops at {where}{ports}")
                break
            if len(found) > 1:
                faults.append(f"chain {chain} forks after {length} flops at {where}")
                break
            kind, place, inverted = found[0]
            if kind == "port":
                expected = f"{scan_out}[{chain}]"
                if place != expected:
                    faults.append(f"chain {chain} leaves at {place}, expected {expected}")
                chains.append((chain, length, inverted))
                break
            if place in visited:
                faults.append(f"chain {chain} meets {design.name(place)} a second time")
                break
            visited.add(place)
            length += 1
            where = design.name(place)
            module = design.module_at(place[:-1])
            root, inverting = design.scan_output(module, place[-1])
            if root is None:
                faults.append(f"{design.name(place)} has no scan output")
                break
            path = place[:-1]
            inverted = inverted ^ inverting

    unchained = [flop for flop in design.scan_flops() if flop not in visited]
    if unchained:
        names = ", ".join(design.name(flop) for flop in unchained[:5])
        faults.append(f"{len(unchained)} scan flops are on no chain, such as {names}")
    return chains, faults, len(visited)


def read_report(path):
    lengths = {}
    try:
        with open(path) as report:
            for line in report:
                words = line.split()
                if words and words[0] == "chain":
                    if len(words) != 4:
                        raise NetlistError(f"{path}: line not understood: {line.strip()}")
                    lengths[int(words[1])] = (int(words[2]), words[3])
    except (OSError, ValueError) as error:
        raise NetlistError(str(error))
    if not lengths:
        raise NetlistError(f"{path}: no chain lines")
    return lengths


# ================================================================
# Bench
# ================================================================

def write_bench(path, design, chains, clocks, holds, scan_en, test_mode, scan_in, scan_out):
    top = design.modules[design.top]
    for name in list(clocks) + list(holds) + [scan_en, test_mode]:
        if name not in top.ports or top.ports[name] != "input":
            raise NetlistError(f"{design.top} has no input {name}")

    lengths = ", ".join(str(length) for _, length, _ in chains)
    inverted = ", ".join("1'b1" if flag else "1'b0" for _, _, flag in chains)
    cycles = max(length for _, length, _ in chains) + OBSERVED

    declarations = []
    connections = []
    drives = []
    for port in top.port_order:
        width = len(top.bits(port))
        span = f"[{width - 1}:0] " if port in top.ranges else ""
        declarations.append(f"  logic {span}{port};")
        connections.append(f"    .{port} ({port})")
        if top.ports.get(port) != "input":
            continue
        if port in clocks:
            drives.append(f"  assign {port} = shift_clock;")
        elif port in holds:
            drives.append(f"  assign {port} = {holds[port]};")
        elif port == scan_en or port == test_mode:
            drives.append(f"  assign {port} = 1'b1;")
        elif port != scan_in:
            drives.append(f"  assign {port} = '0;")

    text = BENCH.format(
        file_name=os.path.basename(path),
        top=design.top,
        chains=len(chains),
        lengths=lengths,
        inverted=inverted,
        cycles=cycles,
        observed=OBSERVED,
        declarations="\n".join(declarations),
        connections=",\n".join(connections),
        drives="\n".join(drives),
        scan_in=scan_in,
        scan_out=scan_out,
    )
    with open(path, "w") as bench:
        bench.write(text)


BENCH = """\
// ----------------------------------------------------------------
// {file_name}
// Shift of a pattern through every chain of {top}
// ----------------------------------------------------------------

module check_scan_shift_bench;

  timeunit 1ns;
  timeprecision 1ps;

  localparam real PERIOD_NS = 10.0;
  localparam int  CHAINS    = {chains};
  localparam int  CYCLES    = {cycles};
  localparam int  OBSERVED  = {observed};

  localparam int LENGTH [CHAINS]   = '{{{lengths}}};
  localparam bit INVERTED [CHAINS] = '{{{inverted}}};

{declarations}

  logic shift_clock;

  {top} dut (
{connections}
  );

{drives}

  initial begin
    shift_clock = 1'b0;
    forever #(PERIOD_NS / 2.0) shift_clock = ~shift_clock;
  end

  // ================================================================
  // Shift
  // ================================================================

  bit          pattern  [CHAINS][CYCLES];
  logic        observed [CHAINS][CYCLES];
  logic [63:0] state    [CHAINS];

  function automatic void draw(input int cycle);
    for (int chain = 0; chain < CHAINS; chain++) begin
      state[chain] = state[chain] * 64'd6364136223846793005 + 64'd1442695040888963407;
      pattern[chain][cycle] = state[chain][61];
      {scan_in}[chain] = pattern[chain][cycle];
    end
  endfunction

  // A chain of LENGTH flops shows at cycle t + LENGTH the bit shifted
  // in at cycle t. Before that it shows the unknown start state.
  function automatic int wrong_bits(input int chain, input int delay, input bit flip);
    int count;
    count = 0;
    for (int cycle = delay; cycle < CYCLES; cycle++) begin
      if (observed[chain][cycle] !== (pattern[chain][cycle - delay] ^ flip)) begin
        count++;
      end
    end
    return count;
  endfunction

  function automatic bit shows_pattern(input int chain, input int delay, input bit flip);
    for (int cycle = delay; cycle < CYCLES; cycle++) begin
      if (observed[chain][cycle] !== (pattern[chain][cycle - delay] ^ flip)) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  initial begin
    int failed;
    int errors;

    for (int chain = 0; chain < CHAINS; chain++) begin
      state[chain] = 64'h9E3779B97F4A7C15 * (chain + 1);
    end
    draw(0);

    for (int cycle = 1; cycle < CYCLES; cycle++) begin
      @(negedge shift_clock);
      for (int chain = 0; chain < CHAINS; chain++) begin
        observed[chain][cycle] = {scan_out}[chain];
      end
      draw(cycle);
    end

    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      errors = wrong_bits(chain, LENGTH[chain], INVERTED[chain]);
      if (errors == 0) begin
        $display("scan shift: chain %0d passes %0d bits after %0d cycles", chain,
                 CYCLES - LENGTH[chain], LENGTH[chain]);
      end else begin
        failed++;
        $display("scan shift: chain %0d has %0d wrong bits after %0d cycles", chain, errors, LENGTH[chain]);
        for (int delay = 1; delay <= CYCLES - OBSERVED; delay++) begin
          for (int flip = 0; flip < 2; flip++) begin
            if (shows_pattern(chain, delay, flip[0])) begin
              $display("scan shift: chain %0d shows the pattern after %0d cycles%s", chain, delay,
                       flip[0] == INVERTED[chain] ? "" : ", inverted");
            end
          end
        end
      end
    end

    if (failed != 0) begin
      $display("scan shift: FAIL {top}, %0d of %0d chains", failed, CHAINS);
      $error("scan chains do not shift");
    end else begin
      $display("scan shift: PASS {top}, %0d chains", CHAINS);
    end
    $finish;
  end

endmodule
"""


# ================================================================
# Main
# ================================================================

def main():
    parser = argparse.ArgumentParser(description="Scan chain trace and shift bench")
    parser.add_argument("netlists", nargs="+", help="structural Verilog, the top and its blocks")
    parser.add_argument("--top", required=True)
    parser.add_argument("--bench", required=True, help="bench to write")
    parser.add_argument("--clock", action="append", default=[], help="clock input, shifted at 10 ns")
    parser.add_argument("--hold", action="append", default=[], metavar="PORT=VALUE",
                        help="input held at a value other than 0")
    parser.add_argument("--report", help="the flow's chain report, whose lengths must agree")
    parser.add_argument("--scan-enable", default="scan_en")
    parser.add_argument("--test-mode", default="test_mode")
    parser.add_argument("--scan-in", default="scan_in")
    parser.add_argument("--scan-out", default="scan_out")
    args = parser.parse_args()

    try:
        holds = dict(entry.split("=", 1) for entry in args.hold)
        design = Design(read_netlists(args.netlists), args.top)
        chains, faults, traced = trace_chains(design, args.scan_in, args.scan_out)
        if args.report:
            report = read_report(args.report)
            for chain, length, _ in chains:
                if chain not in report:
                    faults.append(f"chain {chain} is not in the report")
                elif report[chain] != (length, f"{args.scan_out}[{chain}]"):
                    faults.append(f"chain {chain} has {length} flops, the report "
                                  f"{report[chain][0]} ending at {report[chain][1]}")
    except (NetlistError, ValueError) as error:
        print(f"scan shift: FAIL {args.top}, cannot trace: {error}")
        return 1

    for chain, length, inverted in chains:
        print(f"scan shift: chain {chain} traced, {length} flops"
              f"{', inverting' if inverted else ''}")
    for fault in faults:
        print(f"scan shift: {fault}")
    if faults or not chains:
        print(f"scan shift: FAIL {args.top}, {len(faults)} faults in the trace")
        return 1

    try:
        write_bench(args.bench, design, chains, args.clock, holds, args.scan_enable,
                    args.test_mode, args.scan_in, args.scan_out)
    except (NetlistError, OSError) as error:
        print(f"scan shift: FAIL {args.top}, cannot write the bench: {error}")
        return 1
    print(f"scan shift: {len(chains)} chains hold {traced} scan flops, bench in {args.bench}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
