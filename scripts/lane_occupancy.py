#!/usr/bin/env python3
# Lane buffer occupancy model

import argparse
import bisect
import math
import multiprocessing
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "model"))
import dmap_model as model  # noqa: E402

LANES = model.LANES
CAPACITY = 16
CORE_PERIOD_NS = 7.272
CORE_FIRST_EDGE_NS = 1.0 + CORE_PERIOD_NS / 2.0
SCHEDULE_CODES_WITHOUT_LANE_EFFECT = (2, 3, 4)


class ModelError(Exception):
    pass


class Sink:

    def event(self, lane, pixel, time):
        pass

    def marker(self, epoch, time):
        pass


# Read the case and the run

def read_hex(path):
    if not os.path.isfile(path):
        raise ModelError("missing file %s" % path)
    values = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if not text or text.startswith("//"):
                continue
            if not re.fullmatch(r"[0-9a-fA-F]{1,8}", text):
                raise ModelError("%s line %d cannot be read: %r" % (path, number, text[:40]))
            values.append(int(text, 16))
    return values


def case_folder(path):
    if os.path.isfile(os.path.join(path, "workload", "meta.hex")):
        return os.path.join(path, "workload")
    return path


def read_case(path):
    folder = case_folder(path)
    meta = read_hex(os.path.join(folder, "meta.hex"))
    if len(meta) < 17:
        raise ModelError("%s/meta.hex holds %d words, expected 17 or more" % (folder, len(meta)))
    case = {
        "folder": folder,
        "window": meta[6],
        "time_unit_ns": meta[9] / 1.0e6,
        "offsets_ns": [meta[10 + n] / 1.0e3 for n in range(LANES)],
        "lanes": [],
    }
    if case["time_unit_ns"] <= 0.0 or case["window"] <= 0:
        raise ModelError("%s/meta.hex gives time unit %g ns and window %d" % (folder, case["time_unit_ns"],
                                                                               case["window"]))
    for n in range(LANES):
        words = read_hex(os.path.join(folder, "lane%d.hex" % n))
        if len(words) != meta[n]:
            raise ModelError("%s/lane%d.hex holds %d words, meta.hex gives %d" % (folder, n, len(words), meta[n]))
        case["lanes"].append(words)

    # Refuse schedules that move the lane traffic
    schedule = read_hex(os.path.join(folder, "schedule.hex"))
    for index in range(0, len(schedule) - 3, 4):
        code = schedule[index + 1]
        if code and code not in SCHEDULE_CODES_WITHOUT_LANE_EFFECT:
            raise ModelError("%s/schedule.hex has action code %d, which the model does not handle" % (folder, code))
    return case


FIGURES = {
    "held": r"FIGURE lane_buffer_peak%d (\d+)$",
    "demand": r"FIGURE lane_demand_peak%d (\d+)$",
    "offered": r"FIGURE lane_valid_edges%d (\d+)$",
    "first_edge": r"FIGURE lane_first_edge_ns%d ([0-9.]+)$",
    "first_valid": r"FIGURE lane_first_valid_ns%d ([0-9.]+)$",
    "last_valid": r"FIGURE lane_last_valid_ns%d ([0-9.]+)$",
}


def read_run(path):
    if not os.path.isfile(path):
        raise ModelError("missing file %s" % path)
    with open(path, errors="replace") as handle:
        lines = [line.rstrip("\n") for line in handle]
    run = {"path": path}

    # Take the clocks and the traffic start from the bench notes
    start = [re.search(r"^\[([0-9.]+) ns\] \w+: traffic starts at [0-9.]+ ns$", line) for line in lines]
    start = [match for match in start if match]
    if not start:
        raise ModelError("%s has no line 'traffic starts at'" % path)
    run["traffic_start_ns"] = float(start[-1].group(1)) + 100.0
    clocks = [re.search(r"core_clk ([0-9.]+) ns, lane_clk ([0-9.]+)/([0-9.]+)/([0-9.]+)/([0-9.]+) ns$", line)
              for line in lines]
    clocks = [match for match in clocks if match]
    if not clocks:
        raise ModelError("%s has no line with the lane clock periods" % path)
    run["core_period_ns"] = float(clocks[-1].group(1))
    run["periods_ns"] = [float(clocks[-1].group(2 + n)) for n in range(LANES)]

    # Read every FIGURE line and refuse one that does not parse
    figures = {}
    for number, line in enumerate(lines, 1):
        if not line.startswith("FIGURE "):
            continue
        match = re.fullmatch(r"FIGURE (\w+) (-?[0-9.]+)", line)
        if not match:
            raise ModelError("%s line %d is a FIGURE line that cannot be read: %r" % (path, number, line[:60]))
        figures[match.group(1)] = match.group(2)
    for key, pattern in FIGURES.items():
        run[key] = []
        for n in range(LANES):
            name = pattern.split()[1] % n
            if name not in figures:
                raise ModelError("%s lacks the figure %s" % (path, name))
            value = float(figures[name])
            run[key].append(int(value) if key in ("held", "demand", "offered") else value)
    return run


