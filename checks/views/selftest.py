import argparse
import os
import re
import shlex
import subprocess
import sys


def block(text, start, opening="{", closing="}"):
    """The span of the group whose opening brace follows start."""
    begin = text.index(opening, start)
    depth = 0
    for at in range(begin, len(text)):
        if text[at] == opening:
            depth += 1
        elif text[at] == closing:
            depth -= 1
            if depth == 0:
                return start, at + 1
    raise ValueError("unbalanced group")


def liberty_pin(text, name):
    at = text.index(f'pin("{name}")')
    return block(text, at)


def shift_values(text, delta):
    def shifted(match):
        numbers = [f"{float(v) + delta:.7g}" for v in match.group(1).split(",")]
        return '"' + ",".join(numbers) + '"'
    return re.sub(r'"(-?[\d.eE+-]+(?:,-?[\d.eE+-]+)*)"', shifted, text)


def timing_group(text, pin, kind):
    """Span of the first timing group of a kind within a pin's group."""
    start, end = liberty_pin(text, pin)
    at = text.index(f"timing_type : {kind};", start, end)
    group = text.rindex("timing()", start, at)
    return block(text, group)


# LEF SPOILERS
def pin_span(text, name):
    match = re.search(r"^  PIN " + re.escape(name) + r"\n.*?^  END " + re.escape(name) + r"\n", text, re.S | re.M)
    return match.start(), match.end()


def lef_smaller(text):
    return re.sub(r"SIZE (\S+) BY", lambda m: f"SIZE {float(m.group(1)) * 0.99:.3f} BY", text, count=1)


def lef_moved_pin(text):
    start, end = pin_span(text, "clk")
    part = re.sub(r"RECT\s+(\S+) (\S+) (\S+) (\S+) ;",
                  lambda m: f"RECT  {float(m.group(1)) + 0.5:g} {m.group(2)} {float(m.group(3)) + 0.5:g} {m.group(4)} ;",
                  text[start:end])
    return text[:start] + part + text[end:]


def lef_pin_layer(text):
    start, end = pin_span(text, "freeze")
    layers = re.findall(r"LAYER (\S+) ;", text[start:end])
    others = [l for l in re.findall(r"^    LAYER (\S+) ;", text[text.index("\n  OBS"):], re.M)
              if l != layers[0] and re.match(r"(M|Metal)\d", l)]
    part = text[start:end].replace(f"LAYER {layers[0]} ;", f"LAYER {others[0]} ;")
    return text[:start] + part + text[end:]


def lef_dropped_pin(text):
    start, end = pin_span(text, "reg_ack")
    return text[:start] + text[end:]


def lef_supply(text):
    start, end = pin_span(text, "VDD")
    part = re.sub(r"^\s*RECT .*\n", "", text[start:end], count=1, flags=re.M)
    return text[:start] + part + text[end:]


def obstruction(text, name):
    at = text.index("\n  OBS")
    match = re.compile(r"^    LAYER " + name + r" ;\n((?:\s+RECT .*\n)+)", re.M).search(text, at)
    return match


def lef_no_obstruction(text):
    match = obstruction(text, r"(?:M3|Metal3)")
    return text[:match.start()] + text[match.end():]


def lef_short_obstruction(text):
    match = obstruction(text, r"(?:M2|Metal2)")
    rects = re.sub(r"RECT\s+(\S+) (\S+) (\S+) (\S+) ;",
                   lambda m: f"RECT  {m.group(1)} {m.group(2)} {float(m.group(3)) / 2:g} {m.group(4)} ;", match.group(1))
    return text[:match.start(1)] + rects + text[match.end(1):]


def lef_no_header(text):
    return text.split("\n", 1)[1]


# LIBERTY SPOILERS
def lib_setup(text, delta):
    start, end = timing_group(text, "rec_valid", "setup_rising")
    return text[:start] + shift_values(text[start:end], 4 * delta) + text[end:]


def lib_hold(text, delta):
    start, end = timing_group(text, "reg_req", "hold_rising")
    return text[:start] + shift_values(text[start:end], -4 * delta) + text[end:]


def lib_no_output_arc(text, delta):
    start, end = liberty_pin(text, "freeze")
    part = text[start:end]
    while "timing()" in part:
        at = part.index("timing()")
        _, stop = block(part, at)
        part = part[:at] + part[stop:]
    return text[:start] + part + text[end:]


def lib_slow_output(text, delta):
    start, end = timing_group(text, "fault", "rising_edge")
    return text[:start] + shift_values(text[start:end], 4 * delta) + text[end:]


def lib_clock_delay(text, delta):
    """Every arc of clk moved as a driver's delay at the clock port would move it."""
    pieces = []
    at = 0
    for match in re.finditer(r"timing\(\) \{", text):
        if match.start() < at:
            continue
        start, end = block(text, match.start())
        group = text[start:end]
        kind = re.search(r"timing_type : (\w+);", group)
        if 'related_pin : "clk";' in group and kind and kind.group(1) in ("rising_edge", "setup_rising", "hold_rising"):
            sign = -1 if kind.group(1) == "setup_rising" else 1
            group = re.sub(r"((?:cell_rise|cell_fall|rise_constraint|fall_constraint)\(\w+\) \{.*?\})",
                           lambda m: shift_values(m.group(1), sign * 4 * delta), group, flags=re.S)
        pieces.append(text[at:start] + group)
        at = end
    return "".join(pieces) + text[at:]


