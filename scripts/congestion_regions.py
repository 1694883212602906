#!/usr/bin/env python3
import argparse
import re
import struct
import sys
import textwrap
import zlib

import numpy as np

LAYERS = ["met1", "met2", "met3", "met4"]
REGIONS = ["central band", "pockets", "row ends", "outer strips", "channels", "over the macros", "die margin"]


class InputError(Exception):
    pass


# DUMPS
def read_dump(path):
    try:
        with open(path) as handle:
            lines = handle.read().split("\n")
    except OSError as error:
        raise InputError(f"{path}: {error.strerror}")
    if lines and lines[-1] == "":
        lines.pop()
    dump = {"path": path, "macros": [], "layers": {}, "capacity": {}, "usage": {}}
    ended = False
    for number, line in enumerate(lines, 1):
        where = f"{path}:{number}"
        if ended:
            raise InputError(f"{where}: text after the end line")
        fields = line.split()
        if not fields:
            raise InputError(f"{where}: empty line")
        key = fields[0]
        try:
            if key in ("mode", "database", "quiet_net") and len(fields) == 2:
                dump[key] = fields[1]
            elif key == "dbu" and len(fields) == 2:
                dump["dbu"] = int(fields[1])
            elif key in ("die", "core") and len(fields) == 5:
                dump[key] = tuple(int(value) for value in fields[1:])
            elif key == "adjustments" and len(fields) > 1 and len(fields) % 2 == 1:
                dump["adjustments"] = {fields[i]: float(fields[i + 1]) for i in range(1, len(fields), 2)}
            elif key in ("grid_x", "grid_y") and len(fields) > 2:
                dump[key] = np.array([int(value) for value in fields[1:]])
            elif key == "macro" and len(fields) == 8:
                box = tuple(int(value) for value in fields[4:])
                dump["macros"].append({"name": fields[1], "master": fields[2], "orient": fields[3], "box": box})
            elif key == "layer" and len(fields) == 3 and fields[2] in ("HORIZONTAL", "VERTICAL"):
                dump["layers"][fields[1]] = fields[2]
            elif key in ("capacity", "usage") and len(fields) > 3:
                layer, row = fields[1], int(fields[2])
                if layer not in dump["layers"]:
                    raise InputError(f"{where}: {key} of layer {layer} before its layer line")
                rows = dump[key].setdefault(layer, [])
                if row != len(rows):
                    raise InputError(f"{where}: {key} row {row} of {layer} out of order")
                rows.append([float(value) for value in fields[3:]])
            elif key == "end" and len(fields) == 1:
                ended = True
            else:
                raise InputError(f"{where}: unparsed line: {line[:80]}")
        except ValueError:
            raise InputError(f"{where}: unparsed number: {line[:80]}")
    if not ended:
        raise InputError(f"{path}: no end line, the dump is cut short")
    for key in ("mode", "database", "dbu", "die", "core", "grid_x", "grid_y"):
        if key not in dump:
            raise InputError(f"{path}: no {key} line")
    if len(dump["macros"]) == 0:
        raise InputError(f"{path}: no macros")
    shape = (len(dump["grid_y"]), len(dump["grid_x"]))
    for layer in LAYERS:
        if layer not in dump["layers"]:
            raise InputError(f"{path}: no values for {layer}")
        for key in ("capacity", "usage"):
            rows = dump[key].get(layer, [])
            if len(rows) != shape[0] or any(len(row) != shape[1] for row in rows):
                raise InputError(f"{path}: {key} of {layer} is not {shape[0]} rows of {shape[1]} gcells")
            dump[key][layer] = np.array(rows, dtype=float)
    return dump


