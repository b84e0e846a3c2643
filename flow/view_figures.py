#!/usr/bin/env python3
"""Stream-port figures of the SS and FF timing models, as a table for the integration notes."""

import argparse
import re
import sys
import tomllib

# Input TDATA bits 63:52 are ignored by the stream format, so they have no arcs.
STREAM_DATA_BITS = 52
# Output TDATA bits 31:30 are tied to zero, so they have no clock arc either.
OUTPUT_DATA_BITS = 30
CLOCK = "core_clk"

TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[^\s(){}:;,"]+|[(){}:;,]')


class ViewError(Exception):
    pass


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    return TOKEN.findall(text)


def unquote(token):
    return token[1:-1] if token.startswith('"') else token


# A group is (kind, arguments, attributes, subgroups). Complex attributes such as values(...) are kept as lists.
def parse_group(items, position):
    attributes = {}
    groups = []
    while items[position] != "}":
        name = items[position]
        if items[position + 1] == ":":
            attributes[name] = unquote(items[position + 2])
            position += 4 if items[position + 3] == ";" else 3
            continue
        if items[position + 1] != "(":
            raise ViewError(f"unexpected {name!r} in Liberty")
        close = items.index(")", position)
        arguments = [unquote(item) for item in items[position + 2:close] if item != ","]
        position = close + 1
        if items[position] == "{":
            inner, position = parse_group(items, position + 1)
            groups.append((name, arguments, *inner))
        else:
            attributes[name] = arguments
            position += 1 if items[position] == ";" else 0
    return (attributes, groups), position + 1


def read_cell(path):
    with open(path) as handle:
        items = tokens(handle.read())
    if items[:2] != ["library", "("]:
        raise ViewError(f"{path} is not a Liberty library")
    start = items.index("{")
    (_, groups), _ = parse_group(items, start + 1)
    cells = [group for group in groups if group[0] == "cell"]
    if len(cells) != 1:
        raise ViewError(f"{path} holds {len(cells)} cells, not one")
    return cells[0]


def pins(group):
    found = {}
    for subgroup in group[3]:
        if subgroup[0] == "pin":
            found[subgroup[1][0]] = subgroup
        elif subgroup[0] == "bus":
            found.update(pins(subgroup))
    return found


def numbers(attribute):
    return [float(value) for value in ",".join(attribute).split(",") if value.strip()]


def at_load(table, load):
    values = numbers(table[2]["values"])
    if "index_1" not in table[2]:
        return values[0]
    index = numbers(table[2]["index_1"])
    if len(index) != len(values):
        raise ViewError("table with more than one axis")
    for low in range(len(index) - 1):
        if load <= index[low + 1] or low == len(index) - 2:
            share = (load - index[low]) / (index[low + 1] - index[low])
            return values[low] + share * (values[low + 1] - values[low])
    return values[0]


# The worst rise or fall value of the pin's arc of this type from the clock.
def arc(library, cell_pins, pin, timing_type, load=None):
    if pin not in cell_pins:
        raise ViewError(f"{library}: no pin {pin}")
    tables = {"setup_rising": ("rise_constraint", "fall_constraint"),
              "hold_rising": ("rise_constraint", "fall_constraint"),
              "rising_edge": ("cell_rise", "cell_fall")}[timing_type]
    for timing in cell_pins[pin][3]:
        attributes = timing[2]
        if timing[0] != "timing" or attributes.get("related_pin") != CLOCK:
            continue
        if attributes.get("timing_type") != timing_type:
            continue
        found = [at_load(group, load) for group in timing[3] if group[0] in tables]
        if len(found) != 2:
            raise ViewError(f"{library}: {timing_type} arc of {pin} lacks a rise or fall table")
        return max(found)
    raise ViewError(f"{library}: no {timing_type} arc from {CLOCK} on {pin}")


def worst(library, cell_pins, bus, width, timing_type, load=None):
    return max(arc(library, cell_pins, f"{bus}[{bit}]", timing_type, load) for bit in range(width))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("slow", nargs="?", default="views/lohr_dof_ss.lib")
    parser.add_argument("fast", nargs="?", default="views/lohr_dof_ff.lib")
    parser.add_argument("--limits", default="signoff/lohr_dof.limits.toml")
    options = parser.parse_args()

    with open(options.limits, "rb") as handle:
        limits = tomllib.load(handle)
    load = next(port["load_ff"] for port in limits["timing"]["port"] if port["name"] == "*")

    rows = [
        (f"setup, s_axis_tdata (worst of {STREAM_DATA_BITS} bits)",
         lambda lib, p: worst(lib, p, "s_axis_tdata", STREAM_DATA_BITS, "setup_rising")),
        ("setup, s_axis_tvalid", lambda lib, p: arc(lib, p, "s_axis_tvalid", "setup_rising")),
        (f"clock to output, s_axis_tready at {load:g} fF",
         lambda lib, p: arc(lib, p, "s_axis_tready", "rising_edge", load)),
        (f"clock to output, m_axis_tdata (worst of {OUTPUT_DATA_BITS} bits) at {load:g} fF",
         lambda lib, p: worst(lib, p, "m_axis_tdata", OUTPUT_DATA_BITS, "rising_edge", load)),
        (f"hold, s_axis_tdata (worst of {STREAM_DATA_BITS} bits)",
         lambda lib, p: worst(lib, p, "s_axis_tdata", STREAM_DATA_BITS, "hold_rising")),
        ("hold, s_axis_tvalid", lambda lib, p: arc(lib, p, "s_axis_tvalid", "hold_rising")),
        ("hold, s_axis_tlast", lambda lib, p: arc(lib, p, "s_axis_tlast", "hold_rising")),
        ("hold, s_axis_tuser", lambda lib, p: arc(lib, p, "s_axis_tuser", "hold_rising")),
    ]

    try:
        corners = [(path, pins(read_cell(path))) for path in (options.slow, options.fast)]
        figures = [(label, [figure(path, cell_pins) for path, cell_pins in corners]) for label, figure in rows]
    except (OSError, ViewError) as error:
        print(f"view_figures: {error}", file=sys.stderr)
        return 1

    width = max(len(label) for label, _ in figures)
    rule = f"{'=' * width}  {'=' * 7}  {'=' * 7}"
    print(rule)
    print(f"{'Figure (ps)':<{width}}  {'SS':>7}  {'FF':>7}")
    print(rule)
    for label, (slow, fast) in figures:
        print(f"{label:<{width}}  {slow:7.1f}  {fast:7.1f}")
    print(rule)

    # A fast model written in a session that also held the slow libraries carries the slow clock-to-output.
    for label, (slow, fast) in figures:
        if label.startswith("clock to output") and fast >= slow:
            print(f"view_figures: FF {label} is not below SS ({fast:.1f} against {slow:.1f} ps)", file=sys.stderr)
            return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
