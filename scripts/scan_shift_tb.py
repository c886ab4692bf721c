#!/usr/bin/env python3
# ============================================================================
# scan_shift_tb.py : scan chain trace and shift testbench writer
# ============================================================================

import argparse
import random
import re
import sys
from pathlib import Path

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|\S")

def fail(message):
    print(f"FAIL {message}")


def plain(name):
    return name.replace("\\", "").strip()


# ============================================================================
# Netlist
# ============================================================================

class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.instances = {}
        self.aliases = {}
        self.sinks = None


def bits_of(name, ports):
    if name in ports and ports[name][1] is not None:
        high, low = ports[name][1]
        step = -1 if high >= low else 1
        return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
    return [name]


def parse_expression(tokens, position, ports):
    """Bits of one connection, most significant first."""
    token = tokens[position]
    if token == ")":
        return [], position
    if token == "{":
        bits = []
        position += 1
        while tokens[position] != "}":
            part, position = parse_expression(tokens, position, ports)
            bits += part
            if tokens[position] == ",":
                position += 1
        return bits, position + 1
    if "'" in token:
        width = token.split("'")[0]
        return [f"const{token}"] * int(width), position + 1
    name = token[1:] if token.startswith("\\") else token
    if tokens[position + 1] == "[":
        index = tokens[position + 2]
        if tokens[position + 3] != "]":
            raise ValueError(f"unsupported part select on {name}")
        return [f"{name}[{index}]"], position + 4
    return bits_of(name, ports), position + 1


def parse_netlist(path):
    text = Path(path).read_text()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    tokens = TOKEN.findall(text)
    modules = {}
    module = None
    position = 0
    while position < len(tokens):
        token = tokens[position]
        if token == "module":
            module = Module(tokens[position + 1])
            modules[module.name] = module
            position = tokens.index(";", position) + 1
        elif token == "endmodule":
            module = None
            position += 1
        elif token in ("input", "output", "inout", "wire"):
            end = tokens.index(";", position)
            statement = tokens[position + 1:end]
            width = None
            if statement and statement[0] == "[":
                width = (int(statement[1]), int(statement[3]))
                statement = statement[5:]
            if token != "wire":
                for name in statement:
                    if name != ",":
                        module.ports[plain(name)] = (token, width)
            position = end + 1
        elif token == "assign":
            end = tokens.index(";", position)
            equals = tokens.index("=", position)
            left, _ = parse_expression(tokens, position + 1, module.ports)
            right, _ = parse_expression(tokens, equals + 1, module.ports)
            for target, source in zip(left, right):
                module.aliases.setdefault(source, []).append(target)
            position = end + 1
        elif module is not None:
            cell = token
            name = plain(tokens[position + 1])
            if tokens[position + 2] != "(":
                raise ValueError(f"{path}: unparsed statement at {cell} {name}")
            position += 3
            pins = {}
            while tokens[position] != ")":
                if tokens[position] == ",":
                    position += 1
                    continue
                if tokens[position] != ".":
                    raise ValueError(f"{path}: unparsed connection in {name}")
                pin = plain(tokens[position + 1])
                bits, position = parse_expression(tokens, position + 3, module.ports)
                if tokens[position] != ")":
                    raise ValueError(f"{path}: unparsed connection {pin} of {name}")
                pins[pin] = bits
                position += 1
            if tokens[position + 1] != ";":
                raise ValueError(f"{path}: missing ';' after {name}")
            module.instances[name] = (cell, pins)
            position += 2
        else:
            raise ValueError(f"{path}: unparsed token {token}")
    return modules


def sinks_by_net(module, submodules):
    """Net to the (instance, pin) loads on it."""
    if module.sinks is not None:
        return module.sinks
    sinks = module.sinks = {}
    for name, (cell, pins) in module.instances.items():
        for pin, bits in pins.items():
            if cell in submodules:
                port_bits = bits_of(pin, submodules[cell].ports)
                for bit, port_bit in zip(bits, port_bits):
                    sinks.setdefault(bit, []).append((name, port_bit))
            elif len(bits) == 1:
                sinks.setdefault(bits[0], []).append((name, pin))
    return sinks