def check_pair(usage, blockage):
    if usage["mode"] not in ("route", "stored"):
        raise InputError(f"{usage['path']}: mode {usage['mode']}, not a route or a stored route")
    if blockage["mode"] != "blockage" or "quiet_net" not in blockage:
        raise InputError(f"{blockage['path']}: not a blockage run")
    for key in ("dbu", "die", "core"):
        if usage[key] != blockage[key]:
            raise InputError(f"the dumps differ in {key}")
    for key in ("grid_x", "grid_y"):
        if not np.array_equal(usage[key], blockage[key]):
            raise InputError(f"the dumps differ in {key}")
    if [macro["box"] for macro in usage["macros"]] != [macro["box"] for macro in blockage["macros"]]:
        raise InputError("the dumps place the macros differently")
    for layer in LAYERS:
        if usage["layers"][layer] != blockage["layers"][layer]:
            raise InputError(f"the dumps differ in the direction of {layer}")
        if not np.array_equal(usage["capacity"][layer], blockage["capacity"][layer]):
            raise InputError(f"the dumps differ in the track capacity of {layer}")
    if "adjustments" in usage and usage["adjustments"] != blockage["adjustments"]:
        raise InputError("the dumps were routed with different layer adjustments")
    if usage["mode"] == "route" and usage["database"] != blockage["database"]:
        raise InputError("a route and its blockage run must read the same database")


