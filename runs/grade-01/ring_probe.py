"""Reads the ring probe's run logs and prints the verdicts, the clock period seen and the flush timing."""

import re
import sys
from pathlib import Path

ERROR = re.compile(r"^(ERROR|BENCH FAIL|%Error|\[\d+\] %Error)|Assertion failed")


def verdict(lines, code):
    bench = [line for line in lines if not line.startswith(("PROBE ", "- "))]
    words = [line.strip() for line in bench if line.strip()]
    good = code == 0 and bool(words) and words[-1] == "BENCH PASS" and not any("BENCH FAIL" in line for line in bench)
    errors = [line.strip() for line in bench if ERROR.search(line)]
    return good, errors[0] if errors else ("" if good else "no BENCH PASS (exit code %d)" % code)


def events(lines):
    for line in lines:
        if line.startswith("PROBE "):
            words = line.split()
            yield words[1], words[2:]


# pair each accepted flush request with its toggle flip, its capture at the core and its sweep
def flushes(lines):
    requests, flips, starts, sweeps, ends = [], [], [], [], []
    for kind, values in events(lines):
        if kind == "flush_header":
            requests.append({"header": float(values[0]), "busy": values[1] == "1"})
        elif kind == "flush_data" and requests:
            requests[-1].update(data=float(values[0]), data_cycle=int(values[1]), low=int(values[2]),
                                high=int(values[3]), pending=values[4] == "1")
        elif kind == "flip":
            flips.append(float(values[0]))
        elif kind == "start":
            starts.append(float(values[0]))
        elif kind in ("sweep_begin", "sweep_ignored"):
            sweeps.append((kind == "sweep_begin", float(values[0]), int(values[1])))
        elif kind == "sweep_end":
            ends.append((float(values[0]), int(values[2])))
    for request in requests:
        flip = next((index for index, time in enumerate(flips) if time > request["header"]), None)
        request["flip"] = flip
        if flip is None or flip >= len(starts):
            continue
        request["start"] = starts[flip]
        sweep = next((item for item in sweeps if item[1] > starts[flip]), None)
        if sweep is None:
            continue
        request["began"], request["sweep"], request["sweep_cycle"] = sweep
        if request["began"]:
            end = next((item for item in ends if item[0] > sweep[1]), None)
            if end:
                request["length"] = end[1]
    # requests that share a flip share its sweep, which only the first one starts
    seen = set()
    for request in requests:
        if request.get("flip") in seen:
            request["began"] = False
            request["merged"] = True
        seen.add(request.get("flip"))
    return requests


# the average comes from core-side events, which fall on rising edges and carry the cycle count
def period(lines):
    single = None
    edges = []
    for kind, values in events(lines):
        if kind == "period_single":
            single = float(values[0])
        elif kind in ("start", "sweep_begin", "sweep_ignored", "sweep_end"):
            edges.append((float(values[0]), int(values[1])))
    average = None
    if len(edges) > 1 and edges[-1][1] > edges[0][1]:
        average = (edges[-1][0] - edges[0][0]) / (edges[-1][1] - edges[0][1])
    return single, average


def span(values):
    return "%.1f to %.1f" % (min(values), max(values)) if values else "none"


def whole(values):
    return "%d to %d" % (min(values), max(values)) if values else "none"


