#!/usr/bin/env python3
"""Proof of HIST_SAMPLES in release 1.3's histogram unit, by k-induction.

Usage:
  prove_samples.py --rtl DIR --work DIR [--mutants] [--depth N] [--timeout S]

The histogram unit of the RTL in DIR (release 1.3's patched sources) is read
with the properties of samples_props.sv bound into it and with cell_stubs.sv
for the clock-gate cell and the SRAM, and SymbiYosys proves every assertion
in every reachable state (mode prove, smtbmc with Yices). The RTL's two
concurrent assertions, count_settled and full_term_current, use SVA that the
Verilog reader here does not take; they are cut from the working copy and
stand restated in samples_props.sv.

Only a proof passes: "PROVE PASS" and exit 0. A counterexample, a failed
induction step (no proof at this depth), an error, a time-out, a missing
assertion or an output that the script does not recognise prints
"PROVE FAIL" with the reason and exits 1.

With --mutants, each mutant below is applied to the working copy in turn and
must not be proved: each one is reported with the property that the prover
names, and the run prints "MUTANTS PASS" only if every mutant was refused
with a failing property named. A mutant whose text is not found once fails
the run.
"""

import argparse
import pathlib
import re
import shutil
import subprocess
import sys

HERE = pathlib.Path(__file__).resolve().parent
PROPS = HERE / "samples_props.sv"
STUBS = HERE / "cell_stubs.sv"
RTL_FILES = ("dfe_pkg.sv", "dfe_histogram.sv", "dfe_clock_gate.sv", "dfe_hist_ram.sv")
RTL_ASSERTIONS = ("count_settled", "full_term_current")

# (name, what it breaks, text in dfe_histogram.sv, replacement)
MUTANTS = (
    ("drops_bit_5", "the all-ones term leaves out bit 5",
     "samples_full <= &hist_samples;",
     "samples_full <= &{hist_samples[31:6], hist_samples[4:0]};"),
    ("drops_bit_30", "the all-ones term leaves out bit 30",
     "samples_full <= &hist_samples;",
     "samples_full <= &{hist_samples[31], hist_samples[29:0]};"),
    ("saturate_short", "the count holds at 2^32 - 2",
     "samples_full <= &hist_samples;",
     "samples_full <= hist_samples == 32'hFFFF_FFFE;"),
    ("still_wrapping", "the count wraps to 0 as in release 1.2",
     "end else if (write_now && !samples_full) begin",
     "end else if (write_now) begin"),
    ("sweep_keeps_count", "a sweep no longer clears the count",
     "if (!rst_n || sweep_now) begin\n      hist_samples <= '0;",
     "if (!rst_n) begin\n      hist_samples <= '0;"),
    ("counts_every_slot", "the count takes any slot of a sample in flight",
     "end else if (write_now && !samples_full) begin",
     "end else if (flight && !sweep_now && !samples_full) begin"),
)


class Failure(Exception):
    pass


def cut_assertions(text):
    """Removes the RTL's concurrent assertions named in RTL_ASSERTIONS."""
    for name in RTL_ASSERTIONS:
        pattern = re.compile(r"^[ \t]*" + name + r": assert property \(.*?^[ \t]*\);\n",
                             re.S | re.M)
        text, count = pattern.subn("", text)
        if count != 1:
            raise Failure(f"the RTL's assertion {name} was found {count} times, not once")
    if "assert property" in text:
        raise Failure("dfe_histogram.sv holds a concurrent assertion that is not restated")
    return text


def prepare(rtl, folder, mutant):
    if folder.exists():
        shutil.rmtree(folder)
    source = folder / "rtl"
    source.mkdir(parents=True)
    for name in RTL_FILES:
        path = rtl / name
        if not path.is_file():
            raise Failure(f"{path} is missing")
        shutil.copy(path, source / name)
    histogram = source / "dfe_histogram.sv"
    text = cut_assertions(histogram.read_text())
    if mutant is not None:
        _, _, old, new = mutant
        if text.count(old) != 1:
            raise Failure(f"mutant {mutant[0]}: its text is found {text.count(old)} times, not once")
        text = text.replace(old, new)
    histogram.write_text(text)
    shutil.copy(PROPS, source / PROPS.name)
    shutil.copy(STUBS, source / STUBS.name)
    return source


