#!/usr/bin/env python3
# ==========================================================================
# cell_list.py : listed cells in the final netlists
# ==========================================================================
import argparse
import collections
import fnmatch
import pathlib
import re
import sys

KINDS = ("never", "swap", "rtl")
PHYSICAL_CLASSES = ("CORE SPACER", "CORE WELLTAP", "ENDCAP")
REGISTER_PREFIX = "DFF"

DECLARATIONS = {"input", "output", "inout", "wire", "reg", "tri", "wand", "wor", "supply0", "supply1",
                "parameter", "localparam", "defparam", "genvar", "integer", "assign"}

failures = []


def fail(message):
    failures.append(message)
    print(f"FAIL cell-list: {message}")


class Unreadable(Exception):
    pass


def read_text(path):
    source = pathlib.Path(path)
    if not source.is_file():
        raise Unreadable(f"{path} is missing")
    return source.read_text(errors="replace")


# --------------------------------------------------------------------------
# Rules
# --------------------------------------------------------------------------
def read_list(path):
    rules = []
    for number, line in enumerate(read_text(path).splitlines(), 1):
        text = line.split("#", 1)[0].strip()
        if not text:
            continue
        fields = text.split()
        if len(fields) != 2 or fields[1] not in KINDS:
            fail(f"{path} line {number} not understood: {line.strip()}")
            continue
        rules.append((fields[0], fields[1]))
    if not rules:
        fail(f"{path} holds no rules")
    return rules


# --------------------------------------------------------------------------
# LEF classes
# --------------------------------------------------------------------------
MACRO = re.compile(r"^\s*MACRO\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", re.S | re.M)
CLASS = re.compile(r"^\s*CLASS\s+([^;]+);", re.M)


def lef_files(directories, files):
    found = [pathlib.Path(name) for name in files]
    for directory in directories:
        folder = pathlib.Path(directory)
        if not folder.is_dir():
            raise Unreadable(f"LEF folder {directory} is missing")
        # The technology LEF holds layers and vias but no cells
        found += sorted(path for path in folder.glob("*.lef") if "_tech" not in path.name)
    return found


def read_classes(paths):
    classes = {}
    for path in paths:
        text = read_text(path)
        macros = MACRO.findall(text)
        if not macros:
            raise Unreadable(f"{path} holds no MACRO")
        for name, body in macros:
            match = CLASS.search(body)
            classes[name] = " ".join(match.group(1).split()).upper() if match else ""
    if not classes:
        raise Unreadable("no LEF file given or found")
    return classes


def physical_only(master, classes):
    return classes.get(master, "").startswith(PHYSICAL_CLASSES)


# --------------------------------------------------------------------------
# DEF components
# --------------------------------------------------------------------------
def read_def(path):
    declared = None
    statements = []
    buffer = []
    if not pathlib.Path(path).is_file():
        raise Unreadable(f"{path} is missing")
    with open(path, errors="replace") as stream:
        for line in stream:
            if declared is None:
                match = re.match(r"\s*COMPONENTS\s+(\d+)\s*;", line)
                if match:
                    declared = int(match.group(1))
                continue
            if re.match(r"\s*END\s+COMPONENTS\b", line):
                break
            buffer.append(line)
            if ";" in line:
                text = "".join(buffer)
                buffer = []
                statements += [part.strip() for part in text.split(";")[:-1]]
                buffer.append(text.rsplit(";", 1)[1])
        else:
            raise Unreadable(f"{path} has no complete COMPONENTS section")
    if "".join(buffer).strip():
        raise Unreadable(f"{path}: component statement without its semicolon")

    masters = collections.Counter()
    for statement in statements:
        if not statement:
            continue
        fields = statement.split()
        if len(fields) < 3 or fields[0] != "-":
            raise Unreadable(f"{path}: component not understood: {statement[:60]}")
        masters[fields[2]] += 1
    count = sum(masters.values())
    if count == 0:
        raise Unreadable(f"{path}: COMPONENTS section is empty")
    if count != declared:
        raise Unreadable(f"{path}: COMPONENTS declares {declared} but lists {count}")
    return masters