# Rebuild the bench's write times

def write_times(case, run):
    # The driver offers word k on the first lane edge at most one period before
    # its target, so the block takes it on the next edge.
    unit = case["time_unit_ns"]
    origin = case["lanes"][0][0] & (model.TIME_MODULUS - 1)
    lanes = []
    for n in range(LANES):
        period = run["periods_ns"][n]
        phase = run["first_edge"][n]
        offset = case["offsets_ns"][n]
        enabled = run["traffic_start_ns"] - 100.0
        edge_index = math.floor((enabled - phase) / period) + 1
        times = []
        for word in case["lanes"][n]:
            units = ((word & (model.TIME_MODULUS - 1)) - origin) & (model.TIME_MODULUS - 1)
            target = run["traffic_start_ns"] + offset + units * unit
            wanted = math.ceil((target - period - 0.001 - phase) / period - 1.0e-9)
            edge_index = max(edge_index, wanted)
            times.append(phase + (edge_index + 1) * period)
            edge_index += 1
        lanes.append(times)
    return lanes


def check_write_times(times, run):
    for n in range(LANES):
        if len(times[n]) != run["offered"][n]:
            raise ModelError("lane %d: %d words in the case, %d offered in %s" % (n, len(times[n]),
                                                                              run["offered"][n], run["path"]))
        for label, model_ns, run_ns in (("first", times[n][0], run["first_valid"][n]),
                                        ("last", times[n][-1], run["last_valid"][n])):
            if abs(model_ns - run_ns) > 0.002:
                raise ModelError("lane %d: %s write at %.3f ns in the model, %.3f ns in %s" % (
                    n, label, model_ns, run_ns, run["path"]))


# Run the merge

def run_merge(case, times, latency=0, limit=False, heads=0):
    # Return the times at which the words of each lane leave the lane buffer
    merge = model.Merge(Sink(), case["window"])
    arrivals = []
    for n in range(LANES):
        for order, (at, word) in enumerate(zip(times[n], case["lanes"][n])):
            if latency == 0 and not limit:
                seen = at
            else:
                seen = math.floor((at - CORE_FIRST_EDGE_NS) / CORE_PERIOD_NS) + max(latency, 1)
            arrivals.append((seen, n, order, word))
    arrivals.sort()
    seen_at = [[] for _ in range(LANES)]
    for seen, n, _, _ in arrivals:
        seen_at[n].append(seen)

    arrived = [0] * LANES
    leaves = [[] for _ in range(LANES)]

    def note_leaves(at):
        for n in range(LANES):
            while len(leaves[n]) < arrived[n] - len(merge.buffers[n]):
                leaves[n].append(at)

    index = 0
    if not limit:
        while index < len(arrivals):
            at = arrivals[index][0]
            while index < len(arrivals) and arrivals[index][0] == at:
                _, n, _, word = arrivals[index]
                merge.arrive(n, word)
                arrived[n] += 1
                index += 1
            merge.settle()
            note_leaves(at)
        return head_loads(edge_times(seen_at, latency), edge_times(leaves, latency), heads)

    # One step per core edge, skipping edges with nothing to do
    edge = arrivals[0][0]
    while True:
        while index < len(arrivals) and arrivals[index][0] <= edge:
            _, n, _, word = arrivals[index]
            merge.arrive(n, word)
            arrived[n] += 1
            index += 1
        moved = merge._step()
        note_leaves(edge)
        if moved:
            edge += 1
        elif index < len(arrivals):
            edge = arrivals[index][0]
        else:
            break
    return head_loads(edge_times(seen_at, 1), edge_times(leaves, 1), heads)


