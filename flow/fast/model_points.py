#!/usr/bin/env python3
"""Extra load points in the clock-to-output tables of a block's timing model.

The model writer tables each output's clock-to-output delay and slew at the pin's own capacitance
and at a few loads of its driving cell's table (for example 11.0, 23.04, 46.08 and 92.16 fF), and
a top interpolates linearly between them. Where the routed block's delay bends between two points,
the model is off in the middle of the interval: on release 1.3's scan_out[9] (an inverter into
11 fF of its own wire) by 1.0 ps at 16 fF, while it equals the block within 0.01 ps at its points.

  plan     writes the request for flow/fast/model_points.tcl: for each output with
           clock-to-output arcs, its own capacitance, the clock slews of its tables and the loads
           of its tables with the midpoint of each interval added.
  apply    reads the measured timing and writes the model with the midpoints in its tables.
           The block is measured without derates, as the model's arcs are plain delays, at the
           model's own points too; the model's value at each point minus the measured one must
           be one constant for each table within --spread (it is 0 for the early groups and
           about 0.2 ps for the late ones), and that difference, taken linearly between the two
           neighbouring points, is added to the measured value at each midpoint. So the model
           keeps its own values at its points and gains the block's curve between them.
  Anything it cannot read or match (a table whose axes it does not know, a port without a
  measured point, a point that the model does not reproduce) ends it with an error.
"""

import argparse
import re
import sys

TABLES = ("cell_rise", "cell_fall", "rise_transition", "fall_transition")
EARLY, LATE = 0, 1
# measured line: port slew load, then early/late arrival and slew, rise and fall
COLUMNS = {("cell_rise", EARLY): 0, ("cell_fall", EARLY): 1, ("cell_rise", LATE): 2, ("cell_fall", LATE): 3,
           ("rise_transition", EARLY): 4, ("fall_transition", EARLY): 5,
           ("rise_transition", LATE): 6, ("fall_transition", LATE): 7}


def numbers(text):
    return [float(value) for value in text.replace('"', " ").replace(",", " ").replace("\\", " ").split()]


def read_templates(text):
    templates = {}
    for match in re.finditer(r"lu_table_template\((\w+)\)\s*\{(.*?)\}", text, re.S):
        body = match.group(2)
        variables = dict(re.findall(r"variable_(\d)\s*:\s*(\w+)\s*;", body))
        indexes = {key: numbers(value) for key, value in re.findall(r'index_(\d)\("([^"]*)"\)', body)}
        axes = {}
        # a one-variable template may carry its values as index_1 or index_2
        if len(variables) == 1 and len(indexes) == 1:
            axes[variables["1"]] = next(iter(indexes.values()))
        else:
            for key, variable in variables.items():
                if key not in indexes:
                    raise ValueError(f"template {match.group(1)}: no index_{key}")
                axes[variable] = indexes[key]
        templates[match.group(1)] = (list(variables[key] for key in sorted(variables)), axes, match)
    return templates


def output_pins(text):
    """(name, start, end) of each output pin block that has clock-to-output arcs."""
    starts = [(match.start(), match.group(1)) for match in re.finditer(r'\bpin\("([^"]+)"\)', text)]
    pins = []
    for index, (start, name) in enumerate(starts):
        end = starts[index + 1][0] if index + 1 < len(starts) else len(text)
        block = text[start:end]
        # a bus group's header may follow the pin before it, so the pin's own direction is the first
        direction = re.search(r"direction\s*:\s*(\w+)", block)
        if not direction:
            raise ValueError(f"{name}: no direction")
        if direction.group(1) != "output":
            continue
        kinds = re.findall(r"timing_type\s*:\s*(\w+)", block)
        if not kinds:
            continue
        if set(kinds) != {"rising_edge"} or len(kinds) != 2:
            raise ValueError(f"{name}: arcs {kinds}, two rising_edge arcs (early, late) expected")
        related = set(re.findall(r'related_pin\s*:\s*"([^"]+)"', block))
        if len(related) != 1:
            raise ValueError(f"{name}: related pins {related}, one expected")
        pins.append((name, start, end))
    if not pins:
        raise ValueError("no output with clock-to-output arcs")
    return pins


