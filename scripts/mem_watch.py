#!/usr/bin/env python3
"""Sample memory while commands run.

Every --interval seconds it reads /proc and writes one CSV row: the time, the
machine's memory in use (MemTotal - MemAvailable) and free (MemAvailable),
and for each watched process the resident memory of its whole process tree
(the sum of VmRSS over the process and all its descendants; pages that the
processes share are counted once for each, so the figure errs high). It also
writes the four largest processes of each tree, each with the sign-off check that it
works for (from the run folder in its command line or working folder).

    mem_watch.py --out FILE.csv --pid NAME=PID [--pid NAME=PID ...]
    mem_watch.py --out FILE.csv -- COMMAND ...   (watches COMMAND, exits with its status)

It stops when every watched process has ended, and prints the peaks. A
process that cannot be read (it ended between two reads) is skipped for that
sample only; a sample in which /proc/meminfo cannot be read is an error.
"""
import argparse
import os
import re
import subprocess
import sys
import time


def meminfo():
    vals = {}
    with open("/proc/meminfo") as f:
        for line in f:
            key, rest = line.split(":", 1)
            vals[key] = int(rest.split()[0])  # kB
    if "MemTotal" not in vals or "MemAvailable" not in vals:
        raise RuntimeError("/proc/meminfo lacks MemTotal or MemAvailable")
    return vals["MemTotal"] // 1024, vals["MemAvailable"] // 1024


def snapshot():
    """pid -> (ppid, rss_mb, name) for every process that can be read."""
    procs = {}
    for entry in os.listdir("/proc"):
        if not entry.isdigit():
            continue
        pid = int(entry)
        try:
            with open(f"/proc/{pid}/status") as f:
                ppid, rss, name = None, 0, "?"
                for line in f:
                    if line.startswith("PPid:"):
                        ppid = int(line.split()[1])
                    elif line.startswith("VmRSS:"):
                        rss = int(line.split()[1])
                    elif line.startswith("Name:"):
                        name = line.split(None, 1)[1].strip()
            procs[pid] = (ppid, rss / 1024.0, name)
        except (FileNotFoundError, ProcessLookupError, PermissionError):
            continue
    return procs


def tree(procs, root):
    children = {}
    for pid, (ppid, _, _) in procs.items():
        children.setdefault(ppid, []).append(pid)
    out, todo = [], [root]
    while todo:
        pid = todo.pop()
        if pid in procs:
            out.append(pid)
            todo.extend(children.get(pid, []))
    return out


def cwd_of(pid):
    try:
        return os.readlink(f"/proc/{pid}/cwd")
    except OSError:
        return "?"


def check_of(pid):
    """The sign-off check a process works for, from the run folder named in
    its command line or working folder (build/signoff/RUN/CHECK/...)."""
    try:
        with open(f"/proc/{pid}/cmdline", "rb") as f:
            text = f.read().replace(b"\0", b" ").decode(errors="replace")
    except OSError:
        text = ""
    for source in (text, cwd_of(pid)):
        m = re.search(r"build/signoff/[^/ ]+/([A-Za-z_]+)", source)
        if m:
            return m.group(1)
    return "main" if "signoff run" in text or "signoff.cli" in text else "-"


def largest(procs, pids, count=4):
    """The largest processes of a tree as RSS_MB:NAME:CHECK, joined by spaces."""
    top = sorted(pids, key=lambda p: procs[p][1], reverse=True)[:count]
    return " ".join(f"{procs[p][1]:.0f}:{procs[p][2]}:{check_of(p)}" for p in top)


def main():
    ap = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    ap.add_argument("--out", required=True)
    ap.add_argument("--interval", type=float, default=2.0)
    ap.add_argument("--pid", action="append", default=[], metavar="NAME=PID")
    ap.add_argument("command", nargs=argparse.REMAINDER)
    args = ap.parse_args()

    watched = []
    child = None
    for item in args.pid:
        name, _, pid = item.partition("=")
        if not pid.isdigit():
            ap.error(f"--pid wants NAME=PID, got {item!r}")
        watched.append((name, int(pid)))
    cmd = args.command[1:] if args.command[:1] == ["--"] else args.command
    if cmd:
        child = subprocess.Popen(cmd)
        watched.append(("command", child.pid))
    if not watched:
        ap.error("nothing to watch")

    start = time.time()
    peak_used, min_free, peak_at = 0, None, 0.0
    peaks = {name: (0.0, 0.0, "") for name, _ in watched}
    with open(args.out, "w") as out:
        out.write("t_s,used_mb,free_mb," + ",".join(f"{n}_tree_mb,{n}_top_mb,{n}_top" for n, _ in watched) + "\n")
        while True:
            total, avail = meminfo()
            used = total - avail
            procs = snapshot()
            row = [f"{time.time() - start:.0f}", str(used), str(avail)]
            alive = 0
            for name, root in watched:
                pids = tree(procs, root)
                if pids:
                    alive += 1
                rss = sum(procs[p][1] for p in pids)
                top = max(pids, key=lambda p: procs[p][1]) if pids else None
                top_rss = procs[top][1] if top else 0.0
                top_desc = largest(procs, pids) if pids else ""
                row += [f"{rss:.0f}", f"{top_rss:.0f}", top_desc.replace(",", ";")]
                if rss > peaks[name][0]:
                    peaks[name] = (rss, time.time() - start, top_desc)
            if used > peak_used:
                peak_used, peak_at = used, time.time() - start
            min_free = avail if min_free is None else min(min_free, avail)
            out.write(",".join(row) + "\n")
            out.flush()
            if child is not None and child.poll() is not None and not tree(snapshot(), child.pid):
                break
            if child is None and alive == 0:
                break
            time.sleep(args.interval)

    wall = time.time() - start
    print(f"mem_watch: wall {wall:.0f} s; machine in use peak {peak_used} MB at {peak_at:.0f} s; "
          f"least free {min_free} MB")
    for name, (rss, at, desc) in peaks.items():
        print(f"mem_watch: {name}: tree peak {rss:.0f} MB at {at:.0f} s (largest processes then, MB:name:check: {desc})")
    if child is not None:
        return child.returncode if child.returncode >= 0 else 128 - child.returncode
    return 0


if __name__ == "__main__":
    sys.exit(main())
