#!/usr/bin/env python3
"""Window span of the peak load over many sets of finger delays, each run in the compiled bench."""

import argparse
import csv
import multiprocessing
import re
import shutil
import subprocess
import sys
from pathlib import Path

import numpy as np

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))
import gen_cases as gc  # noqa: E402
import pic_model as pm  # noqa: E402

# chip delays of the load: 1 to 63, none on a 16-chip boundary
LEGAL_CHIPS = [chip for chip in range(1, 64) if chip % 16]
LAST_WINDOW = 6
PERIOD_NS = 8.68

# Two loads with known spans (2,405 cycles at 16 lanes and 3,013 at 24), as finger words' D
# fields in half chips for fingers 0 to 63. Each must give its span again before a sweep counts.
KNOWN = {
    16: (2405, [88, 102, 86, 90, 38, 8, 42, 66, 84, 62, 40, 8, 118, 2, 34, 66, 114, 114, 122, 72, 126, 60, 12,
                14, 22, 68, 80, 34, 124, 62, 102, 2, 108, 53, 99, 99, 66, 49, 79, 9, 41, 123, 3, 113, 81, 81,
                113, 51, 47, 3, 17, 23, 79, 27, 41, 83, 7, 13, 57, 59, 67, 67, 19, 105]),
    24: (3013, [74, 18, 60, 14, 102, 60, 60, 20, 36, 108, 114, 2, 106, 94, 56, 70, 12, 102, 6, 60, 56, 6, 110, 28,
                102, 84, 24, 62, 48, 52, 4, 122, 28, 12, 78, 28, 114, 80, 100, 28, 2, 18, 100, 94, 94, 58, 4, 52,
                34, 109, 71, 57, 36, 79, 5, 73, 93, 49, 35, 15, 89, 67, 101, 67]),
}


def phase_of(finger, lanes):
    """Finger j of user u is on phase 0 when 4u + j < LANES + 1, the worst split of both antennas."""
    user, rest = divmod(finger, 8)
    return 0 if 4 * user + rest % 4 < lanes + 1 else 1


def half_chips(chips, lanes):
    return [2 * chip + phase_of(finger, lanes) for finger, chip in enumerate(chips)]


def check_load(delays, lanes):
    for finger, delay in enumerate(delays):
        chip, phase = divmod(delay, 2)
        if chip not in LEGAL_CHIPS or phase != phase_of(finger, lanes):
            raise SystemExit(f"finger {finger}: delay {delay} half chips is not in the load")


def build_case(folder, name, lanes, delays, seed):
    """Every user at SF 16 with four fingers an antenna, estimates in time, the span read after the
    last window."""
    case = gc.Case(name, lanes, seed, "peak load of the window sweep")
    for number in range(pm.USERS):
        case.set_user(number, 16, int(case.rng.randint(0, 16)), w1=96, w2=120)
    fingers = {finger: (delay, case.gain(5)) for finger, delay in enumerate(delays)}
    gc.start(case, fingers)
    case.flags = ["figures"]
    gc.finish(case, LAST_WINDOW, reads=[(pm.MISSING_EST, None), (pm.LATE_EST, None), (pm.WINDOW_CYCLES_MAX, 0)])
    case.build()
    case.write_files(folder / name)


def run_one(job):
    bench, work, lanes, name, delays, seed = job
    cases = Path(work) / "cases"
    try:
        build_case(cases, name, lanes, delays, seed)
    except (SystemExit, ValueError) as error:
        return name, None, f"case not built: {error}"
    result = subprocess.run([bench, f"+cases={cases}", f"+test={name}", f"+period_ns={PERIOD_NS}"],
                            capture_output=True, text=True, timeout=600)
    log = result.stdout + result.stderr
    shutil.rmtree(cases / name, ignore_errors=True)
    match = re.search(r"^FIGURE window_cycles (\d+)$", log, re.M)
    passed = result.returncode == 0 and re.search(r"^BENCH PASS$", log, re.M) and "BENCH FAIL" not in log
    if not match or not passed:
        (Path(work) / f"{name}.log").write_text(log)
        return name, int(match.group(1)) if match else None, "bench failed"
    return name, int(match.group(1)), ""


def random_sets(rng, count):
    return [[int(chip) for chip in rng.choice(LEGAL_CHIPS, size=pm.FINGERS)] for _ in range(count)]


def at_phase(rng, phase):
    return int(rng.choice([chip for chip in LEGAL_CHIPS if chip % 16 == phase]))


def aligned_sets(rng):
    """Every finger at one chip phase mod 16, so that all symbols of a pass end together."""
    return [[at_phase(rng, phase) for _ in range(pm.FINGERS)] for phase in range(1, 16)]


