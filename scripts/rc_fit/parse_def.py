# DEF routed wire length per net
import sys

LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]
VIAS = ["VIA12", "VIA23", "VIA34", "VIA45", "VIA56", "VIA67", "VIA78", "VIA89"]


def via_layers(name):
    # VIAij joins Mi and Mj
    if name in VIAS:
        return "M" + name[3], "M" + name[4]
    return None


def main(def_path, out_path):
    dbu = None
    in_nets = False
    net = None
    header = False
    anomalies = {"diagonal": 0, "unknown_via": 0, "virtual": 0, "mask_or_other": 0}
    unknown_vias = {}
    out = open(out_path, "w")
    out.write("net\tuse\tpins\t" + "\t".join("L_" + l for l in LAYERS) + "\t" + "\t".join(VIAS) + "\tvia_other\n")

    def flush():
        if net is None:
            return
        lengths = "\t".join("%.4f" % (net["len"][l] / dbu) for l in LAYERS)
        vias = "\t".join(str(net["via"][v]) for v in VIAS)
        out.write("%s\t%s\t%d\t%s\t%s\t%d\n" % (net["name"], net["use"], net["pins"], lengths, vias, net["via_other"]))

    count = 0
    with open(def_path) as f:
        for line in f:
            if not in_nets:
                if dbu is None and line.startswith("UNITS DISTANCE MICRONS"):
                    dbu = float(line.split()[3])
                elif line.startswith("NETS "):
                    in_nets = True
                continue
            if line.startswith("END NETS"):
                break
            tokens = line.split()
            if not tokens:
                continue

            # net header
            if tokens[0] == "-":
                flush()
                count += 1
                if count % 20000 == 0:
                    print("def: %d nets" % count, file=sys.stderr, flush=True)
                net = {"name": tokens[1].replace("\\", ""), "use": "SIGNAL", "pins": 0,
                       "len": dict.fromkeys(LAYERS, 0.0), "via": dict.fromkeys(VIAS, 0), "via_other": 0}
                header = True
                tokens = tokens[2:]
            if header:
                position = 0
                while position < len(tokens) and tokens[position] != "+":
                    if tokens[position] == "(":
                        net["pins"] += 1
                    position += 1
                if position < len(tokens):
                    header = False
                    tokens = tokens[position:]
                else:
                    continue

            # net attributes and paths
            position = 0
            layer = None
            previous = None
            while position < len(tokens):
                token = tokens[position]
                if token == "+":
                    position += 1
                    keyword = tokens[position]
                    if keyword == "USE":
                        net["use"] = tokens[position + 1]
                        position += 2
                        continue
                    if keyword in ("ROUTED", "FIXED", "COVER"):
                        position += 1
                        layer = tokens[position]
                        previous = None
                        position += 1
                        continue
                    position += 1
                    continue
                if token == "NEW":
                    layer = tokens[position + 1]
                    previous = None
                    position += 2
                    continue
                if token == ";":
                    position += 1
                    continue
                if token == "RECT":
                    # patch shape, no length
                    position = tokens.index(")", position) + 1
                    continue
                if token == "VIRTUAL":
                    anomalies["virtual"] += 1
                    end = tokens.index(")", position)
                    group = tokens[position + 2:end]
                    x = previous[0] if group[0] == "*" else int(group[0])
                    y = previous[1] if group[1] == "*" else int(group[1])
                    previous = (x, y)
                    position = end + 1
                    continue
                if token == "(":
                    end = tokens.index(")", position)
                    group = tokens[position + 1:end]
                    x = previous[0] if group[0] == "*" else int(group[0])
                    y = previous[1] if group[1] == "*" else int(group[1])
                    if previous is not None:
                        dx = abs(x - previous[0])
                        dy = abs(y - previous[1])
                        if dx and dy:
                            anomalies["diagonal"] += 1
                        net["len"][layer] += dx + dy
                    previous = (x, y)
                    position = end + 1
                    continue
                if token in ("MASK", "TAPER", "TAPERRULE", "STYLE"):
                    anomalies["mask_or_other"] += 1
                    position += 2 if token != "TAPER" else 1
                    continue
                # via name after a point
                pair = via_layers(token)
                if pair is not None:
                    net["via"][token] += 1
                    layer = pair[1] if layer == pair[0] else pair[0]
                else:
                    anomalies["unknown_via"] += 1
                    unknown_vias[token] = unknown_vias.get(token, 0) + 1
                    net["via_other"] += 1
                position += 1
    flush()
    out.close()
    print("def: %d nets, dbu %g, anomalies %s, unknown via names %s" % (count, dbu, anomalies, dict(list(unknown_vias.items())[:20])),
          file=sys.stderr)


if __name__ == "__main__":
    main(sys.argv[1], sys.argv[2])
