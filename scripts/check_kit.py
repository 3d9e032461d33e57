#!/usr/bin/env python3
"""Trimmed seven-layer kit against the kit it was made from."""

import argparse
import difflib
import gzip
import re
import subprocess
import sys
from pathlib import Path

TOP_LAYER = "M7"
BLOCK_START = re.compile(r"^(LAYER|VIA|VIARULE)\s+(\S+)")
LAYER_USE = re.compile(r"^\s*LAYER\s+(\S+)\s*;")


def settings(settings_file):
    script = (f"set ::env(FLOW_HOME) {{}}\nsource {settings_file}\n"
              "puts \"route $min_routing_layer $min_clock_layer $max_routing_layer\"\n"
              "foreach corner {slow typical fast} { foreach path $libs($corner) { puts \"lib [file tail $path]\" } }\n"
              "foreach macro $macros { puts \"lib $macro.lib\" }\n")
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True)
    if result.returncode != 0:
        raise RuntimeError(f"{settings_file} does not source: {result.stderr.strip()}")
    route, libraries = None, []
    for line in result.stdout.splitlines():
        kind, _, rest = line.partition(" ")
        if kind == "route":
            route = dict(zip(("MIN_ROUTING_LAYER", "MIN_CLK_ROUTING_LAYER", "MAX_ROUTING_LAYER"), rest.split()))
        elif kind == "lib":
            libraries.append(rest)
    if route is None or len(route) != 3 or not libraries:
        raise RuntimeError(f"no routing layers or Liberty files found in {settings_file}")
    return route, libraries


def lef_blocks(lines):
    """(kind, name, first line, last line, layers used) of every top-level LAYER, VIA and VIARULE."""
    blocks = []
    index = 0
    while index < len(lines):
        match = BLOCK_START.match(lines[index])
        if not match:
            index += 1
            continue
        kind, name = match.groups()
        end = re.compile(rf"^END\s+{re.escape(name)}\s*$")
        last = index + 1
        while last < len(lines) and not end.match(lines[last]):
            last += 1
        if last == len(lines):
            raise RuntimeError(f"{kind} {name} has no END")
        used = {m.group(1) for m in map(LAYER_USE.match, lines[index + 1:last]) if m}
        blocks.append((kind, name, index, last, used))
        index = last + 1
    return blocks


def compare(label, expected, actual, failures):
    if expected == actual:
        print(f"PASS {label}")
        return
    failures.append(label)
    print(f"FAIL {label}: differs from the original beyond the deletions above")
    diff = list(difflib.unified_diff(expected, actual, "expected", "kit", lineterm="", n=1))
    for line in diff[:40]:
        print(f"    {line}")
    if len(diff) > 40:
        print(f"    ... {len(diff) - 40} more diff lines")


def read_lines(path):
    if not path.is_file():
        raise FileNotFoundError(f"{path} is missing")
    return path.read_text().split("\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("platform", type=Path, help="the kit's platform folder")
    parser.add_argument("kit", type=Path, help="the folder the set-up wrote")
    parser.add_argument("--settings", default="flow/settings.tcl")
    args = parser.parse_args()
    failures = []

    route, libraries = settings(args.settings)

    # Technology LEF
    # Allowed are the deletion of the layers above M7 and of every via and via rule that uses one.
    original = read_lines(args.platform / "lef/asap7_tech_1x_201209.lef")
    blocks = lef_blocks(original)
    layers = [(name, used) for kind, name, *_ , used in blocks if kind == "LAYER"]
    names = [name for name, _ in layers]
    if TOP_LAYER not in names:
        raise RuntimeError(f"the original LEF has no layer {TOP_LAYER}")
    above = set(names[names.index(TOP_LAYER) + 1:])
    dropped = [(kind, name, first, last) for kind, name, first, last, used in blocks
               if (kind == "LAYER" and name in above) or (kind != "LAYER" and used & above)]
    print(f"layers above {TOP_LAYER}: {' '.join(n for n in names if n in above)}")
    for kind, name, first, last, used in blocks:
        if kind != "LAYER" and used & above:
            print(f"  {kind} {name} uses {' '.join(sorted(used))}")
    cut = names[names.index(TOP_LAYER) + 1]
    print(f"{cut} lies between {TOP_LAYER} and {names[names.index(TOP_LAYER) + 2]} in the layer order")
    skipped = set()
    for _, _, first, last in dropped:
        skipped.update(range(first, last + 1))
    expected = [line for number, line in enumerate(original) if number not in skipped and line.strip()]
    actual = [line for line in read_lines(args.kit / "asap7_tech_7m.lef") if line.strip()]
    compare(f"asap7_tech_7m.lef ({len(dropped)} blocks deleted, blank lines ignored)", expected, actual, failures)

    # Tracks and RC
    pattern = re.compile(r"^make_tracks\s+(\S+)\s")
    original = read_lines(args.platform / "openRoad/make_tracks.tcl")
    expected = [line for line in original if not (pattern.match(line) and pattern.match(line).group(1) in above)]
    compare(f"make_tracks.tcl ({len(original) - len(expected)} lines deleted)",
            expected, read_lines(args.kit / "make_tracks.tcl"), failures)

    pattern = re.compile(r"^set_layer_rc\s+-(?:layer|via)\s+(\S+)\s")
    original = read_lines(args.platform / "setRC.tcl")
    expected = [line for line in original if not (pattern.match(line) and pattern.match(line).group(1) in above)]
    compare(f"setRC.tcl ({len(original) - len(expected)} lines deleted)",
            expected, read_lines(args.kit / "setRC.tcl"), failures)

    # Global-route layers
    text = (args.platform / "fastroute.tcl").read_text()
    for variable, layer in route.items():
        token = f"$::env({variable})"
        print(f"  fastroute.tcl: {token} -> {layer}, {text.count(token)} times")
        if layer not in names or layer in above:
            failures.append("fastroute.tcl")
            print(f"FAIL fastroute.tcl: {variable} is {layer}, which is no routing layer of the seven-layer stack")
        text = text.replace(token, layer)
    if "$::env(" in text:
        failures.append("fastroute.tcl")
        print("FAIL fastroute.tcl: a variable is left unsubstituted")
    compare("fastroute.tcl (variables substituted)", text.split("\n"), read_lines(args.kit / "fastroute.tcl"), failures)

    # Extraction rules and Liberty, copied unchanged
    rules = args.kit / "rcx_patterns.rules"
    if rules.is_file() and rules.read_bytes() == (args.platform / "rcx_patterns.rules").read_bytes():
        print("PASS rcx_patterns.rules (identical)")
    else:
        failures.append("rcx_patterns.rules")
        print("FAIL rcx_patterns.rules: missing or not identical")

    bad = []
    for name in libraries:
        source = args.platform / "lib/NLDM" / name
        original = gzip.open(f"{source}.gz").read() if Path(f"{source}.gz").is_file() else source.read_bytes()
        copy = args.kit / "lib" / name
        if not copy.is_file() or copy.read_bytes() != original:
            bad.append(name)
    if bad:
        failures.append("Liberty")
        print(f"FAIL Liberty: {len(bad)} of {len(libraries)} copies missing or not identical, among them {' '.join(bad[:3])}")
    else:
        print(f"PASS Liberty ({len(libraries)} files identical)")

    if failures:
        print(f"FAIL check_kit: {len(failures)} of the files differ from the original kit")
        return 1
    print(f"PASS check_kit: {args.kit} is {args.platform} without the layers above {TOP_LAYER}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, RuntimeError) as error:
        print(f"FAIL check_kit: {error}")
        sys.exit(1)
