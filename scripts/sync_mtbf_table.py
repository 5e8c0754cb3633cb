#!/usr/bin/env python3
# Synchronizer MTBF table

import argparse
import math
import re
import sys

YEAR = 365.25 * 24 * 3600

# Slow corner fit, worst of both data edges and both tolerance settings, rounded up
TAU = 108e-12
WINDOW = 3.0e-11

# Slow corner allowances
CLOCK_TO_Q = 0.40e-9
SETUP = 0.35e-9
WIRE = 0.10e-9

CLOCKS = {
    "core_clk": {"period": 7.272e-9, "skew": 0.49e-9, "uncertainty": 0.22e-9},
    "lane_clk": {"period": 15.995e-9, "skew": 0.16e-9, "uncertainty": 0.48e-9},
    "reg_clk": {"period": 40.0e-9, "skew": 0.50e-9, "uncertainty": 1.2e-9},
}

# name, destination clock, bits in the block, typical and bound data rate per bit
CROSSINGS = [
    ("a write pointer", "core_clk", 4 * 5, 30e6, 62.5e6),
    ("b drop counter", "core_clk", 4 * 4, 0.0, 62.5e6),
    ("c read pointer", "lane_clk", 4 * 5, 30e6, 137.5e6),
    ("d request", "core_clk", 1, 1e6, 25e6),
    ("d acknowledge", "reg_clk", 1, 1e6, 25e6),
]

# Synchronizer instances of each crossing in the layout
INSTANCES = {
    "a write pointer": r"u_lane_buffer[0-3]\.u_write_sync",
    "b drop counter": r"u_lane_buffer[0-3]\.u_drop_sync",
    "c read pointer": r"u_lane_buffer[0-3]\.u_read_sync",
    "d request": r"u_reg_port\.u_req_sync",
    "d acknowledge": r"u_reg_port\.u_ack_sync",
}


def fail(message):
    sys.exit(f"error: {message}")


def read_measured(path):
    header = {}
    synchronizers = []
    try:
        with open(path) as source:
            lines = source.read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    for number, line in enumerate(lines, 1):
        words = line.split()
        if not words:
            continue
        if words[0] in ("corner", "layout", "verdict") and len(words) >= 2:
            header[words[0]] = " ".join(words[1:])
            continue
        if words[0] == "synchronizer" and len(words) == 5:
            try:
                synchronizers.append((words[1], words[2], int(words[3]), float(words[4]) * 1e-9))
                continue
            except ValueError:
                pass
        fail(f"{path}:{number}: cannot read '{line}'")
    for key in ("corner", "layout", "verdict"):
        if key not in header:
            fail(f"{path}: no {key} line")
    if header["corner"] != "slow":
        fail(f"{path}: measured at the {header['corner']} corner, the table needs the slow corner")
    return header, synchronizers


# Take the worst measured resolution time of each crossing
def measured_resolution(path):
    header, synchronizers = read_measured(path)
    per_crossing = {}
    for name, clock, bits, _, _ in CROSSINGS:
        found = [entry for entry in synchronizers if re.fullmatch(INSTANCES[name], entry[0])]
        if not found:
            fail(f"{path}: no synchronizer of the {name} crossing")
        for instance, measured_clock, _, _ in found:
            if not re.fullmatch(clock + r"\d*", measured_clock):
                fail(f"{path}: {instance} is clocked by {measured_clock}, expected {clock}")
        measured_bits = sum(entry[2] for entry in found)
        if measured_bits != bits:
            fail(f"{path}: the {name} crossing has {measured_bits} bits, expected {bits}")
        worst = min(found, key=lambda entry: entry[3])
        per_crossing[name] = (worst[3], worst[0])
    listed = [entry for entry in synchronizers
              if not any(re.fullmatch(pattern, entry[0]) for pattern in INSTANCES.values())]
    return header, per_crossing, listed


def resolution(clock, stages, uncertainty=False, per_stage=None):
    spec = CLOCKS[clock]
    if per_stage is None:
        per_stage = spec["period"] - CLOCK_TO_Q - SETUP - spec["skew"] - WIRE
    if uncertainty:
        per_stage -= spec["uncertainty"]
    return per_stage * (stages - 1)


def mtbf(t_r, f_clock, f_data, tau=TAU, window=WINDOW):
    # Work in logarithms, since the exponent runs past a double's range
    return t_r / tau - math.log(window * f_clock * f_data) - math.log(YEAR)


def log10_years(ln_value):
    return ln_value / math.log(10)


