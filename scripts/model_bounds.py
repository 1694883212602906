#!/usr/bin/env python3
import argparse
import re
import sys

# A bound under set_max_delay -ignore_clock_latency does not depend on the clock's slew, so every row of a
# bounded arc's table takes the row at zero clock slew, shifted so that its zero-slew point equals the bound's
# check as the routed tile gives it.
BOUNDED_TYPES = ("setup_rising", "setup_falling")
TABLES = {"rise": "rise_constraint", "fall": "fall_constraint"}


class ModelError(Exception):
    pass


def read_bounds(path):
    bounds = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if line.startswith("#") or not line.strip():
                continue
            words = line.split()
            if len(words) != 4 or words[1] not in TABLES:
                raise ModelError(f"{path}:{number}: unreadable line '{line.strip()}'")
            port, transition, constraint, clock = words
            bounds[(port, transition)] = (float(constraint), clock)
    return bounds


def read_templates(text):
    templates = {}
    for match in re.finditer(r"lu_table_template\((\w+)\)\s*\{([^}]*)\}", text):
        name, body = match.groups()
        variables = dict(re.findall(r"(variable_\d)\s*:\s*(\w+)\s*;", body))
        indices = dict(re.findall(r"(index_\d)\s*\(\s*\"([^\"]*)\"\s*\)", body))
        templates[name] = (variables, {key: [float(v) for v in value.split(",")] for key, value in indices.items()})
    return templates


def block_end(lines, start):
    depth = 0
    for index in range(start, len(lines)):
        depth += lines[index].count("{") - lines[index].count("}")
        if depth == 0:
            return index
    raise ModelError(f"the group opened at line {start + 1} is not closed")


def table_rows(lines, start, end):
    text = " ".join(line.strip() for line in lines[start:end + 1])
    match = re.search(r"values\s*\((.*)\)\s*;", text)
    if not match:
        raise ModelError(f"no values in the table at line {start + 1}")
    rows = [[float(v) for v in row.split(",")] for row in re.findall(r"\"([^\"]*)\"", match.group(1))]
    if not rows or len({len(row) for row in rows}) != 1:
        raise ModelError(f"the table at line {start + 1} is not rectangular")
    return rows


def format_table(indent, rows):
    cells = ['"' + ",".join(f"{value:.6g}" for value in row) + '"' for row in rows]
    return [f"{indent}values({cells[0]}" + (",\\" if len(cells) > 1 else ");")] + \
        [f"{indent}{cell}" + (",\\" if index < len(cells) - 1 else ");") for index, cell in enumerate(cells[1:], 1)]


def rewrite(text, bounds):
    templates = read_templates(text)
    lines = text.split("\n")
    changes = []
    for port in sorted({port for port, _ in bounds}):
        starts = [index for index, line in enumerate(lines) if re.match(rf'\s*pin\("{re.escape(port)}"\)\s*\{{', line)]
        if len(starts) != 1:
            raise ModelError(f"{port} is bounded but the model has {len(starts)} pin groups for it")
        pin_start = starts[0]
        pin_end = block_end(lines, pin_start)
        arcs = [index for index in range(pin_start, pin_end) if re.match(r"\s*timing\s*\(\s*\)\s*\{", lines[index])]
        if not arcs:
            raise ModelError(f"{port} is bounded but has no arc in the model")
        for arc_start in arcs:
            arc_end = block_end(lines, arc_start)
            body = "\n".join(lines[arc_start:arc_end + 1])
            related = re.search(r'related_pin\s*:\s*"([^"]+)"', body)
            kind = re.search(r"timing_type\s*:\s*(\w+)", body)
            if not related or not kind or kind.group(1) not in BOUNDED_TYPES:
                raise ModelError(f"{port} has an arc ({kind.group(1) if kind else 'no type'}) that its bound does "
                                 "not give")
            for transition, table in TABLES.items():
                if (port, transition) not in bounds:
                    raise ModelError(f"{port} has no bound for its {transition} transition")
                constraint, clock = bounds[(port, transition)]
                if clock != related.group(1):
                    raise ModelError(f"{port} is bounded against {clock}, its arc against {related.group(1)}")
                heads = [index for index in range(arc_start, arc_end)
                         if re.match(rf"\s*{table}\s*\((\w+)\)\s*\{{", lines[index])]
                if len(heads) != 1:
                    raise ModelError(f"{port} has {len(heads)} {table} tables in one arc")
                head = heads[0]
                template = re.match(rf"\s*{table}\s*\((\w+)\)", lines[head]).group(1)
                variables, indices = templates.get(template, ({}, {}))
                if variables.get("variable_1") != "related_pin_transition" or \
                        variables.get("variable_2") != "constrained_pin_transition" or \
                        indices.get("index_1", [None])[0] != 0.0 or indices.get("index_2", [None])[0] != 0.0:
                    raise ModelError(f"{template} does not start at zero clock and input slew")
                table_end = block_end(lines, head)
                rows = table_rows(lines, head + 1, table_end - 1)
                shift = constraint - rows[0][0]
                new_rows = [[value + shift for value in rows[0]] for _ in rows]
                indent = re.match(r"(\s*)", lines[head + 1]).group(1)
                lines[head + 1:table_end] = format_table(indent, new_rows)
                changes.append((port, transition, rows[0][0], constraint, min(row[0] for row in rows)))
                arc_end = block_end(lines, arc_start)
                pin_end = block_end(lines, pin_start)
    return "\n".join(lines), changes


def main():
    parser = argparse.ArgumentParser(description="Rewrites the arcs of bounded inputs in a timing model.")
    parser.add_argument("--model", required=True)
    parser.add_argument("--bounds", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    try:
        bounds = read_bounds(args.bounds)
        with open(args.model) as handle:
            text, changes = rewrite(handle.read(), bounds)
    except (ModelError, OSError, ValueError) as error:
        print(f"FAIL {args.model}: {error}")
        return 1
    with open(args.out, "w") as handle:
        handle.write(text)
    for port, transition, written, constraint, lowest in changes:
        print(f"{port} {transition}: check at zero slews {written:.4f} -> {constraint:.4f} ns "
              f"(lowest row {lowest:.4f})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
