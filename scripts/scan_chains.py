#!/usr/bin/env python3
# =============================================================================
# scan_chains.py : scan chain tracer and shift testbench generator
# =============================================================================

import argparse
import re
import sys

TOKEN = re.compile(r"""
      (?P<space>\s+)
    | (?P<comment>//[^\n]*|/\*.*?\*/)
    | (?P<escaped>\\\S+)
    | (?P<constant>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+)
    | (?P<number>\d+)
    | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
    | (?P<symbol>[()\[\]{},.;:=#])
""", re.X | re.S)

KIT_CELL = re.compile(r"^\w+_ASAP7_75t_(L|R|SL)$")
BUFFER   = re.compile(r"^(BUF|HB)\w*_ASAP7_75t_\w+$")
INVERTER = re.compile(r"^INV\w*_ASAP7_75t_\w+$")
SCAN     = re.compile(r"^SDF\w*_ASAP7_75t_\w+$")
FLOP     = re.compile(r"^(SDF|DFF|ASYNC_DFF)\w*_ASAP7_75t_\w+$")
PATTERN_MARGIN = 64


class NetlistError(Exception):
    pass


def tokenize(text):
    tokens = []
    position = 0
    for match in TOKEN.finditer(text):
        if match.start() != position:
            line = text.count("\n", 0, position) + 1
            raise NetlistError(f"line {line}: cannot read {text[position:position + 20]!r}")
        position = match.end()
        kind = match.lastgroup
        if kind in ("space", "comment"):
            continue
        value = match.group()
        if kind == "escaped":
            value = "\\" + value[1:]
        tokens.append((kind, value))
    if position != len(text):
        raise NetlistError("unreadable text at the end of the netlist")
    return tokens


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []          # (direction, name, width)
        self.widths = {}
        self.instances = []      # (cell, name, {pin: [bits]})
        self.assigns = []        # (left bits, right bits)


class Parser:
    def __init__(self, tokens):
        self.tokens = tokens
        self.index = 0

    def peek(self):
        if self.index >= len(self.tokens):
            raise NetlistError("unexpected end of netlist")
        return self.tokens[self.index][1]

    def take(self, expected=None):
        value = self.peek()
        if expected is not None and value != expected:
            raise NetlistError(f"expected {expected!r}, found {value!r} (token {self.index})")
        self.index += 1
        return value

    def range(self):
        if self.peek() != "[":
            return None
        self.take("[")
        msb = int(self.take())
        self.take(":")
        lsb = int(self.take())
        self.take("]")
        return msb, lsb

    def modules(self):
        modules = []
        while self.index < len(self.tokens):
            self.take("module")
            module = Module(self.take())
            while self.take() != ";":
                pass
            while self.peek() != "endmodule":
                self.statement(module)
            self.take("endmodule")
            modules.append(module)
        return modules

    def statement(self, module):
        word = self.peek()
        if word in ("input", "output", "inout", "wire"):
            self.take()
            bounds = self.range()
            width = 1 if bounds is None else abs(bounds[0] - bounds[1]) + 1
            while True:
                name = self.take()
                module.widths[name] = bounds
                if word != "wire":
                    module.ports.append((word, name, width))
                if self.take() == ";":
                    break
            return
        if word == "assign":
            self.take()
            left = self.expression(module)
            self.take("=")
            right = self.expression(module)
            self.take(";")
            if len(left) != len(right):
                raise NetlistError(f"assign of unequal widths near token {self.index}")
            module.assigns.append((left, right))
            return
        cell = self.take()
        if self.peek() == "#":
            raise NetlistError(f"parameterised instance of {cell} is not supported")
        name = self.take()
        pins = {}
        self.take("(")
        while self.peek() != ")":
            self.take(".")
            pin = self.take()
            self.take("(")
            pins[pin] = [] if self.peek() == ")" else self.expression(module)
            self.take(")")
            if self.peek() == ",":
                self.take()
        self.take(")")
        self.take(";")
        module.instances.append((cell, name, pins))

    def expression(self, module):
        value = self.peek()
        if value == "{":
            self.take()
            bits = []
            while True:
                bits += self.expression(module)
                if self.take() == "}":
                    return bits
        kind = self.tokens[self.index][0]
        self.take()
        if kind == "constant":
            size, digits = value.split("'")
            base = {"b": 2, "o": 8, "d": 10, "h": 16}[digits[0].lower()]
            if any(c in "xXzZ?" for c in digits[1:]):
                raise NetlistError(f"unknown constant {value}")
            number = int(digits[1:].replace("_", ""), base)
            width = int(size) if size else 32
            return [f"'{(number >> b) & 1}" for b in reversed(range(width))]
        if kind not in ("name", "escaped"):
            raise NetlistError(f"unexpected {value!r} in a connection")
        if self.peek() == "[":
            self.take("[")
            msb = int(self.take())
            if self.peek() == ":":
                self.take(":")
                lsb = int(self.take())
                self.take("]")
                step = -1 if msb >= lsb else 1
                return [f"{value}[{b}]" for b in range(msb, lsb + step, step)]
            self.take("]")
            return [f"{value}[{msb}]"]
        bounds = module.widths.get(value)
        if bounds is None:
            return [value]
        msb, lsb = bounds
        step = -1 if msb >= lsb else 1
        return [f"{value}[{b}]" for b in range(msb, lsb + step, step)]


