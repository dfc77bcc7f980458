#!/usr/bin/env python3
# Scan shift simulation of a stitched level

import argparse
import os
import re
import shutil
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CELL_FILES = ["AO", "INVBUF", "OA", "SIMPLE"]
PHYSICAL_CELLS = re.compile(r"^\s*(FILLER\w*|TAPCELL\w*|DECAP\w*)\s+\S+\s*\(\);\s*$")


def read_chains(path):
    chains = []
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "chain":
                after = fields[6] if len(fields) > 6 and fields[5] == "after" else None
                chains.append({"index": int(fields[1]), "length": int(fields[4]), "flops": [], "after": after})
            else:
                chains[-1]["flops"].append(fields[0].replace("\\", ""))
    for chain in chains:
        if len(chain["flops"]) != chain["length"]:
            raise SystemExit(f"chain {chain['index']} lists {len(chain['flops'])} flops, not {chain['length']}")
    return chains


def read_ports(netlist, level):
    ports = []
    inside = False
    with open(netlist) as handle:
        for line in handle:
            if line.startswith(f"module {level} "):
                inside = True
            elif inside and line.startswith("endmodule"):
                break
            elif inside:
                found = re.match(r"\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\w+);", line)
                if found:
                    ports.append((found.group(1), found.group(2) or "", found.group(3)))
    if not ports:
        raise SystemExit(f"no module {level} in {netlist}")
    return ports


TOKEN = re.compile(r"\\\S+|\d*'[bhd]\w+|[A-Za-z_][\w$]*(?:\[\d+(?::\d+)?\])?|[.(){},;]")


def bare(name):
    return name[1:] if name.startswith("\\") else name


def read_instances(netlist, level, cells):
    # Return the pin connections of every instance of the given cells, one net per bit, LSB first
    instances = []
    inside = False
    current = None
    with open(netlist) as handle:
        for line in handle:
            if line.startswith(f"module {level} "):
                inside = True
                continue
            if not inside:
                continue
            if line.startswith("endmodule"):
                break
            if current is None:
                found = re.match(r"\s*(\w+)\s+(\\\S+|\w+)\s*(\(.*)", line, re.DOTALL)
                if not found:
                    continue
                cell = found.group(1)
                if cell in cells or any(cell.startswith(pattern[:-1]) for pattern in cells if pattern.endswith("*")):
                    current = [cell, bare(found.group(2)), found.group(3)]
                else:
                    continue
            else:
                current[2] += line
            if current[2].rstrip().endswith(");"):
                instances.append((current[0], current[1], pin_nets(current[2])))
                current = None
    return instances


def pin_nets(text):
    tokens = TOKEN.findall(text)
    pins = {}
    position = 0
    while position < len(tokens):
        if tokens[position] != ".":
            position += 1
            continue
        pin = bare(tokens[position + 1])
        position += 3
        nets = []
        while tokens[position] != ")":
            token = tokens[position]
            part = re.fullmatch(r"(\w+)\[(\d+):(\d+)\]", token)
            if part:
                step = -1 if int(part.group(2)) >= int(part.group(3)) else 1
                bits = range(int(part.group(2)), int(part.group(3)) + step, step)
                nets.extend(f"{part.group(1)}[{bit}]" for bit in bits)
            elif token not in "{},":
                nets.append(bare(token))
            position += 1
        pins[pin] = list(reversed(nets))
    return pins


def escaped(name):
    return f"\\{name} " if re.search(r"[^\w]", name) else name


def flop_path(flop):
    # Name a flop of this level, or an (instance, flop) pair inside a block
    if isinstance(flop, tuple):
        return f"{escaped(flop[0])}.{escaped(flop[1])}"
    return escaped(flop)


