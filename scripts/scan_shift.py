#!/usr/bin/env python3
"""Scan shift simulation that flushes every chain of a scan-inserted netlist."""

import argparse
import glob
import hashlib
import os
import random
import re
import shutil
import subprocess
import sys
import time

LIB_DIR = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lib/NLDM")
VT_NAMES = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
MIN_OVERLAP = 64


class NetlistError(Exception):
    pass


# Netlist reader

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_?]+|\d+|\S")
KEYWORDS = {"input", "output", "inout", "wire", "assign", "supply0", "supply1", "tri"}


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.wires = []
        self.assigns = []
        self.loads = None

    def bits(self, name):
        if name not in self.ranges:
            return [name]
        msb, lsb = self.ranges[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]


def plain(token):
    return token[1:] if token.startswith("\\") else token


def read_netlists(paths):
    modules = {}
    for path in paths:
        try:
            with open(path) as handle:
                text = handle.read()
        except OSError as error:
            raise NetlistError(f"cannot read {path}: {error}")
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"(^|\s)//[^\n]*", " ", text)
        tokens = TOKEN.findall(text)
        position = 0
        try:
            while position < len(tokens):
                if tokens[position] == "module":
                    module, position = parse_module(tokens, position + 1)
                    modules[module.name] = module
                else:
                    position += 1
        except (IndexError, ValueError) as error:
            raise NetlistError(f"cannot parse {path} near token {position}: {error}")
    if not modules:
        raise NetlistError("no module found in " + " ".join(paths))
    return modules


def name_clashes(modules):
    clashes = set()
    for module in modules.values():
        instances = {name for _, name, _ in module.instances}
        clashes |= instances & set(module.wires)
    return sorted(clashes)


def rename_nets(path, names):
    with open(path) as handle:
        text = handle.read()
    for name in names:
        if re.fullmatch(r"[A-Za-z_][\w$]*", name):
            pattern = r"(?<![\w$\\.])" + re.escape(name) + r"(?![\w$])(?!\s*\()"
        else:
            pattern = r"\\" + re.escape(name) + r"(?=\s)(?!\s*\()"
        text = re.sub(pattern, lambda match: match.group(0) + "_net", text)
    with open(path, "w") as handle:
        handle.write(text)


def parse_module(tokens, position):
    module = Module(plain(tokens[position]))
    position += 1
    if tokens[position] == "(":
        end = tokens.index(")", position)
        module.ports = [plain(t) for t in tokens[position + 1:end] if t != ","]
        position = end + 1
    position = tokens.index(";", position) + 1

    while tokens[position] != "endmodule":
        keyword = tokens[position]
        end = tokens.index(";", position)
        statement = tokens[position:end]
        position = end + 1
        if keyword in ("input", "output", "inout", "wire", "tri"):
            body = statement[1:]
            width = None
            if body and body[0] == "[":
                width = (int(body[1]), int(body[3]))
                body = body[5:]
            for name in (plain(t) for t in body if t != ","):
                if width:
                    module.ranges[name] = width
                if keyword == "wire":
                    module.wires.append(name)
                else:
                    module.directions[name] = keyword
        elif keyword == "assign":
            equals = statement.index("=")
            module.assigns.append((statement[1:equals], statement[equals + 1:]))
        elif keyword not in KEYWORDS:
            module.instances.append(parse_instance(statement))
    return module, position + 1


def parse_instance(statement):
    cell = plain(statement[0])
    position = 1
    if statement[position] == "#":
        depth = 0
        while True:
            position += 1
            depth += {"(": 1, ")": -1}.get(statement[position], 0)
            if depth == 0:
                break
        position += 1
    name = plain(statement[position])
    pins = {}
    position += 2
    while position < len(statement) - 1:
        if statement[position] == ".":
            pin = plain(statement[position + 1])
            depth = 0
            start = position + 2
            position = start
            while True:
                depth += {"(": 1, ")": -1}.get(statement[position], 0)
                if depth == 0:
                    break
                position += 1
            pins[pin] = statement[start + 1:position]
        position += 1
    return cell, name, pins


