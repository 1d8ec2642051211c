#!/usr/bin/env python3
# Clock gates as flip-flop enables
#
# The gate latches its enable while the clock is low, so a flip-flop behind it
# equals one on the ungated clock enabled by ENA | SE, as long as the enable
# settles within the cycle. That holds on one clock with inputs that change
# only after the rising edge, which is how the miter drives the allocator.
import re
import sys

GATE = "\\ICGx1_ASAP7_75t_R"


def split_blocks(lines):
    # Yield ("cell", lines) for cell blocks and ("line", [line]) otherwise
    index = 0
    while index < len(lines):
        line = lines[index]
        if re.match(r"\s*cell ", line):
            block = [line]
            index += 1
            while not re.match(r"\s*end\s*$", lines[index]):
                block.append(lines[index])
                index += 1
            block.append(lines[index])
            yield "cell", block
        else:
            yield "line", [line]
        index += 1


def connection(block, port):
    for line in block:
        match = re.match(r"\s*connect \\%s (.*)$" % port, line)
        if match:
            return match.group(1).strip()
    return None


def main():
    source, target = sys.argv[1], sys.argv[2]
    lines = open(source).read().split("\n")
    items = list(split_blocks(lines))

    # Collect the gates of each module
    gates = {}
    modules = set()
    module = None
    for kind, block in items:
        if kind == "line" and block[0].startswith("module "):
            module = block[0].split()[1]
        if kind == "cell" and block[0].split()[1] == GATE:
            modules.add(module)
            gclk = connection(block, "GCLK")
            gates[gclk] = (connection(block, "CLK"), connection(block, "ENA"), connection(block, "SE"))
    print("gate_to_enable: %d clock gates" % len(gates))
    if not gates:
        print("gate_to_enable: FAIL no clock gate found")
        sys.exit(1)
    if len(modules) != 1:
        print("gate_to_enable: FAIL clock gates in %d modules, flatten first" % len(modules))
        sys.exit(1)
    gated_module = modules.pop()

    # Rewrite the gated flip-flops
    output = []
    converted = 0
    enables = {}
    for kind, block in items:
        if kind == "line":
            output.extend(block)
            continue
        cell_type = block[0].split()[1]
        if cell_type == GATE:
            continue
        clock = connection(block, "CLK")
        if clock not in gates:
            for line in block:
                for gclk in gates:
                    if re.search(re.escape(gclk) + r"(\s|$|\[)", line):
                        print("gate_to_enable: FAIL gated clock %s used by %s" % (gclk, block[0].strip()))
                        sys.exit(1)
            output.extend(block)
            continue
        if cell_type != "$dff":
            print("gate_to_enable: FAIL gated cell of type %s: %s" % (cell_type, block[0].strip()))
            sys.exit(1)
        gate_clk, gate_ena, gate_se = gates[clock]
        enables.setdefault(clock, "$gate_enable$%d" % len(enables))
        indent = re.match(r"(\s*)", block[0]).group(1)
        rewritten = [block[0].replace("$dff", "$dffe", 1)]
        for line in block[1:-1]:
            if re.match(r"\s*connect \\CLK ", line):
                rewritten.append("%s  connect \\CLK %s" % (indent, gate_clk))
            else:
                rewritten.append(line)
        rewritten.append("%s  parameter \\EN_POLARITY 1" % indent)
        rewritten.append("%s  connect \\EN %s" % (indent, enables[clock]))
        rewritten.append(block[-1])
        output.extend(rewritten)
        converted += 1

    # Add the enable of each gate to the module
    wires = []
    body = []
    for gclk, wire in enables.items():
        gate_clk, gate_ena, gate_se = gates[gclk]
        wires.append("  wire %s" % wire)
        body += [
            "  cell $or %s_or" % wire,
            "    parameter \\A_SIGNED 0",
            "    parameter \\B_SIGNED 0",
            "    parameter \\A_WIDTH 1",
            "    parameter \\B_WIDTH 1",
            "    parameter \\Y_WIDTH 1",
            "    connect \\A %s" % gate_ena,
            "    connect \\B %s" % gate_se,
            "    connect \\Y %s" % wire,
            "  end",
        ]
    unused = set(gates) - set(enables)
    if unused:
        print("gate_to_enable: FAIL gates that clock nothing: %s" % " ".join(sorted(unused)))
        sys.exit(1)
    start = output.index("module " + gated_module)
    module_end = output.index("end", start)
    output[module_end:module_end] = body
    output[start + 1:start + 1] = wires
    open(target, "w").write("\n".join(output))
    print("gate_to_enable: %d flip-flops on %d gates made enabled" % (converted, len(enables)))


if __name__ == "__main__":
    main()
