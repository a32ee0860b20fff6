import argparse
import json
import os
import re
import subprocess
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "checks"))
from selftest import (all_slvt, broken_chain, close_wide_lines, kit_of, moved_strap, run_check, scan_pin_north, section,
                      spoil_and_check, swapped_pins)


# SPOILERS OF THE FINAL LAYOUT
def signal_wire_on(layer, new_layer):
    def spoil(text):
        start, end = section(text, "NETS")
        nets = text[start:end]
        wire = re.search(r"\bNEW " + layer + " ", nets)
        nets = nets[:wire.start()] + "NEW " + new_layer + " " + nets[wire.end():]
        return text[:start] + nets + text[end:]
    return spoil


def reversed_chain(report):
    lines = report.splitlines()
    fields = lines[1].split(" ")
    fields[3], fields[4] = fields[4], fields[3]
    lines[1] = " ".join(fields)
    return "\n".join(lines) + "\n"


# SPOILERS OF THE CORRELATION'S INPUTS
def garbled_slack(text):
    lines = text.splitlines()
    lines[len(lines) // 2] = lines[len(lines) // 2].rsplit("\t", 1)[0]
    return "\n".join(lines) + "\n"


def renamed_endpoints(text):
    return re.sub(r"^((?:[^\t]*\t){3})", r"\1other/", text, flags=re.M)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, help="the ECO level")
    parser.add_argument("--def", dest="def_file", required=True, help="the ECO's final DEF")
    parser.add_argument("--chains", required=True, help="the stitching report of the level that the ECO changes")
    parser.add_argument("--flow-slack", required=True, help="flow_slack.tsv of the ECO's correlation")
    parser.add_argument("--signoff", required=True, help="sign-off's timing folder of one mode")
    parser.add_argument("--work", required=True)
    args = parser.parse_args()
    os.makedirs(args.work, exist_ok=True)
    passed = failed = 0

    def tally(ok, text):
        nonlocal passed, failed
        print(f"{'PASS' if ok else 'FAIL'} {text}")
        passed, failed = passed + ok, failed + (not ok)

    # PLACED-DESIGN CHECK
    code, output = run_check(args.level, "final", args.def_file, args.chains)
    tally(code == 0, "good final DEF passes")

    # The synchronizer case of the placed-stage test is left out. On a final ASAP7 DEF its spoiler cuts the chain at
    # a repair buffer instead, so that case would pass on a broken chain.
    final = args.def_file
    cases = [
        ("swapped pins", "final", final, swapped_pins, "south_pins"),
        ("scan pin north", "final", final, scan_pin_north, "scan_pins"),
        ("broken chain", "final", final, broken_chain, "scan_chains"),
    ]
    if kit_of(args.level) == "asap7":
        cases += [
            ("moved strap", "final", final, lambda text: moved_strap(text, "M9", "M7"), "layers"),
            ("signal wire on M8", "final", final, signal_wire_on("M5", "M8"), "layers"),
            ("all cells SLVT", "final", final, all_slvt, "slvt_share"),
        ]
    else:
        cases += [
            ("moved strap", "final", final, lambda text: moved_strap(text, "TopMetal1", "Metal5"), "layers"),
            ("signal wire on TopMetal1", "final", final, signal_wire_on("Metal5", "TopMetal1"), "layers"),
            ("close wide lines", "final", final, close_wide_lines, "wide_spacing"),
        ]
    spoilt_passed, spoilt_failed = spoil_and_check(args.level, args.work, cases, args.chains)
    passed, failed = passed + spoilt_passed, failed + spoilt_failed

    report = os.path.join(args.work, "reversed_chain.txt")
    with open(args.chains) as stream:
        text = stream.read()
    with open(report, "w") as stream:
        stream.write(reversed_chain(text))
    code, output = run_check(args.level, "final", args.def_file, report)
    lines = [line for line in output.splitlines() if line.startswith("FAIL chain_report:")]
    tally(code != 0 and len(lines) == 1, f"reversed chain in the report: {lines[0] if lines else 'not caught'}")

    # TIMING CORRELATION
    def correlate(level, flow_slack, signoff):
        command = [sys.executable, "flow/scripts/correlate.py", "--level", level, "--flow", flow_slack,
                   "--signoff", signoff, "--def", args.def_file, "--out", os.path.join(args.work, "correlation.txt")]
        result = subprocess.run(command, capture_output=True, text=True, timeout=600)
        return result.returncode, (result.stdout + result.stderr).strip()

    code, output = correlate(args.level, args.flow_slack, args.signoff)
    tally(code == 0, "good slack files correlate")

    with open(args.flow_slack) as stream:
        slack = stream.read()
    other_run = os.path.join(args.work, "other_run")
    os.makedirs(os.path.join(other_run, "timing"), exist_ok=True)
    with open(os.path.join(os.path.dirname(os.path.dirname(os.path.normpath(args.signoff))), "report.json")) as stream:
        signoff_report = json.load(stream)
    path = os.path.relpath(args.def_file)
    signoff_report["inputs"][path] = "0" * 64
    with open(os.path.join(other_run, "report.json"), "w") as stream:
        json.dump(signoff_report, stream)
    mode = os.path.join(other_run, "timing", os.path.basename(os.path.normpath(args.signoff)))
    if not os.path.lexists(mode):
        os.symlink(os.path.abspath(args.signoff), mode)

    cases = [
        ("garbled slack file", garbled_slack, args.signoff, "unparsed line"),
        ("slack file of another design", renamed_endpoints, args.signoff, "is in the flow's report"),
        ("sign-off run of another layout", None, mode, "sign-off's run read another"),
    ]
    for name, spoil, signoff, message in cases:
        flow_slack = args.flow_slack
        if spoil:
            flow_slack = os.path.join(args.work, re.sub(r"\W+", "_", name) + ".tsv")
            with open(flow_slack, "w") as stream:
                stream.write(spoil(slack))
        code, output = correlate(args.level, flow_slack, signoff)
        lines = [line for line in output.splitlines() if message in line]
        tally(code != 0 and len(lines) == 1, f"{name}: {lines[0] if lines else 'not caught'}")
    code, output = correlate("wmv_unknown", args.flow_slack, args.signoff)
    tally(code != 0 and "is not one of" in output, f"unknown level: {output.splitlines()[-1] if output else 'not caught'}")

    print(f"{passed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
