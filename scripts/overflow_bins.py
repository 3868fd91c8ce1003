#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# overflow_bins.py  Global-route overflow by 20 um bin, from a congestion report
# ----------------------------------------------------------------------------
#
# usage: python3 scripts/overflow_bins.py REPORT
# REPORT is the file that global_route -congestion_report_file writes. Prints
# the overflow by direction, then a map of 20 um bins, north at the top.
import re,sys,collections
f=sys.argv[1]
b=collections.Counter(); t=collections.Counter()
cur=None
for line in open(f):
    if line.startswith('violation type'): cur=line.split(':')[1].strip().split()[0]
    m=re.search(r'overflow:(\d+)',line)
    if m: ov=int(m.group(1))
    m=re.search(r'bbox = \(([\d.]+), ([\d.]+)\)',line)
    if m:
        x=float(m.group(1)); y=float(m.group(2))
        b[(int(x//20),int(y//20))]+=ov; t[cur]+=ov
print(dict(t))
for y in range(6,-1,-1):
    print("y%3d "%(y*20)+"".join("%6d"%b[(x,y)] for x in range(15)))