# ============================================================================
# Chain trace
# ============================================================================

def successors(module, submodules, sinks, net):
    """Scan inputs and scan outputs reached from a net through repeaters, with
    the inversions on the way. Repeaters that reach none are functional loads."""
    found = []
    pending = [(net, 0)]
    seen = set()
    while pending:
        net, inversions = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        for alias in module.aliases.get(net, []):
            pending.append((alias, inversions))
        if net.startswith("scan_out[") and module.ports.get("scan_out", ("",))[0] == "output":
            found.append(("port", net, None, inversions))
        for instance, pin in sinks.get(net, []):
            cell, pins = module.instances[instance]
            if cell in submodules and pin.startswith("scan_in["):
                found.append(("slice", instance, pin, inversions))
            elif re.match(r"SDF[HL]x", cell) and pin == "SI":
                found.append(("flop", instance, None, inversions))
            elif re.match(r"(BUF|HB|INV|CKINV)", cell) and pin == "A":
                pending.append((pins["Y"][0], inversions + bool(re.match(r"(INV|CKINV)", cell))))
    return found


def trace(module, submodules, sub_traces, start, end_port):
    """Flops and inversions of one chain, in order."""
    sinks = sinks_by_net(module, submodules)
    net = start
    flops = []
    inversions = 0
    visited = set()
    while True:
        if net in visited:
            return None, f"loops at net {net}"
        visited.add(net)
        found = successors(module, submodules, sinks, net)
        if len(found) != 1:
            after = flops[-1] if flops else start
            return None, f"{len(found)} scan successors after {after}"
        kind, item, pin, path_inversions = found[0]
        inversions += path_inversions
        if kind == "port":
            if item != end_port:
                return None, f"ends at {item}, not {end_port}"
            return (flops, inversions), None
        elif kind == "flop":
            flops.append(item)
            inversions += 1
            net = module.instances[item][1]["QN"][0]
        else:
            index = int(pin[pin.index("[") + 1:-1])
            sub_flops, sub_inversions = sub_traces[index]
            flops += [f"{item}/{flop}" for flop in sub_flops]
            inversions += sub_inversions
            cell, pins = module.instances[item]
            out_bits = dict(zip(bits_of("scan_out", submodules[cell].ports), pins["scan_out"]))
            net = out_bits[f"scan_out[{index}]"]


# ============================================================================
# Chain list
# ============================================================================

def read_chain_list(path):
    chains = {}
    current = None
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip() or line.lstrip().startswith("#"):
            continue
        flat = re.fullmatch(r"(\d+)\s+(\d+)\s+(\S+)", line.strip())
        header = re.fullmatch(r"chain\s+(\d+)\s+length\s+(\d+)", line.strip())
        if flat:
            chain, position, name = int(flat[1]), int(flat[2]), plain(flat[3])
            chains.setdefault(chain, [])
            if position != len(chains[chain]):
                raise ValueError(f"{path}:{number}: position {position} out of order")
            chains[chain].append(name)
        elif header:
            current = int(header[1])
            chains[current] = []
            chains[(current, "length")] = int(header[2])
        elif current is not None and line.startswith(" ") and len(line.split()) == 1:
            chains[current].append(plain(line))
        else:
            raise ValueError(f"{path}:{number}: unparsed line: {line.strip()}")
    for key in [key for key in chains if isinstance(key, tuple)]:
        if len(chains[key[0]]) != chains[key]:
            raise ValueError(f"{path}: chain {key[0]} lists {len(chains[key[0]])} flops, header says {chains[key]}")
        del chains[key]
    return chains


def compare(level, chain, traced, listed):
    if traced == listed:
        print(f"PASS trace {level} chain {chain}: {len(traced)} flops, as listed")
        return
    for position, (got, want) in enumerate(zip(traced, listed)):
        if got != want:
            fail(f"trace {level} chain {chain}: position {position} is {got} in the netlist, {want} in the list")
            return
    fail(f"trace {level} chain {chain}: {len(traced)} flops in the netlist, {len(listed)} in the list")


