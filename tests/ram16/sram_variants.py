#!/usr/bin/env python3
# ============================================================================
# sram_variants.py
# Renamed released memory and ram16 memory mutants
# ============================================================================

"""Writes a copy of a profile memory wrapper for the comparison bench.

  sram_variants.py released SOURCE OUT     the released wrapper, renamed
  sram_variants.py mutant NAME SOURCE OUT  the ram16 wrapper with one fault
  sram_variants.py list                    the mutants that must be caught

Every edit must match its source exactly once, so that a changed wrapper
stops the run instead of giving a copy without its fault.
"""

import sys

MODULE = "module tdr_sram_256x64\n"

SELECT_LOAD = "    if (ce)\n      half_q <= select_hi;\n"
STEERING = "  assign rdata = half_q ? rdata_hi : rdata_lo;\n"
LO_ENABLES = "    .we_in   (we & ~select_hi),\n    .wd_in   (wdata),\n    .clk     (clk_lo),\n    .ce_in   (ce_lo)\n"
HI_ENABLES = "    .we_in   (we & select_hi),\n    .wd_in   (wdata),\n    .clk     (clk_hi),\n    .ce_in   (ce_hi)\n"
CHIP_ENABLES = "  assign ce_lo     = ce & ~select_hi;\n  assign ce_hi     = ce & select_hi;\n"
LO_GATE = "  tdr_clock_gate u_lo_gate (\n    .clk     (clk),\n    .enable  (ce_lo),\n"
HI_GATE = "  tdr_clock_gate u_hi_gate (\n    .clk     (clk),\n    .enable  (ce_hi),\n"
HI_ADDRESS = "    .addr_in (addr[HALF_ADDR_WIDTH-1:0]),\n    .we_in   (we & select_hi),\n"

# Mutants that the bench must catch: name, description, edits
MUTANTS = {
    "select_on_read": (
        "half-select register loaded on reads only",
        [(SELECT_LOAD, "    if (ce && !we)\n      half_q <= select_hi;\n")],
    ),
    "select_every_cycle": (
        "half-select register loaded in idle cycles too",
        [(SELECT_LOAD, "    half_q <= select_hi;\n")],
    ),
    "steer_by_address": (
        "read data steered by the current addr[7]",
        [(STEERING, "  assign rdata = select_hi ? rdata_hi : rdata_lo;\n")],
    ),
    "enables_both": (
        "chip and write enable to both halves",
        [
            (LO_ENABLES, LO_ENABLES.replace("(we & ~select_hi)", "(we)").replace("(ce_lo)", "(ce)")),
            (HI_ENABLES, HI_ENABLES.replace("(we & select_hi)", "(we)").replace("(ce_hi)", "(ce)")),
        ],
    ),
    "chip_enable_both": (
        "chip enable to both halves, write enable to the selected one",
        [
            (LO_ENABLES, LO_ENABLES.replace("(ce_lo)", "(ce)")),
            (HI_ENABLES, HI_ENABLES.replace("(ce_hi)", "(ce)")),
        ],
    ),
    "chip_and_gate_enable_both": (
        "chip enable and clock gate of both halves on ce",
        [(CHIP_ENABLES, "  assign ce_lo     = ce;\n  assign ce_hi     = ce;\n")],
    ),
    "gate_low_free": (
        "low half's clock gate always enabled",
        [(LO_GATE, LO_GATE.replace("(ce_lo)", "(1'b1)"))],
    ),
    "gate_high_on_ce": (
        "high half's clock gate enabled on every access",
        [(HI_GATE, HI_GATE.replace("(ce_hi)", "(ce)"))],
    ),
    "gates_swapped": (
        "each half's clock gate enabled by the other half's access",
        [(LO_GATE, LO_GATE.replace("(ce_lo)", "(ce_hi)")), (HI_GATE, HI_GATE.replace("(ce_hi)", "(ce_lo)"))],
    ),
    "write_enable_both": (
        "write enable to both halves, chip enable to the selected one",
        [
            (LO_ENABLES, LO_ENABLES.replace("(we & ~select_hi)", "(we)")),
            (HI_ENABLES, HI_ENABLES.replace("(we & select_hi)", "(we)")),
        ],
    ),
    "write_data_low_only": (
        "write data to the low half only",
        [(HI_ENABLES, HI_ENABLES.replace("(wdata)", "('0)"))],
    ),
    "high_address_shifted": (
        "high half addressed by addr[7:1]",
        [(HI_ADDRESS, HI_ADDRESS.replace("[HALF_ADDR_WIDTH-1:0]", "[HALF_ADDR_WIDTH:1]"))],
    ),
}


def edit(text, edits, name):
    for old, new in edits:
        count = text.count(old)
        if count != 1:
            sys.exit(f"sram_variants: {name}: {count} matches of {old.strip()!r}")
        text = text.replace(old, new)
    return text


def main(argv):
    if argv[1:2] == ["list"]:
        print(" ".join(MUTANTS))
        return
    if len(argv) == 4 and argv[1] == "released":
        source, out = argv[2], argv[3]
        text = edit(open(source).read(), [(MODULE, "module tdr_sram_256x64_released\n")], "released")
    elif len(argv) == 5 and argv[1] == "mutant":
        name, source, out = argv[2], argv[3], argv[4]
        if name not in MUTANTS:
            sys.exit(f"sram_variants: no mutant {name}")
        description, edits = MUTANTS[name]
        text = edit(open(source).read(), edits, name)
        text = f"// Mutant {name}: {description}\n" + text
    else:
        sys.exit(__doc__)
    with open(out, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main(sys.argv)
