#!/usr/bin/env python3
"""Run a command and sample the machine's memory and disk while it runs.

Every --every seconds one line goes to --log: the time, the memory in use (MemTotal less MemAvailable, in GB),
the largest resident set of the command's process tree and the sum of it (GB), and the used space of the
file system that holds --disk (GB). At the end the peaks go to standard output and to the log. The command's
exit status is returned, so that a failed command fails the make rule that runs it; a sample that can't be read
fails the monitor too, since a peak without it would be too low.
"""

import argparse
import os
import shutil
import subprocess
import sys
import time

GB = 1024 ** 3


def memory_in_use():
    fields = {}
    with open("/proc/meminfo") as handle:
        for line in handle:
            name, value = line.split(":", 1)
            fields[name] = int(value.split()[0]) * 1024
    return (fields["MemTotal"] - fields["MemAvailable"]) / GB


def tree_resident(root):
    """Largest and summed resident set of root and its descendants, in GB."""
    children = {}
    resident = {}
    for entry in os.listdir("/proc"):
        if not entry.isdigit():
            continue
        try:
            with open(f"/proc/{entry}/stat") as handle:
                stat = handle.read()
            with open(f"/proc/{entry}/statm") as handle:
                pages = int(handle.read().split()[1])
        except (OSError, ValueError, IndexError):
            continue
        parent = int(stat.rsplit(")", 1)[1].split()[1])
        children.setdefault(parent, []).append(int(entry))
        resident[int(entry)] = pages * os.sysconf("SC_PAGE_SIZE")
    largest = total = 0
    stack = [root]
    while stack:
        pid = stack.pop()
        size = resident.get(pid, 0)
        largest = max(largest, size)
        total += size
        stack.extend(children.get(pid, []))
    return largest / GB, total / GB


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--log", required=True, help="file for the samples")
    parser.add_argument("--disk", default=".", help="a path on the file system to watch")
    parser.add_argument("--every", type=float, default=20.0, help="seconds between samples")
    parser.add_argument("command", nargs=argparse.REMAINDER, help="-- and the command")
    args = parser.parse_args()
    command = args.command[1:] if args.command[:1] == ["--"] else args.command
    if not command:
        print("usage_monitor: FAIL cannot run: no command")
        return 2

    start = time.time()
    peaks = {"memory": 0.0, "largest": 0.0, "tree": 0.0, "disk": 0.0}
    with open(args.log, "a") as log:
        log.write(f"# {time.strftime('%Y-%m-%d %H:%M:%S')} {' '.join(command)}\n")
        log.write("# seconds memory_in_use_gb largest_process_gb process_tree_gb disk_used_gb\n")
        process = subprocess.Popen(command)
        failed_sample = None
        while True:
            try:
                memory = memory_in_use()
                largest, tree = tree_resident(process.pid)
                disk = shutil.disk_usage(args.disk).used / GB
            except (OSError, KeyError, ValueError) as error:
                failed_sample = str(error)
            else:
                for name, value in (("memory", memory), ("largest", largest), ("tree", tree), ("disk", disk)):
                    peaks[name] = max(peaks[name], value)
                log.write(f"{time.time() - start:8.0f} {memory:6.1f} {largest:6.1f} {tree:6.1f} {disk:7.1f}\n")
                log.flush()
            try:
                status = process.wait(timeout=args.every)
                break
            except subprocess.TimeoutExpired:
                continue
        summary = (f"usage_monitor: exit status {status} after {(time.time() - start) / 60:.1f} min; peak memory in use "
                   f"{peaks['memory']:.1f} GB, largest process {peaks['largest']:.1f} GB, process tree "
                   f"{peaks['tree']:.1f} GB, disk used {peaks['disk']:.1f} GB")
        if failed_sample:
            summary += f"; FAIL a sample could not be read: {failed_sample}"
        log.write(f"# {summary}\n")
    print(summary)
    if failed_sample and status == 0:
        return 1
    return status


if __name__ == "__main__":
    sys.exit(main())
