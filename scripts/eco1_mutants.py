#!/usr/bin/env python3
import argparse
import json
import os
import re
import shlex
import shutil
import signal
import subprocess
import sys
import time
from pathlib import Path

PASS = "pass"
CAUGHT = "caught"
LISTED = "listed miss"


# COPY AND PATCH
def prepare(source, patch, folder):
    copy = folder / "src"
    if copy.exists():
        shutil.rmtree(copy)
    shutil.copytree(source, copy, symlinks=True)
    if patch is None:
        return copy, None
    with open(patch) as stream:
        result = subprocess.run(["patch", "-p1", "-s", "--fuzz=0", "--no-backup-if-mismatch", "-d", str(copy)],
                                stdin=stream, capture_output=True, text=True)
    if result.returncode != 0:
        return copy, (result.stdout + result.stderr).strip() or f"patch exit {result.returncode}"
    return copy, None


# BENCH
def bench_files(design, source, copy):
    prefix = source.rstrip("/") + "/"
    files = []
    mapped = 0
    for name in design["files"] + design["bench"]["files"]:
        if name.startswith(prefix):
            name = str(copy / name[len(prefix):])
            mapped += 1
        if not Path(name).is_file():
            raise SystemExit(f"bench file {name} is missing")
        files.append(name)
    if mapped == 0:
        raise SystemExit(f"no file of the design lies under {source}, so no mutant would be seen")
    return files


def run_name(plusargs):
    return ",".join(word.lstrip("+") for word in plusargs.split())


# The status is None after a time-out.
def run_command(command, log, timeout):
    start = time.monotonic()
    with open(log, "w") as stream:
        process = subprocess.Popen(command, shell=True, stdout=stream, stderr=subprocess.STDOUT,
                                   start_new_session=True)
        try:
            status = process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            status = None
    return status, time.monotonic() - start


def meaningful_lines(text, report_prefix):
    return [line.rstrip() for line in text.splitlines()
            if line.strip() and not (report_prefix and line.startswith(report_prefix))]


def judge_bench(log, status, timeout, report_prefix, error_pattern):
    lines = meaningful_lines(Path(log).read_text(errors="replace"), report_prefix)
    failures = [line for line in lines if "BENCH FAIL" in line or re.search(error_pattern, line)]
    if status is None:
        return CAUGHT, f"hang: no end after {timeout} s" + (f" ({failures[0]})" if failures else "")
    if failures:
        return CAUGHT, failures[0]
    if status != 0:
        return CAUGHT, f"crash: exit {status}" + (f" after '{lines[-1]}'" if lines else "")
    if not lines or lines[-1] != "BENCH PASS":
        return CAUGHT, "last line: " + (lines[-1] if lines else "(none)")
    return PASS, ""


# FURTHER CHECKS
# A listed miss is a run of a further bench that fails on exactly the checks that its misses file gives.
def read_misses(path):
    misses = {}
    if path:
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if len(words) >= 3 and not line.startswith("#"):
                misses.setdefault(words[0], set()).add(words[1])
            elif line.strip() and not line.startswith("#"):
                raise SystemExit(f"{path}: unreadable line '{line}'")
    return misses


def judge_check(name, word, command, copy, folder, timeout, report_prefix, error_pattern, misses):
    out = folder / name
    if out.exists():
        shutil.rmtree(out)
    out.mkdir(parents=True)
    command = command.replace("{src}", shlex.quote(str(copy.resolve())))
    command = command.replace("{out}", shlex.quote(str(out.resolve())))
    log = folder / f"{name}.log"
    status, _ = run_command(command, log, timeout)

    # Every log that holds a verdict line or a simulator error is one run.
    verdict_line = re.compile(rf"^{re.escape(word)} (PASS|FAIL)")
    failure_line = re.compile(rf"\bFAIL\b|{error_pattern}")
    runs = []
    for run_log in sorted(out.rglob("*.log")):
        lines = meaningful_lines(run_log.read_text(errors="replace"), report_prefix)
        if not any(verdict_line.match(line) or re.search(error_pattern, line) for line in lines):
            continue
        label = f"{name} {run_log.relative_to(out).with_suffix('')}"
        failures = [line for line in lines if failure_line.search(line)]
        listed = misses.get(run_log.stem)
        failed_checks = re.fullmatch(rf"{re.escape(word)} FAIL {re.escape(run_log.stem)}:((?: \w+=\d+)+)", lines[-1])
        if listed and lines[-1].startswith(f"{word} PASS") and not failures:
            runs.append({"run": label, "verdict": CAUGHT, "line": "listed as a miss, but passes"})
        elif lines[-1].startswith(f"{word} PASS") and not failures:
            runs.append({"run": label, "verdict": PASS, "line": ""})
        elif listed and failed_checks and failures == [lines[-1]] and \
                {item.split("=")[0] for item in failed_checks.group(1).split()} == listed:
            runs.append({"run": label, "verdict": LISTED, "line": lines[-1]})
        else:
            line = failures[0] if failures else "last line: " + lines[-1]
            runs.append({"run": label, "verdict": CAUGHT, "line": line})

    # The command's own status stands as a run where no log shows a failure, so that a check that ends badly
    # without a failing log, or that leaves no log at all, is never taken for a pass.
    own = meaningful_lines(log.read_text(errors="replace"), report_prefix)
    explained = any(run["verdict"] == CAUGHT for run in runs)
    if status is None:
        runs.append({"run": f"{name} (command)", "verdict": CAUGHT, "line": f"hang: no end after {timeout} s"})
    elif status != 0 and not explained:
        runs.append({"run": f"{name} (command)", "verdict": CAUGHT,
                     "line": f"exit {status}" + (f" after '{own[-1]}'" if own else "")})
    elif not runs:
        runs.append({"run": f"{name} (command)", "verdict": CAUGHT, "line": f"no log under {out} holds {word} PASS"})
    return runs


