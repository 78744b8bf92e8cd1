#!/usr/bin/env python3
import argparse
import gzip
import os
import re
import shutil
import sys
from collections import defaultdict
from pathlib import Path

GENERATOR = "flow/kit/kit_update.py"
FLAVOURS = {"RVT": "R", "LVT": "L", "SLVT": "SL"}
CORNERS = {"WC": "SS", "TC": "TT", "BC": "FF"}
CAP_SCALE = {"M1": 1.10, "M2": 1.10, "M3": 1.10, "M4": 1.06, "M5": 1.06, "M6": 1.06, "M7": 1.06}


class KitError(Exception):
    pass


report = []


def say(line=""):
    print(line)
    report.append(line)


def fail_on(problems, what):
    if problems:
        for problem in problems:
            print(f"kit update: {problem}", file=sys.stderr)
        raise KitError(f"{len(problems)} {'problem' if len(problems) == 1 else 'problems'} in {what}")


def read_text(path):
    if not path.is_file():
        raise KitError(f"missing file {path}")
    if path.suffix == ".gz":
        with gzip.open(path, "rt", errors="replace") as stream:
            return stream.read()
    return path.read_text(errors="replace")


def write_text(path, text):
    path.parent.mkdir(parents=True, exist_ok=True)
    if path.suffix == ".gz":
        with gzip.open(path, "wt", compresslevel=6) as stream:
            stream.write(text)
    else:
        path.write_text(text)


# PLATFORM SETTINGS
def make_variables(config):
    """The platform's `export NAME = VALUE` lines, continuations joined."""
    text = read_text(config).replace("\\\n", " ")
    found = {}
    for name, value in re.findall(r"^\s*export\s+(\w+)\s*\??=\s*(.*)$", text, re.M):
        found.setdefault(name, " ".join(value.split()))
    return found


def expand(value, names):
    for _ in range(5):
        value = re.sub(r"\$\((\w+)\)", lambda m: names.get(m[1], m[0]), value)
    if "$(" in value:
        raise KitError(f"cannot expand {value}")
    return value


def platform_files(platform):
    variables = make_variables(platform / "config.mk")
    names = {"PLATFORM_DIR": str(platform), "LIB_MODEL": "NLDM", "LIB_DIR": str(platform / "lib" / "NLDM")}
    wanted = ["TECH_LEF", "SET_RC_TCL", "RCX_RULES"] + [f"{corner}_NLDM_LIB_FILES_T" for corner in CORNERS]
    missing = [name for name in wanted if name not in variables]
    fail_on([f"{platform / 'config.mk'} sets no {name}" for name in missing], "the platform's config.mk")
    files = {name: expand(variables[name], names) for name in wanted}
    libraries = {}
    for corner, stem in CORNERS.items():
        templates = files[f"{corner}_NLDM_LIB_FILES_T"].split()
        if not templates or not all("PLACEHOLDER" in template for template in templates):
            raise KitError(f"{corner}_NLDM_LIB_FILES_T holds no flavour templates")
        for flavour, tag in FLAVOURS.items():
            libraries[stem, flavour] = [Path(template.replace("PLACEHOLDER", tag)) for template in templates]
    return Path(files["TECH_LEF"]), Path(files["SET_RC_TCL"]), Path(files["RCX_RULES"]), libraries


def flow_flavours(configs):
    problems = []
    for config in configs:
        text = read_text(config)
        used = re.search(r"^\s*export\s+ASAP7_USE_VT\s*\??=\s*(.*)$", text, re.M)
        if not used:
            problems.append(f"{config} sets no ASAP7_USE_VT")
            continue
        if extra := set(used[1].split()) - set(FLAVOURS):
            problems.append(f"{config} reads flavours {' '.join(sorted(extra))} that the update does not cover")
    fail_on(problems, "the flow's configurations")


def routing_layers(tech_lef):
    text = read_text(tech_lef)
    layers = [name for name, body in re.findall(r"^LAYER\s+(\S+)\s*\n(.*?)^END\s+\1\b", text, re.M | re.S)
              if re.search(r"^\s*TYPE\s+ROUTING\s*;", body, re.M)]
    fail_on([f"{tech_lef} has no routing layer {name}" for name in CAP_SCALE if name not in layers], "the technology LEF")
    return layers


