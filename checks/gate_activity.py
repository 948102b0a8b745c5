#!/usr/bin/env python3
"""Workload activity of a level's netlist, one SAIF of cell pins for each window of the bench."""

import argparse
import json
import re
import subprocess
import sys
import time
from pathlib import Path

WINDOW_EDGES = ("load_start", "load_end", "idle_start", "idle_end")
RUN_ARGS = ["+test=workload", "+verilator+rand+reset+2", "+verilator+seed+1", "+verilator+error+limit+100"]

SEQUENTIAL = {
    "DFFHQN": ("QN, D, CLK", "always @(posedge CLK) QN <= ~D;"),
    "DFFHQ": ("Q, D, CLK", "always @(posedge CLK) Q <= D;"),
    "DFFLQN": ("QN, D, CLK", "always @(negedge CLK) QN <= ~D;"),
    "DFFLQ": ("Q, D, CLK", "always @(negedge CLK) Q <= D;"),
    "SDFH": ("QN, D, SE, SI, CLK", "always @(posedge CLK) QN <= SE ? ~SI : ~D;"),
    "SDFL": ("QN, D, SE, SI, CLK", "always @(negedge CLK) QN <= SE ? ~SI : ~D;"),
    "DFFASRHQN": ("QN, D, RESETN, SETN, CLK",
                  "always @(posedge CLK or negedge RESETN or negedge SETN)\n"
                  "    if (!SETN) QN <= 1'b0;\n    else if (!RESETN) QN <= 1'b1;\n    else QN <= ~D;"),
    "DHL": ("Q, D, CLK", "always @* if (CLK) Q = D;"),
    "DLL": ("Q, D, CLK", "always @* if (!CLK) Q = D;"),
}

CELL_NAME = re.compile(r"\b(\w+?)_ASAP7_75t_(R|L|SL)\b")
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|[(){}\[\],;.:]")
SAIF_NET = re.compile(r"^\s*\((\S+) \(T0 (\d+)\) \(T1 (\d+)\) \(TZ (\d+)\) \(TX (\d+)\) \(TB (\d+)\) \(TC (\d+)\)\)$")


def fail(message):
    print(f"FAIL idle power: {message}")
    sys.exit(1)


# cell models

def sequential_model(name, base):
    if base.startswith("ICG"):
        return (f"module {name} (GCLK, ENA, SE, CLK);\n  output GCLK;\n  input ENA, SE, CLK;\n  reg open;\n"
                "  always @* if (!CLK) open = ENA | SE;\n  assign GCLK = CLK & open;\nendmodule\n")
    family = re.sub(r"x\w+$", "", base)
    if family not in SEQUENTIAL:
        return None
    ports, body = SEQUENTIAL[family]
    output, inputs = ports.split(", ", 1)
    return f"module {name} ({ports});\n  output reg {output};\n  input {inputs};\n  {body}\nendmodule\n"


def cell_models(platform, sources, out):
    folder = Path(platform) / "verilog" / "stdcell"
    files = sorted(folder.glob("asap7sc7p5t_*_RVT_TT_*.v"))
    if len(files) != 5:
        fail(f"expected five RVT model files in {folder}, found {len(files)}")
    platform_models = {}
    for path in files:
        for match in re.finditer(r"^module (\w+)_ASAP7_75t_R\b.*?^endmodule", path.read_text(), flags=re.M | re.S):
            platform_models[match.group(1)] = match.group(0)

    used = set()
    for path in sources:
        used.update(CELL_NAME.findall(Path(path).read_text()))

    # Flops and latches get models of our own with nonblocking updates. The platform's UDP
    # flops update in the active region, so flops behind the root clock gate raced the
    # ungated ones and the SRAM model, and the bench failed on the netlist.
    # The platform models only the RVT cells, and LVT and SLVT share their logic.
    models = ["`timescale 1ns / 1ps\n", "// verilator tracing_off\n"]
    for base, suffix in sorted(used):
        name = f"{base}_ASAP7_75t_{suffix}"
        if base.startswith(("TAPCELL", "FILLER", "DECAP")):
            models.append(f"module {name};\nendmodule\n")
            continue
        model = sequential_model(name, base)
        if model is None and base in platform_models:
            model = re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{suffix}", platform_models[base], count=1) + "\n"
        if model is None:
            fail(f"no simulation model for {name}")
        models.append(model)
    Path(out).write_text("".join(models))
    print(f"{len(used)} cell types modelled")


