#!/usr/bin/env python3
# Scan shift simulation

import argparse
import gzip
import os
import re
import subprocess
import sys
import time


def say(text):
    print(f"check_scan: {text}", flush=True)


def fail(text):
    print(f"check_scan: FAIL {text}", flush=True)
    sys.exit(1)


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


def read_chain_file(path):
    chains = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            if fields[0] == "chain" and len(fields) == 6:
                chains[int(fields[1])] = {
                    "clock": fields[2], "length": int(fields[3]),
                    "start": fields[4], "end": fields[5], "members": 0}
            elif len(fields) == 3 and fields[0].isdigit() and int(fields[0]) in chains:
                chains[int(fields[0])]["members"] += 1
            else:
                fail(f"{path} line {number} not understood: {line.strip()}")
    if not chains:
        fail(f"no chain in {path}")
    for index, chain in chains.items():
        if chain["members"] != chain["length"]:
            fail(f"{path} states {chain['length']} flops for chain {index} but lists {chain['members']}")
    return chains


# Liberty to Verilog
def liberty_expression(text, cell):
    text = text.strip().strip('"').strip()
    if text in ("0", "1"):
        return f"1'b{text}"
    if re.search(r"[^A-Za-z0-9_!*+^()' ]", text):
        fail(f"function '{text}' of {cell} not understood")
    text = re.sub(r"([A-Za-z_][A-Za-z0-9_]*)\s*'", r"!\1", text)
    return text.replace("!", "~").replace("*", "&").replace("+", "|")


def group_body(text, start):
    depth = 0
    for position in range(start, len(text)):
        if text[position] == "{":
            depth += 1
        elif text[position] == "}":
            depth -= 1
            if depth == 0:
                return text[start + 1:position]
    fail("unbalanced Liberty group")


def attribute(body, name):
    match = re.search(r"(?<![A-Za-z_])" + name + r"\s*:\s*(\"[^\"]*\"|[^;]+);", body)
    return match.group(1).strip() if match else None


