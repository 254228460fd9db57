#!/usr/bin/env python3
# =============================================================================
# check_scan.py : scan chains traced in a netlist and shifted in simulation
# =============================================================================

import argparse
import os
import re
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist  # noqa: E402

CHAIN_LIMIT = 400
SCAN_FLOP = re.compile(r"^SDF[HL]x\d+_ASAP7_75t_")
CLOCK_GATE = re.compile(r"^ICGx\w+_ASAP7_75t_")
SHIFT_PERIOD_NS = 10


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def bit_index(name):
    return int(re.search(r"\[(\d+)\]$", name).group(1))


# -----------------------------------------------------------------------------
# Chains of one module, with blocks already traced
# -----------------------------------------------------------------------------

class Level:
    def __init__(self, module, blocks):
        self.module = module
        self.blocks = blocks
        self.nets = netlist.Connectivity(module)
        self.masters = {name: master for name, (master, _) in self.nets.pins.items()}
        self.nets.index(self.is_output)
        self.port_net = {}
        self.input_roots = {}
        self.output_roots = {}
        for port, (direction, _) in module.ports.items():
            for bit in module.bits(port):
                net = self.port_net[bit] = self.nets.find(bit)
                if direction == "input":
                    self.input_roots[net] = bit
                else:
                    self.output_roots.setdefault(net, []).append(bit)
        self.chains = {}

    def is_output(self, master, pin):
        if master in self.blocks:
            block = self.blocks[master].module
            return block.ports[pin.split("[")[0]][0] == "output"
        return pin in ("Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L") or pin.startswith("rdata_out")

    def clock_port(self, net):
        """The input port that clocks a net, through buffers, inverters and gates."""
        for _ in range(256):
            if net in self.input_roots:
                return self.input_roots[net]
            drivers = self.nets.drivers.get(net, [])
            if len(drivers) != 1:
                return None
            inst, pin = drivers[0]
            master = self.masters[inst]
            if netlist.PASS_THROUGH.match(master) and pin == "Y":
                net = self.nets.pins[inst][1].get("A")
            elif CLOCK_GATE.match(master) and pin == "GCLK":
                net = self.nets.pins[inst][1].get("CLK")
            else:
                return None
        return None

    def successors(self, net):
        """Scan inputs and outputs that a net reaches through buffers and
        inverters, each with the inversions on the way."""
        found, frontier, seen = [], [(net, 0)], set()
        while frontier:
            net, inversions = frontier.pop()
            for bit in self.output_roots.get(net, []):
                if bit.startswith("scan_out["):
                    found.append(("port", bit, inversions))
            for inst, pin in self.nets.loads.get(net, []):
                master = self.masters[inst]
                if netlist.PASS_THROUGH.match(master) and pin == "A" and inst not in seen:
                    seen.add(inst)
                    output = self.nets.pins[inst][1].get("Y")
                    if output is not None:
                        frontier.append((output, inversions + bool(netlist.INVERTING.match(master))))
                elif SCAN_FLOP.match(master) and pin == "SI":
                    found.append(("flop", inst, inversions))
                elif master in self.blocks and pin.startswith("scan_in["):
                    found.append(("block", (inst, bit_index(pin)), inversions))
        return found

    def trace(self, limit):
        problems = []
        on_chains = set()
        inputs = sorted((bit for bit in self.port_net if bit.startswith("scan_in[")), key=bit_index)
        if not inputs:
            problems.append("no scan_in ports")
        for bit in inputs:
            chain = bit_index(bit)
            net = self.port_net[bit]
            flops, inversions, clocks, end = 0, 0, set(), None
            for _ in range(limit * 8 + 64):
                stages = self.successors(net)
                if len(stages) != 1:
                    problems.append(f"chain {chain} has {len(stages)} successors after {flops} flops")
                    break
                kind, item, through = stages[0]
                inversions += through
                if kind == "port":
                    end = item
                    break
                if kind == "flop":
                    flops += 1
                    inversions += 1
                    on_chains.add(item)
                    clocks.add(self.clock_port(self.nets.pins[item][1].get("CLK")))
                    net = self.nets.pins[item][1].get("QN")
                else:
                    inst, inner = item
                    block = self.blocks[self.masters[inst]]
                    if inner not in block.chains:
                        problems.append(f"chain {chain} enters {inst} at scan_in[{inner}], which has no chain")
                        break
                    length, invert, clock = block.chains[inner]
                    flops += length
                    inversions += invert
                    clocks.add(self.clock_port(self.nets.pins[inst][1].get(clock)))
                    net = self.nets.pins[inst][1].get(f"scan_out[{inner}]")
                if net is None:
                    problems.append(f"chain {chain} ends at an unconnected output after {flops} flops")
                    break
            if end is None:
                if not problems or not problems[-1].startswith(f"chain {chain} "):
                    problems.append(f"chain {chain} does not reach a scan output")
                continue
            if end != f"scan_out[{chain}]":
                problems.append(f"chain {chain} ends at {end}")
            if None in clocks or len(clocks) != 1:
                problems.append(f"chain {chain} is clocked by {sorted(map(str, clocks))}, not one clock port")
            if flops > limit:
                problems.append(f"chain {chain} holds {flops} flops, over {limit}")
            self.chains[chain] = (flops, inversions % 2, next(iter(clocks)) if len(clocks) == 1 else None)
        left = [name for name, master in self.masters.items()
                if SCAN_FLOP.match(master) and name not in on_chains and not name.startswith("spare_")]
        if left:
            problems.append(f"{len(left)} scan flops on no chain, {left[0]} first")
        if sorted(self.chains) != list(range(len(inputs))):
            problems.append("scan_in bits are not numbered from 0 without a gap")
        return problems