# sources and build

def prepare(args, work):
    design = json.loads(Path(args.design).read_text())
    rtl = [Path(name) for name in design["files"]]
    for path in rtl:
        if not path.exists():
            fail(f"RTL file {path} of {args.design} is missing")
    macros = sorted(Path("rtl/macros").glob("*.v"))
    if not macros:
        fail("no macro models in rtl/macros")

    if args.level == "partition":
        # Only u_part0 gets the netlist, under a name of its own that the top's copy points at.
        text = Path(args.netlist).read_text()
        if len(re.findall(r"^module ctm_partition\b", text, flags=re.M)) != 1:
            fail(f"{args.netlist} does not define module ctm_partition exactly once")
        netlist = work / "partition_netlist.v"
        netlist.write_text(re.sub(r"^module ctm_partition\b", "module ctm_partition_netlist", text, flags=re.M))
        top_rtl = Path("rtl/oilbird_ctm.v")
        text = top_rtl.read_text()
        if text.count("ctm_partition u_part0 (") != 1:
            fail(f"{top_rtl} has no single instance u_part0 of ctm_partition")
        (work / "oilbird_ctm.v").write_text(text.replace("ctm_partition u_part0 (", "ctm_partition_netlist u_part0 ("))
        sources = [work / "oilbird_ctm.v", netlist] + [path for path in rtl if path != top_rtl]
    else:
        sources = [Path(args.netlist), Path(args.part_netlist)]

    cell_models(args.platform, sources, work / "cells.v")

    # The cell models and the RTL are not traced, which halves the build. A tracing_off on
    # the bench or on the top's RTL would also switch off every instance below it.
    (work / "trace.vlt").write_text('`verilator_config\ntracing_off -file "*rtl/*"\n')

    # Verilator's SAIF counts toggles from the dump's start but durations from time 0, so
    # every dump starts at 0 and a window is the difference of two dumps.
    window = work / "activity_window.sv"
    window.write_text("""`timescale 1ns / 1ps
module activity_window;
  real end_ns;
  string file_name;
  initial begin
    if ($value$plusargs("dump=%s", file_name)) begin
      $dumpfile(file_name);
      $dumpvars(0);
      if ($value$plusargs("end_ns=%f", end_ns)) begin
        #(end_ns);
        $display("DUMP END %0.3f", $realtime);
        $finish;
      end
    end
  end
endmodule

bind tb_oilbird_ctm activity_window u_activity_window ();
""")
    files = [work / "trace.vlt", work / "cells.v", *sources, *macros, Path("tb/tb_oilbird_ctm.sv"), window]
    (work / "files.f").write_text("".join(f"{path}\n" for path in files))


def build(work, jobs):
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "--x-initial", "unique", "--x-assign", "unique",
               "--trace-saif", "--trace-underscore", "-j", str(jobs), "--top-module", "tb_oilbird_ctm",
               "-Mdir", str(work / "obj"), "-f", str(work / "files.f")]
    start = time.time()
    with open(work / "build.log", "w") as log:
        status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode
    if status != 0:
        fail(f"Verilator build failed with status {status}, see {work / 'build.log'}")
    print(f"build {time.time() - start:.0f} s")


def run(work, name, extra, limit_s):
    start = time.time()
    log_path = work / f"{name}.log"
    with open(log_path, "w") as log:
        try:
            status = subprocess.run([str(work / "obj" / "Vtb_oilbird_ctm"), *RUN_ARGS, *extra],
                                    stdout=log, stderr=subprocess.STDOUT, timeout=limit_s).returncode
        except subprocess.TimeoutExpired:
            fail(f"run {name} took longer than {limit_s} s, see {log_path}")
    text = log_path.read_text()
    if status != 0 or "%Error" in text:
        fail(f"run {name} ended with status {status}, see {log_path}")
    print(f"run {name} {time.time() - start:.0f} s")
    return text


# netlist and SAIF

class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.ranges = {}
        self.cells = []


def plain(name):
    return name.replace("\\", "")


