# Probe p10: capacitance and resistance of each net, estimate against extraction, by bands (R of the estimate is in kOhm, of the extraction in Ohm).
import sys
def totals(path):
    names={}; caps={}; res={}; in_map=False; net=None; sec=None
    for line in open(path):
        if line.startswith("*NAME_MAP"): in_map=True; continue
        if in_map:
            f=line.split()
            if len(f)==2 and f[0][1:].isdigit(): names[f[0]]=f[1]; continue
            if f: in_map=False
        if line.startswith("*D_NET"):
            f=line.split(); net=names.get(f[1],f[1]); caps[net]=float(f[2]); res[net]=0.0; sec=None; continue
        if line.startswith("*RES"): sec="res"; continue
        if line.startswith("*CAP") or line.startswith("*CONN"): sec=None; continue
        if line.startswith("*END"): sec=None; net=None; continue
        if sec=="res" and net:
            f=line.split()
            if len(f)==4: res[net]+=float(f[3])
    return caps,res
ec,er=totals(sys.argv[1]); xc,xr=totals(sys.argv[2])
for lo,hi in [(0.005,0.02),(0.02,0.05),(0.05,0.1),(0.1,10)]:
    sel=[n for n in ec if n in xc and lo<=ec[n]<hi and er[n]>0]
    wc=sum(xc[n] for n in sel)/sum(ec[n] for n in sel)
    wr=sum(xr[n] for n in sel)/sum(er[n] for n in sel)
    rr=sorted(xr[n]/er[n] for n in sel)
    print(f"{lo}-{hi}: {len(sel)} nets, C {wc:.2f}, R weighted {wr:.2f} median {rr[len(rr)//2]:.2f}")