class Nets:
    """Nets joined by assign statements, one name standing for each group."""

    def __init__(self):
        self.parent = {}

    def find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while net != root:
            following = self.parent.get(net, net)
            self.parent[net] = root
            net = following
        return root

    def join(self, first, second):
        a = self.find(first)
        b = self.find(second)
        if a != b:
            self.parent[a] = b


class Design:
    def __init__(self, module):
        self.module = module
        self.nets = Nets()
        for left, right in module.assigns:
            for a, b in zip(left, right):
                self.nets.join(a, b)
        self.loads = {}
        self.cells = {}
        self.pins = {}
        for cell, name, pins in module.instances:
            self.cells[name] = cell
            self.pins[name] = pins
            for pin, bits in pins.items():
                for bit in bits:
                    self.loads.setdefault(self.nets.find(bit), []).append((name, pin))

    def net(self, bit):
        return self.nets.find(bit)

    def pin_net(self, instance, pin):
        bits = self.pins[instance].get(pin, [])
        return self.net(bits[0]) if len(bits) == 1 else None

    def spread(self, start):
        """Scan inputs and nets reached from a net through buffers and inverters."""
        scan_inputs = []
        reached = {start: 0}
        frontier = [start]
        while frontier:
            net = frontier.pop()
            parity = reached[net]
            for instance, pin in self.loads.get(net, []):
                cell = self.cells[instance]
                if pin == "SI" and SCAN.match(cell):
                    scan_inputs.append((instance, parity))
                    continue
                if pin != "A":
                    continue
                if BUFFER.match(cell):
                    flip = 0
                elif INVERTER.match(cell):
                    flip = 1
                else:
                    continue
                output = self.pin_net(instance, "Y")
                if output is not None and output not in reached:
                    reached[output] = parity ^ flip
                    frontier.append(output)
        return scan_inputs, reached

    def trace(self, scan_in, scan_out):
        """Length, inversion and outcome of one chain."""
        net = self.net(scan_in)
        end = self.net(scan_out)
        seen = set()
        length = 0
        parity = 0
        while True:
            scan_inputs, reached = self.spread(net)
            if not scan_inputs:
                if end in reached:
                    return length, parity ^ reached[end], ""
                return length, parity, f"ends after {length} flops without reaching {scan_out}"
            if len(scan_inputs) > 1:
                names = ", ".join(i for i, _ in scan_inputs[:3])
                return length, parity, f"forks after {length} flops into {names}"
            instance, flip = scan_inputs[0]
            if instance in seen:
                return length, parity, f"loops back to {instance} after {length} flops"
            seen.add(instance)
            length += 1
            parity ^= flip ^ 1
            net = self.pin_net(instance, "QN")
            if net is None:
                return length, parity, f"flop {instance} has no QN net"


