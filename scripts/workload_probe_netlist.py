#!/usr/bin/env python3
# Buffer occupancy probe on a netlist

import argparse
import re
import sys

# Each register bit may carry one of several names after synthesis
REGISTERS = {
    "write_gray": [["u_lane_buffer%d.write_gray_q" % n] for n in (3, 2, 1, 0)],
    "read_freed": [["u_lane_buffer%d.read_gray_q" % n] for n in (3, 2, 1, 0)],
    "read_gray": [["u_lane_buffer%d.u_read_sync.stage2_q" % n, "u_lane_buffer%d.u_read_sync.q" % n,
                   "u_lane_buffer%d.read_gray_lane" % n] for n in (3, 2, 1, 0)],
    "ring_slots": [["u_slot_accumulate.slots_used_q"]],
}
WIDTH = 5
INSTANCE = re.compile(r"^\s*(sg13g2_\w+)\s+\\(\S+)\s+\(")
OUTPUT = re.compile(r"\.Q\(")


def flop_instances(netlist):
    # Map each flop's register bit to its instance name
    found = {}
    with open(netlist) as handle:
        for line in handle:
            match = INSTANCE.match(line)
            if not match or "df" not in match.group(1):
                continue
            name = match.group(2)
            if not OUTPUT.search(line):
                continue
            found[name.split("$")[0]] = name
    return found


def main():
    parser = argparse.ArgumentParser(description="Write the bind file of the occupancy probe for a netlist.")
    parser.add_argument("netlist")
    parser.add_argument("output")
    arguments = parser.parse_args()

    flops = flop_instances(arguments.netlist)
    print("%d flops with a Q pin in %s" % (len(flops), arguments.netlist))

    # Connect each probe input to the Q pins of its register bits
    missing = []
    connections = []
    for port, registers in REGISTERS.items():
        bits = []
        for names in registers:
            for bit in reversed(range(WIDTH)):
                keys = ["%s[%d]" % (name, bit) for name in names]
                found = [key for key in keys if key in flops]
                if not found:
                    missing.append(" or ".join(keys))
                    continue
                bits.append("\\%s .Q" % flops[found[0]])
        connections.append((port, bits))
    if missing:
        for key in missing:
            print("ERROR no flop for %s in the netlist" % key)
        sys.exit(1)

    with open(arguments.output, "w") as handle:
        handle.write("// Buffer occupancy probe on %s, written by scripts/workload_probe_netlist.py\n\n" % arguments.netlist)
        handle.write("bind dmap workload_probe u_workload_probe (\n")
        handle.write("    .core_clk    (core_clk),\n")
        handle.write("    .core_rst_n  (core_rst_n),\n")
        handle.write("    .lane_clk    ({lane_clk3, lane_clk2, lane_clk1, lane_clk0}),\n")
        handle.write("    .lane_rst_n  ({lane_rst_n3, lane_rst_n2, lane_rst_n1, lane_rst_n0}),\n")
        handle.write("    .lane_valid  ({lane_valid3, lane_valid2, lane_valid1, lane_valid0}),\n")
        for index, (port, bits) in enumerate(connections):
            separator = "," if index + 1 < len(connections) else ""
            handle.write("    .%-11s ({%s})%s\n" % (port, ", ".join(bits), separator))
        handle.write(");\n")
    print("probe connected to %d register bits, written to %s" % (sum(len(bits) for _, bits in connections),
                                                                  arguments.output))


if __name__ == "__main__":
    main()
