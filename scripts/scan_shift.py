#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|\S")
SCAN_FLOP = re.compile(r"^SDF[HL]x")
OTHER_FLOP = re.compile(r"^(DFF|DHL|DLL)")
VT_SUFFIX = re.compile(r"^(\w+_ASAP7_75t_)(L|SL)$")


def fail(message):
    sys.exit(f"scan: {message}")


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    return TOKEN.findall(text)


def bare(name):
    return name[1:] if name.startswith("\\") else name


def read_netlist(path, modules):
    module = None
    statement = []
    for token in tokens(pathlib.Path(path).read_text()):
        if token == "endmodule":
            module = None
            statement = []
            continue
        if token != ";":
            statement.append(token)
            continue

        words, statement = statement, []
        if not words:
            continue
        if words[0] == "module":
            module = {"ports": {}, "instances": []}
            modules[bare(words[1])] = module
            continue
        if module is None or words[0] in ("wire", "assign", "supply0", "supply1", "tri"):
            continue

        if words[0] in ("input", "output", "inout"):
            width = 1
            rest = words[1:]
            if rest and rest[0] == "[":
                close = rest.index("]")
                msb, lsb = int(rest[1]), int(rest[3])
                width = abs(msb - lsb) + 1
                rest = rest[close + 1:]
            for name in rest:
                if name != ",":
                    module["ports"][bare(name)] = (words[0], width)
            continue

        # cell or module instance, parameters skipped
        master = words[0]
        position = 1
        if words[position] == "#":
            depth = 0
            for index in range(position + 1, len(words)):
                depth += {"(": 1, ")": -1}.get(words[index], 0)
                if depth == 0:
                    position = index + 1
                    break
        module["instances"].append((bare(master), bare(words[position])))


def count_flops(name, modules, counts):
    for master, _ in modules[name]["instances"]:
        if master in modules:
            count_flops(master, modules, counts)
        elif SCAN_FLOP.match(master):
            counts["scan"] += 1
        elif OTHER_FLOP.match(master):
            counts[master] = counts.get(master, 0) + 1


def masters_used(name, modules, used):
    for master, _ in modules[name]["instances"]:
        if master in modules:
            masters_used(master, modules, used)
        else:
            used.add(master)


def read_cell_headers(paths):
    headers = {}
    for path in paths:
        text = pathlib.Path(path).read_text()
        for match in re.finditer(r"^module\s+(\w+)\s*(?:\(([^)]*)\))?\s*;(.*?)^endmodule", text, re.S | re.M):
            name, port_list, body = match.groups()
            directions = {}
            for kind, names in re.findall(r"^\s*(input|output|inout)\s+([^;]+);", body, re.M):
                for port in names.split(","):
                    directions[port.strip()] = kind
            ports = [port.strip() for port in (port_list or "").split(",") if port.strip()]
            headers[name] = [(port, directions.get(port, "input")) for port in ports]
    return headers


# The kit's behavioural models cover the RVT cells only. The LVT and SLVT
# twins have the same function, so each one used is given a shell around its
# RVT model.
def write_vt_shells(used, headers, path):
    lines = []
    shells = set()
    for master in sorted(used):
        match = VT_SUFFIX.match(master)
        if master in headers or not match:
            continue
        model = match.group(1) + "R"
        if model not in headers:
            continue
        ports = headers[model]
        lines.append(f"module {master} ({', '.join(port for port, _ in ports)});")
        for port, kind in ports:
            lines.append(f"  {kind} {port};")
        connections = ", ".join(f".{port}({port})" for port, _ in ports)
        lines.append(f"  {model} twin ({connections});")
        lines.append("endmodule")
        lines.append("")
        shells.add(master)
    pathlib.Path(path).write_text("\n".join(lines))
    return shells


