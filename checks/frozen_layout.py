#!/usr/bin/env python3
# ============================================================================
# frozen_layout.py : macros, lower grid and clock wires against a base
# ============================================================================
"""Compare an ECO's DEF with its base's DEF on what must not change: every
macro's place and orientation, the supply nets' shapes below V7 (the
sign-off holds V7 and up), and the routing of every clock net."""

import argparse
import re
import sys

UPPER_LAYERS = {"V7", "M8", "V8", "M9", "V9", "Pad"}


def statements(lines):
    """Yield each '- name ...;' statement of a DEF section as one string."""
    current = []
    for line in lines:
        stripped = line.strip()
        if not current and not stripped.startswith("- "):
            continue
        current.append(stripped)
        if stripped.endswith(";"):
            yield " ".join(current)
            current = []
    if current:
        raise ValueError("unterminated statement: " + current[0][:80])


def read_def(path, macro_masters):
    sections = {"COMPONENTS": [], "SPECIALNETS": [], "NETS": []}
    active = None
    with open(path) as handle:
        for line in handle:
            word = line.split(None, 1)[0] if line.strip() else ""
            if word in sections and active is None:
                active = word
                continue
            if active and line.strip() == "END " + active:
                active = None
                continue
            if active:
                sections[active].append(line)
    for name, lines in sections.items():
        if not lines:
            raise ValueError(f"{path}: no {name} section")

    macros = {}
    for statement in statements(sections["COMPONENTS"]):
        fields = statement.split()
        if len(fields) > 2 and fields[2] in macro_masters:
            macros[fields[1]] = " ".join(fields[2:])

    grid = {}
    for statement in statements(sections["SPECIALNETS"]):
        name = statement.split()[1]
        shapes = []
        for part in re.split(r"\s(?:\+ ROUTED|\+ FIXED|NEW)\s", statement)[1:]:
            layer = part.split()[0]
            if layer not in UPPER_LAYERS:
                shapes.append(part.rstrip(" ;"))
        grid[name] = sorted(shapes)

    clocks = {}
    for statement in statements(sections["NETS"]):
        if "+ USE CLOCK" not in statement:
            continue
        name = statement.split()[1]
        routed = statement.split("+ ROUTED", 1)
        clocks[name] = routed[1].rstrip(" ;") if len(routed) > 1 else ""
    return macros, grid, clocks


def compare(label, base, eco, failures):
    missing = sorted(set(base) - set(eco))
    added = sorted(set(eco) - set(base))
    changed = sorted(name for name in set(base) & set(eco) if base[name] != eco[name])
    for name in missing:
        failures.append(f"{label} {name} is missing from the ECO")
    for name in added:
        failures.append(f"{label} {name} is new in the ECO")
    for name in changed:
        failures.append(f"{label} {name} differs from the base")
    print(f"{label}: {len(base)} in the base, {len(missing)} missing, {len(added)} new, {len(changed)} changed")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True)
    parser.add_argument("--eco", required=True)
    parser.add_argument("--macros", required=True, help="macro master names, space separated")
    args = parser.parse_args()

    masters = set(args.macros.split())
    try:
        base = read_def(args.base, masters)
        eco = read_def(args.eco, masters)
    except (OSError, ValueError) as error:
        print(f"FAIL  {error}")
        return 1

    failures = []
    for label, base_items, eco_items in zip(("macro", "grid net", "clock net"), base, eco):
        if not base_items:
            failures.append(f"no {label} found in the base")
        compare(label, base_items, eco_items, failures)

    for failure in failures[:50]:
        print("FAIL  " + failure)
    if len(failures) > 50:
        print(f"FAIL  and {len(failures) - 50} more")
    if failures:
        return 1
    print("frozen layout passed: macros, grid below V7 and clock wires as in the base")
    return 0


if __name__ == "__main__":
    sys.exit(main())
