#!/usr/bin/env python3
"""Derive the long-life technology view from the installed ASAP7 kit."""

import argparse
import gzip
import os
import re
import sys
from concurrent.futures import ProcessPoolExecutor
from pathlib import Path

KIT = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7"
LIB_DIR = KIT / "lib/NLDM"

CORNERS = ("SS", "TT", "FF")
FLAVOURS = ("LVT", "RVT", "SLVT")
CELL_LIBS = (
    "asap7sc7p5t_AO_{vt}_{corner}_nldm_211120.lib.gz",
    "asap7sc7p5t_INVBUF_{vt}_{corner}_nldm_220122.lib.gz",
    "asap7sc7p5t_OA_{vt}_{corner}_nldm_211120.lib.gz",
    "asap7sc7p5t_SEQ_{vt}_{corner}_nldm_220123.lib",
    "asap7sc7p5t_SIMPLE_{vt}_{corner}_nldm_211120.lib.gz",
)
MACROS = ("fakeram7_64x256", "fakeregfile_64x64", "fakeregfile_128x64")

# LIMITS IN PICOSECONDS
DATA_TRANSITION_PS = 100.0
CLOCK_TRANSITION_PS = 50.0

# DERATES
# Late cell delays carry the 5% OCV times the 6% end-of-life derate at the
# slow corner.  The macros have only a typical view, so they carry 10% OCV.
AGING = 1.06
DERATES = {
    "slow": {"cell_late": round(1.05 * AGING, 3), "macro_late": round(1.10 * AGING, 3)},
    "fast": {"cell_late": 1.05, "macro_late": 1.10},
}
CELL_EARLY = 0.95
MACRO_EARLY = 0.90
NET_LATE = 1.05
NET_EARLY = 0.95


class ViewError(Exception):
    pass


def read_text(path):
    if not path.is_file():
        raise ViewError(f"missing input {path}")
    if path.suffix == ".gz":
        with gzip.open(path, "rt", errors="replace") as handle:
            return handle.read()
    return path.read_text(errors="replace")


def write_text(path, text):
    path.parent.mkdir(parents=True, exist_ok=True)
    temporary = path.with_name(path.name + ".tmp")
    if path.suffix == ".gz":
        with gzip.open(temporary, "wt", compresslevel=1) as handle:
            handle.write(text)
    else:
        temporary.write_text(text)
    temporary.replace(path)


def time_scale_ps(text, path):
    """Picoseconds in one time unit of the library."""
    match = re.search(r'^\s*time_unit\s*:\s*"1(ps|ns)"\s*;', text, re.M)
    if not match:
        raise ViewError(f"{path}: no time_unit of 1ps or 1ns")
    return {"ps": 1.0, "ns": 1000.0}[match.group(1)]


def number(value):
    return f"{value:.6g}"


GROUP_OPEN = re.compile(r"^\s*(\w+)\s*\(([^)]*)\)\s*\{")
ATTRIBUTE = re.compile(r"^(\s*)(\w+)\s*:\s*([^;]*);")


def tighten(text, path):
    """Clamp every pin's max_transition to the long-life limits, adding it where missing.

    Returns the new text and counts of the pins changed.
    """
    scale = time_scale_ps(text, path)
    data_limit = DATA_TRANSITION_PS / scale
    clock_limit = CLOCK_TRANSITION_PS / scale
    lines = text.split("\n")
    stack = []  # [group name, is pin, attributes, index of max_transition line]
    counts = {"clamped": 0, "added": 0, "clock": 0, "default": 0}
    inserts = []

    for index, line in enumerate(lines):
        opened = GROUP_OPEN.match(line)
        attribute = ATTRIBUTE.match(line)
        if opened:
            kind = opened.group(1)
            parent = stack[-1]["kind"] if stack else None
            stack.append({"kind": kind, "pin": kind in ("pin", "bus") and parent == "cell",
                          "nested_pin": kind == "pin" and parent == "bus",
                          "direction": None, "clock": False, "limit_line": None, "indent": "      "})
        elif attribute and stack:
            indent, name, value = attribute.groups()
            group = stack[-1]
            if name == "direction":
                group["direction"] = value.strip()
                group["indent"] = indent
            elif name == "clock" and value.strip() == "true":
                group["clock"] = True
            elif name == "max_transition" and (group["pin"] or group["nested_pin"]):
                group["limit_line"] = index
            elif name == "default_max_transition" and group["kind"] == "library":
                old = float(value)
                lines[index] = f"{indent}default_max_transition : {number(min(old, data_limit))};"
                counts["default"] += 1

        # Braces inside quoted strings (statetables) are not groups.
        bare = re.sub(r'"[^"]*"', '""', line)
        for _ in range(bare.count("}")):
            if not stack:
                raise ViewError(f"{path}:{index + 1}: closing brace outside any group")
            group = stack.pop()
            if not (group["pin"] or group["nested_pin"]):
                continue
            if group["direction"] not in ("input", "output", "inout") and not group["nested_pin"]:
                continue
            limit = clock_limit if group["clock"] else data_limit
            if group["limit_line"] is not None:
                old_line = lines[group["limit_line"]]
                indent, _, value = ATTRIBUTE.match(old_line).groups()
                lines[group["limit_line"]] = f"{indent}max_transition : {number(min(float(value), limit))};"
                counts["clamped"] += 1
            elif group["pin"]:
                if not line.strip().startswith("}"):
                    raise ViewError(f"{path}:{index + 1}: pin group closes inside a line")
                inserts.append((index, f"{group['indent']}max_transition : {number(limit)};"))
                counts["added"] += 1
            counts["clock"] += group["clock"]

    if stack:
        raise ViewError(f"{path}: unbalanced groups")
    for index, line in reversed(inserts):
        lines.insert(index, line)
    if counts["default"] != 1:
        raise ViewError(f"{path}: default_max_transition found {counts['default']} times, expected once")
    if counts["clamped"] + counts["added"] == 0:
        raise ViewError(f"{path}: no pin group found to limit")
    if counts["clock"] == 0 and re.search(r"clock\s*:\s*true", text):
        raise ViewError(f"{path}: clock pins present but none limited")
    return "\n".join(lines), counts


