#!/usr/bin/env python3
import argparse
import os
import sys

MODES = ("func", "shift")
CORNERS = ("ss", "ff")
CHECKS = ("setup", "hold", "latest", "earliest")
MEANING = {
    "setup": "latest arrival an input may have",
    "hold": "earliest arrival an input may have",
    "latest": "latest arrival at an output (clock to output, max)",
    "earliest": "earliest arrival at an output (clock to output, min)",
}
# A model that is too kind lets the chip accept a late setup arrival or an early hold arrival, or promises an
# output that is earlier (max) or later (min) than it is. The sign turns each difference into that optimism.
OPTIMISM = {"setup": 1, "hold": -1, "latest": -1, "earliest": 1}
# Well under the 0.05 ns hold uncertainty, the smallest margin that the constraints carry.
LIMIT_NS = 0.020
# A pessimistic model costs the chip margin but hides no failure, so it is held to a looser bound.
PESSIMISM_LIMIT_NS = 0.100


class TableError(Exception):
    pass


def read_table(path):
    rows = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if line.startswith("#") or not line.strip():
                continue
            words = line.split()
            if len(words) != 6 or words[1] not in CHECKS or words[5] not in ("check", "bound"):
                raise TableError(f"{path}:{number}: unreadable line '{line.strip()}'")
            port, check, time, slack, clock, kind = words
            if (port, check) in rows:
                raise TableError(f"{path}:{number}: {port} {check} given twice")
            rows[(port, check)] = (float(time), float(slack), clock, kind)
    if not rows:
        raise TableError(f"{path} holds no port")
    return rows


def compare(flat, model, label, report, failures):
    for key in sorted(set(flat) - set(model)):
        failures.append(f"{label}: {key[0]} {key[1]} is timed flat but not by the model")
    for key in sorted(set(model) - set(flat)):
        failures.append(f"{label}: {key[0]} {key[1]} is timed by the model but not flat")
    worst = None
    bounds = []
    for check in CHECKS:
        rows = []
        for key in sorted(set(flat) & set(model)):
            if key[1] != check:
                continue
            flat_time, _, flat_clock, kind = flat[key]
            model_time, _, model_clock, _ = model[key]
            if flat_clock != model_clock:
                failures.append(f"{label}: {key[0]} {check} is against {flat_clock} flat and {model_clock} in the model")
            difference = model_time - flat_time
            optimism = OPTIMISM[check] * difference
            row = (abs(difference), optimism, key[0], flat_time, model_time)
            (bounds if kind == "bound" else rows).append(row)
            if optimism > LIMIT_NS or -optimism > PESSIMISM_LIMIT_NS:
                failures.append(f"{label}: {key[0]} {check}{' (bound)' if kind == 'bound' else ''} differs by "
                                f"{difference:+.4f} ns, {'optimistic' if optimism > 0 else 'pessimistic'}")
        if not rows:
            failures.append(f"{label}: no port has a {check} check")
            continue
        largest = max(rows)
        kindest = max(rows, key=lambda row: row[1])
        report.append(f"  {check:8s} {len(rows):3d} ports ({MEANING[check]})")
        report.append(f"           largest difference {largest[0]:.4f} ns at {largest[2]} "
                      f"(flat {largest[3]:.4f}, model {largest[4]:.4f})")
        report.append(f"           most optimistic    {kindest[1]:+.4f} ns at {kindest[2]}")
        if worst is None or largest[0] > worst[0]:
            worst = (largest[0], largest[2], check)
    if worst:
        report.append(f"  worst clocked port: {worst[1]} ({worst[2]}), {worst[0]:.4f} ns")
    if bounds:
        report.append("  ports under set_max_delay -ignore_clock_latency, held to the same limits:")
        for _, optimism, port, flat_time, model_time in bounds:
            report.append(f"    {port}: flat {flat_time:.4f}, model {model_time:.4f}, optimism {optimism:+.4f} ns")


def main():
    parser = argparse.ArgumentParser(description="Compares the port tables of flat timing and of the timing models.")
    parser.add_argument("--tables", required=True,
                        help="folder with ports_flat_MODE_CORNER.txt and ports_model_MODE_CORNER.txt")
    parser.add_argument("--models", required=True, help="folder of the models, for the report")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    report = [f"Timing models in {args.models} against flat timing of the routed tile, each under its mode's",
              "constraints. Times in ns from the clock's edge at its port. Difference = model - flat, signed so that",
              f"a positive value is optimism of the model. Limits on every port: {LIMIT_NS:.3f} ns of optimism and",
              f"{PESSIMISM_LIMIT_NS:.3f} ns of pessimism.", ""]
    failures = []
    for mode in MODES:
        for corner in CORNERS:
            label = f"{mode} {corner}"
            report.append(f"MODE {mode} CORNER {corner} (millau_t1_{mode}_{corner}.lib)")
            try:
                flat = read_table(os.path.join(args.tables, f"ports_flat_{mode}_{corner}.txt"))
                model = read_table(os.path.join(args.tables, f"ports_model_{mode}_{corner}.txt"))
            except (TableError, OSError, ValueError) as error:
                failures.append(f"{label}: the comparison could not run ({type(error).__name__}: {error})")
                report.append("  not compared")
                report.append("")
                continue
            compare(flat, model, label, report, failures)
            report.append("")

    report.extend(failures[:40])
    if len(failures) > 40:
        report.append(f"and {len(failures) - 40} more")
    report.append("MODEL FAIL" if failures else "MODEL PASS")
    text = "\n".join(report) + "\n"
    sys.stdout.write(text)
    with open(args.report, "w") as handle:
        handle.write(text)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
