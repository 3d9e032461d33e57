#!/usr/bin/env python3
"""Resistance and capacitance per micron of each layer as the final SPEF has them."""

import argparse
import heapq
import sys

import numpy

LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
VIAS = ["V1", "V2", "V3", "V4", "V5", "V6"]
CAP_SCALE = {"FF": 1.0, "PF": 1e3, "NF": 1e6, "F": 1e15}
RES_SCALE = {"OHM": 1.0, "KOHM": 1e3, "MOHM": 1e6}


def fail(message):
    print(f"FAIL layer_rc: {message}")
    sys.exit(1)


def read_wires(path):
    nets = {}
    with open(path) as handle:
        header = None
        for line in handle:
            if line.startswith("#"):
                continue
            words = line.split()
            if header is None:
                header = words
                if header != ["net", "type", "pins"] + LAYERS + VIAS:
                    fail(f"{path} has the header {' '.join(header)}")
                continue
            if len(words) != len(header):
                fail(f"line not understood in {path}: {line.strip()}")
            nets[words[0]] = {
                "type": words[1],
                "pins": int(words[2]),
                "lengths": [float(value) for value in words[3:10]],
                "vias": [int(value) for value in words[10:16]],
            }
    if not nets:
        fail(f"{path} lists no nets")
    return nets


def read_flow(path):
    values = {}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words or line.startswith("#") or words[0] == "source":
                continue
            if len(words) != 3:
                fail(f"line not understood in {path}: {line.strip()}")
            values[words[0]] = (float(words[1]), float(words[2]))
    for name in ["set_wire_rc_signal", "set_wire_rc_clock", "set_wire_rc_clock_layer_M5"] + [
            f"set_layer_rc_{layer}" for layer in LAYERS]:
        if name not in values:
            fail(f"{path} has no {name}")
    return values


def path_resistance(resistors, source, target):
    graph = {}
    for first, second, value in resistors:
        graph.setdefault(first, []).append((second, value))
        graph.setdefault(second, []).append((first, value))
    if source not in graph or target not in graph:
        return None
    distance = {source: 0.0}
    queue = [(0.0, source)]
    while queue:
        so_far, node = heapq.heappop(queue)
        if node == target:
            return so_far
        if so_far > distance.get(node, float("inf")):
            continue
        for neighbour, value in graph[node]:
            candidate = so_far + value
            if candidate < distance.get(neighbour, float("inf")):
                distance[neighbour] = candidate
                heapq.heappush(queue, (candidate, neighbour))
    return None


def read_spef(path, wanted):
    """Totals of each net: capacitance (fF), ground and coupling parts, resistor sum and,
    for a net of one driver and one load, the resistance between them (ohm)."""
    cap_scale = res_scale = None
    pin_cap = "not stated"
    names = {}
    nets = {}
    section = None
    net = None
    pin_loads = 0
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            key = words[0]
            if key == "*DESIGN_FLOW":
                pin_cap = " ".join(words[1:])
            elif key == "*C_UNIT":
                cap_scale = float(words[1]) * CAP_SCALE[words[2].upper()]
            elif key == "*R_UNIT":
                res_scale = float(words[1]) * RES_SCALE[words[2].upper()]
            elif key == "*NAME_MAP":
                section = "names"
            elif key == "*D_NET":
                if cap_scale is None or res_scale is None:
                    fail(f"{path} gives no *C_UNIT or *R_UNIT before its first net")
                name = names.get(words[1], words[1]).replace("\\", "")
                net = {"name": name, "total": float(words[2]) * cap_scale, "ground": 0.0,
                       "coupling": 0.0, "resistors": [], "drivers": [], "loads": []}
                section = "net"
            elif key == "*CONN":
                section = "conn"
            elif key == "*CAP":
                section = "cap"
            elif key == "*RES":
                section = "res"
            elif key == "*END":
                if net is not None and net["name"] in wanted:
                    entry = {"total": net["total"], "ground": net["ground"], "coupling": net["coupling"],
                             "resistance": sum(value for _, _, value in net["resistors"]), "path": None}
                    if len(net["drivers"]) == 1 and len(net["loads"]) == 1:
                        entry["path"] = path_resistance(net["resistors"], net["drivers"][0], net["loads"][0])
                    nets[net["name"]] = entry
                net = None
                section = None
            elif section == "names" and key.startswith("*") and len(words) == 2:
                names[key] = words[1]
            elif section == "names" and key.startswith("*"):
                section = None
            elif section == "conn" and key in ("*I", "*P"):
                if len(words) < 3:
                    fail(f"connection not understood in {path}: {line.strip()}")
                (net["drivers"] if words[2] == "O" else net["loads"]).append(words[1])
                if "*L" in words:
                    pin_loads += 1
            elif section == "cap":
                if len(words) == 3:
                    net["ground"] += float(words[2]) * cap_scale
                elif len(words) == 4:
                    net["coupling"] += float(words[3]) * cap_scale
                else:
                    fail(f"capacitor not understood in {path}: {line.strip()}")
            elif section == "res":
                if len(words) != 4:
                    fail(f"resistor not understood in {path}: {line.strip()}")
                net["resistors"].append((words[1], words[2], float(words[3]) * res_scale))
    if not nets:
        fail(f"{path} holds none of the routed nets")
    return nets, pin_loads, pin_cap


