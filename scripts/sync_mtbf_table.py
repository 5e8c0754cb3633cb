#!/usr/bin/env python3
# Synchronizer MTBF table

import math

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


def resolution(clock, stages, uncertainty=False):
    spec = CLOCKS[clock]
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
    print(f"tau {TAU * 1e12:.1f} ps, T_w {WINDOW:.2e} s, t_cq {CLOCK_TO_Q * 1e9:.2f} ns, "
          f"setup {SETUP * 1e9:.2f} ns, wire {WIRE * 1e9:.2f} ns")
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
        f_clock = 1.0 / CLOCKS[clock]["period"]
        bit = mtbf(resolution(clock, 2), f_clock, bound)
        every = bit - math.log(bits)
        with_unc = mtbf(resolution(clock, 2, True), f_clock, bound) - math.log(bits)
        three = mtbf(resolution(clock, 3), f_clock, bound) - math.log(bits)
        typical_text = "-"
        if typical > 0:
            typical_all = mtbf(resolution(clock, 2), f_clock, typical) - math.log(bits)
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

    # Find the tau at which the whole block falls to 1,000 years at the bound
    for target in (1e3, 1e6):
        low, high = TAU, 10 * TAU
        for _ in range(100):
            middle = (low + high) / 2
            rate = sum(bits * math.exp(-mtbf(resolution(clock, 2), 1 / CLOCKS[clock]["period"],
                                               bound, tau=middle))
                       for _, clock, bits, _, bound in CROSSINGS)
            if rate * target > 1:
                high = middle
            else:
                low = middle
        print(f"block MTBF falls to {target:.0e} years at tau {low * 1e12:.1f} ps "
              f"({low / TAU:.2f} x the fitted value)")


if __name__ == "__main__":
    main()
