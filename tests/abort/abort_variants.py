#!/usr/bin/env python3
# ============================================================================
# abort_variants.py
# RTL copies with faults in the run abort
# ============================================================================

"""Writes a copy of the RTL, with or without one fault in the run abort.

  abort_variants.py copy OUT              the RTL as it is
  abort_variants.py mutant NAME OUT       the RTL with one fault
  abort_variants.py list                  the mutants that must be caught
  abort_variants.py runs                  the bench runs that carry the abort

Each copy goes to OUT/rtl, with the bench's file list in OUT/bench.f. Every
edit must match its line exactly once, so that a changed RTL stops the run
instead of giving a copy without its fault.
"""

import json
import shutil
import sys
from pathlib import Path

DESIGN = Path("design.json")
BENCH_MODELS = ["scripts/models/icg_cell.sv", "model/fakeram_256x64.sv"]

RING = "rtl/tdr_ring.sv"
RING_CORE = "rtl/tdr_ring_core.sv"
SWEEP = "rtl/tdr_sweep.sv"

# Lines of the abort
HELD_ABORT = "      cmd_abort  <= config_write & (addr_q == ADDR_CTRL) & data_q[2];\n"
PULSE = "      abort_request <= cmd_pulse & cmd_abort;\n"
STATUS_BIT = "      status_data <= {runs, 4'd0, dropped_q, overflow_q, 1'b0, aborted, aligned, busy};\n"
FIRST_TAG = "      ctl_first <= word_good & counting & at_first & ~abort_request;\n"
RESET_CLEAR = "      aborted         <= 1'b0;\n"
START_CLEAR = "            aborted      <= 1'b0;\n"
TAKEN = "          if (abort_request) begin\n            state_q <= DRAIN;\n            aborted <= 1'b1;\n          end\n"
LAST_CLEAR = "                  aborted <= 1'b0;\n"
DRAIN_EXIT = "            if (aborted) begin\n              state_q <= IDLE;\n"