def main(folder):
    runs = []
    for log in sorted(Path(folder).glob("*.log")):
        case, period_ns, seed = log.stem.split("_")
        code = int((log.with_suffix(".rc")).read_text().strip()) if log.with_suffix(".rc").exists() else -1
        lines = log.read_text(errors="replace").splitlines()
        runs.append((case, period_ns, int(seed), lines, code))
    runs.sort(key=lambda run: (run[0], run[2]))

    print("## runs: case period_ns seed verdict first_error")
    for case, period_ns, seed, lines, code in runs:
        good, error = verdict(lines, code)
        print("%s %s %2d %s %s" % (case, period_ns, seed, "pass" if good else "fail", error))
    for case in sorted({run[0] for run in runs}):
        group = [run for run in runs if run[0] == case]
        passed = sum(1 for run in group if verdict(run[3], run[4])[0])
        print("case %s: %d of %d pass" % (case, passed, len(group)))

    print()
    print("## clock period seen: case period_ns seed one_period_ns average_ns (between the first and last sweep event)")
    for case, period_ns, seed, lines, code in runs:
        single, average = period(lines)
        if seed in (1, 9) or case == "d":
            print("%s %s %2d %s %s" % (case, period_ns, seed, "%.6f" % single if single else "none",
                                       "%.6f" % average if average else "none"))

    print()
    print("## flushes, seed 9: case header_ns data_high_ns busy_at_header capture-data_ns sweep-data_ns "
          "sweep_cycle bench_earliest..latest length")
    for case, period_ns, seed, lines, code in runs:
        if seed != 9 or case == "d":
            continue
        for request in flushes(lines):
            if "data" not in request:
                continue
            capture = request["start"] - request["data"] if "start" in request else None
            if request.get("merged"):
                outcome = "merged with the request before"
            elif "began" not in request:
                outcome = "no sweep seen"
            elif request["began"]:
                outcome = "%+.1f %d %d..%d %s" % (request["sweep"] - request["data"], request["sweep_cycle"],
                                                  request["low"], request["high"], request.get("length", "none"))
            else:
                outcome = "ignored (sweep running)"
            print("%s %s %.1f %.1f %d %s %s" % (case, period_ns, request["header"], request["data"],
                                                request["busy"], "%+.1f" % capture if capture is not None else "none",
                                                outcome))

    print()
    print("## flush timing over all seeds, first request of each sweep: case period_ns capture-data_ns "
          "sweep-data_ns sweep_lengths sweep_cycle-bench_earliest sweep_cycle-bench_latest (cycles)")
    for case in sorted({run[0] for run in runs}):
        captures, starts, lengths, earlies, lates = [], [], set(), [], []
        for run in [run for run in runs if run[0] == case]:
            for request in flushes(run[3]):
                if "data" not in request or request.get("merged"):
                    continue
                if "start" in request:
                    captures.append(request["start"] - request["data"])
                if request.get("began") and not request["busy"]:
                    starts.append(request["sweep"] - request["data"])
                    lengths.add(request.get("length"))
                    earlies.append(request["sweep_cycle"] - request["low"])
                    lates.append(request["sweep_cycle"] - request["high"])
        print("%s %s %s %s %s %s %s" % (case, runs[[run[0] for run in runs].index(case)][1], span(captures),
                                        span(starts), sorted(lengths, key=str) or "none", whole(earlies),
                                        whole(lates)))

    print()
    print("## CONTROL writes over all seeds: case period_ns data-capture_ns writes_with_a_change")
    for case in sorted({run[0] for run in runs}):
        crossings = []
        for run in [run for run in runs if run[0] == case]:
            written = None
            for kind, values in events(run[3]):
                if kind == "control_data":
                    written = float(values[0])
                elif kind == "control_capture" and written is not None:
                    crossings.append(float(values[0]) - written)
                    written = None
        print("%s %s %s %d" % (case, runs[[run[0] for run in runs].index(case)][1], span(crossings), len(crossings)))

    print()
    print("## flushes whose header arrives during a sweep: case period_ns seed during_sweep second_sweep "
          "ignored merged header_before_end_ns")
    for case, period_ns, seed, lines, code in runs:
        requests = [request for request in flushes(lines) if request["busy"]]
        second = [request for request in requests if request.get("began")]
        ignored = [request for request in requests if request.get("began") is False and not request.get("merged")]
        merged = [request for request in requests if request.get("merged")]
        ends = [float(values[0]) for kind, values in events(lines) if kind == "sweep_end"]
        before = []
        for request in second:
            end = next((time for time in ends if time > request["header"]), None)
            if end is not None:
                before.append("%.1f" % (end - request["header"]))
        print("%s %s %2d %d %d %d %d %s" % (case, period_ns, seed, len(requests), len(second), len(ignored),
                                            len(merged), ",".join(before) or "-"))


if __name__ == "__main__":
    main(sys.argv[1])