# --------------------------------------------------------------------------
# Verilog instances
# --------------------------------------------------------------------------
TOKEN = re.compile(r"""\(\*.*?\*\)|//[^\n]*|/\*.*?\*/|"(?:\\.|[^"\\])*"|\\\S+|[A-Za-z_][\w$]*|\d+'[sS]?[bBoOdDhH][\w?]+|\S""",
                   re.S)
NAME = re.compile(r"\\\S+|[A-Za-z_][\w$]*$")


def statements(text):
    depth = 0
    current = []
    for match in TOKEN.finditer(text):
        token = match.group(0)
        if token.startswith(("(*", "//", "/*")):
            continue
        if depth == 0 and token == "endmodule":
            if current:
                yield current
                current = []
            yield [token]
            continue
        if token in "([{":
            depth += 1
        elif token in ")]}":
            depth -= 1
        if depth == 0 and token == ";":
            yield current
            current = []
        else:
            current.append(token)
    if current:
        yield current


def skip_group(tokens, index):
    depth = 0
    while index < len(tokens):
        if tokens[index] in "([{":
            depth += 1
        elif tokens[index] in ")]}":
            depth -= 1
            if depth == 0:
                return index + 1
        index += 1
    return index


def instance_count(tokens):
    index = 1
    if index < len(tokens) and tokens[index] == "#":
        index = skip_group(tokens, index + 1)
    count = 0
    while index < len(tokens):
        if not NAME.match(tokens[index]):
            return 0
        index += 1
        if index < len(tokens) and tokens[index] == "[":
            index = skip_group(tokens, index)
        if index >= len(tokens) or tokens[index] != "(":
            return 0
        index = skip_group(tokens, index)
        count += 1
        if index < len(tokens):
            if tokens[index] != ",":
                return 0
            index += 1
    return count


def read_netlist(path, level, hard_blocks):
    modules = {}
    module = None
    for tokens in statements(read_text(path)):
        if not tokens:
            continue
        head = tokens[0]
        if head == "module":
            module = modules.setdefault(tokens[1], collections.Counter())
        elif head == "endmodule":
            module = None
        elif head in DECLARATIONS:
            continue
        else:
            count = instance_count(tokens)
            if module is None or not NAME.match(head) or count == 0:
                raise Unreadable(f"{path}: statement not understood: {' '.join(tokens)[:60]}")
            module[head] += count
    if not modules:
        raise Unreadable(f"{path} holds no module")

    if level in modules:
        top = level
    else:
        used = {cell for cells in modules.values() for cell in cells}
        tops = [name for name in modules if name not in used]
        if len(tops) != 1:
            raise Unreadable(f"{path}: top module of {level} not found")
        top = tops[0]

    # A module that the DEF places as a hard block stays one cell
    def flatten(name, seen):
        if name in seen:
            raise Unreadable(f"{path}: module {name} instantiates itself")
        cells = collections.Counter()
        for cell, count in modules[name].items():
            if cell in modules and cell not in hard_blocks:
                for leaf, leaf_count in flatten(cell, seen | {name}).items():
                    cells[leaf] += count * leaf_count
            else:
                cells[cell] += count
        return cells

    return flatten(top, set())


# --------------------------------------------------------------------------
# Judgement
# --------------------------------------------------------------------------
def matching(cells, pattern):
    return {cell: count for cell, count in cells.items() if fnmatch.fnmatchcase(cell, pattern)}


def listing(cells):
    return ", ".join(f"{count} {cell}" for cell, count in sorted(cells.items(), key=lambda item: (-item[1], item[0])))