# ONE COPY
def run_copy(args):
    folder = Path(args.out) / args.name
    folder.mkdir(parents=True, exist_ok=True)
    result_file = folder / "result.json"
    result_file.unlink(missing_ok=True)
    result = {"name": args.name, "patch": args.patch, "state": "ran", "detail": "", "runs": []}
    start = time.monotonic()

    copy, problem = prepare(Path(args.source), args.patch, folder)
    if problem:
        result.update(state="patch fail", detail=problem.splitlines()[0])
        result_file.write_text(json.dumps(result, indent=1))
        print(f"{args.name}: PATCH FAIL {problem}", file=sys.stderr)
        return 2

    design = json.loads(Path(args.design).read_text())
    files = bench_files(design, args.source, copy)
    bench = folder / "bench"
    if bench.exists():
        shutil.rmtree(bench)
    bench.mkdir()

    build = args.build.format(top=design["bench"]["top"], obj=shlex.quote(str(bench / "obj")),
                              files=" ".join(shlex.quote(name) for name in files))
    status, seconds = run_command(build, bench / "build.log", args.build_timeout)
    result["build_s"] = round(seconds, 1)
    if status != 0:
        lines = meaningful_lines((bench / "build.log").read_text(errors="replace"), args.report_prefix)
        errors = [line for line in lines if re.search(args.error_pattern, line)]
        detail = errors[0] if errors else ("time-out" if status is None else f"exit {status}")
        result.update(state="build fail", detail=detail)
        result_file.write_text(json.dumps(result, indent=1))
        print(f"{args.name}: BUILD FAIL {detail}")
        return 1 if args.require_pass else 0

    period = design["clocks"][0]["period_ns"]
    for plusargs in design["bench"]["plusargs"]:
        name = run_name(plusargs)
        log = bench / f"run.{name}.log"
        command = f"{args.run.format(obj=shlex.quote(str(bench / 'obj')))} {plusargs} +period_ns={period}"
        (bench / f"run.{name}.cmd").write_text(command + "\n")
        status, seconds = run_command(command, log, args.timeout)
        verdict, line = judge_bench(log, status, args.timeout, args.report_prefix, args.error_pattern)
        result["runs"].append({"run": f"bench {name}", "verdict": verdict, "line": line, "seconds": round(seconds, 1)})

    misses = read_misses(args.misses)
    for name, word, command in args.check or []:
        runs = judge_check(name, word, command, copy, folder, args.check_timeout, args.report_prefix,
                           args.error_pattern, misses)
        result["runs"].extend(runs)

    result["seconds"] = round(time.monotonic() - start, 1)
    result_file.write_text(json.dumps(result, indent=1))
    caught = [run for run in result["runs"] if run["verdict"] == CAUGHT]
    print(f"{args.name}: {len(result['runs']) - len(caught)} of {len(result['runs'])} runs pass"
          f" ({result['seconds']} s)")
    if args.require_pass and caught:
        for run in caught:
            print(f"FAIL: {args.name} {run['run']}: {run['line']}")
        return 1
    return 0


# TABLE
# equiv.status holds the proof's exit status and its verdict line.
def equivalence(folder):
    status_file = folder / "equiv.status"
    if not status_file.exists():
        return None, ""
    lines = status_file.read_text().splitlines()
    return int(lines[0]), lines[1].strip() if len(lines) > 1 else "no verdict line"


