"""Writes the scan shift testbench of a stitched netlist, and a copy of the netlist whose cells all name the
kit's RVT models, since the kit ships simulation models for RVT alone."""

import argparse
import random
import re
import sys
from pathlib import Path

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\s*\(")
PORT = re.compile(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", re.M)
HEADER = re.compile(r"^module\s+(\w+)\s*\(([^)]*)\)\s*;(.*?)endmodule", re.M | re.S)
CHAIN = re.compile(r"^chain (\d+) clock (\w+) (scan_in\[\d+\]) (scan_out\[\d+\]) length (\d+)$")
THRESHOLD = re.compile(r"_ASAP7_75t_(?:L|SL)\b")


def read_chains(path):
    chains = []
    claims = [line for line in path.read_text().splitlines() if line.startswith("#")]
    for line in path.read_text().splitlines():
        if not line.strip() or line.startswith("#"):
            continue
        words = line.split()
        match = CHAIN.match(line)
        if match:
            chains.append({"index": int(match.group(1)), "clock": match.group(2), "length": int(match.group(5)),
                           "cells": []})
        elif chains and len(words) == 1:
            chains[-1]["cells"].append(words[0])
        else:
            sys.exit(f"{path}: unread line '{line}'")
    for chain in chains:
        if len(chain["cells"]) != chain["length"]:
            sys.exit(f"{path}: chain {chain['index']} lists {len(chain['cells'])} cells, not {chain['length']}")
    return chains, claims


def read_outputs(model_files):
    outputs = {}
    for path in model_files:
        for name, _, body in HEADER.findall(Path(path).read_text()):
            pins = re.findall(r"^\s*output\s+([\w,\s]+);", body, re.M)
            outputs[name] = [pin.strip() for group in pins for pin in group.split(",")]
    return outputs


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, type=Path)
    parser.add_argument("--chains", required=True, type=Path)
    parser.add_argument("--models", nargs="+", required=True)
    parser.add_argument("--pattern", type=int, default=64)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--out", required=True, type=Path)
    arguments = parser.parse_args()
    arguments.out.mkdir(parents=True, exist_ok=True)

    text = arguments.netlist.read_text()
    top = re.search(r"^module\s+(\w+)", text, re.M).group(1)
    module = text[:text.index("endmodule")]
    ports = [(direction, name, int(high) + 1 if high else 0) for direction, high, _, name in PORT.findall(module)]
    masters = {}
    for master, name, _ in INSTANCE.findall(module):
        masters[name.lstrip("\\")] = master
    outputs = read_outputs(arguments.models)

    # every element must be a scan flip-flop whose model shows which output it drives the next scan input from
    chains, claims = read_chains(arguments.chains)
    if len(chains) != 9:
        sys.exit(f"{arguments.chains}: {len(chains)} chains, not 9")
    for chain in chains:
        chain["inverts"] = []
        for cell in chain["cells"]:
            if cell not in masters:
                sys.exit(f"chain {chain['index']}: {cell} is not in {arguments.netlist}")
            model = THRESHOLD.sub("_ASAP7_75t_R", masters[cell])
            if model not in outputs:
                sys.exit(f"chain {chain['index']}: {cell} is a {masters[cell]}, which has no model")
            pins = outputs[model]
            if pins == ["QN"]:
                chain["inverts"].append(1)
            elif pins == ["Q"]:
                chain["inverts"].append(0)
            else:
                sys.exit(f"chain {chain['index']}: {cell} is a {masters[cell]} with outputs {pins}")
    inverting = sum(sum(chain["inverts"]) for chain in chains)
    total = sum(chain["length"] for chain in chains)
    print(f"scan: {total} elements in {len(chains)} chains, {inverting} of them inverting")
    for claim in claims:
        print(f"scan: chain file says '{claim.lstrip('# ')}'")

    (arguments.out / "netlist.v").write_text(THRESHOLD.sub("_ASAP7_75t_R", text))

    # one random stream a chain, as long as the longest chain and the pattern together
    cycles = max(chain["length"] for chain in chains) + arguments.pattern
    generator = random.Random(arguments.seed)
    streams = [[generator.randint(0, 1) for _ in range(cycles)] for _ in chains]

    # the bits left in each chain are chosen so that neighbouring elements end up holding opposite values
    # Random bits there let two swapped neighbours go unseen whenever they hold the same value, and an
    # alternating stream does the same through the inverting elements.
    for chain, stream in zip(chains, streams):
        parity = 0
        for position, inverts in enumerate(chain["inverts"], start=1):
            parity ^= inverts
            stream[cycles - position] = (position % 2) ^ parity

    lines = ["`timescale 1ns/1ps", "", "module scan_shift_tb;", "", "  logic clk = 1'b0;", "  logic ring_clk = 1'b0;",
             "  logic [8:0] scan_in = '0;", "  wire [8:0] scan_out;", "  int errors = 0;", ""]
    lines.append("  // shift mode, functional inputs held low")
    connections = []
    for direction, name, width in ports:
        if name in ("clk", "ring_clk", "scan_in", "scan_out"):
            connections.append(f".{name}({name})")
        elif direction == "output":
            connections.append(f".{name}()")
        elif name in ("scan_en", "rst_n", "ring_rst_n"):
            connections.append(f".{name}(1'b1)")
        else:
            connections.append(f".{name}('0)")
    lines.append(f"  {top} dut (")
    lines.append(",\n".join(f"    {connection}" for connection in connections))
    lines.append("  );")
    lines.append("")
    for chain, stream in zip(chains, streams):
        bits = "".join(map(str, stream))
        lines.append(f"  localparam bit [0:{cycles - 1}] STREAM_{chain['index']} = {cycles}'b{bits};")
    lines.append("")
    lines.append("  task automatic compare_output(int chain, int edge_count, logic seen, logic wanted);")
    lines.append("    if (seen !== wanted) begin")
    lines.append("      errors++;")
    lines.append("      if (errors <= 20)")
    lines.append("        $display(\"scan_out[%0d] after edge %0d is %b, expected %b\", chain, edge_count, seen, wanted);")
    lines.append("    end")
    lines.append("  endtask")
    lines.append("")
    lines.append("  task automatic compare_element(int chain, int position, string element_name, logic seen, logic wanted);")
    lines.append("    if (seen !== wanted) begin")
    lines.append("      errors++;")
    lines.append("      if (errors <= 20)")
    lines.append("        $display(\"chain %0d element %0d (%s) holds %b at its output, expected %b\", chain, position, element_name, seen, wanted);")
    lines.append("    end")
    lines.append("  endtask")
    lines.append("")
    # each clock runs alone at its own rate, so that a chain on the other clock falls out of step
    half_periods = {"clk": 5, "ring_clk": 10}
    clocks = sorted({chain["clock"] for chain in chains})
    if set(clocks) - set(half_periods):
        sys.exit(f"{arguments.chains}: clocks {', '.join(clocks)}, not clk and ring_clk")
    lines.append("  initial begin")
    for chain in chains:
        lines.append(f"    scan_in[{chain['index']}] = STREAM_{chain['index']}[0];")
    lines.append("    fork")
    for clock in clocks:
        lines.append(f"      for (int edge_count = 1; edge_count <= {cycles}; edge_count++) begin")
        lines.append(f"        #{half_periods[clock]} {clock} = 1'b1;")
        lines.append(f"        #{half_periods[clock]} {clock} = 1'b0;")
        for chain in chains:
            if chain["clock"] != clock:
                continue
            index, length, parity = chain["index"], chain["length"], sum(chain["inverts"]) % 2
            lines.append(f"        if (edge_count >= {length})")
            lines.append(f"          compare_output({index}, edge_count, scan_out[{index}], "
                         f"STREAM_{index}[edge_count - {length}] ^ 1'b{parity});")
            lines.append(f"        if (edge_count < {cycles})")
            lines.append(f"          scan_in[{index}] = STREAM_{index}[edge_count];")
        lines.append("      end")
    lines.append("    join")
    lines.append("")
    lines.append("    // after the last edge element k of a chain holds bit T - k of its stream")
    for chain, stream in zip(chains, streams):
        parity = 0
        pin = {1: "QN", 0: "Q"}
        for position, (cell, inverts) in enumerate(zip(chain["cells"], chain["inverts"]), start=1):
            parity ^= inverts
            wanted = stream[cycles - position] ^ parity
            lines.append(f"    compare_element({chain['index']}, {position}, \"{cell}\", "
                         f"dut.\\{cell} .{pin[inverts]}, 1'b{wanted});")
    lines.append("")
    lines.append(f"    $display(\"scan: {len(chains)} chains, {total} elements, {cycles} shift cycles, %0d mismatches\", errors);")
    lines.append("    if (errors == 0)")
    lines.append("      $display(\"SCAN PASS\");")
    lines.append("    else")
    lines.append("      $error(\"SCAN FAIL\");")
    lines.append("    $finish;")
    lines.append("  end")
    lines.append("")
    lines.append("endmodule")
    (arguments.out / "scan_shift_tb.sv").write_text("\n".join(lines) + "\n")
    print(f"scan: testbench with {cycles} shift cycles in {arguments.out}")


if __name__ == "__main__":
    main()
