#!/usr/bin/env python3
"""Integration SDC of one mode, with the port budgets counted from the routed block's measured mean clock arrival."""

import argparse
import pathlib
import re
import sys

FLOW_PORTS = "FLOW_FREE_TEST_PORTS"
HELPER_WORDS = ("::env(", "at_mean_arrival", "mean_clock_arrival", "{*}$", "/opt/signoff")


def fail(message):
    sys.exit(f"write_handoff_sdc: {message}")


def depth_change(line):
    depth = 0
    escaped = False
    for character in line:
        if escaped:
            escaped = False
        elif character == "\\":
            escaped = True
        elif character in "{[":
            depth += 1
        elif character in "}]":
            depth -= 1
    return depth


def split_commands(lines):
    """Top-level Tcl commands as (kind, lines), kind being blank, comment or command."""
    items = []
    pending = []
    depth = 0
    for line in lines:
        if pending:
            pending.append(line)
            depth += depth_change(line)
        elif not line.strip():
            items.append(("blank", [line]))
            continue
        elif line.lstrip().startswith("#"):
            items.append(("comment", [line]))
            continue
        else:
            pending = [line]
            depth = depth_change(line)
        if depth <= 0:
            items.append(("command", pending))
            pending = []
    if pending:
        fail(f"unbalanced command: {pending[0].strip()}")
    return items


def read_arrivals(paths):
    arrivals = {}
    for path in paths:
        match = re.fullmatch(r"clock_arrival_(\w+)\.tsv", pathlib.Path(path).name)
        if not match:
            fail(f"{path} is not named clock_arrival_CORNER.tsv")
        for line in pathlib.Path(path).read_text().splitlines():
            clock, value = line.split("\t")
            arrivals.setdefault(clock, {})[match.group(1)] = float(value)
    if not arrivals:
        fail("no clock arrival read")
    corners = list(next(iter(arrivals.values())))
    if any(list(by_corner) != corners for by_corner in arrivals.values()):
        fail("the arrival files do not give every clock at every corner")
    return arrivals, corners


class Writer:
    def __init__(self, arrivals, corners):
        self.arrivals = arrivals
        self.corners = corners
        self.edges = {}
        self.lines = []

    def arrival_block(self):
        choices = " ".join(self.corners)
        block = [
            "# Mean clock arrival at the registers of the routed block, by corner (ps)",
            f"if {{![info exists ::circle_lde_corner] || $::circle_lde_corner ni {{{choices}}}}} {{",
            f'  error "set ::circle_lde_corner to one of {choices} before reading this SDC"',
            "}",
        ]
        for clock, by_corner in self.arrivals.items():
            table = " ".join(f"{corner} {by_corner[corner]:.2f}" for corner in self.corners)
            block.append(f"set {clock}_arrival [dict get {{{table}}} $::circle_lde_corner]")
        return block

    def port_delay(self, text):
        match = re.fullmatch(r"(set_input_delay|set_output_delay) \{\*\}\$(\w+) (-max|-min) (\S+) (.*)", text)
        if not match or match.group(2) not in self.edges:
            return None
        command, edge, side, value, rest = match.groups()
        clock = self.edges[edge]
        arrival = f"${clock}_arrival"
        # An output's external delay counts back from the capturing edge, so the arrival comes off it
        if command == "set_input_delay":
            delay = arrival if float(value) == 0 else f"[expr {{{arrival} + {value}}}]"
        else:
            delay = f"[expr {{-{arrival}}}]" if float(value) == 0 else f"[expr {{{value} - {arrival}}}]"
        return f"{command} -clock {clock} {side} {delay} {rest}"

    def process(self, lines):
        comments = []
        for kind, item in split_commands(lines):
            if kind == "comment":
                comments.append(item[0].strip())
                continue
            if kind == "blank":
                self.lines.extend(comments + [""])
                comments = []
                continue
            text = " ".join(line.strip() for line in item)
            first = item[0].strip()

            # Constraints of the implementation flow alone
            if first == f"if {{[info exists ::env({FLOW_PORTS})]}} {{":
                comments = []
                continue
            if first == f"if {{![info exists ::env({FLOW_PORTS})]}} {{":
                flow_note = [index for index, line in enumerate(comments) if FLOW_PORTS in line]
                self.lines.extend(comments[:flow_note[0]] if flow_note else comments)
                comments = []
                self.process([line[2:] if line.startswith("  ") else line for line in item[1:-1]])
                continue

            self.lines.extend(comments)
            comments = []
            source = re.fullmatch(r"source (\S+)", text)
            if source and "signoff" in source.group(1):
                self.lines.extend(self.arrival_block())
                continue
            if source:
                included = pathlib.Path(source.group(1))
                if not included.is_file():
                    fail(f"{included} is missing")
                body = included.read_text().splitlines()
                if body and body[0].startswith("#"):
                    body = body[1:]
                while body and not body[0].strip():
                    body = body[1:]
                self.process(body)
                continue
            edge = re.fullmatch(r"set (\w+) \[at_mean_arrival (\w+)\]", text)
            if edge:
                if edge.group(2) not in self.arrivals:
                    fail(f"no measured arrival for {edge.group(2)}")
                self.edges[edge.group(1)] = edge.group(2)
                continue
            delay = self.port_delay(text)
            if delay:
                self.lines.append(delay)
                continue
            if any(word in text for word in HELPER_WORDS):
                fail(f"cannot write without the sign-off helper: {first}")
            self.lines.extend(item)
        self.lines.extend(comments)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("mode_sdc")
    parser.add_argument("arrivals", nargs="+", help="clock_arrival_CORNER.tsv of each corner")
    parser.add_argument("-o", "--output", required=True)
    arguments = parser.parse_args()

    mode_sdc = pathlib.Path(arguments.mode_sdc)
    lines = mode_sdc.read_text().splitlines()
    title = re.fullmatch(r"# (.*) \((ps, fF)\)", lines[0])
    if not title:
        fail(f"{mode_sdc} does not begin with its title and units")
    arrivals, corners = read_arrivals(arguments.arrivals)

    writer = Writer(arrivals, corners)
    writer.process(lines[1:])
    header = [
        f"# {title.group(1)}, for chip integration ({title.group(2)})",
        f"# Written by flow/lib/write_handoff_sdc.py from {mode_sdc.as_posix()}, with the mean clock arrival that",
        "# flow/lib/write_views.tcl measured on the routed database. It needs no sign-off helper: set",
        f"# ::circle_lde_corner to one of {' '.join(corners)} before reading it.",
        "",
    ]
    body = []
    for line in writer.lines:
        if line or (body and body[-1]):
            body.append(line)
    while body and not body[-1]:
        body.pop()
    pathlib.Path(arguments.output).write_text("\n".join(header + body) + "\n")


if __name__ == "__main__":
    main()
