#!/usr/bin/env python3
"""Sign-off of several levels, overlapped"""


import argparse
import os
import subprocess
import sys
import time

POLL_S = 30


def children():
    """Map of each process to its children, from /proc."""
    tree = {}
    for entry in os.listdir("/proc"):
        if not entry.isdigit():
            continue
        try:
            with open(f"/proc/{entry}/stat") as stat:
                fields = stat.read().rsplit(")", 1)[1].split()
        except OSError:
            continue
        tree.setdefault(int(fields[1]), []).append(int(entry))
    return tree


def rss_mb(pid):
    try:
        with open(f"/proc/{pid}/status") as status:
            for line in status:
                if line.startswith("VmRSS:"):
                    return int(line.split()[1]) // 1024
    except OSError:
        pass
    return 0


def sessions(root, tree):
    """Tool sessions below a sign-off process: its descendants that hold over 300 MB."""
    found = []
    stack = list(tree.get(root, []))
    while stack:
        pid = stack.pop()
        stack.extend(tree.get(pid, []))
        size = rss_mb(pid)
        if size > 300:
            found.append(size)
    return found


def available_gb():
    with open("/proc/meminfo") as meminfo:
        for line in meminfo:
            if line.startswith("MemAvailable:"):
                return int(line.split()[1]) / 1024 / 1024
    return 0.0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--flags", default="", help="flags of every sign-off run, such as --release")
    parser.add_argument("--free-gb", type=float, default=24.0,
                        help="memory that must be free before the next level starts")
    parser.add_argument("--settle-min", type=float, default=20.0,
                        help="minutes that every running level must have run before the next level starts: a "
                             "sign-off holds few tool sessions in its first minutes and then grows by 20 GB and "
                             "more, so the session count alone admits the next level too early")
    parser.add_argument("levels", nargs="+",
                        help="CONFIG:OUT:JOBS:SESSIONS, in order; a level starts once the running levels hold at "
                             "most SESSIONS tool sessions together")
    args = parser.parse_args()

    running = []
    failed = []
    started = time.time()

    def reap():
        for level in list(running):
            status = level["process"].poll()
            if status is not None:
                level["log"].close()
                running.remove(level)
                minutes = (time.time() - level["start"]) / 60
                cause = f" (killed by signal {-status})" if status < 0 else ""
                print(f"signoff_levels: {level['config']} ended with exit status {status}{cause} after "
                      f"{minutes:.0f} min", flush=True)
                if status != 0:
                    failed.append(level["config"])

    for entry in args.levels:
        config, out, jobs, limit = entry.rsplit(":", 3)
        limit = int(limit)
        # Wait until the condition has held for three polls in a row, since a level's sessions can dip between
        # two of its checks
        calm = 0
        while True:
            reap()
            tree = children()
            held = sum(len(sessions(level["process"].pid, tree)) for level in running)
            free = available_gb()
            settled = all(time.time() - level["start"] >= args.settle_min * 60 for level in running)
            calm = calm + 1 if settled and held <= limit and free >= args.free_gb else 0
            if not running or calm >= 3:
                break
            time.sleep(POLL_S)
        os.makedirs(os.path.dirname(out) or ".", exist_ok=True)
        log = open(out + ".log", "w")
        command = ["signoff", "run", config, *args.flags.split(), "--out", out, "-j", jobs]
        print(f"signoff_levels: starting {' '.join(command)} at {(time.time() - started) / 60:.0f} min, "
              f"{len(running)} levels running, {free:.0f} GB free", flush=True)
        process = subprocess.Popen(command, stdout=log, stderr=subprocess.STDOUT)
        running.append({"config": config, "process": process, "log": log, "start": time.time()})
        time.sleep(POLL_S)

    peak = 0.0
    while running:
        reap()
        tree = children()
        used = sum(sum(sessions(level["process"].pid, tree)) for level in running) / 1024
        peak = max(peak, used)
        time.sleep(POLL_S)
    for entry in args.levels:
        config, out = entry.rsplit(":", 3)[:2]
        print(f"signoff_levels: log of {config}", flush=True)
        with open(out + ".log") as log:
            sys.stdout.write(log.read())
    print(f"signoff_levels: all levels ended after {(time.time() - started) / 60:.0f} min, "
          f"{len(failed)} failed{': ' + ', '.join(failed) if failed else ''}; peak of the tool sessions after the "
          f"last start {peak:.1f} GB", flush=True)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
