import argparse
import os
import re
import sys
from collections import Counter
from decimal import Decimal, InvalidOperation


class ParseError(Exception):
    pass


NUMBER = re.compile(r"-?(\d+\.?\d*|\.\d+)([eE][-+]?\d+)?$")


def value(token):
    if NUMBER.match(token):
        return Decimal(token)
    return token


def show(items):
    return " ".join(str(item) for item in items)


# LEF
class Tokens:
    def __init__(self, path):
        self.path = path
        self.items = []
        with open(path) as stream:
            for number, line in enumerate(stream, 1):
                for token in re.findall(r'"[^"]*"|;|[^\s;]+', line.split("#", 1)[0]):
                    self.items.append((token, number))
        self.position = 0

    def peek(self):
        return self.items[self.position][0] if self.position < len(self.items) else None

    def take(self, expected=None):
        if self.position >= len(self.items):
            raise ParseError(f"{self.path}: ends early")
        token, line = self.items[self.position]
        if expected is not None and token != expected:
            raise ParseError(f"{self.path}:{line}: '{expected}' expected, '{token}' found")
        self.position += 1
        return token

    def statement(self):
        words = []
        while (token := self.take()) != ";":
            words.append(token)
        if not words:
            raise ParseError(f"{self.path}:{self.line()}: empty statement")
        return words

    def line(self):
        return self.items[min(self.position, len(self.items) - 1)][1]

    def fail(self, what):
        raise ParseError(f"{self.path}:{self.line()}: {what} not understood")


def read_port(tokens):
    shapes = []
    layer = None
    while tokens.peek() != "END":
        words = tokens.statement()
        if words[0] == "LAYER":
            layer = show(words[1:])
        elif words[0] in ("RECT", "POLYGON", "VIA"):
            if layer is None and words[0] != "VIA":
                tokens.fail(f"{words[0]} before any LAYER")
            shapes.append((layer or "",) + tuple(value(word) for word in words))
        elif words[0] == "CLASS":
            shapes.append(tuple(words))
        else:
            tokens.fail(f"port statement {words[0]}")
    tokens.take("END")
    return shapes


def read_pin(tokens, name):
    pin = {"properties": {}, "ports": []}
    while tokens.peek() != "END":
        if tokens.peek() == "PORT":
            tokens.take()
            pin["ports"].append(read_port(tokens))
            continue
        words = tokens.statement()
        if words[0].startswith("ANTENNA"):
            continue
        if words[0] not in ("DIRECTION", "USE", "SHAPE") or words[0] in pin["properties"]:
            tokens.fail(f"pin statement {words[0]}")
        pin["properties"][words[0]] = show(words[1:])
    tokens.take("END")
    tokens.take(name)
    return pin


def read_lef(path):
    tokens = Tokens(path)
    lef = {"header": {}, "macro": {}, "pins": {}, "macros": 0}
    while True:
        keyword = tokens.peek()
        if keyword is None:
            tokens.fail("end of file without END LIBRARY")
        if keyword == "END":
            tokens.take()
            tokens.take("LIBRARY")
            break
        if keyword == "UNITS":
            tokens.take()
            while tokens.peek() != "END":
                words = tokens.statement()
                lef["header"]["UNITS " + words[0]] = tuple(value(word) for word in words[1:])
            tokens.take("END")
            tokens.take("UNITS")
        elif keyword == "MACRO":
            tokens.take()
            if lef["macros"]:
                tokens.fail("a second MACRO")
            lef["macros"] = 1
            read_macro(tokens, lef, tokens.take())
        elif keyword in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE"):
            words = tokens.statement()
            lef["header"][words[0]] = tuple(value(word) for word in words[1:])
        else:
            tokens.fail(f"statement {keyword}")
    if tokens.peek() is not None:
        tokens.fail("text after END LIBRARY")
    if not lef["macros"]:
        raise ParseError(f"{path}: no MACRO")
    return lef