# LIBERTY
CELL = re.compile(r'^([ \t]*)cell\s*\(\s*"?([^\s")]+)"?\s*\)\s*\{[^\n]*\n', re.M)
SEQUENTIAL = re.compile(r"^\s*(?:ff|latch|ff_bank|latch_bank|statetable)\s*\(|^\s*clock_gating_integrated_cell\s*:", re.M)
FUNCTION = re.compile(r'^\s*function\s*:\s*"([^"]*)"', re.M)
DONT_USE = re.compile(r"^\s*dont_use\s*:\s*(\w+)\s*;[^\n]*\n", re.M)


def cells_of(text):
    """[(name, indent, start of body, end of body)] in file order."""
    heads = list(CELL.finditer(text))
    ends = [head.start() for head in heads[1:]] + [len(text)]
    return [(head[2], head[1], head.end(), end) for head, end in zip(heads, ends)]


def stem_of(name, tag):
    suffix = f"_ASAP7_75t_{tag}"
    if not name.endswith(suffix):
        raise KitError(f"cell {name} does not end in {suffix}")
    return name[: -len(suffix)]


def mark_library(source, target, flavour):
    """Marks the banned cells of one file; returns {stem: (banned, sequential, functions)}."""
    text = read_text(source)
    tag = FLAVOURS[flavour]
    found = {}
    pieces, done = [], 0
    for name, indent, start, end in cells_of(text):
        body = text[start:end]
        stem = stem_of(name, tag)
        sequential = bool(SEQUENTIAL.search(body))
        banned = "xp33" in stem or (flavour == "SLVT" and sequential)
        found[stem] = (banned, sequential, tuple(sorted(" ".join(f.split()) for f in FUNCTION.findall(body))))
        if not banned:
            continue
        pieces.append(text[done:start])
        if DONT_USE.search(body):
            pieces.append(DONT_USE.sub(f"{indent}  dont_use : true;\n", body, count=1))
        else:
            pieces.append(f"{indent}  dont_use : true;\n" + body)
        done = end
    pieces.append(text[done:])
    marked = "".join(pieces)
    if not found:
        raise KitError(f"{source} holds no cell")
    head = f"/* Generated by {GENERATOR} from {source}: dont_use on {sum(b for b, _, _ in found.values())} cells. */\n"
    write_text(target, head + marked)
    return found


def update_libraries(libraries, out):
    say("LIBERTY")
    problems, totals, cells = [], {}, {}
    for (corner, flavour), paths in sorted(libraries.items()):
        for path in paths:
            if not path.exists():
                problems.append(f"missing Liberty file {path}")
    fail_on(problems, "the Liberty files")

    for (corner, flavour), paths in sorted(libraries.items()):
        merged = {}
        for path in paths:
            found = mark_library(path, out / "lib" / "NLDM" / path.name, flavour)
            if twice := merged.keys() & found.keys():
                problems.append(f"{path.name} defines {', '.join(sorted(twice))} again")
            merged |= found
            banned = sum(b for b, _, _ in found.values())
            say(f"  {corner} {flavour:4} {path.name}: {banned} of {len(found)} cells banned")
        cells[corner, flavour] = merged
        xp33 = sum("xp33" in stem for stem, (b, _, _) in merged.items() if b)
        sequential = sum(s for stem, (b, s, _) in merged.items() if b and "xp33" not in stem)
        totals[corner, flavour] = (xp33, sequential)

    # KIT DRIFT
    # Every corner and flavour must hold the same xp33 and sequential cells, and each banned SLVT
    # sequential cell must have an L and an R twin of the same function for the ECO to swap to.
    reference = cells["SS", "RVT"]
    xp33_stems = {stem for stem in reference if "xp33" in stem}
    sequential_stems = {stem for stem, (_, s, _) in reference.items() if s}
    if not xp33_stems:
        problems.append("the RVT SS library holds no xp33 cell")
    if not sequential_stems:
        problems.append("the RVT SS library holds no sequential cell")
    for (corner, flavour), merged in sorted(cells.items()):
        for wanted, kind in ((xp33_stems, "xp33"), (sequential_stems, "sequential")):
            have = {stem for stem, (_, s, _) in merged.items() if ("xp33" in stem if kind == "xp33" else s)}
            if lost := wanted - have:
                problems.append(f"{corner} {flavour} lacks the {kind} cells {', '.join(sorted(lost))}")
            if extra := have - wanted:
                problems.append(f"{corner} {flavour} has {kind} cells that RVT SS lacks: {', '.join(sorted(extra))}")
        if flavour == "SLVT":
            for stem in sorted(sequential_stems & merged.keys()):
                for twin in ("LVT", "RVT"):
                    other = cells[corner, twin].get(stem)
                    if not other or other[2] != merged[stem][2]:
                        problems.append(f"{corner} {stem}_ASAP7_75t_SL has no {twin} twin of the same function")
    fail_on(problems, "the Liberty files")

    say()
    say(f"  {'corner':6} {'flavour':7} {'banned xp33':>11} {'banned sequential':>17}")
    for (corner, flavour), (xp33, sequential) in sorted(totals.items()):
        say(f"  {corner:6} {flavour:7} {xp33:11d} {sequential:17d}")
    files = sum(len(paths) for paths in libraries.values())
    say(f"  {sum(map(sum, totals.values()))} dont_use marks in {files} Liberty files")
    allowed = {functions for merged in cells.values() for stem, (banned, _, functions) in merged.items() if not banned}
    alone = sorted(stem for stem in xp33_stems if reference[stem][2] not in allowed)
    say(f"  xp33 cells whose function no allowed cell has: {len(alone)} ({' '.join(alone)})")
    banned_names = sorted(f"{stem}_ASAP7_75t_{FLAVOURS[flavour]}" for (corner, flavour), merged in cells.items()
                          if corner == "SS" for stem, (banned, _, _) in merged.items() if banned)
    return banned_names