# ROUTER LOG
def read_router_log(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise InputError(f"{path}: {error.strerror}")
    resources = table_after(path, text, "Routing resources analysis:",
                            lambda fields: (fields[0], int(fields[3])))
    congestion = table_after(path, text, "Final congestion report:",
                             lambda fields: (fields[0], int(fields[2])))
    for layer in LAYERS:
        if layer not in resources or layer not in congestion:
            raise InputError(f"{path}: {layer} is missing from the router's tables")
    return {"capacity": resources, "demand": congestion}


def table_after(path, text, title, row):
    start = text.find(title)
    if start < 0:
        raise InputError(f"{path}: no '{title}' table")
    lines = text[start:].split("\n")
    rules = [number for number, line in enumerate(lines[:6]) if line.startswith("---")]
    if not rules:
        raise InputError(f"{path}: '{title}' table has no header rule")
    lines = lines[rules[0] + 1:]
    table = {}
    for line in lines:
        if line.startswith("---"):
            break
        fields = line.split()
        try:
            name, value = row(fields)
        except (IndexError, ValueError):
            raise InputError(f"{path}: unparsed line in '{title}': {line}")
        table[name] = value
    else:
        raise InputError(f"{path}: '{title}' table has no end")
    return table


# EDGES
# The grid holds a value per gcell and layer. A horizontal layer's last column and a vertical layer's last row are
# no edges of the router and are left out, which makes the totals equal the router's own table.
def edges(usage, blockage):
    result = {}
    negative = {}
    for layer in LAYERS:
        capacity = usage["capacity"][layer]
        blocked = blockage["usage"][layer]
        free = capacity - blocked
        demand = usage["usage"][layer] - blocked
        if (free < 0).any():
            raise InputError(f"{blockage['path']}: {layer} blocked beyond its tracks")
        negative[layer] = int((demand < 0).sum())
        demand = np.maximum(demand, 0.0)
        edge = np.ones(capacity.shape, dtype=bool)
        if usage["layers"][layer] == "HORIZONTAL":
            edge[:, -1] = False
        else:
            edge[-1, :] = False
        result[layer] = {"free": np.where(edge, free, 0.0), "demand": np.where(edge, demand, 0.0), "edge": edge}
    return result, negative


# REGIONS
def engine_of(name):
    found = re.search(r"g_engine\\?\[(\d+)\\?\]", name)
    return found.group(1) if found else "?"


def gcell_centers(dump):
    dbu = dump["dbu"]
    x_edges = np.append(dump["grid_x"], dump["die"][2]) / dbu
    y_edges = np.append(dump["grid_y"], dump["die"][3]) / dbu
    return x_edges, y_edges, (x_edges[:-1] + x_edges[1:]) / 2, (y_edges[:-1] + y_edges[1:]) / 2


def floorplan(dump, channel):
    dbu = dump["dbu"]
    macros = [dict(macro, um=tuple(value / dbu for value in macro["box"])) for macro in dump["macros"]]
    middle = (dump["die"][1] + dump["die"][3]) / 2 / dbu
    south = [macro for macro in macros if (macro["um"][1] + macro["um"][3]) / 2 < middle]
    north = [macro for macro in macros if macro not in south]
    if not south or not north:
        raise InputError(f"{dump['path']}: the macros do not form two rows")
    core = tuple(value / dbu for value in dump["core"])
    plan = {
        "core": core,
        "macros": macros,
        "band": (max(macro["um"][3] for macro in south) + channel, min(macro["um"][1] for macro in north) - channel),
        "west": min(macro["um"][0] for macro in macros) - channel,
        "east": max(macro["um"][2] for macro in macros) + channel,
        "south_bottom": min(macro["um"][1] for macro in south),
        "north_top": max(macro["um"][3] for macro in north),
        "pockets": [],
    }
    if plan["band"][0] >= plan["band"][1]:
        raise InputError(f"{dump['path']}: no band between the macro rows")
    for macro in sorted(north, key=lambda item: item["um"][0]):
        left, right = macro["um"][0], macro["um"][2]
        if any(other["um"][0] < right and other["um"][2] > left for other in south):
            continue
        west_ends = [other["um"][2] for other in south if other["um"][2] <= left]
        east_starts = [other["um"][0] for other in south if other["um"][0] >= right]
        x0 = max(west_ends) + channel if west_ends else plan["west"]
        x1 = min(east_starts) - channel if east_starts else plan["east"]
        plan["pockets"].append((f"pocket, engine {engine_of(macro['name'])}", (x0, core[1], x1, plan["band"][0])))
    return plan


def region_maps(dump, plan):
    _, _, x_mid, y_mid = gcell_centers(dump)
    x, y = np.meshgrid(x_mid, y_mid)
    core = plan["core"]
    region = np.full(x.shape, -1)
    part = np.full(x.shape, "", dtype=object)

    def claim(mask, name, part_name):
        mask = mask & (region < 0)
        region[mask] = REGIONS.index(name)
        part[mask] = part_name

    def inside(box):
        return (x >= box[0]) & (x < box[2]) & (y >= box[1]) & (y < box[3])

    claim(~inside(core), "die margin", "die margin")
    for macro in plan["macros"]:
        claim(inside(macro["um"]), "over the macros", "over the macros")
    claim((y >= plan["band"][0]) & (y < plan["band"][1]), "central band", "central band")
    claim(x < plan["west"], "row ends", "row end, west")
    claim(x >= plan["east"], "row ends", "row end, east")
    for name, box in plan["pockets"]:
        claim(inside(box), "pockets", name)
    claim(y < plan["south_bottom"], "outer strips", "outer strip, south")
    claim(y >= plan["north_top"], "outer strips", "outer strip, north")
    claim(np.ones(x.shape, dtype=bool), "channels", "channels")
    return region, part


# TABLES
def statistics(pairs):
    free = np.concatenate([pair[0] for pair in pairs]) if pairs else np.zeros(0)
    demand = np.concatenate([pair[1] for pair in pairs]) if pairs else np.zeros(0)
    open_edges = (free > 0) | (demand > 0)
    ratio = np.where(free > 0, demand / np.where(free > 0, free, 1.0), np.where(demand > 0, np.inf, 0.0))
    count = int(open_edges.sum())
    return {
        "edges": count,
        "capacity": float(free.sum()),
        "demand": float(demand.sum()),
        "usage": float(demand.sum() / free.sum()) if free.sum() > 0 else float("nan"),
        "over90": int((ratio[open_edges] > 0.9).sum()),
        "full": int((ratio[open_edges] == 1.0).sum()),
        "over100": int((ratio[open_edges] > 1.0).sum()),
    }


def worst_edge(entries):
    best = None
    for layer, free, demand, rows, cols in entries:
        open_edges = (free > 0) | (demand > 0)
        if not open_edges.any():
            continue
        ratio = np.where(free > 0, demand / np.where(free > 0, free, 1.0), np.inf)
        key = np.where(open_edges, ratio * 1e6 + demand, -1.0)
        index = int(np.argmax(key))
        candidate = (float(key[index]), layer, float(demand[index]), float(free[index]), int(rows[index]), int(cols[index]))
        if best is None or candidate[0] > best[0]:
            best = candidate
    return best


def share(count, total):
    return f"{100.0 * count / total:5.1f}" if total else "    -"


def gcell_box(dump, row, col):
    x_edges, y_edges, _, _ = gcell_centers(dump)
    return f"({x_edges[col]:.1f}, {y_edges[row]:.1f})-({x_edges[col + 1]:.1f}, {y_edges[row + 1]:.1f})"


def region_table(dump, grid, region, names, label, by_layer=True):
    rows_index, cols_index = np.indices(region.shape)
    header = (f"{label:<20} {'layer':<6} {'edges':>6} {'capacity':>9} {'demand':>8} {'usage %':>7} "
              f"{'>90 %':>6} {'=100 %':>6} {'>100 %':>6}  worst gcell edge")
    lines = [header, "-" * len(header)]
    for name in names:
        mask = region == name
        entries = []
        pairs = []
        for layer in LAYERS:
            keep = mask & grid[layer]["edge"]
            pair = (grid[layer]["free"][keep], grid[layer]["demand"][keep])
            pairs.append(pair)
            entries.append((layer, pair[0], pair[1], rows_index[keep], cols_index[keep]))
        rows = [(layer, [pairs[i]], [entries[i]]) for i, layer in enumerate(LAYERS)] if by_layer else []
        first = rows[0][0] if rows else "all"
        for layer_name, layer_pairs, layer_entries in rows + [("all", pairs, entries)]:
            stats = statistics(layer_pairs)
            worst = worst_edge(layer_entries)
            if worst is None:
                where = "no open edge"
            else:
                _, layer_of, demand, free, row, col = worst
                percent = f"{100.0 * demand / free:.0f} %" if free > 0 else "over a closed edge"
                on = f" {layer_of}" if layer_name == "all" else ""
                where = f"{percent} ({demand:.0f} of {free:.0f}){on} at {gcell_box(dump, row, col)}"
            usage = f"{100.0 * stats['usage']:7.2f}" if stats["capacity"] > 0 else "      -"
            title = display_name(name) if layer_name == first else ""
            lines.append(f"{title:<20} {layer_name:<6} {stats['edges']:>6} {stats['capacity']:>9.0f} "
                         f"{stats['demand']:>8.0f} {usage} {share(stats['over90'], stats['edges']):>6} "
                         f"{share(stats['full'], stats['edges']):>6} {share(stats['over100'], stats['edges']):>6}  {where}")
    return lines


def display_name(name):
    return REGIONS[name] if isinstance(name, (int, np.integer)) else name


# BUSIEST PLACES
# Clusters join gcells that touch at a side or a corner and have an edge above 90 % on any layer.
def busy_clusters(grid, part):
    ny, nx = part.shape
    busy = np.zeros((ny, nx), dtype=bool)
    full = np.zeros((ny, nx), dtype=int)
    for layer in LAYERS:
        free, demand = grid[layer]["free"], grid[layer]["demand"]
        ratio = np.where(free > 0, demand / np.where(free > 0, free, 1.0), np.where(demand > 0, np.inf, 0.0))
        busy |= ratio > 0.9
        full += (ratio >= 1.0).astype(int)
    seen = np.zeros_like(busy)
    clusters = []
    for row, col in zip(*np.nonzero(busy)):
        if seen[row, col]:
            continue
        stack = [(row, col)]
        seen[row, col] = True
        members = []
        while stack:
            r, c = stack.pop()
            members.append((r, c))
            for dr in (-1, 0, 1):
                for dc in (-1, 0, 1):
                    rr, cc = r + dr, c + dc
                    if 0 <= rr < ny and 0 <= cc < nx and busy[rr, cc] and not seen[rr, cc]:
                        seen[rr, cc] = True
                        stack.append((rr, cc))
        rows = [member[0] for member in members]
        cols = [member[1] for member in members]
        parts = sorted({part[r, c] for r, c in members})
        clusters.append({
            "gcells": len(members),
            "full": int(sum(full[r, c] for r, c in members)),
            "box": (min(rows), min(cols), max(rows), max(cols)),
            "parts": parts,
        })
    clusters.sort(key=lambda item: (-item["gcells"], -item["full"]))
    return clusters, busy


def busiest_windows(grid, size, count):
    free = sum(grid[layer]["free"] for layer in LAYERS)
    demand = sum(grid[layer]["demand"] for layer in LAYERS)
    window_free = sliding_sum(free, size)
    window_demand = sliding_sum(demand, size)
    ratio = np.where(window_free > 0, window_demand / np.where(window_free > 0, window_free, 1.0), -1.0)
    taken = np.zeros(ratio.shape, dtype=bool)
    windows = []
    for index in np.argsort(-ratio, axis=None):
        row, col = np.unravel_index(index, ratio.shape)
        if taken[row, col] or ratio[row, col] < 0:
            continue
        windows.append((float(ratio[row, col]), float(window_demand[row, col]), float(window_free[row, col]), row, col))
        taken[max(0, row - size + 1):row + size, max(0, col - size + 1):col + size] = True
        if len(windows) == count:
            break
    return windows


def sliding_sum(values, size):
    padded = np.pad(np.cumsum(np.cumsum(values, axis=0), axis=1), ((1, 0), (1, 0)))
    return padded[size:, size:] - padded[:-size, size:] - padded[size:, :-size] + padded[:-size, :-size]


# PICTURE
# The text comes from the layout viewer's own stroke font, rasterized at the pixel grid, so that the picture needs
# no plotting package.
def text_mask(text, height):
    try:
        import klayout.db as db
    except ImportError:
        raise InputError("the picture needs the klayout Python module for its text")
    region = db.TextGenerator.default_generator().text(text, 0.001, 1.0)
    box = region.bbox()
    step = max(1, round(700 / height))
    nx = box.width() // step + 2
    ny = 700 // step + 2
    cells = region.rasterize(db.Point(box.left - step, -step), db.Vector(step, step), nx, ny)
    return np.clip(np.array(cells, dtype=float)[::-1] / (step * step), 0.0, 1.0)


def put_text(image, text, x, y, height=10, color=(0, 0, 0)):
    mask = text_mask(text.upper(), height)
    h, w = mask.shape
    h = min(h, image.shape[0] - y)
    w = min(w, image.shape[1] - x)
    if h <= 0 or w <= 0:
        return 0
    alpha = mask[:h, :w, None]
    image[y:y + h, x:x + w] = (image[y:y + h, x:x + w] * (1 - alpha) + np.array(color) * alpha).astype(np.uint8)
    return mask.shape[1]


STOPS = [(0.0, (28, 36, 96)), (0.3, (30, 110, 170)), (0.55, (40, 170, 140)), (0.75, (230, 215, 60)),
         (0.9, (240, 130, 30)), (1.0, (200, 20, 20))]
OVER = (230, 0, 230)
CLOSED = (150, 150, 150)


def colors(ratio):
    ratio = np.clip(ratio, 0.0, 1.0)
    out = np.zeros(ratio.shape + (3,))
    for (low, low_color), (high, high_color) in zip(STOPS, STOPS[1:]):
        mask = (ratio >= low) & (ratio <= high)
        t = ((ratio - low) / (high - low))[..., None]
        out[mask] = (np.array(low_color) * (1 - t) + np.array(high_color) * t)[mask]
    return out.astype(np.uint8)


def draw_box(image, x0, y0, x1, y1, color, dotted=False):
    x0, x1 = sorted((max(0, x0), min(image.shape[1] - 1, x1)))
    y0, y1 = sorted((max(0, y0), min(image.shape[0] - 1, y1)))
    for xs, ys in (((x0, x1 + 1), (y0, y0 + 1)), ((x0, x1 + 1), (y1, y1 + 1)),
                   ((x0, x0 + 1), (y0, y1 + 1)), ((x1, x1 + 1), (y0, y1 + 1))):
        patch = image[ys[0]:ys[1], xs[0]:xs[1]]
        if dotted:
            keep = (np.add.outer(np.arange(patch.shape[0]) + ys[0], np.arange(patch.shape[1]) + xs[0]) // 3) % 2 == 0
            patch[keep] = color
        else:
            patch[:] = color


def picture(path, dump, grid, plan, worst, caption):
    width = 1200
    margin = 20
    die_w = dump["die"][2] / dump["dbu"]
    die_h = dump["die"][3] / dump["dbu"]
    scale = (width - 2 * margin) / die_w
    map_w = width - 2 * margin
    map_h = int(round(die_h * scale))
    top = 40
    height = top + map_h + 70 + 16 * len(caption)
    image = np.full((height, width, 3), 255, dtype=np.uint8)

    x_edges, y_edges, _, _ = gcell_centers(dump)
    px = (np.arange(map_w) + 0.5) / scale
    py = die_h - (np.arange(map_h) + 0.5) / scale
    cols = np.clip(np.searchsorted(x_edges, px, side="right") - 1, 0, len(x_edges) - 2)
    rows = np.clip(np.searchsorted(y_edges, py, side="right") - 1, 0, len(y_edges) - 2)

    worst_ratio = np.full(grid[LAYERS[0]]["free"].shape, -1.0)
    open_any = np.zeros(worst_ratio.shape, dtype=bool)
    for layer in LAYERS:
        free, demand = grid[layer]["free"], grid[layer]["demand"]
        open_edges = (free > 0) | (demand > 0)
        ratio = np.where(free > 0, demand / np.where(free > 0, free, 1.0), np.inf)
        worst_ratio = np.where(open_edges, np.maximum(worst_ratio, ratio), worst_ratio)
        open_any |= open_edges
    cell_colors = colors(np.where(np.isfinite(worst_ratio), worst_ratio, 1.0))
    cell_colors[worst_ratio > 1.0] = OVER
    cell_colors[~open_any] = CLOSED
    image[top:top + map_h, margin:margin + map_w] = cell_colors[rows[:, None], cols[None, :]]

    def to_px(x, y):
        return margin + int(round(x * scale)), top + int(round((die_h - y) * scale))

    def outline(box, color, dotted=False):
        x0, y1 = to_px(box[0], box[1])
        x1, y0 = to_px(box[2], box[3])
        draw_box(image, x0, y0, x1, y1, color, dotted)

    outline((0, 0, die_w, die_h), (0, 0, 0))
    outline(plan["core"], (90, 90, 90), dotted=True)
    outline((plan["core"][0], plan["band"][0], plan["core"][2], plan["band"][1]), (255, 255, 255), dotted=True)
    for name, box in plan["pockets"]:
        outline(box, (255, 255, 255), dotted=True)
    for macro in plan["macros"]:
        outline(macro["um"], (0, 0, 0))
        kind = "state" if "u_state" in macro["name"] else "data"
        x0, y1 = to_px(macro["um"][0], macro["um"][1])
        put_text(image, f"{kind} sram {engine_of(macro['name'])}", x0 + 6, y1 - 16, 8, (40, 40, 40))
    if worst is not None:
        _, _, _, _, row, col = worst
        x0, y1 = to_px(x_edges[col], y_edges[row])
        x1, y0 = to_px(x_edges[col + 1], y_edges[row + 1])
        draw_box(image, x0 - 4, y0 - 4, x1 + 4, y1 + 4, (0, 0, 0))
        draw_box(image, x0 - 5, y0 - 5, x1 + 5, y1 + 5, (255, 255, 255))

    put_text(image, "Global route: usage of the adjusted capacity, worst of met1 to met4 per gcell",
             margin, 12, 11)
    bar_y = top + map_h + 16
    bar_w = 400
    ramp = colors(np.linspace(0.0, 1.0, bar_w))
    image[bar_y:bar_y + 14, margin:margin + bar_w] = ramp[None, :, :]
    draw_box(image, margin, bar_y, margin + bar_w - 1, bar_y + 13, (0, 0, 0))
    for value in (0.0, 0.5, 0.9, 1.0):
        x = margin + int(round(value * (bar_w - 1)))
        image[bar_y + 14:bar_y + 19, x] = 0
        put_text(image, f"{value * 100:.0f}%", max(margin, x - 10), bar_y + 22, 8)
    legend_x = margin + bar_w + 30
    image[bar_y:bar_y + 14, legend_x:legend_x + 14] = OVER
    put_text(image, "over 100%", legend_x + 20, bar_y + 3, 8)
    image[bar_y:bar_y + 14, legend_x + 120:legend_x + 134] = CLOSED
    put_text(image, "no open track (macros)", legend_x + 140, bar_y + 3, 8)
    draw_box(image, legend_x + 330, bar_y, legend_x + 344, bar_y + 13, (0, 0, 0))
    put_text(image, "worst gcell edge", legend_x + 350, bar_y + 3, 8)
    put_text(image, "dotted: core, central band, pockets", legend_x + 500, bar_y + 3, 8)
    for number, line in enumerate(caption):
        put_text(image, line, margin, bar_y + 44 + 16 * number, 8)
    write_png(path, image, {"Comment": " / ".join(caption)})


def write_png(path, image, text):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    data = b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
    for key, value in text.items():
        data += chunk(b"tEXt", key.encode("latin-1") + b"\x00" + value.encode("latin-1", "replace"))
    data += chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b"")
    with open(path, "wb") as handle:
        handle.write(data)


# MAIN
def main():
    parser = argparse.ArgumentParser(description="Global-route congestion by region and layer.")
    parser.add_argument("--usage", required=True, help="dump of a route or a stored route")
    parser.add_argument("--blockage", required=True, help="dump of the blockage run on the route's input database")
    parser.add_argument("--log", help="route stage log whose router tables the totals must equal")
    parser.add_argument("--channel", type=float, default=40.0, help="macro channel width in um")
    parser.add_argument("--picture", help="PNG heat map to write")
    parser.add_argument("--clusters", type=int, default=8, help="busy clusters to list")
    args = parser.parse_args()

    usage = read_dump(args.usage)
    blockage = read_dump(args.blockage)
    check_pair(usage, blockage)
    grid, negative = edges(usage, blockage)
    if usage["mode"] == "route" and any(negative.values()):
        raise InputError("a route has less usage than its own blockage run on some edges")
    plan = floorplan(usage, args.channel)
    region, part = region_maps(usage, plan)

    print(f"route: dump {args.usage}, mode {usage['mode']}, of {usage['database']}")
    print(f"capacity: dump {args.blockage}, mode blockage, of {blockage['database']}, quiet net {blockage['quiet_net']}")
    adjustments = blockage.get("adjustments", {})
    print("layer adjustments: " + ", ".join(f"{layer} {value:g}" for layer, value in adjustments.items()))
    print(f"gcells: {len(usage['grid_x'])} x {len(usage['grid_y'])}; band y {plan['band'][0]:.2f} to "
          f"{plan['band'][1]:.2f}; slice channels x {plan['west']:.2f} and {plan['east']:.2f}; "
          + "; ".join(f"{name} x {box[0]:.2f} to {box[2]:.2f}" for name, box in plan["pockets"]))
    for layer, count in negative.items():
        if count:
            print(f"note: {count} {layer} edges of the route carry less than the blockage run, taken as no demand")

    totals = {layer: (grid[layer]["free"].sum(), grid[layer]["demand"].sum()) for layer in LAYERS}
    if args.log:
        router = read_router_log(args.log)
        print(f"router tables of {args.log}:")
        for layer in LAYERS:
            capacity, demand = totals[layer]
            print(f"  {layer}: capacity {capacity:.0f} here, {router['capacity'][layer]} in the log; "
                  f"demand {demand:.0f} here, {router['demand'][layer]} in the log")
            if capacity != router["capacity"][layer]:
                raise InputError(f"{layer}: the capacity differs from the router's derated resources")
            if usage["mode"] == "route" and demand != router["demand"][layer]:
                raise InputError(f"{layer}: the demand differs from the router's final congestion report")
        if usage["mode"] == "stored":
            print("  the log's demand is that of the stage's first route, before its repairs; not compared")
    else:
        print("router tables: not compared (no log given)")

    print()
    print("Edges are the gcell edges with capacity or demand on a layer, and the shares are of them. A gcell counts")
    print("in the region that holds its centre. The worst edge is the fullest, and of those the one with most tracks.")
    print()
    print("\n".join(region_table(usage, grid, region, range(len(REGIONS)), "region")))
    print()
    parts = ["central band"] + [name for name, _ in plan["pockets"]] + [
        "row end, west", "row end, east", "outer strip, south", "outer strip, north", "channels"]
    print("\n".join(region_table(usage, grid, part, parts, "part", by_layer=False)))

    print()
    clusters, busy = busy_clusters(grid, part)
    x_edges, y_edges, _, _ = gcell_centers(usage)
    print(f"gcells with an edge over 90 %: {int(busy.sum())}, in {len(clusters)} clusters; the largest:")
    for cluster in clusters[:args.clusters]:
        r0, c0, r1, c1 = cluster["box"]
        print(f"  {cluster['gcells']:4d} gcells, {cluster['full']:4d} full edges, "
              f"x {x_edges[c0]:.1f} to {x_edges[c1 + 1]:.1f}, y {y_edges[r0]:.1f} to {y_edges[r1 + 1]:.1f}: "
              + ", ".join(cluster["parts"]))
    print("busiest windows of 4 x 4 gcells, all layers:")
    for ratio, demand, free, row, col in busiest_windows(grid, 4, 5):
        print(f"  {100 * ratio:5.1f} % ({demand:.0f} of {free:.0f}) at ({x_edges[col]:.1f}, {y_edges[row]:.1f})-"
              f"({x_edges[col + 4]:.1f}, {y_edges[row + 4]:.1f}), {part[row + 2, col + 2]}")

    if args.picture:
        rows_index, cols_index = np.indices(region.shape)
        inside = region != REGIONS.index("die margin")
        worst = worst_edge([(layer, grid[layer]["free"][inside & grid[layer]["edge"]],
                             grid[layer]["demand"][inside & grid[layer]["edge"]],
                             rows_index[inside & grid[layer]["edge"]], cols_index[inside & grid[layer]["edge"]])
                            for layer in LAYERS])
        caption = [f"route: scripts/congestion_dump.tcl, mode {usage['mode']}, on {usage['database']}",
                   f"capacity: scripts/congestion_dump.tcl, mode blockage, on {blockage['database']}",
                   *textwrap.wrap("scripts/congestion_regions.py " + " ".join(sys.argv[1:]), 150)]
        picture(args.picture, usage, grid, plan, worst, caption)
        print(f"picture: {args.picture}")


if __name__ == "__main__":
    try:
        main()
    except InputError as error:
        print(f"congestion_regions: {error}", file=sys.stderr)
        sys.exit(1)
