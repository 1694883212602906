#!/usr/bin/env python3
import argparse
import os
import sys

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


def main():
    parser = argparse.ArgumentParser(description="Compares the port tables of flat timing and of the timing model.")
    parser.add_argument("--tables", required=True, help="folder with ports_flat_CORNER.txt and ports_model_CORNER.txt")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    report = ["Timing model against flat timing of the routed tile, both under constraints/func.sdc.",
              "Times in ns from the clock's edge at its port. Difference = model - flat, signed so that a positive",
              f"value is optimism of the model. Limits on every clocked check: {LIMIT_NS:.3f} ns of optimism and",
              f"{PESSIMISM_LIMIT_NS:.3f} ns of pessimism.", ""]
    failures = []
    try:
        for corner in CORNERS:
            flat = read_table(os.path.join(args.tables, f"ports_flat_{corner}.txt"))
            model = read_table(os.path.join(args.tables, f"ports_model_{corner}.txt"))
            report.append(f"CORNER {corner}")
            for key in sorted(set(flat) - set(model)):
                failures.append(f"{corner}: {key[0]} {key[1]} is timed flat but not by the model")
            for key in sorted(set(model) - set(flat)):
                failures.append(f"{corner}: {key[0]} {key[1]} is timed by the model but not flat")
            bounds = []
            worst_corner = None
            for check in CHECKS:
                rows = []
                for key in sorted(set(flat) & set(model)):
                    if key[1] != check:
                        continue
                    flat_time, _, flat_clock, kind = flat[key]
                    model_time, _, model_clock, _ = model[key]
                    if flat_clock != model_clock:
                        failures.append(f"{corner}: {key[0]} {check} is against {flat_clock} flat and "
                                        f"{model_clock} in the model")
                    difference = model_time - flat_time
                    optimism = OPTIMISM[check] * difference
                    if kind == "bound":
                        bounds.append((key[0], check, flat_time, model_time, optimism))
                        continue
                    rows.append((abs(difference), optimism, key[0], flat_time, model_time))
                    if optimism > LIMIT_NS or -optimism > PESSIMISM_LIMIT_NS:
                        failures.append(f"{corner}: {key[0]} {check} differs by {difference:+.4f} ns")
                if not rows:
                    failures.append(f"{corner}: no port has a {check} check")
                    continue
                largest = max(rows)
                kindest = max(rows, key=lambda row: row[1])
                report.append(f"  {check:8s} {len(rows):3d} ports ({MEANING[check]})")
                report.append(f"           largest difference {largest[0]:.4f} ns at {largest[2]} "
                              f"(flat {largest[3]:.4f}, model {largest[4]:.4f})")
                report.append(f"           most optimistic    {kindest[1]:+.4f} ns at {kindest[2]}")
                if worst_corner is None or largest[0] > worst_corner[0]:
                    worst_corner = (largest[0], largest[2], check)
            if worst_corner:
                report.append(f"  worst clocked port at {corner}: {worst_corner[1]} ({worst_corner[2]}), "
                              f"{worst_corner[0]:.4f} ns")
            if bounds:
                report.append("  ports under set_max_delay -ignore_clock_latency, not judged: the model turns the")
                report.append("  bound into a check against the clock pin, which counts the clock's insertion delay")
                for port, check, flat_time, model_time, optimism in bounds:
                    report.append(f"    {port} {check}: flat {flat_time:.4f}, model {model_time:.4f}, "
                                  f"optimism {optimism:+.4f} ns")
            report.append("")
    except (TableError, OSError, ValueError) as error:
        failures.insert(0, f"the comparison could not run ({type(error).__name__}: {error})")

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