def parse_netlists(paths):
    """Modules of structural netlists as the layout flow writes them: ports, ranges and cells."""
    modules = {}
    for path in paths:
        text = re.sub(r"^\s*//[^\n]*", "", Path(path).read_text(), flags=re.M)
        tokens = [match.group(0) for match in TOKEN.finditer(text)]
        position = 0

        def take(expected=None):
            nonlocal position
            if position >= len(tokens):
                fail(f"{path} ends early")
            token = tokens[position]
            if expected is not None and token != expected:
                fail(f"{path}: expected {expected!r}, found {token!r} at token {position}")
            position += 1
            return token

        # bits of a connection, most significant first, None for a constant
        def bits(module):
            token = take()
            if token == "{":
                result = []
                while True:
                    result += bits(module)
                    if take() == "}":
                        return result
            if "'" in token:
                return [None] * int(token.split("'")[0])
            name = plain(token)
            if tokens[position] == "[":
                take("[")
                index = take()
                take("]")
                return [f"{name}[{index}]"]
            if name in module.ranges:
                msb, lsb = module.ranges[name]
                step = -1 if msb >= lsb else 1
                return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
            return [name]

        while position < len(tokens):
            take("module")
            module = Module(take())
            modules[module.name] = module
            take("(")
            while True:
                module.ports.append(plain(take()))
                if take() == ")":
                    break
            take(";")

            while tokens[position] != "endmodule":
                keyword = take()
                if keyword in ("input", "output", "inout", "wire"):
                    msb = None
                    if tokens[position] == "[":
                        take("[")
                        msb = int(take())
                        take(":")
                        lsb = int(take())
                        take("]")
                    while True:
                        name = plain(take())
                        if msb is not None:
                            module.ranges[name] = (msb, lsb)
                        if take() == ";":
                            break
                    continue
                if keyword == "assign":
                    fail(f"{path}: assign statements are not handled")

                instance = plain(take())
                take("(")
                pins = []
                while tokens[position] != ")":
                    take(".")
                    pin = take()
                    take("(")
                    pins.append((pin, [] if tokens[position] == ")" else bits(module)))
                    take(")")
                    if tokens[position] == ",":
                        take(",")
                take(")")
                take(";")
                module.cells.append((keyword, instance, pins))
            take("endmodule")
    return modules


def parse_saif(path):
    """Counts (T0 T1 TZ TX TB TC) of every net of a SAIF, by instance path."""
    nets = {}
    stack = []
    in_net = False
    for line in Path(path).read_text().splitlines():
        text = line.strip()
        net = SAIF_NET.match(line)
        if net and in_net:
            nets.setdefault(tuple(stack), {})[plain(net.group(1))] = [int(net.group(k)) for k in range(2, 8)]
        elif text.startswith("(INSTANCE "):
            stack.append(plain(text.split(None, 1)[1]))
        elif text == "(NET":
            in_net = True
        elif text == ")":
            if in_net:
                in_net = False
            elif stack:
                stack.pop()
    return nets