# An ICG held open by ENA or SE passes no rising edge in OpenSTA: the condition
# on its falling-only arc disables the default arc. Dropping the condition lets
# the flow time the registers behind a gate in shift, as sign-off does.
ICG_CONDITION = re.compile(r'(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";')


def derive_library(job):
    source, target = job
    text, counts = tighten(read_text(source), source)
    if "_SEQ_" in target.name:
        text, found = ICG_CONDITION.subn(r"\1", text)
        if not found:
            raise ViewError(f"{source}: no clock-gate arc condition found")
    write_text(target, text)
    if target.stem in MACROS:
        # The flow loads both corners in one session, and OpenSTA keeps only the
        # first library of a name, so the fast corner gets a renamed copy.
        renamed, found = re.subn(rf"^library\s*\(\s*{target.stem}\s*\)", f"library({target.stem}_fast)", text, count=1, flags=re.M)
        if not found:
            raise ViewError(f"{source}: no library group named {target.stem}")
        write_text(target.with_suffix(".fast.lib"), renamed)
    return target, counts


def derate_tcl():
    slow, fast = DERATES["slow"], DERATES["fast"]
    macros = " ".join(f"*/{name}" for name in MACROS)
    return f"""\
# Long-life derates, by corner role; the SDC sets longlife_role first.
set longlife_macros [get_lib_cells {{{macros}}}]

switch -- $longlife_role {{
    slow {{
        set longlife_cell_late {slow['cell_late']}
        set longlife_macro_late {slow['macro_late']}
    }}
    fast -
    typical {{
        set longlife_cell_late {fast['cell_late']}
        set longlife_macro_late {fast['macro_late']}
    }}
    default {{
        error "longlife_role must be slow, typical or fast, not $longlife_role"
    }}
}}

# CELLS
set_timing_derate -late -cell_delay $longlife_cell_late
set_timing_derate -early -cell_delay {CELL_EARLY}

# TYPICAL-ONLY MACROS
set_timing_derate -late -cell_delay $longlife_macro_late $longlife_macros
set_timing_derate -early -cell_delay {MACRO_EARLY} $longlife_macros

# NETS
set_timing_derate -late -net_delay {NET_LATE}
set_timing_derate -early -net_delay {NET_EARLY}
"""


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", type=Path, default=Path("build/longlife"))
    parser.add_argument("--jobs", type=int, default=int(os.environ.get("NUM_CORES", "4")))
    args = parser.parse_args()

    jobs = []
    for corner in CORNERS:
        for vt in FLAVOURS:
            for pattern in CELL_LIBS:
                name = pattern.format(vt=vt, corner=corner)
                jobs.append((LIB_DIR / name, args.out / "lib" / name))
    for macro in MACROS:
        jobs.append((LIB_DIR / f"{macro}.lib", args.out / "lib" / f"{macro}.lib"))
    missing = [str(source) for source, _ in jobs if not source.is_file()]
    if missing:
        raise ViewError("missing inputs:\n  " + "\n  ".join(missing))

    with ProcessPoolExecutor(max_workers=max(1, args.jobs)) as pool:
        for target, counts in pool.map(derive_library, jobs):
            print(f"{target}: {counts['clamped']} limits tightened, {counts['added']} added, {counts['clock']} clock pins")

    write_text(args.out / "derate.tcl", derate_tcl())
    print(f"{args.out}/derate.tcl written")


if __name__ == "__main__":
    try:
        main()
    except ViewError as error:
        sys.exit(f"longlife: {error}")
