import argparse
import concurrent.futures
import hashlib
import json
import os
import re
import subprocess
import sys
import time

# Draws of sign-off's DRC from a first seed on, counted in seed order against
# the whole run and the draws before them, until QUIET draws in a row add no
# window. Up to PARALLEL draws run at once; each draw's count waits for every
# lower seed, so the order of the count does not depend on which draw ends
# first. A draw folder is used again only where its report names this GDS by
# its SHA-256 and its drc check passed, since a seed on one GDS always cuts the
# same windows. A failed draw or count, or the time budget, ends the loop
# with exit 1; only QUIET draws in a row without a new window end it with 0.

parser = argparse.ArgumentParser()
parser.add_argument("--config", required=True, help="sign-off configuration")
parser.add_argument("--gds", required=True, help="the GDS that sign-off reads (files.gds)")
parser.add_argument("--whole", required=True, help="the whole sign-off run, with drc/")
parser.add_argument("--draws", required=True, help="folder that holds a folder drc_seedN for each draw")
parser.add_argument("--first-seed", type=int, required=True)
parser.add_argument("--quiet", type=int, required=True)
parser.add_argument("--max-draws", type=int, required=True)
parser.add_argument("--parallel", type=int, required=True, help="draws at once")
parser.add_argument("--jobs", type=int, required=True, help="cores of each draw")
parser.add_argument("--minutes", type=float, required=True, help="no draw starts after this; 0 for no limit")
parser.add_argument("--count", required=True, help="the window count's command, without its run folders")
parser.add_argument("--summary", required=True)
parser.add_argument("--log", required=True)
args = parser.parse_args()

start = time.time()
log_lines = []


def say(text):
    print(text, flush=True)
    log_lines.append(text)
    with open(args.log + ".part", "w") as out:
        out.write("".join(line + "\n" for line in log_lines))
    os.replace(args.log + ".part", args.log)


def fail(text):
    say(f"drc-draws-until: FAIL {text}")
    sys.exit(1)


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


if not os.path.isdir(os.path.join(args.whole, "drc")):
    fail(f"no drc folder in {args.whole}")
if not os.path.isfile(args.gds):
    fail(f"no GDS {args.gds}")
gds_sha = sha256(args.gds)


def last_line(path):
    """The verdict of a draw, without the list of checks that --only left out."""
    lines = [line.rstrip() for line in open(path)] if os.path.isfile(path) else []
    return lines[-1].split("; not run:")[0] if lines else "(no output)"


def reusable(folder):
    """The draw's report names this GDS and its drc check passed."""
    path = os.path.join(folder, "report.json")
    if not os.path.isfile(path):
        return False
    try:
        report = json.load(open(path))
    except (OSError, ValueError):
        return False
    inputs = report.get("inputs", {})
    shas = [value for name, value in inputs.items() if name.endswith(os.path.basename(args.gds))]
    check = report.get("checks", {}).get("drc", {})
    return shas == [gds_sha] and check.get("status") == "pass"


def draw(seed):
    folder = os.path.join(args.draws, f"drc_seed{seed}")
    text = folder + ".txt"
    if reusable(folder):
        return seed, folder, "reused: " + last_line(text)
    began = time.time()
    with open(text, "w") as out:
        status = subprocess.call(["signoff", "run", args.config, "--only", "drc", "--seed", str(seed),
                                  "-j", str(args.jobs), "--out", folder], stdout=out, stderr=subprocess.STDOUT)
    if status != 0:
        return seed, None, f"exit {status}: {last_line(text)}"
    if not reusable(folder):
        return seed, None, f"its report does not show drc passed on this GDS: {last_line(text)}"
    return seed, folder, f"{last_line(text)} in {(time.time() - began) / 60:.0f} min"


runs = [args.whole]
seeds = list(range(args.first_seed, args.first_seed + args.max_draws))
done = {}
counted = 0
quiet = 0
failed = None
say(f"drc-draws-until: seeds {seeds[0]} on, {args.parallel} at once with {args.jobs} cores each, "
    f"until {args.quiet} draws in a row add no window, at most {args.max_draws} draws"
    + (f", none started after {args.minutes:.0f} min" if args.minutes else "") + f"; GDS {gds_sha[:12]}")

with concurrent.futures.ThreadPoolExecutor(max_workers=args.parallel) as pool:
    pending = set()
    queue = list(seeds)

    def launch():
        while queue and len(pending) < args.parallel and quiet < args.quiet and failed is None:
            if args.minutes and time.time() - start > args.minutes * 60:
                return
            pending.add(pool.submit(draw, queue.pop(0)))

    launch()
    while pending:
        finished, _ = concurrent.futures.wait(pending, return_when=concurrent.futures.FIRST_COMPLETED)
        for future in finished:
            pending.discard(future)
            seed, folder, text = future.result()
            if folder is None:
                failed = failed or f"seed {seed}: {text}"
                say(f"seed {seed}: failed, {text}")
            else:
                done[seed] = (folder, text)
        # count every draw whose lower seeds have all ended
        ready = []
        while failed is None and quiet < args.quiet and counted < len(seeds) and seeds[counted] in done:
            ready.append(seeds[counted])
            runs.append(done[seeds[counted]][0])
            counted += 1
        if ready:
            command = args.count.split() + runs
            with open(args.summary, "w") as out:
                status = subprocess.call(command, stdout=out, stderr=subprocess.STDOUT)
            summary = open(args.summary).read()
            if status != 0:
                failed = f"the window count ended with exit {status}: {summary.strip().splitlines()[-1:]}"
                say(f"count: failed, {failed}")
            for seed in ready if failed is None else []:
                folder = done[seed][0]
                found = re.findall(rf"^draw {re.escape(folder)}: \d+ windows, (\d+) not judged before, (\d+) of (\d+)",
                                   summary, re.M)
                if len(found) != 1:
                    failed = f"no count for seed {seed} in {args.summary}"
                    say(f"count: failed, {failed}")
                    break
                new, total, windows = (int(value) for value in found[0])
                quiet = quiet + 1 if new == 0 else 0
                say(f"seed {seed}: {done[seed][1]}; {new} new windows, {total} of {windows} so far; "
                    f"{quiet} in a row without one")
                if quiet >= args.quiet:
                    break
        launch()

if failed is not None:
    fail(failed)
summary = open(args.summary).read() if os.path.isfile(args.summary) else ""
for line in summary.splitlines():
    if line.startswith("windows"):
        say(line)
if quiet >= args.quiet:
    say(f"drc-draws-until: {args.quiet} draws in a row added no window, after {counted} draws "
        f"({(time.time() - start) / 60:.0f} min)")
    sys.exit(0)
why = f"the {args.minutes:.0f} min budget" if args.minutes and counted < len(seeds) else f"{args.max_draws} draws"
fail(f"stopped at {why} after {counted} counted draws with {quiet} in a row without a new window, "
     f"against {args.quiet} ({(time.time() - start) / 60:.0f} min)")