def expression_bits(module, tokens):
    """Bit names of a connection, most significant first."""
    bits = []
    position = 0
    while position < len(tokens):
        token = tokens[position]
        if token in "{},":
            position += 1
        elif token[0].isdigit() or token[0] == "'":
            width = int(token.split("'")[0] or 1)
            bits += ["const"] * width
            position += 1
        elif position + 1 < len(tokens) and tokens[position + 1] == "[":
            name = plain(token)
            if tokens[position + 3] == ":":
                msb, lsb = int(tokens[position + 2]), int(tokens[position + 4])
                step = -1 if msb >= lsb else 1
                bits += [f"{name}[{i}]" for i in range(msb, lsb + step, step)]
                position += 6
            else:
                bits.append(f"{name}[{tokens[position + 2]}]")
                position += 4
        else:
            bits += module.bits(plain(token))
            position += 1
    return bits


# Chain walk

INVERTER = re.compile(r"^(CK)?INV")
BUFFER = re.compile(r"^(BUF|HB)")


def build_loads(modules, module):
    loads = {}
    module.pin_bits = []
    for index, (cell, name, pins) in enumerate(module.instances):
        pin_bits = {pin: expression_bits(module, expr) for pin, expr in pins.items()}
        module.pin_bits.append(pin_bits)
        for pin, bits in pin_bits.items():
            if cell in modules:
                child = modules[cell]
                if child.directions.get(pin) != "input":
                    continue
                for position, bit in enumerate(bits):
                    loads.setdefault(bit, []).append(("enter", index, child.bits(pin)[position]))
            elif pin in ("SI", "A", "D"):
                for bit in bits:
                    loads.setdefault(bit, []).append(("pin", index, pin))
    for left, right in module.assigns:
        for target, source in zip(expression_bits(module, left), expression_bits(module, right)):
            loads.setdefault(source, []).append(("assign", None, target))
    module.output_bits = {}
    for port, direction in module.directions.items():
        if direction == "output":
            for position, bit in enumerate(module.bits(port)):
                module.output_bits[bit] = (port, position)
    module.loads = loads


def next_stages(modules, frames, bit, scan_out):
    """Scan stages reached from a net through buffers, inverters and hierarchy."""
    found = []
    pending = [(frames, bit, 0, 0)]
    seen = set()
    while pending:
        frames, bit, inverted, buffers = pending.pop()
        if (frames, bit) in seen:
            continue
        seen.add((frames, bit))
        module = modules[frames[-1][0]]
        if module.loads is None:
            build_loads(modules, module)

        if bit in module.output_bits:
            port, position = module.output_bits[bit]
            if len(frames) > 1:
                parent = modules[frames[-2][0]]
                outer = parent.pin_bits[frames[-1][1]].get(port, [])
                if position < len(outer):
                    pending.append((frames[:-1], outer[position], inverted, buffers))
            elif port == scan_out:
                found.append(("port", frames, bit, inverted, None, buffers))

        for kind, index, detail in module.loads.get(bit, []):
            if kind == "assign":
                pending.append((frames, detail, inverted, buffers))
                continue
            cell, name = module.instances[index][:2]
            if kind == "enter":
                pending.append((frames + ((cell, index, name, detail),), detail, inverted, buffers))
                continue
            outputs = module.pin_bits[index]
            if detail == "SI" and cell.startswith("SDF"):
                found.append(("flop", frames, outputs.get("QN", [None])[0], inverted, (index, name), buffers))
            elif detail == "D" and re.match(r"^DLL|^DHL", cell):
                found.append(("latch", frames, outputs.get("Q", [None])[0], inverted, (index, name), buffers))
            elif detail == "A" and (INVERTER.match(cell) or BUFFER.match(cell)):
                output = outputs.get("Y", [None])[0]
                if output:
                    pending.append((frames, output, inverted ^ bool(INVERTER.match(cell)), buffers + 1))
    return found


class Walk:
    """Stages of one chain, split between the level itself and the blocks it passes."""

    def __init__(self):
        self.flops = 0
        self.latches = 0
        self.inverting = 0
        self.buffers = 0
        self.own_flops = 0
        self.own_latches = 0
        self.visits = []
        self.last_block = None
        self.error = None

    def block_flops(self):
        return self.flops - self.own_flops

    def add(self, kind, frames):
        if len(frames) == 1:
            self.own_flops += kind == "flop"
            self.own_latches += kind == "latch"
            self.last_block = None
            return
        block = frames[1]
        if self.last_block != block[:3]:
            chain = re.search(r"\[(\d+)\]$", block[3])
            self.visits.append({"module": block[0], "instance": block[2],
                                "chain": int(chain.group(1)) if chain else None, "flops": 0, "latches": 0})
            self.last_block = block[:3]
        self.visits[-1]["flops" if kind == "flop" else "latches"] += 1


