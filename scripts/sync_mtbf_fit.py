#!/usr/bin/env python3
# Synchronizer flop metastability fit

import argparse
import math
import re
import statistics
import sys

NUMBER = r"([-+0-9.eE]+)"


def fail(message):
    sys.exit(f"error: {message}")


def read_log(path):
    normal = None
    balance = None
    offsets = []
    delays = []
    with open(path) as log:
        for line in log:
            if "failed!" in line or line.startswith("Error") or "timestep too small" in line:
                fail(f"{path}: ngspice reported: {line.strip()}")
            match = re.match(rf"\s*(\w+)\s*=\s*{NUMBER}\s*$", line)
            if not match:
                continue
            name, value = match.group(1), float(match.group(2))
            if name == "tcq_normal":
                normal = value
            elif name == "balance":
                balance = value
            elif name == "offset":
                offsets.append(value)
            elif name == "tcq":
                delays.append(value)
    if normal is None or normal <= 0:
        fail(f"{path}: no normal clock-to-Q")
    if balance is None:
        fail(f"{path}: no balance point, the bisection did not finish")
    if len(offsets) != len(delays) or len(offsets) < 8:
        fail(f"{path}: {len(offsets)} offsets and {len(delays)} delays")
    if min(delays) <= 0:
        fail(f"{path}: a sweep point did not switch")
    return normal, balance, list(zip(offsets, delays))


def line_fit(xs, ys):
    count = len(xs)
    mean_x = sum(xs) / count
    mean_y = sum(ys) / count
    sxx = sum((x - mean_x) ** 2 for x in xs)
    sxy = sum((x - mean_x) * (y - mean_y) for x, y in zip(xs, ys))
    slope = sxy / sxx
    return slope, mean_y - slope * mean_x


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("logs", nargs="+")
    parser.add_argument("--min-extension", type=float, default=500e-12,
                        help="fit only points this far past the normal clock-to-Q, in s")
    args = parser.parse_args()

    for path in args.logs:
        normal, balance, points = read_log(path)
        points.sort(reverse=True)
        print(f"{path}: normal clock-to-Q {normal * 1e12:.1f} ps, "
              f"balance point {balance * 1e12:.2f} ps from the clock edge")

        # Stop at the numerical floor, where a step of t_cq leaves the trend by a quarter
        chosen = []
        steps = []
        floor = None
        for (offset, delay), (last_offset, last_delay) in zip(points[1:], points):
            step = (delay - last_delay) / math.log(last_offset / offset)
            if steps and not 0.75 < step / statistics.median(steps) < 1.25:
                floor = last_offset
                break
            if delay - normal >= args.min_extension:
                if not chosen:
                    chosen.append((last_offset, last_delay))
                chosen.append((offset, delay))
                steps.append(step)
        if len(chosen) < 5:
            fail(f"{path}: only {len(chosen)} usable points past "
                 f"{args.min_extension * 1e12:.0f} ps of extension")
        xs = [math.log(o) for o, _ in chosen]
        ys = [d for _, d in chosen]
        slope, intercept = line_fit(xs, ys)
        tau = -slope
        if tau <= 0:
            fail(f"{path}: clock-to-Q does not grow as the offset shrinks")
        window = math.exp((intercept - normal) / tau)
        worst = max(abs(y - (intercept + slope * x)) for x, y in zip(xs, ys))

        print(f"  fit over {len(chosen)} points, offset {chosen[-1][0]:.1e} to {chosen[0][0]:.1e} s, "
              f"t_cq {ys[0] * 1e12:.1f} to {ys[-1] * 1e12:.1f} ps, worst residual {worst * 1e12:.2f} ps")
        if floor is None:
            print(f"  no numerical floor down to {points[-1][0]:.1e} s")
        else:
            print(f"  numerical floor below {floor:.1e} s, smaller offsets left out")

        # Refit the deepest decade, because the slope still creeps up with depth
        tail = chosen[-5:]
        tail_slope, tail_intercept = line_fit([math.log(o) for o, _ in tail], [d for _, d in tail])
        tail_window = math.exp((tail_intercept - normal) / -tail_slope)
        print(f"  deepest decade ({tail[-1][0]:.1e} to {tail[0][0]:.1e} s): "
              f"tau {-tail_slope * 1e12:.2f} ps, T_w {tail_window:.3e} s")
        print(f"  whole region: tau {tau * 1e12:.2f} ps, T_w {window:.3e} s")
        for offset, delay in points:
            mark = "*" if (offset, delay) in chosen else " "
            print(f"    {mark} {offset:9.3e} s  {delay * 1e12:8.2f} ps")


if __name__ == "__main__":
    main()