def write_job(folder, source, depth):
    files = [source / name for name in RTL_FILES] + [source / STUBS.name, source / PROPS.name]
    names = " ".join(path.name for path in files)
    job = folder / "samples.sby"
    job.write_text(
        "[options]\n"
        "mode prove\n"
        f"depth {depth}\n"
        "\n"
        "[engines]\n"
        "smtbmc yices\n"
        "\n"
        "[script]\n"
        f"read_slang --top dfe_histogram {names}\n"
        "prep -top dfe_histogram\n"
        "\n"
        "[files]\n" + "".join(f"{path}\n" for path in files))
    return job


def expected_assertions():
    text = PROPS.read_text()
    return len(re.findall(r"^\s*\w+: assert \(", text, re.M))


def property_names():
    """Maps a line of samples_props.sv to the label of its assertion."""
    names = {}
    for number, line in enumerate(PROPS.read_text().splitlines(), 1):
        found = re.match(r"\s*(\w+): assert \(", line)
        if found:
            names[number] = found.group(1)
    return names


def prove(rtl, folder, depth, timeout, mutant=None):
    """Returns (status, failed property or None)."""
    source = prepare(rtl, folder, mutant)
    job = write_job(folder, source, depth)
    try:
        run = subprocess.run(["sby", "-f", job.name], cwd=folder, capture_output=True,
                             text=True, timeout=timeout)
    except subprocess.TimeoutExpired:
        raise Failure(f"no answer within {timeout} s")
    (folder / "sby.log").write_text(run.stdout + run.stderr)
    done = re.findall(r"DONE \((\w+), rc=(\d+)\)", run.stdout)
    if len(done) != 1:
        raise Failure(f"the prover's output has no final status (exit {run.returncode}); see {folder}/sby.log")
    status = done[0][0]
    model = folder / "samples" / "model" / "design_prep.il"
    if not model.is_file():
        raise Failure(f"the prover wrote no model (status {status}); see {folder}/sby.log")
    asserts = len(re.findall(r"^\s*cell \$assert ", model.read_text(), re.M))
    if asserts != expected_assertions():
        raise Failure(f"the model holds {asserts} assertions, samples_props.sv has {expected_assertions()}")
    failed = None
    found = re.search(r"failed assertion \S+ at samples_props\.sv:(\d+)\.", run.stdout)
    if found:
        failed = property_names().get(int(found.group(1)), f"line {found.group(1)}")
    if status == "PASS":
        if run.returncode != 0 or "successful proof by k-induction" not in run.stdout:
            raise Failure(f"status PASS without a proof by induction (exit {run.returncode})")
    return status, failed


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--rtl", type=pathlib.Path, required=True)
    parser.add_argument("--work", type=pathlib.Path, required=True)
    parser.add_argument("--mutants", action="store_true")
    parser.add_argument("--depth", type=int, default=10)
    parser.add_argument("--timeout", type=int, default=300)
    args = parser.parse_args()
    work = args.work.resolve()
    work.mkdir(parents=True, exist_ok=True)

    if not args.mutants:
        try:
            status, failed = prove(args.rtl, work / "design", args.depth, args.timeout)
        except Failure as reason:
            print(f"PROVE FAIL: {reason}")
            return 1
        if status != "PASS":
            print(f"PROVE FAIL: status {status}" + (f", property {failed}" if failed else ""))
            return 1
        print(f"PROVE PASS: {expected_assertions()} properties of HIST_SAMPLES proved by "
              f"k-induction at depth {args.depth}")
        return 0

    refused = 0
    for mutant in MUTANTS:
        name, what = mutant[0], mutant[1]
        try:
            status, failed = prove(args.rtl, work / name, args.depth, args.timeout, mutant)
        except Failure as reason:
            print(f"{name:20} ERROR     {reason}")
            continue
        if status in ("FAIL", "UNKNOWN") and failed:
            refused += 1
            print(f"{name:20} refused   {status}, property {failed} ({what})")
        else:
            print(f"{name:20} ACCEPTED  status {status} ({what})")
    if refused == len(MUTANTS):
        print(f"MUTANTS PASS: {refused} of {len(MUTANTS)} mutants not proved")
        return 0
    print(f"MUTANTS FAIL: {refused} of {len(MUTANTS)} mutants not proved")
    return 1


if __name__ == "__main__":
    sys.exit(main())