def trace_chain(modules, top, scan_in, scan_out):
    walk = Walk()
    frames = ((top, None, top, None),)
    bit = scan_in
    visited = set()
    while True:
        stages = next_stages(modules, frames, bit, scan_out.split("[")[0])
        if len(stages) != 1:
            where = "/".join(f[2] for f in frames[1:]) or top
            walk.error = f"{len(stages)} scan loads on net {bit} in {where}"
            return walk
        kind, frames, bit, inverted, instance, buffers = stages[0]
        walk.inverting += inverted
        walk.buffers += buffers
        if kind == "port":
            if bit != scan_out:
                walk.error = f"chain ends on {bit}"
            return walk
        key = (tuple(f[1] for f in frames), instance[0])
        if key in visited or bit is None:
            walk.error = f"chain loops or stops at {instance[1]}"
            return walk
        visited.add(key)
        walk.add(kind, frames)
        if kind == "flop":
            walk.flops += 1
            walk.inverting += 1
        else:
            walk.latches += 1


# Cell models

ICG_MODEL = """\
module {name} (input CLK, input ENA, input SE, output GCLK);
  reg enable;
  always_latch if (!CLK) enable = ENA | SE;
  assign GCLK = CLK & enable;
endmodule
"""


def library_cells(modules):
    cells = {}
    for module in modules.values():
        for cell, _, pins in module.instances:
            if cell not in modules:
                cells.setdefault(cell, bool(pins))
    return cells


def write_cell_models(cells, path, log):
    vts = sorted({match.group(1) for match in (re.search(r"_ASAP7_75t_(\w+)$", c) for c in cells) if match})
    libraries = []
    for vt in vts:
        for group in ("INVBUF", "SIMPLE", "AO", "OA", "SEQ"):
            libraries += glob.glob(os.path.join(LIB_DIR, f"asap7sc7p5t_{group}_{VT_NAMES[vt]}_TT_nldm_*.lib*"))
    wanted = sorted(c for c in cells if not c.startswith("ICG"))
    script = [f"read_liberty -ignore_miss_func {lib}" for lib in libraries]
    script += ["select -none"] + [f"select -add {c}" for c in wanted]
    script += [f"write_verilog -noattr -selected {path}"]
    with open(path + ".ys", "w") as handle:
        handle.write("\n".join(script) + "\n")
    result = subprocess.run(["yosys", "-q", "-l", log, path + ".ys"], capture_output=True, text=True)
    if result.returncode:
        raise NetlistError("yosys could not build the cell models, see " + log)

    with open(path) as handle:
        written = set(re.findall(r"^module\s+(\S+?)\s*\(", handle.read(), flags=re.M))
    missing = []
    with open(path, "a") as handle:
        # Yosys skips the ICG cells because their Liberty is a statetable, so
        # the clock gate is written here as its latch and AND gate.
        for cell in sorted(cells):
            if cell in written:
                continue
            if cell.startswith("ICG"):
                handle.write(ICG_MODEL.format(name=cell))
            elif not cells[cell]:
                handle.write(f"module {cell};\nendmodule\n")
            else:
                missing.append(cell)
    return missing


# Simulation

HARNESS = """\
// Scan shift testbench, generated by scripts/scan_shift.py
`timescale 1ns/1ps
module scan_shift_tb;
  localparam int CHAINS = {chains};
  localparam int CAPACITY = 1 << 16;
  logic clock = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;
  logic [CHAINS-1:0] pattern [CAPACITY];
  int cycles;
  int response;

  {top} dut (
{connections}
  );

  always #{half} clock = ~clock;

  initial begin
    if (!$value$plusargs("cycles=%d", cycles) || cycles > CAPACITY) $fatal(1, "bad +cycles");
    $readmemb("pattern.mem", pattern);
    response = $fopen("response.mem", "w");
    #{offset};
    for (int cycle = 0; cycle < cycles; cycle++) begin
      $fwrite(response, "%b\\n", scan_out);
      scan_in = pattern[cycle];
      #{period};
    end
    $fclose(response);
    $finish;
  end
endmodule
"""


