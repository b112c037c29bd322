#!/usr/bin/env python3
"""Setup margin by clock, mode and corner, read from a sign-off run's timing folder."""
import argparse
import os
import re
import sys

CORNERS = [("ss", "ss_100C_1v60"), ("tt", "tt_025C_1v80"), ("ff", "ff_n40C_1v95")]
LATCH = re.compile(r"^st_[ab]\.hold\[\d+\]\.u_latch/")


def fail(message):
    sys.exit(f"setup_margin: {message}")


def read_corner(folder):
    tsv = os.path.join(folder, "sta.tsv")
    report = os.path.join(folder, "setup.rpt")
    for path in (tsv, report):
        if not os.path.isfile(path):
            fail(f"no {path}")
    sinks = {}
    slacks = []
    ended = False
    with open(tsv) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "sink":
                sinks[fields[2]] = fields[1]
            elif fields[0] == "slack" and fields[1] == "max":
                if len(fields) != 7:
                    fail(f"{tsv}: unread slack line {line.strip()}")
                slacks.append((fields[2], fields[3] == "1", float(fields[4]), fields[5], fields[6]))
            elif fields[0] == "end":
                ended = True
    if not ended or not slacks or not sinks:
        fail(f"{tsv} has no end line, slack or sink")

    def clock_of(pin):
        inst = pin.rsplit("/", 1)[0]
        for clock_pin in ("CLK", "GATE_N", "GATE"):
            if f"{inst}/{clock_pin}" in sinks:
                return sinks[f"{inst}/{clock_pin}"]
        return None

    borrow = []
    with open(report) as handle:
        text = handle.read()
    for block in text.split("Startpoint:")[1:]:
        endpoint = re.search(r"Endpoint: (\S+)", block)
        found = re.search(r"actual time borrow\s+(-?[\d.]+)", block)
        if endpoint and found and LATCH.match(endpoint.group(1) + "/"):
            borrow.append(float(found.group(1)))
    return sinks, slacks, clock_of, borrow


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--signoff", required=True, help="the run's out folder, holding timing/MODE/CORNER")
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    args = parser.parse_args()
    rows = []
    for mode in args.modes:
        for corner, folder_name in CORNERS:
            folder = os.path.join(args.signoff, "timing", mode, folder_name)
            sinks, slacks, clock_of, borrow = read_corner(folder)
            worst = {}
            latch_read = None
            for kind, port, slack, endpoint, startpoint in slacks:
                if kind not in ("setup", "output setup", "latch setup"):
                    continue
                if LATCH.match(startpoint):
                    latch_read = slack if latch_read is None else min(latch_read, slack)
                if kind == "latch setup":
                    continue
                clock = clock_of(startpoint) if port and kind == "output setup" else clock_of(endpoint)
                if clock is None:
                    clock = clock_of(startpoint)
                if clock is None:
                    continue
                key = (clock, "port" if port else "register")
                if key not in worst or slack < worst[key][0]:
                    worst[key] = (slack, endpoint)
            for clock in sorted({key[0] for key in worst}):
                register = worst.get((clock, "register"))
                port = worst.get((clock, "port"))
                rows.append((mode, corner, clock,
                             f"{register[0]:.3f}" if register else "-",
                             register[1] if register else "-",
                             f"{port[0]:.3f}" if port else "-",
                             port[1] if port else "-"))
            rows.append((mode, corner, "OFS-1 latches",
                         f"{max(borrow):.3f} borrowed" if borrow else "none in report",
                         f"of {len(borrow)} latch paths in setup.rpt",
                         f"{latch_read:.3f}" if latch_read is not None else "-",
                         "half-cycle read, latch to register"))
    widths = [max(len(str(row[i])) for row in rows) for i in range(7)]
    header = ("mode", "corner", "clock", "register", "endpoint", "port", "endpoint")
    widths = [max(width, len(name)) for width, name in zip(widths, header)]
    print("  ".join(name.ljust(width) for name, width in zip(header, widths)))
    for row in rows:
        print("  ".join(str(value).ljust(width) for value, width in zip(row, widths)))


if __name__ == "__main__":
    main()