def read_macro(tokens, lef, name):
    lef["macro"]["MACRO"] = (name,)
    while tokens.peek() != "END":
        if tokens.peek() == "PIN":
            tokens.take()
            pin = tokens.take()
            if pin in lef["pins"]:
                tokens.fail(f"a second PIN {pin}")
            lef["pins"][pin] = read_pin(tokens, pin)
        elif tokens.peek() == "OBS":
            tokens.take()
            while tokens.peek() != "END":
                tokens.statement()
            tokens.take("END")
        else:
            words = tokens.statement()
            if words[0] not in ("CLASS", "FOREIGN", "ORIGIN", "SIZE", "SITE", "SYMMETRY") or words[0] in lef["macro"]:
                tokens.fail(f"macro statement {words[0]}")
            lef["macro"][words[0]] = tuple(value(word) for word in words[1:])
    tokens.take("END")
    tokens.take(name)


def compare_lef(level, reference, report):
    for group in ("header", "macro"):
        for key in sorted(set(level[group]) | set(reference[group])):
            mine, theirs = level[group].get(key), reference[group].get(key)
            if mine != theirs:
                mine, theirs = (show(item) if item else "absent" for item in (mine, theirs))
                report(f"LEF {key} {mine}, reference {theirs}")

    for name in sorted(set(reference["pins"]) - set(level["pins"])):
        report(f"LEF pin {name}: missing from the level")
    for name in sorted(set(level["pins"]) - set(reference["pins"])):
        report(f"LEF pin {name}: not in the reference")

    for name in sorted(set(level["pins"]) & set(reference["pins"])):
        mine, theirs = level["pins"][name], reference["pins"][name]
        for key in ("DIRECTION", "USE", "SHAPE"):
            if mine["properties"].get(key) != theirs["properties"].get(key):
                report(f"LEF pin {name}: {key} {mine['properties'].get(key, 'absent')}, "
                       f"reference {theirs['properties'].get(key, 'absent')}")
        if len(mine["ports"]) != len(theirs["ports"]):
            report(f"LEF pin {name}: {len(mine['ports'])} ports, reference {len(theirs['ports'])}")
        shapes = Counter(shape for port in mine["ports"] for shape in port)
        expected = Counter(shape for port in theirs["ports"] for shape in port)
        if shapes != expected:
            missing = ", ".join(show(shape) for shape in sorted((expected - shapes).elements(), key=str))
            extra = ", ".join(show(shape) for shape in sorted((shapes - expected).elements(), key=str))
            report(f"LEF pin {name}: shapes differ, reference only {missing or 'none'}, level only {extra or 'none'}")
    return len(reference["pins"])


