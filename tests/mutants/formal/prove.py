#!/usr/bin/env python3
# ==============================================================================
# prove.py
# Formal runs on the surviving mutants 2 and 5
# ==============================================================================
# Every run builds its model with miter.tcl and hands it to SymbiYosys. A
# proof must pass, a faulty copy must fail and a cover run must reach every
# cover. Any other end, an undecided proof, a crash or a run past its time
# fails the whole set. tb/README.rst, section 7, gives what each run shows.

import argparse
import concurrent.futures
import os
import re
import shutil
import subprocess
import sys
import time

HERE = os.path.dirname(os.path.abspath(__file__))
MUTANTS = os.path.dirname(HERE)

WEIGHT = "g_slice[0].u_slice.u_multiplier_array.g_slot[0].weight"
LEMMA = os.path.join(HERE, "queue_lemma.sv")


class Run:
    def __init__(self, name, kind, original=None, mutant=None, twin=None, compare=(), cut=(),
                 extra=(), depth=0, failing=""):
        self.name = name
        self.kind = kind
        self.original = original
        self.mutant = mutant
        self.twin = twin
        self.compare = list(compare)
        self.cut = list(cut)
        self.extra = list(extra)
        self.depth = depth
        self.failing = failing


RUNS = [
    # mutant 5 against the original at the slot 0 weight register
    Run("m05", "proof", mutant="05_shadow_slot0_bit1.patch", compare=[WEIGHT], cut=["wce_scatter"]),
    Run("m05_fault", "fault", mutant="faults/05_shadow_slot0_bit2.patch", compare=[WEIGHT],
        cut=["wce_scatter"], failing="miter"),
    Run("m05_cover", "cover", cut=["wce_scatter"], extra=[os.path.join(HERE, "shadow_cover.sv")],
        depth=40),

    # mutant 2 as a twin scatter beside the original, with the queue lemma
    Run("m02", "proof", twin="02_scatter_eo_entry2.patch", extra=[LEMMA]),
    Run("m02_fault", "fault", twin="faults/02_scatter_no_entry.patch", extra=[LEMMA],
        failing="scatter_twin.sv"),
    Run("m02_lemma_fault", "fault", original="96_eo_prefetch_last_band.patch", extra=[LEMMA],
        failing="queue_lemma.sv"),
    Run("m02_cover", "cover", extra=[os.path.join(HERE, "queue_cover.sv")], depth=40),
]


def copy(root, patch, dest, prefix=""):
    command = ["sh", os.path.join(MUTANTS, "make_copy.sh"), os.path.join(MUTANTS, patch), dest]
    if prefix:
        command.append(prefix)
    subprocess.run(command, cwd=root, check=True)


def sources(root, base):
    with open(os.path.join(root, "design.json")) as handle:
        listing = re.search(r'"files"\s*:\s*\[([^\]]*)\]', handle.read()).group(1)
    return [os.path.join(base, name) for name in re.findall(r'rtl/[A-Za-z0-9_]+\.sv', listing)]


def build(run, root, folder):
    env = dict(os.environ)
    env["MITER_ROOT"] = root
    env["MITER_GOLD"] = root
    env["MITER_MUTANT"] = ""
    extra = list(run.extra)
    if run.original:
        env["MITER_GOLD"] = os.path.join(folder, "original")
        copy(root, run.original, env["MITER_GOLD"])
    if run.mutant:
        env["MITER_MUTANT"] = os.path.join(folder, "mutant")
        copy(root, run.mutant, env["MITER_MUTANT"])
    if run.twin:
        twin = os.path.join(folder, "twin")
        copy(root, run.twin, twin, "mutant_")
        extra += sources(root, twin) + [os.path.join(HERE, "scatter_twin.sv")]
    env["MITER_COMPARE"] = " ".join(run.compare)
    env["MITER_CUT"] = " ".join(run.cut)
    env["MITER_EXTRA"] = " ".join(extra)
    env["MITER_OUT"] = os.path.join(folder, "model.il")
    with open(os.path.join(folder, "model.log"), "w") as log:
        done = subprocess.run(["yosys", "-c", os.path.join(HERE, "miter.tcl")], cwd=folder, env=env,
                              stdout=log, stderr=subprocess.STDOUT)
    return done.returncode == 0


