#!/usr/bin/env python3
import argparse
import json
import os
import re
import shlex
import shutil
import subprocess
import sys
import time
from pathlib import Path
from string import Template

TOOLS = Path(__file__).resolve().parent
CORNER = "slow_1p08V_125C"
OUTCOMES = {0: "equal", 1: "different", 2: "undecided"}


def quoted_list(items):
    return "[" + ", ".join(f"'{item}'" for item in items) + "]"


# views as synthesis reads them
# The flow platform's copy is taken where it has one, else the kit's.
def liberty_files(macros):
    platform = Path(os.environ["FLOW_HOME"]) / "platforms/ihp-sg13g2/lib"
    kit = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2/libs.ref"
    files = []
    for name, kit_folder in [("sg13g2_stdcell", "sg13g2_stdcell")] + [(macro, "sg13g2_sram") for macro in macros]:
        view = f"{name}_{CORNER}.lib"
        copy = platform / view
        files.append(copy if copy.exists() else kit / kit_folder / "lib" / view)
    for path in files:
        if not path.exists():
            sys.exit(f"equivalence: no Liberty view {path}")
    return [str(path.resolve()) for path in files]


# The scan outputs are driven by the chains in the netlist and tied low in the
# RTL, so they become plain wires in the copy.
def copy_without_ports(source, target, ports):
    text = Path(source).read_text()
    header_end = text.index(");")
    header, body = text[:header_end], text[header_end:]
    for port in ports:
        header, count = re.subn(rf",\s*{port}\b(?!\[)", "", header, count=1)
        body, declared = re.subn(rf"\boutput\s*(\[[^\]]*\])?\s*{port}\s*;", rf"wire \1 {port};", body, count=1)
        if count != 1 or declared != 1:
            sys.exit(f"equivalence: output {port} not found in the header of {source}")
    Path(target).write_text(header + body)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--hints", nargs="*", default=[])
    parser.add_argument("--remove", nargs="*", default=[], help="outputs of the netlist that the RTL ties off")
    parser.add_argument("--hold", nargs="*", default=[], help="inputs held constant, as NAME=VALUE")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--budget", type=int, default=1800, help="wall-clock budget in seconds")
    args = parser.parse_args()

    design = json.loads(Path("design.json").read_text())
    top = design["top"]
    rtl = [str(Path(name).resolve()) for name in design["files"]]
    clocks = [clock["port"] for clock in design["clocks"]]
    libraries = liberty_files(design["macros"])

    # The checker refuses paths through symbolic links and inputs in its own
    # folder, so it runs in the resolved folder with its inputs one level down.
    out = Path(args.out).resolve()
    inputs = out / "in"
    inputs.mkdir(parents=True, exist_ok=True)
    for stale in ["report.json", "eqcheck.log", "result.txt", "trace.vcd"]:
        (out / stale).unlink(missing_ok=True)

    # The hints are copied, so that a synthesis run started meanwhile cannot
    # change them under the proof.
    hints = []
    for index, hint in enumerate(args.hints):
        if not Path(hint).is_dir():
            sys.exit(f"equivalence: hint folder {hint} is missing")
        copy = inputs / f"hints{index}"
        shutil.rmtree(copy, ignore_errors=True)
        shutil.copytree(Path(hint).resolve(), copy)
        hints.append(f"in/{copy.name}")

    # reference
    environment = dict(os.environ, REFERENCE_TOP=top, REFERENCE_RTL=" ".join(rtl),
                       REFERENCE_LIBRARIES=" ".join(libraries), REFERENCE_REMOVED=" ".join(args.remove),
                       REFERENCE_OUT=str(inputs))
    with open(out / "ref.log", "w") as log:
        written = subprocess.run(["gatesyn", str(TOOLS / "reference.tcl")], env=environment,
                                 stdout=log, stderr=subprocess.STDOUT).returncode
    if written != 0 or not (inputs / "ref.v").exists():
        sys.exit(f"equivalence: the reference was not written, see {out / 'ref.log'}")

    copy_without_ports(args.netlist, inputs / "netlist.v", args.remove)

    # job
    constants = "{" + ", ".join(hold.replace("=", ": ") for hold in args.hold) + "}"
    job = Template((TOOLS / "equivalence.yaml").read_text()).substitute(
        top=top, libraries=quoted_list(libraries), clocks=quoted_list(clocks),
        constants=constants, hints=quoted_list(hints), threads=args.threads, budget=args.budget)
    (out / "job.yaml").write_text(job)

    # proof
    command = shlex.split(os.environ.get("EQUIVALENCE", "eqcheck --config")) + ["job.yaml"]
    started = time.monotonic()
    with open(out / "run.log", "w") as log:
        code = subprocess.run(command, cwd=out, stdout=log, stderr=subprocess.STDOUT).returncode
    seconds = time.monotonic() - started

    verdict = "no verdict line"
    for line in (out / "run.log").read_text().splitlines():
        if "Verdict:" in line:
            verdict = line.split("Verdict:", 1)[1].strip()
    print(f"equivalence of {args.netlist}: exit {code} after {seconds:.0f} s, {verdict}")

    # The outcome is put in the checker's own terms here, so that make can
    # tell a refutation from an undecided or refused run. A difference counts
    # as refuted only with a failing point in the report and the waves of its
    # trace.
    outcome = OUTCOMES.get(code, "refused")
    counterexample = ""
    if code == 1:
        report_path = out / "report.json"
        report = json.loads(report_path.read_text()) if report_path.exists() else {}
        failing = report.get("end") == "fail" and report.get("diagnosis", {}).get("failing")
        trace = out / "trace.vcd"
        if failing and trace.exists() and trace.stat().st_size > 0:
            outcome = "refuted"
            counterexample = f"{report.get('why', '')}; waves in {trace}"
    (out / "result.txt").write_text(f"netlist\t{args.netlist}\nexit\t{code}\nseconds\t{seconds:.0f}\nverdict\t{verdict}\n"
                                    f"outcome\t{outcome}\ncounterexample\t{counterexample}\n")
    print(f"equivalence: outcome {outcome}" + (f", {counterexample}" if counterexample else ""))
    if code != 0:
        print(f"equivalence: FAIL, see {out / 'run.log'} and {out / 'report.json'}")
    return 0 if code == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