# SDC
# Each command's value options, flags and positional arguments. Anything else on a line is not understood.
OBJECTS = "objects"
COMMANDS = {
    "create_clock": ({"-name": "word", "-period": "number", "-waveform": "list"}, {"-add"}, [OBJECTS]),
    "set_clock_uncertainty": ({"-from": OBJECTS, "-to": OBJECTS}, {"-setup", "-hold"}, ["number", OBJECTS]),
    "set_propagated_clock": ({}, set(), [OBJECTS]),
    "set_case_analysis": ({}, set(), ["word", OBJECTS]),
    "set_driving_cell": ({"-lib_cell": "word", "-pin": "word", "-library": "word", "-from_pin": "word"},
                         {"-rise", "-fall", "-min", "-max"}, [OBJECTS]),
    "set_load": ({}, {"-min", "-max", "-pin_load", "-wire_load", "-subtract_pin_load"}, ["number", OBJECTS]),
    "set_input_transition": ({}, {"-min", "-max", "-rise", "-fall"}, ["number", OBJECTS]),
    "set_timing_derate": ({}, {"-early", "-late", "-cell_delay", "-net_delay", "-cell_check", "-data", "-clock",
                               "-rise", "-fall"}, ["number"]),
    "set_input_delay": ({"-clock": "word"}, {"-max", "-min"}, ["number", OBJECTS]),
    "set_output_delay": ({"-clock": "word"}, {"-max", "-min"}, ["number", OBJECTS]),
    "set_max_delay": ({"-from": OBJECTS, "-to": OBJECTS, "-through": OBJECTS},
                      {"-ignore_clock_latency", "-rise", "-fall", "-reset_path"}, ["number"]),
    "set_min_delay": ({"-from": OBJECTS, "-to": OBJECTS, "-through": OBJECTS},
                      {"-ignore_clock_latency", "-rise", "-fall", "-reset_path"}, ["number"]),
    "set_false_path": ({"-from": OBJECTS, "-to": OBJECTS, "-through": OBJECTS},
                       {"-setup", "-hold", "-rise", "-fall", "-reset_path"}, []),
    "set_multicycle_path": ({"-from": OBJECTS, "-to": OBJECTS, "-through": OBJECTS},
                            {"-setup", "-hold", "-start", "-end", "-rise", "-fall", "-reset_path"}, ["number"]),
    "set_clock_groups": ({"-name": "word", "-group": OBJECTS},
                         {"-asynchronous", "-logically_exclusive", "-physically_exclusive", "-allow_paths"}, []),
}
OBJECT_COMMANDS = {
    "get_ports": ({}, set()), "get_clocks": ({}, set()), "get_pins": ({}, set()), "get_cells": ({}, set()),
    "get_nets": ({}, set()), "all_inputs": ({}, set()), "all_outputs": ({}, set()), "all_clocks": ({}, set()),
    "all_registers": ({"-clock": "word"}, {"-edge_triggered", "-level_sensitive"}),
}
PORT_DELAYS = ("set_input_delay", "set_output_delay")


def tcl_words(text):
    words = []
    position = 0
    while position < len(text):
        if text[position].isspace():
            position += 1
            continue
        opening = text[position]
        if opening in "{[":
            closing = "}" if opening == "{" else "]"
            depth = 0
            for end in range(position, len(text)):
                depth += text[end] == opening
                depth -= text[end] == closing
                if depth == 0:
                    break
            if depth:
                raise ParseError(f"unbalanced '{opening}'")
            if end + 1 < len(text) and not text[end + 1].isspace():
                raise ParseError(f"text after '{closing}'")
            words.append((opening, text[position + 1:end]))
            position = end + 1
        else:
            end = position
            while end < len(text) and not text[end].isspace():
                end += 1
            word = text[position:end]
            if re.search(r'[\[\]{}$\\";]', word):
                raise ParseError(f"word '{word}'")
            words.append(("", word))
            position = end
    return words


def number(word):
    if word[0] or not NUMBER.match(word[1]):
        raise ParseError(f"number expected, '{word[1]}' found")
    return repr(float(word[1]))


def objects(word):
    kind, text = word
    if kind == "[":
        inner = tcl_words(text)
        if not inner or inner[0][0] or inner[0][1] not in OBJECT_COMMANDS:
            raise ParseError(f"object query [{text}]")
        options, patterns = arguments(inner[1:], *OBJECT_COMMANDS[inner[0][1]], None)
        words = [inner[0][1]] + [show(option) for option in options]
        if patterns:
            words.append("{" + " ".join(patterns) + "}" if len(patterns) > 1 else patterns[0])
        return "[" + " ".join(words) + "]"
    patterns = sorted(text.split())
    if not patterns:
        raise ParseError("empty object list")
    return "{" + " ".join(patterns) + "}"


def patterns_of(word):
    names = []
    for kind, text in word:
        if kind == "{":
            names += text.split()
        elif kind:
            raise ParseError(f"'{kind}' in a name list")
        else:
            names.append(text)
    return sorted(names)


