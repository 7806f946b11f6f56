import re
import sys

source, output, register = sys.argv[1], sys.argv[2], sys.argv[3]

with open(source) as file:
    text = file.read()

assignment = re.compile(rf"^[ \t]*{re.escape(register)} <= [^;]+;\n", re.M)
found = []
for branch in re.finditer(r"^([ \t]*)if \(rst\) begin\n(.*?)^\1end\b", text, re.M | re.S):
    for line in assignment.finditer(text, branch.start(2), branch.end(2)):
        found.append(line)
if len(found) != 1:
    sys.exit(f"{source}: {len(found)} reset assignments of {register}, expected one")
line = found[0]
print(f"{source}: reset of {register} removed ({line.group(0).strip()})")
# the register then keeps what it held before reset
text = text[:line.start()] + text[line.end():]

with open(output, "w") as file:
    file.write(text)
