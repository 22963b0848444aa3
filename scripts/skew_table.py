#!/usr/bin/env python3
import argparse
import csv
import os
import sys

CORNERS = (("slow", "SS"), ("typical", "TT"), ("fast", "FF"))
LEVELS = (("lane", "Lane (fhgw_lane)"), ("top", "Top (fhgw_top)"))
FIELDS = {"level": 2, "corner": 2, "schedule": 2, "mean": 5, "unmatched": 2, "pin": 8, "slack": 12, "end": 1}
CHECKS = (("setup", "from"), ("hold", "into"), ("setup", "into"), ("hold", "from"))
CHECK_NAMES = {
    ("setup", "from"): "setup of paths launched at the pins",
    ("hold", "into"): "hold of paths captured at the pins",
    ("setup", "into"): "setup of paths captured at the pins",
    ("hold", "from"): "hold of paths launched at the pins",
}


class Unreadable(Exception):
    pass


def number(text):
    return None if text == "none" else float(text)


def read_dump(path):
    if not os.path.isfile(path):
        raise Unreadable(f"missing {path}")
    dump = {"means": {}, "unmatched": [], "pins": [], "slack": {}}
    ended = False
    with open(path) as channel:
        for line_number, line in enumerate(channel, 1):
            fields = line.rstrip("\n").split("\t")
            kind = fields[0]
            if kind not in FIELDS or len(fields) != FIELDS[kind] or ended:
                raise Unreadable(f"{path}:{line_number}: unparsed line")
            if kind in ("level", "corner", "schedule"):
                dump[kind] = fields[1]
            elif kind == "mean":
                dump["means"][fields[1]] = (float(fields[2]), int(fields[4]))
            elif kind == "unmatched":
                dump["unmatched"].append(fields[1])
            elif kind == "pin":
                entry, pin, clock, arrival, late, early, tap = fields[1:]
                dump["pins"].append({"entry": entry, "pin": pin, "clock": clock, "late": float(late), "tap": tap})
            elif kind == "slack":
                entry, instance, side, check = fields[1:5]
                dump["slack"][(entry, instance, check, side)] = {
                    "with": number(fields[5]), "with_path": (fields[6], fields[7]),
                    "without": number(fields[8]), "without_path": (fields[9], fields[10]),
                }
            else:
                ended = True
    if not ended:
        raise Unreadable(f"{path} ends before its last line")
    return dump


def read_schedule(path):
    with open(path, newline="") as channel:
        rows = [row for row in csv.DictReader(channel) if any((value or "").strip() for value in row.values())]
    for row in rows:
        row["offset"] = float(row["offset_ps"])
    return rows


def signed(value, digits=1):
    return "n/a" if value is None else f"{value:+.{digits}f}"


def worst(dump, entry, check, side):
    found = [item for key, item in dump["slack"].items() if key[0] == entry and key[2:] == (check, side)]
    values = [item for item in found if item["with"] is not None]
    if not values:
        return None
    return (min(values, key=lambda item: item["with"]), min(values, key=lambda item: item["without"]))


def slack_pair(dump, entry, check, side):
    found = worst(dump, entry, check, side)
    if found is None:
        return "no path"
    with_item, without_item = found
    return f"{signed(with_item['with'])} / {signed(without_item['without'])}"


def offset_cell(dump, entry):
    values = [pin["late"] for pin in dump["pins"] if pin["entry"] == entry]
    if not values:
        return "no pin"
    mean = sum(values) / len(values)
    if len(values) == 1:
        return signed(mean)
    return f"{signed(mean)} ({signed(min(values))} to {signed(max(values))})"


def served(offset):
    # an early clock gives its launches time and its captures hold margin
    if offset < 0:
        return (("setup", "from"), ("hold", "into"))
    return (("setup", "into"), ("hold", "from"))


def list_table(title, header, rows, widths=None):
    lines = [f".. list-table:: {title}" if title else ".. list-table::", "   :header-rows: 1"]
    if widths:
        lines.append(f"   :widths: {' '.join(str(width) for width in widths)}")
    lines.append("")
    for row in [header] + rows:
        for index, cell in enumerate(row):
            text = str(cell).replace("\n", " ")
            lines.append(f"   {'*' if index == 0 else ' '} - {text}" if text else f"   {'*' if index == 0 else ' '} -")
    return lines + [""]


def literal(text):
    return f"``{text}``"


