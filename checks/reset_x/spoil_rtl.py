#!/usr/bin/env python3
import os
import re
import shutil
import sys

# Each case takes one reset away in a copy of the RTL; the reset check must then fail.
CASES = {
    # freeze keeps its power-up value while the inputs are idle
    "freeze_without_reset": (
        "wmv_freeze_control.sv",
        r"freeze_state <= 1'b0;\n(\s*)fault_state <= 1'b0;",
        r"fault_state <= 1'b0;",
    ),
    # the log's valid bit keeps its power-up value, and STATUS reads it
    "log_full_without_reset": (
        "wmv_freeze_control.sv",
        r"if \(rst\)\s*\n\s*log_full <= 1'b0;\s*\n\s*else if \(any_fault\)",
        "if (any_fault)",
    ),
    # the CONTROL group gets no edge during the reset, so CONTROL keeps its power-up value
    "control_gate_without_reset": (
        "wmv_register_file.sv",
        r"\.enable\(control_write \| rst\)",
        ".enable(control_write)",
    ),
}


def main():
    if len(sys.argv) < 4 or sys.argv[1] not in CASES:
        sys.exit(f"usage: spoil_rtl.py {'|'.join(CASES)} OUT_DIR SOURCES...")
    case, out, sources = sys.argv[1], sys.argv[2], sys.argv[3:]
    target, pattern, replacement = CASES[case]
    os.makedirs(out, exist_ok=True)
    names = [os.path.basename(path) for path in sources]
    if len(set(names)) != len(names) or target not in names:
        sys.exit(f"spoil_rtl.py: sources must have distinct names and include {target}")
    for path in sources:
        destination = os.path.join(out, os.path.basename(path))
        if os.path.basename(path) != target:
            shutil.copyfile(path, destination)
            continue
        with open(path) as stream:
            text, count = re.subn(pattern, replacement, stream.read())
        if count != 1:
            sys.exit(f"spoil_rtl.py: {case}: {count} matches in {path}, expected 1")
        with open(destination, "w") as stream:
            stream.write(text)
    print(f"spoil: {case} in {os.path.join(out, target)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