def fit(rows, values, columns, weighted=False, minimum_share=0.0):
    """Least squares without a constant, leaving out a layer with under minimum_share of the wire."""
    matrix = numpy.array(rows, dtype=float)
    target = numpy.array(values, dtype=float)
    layer_total = sum(matrix[:, index].sum() for index, name in enumerate(columns) if name in LAYERS)
    keep = [index for index, name in enumerate(columns)
            if matrix[:, index].sum() > (minimum_share * layer_total if name in LAYERS else 0)]
    scale = 1.0 / numpy.maximum(numpy.abs(target), 1e-12) if weighted else numpy.ones(len(target))
    solution, _, rank, _ = numpy.linalg.lstsq(matrix[:, keep] * scale[:, None], target * scale, rcond=None)
    if rank < len(keep):
        fail(f"fit over {', '.join(columns[index] for index in keep)} is rank deficient")
    coefficients = dict.fromkeys(columns)
    for index, value in zip(keep, solution):
        coefficients[columns[index]] = value
    predicted = matrix[:, keep] @ solution
    residual = target - predicted
    total = ((target - target.mean()) ** 2).sum()
    relative = numpy.abs(residual) / numpy.maximum(numpy.abs(target), 1e-12)
    quality = {
        "nets": len(values),
        "r2": 1.0 - (residual ** 2).sum() / total if total > 0 else float("nan"),
        "rms": float(numpy.sqrt((residual ** 2).mean())),
        "median": float(numpy.median(relative)),
        "p90": float(numpy.percentile(relative, 90)),
    }
    return coefficients, quality