def escaped(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def pin_saif(modules, top, scope, start, end, out, duration_ps):
    """Writes a window's activity on the cell pins, which is what OpenSTA annotates."""
    written = 0
    missing = 0
    lines = ["(SAIFILE", '(SAIFVERSION "2.0")', '(DIRECTION "backward")', "(DIVIDER / )", "(TIMESCALE 1ps)",
             f"(DURATION {duration_ps})"]

    def counts(path, net):
        if net not in end.get(path, {}) or net not in start.get(path, {}):
            return None
        window = [after - before for before, after in zip(start[path][net], end[path][net])]
        if min(window) < 0:
            fail(f"net {'/'.join(path)}/{net} counts down between the window's edges")
        return window

    def entry(name, window):
        return f"({escaped(name)} (T0 {window[0]}) (T1 {window[1]}) (TZ {window[2]}) (TX {window[3]}) " \
               f"(TB {window[4]}) (TC {window[5]}))"

    def instance(module_name, path):
        nonlocal written, missing
        module = modules[module_name]

        # ports of the module
        lines.append("(NET")
        for port in module.ports:
            if port in module.ranges:
                msb, lsb = module.ranges[port]
                port_bits = [f"{port}[{index}]" for index in range(min(msb, lsb), max(msb, lsb) + 1)]
            else:
                port_bits = [port]
            for bit in port_bits:
                window = counts(path, bit)
                if window is None:
                    missing += 1
                else:
                    lines.append(entry(bit, window))
        lines.append(")")

        # cells, and the modules of the netlists below
        for master, name, pins in module.cells:
            if master in modules:
                lines.append(f"(INSTANCE {escaped(name)}")
                instance(master, path + (name,))
                lines.append(")")
                continue
            entries = []
            for pin, nets in pins:
                for index, net in enumerate(nets):
                    if net is None:
                        continue
                    window = counts(path, net)
                    if window is None:
                        missing += 1
                        continue
                    entries.append(entry(pin if len(nets) == 1 else f"{pin}[{len(nets) - 1 - index}]", window))
                    written += 1
            if entries:
                lines.extend([f"(INSTANCE {escaped(name)}", "(NET", *entries, ")", ")"])

    lines.extend(f"(INSTANCE {escaped(level)}" for level in scope)
    instance(top, tuple(scope))
    lines.extend(")" * (len(scope) + 1))
    Path(out).write_text("\n".join(lines) + "\n")
    return written, missing


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", choices=("partition", "top"), required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--part-netlist", help="partition netlist, top level only")
    parser.add_argument("--design", default="designs/oilbird_ctm.json")
    parser.add_argument("--platform", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--run-limit-s", type=int, default=3600)
    args = parser.parse_args()
    if args.level == "top" and not args.part_netlist:
        fail("the top level needs --part-netlist")
    for path in (args.netlist, args.part_netlist):
        if path and not Path(path).exists():
            fail(f"netlist {path} is missing")

    work = Path(args.out)
    work.mkdir(parents=True, exist_ok=True)
    for old in [*work.glob("*.saif"), work / "windows.txt"]:
        old.unlink(missing_ok=True)
    prepare(args, work)
    build(work, args.jobs)

    # whole run: the bench must pass on the netlist, and it gives the windows
    text = run(work, "workload", [f"+dump={work / 'to_idle_end.saif'}"], args.run_limit_s)
    lines = [line for line in text.splitlines() if not line.startswith("- ")]
    if not lines or lines[-1] != "BENCH PASS":
        fail(f"the workload run on the netlist did not pass, see {work / 'workload.log'}")
    figures = dict(re.findall(r"^FIGURE (\w+)_ns ([0-9.]+)$", text, flags=re.M))
    missing = [name for name in WINDOW_EDGES if name not in figures]
    if missing:
        fail(f"the workload run printed no {', '.join(missing)}")

    # The other dumps repeat the run with the same seed and stop at a window's edge.
    for name in WINDOW_EDGES[:3]:
        text = run(work, f"to_{name}", [f"+dump={work / f'to_{name}.saif'}", f"+end_ns={figures[name]}"],
                   args.run_limit_s)
        stop = re.search(r"^DUMP END ([0-9.]+)$", text, flags=re.M)
        if not stop or abs(float(stop.group(1)) - float(figures[name])) > 0.0005:
            fail(f"dump to_{name} did not stop at {figures[name]} ns")

    # The dumps hold nets. OpenSTA annotates cell pins, so each pin takes the counts of its net.
    if args.level == "partition":
        netlists, top, scope = [args.netlist], "ctm_partition", ["tb_oilbird_ctm", "dut", "u_part0"]
    else:
        netlists, top, scope = [args.netlist, args.part_netlist], "oilbird_ctm", ["tb_oilbird_ctm", "dut"]
    modules = parse_netlists(netlists)
    if top not in modules:
        fail(f"module {top} is not in {' '.join(netlists)}")
    dumps = {name: parse_saif(work / f"to_{name}.saif") for name in WINDOW_EDGES}
    if tuple(scope) not in dumps["idle_end"]:
        fail(f"the dumps hold no nets under {'/'.join(scope)}")

    summary = []
    for window in ("load", "idle"):
        start = figures[f"{window}_start"]
        end = figures[f"{window}_end"]
        pins, missing = pin_saif(modules, top, scope, dumps[f"{window}_start"], dumps[f"{window}_end"],
                                 work / f"{window}.saif", round((float(end) - float(start)) * 1000))
        summary.append(f"{window} window {start} to {end} ns: {pins} cell pins annotated, "
                       f"{missing} pins with no net in the dump")
    (work / "windows.txt").write_text("".join(line + "\n" for line in summary))


if __name__ == "__main__":
    main()