def liberty_cells(paths, wanted):
    cells = {}
    for path in paths:
        text = read_text(path).replace("\\\n", " ")
        for match in re.finditer(r"(?<![A-Za-z_])cell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            if name not in wanted or name in cells:
                continue
            body = group_body(text, match.end() - 1)
            cell = {"pins": [], "ff": None, "latch": None, "icg": "clock_gating_integrated_cell" in body}
            for pin in re.finditer(r"(?<![A-Za-z_])pin\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)\s*\{", body):
                pin_body = group_body(body, pin.end() - 1)
                # Keep the pin's own attributes, ahead of its first subgroup
                head = pin_body.split("{")[0]
                direction = attribute(head, "direction")
                function = attribute(head, "function")
                role = [key for key in ("clock_gate_clock_pin", "clock_gate_enable_pin",
                                        "clock_gate_test_pin", "clock_gate_out_pin") if key in pin_body]
                cell["pins"].append({"name": pin.group(1), "direction": direction,
                                     "function": function, "role": role[0] if role else None})
            ff = re.search(r"(?<![A-Za-z_])ff\s*\(\s*([A-Za-z0-9_]+)\s*,\s*([A-Za-z0-9_]+)\s*\)\s*\{", body)
            if ff:
                ff_body = group_body(body, ff.end() - 1)
                cell["ff"] = {"state": ff.group(1), "inverse": ff.group(2),
                              "clock": attribute(ff_body, "clocked_on"),
                              "next": attribute(ff_body, "next_state"),
                              "clear": attribute(ff_body, "clear"), "preset": attribute(ff_body, "preset")}
            latch = re.search(r"(?<![A-Za-z_])latch\s*\(\s*([A-Za-z0-9_]+)\s*,\s*([A-Za-z0-9_]+)\s*\)\s*\{", body)
            if latch and not cell["icg"]:
                latch_body = group_body(body, latch.end() - 1)
                cell["latch"] = {"state": latch.group(1), "inverse": latch.group(2),
                                 "enable": attribute(latch_body, "enable"),
                                 "data": attribute(latch_body, "data_in")}
            cells[name] = cell
    return cells


def cell_model(name, cell):
    pins = cell["pins"]
    for pin in pins:
        if pin["direction"] not in ("input", "output"):
            fail(f"pin {pin['name']} of {name} has direction {pin['direction']}")
    ports = ", ".join(f"{pin['direction']} wire {pin['name']}" for pin in pins)
    lines = [f"module {name} ({ports});"]
    if cell["icg"]:
        role = {pin["role"]: pin["name"] for pin in pins}
        if set(role) != {"clock_gate_clock_pin", "clock_gate_enable_pin", "clock_gate_test_pin", "clock_gate_out_pin"}:
            fail(f"clock gate {name} lacks a pin role")
        clock = role["clock_gate_clock_pin"]
        lines += ["    reg open;",
                  f"    always @({clock} or {role['clock_gate_enable_pin']} or {role['clock_gate_test_pin']})",
                  f"        if (!{clock}) open = {role['clock_gate_enable_pin']} || {role['clock_gate_test_pin']};",
                  f"    assign {role['clock_gate_out_pin']} = {clock} && open;"]
    elif cell["ff"]:
        ff = cell["ff"]
        if ff["clear"] or ff["preset"]:
            fail(f"{name} has an asynchronous clear or preset, which the models do not cover")
        clock = ff["clock"].strip('"').strip()
        edge = "negedge" if clock.startswith("!") else "posedge"
        lines += [f"    reg {ff['state']};",
                  f"    wire {ff['inverse']} = ~{ff['state']};",
                  f"    always @({edge} {clock.lstrip('!').strip('()')})",
                  f"        {ff['state']} <= {liberty_expression(ff['next'], name)};"]
    elif cell["latch"]:
        latch = cell["latch"]
        lines += [f"    reg {latch['state']};",
                  f"    wire {latch['inverse']} = ~{latch['state']};",
                  "    always @*",
                  f"        if ({liberty_expression(latch['enable'], name)}) "
                  f"{latch['state']} = {liberty_expression(latch['data'], name)};"]
    for pin in pins:
        if pin["direction"] == "output" and not cell["icg"]:
            if pin["function"] is None:
                fail(f"output {pin['name']} of {name} has no function")
            lines.append(f"    assign {pin['name']} = {liberty_expression(pin['function'], name)};")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


# Partition stand-ins
def stub_model(master, ports, chains):
    declarations = []
    for port, (direction, width) in sorted(ports.items()):
        size = f"[{width - 1}:0] " if width > 1 else ""
        declarations.append(f"{direction} wire {size}{port}")
    lines = [f"module {master} ({', '.join(declarations)});"]
    for port, (direction, width) in sorted(ports.items()):
        if direction == "output" and port != "scan_out":
            lines.append(f"    assign {port} = {width}'b0;")
    for index, chain in sorted(chains.items()):
        length = chain["length"]
        lines += [f"    reg [{length - 1}:0] chain_{index};",
                  "    always @(posedge clk)",
                  "        if (scan_en)",
                  f"            chain_{index} <= ~{{chain_{index}[{max(length - 2, 0)}:0], scan_in[{index}]}};"
                  if length > 1 else f"            chain_{index} <= ~scan_in[{index}];",
                  "        else",
                  f"            chain_{index} <= {length}'bx;",
                  f"    assign scan_out[{index}] = chain_{index}[{length - 1}];"]
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def netlist_ports(path, level):
    text = read_text(path)
    header = re.search(r"module\s+" + re.escape(level) + r"\s*\((.*?)\);(.*?)(\n\s*wire|\n\s*[A-Za-z_\\][^\s]*\s+[^\s]+\s*\(|endmodule)",
                       text, re.S)
    if not header:
        fail(f"module {level} not found in {path}")
    ports = {}
    for match in re.finditer(r"(input|output|inout)\s*(\[(\d+):(\d+)\])?\s*([A-Za-z_][A-Za-z0-9_]*)\s*;", header.group(2)):
        width = abs(int(match.group(3)) - int(match.group(4))) + 1 if match.group(2) else 1
        ports[match.group(5)] = (match.group(1), width)
    return text, ports


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--routes", required=True)
    parser.add_argument("--blocks", required=True)
    parser.add_argument("--block-chains", nargs="*", default=[])
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--models", nargs="*", default=[])
    parser.add_argument("--out", required=True)
    parser.add_argument("--extra", type=int, default=64)
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()
    os.makedirs(arguments.out, exist_ok=True)

    # Read the stated chains
    chains = read_chain_file(arguments.chains)
    block_chains = {}
    for item in arguments.block_chains:
        master, path = item.split("=", 1)
        block_chains[master] = read_chain_file(path)
    say(f"{arguments.level}: {len(chains)} chains in {arguments.chains}, "
        + ", ".join(f"chain {i} {c['length']} flops on {c['clock']}" for i, c in sorted(chains.items())))

    # Read each chain's partitions from the database trace
    routes = {}
    with open(arguments.routes) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) >= 3 and fields[0] == "route" and fields[1].isdigit():
                routes[int(fields[1])] = {"output": fields[2], "blocks": fields[3:]}
    expected = {}
    for index, chain in sorted(chains.items()):
        if index not in routes:
            fail(f"chain {index} has no route from the database")
        if routes[index]["output"] == "broken":
            fail(f"chain {index} is broken in the database, so nothing was simulated")
        length = chain["length"]
        for item in routes[index]["blocks"]:
            instance, master, block_index = item.split(":")
            if int(block_index) not in block_chains.get(master, {}):
                fail(f"chain {index} passes {instance} ({master}) chain {block_index}, which no partition chain file states")
            length += block_chains[master][int(block_index)]["length"]
        port = routes[index]["output"]
        bit = re.match(r"scan_out\[(\d+)\]$", port)
        if not bit:
            fail(f"chain {index} ends at {port}, not at a scan output")
        # Every stage is an SDFH whose QN feeds the next, so an odd length inverts
        expected[index] = {"length": length, "invert": length % 2, "output": int(bit.group(1))}
        via = " via " + " ".join(routes[index]["blocks"]) if routes[index]["blocks"] else ""
        say(f"chain {index}: {length} stages to {port}{via}, {'inverted' if length % 2 else 'not inverted'}")

    # Write cell models from the Liberty, with the given models first
    netlist_text, ports = netlist_ports(arguments.netlist, arguments.level)
    given = set()
    for path in arguments.models:
        given.update(re.findall(r"^\s*module\s+([A-Za-z0-9_]+)", read_text(path), re.M))
    block_ports = {}
    with open(arguments.blocks) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) == 4 and fields[0] == "port":
                master, port, direction = fields[1], fields[2], fields[3].lower()
                name = re.match(r"([A-Za-z0-9_]+)(\[(\d+)\])?$", port)
                width = int(name.group(3)) + 1 if name.group(2) else 1
                old = block_ports.setdefault(master, {}).get(name.group(1), (direction, 0))
                block_ports[master][name.group(1)] = (direction, max(old[1], width))
    used = set(re.findall(r"^\s*([A-Za-z][A-Za-z0-9_]*)\s+\\?[^\s(]+\s*\(", netlist_text, re.M)) - {"module", "input", "output", "wire", "inout", "assign"}
    needed = used - given - set(block_ports)
    started = time.time()
    cells = liberty_cells(arguments.liberty, needed)
    missing = sorted(needed - set(cells))
    if missing:
        fail(f"no model for {' '.join(missing[:10])}")
    models_path = os.path.join(arguments.out, "cell_models.v")
    with open(models_path, "w") as handle:
        for name in sorted(cells):
            handle.write(cell_model(name, cells[name]))
    say(f"{len(cells)} cell models from the Liberty in {time.time() - started:.0f} s, "
        f"{len(given & used)} given models ({' '.join(sorted(given & used))})")

    # Stand in for each partition with its stated chains
    stubs_path = os.path.join(arguments.out, "partition_stubs.v")
    with open(stubs_path, "w") as handle:
        for master in sorted(block_ports):
            if master not in block_chains:
                fail(f"partition {master} has no chain file")
            handle.write(stub_model(master, block_ports[master], block_chains[master]))
            say(f"{master} stands in as its chains only, "
                + ", ".join(f"{c['length']}" for _, c in sorted(block_chains[master].items())) + " flops")

    # Write the testbench
    clocks = sorted({chain["clock"] for chain in chains.values()})
    for clock in clocks + ["scan_en", "test_mode", "scan_in", "scan_out"]:
        if clock not in ports:
            fail(f"{arguments.level} has no port {clock}")
    width_in = ports["scan_in"][1]
    width_out = ports["scan_out"][1]
    longest = max(item["length"] for item in expected.values())
    pattern = longest + arguments.extra
    cycles = longest + pattern
    lines = ["`timescale 1ns/1ps", "module scan_shift_tb;"]
    for port, (direction, width) in sorted(ports.items()):
        size = f"[{width - 1}:0] " if width > 1 else ""
        lines.append(f"    {'reg' if direction == 'input' else 'wire'} {size}{port};")
    connections = ", ".join(f".{port}({port})" for port in sorted(ports))
    lines += [f"    {arguments.level} dut ({connections});",
              "    integer cycle;",
              "    integer log;",
              f"    integer seed = {arguments.seed};",
              "    initial begin",
              '        log = $fopen("shift.log", "w");']
    for port, (direction, width) in sorted(ports.items()):
        if direction == "input":
            value = "1'b1" if port in ("scan_en", "test_mode") else f"{width}'b0"
            lines.append(f"        {port} = {value};")
    lines += ["        #5;",
              f"        for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin",
              '            $fwrite(log, "%0d %b %b\\n", cycle, scan_in, scan_out);',
              f"            scan_in = (cycle < {pattern}) ? $random(seed) : {width_in}'b0;",
              "            #5;"]
    lines += [f"            {clock} = 1'b1;" for clock in clocks]
    lines += ["            #5;"]
    lines += [f"            {clock} = 1'b0;" for clock in clocks]
    lines += ["        end",
              '        $fwrite(log, "%0d %b %b\\n", cycle, scan_in, scan_out);',
              "        $fclose(log);",
              "        $finish;",
              "    end",
              "endmodule"]
    tb_path = os.path.join(arguments.out, "scan_shift_tb.v")
    with open(tb_path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    say(f"testbench: scan_en and test_mode high, {', '.join(clocks)} at 10 ns, "
        f"{pattern} random bits into each chain (longest chain {longest}), {cycles} cycles")

    # Compile and simulate with Icarus
    image = os.path.abspath(os.path.join(arguments.out, "scan_shift.vvp"))
    sources = [tb_path, os.path.abspath(arguments.netlist), models_path, stubs_path] + \
              [os.path.abspath(path) for path in arguments.models]
    started = time.time()
    compile_run = subprocess.run(["iverilog", "-g2012", "-o", image, "-s", "scan_shift_tb"] + sources,
                                 capture_output=True, text=True)
    if compile_run.returncode != 0:
        print(compile_run.stdout + compile_run.stderr)
        fail("Icarus could not compile the netlist")
    say(f"compiled with Icarus in {time.time() - started:.0f} s")
    started = time.time()
    log_path = os.path.join(arguments.out, "shift.log")
    if os.path.exists(log_path):
        os.remove(log_path)
    simulation = subprocess.run(["vvp", "-n", image], cwd=arguments.out, capture_output=True, text=True)
    if simulation.returncode != 0 or not os.path.exists(log_path):
        print(simulation.stdout[-3000:] + simulation.stderr[-3000:])
        fail("the simulation did not finish")
    say(f"simulated {cycles} cycles in {time.time() - started:.0f} s")

    # Compare every bit at its chain's output
    inputs = []
    outputs = []
    with open(log_path) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) != 3 or len(fields[1]) != width_in or len(fields[2]) != width_out:
                fail(f"shift log line not understood: {line.strip()}")
            inputs.append(fields[1][::-1])
            outputs.append(fields[2][::-1])
    if len(inputs) != cycles + 1:
        fail(f"shift log has {len(inputs)} lines, {cycles + 1} expected")
    failures = 0
    for index, item in sorted(expected.items()):
        wrong = []
        for cycle in range(pattern):
            sent = inputs[cycle + 1][index]
            seen = outputs[cycle + item["length"]][item["output"]]
            want = str(int(sent) ^ item["invert"])
            if seen != want:
                wrong.append((cycle, sent, seen))
        if wrong:
            failures += 1
            shown = ", ".join(f"bit {c} sent {s} read {r}" for c, s, r in wrong[:4])
            say(f"chain {index}: {len(wrong)} of {pattern} bits wrong at scan_out[{item['output']}] ({shown})")
        else:
            say(f"chain {index}: {pattern} of {pattern} bits arrive after exactly {item['length']} shifts")
    if failures:
        print(f"check_scan: FAIL {arguments.level} shift simulation, {failures} of {len(expected)} chains wrong")
        sys.exit(1)
    print(f"check_scan: PASS {arguments.level} shift simulation, {len(expected)} chains, "
          f"{pattern} bits each, longest {longest} stages")


if __name__ == "__main__":
    main()