def level_section(level, title, schedule, dumps):
    lines = [title, "=" * len(title), ""]
    slow = dumps["slow"]
    if not schedule:
        return lines + ["This level schedules no offset.", ""]

    pin_count = {}
    tapped = {}
    for pin in slow["pins"]:
        pin_count[pin["entry"]] = pin_count.get(pin["entry"], 0) + 1
        tapped[pin["entry"]] = tapped.get(pin["entry"], 0) + (pin["tap"] != "-")

    rows = []
    for row in schedule:
        name = row["name"]
        count = pin_count.get(name, 0)
        pins = f"{literal(row['pins'])}, {count} {'pin' if count == 1 else 'pins'}, {tapped.get(name, 0)} tapped" \
            if count else f"{literal(row['pins'])}, no pin in this layout"
        (setup_check, setup_side), (hold_check, hold_side) = served(row["offset"])
        rows.append([
            literal(name), pins, f"{row['offset']:+.0f}",
            *[offset_cell(dumps[corner], name) for corner, _ in CORNERS],
            f"{CHECK_NAMES[(setup_check, setup_side)]}: {slack_pair(slow, name, setup_check, setup_side)}",
            f"{CHECK_NAMES[(hold_check, hold_side)]}: {slack_pair(dumps['fast'], name, hold_check, hold_side)}",
            row["path"], row["reason"],
        ])
    lines += list_table(
        "scheduled offsets (ps); slack with / without the offset",
        ["entry", "clock pins", "target", "SS", "TT", "FF", "setup served, SS", "hold served, FF", "path", "reason"],
        rows, widths=[8, 12, 5, 9, 9, 9, 11, 11, 12, 14])

    rows = []
    for row in schedule:
        name = row["name"]
        served_checks = served(row["offset"])
        for check, side in CHECKS:
            cells = []
            for corner, _ in CORNERS:
                found = worst(dumps[corner], name, check, side)
                if found is None:
                    cells += ["no path", ""]
                else:
                    cells += [signed(found[0]["with"]), signed(found[1]["without"])]
            rows.append([literal(name), CHECK_NAMES[(check, side)],
                         "served" if (check, side) in served_checks else "paid", *cells])
    lines += list_table(
        "worst slack at the entry's pins with and without the offset (ps)",
        ["entry", "check", "effect", "SS with", "SS without", "TT with", "TT without", "FF with", "FF without"],
        rows)

    rows = []
    for row in schedule:
        name = row["name"]
        by_corner = {corner: {pin["pin"]: pin for pin in dumps[corner]["pins"] if pin["entry"] == name}
                     for corner, _ in CORNERS}
        for pin in sorted(by_corner["slow"], key=natural):
            tap = by_corner["slow"][pin]["tap"]
            rows.append([literal(pin), literal(name),
                         *[signed(by_corner[corner][pin]["late"]) if pin in by_corner[corner] else "n/a"
                           for corner, _ in CORNERS],
                         literal(tap) if tap != "-" else "none"])
    lines += list_table("offset of each pin from the clock's unscheduled mean (ps)",
                        ["clock pin", "entry", "SS", "TT", "FF", "tap cell"], rows)

    clocks = sorted({pin["clock"] for corner, _ in CORNERS for pin in dumps[corner]["pins"]})
    rows = []
    for clock in clocks:
        counts = {dumps[corner]["means"][clock][1] for corner, _ in CORNERS if clock in dumps[corner]["means"]}
        rows.append([literal(clock), "/".join(str(count) for count in sorted(counts)),
                     *[f"{dumps[corner]['means'][clock][0]:.1f}" if clock in dumps[corner]["means"] else "n/a"
                       for corner, _ in CORNERS]])
    lines += list_table("mean late arrival of the unscheduled sinks (ps)", ["clock", "sinks", "SS", "TT", "FF"], rows)

    unmatched = sorted({name for corner, _ in CORNERS for name in dumps[corner]["unmatched"]})
    if unmatched:
        lines += [f"No clock pin of this layout matches {', '.join(literal(name) for name in unmatched)}.", ""]
    return lines


def natural(text):
    parts = []
    number_text = ""
    for character in text + " ":
        if character.isdigit():
            number_text += character
            continue
        if number_text:
            parts.append((1, int(number_text)))
            number_text = ""
        parts.append((0, character))
    return parts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--dumps", required=True)
    parser.add_argument("--lane-schedule", required=True)
    parser.add_argument("--top-schedule", required=True)
    parser.add_argument("--run", required=True)
    parser.add_argument("--output", required=True)
    options = parser.parse_args()

    schedules = {"lane": read_schedule(options.lane_schedule), "top": read_schedule(options.top_schedule)}
    try:
        dumps = {level: {corner: read_dump(os.path.join(options.dumps, f"{level}_{corner}.tsv"))
                         for corner, _ in CORNERS} for level, _ in LEVELS}
    except Unreadable as error:
        print(f"skew table: {error}")
        sys.exit(1)

    title = "Skew schedule"
    lines = [
        "=" * len(title), title, "=" * len(title), "",
        "This page is generated by ``make skew-table`` (``scripts/skew_table.py`` from the dumps of "
        "``scripts/skew_table.tcl``), which rewrites it. "
        f"Its figures come from the final layouts of {options.run}, each timed in func mode with its own "
        "extracted parasitics at one corner a session. The entries are those of the two schedule files "
        f"that the flow applies, ``{options.lane_schedule}`` and ``{options.top_schedule}``, as they stand "
        "in this checkout, so an entry added after the layout was built shows no tap cell.",
        "",
        "An offset is the late clock arrival at a pin less the mean late arrival of the sinks of its clock "
        "that no entry names, registers and SRAM macros alike. At the top the lanes' clock pins are left out "
        "of that mean, and the lane's entries are shown once, for the lane alone.",
        "",
        "The slack without an offset is read from the same paths. For each endpoint the worst path with the "
        "offset in place is taken, and every end of it that belongs to the entry is moved back to the mean: "
        "setup gains the capture pin's early offset and loses the launch pin's late offset, and hold the "
        "reverse. Clock reconvergence credit and slews stay as built. An early entry serves the setup of "
        "paths launched at its pins and the hold of paths captured there, and pays for both on the other side.",
        "",
    ]
    for level, heading in LEVELS:
        lines += level_section(level, heading, schedules[level],
                               {corner: dumps[level][corner] for corner, _ in CORNERS})

    with open(options.output, "w") as channel:
        channel.write("\n".join(lines).rstrip("\n") + "\n")
    counts = ", ".join(f"{level} {len(schedules[level])}" for level, _ in LEVELS)
    print(f"skew table: wrote {options.output}, scheduled offsets of both levels ({counts} entries) "
          f"at SS, TT and FF from {options.run}")


main()
