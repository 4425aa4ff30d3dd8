"""Wire capacitance of each net: placement estimate against extraction.

    python3 compare.py ESTIMATED.spef EXTRACTED.spef

Reads the total capacitance of each *D_NET in both files (the flow's SPEF
carries no pin capacitance), and prints the ratio extracted/estimated by
bands of estimated capacitance, with the median and the capacitance-weighted
ratio of each band.
"""
import re
import sys


def totals(path):
    names = {}
    caps = {}
    in_map = False
    with open(path) as spef:
        for line in spef:
            if line.startswith("*NAME_MAP"):
                in_map = True
                continue
            if in_map:
                f = line.split()
                if len(f) == 2 and f[0][1:].isdigit():
                    names[f[0]] = f[1]
                    continue
                if f:
                    in_map = False
            if line.startswith("*D_NET"):
                f = line.split()
                caps[names.get(f[1], f[1])] = float(f[2])
    if not caps:
        sys.exit(f"{path}: no nets")
    return caps


est = totals(sys.argv[1])
ext = totals(sys.argv[2])
common = [n for n in est if n in ext and est[n] > 0]
print(f"{len(est)} estimated, {len(ext)} extracted, {len(common)} in both")
bands = [(0, 0.005), (0.005, 0.01), (0.01, 0.02), (0.02, 0.05), (0.05, 0.1), (0.1, 0.2), (0.2, 10)]
for lo, hi in bands:
    sel = [n for n in common if lo <= est[n] < hi]
    if not sel:
        continue
    r = sorted(ext[n] / est[n] for n in sel)
    w = sum(ext[n] for n in sel) / sum(est[n] for n in sel)
    print(f"estimate {lo:5.3f}-{hi:5.3f} pF: {len(sel):6d} nets, ratio median {r[len(r)//2]:.2f}, "
          f"p10 {r[len(r)//10]:.2f}, p90 {r[len(r)*9//10]:.2f}, weighted {w:.2f}")