def join_block_chains(chains, netlist, level, block, block_chains):
    # Trace each chain's first own flop back through buffers to the block output that feeds it
    instances = read_instances(netlist, level, {block, "BUF*", "SDFH*"})
    buffer_input = {}
    block_output = {}
    scan_input = {}
    for cell, name, pins in instances:
        if cell == block:
            for bit, net in enumerate(pins.get("scan_out", [])):
                block_output[net] = (name, bit)
        elif cell.startswith("BUF"):
            buffer_input[pins["Y"][0]] = pins["A"][0]
        else:
            scan_input[name] = pins["SI"][0]
    print(f"scan shift: {sum(cell == block for cell, _, _ in instances)} instances of {block}")

    for chain in chains:
        if chain["after"] is None:
            continue
        own = chain["flops"]
        net = scan_input[own[0]] if own else f"scan_out[{chain['index']}]"
        for _ in range(64):
            if net in block_output or net not in buffer_input:
                break
            net = buffer_input[net]
        if net not in block_output:
            raise SystemExit(f"chain {chain['index']}: no scan output of a {block} instance drives its first flop")
        instance, bit = block_output[net]
        if instance != chain["after"]:
            raise SystemExit(f"chain {chain['index']} follows {instance}, but its list names {chain['after']}")
        segment = [(instance, flop) for flop in block_chains[bit]["flops"]]
        chain["flops"] = segment + own
        chain["length"] += len(segment)
        print(f"scan shift: chain {chain['index']} runs through {instance} chain {bit}, "
              f"{len(segment)} + {len(own)} flops")


def write_setup(path, level, chains, ports, clocks):
    lengths = ", ".join(str(chain["length"]) for chain in chains)
    lines = [
        f"localparam int CHAINS = {len(chains)};",
        f"localparam int MAX_LENGTH = {max(chain['length'] for chain in chains)};",
        f"localparam int LENGTH [CHAINS] = '{{{lengths}}};",
        "logic [CHAINS-1:0] scan_in_value;",
        "wire [CHAINS-1:0] scan_out_value;",
        "",
    ]
    connections = []
    for direction, width, name in ports:
        if name in clocks:
            value = "clock"
        elif name in ("scan_en", "test_mode"):
            value = "1'b1"
        elif name == "scan_in":
            value = "scan_in_value"
        elif name == "scan_out":
            value = "scan_out_value"
        elif direction == "output":
            value = ""
        else:
            value = "'0"
        connections.append(f"  .{name}({value})")
    lines.append(f"{level} dut (\n" + ",\n".join(connections) + "\n);")
    lines.append("")
    lines.append("wire flop_value [CHAINS][MAX_LENGTH];")
    for chain in chains:
        for position, flop in enumerate(chain["flops"]):
            lines.append(f"assign flop_value[{chain['index']}][{position}] = dut.{flop_path(flop)}.QN;")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def write_models(work, netlists):
    # Rename the platform's RVT models for each threshold voltage that the netlists use
    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "verilog", "stdcell")
    used = set()
    defined = set()
    for netlist in netlists:
        with open(netlist) as handle:
            text = handle.read()
        used.update(re.findall(r"^\s*(\w+)\s+(?:\\\S+|\w+)\s*\(", text, re.MULTILINE))
        defined.update(re.findall(r"^module\s+(\w+)", text, re.MULTILINE))
    used.discard("module")
    flavors = sorted({cell.rsplit("_", 1)[1] for cell in used if "_ASAP7_75t_" in cell})
    files = []
    for flavor in flavors:
        for group in CELL_FILES:
            source = [name for name in os.listdir(platform) if name.startswith(f"asap7sc7p5t_{group}_RVT_TT")]
            if len(source) != 1:
                raise SystemExit(f"no single {group} model in {platform}")
            with open(os.path.join(platform, source[0])) as handle:
                text = handle.read().replace("_ASAP7_75t_R", f"_ASAP7_75t_{flavor}")
            path = os.path.join(work, f"cells_{group}_{flavor}.v")
            with open(path, "w") as handle:
                handle.write(text)
            files.append(path)

    # Take the clock gate model for every flavor, and for every larger gate that the layout uses
    # The layout makes some gates ICGx4 or ICGx5, which differ from ICGx2 in drive alone.
    with open(os.path.join(ROOT, "rtl", "sim", "ICGx2_ASAP7_75t_L.sv")) as handle:
        gate = handle.read()
    gate_cells = {f"ICGx2_ASAP7_75t_{flavor}" for flavor in flavors}
    gate_cells.update(cell for cell in used if re.match(r"ICGx\w+_ASAP7_75t_\w+$", cell))
    for cell in sorted(gate_cells):
        path = os.path.join(work, f"clock_gate_{cell}.sv")
        with open(path, "w") as handle:
            handle.write(gate.replace("ICGx2_ASAP7_75t_L", cell))
        files.append(path)
    files.append(os.path.join(ROOT, "tests", "scan", "scan_flops.sv"))

    # Take the model of each macro
    for cell in sorted(used - defined):
        path = os.path.join(ROOT, "rtl", "sim", f"{cell}.sv")
        if "_ASAP7_75t_" not in cell and os.path.exists(path):
            files.append(path)
            print(f"scan shift: model of {cell} from {os.path.relpath(path, ROOT)}")

    # Fail on a cell that no model covers
    for path in files:
        with open(path) as handle:
            text = handle.read()
        defined.update(re.findall(r"^\s*module\s+(\w+)", text, re.MULTILINE))
        defined.update(re.findall(r"^`\w+_FLOP\((\w+)\)", text, re.MULTILINE))
    missing = sorted(used - defined)
    if missing:
        raise SystemExit(f"no model for {' '.join(missing)}")
    return files