# -----------------------------------------------------------------------------
# Shift simulation
# -----------------------------------------------------------------------------

def bench(module, chains, cycles, seed):
    lengths = ", ".join(str(chains[chain][0]) for chain in sorted(chains))
    inverts = ", ".join(str(chains[chain][1]) for chain in sorted(chains))
    count = len(chains)
    connections = []
    for port, (direction, width) in sorted(module.ports.items()):
        if port == "scan_in":
            value = "scan_in_bits"
        elif port == "scan_out":
            value = "scan_out_bits"
        elif direction == "output":
            value = ""
        elif port.startswith("clk_"):
            value = "clock"
        elif port in ("scan_en", "scan_mode") or port.startswith("rst_"):
            value = "1'b1"
        else:
            value = "'0"
        connections.append(f"    .{port}({value})")
    return f"""// generated scan shift bench of {module.name}
`timescale 1ns/1ps
module scan_tb;
  localparam int CHAINS = {count};
  localparam int CYCLES = {cycles};
  localparam int LENGTH [CHAINS] = '{{{lengths}}};
  localparam bit INVERT [CHAINS] = '{{{inverts}}};

  logic clock = 1'b0;
  logic [CHAINS-1:0] scan_in_bits = '0;
  wire  [CHAINS-1:0] scan_out_bits;
  logic [CHAINS-1:0] sent [CYCLES];
  int errors = 0;
  int checked = 0;

  {module.name} dut (
{(","+chr(10)).join(connections)}
  );

  always #{SHIFT_PERIOD_NS / 2} clock = ~clock;

  initial begin
    void'($urandom({seed}));
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clock);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= LENGTH[chain]) begin
          checked++;
          if (scan_out_bits[chain] !== (sent[cycle - LENGTH[chain]][chain] ^ INVERT[chain])) begin
            errors++;
            if (errors <= 20) $display("chain %0d: wrong bit at shift %0d", chain, cycle);
          end
        end
      end
      for (int chain = 0; chain < CHAINS; chain++) sent[cycle][chain] = 1'($urandom);
      scan_in_bits = sent[cycle];
    end
    $display("%0d bits compared, %0d wrong", checked, errors);
    if (errors == 0 && checked > 0) $display("SCAN PASS");
    else $display("SCAN FAIL");
    $finish;
  end
endmodule
"""


def cell_stubs(modules, models_text):
    """Clock gate and physical cell models that Liberty does not give."""
    defined = set(re.findall(r"^module\s+(\w+)", models_text, re.M))
    used = {master for module in modules for master, _, _ in module.instances}
    lines = []
    for master in sorted(used - defined):
        if CLOCK_GATE.match(master):
            lines += [f"module {master} (input CLK, input ENA, input SE, output GCLK);",
                      "  reg enable_latched;",
                      "  always @(CLK or ENA or SE) if (!CLK) enable_latched = ENA | SE;",
                      "  assign GCLK = CLK & enable_latched;",
                      "endmodule"]
        elif netlist.PHYSICAL.match(master):
            lines += [f"module {master};", "endmodule"]
    return "\n".join(lines) + "\n"


