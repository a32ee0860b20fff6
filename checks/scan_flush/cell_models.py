#!/usr/bin/env python3
import os
import re
import sys

ASAP7_DIR = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/verilog/stdcell")
ASAP7_FILES = [
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
]
ASAP7_FLAVOURS = ["R", "L", "SL"]
IHP_DIR = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog")
IHP_FILES = ["sg13g2_udp.v", "sg13g2_stdcell.v"]

# Flop outputs get a small clock-to-output delay. Without it a flop behind a clock gate, which sees its clock
# one zero-delay step after the ungated flops, can take their new value in place of the old one.
FLOP_OUTPUT = re.compile(r"^(\s*)buf\s*\(\s*(Q|QN|Q_N)\s*,\s*(int_fwire_IQN?)\s*\)\s*;", re.M)


def read(path):
    with open(path) as stream:
        return stream.read()


def delay_outputs(text, delay):
    text, count = FLOP_OUTPUT.subn(lambda m: f"{m.group(1)}buf #({delay}) ({m.group(2)}, {m.group(3)});", text)
    return text, count


def asap7(delay):
    parts = []
    delayed = 0
    for flavour in ASAP7_FLAVOURS:
        for name in ASAP7_FILES:
            text = read(os.path.join(ASAP7_DIR, name))
            if name.startswith("asap7sc7p5t_SEQ"):
                text, count = delay_outputs(text, delay)
                delayed += count
            if flavour != "R":
                text = re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", text)
            parts.append(text)
    return parts, delayed


def ihp(delay):
    parts = []
    delayed = 0
    for name in IHP_FILES:
        text = read(os.path.join(IHP_DIR, name))
        text, count = delay_outputs(text, delay)
        delayed += count
        parts.append(text)
    return parts, delayed


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: cell_models.py asap7|ihp OUT.v DELAY_NS")
    kit, out, delay = sys.argv[1], sys.argv[2], sys.argv[3]
    builders = {"asap7": asap7, "ihp": ihp}
    if kit not in builders:
        sys.exit(f"cell_models.py: unknown kit {kit}")
    parts, delayed = builders[kit](delay)
    if delayed == 0:
        sys.exit("cell_models.py: no flop output found to delay")
    os.makedirs(os.path.dirname(os.path.abspath(out)), exist_ok=True)
    with open(out, "w") as stream:
        stream.write("\n".join(parts))
    print(f"cell models: {kit}, {delayed} flop outputs delayed by {delay} ns, in {out}")


if __name__ == "__main__":
    main()