def stream_sets(rng, count, lanes):
    """The fingers of each stream (antenna and sample phase) at one chip phase mod 16, drawn for each
    stream."""
    sets = []
    for _ in range(count):
        phases = rng.randint(1, 16, size=4)
        sets.append([at_phase(rng, phases[2 * ((finger >> 2) & 1) + phase_of(finger, lanes)])
                     for finger in range(pm.FINGERS)])
    return sets


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--bench", required=True, help="bench binary compiled at this lane count")
    parser.add_argument("--lanes", type=int, required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--out", required=True, help="CSV of every load and its span")
    parser.add_argument("--random", type=int, default=200, help="sets drawn at random")
    parser.add_argument("--streams", type=int, default=200, help="sets with one chip phase a stream")
    parser.add_argument("--climb", type=int, default=200, help="single-finger moves from each of the slowest sets")
    parser.add_argument("--trials", type=int, default=7, help="moves tried side by side in each step of a climb")
    parser.add_argument("--starts", type=int, default=4, help="slowest sets that the climb starts from")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--jobs", type=int, default=8)
    args = parser.parse_args()

    work = Path(args.work)
    shutil.rmtree(work, ignore_errors=True)
    work.mkdir(parents=True)
    rng = np.random.RandomState(args.seed)
    lanes = args.lanes
    rows = []
    failures = []

    def run(kind, sets):
        jobs = []
        for delays in sets:
            check_load(delays, lanes)
            name = f"sweep_{len(rows) + len(jobs):05d}"
            jobs.append((args.bench, str(work), lanes, name, delays, 1000 + len(rows) + len(jobs)))
        with multiprocessing.Pool(args.jobs) as pool:
            results = pool.map(run_one, jobs)
        spans = []
        for job, (name, span, problem) in zip(jobs, results):
            if problem:
                failures.append(f"{name}: {problem}")
            rows.append(dict(load=name, kind=kind, span=span if span is not None else "", fault=problem,
                             delays=" ".join(str(d) for d in job[4])))
            spans.append(span if not problem else None)
        return spans

    known_span, known_delays = KNOWN.get(lanes, (None, None))
    if known_delays:
        got = run("known", [known_delays])[0]
        if got != known_span:
            failures.append(f"the known load gave {got} cycles, not {known_span}")
    for kind, sets in (("aligned", aligned_sets(rng)), ("stream", stream_sets(rng, args.streams, lanes)),
                       ("random", random_sets(rng, args.random))):
        spans = [span for span in run(kind, [half_chips(chips, lanes) for chips in sets]) if span is not None]
        print(f"{kind}: {len(sets)} loads, span {min(spans, default=0)} to {max(spans, default=0)} cycles", flush=True)

    # Climb from the slowest loads: move one finger to another legal delay, and keep the move
    # when the span does not fall. The climbs step together, so that each step's trials run side by side.
    ranked = sorted((r for r in rows if r["span"] != "" and not r["fault"]), key=lambda r: -r["span"])
    climbs = [dict(start=r, current=[int(d) for d in r["delays"].split()], best=r["span"]) for r in ranked[:args.starts]]
    for _ in range(args.climb // args.trials):
        trials = []
        for climb in climbs:
            for _ in range(args.trials):
                trial = list(climb["current"])
                finger = int(rng.randint(pm.FINGERS))
                trial[finger] = 2 * int(rng.choice(LEGAL_CHIPS)) + phase_of(finger, lanes)
                trials.append(trial)
        spans = run("climb", trials)
        for number, climb in enumerate(climbs):
            mine = range(number * args.trials, (number + 1) * args.trials)
            top = max(mine, key=lambda i: -1 if spans[i] is None else spans[i])
            if spans[top] is not None and spans[top] >= climb["best"]:
                climb["best"] = spans[top]
                climb["current"] = trials[top]
    for climb in climbs:
        print(f"climb from {climb['start']['load']} ({climb['start']['span']} cycles) reached {climb['best']}", flush=True)

    with open(args.out, "w", newline="") as handle:
        handle.write(f"# generated by scripts/window_sweep.py --lanes {lanes} --random {args.random} "
                     f"--streams {args.streams} --climb {args.climb} --trials {args.trials} --starts {args.starts} "
                     f"--seed {args.seed}\n")
        writer = csv.DictWriter(handle, fieldnames=["load", "kind", "span", "fault", "delays"])
        writer.writeheader()
        writer.writerows(rows)

    spans = [r["span"] for r in rows if r["span"] != "" and not r["fault"]]
    worst = max((r for r in rows if r["span"] != "" and not r["fault"]), key=lambda r: r["span"], default=None)
    print(f"{lanes} lanes: {len(rows)} loads, {len(spans)} ran, span {min(spans, default=0)} to {max(spans, default=0)} cycles")
    if worst:
        print(f"slowest: {worst['load']} ({worst['kind']}) {worst['span']} cycles, delays {worst['delays']}")
    for failure in failures:
        print(f"FAIL {failure}")
    return 1 if failures or not spans else 0


if __name__ == "__main__":
    sys.exit(main())
