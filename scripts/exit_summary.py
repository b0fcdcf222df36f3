"""Exit criteria of one make signoff run, from the verdicts and figures that its steps left."""

import argparse
import hashlib
import json
import re
import subprocess
import sys
import tomllib
from pathlib import Path

# Sign-off configuration of each level, and the make step that ran it, unless
# given with --level
LEVELS = {"rotation_tile": "signoff-tile", "sunflower_pca": "signoff-top"}
POWER_RUNS = ["workload", "quarter", "idle"]

# Standard-cell power targets of the specification, in percent of full load
POWER_SHARES = {"idle": 15, "quarter": 40}

failures = []


def report(passed, text):
    print(f"  {'PASS' if passed else 'FAIL'} {text}")
    if not passed:
        failures.append(text)


class Unread(Exception):
    pass


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def changed_files(root, digests):
    """Files whose content is no longer the one that a run read."""
    changed = []
    for name, expected in digests.items():
        path = root / name
        if not path.is_file() or digest(path) != expected:
            changed.append(name)
    return changed


def read_lines(path):
    try:
        return Path(path).read_text().splitlines()
    except OSError as error:
        raise Unread(f"{path}: {error.strerror}")


def checkout(root):
    try:
        commit = subprocess.run(["git", "-C", str(root), "rev-parse", "HEAD"], check=True, capture_output=True,
                                text=True).stdout.strip()
        status = subprocess.run(["git", "-C", str(root), "status", "--porcelain"], check=True,
                                capture_output=True, text=True).stdout.splitlines()
    except (OSError, subprocess.CalledProcessError) as error:
        raise Unread(f"git in {root}: {error}")
    report(not status, f"commit {commit[:12]}, " + ("tree clean" if not status else
                                                   f"tree not clean ({len(status)} paths changed or new)"))


# Sign-off verdicts
# Each level's report.json holds the verdict and the digests of every input
# that the run read. The verdict line that the command printed into the
# step's log must agree with it, and so must the figures line, so that both
# come from one run. The inputs must still be the files of this checkout and
# build.
def signoff_level(root, signoff_dir, log_dir, name, step):
    path = Path(signoff_dir) / name / "report.json"
    try:
        result = json.loads(path.read_text())
    except (OSError, ValueError) as error:
        raise Unread(f"{path}: {error}")
    log = [line for line in read_lines(Path(log_dir) / f"{step}.log") if line.strip()]
    if not log:
        raise Unread(f"{log_dir}/{step}.log: empty")
    match = re.match(r"^SIGNOFF (\w+) (\S+?):", log[-1])
    if not match:
        raise Unread(f"{log_dir}/{step}.log: unread last line: {log[-1]}")
    verdict, logged_name = match.groups()
    if logged_name != name or verdict != result.get("verdict"):
        raise Unread(f"{log_dir}/{step}.log says {verdict} for {logged_name}, {path} says "
                     f"{result.get('verdict')} for {result.get('name')}: not one run")
    figures_lines = [line for line in log if line.startswith("figures: ")]
    if not figures_lines:
        raise Unread(f"{log_dir}/{step}.log: no figures line")
    logged = dict(item.split("=", 1) for item in figures_lines[-1][len("figures: "):].split())
    for figure in ("bench_pixel_interval_cycles", "bench_level_latency_cycles"):
        if figure not in logged or figure not in result["figures"] or \
                abs(float(logged[figure]) - result["figures"][figure]) > 1e-6:
            raise Unread(f"{figure}: {logged.get(figure)} in {log_dir}/{step}.log, "
                         f"{result['figures'].get(figure)} in {path}: not one run")
    changed = changed_files(root, result["inputs"])
    report(verdict == "PASS" and not changed,
           f"{log[-1]} ({len(result['inputs'])} inputs"
           + (f", changed since: {', '.join(changed[:3])})" if changed else " as the run read them)"))
    return result


# Bench figures, as the sign-off run's bench gave them
def bench(results, claimed, bound):
    for name, result in results.items():
        figures = result["figures"]
        runs = [item for item in result["checks"]["bench"]["items"] if item["name"].startswith("run/")]
        names = ", ".join(item["name"][len("run/"):] for item in runs)
        if not runs or any(item["status"] != "pass" for item in runs):
            raise Unread(f"{name}: bench runs not all passed: {names}")
        try:
            longest = figures["bench_max_level_latency_cycles"]
            intervals = [figures[f"bench{part}_pixel_interval_cycles"] for part in ("", "_min", "_max")]
        except KeyError as error:
            raise Unread(f"{name}: no figure {error}")
        print(f"    {name}: {len(runs)} bench runs passed ({names})")
        report(longest <= bound, f"{name}: longest level of the diagonal chain {longest:g} cycles, "
                                 f"at most {bound:g}")
        report(all(interval == claimed for interval in intervals),
               f"{name}: pixel interval {', '.join(f'{value:g}' for value in sorted(set(intervals)))} cycles, "
               f"claimed {claimed:g}")


