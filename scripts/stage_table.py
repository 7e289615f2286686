#!/usr/bin/env python3
# ==========================================================================
# stage_table.py -- table of a run's stages from build/stages/stages.log
# ==========================================================================
"""Print the stages of a run, as logged by scripts/stage.sh, as an RST table.

Each stage gets one row per start: the wait for the build lock, start and
end time, elapsed time, threads, exit status, peak memory of its largest
process and the working period. A start with no end line is shown as "no
end": it was still running when the table was made, or a stop cut it off.
With --memory the peak of the machine's used memory in each working period
(scripts/mem_sample.sh samples, from the period's first logged event) is
printed too. Stages kept from an earlier period are listed by period. Any
line that cannot be read fails the script.
"""

import argparse
import re
import sys
from datetime import datetime

LINE = re.compile(r"^(?P<name>\S+) (?P<event>wait|start|end|kept) (?P<time>\S+)(?P<rest>.*)$")
MEMORY = re.compile(r"^(?P<time>\S+) used_mb=(?P<used>\d+)(?P<rest>.*)$")


def fields(rest):
    out = {}
    for item in rest.split():
        if "=" not in item:
            raise ValueError(f"unreadable field {item!r}")
        key, value = item.split("=", 1)
        out[key] = value
    return out


def when(text):
    return datetime.strptime(text, "%Y-%m-%dT%H:%M:%SZ")


def read_stages(path):
    rows, open_rows, kept, waits, periods = [], {}, [], {}, {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            match = LINE.match(line)
            if not match:
                sys.exit(f"stage_table: {path}:{number}: unreadable line: {line}")
            name, event, time = match["name"], match["event"], when(match["time"])
            info = fields(match["rest"])
            period = info.get("period", "-")
            periods.setdefault(period, time)
            if event == "wait":
                waits[name] = time
            elif event == "start":
                if name in open_rows:
                    open_rows[name]["end"] = None
                    rows.append(open_rows.pop(name))
                open_rows[name] = {"name": name, "start": time, "end": None,
                                   "threads": info.get("threads", "?"),
                                   "period": info.get("period", "-"),
                                   "status": "no end", "peak_mb": None,
                                   "wait": time - waits.pop(name) if name in waits else None}
            elif event == "end":
                row = open_rows.pop(name, None)
                if row is None:
                    sys.exit(f"stage_table: {path}:{number}: end of {name} without a start")
                row["end"] = time
                row["status"] = info["status"]
                row["peak_mb"] = int(info["peak_mb"])
                rows.append(row)
            elif event == "kept":
                kept.append((name, time, info.get("period", "-")))
    rows.extend(open_rows.values())
    rows.sort(key=lambda row: row["start"])
    return rows, kept, periods


def hms(seconds):
    return f"{seconds // 3600}:{seconds // 60 % 60:02d}:{seconds % 60:02d}"


def elapsed(row):
    if row["end"] is None:
        return "-"
    return hms(int((row["end"] - row["start"]).total_seconds()))


def read_memory(path):
    peaks = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            match = MEMORY.match(line.rstrip("\n"))
            if not match:
                sys.exit(f"stage_table: {path}:{number}: unreadable line")
            yield when(match["time"]), int(match["used"]), match["rest"].strip()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("log", help="build/stages/stages.log")
    parser.add_argument("--memory", help="build/stages/memory.log")
    args = parser.parse_args()

    rows, kept, periods = read_stages(args.log)
    if not rows:
        sys.exit("stage_table: no stage in the log")
    print(".. list-table:: Stages")
    print("   :header-rows: 1\n")
    header = ["Stage", "Lock wait", "Start (UTC)", "End (UTC)", "Elapsed", "Threads", "Status", "Peak MB", "Period"]
    print("   * - " + "\n     - ".join(header))
    for row in rows:
        wait = row["wait"]
        cells = [row["name"], hms(int(wait.total_seconds())) if wait is not None else "-", row["start"].strftime("%m-%d %H:%M:%S"),
                 row["end"].strftime("%m-%d %H:%M:%S") if row["end"] else "-",
                 elapsed(row), row["threads"], row["status"],
                 str(row["peak_mb"]) if row["peak_mb"] is not None else "-", row["period"]]
        print("   * - " + "\n     - ".join(cells))
    for period in sorted({period for _, _, period in kept}):
        names = [name for name, _, kept_period in kept if kept_period == period]
        print(f"\nKept at the start of period {period}, having ended earlier: {', '.join(names)}.")
    if args.memory:
        samples = list(read_memory(args.memory))
        if not samples:
            sys.exit("stage_table: no memory sample")
        starts = sorted((time, period) for period, time in periods.items())
        print()
        for index, (start, period) in enumerate(starts):
            end = starts[index + 1][0] if index + 1 < len(starts) else None
            inside = [sample for sample in samples if sample[0] >= start and (end is None or sample[0] < end)]
            if not inside:
                sys.exit(f"stage_table: no memory sample in period {period}")
            time, used, largest = max(inside, key=lambda sample: sample[1])
            print(f"Peak used memory of the machine in period {period}: {used} MB at {time:%m-%d %H:%M:%S} "
                  f"({len(inside)} samples; largest processes {largest}).")


if __name__ == "__main__":
    main()