def edge_times(lanes, latency):
    # Turn core edge numbers into nanoseconds
    if latency == 0:
        return lanes
    return [[CORE_FIRST_EDGE_NS + edge * CORE_PERIOD_NS for edge in times] for times in lanes]


def head_loads(seen_at, leaves, heads):
    # With head entries in the merge a word leaves the lane buffer once it is
    # seen and the word that many places ahead of it has been issued.
    if heads == 0:
        return leaves
    loads = []
    for seen, issued in zip(seen_at, leaves):
        loads.append([max(at, issued[k - heads]) if k >= heads else at for k, at in enumerate(seen)])
    return loads


def lane_peaks(times, leaves, lag=0.0):
    # Count the words held at each write, the arriving one included
    peaks = []
    for n in range(LANES):
        peak = 0
        for k, at in enumerate(times[n]):
            gone = bisect.bisect_left(leaves[n], at - lag)
            peak = max(peak, k - gone + 1)
        peaks.append(peak)
    return peaks


# Tables

def analyse(case_path, log_path, options):
    case = read_case(case_path)
    run = read_run(log_path)
    times = write_times(case, run)
    check_write_times(times, run)
    result = {"run": run, "ideal": lane_peaks(times, run_merge(case, times))}
    if options.analysis:
        result["grid"] = {}
        for heads in options.heads:
            for limit in (False, True):
                for latency in options.latency:
                    leaves = run_merge(case, times, latency, limit, heads)
                    for lag in options.lag:
                        result["grid"][(latency, limit, lag, heads)] = lane_peaks(times, leaves, lag)
    return result


def analyse_job(job):
    try:
        return None, analyse(*job)
    except ModelError as error:
        return str(error), None


def added(demand, ideal):
    # A run shows no demand above 17, the first dropped word
    if demand > CAPACITY:
        return ">=%d" % (demand - ideal)
    return "%d" % (demand - ideal)


def print_lanes(label, result):
    run = result["run"]
    print("%s" % label)
    print("  %4s  %11s  %11s  %13s  %18s" % ("lane", "ideal peak", "design held", "design demand",
                                            "added by the design"))
    for n in range(LANES):
        print("  %4d  %11d  %11d  %13d  %18s" % (n, result["ideal"][n], run["held"][n], run["demand"][n],
                                                 added(run["demand"][n], result["ideal"][n])))


def print_grid(label, result, options):
    print("%s, lane 0 with design effects (lane side's count plus the arriving word)" % label)
    print("  %5s  %7s  %5s  " % ("heads", "latency", "limit") + "  ".join("lag %3g ns" % lag for lag in options.lag))
    for heads in options.heads:
        for limit in (False, True):
            for latency in options.latency:
                cells = ["%10d" % result["grid"][(latency, limit, lag, heads)][0] for lag in options.lag]
                print("  %5d  %7d  %5s  " % (heads, latency, "yes" if limit else "no") + "  ".join(cells))
    print("  measured lane 0 demand peak %d" % result["run"]["demand"][0])


def print_seed_table(results):
    print()
    print("Seed table, lane 0 (ideal peak, design demand peak, added), all lanes ideal/demand")
    print("  %-6s %6s %7s %6s   %s" % ("seed", "ideal", "demand", "added", "lanes 0/1/2/3 ideal, demand"))
    for label, result in results:
        run = result["run"]
        print("  %-6s %6d %7d %6s   %s, %s" % (label, result["ideal"][0], run["demand"][0],
                                               added(run["demand"][0], result["ideal"][0]),
                                               "/".join(str(value) for value in result["ideal"]),
                                               "/".join(str(value) for value in run["demand"])))


