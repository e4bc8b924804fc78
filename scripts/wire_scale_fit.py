"""Wire-scale fit: placement estimate against extraction, net by net.

Usage: wire_scale_fit.py PLACEMENT_SPEF EXTRACTED_SPEF [MIN_FF]

Reads each net's total capacitance and the sum of its resistors from both SPEF files and prints
the ratio of extracted to estimated wire capacitance and resistance over the signal nets whose
estimate is at least MIN_FF (1 fF by default), as a ratio of sums and as quartiles of the per-net
ratios, for all of them and for the long ones. A file without nets, a net line that does not parse
or no net common to both files stops it with an error.
"""
import statistics
import sys


def read_spef(path):
    units = {"C": 1.0, "R": 1.0}
    scale = {"FF": 1.0, "PF": 1e3, "OHM": 1.0, "KOHM": 1e3}
    names = {}
    nets = {}
    net = None
    section = None
    with open(path) as spef:
        for line in spef:
            words = line.split()
            if not words:
                continue
            key = words[0]
            if key == "*C_UNIT":
                units["C"] = float(words[1]) * scale[words[2].upper()]
            elif key == "*R_UNIT":
                units["R"] = float(words[1]) * scale[words[2].upper()]
            elif key == "*NAME_MAP":
                section = "map"
            elif section == "map" and key.startswith("*") and key[1:].isdigit():
                names[key] = words[1]
            elif key == "*D_NET":
                if len(words) != 3:
                    raise SystemExit(f"{path}: cannot parse {line.strip()}")
                name = names.get(words[1], words[1])
                net = nets.setdefault(name, [float(words[2]) * units["C"], 0.0])
                section = None
            elif key == "*RES":
                section = "res"
            elif key in ("*CAP", "*CONN"):
                section = key
            elif key == "*END":
                net = None
                section = None
            elif section == "res" and net is not None:
                if len(words) != 4:
                    raise SystemExit(f"{path}: cannot parse {line.strip()}")
                net[1] += float(words[3]) * units["R"]
    if not nets:
        raise SystemExit(f"{path}: no nets")
    return nets


def summary(label, pairs):
    if not pairs:
        raise SystemExit(f"no nets in the set '{label}'")
    c_est = sum(p[0][0] for p in pairs)
    c_ext = sum(p[1][0] for p in pairs)
    r_pairs = [p for p in pairs if p[0][1] > 0]
    r_est = sum(p[0][1] for p in r_pairs)
    r_ext = sum(p[1][1] for p in r_pairs)
    c_q = statistics.quantiles([p[1][0] / p[0][0] for p in pairs], n=4)
    r_q = statistics.quantiles([p[1][1] / p[0][1] for p in r_pairs], n=4) if len(r_pairs) > 1 else [0, 0, 0]
    print(f"{label}: {len(pairs)} nets; capacitance ratio of sums {c_ext / c_est:.3f}, "
          f"quartiles {c_q[0]:.3f} {c_q[1]:.3f} {c_q[2]:.3f}; resistance ratio of sums "
          f"{(r_ext / r_est) if r_est else 0:.3f}, quartiles {r_q[0]:.3f} {r_q[1]:.3f} {r_q[2]:.3f}")


def main():
    if len(sys.argv) not in (3, 4):
        raise SystemExit(__doc__)
    min_ff = float(sys.argv[3]) if len(sys.argv) == 4 else 1.0
    estimate = read_spef(sys.argv[1])
    extracted = read_spef(sys.argv[2])
    pairs = [(estimate[n], extracted[n]) for n in estimate
             if n in extracted and estimate[n][0] >= min_ff]
    if not pairs:
        raise SystemExit("no net common to both files at or above the estimate bound")
    summary(f"nets of {min_ff:g} fF and more", pairs)
    summary(f"nets of {4 * min_ff:g} fF and more", [p for p in pairs if p[0][0] >= 4 * min_ff])
    summary(f"nets of {16 * min_ff:g} fF and more", [p for p in pairs if p[0][0] >= 16 * min_ff])


main()