def simulate(level, sources, out_dir, jobs, timeouts):
    build = os.path.join(out_dir, "obj")
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--top-module", "scan_tb", "-Mdir", build, "-o", "scan_tb", "-j", str(jobs),
               "-CFLAGS", "-O1"] + sources
    with open(os.path.join(out_dir, "build.log"), "w") as log:
        try:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=timeouts[0])
        except subprocess.TimeoutExpired:
            fail(f"{level}: the simulator's build ran past {timeouts[0]} s")
    if result.returncode:
        fail(f"{level}: the simulator's build failed, see {out_dir}/build.log")
    try:
        result = subprocess.run([os.path.join(build, "scan_tb")], capture_output=True, text=True,
                                timeout=timeouts[1])
    except subprocess.TimeoutExpired:
        fail(f"{level}: the shift simulation ran past {timeouts[1]} s")
    with open(os.path.join(out_dir, "shift.log"), "w") as log:
        log.write(result.stdout + result.stderr)
    lines = [line for line in result.stdout.splitlines() if line and not line.startswith("- ")]
    for line in lines[-22:]:
        print(f"{level}: {line}")
    if result.returncode or not lines or lines[-1] != "SCAN PASS":
        fail(f"{level}: shift simulation failed, see {out_dir}/shift.log")


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--block", action="append", default=[], metavar="NETLIST",
                        help="netlist of a hardened block that the level instantiates")
    parser.add_argument("--cells", required=True, help="cell models written from Liberty")
    parser.add_argument("--model", action="append", default=[], help="macro models")
    parser.add_argument("--out", required=True)
    parser.add_argument("--limit", type=int, default=CHAIN_LIMIT)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--build-timeout", type=int, default=3600)
    parser.add_argument("--run-timeout", type=int, default=1800)
    arguments = parser.parse_args()

    for path in [arguments.netlist, arguments.cells] + arguments.block + arguments.model:
        if not os.path.isfile(path):
            fail(f"missing input {path}")
    os.makedirs(arguments.out, exist_ok=True)

    # Chains: blocks first, then the level through them
    blocks = {}
    try:
        for path in arguments.block:
            module = netlist.top_module(netlist.read_verilog(path))
            block = Level(module, {})
            problems = block.trace(arguments.limit)
            for problem in problems:
                print(f"FAIL {module.name}: {problem}")
            if problems:
                sys.exit(1)
            blocks[module.name] = block
        module = netlist.top_module(netlist.read_verilog(arguments.netlist))
        level = Level(module, blocks)
        problems = level.trace(arguments.limit)
    except (netlist.NetlistError, KeyError, AttributeError) as error:
        fail(f"unparsed input: {error!r}")

    lengths = [length for length, _, _ in level.chains.values()]
    clocks = sorted({str(clock) for _, _, clock in level.chains.values()})
    if lengths:
        print(f"{arguments.level}: {len(lengths)} chains of {min(lengths)} to {max(lengths)} flops, "
              f"{sum(lengths)} in all, clocked by {', '.join(clocks)}")
    with open(os.path.join(arguments.out, "chains.txt"), "w") as table:
        for chain, (length, invert, clock) in sorted(level.chains.items()):
            table.write(f"{chain:4d} {length:4d} {'inverting' if invert else 'true':10s} {clock}\n")
    for problem in problems[:40]:
        print(f"FAIL {arguments.level}: {problem}")
    if problems:
        sys.exit(1)

    # Bench, extra models and the run
    models_text = open(arguments.cells).read()
    stubs = os.path.join(arguments.out, "stubs.v")
    with open(stubs, "w") as stub_file:
        stub_file.write(cell_stubs([module] + [block.module for block in blocks.values()], models_text))
    bench_path = os.path.join(arguments.out, "scan_tb.sv")
    with open(bench_path, "w") as bench_file:
        bench_file.write(bench(module, level.chains, 2 * max(lengths) + 16, arguments.seed))
    sources = [arguments.cells, stubs] + arguments.model + arguments.block + [arguments.netlist, bench_path]
    simulate(arguments.level, sources, arguments.out, arguments.jobs,
             (arguments.build_timeout, arguments.run_timeout))
    print(f"PASS {arguments.level}: every chain shifts a pattern through and holds "
          f"{arguments.limit} flops or fewer in one clock domain")


if __name__ == "__main__":
    main()
