import os
import re
import sys

kit, output = sys.argv[1], sys.argv[2]
bench_models = sys.argv[3:]

sources = [
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
]

# cells that the bench models itself
own = set()
for path in bench_models:
    with open(path) as file:
        own.update(re.findall(r"^module\s+(\w+)", file.read(), re.M))

# The flip-flop outputs get a clock-to-output delay of 20 ps, so that the
# result does not depend on the order in which the simulator settles the
# zero-delay clock tree. A flip-flop clocked a delta cycle after its chain
# neighbour would otherwise take the neighbour's new value.
output_buffer = re.compile(r"^(\s*)buf \((QN?), (int_fwire_IQN?)\);", re.M)
module = re.compile(r"^`timescale[^\n]*\n`celldefine\nmodule (\w+)_ASAP7_75t_R\b.*?^endmodule\n`endcelldefine\n", re.M | re.S)

os.makedirs(output, exist_ok=True)
for suffix in ("L", "SL"):
    written = 0
    with open(os.path.join(output, f"asap7_{suffix}.v"), "w") as out:
        for source in sources:
            with open(os.path.join(kit, source)) as file:
                text = file.read()
            cells = list(module.finditer(text))
            if not cells:
                sys.exit(f"no cell modules found in {source}")
            # primitives and everything else outside the cells, once per file
            rest = module.sub("", text)
            out.write(rest)
            for cell in cells:
                name = f"{cell.group(1)}_ASAP7_75t_{suffix}"
                if name in own:
                    continue
                body = cell.group(0).replace("_ASAP7_75t_R", f"_ASAP7_75t_{suffix}")
                if source.startswith("asap7sc7p5t_SEQ"):
                    body, count = output_buffer.subn(r"\1buf #(0.02) (\2, \3);", body)
                    if count != 1 and not name.startswith("ICG"):
                        sys.exit(f"{name}: {count} output buffers, expected one")
                out.write(body)
                written += 1
    print(f"cell models: {written} cells with suffix _{suffix} in {output}/asap7_{suffix}.v")
