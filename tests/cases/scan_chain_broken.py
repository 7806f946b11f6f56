import re
import sys

mode, netlist, output = sys.argv[1], sys.argv[2], sys.argv[3]

with open(netlist) as file:
    text = file.read()

flops = list(re.finditer(r"^ SDFHx\d+_ASAP7_75t_S?L (\S+) +\(.*?\.SI\(([^()]*)\)\);", text, re.M | re.S))
if len(flops) < 3:
    sys.exit(f"{netlist}: {len(flops)} scan flip-flops, too few to break a chain")

if mode == "cut":
    # the middle scan flip-flop in file order loses its scan input
    flop = flops[len(flops) // 2]
    first, last = flop.span(2)
    print(f"scan input of {flop.group(1)} (net {flop.group(2)}) left open")
    text = text[:first] + text[last:]
elif mode == "swap":
    # the flip-flops at one third and two thirds exchange their scan inputs
    early, late = flops[len(flops) // 3], flops[2 * len(flops) // 3]
    if early.group(2) == late.group(2):
        sys.exit("both flip-flops have the same scan input net")
    print(f"scan inputs of {early.group(1)} ({early.group(2)}) and {late.group(1)} ({late.group(2)}) exchanged")
    (early_first, early_last), (late_first, late_last) = early.span(2), late.span(2)
    text = text[:early_first] + late.group(2) + text[early_last:late_first] + early.group(2) + text[late_last:]
else:
    sys.exit(f"unknown case {mode}")

with open(output, "w") as file:
    file.write(text)