def quality_text(name, unit, quality):
    return (f"{name}: {quality['nets']} nets, R^2 {quality['r2']:.4f}, rms residual {quality['rms']:.3f} {unit}, "
            f"relative residual median {100 * quality['median']:.1f}% and 90th percentile {100 * quality['p90']:.1f}%")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("wires")
    parser.add_argument("flow")
    parser.add_argument("spef")
    parser.add_argument("output")
    arguments = parser.parse_args()

    wires = read_wires(arguments.wires)
    flow = read_flow(arguments.flow)
    extracted, pin_loads, design_flow = read_spef(arguments.spef, wires)
    missing = [name for name in wires if name not in extracted]
    if len(missing) > 0.001 * len(wires):
        fail(f"{len(missing)} of {len(wires)} routed nets have no entry in {arguments.spef}, among them {missing[:3]}")

    # Totals against their parts
    spread = max(abs(entry["total"] - entry["ground"] - entry["coupling"]) for entry in extracted.values())

    # Fits
    # Capacitance against the wire per layer. Resistance is the sum of a net's resistors against its
    # wire per layer and its vias.
    cap_columns = LAYERS
    res_columns = LAYERS + VIAS
    groups = {}
    for name, net in wires.items():
        if name not in extracted:
            continue
        kind = "clock" if net["type"].startswith("CLOCK") else "signal"
        entry = extracted[name]
        group = groups.setdefault(kind, {"cap_rows": [], "caps": [], "res_rows": [], "res": [],
                                         "path_rows": [], "paths": []})
        if sum(net["lengths"]) <= 0:
            continue
        group["cap_rows"].append(net["lengths"])
        group["caps"].append(entry["total"])
        if kind == "clock" or net["pins"] == 2:
            group["res_rows"].append(net["lengths"] + net["vias"])
            group["res"].append(entry["resistance"])
        if entry["path"] is not None and net["pins"] == 2:
            group["path_rows"].append(net["lengths"] + net["vias"])
            group["paths"].append(entry["path"])
    for kind in ("signal", "clock"):
        if kind not in groups or len(groups[kind]["caps"]) < 100:
            fail(f"too few routed {kind} nets for a fit")
    results = {}
    for kind, group in groups.items():
        results[kind] = {
            "cap": fit(group["cap_rows"], group["caps"], cap_columns, minimum_share=0.01),
            "cap_weighted": fit(group["cap_rows"], group["caps"], cap_columns, weighted=True, minimum_share=0.01),
            "res": fit(group["res_rows"], group["res"], res_columns),
        }
    path_fit = fit(groups["signal"]["path_rows"], groups["signal"]["paths"], res_columns)

    # Wire share per layer
    shares = {kind: numpy.zeros(len(LAYERS)) for kind in ("signal", "clock", "CLOCK_LEAF", "CLOCK_TREE")}
    for net in wires.values():
        lengths = numpy.array(net["lengths"])
        if net["type"].startswith("CLOCK"):
            shares["clock"] += lengths
            shares[net["type"]] += lengths
        else:
            shares["signal"] += lengths
    for kind in ("CLOCK_LEAF", "CLOCK_TREE"):
        if shares[kind].sum() <= 0:
            fail(f"no routed {kind} nets in {arguments.wires}")

    def value(number, digits):
        return "-" if number is None else f"{number:.{digits}f}"

    with open(arguments.output, "w") as out:
        out.write(f"# Layer RC of {arguments.spef} against the wires of {arguments.wires}\n")
        out.write("# Resistance in ohm/um, capacitance in fF/um. Extracted values are least-squares fits over\n")
        out.write("# the routed nets, and a layer with under 1% of a kind's wire is left out of its capacitance fit (-).\n")
        out.write("# setRC is the kit's set_layer_rc, the route stage's layer estimate.\n\n")
        out.write(f"{'layer':6} {'R signal':>9} {'R clock':>9} {'R setRC':>9} {'C signal':>9} {'C clock':>9} "
                  f"{'C setRC':>9} {'signal um':>11} {'share':>7} {'clock um':>10} {'share':>7}\n")
        for index, layer in enumerate(LAYERS):
            setrc = flow[f"set_layer_rc_{layer}"]
            out.write(f"{layer:6} {value(results['signal']['res'][0][layer], 3):>9} "
                      f"{value(results['clock']['res'][0][layer], 3):>9} {setrc[0]:9.3f} "
                      f"{value(results['signal']['cap'][0][layer], 4):>9} "
                      f"{value(results['clock']['cap'][0][layer], 4):>9} {setrc[1]:9.4f} "
                      f"{shares['signal'][index]:11.0f} {100 * shares['signal'][index] / shares['signal'].sum():6.1f}% "
                      f"{shares['clock'][index]:10.0f} {100 * shares['clock'][index] / shares['clock'].sum():6.1f}%\n")
        out.write("\nClock wire by layer, leaf nets (loads other than buffers) and tree nets (buffers only):\n")
        for kind, text in (("CLOCK_LEAF", "leaf"), ("CLOCK_TREE", "tree")):
            lengths = shares[kind]
            out.write(f"  {text:5} {lengths.sum():8.0f} um: " + ", ".join(
                f"{layer} {100 * lengths[index] / lengths.sum():.1f}%" for index, layer in enumerate(LAYERS)
                if lengths[index] > 0) + "\n")
        out.write("\nVias (ohm each, from the resistance fits):\n")
        for via in VIAS:
            out.write(f"  {via}: signal {value(results['signal']['res'][0][via], 2)}, "
                      f"clock {value(results['clock']['res'][0][via], 2)}\n")

        # Averages over each kind's own layer mix
        out.write("\nLength-weighted over each kind's own layer mix (clock leaf and tree nets with the clock fits):\n")
        for kind, text, fitted in (("signal", "signal", "signal"), ("clock", "clock", "clock"),
                                   ("CLOCK_LEAF", "leaf", "clock"), ("CLOCK_TREE", "tree", "clock")):
            weights = shares[kind] / shares[kind].sum()
            extracted_r = sum(weights[index] * (results[fitted]["res"][0][layer] or 0.0)
                              for index, layer in enumerate(LAYERS))
            extracted_c = sum(weights[index] * (results[fitted]["cap"][0][layer] or results["signal"]["cap"][0][layer]
                                                or 0.0) for index, layer in enumerate(LAYERS))
            setrc_r = sum(weights[index] * flow[f"set_layer_rc_{layer}"][0] for index, layer in enumerate(LAYERS))
            setrc_c = sum(weights[index] * flow[f"set_layer_rc_{layer}"][1] for index, layer in enumerate(LAYERS))
            out.write(f"  {text:6} extracted {extracted_r:7.3f} ohm/um {extracted_c:7.4f} fF/um, "
                      f"setRC layers {setrc_r:7.3f} ohm/um {setrc_c:7.4f} fF/um\n")

        out.write("\nSingle wire values of the estimates:\n")
        for name, text in [("set_wire_rc_signal", "set_wire_rc -signal (placement estimate of signals)"),
                           ("set_wire_rc_clock", "set_wire_rc -clock (platform, the clock report's model)"),
                           ("set_wire_rc_clock_layer_M5", "set_wire_rc -clock -layer M5 (tree stage)")]:
            out.write(f"  {text:58} {flow[name][0]:7.3f} ohm/um {flow[name][1]:7.4f} fF/um\n")

        out.write("\nFit quality:\n")
        for kind in ("signal", "clock"):
            out.write("  " + quality_text(f"{kind} capacitance", "fF", results[kind]["cap"][1]) + "\n")
            out.write("  " + quality_text(f"{kind} capacitance, each net weighted by 1/C", "fF",
                                          results[kind]["cap_weighted"][1]) + "\n")
            out.write(f"    weighted fit per layer (fF/um): " + ", ".join(
                f"{layer} {value(results[kind]['cap_weighted'][0][layer], 4)}" for layer in LAYERS) + "\n")
            out.write("  " + quality_text(f"{kind} resistor sum", "ohm", results[kind]["res"][1]) + "\n")
        out.write("  " + quality_text("two-pin signal driver-to-load resistance", "ohm", path_fit[1]) + "\n")
        out.write("  driver-to-load fit per layer (ohm/um): " + ", ".join(
            f"{layer} {value(path_fit[0][layer], 3)}" for layer in LAYERS) + "\n")
        out.write(f"\nSPEF design flow: {design_flow}; pin loads (*L) in its connections: {pin_loads}; "
                  f"largest gap between a net's total and its capacitors: {spread:.6f} fF\n")
        out.write(f"Routed nets without an entry in the SPEF: {len(missing)}\n")
    print(f"layer_rc: written to {arguments.output}")


if __name__ == "__main__":
    main()
