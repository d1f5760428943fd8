#!/usr/bin/env python3
# At-speed capture through the clock controllers, compared with a functional prediction
import argparse
import random
import re
import shutil
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parent))
from chain_map import build, clock_root
from netlist import NetlistError, escape, fail, write_module

SCAN_PERIOD = 10.0
FAST_PERIOD = 1.0
SETTLE_CYCLES = 8
STOP_CYCLES = 2
CAPTURE_VECTORS = 2
DOMAINS = {"clk_fl": "fl", "clk_lk": "lk"}
FIXED_INPUTS = {"clk_reg": "0", "rst_fl_n": "1", "rst_lk_n": "1", "rst_reg_n": "1"}
DRIVEN_INPUTS = {"clk_fl": "0", "clk_lk": "0", "scan_clk": "0", "scan_en": "0", "scan_mode": "1"}

# The controllers take scan_mode through two flops of the port clock, so after
# scan_mode falls with the clock stopped, the flops see its third and fourth
# edges. Four port edges give the prediction its two.
PREDICTION_EDGES = 4


def pin(name, port):
    return "dut.%s.%s" % (escape(name), port)


def testbench(chain_map, length, seed, path):
    module = chain_map.module
    chains = chain_map.chains
    generator = random.Random(seed * 7919 + 1)
    inputs = [p for p in module.port_order if module.directions.get(p) == "input"]
    lines = ["`timescale 1ns/1ps", "module capture_tb;"]

    # Start values, random where the procedure leaves a port free
    for port in inputs:
        width = module.ranges.get(port)
        bits = abs(width[0] - width[1]) + 1 if width else 1
        if port in FIXED_INPUTS or port in DRIVEN_INPUTS:
            value = "1'b" + FIXED_INPUTS.get(port, DRIVEN_INPUTS.get(port))
        elif port == "scan_in":
            value = "'0"
        else:
            value = "%d'b%s" % (bits, "".join(str(generator.randint(0, 1)) for _ in range(bits)))
        span = "[%d:%d] " % width if width else ""
        lines.append("    reg %s%s = %s;" % (span, port, value))
    lines.append("    wire [%d:0] scan_out;" % (len(chains) - 1))
    lines.append("    %s dut (%s);" % (module.name, ", ".join(
        ".%s(%s)" % (p, p) for p in inputs + ["scan_out"])))

    # Flop state, one line per chain in chain order
    lines.append("\n    task snapshot(input integer file);")
    lines.append("        begin")
    for chain in chains:
        for flop in chain.flops:
            lines.append('            $fwrite(file, "%%b", %s);' % pin(chain_map.name(flop), "QN"))
        lines.append('            $fwrite(file, "\\n");')
    lines.append("        end")
    lines.append("    endtask")

    # Clock edges at one flop of each domain whose clock no gate can stop
    samples = {}
    cache = {}
    for chain in chains:
        for flop in chain.flops:
            if chain.clock in samples:
                break
            root = clock_root(chain_map.connectivity, module.instances[flop][2]["CLK"][0], cache, gates=False)
            if root[0] != "none":
                samples[chain.clock] = flop
    missing = sorted({c.clock for c in chains} - set(samples))
    if missing:
        fail("no flop of %s is clocked without a clock gate" % ", ".join(missing))
    lines.append("\n    reg counting = 1'b0;")
    lines.append("    reg loading = 1'b0;")
    lines.append("    reg unloading = 1'b0;")
    for clock, flop in sorted(samples.items()):
        lines.append("    integer pulses_%s = 0;" % clock)
        lines.append("    integer load_edges_%s = 0;" % clock)
        lines.append("    integer unload_edges_%s = 0;" % clock)
        lines.append("    always @(posedge %s) begin" % pin(chain_map.name(flop), "CLK"))
        lines.append("        if (counting) pulses_%s = pulses_%s + 1;" % (clock, clock))
        lines.append("        if (loading) load_edges_%s = load_edges_%s + 1;" % (clock, clock))
        lines.append("        if (unloading) unload_edges_%s = unload_edges_%s + 1;" % (clock, clock))
        lines.append("    end")
    lines.append("""
    localparam int CYCLES = %(length)d;
    localparam int CHAINS = %(chains)d;
    reg [CHAINS-1:0] load [0:CYCLES-1];
    reg run_fl = 1'b1;
    reg run_lk = 1'b1;
    reg manual = 1'b0;
    reg predict;
    reg [8*8-1:0] domain;
    integer file;
    integer cycle;

    // Fast clocks stop after a falling edge. Their edges fall a quarter period away from
    // the scan_clk and scan_en events, to keep zero-delay races out of the synchronizers.
    initial begin
        #%(quarter)0.3f;
        forever begin
            #%(half)0.3f;
            if (run_fl || (clk_fl && !manual)) clk_fl = ~clk_fl;
            if (run_lk || (clk_lk && !manual)) clk_lk = ~clk_lk;
        end
    end

    task stop_clocks;
        begin
            run_fl = 1'b0;
            run_lk = 1'b0;
            #%(fast)0.3f;
        end
    endtask

    task fast_edge;
        begin
            if (domain == "fl") clk_fl = 1'b1; else clk_lk = 1'b1;
            #%(half)0.3f;
            if (domain == "fl") clk_fl = 1'b0; else clk_lk = 1'b0;
            #%(half)0.3f;
        end
    endtask

    initial begin
        predict = $test$plusargs("predict");
        if (!$value$plusargs("domain=%%s", domain) || (domain != "fl" && domain != "lk")) begin
            $display("FATAL: +domain=fl or +domain=lk is required");
            $finish;
        end
        $readmemb("load.mem", load);

        // Test mode from power-up
        // The controller flops start at X and settle within three cycles of their clock,
        // so scan_en rises only after both fast clocks have run a few more.
        #%(settle)0.3f scan_en = 1'b1;

        // Load with both fast clocks running
        loading = 1'b1;
        for (cycle = 0; cycle < CYCLES; cycle = cycle + 1) begin
            #1.0 scan_in = load[cycle];
            #%(rise)0.3f scan_clk = 1'b1;
            #%(scan_half)0.3f scan_clk = 1'b0;
        end
        loading = 1'b0;
        #1.0;
        file = $fopen(predict ? "predicted_loaded.txt" : "loaded.txt", "w");
        snapshot(file);
        $fclose(file);

        if (predict) begin
            // Prediction in func mode
            // With both clocks stopped the controller sees neither scan_en nor scan_mode fall,
            // so its gate opens only on the port edges given after the change.
            stop_clocks;
            manual = 1'b1;
            counting = 1'b1;
            scan_en = 1'b0;
            #%(scan_half)0.3f scan_mode = 1'b0;
            #%(scan_half)0.3f;
            repeat (%(edges)d) fast_edge;
            #%(scan_half)0.3f;
            counting = 1'b0;
            file = $fopen("predicted.txt", "w");
            snapshot(file);
            $fclose(file);
        end else begin
            // Other fast clock held low
            if (domain == "fl") run_lk = 1'b0; else run_fl = 1'b0;
            #%(stop)0.3f;

            // Capture with the domain's clock running
            counting = 1'b1;
            scan_en = 1'b0;
            #%(capture)0.3f scan_en = 1'b1;
            counting = 1'b0;
            #1.0;
            file = $fopen("captured.txt", "w");
            snapshot(file);
            $fclose(file);

            // Unload with both fast clocks running again
            // scan_out is sampled just before each rising edge of scan_clk.
            run_fl = 1'b1;
            run_lk = 1'b1;
            unloading = 1'b1;
            file = $fopen("unload.txt", "w");
            for (cycle = 0; cycle < CYCLES; cycle = cycle + 1) begin
                #1.0 scan_in = '0;
                #%(sample)0.3f $fwrite(file, "%%b\\n", scan_out);
                #1.0 scan_clk = 1'b1;
                #%(scan_half)0.3f scan_clk = 1'b0;
            end
            unloading = 1'b0;
            $fclose(file);
        end
""" % {"length": length, "chains": len(chains), "half": FAST_PERIOD / 2, "quarter": FAST_PERIOD / 4, "fast": FAST_PERIOD,
       "settle": SETTLE_CYCLES * FAST_PERIOD, "stop": STOP_CYCLES * FAST_PERIOD, "edges": PREDICTION_EDGES,
       "rise": SCAN_PERIOD / 2 - 1.0, "scan_half": SCAN_PERIOD / 2,
       "capture": CAPTURE_VECTORS * SCAN_PERIOD - 1.0, "sample": SCAN_PERIOD / 2 - 3.0})
    for clock in sorted(samples):
        lines.append('        $display("pulses %s %%0d", pulses_%s);' % (clock, clock))
        lines.append('        $display("load edges %s %%0d", load_edges_%s);' % (clock, clock))
        lines.append('        if (!predict) $display("unload edges %s %%0d", unload_edges_%s);' % (clock, clock))
    lines.append("""        $display("CAPTURE DONE");
        $finish;
    end

endmodule""")
    Path(path).write_text("\n".join(lines) + "\n")