def write_harness(module, args, path):
    lines = []
    for port in module.ports:
        direction = module.directions.get(port)
        if port in args.clocks:
            value = "clock"
        elif port == args.enable:
            value = "1'b1"
        elif port == args.scan_in:
            value = "scan_in"
        elif port == args.scan_out:
            value = "scan_out"
        elif direction == "input":
            value = "'0"
        else:
            value = ""
        lines.append(f"    .{port}({value})")
    with open(path, "w") as handle:
        handle.write(HARNESS.format(
            chains=len(module.bits(args.scan_in)), top=module.name,
            connections=",\n".join(lines), half=args.period / 2, period=args.period,
            offset=args.period / 5))


def mark_separate(paths, module):
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        header = re.search(r"^module\s+" + re.escape(module) + r"\b[^;]*;", text, flags=re.M)
        if header:
            with open(path, "w") as handle:
                handle.write(text[:header.end()] + " /*verilator hier_block*/" + text[header.end():])


def build_simulator(sources, out, log, hierarchical):
    # The C++ is compiled without optimisation: the shift itself takes well
    # under a second, and -O1 doubles the build time of a tile. Every state
    # element and unknown starts from a random value, so a chain that keeps
    # any bit not shifted in from scan_in cannot match the pattern.
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--x-assign", "unique", "--x-initial", "unique",
               "--top-module", "scan_shift_tb", "-Mdir", os.path.join(out, "obj"),
               "-j", "2", "-CFLAGS", "-O0"] + (["--hierarchical"] if hierarchical else []) + sources

    digest = hashlib.sha256(" ".join(command).encode())
    for source in sources:
        with open(source, "rb") as handle:
            digest.update(handle.read())
    stamp = os.path.join(out, "obj", "inputs.sha256")
    binary = os.path.join(out, "obj", "Vscan_shift_tb")
    if os.path.exists(binary) and os.path.exists(stamp) and open(stamp).read() == digest.hexdigest():
        return binary
    shutil.rmtree(os.path.join(out, "obj"), ignore_errors=True)

    with open(log, "w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT)
    if result.returncode:
        raise NetlistError("Verilator build failed, see " + log)
    with open(stamp, "w") as handle:
        handle.write(digest.hexdigest())
    return binary


def measure(sent, received):
    """Every (delay, inverted) for which the response repeats the pattern."""
    sent = "".join(map(str, sent))
    inverse = sent.translate(str.maketrans("01", "10"))
    received = "".join("x" if bit is None else str(bit) for bit in received)
    matches = []
    for delay in range(len(sent) - MIN_OVERLAP + 1):
        tail = received[delay:]
        for inverted, expected in ((0, sent), (1, inverse)):
            if tail == expected[:len(sent) - delay]:
                matches.append((delay, inverted))
    return matches


def shown(value):
    return "-" if value is None else str(value)


MEMBER = re.compile(r"\s+\S+ \((\w+)\)$")


def read_chain_list(paths):
    """Listed flops and lockup latches of each chain, from the flow's chain and lockup lists."""
    chains = {}
    for path in paths:
        chain = None
        try:
            lines = open(path).read().splitlines()
        except OSError as error:
            raise NetlistError(f"cannot read {path}: {error}")
        for number, line in enumerate(lines, 1):
            header = re.match(r"chain (\d+) length (\d+) ", line)
            hop = re.match(r"chain (\d+) tile \d+ -> \S+ \(\w+\) -> tile \d+$", line)
            member = MEMBER.match(line)
            if header:
                chain = int(header.group(1))
                entry = chains.setdefault(chain, {"length": 0, "latches": 0, "members": 0})
                entry["length"] += int(header.group(2))
            elif hop:
                chains.setdefault(int(hop.group(1)), {"length": 0, "latches": 0, "members": 0})["latches"] += 1
            elif member and chain is not None:
                chains[chain]["latches" if member.group(1) == "lockup" else "members"] += 1
            elif line.strip():
                raise NetlistError(f"{path}:{number}: cannot parse '{line.strip()}'")
    for chain, entry in chains.items():
        if entry["members"] != entry["length"]:
            raise NetlistError(f"chain {chain} is listed with length {entry['length']} "
                               f"but names {entry['members']} flops")
    return chains


def block_lists(specs):
    lists = {}
    for spec in specs:
        module, _, path = spec.partition("=")
        if not path:
            raise NetlistError(f"--block-chains wants MODULE=FILE, not {spec}")
        lists[module] = read_chain_list([path])
    return lists


def check_walk(walk, chain, own_list, blocks, level_blocks):
    """Problems of a traced chain against the lists, and the flop and latch counts they give."""
    problems = []
    expected_flops = expected_latches = 0
    if own_list is not None:
        own = own_list.get(chain, {"length": 0, "latches": 0})
        if walk.own_flops != own["length"]:
            problems.append(f"{walk.own_flops} own flops, list gives {own['length']}")
        if walk.own_latches != own["latches"]:
            problems.append(f"{walk.own_latches} own lockups, list gives {own['latches']}")
        expected_flops, expected_latches = own["length"], own["latches"]
    else:
        expected_flops = None

    differing = []
    for visit in walk.visits:
        listed = blocks.get(visit["module"], {}).get(visit["chain"])
        if visit["module"] in blocks and listed is None:
            problems.append(f"{visit['instance']}: no chain {visit['chain']} in the list of {visit['module']}")
        if listed is None:
            expected_flops = None
            continue
        if (visit["flops"], visit["latches"]) != (listed["length"], listed["latches"]):
            differing.append(f"{visit['instance']} chain {visit['chain']} has {visit['flops']} flops and "
                             f"{visit['latches']} lockups, list gives {listed['length']} and {listed['latches']}")
        if expected_flops is not None:
            expected_flops += listed["length"]
            expected_latches += listed["latches"]

    if differing:
        problems.append(f"{len(differing)} of {len(walk.visits)} block passes differ from the list, "
                        f"first {differing[0]}")

    # A chain that enters one instance of a block must pass every instance of it once
    passed = [visit["instance"] for visit in walk.visits]
    for module in sorted({visit["module"] for visit in walk.visits}):
        instances = level_blocks[module]
        missing = [name for name in instances if name not in passed]
        repeated = sorted({name for name in passed if passed.count(name) > 1})
        if missing or repeated:
            problems.append(f"passes {len(instances) - len(missing)} of {len(instances)} {module} "
                            f"instances" + (f", {' '.join(repeated)} twice" if repeated else ""))
    return problems, expected_flops, expected_latches


def run(args):
    start = time.time()
    os.makedirs(args.out, exist_ok=True)

    # Work on copies, because the flow may rewrite its results during a run
    netlists = []
    for index, path in enumerate(args.netlist):
        netlists.append(os.path.join(args.out, f"netlist_{index}.v"))
        try:
            shutil.copyfile(path, netlists[-1])
        except OSError as error:
            raise NetlistError(f"cannot read {path}: {error}")

    modules = read_netlists(netlists)
    top = args.top or next(iter(modules))
    if top not in modules:
        raise NetlistError(f"no module {top}")
    dut = modules[top]
    for port in (args.scan_in, args.scan_out, args.enable):
        if port not in dut.directions:
            raise NetlistError(f"{top} has no port {port}")
    chain_count = len(dut.bits(args.scan_in))

    own_list = read_chain_list(args.chains) if args.chains else None
    blocks = block_lists(args.block_chains)
    for module in blocks:
        if module not in modules:
            raise NetlistError(f"--block-chains names {module}, which no netlist defines")
    # A level with blocks lists only the chains of its own flops
    if own_list and (not set(own_list) <= set(range(chain_count)) or (not blocks and len(own_list) != chain_count)):
        raise NetlistError(f"chain list names chains {sorted(own_list)}, {top} has {chain_count}")
    level_blocks = {}
    for cell, name, _ in dut.instances:
        if cell in modules:
            level_blocks.setdefault(cell, []).append(name)

    walks = [trace_chain(modules, top, f"{args.scan_in}[{chain}]", f"{args.scan_out}[{chain}]")
             for chain in range(chain_count)]
    checks = [check_walk(walk, chain, own_list, blocks, level_blocks) for chain, walk in enumerate(walks)]
    traced = time.time()
    longest = max([w.flops + w.latches for w in walks] + [c[1] + c[2] for c in checks if c[1] is not None])
    cycles = (longest or args.max_length) + 4 * MIN_OVERLAP

    cells_path = os.path.join(args.out, "cells.v")
    missing = write_cell_models(library_cells(modules), cells_path, os.path.join(args.out, "yosys.log"))
    unresolved = [c for c in missing if not any(re.search(rf"\bmodule\s+{c}\b", open(m).read()) for m in args.model)]
    if unresolved:
        raise NetlistError("no model for cells " + " ".join(unresolved))

    # A net that shares its name with an instance is illegal Verilog, and
    # every simulator refuses it. We rename such nets in the copies so that
    # the chains can still be measured, and fail the netlist for it at the end.
    clashes = name_clashes(modules)
    if clashes:
        for path in netlists:
            rename_nets(path, clashes)

    # Verilator schedules every instance of a block as its own scope, which
    # takes about ten minutes for the top's 16 tiles. A block verilated apart is
    # scheduled once and shared by its instances.
    for module in args.separate:
        if module not in modules:
            raise NetlistError(f"--separate names {module}, which no netlist defines")
        mark_separate(netlists, module)

    harness = os.path.join(args.out, "harness.sv")
    write_harness(dut, args, harness)
    sources = [cells_path] + args.model + netlists + [harness]
    binary = build_simulator(sources, args.out, os.path.join(args.out, "verilator.log"), bool(args.separate))
    built = time.time()

    generator = random.Random(args.seed)
    pattern = [[generator.getrandbits(1) for _ in range(cycles)] for _ in range(chain_count)]
    with open(os.path.join(args.out, "pattern.mem"), "w") as handle:
        for cycle in range(cycles):
            handle.write("".join(str(pattern[k][cycle]) for k in reversed(range(chain_count))) + "\n")
    result = subprocess.run([os.path.abspath(binary), f"+cycles={cycles}", "+verilator+rand+reset+2",
                             f"+verilator+seed+{args.seed}"], cwd=args.out, capture_output=True, text=True)
    with open(os.path.join(args.out, "sim.log"), "w") as handle:
        handle.write(result.stdout + result.stderr)
    with open(os.path.join(args.out, "response.mem")) as handle:
        rows = [line.strip() for line in handle if line.strip()]
    if result.returncode or len(rows) != cycles:
        raise NetlistError("simulation did not finish, see sim.log")
    response = [[int(row[chain_count - 1 - k]) if row[chain_count - 1 - k] in "01" else None
                 for row in rows] for k in range(chain_count)]
    simulated = time.time()

    failures = 0
    print(f"{'chain':>5} {'length':>6} {'listed':>6} {'flops':>6} {'own':>5} {'blocks':>6} {'passes':>6} "
          f"{'lockups':>7} {'own':>4} {'buffers':>7} {'polarity':>8}  result")
    for chain, walk in enumerate(walks):
        problems, expected_flops, expected_latches = checks[chain]
        matches = measure(pattern[chain], response[chain])
        length = inverted = None
        if len(matches) == 1:
            length, inverted = matches[0]
        else:
            problems = [f"{len(matches)} delays fit the response"] + problems

        if walk.error:
            problems.append("walk: " + walk.error)
        elif length is not None:
            if walk.flops != length:
                problems.append(f"walk finds {walk.flops} flops")
            if walk.inverting % 2 != inverted:
                problems.append("polarity differs from the inverting stages")
        if expected_flops is not None and length is not None and expected_flops != length:
            problems.append(f"lists give {expected_flops} flops")

        failures += bool(problems)
        polarity = "-" if inverted is None else ("inv" if inverted else "true")
        print(f"{chain:>5} {shown(length):>6} {shown(expected_flops):>6} {walk.flops:>6} {walk.own_flops:>5} "
              f"{walk.block_flops():>6} {len(walk.visits):>6} {walk.latches:>7} {walk.own_latches:>4} "
              f"{walk.buffers:>7} {polarity:>8}  " + ("FAIL " + "; ".join(problems) if problems else "PASS"))

    orders = {tuple(v["instance"] for v in walk.visits) for walk in walks if walk.visits}
    for order in sorted(orders):
        print(f"block order: {' '.join(order)}")
    print(f"{cycles} shift cycles at {args.period} ns; walk {traced - start:.0f} s, build {built - traced:.0f} s, "
          f"simulation {simulated - built:.1f} s, total {time.time() - start:.0f} s")
    for name in clashes:
        print(f"error: net {name} has the name of an instance, which is not legal Verilog")
    verdict = "FAIL" if failures or clashes else "PASS"
    print(f"SCAN {verdict}: {chain_count - failures} of {chain_count} chains shift")
    return 1 if verdict == "FAIL" else 0


# Self-test

def list_members(chain_list):
    members = {}
    with open(chain_list) as handle:
        for line in handle:
            match = re.match(r"chain (\d+) length", line)
            if match:
                chain = int(match.group(1))
                members[chain] = []
            elif line.strip() and "(lockup)" not in line:
                members[chain].append(line.split(" (")[0].strip().replace("\\[", "[").replace("\\]", "]"))
    return members


def instance_span(text, instance):
    match = re.search(r"\s\\?" + re.escape(instance) + r"\s*\((.*?)\);", text, flags=re.S)
    if not match:
        raise NetlistError(f"self-test cannot find {instance}")
    return match


def pin_span(text, instance, pin):
    match = instance_span(text, instance)
    found = re.compile(r"\." + pin + r"\(([^()]*)\)").search(text, match.start(1), match.end(1))
    if not found:
        raise NetlistError(f"self-test cannot find pin {pin} of {instance}")
    return found.start(1), found.end(1)


def apply_edits(text, edits, path):
    for (begin, end), value in sorted(edits, reverse=True):
        text = text[:begin] + value + text[end:]
    with open(path, "w") as handle:
        handle.write(text)


def corrupt(netlist, chain_list, path):
    """Swap the scan inputs of the tenth flops of chains 0 and 1, and cut chain 5."""
    members = list_members(chain_list)
    with open(netlist) as handle:
        text = handle.read()
    first, second = pin_span(text, members[0][9], "SI"), pin_span(text, members[1][9], "SI")
    cut = pin_span(text, members[5][200], "SI")
    apply_edits(text, [(first, text[second[0]:second[1]]), (second, text[first[0]:first[1]]), (cut, "1'b0")], path)


def corrupt_top(netlists, top, chain_list, path):
    """Cut chain 3 between the sixth and seventh blocks and chain 9 at its hundredth flop.

    A lockup latch between blocks, where the netlist has one, is also
    replaced by a buffer on chain 7, which still shifts but no longer
    matches the lockup list."""
    modules = read_netlists(netlists)
    top = top or next(iter(modules))
    walk = trace_chain(modules, top, "scan_in[3]", "scan_out[3]")
    if walk.error or len(walk.visits) < 7:
        raise NetlistError(f"self-test needs chain 3 to pass at least seven blocks ({walk.error})")
    with open(netlists[0]) as handle:
        text = handle.read()

    block = walk.visits[6]
    begin, end = pin_span(text, block["instance"], "scan_in")
    entries = text[begin:end].strip().strip("{}").split(",")
    if len(entries) != len(modules[block["module"]].bits("scan_in")):
        raise NetlistError(f"self-test cannot edit scan_in of {block['instance']}: {text[begin:end]}")
    entries[len(entries) - 1 - block["chain"]] = " 1'b0 "
    edits = [((begin, end), "{" + ",".join(entries) + "}")]
    edits.append((pin_span(text, list_members(chain_list)[9][99], "SI"), "1'b0"))

    lockups = sorted(re.findall(r"^\s*DLLx\w+\s+\\?(scan_lockup_tile\S*)\s", text, flags=re.M))
    if lockups:
        match = instance_span(text, lockups[len(lockups) // 2])
        body = re.sub(r"\.CLK\([^()]*\),?", "", match.group(1))
        body = body.replace(".D(", ".A(").replace(".Q(", ".Y(")
        start = text.rindex("DLLx", 0, match.start())
        edits.append(((start, match.end()), f"BUFx2_ASAP7_75t_R \\{lockups[len(lockups) // 2]} ({body});"))
    apply_edits(text, edits, path)
    return bool(lockups)


def self_test(args):
    if not args.chains:
        raise NetlistError("the self-test needs --chains")
    os.makedirs(args.out, exist_ok=True)
    bad = os.path.join(args.out, "bad_netlist.v")
    top_list = next((p for p in args.chains if re.match(r"chain \d+ length", open(p).readline())), None)
    if top_list is None:
        raise NetlistError("the self-test needs a chain list with flops")
    extra = sum((["--model", m] for m in args.model), []) + (["--top", args.top] if args.top else [])
    extra += sum((["--separate", m] for m in args.separate), [])
    chains = sum((["--chains", c] for c in args.chains), [])

    # The list with one chain a flop longer
    bad_list = os.path.join(args.out, "bad_chains.txt")
    if args.block_chains:
        module, _, source = args.block_chains[0].partition("=")
        longer = 5
    else:
        source, longer = top_list, 3
    with open(source) as original, open(bad_list, "w") as target:
        for line in original:
            match = re.match(rf"chain {longer} length (\d+)", line)
            if match:
                line = line.replace(match.group(0), f"chain {longer} length {int(match.group(1)) + 1}")
                line += "  scan_self_test_extra_flop (clk)\n"
            target.write(line)

    if args.block_chains:
        blocks = sum((["--block-chains", b] for b in args.block_chains), [])
        bad_blocks = ["--block-chains", f"{module}={bad_list}"] + blocks[2:]
        lockup = corrupt_top(args.netlist, args.top, top_list, bad)
        cut = [3, 7, 9] if lockup else [3, 9]
        cases = [
            ("chain 3 cut between the sixth and seventh blocks, chain 9 cut at flop 100"
             + (", a lockup latch of chain 7 replaced by a buffer" if lockup else ""),
             [bad] + args.netlist[1:], chains + blocks, cut),
            (f"the same netlist, block chain {longer} listed one flop longer",
             [bad] + args.netlist[1:], chains + bad_blocks, sorted(cut + [longer])),
            ("a block netlist that does not exist", [bad, bad + ".missing"], chains + blocks, []),
        ]
    else:
        corrupt(args.netlist[0], top_list, bad)
        cases = [
            ("SI of chains 0 and 1 swapped at the tenth flop, chain 5 cut at flop 201",
             [bad] + args.netlist[1:], chains, [0, 1, 5]),
            (f"the same netlist, chain {longer} listed one flop longer",
             [bad] + args.netlist[1:], ["--chains", bad_list], [0, 1, 3, 5]),
            ("a netlist that does not exist", [bad + ".missing"], chains, []),
        ]

    passed = True
    for title, netlists, lists, expected in cases:
        print(f"Self-test: {title}")
        result = subprocess.run([sys.executable, __file__] + netlists + extra + lists +
                                ["--out", os.path.join(args.out, "bad")], capture_output=True, text=True)
        print(result.stdout + result.stderr)
        failed = sorted(int(m) for m in re.findall(r"^\s*(\d+) .*FAIL", result.stdout, flags=re.M))
        seen = result.returncode != 0 and failed == expected and "SCAN FAIL" in result.stdout
        print(f"{'expected' if seen else 'UNEXPECTED'}: exit {result.returncode}, failing chains {failed or 'none'}\n")
        passed &= seen
    print(f"SELF-TEST {'PASS' if passed else 'FAIL'}")
    return 0 if passed else 1


def main():
    parser = argparse.ArgumentParser(description="Scan shift simulation of a scan-inserted netlist.")
    parser.add_argument("netlist", nargs="+", help="netlist of the level, then those of its blocks")
    parser.add_argument("--top", help="module under test (default: the first in the first netlist)")
    parser.add_argument("--chains", action="append", default=[],
                        help="the level's chain list or lockup list, checked against the walk")
    parser.add_argument("--block-chains", action="append", default=[], metavar="MODULE=FILE",
                        help="chain list of a block, checked on every instance the chains pass")
    parser.add_argument("--separate", action="append", default=[], metavar="MODULE",
                        help="block that Verilator builds on its own, once for all instances")
    parser.add_argument("--model", action="append", default=[], help="model of a macro, such as an SRAM")
    parser.add_argument("--out", default="build/scan/run")
    parser.add_argument("--clocks", nargs="+", default=["clk", "ring_clk"])
    parser.add_argument("--enable", default="scan_en")
    parser.add_argument("--scan-in", default="scan_in")
    parser.add_argument("--scan-out", default="scan_out")
    parser.add_argument("--period", type=float, default=10.0, help="shift period in ns")
    parser.add_argument("--max-length", type=int, default=8192, help="longest chain sought when no walk ends")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--self-test", action="store_true", help="corrupt a copy of the netlist and expect failures")
    args = parser.parse_args()
    args.out = os.path.abspath(args.out)
    args.model = [os.path.abspath(m) for m in args.model]
    args.netlist = [os.path.abspath(n) for n in args.netlist]
    args.chains = [os.path.abspath(c) for c in args.chains]
    args.block_chains = [b.partition("=")[0] + "=" + os.path.abspath(b.partition("=")[2]) for b in args.block_chains]
    try:
        return self_test(args) if args.self_test else run(args)
    except NetlistError as error:
        print(f"SCAN FAIL: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
