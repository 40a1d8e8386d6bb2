# RC correlation tables

import heapq
import os
import re
import statistics
import sys

LENGTH_BINS = [(0.0, 20.0, "<20 um"), (20.0, 100.0, "20-100 um"), (100.0, 500.0, "100-500 um"),
               (500.0, float("inf"), ">500 um")]
BIN_LAYERS = ["Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]
METHODS = [("before", "before.spef"), ("after", "after.slow.spef")]
PATH_METHODS = ["before", "after", "reordered"]
WORST = 100
LIMIT_PS = 50.0


class Failure(Exception):
    pass


def progress(text):
    print(f"rc_correlation: {text}", flush=True)


def plain(name):
    return name.replace("\\", "")


def percentile(values, fraction):
    ordered = sorted(values)
    if not ordered:
        return float("nan")
    position = fraction * (len(ordered) - 1)
    low = int(position)
    high = min(low + 1, len(ordered) - 1)
    return ordered[low] + (ordered[high] - ordered[low]) * (position - low)


def unit(line, scales):
    value, name = line.split()[1:3]
    factor = scales.get(name.upper())
    if factor is None:
        raise Failure(f"unknown unit in '{line.strip()}'")
    return float(value) * factor


def farthest_load(resistors, driver, loads):
    graph = {}
    for first, second, ohms in resistors:
        graph.setdefault(first, []).append((second, ohms))
        graph.setdefault(second, []).append((first, ohms))
    distance = {driver: 0.0}
    queue = [(0.0, driver)]
    while queue:
        reached, node = heapq.heappop(queue)
        if reached > distance.get(node, float("inf")):
            continue
        for other, ohms in graph.get(node, []):
            if reached + ohms < distance.get(other, float("inf")):
                distance[other] = reached + ohms
                heapq.heappush(queue, (reached + ohms, other))
    found = [distance[load] for load in loads if load in distance]
    return max(found) if found else None


# Read one SPEF: {net: (capacitance fF, resistance sum ohm, driver to farthest load ohm or None)}
def read_spef(path):
    progress(f"reading {path}")
    names = {}
    nets = {}
    section = None
    net = None
    cap_unit = None
    res_unit = None
    with open(path) as spef:
        for number, line in enumerate(spef, 1):
            if line.startswith("*C_UNIT"):
                cap_unit = unit(line, {"PF": 1e3, "FF": 1.0})
                continue
            if line.startswith("*R_UNIT"):
                res_unit = unit(line, {"OHM": 1.0, "KOHM": 1e3})
                continue
            if line.startswith("*NAME_MAP"):
                section = "map"
                continue
            if line.startswith("*D_NET"):
                if cap_unit is None or res_unit is None:
                    raise Failure(f"{path}:{number}: no C_UNIT or R_UNIT before the first net")
                key = line.split()[1]
                net = {"name": plain(names.get(key, key)), "cap": 0.0, "res": [], "driver": None, "loads": []}
                section = None
                continue
            if line.startswith(("*CONN", "*CAP", "*RES")):
                section = line.split()[0]
                continue
            if line.startswith("*END"):
                if net is None:
                    raise Failure(f"{path}:{number}: *END outside a net")
                far = None
                if net["driver"] is not None and net["loads"]:
                    far = farthest_load(net["res"], net["driver"], net["loads"])
                total = sum(ohms for _, _, ohms in net["res"])
                nets[net["name"]] = (net["cap"] * cap_unit, total * res_unit,
                                     None if far is None else far * res_unit)
                net = None
                section = None
                continue
            words = line.split()
            if not words:
                continue
            if section == "map":
                if len(words) == 2 and words[0].startswith("*"):
                    names[words[0]] = words[1]
                    continue
                if words[0].startswith("*"):
                    section = None
                continue
            if net is None:
                continue
            if section == "*CONN":
                if words[0] not in ("*I", "*P") or len(words) < 3:
                    raise Failure(f"{path}:{number}: unread connection '{line.strip()}'")
                node, direction = words[1], words[2]
                drives = direction == "O" if words[0] == "*I" else direction == "I"
                if drives and net["driver"] is None:
                    net["driver"] = node
                elif not drives:
                    net["loads"].append(node)
            elif section == "*CAP":
                if len(words) == 3:
                    net["cap"] += float(words[2])
                elif len(words) == 4:
                    net["cap"] += float(words[3])
                else:
                    raise Failure(f"{path}:{number}: unread capacitance '{line.strip()}'")
            elif section == "*RES":
                if len(words) != 4:
                    raise Failure(f"{path}:{number}: unread resistance '{line.strip()}'")
                net["res"].append((words[1], words[2], float(words[3])))
    if net is not None:
        raise Failure(f"{path}: the last net has no *END")
    if not nets:
        raise Failure(f"{path}: no nets")
    progress(f"{len(nets)} nets in {os.path.basename(path)}")
    return nets


def read_wires(path):
    wires = {}
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        layers = [column[:-3] for column in header if column.endswith("_um") and column != "um"]
        cuts = [column[:-5] for column in header if column.endswith("_vias")]
        for number, line in enumerate(table, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                raise Failure(f"{path}:{number}: expected {len(header)} fields")
            lengths = dict(zip(layers, map(float, fields[2:2 + len(layers)])))
            vias = dict(zip(cuts, map(int, fields[2 + len(layers):])))
            wires[plain(fields[0])] = (float(fields[1]), lengths, vias)
    return wires


def read_layer_rc(path):
    layers = {}
    with open(path) as settings:
        for line in settings:
            found = re.match(r"\s*set_layer_rc\s+-layer\s+(\S+)\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)", line)
            if found:
                layers[found.group(1)] = (float(found.group(2)) * 1e3, float(found.group(3)) * 1e3)
            found = re.match(r"\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)", line)
            if found:
                layers[found.group(1)] = (float(found.group(2)) * 1e3, "")
            found = re.match(r"\s*set_wire_rc\s+-(signal|clock)\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)", line)
            if found:
                layers[f"wire ({found.group(1)})"] = (float(found.group(2)) * 1e3, float(found.group(3)) * 1e3)
    if not layers:
        raise Failure(f"{path}: no set_layer_rc lines")
    return layers


def length_bin(length):
    for low, high, label in LENGTH_BINS:
        if low <= length < high:
            return label
    raise Failure(f"length {length} in no bin")


def rst_table(header, rows):
    widths = [max(len(str(row[i])) for row in [header] + rows) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    return lines


def stats(values):
    if not values:
        return ("", "", "")
    return (f"{statistics.median(values):.3f}", f"{percentile(values, 0.05):.3f}", f"{percentile(values, 0.95):.3f}")


def compare_nets(out, signoff_spef, setrc, report):
    wires = read_wires(os.path.join(out, "wires.tsv"))
    progress(f"{len(wires)} nets measured in the routed database")
    reference = read_spef(signoff_spef)
    flows = {method: read_spef(os.path.join(out, name)) for method, name in METHODS}

    # Match every net both ways
    for method, nets in flows.items():
        missing = sorted(set(reference) - set(nets))
        extra = sorted(set(nets) - set(reference))
        if missing or extra:
            raise Failure(f"{method}: {len(missing)} sign-off nets unmatched (first {missing[:3]}), "
                          f"{len(extra)} flow nets unmatched (first {extra[:3]})")
    unmeasured = sorted(set(reference) - set(wires))
    if unmeasured:
        raise Failure(f"{len(unmeasured)} extracted nets are not in the database's wires (first {unmeasured[:3]})")
    progress(f"all {len(reference)} extracted nets matched")

    # Bin each net by length and by its main layer
    rows = []
    skipped = {"no wire": 0}
    with open(os.path.join(out, "nets.tsv"), "w") as table:
        table.write("net\tum\tlayer\tsignoff_ff\tbefore_ff\tafter_ff\tsignoff_ohm\tbefore_ohm\tafter_ohm\n")
        for name, (cap, total, far) in sorted(reference.items()):
            length, lengths, vias = wires[name]
            if length <= 0.0:
                skipped["no wire"] += 1
                continue
            layer = max(lengths, key=lengths.get)
            resistance = {"signoff": far if far is not None else total}
            capacitance = {"signoff": cap}
            for method, nets in flows.items():
                flow_cap, flow_total, flow_far = nets[name]
                capacitance[method] = flow_cap
                resistance[method] = flow_far if far is not None and flow_far is not None else flow_total
            rows.append((name, length, layer, lengths, vias, capacitance, resistance, total))
            table.write("\t".join([name, f"{length:.3f}", layer] +
                                  [f"{capacitance[key]:.4f}" for key in ("signoff", "before", "after")] +
                                  [f"{resistance[key]:.3f}" for key in ("signoff", "before", "after")]) + "\n")
    progress(f"{len(rows)} routed nets compared ({skipped['no wire']} without wire left out)")

    report.append("Nets")
    report.append("----")
    report.append("")
    report.append(f"All {len(reference)} extracted nets matched; {len(rows)} with routed wire are binned.")
    report.append("Ratio flow/sign-off at the slow corner: capacitance is ground plus coupling, resistance is")
    report.append("driver to farthest load (the sum of the net's resistors where the net has no driver or load).")
    report.append("")
    for title, key in (("Capacitance", "cap"), ("Resistance", "res")):
        header = ["bin", "nets", "before median", "5%", "95%", "after median", "5%", "95%"]
        table = []
        groups = [(label, lambda row, label=label: length_bin(row[1]) == label) for _, _, label in LENGTH_BINS]
        groups += [(layer, lambda row, layer=layer: row[2] == layer) for layer in BIN_LAYERS]
        groups.append(("all", lambda row: True))
        for label, member in groups:
            chosen = [row for row in rows if member(row)]
            cells = [label, str(len(chosen))]
            for method, _ in METHODS:
                if key == "cap":
                    values = [row[5][method] / row[5]["signoff"] for row in chosen if row[5]["signoff"] > 0]
                else:
                    values = [row[6][method] / row[6]["signoff"] for row in chosen if row[6]["signoff"] > 0]
                cells += list(stats(values))
            table.append(cells)
        report.append(f"{title}, flow/sign-off")
        report.append("")
        report.extend(rst_table(header, table))
        report.append("")

    # Derive each layer's resistance and capacitance per micron
    # The median takes long nets with 95% of their length on one layer, less
    # each via at the technology LEF's resistance. The fit takes every net of
    # 20 um or more, with the via count as one more term.
    cut_ohms = {"Via1": 20.0, "Via2": 20.0, "Via3": 20.0, "Via4": 20.0, "TopVia1": 4.0, "TopVia2": 2.2}
    routed = [layer for layer in rows[0][3] if sum(row[3][layer] for row in rows) > 0.0]
    fitted = [row for row in rows if row[1] >= 20.0]
    terms = [[row[3][layer] for layer in routed] + [sum(row[4].values())] for row in fitted]
    ohm_fit = least_squares(terms, [row[7] for row in fitted])
    farad_fit = least_squares([term + [1.0] for term in terms], [row[5]["signoff"] for row in fitted])
    header = ["layer", "nets", "ohm/um median", "ohm/um fit", "setRC ohm/um",
              "fF/um median", "fF/um fit", "setRC fF/um"]
    table = []
    for index, layer in enumerate(routed):
        ohms = []
        farads = []
        for name, length, main, lengths, vias, capacitance, resistance, total in rows:
            if main != layer or length < 100.0 or lengths[layer] < 0.95 * length:
                continue
            wire = total - sum(count * cut_ohms.get(cut, 0.0) for cut, count in vias.items())
            ohms.append(wire / lengths[layer])
            farads.append(capacitance["signoff"] / length)
        estimate = setrc.get(layer, ("", ""))
        table.append([layer, str(len(ohms)),
                      f"{statistics.median(ohms):.3f}" if ohms else "", f"{ohm_fit[index]:.3f}",
                      f"{estimate[0]:.3f}" if estimate[0] != "" else "",
                      f"{statistics.median(farads):.4f}" if farads else "", f"{farad_fit[index]:.4f}",
                      f"{estimate[1]:.4f}" if estimate[1] != "" else ""])
    shares = [sum(row[3][layer] for row in rows) for layer in routed]
    weighted = [sum(share * fit[index] for index, share in enumerate(shares)) / sum(shares)
                for fit in (ohm_fit, farad_fit)]
    signal = setrc.get("wire (signal)", ("", ""))
    table.append(["by length", "", "", f"{weighted[0]:.3f}", f"{signal[0]:.3f}" if signal[0] != "" else "",
                  "", f"{weighted[1]:.4f}", f"{signal[1]:.4f}" if signal[1] != "" else ""])
    via = setrc.get("Via1", ("", ""))
    table.append(["per via", "", "", f"{ohm_fit[len(routed)]:.2f}", f"{via[0]:.2f}" if via[0] != "" else "",
                  "", f"{farad_fit[len(routed)]:.4f}", ""])
    report.append("Per micron at sign-off's slow corner")
    report.append("")
    report.append(f"Layers with routed signal wire: {', '.join(routed)}. 'by length' weighs each layer's fit by")
    report.append("its share of the routed length, beside set_wire_rc -signal; 'per via' is in ohm and fF per via.")
    report.append("")
    report.extend(rst_table(header, table))
    report.append("")


def least_squares(terms, values):
    size = len(terms[0])
    matrix = [[sum(term[i] * term[j] for term in terms) for j in range(size)] +
              [sum(term[i] * value for term, value in zip(terms, values))] for i in range(size)]
    for column in range(size):
        pivot = max(range(column, size), key=lambda row: abs(matrix[row][column]))
        if abs(matrix[pivot][column]) < 1e-12:
            raise Failure("the per-layer fit is singular")
        matrix[column], matrix[pivot] = matrix[pivot], matrix[column]
        for row in range(size):
            if row != column:
                factor = matrix[row][column] / matrix[column][column]
                matrix[row] = [a - factor * b for a, b in zip(matrix[row], matrix[column])]
    return [matrix[row][size] / matrix[row][row] for row in range(size)]


def read_slacks(path, signoff):
    slacks = {}
    with open(path) as table:
        for number, line in enumerate(table, 1):
            fields = line.rstrip("\n").split("\t")
            if signoff:
                if fields[0] != "slack":
                    continue
                if len(fields) != 7:
                    raise Failure(f"{path}:{number}: unread slack line")
                _, side, role, _, slack, pin, start = fields
            else:
                if len(fields) != 5:
                    raise Failure(f"{path}:{number}: unread slack line")
                side, role, slack, pin, start = fields
            key = (side, plain(pin))
            value = float(slack)
            if key not in slacks or value < slacks[key][0]:
                slacks[key] = (value, role, plain(start))
    if not slacks:
        raise Failure(f"{path}: no slacks")
    return slacks


def compare_paths(out, signoff_slacks, report):
    reference = read_slacks(signoff_slacks, True)
    progress(f"{len(reference)} sign-off endpoints")
    report.append("Endpoints")
    report.append("---------")
    report.append("")
    report.append(f"Flow slack minus sign-off slack at the slow corner, in ps, for the flow's worst {WORST} endpoints")
    report.append("of each side and for every endpoint that both time.")
    report.append("")
    header = ["method", "side", "endpoints", "largest", "median abs", "95% abs", "mean", f"over {LIMIT_PS:.0f}"]
    table = []
    outliers = []
    for method in PATH_METHODS:
        flow = read_slacks(os.path.join(out, f"{method}.slacks.tsv"), False)
        progress(f"{len(flow)} {method} endpoints")
        with open(os.path.join(out, f"{method}.endpoints.tsv"), "w") as listing:
            listing.write("side\trole\tflow_ns\tsignoff_ns\tdifference_ps\tpin\tstartpoint\n")
            for side, label in (("max", "setup"), ("min", "hold")):
                ends = sorted((value, pin) for (kind, pin), value in flow.items() if kind == side)
                worst = ends[:WORST]
                unmatched = [pin for _, pin in worst if (side, pin) not in reference]
                if unmatched:
                    raise Failure(f"{method}: {len(unmatched)} of the worst {label} endpoints are not in "
                                  f"sign-off's list (first {unmatched[0]})")
                for scope, chosen in ((f"worst {WORST}", worst), ("all", ends)):
                    differences = []
                    for (slack, role, start), pin in chosen:
                        if (side, pin) not in reference:
                            continue
                        signoff = reference[(side, pin)][0]
                        difference = (slack - signoff) * 1e3
                        differences.append(difference)
                        if scope != "all":
                            listing.write(f"{side}\t{role}\t{slack:.4f}\t{signoff:.4f}\t{difference:.1f}\t{pin}\t{start}\n")
                            if abs(difference) > LIMIT_PS:
                                outliers.append((method, label, role, pin, start, slack, signoff, difference))
                    absolute = [abs(value) for value in differences]
                    largest = max(differences, key=abs)
                    table.append([method, f"{label}, {scope}", str(len(differences)), f"{largest:+.1f}",
                                  f"{statistics.median(absolute):.1f}", f"{percentile(absolute, 0.95):.1f}",
                                  f"{statistics.mean(differences):+.1f}",
                                  str(sum(value > LIMIT_PS for value in absolute))])
                    if scope == "all":
                        missing = len(chosen) - len(differences)
                        progress(f"{method} {label}: {len(differences)} endpoints matched, {missing} only in the flow")
    report.extend(rst_table(header, table))
    report.append("")

    # Compare the registers that the port delays count from
    chosen = {"signoff": {}}
    with open(signoff_slacks) as listing:
        for line in listing:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "nearest":
                clock, pin = fields[1].split(",", 1)
                chosen["signoff"][clock] = plain(pin)
    for method in PATH_METHODS:
        chosen[method] = {}
        with open(os.path.join(out, f"{method}.references.tsv")) as listing:
            for line in listing:
                clock, pin = line.rstrip("\n").split("\t")
                chosen[method][clock] = plain(pin)
    clocks = sorted(set().union(*[set(pins) for pins in chosen.values()]))
    report.append("Registers that the port delays count from (at_mean_arrival)")
    report.append("")
    rows = [[clock] + [chosen[key].get(clock, "none") for key in ["signoff"] + PATH_METHODS] for clock in clocks]
    report.extend(rst_table(["clock", "sign-off"] + PATH_METHODS, rows))
    report.append("")
    report.append(f"Worst-{WORST} endpoints that differ by more than {LIMIT_PS:.0f} ps")
    report.append("")
    if outliers:
        for method, label, role, pin, start, slack, signoff, difference in outliers:
            report.append(f"  {method} {label} ({role}) {pin} from {start}: flow {slack:.4f} ns, "
                          f"sign-off {signoff:.4f} ns, {difference:+.1f} ps")
    else:
        report.append("  none")
    report.append("")


def main():
    if len(sys.argv) != 5:
        print("usage: rc_correlation.py OUT SIGNOFF_SLOW_SPEF SIGNOFF_STA_TSV SETRC_TCL")
        return 2
    out, signoff_spef, signoff_slacks, setrc_file = sys.argv[1:]
    report = ["RC correlation with sign-off", "============================", ""]
    try:
        needed = ["wires.tsv"] + [name for _, name in METHODS] + \
            [f"{method}.{kind}.tsv" for method in PATH_METHODS for kind in ("slacks", "references")]
        for path in [os.path.join(out, name) for name in needed] + [signoff_spef, signoff_slacks, setrc_file]:
            if not os.path.isfile(path):
                raise Failure(f"{path} is missing")
        compare_nets(out, signoff_spef, read_layer_rc(setrc_file), report)
        compare_paths(out, signoff_slacks, report)
    except (Failure, OSError, ValueError) as error:
        progress(f"FAIL, {error}")
        return 1
    with open(os.path.join(out, "summary.txt"), "w") as summary:
        summary.write("\n".join(report) + "\n")
    print("\n".join(report))
    return 0


if __name__ == "__main__":
    sys.exit(main())
