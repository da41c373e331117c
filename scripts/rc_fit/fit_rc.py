# Per-layer RC fit of SPEF against DEF wire length
import argparse
import csv
import re
import sys

import numpy as np

WIRE_LAYERS = ["M2", "M3", "M4", "M5", "M6", "M7"]
VIA_NAMES = ["VIA12", "VIA23", "VIA34", "VIA45", "VIA56", "VIA67"]
VIA_CUTS = ["V1", "V2", "V3", "V4", "V5", "V6"]


def read_set_rc(path):
    layer_r, layer_c, via_r, wire = {}, {}, {}, {}
    for line in open(path):
        tokens = line.split()
        if not tokens or tokens[0].startswith("#"):
            continue
        options = dict(zip(tokens[1::2], tokens[2::2]))
        if tokens[0] == "set_layer_rc" and "-layer" in options:
            layer_r[options["-layer"]] = float(options["-resistance"])
            layer_c[options["-layer"]] = float(options["-capacitance"])
        elif tokens[0] == "set_layer_rc" and "-via" in options:
            via_r[options["-via"]] = float(options["-resistance"])
        elif tokens[0] == "set_wire_rc":
            kind = tokens[1]
            options = dict(zip(tokens[2::2], tokens[3::2]))
            wire[kind] = (float(options["-resistance"]), float(options["-capacitance"]))
    return layer_r, layer_c, via_r, wire


def read_table(path):
    with open(path) as f:
        return {row["net"]: row for row in csv.DictReader(f, delimiter="\t")}


def nnls(matrix, target, iterations=200):
    # Lawson-Hanson active set
    rows, columns = matrix.shape
    passive = np.zeros(columns, dtype=bool)
    solution = np.zeros(columns)
    gradient = matrix.T @ (target - matrix @ solution)
    tolerance = 1e-10 * np.abs(gradient).max()
    for _ in range(iterations):
        if passive.all() or (gradient[~passive] <= tolerance).all():
            break
        candidate = np.where(~passive, gradient, -np.inf).argmax()
        passive[candidate] = True
        while True:
            trial = np.zeros(columns)
            trial[passive] = np.linalg.lstsq(matrix[:, passive], target, rcond=None)[0]
            if (trial[passive] > 0).all():
                solution = trial
                break
            mask = passive & (trial <= 0)
            step = np.min(solution[mask] / (solution[mask] - trial[mask]))
            solution = solution + step * (trial - solution)
            passive &= solution > 1e-15
            solution[~passive] = 0.0
        gradient = matrix.T @ (target - matrix @ solution)
    return solution


def quality(prediction, observed):
    residual = observed - prediction
    r_squared = 1.0 - (residual ** 2).sum() / ((observed - observed.mean()) ** 2).sum()
    relative = np.abs(residual) / observed
    return r_squared, np.median(relative), np.percentile(relative, 90), prediction.sum() / observed.sum()