def judge_level(name, def_path, netlist_path, rules, classes):
    print(f"\n{name}: {def_path} against {netlist_path}")
    try:
        placed = read_def(def_path)
        synthesis = read_netlist(netlist_path, name, set(placed))
    except Unreadable as error:
        fail(f"{name}: {error}")
        return

    physical = {cell: count for cell, count in placed.items() if physical_only(cell, classes)}
    final = {cell: count for cell, count in placed.items() if cell not in physical}
    synthesis = {cell: count for cell, count in synthesis.items() if not physical_only(cell, classes)}
    unknown = sorted(cell for cell in set(final) | set(synthesis) if cell not in classes)
    registers = sum(count for cell, count in synthesis.items() if cell.startswith(REGISTER_PREFIX))

    print(f"  {sum(placed.values()):,} components, {sum(physical.values()):,} of them fill, tap and decap "
          f"cells (LEF CLASS CORE SPACER, CORE WELLTAP or ENDCAP), which the count leaves out")
    print(f"  {sum(final.values()):,} logic cells placed, {sum(synthesis.values()):,} in synthesis, "
          f"{registers:,} registers ({REGISTER_PREFIX}* cells of synthesis)")
    if unknown:
        print(f"  not in the LEF files, counted as logic: {', '.join(unknown)}")
    if not final or not synthesis:
        fail(f"{name}: no logic cells in the {'final DEF' if not final else 'synthesis netlist'}")
        return

    rows = []
    problems = []
    for pattern, kind in rules:
        placed_cells = matching(final, pattern)
        synthesis_cells = matching(synthesis, pattern)
        placed_count = sum(placed_cells.values())
        synthesis_count = sum(synthesis_cells.values())
        if kind == "never":
            passed = placed_count == 0
            if not passed:
                problems.append(f"{pattern} (never) placed: {listing(placed_cells)}")
        elif kind == "swap":
            passed = synthesis_count == 0 and placed_count <= registers
            if synthesis_count:
                problems.append(f"{pattern} (swap) already in synthesis: {listing(synthesis_cells)}")
            if placed_count > registers:
                problems.append(f"{pattern} (swap) {placed_count:,} placed for {registers:,} registers")
        else:
            # Judged per master, so that a resize within the pattern is caught
            changed = {cell: (synthesis_cells.get(cell, 0), placed_cells.get(cell, 0))
                       for cell in set(placed_cells) | set(synthesis_cells)
                       if placed_cells.get(cell, 0) != synthesis_cells.get(cell, 0)}
            passed = not changed
            if changed:
                detail = ", ".join(f"{cell} {before} -> {after}" for cell, (before, after) in sorted(changed.items()))
                problems.append(f"{pattern} (rtl) differs from synthesis: {detail}")
        rows.append((pattern, kind, f"{placed_count:,}", f"{synthesis_count:,}",
                     f"{registers:,}" if kind == "swap" else "-", "pass" if passed else "fail"))

    header = ("Pattern", "Kind", "Final", "Synthesis", "Registers", "Verdict")
    widths = [max(len(row[column]) for row in rows + [header]) for column in range(len(header))]
    print()
    for row in [header] + rows:
        print("  " + "  ".join(value.ljust(width) for value, width in zip(row, widths)).rstrip())
    print()

    for problem in problems:
        fail(f"{name}: {problem}")
    if not problems:
        print(f"PASS cell-list: {name}: {len(rules)} patterns, {sum(final.values()):,} logic cells")


# --------------------------------------------------------------------------
# Main
# --------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Cells that no step may choose, in the final netlists")
    parser.add_argument("--list", required=True)
    parser.add_argument("--level", action="append", default=[], metavar="NAME=FINAL_DEF,SYNTH_NETLIST")
    parser.add_argument("--lef-dir", action="append", default=[])
    parser.add_argument("--lef", action="append", default=[])
    arguments = parser.parse_args()

    print(f"Every {REGISTER_PREFIX}* cell of a synthesis netlist is taken as a register that the scan swap may replace.")
    try:
        rules = read_list(arguments.list)
    except Unreadable as error:
        fail(str(error))
        rules = []
    try:
        classes = read_classes(lef_files(arguments.lef_dir, arguments.lef))
    except Unreadable as error:
        fail(str(error))
        classes = None

    if not arguments.level:
        fail("no --level given")
    for level in arguments.level:
        match = re.fullmatch(r"([^=]+)=([^,]+),([^,]+)", level)
        if not match:
            fail(f"--level {level} not understood")
            continue
        if rules and classes is not None:
            judge_level(*match.groups(), rules, classes)

    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