def load_stream(chain_map, length, generator):
    """scan_in rows that leave a random value on every flop, and those values (QN) per chain."""
    rows = [[0] * len(chain_map.chains) for _ in range(length)]
    wanted = []
    for chain in chain_map.chains:
        values = [generator.randint(0, 1) for _ in chain.flops]
        parity = 0
        for position, value in enumerate(values):
            parity ^= (chain.hops[position] + 1) & 1
            rows[length - 1 - position][chain.index] = value ^ parity
        for cycle in range(length - len(values)):
            rows[cycle][chain.index] = generator.randint(0, 1)
        wanted.append(values)
    return rows, wanted


def unloaded(chain_map, rows):
    """QN of every flop at the end of capture, from the scan_out rows of the unload."""
    result = []
    for chain in chain_map.chains:
        count = len(chain.flops)
        values = [None] * count
        parity = chain.hops[count] & 1
        for cycle in range(count):
            position = count - 1 - cycle
            bit = rows[cycle][len(chain_map.chains) - 1 - chain.index]
            values[position] = bit if bit in "xz" else str(int(bit) ^ parity)
            parity ^= (chain.hops[position] + 1) & 1
        result.append("".join(values))
    return result


def read_state(path, chain_map):
    lines = Path(path).read_text().split()
    if len(lines) != len(chain_map.chains) or any(
            len(line) != len(chain.flops) for line, chain in zip(lines, chain_map.chains)):
        raise ValueError("%s does not hold one line per chain" % path)
    return lines


