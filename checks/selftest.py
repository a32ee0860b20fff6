import os
import re
import subprocess
import sys

VIEWER = os.environ.get("VIEWER", "openroad -no_init -exit").split()


def run_check(level, stage, def_file, chain_report=None):
    environment = dict(os.environ, CHECK_STAGE=stage, DEF_FILE=def_file, LEVEL=level)
    if chain_report:
        environment["CHAIN_REPORT"] = chain_report
    result = subprocess.run(VIEWER + ["checks/placed_design.tcl"], env=environment,
                            capture_output=True, text=True, timeout=1800)
    return result.returncode, result.stdout + result.stderr


# A level's name holds its kit (wmv_KIT, with a grade or _eco after it).
def kit_of(level):
    return level.split("_")[1]


def section(text, name):
    start = text.index("\n" + name + " ")
    end = text.index("\nEND " + name, start)
    return start, end


# SPOILERS
def fewer_rows(text):
    return re.sub(r"(\nROW \S+ \S+ \d+ \d+ \S+ DO )(\d+)",
                  lambda m: m.group(1) + str(int(m.group(2)) * 85 // 100), text)


def swapped_pins(text):
    start, end = section(text, "PINS")
    pins = text[start:end]
    first = re.search(r"- tap_pos\[0\] .*?FIXED \( (\d+ \d+) \)", pins, re.S)
    second = re.search(r"- tap_pos\[2\] .*?FIXED \( (\d+ \d+) \)", pins, re.S)
    a, b = first.group(1), second.group(1)
    pins = pins[:first.start(1)] + b + pins[first.end(1):second.start(1)] + a + pins[second.end(1):]
    return text[:start] + pins + text[end:]


def scan_pin_north(text):
    start, end = section(text, "PINS")
    pins = text[start:end]
    height = re.search(r"DIEAREA \( \S+ \S+ \) \( \S+ (\d+) \)", text).group(1)
    block = re.search(r"- scan_en .*?FIXED \( (\d+) (\d+) \)", pins, re.S)
    pins = pins[:block.start(2)] + height + pins[block.end(2):]
    return text[:start] + pins + text[end:]


def moved_strap(text, layer, new_layer):
    start, end = section(text, "SPECIALNETS")
    nets = text[start:end]
    stripe = re.search(r"((?:ROUTED|NEW) )" + layer + r"( \d+ \+ SHAPE STRIPE)", nets)
    nets = nets[:stripe.start()] + stripe.group(1) + new_layer + stripe.group(2) + nets[stripe.end():]
    return text[:start] + nets + text[end:]


def close_wide_lines(text):
    start, end = section(text, "SPECIALNETS")
    nets = text[start:end]
    pattern = r"((?:ROUTED|NEW) TopMetal2 (\d+) \+ SHAPE STRIPE \( (-?\d+) )(-?\d+)( \) \( (-?\d+) )(-?\d+)( \))"
    lines = list(re.finditer(pattern, nets))
    first, second = lines[0], lines[1]
    width = int(first.group(2))
    y = int(second.group(4)) - width - 2000
    replacement = first.group(1) + str(y) + first.group(5) + str(y) + first.group(8)
    nets = nets[:first.start()] + replacement + nets[first.end():]
    return text[:start] + nets + text[end:]


def all_slvt(text):
    start, end = section(text, "COMPONENTS")
    components = re.sub(r"(_ASAP7_75t_)(R|L)\b", r"\1SL", text[start:end])
    return text[:start] + components + text[end:]


def broken_chain(text):
    start, end = section(text, "NETS")
    nets = text[start:end]
    link = re.search(r" \( \S+ (SI|SCD) \)", nets)
    nets = nets[:link.start()] + nets[link.end():]
    return text[:start] + nets + text[end:]


def chain_ends_on_synchronizer(text):
    start, end = section(text, "NETS")
    nets = text[start:end]
    # the reset port reaches its first synchronizer stage through its port buffer
    port_net = re.search(r"- cfg_rst_n [^;]*;", nets).group(0)
    port_buffer = re.search(r"\( (\S+) (A|I) \)", port_net)
    if port_buffer:
        port_net = re.search(r"- \S+[^;]*?\( " + re.escape(port_buffer.group(1)) + r" (Y|X|Z) \)[^;]*;", nets, re.S).group(0)
    first_stage = re.search(r"\( (\S+) D \)", port_net).group(1)
    output = re.search(r"- \S+[^;]*?\( " + re.escape(first_stage) + r" (QN|Q|Q_N) \)[^;]*;", nets, re.S)
    port_net = re.search(r"- \S+[^;]*?\( PIN scan_out\[7\] \)[^;]*;", nets, re.S).group(0)
    buffer = re.search(r"\( (\S+) (Y|X|Z) \)", port_net).group(1)
    buffer_input = re.search(r" \( " + re.escape(buffer) + r" (A|I) \)", nets)
    token = buffer_input.group(0)
    nets = nets[:buffer_input.start()] + nets[buffer_input.end():]
    output = re.search(r"- \S+[^;]*?\( " + re.escape(first_stage) + r" (QN|Q|Q_N) \)[^;]*;", nets, re.S)
    body = re.sub(r" \( \S+ (SI|SCD) \)", "", output.group(0), count=1)
    anchor = re.search(r"\( " + re.escape(first_stage) + r" (QN|Q|Q_N) \)", body)
    body = body[:anchor.end()] + token + body[anchor.end():]
    nets = nets[:output.start()] + body + nets[output.end():]
    return text[:start] + nets + text[end:]


# Each case: name, stage, source DEF, spoiler, the check that must fail.
def spoil_and_check(level, work, cases, chain_report=None):
    passed = failed = 0
    for name, stage, source, spoil, check in cases:
        spoilt = os.path.join(work, re.sub(r"\W+", "_", name) + ".def")
        with open(source) as stream:
            text = stream.read()
        with open(spoilt, "w") as stream:
            stream.write(spoil(text))
        code, output = run_check(level, stage, spoilt, chain_report)
        lines = [line for line in output.splitlines() if line.startswith("FAIL " + check + ":")]
        ok = code != 0 and len(lines) == 1
        print(f"{'PASS' if ok else 'FAIL'} {name}: {lines[0] if lines else 'not caught'}")
        passed, failed = passed + ok, failed + (not ok)
    return passed, failed


# CASES
def main():
    level, floorplan_def, placed_def, work = sys.argv[1:5]
    os.makedirs(work, exist_ok=True)
    cases = [
        ("fewer rows", "floorplan", floorplan_def, fewer_rows, "utilization"),
        ("swapped pins", "floorplan", floorplan_def, swapped_pins, "south_pins"),
        ("scan pin north", "floorplan", floorplan_def, scan_pin_north, "scan_pins"),
        ("broken chain", "placed", placed_def, broken_chain, "scan_chains"),
        ("chain ends on a synchronizer", "placed", placed_def, chain_ends_on_synchronizer, "scan_chains"),
    ]
    if kit_of(level) == "asap7":
        cases += [
            ("moved strap", "floorplan", floorplan_def, lambda text: moved_strap(text, "M9", "M7"), "layers"),
            ("all cells SLVT", "floorplan", floorplan_def, all_slvt, "slvt_share"),
        ]
    else:
        cases += [
            ("moved strap", "floorplan", floorplan_def, lambda text: moved_strap(text, "TopMetal1", "Metal5"), "layers"),
            ("close wide lines", "floorplan", floorplan_def, close_wide_lines, "wide_spacing"),
        ]

    passed = failed = 0
    for stage, def_file in (("floorplan", floorplan_def), ("placed", placed_def)):
        code, output = run_check(level, stage, def_file)
        ok = code == 0
        print(f"{'PASS' if ok else 'FAIL'} good {stage} DEF passes")
        passed, failed = passed + ok, failed + (not ok)
    spoilt_passed, spoilt_failed = spoil_and_check(level, work, cases)
    passed, failed = passed + spoilt_passed, failed + spoilt_failed
    print(f"{passed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
