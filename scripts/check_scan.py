#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_scan.py
# Scan shift simulation bench and verdict per chain
# ----------------------------------------------------------------------------

import argparse
import os
import random
import re
import sys
from pathlib import Path

CHAIN_LINE = re.compile(r"chain scan_in\[(\d+)\] to scan_out\[(\d+)\]: (\d+) flops")
PORT_LINE  = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;")
SCAN_FLOP  = re.compile(r"^\s*sg13g2_sdf\w+\s")
FLOP_CELL  = re.compile(r"^\s*sg13g2_sdf\w+\s+(\\\S+|\S+)\s*\((.*?)\);", re.M | re.S)
PIN_NET    = re.compile(r"\.(\w+)\s*\(\s*([^)]*?)\s*\)")
SPARE      = re.compile(r"spare_g\d+_")
SPARE_TIE  = re.compile(r"spare_g\d+_tie_net_\d+$")
DONE_LINE  = "scan shift done"
PAD_CYCLES = 100
HALF_NS    = 20


def fail(message):
    print(f"FAIL  scan  {message}")
    sys.exit(1)


def read_lengths(log):
    """Chain lengths from a stitch log as {chain: flops}."""
    if not Path(log).is_file():
        fail(f"no stitch log {log}")
    lengths = {}
    for line in Path(log).read_text().splitlines():
        match = CHAIN_LINE.search(line)
        if match:
            if match.group(1) != match.group(2):
                fail(f"stitch log {log} joins scan_in[{match.group(1)}] to scan_out[{match.group(2)}]")
            lengths[int(match.group(1))] = int(match.group(3))
    if not lengths:
        fail(f"no chain in stitch log {log}")
    return lengths


def module_text(netlist, module):
    text = Path(netlist).read_text()
    start = re.search(rf"^module\s+{module}\s*\(", text, re.M)
    if not start:
        fail(f"no module {module} in {netlist}")
    end = text.find("endmodule", start.start())
    return text[start.start():end]


def module_ports(netlist, module):
    ports = []
    for line in module_text(netlist, module).splitlines():
        match = PORT_LINE.match(line)
        if match:
            direction, msb, lsb, name = match.groups()
            width = abs(int(msb) - int(lsb)) + 1 if msb else 1
            ports.append((direction, name, width))
    return ports


def scan_flops(netlist, module):
    """Scan flops of a module as {instance: {pin: net}}."""
    text = module_text(netlist, module)
    flops = {match.group(1): dict(PIN_NET.findall(match.group(2))) for match in FLOP_CELL.finditer(text)}
    lines = sum(1 for line in text.splitlines() if SCAN_FLOP.match(line))
    if len(flops) != lines:
        fail(f"{module} in {netlist}: {lines} scan flop lines, {len(flops)} read")
    return flops


# Spare flops for metal-only ECOs stand on no chain. Their scan pins stay on
# their group's ties and their outputs open, so they are counted apart.
def spare_faults(spares):
    faults = [f"{name}/{pin}" for name, pins in sorted(spares.items()) for pin in ("SCD", "SCE")
              if not SPARE_TIE.match(pins.get(pin, ""))]
    faults += [f"{name}/{pin}" for name, pins in sorted(spares.items()) for pin in ("Q", "Q_N")
               if pins.get(pin)]
    return faults


# ----------------------------------------------------------------------------
# Cell models with a delay on Q
# ----------------------------------------------------------------------------
# In a run without timing, a flop behind more clock buffers than its
# neighbour can take the neighbour's new value on the same edge. A small
# delay on every storage output keeps each shift to one stage.
def write_models(kit_verilog, out_dir):
    source = Path(kit_verilog).read_text()
    cell = None
    lines = []
    for line in source.splitlines():
        match = re.match(r"\s*module\s+(\w+)", line)
        if match:
            cell = match.group(1)
        if cell and re.match(r"sg13g2_(s?df|dl)", cell):
            line = re.sub(r"^(\s*)buf\s*\((Q|Q_N),", r"\1buf #(0.1) (\2,", line)
        lines.append(line)
    target = Path(out_dir) / "stdcell_qdelay.v"
    target.write_text("\n".join(lines) + "\n")
    return target