# LAYER RC
SET_LAYER_RC = re.compile(r"^(\s*set_layer_rc\s+-layer\s+(\S+)\s+.*-capacitance\s+)(\S+)(.*)$", re.M)


def update_layer_rc(source, target, layers):
    say("LAYER RC")
    text = read_text(source)
    seen = defaultdict(int)

    def scaled(match):
        layer = match[2]
        seen[layer] += 1
        if layer not in CAP_SCALE:
            return match[0]
        before = float(match[3])
        after = before * CAP_SCALE[layer]
        say(f"  {layer}: capacitance {before:.5E} -> {after:.5E} (x{CAP_SCALE[layer]:.2f})")
        return f"{match[1]}{after:.5E}{match[4]}"

    updated = SET_LAYER_RC.sub(scaled, text)
    fail_on([f"{source} sets no capacitance for {layer}" for layer in CAP_SCALE if not seen[layer]] +
            [f"{source} sets {layer} {seen[layer]} times" for layer in CAP_SCALE if seen[layer] > 1] +
            [f"{source} sets {layer}, which the technology LEF lacks" for layer in seen if layer not in layers], "the layer RC")
    # set_wire_rc gives placement a figure for a mix of layers, which the update does not name, so
    # it stays as the kit has it. Routed timing reads the layers' own values.
    for line in re.findall(r"^\s*set_wire_rc\b.*$", text, re.M):
        say(f"  unchanged: {line.strip()}")
    write_text(target, f"# Generated by {GENERATOR} from {source}\n" + updated)


# EXTRACTION RULES
# A table head "Metal m OVER u", "Metal m UNDER o", "Metal m OVER u UNDER o" or
# "Metal m DIAGUNDER o" describes a wire on routing level m (1 is M1) with level u below it (0 is
# the substrate) or level o above it, and its rows read: spacing to the neighbour on level m,
# coupling capacitance to that neighbour, fringe capacitance, resistance. The fringe term of an
# OVER, UNDER or OVERUNDER table is the wire's capacitance to the levels named in the head, and a
# DIAGUNDER row holds its coupling to a wire diagonally above on level o. RCX books every term of
# a table to the wire on level m, so both capacitance columns are scaled by level m's factor. A
# pair of wires on M3 and M4 is thus raised by 10% where the M3 wire's tables (UNDER 4, DIAGUNDER
# 4) give its capacitance and by 6% where the M4 wire's (OVER 3) do. "Metal m RESOVER u" rows hold
# two neighbour spacings, a third column that is zero or repeats the first on the last row, and
# resistance, so they carry no capacitance and stay as they are.
HEAD = re.compile(r"^Metal\s+(\d+)\s+(RESOVER|OVERUNDER|OVER|UNDER|DIAGUNDER)(?:\s+(\d+))?(?:\s+UNDER\s+(\d+))?\s*$")


