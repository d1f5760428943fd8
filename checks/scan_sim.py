#!/usr/bin/env python3
# Shift simulation through every scan chain of a gate-level netlist
import argparse
import random
import re
import subprocess
import sys
from pathlib import Path

sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parent))
from netlist import Connectivity, NetlistError, fail, is_constant, kit_name, read_cell_pins, read_netlist

SCAN_FLOP = re.compile(r"^SDF[HL]x\d_ASAP7_75t_R$")
PLAIN_FLOP = re.compile(r"^DFF[HL]Q")
BUFFER = re.compile(r"^(BUF|HB)\w*_ASAP7_75t_R$")
INVERTER = re.compile(r"^INV\w*_ASAP7_75t_R$")
LATCH = re.compile(r"^D[HL]Lx\d_ASAP7_75t_R$")
AND_GATE = re.compile(r"^AND2x\d_ASAP7_75t_R$")
CONTROLLER = re.compile(r"^\\?u_occ_(fl|lk)\.")

SCAN_PERIOD = 10.0
FAST_PERIOD = 1.0


class Chain:
    def __init__(self, index):
        self.index = index
        self.flops = []
        self.inversions = 0
        self.problem = None


def from_port(connectivity, bit, port):
    """True when bit is the port itself, through buffers only."""
    module = connectivity.module
    cells = connectivity.cells
    for _ in range(64):
        bit = connectivity.resolve(bit)
        if bit == port:
            return True
        driver = connectivity.drivers.get(bit)
        if driver is None or driver[0] != "cell":
            return False
        cell, _, connections = module.instances[driver[1]]
        if not BUFFER.match(kit_name(cell)):
            return False
        bit = connections["A"][0]
    return False


def shift_enable(connectivity, bit):
    """True if bit is scan_mode, or scan_mode AND scan_en, through buffers."""
    if from_port(connectivity, bit, "scan_mode"):
        return True
    module = connectivity.module
    for _ in range(64):
        bit = connectivity.resolve(bit)
        driver = connectivity.drivers.get(bit)
        if driver is None or driver[0] != "cell":
            return False
        cell, _, connections = module.instances[driver[1]]
        if AND_GATE.match(kit_name(cell)):
            inputs = [connections[p][0] for p in ("A", "B") if p in connections]
            return len(inputs) == 2 and (
                (from_port(connectivity, inputs[0], "scan_mode") and from_port(connectivity, inputs[1], "scan_en"))
                or (from_port(connectivity, inputs[0], "scan_en") and from_port(connectivity, inputs[1], "scan_mode")))
        if not BUFFER.match(kit_name(cell)):
            return False
        bit = connections["A"][0]
    return False


def trace(connectivity, chain, output_bit, input_bit):
    """Walk back from scan_out[i] to scan_in[i] through the shift path."""
    module = connectivity.module
    bit = output_bit
    seen = set()
    while True:
        bit = connectivity.resolve(bit)
        if bit == input_bit:
            chain.flops.reverse()
            return
        if is_constant(bit):
            chain.problem = "tied to a constant after %d flops from the output" % len(chain.flops)
            return
        driver = connectivity.drivers.get(bit)
        if driver is None:
            chain.problem = "net %s has no driver" % bit
            return
        if driver[0] == "port":
            chain.problem = "reaches port %s" % bit
            return
        index, pin = driver[1], driver[2]
        if index in seen:
            chain.problem = "loops at %s" % module.instances[index][1]
            return
        seen.add(index)
        cell, name, connections = module.instances[index]
        model = kit_name(cell)
        if SCAN_FLOP.match(model):
            chain.flops.append(index)
            chain.inversions += pin == "QN"
            bit = (connections.get("SI") or ["'z"])[0]
        elif BUFFER.match(model) or LATCH.match(model):
            bit = (connections.get("A") or connections.get("D") or ["'z"])[0]
        elif INVERTER.match(model):
            chain.inversions += 1
            bit = connections["A"][0]
        elif AND_GATE.match(model):
            a, b = connections["A"][0], connections["B"][0]
            if shift_enable(connectivity, a):
                bit = b
            elif shift_enable(connectivity, b):
                bit = a
            else:
                chain.problem = "%s (%s) is not gated by scan_mode" % (name, cell)
                return
        else:
            chain.problem = "runs into %s (%s) pin %s" % (name.lstrip("\\"), cell, pin)
            return