def write_level(args, ports, flops, path):
    clocks = args.clock
    hold_high = re.compile(args.hold_high) if args.hold_high else None
    lines = [
        "package scan_level;",
        f"  localparam int CHAINS = {args.chains};",
        f"  localparam int CLOCKS = {len(clocks)};",
        f"  localparam int FLOPS = {flops};",
        "  localparam string CLOCK_NAMES [CLOCKS] = '{"
        + ", ".join(f'"{clock}"' for clock in clocks) + "};",
        "endpackage",
        "",
        "module scan_dut (",
        f"  input  logic [{len(clocks) - 1}:0] clocks,",
        "  input  logic scan_en,",
        f"  input  logic [{args.chains - 1}:0] scan_in,",
        f"  output logic [{args.chains - 1}:0] scan_out",
        ");",
        "",
    ]

    connections = []
    for name, (kind, _) in sorted(ports.items()):
        if name in clocks:
            value = f"clocks[{clocks.index(name)}]"
        elif name in ("scan_en", "scan_in", "scan_out"):
            value = name
        elif kind != "input":
            value = ""
        elif hold_high and hold_high.search(name):
            value = "'1"
        else:
            value = "'0"
        connections.append(f"    .{name} ({value})")
    lines.append(f"  {args.top} level (")
    lines.append(",\n".join(connections))
    lines.append("  );")
    lines.append("")
    lines.append("endmodule")
    pathlib.Path(path).write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", action="append", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--clock", action="append", required=True)
    parser.add_argument("--hold-high", default="")
    parser.add_argument("--unscanned", default="")
    parser.add_argument("--cells", nargs="+", required=True)
    parser.add_argument("--models", nargs="*", default=[])
    parser.add_argument("--testbench", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    modules = {}
    for path in args.netlist:
        read_netlist(path, modules)
    if args.top not in modules:
        fail(f"no module {args.top} in {' '.join(args.netlist)}")
    ports = modules[args.top]["ports"]

    # chain and clock ports
    for clock in args.clock:
        if ports.get(clock, ("",))[0] != "input":
            fail(f"{args.top} has no clock input {clock}")
    if ports.get("scan_en") != ("input", 1):
        fail(f"{args.top} has no scan_en input")
    for name, kind in (("scan_in", "input"), ("scan_out", "output")):
        if ports.get(name) != (kind, args.chains):
            fail(f"{args.top} has {ports.get(name, ('no', 0))[1]} bits of {name}, "
                 f"expected {args.chains}")

    # flops that a chain must hold
    counts = {"scan": 0}
    count_flops(args.top, modules, counts)
    unscanned = re.compile(args.unscanned) if args.unscanned else None
    for master, count in sorted(counts.items()):
        if master == "scan":
            continue
        if unscanned and unscanned.search(master):
            print(f"scan: {count} {master} kept out of the chains")
        else:
            fail(f"{count} {master} without a scan input")
    if counts["scan"] == 0:
        fail(f"no scan flops in {args.top}")

    # models of every cell
    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    used = set()
    masters_used(args.top, modules, used)
    headers = read_cell_headers(args.cells)
    shells = write_vt_shells(used, headers, out / "vt_shells.v")
    defined = set(headers) | shells
    for path in args.models:
        defined.update(re.findall(r"^\s*module\s+(\w+)", pathlib.Path(path).read_text(), re.M))
    missing = sorted(used - defined)
    if missing:
        fail(f"no model for {' '.join(missing)}")

    write_level(args, ports, counts["scan"], out / "scan_level.sv")

    # file lists, the netlist alone and with the testbench
    files = list(args.cells) + [out / "vt_shells.v"] + list(args.models) + list(args.netlist)
    lines = [str(pathlib.Path(path).absolute()) for path in files]
    (out / "netlist.f").write_text("\n".join(lines) + "\n")
    lines += [str(pathlib.Path(path).absolute()) for path in (out / "scan_level.sv", args.testbench)]
    (out / "scan_shift.f").write_text("\n".join(lines) + "\n")

    print(f"scan: {args.top}, {args.chains} chains, {counts['scan']} scan flops, "
          f"clocks {' '.join(args.clock)}, {len(shells)} cell shells")


if __name__ == "__main__":
    main()