def testbench(module, chains, first, lengths, parities, clocks):
    phase = max(lengths) + PATTERN_MARGIN
    inputs = [(n, w) for d, n, w in module.ports if d == "input"]
    outputs = [(n, w) for d, n, w in module.ports if d != "input"]
    scan_width = dict(inputs)["scan_in"]
    connections = []
    for name, width in inputs:
        if name in clocks:
            connections.append(f".{name}(clock)")
        elif name in ("scan_en", "scan_in"):
            connections.append(f".{name}({name})")
        else:
            connections.append(f".{name}({width}'d0)")
    for name, _ in outputs:
        connections.append(f".{name}({'scan_out' if name == 'scan_out' else ''})")
    port_lines = ",\n        ".join(connections)
    setup = []
    for chain in range(chains):
        setup.append(f"        index[{chain}] = {first + chain}; length[{chain}] = {lengths[chain]}; "
                     f"parity[{chain}] = 1'b{parities[chain]};")
    setup_lines = "\n".join(setup)
    return f"""// =============================================================================
// scan_shift_tb.sv : generated by scripts/scan_chains.py
// =============================================================================

`timescale 1ns/1ps

module scan_shift_tb;

    localparam int CHAINS  = {chains};
    localparam int PHASE   = {phase};
    localparam int OVERLAP = {PATTERN_MARGIN // 2};

    logic clock   = 1'b0;
    logic scan_en = 1'b1;
    logic [{scan_width - 1}:0] scan_in = '0;
    wire  [{scan_width - 1}:0] scan_out;

    always #5.0 clock = !clock;

    {module.name} dut (
        {port_lines}
    );

    int   index  [CHAINS];
    int   length [CHAINS];
    logic parity [CHAINS];
    logic pattern  [2][CHAINS][PHASE];
    logic observed [2][CHAINS][PHASE + 1];
    int   passed = 0;
    int   failed = 0;

    function automatic logic [31:0] next_random(input logic [31:0] state);
        logic [31:0] value;
        value = state ^ (state << 13);
        value = value ^ (value >> 17);
        return value ^ (value << 5);
    endfunction

    // observed[run][c][n] is scan_out after n edges of the run
    task automatic shift(input int run);
        for (int c = 0; c < CHAINS; c++) begin
            observed[run][c][0] = scan_out[index[c]];
        end
        for (int n = 0; n < PHASE; n++) begin
            for (int c = 0; c < CHAINS; c++) begin
                scan_in[index[c]] = pattern[run][c][n];
            end
            @(posedge clock);
            @(negedge clock);
            for (int c = 0; c < CHAINS; c++) begin
                observed[run][c][n + 1] = scan_out[index[c]];
            end
        end
    endtask

    // Smallest delay, in edges, at which scan_out repeats the pattern to
    // the end of the run, and whether it comes back inverted
    function automatic void find_delay(input int run, input int c, output int delay, output logic inverted);
        bit match;
        delay    = -1;
        inverted = 1'b0;
        for (int d = 1; d <= PHASE - OVERLAP; d++) begin
            for (int p = 0; p < 2; p++) begin
                match = 1'b1;
                for (int n = d; n <= PHASE && match; n++) begin
                    match = (observed[run][c][n] === (pattern[run][c][n - d] ^ p[0]));
                end
                if (match) begin
                    delay    = d;
                    inverted = p[0];
                    return;
                end
            end
        end
    endfunction

    function automatic void item(input string name, input bit ok, input string detail);
        if (ok) begin
            passed++;
            $display("PASS  %-22s %s", name, detail);
        end else begin
            failed++;
            $display("FAIL  %-22s %s", name, detail);
        end
    endfunction

    function automatic string sense(input logic inverted);
        return inverted ? "inverted" : "true";
    endfunction

    initial begin
        logic [31:0] state;
        int delay;
        logic inverted;
        string names [2];
        string detail;
{setup_lines}
        for (int run = 0; run < 2; run++) begin
            for (int c = 0; c < CHAINS; c++) begin
                state = 32'h9E37_79B9 ^ (32'(run) << 16) ^ 32'(c + 1);
                for (int n = 0; n < PHASE; n++) begin
                    state = next_random(state);
                    pattern[run][c][n] = state[7];
                end
            end
        end

        shift(0);

        // One capture edge in functional mode, then shift again
        scan_en = 1'b0;
        @(posedge clock);
        @(negedge clock);
        scan_en = 1'b1;
        shift(1);

        names[0] = "shift";
        names[1] = "after_capture";
        for (int c = 0; c < CHAINS; c++) begin
            for (int run = 0; run < 2; run++) begin
                find_delay(run, c, delay, inverted);
                if (delay < 0) begin
                    detail = "pattern never seen at scan_out";
                end else begin
                    detail = $sformatf("pattern back after %0d edges %s", delay, sense(inverted));
                end
                item($sformatf("chain_%0d_%s", index[c], names[run]),
                     delay == length[c] && inverted == parity[c],
                     $sformatf("%s (want %0d %s)", detail, length[c], sense(parity[c])));
            end
        end
        $display("simulation: %0d passed, %0d failed", passed, failed);
        $finish;
    end

endmodule
"""


