#!/usr/bin/env python3
"""Trials of a late change's bench run.

The run must fail on release 1.1's RTL and on every partial RTL patch under eco/NAME/trials, each with the change's
bench patches, and pass on the change's own patched sources. The simulator command is a template with {files} and
{plusargs}, given by the make rules.
"""

import argparse
import shlex
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SOURCE_DIRS = ("rtl", "tb", "tests", "model")
ERRORS_SHOWN = 4


def fail(message):
    print(message, flush=True)
    sys.exit(1)


def touches_rtl(patch):
    return any(line.startswith("+++ b/rtl/") for line in patch.read_text().splitlines())


def copy_locked(target):
    listed = subprocess.run(["git", "ls-files", *SOURCE_DIRS], cwd=ROOT, capture_output=True, text=True, check=True)
    for name in listed.stdout.split():
        (target / name).parent.mkdir(parents=True, exist_ok=True)
        shutil.copy2(ROOT / name, target / name)


def apply(patch, target):
    with patch.open() as handle:
        result = subprocess.run(["patch", "-p1", "--fuzz=0", "--no-backup-if-mismatch", "-d", str(target)],
                                stdin=handle, capture_output=True, text=True)
    if result.returncode != 0:
        fail(f"trials: {patch.relative_to(ROOT)} does not apply to {target}:\n{result.stdout}{result.stderr}")


def simulate(name, source, files, template, plusargs, out, timeout):
    """Run the bench in the source folder, where it finds its case files, and return (verdict, errors, seconds)."""
    listing = out / f"{name}.f"
    listing.write_text("".join(f"{(source / path).resolve()}\n" for path in files))
    command = template.format(files=shlex.quote(str(listing.resolve())), plusargs=plusargs)
    log = out / f"{name}.log"
    start = time.monotonic()
    try:
        with log.open("w") as handle:
            result = subprocess.run(command, shell=True, cwd=source, stdout=handle, stderr=subprocess.STDOUT,
                                    timeout=timeout)
        code = result.returncode
    except subprocess.TimeoutExpired:
        code = None
    seconds = time.monotonic() - start
    lines = log.read_text(errors="replace").splitlines()
    errors = [line for line in lines if line.startswith("ERROR")]
    verdicts = [line for line in lines if line.startswith("BENCH PASS") or line.startswith("BENCH FAIL")]

    # A run without exactly one verdict line, or one that timed out, has no verdict.
    if code is None:
        return f"timed out after {timeout} s", errors, seconds
    if len(verdicts) != 1:
        return f"no verdict (exit {code}, {len(verdicts)} verdict lines, see {log})", errors, seconds
    if verdicts[0].startswith("BENCH PASS") and (code != 0 or lines[-1].strip() != "BENCH PASS"):
        return f"no verdict (BENCH PASS, but exit {code} or lines after it, see {log})", errors, seconds
    return verdicts[0], errors, seconds


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("change", help="name of the change under eco/")
    parser.add_argument("--run", required=True, help="plusargs of the bench run")
    parser.add_argument("--files", required=True, nargs="+", help="simulation files, relative to a source folder")
    parser.add_argument("--source", type=Path, required=True, help="the change's patched sources")
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--simulate", required=True, help="simulator command with {files} and {plusargs}")
    parser.add_argument("--timeout", type=int, default=300, help="seconds a run may take")
    arguments = parser.parse_args()

    change = ROOT / "eco" / arguments.change
    patches = sorted(change.glob("*.patch"))
    bench_patches = [patch for patch in patches if not touches_rtl(patch)]
    trials = sorted((change / "trials").glob("*.patch"))
    if not trials:
        fail(f"trials: no patch under {change.relative_to(ROOT)}/trials")
    if not (arguments.source / "applied").exists():
        fail(f"trials: {arguments.source} holds no patched sources")
    shutil.rmtree(arguments.out, ignore_errors=True)
    arguments.out.mkdir(parents=True)

    # build release 1.1 and each trial with the bench patches alone, then the trial's RTL patch
    plan = [("release_1.1", None)] + [(trial.stem, trial) for trial in trials]
    sources = {}
    for name, trial in plan:
        target = arguments.out / name
        copy_locked(target)
        for patch in bench_patches:
            apply(patch, target)
        if trial is not None:
            apply(trial, target)
        sources[name] = target
    print(f"[{arguments.change}] {len(plan)} sources that must fail {arguments.run}, bench patches: "
          f"{', '.join(patch.name for patch in bench_patches) or 'none'}", flush=True)

    # run each, and the change's own sources last
    results = []
    for name, must_pass in [(name, False) for name, _ in plan] + [("release_1.1.1", True)]:
        source = arguments.source if must_pass else sources[name]
        print(f"[{arguments.change}] {name}: {arguments.run} ...", flush=True)
        verdict, errors, seconds = simulate(name, source, arguments.files, arguments.simulate, arguments.run,
                                            arguments.out, arguments.timeout)
        wanted = "BENCH PASS" if must_pass else "BENCH FAIL"
        good = verdict.startswith(wanted)
        results.append((name, wanted, verdict, good, seconds))
        print(f"[{arguments.change}] {name}: {verdict} in {seconds:.1f} s, "
              f"{'as required' if good else 'NOT AS REQUIRED'}", flush=True)
        for line in errors[:ERRORS_SHOWN]:
            print(f"    {line}", flush=True)
        if len(errors) > ERRORS_SHOWN:
            print(f"    ... {len(errors) - ERRORS_SHOWN} more in {arguments.out / (name + '.log')}", flush=True)

    # summary
    print(f"[{arguments.change}] {'sources':<24} {'required':<12} result", flush=True)
    for name, wanted, verdict, good, seconds in results:
        print(f"[{arguments.change}] {name:<24} {wanted:<12} {verdict}", flush=True)
    missed = [name for name, _, _, good, _ in results if not good]
    if missed:
        fail(f"[{arguments.change}] TRIALS FAIL: {', '.join(missed)} not as required")
    print(f"[{arguments.change}] TRIALS PASS: {len(results) - 1} sources fail {arguments.run}, "
          f"the change's own passes", flush=True)


if __name__ == "__main__":
    main()