def print_grid_table(results, options):
    print()
    print("Predicted lane 0 peak by seed (latency in core cycles, lag in ns, limit = one event per cycle)")
    header = "  %5s %7s %5s %6s  " % ("heads", "latency", "limit", "lag") + " ".join("%4s" % label for label, _ in results)
    print(header + "  %8s %6s" % ("overflow", "equal"))
    measured = [result["run"]["demand"][0] for _, result in results]
    for heads in options.heads:
        for limit in (False, True):
            for latency in options.latency:
                for lag in options.lag:
                    values = [result["grid"][(latency, limit, lag, heads)][0] for _, result in results]

                    # Compare with the run, where a demand above 17 cannot be seen
                    agree = sum(1 for value, real in zip(values, measured)
                                if (value > CAPACITY) == (real > CAPACITY))
                    equal = sum(1 for value, real in zip(values, measured) if min(value, CAPACITY + 1) == real)
                    print("  %5d %7d %5s %6g  " % (heads, latency, "yes" if limit else "no", lag)
                          + " ".join("%4d" % value for value in values) + "  %8d %6d" % (agree, equal))
    print("  %5s %7s %5s %6s  " % ("", "", "", "run") + " ".join("%4d" % value for value in measured))


def sweep_pairs(folder, seeds):
    if not os.path.isdir(folder):
        raise ModelError("missing sweep folder %s" % folder)
    if not seeds:
        seeds = sorted(int(name[1:]) for name in os.listdir(folder) if re.fullmatch(r"s\d+", name))
    if not seeds:
        raise ModelError("no seed folder s<N> in %s" % folder)
    return [("s%d" % seed, os.path.join(folder, "s%d" % seed, "rtl", "cases"),
             os.path.join(folder, "s%d" % seed, "rtl", "run.log")) for seed in seeds]


def main():
    parser = argparse.ArgumentParser(description="Lane buffer occupancy of the long workload under an ideal merge.")
    parser.add_argument("pairs", nargs="*", metavar="CASE LOG",
                        help="case folder and run.log of scripts/workload_long.sh, repeated")
    parser.add_argument("--sweep", metavar="FOLDER", help="seed folder of scripts/workload_seeds.sh")
    parser.add_argument("--seeds", type=int, nargs="*", help="seeds to take from the sweep (default all)")
    parser.add_argument("--analysis", action="store_true", help="add crossing latency, rate limit and count lag")
    parser.add_argument("--latency", type=int, nargs="+", default=[2, 3, 4, 5], help="core cycles")
    parser.add_argument("--lag", type=float, nargs="+", default=[20.0, 30.0, 40.0], help="ns")
    parser.add_argument("--heads", type=int, nargs="+", default=[0],
                        help="words per lane that the merge holds outside the lane buffer")
    parser.add_argument("--jobs", type=int, default=1, help="runs modelled at a time")
    options = parser.parse_args()

    try:
        if len(options.pairs) % 2:
            raise ModelError("give a case folder and a log for every run")
        pairs = [("run%d" % (index // 2 + 1), options.pairs[index], options.pairs[index + 1])
                 for index in range(0, len(options.pairs), 2)]
        if options.sweep:
            pairs += sweep_pairs(options.sweep, options.seeds)
        if not pairs:
            raise ModelError("no run given")

        # Model the runs, several at a time if asked
        for label, case_path, log_path in pairs:
            print("Modelling %s: %s with %s" % (label, case_folder(case_path), log_path), flush=True)
        jobs = [(case_path, log_path, options) for _, case_path, log_path in pairs]
        if options.jobs > 1 and len(jobs) > 1:
            with multiprocessing.Pool(min(options.jobs, len(jobs))) as pool:
                outcomes = pool.map(analyse_job, jobs)
        else:
            outcomes = [analyse_job(job) for job in jobs]
        print()

        results = []
        for (label, _, _), (error, result) in zip(pairs, outcomes):
            if error:
                raise ModelError(error)
            print_lanes(label, result)
            if options.analysis:
                print_grid(label, result, options)
            print(flush=True)
            results.append((label, result))
        if len(results) > 1:
            print_seed_table(results)
            if options.analysis:
                print_grid_table(results, options)
    except ModelError as error:
        print("ERROR %s" % error)
        print("LANE OCCUPANCY FAIL")
        return 1
    print("LANE OCCUPANCY DONE")
    return 0


if __name__ == "__main__":
    sys.exit(main())
