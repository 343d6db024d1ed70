#!/usr/bin/env python3
"""Trials of a bench run on wrong forms of the RTL."""

import argparse
import shlex
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
ERRORS_SHOWN = 4


class TrialError(Exception):
    pass


def fail(message):
    print(message, flush=True)
    sys.exit(1)


def patched_files(patch):
    names = [line[len("+++ b/"):].split("\t")[0].strip() for line in patch.read_text().splitlines()
             if line.startswith("+++ b/")]
    if not names:
        raise TrialError(f"{patch} changes no file")
    return names


def build_trial(patch, target, files):
    """Copy the files that the patch changes into target, apply it there and return the simulation files."""
    changed = patched_files(patch)
    for name in changed:
        if name not in files:
            raise TrialError(f"{patch} changes {name}, which the bench run does not read")
        (target / name).parent.mkdir(parents=True, exist_ok=True)
        shutil.copy2(ROOT / name, target / name)
    with patch.open() as handle:
        result = subprocess.run(["patch", "-p1", "--fuzz=0", "--no-backup-if-mismatch", "-d", str(target)],
                                stdin=handle, capture_output=True, text=True)
    if result.returncode != 0:
        print(f"{result.stdout}{result.stderr}", end="", flush=True)
        raise TrialError(f"{patch} does not apply to the RTL as it stands, so write the trials again if the RTL "
                         f"change is meant")
    return [target / name if name in changed else ROOT / name for name in files]


def simulate(name, files, template, plusargs, out, timeout):
    """Run the bench from the project's root, where it finds its case files, and return (verdict, errors, seconds)."""
    listing = out / f"{name}.f"
    listing.write_text("".join(f"{path.resolve()}\n" for path in files))
    command = template.format(files=shlex.quote(str(listing.resolve())), plusargs=plusargs)
    log = out / f"{name}.log"
    start = time.monotonic()
    try:
        with log.open("w") as handle:
            result = subprocess.run(command, shell=True, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT,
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
    parser.add_argument("name", help="name of the trials in messages")
    parser.add_argument("--trials", type=Path, required=True, help="folder of trial patches against the RTL")
    parser.add_argument("--patches", nargs="+", help="names of the patches in the folder to run, all when left out")
    parser.add_argument("--run", required=True, help="plusargs of the bench run")
    parser.add_argument("--files", required=True, nargs="+", help="simulation files, relative to the project's root")
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--simulate", required=True, help="simulator command with {files} and {plusargs}")
    parser.add_argument("--timeout", type=int, default=300, help="seconds a run may take")
    arguments = parser.parse_args()
    label = f"[{arguments.name} trials]"

    trials = sorted(arguments.trials.glob("*.patch"))
    if arguments.patches:
        trials = [arguments.trials / f"{name}.patch" for name in arguments.patches]
        absent = [str(trial) for trial in trials if not trial.is_file()]
        if absent:
            fail(f"{label} TRIALS FAIL: no patch {', '.join(absent)}")
    if not trials:
        fail(f"{label} TRIALS FAIL: no patch under {arguments.trials}")
    missing = [name for name in arguments.files if not (ROOT / name).is_file()]
    if missing:
        fail(f"{label} TRIALS FAIL: no file {', '.join(missing)}")
    shutil.rmtree(arguments.out, ignore_errors=True)
    arguments.out.mkdir(parents=True)

    # patch a copy of the changed files for each trial
    plan = [("rtl", [ROOT / name for name in arguments.files], True)]
    for trial in trials:
        try:
            plan.append((trial.stem, build_trial(trial, arguments.out / trial.stem, arguments.files), False))
        except TrialError as error:
            fail(f"{label} TRIALS FAIL: {error}")
    print(f"{label} {arguments.run} must pass on the RTL and fail on {len(trials)} trials from {arguments.trials}",
          flush=True)

    # run the RTL first, then each trial
    results = []
    for name, files, must_pass in plan:
        print(f"{label} {name}: {arguments.run} ...", flush=True)
        verdict, errors, seconds = simulate(name, files, arguments.simulate, arguments.run, arguments.out,
                                            arguments.timeout)
        wanted = "BENCH PASS" if must_pass else "BENCH FAIL"
        good = verdict.startswith(wanted)
        results.append((name, wanted, verdict, good))
        print(f"{label} {name}: {verdict} in {seconds:.1f} s, {'as required' if good else 'NOT AS REQUIRED'}",
              flush=True)
        for line in errors[:ERRORS_SHOWN]:
            print(f"    {line}", flush=True)
        if len(errors) > ERRORS_SHOWN:
            print(f"    ... {len(errors) - ERRORS_SHOWN} more in {arguments.out / (name + '.log')}", flush=True)

    # summary
    print(f"{label} {'source':<24} {'required':<12} result", flush=True)
    for name, wanted, verdict, good in results:
        print(f"{label} {name:<24} {wanted:<12} {verdict}", flush=True)
    missed = [name for name, _, _, good in results if not good]
    if missed:
        fail(f"{label} TRIALS FAIL: {', '.join(missed)} not as required")
    print(f"{label} TRIALS PASS: the RTL passes {arguments.run}, {len(trials)} trials fail it", flush=True)


if __name__ == "__main__":
    main()