def copy_netlist(source, target, broken=None):
    # Find nets that share their name with an instance
    # The netlist writer can name a clock gate's output net after the gate itself, which Verilog does
    # not allow in one module, so the copy renames such nets.
    with open(source) as reader:
        text = reader.read()
    instances = set(re.findall(r"^\s*\w+\s+(\\\S+|\w+)\s*\(", text, re.MULTILINE))
    wires = set(re.findall(r"^\s*wire\s+(?:\[[^\]]*\]\s*)?(\\\S+|\w+)\s*;", text, re.MULTILINE))
    clashes = sorted(instances & wires)
    del text
    clash = re.compile("|".join(re.escape(name) + (" " if name.startswith("\\") else r"\b") for name in clashes))
    for name in clashes:
        print(f"scan shift: net {bare(name)} renamed, since an instance has its name")

    # Drop the cells without logic, and break the link into one flop when asked
    dropped = 0
    with open(source) as reader, open(target, "w") as writer:
        inside = None
        for line in reader:
            if PHYSICAL_CELLS.match(line):
                dropped += 1
                continue
            if clashes and clash.search(line):
                head, rest = re.match(r"(\s*\w+\s+(?:\\\S+|\w+)\s*\(|)(.*)", line, re.DOTALL).groups()
                line = head + clash.sub(lambda found: found.group(0).rstrip() + "_net ", rest)
            if broken and re.match(rf"\s*\w+\s+{re.escape(escaped(broken))}\s*\(", line):
                inside = broken
            if inside and ".SI(" in line:
                line = re.sub(r"\.SI\([^)]*\)", ".SI(1'b0)", line)
                print(f"scan shift: SI of {broken} tied low in the copy")
                inside = None
            writer.write(line)
    print(f"scan shift: {dropped} fill and tap cells left out of {os.path.basename(target)}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, help="module name of the level")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True, help="chain list written by the scan stitch")
    parser.add_argument("--work", required=True, help="build folder for the simulation")
    parser.add_argument("--clock", action="append", help="clock ports, all driven by the shift clock")
    parser.add_argument("--fault", choices=["swap", "break"], help="damage a copy of the inputs, to see the check fail")
    parser.add_argument("--block-netlist", help="netlist of the hardened block that the chains pass through")
    parser.add_argument("--block-chains", help="chain list of that block")
    parser.add_argument("--block-level", help="module name of that block, by default the netlist's first module")
    parser.add_argument("--jobs", type=int, default=4)
    args = parser.parse_args()

    os.makedirs(args.work, exist_ok=True)
    chains = read_chains(args.chains)
    print(f"scan shift: {len(chains)} chains in {args.chains}")
    own_flops = list(chains[0]["flops"])

    # Expand the chains that continue a block's chains
    # A chain of this level enters the block at its scan input, leaves at the block's scan output and
    # then runs through this level's own flops.
    blocks = sorted({chain["after"] for chain in chains if chain["after"]})
    if blocks and not (args.block_netlist and args.block_chains):
        raise SystemExit(f"chains run through {' '.join(blocks)}: give --block-netlist and --block-chains")
    if args.block_netlist:
        block = args.block_level
        if not block:
            with open(args.block_netlist) as handle:
                modules = re.findall(r"^module\s+(\w+)", handle.read(), re.MULTILINE)
            if len(modules) != 1:
                raise SystemExit(f"{args.block_netlist} holds {len(modules)} modules: give --block-level")
            block = modules[0]
        block_chains = read_chains(args.block_chains)
        if any(chain["after"] for chain in block_chains):
            raise SystemExit(f"{args.block_chains} runs through a further block, which is not supported")
        print(f"scan shift: {len(block_chains)} chains of {block} in {args.block_chains}")
        join_block_chains(chains, args.netlist, args.level, block, block_chains)

    # Swap two neighbours in the middle of chain 0 when asked
    if args.fault == "swap":
        flops = chains[0]["flops"]
        middle = len(flops) // 2
        flops[middle], flops[middle + 1] = flops[middle + 1], flops[middle]
        print(f"scan shift: entries {middle} and {middle + 1} of chain 0 swapped in the list")

    ports = read_ports(args.netlist, args.level)
    clocks = args.clock or [name for direction, _, name in ports if direction == "input" and name.endswith("clk")]
    print(f"scan shift: clocks {' '.join(clocks)}")

    # Copy the netlists, tying low the SI of the middle flop of chain 0 at this level when asked
    broken = own_flops[len(own_flops) // 2] if args.fault == "break" else None
    netlists = [os.path.join(args.work, "netlist.v")]
    copy_netlist(args.netlist, netlists[0], broken)
    if args.block_netlist:
        netlists.append(os.path.join(args.work, "block_netlist.v"))
        copy_netlist(args.block_netlist, netlists[1])
    write_setup(os.path.join(args.work, "scan_setup.svh"), args.level, chains, ports, clocks)
    models = write_models(args.work, netlists)

    # Build and run in Verilator
    # Split the large functions, so that the compiler can run them in parallel
    build = os.path.join(args.work, "obj_dir")
    shutil.rmtree(build, ignore_errors=True)
    command = [
        "verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN",
        "--x-initial", "unique", "--x-assign", "unique", "--build-jobs", str(args.jobs),
        "--output-split", "20000", "--output-split-cfuncs", "20000",
        "--top-module", "scan_shift_tb", "-Mdir", build, f"-I{args.work}",
        os.path.join(ROOT, "tests", "scan", "scan_shift_tb.sv"), *netlists, *models,
    ]
    print("scan shift: building the simulation")
    result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    with open(os.path.join(args.work, "build.log"), "w") as handle:
        handle.write(result.stdout)
    if result.returncode != 0:
        print(result.stdout[-3000:])
        print("scan shift: the build failed")
        return 1

    print("scan shift: running")
    result = subprocess.run([os.path.join(build, "Vscan_shift_tb"), "+verilator+rand+reset+2"],
                            stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    print(result.stdout, end="")
    summary = re.search(r"^(\d+) passed, (\d+) failed$", result.stdout, re.MULTILINE)
    if result.returncode != 0 or not summary:
        print("scan shift: the simulation did not finish")
        return 1
    return 0 if int(summary.group(2)) == 0 and int(summary.group(1)) == len(chains) else 1


if __name__ == "__main__":
    sys.exit(main())