# ============================================================================
# Testbench
# ============================================================================

def write_testbench(out, top, chains, margin, seed):
    count = len(chains)
    cycles = max(chain["length"] for chain in chains) + margin
    generator = random.Random(seed)
    with open(out / "patterns.mem", "w") as memory:
        for chain in chains:
            bits = [0, 0, 1, 1] + [generator.randint(0, 1) for _ in range(cycles - 4)]
            memory.write("".join(str(bit) for bit in reversed(bits)) + "\n")

    ties = []
    for port, (direction, width) in top.ports.items():
        if port in ("clk", "pclk", "scan_in", "scan_out"):
            continue
        if direction == "input":
            value = "1'b1" if port in ("rst_n", "presetn", "test_mode", "scan_en") else "'0"
            ties.append(f"    .{port}({value})")
    ports = ",\n".join([f"    .{name}({name})" for name in ("clk", "pclk") if name in top.ports]
                       + ["    .scan_in(scan_in)", "    .scan_out(scan_out)"] + ties)

    setup = "\n".join(
        f"    length[{index}] = {chain['length']}; inverted[{index}] = {chain['inversions'] % 2};"
        f" on_apb[{index}] = {int(chain['apb'])}; number[{index}] = {chain['number']};"
        for index, chain in enumerate(chains))
    has_pclk = "pclk" in top.ports

    text = f"""`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = {count};
  localparam int CYCLES = {cycles};

  logic [CYCLES-1:0] pattern [CHAINS];
  int               length   [CHAINS];
  bit               inverted [CHAINS];
  bit               on_apb   [CHAINS];
  int               number   [CHAINS];
  int               errors   [CHAINS];
  int               checked  [CHAINS];
  int               first    [CHAINS];
  logic             clk  = 1'b0;
  logic             pclk = 1'b0;
  logic [CHAINS-1:0] scan_in;
  wire  [CHAINS-1:0] scan_out;
  int               core_cycle = 0;
  int               apb_cycle  = 0;
  bit               core_done  = 0;
  bit               apb_done   = {0 if has_pclk else 1};

  {top.name} dut (
{ports}
  );

  // both clocks shift at 100 MHz, the APB clock a quarter period late
  always #5 clk = ~clk;
  initial begin
    #2.5;
    forever #5 pclk = ~pclk;
  end

  initial begin
    $readmemb("patterns.mem", pattern);
{setup}
    for (int chain = 0; chain < CHAINS; chain++) begin
      scan_in[chain] = pattern[chain][0];
      errors[chain]  = 0;
      checked[chain] = 0;
      first[chain]   = -1;
    end
  end

  task automatic shift(input int chain, input int cycle);
    int   index;
    logic expected;
    index = cycle - length[chain] + 1;
    if (index >= 0) begin
      expected = pattern[chain][index] ^ inverted[chain];
      checked[chain]++;
      // An unknown pattern bit (patterns.mem unread or short) would match an
      // unknown scan_out, so it counts as an error.
      if ($isunknown(expected) || scan_out[chain] !== expected) begin
        errors[chain]++;
        if (first[chain] < 0)
          first[chain] = cycle;
      end
    end
    if (cycle + 1 < CYCLES)
      scan_in[chain] = pattern[chain][cycle + 1];
  endtask

  task automatic tick(input bit apb, inout int cycle, inout bit done);
    if (!done) begin
      for (int chain = 0; chain < CHAINS; chain++)
        if (on_apb[chain] == apb)
          shift(chain, cycle);
      cycle++;
      done = cycle == CYCLES;
    end
  endtask

  always @(negedge clk)
    tick(0, core_cycle, core_done);

  always @(negedge pclk)
    tick(1, apb_cycle, apb_done);

  initial begin
    wait (core_done && apb_done);
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (errors[chain] == 0 && checked[chain] > 0)
        $display("PASS shift chain %0d: %0d flops, %0d bits checked on %0s", number[chain],
                 length[chain], checked[chain], on_apb[chain] ? "pclk" : "clk");
      else
        $display("FAIL shift chain %0d: %0d of %0d bits wrong, first at cycle %0d", number[chain],
                 errors[chain], checked[chain], first[chain]);
    end
    $display("SHIFT DONE");
    $finish;
  end

endmodule
"""
    (out / "scan_shift_tb.sv").write_text(text)