# Mutants that the bench must catch: name, description, file, edits
MUTANTS = {
    "held_abort_stuck_0": (
        "ABORT never held with the command", RING,
        [(HELD_ABORT, "      cmd_abort  <= 1'b0;\n")],
    ),
    "held_abort_stuck_1": (
        "ABORT held with every command", RING,
        [(HELD_ABORT, "      cmd_abort  <= 1'b1;\n")],
    ),
    "held_abort_inverted": (
        "ABORT held with CTRL bit 2 inverted", RING,
        [(HELD_ABORT, HELD_ABORT.replace("& data_q[2]", "& ~data_q[2]"))],
    ),
    "held_abort_any_register": (
        "bit 2 of any configuration write taken as ABORT", RING,
        [(HELD_ABORT, HELD_ABORT.replace("(addr_q == ADDR_CTRL) & ", ""))],
    ),
    "pulse_lost": (
        "abort pulse never raised", RING_CORE,
        [(PULSE, "      abort_request <= 1'b0;\n")],
    ),
    "pulse_stuck_1": (
        "abort pulse always raised", RING_CORE,
        [(PULSE, "      abort_request <= 1'b1;\n")],
    ),
    "pulse_held": (
        "abort pulse follows the held bit instead of the command", RING_CORE,
        [(PULSE, "      abort_request <= cmd_abort;\n")],
    ),
    "pulse_inverted": (
        "abort pulse raised by every command without ABORT", RING_CORE,
        [(PULSE, "      abort_request <= cmd_pulse & ~cmd_abort;\n")],
    ),
    "status_bit_stuck_0": (
        "ABORTED never reaches STATUS", RING_CORE,
        [(STATUS_BIT, STATUS_BIT.replace("1'b0, aborted,", "1'b0, 1'b0,"))],
    ),
    "status_bit_inverted": (
        "ABORTED inverted in STATUS", RING_CORE,
        [(STATUS_BIT, STATUS_BIT.replace("1'b0, aborted,", "1'b0, ~aborted,"))],
    ),
    "first_tag_inverted": (
        "windows start only in the cycle of an abort", SWEEP,
        [(FIRST_TAG, FIRST_TAG.replace("& ~abort_request", "& abort_request"))],
    ),
    "abort_ignored": (
        "run control never takes the abort", SWEEP,
        [(TAKEN, TAKEN.replace("if (abort_request)", "if (1'b0)"))],
    ),
    "abort_condition_inverted": (
        "run control aborts in every cycle without an abort", SWEEP,
        [(TAKEN, TAKEN.replace("if (abort_request)", "if (!abort_request)"))],
    ),
    "abort_keeps_counting": (
        "an abort sets ABORTED but windows go on", SWEEP,
        [(TAKEN, TAKEN.replace("            state_q <= DRAIN;\n", ""))],
    ),
    "aborted_never_set": (
        "ABORTED never set", SWEEP,
        [(TAKEN, TAKEN.replace("aborted <= 1'b1;", "aborted <= 1'b0;"))],
    ),
    "aborted_not_cleared_at_start": (
        "ABORTED kept at the next run start", SWEEP,
        [(START_CLEAR, "")],
    ),
    "aborted_set_at_start": (
        "ABORTED set at every run start", SWEEP,
        [(START_CLEAR, START_CLEAR.replace("1'b0", "1'b1"))],
    ),
    "aborted_reset_lost": (
        "ABORTED kept through a core reset", SWEEP,
        [(RESET_CLEAR, "")],
    ),
    "last_window_loses": (
        "an abort with the run's last word aborts the run", SWEEP,
        [(LAST_CLEAR, "")],
    ),
    "drain_ignores_aborted": (
        "an aborted run goes on to deconvolution", SWEEP,
        [(DRAIN_EXIT, DRAIN_EXIT.replace("if (aborted)", "if (1'b0)"))],
    ),
    "drain_inverted": (
        "a run that was not aborted skips deconvolution", SWEEP,
        [(DRAIN_EXIT, DRAIN_EXIT.replace("if (aborted)", "if (!aborted)"))],
    ),
}


def edit(text, edits, name):
    for old, new in edits:
        count = text.count(old)
        if count != 1:
            sys.exit(f"abort_variants: {name}: {count} matches of {old.strip()!r}")
        text = text.replace(old, new)
    return text


def design():
    return json.loads(DESIGN.read_text())


def write_copy(out, name=None):
    files = design()["files"]
    rtl = out / "rtl"
    if out.exists():
        shutil.rmtree(out)
    rtl.mkdir(parents=True)
    for source in files:
        text = Path(source).read_text()
        if name is not None and source == MUTANTS[name][1]:
            description, _, edits = MUTANTS[name]
            text = f"// Mutant {name}: {description}\n" + edit(text, edits, name)
        (rtl / Path(source).name).write_text(text)
    listed = BENCH_MODELS + [str(rtl / Path(source).name) for source in files] + design()["bench"]["files"]
    (out / "bench.f").write_text("\n".join(listed) + "\n")


# Runs named as test:group, for the make target
def abort_runs():
    runs = []
    for entry in design()["bench"]["plusargs"]:
        words = dict(word.lstrip("+").split("=", 1) for word in entry.split())
        if "abort" in words:
            runs.append(f"{words['test']}:{words['abort']}")
    return runs


def main(argv):
    if argv[1:2] == ["list"]:
        print(" ".join(MUTANTS))
    elif argv[1:2] == ["runs"]:
        print(" ".join(abort_runs()))
    elif len(argv) == 3 and argv[1] == "copy":
        write_copy(Path(argv[2]))
    elif len(argv) == 4 and argv[1] == "mutant":
        if argv[2] not in MUTANTS:
            sys.exit(f"abort_variants: no mutant {argv[2]}")
        write_copy(Path(argv[3]), argv[2])
    else:
        sys.exit(__doc__)


if __name__ == "__main__":
    main(sys.argv)