def pin_tables(text, start, end, templates):
    """Own capacitance and the tables of one pin: [(group, kind, template, values, span)]."""
    block = text[start:end]
    own = re.search(r"\bcapacitance\s*:\s*([\d.eE+-]+)\s*;", block)
    if not own:
        raise ValueError("no capacitance")
    groups = [match for match in re.finditer(r"timing\(\)\s*\{", block)]
    tables = []
    for number, group in enumerate(groups):
        group_end = groups[number + 1].start() if number + 1 < len(groups) else len(block)
        body = block[group.start():group_end]
        early = "sdf_cond" in body
        for match in re.finditer(r"(\w+)\((\w+)\)\s*\{\s*values\(([^;]*)\);\s*\}", body):
            kind, template = match.group(1), match.group(2)
            if kind not in TABLES:
                raise ValueError(f"table {kind} not known")
            if template not in templates:
                raise ValueError(f"table {kind}: no template {template}")
            rows = [numbers(row) for row in re.findall(r'"([^"]*)"', match.group(3))]
            span = (start + group.start() + match.start(), start + group.start() + match.end())
            tables.append((EARLY if early else LATE, kind, template, rows, span))
    found = {(kind, group) for group, kind, *_ in tables}
    if found != set(COLUMNS):
        raise ValueError(f"tables {sorted(found)}, the four of an early and a late group expected")
    return float(own.group(1)), tables


def axes_of(template, templates):
    variables, axes, _ = templates[template]
    loads = axes.get("total_output_net_capacitance")
    slews = axes.get("input_net_transition", [None])
    if loads is None or set(variables) - {"input_net_transition", "total_output_net_capacitance"}:
        raise ValueError(f"template {template}: axes {variables} not known")
    return variables, slews, loads


def refined(loads):
    points = []
    for index, load in enumerate(loads):
        points.append(load)
        if index + 1 < len(loads):
            points.append(round((load + loads[index + 1]) / 2.0, 4))
    return points


def plan(args):
    text = open(args.lib).read()
    templates = read_templates(text)
    with open(args.out, "w") as out:
        for name, start, end in output_pins(text):
            own, tables = pin_tables(text, start, end, templates)
            slews, loads = set(), set()
            for _, _, template, _, _ in tables:
                _, table_slews, table_loads = axes_of(template, templates)
                slews.update(value for value in table_slews if value is not None)
                loads.update(refined(table_loads))
            if not slews:
                raise ValueError(f"{name}: no clock slew axis")
            out.write(f"{name} {own:g} {','.join(f'{value:g}' for value in sorted(slews))} "
                      f"{','.join(f'{value:g}' for value in sorted(loads))}\n")
    return 0


def read_measured(path):
    measured = {}
    done = False
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words == ["DONE"]:
                done = True
                continue
            if len(words) != 12 or words[0] != "POINT":
                raise ValueError(f"{path}: line not understood: {line.strip()}")
            values = [float(value) for value in words[4:]]
            if any(abs(value) > 1e20 for value in values):
                raise ValueError(f"{path}: {words[1]} not timed at slew {words[2]} load {words[3]}")
            measured[words[1], round(float(words[2]), 4), round(float(words[3]), 4)] = values
    if not done:
        raise ValueError(f"{path}: the measurement stopped before its end")
    return measured