def testbench(module, chains, length, path):
    ports = module.port_order
    inputs = [p for p in ports if module.directions.get(p) == "input"]
    lines = ["`timescale 1ns/1ps", "module scan_tb;"]
    for port in inputs:
        width = module.ranges.get(port)
        span = "[%d:%d] " % width if width else ""
        value = "'1" if re.fullmatch(r"rst\w*_n", port) else "'0"
        lines.append("    reg %s%s = %s;" % (span, port, value))
    lines.append("    wire [%d:0] scan_out;" % (len(chains) - 1))
    lines.append("    %s dut (%s);" % (module.name, ", ".join(
        ".%s(%s)" % (p, p) for p in inputs + ["scan_out"])))
    lines.append("""
    localparam int CYCLES = %d;
    localparam int CHAINS = %d;
    reg [CHAINS-1:0] stimulus [0:CYCLES-1];
    reg [CHAINS-1:0] expected [0:CYCLES-1];
    reg [CHAINS-1:0] care [0:CYCLES-1];
    integer errors [0:CHAINS-1];
    integer first [0:CHAINS-1];
    integer cycle;
    integer i;
""" % (length, len(chains)))
    if "clk_fl" in inputs:
        lines.append("    always #%.3f clk_fl = ~clk_fl;" % (FAST_PERIOD / 2))
    if "clk_lk" in inputs:
        lines.append("    always #%.3f clk_lk = ~clk_lk;" % (FAST_PERIOD * 1.013 / 2))
    lines.append("""
    // Shift: scan_in moves after the falling edge, scan_out is sampled just before the rising edge.
    initial begin
        $readmemb("stimulus.mem", stimulus);
        $readmemb("expected.mem", expected);
        $readmemb("care.mem", care);
        for (i = 0; i < CHAINS; i = i + 1) begin
            errors[i] = 0;
            first[i] = -1;
        end
        scan_mode = 1'b1;
        scan_en = 1'b1;
        scan_clk = 1'b0;
        for (cycle = 0; cycle < CYCLES; cycle = cycle + 1) begin
            #%.3f scan_in = stimulus[cycle];
            #%.3f;
            for (i = 0; i < CHAINS; i = i + 1) begin
                if (care[cycle][i] && scan_out[i] !== expected[cycle][i]) begin
                    if (errors[i] == 0) first[i] = cycle;
                    errors[i] = errors[i] + 1;
                end
            end
            #%.3f scan_clk = 1'b1;
            #%.3f scan_clk = 1'b0;
        end
        for (i = 0; i < CHAINS; i = i + 1) begin
            $display("chain %%0d: %%0d errors, first at cycle %%0d", i, errors[i], first[i]);
        end
        $display("SCAN DONE");
        $finish;
    end

endmodule""" % (1.0, SCAN_PERIOD / 2 - 2.0, 1.0, SCAN_PERIOD / 2))
    Path(path).write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--models", nargs="+", required=True, help="kit cell models, then macro models")
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()
    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)

    try:
        cells = read_cell_pins(arguments.models)
        module = read_netlist(arguments.netlist)
        connectivity = Connectivity(module, cells)
    except NetlistError as error:
        fail(str(error))
    for port in ("scan_clk", "scan_en", "scan_mode", "scan_in", "scan_out"):
        if port not in module.directions:
            fail("%s has no port %s" % (arguments.netlist, port))

    # Chains from the netlist's structure
    outputs = list(reversed(module.bits_of("scan_out")))
    inputs = list(reversed(module.bits_of("scan_in")))
    if len(outputs) != len(inputs):
        fail("scan_in and scan_out differ in width")
    chains = []
    for index, (output_bit, input_bit) in enumerate(zip(outputs, inputs)):
        chain = Chain(index)
        trace(connectivity, chain, output_bit, input_bit)
        chains.append(chain)

    # Coverage of the scan flops
    owner = {}
    for chain in chains:
        for flop in chain.flops:
            if flop in owner:
                chain.problem = "shares %s with chain %d" % (module.instances[flop][1], owner[flop])
            owner[flop] = chain.index
    scan_flops = [i for i, (cell, _, _) in enumerate(module.instances) if SCAN_FLOP.match(kit_name(cell))]
    plain_flops = [name for cell, name, _ in module.instances
                   if PLAIN_FLOP.match(kit_name(cell)) and not CONTROLLER.match(name)]
    off_chain = [module.instances[i][1].lstrip("\\") for i in scan_flops if i not in owner]

    # Stimulus: zeros, then ones, then a random stream per chain, each as long as the longest chain
    longest = max(len(c.flops) for c in chains)
    block = longest + 8
    length = 3 * block
    generator = random.Random(arguments.seed)
    streams = []
    for chain in chains:
        stream = [0] * block + [1] * block + [generator.randint(0, 1) for _ in range(block)]
        streams.append(stream)
    with open(out / "stimulus.mem", "w") as stimulus, open(out / "expected.mem", "w") as expected, \
            open(out / "care.mem", "w") as care:
        for cycle in range(length):
            bits_in, bits_out, bits_care = [], [], []
            for chain, stream in zip(chains, streams):
                bits_in.append(stream[cycle])
                delay = len(chain.flops)
                known = cycle >= delay and chain.problem is None
                bits_out.append((stream[cycle - delay] ^ (chain.inversions & 1)) if known else 0)
                bits_care.append(1 if known else 0)
            stimulus.write("".join(str(b) for b in reversed(bits_in)) + "\n")
            expected.write("".join(str(b) for b in reversed(bits_out)) + "\n")
            care.write("".join(str(b) for b in reversed(bits_care)) + "\n")
    testbench(module, chains, length, out / "scan_tb.sv")

    # Simulation
    netlist_r = out / "netlist_r.v"
    text = Path(arguments.netlist).read_text(errors="replace")
    netlist_r.write_text(re.sub(r"_ASAP7_75t_(SL|L)\b", "_ASAP7_75t_R", text))
    compile_log = out / "compile.log"
    result = subprocess.run(["iverilog", "-g2012", "-s", "scan_tb", "-o", str(out / "scan.vvp"),
                             str(out / "scan_tb.sv"), str(netlist_r)] + arguments.models,
                            stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    compile_log.write_text(result.stdout)
    if result.returncode != 0:
        messages = [l for l in result.stdout.splitlines() if "ifnone" not in l]
        fail("the netlist does not compile:\n  " + "\n  ".join(messages[:20]))
    try:
        run = subprocess.run(["vvp", "-n", "scan.vvp"], cwd=out, stdout=subprocess.PIPE,
                             stderr=subprocess.STDOUT, text=True, timeout=7200)
    except subprocess.TimeoutExpired:
        fail("the shift simulation did not finish in two hours")
    (out / "simulation.log").write_text(run.stdout)
    if "SCAN DONE" not in run.stdout:
        fail("the shift simulation stopped early, see %s" % (out / "simulation.log"))
    results = {int(m.group(1)): (int(m.group(2)), int(m.group(3)))
               for m in re.finditer(r"chain (\d+): (\d+) errors, first at cycle (-?\d+)", run.stdout)}

    # Report
    failures = 0
    print("%s: %d scan flops, %d on chains, %d shift cycles"
          % (arguments.netlist, len(scan_flops), len(owner), length))
    print("%-6s %6s %10s %7s  %s" % ("chain", "flops", "inversions", "errors", "result"))
    for chain in chains:
        errors, first = results.get(chain.index, (None, None))
        if chain.problem:
            verdict = "FAIL: " + chain.problem
        elif errors is None:
            verdict = "FAIL: no result from the simulation"
        elif errors:
            verdict = "FAIL: first wrong bit at cycle %d" % first
        else:
            verdict = "pass"
        failures += verdict != "pass"
        shown = "-" if errors is None or chain.problem else errors
        print("%-6d %6d %10d %7s  %s" % (chain.index, len(chain.flops), chain.inversions, shown, verdict))
    if off_chain:
        failures += 1
        print("FAIL: %d scan flops on no chain, for example %s" % (len(off_chain), ", ".join(off_chain[:3])))
    if plain_flops:
        print("note: %d flops outside the clock controllers have no scan input, for example %s"
              % (len(plain_flops), ", ".join(n.lstrip("\\") for n in plain_flops[:3])))
    if failures:
        print("scan-sim: FAIL")
        sys.exit(1)
    print("scan-sim: PASS")


if __name__ == "__main__":
    main()