# Options come back sorted, so that their order on the line does not count; repeated -through options keep theirs.
def arguments(words, values, flags, positions):
    options = []
    rest = []
    index = 0
    while index < len(words):
        kind, text = words[index]
        if not kind and text.startswith("-") and not NUMBER.match(text):
            if text in flags:
                options.append((text,))
            elif text in values:
                index += 1
                if index == len(words):
                    raise ParseError(f"{text} without a value")
                options.append((text, convert(words[index], values[text])))
            else:
                raise ParseError(f"option {text}")
        else:
            rest.append(words[index])
        index += 1
    options.sort(key=lambda option: option[0])
    if positions is None:
        return options, patterns_of(rest)
    if len(rest) != len(positions):
        raise ParseError(f"{len(rest)} arguments, {len(positions)} expected")
    return options, [convert(word, kind) for word, kind in zip(rest, positions)]


def convert(word, kind):
    if kind == "number":
        return number(word)
    if kind == OBJECTS:
        return objects(word)
    if kind == "list":
        if word[0] != "{":
            raise ParseError(f"list expected, '{word[1]}' found")
        return "{" + " ".join(repr(float(item)) for item in word[1].split()) + "}"
    if word[0]:
        raise ParseError(f"word expected, '{word[1]}' found")
    return word[1]


# CLOCK ARRIVAL
# Only the indented lines of the block are read: a clock line names the reference register and each corner line
# gives its early and late arrival. The block ends at the first line that is not a comment.
def read_arrivals(lines, path):
    arrivals = {}
    clock = None
    start = [index for index, line in enumerate(lines) if line.strip() == "# CLOCK ARRIVAL"]
    if len(start) != 1:
        raise ParseError(f"{path}: {len(start)} CLOCK ARRIVAL blocks")
    index = start[0] + 1
    digits = None
    while index < len(lines) and lines[index].startswith("#"):
        line = lines[index].rstrip()
        index += 1
        if not re.match(r"#\s{2,}\S", line):
            continue
        if match := re.match(r"#\s+(\S+) at (\S.*):$", line):
            clock = match.group(1)
            if clock in arrivals:
                raise ParseError(f"{path}:{index}: clock {clock} twice in the arrival block")
            arrivals[clock] = {}
        elif match := re.match(r"#\s+(slow|fast), early (-?\d+\.?\d*), late (-?\d+\.?\d*)$", line):
            if clock is None or match.group(1) in arrivals[clock]:
                raise ParseError(f"{path}:{index}: arrival line not understood")
            arrivals[clock][match.group(1)] = {"early": float(match.group(2)), "late": float(match.group(3))}
            for figure in match.group(2, 3):
                places = len(figure.partition(".")[2])
                digits = places if digits is None else min(digits, places)
        else:
            raise ParseError(f"{path}:{index}: arrival line not understood")
    for clock, corners in arrivals.items():
        if set(corners) != {"slow", "fast"}:
            raise ParseError(f"{path}: clock {clock} lacks a corner in the arrival block")
    if not arrivals:
        raise ParseError(f"{path}: empty arrival block")
    return arrivals, digits


# The port delays of views_sdc.tcl hold the reference register's arrival: an input delay adds it and an output
# delay takes it off, the late arrival at the slow corner for -max and the early arrival at the fast corner for -min.
def budget(command, clock, side, delay, arrivals, path):
    if clock not in arrivals:
        raise ParseError(f"{path}: no arrival for clock {clock}")
    arrival = arrivals[clock]["slow"]["late"] if side == "-max" else arrivals[clock]["fast"]["early"]
    return delay - arrival if command == "set_input_delay" else delay + arrival