def update_rules(source, target, layers):
    say("EXTRACTION RULES")
    lines = read_text(source).split("\n")
    level = {name: index + 1 for index, name in enumerate(layers)}
    count = re.search(r"^LayerCount\s+(\d+)", "\n".join(lines), re.M)
    if not count or int(count[1]) != len(layers):
        raise KitError(f"{source} gives LayerCount {count[1] if count else 'none'}, the technology LEF {len(layers)} routing layers")
    factors = {level[name]: scale for name, scale in CAP_SCALE.items()}
    scaled, tables, rows = defaultdict(int), defaultdict(int), defaultdict(int)
    problems, kind, metal, in_table = [], None, None, False
    out = []
    for number_of_line, line in enumerate(lines, 1):
        words = line.split()
        head = HEAD.match(line.strip())
        if head:
            metal, kind = int(head[1]), head[2] + (" UNDER" if head[4] else "")
            out.append(line)
            continue
        if words[:2] == ["DIST", "count"]:
            in_table = True
            if metal in factors and kind != "RESOVER":
                tables[metal] += 1
            out.append(line)
            continue
        if words[:2] == ["END", "DIST"]:
            in_table = False
            out.append(line)
            continue
        if not in_table:
            out.append(line)
            continue
        if len(words) != 4:
            problems.append(f"{source}:{number_of_line}: a table row of {len(words)} columns")
            out.append(line)
            continue
        try:
            values = [float(word) for word in words]
        except ValueError:
            problems.append(f"{source}:{number_of_line}: a table row that is not numbers")
            out.append(line)
            continue
        if kind == "RESOVER":
            if values[2] not in (0.0, values[0]):
                problems.append(f"{source}:{number_of_line}: a resistance row with a third column that is neither zero nor a spacing")
            out.append(line)
            continue
        if metal not in factors:
            out.append(line)
            continue
        rows[metal] += 1
        scale = factors[metal]
        for column in (1, 2):
            if values[column]:
                words[column] = f"{values[column] * scale:g}"
                scaled[metal] += 1
        out.append(" ".join(words))
    for name in CAP_SCALE:
        if not scaled[level[name]]:
            problems.append(f"{source} holds no capacitance for Metal {level[name]} ({name})")
    fail_on(problems, "the extraction rules")
    for name, scale in CAP_SCALE.items():
        index = level[name]
        say(f"  {name} (Metal {index}): {scaled[index]} capacitance terms in {rows[index]} rows of {tables[index]} tables x{scale:.2f}")
    write_text(target, f"Generated by {GENERATOR} from {source}\n" + "\n".join(out))


def main():
    parser = argparse.ArgumentParser(description="writes the kit-update ECO's copy of the ASAP7 kit")
    home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    parser.add_argument("--platform", type=Path, default=Path(home) / "platforms" / "asap7")
    parser.add_argument("--out", type=Path, default=Path("build/kit"))
    parser.add_argument("--flow-config", type=Path, nargs="+",
                        default=[Path("flow/voxel_partition/config.mk"), Path("flow/voxelizer/config.mk")])
    args = parser.parse_args()
    staging = args.out.with_name(args.out.name + ".new")
    try:
        shutil.rmtree(staging, ignore_errors=True)
        flow_flavours(args.flow_config)
        tech_lef, set_rc, rules, libraries = platform_files(args.platform.resolve())
        layers = routing_layers(tech_lef)

        # Sign-off extracts with the platform's own rules file, the one RCX_RULES names, so one
        # updated copy serves the flow and sign-off.
        update_layer_rc(set_rc, staging / set_rc.name, layers)
        say()
        update_rules(rules, staging / rules.name, layers)
        say()
        banned = update_libraries(libraries, staging)
        write_text(staging / "dont_use.txt", f"# Generated by {GENERATOR}\n" + "\n".join(banned) + "\n")
        say(f"  {len(banned)} banned cell names in {args.out / 'dont_use.txt'}")
    except KitError as error:
        shutil.rmtree(staging, ignore_errors=True)
        print(f"FAIL kit update: {error}", file=sys.stderr)
        return 1
    write_text(staging / "kit_update.txt", "\n".join(report) + "\n")
    shutil.rmtree(args.out, ignore_errors=True)
    staging.rename(args.out)
    print(f"PASS kit update: {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
