#!/usr/bin/env python3
import argparse
import glob
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path


def libraries(kit):
    found = []
    for vt in ("LVT", "SLVT", "RVT"):
        for family in ("SEQ", "INVBUF", "SIMPLE", "AO", "OA"):
            found += sorted(glob.glob(f"{kit}/lib/NLDM/asap7sc7p5t_{family}_{vt}_SS_nldm_*.lib*"))
    for macro in ("fakeram7_128x64", "fakeram7_256x32"):
        found.append(f"{kit}/lib/NLDM/{macro}.lib")
    missing = [name for name in found if not os.path.isfile(name)]
    if missing or len(found) < 17:
        sys.exit(f"equiv: libraries missing under {kit}")
    return [os.path.realpath(name) for name in found]


def without_ports(text, ports):
    # the port leaves the header and stays behind as a wire, so that the
    # chain cells that drive it still have a net
    header_end = text.index(");")
    header = text[:header_end]
    body = text[header_end:]
    for port in ports:
        header = re.sub(rf",\s*{port}\b", "", header)
        header = re.sub(rf"\(\s*{port}\s*,", "(", header)
        body = re.sub(rf"^(\s*)output(\s*\[[^\]]+\])?\s+{port}\s*;", rf"\1wire\2 {port};", body, flags=re.M)
    return header + body


def main():
    parser = argparse.ArgumentParser(description="prove a netlist equal to the RTL")
    parser.add_argument("--design", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--kit", required=True)
    parser.add_argument("--stages")
    parser.add_argument("--clock", action="append", required=True)
    parser.add_argument("--constant", action="append", default=[])
    parser.add_argument("--remove-port", action="append", default=[])
    parser.add_argument("--blackbox", action="append", default=[])
    parser.add_argument("--budget", type=int, default=1800)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--synth", default="gatesyn")
    parser.add_argument("--equiv", default="eqcheck")
    parser.add_argument("rtl", nargs="+")
    args = parser.parse_args()

    # the checker refuses paths through links and inputs in its own folder
    work = Path(os.path.realpath(args.work))
    if work.exists():
        shutil.rmtree(work)
    inputs = work / "in"
    inputs.mkdir(parents=True)
    libs = libraries(os.path.realpath(args.kit))

    # reference
    reference = [args.synth, "ref", "--top", args.design, "-o", str(inputs / "ref.v"),
                 "--findings", str(inputs / "ref.findings")]
    for lib in libs:
        reference += ["--lib", lib]
    for port in args.remove_port:
        reference += ["--remove-port", port]
    for box in args.blackbox:
        reference += ["--blackbox", box]
    reference += [os.path.realpath(name) for name in args.rtl]
    with open(work / "ref.log", "w") as log:
        if subprocess.run(reference, stdout=log, stderr=subprocess.STDOUT).returncode:
            print(f"equiv: the reference could not be written, see {work}/ref.log")
            return 4

    netlist = Path(args.netlist).read_text()
    (inputs / "net.v").write_text(without_ports(netlist, args.remove_port))
    hints = ""
    if args.stages:
        shutil.copytree(os.path.realpath(args.stages), inputs / "stages")
        hints = "hints: ['in/stages']\n"

    quoted = ", ".join(f"'{lib}'" for lib in libs)
    clocks = ", ".join(f"'{clock}'" for clock in args.clock)
    constants = ", ".join(item.replace("=", ": ") for item in args.constant)
    job = (
        "input_paths:\n"
        "  - ['in/ref.v', 'in/ref.v.boxes']\n"
        "  - ['in/net.v', 'in/ref.v.boxes']\n"
        f"verilog_design1_top: '{args.design}'\n"
        f"verilog_design2_top: '{args.design}'\n"
        f"liberty_files: [{quoted}]\n"
        "mode: replace\n"
        "golden_x: free\n"
        "coarse_cells: true\n"
        f"clock: [{clocks}]\n"
        + (f"constants: {{{constants}}}\n" if constants else "")
        + ("control_rule: off\n" if len(args.clock) > 1 else "")
        + "ignored_cells: ['TAPCELL_ASAP7_75t_*', 'FILLER*', 'DECAP*']\n"
        + hints
        + f"budget_wall_s: {args.budget}\n"
        f"threads: {args.threads}\n"
        "report_json: report.json\n"
        "log_file: eqcheck.log\n"
    )
    (work / "job.yaml").write_text(job)

    with open(work / "run.log", "w") as log:
        status = subprocess.run([args.equiv, "--config", "job.yaml"], cwd=work,
                                stdout=log, stderr=subprocess.STDOUT).returncode
    verdict = [line for line in (work / "run.log").read_text().splitlines() if "Verdict" in line]
    print(verdict[-1].split("[eqcheck] ")[-1] if verdict else f"equiv: no verdict, see {work}/run.log")
    print(f"equiv {'PASS' if status == 0 else 'FAIL'}: {args.design} {args.netlist} (exit {status})")
    return 0 if status == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
