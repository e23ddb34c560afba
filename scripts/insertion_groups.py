"""Summarise clock insertion by register group.

Reads the per-sink insertion files that scripts/check_targets.tcl writes
(insertion_<level>_<corner>_sinks.txt: clock, kind, insertion in ns, pin) and
prints, for one clock, the spread over its registers and each group's count,
minimum, median and maximum. A group is the instance path down to the
register's name without its bit index, cut to --depth levels. With two files
the second's figures stand beside the first's, for a record of a tree change.
"""
import argparse
import re
import sys


def read(path, clock):
    rows = []
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            fields = line.split()
            if len(fields) != 4:
                sys.exit(f"{path}:{number}: expected 4 fields, read {len(fields)}")
            name, kind, time, pin = fields
            if name == clock and kind == "registers":
                rows.append((float(time), pin.strip("{}")))
    if not rows:
        sys.exit(f"{path}: no register of clock {clock}")
    return rows


def group(pin, depth):
    instance = pin.rsplit("/", 1)[0]
    instance = re.sub(r"\$_.*$", "", instance)
    parts = instance.split(".")[:depth]
    return re.sub(r"\[[0-9]+\]$", "", ".".join(parts))


def percentile(times, fraction):
    ordered = sorted(times)
    return ordered[min(len(ordered) - 1, int(fraction * len(ordered)))]


def summary(rows, depth):
    groups = {}
    for time, pin in rows:
        groups.setdefault(group(pin, depth), []).append(time)
    return groups


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("files", nargs="+")
    parser.add_argument("--clock", default="CORE_CLK")
    parser.add_argument("--depth", type=int, default=3)
    parser.add_argument("--top", type=int, default=0, help="only the groups with the earliest and latest medians")
    args = parser.parse_args()
    if len(args.files) > 2:
        sys.exit("one file, or two to compare")
    runs = [read(path, args.clock) for path in args.files]
    for path, rows in zip(args.files, runs):
        times = [time for time, _ in rows]
        print(f"{path}: {len(times)} registers, {min(times):.3f} to {max(times):.3f} ns "
              f"(spread {max(times) - min(times):.3f} ns), 2nd to 98th percentile "
              f"{percentile(times, 0.02):.3f} to {percentile(times, 0.98):.3f} ns, "
              f"10th to 90th {percentile(times, 0.10):.3f} to {percentile(times, 0.90):.3f} ns")
    tables = [summary(rows, args.depth) for rows in runs]
    names = sorted(tables[0], key=lambda name: sorted(tables[0][name])[len(tables[0][name]) // 2])
    if args.top:
        names = names[:args.top] + names[-args.top:] if len(names) > 2 * args.top else names
    for name in names:
        line = f"{name:44s}"
        for table in tables:
            times = sorted(table.get(name, []))
            if times:
                line += f" | {len(times):5d} {times[0]:6.3f} {times[len(times) // 2]:6.3f} {times[-1]:6.3f}"
            else:
                line += " |     -      -      -      -"
        print(line)


if __name__ == "__main__":
    main()