def write_job(run, folder, timeout):
    top = "miter" if run.mutant else "check"
    if run.kind == "cover":
        options = f"mode cover\ndepth {run.depth}\n"
        engine = "smtbmc yices"
    else:
        # Registers proved equal by induction are merged first, which leaves
        # PDR little more than the part where the copies can differ.
        options = "mode prove\n"
        engine = "abc scorr; dc2; pdr"
    path = os.path.join(folder, "job.sby")
    with open(path, "w") as handle:
        handle.write(f"[options]\n{options}timeout {timeout}\n\n[engines]\n{engine}\n\n"
                     f"[script]\nread_rtlil model.il\nprep -top {top}\n\n"
                     f"[files]\n{os.path.join(folder, 'model.il')}\n")
    return path, engine


def judge(run, folder):
    """Verdict of the run, whether it is the expected one, and its figures."""
    try:
        with open(os.path.join(folder, "job", "status")) as handle:
            status = handle.read().split()
    except OSError:
        return "ERROR", False, "no status written"
    verdict = status[0] if status else "ERROR"
    with open(os.path.join(folder, "job", "logfile.txt")) as handle:
        log = handle.read()
    if run.kind == "proof":
        frames = re.findall(r"engine_0: +(\d+) : ", log)
        detail = f"proved, inductive invariant after {frames[-1]} frames" if frames else "proved"
        return verdict, verdict == "PASS", detail if verdict == "PASS" else ""
    if run.kind == "fault":
        failures = re.findall(r"failed assertion \S+ at ?(\S*) step (\d+)", log)
        if not failures:
            return verdict, False, ""
        # A faulty copy counts as refused only by the check meant to catch it.
        where, step = failures[0]
        source = os.path.basename(where.split(":")[0]) or "miter"
        detail = f"{source} fails at step {step}"
        return verdict, verdict == "FAIL" and source == run.failing, detail
    reached = re.findall(r"summary: +reached cover statement .* step (\d+)", log)
    missed = re.findall(r"summary: +unreached cover statement", log)
    detail = f"reached at step {', '.join(reached)}"
    if missed:
        detail += f", {len(missed)} unreached"
    return verdict, verdict == "PASS" and bool(reached) and not missed, detail


def execute(run, root, top_folder, timeout):
    folder = os.path.join(top_folder, run.name)
    shutil.rmtree(folder, ignore_errors=True)
    os.makedirs(folder)
    start = time.time()
    try:
        built = build(run, root, folder)
    except (OSError, subprocess.CalledProcessError) as error:
        return run, "ERROR", False, f"no copy or model ({error})", time.time() - start
    if not built:
        return run, "ERROR", False, f"model not built, see {folder}/model.log", time.time() - start
    job, engine = write_job(run, folder, timeout)
    with open(os.path.join(folder, "sby.log"), "w") as log:
        try:
            subprocess.run(["sby", "-f", job], cwd=folder, stdout=log, stderr=subprocess.STDOUT,
                           timeout=timeout + 120)
        except subprocess.TimeoutExpired:
            return run, "TIMEOUT", False, "SymbiYosys did not return", time.time() - start
        except OSError as error:
            return run, "ERROR", False, f"SymbiYosys did not start ({error})", time.time() - start
    verdict, good, detail = judge(run, folder)
    return run, verdict, good, f"{engine}, {detail}" if detail else engine, time.time() - start


def main():
    parser = argparse.ArgumentParser(description="formal runs on mutants 2 and 5")
    parser.add_argument("--root", default=".", help="repository root")
    parser.add_argument("--out", required=True, help="scratch folder")
    parser.add_argument("--jobs", type=int, default=4, help="runs at a time, one thread each")
    parser.add_argument("--timeout", type=int, default=900, help="seconds for one run")
    parser.add_argument("--only", nargs="*", help="names of the runs to make")
    args = parser.parse_args()

    root = os.path.abspath(args.root)
    out = os.path.abspath(args.out)
    os.makedirs(out, exist_ok=True)
    runs = [run for run in RUNS if not args.only or run.name in args.only]
    if not runs:
        print("FORMAL FAILED: no run selected")
        return 1

    expected = {"proof": "PASS", "fault": "FAIL", "cover": "PASS"}
    failed = []
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = [pool.submit(execute, run, root, out, args.timeout) for run in runs]
        for future in concurrent.futures.as_completed(futures):
            run, verdict, good, detail, seconds = future.result()
            mark = "as expected" if good else f"expected {expected[run.kind]}"
            print(f"FORMAL {run.name:15s} {run.kind:6s} {verdict:8s} {mark:16s} {seconds:6.0f} s  {detail}",
                  flush=True)
            if not good:
                failed.append(run.name)

    if failed:
        print(f"FORMAL FAILED: {' '.join(sorted(failed))}")
        return 1
    print(f"FORMAL PASSED: {len(runs)} runs")
    return 0


if __name__ == "__main__":
    sys.exit(main())