# ----------------------------------------------------------------------------
# Bench
# ----------------------------------------------------------------------------
def write_bench(args):
    out = Path(args.out).resolve()
    out.mkdir(parents=True, exist_ok=True)

    # A block placed several times repeats its chains over FIRST to LAST.
    lengths = {}
    for spec in args.lengths:
        log, _, chains = spec.partition(":")
        found = read_lengths(log)
        if chains:
            first, last = (int(n) for n in chains.split("-"))
            base = min(found)
            for chain in range(first, last + 1):
                lengths[chain] = found[base + (chain - first) % len(found)]
        else:
            lengths.update(found)

    ports = module_ports(args.netlist, args.top)
    widths = {name: width for _, name, width in ports}
    if "scan_in" not in widths or "scan_out" not in widths:
        fail(f"{args.top} has no scan_in or scan_out port")
    width = widths["scan_in"]
    if sorted(lengths) != list(range(width)):
        fail(f"stitch logs list chains {sorted(lengths)}, the netlist has {width}")

    # Every scan flop on a chain
    for spec in args.flops:
        netlist, module, chains = spec.split(":")
        first, last = (int(n) for n in chains.split("-"))
        flops = scan_flops(netlist, module)
        spares = {name: pins for name, pins in flops.items() if SPARE.match(name)}
        counted = len(flops) - len(spares)
        stitched = sum(lengths[chain] for chain in range(first, last + 1))
        if counted != stitched:
            fail(f"{module} holds {counted} scan flops, chains {first} to {last} stitch {stitched}")
        print(f"PASS  scan  {module}: all {counted} scan flops on chains {first} to {last}")
        faults = spare_faults(spares)
        if faults:
            fail(f"{module}: {len(faults)} spare flop pins off their ties or driving a net, first {', '.join(faults[:3])}")
        print(f"PASS  scan  {module}: {len(spares)} spare flops on no chain, scan pins tied and outputs open")

    holds = {}
    for spec in args.hold:
        value, _, names = spec.partition(":")
        for name in names.split(","):
            if name not in widths:
                fail(f"no port {name} on {args.top}")
            holds[name] = value
    if args.clock not in widths:
        fail(f"no port {args.clock} on {args.top}")

    cycles = max(lengths.values()) + PAD_CYCLES
    rng = random.Random(args.seed)
    with open(out / "pattern.mem", "w") as handle:
        for _ in range(cycles):
            handle.write("".join(rng.choice("01") for _ in range(width)) + "\n")
    with open(out / "lengths.txt", "w") as handle:
        for chain in range(width):
            handle.write(f"{chain} {lengths[chain]}\n")

    # Inputs that are neither held nor shifted stay unknown.
    body = ["`timescale 1ns/10ps", "module scan_tb;"]
    for direction, name, bits in ports:
        vector = f"[{bits - 1}:0] " if bits > 1 else ""
        kind = "logic" if direction == "input" else "wire"
        body.append(f"    {kind} {vector}{name};")
    body.append("")
    body.append(f"    {args.top} dut (")
    body.append(",\n".join(f"        .{name}({name})" for _, name, _ in ports))
    body.append("    );")
    body.append(f"""
    logic [{width - 1}:0] pattern [0:{cycles - 1}];
    integer cycle;
    integer observed;

    initial begin
        $readmemb("{out / 'pattern.mem'}", pattern);
        observed = $fopen("{out / 'observed.txt'}", "w");""")
    for name, value in holds.items():
        body.append(f"        {name} = {widths[name]}'b{value * widths[name]};")
    body.append(f"""        {args.clock} = 1'b0;
        for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin
            scan_in = pattern[cycle];
            #{HALF_NS} {args.clock} = 1'b1;
            #{HALF_NS} {args.clock} = 1'b0;
            $fwrite(observed, "%b\\n", scan_out);
        end
        $fclose(observed);
        $display("{DONE_LINE}: %0d cycles", {cycles});
        $finish;
    end
endmodule""")
    (out / "scan_tb.sv").write_text("\n".join(body) + "\n")

    models = write_models(args.kit_verilog, out)
    files = [args.kit_udp, str(models)] + args.macro_models + args.extra + [args.netlist, str(out / "scan_tb.sv")]
    for path in files:
        if not Path(path).is_file():
            fail(f"no file {path}")
    (out / "files.f").write_text("\n".join(os.path.abspath(path) for path in files) + "\n")
    print(f"bench for {width} chains, {cycles} shift cycles, in {out}")


# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
def measured_lengths(pattern, observed, chain, width):
    """Every length at which the pattern leaves the chain unchanged."""
    column = width - 1 - chain
    sent = [row[column] for row in pattern]
    seen = [row[column] for row in observed]
    found = []
    for lag in range(len(sent) - PAD_CYCLES // 2):
        if all(seen[cycle] == sent[cycle - lag] for cycle in range(lag, len(sent))):
            found.append(lag + 1)
    return found, seen


def judge(args):
    out = Path(args.out)
    log = out / "sim.log"
    if args.status != 0:
        tail = log.read_text().splitlines()[-5:] if log.is_file() else []
        for line in tail:
            print(f"      {line}")
        fail(f"simulation ended with status {args.status}")
    if not log.is_file() or DONE_LINE not in log.read_text():
        fail("simulation did not finish the shift")

    pattern  = (out / "pattern.mem").read_text().split()
    observed = (out / "observed.txt").read_text().split()
    if len(observed) != len(pattern) or any(len(row) != len(pattern[0]) for row in observed):
        fail(f"observed {len(observed)} cycles of {len(pattern)}, or rows of the wrong width")
    width = len(pattern[0])

    faults = 0
    report = []
    for line in (out / "lengths.txt").read_text().splitlines():
        chain, expected = (int(n) for n in line.split())
        found, seen = measured_lengths(pattern, observed, chain, width)
        if found == [expected]:
            text = f"PASS  scan  chain {chain:2d}: pattern out after {expected} shifts"
        else:
            faults += 1
            unknown = sum(1 for bit in seen[expected - 1:] if bit not in "01")
            got = ", ".join(str(n) for n in found) if found else "never"
            text = (f"FAIL  scan  chain {chain:2d}: expected {expected} shifts, pattern out after {got}"
                    f" ({unknown} unknown bits after {expected})")
        print(text)
        report.append(text)

    verdict = "FAIL" if faults else "PASS"
    summary = f"{verdict}  scan  {args.level}: {width - faults} of {width} chains shift"
    print(summary)
    report.append(summary)
    if args.report:
        Path(args.report).parent.mkdir(parents=True, exist_ok=True)
        Path(args.report).write_text("\n".join(report) + "\n")
    return 1 if faults else 0


def main():
    parser = argparse.ArgumentParser(description="scan shift simulation through every chain")
    sub = parser.add_subparsers(dest="step", required=True)

    bench = sub.add_parser("bench")
    bench.add_argument("--top", required=True)
    bench.add_argument("--netlist", required=True)
    bench.add_argument("--extra", nargs="*", default=[], help="netlists of the blocks inside")
    bench.add_argument("--lengths", nargs="+", required=True, help="LOG or LOG:FIRST-LAST")
    bench.add_argument("--flops", nargs="+", default=[], help="NETLIST:MODULE:FIRST-LAST")
    bench.add_argument("--clock", required=True)
    bench.add_argument("--hold", nargs="*", default=[], help="VALUE:PORT,PORT")
    bench.add_argument("--kit-verilog", required=True)
    bench.add_argument("--kit-udp", required=True)
    bench.add_argument("--macro-models", nargs="*", default=[])
    bench.add_argument("--seed", type=int, default=1)
    bench.add_argument("--out", required=True)

    verdict = sub.add_parser("judge")
    verdict.add_argument("--level", required=True)
    verdict.add_argument("--out", required=True)
    verdict.add_argument("--status", type=int, required=True)
    verdict.add_argument("--report")

    args = parser.parse_args()
    if args.step == "bench":
        write_bench(args)
        return 0
    return judge(args)


if __name__ == "__main__":
    try:
        sys.exit(main())
    except SystemExit:
        raise
    except Exception as error:
        print(f"FAIL  scan  {type(error).__name__}: {error}")
        sys.exit(1)
