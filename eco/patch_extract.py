#!/usr/bin/env python3
# Functional patch extraction

import argparse
import json
import os
import re
import subprocess
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from netlist import BUFFER, FLOP, Cones, Netlist, read_directions  # noqa: E402


def sanitize(key):
    return "k_" + re.sub(r"[^A-Za-z0-9_]", lambda match: f"_{ord(match.group(0)):02x}", key)


def write_cut(path, module, cones, keys, inputs, prefix, cuts):
    """Write the cones of some endpoints as a combinational module over named leaves and cut points."""
    netlist = cones.netlist
    cells = set()
    for key in keys:
        cells.update(cones.cone(cones.endpoint_net(key), lambda net: net in cuts))
    names = {}

    def net_name(net):
        source = netlist.through_buffers(net)
        if source in cuts:
            return cuts[source]
        if source in cones.leaf:
            leaf = cones.leaf[source]
            return "1'b0" if leaf == "T0" else "1'b1" if leaf == "T1" else sanitize(leaf)
        if source not in names:
            names[source] = f"{prefix}{len(names)}"
        return names[source]

    body = []
    for cell_name in sorted(cells):
        cell, pins = netlist.instances[cell_name]
        connections = ", ".join(f".{pin}({net_name(net)})" for pin, net in sorted(pins.items()))
        body.append(f"  {cell} {prefix}c{len(body)} ({connections});")
    ports = [sanitize(leaf) for leaf in inputs] + [sanitize(key) for key in keys]
    with open(path, "w") as handle:
        handle.write(f"module {module} ({', '.join(ports)});\n")
        for leaf in inputs:
            handle.write(f"  input {sanitize(leaf)};\n")
        for key in keys:
            handle.write(f"  output {sanitize(key)};\n")
        for name in sorted(names.values()):
            handle.write(f"  wire {name};\n")
        handle.write("\n".join(body) + "\n")
        for key in keys:
            handle.write(f"  assign {sanitize(key)} = {net_name(cones.endpoint_net(key))};\n")
        handle.write("endmodule\n")
    return len(cells)


def leaves_of(cones, keys, cuts):
    found = set()
    for key in keys:
        net = cones.endpoint_net(key)
        stack = [net]
        seen = set()
        while stack:
            current = cones.netlist.through_buffers(stack.pop())
            if current in seen:
                continue
            seen.add(current)
            if current in cuts:
                found.add(cuts[current])
                continue
            if current in cones.leaf:
                if cones.leaf[current] not in ("T0", "T1"):
                    found.add(cones.leaf[current])
                continue
            driver = cones.netlist.driver.get(current)
            if driver is None:
                continue
            cell, pins = cones.netlist.instances[driver[0]]
            for pin, pin_net in pins.items():
                if cones.netlist.directions[cell].get(pin) == "input":
                    stack.append(pin_net)
    return found


def prove_part(work, base, new, keys, liberty, base_cuts, new_cuts):
    """Write one proof of some endpoints and start it; return the running process."""
    os.makedirs(work, exist_ok=True)
    inputs = sorted(leaves_of(base, keys, base_cuts) | leaves_of(new, keys, new_cuts))
    write_cut(f"{work}/gold.v", "gold", base, keys, inputs, "g", base_cuts)
    write_cut(f"{work}/gate.v", "gate", new, keys, inputs, "h", new_cuts)
    script = f"""read_liberty -ignore_miss_func -lib {liberty}
read_liberty -ignore_miss_func {liberty}
read_verilog {work}/gold.v
read_verilog {work}/gate.v
hierarchy -check
flatten
opt_clean
equiv_make gold gate equiv
hierarchy -top equiv
equiv_simple
equiv_status
"""
    with open(f"{work}/prove.ys", "w") as handle:
        handle.write(script)
    return subprocess.Popen(["yosys", "-q", "-l", f"{work}/prove.log", "-s", f"{work}/prove.ys"],
                            stdout=subprocess.DEVNULL, stderr=subprocess.PIPE, text=True)