def write_standins(out, modules, names):
    """Port-only macros, every pin an input, so their outputs float."""
    text = ""
    for name in names:
        widths = {}
        for module in modules:
            for cell, pins in module.instances.values():
                if cell == name:
                    for pin, bits in pins.items():
                        widths[pin] = max(widths.get(pin, 1), len(bits))
        if not widths:
            continue
        declarations = "\n".join(f"  input [{width - 1}:0] {pin};" for pin, width in sorted(widths.items()))
        text += f"module {name} ({', '.join(sorted(widths))});\n{declarations}\nendmodule\n\n"
    (out / "standins.sv").write_text(text)


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--slice-netlist")
    parser.add_argument("--slice-chains")
    parser.add_argument("--apb-chains", default="")
    parser.add_argument("--standin", default="")
    parser.add_argument("--margin", type=int, default=128)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)

    try:
        modules = parse_netlist(arguments.netlist)
        listed = read_chain_list(arguments.chains)
        submodules = {}
        sub_traces = {}
        if arguments.slice_netlist:
            submodules = parse_netlist(arguments.slice_netlist)
            slice_listed = read_chain_list(arguments.slice_chains)
    except (OSError, ValueError) as error:
        fail(f"inputs: {error}")
        return 1

    # the slice's own chains, which the top's chains 0 to 31 pass through
    if submodules:
        if len(submodules) != 1:
            fail(f"inputs: {arguments.slice_netlist} holds {len(submodules)} modules")
            return 1
        slice_module = next(iter(submodules.values()))
        for chain in sorted(slice_listed):
            result, problem = trace(slice_module, {}, {}, f"scan_in[{chain}]", f"scan_out[{chain}]")
            if problem:
                fail(f"trace {slice_module.name} chain {chain}: {problem}")
                sub_traces[chain] = ([], chain % 2)
                continue
            sub_traces[chain] = result
            compare(slice_module.name, chain, result[0], slice_listed[chain])

    tops = [module for name, module in modules.items() if name not in submodules]
    if len(tops) != 1:
        fail(f"inputs: {arguments.netlist} holds {len(tops)} top modules")
        return 1
    top = tops[0]
    apb = {int(chain) for chain in arguments.apb_chains.split(",") if chain}
    width = top.ports.get("scan_in", ("", None))[1]
    if width is None:
        fail(f"inputs: {top.name} has no scan_in bus")
        return 1
    numbers = range(min(width), max(width) + 1)

    chains = []
    for number in numbers:
        result, problem = trace(top, submodules, sub_traces, f"scan_in[{number}]", f"scan_out[{number}]")
        if problem:
            fail(f"trace {top.name} chain {number}: {problem}")
            result = None
        if number in listed:
            expected = listed[number]
        elif submodules:
            slice_index, slice_chain = divmod(number, len(sub_traces))
            expected = [f"u_slice_{slice_index}/{flop}" for flop in slice_listed.get(slice_chain, [])]
        else:
            fail(f"trace {top.name} chain {number}: not in {arguments.chains}")
            expected = []
        if result:
            compare(top.name, number, result[0], expected)
        inversions = result[1] if result else len(expected)
        chains.append({"number": number, "length": len(expected), "inversions": inversions,
                       "apb": number in apb})
    for number in listed:
        if number not in numbers:
            fail(f"trace {top.name} chain {number}: listed but the netlist has no such scan port")

    write_testbench(out, top, chains, arguments.margin, arguments.seed)
    write_standins(out, [top] + list(submodules.values()), [name for name in arguments.standin.split(",") if name])
    print(f"testbench: {len(chains)} chains, longest {max(chain['length'] for chain in chains)} flops, "
          f"margin {arguments.margin}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
