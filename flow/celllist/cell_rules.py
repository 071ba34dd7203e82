# Yield-restricted cell rules
import re

PREFIXES = ("sky130_fd_sc_hd__", "sky130_ef_sc_hd__")

# Cells of drive 1 that the yield group kept
KEPT_DRIVE_ONE = {"inv_1", "buf_1", "nand2_1", "nor2_1", "dlygate4sd3_1"}

# Physical-only cells that stay whatever their drive
KEPT_CLASSES = ("tap", "fill", "decap", "conb", "diode", "fakediode")

STACKED_FAMILIES = ("nand4", "nor4", "and4", "or4", "a41", "o41",
                    "a2111", "o2111", "mux4")

CLOCK_FAMILIES = ("clkbuf", "clkinv", "clkinvlp", "clkdlybuf")

CLOCK_GATES = ("dlclkp", "sdlclkp")


def split_name(cell):
    """Return (base, family, drive) of a kit cell name, or None."""
    for prefix in PREFIXES:
        if cell.startswith(prefix):
            base = cell[len(prefix):]
            break
    else:
        return None
    match = re.fullmatch(r"(.+)_(\d+)", base)
    if not match:
        return base, base, None
    return base, match.group(1), int(match.group(2))


def removal_reason(cell, latches=frozenset()):
    """Return the rule that removes a cell, or None when the cell stays.

    latches holds the names whose Liberty view has a latch group.
    """
    parts = split_name(cell)
    if parts is None:
        return None
    base, family, drive = parts

    # Keep physical-only cells
    if family.startswith(KEPT_CLASSES):
        return None

    # Remove low-power and test cells
    if family.startswith("lpflow_"):
        return "lpflow cell"
    if family.startswith(("probe", "macro_sparecell")) or base == "macro_sparecell":
        return "probe or spare cell"

    # Remove stacked families with their b and bb forms
    stem = re.sub(r"b{1,2}$", "", family)
    for stacked in STACKED_FAMILIES:
        if stem == stacked or re.fullmatch(stacked + r"(o|oi|a|ai)", family):
            return "stacked family " + stacked

    # Remove latches other than the clock gates
    if cell in latches and not family.startswith(CLOCK_GATES):
        return "latch"

    # Remove weak clock cells
    if family.startswith(CLOCK_FAMILIES) and drive is not None and drive < 4:
        return "clock cell below drive 4"

    # Remove drive 0 and drive 1
    if drive == 0:
        return "drive 0"
    if drive == 1 and base not in KEPT_DRIVE_ONE:
        return "drive 1"
    return None