def main():
    parser = argparse.ArgumentParser(description="Synchronizer MTBF table at the slow corner")
    parser.add_argument("--measured", metavar="FILE",
                        help="resolution times measured by the Gray bus report at the slow corner "
                             "(sync_resolution_slow.txt) instead of the fixed allowances")
    arguments = parser.parse_args()

    # Choose the resolution time of each crossing
    stage = {name: None for name, *_ in CROSSINGS}
    if arguments.measured:
        header, measured, listed = measured_resolution(arguments.measured)
        stage = {name: measured[name][0] for name in stage}
    print(f"tau {TAU * 1e12:.1f} ps, T_w {WINDOW:.2e} s")
    if arguments.measured:
        print(f"Resolution times measured on {header['layout']} at the slow corner, from {arguments.measured} "
              f"(synchronizer check {header['verdict']}), a third stage taken to add the same time again")
        for name, clock, *_ in CROSSINGS:
            t_r, instance = measured[name]
            period = CLOCKS[clock]["period"]
            print(f"{name}: t_r {t_r * 1e9:.3f} ns at {instance} ({t_r / period * 100:.1f} % of the period, "
                  f"{t_r / TAU:.1f} tau), with SDC uncertainty {resolution(clock, 2, True, t_r) * 1e9:.3f} ns")
        if listed:
            worst = min(listed, key=lambda entry: entry[3])
            print(f"{len(listed)} flush and reset synchronizers, not in the table: worst t_r "
                  f"{worst[3] * 1e9:.3f} ns at {worst[0]} ({worst[1]})")
    else:
        print(f"Resolution times from fixed allowances: t_cq {CLOCK_TO_Q * 1e9:.2f} ns, "
              f"setup {SETUP * 1e9:.2f} ns, wire {WIRE * 1e9:.2f} ns and the clock skew")
        for clock, spec in CLOCKS.items():
            t_r = resolution(clock, 2)
            print(f"{clock}: period {spec['period'] * 1e9:.3f} ns, t_r {t_r * 1e9:.3f} ns "
                  f"({t_r / spec['period'] * 100:.1f} % of the period, {t_r / TAU:.1f} tau), "
                  f"with SDC uncertainty {resolution(clock, 2, True) * 1e9:.3f} ns")

    print()
    print("log10(MTBF in years) per bit and for all bits of the crossing, at the data bound")
    print(f"{'crossing':16} {'clock':9} {'bits':>4} {'f_data':>8} "
          f"{'2 st bit':>9} {'2 st all':>9} {'2 st unc':>9} {'3 st all':>9} {'2 st typ':>9}")
    block = {"two": 0.0, "two_unc": 0.0, "three": 0.0, "typical": 0.0}
    for name, clock, bits, typical, bound in CROSSINGS:
        per_stage = stage[name]
        f_clock = 1.0 / CLOCKS[clock]["period"]
        bit = mtbf(resolution(clock, 2, per_stage=per_stage), f_clock, bound)
        every = bit - math.log(bits)
        with_unc = mtbf(resolution(clock, 2, True, per_stage), f_clock, bound) - math.log(bits)
        three = mtbf(resolution(clock, 3, per_stage=per_stage), f_clock, bound) - math.log(bits)
        typical_text = "-"
        if typical > 0:
            typical_all = mtbf(resolution(clock, 2, per_stage=per_stage), f_clock, typical) - math.log(bits)
            typical_text = f"{log10_years(typical_all):9.1f}"
            block["typical"] += math.exp(-typical_all)
        block["two"] += math.exp(-every)
        block["two_unc"] += math.exp(-with_unc)
        block["three"] += math.exp(-three)
        print(f"{name:16} {clock:9} {bits:4d} {bound / 1e6:6.1f}M "
              f"{log10_years(bit):9.1f} {log10_years(every):9.1f} {log10_years(with_unc):9.1f} "
              f"{log10_years(three):9.1f} {typical_text:>9}")

    print()
    for key, rate in block.items():
        print(f"block, {key}: MTBF 10^{log10_years(-math.log(rate)):.2f} years")

    # Find the tau at which the whole block falls to 1,000 and 10^6 years at the bound
    def block_rate(tau):
        return sum(bits * math.exp(-mtbf(resolution(clock, 2, per_stage=stage[name]),
                                         1 / CLOCKS[clock]["period"], bound, tau=tau))
                   for name, clock, bits, _, bound in CROSSINGS)

    for target in (1e3, 1e6):
        if block_rate(TAU) * target > 1:
            print(f"block MTBF is below {target:.0e} years at the fitted tau")
            continue
        low, high = TAU, 10 * TAU
        for _ in range(100):
            middle = (low + high) / 2
            if block_rate(middle) * target > 1:
                high = middle
            else:
                low = middle
        print(f"block MTBF falls to {target:.0e} years at tau {low * 1e12:.1f} ps "
              f"({low / TAU:.2f} x the fitted value)")

    # Judge the layout against the plan's 10^6 years for the whole block
    if arguments.measured:
        years = log10_years(-math.log(block["two"]))
        if years < 6:
            print(f"SYNC MTBF FAIL: the block reaches 10^{years:.2f} years, under 10^6")
            sys.exit(1)
        print(f"SYNC MTBF PASS: the block reaches 10^{years:.2f} years, at least 10^6")


if __name__ == "__main__":
    main()