def read_sdc(path):
    with open(path) as stream:
        lines = stream.read().split("\n")
    arrivals, digits = read_arrivals(lines, path)
    sdc = {"clocks": {}, "delays": {}, "others": Counter(), "digits": digits, "count": 0}
    index = 0
    while index < len(lines):
        start = index
        text = lines[index]
        while text.endswith("\\") and index + 1 < len(lines):
            index += 1
            text = text[:-1] + " " + lines[index]
        index += 1
        if not text.strip() or text.lstrip().startswith("#"):
            continue
        try:
            words = tcl_words(text)
            if words[0][0] or words[0][1] not in COMMANDS:
                raise ParseError(f"command {words[0][1]}")
            command = words[0][1]
            options, positions = arguments(words[1:], *COMMANDS[command])
        except ParseError as error:
            raise ParseError(f"{path}:{start + 1}: {error}: {text.strip()}")
        sdc["count"] += 1
        named = dict(option for option in options if len(option) == 2)
        flags = [option[0] for option in options if len(option) == 1]

        if command == "create_clock":
            if "-name" not in named or named["-name"] in sdc["clocks"]:
                raise ParseError(f"{path}:{start + 1}: clock without a name or defined twice")
            clock = {key: named.get(key) for key in ("-period", "-waveform")}
            clock.update(flags=" ".join(flags), ports=positions[0])
            sdc["clocks"][named["-name"]] = clock
        elif command in PORT_DELAYS:
            if "-clock" not in named or len(flags) != 1:
                raise ParseError(f"{path}:{start + 1}: port delay needs -clock and one of -max and -min")
            key = (command, named["-clock"], flags[0], positions[1])
            if key in sdc["delays"]:
                raise ParseError(f"{path}:{start + 1}: port delay given twice")
            sdc["delays"][key] = budget(command, named["-clock"], flags[0], float(positions[0]), arrivals, path)
        else:
            sdc["others"][show([command] + [show(option) for option in options] + positions)] += 1
    return sdc


# Delay and arrival are each rounded to the printed digits, so a budget may be one digit off in either file.
def compare_sdc(mode, level, reference, report):
    tolerance = 2 * 10 ** -min(level["digits"], reference["digits"]) + 1e-9
    digits = max(level["digits"], reference["digits"])

    for name in sorted(set(level["clocks"]) | set(reference["clocks"])):
        mine, theirs = level["clocks"].get(name), reference["clocks"].get(name)
        if mine is None or theirs is None:
            report(f"SDC {mode}: clock {name} {'not in the level' if mine is None else 'not in the reference'}")
            continue
        for key in ("-period", "-waveform", "flags", "ports"):
            if mine[key] != theirs[key]:
                report(f"SDC {mode}: clock {name}: {key.lstrip('-')} {mine[key]}, reference {theirs[key]}")

    def describe(key):
        return f"{key[0]} -clock {key[1]} {key[2]} {key[3]}"

    def ports(key):
        return set(re.sub(r"^\[get_ports |\]$", "", key[3]).strip("{}").split())

    missing = [key for key in reference["delays"] if key not in level["delays"]]
    extra = [key for key in level["delays"] if key not in reference["delays"]]
    pairs = [(key, key) for key in reference["delays"] if key in level["delays"]]
    for key in list(missing):
        match = [other for other in extra if other[:3] == key[:3] and ports(other) & ports(key)]
        if len(match) == 1:
            missing.remove(key)
            extra.remove(match[0])
            pairs.append((match[0], key))
            lost = " ".join(sorted(ports(key) - ports(match[0]))) or "none"
            added = " ".join(sorted(ports(match[0]) - ports(key))) or "none"
            report(f"SDC {mode}: port list of {describe(key)}: not in the level {lost}, not in the reference {added}")
    for key in missing:
        report(f"SDC {mode}: not in the level: {describe(key)}")
    for key in extra:
        report(f"SDC {mode}: not in the reference: {describe(key)}")
    for mine, theirs in pairs:
        if abs(level["delays"][mine] - reference["delays"][theirs]) > tolerance:
            report(f"SDC {mode}: budget of {describe(theirs)}: {level['delays'][mine]:.{digits}f}, "
                   f"reference {reference['delays'][theirs]:.{digits}f}")

    for line in sorted((reference["others"] - level["others"]).elements()):
        report(f"SDC {mode}: not in the level: {line}")
    for line in sorted((level["others"] - reference["others"]).elements()):
        report(f"SDC {mode}: not in the reference: {line}")
    return reference["count"]