def stubs(module, models):
    """Empty modules for blocks that have no model, ports taken as inputs."""
    defined = set()
    for path in models:
        with open(path) as handle:
            defined.update(re.findall(r"^\s*module\s+(\w+)", handle.read(), re.M))
    widths = {}
    for cell, _, pins in module.instances:
        if KIT_CELL.match(cell) or cell in defined:
            continue
        ports = widths.setdefault(cell, {})
        for pin, bits in pins.items():
            ports[pin] = max(ports.get(pin, 1), len(bits))
    text = []
    for cell, ports in sorted(widths.items()):
        text.append(f"module {cell} ({', '.join(ports)});")
        for pin, width in ports.items():
            text.append(f"    input {f'[{width - 1}:0] ' if width > 1 else ''}{pin};")
        text.append("endmodule\n")
    return sorted(widths), "\n".join(text)


def main():
    parser = argparse.ArgumentParser(description="Trace scan chains and write a shift testbench.")
    parser.add_argument("netlist")
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--first", type=int, default=0, help="scan port bit of the first chain")
    parser.add_argument("--bench", required=True, help="testbench to write")
    parser.add_argument("--stubs", required=True, help="stub modules to write")
    parser.add_argument("--clock", action="append", default=[], help="clock port, repeatable")
    parser.add_argument("--model", action="append", default=[], help="macro model file, repeatable")
    arguments = parser.parse_args()
    chains = arguments.chains
    first = arguments.first
    clocks = set(arguments.clock) or {"fclk"}

    try:
        with open(arguments.netlist) as handle:
            modules = Parser(tokenize(handle.read())).modules()
    except (OSError, NetlistError, ValueError, KeyError) as error:
        print(f"FAIL  netlist                {arguments.netlist}: {error}")
        return 2
    if len(modules) != 1:
        print(f"FAIL  netlist                {len(modules)} modules, a flat netlist has one")
        return 2
    module = modules[0]
    ports = {name: (direction, width) for direction, name, width in module.ports}
    for name in ["scan_en", "scan_in", "scan_out", *clocks]:
        if name not in ports:
            print(f"FAIL  netlist                no port {name}")
            return 2
    if ports["scan_in"][1] < first + chains or ports["scan_out"][1] < first + chains:
        print(f"FAIL  netlist                scan ports narrower than chain {first + chains - 1}")
        return 2

    design = Design(module)
    flops = [name for cell, name, _ in module.instances if FLOP.match(cell)]
    scan_flops = [name for cell, name, _ in module.instances if SCAN.match(cell)]

    passed = failed = 0
    lengths, parities = [], []
    for chain in range(first, first + chains):
        length, parity, problem = design.trace(f"scan_in[{chain}]", f"scan_out[{chain}]")
        lengths.append(length)
        parities.append(parity)
        ok = not problem and length > 0
        detail = f"{length} flops, scan_in[{chain}] to scan_out[{chain}], " \
                 f"{'inverted' if parity else 'true'} at the output"
        print(f"{'PASS' if ok else 'FAIL'}  {f'chain_{chain}_trace':<22} {problem or detail}")
        passed += ok
        failed += not ok

    total = sum(lengths)
    ok = total == len(flops) == len(scan_flops)
    print(f"{'PASS' if ok else 'FAIL'}  {'chains_cover':<22} {total} flops on the chains, "
          f"{len(scan_flops)} scan flops, {len(flops)} flops in all")
    passed += ok
    failed += not ok

    stubbed, stub_text = stubs(module, arguments.model)
    with open(arguments.stubs, "w") as handle:
        handle.write(stub_text)
    if stubbed:
        print(f"stubs: {', '.join(stubbed)} simulated as empty blocks")
    with open(arguments.bench, "w") as handle:
        handle.write(testbench(module, chains, first, lengths, parities, clocks))
    print(f"trace: {passed} passed, {failed} failed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
