#!/usr/bin/env python3
import argparse
import os
import re
import shlex
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

# CELL LIBRARY
# The kit ships behavioural models for its RVT cells only. The LVT and SLVT cells
# of a netlist have the same function, so each model is repeated under their names.
KIT_MODELS = [
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "empty.v",
]
FLAVOURS = ["R", "L", "SL"]
OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "H", "L", "CON", "SN"}


class CheckError(Exception):
    pass


def write_cell_library(path):
    if not os.environ.get("FLOW_HOME"):
        raise CheckError("FLOW_HOME is not set, so the cell models cannot be found")
    model_dir = Path(os.environ["FLOW_HOME"]) / "platforms/asap7/verilog/stdcell"
    parts = []
    for name in KIT_MODELS:
        source = model_dir / name
        if not source.is_file():
            raise CheckError(f"cell model {source} is missing")
        text = source.read_text()
        for flavour in FLAVOURS:
            parts.append(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", text))
    path.write_text("\n".join(parts))


# NETLIST READER
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBdDhH][0-9a-fA-FxXzZ_]+|\d+|[(){}\[\],;.:=]")


class Module:
    def __init__(self, name):
        self.name = name
        self.inputs = set()
        self.outputs = set()
        self.widths = {}
        self.instances = {}
        self.drivers = {}


def read_tokens(tokens, position):
    """One name or constant, with a bit select folded into the name."""
    token = tokens[position]
    name = token[1:] if token.startswith("\\") else token
    position += 1
    if position + 2 < len(tokens) and tokens[position] == "[" and tokens[position + 2] == "]":
        name = f"{name}[{tokens[position + 1]}]"
        position += 3
    return name, position


def read_netlist(path, modules):
    text = Path(path).read_text()
    tokens = TOKEN.findall(text)
    position = 0
    module = None
    while position < len(tokens):
        token = tokens[position]
        if token == "module":
            module = Module(tokens[position + 1])
            modules[module.name] = module
            while tokens[position] != ";":
                position += 1
            position += 1
            continue
        if token == "endmodule":
            module = None
            position += 1
            continue
        if module is None:
            position += 1
            continue
        if token in ("input", "output", "wire", "inout"):
            position += 1
            width = 1
            if tokens[position] == "[":
                width = abs(int(tokens[position + 1]) - int(tokens[position + 3])) + 1
                position += 5
            while tokens[position] != ";":
                if tokens[position] != ",":
                    name, position = read_tokens(tokens, position)
                    module.widths[name] = width
                    if token == "input":
                        module.inputs.update(bits(name, width))
                    elif token == "output":
                        module.outputs.update(bits(name, width))
                else:
                    position += 1
            position += 1
            continue
        if token == "assign":
            left, position = read_tokens(tokens, position + 1)
            right, position = read_tokens(tokens, position + 1)
            module.drivers[left] = ("assign", right)
            position += 1
            continue

        # instance: CELL NAME ( .PIN(EXPR), ... ) ;
        cell = token
        name, position = read_tokens(tokens, position + 1)
        pins = {}
        position += 1
        while tokens[position] != ")":
            if tokens[position] == ".":
                pin = tokens[position + 1]
                position += 3
                nets = []
                depth = 0
                while True:
                    token = tokens[position]
                    if token == "{":
                        depth += 1
                        position += 1
                    elif token == "}":
                        depth -= 1
                        position += 1
                    elif token == ",":
                        position += 1
                    elif token == ")" and depth == 0:
                        position += 1
                        break
                    else:
                        net, position = read_tokens(tokens, position)
                        nets.append(net)
                pins[pin] = nets
            else:
                position += 1
        position += 2
        module.instances[name] = (cell, pins)
    return modules


def bits(name, width):
    if width == 1:
        return [name]
    return [f"{name}[{index}]" for index in range(width)]


def link_drivers(modules):
    for module in modules.values():
        for name, (cell, pins) in module.instances.items():
            child = modules.get(cell)
            for pin, nets in pins.items():
                if child is not None:
                    width = child.widths.get(pin, 1)
                    ports = list(reversed(bits(pin, width))) if width > 1 else [pin]
                    if len(nets) == 1 and width > 1:
                        nets = list(reversed(bits(nets[0], width)))
                    for port, net in zip(ports, nets):
                        if port in child.outputs:
                            module.drivers[net] = (name, port)
                elif pin in OUTPUT_PINS or pin == "rdata_out":
                    for net in nets:
                        module.drivers[net] = (name, pin)


