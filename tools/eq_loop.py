#!/usr/bin/env python3
# Equivalence of a restructured design and its reference, register by register

import argparse
import os
import re
import shlex
import shutil
import subprocess
import sys

EQ_JOB = os.path.join(os.path.dirname(os.path.abspath(__file__)), "eq_job.py")


def run(command, log, cwd=None, env=None):
    with open(log, "w") as stream:
        return subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, cwd=cwd, env=env).returncode


def tail(log, count=15):
    with open(log) as stream:
        return "".join(stream.readlines()[-count:])


def build_side(arguments, name, top, source):
    work = arguments.work
    out = os.path.join(work, name)
    sources = arguments.common + source

    # synthesize with the flow's own script, registers kept by name
    print(f"equivalence {arguments.label}: synthesizing {top} from {' '.join(source)}", flush=True)
    env = dict(os.environ)
    env.update({
        "SYNTH_TOP": top,
        "SYNTH_OUT": out,
        "SYNTH_SDC": arguments.sdc,
        "SYNTH_SOURCES": " ".join(sources),
        "SYNTH_LIBS": " ".join(arguments.libs),
        "SYNTH_MACRO_LIBS": "",
        "SYNTH_DONT_USE": arguments.dont_use,
        "SYNTH_BLACKBOXES": "",
        "NUM_CORES": str(arguments.threads),
    })
    log = os.path.join(work, f"{name}_synth.log")
    if run(arguments.synth_cmd, log, env=env) != 0:
        sys.exit(f"equivalence {arguments.label}: synthesis of {top} failed\n{tail(log)}")
    shutil.copy(os.path.join(out, "synth.v"), os.path.join(work, "inputs", f"{name}_netlist.v"))
    shutil.copytree(os.path.join(out, "stages"), os.path.join(work, "inputs", f"{name}_stages"))

    # write the RTL reference
    print(f"equivalence {arguments.label}: writing the reference of {top}", flush=True)
    command = arguments.ref_cmd + ["--top", top]
    for lib in arguments.libs:
        command += ["--lib", lib]
    command += ["-o", os.path.join(work, "inputs", f"{name}_reference.v")] + sources
    log = os.path.join(work, f"{name}_reference.log")
    if run(command, log) != 0:
        sys.exit(f"equivalence {arguments.label}: the reference of {top} failed\n{tail(log)}")


def prove(arguments, name, golden, golden_top, candidate, candidate_top, hints, paired):
    work = arguments.work
    command = [sys.executable, EQ_JOB, "--top", golden_top, "--netlist-top", candidate_top,
               "--reference", golden, "--netlist", candidate, "--hints", hints,
               "--boxes", "inputs/plain_reference.v.boxes", "--clock", "core_clk",
               "--wall", str(arguments.wall), "--threads", str(arguments.threads), "--libs"] + arguments.libs
    if paired:
        command += ["--paired", "--golden-cells"]
    job = os.path.join(work, f"{name}.yaml")
    with open(job, "w") as stream:
        if subprocess.run(command, stdout=stream).returncode != 0:
            sys.exit(f"equivalence {arguments.label}: the job {name} could not be written")

    # run in the real folder, with the inputs one folder below
    log = os.path.join(work, f"{name}.log")
    status = run(arguments.check_cmd + [f"{name}.yaml"], log, cwd=work)
    verdicts = [line.strip() for line in open(log) if "Verdict:" in line]
    verdict = verdicts[-1][verdicts[-1].index("Verdict:"):] if verdicts else "no verdict in the log"
    print(f"equivalence {arguments.label}: {name}: {verdict}", flush=True)
    return status == 0 and re.match(r"Verdict: EQUIVALENT \(exit 0\)", verdict) is not None


def main():
    parser = argparse.ArgumentParser(description="Proves a restructured design equal to its reference, register by register.")
    parser.add_argument("--label", default="loop", help="the design's name in the messages")
    parser.add_argument("--work", required=True, help="a real folder, emptied first")
    parser.add_argument("--plain", nargs="+", required=True, help="the reference's sources")
    parser.add_argument("--plain-top", required=True)
    parser.add_argument("--restructured", nargs="+", required=True, help="the restructured sources")
    parser.add_argument("--restructured-top", required=True)
    parser.add_argument("--common", nargs="+", required=True, help="sources that both sides read first")
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--libs", nargs="+", required=True)
    parser.add_argument("--dont-use", required=True)
    parser.add_argument("--synth-cmd", required=True, help="synthesis by the flow's script")
    parser.add_argument("--ref-cmd", required=True, help="the writer of RTL references")
    parser.add_argument("--check-cmd", required=True, help="the checker, which takes a job file")
    parser.add_argument("--wall", type=int, default=900)
    parser.add_argument("--threads", type=int, default=4)
    arguments = parser.parse_args()
    arguments.work = os.path.realpath(arguments.work)
    arguments.common = [os.path.abspath(path) for path in arguments.common]
    arguments.sdc = os.path.abspath(arguments.sdc)
    arguments.synth_cmd = [os.path.abspath(word) if word.endswith(".tcl") else word for word in shlex.split(arguments.synth_cmd)]
    arguments.ref_cmd = shlex.split(arguments.ref_cmd)
    arguments.check_cmd = shlex.split(arguments.check_cmd)

    shutil.rmtree(arguments.work, ignore_errors=True)
    os.makedirs(os.path.join(arguments.work, "inputs"))
    build_side(arguments, "plain", arguments.plain_top, [os.path.abspath(path) for path in arguments.plain])
    build_side(arguments, "restructured", arguments.restructured_top, [os.path.abspath(path) for path in arguments.restructured])

    # Each netlist against its own RTL, then the two netlists register by register. The
    # references carry no register names, so the paired proof runs on the netlists, whose
    # registers keep the names of the RTL.
    proofs = [
        ("plain_rtl", "inputs/plain_reference.v", arguments.plain_top,
         "inputs/plain_netlist.v", arguments.plain_top, "inputs/plain_stages", False),
        ("restructured_rtl", "inputs/restructured_reference.v", arguments.restructured_top,
         "inputs/restructured_netlist.v", arguments.restructured_top, "inputs/restructured_stages", False),
        ("registers", "inputs/plain_netlist.v", arguments.plain_top,
         "inputs/restructured_netlist.v", arguments.restructured_top, "inputs/restructured_stages", True),
    ]
    failed = [proof[0] for proof in proofs if not prove(arguments, *proof)]
    if failed:
        print(f"equivalence {arguments.label}: FAIL {', '.join(failed)}; logs in {arguments.work}")
        return 1
    print(f"equivalence {arguments.label}: the restructured design equals its reference, register by register")
    return 0


if __name__ == "__main__":
    sys.exit(main())