def lib_corner(text, delta):
    return re.sub(r"nom_temperature : \S+;", "nom_temperature : 25.0;", text, count=1)


# SDC SPOILERS
def sdc_input(text, delta):
    match = re.search(r"^set_input_delay -clock clk -max (\S+) \[get_ports \{rec_\* tap_\*\}\]", text, re.M)
    return text[:match.start(1)] + f"{float(match.group(1)) + 4 * delta:g}" + text[match.end(1):]


def sdc_output_hold(text, delta):
    match = re.search(r"^set_output_delay -clock clk -min (\S+) \[get_ports \{freeze fault\}\]", text, re.M)
    return text[:match.start(1)] + f"{float(match.group(1)) + 4 * delta:g}" + text[match.end(1):]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", required=True)
    parser.add_argument("--views", required=True)
    parser.add_argument("--tolerance", type=float, required=True)
    parser.add_argument("--lef-check", required=True)
    parser.add_argument("--liberty-check", required=True)
    parser.add_argument("--sdc-check", required=True)
    args = parser.parse_args()
    os.makedirs(args.work, exist_ok=True)
    results = []

    # Each check runs on a clean copy, which must pass, and on copies spoilt in the way that it guards against.
    def run(name, command, expected):
        result = subprocess.run(command, shell=True, capture_output=True, text=True, timeout=3600)
        with open(os.path.join(args.work, f"{name}.log"), "w") as stream:
            stream.write(result.stdout + result.stderr)
        failed = sorted(set(re.findall(r"^FAIL (\S+)", result.stdout, re.M)))
        if expected is None:
            good = result.returncode == 0 and not failed
            print(f"{'PASS' if good else 'FAIL'} selftest:{name}  clean copy {'passes' if good else 'fails: ' + ' '.join(failed)}")
        else:
            good = result.returncode != 0 and expected in failed
            print(f"{'PASS' if good else 'FAIL'} selftest:{name}  fails {' '.join(failed) or 'nothing'}"
                  f" (expected {expected})")
        results.append(good)

    # LEF
    with open(os.path.join(args.views, "wmv.lef")) as stream:
        lef = stream.read()
    lef_spoilers = [("clean_lef", None, None), ("lef_smaller", lef_smaller, "lef:outline"),
                    ("lef_moved_pin", lef_moved_pin, "lef:signal_pins"),
                    ("lef_pin_layer", lef_pin_layer, "lef:signal_pins"),
                    ("lef_dropped_pin", lef_dropped_pin, "lef:signal_pins"),
                    ("lef_supply", lef_supply, "lef:supply_pins"),
                    ("lef_no_obstruction", lef_no_obstruction, "lef:obstructions"),
                    ("lef_short_obstruction", lef_short_obstruction, "lef:obstructions"),
                    ("lef_no_header", lef_no_header, "lef:header")]
    for name, spoil, expected in lef_spoilers:
        path = os.path.join(args.work, f"{name}.lef")
        with open(path, "w") as stream:
            stream.write(spoil(lef) if spoil else lef)
        run(name, f"{args.lef_check} --lef {shlex.quote(path)}", expected)

    # LIBERTY
    with open(os.path.join(args.views, "wmv_slow.lib")) as stream:
        liberty = stream.read()
    liberty_spoilers = [("clean_liberty", None, None), ("lib_setup", lib_setup, "liberty:slow:setup"),
                        ("lib_hold", lib_hold, "liberty:slow:hold"),
                        ("lib_no_output_arc", lib_no_output_arc, "liberty:slow:clock_to_output"),
                        ("lib_slow_output", lib_slow_output, "liberty:slow:clock_to_output"),
                        ("lib_clock_delay", lib_clock_delay, "liberty:slow:clock_to_output"),
                        ("lib_corner", lib_corner, "liberty:slow:header")]
    for name, spoil, expected in liberty_spoilers:
        path = os.path.join(args.work, f"{name}.lib")
        with open(path, "w") as stream:
            stream.write(spoil(liberty, args.tolerance) if spoil else liberty)
        run(name, f"{args.liberty_check} --liberty {shlex.quote(path)} --work {shlex.quote(os.path.join(args.work, name))}",
            expected)

    # SDC
    with open(os.path.join(args.views, "wmv_func.sdc")) as stream:
        sdc = stream.read()
    for name, spoil, expected in [("clean_sdc", None, None), ("sdc_input", sdc_input, "sdc:func:setup"),
                                  ("sdc_output_hold", sdc_output_hold, "sdc:func:hold")]:
        folder = os.path.join(args.work, name)
        os.makedirs(folder, exist_ok=True)
        with open(os.path.join(folder, "wmv_func.sdc"), "w") as stream:
            stream.write(spoil(sdc, args.tolerance) if spoil else sdc)
        run(name, f"{args.sdc_check} --modes func --views-sdc-dir {shlex.quote(folder)} --work {shlex.quote(folder)}",
            expected)

    print(f"views selftest: {sum(results)} passed, {len(results) - sum(results)} failed")
    return 0 if all(results) else 1


if __name__ == "__main__":
    sys.exit(main())
