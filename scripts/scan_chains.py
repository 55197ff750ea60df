#!/usr/bin/env python3
# ============================================================================
# scan_chains.py : scan description to testbench include
# ============================================================================
"""Write the chain table and flop state references of a scan description.

The include gives the scan shift testbench each chain's group, ports and
length, and wires that read the state of every chain flop by its instance
name in the netlist, from scan-in to scan-out.
"""

import argparse
import re
import sys

HEADER = re.compile(r"^chain (\d+) group (\d+) scan_in (\S+) scan_out (\S+) length (\d+)$")
FLOP = re.compile(r"^  (\S+)$")
PORT = re.compile(r"^(tx_data|rx_data)\[(\d+)\]$")


def read_description(path):
    chains = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if not line or line.startswith("#"):
                continue
            header = HEADER.match(line)
            flop = FLOP.match(line)
            if header:
                chain, group, scan_in, scan_out, length = header.groups()
                chains.append({"chain": int(chain), "group": int(group), "in": scan_in,
                               "out": scan_out, "length": int(length), "flops": []})
            elif flop and chains:
                chains[-1]["flops"].append(flop.group(1))
            else:
                sys.exit(f"scan_chains: {path}:{number}: unparsed line: {line}")
    return chains


def port_bit(port, bus):
    match = PORT.match(port)
    if not match or match.group(1) != bus:
        sys.exit(f"scan_chains: scan port {port} is not a bit of {bus}")
    return int(match.group(2))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--chains", required=True, help="scan description")
    parser.add_argument("--netlist", required=True, help="netlist whose instances hold the chains")
    parser.add_argument("--instance", default="dut", help="netlist instance in the testbench")
    parser.add_argument("--output", required=True)
    options = parser.parse_args()

    chains = read_description(options.chains)
    if not chains:
        sys.exit("scan_chains: no chains in the description")
    if [entry["chain"] for entry in chains] != list(range(len(chains))):
        sys.exit("scan_chains: chains are not numbered 0 upwards")

    with open(options.netlist) as handle:
        instances = set(re.findall(r"^\s*sg13g2_s\w+\s+\\?(\S+)\s*\(", handle.read(), flags=re.M))
    seen = set()
    for entry in chains:
        if len(entry["flops"]) != entry["length"]:
            sys.exit(f"scan_chains: chain {entry['chain']} lists {len(entry['flops'])} flops, not {entry['length']}")
        for name in entry["flops"]:
            if name not in instances:
                sys.exit(f"scan_chains: chain {entry['chain']}: no scan flop {name} in the netlist")
            if name in seen:
                sys.exit(f"scan_chains: {name} is in two chains")
            seen.add(name)

    count = len(chains)
    longest = max(entry["length"] for entry in chains)
    def table(key):
        return ", ".join(str(entry[key]) for entry in chains)

    lines = [
        f"// Written by scripts/scan_chains.py from {options.chains}",
        f"localparam int CHAIN_COUNT = {count};",
        f"localparam int MAX_LENGTH  = {longest};",
        f"localparam int CHAIN_LENGTH [CHAIN_COUNT] = '{{{table('length')}}};",
        f"localparam int CHAIN_GROUP  [CHAIN_COUNT] = '{{{table('group')}}};",
        "localparam int CHAIN_IN     [CHAIN_COUNT] = '{"
        + ", ".join(str(port_bit(entry["in"], "tx_data")) for entry in chains) + "};",
        "localparam int CHAIN_OUT    [CHAIN_COUNT] = '{"
        + ", ".join(str(port_bit(entry["out"], "rx_data")) for entry in chains) + "};",
        "",
    ]
    for entry in chains:
        lines.append(f"wire [MAX_LENGTH-1:0] chain_{entry['chain']}_q;")
        for position, name in enumerate(entry["flops"]):
            lines.append(f"assign chain_{entry['chain']}_q[{position}] = {options.instance}.\\{name} .Q;")
        for position in range(entry["length"], longest):
            lines.append(f"assign chain_{entry['chain']}_q[{position}] = 1'b0;")
    lines.append("")
    lines.append("function automatic logic chain_state(int chain, int position);")
    lines.append("  case (chain)")
    for entry in chains:
        lines.append(f"    {entry['chain']}: return chain_{entry['chain']}_q[position];")
    lines.append("    default: return 1'bx;")
    lines.append("  endcase")
    lines.append("endfunction")

    with open(options.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"scan_chains: {count} chains, {len(seen)} flops, longest {longest}, in {options.output}")


if __name__ == "__main__":
    main()
