#!/usr/bin/env python3
"""Run several sign-off configurations within a memory budget.

    signoff_schedule.py --budget-mb MB --log-dir DIR --memory-csv FILE
                        [--args "ARGS"] NAME=CONFIG:JOBS:PEAK_MB ...

Each run is `signoff run CONFIG -j JOBS ARGS`, its output in DIR/signoff_NAME.log.
PEAK_MB is the run's measured peak (its whole process tree, run alone at
JOBS). Runs start in the order given; the next one starts only when the
peaks of the runs still going plus its own peak stay within the budget, so
peaks that may coincide never add up past it. A run whose peak alone passes
the budget is refused before anything starts.

While the runs go it samples the machine's memory in use and each run's
process tree (see mem_watch.py) into FILE, and at the end prints each run's
verdict line, exit status, wall time and peak, and the whole schedule's peak
and least free memory. It exits 1 if any run exits non-zero or is killed (a
signal is named), or if any verdict line is not SIGNOFF PASS / OPEN / PARTIAL
as the run's status implies; it never counts a missing verdict as a pass.
"""
import argparse
import os
import subprocess
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from mem_watch import largest, meminfo, snapshot, tree  # noqa: E402


def parse_run(text):
    name, sep, rest = text.partition("=")
    parts = rest.split(":")
    if not sep or len(parts) != 3 or not name or not parts[0]:
        raise ValueError(f"run spec {text!r} is not NAME=CONFIG:JOBS:PEAK_MB")
    config, jobs, peak = parts
    if not jobs.isdigit() or int(jobs) < 1 or not peak.isdigit() or int(peak) < 1:
        raise ValueError(f"run spec {text!r}: JOBS and PEAK_MB must be positive integers")
    return {"name": name, "config": config, "jobs": int(jobs), "peak": int(peak)}


def verdict_of(log):
    try:
        with open(log, errors="replace") as f:
            lines = [l.strip() for l in f if l.strip().startswith("SIGNOFF ")]
    except FileNotFoundError:
        return None
    return lines[-1] if lines else None


def main():
    ap = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    ap.add_argument("--budget-mb", type=int, required=True)
    ap.add_argument("--log-dir", required=True)
    ap.add_argument("--memory-csv", required=True)
    ap.add_argument("--args", default="", help="extra arguments for every run")
    ap.add_argument("--interval", type=float, default=2.0)
    ap.add_argument("--command", default="signoff", help="the sign-off command (for a dry test)")
    ap.add_argument("runs", nargs="+")
    a = ap.parse_args()

    try:
        runs = [parse_run(r) for r in a.runs]
    except ValueError as e:
        print(f"schedule: {e}", file=sys.stderr)
        return 2
    names = [r["name"] for r in runs]
    if len(set(names)) != len(names):
        print("schedule: run names repeat", file=sys.stderr)
        return 2
    for r in runs:
        if r["peak"] > a.budget_mb:
            print(f"schedule: {r['name']} peaks at {r['peak']} MB alone, over the budget of {a.budget_mb} MB",
                  file=sys.stderr)
            return 2
        if not os.path.isfile(r["config"]):
            print(f"schedule: {r['name']}: no configuration {r['config']}", file=sys.stderr)
            return 2

    os.makedirs(a.log_dir, exist_ok=True)
    pending = list(runs)
    going = []
    start = time.time()
    peak_used, least_free = 0, None
    csv = open(a.memory_csv, "w")
    csv.write("t_s,used_mb,free_mb," + ",".join(f"{n}_tree_mb" for n in names) + ",running,largest\n")

    def launch(r):
        r["log"] = os.path.join(a.log_dir, f"signoff_{r['name']}.log")
        cmd = [a.command, "run", r["config"], "-j", str(r["jobs"])] + a.args.split()
        with open(r["log"], "w") as log:
            r["proc"] = subprocess.Popen(cmd, stdout=log, stderr=subprocess.STDOUT)
        r["start"] = time.time() - start
        r["tree_peak"] = 0.0
        print(f"schedule: {r['start']:6.0f} s start {r['name']}: {' '.join(cmd)}  (planned peak {r['peak']} MB)",
              flush=True)

    while pending or going:
        while pending and sum(r["peak"] for r in going) + pending[0]["peak"] <= a.budget_mb:
            r = pending.pop(0)
            launch(r)
            going.append(r)
        total, avail = meminfo()
        used = total - avail
        peak_used = max(peak_used, used)
        least_free = avail if least_free is None else min(least_free, avail)
        procs = snapshot()
        row = [f"{time.time() - start:.0f}", str(used), str(avail)]
        everyone = []
        for r in runs:
            if "proc" in r and r.get("end") is None:
                pids = tree(procs, r["proc"].pid)
                everyone += pids
                rss = sum(procs[p][1] for p in pids)
                r["tree_peak"] = max(r["tree_peak"], rss)
                row.append(f"{rss:.0f}")
            else:
                row.append("0")
        row.append("+".join(r["name"] for r in going))
        row.append(largest(procs, everyone).replace(",", ";"))
        csv.write(",".join(row) + "\n")
        csv.flush()
        for r in list(going):
            if r["proc"].poll() is not None:
                r["end"] = time.time() - start
                going.remove(r)
                print(f"schedule: {r['end']:6.0f} s end {r['name']} (status {r['proc'].returncode})", flush=True)
        time.sleep(a.interval)
    csv.close()

    wall = time.time() - start
    failed = False
    print(f"schedule: budget {a.budget_mb} MB; wall {wall:.0f} s; machine in use peak {peak_used} MB, "
          f"least free {least_free} MB")
    for r in runs:
        rc = r["proc"].returncode
        verdict = verdict_of(r["log"])
        state = "exit 0" if rc == 0 else (f"killed by signal {-rc}" if rc < 0 else f"exit {rc}")
        print(f"schedule: {r['name']}: {state}; {r['end'] - r['start']:.0f} s; tree peak {r['tree_peak']:.0f} MB "
              f"(planned {r['peak']}); {verdict or 'no verdict line'}")
        if rc != 0:
            failed = True
        elif verdict is None or not verdict.startswith(("SIGNOFF PASS", "SIGNOFF OPEN", "SIGNOFF PARTIAL")):
            print(f"schedule: {r['name']} exited 0 without a passing verdict line", file=sys.stderr)
            failed = True
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
