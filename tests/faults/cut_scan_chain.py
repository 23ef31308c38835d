#!/usr/bin/env python3
# deliberate test bug: ties the scan input of chain 3's middle flop low in the routed netlist
import re
import sys

results = "build/spinebill_rast/results/asap7/spinebill_rast/base"
netlist = sys.argv[1] if len(sys.argv) > 1 else f"{results}/6_final.v"
chains = sys.argv[2] if len(sys.argv) > 2 else f"{results}/scan_chains.txt"

# Pick the middle flop of chain 3
members = [line.split()[2] for line in open(chains) if line.split()[0] == "3"]
victim = members[len(members) // 2].replace("\\", "")
print(f"cut_scan_chain: tying SI of {victim} low in {netlist}")

# Rewrite its SI connection
text = open(netlist).read()
start = None
for match in re.finditer(r"^\s*SDF\w+\s+\\?(\S+)\s*\(", text, re.M):
    if match.group(1).replace("\\", "") == victim:
        start = match.end()
        break
if start is None:
    sys.exit(f"cut_scan_chain: {victim} not found")
end = text.index(");", start)
cell, count = re.subn(r"\.SI\([^)]*\)", ".SI(1'b0)", text[start:end])
if count != 1:
    sys.exit(f"cut_scan_chain: {victim} has {count} SI connections")
open(netlist, "w").write(text[:start] + cell + text[end:])
