# SPEF net totals
import sys


def main(spef_path, out_path):
    names = {}
    units = {}
    out = open(out_path, "w")
    out.write("net\tc_total\tc_ground\tc_coupling\tr_sum\tres_count\tconn_pins\tconn_ports\n")
    section = None
    net = None
    count = 0
    with open(spef_path) as f:
        for line in f:
            if line.startswith("*"):
                tokens = line.split()
                keyword = tokens[0]
                if keyword in ("*C_UNIT", "*R_UNIT", "*T_UNIT", "*L_UNIT"):
                    units[keyword] = " ".join(tokens[1:])
                    continue
                if keyword == "*NAME_MAP":
                    section = "map"
                    continue
                if keyword == "*PORTS":
                    section = "ports"
                    continue
                if keyword == "*D_NET":
                    name = tokens[1]
                    name = names.get(name, name).replace("\\", "")
                    net = {"name": name, "total": float(tokens[2]), "ground": 0.0, "coupling": 0.0,
                           "r": 0.0, "res": 0, "pins": 0, "ports": 0}
                    section = None
                    count += 1
                    if count % 20000 == 0:
                        print("spef: %d nets" % count, file=sys.stderr, flush=True)
                    continue
                if keyword == "*CONN":
                    section = "conn"
                    continue
                if keyword == "*CAP":
                    section = "cap"
                    continue
                if keyword == "*RES":
                    section = "res"
                    continue
                if keyword == "*END":
                    out.write("%s\t%.6g\t%.6g\t%.6g\t%.6g\t%d\t%d\t%d\n" % (
                        net["name"], net["total"], net["ground"], net["coupling"], net["r"],
                        net["res"], net["pins"], net["ports"]))
                    net = None
                    section = None
                    continue
                if section == "map":
                    names[keyword] = tokens[1]
                    continue
                if section == "conn":
                    if keyword == "*I":
                        net["pins"] += 1
                    elif keyword == "*P":
                        net["ports"] += 1
                    continue
                continue
            if section == "cap":
                tokens = line.split()
                if len(tokens) == 3:
                    net["ground"] += float(tokens[2])
                elif len(tokens) == 4:
                    net["coupling"] += float(tokens[3])
            elif section == "res":
                tokens = line.split()
                if len(tokens) >= 4:
                    net["r"] += float(tokens[3])
                    net["res"] += 1
    out.close()
    print("spef: %d nets, units %s" % (count, units), file=sys.stderr)


if __name__ == "__main__":
    main(sys.argv[1], sys.argv[2])
