#!/usr/bin/env python3
import argparse
import re

from check_common import lane_of, read_dump, read_schedule, schedule_for, scheduled_offset

INSERTION_LIMITS = {"lane": 350.0, "flat": 600.0}


# each planting edits a copy in place and prints what the failing check must show
def rewrite(path, change):
    with open(path) as channel:
        lines = channel.read().split("\n")
    with open(path, "w") as channel:
        channel.write("\n".join(change(lines)))


def latest_core_sink(dump):
    sinks = [sink for sink in dump["sinks"] if "core_clk" in sink["clocks"] and sink["late"] is not None]
    return max(sinks, key=lambda sink: sink["late"])


def set_sink(lines, pin, field, value):
    for index, line in enumerate(lines):
        fields = line.split("\t")
        if fields[0] in ("sink", "tree") and fields[1] == pin:
            fields[field] = f"{value:.2f}"
            lines[index] = "\t".join(fields)
    return lines


def late_sink(options):
    # one register past the insertion limit
    dump = read_dump(options.dump)
    sink = latest_core_sink(dump)
    level = dump["level"]
    source = dump["sources"]["core_clk"]
    late = max(sink["late"], source + INSERTION_LIMITS[level]) + 50.0
    rewrite(options.dump, lambda lines: set_sink(lines, sink["pin"], 3, late))
    print(f"{late - source:.1f} ps at {sink['pin']}")


def slew(options):
    # a 60 ps limit on core_clk, and one pin far over it
    dump = read_dump(options.dump)
    sink = latest_core_sink(dump)
    worst = max(pin["slew"] or 0.0 for pin in dump["sinks"] + dump["tree"])
    planted = max(worst, 60.0) + 1000.0

    def change(lines):
        lines = set_sink(lines, sink["pin"], 5, planted)
        return lines[:3] + ["limit\tcore_clk\t60.00"] + lines[3:]

    rewrite(options.dump, change)
    print(f"{planted:.1f} ps at {sink['pin']}")


def hold_slack(options):
    def change(lines):
        for index, line in enumerate(lines):
            fields = line.split("\t")
            if fields[:2] == ["slack", "hold"]:
                lines[index] = "\t".join(["slack", "hold", "-7.77", fields[3], "planted_endpoint", "1"])
        return lines

    rewrite(options.dump, change)
    print("planted_endpoint")


def unannotated(options):
    # one loaded driver whose net the parasitics missed
    dump = read_dump(options.dump)
    pin = latest_core_sink(dump)["pin"]

    def change(lines):
        for index, line in enumerate(lines):
            if line.startswith("annotation\t"):
                return lines[:index] + ["annotation\t1\t0", f"unannotated\t{pin}"] + lines[index + 1:]
        raise SystemExit("no annotation line to plant in")

    rewrite(options.dump, change)
    print("without parasitics")


def schedule_row(options):
    # a row for the latest core_clk pin that the schedules leave alone,
    # in the lane schedule when that pin is inside a lane
    dump = read_dump(options.dump)
    level = "lane" if dump["level"] == "lane" else "top"
    rows = schedule_for(level, read_schedule(options.lane_schedule, True), read_schedule(options.top_schedule, False))
    sinks = [sink for sink in dump["sinks"] if "core_clk" in sink["clocks"] and sink["late"] is not None
             and scheduled_offset(sink["pin"], rows) is None]
    pin = max(sinks, key=lambda sink: sink["late"])["pin"]
    lane = lane_of(pin)
    schedule = options.lane_schedule if level == "lane" or lane else options.top_schedule
    if lane:
        pin = pin[len(lane) + 1:]
    with open(schedule, "a+") as channel:
        channel.seek(0)
        if not channel.read().strip():
            channel.write("name,pins,offset_ps,path,reason\n")
        channel.write(f"planted_offset,{pin},{options.offset},planted path,planted reason\n")
    print("planted_offset")


def slvt_netlist(options):
    count = 0

    def swap(match):
        nonlocal count
        count += 1
        return match.group(1) + ("SL" if count % 3 == 0 else match.group(2))

    with open(options.netlist) as channel:
        text = channel.read()
    text = re.sub(r"^(\s*[A-Za-z0-9_]+_ASAP7_75t_)(L|R)(?=\s)", swap, text, flags=re.M)
    with open(options.netlist, "w") as channel:
        channel.write(text)
    print("FAIL")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("late_sink")
    command.add_argument("dump")
    command.set_defaults(run=late_sink)
    command = commands.add_parser("slew")
    command.add_argument("dump")
    command.set_defaults(run=slew)
    command = commands.add_parser("hold_slack")
    command.add_argument("dump")
    command.set_defaults(run=hold_slack)
    command = commands.add_parser("unannotated")
    command.add_argument("dump")
    command.set_defaults(run=unannotated)
    command = commands.add_parser("schedule_row")
    command.add_argument("dump")
    command.add_argument("--offset", required=True)
    command.add_argument("--lane-schedule", required=True)
    command.add_argument("--top-schedule", required=True)
    command.set_defaults(run=schedule_row)
    command = commands.add_parser("slvt")
    command.add_argument("netlist")
    command.set_defaults(run=slvt_netlist)
    options = parser.parse_args()
    options.run(options)


main()