# Power figures, as the power script printed them
# Each run names its bench log and window and, for each level, the netlist
# and parasitics with their digests, which must still be the build's files.
def power(root, path, corner):
    lines = read_lines(path)
    benches = {}
    sources = {}
    designs = {}
    verdicts = {}
    for line in lines:
        if match := re.match(r"^run (\w+): bench (\S+) \((.*)\), window (\S+) to (\S+) ns$", line):
            benches[match[1]] = match.groups()[1:]
        elif match := re.match(r"^run (\w+) (tile|top): netlist (\S+) (\w{64}) parasitics (\S+) (\w{64}) "
                               r"library (\S+) activity (\S+)$", line):
            sources[match[1], match[2]] = match.groups()[2:]
        elif match := re.match(r"^(\w+)\s+(?:[\d.]+\s+){6}([\d.]+)$", line):
            designs[match[1]] = float(match[2])
        elif match := re.match(r"^(PASS|FAIL) design (\w+)/workload: ([\d.]+)%, limit (\d+)%$", line):
            verdicts[match[2]] = (match[1], float(match[3]), int(match[4]))
        elif line.startswith("FAIL "):
            report(False, f"power script: {line[5:]}")
    for run in POWER_RUNS:
        if run not in benches or run not in designs or (run, "tile") not in sources or (run, "top") not in sources:
            raise Unread(f"{path}: the {run} run's figure, bench or files are missing")
    for run in POWER_RUNS:
        log, description, start, end = benches[run]
        share = f", {verdicts[run][1]:.1f}% of full load" if run in verdicts else ""
        print(f"    {run:9} {designs[run]:8.3f} mW{share}; bench {log} ({description}), {start} to {end} ns")
        for level in ("tile", "top"):
            netlist, netlist_digest, parasitics, parasitics_digest, library, activity = sources[run, level]
            print(f"      {level:4} netlist {netlist}, parasitics {parasitics}, {library}, activity {activity}")
            if corner not in library:
                report(False, f"{run} {level}: timed with {library}, not at the {corner} corner")
            changed = changed_files(root, {netlist: netlist_digest, parasitics: parasitics_digest})
            if changed:
                report(False, f"{run} {level}: {', '.join(changed)} changed since the power run")
    for run, limit in POWER_SHARES.items():
        if run not in verdicts:
            raise Unread(f"{path}: no verdict on {run}/workload")
        verdict, share, stated = verdicts[run]
        report(verdict == "PASS" and stated == limit, f"{run}/workload {share:.1f}%, at most {limit}%"
               + ("" if stated == limit else f" (the script judged against {stated}%)"))


parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--root", default=".", help="checkout whose build the run judged")
parser.add_argument("--signoff", default="build/signoff", help="folder of the sign-off reports")
parser.add_argument("--logs", default="build/signoff-logs", help="folder of the run's step logs")
parser.add_argument("--power", default="build/checks/power/figures.log", help="the power script's report")
parser.add_argument("--interval", type=float, required=True, help="claimed pixel interval, cycles")
parser.add_argument("--limits", default="signoff/sunflower_pca.limits.toml")
parser.add_argument("--config", default="signoff/sunflower_pca.toml")
parser.add_argument("--level", action="append", metavar="NAME=STEP",
                    help="a configuration's name and the make step that ran it, for each level")
arguments = parser.parse_args()
root = Path(arguments.root)
if arguments.level:
    if any("=" not in level for level in arguments.level):
        parser.error("--level takes NAME=STEP")
    LEVELS = dict(level.split("=", 1) for level in arguments.level)


# Each part is read on its own, so that one run shows every miss.
def attempt(step, *values):
    try:
        return step(*values)
    except (Unread, OSError, KeyError, ValueError) as error:
        report(False, f"cannot read: {error}")


def limits():
    goals = tomllib.loads((root / arguments.limits).read_text()).get("goal", [])
    bounds = [goal["max"] for goal in goals if goal.get("figure") == "bench_level_latency_cycles" and "max" in goal]
    if not bounds:
        raise Unread(f"{arguments.limits}: no bound on bench_level_latency_cycles")
    return bounds[0]


print("Checkout")
attempt(checkout, root)
print("Sign-off")
results = {}
for name, step in LEVELS.items():
    results[name] = attempt(signoff_level, root, arguments.signoff, arguments.logs, name, step)
bound = attempt(limits)
print("Simulation (sign-off bench runs)")
if bound is not None and all(results.values()):
    attempt(bench, results, arguments.interval, bound)
else:
    report(False, "cannot read the bench figures without both sign-off reports and the level bound")
print("Standard-cell power at the slow corner")
corner = attempt(lambda: tomllib.loads((root / arguments.config).read_text())["power"]["corner"])
if corner:
    attempt(power, root, arguments.power, corner)

if failures:
    print(f"EXIT CRITERIA FAIL: {len(failures)} not met or not read")
    sys.exit(1)
print("EXIT CRITERIA PASS")