def fault_netlist(module, case, path):
    """The netlist with the D input of each flop named in the case inverted."""
    edits = [line.split() for line in Path(case).read_text().splitlines()
             if line.strip() and not line.startswith("#")]
    names = {name.lstrip("\\"): index for index, (_, name, _) in enumerate(module.instances)}
    for number, edit in enumerate(edits):
        if len(edit) != 2 or edit[0] != "invert-d" or edit[1] not in names:
            fail("%s: cannot apply '%s'" % (case, " ".join(edit)))
        cell, name, connections = module.instances[names[edit[1]]]
        inverted = "\\capture_fault_%d" % number
        module.instances.append(("INVx1_ASAP7_75t_R", "capture_fault_inverter_%d" % number,
                                 {"A": connections["D"], "Y": [inverted]}))
        connections["D"] = [inverted]
    write_module(module, path)


def simulate(directory, arguments, timeout):
    started = time.time()
    try:
        run = subprocess.run(["vvp", "-n", "../capture.vvp"] + arguments, cwd=directory,
                             stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, timeout=timeout)
        output = run.stdout
    except subprocess.TimeoutExpired:
        output = "TIMEOUT after %d s" % timeout
    (directory / "simulation.log").write_text(output)
    return output, time.time() - started


def compile_netlist(out, netlist_text, models, name):
    netlist_r = out / ("%s_r.v" % name)
    netlist_r.write_text(re.sub(r"_ASAP7_75t_(SL|L)\b", "_ASAP7_75t_R", netlist_text))
    result = subprocess.run(["iverilog", "-g2012", "-s", "capture_tb", "-o", str(out / name / "capture.vvp"),
                             str(out / "capture_tb.sv"), str(netlist_r)] + models,
                            stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    (out / ("compile_%s.log" % name)).write_text(result.stdout)
    if result.returncode != 0:
        messages = [l for l in result.stdout.splitlines() if "ifnone" not in l]
        fail("the netlist does not compile:\n  " + "\n  ".join(messages[:20]))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--models", nargs="+", required=True, help="kit cell models, then macro models")
    parser.add_argument("--out", required=True)
    parser.add_argument("--domains", nargs="+", default=sorted(DOMAINS), choices=sorted(DOMAINS))
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--fault", help="edits of the simulated netlist, the prediction keeps the original")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=3600, help="seconds for each simulation")
    arguments = parser.parse_args()
    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    started = time.time()
    for tool in ("iverilog", "vvp"):
        if shutil.which(tool) is None:
            fail("%s is not on the path" % tool)

    # Chains
    try:
        chain_map = build(arguments.netlist, arguments.models)
    except NetlistError as error:
        fail(str(error))
    problems = ["chain %d %s" % (c.index, c.problem) for c in chain_map.chains if c.problem]
    if problems:
        fail("the chains cannot be mapped:\n  " + "\n  ".join(problems))
    for clock in arguments.domains:
        if not any(c.clock == clock for c in chain_map.chains):
            fail("no chain is clocked from %s" % clock)
    length = max(len(c.flops) for c in chain_map.chains)
    flops = sum(len(c.flops) for c in chain_map.chains)

    # Stimulus and testbench
    rows, wanted = load_stream(chain_map, length, random.Random(arguments.seed))
    with open(out / "load.mem", "w") as stream:
        for row in rows:
            stream.write("".join(str(b) for b in reversed(row)) + "\n")
    testbench(chain_map, length, arguments.seed, out / "capture_tb.sv")

    # Simulations: the netlist (or its faulty copy) captures, the netlist as built predicts
    text = Path(arguments.netlist).read_text(errors="replace")
    for name in ("reference", "capture"):
        (out / name).mkdir(exist_ok=True)
    compile_netlist(out, text, arguments.models, "reference")
    if arguments.fault:
        fault_netlist(chain_map.module, arguments.fault, out / "fault.v")
        compile_netlist(out, (out / "fault.v").read_text(), arguments.models, "capture")
    else:
        (out / "capture" / "capture.vvp").write_bytes((out / "reference" / "capture.vvp").read_bytes())
    runs = []
    for clock in arguments.domains:
        for role, build_name, extra in (("capture", "capture", []), ("predict", "reference", ["+predict"])):
            directory = out / build_name / ("%s_%s" % (DOMAINS[clock], role))
            directory.mkdir(exist_ok=True)
            (directory / "load.mem").write_bytes((out / "load.mem").read_bytes())
            runs.append((clock, role, directory, ["+domain=" + DOMAINS[clock]] + extra))
    with ThreadPoolExecutor(max_workers=max(1, arguments.jobs)) as pool:
        futures = [(run, pool.submit(simulate, run[2], run[3], arguments.timeout)) for run in runs]
        results = {(run[0], run[1]): (run[2],) + future.result() for run, future in futures}

    # Comparison
    wanted_text = ["".join(str(v) for v in values) for values in wanted]
    failures = []
    print("%s: %d chains, %d flops, %d shift cycles each way, seed %d"
          % (arguments.netlist, len(chain_map.chains), flops, length, arguments.seed))
    print("SDF: not annotated. Verilator reads no SDF, and Icarus 13 has no timing checks and applies "
          "no delay to the kit's conditional paths. The run is zero-delay with 20 ps on flop outputs, "
          "so it checks the function of the capture, not its timing.")
    if arguments.fault:
        print("fault: %s applied to the capturing netlist only" % arguments.fault)
    header = "%-7s %6s %6s %7s %8s %9s %8s %10s %8s" % (
        "domain", "chains", "flops", "pulses", "compared", "X", "changed", "mismatches", "seconds")
    print(header)
    for clock in arguments.domains:
        capture_dir, capture_log, capture_time = results[(clock, "capture")]
        predict_dir, predict_log, predict_time = results[(clock, "predict")]
        domain_chains = [c for c in chain_map.chains if c.clock == clock]
        reason = []
        for log, role in ((capture_log, "capture"), (predict_log, "prediction")):
            if "CAPTURE DONE" not in log:
                reason.append("the %s simulation stopped early: %s" % (role, log.strip().splitlines()[-1:]))
        if reason:
            failures += ["%s: %s" % (clock, r) for r in reason]
            print("%-7s %6d %6d %7s %8s %9s %8s %10s %8.0f" % (
                clock, len(domain_chains), sum(len(c.flops) for c in domain_chains), "-", "-", "-", "-", "-",
                capture_time + predict_time))
            continue

        # Pulses at one flop of each domain between the fall and the rise of scan_en
        clocks = {c.clock for c in chain_map.chains}
        own_pulses = []
        for log, role in ((capture_log, "capture"), (predict_log, "prediction")):
            counts = re.findall(r"^pulses (\w+) (\d+)$", log, re.M)
            own_pulses.append(dict(counts).get(clock, "-"))
            if len(counts) != len(clocks):
                failures.append("%s: the %s reports pulses for %d domains" % (clock, role, len(counts)))
            for name, count in counts:
                expected = 2 if name == clock else 0
                if int(count) != expected:
                    failures.append("%s: %s pulses of %s in the %s, %d expected"
                                    % (clock, count, name, role, expected))

        # Shift edges at the same flops, one for each scan_clk pulse
        for log, role, phases in ((capture_log, "capture", ("load", "unload")), (predict_log, "prediction", ("load",))):
            for phase in phases:
                counts = re.findall(r"^%s edges (\w+) (\d+)$" % phase, log, re.M)
                if len(counts) != len(clocks):
                    failures.append("%s: the %s reports %s edges for %d domains"
                                    % (clock, role, phase, len(counts)))
                for name, count in counts:
                    if int(count) != length:
                        failures.append("%s: %s edges of %s in the %s %s, %d scan_clk pulses"
                                        % (clock, count, name, role, phase, length))

        try:
            loaded = read_state(capture_dir / "loaded.txt", chain_map)
            predicted_loaded = read_state(predict_dir / "predicted_loaded.txt", chain_map)
            predicted = read_state(predict_dir / "predicted.txt", chain_map)
            captured_inside = read_state(capture_dir / "captured.txt", chain_map)
            unload_rows = (capture_dir / "unload.txt").read_text().split()
            if len(unload_rows) != length or any(len(r) != len(chain_map.chains) for r in unload_rows):
                raise ValueError("unload.txt does not hold %d rows of %d bits" % (length, len(chain_map.chains)))
        except (OSError, ValueError) as error:
            failures.append("%s: %s" % (clock, error))
            continue
        captured = unloaded(chain_map, unload_rows)

        # Loaded state in both simulations against the intended one
        for state, role in ((loaded, "capture"), (predicted_loaded, "prediction")):
            wrong = sum(a != b for line, goal in zip(state, wanted_text) for a, b in zip(line, goal))
            if wrong:
                failures.append("%s: %d flops loaded wrong in the %s simulation" % (clock, wrong, role))

        # Every chain's unloaded bits against the prediction; X in the prediction counted, not compared
        compared = unknown = changed = 0
        mismatches = []
        shift_errors = 0
        for chain, got, expected, inside, start in zip(chain_map.chains, captured, predicted, captured_inside,
                                                      loaded):
            for position, (bit, goal, held, before) in enumerate(zip(got, expected, inside, start)):
                shift_errors += bit != held
                if goal not in "01":
                    unknown += 1
                    continue
                compared += 1
                changed += goal != before
                if bit != goal:
                    mismatches.append((chain.index, position, chain_map.name(chain.flops[position]), goal, bit))
        seconds = capture_time + predict_time
        print("%-7s %6d %6d %7s %8d %9d %8d %10d %8.0f" % (
            clock, len(domain_chains), sum(len(c.flops) for c in domain_chains), "/".join(own_pulses),
            compared, unknown, changed, len(mismatches), seconds))
        (out / ("%s_mismatches.txt" % DOMAINS[clock])).write_text("".join(
            "chain %d position %d %s predicted %s unloaded %s\n" % m for m in mismatches))
        if mismatches:
            failures.append("%s: %d mismatches, first at chain %d position %d %s (predicted %s, unloaded %s)"
                            % ((clock, len(mismatches)) + mismatches[0]))
            for mismatch in mismatches[:10]:
                print("mismatch: %s chain %d position %d %s predicted %s unloaded %s" % ((clock,) + mismatch))
        if shift_errors:
            failures.append("%s: %d unloaded bits differ from the flops after capture" % (clock, shift_errors))
        if changed == 0:
            failures.append("%s: the capture changed no flop, so the comparison shows nothing" % clock)
        if compared == 0:
            failures.append("%s: no bit was compared" % clock)

    print("Pulses are those of the domain's own clock in the capture and in the prediction.")
    print("X is the count of flops whose predicted value is unknown (SRAM data the models leave X); "
          "they are not compared.")
    print("time: %.0f s in all, %d simulations %d at a time" % (time.time() - started, len(runs), arguments.jobs))
    if failures:
        for failure in failures:
            print("FAIL: " + failure)
        print("capture-sim: FAIL")
        sys.exit(1)
    print("capture-sim: PASS")


if __name__ == "__main__":
    main()