def pin_net(modules, module, instance, port):
    cell, pins = module.instances[instance]
    child = modules.get(cell)
    base = port.split("[")[0]
    nets = pins.get(base, [])
    if child is not None and child.widths.get(base, 1) > 1:
        width = child.widths[base]
        if len(nets) == 1:
            return f"{nets[0]}[{port[len(base) + 1:-1]}]"
        index = int(port[len(base) + 1:-1])
        return nets[width - 1 - index]
    return nets[0] if nets else None


def trace_chain(modules, module, net, prefix=""):
    """Walk back from a scan output to its scan input: the flops from the output
    end first, the number of inverting cells and the input port reached."""
    flops = []
    inversions = 0
    seen = set()
    while True:
        if net in seen:
            return flops, inversions, f"loop at {prefix}{net}"
        seen.add(net)
        if net in module.inputs:
            return flops, inversions, net
        driver = module.drivers.get(net)
        if driver is None:
            return flops, inversions, f"undriven net {prefix}{net}"
        instance, pin = driver
        if instance == "assign":
            net = pin
            continue
        cell, pins = module.instances[instance]
        if cell in modules:
            inner, inner_inversions, start = trace_chain(modules, modules[cell], pin, f"{prefix}{instance}/")
            flops += inner
            inversions += inner_inversions
            if start not in modules[cell].inputs:
                return flops, inversions, start
            net = pin_net(modules, module, instance, start)
            continue
        kind = cell.split("_ASAP7")[0]
        if kind.startswith("SDF"):
            flops.append(prefix + instance)
            inversions += 1
            net = pins["SI"][0]
        elif kind.startswith(("DLL", "DHL")):
            net = pins["D"][0]
        elif kind.startswith(("BUF", "HB")):
            net = pins["A"][0]
        elif kind.startswith(("INV", "CKINV")):
            inversions += 1
            net = pins["A"][0]
        elif kind.startswith("AND2"):
            net = pins["A"][0]
        else:
            return flops, inversions, f"{cell} {prefix}{instance}"


def macro_cone(modules, module, flop, limit=4000):
    """Whether the data input of a flop is reached, through logic alone, from the
    read data of a macro."""
    cell, pins = module.instances[flop]
    pending = [pins["D"][0]]
    seen = set()
    while pending and len(seen) < limit:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        driver = module.drivers.get(net)
        if driver is None:
            continue
        instance, pin = driver
        if instance == "assign":
            pending.append(pin)
            continue
        cell, pins = module.instances[instance]
        if pin == "rdata_out":
            return True
        if cell in modules or cell.startswith(("SDF", "DFF", "DLL", "DHL", "ICG")):
            continue
        for name, nets in pins.items():
            if name not in OUTPUT_PINS:
                pending.extend(nets)
    return False


# INPUTS
def require(path, what):
    if not path or not Path(path).is_file():
        raise CheckError(f"{what} {path or '(not given)'} is missing")
    return Path(path)


def top_netlist(path, work):
    """The top's netlist, written first from its database where a layout stage
    has left no netlist yet."""
    source = require(path, "top netlist or database").resolve()
    if source.suffix != ".odb":
        return source
    output = work / f"rri_top_{source.stem}.v"
    if output.is_file() and output.stat().st_mtime > source.stat().st_mtime:
        return output
    output.unlink(missing_ok=True)
    script = work / f"rri_top_{source.stem}.tcl"
    script.write_text(f"read_db {source}\nwrite_verilog {output}\n")
    command = shlex.split(os.environ.get("PNR_CMD", ""))
    if not command:
        raise CheckError("PNR_CMD is not set, so no netlist can be written from the database")
    status, seconds = run(command + [str(script)], work / f"rri_top_{source.stem}.log", work)
    if status != 0 or not output.is_file():
        raise CheckError(f"no netlist written from {source}, see {work}/rri_top_{source.stem}.log")
    return output


def simulator(variable):
    command = os.environ.get(variable, "").strip()
    if not command:
        raise CheckError(f"{variable} is not set, so the simulator cannot run")
    return shlex.split(command)


def read_stop_chains(path):
    lengths = {}
    for line in require(path, "partition chain report").read_text().splitlines():
        match = re.match(r"chain (\d+): (\d+) flops", line)
        if match:
            lengths[int(match[1])] = int(match[2])
        elif line.strip():
            raise CheckError(f"{path}: cannot read '{line}'")
    if sorted(lengths) != list(range(8)):
        raise CheckError(f"{path} gives chains {sorted(lengths)}, expected 0 to 7")
    return lengths