def prove(work, base, new, keys, liberty, base_cuts, new_cuts, jobs):
    """Prove each endpoint's function equal in both netlists, in parts side by side; return the keys that differ."""
    keys = sorted(keys)
    parts = min(jobs, max(1, len(keys) // 50))
    size = (len(keys) + parts - 1) // parts
    start = time.time()
    running = []
    for part in range(parts):
        chunk = keys[part * size:(part + 1) * size]
        running.append((f"{work}/part{part}", chunk, prove_part(f"{work}/part{part}", base, new, chunk, liberty,
                                                                  base_cuts, new_cuts)))
    unproven = set()
    for folder, chunk, process in running:
        error = process.communicate()[1]
        with open(f"{folder}/prove.log") as handle:
            log = handle.read()
        if process.returncode != 0 or not re.search(r"Found \d+ \$equiv cells|Equivalence successfully proven", log):
            print(error[-2000:])
            raise SystemExit(f"ERROR the equivalence proof did not run, see {folder}/prove.log")
        names = {sanitize(key): key for key in chunk}
        found = set()
        for match in re.finditer(r"Unproven \$equiv \S+: \\?(\S+) \\?(\S+)", log):
            for side in match.groups():
                name = re.sub(r"_(gold|gate)$", "", side.lstrip("\\"))
                if name in names:
                    found.add(names[name])
        counts = re.search(r"Of those cells (\d+) are proven and (\d+) are unproven", log)
        if counts and int(counts.group(2)) != len(found):
            raise SystemExit(f"ERROR {counts.group(2)} unproven cells, {len(found)} endpoints named in {folder}/prove.log")
        unproven |= found
    print(f"Proof: {len(keys)} endpoints in {parts} parts, {len(keys) - len(unproven)} proven, "
          f"{len(unproven)} unproven, {time.time() - start:.0f} s")
    return unproven


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("base")
    parser.add_argument("new")
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--macro-liberty", action="append", default=[])
    parser.add_argument("--changed", help="endpoints taken as changed without a proof, one a line")
    parser.add_argument("--final", required=True, help="final netlist of the base, whose net names can be reused")
    parser.add_argument("--jobs", type=int, default=8)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    os.makedirs(arguments.out, exist_ok=True)

    # Read both netlists
    directions = read_directions([arguments.liberty] + arguments.macro_liberty)
    start = time.time()
    base = Cones(Netlist(arguments.base, directions))
    new = Cones(Netlist(arguments.new, directions))
    print(f"Read {arguments.base}: {len(base.netlist.instances)} instances, {len(base.registers)} registers")
    print(f"Read {arguments.new}: {len(new.netlist.instances)} instances, {len(new.registers)} registers")
    print(f"Parsed in {time.time() - start:.0f} s")

    # Sort the endpoints
    added = sorted(key for key in new.endpoints if key not in base.endpoints)
    removed = sorted(key for key in base.endpoints if key not in new.endpoints)
    common = [key for key in new.endpoints if key in base.endpoints]
    print(f"Endpoints: {len(common)} in both, {len(added)} new, {len(removed)} only in the base")
    for key in removed:
        print(f"ERROR endpoint {key} is gone from the new netlist")
    if removed:
        return 1

    # Compare the cones by structure, then prove the rest
    differ = [key for key in common if base.net_hash(base.endpoint_net(key)) != new.net_hash(new.endpoint_net(key))]
    print(f"Structure: {len(common) - len(differ)} endpoints equal, {len(differ)} to prove")
    # Cut both sides at the nets that have the same structure, then prove what is left on whole cones
    # A cut can only hide an equality, never a difference, so the second proof settles the rest.
    changed = set()
    if differ:
        base_hashes = {}
        for net in base.netlist.driver:
            if base.netlist.through_buffers(net) == net and net not in base.leaf:
                base_hashes.setdefault(base.net_hash(net), net)
        new_cuts = {}
        base_cuts = {}
        for key in differ:
            for cell in new.cone(new.endpoint_net(key)):
                cell_type, pins = new.netlist.instances[cell]
                for pin, net in pins.items():
                    if directions[cell_type].get(pin) != "output" or BUFFER.match(cell_type):
                        continue
                    value = new.net_hash(net)
                    if value in base_hashes:
                        new_cuts[net] = f"s_{value[:16]}"
                        base_cuts[base_hashes[value]] = f"s_{value[:16]}"
        print(f"Cut points: {len(new_cuts)}")
        suspects = prove(f"{arguments.out}/proof_cut", base, new, differ, arguments.liberty, base_cuts, new_cuts,
                         arguments.jobs)
        if suspects:
            changed = prove(f"{arguments.out}/proof_whole", base, new, sorted(suspects), arguments.liberty, {}, {},
                            arguments.jobs)
    if arguments.changed:
        with open(arguments.changed) as handle:
            listed = {line.split("#")[0].strip() for line in handle} - {""}
        for key in sorted(listed - changed):
            print(f"ERROR endpoint {key} is listed as changed, but the proof finds it equal")
        for key in sorted(changed - listed):
            print(f"ERROR endpoint {key} changed, but it is not in the list")
        if listed != changed:
            return 1
    for key in sorted(changed):
        print(f"Changed: {key}")
    for key in added:
        print(f"New: {key}")

    # Map the new netlist's nets that the base already has, by structure
    # Only names that the base's final netlist still carries can be reused, since buffer removal and
    # repair renamed some nets after synthesis.
    with open(arguments.final) as handle:
        final_names = set(re.findall(r"\\?([A-Za-z_][^\s,;()]*)", handle.read()))
    base_by_hash = {}
    for net in base.netlist.driver:
        source = base.netlist.through_buffers(net)
        if source != net or source in base.leaf or net not in final_names:
            continue
        base_by_hash.setdefault(base.net_hash(net), net)
    leaf_keys = set(base.leaf.values())

    # Collect the cells to copy: the cones of changed and new endpoints, down to leaves and base nets
    new_registers = sorted({key[2:].rsplit("/", 1)[0] for key in added if key.startswith("R:")})
    targets = [key for key in sorted(changed) + added if not key.endswith("/CLK")]
    reused = {}

    def stop(net):
        value = new.net_hash(net)
        if value in base_by_hash:
            reused[net] = base_by_hash[value]
            return True
        return False

    copy = []
    seen = set()
    for key in targets:
        for cell in new.cone(new.endpoint_net(key), stop):
            if cell not in seen:
                seen.add(cell)
                copy.append(cell)

    # Name the copied cells and nets
    def reference(net):
        source = new.netlist.through_buffers(net)
        if source in new.leaf:
            leaf = new.leaf[source]
            if leaf.startswith("Q:") and leaf[2:] in new_registers:
                return {"register": leaf[2:]}
            if leaf in ("T0", "T1") or leaf in leaf_keys:
                return {"leaf": leaf}
            raise SystemExit(f"ERROR leaf {leaf} of the new netlist has no partner in the base")
        if source in reused:
            return {"base": reused[source]}
        return {"new": f"eco_net_{net_names.setdefault(source, len(net_names))}"}

    net_names = {}
    cells = []
    for number, name in enumerate(copy):
        cell, pins = new.netlist.instances[name]
        connections = {}
        for pin, net in sorted(pins.items()):
            if directions[cell].get(pin) == "output":
                connections[pin] = {"new": f"eco_net_{net_names.setdefault(net, len(net_names))}"}
            else:
                connections[pin] = reference(net)
        cells.append({"name": f"eco_{number}", "master": cell, "source": name, "pins": connections})

    # Describe the new registers and the pins to reconnect
    registers = []
    for key in new_registers:
        instance = new.registers[key]
        cell, pins = new.netlist.instances[instance]
        clock = new.netlist.through_buffers(pins["CLK"])
        registers.append({"name": key, "instance": instance, "master": cell,
                          "clock": new.leaf.get(clock, clock),
                          "clock_peers": sorted([
                              other for other, (other_cell, other_pins) in base.netlist.instances.items()
                              if FLOP.match(other_cell) and base.netlist.through_buffers(other_pins.get("CLK", "")) == clock][:64]),
                          "pins": {pin: reference(pins[pin]) for pin in ("D", "RESET_B") if pin in pins}})
    reconnect = []
    for key in sorted(changed):
        instance, pin = base.endpoints[key]
        if key.endswith("/CLK"):
            raise SystemExit(f"ERROR the clock of {key} changed, which the ECO does not handle")
        reconnect.append({"endpoint": key, "instance": instance, "pin": pin,
                          "net": reference(new.endpoint_net(key))})

    # Count and write the patch
    masters = {}
    for cell in cells:
        masters[cell["master"]] = masters.get(cell["master"], 0) + 1
    patch = {"generator": "eco/patch_extract.py", "base": arguments.base, "new": arguments.new,
             "changed": sorted(changed), "new_endpoints": added, "registers": registers,
             "reconnect": reconnect, "cells": cells, "reused_nets": len(set(reused.values())),
             "masters": masters}
    with open(f"{arguments.out}/patch.json", "w") as handle:
        json.dump(patch, handle, indent=1)
    print(f"Patch: {len(changed)} changed endpoints, {len(registers)} new registers, {len(cells)} cells to copy, "
          f"{len(set(reused.values()))} base nets reused")
    print("Cells by master: " + ", ".join(f"{master} {count}" for master, count in sorted(masters.items())))
    print(f"Wrote {arguments.out}/patch.json")

    # Write the patch for the OpenROAD stage
    def tcl_reference(item):
        kind, value = next(iter(item.items()))
        if kind == "leaf":
            if value in ("T0", "T1"):
                return f"tie {value[1]}"
            kind, name = value.split(":", 1)
            if kind == "Q":
                return f"inst {{{base.registers[name]}}} Q"
            if kind == "P":
                return f"port {{{name}}}"
            instance, pin = name.rsplit("/", 1) if kind == "M" else (name, "GCLK")
            return f"inst {{{instance}}} {pin}"
        return f"{kind} {{{value}}}"

    with open(f"{arguments.out}/patch.tcl", "w") as handle:
        handle.write("# Functional patch, generated by eco/patch_extract.py; do not edit\n")
        handle.write("set eco_registers {\n")
        for register in registers:
            clock = register["clock"]
            clock = f"port {{{clock[2:]}}}" if clock.startswith("P:") else f"gate {{{clock[2:]}}}"
            pins = " ".join(f"{{{pin} {tcl_reference(net)}}}" for pin, net in register["pins"].items())
            handle.write(f"    {{{{{register['name']}}} {{{register['instance']}}} {register['master']} {{{clock}}} {{{pins}}}}}\n")
        handle.write("}\nset eco_cells {\n")
        for cell in cells:
            pins = " ".join(f"{{{pin} {tcl_reference(net)}}}" for pin, net in cell["pins"].items())
            handle.write(f"    {{{cell['name']} {cell['master']} {{{pins}}}}}\n")
        handle.write("}\nset eco_reconnect {\n")
        for item in reconnect:
            handle.write(f"    {{{{{item['instance']}}} {item['pin']} {{{tcl_reference(item['net'])}}}}}\n")
        handle.write("}\n")
    print(f"Wrote {arguments.out}/patch.tcl")
    return 0


if __name__ == "__main__":
    sys.exit(main())
