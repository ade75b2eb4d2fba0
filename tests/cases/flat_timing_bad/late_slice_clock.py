# Slice netlist with delay cells in place of the first three levels of clock buffers after the core_clk port
import re
import sys

DEPTH = 3
source, target = sys.argv[1], sys.argv[2]
text = open(source).read()
# The netlist writer puts a buffer's pins in either order: X then A, or A then X
buffer = re.compile(r"sg13g2_buf_\d+(\s+\S+\s*\((?:\.X\((?P<x1>\S+?)\s*\),\s*\.A\((?P<a1>\S+?)\s*\)"
                    r"|\.A\((?P<a2>\S+?)\s*\),\s*\.X\((?P<x2>\S+?)\s*\))\);)")


def output(match):
    return match.group("x1") or match.group("x2")


def input(match):
    return match.group("a1") or match.group("a2")


nets = {"core_clk"}
count = 0
for level in range(DEPTH):
    found = [match for match in buffer.finditer(text) if input(match) in nets]
    for match in reversed(found):
        text = text[:match.start()] + "sg13g2_dlygate4sd3_1" + match.group(1) + text[match.end():]
    nets = {output(match) for match in found}
    count += len(found)
if count == 0:
    sys.exit(f"{source}: no buffer on core_clk")
open(target, "w").write(text)
print(f"{target}: {count} clock buffers in {DEPTH} levels after core_clk replaced by sg13g2_dlygate4sd3_1")