def apply(args):
    text = open(args.lib).read()
    templates = read_templates(text)
    measured = read_measured(args.measured)
    edits = []
    new_templates = {}
    worst = (0.0, "")
    gain = (0.0, "")
    outputs = output_pins(text)
    pins = len(outputs)
    for name, start, end in outputs:
        own, tables = pin_tables(text, start, end, templates)
        for group, kind, template, rows, span in tables:
            variables, slews, loads = axes_of(template, templates)
            column = COLUMNS[kind, group]
            two = len(variables) == 2
            if two and variables != ["input_net_transition", "total_output_net_capacitance"]:
                raise ValueError(f"{name} {kind}: template {template} axes in the order {variables}")
            if len(rows) != len(slews) or any(len(row) != len(loads) for row in rows):
                raise ValueError(f"{name} {kind}: table of {len(rows)} rows against template {template}")
            # a one-dimension slew table holds its values at the clock's smallest slew
            row_slews = slews if two else [min(measured_slews(measured, name))]

            def value(slew, load):
                key = (name, round(slew, 4), round(load, 4))
                if key not in measured:
                    raise ValueError(f"{name}: no measured point at slew {slew:g} load {load:g}")
                return measured[key][column]

            points = refined(loads)
            new_rows = []
            for row, slew in zip(rows, row_slews):
                offsets = [model - value(slew, load) for model, load in zip(row, loads)]
                spread = max(offsets) - min(offsets)
                if spread > args.spread:
                    raise ValueError(f"{name} {kind} {'early' if group == EARLY else 'late'} at slew {slew:g}: "
                                     f"model minus block {min(offsets):+.3f} to {max(offsets):+.3f} ps over its "
                                     f"points, more than {args.spread} ps apart")
                if spread > worst[0]:
                    worst = (spread, f"{name} {kind}")
                new_row = []
                for index, load in enumerate(points):
                    if index % 2 == 0:
                        new_row.append(row[index // 2])
                        continue
                    low, high = index // 2, index // 2 + 1
                    share = (load - loads[low]) / (loads[high] - loads[low])
                    offset = offsets[low] + share * (offsets[high] - offsets[low])
                    middle = value(slew, load) + offset
                    linear = row[low] + share * (row[high] - row[low])
                    if abs(middle - linear) > gain[0]:
                        gain = (abs(middle - linear), f"{name} {kind} at slew {slew:g} load {load:g}")
                    new_row.append(middle)
                new_rows.append(new_row)
            key = (template, tuple(points))
            if key not in new_templates:
                new_templates[key] = f"{template}_points"
            edits.append((span, kind, new_templates[key], new_rows))

    # the new templates after the last template of the library, the tables rewritten in place
    last = max(match.end() for _, _, match in templates.values())
    definitions = []
    for (template, points), new_name in new_templates.items():
        variables, _, _ = axes_of(template, templates)
        lines = [f"  lu_table_template({new_name}) {{"]
        for number, variable in enumerate(variables, 1):
            lines.append(f"    variable_{number} : {variable};")
        for number, variable in enumerate(variables, 1):
            axis = points if variable == "total_output_net_capacitance" else templates[template][1][variable]
            lines.append(f'    index_{number}("{",".join(f"{value:g}" for value in axis)}");')
        lines.append("  }")
        definitions.append("\n".join(lines))
    pieces = []
    cursor = 0
    for (first, last_char), kind, new_name, rows in sorted(edits):
        pieces.append(text[cursor:first])
        body = ",\\\n ".join('"' + ",".join(f"{value:.2f}" for value in row) + '"' for row in rows)
        pieces.append(f"{kind}({new_name}) {{\n values({body});\n        }}")
        cursor = last_char
    pieces.append(text[cursor:])
    result = "".join(pieces)
    result = result[:last] + "\n" + "\n".join(definitions) + result[last:]
    with open(args.out, "w") as out:
        out.write(result)
    print(f"model points: {len(edits)} tables of {pins} outputs rewritten with "
          f"{len(new_templates)} new templates; model minus block at the model's points varies by at most "
          f"{worst[0]:.3f} ps ({worst[1]}); largest change at a midpoint against the linear value "
          f"{gain[0]:.2f} ps ({gain[1]})")
    return 0


def measured_slews(measured, name):
    return [slew for port, slew, _ in measured if port == name]


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    commands = parser.add_subparsers(dest="command", required=True)
    first = commands.add_parser("plan")
    first.add_argument("--lib", required=True)
    first.add_argument("--out", required=True)
    second = commands.add_parser("apply")
    second.add_argument("--lib", required=True)
    second.add_argument("--measured", required=True)
    second.add_argument("--out", required=True)
    second.add_argument("--spread", type=float, default=0.25,
                        help="ps by which model minus block may vary over a table's points")
    args = parser.parse_args()
    try:
        return plan(args) if args.command == "plan" else apply(args)
    except (OSError, ValueError) as error:
        print(f"model points: {error}", file=sys.stderr)
        return 1


if __name__ == "__main__":
    sys.exit(main())
