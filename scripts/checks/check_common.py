import argparse
import csv
import os
import re
import sys

CORNERS = ("SS", "FF", "TT")
MODES = ("func", "shift")
LANES = [f"u_lane{index}" for index in range(8)]

FIELD_COUNTS = {
    "level": 2, "mode": 2, "corner": 2, "slack": 6, "annotation": 3, "unannotated": 2,
    "limit": 3, "source": 4, "sink": 8, "tree": 5, "end": 1,
}


class CannotRun(Exception):
    pass


def run(key, limit, body):
    try:
        passed, figure, *note = body()
    except Exception as error:
        print(f"{key}: cannot run: {error}")
        print(f"CHECK {key} FAIL unrun {limit}")
        sys.exit(2)
    print(" ".join([f"CHECK {key} {'PASS' if passed else 'FAIL'} {figure} {limit}"] + note))
    sys.exit(0 if passed else 1)


def arguments(*extra):
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", choices=("lane", "top"), required=True)
    parser.add_argument("--dumps", required=True)
    for name, default in extra:
        parser.add_argument(name, default=default)
    return parser.parse_args()


def number(text):
    return None if text == "none" else float(text)


def read_dump(path):
    if not os.path.isfile(path):
        raise CannotRun(f"missing {path}")
    dump = {"slack": {}, "unannotated": [], "limits": {}, "sources": {}, "sinks": [], "tree": []}
    ended = False
    with open(path) as channel:
        for line_number, line in enumerate(channel, 1):
            fields = line.rstrip("\n").split("\t")
            kind = fields[0]
            if kind not in FIELD_COUNTS or len(fields) != FIELD_COUNTS[kind] or ended:
                raise CannotRun(f"{path}:{line_number}: unparsed line")
            if kind in ("level", "mode", "corner"):
                dump[kind] = fields[1]
            elif kind == "slack":
                dump["slack"][fields[1]] = (number(fields[2]), fields[3], fields[4], int(fields[5]))
            elif kind == "annotation":
                dump["annotation"] = (int(fields[1]), int(fields[2]))
            elif kind == "unannotated":
                dump["unannotated"].append(fields[1])
            elif kind == "limit":
                dump["limits"][fields[1]] = float(fields[2])
            elif kind == "source":
                dump["sources"][fields[1]] = number(fields[3])
            elif kind == "sink":
                pin, clocks, late, early, slew, sink_kind, cell = fields[1:]
                dump["sinks"].append({
                    "pin": pin, "clocks": [clock for clock in clocks.split(",") if clock],
                    "late": number(late), "early": number(early), "slew": number(slew),
                    "kind": sink_kind, "cell": cell,
                })
            elif kind == "tree":
                pin, clocks, slew, cell = fields[1:]
                dump["tree"].append({
                    "pin": pin, "clocks": [clock for clock in clocks.split(",") if clock],
                    "slew": number(slew), "cell": cell,
                })
            else:
                ended = True
    if not ended:
        raise CannotRun(f"{path} ends before its last line")
    if dump["unannotated"]:
        raise CannotRun(f"{path}: {len(dump['unannotated'])} loaded drivers without parasitics, "
                        f"first {dump['unannotated'][0]}")
    return dump


def dump_path(directory, level, mode, corner):
    return os.path.join(directory, f"{'lane' if level == 'lane' else 'flat'}_{mode}_{corner}.tsv")


def read_dumps(directory, level, modes=MODES, corners=CORNERS):
    return {(mode, corner): read_dump(dump_path(directory, level, mode, corner))
            for mode in modes for corner in corners}


def lane_of(pin):
    head = pin.split("/", 1)[0]
    return head if head in LANES else None


# schedule files: name, pins, offset_ps, path, reason
SCHEDULE_COLUMNS = ("name", "pins", "offset_ps", "path", "reason")


def pattern_regex(pattern):
    parts = []
    for character in pattern:
        if character == "*":
            parts.append(".*")
        elif character == "?":
            parts.append(".")
        else:
            parts.append(re.escape(character))
    return "".join(parts)


def read_schedule(path, required):
    if not os.path.isfile(path):
        if required:
            raise CannotRun(f"missing {path}")
        return []
    rows = []
    with open(path, newline="") as channel:
        reader = csv.DictReader(channel)
        if reader.fieldnames is None or any(column not in reader.fieldnames for column in SCHEDULE_COLUMNS):
            raise CannotRun(f"{path} lacks the columns {', '.join(SCHEDULE_COLUMNS)}")
        for row in reader:
            if not any((value or "").strip() for value in row.values()):
                continue
            try:
                offset = float(row["offset_ps"])
            except (TypeError, ValueError):
                raise CannotRun(f"{path}: offset of {row['name']} is not a number")
            patterns = (row["pins"] or "").replace("{", " ").replace("}", " ").split()
            rows.append({
                "name": (row["name"] or "").strip(), "patterns": patterns, "offset": offset,
                "path": (row["path"] or "").strip(), "reason": (row["reason"] or "").strip(),
                "regex": re.compile("|".join(f"(?:{pattern_regex(pattern)})" for pattern in patterns) or "(?!)"),
                "file": path,
            })
    return rows


def schedule_for(level, lane_schedule, top_schedule):
    # at the top every lane row applies to each lane under its instance name
    if level == "lane":
        return [dict(row, scope=None) for row in lane_schedule]
    rows = [dict(row, scope="top") for row in top_schedule]
    rows += [dict(row, scope="lane") for row in lane_schedule]
    return rows


def scheduled_offset(pin, rows):
    lane = lane_of(pin)
    local = pin[len(lane) + 1:] if lane else pin
    for row in rows:
        if row["scope"] is None and row["regex"].fullmatch(pin):
            return row
        if row["scope"] == "top" and lane is None and row["regex"].fullmatch(pin):
            return row
        if row["scope"] == "lane" and lane is not None and row["regex"].fullmatch(local):
            return row
    return None


def clock_groups(dump, rows):
    # sinks by clock, each with its arrival against the unscheduled mean
    groups = {}
    for sink in dump["sinks"]:
        for clock in sink["clocks"]:
            groups.setdefault(clock, []).append(sink)
    result = {}
    for clock, sinks in groups.items():
        missing = [sink["pin"] for sink in sinks if sink["late"] is None]
        if missing:
            raise CannotRun(f"{dump['mode']} {dump['corner']}: {len(missing)} {clock} sinks have no arrival, first {missing[0]}")
        entries = [(sink, scheduled_offset(sink["pin"], rows)) for sink in sinks]
        free = [sink["late"] for sink, row in entries if row is None]
        if not free:
            raise CannotRun(f"{dump['mode']} {dump['corner']}: every {clock} sink is scheduled, so there is no mean")
        mean = sum(free) / len(free)
        result[clock] = {"mean": mean, "entries": entries}
    return result