def write_table(args):
    out = Path(args.out)
    lines = []
    problems = []
    caught_count = proved_count = survived_count = 0
    width = 40

    control = out / "control" / "result.json"
    if not control.exists():
        raise SystemExit(f"{control} is missing: the unmutated copy did not run")
    result = json.loads(control.read_text())
    lines.append("control (no mutant)")
    if result["state"] != "ran":
        lines.append(f"  {result['state'].upper()}: {result['detail']}")
        problems.append("the unmutated copy does not build")
    for run in result["runs"]:
        lines.append(f"  {run['run']:<{width}} {run['verdict']}" + (f": {run['line']}" if run["line"] else ""))
        if run["verdict"] not in (PASS, LISTED):
            problems.append(f"the unmutated copy fails {run['run']}")
    lines.append("")

    for patch in args.patches:
        name = Path(patch).stem
        result_file = out / name / "result.json"
        lines.append(name)
        if not result_file.exists():
            lines.append("  NO RESULT")
            problems.append(f"{name} left no result")
            lines.append("")
            continue
        result = json.loads(result_file.read_text())
        if result["state"] == "patch fail":
            lines.append(f"  PATCH FAIL: {result['detail']}")
            problems.append(f"{name}: the patch does not apply")
            lines.append("")
            continue
        if result["state"] == "build fail":
            lines.append(f"  BUILD FAIL: {result['detail']}")
        for run in result["runs"]:
            lines.append(f"  {run['run']:<{width}} {run['verdict']}" + (f": {run['line']}" if run["line"] else ""))
        catching = [run for run in result["runs"] if run["verdict"] == CAUGHT]

        status, verdict = equivalence(out / name)
        if status is not None:
            lines.append(f"  {'equivalence (make eco1-mutant-equiv)':<{width}} exit {status}: {verdict}")
        proved = status == 0

        if catching and proved:
            lines.append(f"  first catching run: {catching[0]['run']}")
            lines.append(f"{name} CAUGHT AND PROVED EQUIVALENT")
            problems.append(f"{name} is caught by a run and proved equivalent: one of them is wrong")
        elif catching:
            lines.append(f"  first catching run: {catching[0]['run']}")
            caught_count += 1
        elif proved:
            lines.append(f"{name} PROVED EQUIVALENT")
            proved_count += 1
        else:
            lines.append(f"{name} SURVIVED")
            survived_count += 1
            problems.append(f"{name} is neither caught nor proved equivalent")
        lines.append("")

    total = len(args.patches)
    lines.append(f"MUTANTS {caught_count} of {total} caught, {proved_count} proved equivalent,"
                 f" {survived_count} survived")
    table = out / "table.txt"
    table.write_text("\n".join(lines) + "\n")
    print(table.read_text(), end="")
    for problem in problems:
        print(f"FAIL: {problem}")
    return 1 if problems else 0


def main():
    parser = argparse.ArgumentParser(description="Mutants of the patched RTL: bench runs on each copy, and the table")
    commands = parser.add_subparsers(dest="command", required=True)

    run = commands.add_parser("run", help="patch one copy and run the benches on it")
    run.add_argument("--name", help="default: the patch's name")
    run.add_argument("--patch", help="unified diff on the copy (none for the control)")
    run.add_argument("--source", required=True, help="patched source folder, as design.json names it")
    run.add_argument("--design", required=True)
    run.add_argument("--out", required=True)
    run.add_argument("--build", required=True, help="bench build command with {top}, {obj} and {files}")
    run.add_argument("--run", required=True, help="bench command with {obj}; the plusargs follow")
    run.add_argument("--timeout", type=float, default=60, help="seconds for one bench run")
    run.add_argument("--build-timeout", type=float, default=600)
    run.add_argument("--check-timeout", type=float, default=900)
    run.add_argument("--report-prefix", default="", help="lines of the simulator's own report, not judged")
    run.add_argument("--error-pattern", required=True, help="how the simulator prints an error")
    run.add_argument("--require-pass", action="store_true", help="fail unless the copy builds and every run passes")
    run.add_argument("--misses", help="RUN CHECK REASON lines: runs of further benches that may fail on those checks")
    run.add_argument("--check", nargs=3, action="append", metavar=("NAME", "WORD", "COMMAND"),
                     help="further bench: COMMAND with {src} and {out}, one log per run ending in WORD PASS")

    table = commands.add_parser("table", help="collect the verdicts into table.txt")
    table.add_argument("--out", required=True)
    table.add_argument("patches", nargs="+")

    args = parser.parse_args()
    if args.command == "run":
        if not args.name and not args.patch:
            parser.error("the control needs --name")
        args.name = args.name or Path(args.patch).stem
        sys.exit(run_copy(args))
    sys.exit(write_table(args))


if __name__ == "__main__":
    main()