def fit(matrix, target, weighted, scale=None):
    # relative weighting fits every net alike instead of the long ones
    if scale is None:
        scale = target
    weights = 1.0 / scale if weighted else np.ones_like(target)
    return nnls(matrix * weights[:, None], target * weights)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def-table", required=True)
    parser.add_argument("--spef-table", required=True)
    parser.add_argument("--set-rc", required=True)
    parser.add_argument("--min-length", type=float, default=5.0)
    parser.add_argument("--only-equal", help="keep nets whose R and C equal this other SPEF table")
    parser.add_argument("--use", default="ALL")
    parser.add_argument("--label", default="")
    arguments = parser.parse_args()

    layer_r, layer_c, via_r, wire_rc = read_set_rc(arguments.set_rc)
    def_rows = read_table(arguments.def_table)
    spef_rows = read_table(arguments.spef_table)
    other = read_table(arguments.only_equal) if arguments.only_equal else None

    # join nets
    lengths, vias, pins, cap, res, uses = [], [], [], [], [], []
    dropped = {"no_def": 0, "short": 0, "zero_rc": 0, "other_wires": 0, "changed": 0, "use": 0}
    for name, spef in spef_rows.items():
        geometry = def_rows.get(name)
        if geometry is None:
            dropped["no_def"] += 1
            continue
        if arguments.use != "ALL" and geometry["use"] != arguments.use:
            dropped["use"] += 1
            continue
        if float(geometry["L_M1"]) + float(geometry["L_M8"]) + float(geometry["L_M9"]) > 0:
            dropped["other_wires"] += 1
            continue
        length = [float(geometry["L_" + layer]) for layer in WIRE_LAYERS]
        if sum(length) < arguments.min_length:
            dropped["short"] += 1
            continue
        c_total = float(spef["c_total"]) * 1e3
        r_total = float(spef["r_sum"]) * 1e-3
        if c_total <= 0 or r_total <= 0:
            dropped["zero_rc"] += 1
            continue
        if other is not None:
            reference = other.get(name)
            if reference is None or reference["r_sum"] != spef["r_sum"] or reference["c_total"] != spef["c_total"]:
                dropped["changed"] += 1
                continue
        lengths.append(length)
        vias.append([int(geometry[via]) for via in VIA_NAMES])
        pins.append(int(spef["conn_pins"]) + int(spef["conn_ports"]))
        cap.append(c_total)
        res.append(r_total)
        uses.append(geometry["use"])
    lengths = np.array(lengths)
    vias = np.array(vias, dtype=float)
    pins = np.array(pins, dtype=float)
    cap = np.array(cap)
    res = np.array(res)
    print("== %s" % arguments.label)
    print("spef %s, nets used %d, dropped %s" % (arguments.spef_table, len(cap), dropped))
    print("wire length um: " + "  ".join("%s %.0f" % (layer, lengths[:, i].sum()) for i, layer in enumerate(WIRE_LAYERS)))
    print("vias: " + "  ".join("%s %d" % (cut, vias[:, i].sum()) for i, cut in enumerate(VIA_CUTS)))
    print("totals: C %.1f fF  R %.1f kohm  pins %d" % (cap.sum(), res.sum(), pins.sum()))

    # estimate from setRC
    estimate_c = lengths @ np.array([layer_c[layer] for layer in WIRE_LAYERS])
    estimate_r_wire = lengths @ np.array([layer_r[layer] for layer in WIRE_LAYERS])
    estimate_r_via = vias @ np.array([via_r[cut] for cut in VIA_CUTS])
    print("overall ratio SPEF/setRC: C %.3f  R(wire only) %.3f  R(wire+via) %.3f" % (
        cap.sum() / estimate_c.sum(), res.sum() / estimate_r_wire.sum(), res.sum() / (estimate_r_wire + estimate_r_via).sum()))
    print("per-net setRC quality: C R2 %.3f medrel %.3f p90 %.3f | R(wire+via) R2 %.3f medrel %.3f p90 %.3f" % (
        *quality(estimate_c, cap)[:3], *quality(estimate_r_wire + estimate_r_via, res)[:3]))
    total_length = lengths.sum()
    print("lumped per um: C %.4f fF/um  R %.5f kohm/um (wire R only after setRC vias %.5f)" % (
        cap.sum() / total_length, res.sum() / total_length, (res - estimate_r_via).sum() / total_length))
    for kind, (r_value, c_value) in wire_rc.items():
        print("  set_wire_rc %s: R %.5f C %.4f" % (kind, r_value, c_value))

    # capacitance fits
    print("capacitance fF/um (setRC in brackets)")
    header = "  %-26s" % "model" + "".join("%18s" % layer for layer in WIRE_LAYERS) + "   extra              R2     medrel  p90    sum pred/obs"
    print(header)
    models = {
        "wire": lengths,
        "wire+pin": np.hstack([lengths, pins[:, None]]),
        "wire+pin+via": np.hstack([lengths, pins[:, None], vias]),
    }
    for weighted in (False, True):
        for name, matrix in models.items():
            coefficients = fit(matrix, cap, weighted)
            stats = quality(matrix @ coefficients, cap)
            wire = "".join("%8.4f [%5.3f]" % (coefficients[i], coefficients[i] / layer_c[layer]) for i, layer in enumerate(WIRE_LAYERS))
            extra = " ".join("%.4f" % value for value in coefficients[6:])
            print("  %-26s%s   %-18s %6.3f %6.3f %6.3f %6.3f" % (name + (" rel-wt" if weighted else ""), wire, extra, *stats))
    print("  (bracket = fitted / setRC ratio)")

    # resistance fits
    print("resistance kohm/um (bracket = fitted / setRC ratio)")
    fixed_via = res - estimate_r_via
    for weighted in (False, True):
        tag = " rel-wt" if weighted else ""
        coefficients = fit(lengths, res, weighted)
        stats = quality(lengths @ coefficients, res)
        print("  %-26s%s   %-18s %6.3f %6.3f %6.3f %6.3f" % ("wire" + tag, "".join("%8.5f [%5.3f]" % (coefficients[i], coefficients[i] / layer_r[layer]) for i, layer in enumerate(WIRE_LAYERS)), "", *stats))
        matrix = np.hstack([lengths, vias])
        coefficients = fit(matrix, res, weighted)
        stats = quality(matrix @ coefficients, res)
        extra = " ".join("%.4f" % value for value in coefficients[6:])
        print("  %-26s%s   %-18s %6.3f %6.3f %6.3f %6.3f" % ("wire+via" + tag, "".join("%8.5f [%5.3f]" % (coefficients[i], coefficients[i] / layer_r[layer]) for i, layer in enumerate(WIRE_LAYERS)), extra, *stats))
        keep = fixed_via > 0
        coefficients = fit(lengths[keep], fixed_via[keep], weighted, res[keep])
        stats = quality(lengths @ coefficients + estimate_r_via, res)
        print("  %-26s%s   %-18s %6.3f %6.3f %6.3f %6.3f" % ("wire, setRC vias" + tag, "".join("%8.5f [%5.3f]" % (coefficients[i], coefficients[i] / layer_r[layer]) for i, layer in enumerate(WIRE_LAYERS)), "", *stats))
    print("  via setRC kohm: " + " ".join("%s %.4f" % (cut, via_r[cut]) for cut in VIA_CUTS))

    # single-layer nets give a direct per-um figure
    print("nets with >= 95% of length on one layer: median C/L (fF/um), median (R - setRC vias)/L (kohm/um)")
    share = lengths / lengths.sum(axis=1, keepdims=True)
    for i, layer in enumerate(WIRE_LAYERS):
        mask = share[:, i] >= 0.95
        if mask.sum() < 20:
            print("  %s: %d nets, too few" % (layer, mask.sum()))
            continue
        total = lengths[mask].sum(axis=1)
        print("  %s: %6d nets  C/L %.4f  R/L %.5f  (wire-only sum ratio C %.4f R %.5f)" % (
            layer, mask.sum(), np.median(cap[mask] / total), np.median(fixed_via[mask] / total),
            cap[mask].sum() / total.sum(), fixed_via[mask].sum() / total.sum()))


if __name__ == "__main__":
    sys.exit(main())
