#!/usr/bin/env python3
import os
import shutil
import sys

# Each case writes a copy of the model and its unit test with one fault, the unit test's own switch if it takes
# one, and a line that the failed run's log must hold, so that a run stopped for another reason is not counted.
CASES = {
    # CRC-32 with the lowest bit of the reflected polynomial set
    "crc_polynomial": {
        "model": ("32'hEDB88320", "32'hEDB88321"),
        "expect": "FAIL crc:",
    },
    # interpolation rounds with a bias one short of half an eighth
    "rounding_bias": {
        "model": ("qx = (px - 8192 + 1024) >>> 11;", "qx = (px - 8192 + 1023) >>> 11;"),
        "expect": "FAIL round_",
    },
    # sampler with tap 4 in place of tap 5
    "lfsr_tap": {
        "model": ("state[3] ^ state[5]", "state[3] ^ state[4]"),
        "expect": "FAIL lfsr_",
    },
    # release 1.1: ID without its revision
    "revision": {
        "model": ("REVISION = 4'd1;", "REVISION = 4'd0;"),
        "expect": "FAIL id_revision:",
    },
    # release 1.1: PREV_FRAME_FAULTS read from the current bank
    "previous_frame_bank": {
        "model": ("REG_PREV_FRAME_FAULTS: return {8'd0, bank[~current_tag]",
                  "REG_PREV_FRAME_FAULTS: return {8'd0, bank[current_tag]"),
        "expect": "FAIL previous_frame_faults:",
    },
    # release 1.4: ID still at revision 1
    "revision_2": {
        "model": ("REVISION = 4'd2;", "REVISION = 4'd1;"),
        "expect": "FAIL id_revision_2:",
    },
    # release 1.4: the lock refuses no write
    "lock_ignored": {
        "model": ("config_write = perform && access.write && !lock;", "config_write = perform && access.write;"),
        "expect": "FAIL lock_refused:",
    },
    # release 1.4: a LOCK write sets the lock from bit 1
    "lock_bit": {
        "model": ("access.addr == REG_LOCK && access.wdata[0]", "access.addr == REG_LOCK && access.wdata[1]"),
        "expect": "FAIL lock_bit0_clear:",
    },
    # release 1.4: the clk reset leaves a set lock
    "lock_survives_reset": {
        "model": ("      lock = 1'b0;\n", "      lock = lock === 1'b1;\n"),
        "expect": "FAIL lock_reset_clears:",
    },
    # release 1.4: the unit test on the model of the release before
    "previous_model": {
        "previous": "model",
        "expect": "FAIL lock_set:",
    },
    # the unit test's own switch: a wrong expectation for one check
    "switch_crc": {
        "plusargs": "+broken=crc",
        "expect": "FAIL crc:",
    },
    "switch_id_revision": {
        "plusargs": "+broken=id_revision",
        "expect": "FAIL id_revision:",
    },
    "switch_lock_set": {
        "plusargs": "+broken=lock_set",
        "expect": "FAIL lock_set:",
    },
    # the simulator ends with status 0 but the test prints no pass line
    "pass_line": {
        "test": ('$display("MODEL TESTS PASS");', '$display("MODEL TESTS DONE");'),
        "expect": "no pass line",
    },
    # the pass line is printed but the simulator ends with an error
    "exit_status": {
        "test": ('$display("MODEL TESTS PASS");',
                 'begin $display("MODEL TESTS PASS"); $error("spoilt exit status"); end'),
        "expect": "simulator exit",
    },
    # no model to compile
    "missing_model": {
        "missing": "model",
        "expect": "missing input",
    },
}


def copy(kind, source, destination, case, previous):
    if CASES[case].get("missing") == kind:
        return
    if CASES[case].get("previous") == kind:
        if not previous:
            sys.exit(f"spoil.py: {case}: no model of the release before")
        source = previous
    with open(source) as stream:
        text = stream.read()
    if kind in CASES[case]:
        old, new = CASES[case][kind]
        count = text.count(old)
        if count != 1:
            sys.exit(f"spoil.py: {case}: {count} matches in {source}, expected 1")
        text = text.replace(old, new)
    with open(destination, "w") as stream:
        stream.write(text)


def main():
    if len(sys.argv) not in (5, 6) or sys.argv[1] not in CASES:
        sys.exit(f"usage: spoil.py {'|'.join(CASES)} OUT_DIR MODEL TEST [PREVIOUS_MODEL]")
    case, out, model, test = sys.argv[1:5]
    previous = sys.argv[5] if len(sys.argv) == 6 else ""
    shutil.rmtree(out, ignore_errors=True)
    os.makedirs(out)
    copy("model", model, os.path.join(out, "wmv_model_pkg.sv"), case, previous)
    copy("test", test, os.path.join(out, "wmv_model_test.sv"), case, previous)
    with open(os.path.join(out, "plusargs"), "w") as stream:
        stream.write(CASES[case].get("plusargs", "") + "\n")
    with open(os.path.join(out, "expect"), "w") as stream:
        stream.write(CASES[case]["expect"] + "\n")
    print(f"spoil: {case} in {out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
