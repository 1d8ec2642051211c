"""RC correlation misses by cause

Reads the records of flow/rc_correlation.tcl (estimate.tsv, extracted.tsv
and routed.def in one rc folder) and sorts every net over 2 fF whose
estimated capacitance misses the extracted one by more than 10% into the
first cause that fits it:

  short     global route shorter than short_um, where pin access and via
            stacks, which the estimate leaves out, carry much of the net
  detour    routed length above detour_ratio times the global route
  layer     more than layer_share of the routed length on other layers than
            the global route gave
  coupling  the route follows the global route, so the difference lies in
            the capacitance per length (neighbours, density)

usage: rc_causes.py RC_DIR OUTPUT TITLE
"""

import re
import sys

SHORT_UM = 5.0
DETOUR_RATIO = 1.25
LAYER_SHARE = 0.30
LIMIT = 0.10
FLOOR_FF = 2.0


def fail(message):
    print(f"rc_causes: FAIL {message}")
    sys.exit(1)


def plain(name):
    return name.replace("\\", "")


def read_estimates(path):
    lengths = {}
    caps = {}
    with open(path) as stream:
        for line in stream:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "lengths":
                layers = {}
                for item in fields[2:]:
                    layer, value = item.split("=")
                    if layer.startswith("M"):
                        layers[layer] = float(value)
                lengths[plain(fields[1])] = layers
            elif fields[0] == "net":
                caps[plain(fields[1])] = float(fields[4])
            elif fields[0] != "endpoint":
                fail(f"unparsed line in {path}: {line.strip()}")
    return lengths, caps


def read_extracted(path):
    caps = {}
    with open(path) as stream:
        for line in stream:
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "net" or len(fields) != 4:
                fail(f"unparsed line in {path}: {line.strip()}")
            caps[plain(fields[1])] = float(fields[3])
    return caps


VIA = re.compile(r"VIA(\d)(\d)")


def path_lengths(tokens, layers):
    """Add the length of one routed path, in DEF units, to layers by name"""
    layer = tokens[0]
    last = None
    index = 1
    while index < len(tokens):
        token = tokens[index]
        if token == "(":
            fields = []
            index += 1
            while tokens[index] != ")":
                fields.append(tokens[index])
                index += 1
            x = last[0] if fields[0] == "*" else int(fields[0])
            y = last[1] if fields[1] == "*" else int(fields[1])
            if last is not None:
                layers[layer] = layers.get(layer, 0) + abs(x - last[0]) + abs(y - last[1])
            last = (x, y)
        elif token == "RECT":
            while tokens[index] != ")":
                index += 1
        else:
            match = VIA.match(token)
            if match:
                low, high = f"M{match.group(1)}", f"M{match.group(2)}"
                layer = high if layer == low else low
        index += 1


def read_routes(path):
    """Routed length per metal layer of every net, in um"""
    routes = {}
    units = None
    in_nets = False
    net = None
    statement = []
    with open(path) as stream:
        for line in stream:
            text = line.strip()
            if text.startswith("UNITS DISTANCE MICRONS"):
                units = float(text.split()[3])
            elif text.startswith("NETS "):
                in_nets = True
            elif text.startswith("END NETS"):
                in_nets = False
            elif in_nets:
                if text.startswith("- "):
                    net = plain(text.split()[1])
                    statement = []
                statement.extend(text.replace("(", " ( ").replace(")", " ) ").split())
                if text.endswith(";") and net is not None:
                    layers = {}
                    if "ROUTED" in statement:
                        wiring = statement[statement.index("ROUTED") + 1:]
                        if wiring and wiring[-1] == ";":
                            wiring = wiring[:-1]
                        path = []
                        for token in wiring + ["NEW"]:
                            if token == "NEW":
                                if path:
                                    path_lengths(path, layers)
                                path = []
                            else:
                                path.append(token)
                    routes[net] = layers
                    net = None
    if units is None or not routes:
        fail(f"no units or no routed nets in {path}")
    return {net: {layer: value / units for layer, value in layers.items()} for net, layers in routes.items()}


def cause(global_route, routed):
    global_total = sum(global_route.values())
    routed_total = sum(routed.values())
    if global_total < SHORT_UM:
        return "short"
    if routed_total > DETOUR_RATIO * global_total:
        return "detour"
    layers = set(global_route) | set(routed)
    moved = sum(abs(routed.get(layer, 0) - global_route.get(layer, 0)) for layer in layers) / 2
    if moved > LAYER_SHARE * routed_total:
        return "layer"
    return "coupling"


def main():
    if len(sys.argv) != 4:
        fail("usage: rc_causes.py RC_DIR OUTPUT TITLE")
    folder, output, title = sys.argv[1:]
    print(f"rc_causes: reading {folder}")
    lengths, estimates = read_estimates(f"{folder}/estimate.tsv")
    extracted = read_extracted(f"{folder}/extracted.tsv")
    routes = read_routes(f"{folder}/routed.def")
    print(f"rc_causes: {len(estimates)} estimates, {len(extracted)} extracted nets, {len(routes)} routed nets")

    classes = {}
    compared = 0
    within = 0
    missing = 0
    for name, estimate in estimates.items():
        if name not in extracted or extracted[name] <= FLOOR_FF:
            continue
        compared += 1
        error = estimate / extracted[name] - 1.0
        if abs(error) <= LIMIT:
            within += 1
            continue
        if name not in routes:
            missing += 1
            kind = "unrouted"
        else:
            kind = cause(lengths.get(name, {}), routes[name])
        classes.setdefault(kind, []).append(error)
    if not compared:
        fail("no net over 2 fF to compare")
    if missing > compared // 100:
        fail(f"{missing} missed nets have no route in routed.def")

    lines = [
        f"# RC correlation misses by cause, {title}, written by flow/rc_causes.py",
        f"# Nets over {FLOOR_FF:g} fF outside {LIMIT:.0%}: short = global route under {SHORT_UM:g} um,"
        f" detour = routed over {DETOUR_RATIO:g} times the global route,"
        f" layer = over {LAYER_SHARE:.0%} of the routed length on other layers, coupling = the rest.",
        f"compared {compared}, within 10% {within} ({100.0 * within / compared:.1f}%)",
        f"{'cause':<10} {'nets':>7} {'share':>7} {'under':>7} {'over':>7} {'mean error':>11}",
    ]
    for kind in ("short", "detour", "layer", "coupling", "unrouted"):
        errors = classes.get(kind, [])
        if not errors:
            continue
        under = sum(1 for error in errors if error < 0)
        lines.append(
            f"{kind:<10} {len(errors):>7} {100.0 * len(errors) / compared:>6.1f}% {under:>7} "
            f"{len(errors) - under:>7} {100.0 * sum(errors) / len(errors):>10.1f}%"
        )
    with open(output, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    for line in lines[2:]:
        print(f"rc_causes: {line}")


if __name__ == "__main__":
    main()