def read_top_chains(path, stop_lengths):
    # A chain without top flops has no line and runs straight into its partition.
    lengths = {chain: stop_lengths[chain % 8] for chain in range(32)}
    for line in require(path, "top chain report").read_text().splitlines():
        match = re.match(r"chain\s+(\d+):\s+(\d+) top flops, then u_stop(\d)", line)
        if not match:
            if line.strip():
                raise CheckError(f"{path}: cannot read '{line}'")
            continue
        chain, flops, stop = int(match[1]), int(match[2]), int(match[3])
        if stop != chain // 8:
            raise CheckError(f"{path}: chain {chain} ends in u_stop{stop}, expected u_stop{chain // 8}")
        if chain > 31:
            raise CheckError(f"{path}: chain {chain} is beyond the 32 chains")
        lengths[chain] = flops + stop_lengths[chain % 8]
    return lengths


def group_roots(module):
    """The output pin of each top phase group's clock mux. Synthesis flattens the
    mux into an inverter for the select and one wide cell that selects the clock,
    and that cell is the one with the most inputs."""
    muxes = {}
    for name, (cell, pins) in module.instances.items():
        match = re.match(r"(u_clock_mux_group\w*)\.", name)
        if match:
            inputs = [pin for pin in pins if pin not in OUTPUT_PINS]
            outputs = [pin for pin in pins if pin in OUTPUT_PINS]
            muxes.setdefault(match[1], []).append((len(inputs), name, outputs))
    roots = []
    for mux in sorted(muxes):
        cells = sorted(muxes[mux], reverse=True)
        if len(cells[0][2]) != 1 or (len(cells) > 1 and cells[1][0] == cells[0][0]):
            raise CheckError(f"cannot find the output of {mux} among {[name for count, name, pins in cells]}")
        roots.append((cells[0][1], cells[0][2][0]))
    if len(roots) != 5:
        raise CheckError(f"expected five phase group clock muxes, found {sorted(muxes)}")
    return roots


def scan_flops(module):
    return sum(1 for cell, pins in module.instances.values() if cell.startswith("SDF"))


def run(command, log, work):
    start = time.monotonic()
    with open(log, "w") as output:
        output.write(" ".join(shlex.quote(word) for word in command) + "\n")
        output.flush()
        result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, cwd=work)
    return result.returncode, time.monotonic() - start


def file_list(work, name, lines):
    path = work / f"{name}.f"
    path.write_text("\n".join(str(line) for line in lines) + "\n")
    return path


