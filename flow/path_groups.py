"""Setup paths grouped by start and end unit, from report_checks -format json."""
import argparse
import collections
import json
import re
import sys

PS = 1e12


def unit_of(pin):
    if "/" not in pin:
        return "port"
    match = re.match(r"(u_[a-z_0-9]+)", pin)
    return match.group(1) if match else "top"


def reading(path, ideal):
    data = path["source_path"]
    launch = path["source_clock_path"][-1]["arrival"] if path.get("source_clock_path") else 0.0
    capture = path["target_clock_path"][-1]["arrival"] if path.get("target_clock_path") else 0.0
    if ideal:
        # before the tree the clock paths carry no latency
        launch = capture = 0.0
    # a register's clock-to-output counts with the cells, a port's delay with none
    cell = data[0]["arrival"] - launch if "/" in data[0]["pin"] and not ideal else 0.0
    wire = 0.0
    depth = 0
    previous = None
    for point in data:
        if previous is not None:
            step = point["arrival"] - previous["arrival"]
            if point["instance"] and point["instance"] == previous["instance"]:
                cell += step
                # the launching register's clock-to-output is no logic level
                depth += point["instance"] != data[0]["instance"]
            else:
                wire += step
        previous = point
    start = data[0]["pin"]
    end = data[-1]["pin"]
    # launch latency against capture latency and the common-path credit
    clock = launch - capture - path.get("crpr", 0.0)
    return {
        "start": start, "end": end,
        "slack": path["slack"] * PS, "depth": depth,
        "cell": cell * PS, "wire": wire * PS,
        "launch": launch * PS, "capture": capture * PS, "clock": clock * PS,
        "margin": path.get("margin", 0.0) * PS,
    }


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("json")
    parser.add_argument("--groups", type=int, default=12)
    parser.add_argument("--ideal", action="store_true", help="placed design, clocks without latency")
    parser.add_argument("--below", type=float, default=0.0, help="count paths under this slack, ps")
    args = parser.parse_args()
    with open(args.json) as handle:
        text = handle.read()
    try:
        paths = json.loads(text)["checks"]
    except (ValueError, KeyError) as error:
        sys.exit(f"path_groups: {args.json} is not a path report: {error}")
    if not paths:
        sys.exit(f"path_groups: no path in {args.json}")
    readings = [reading(path, args.ideal) for path in paths if path.get("source_path")]
    if len(readings) != len(paths):
        sys.exit(f"path_groups: {len(paths) - len(readings)} paths without a data path")
    groups = collections.defaultdict(list)
    for item in readings:
        groups[(unit_of(item["start"]), unit_of(item["end"]))].append(item)
    order = sorted(groups.items(), key=lambda entry: min(item["slack"] for item in entry[1]))
    worst = min(item["slack"] for item in readings)
    under = sum(item["slack"] < args.below for item in readings)
    print(f"paths read {len(readings)}, worst slack {worst:.1f} ps, {under} under {args.below:g} ps")
    print(f"{'start unit':<14}{'end unit':<14}{'paths':>6}{'under':>6}{'worst':>8}{'depth':>6}"
          f"{'cells':>7}{'wires':>7}{'clock':>7}  worst path")
    for (start, end), items in order[:args.groups]:
        first = min(items, key=lambda item: item["slack"])
        count = sum(item["slack"] < args.below for item in items)
        print(f"{start:<14}{end:<14}{len(items):>6}{count:>6}{first['slack']:>8.1f}{first['depth']:>6}"
              f"{first['cell']:>7.0f}{first['wire']:>7.0f}{first['clock']:>7.0f}  {first['start']} -> {first['end']}")


if __name__ == "__main__":
    main()