# SPOILT COPIES
# Each case writes a copy of the level's views with one fault and the text that the check must report for it.
def spoil(case, lef_path, sdc_dir, modes, track, out):
    os.makedirs(out)
    with open(lef_path) as stream:
        lef = stream.read().split("\n")
    sdc = {}
    for mode in modes:
        with open(os.path.join(sdc_dir, f"wmv_{mode}.sdc")) as stream:
            sdc[mode] = stream.read().split("\n")

    def pin_blocks():
        blocks = []
        for index, line in enumerate(lef):
            if match := re.match(r"\s*PIN (\S+)$", line):
                end = lef.index(re.sub(r"PIN", "END", line, count=1), index)
                blocks.append((match.group(1), index, end))
        return [block for block in blocks
                if any(re.match(r"\s*USE SIGNAL", line) for line in lef[block[1]:block[2]])]

    def first(lines, pattern):
        for index, line in enumerate(lines):
            if re.search(pattern, line):
                return index
        raise ParseError(f"spoil {case}: no line matches {pattern}")

    pins = pin_blocks()
    name, start, end = pins[0]
    size = [Decimal(figure) for figure in re.search(r"SIZE (\S+) BY (\S+) ;", "\n".join(lef)).groups()]
    if case == "intact":
        expect = "PASS drop-in"
    elif case == "pin_track":
        for name, start, end in pins:
            rects = [index for index in range(start, end) if lef[index].strip().startswith("RECT")]
            corners = [Decimal(figure) for figure in lef[rects[0]].split()[1:5]] if len(rects) == 1 else []
            if corners and (corners[1] == 0 or corners[3] == size[1]):
                corners[0] += track
                corners[2] += track
            elif corners and (corners[0] == 0 or corners[2] == size[0]):
                corners[1] += track
                corners[3] += track
            else:
                continue
            lef[rects[0]] = re.sub(r"RECT .*;", "RECT  " + show(corners) + " ;", lef[rects[0]])
            break
        else:
            raise ParseError(f"spoil {case}: no pin with one shape on an edge")
        expect = f"LEF pin {name}: shapes differ"
    elif case == "pin_layer":
        layers = sorted({line.split()[1] for name_, start_, end_ in pins for line in lef[start_:end_]
                         if line.strip().startswith("LAYER ")})
        index = first(lef[start:end], r"^\s*LAYER ") + start
        other = [layer for layer in layers if layer != lef[index].split()[1]][0]
        lef[index] = re.sub(r"LAYER \S+", f"LAYER {other}", lef[index])
        expect = f"LEF pin {name}: shapes differ"
    elif case == "pin_direction":
        index = first(lef[start:end], r"DIRECTION (INPUT|OUTPUT)") + start
        swap = {"INPUT": "OUTPUT", "OUTPUT": "INPUT"}
        lef[index] = re.sub(r"INPUT|OUTPUT", lambda match: swap[match.group(0)], lef[index])
        expect = f"LEF pin {name}: DIRECTION"
    elif case == "pin_missing":
        name, start, end = pins[1]
        del lef[start:end + 1]
        expect = f"LEF pin {name}: missing from the level"
    elif case == "pin_added":
        block = [line.replace(name, "selftest_extra") if re.match(r"\s*(PIN|END) ", line) else line
                 for line in lef[start:end + 1]]
        lef[end + 1:end + 1] = block
        expect = "LEF pin selftest_extra: not in the reference"
    elif case == "outline":
        index = first(lef, r"^\s*SIZE ")
        lef[index] = re.sub(r"SIZE \S+", f"SIZE {size[0] + track}", lef[index])
        expect = "LEF SIZE"
    elif case == "clock_period":
        lines = sdc[modes[0]]
        index = first(lines, r"^create_clock .*-period ")
        clock = re.search(r"-name (\S+)", lines[index]).group(1)
        period = re.search(r"-period (\S+)", lines[index]).group(1)
        step = Decimal(1).scaleb(Decimal(period).as_tuple().exponent)
        lines[index] = lines[index].replace(f"-period {period}", f"-period {Decimal(period) + step}")
        expect = f"SDC {modes[0]}: clock {clock}: period"
    elif case == "port_budget":
        lines = sdc[modes[0]]
        index = first(lines, r"^set_output_delay .*-max ")
        delay = re.search(r"-max (\S+)", lines[index]).group(1)
        lines[index] = lines[index].replace(f"-max {delay}", f"-max {Decimal(delay) + Decimal('0.01')}")
        expect = f"SDC {modes[0]}: budget of set_output_delay"
    elif case == "exception_removed":
        lines = sdc[modes[-1]]
        del lines[first(lines, r"^set_false_path ")]
        expect = f"SDC {modes[-1]}: not in the level: set_false_path"
    elif case == "delay_port":
        lines = sdc[modes[-1]]
        index = first(lines, r"^set_(in|out)put_delay .*get_ports \{\S+ \S+ \S+")
        lines[index] = re.sub(r" [^ {]+\}\]$", "}]", lines[index])
        expect = f"SDC {modes[-1]}: port list of"
    else:
        raise ParseError(f"spoil: no case {case}")

    with open(os.path.join(out, "wmv.lef"), "w") as stream:
        stream.write("\n".join(lef))
    for mode in modes:
        with open(os.path.join(out, f"wmv_{mode}.sdc"), "w") as stream:
            stream.write("\n".join(sdc[mode]))
    with open(os.path.join(out, "expect"), "w") as stream:
        stream.write(expect + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--sdc-dir", required=True)
    parser.add_argument("--modes", default="func shift")
    parser.add_argument("--level")
    parser.add_argument("--reference")
    parser.add_argument("--reference-lef")
    parser.add_argument("--reference-sdc-dir")
    parser.add_argument("--spoil", metavar="CASE")
    parser.add_argument("--track", type=Decimal, default=Decimal("0.48"))
    parser.add_argument("--out")
    options = parser.parse_args()
    modes = options.modes.split()

    if options.spoil:
        try:
            spoil(options.spoil, options.lef, options.sdc_dir, modes, options.track, options.out)
        except (OSError, ParseError, IndexError, InvalidOperation, AttributeError, ValueError) as error:
            print(f"ERROR {error}")
            return 1
        return 0
    for option in ("level", "reference", "reference_lef", "reference_sdc_dir"):
        if getattr(options, option) is None:
            parser.error(f"--{option.replace('_', '-')} is needed to compare")

    differences = []
    errors = []
    pins = 0
    constraints = 0
    try:
        pins = compare_lef(read_lef(options.lef), read_lef(options.reference_lef), differences.append)
    except (OSError, ParseError) as error:
        errors.append(str(error))
    for mode in modes:
        try:
            level = read_sdc(os.path.join(options.sdc_dir, f"wmv_{mode}.sdc"))
            reference = read_sdc(os.path.join(options.reference_sdc_dir, f"wmv_{mode}.sdc"))
            constraints += compare_sdc(mode, level, reference, differences.append)
        except (OSError, ParseError) as error:
            errors.append(str(error))

    for line in differences:
        print(line)
    for line in errors:
        print(f"ERROR {line}")
    title = f"drop-in {options.level} against {options.reference}"
    if differences or errors:
        print(f"FAIL {title}: {len(differences)} differences" + (f", {len(errors)} errors" if errors else ""))
        return 1
    print(f"PASS {title}: {pins} pins, {constraints} constraints")
    return 0


if __name__ == "__main__":
    sys.exit(main())