# SCAN
def scan(arguments):
    work = Path(arguments.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    command = simulator("SIM_NETLIST_CMD")
    stop_netlist = require(arguments.stop_netlist, "partition netlist").resolve()
    stop_lengths = read_stop_chains(arguments.stop_chains)
    modules = {}
    read_netlist(stop_netlist, modules)
    if "rri_stop" not in modules:
        raise CheckError(f"{stop_netlist} holds no module rri_stop")
    flops = scan_flops(modules["rri_stop"])
    netlists = [stop_netlist]

    if arguments.top_netlist:
        top_path = top_netlist(arguments.top_netlist, work)
        lengths = read_top_chains(arguments.top_chains, stop_lengths)
        read_netlist(top_path, modules)
        if "rri_top" not in modules:
            raise CheckError(f"{top_path} holds no module rri_top")
        flops = 4 * flops + scan_flops(modules["rri_top"])
        netlists.append(top_path)
        level, top = "rri_top", modules["rri_top"]
    else:
        lengths = stop_lengths
        level, top = "rri_stop", modules["rri_stop"]

    # Every scan flop must sit on a chain, so the stitched lengths add up to the
    # scan flops of the netlist.
    if sum(lengths.values()) != flops:
        raise CheckError(f"the chain reports give {sum(lengths.values())} flops, the netlists hold {flops}")

    cells = work / "cells.v"
    write_cell_library(cells)
    chains = work / f"{level}_chains.txt"
    chains.write_text("".join(f"{chain} {length}\n" for chain, length in sorted(lengths.items())))
    sources = [f"-v {cells}", ROOT / "sim/fakeregfile_128x64.v", *netlists]
    if level == "rri_stop":
        sources.append("+define+GATESIM_PARTITION")
    else:
        roots = group_roots(top)
        (work / "group_roots.svh").write_text("".join(
            f"assign group_root[{index}] = dut.\\{name} .{pin};\n" for index, (name, pin) in enumerate(roots)))
        sources.append(f"+incdir+{work}")
    sources.append(ROOT / "tb/gate/gate_scan_tb.sv")
    files = file_list(work, f"{level}_scan", sources)
    log = work / f"{level}_scan.log"
    status, seconds = run(command + ["-f", str(files), "--top", "gate_scan_tb", f"+chains={chains}"], log, work)

    text = log.read_text(errors="replace")
    passed = [line for line in text.splitlines() if re.match(r"chain +\d+: length", line)]
    verdict = "GATESIM SCAN PASS" in text and status == 0 and len(passed) == len(lengths)
    summary = [f"{level}: {len(lengths)} chains, {flops} scan flops, {seconds:.0f} s ({log})"]
    summary += [line for line in text.splitlines() if re.match(r"(chain +\d+: length|mode changes|ERROR|.*error)", line)
                and "unknown capture" not in line][:80]

    # Name the flops whose captured bit was unknown. The macros' contents are
    # unknown to the test, so a tester masks the flops that load macro read
    # data. Any other unknown bit fails.
    unknown = [tuple(map(int, match)) for match in re.findall(r"unknown capture: chain (\d+) shift (\d+)", text)]
    unmasked = []
    if unknown:
        link_drivers(modules)
        order = {}
        from_macros = 0
        groups = {}
        for chain, shift in unknown:
            if chain not in order:
                order[chain] = trace_chain(modules, top, f"scan_out[{chain}]")[0]
            if shift >= len(order[chain]):
                unmasked.append(f"chain {chain} shift {shift}")
                continue
            name = order[chain][shift]
            owner = top
            local = name
            if "/" in name:
                owner = modules["rri_stop"]
                local = name.split("/", 1)[1]
            if macro_cone(modules, owner, local):
                from_macros += 1
            else:
                unmasked.append(name)
            group = re.sub(r"\[\d+\]", "[]", name.split("$")[0])
            groups[group] = groups.get(group, 0) + 1
        summary.append(f"{len(unknown)} unknown captured bits, {from_macros} of them in flops loaded from macro read data:")
        summary += [f"  {count:5d} {group}" for group, count in sorted(groups.items(), key=lambda item: -item[1])[:20]]
        summary.append(f"{from_macros} masked as macro read data, {len(unmasked)} unmasked")
        summary += [f"ERROR: unknown captured bit not from macro read data: {name}" for name in unmasked[:20]]
    verdict = verdict and not unmasked

    if not re.search(r"GATESIM SCAN (PASS|FAIL)", text):
        summary.append(f"the simulator ended with status {status} and no verdict")
    summary.append(f"{level}: scan simulation {'passed' if verdict else 'FAILED'}")
    (work / f"{level}_scan.txt").write_text("\n".join(summary) + "\n")
    print("\n".join(summary))
    return 0 if verdict else 1


# MEMORY BIST
def bench_sources():
    sources = []
    for line in (ROOT / "tb/rri_top_tb.f").read_text().splitlines():
        line = line.strip()
        if not line or line.startswith(("-", "+")) or (line.startswith("rtl/") and line != "rtl/rri_pkg.sv"):
            continue
        sources.append(ROOT / line)
    return sources


def mbist(arguments):
    work = Path(arguments.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    command = simulator("SIM_NETLIST_CMD")

    # The flops start from random states and from all ones, as in sign-off's gate
    # runs. From all unknown, the clk side of each register-ring crossing samples
    # the request before the rr_clk reset has reached it, and four-state gates then
    # keep slice ready unknown until the first handshake completes.
    starts = [shlex.split(start) for start in os.environ.get("SIM_NETLIST_STARTS", "").split(",") if start.strip()]
    if not starts:
        raise CheckError("SIM_NETLIST_STARTS is not set, so the netlists have no start state")
    stop_netlist = require(arguments.stop_netlist, "partition netlist").resolve()
    top_path = top_netlist(arguments.top_netlist, work)
    cells = work / "cells.v"
    write_cell_library(cells)

    # The RTL stays out of the list, so that only the netlists can provide rri_top and rri_stop.
    files = file_list(work, "mbist", [f"-v {cells}", stop_netlist, top_path, *bench_sources()])
    runs = [] if arguments.fault_only else [("clean", start, ["+test=mbist"], False) for start in starts]
    runs += [(f"fault {text}", starts[0], ["+test=mbist_fault", f"+sram_fault={text}"], True) for text in arguments.fault]
    failures = 0
    summary = []
    for index, (name, start, plusargs, faulty) in enumerate(runs):
        log = work / f"mbist_{index}.log"
        status, seconds = run(command + start + ["-f", str(files), "--top", "rri_top_tb"] + plusargs, log, work)
        text = log.read_text(errors="replace")
        register = re.search(r"mbist: top MBIST register ([0-9a-fA-F]{8})", text)
        bench_pass = status == 0 and re.search(r"^BENCH PASS$", text, re.M) is not None
        reason = ""
        if register is None:
            reason = "the bench read no MBIST register"
        else:
            value = int(register[1], 16)
            if not value & 1:
                reason = f"MBIST register {value:08x} shows the engines not done"
            elif faulty and not value & 2:
                reason = f"MBIST register {value:08x}: the planted fault is not reported"
            elif not faulty and value & 2:
                reason = f"MBIST register {value:08x} reports a fail without a fault"
        if not reason and not bench_pass:
            first = re.search(r"^BENCH FAIL.*$", text, re.M)
            reason = first[0] if first else f"the run ended with status {status} and no verdict"
        line = f"{name} ({' '.join(start)}): "
        line += f"MBIST {register[1] if register else 'unread'}, {seconds:.0f} s, "
        line += "passed" if not reason else f"FAILED, {reason}"
        summary.append(line + f" ({log})")
        failures += bool(reason)
    summary.append(f"memory BIST on the netlists {'passed' if not failures else 'FAILED'}")
    (work / "mbist.txt").write_text("\n".join(summary) + "\n")
    print("\n".join(summary))
    return 1 if failures else 0


# BAD INPUTS
# Each case edits a copy of the partition netlist and must make its check fail
# with the expected messages and no others.
def cases(arguments):
    sys.dont_write_bytecode = True
    sys.path.insert(0, str(ROOT / "tests/cases/gatesim"))
    import make_case

    work = Path(arguments.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    stop_netlist = require(arguments.stop_netlist, "partition netlist").resolve()
    top_path = top_netlist(arguments.top_netlist, work)
    failures = 0
    for name, (check, level, expected, allowed) in make_case.CASES.items():
        folder = work / name
        folder.mkdir(parents=True, exist_ok=True)
        netlist = folder / f"{level}.v"
        make_case.make(name, stop_netlist if level == "rri_stop" else top_path, netlist)
        stop = netlist if level == "rri_stop" else stop_netlist
        top = netlist if level == "rri_top" else top_path
        if check == "scan":
            status = scan(argparse.Namespace(stop_netlist=str(stop), stop_chains=arguments.stop_chains,
                                             top_netlist=str(top) if level == "rri_top" else None,
                                             top_chains=arguments.top_chains, work=str(folder)))
            report = (folder / f"{level}_scan.txt").read_text()
            problems = [line for line in report.splitlines() if "ERROR" in line]
        else:
            status = mbist(argparse.Namespace(stop_netlist=str(stop), top_netlist=str(top),
                                              fault=make_case.FAULTS[name], fault_only=True, work=str(folder)))
            report = (folder / "mbist.txt").read_text()
            problems = [line for line in report.splitlines() if "FAILED" in line and not line.startswith("memory")]
        unexpected = [line for line in problems if not any(re.search(pattern, line) for pattern in expected + allowed)]
        missing = [pattern for pattern in expected if not any(re.search(pattern, line) for line in problems)]
        if status != 0 and problems and not unexpected and not missing:
            print(f"case {name}: the {check} check fails as expected")
        else:
            failures += 1
            print(f"case {name}: the {check} check did not fail as expected (status {status}, "
                  f"missing {missing}, unexpected {unexpected})")
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    scan_parser = commands.add_parser("scan")
    scan_parser.add_argument("--stop-netlist", required=True)
    scan_parser.add_argument("--stop-chains", required=True)
    scan_parser.add_argument("--top-netlist")
    scan_parser.add_argument("--top-chains")
    scan_parser.add_argument("--work", required=True)
    mbist_parser = commands.add_parser("mbist")
    mbist_parser.add_argument("--stop-netlist", required=True)
    mbist_parser.add_argument("--top-netlist", required=True)
    mbist_parser.add_argument("--fault", action="append", default=[])
    mbist_parser.add_argument("--work", required=True)
    mbist_parser.add_argument("--fault-only", action="store_true")
    cases_parser = commands.add_parser("cases")
    cases_parser.add_argument("--stop-netlist", required=True)
    cases_parser.add_argument("--stop-chains", required=True)
    cases_parser.add_argument("--top-netlist", required=True)
    cases_parser.add_argument("--top-chains", required=True)
    cases_parser.add_argument("--work", required=True)
    arguments = parser.parse_args()
    action = {"scan": scan, "mbist": mbist, "cases": cases}[arguments.command]
    try:
        return action(arguments)
    except CheckError as error:
        print(f"gatesim: {error}", file=sys.stderr)
        return 1


if __name__ == "__main__":
    sys.exit(main())
