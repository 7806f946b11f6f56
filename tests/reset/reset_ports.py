import re
import sys

level, interface_doc, partitions_doc, output = sys.argv[1:5]

# sizes of cru_pkg
PLACEHOLDERS = {"<p>": 8, "<h>": 2, "<s>": 4}
BANKS_PER_SLICE = 2
BANKS = 8


def tables(path, header):
    with open(path) as file:
        lines = file.read().split("\n")
    found = []
    index = 0
    while index < len(lines) - 2:
        rule = lines[index]
        if re.fullmatch(r"=+( +=+)+", rule) and lines[index + 1].split()[:3] == header and lines[index + 2] == rule:
            starts = [match.start() for match in re.finditer(r"=+", rule)]
            rows = []
            index += 3
            while index < len(lines) and lines[index] != rule:
                line = lines[index]
                if line[:starts[1]].strip():
                    cells = [line[start:end].strip() for start, end in zip(starts, starts[1:] + [None])]
                    rows.append((cells[0], cells[1], cells[2]))
                index += 1
            found.append(rows)
        index += 1
    if not found:
        sys.exit(f"{path}: no table headed {' '.join(header)}")
    return found


def expand(name):
    for mark, count in PLACEHOLDERS.items():
        if mark in name:
            return [name.replace(mark, str(number)) for number in range(count)]
    return [name]


# The bench's ports come from the port tables of the interface documents and
# not from the RTL, so that connecting the design by name compares the two.
top_rows = [row for table in tables(interface_doc, ["Port", "Dir", "Width"]) for row in table]
top_ports = {}
for name, direction, width in top_rows:
    if direction not in ("in", "out") or not width.isdigit():
        sys.exit(f"{interface_doc}: cannot read the row {name} {direction} {width}")
    for port in expand(name):
        top_ports[port] = (direction, int(width))


def partition_rows(title):
    # the port table of one section of the partition interface document
    with open(partitions_doc) as file:
        text = file.read()
    heading = re.search(rf"^{re.escape(title)}\n-+\n", text, re.M)
    if not heading:
        sys.exit(f"{partitions_doc}: no section {title}")
    section = text[heading.end():]
    following = re.search(r"^[^\n]+\n-+\n", section, re.M)
    if following:
        section = section[:following.start()]
    match = re.search(r"^(=+(?: +=+)+)\nPort +Dir +Width[^\n]*\n\1\n(.*?)^\1$", section, re.M | re.S)
    if not match:
        sys.exit(f"{partitions_doc}: no port table in section {title}")
    starts = [found.start() for found in re.finditer(r"=+", match.group(1))]
    rows = []
    for line in match.group(2).split("\n"):
        if line[:starts[1]].strip():
            cells = [line[begin:end].strip() for begin, end in zip(starts, starts[1:] + [None])]
            rows.append((cells[0], cells[1], cells[2]))
    return rows


def lane_width(width, lanes, where):
    # "2x8" is two lanes of 8 bits; a plain number is one bit per lane or the whole port
    match = re.fullmatch(r"(\d+)x(\d+)", width)
    if match:
        if int(match.group(1)) != lanes:
            sys.exit(f"{where}: width {width}, expected {lanes} lanes")
        return int(match.group(1)) * int(match.group(2))
    if width.isdigit():
        return int(width)
    sys.exit(f"{where}: cannot read the width {width}")


def top_group(prefix, mark):
    # the top's rows of one repeated port, renamed to the partition's prefix
    group = {}
    for name, direction, width in top_rows:
        if name.startswith(prefix.replace("_", mark + "_", 1) if mark else prefix):
            rest = name.split("_", 1)[1]
            group[f"{prefix.rstrip('_')}_{rest}"] = (direction, int(width))
    if not group:
        sys.exit(f"{interface_doc}: no ports {prefix}")
    return group


def slice_ports():
    ports = {}
    for name, direction, width in partition_rows("Top to slice (for each bank in the slice)"):
        if name == "axi_*":
            ports.update(top_group("axi_", "<s>"))
        elif "*" in name or direction not in ("in", "out"):
            sys.exit(f"{partitions_doc}: cannot read the slice row {name}")
        else:
            ports[name] = (direction, lane_width(width, BANKS_PER_SLICE, f"slice port {name}"))
    return ports


def order_ports():
    ports = {}
    for name, direction, width in partition_rows("Order to top"):
        names = [part.strip() for part in name.split(",")]
        if name == "chk_*":
            ports.update({port: (way, 8 * bits) for port, (way, bits) in top_group("chk_", "<p>").items()})
        elif name == "free_*":
            ports.update(top_group("free_", ""))
        elif name == "whz_*":
            ports.update({port: (way, 2 * bits) for port, (way, bits) in top_group("whz_", "<h>").items()})
        elif name == "bank_*":
            # the slices' rsp_* outputs for every global bank
            for port, (way, bits) in slice_ports().items():
                if port.startswith("rsp_") and way == "out":
                    ports["bank_" + port[4:]] = ("in", bits // BANKS_PER_SLICE * BANKS)
        elif names == ["scan_in", "scan_out"]:
            ports["scan_in"] = ("in", int(width))
            ports["scan_out"] = ("out", int(width))
        elif direction in ("in", "out") and all(re.fullmatch(r"\w+", part) for part in names):
            for part in names:
                ports[part] = (direction, lane_width(width, BANKS if part.startswith(("grant_", "bank_")) else 8, f"cru_order port {part}")
                               if "x" in width else int(width))
        else:
            sys.exit(f"{partitions_doc}: cannot read the cru_order row {name}")
    return ports


# Inputs that idle does not name stay unknown, so that a payload that leaks
# into control shows. An output whose rule is None is checked in every cycle.
# A valid's name or an expression checks a payload only where it is high,
# lane by lane. "scan" is not checked, because the chain output carries
# flip-flop contents in functional operation.
if level == "cru":
    ports = top_ports
    clocks_and_resets = {"clk", "rst_n", "pclk", "presetn"}
    idle = {
        "scan_en": "'0", "scan_in": "'0",
        "chk<p>_valid": "'0", "free_valid": "'0", "whz<h>_valid": "'0",
        "axi<s>_awready": "'1", "axi<s>_wready": "'1", "axi<s>_arready": "'1",
        "axi<s>_bvalid": "'0", "axi<s>_rvalid": "'0",
        "apb_psel": "'0", "apb_penable": "'0",
    }
    checks = {
        "scan_out": "scan",
        "chk<p>_ready": None, "chk<p>_rsp_valid": None,
        "chk<p>_rsp_id": "chk<p>_rsp_valid", "chk<p>_rsp_revoke": "chk<p>_rsp_valid",
        "free_ready": None, "free_ack_valid": None,
        "free_ack_id": "free_ack_valid", "free_ack_error": "free_ack_valid",
        "whz<h>_ready": None, "whz<h>_grant": None,
        "axi<s>_awvalid": None, "axi<s>_awid": "axi<s>_awvalid", "axi<s>_awaddr": "axi<s>_awvalid",
        "axi<s>_wvalid": None, "axi<s>_wdata": "axi<s>_wvalid", "axi<s>_bready": None,
        "axi<s>_arvalid": None, "axi<s>_arid": "axi<s>_arvalid", "axi<s>_araddr": "axi<s>_arvalid",
        "axi<s>_rready": None,
        "apb_pready": None, "apb_pslverr": None,
        "apb_prdata": "apb_psel && apb_penable && apb_pready",
    }
    pclk_outputs = {"apb_pready", "apb_pslverr", "apb_prdata"}
elif level == "cru_slice":
    ports = slice_ports()
    clocks_and_resets = {"clk", "rst"}
    idle = {
        "slice_index": "2'd1", "scan_en": "'0", "scan_in": "'0",
        "cfg_tag_base": "'0", "init_start": "'0", "req_valid": "'0", "miss_credit": "'0",
        "axi_awready": "'1", "axi_wready": "'1", "axi_arready": "'1",
        "axi_bvalid": "'0", "axi_rvalid": "'0",
    }
    checks = {
        "scan_out": "scan",
        "rsp_ready": None, "rsp_hit_valid": None, "rsp_hit_revoke": "rsp_hit_valid",
        "rsp_credit": None,
        "rsp_miss_valid": None, "rsp_miss_port": "rsp_miss_valid", "rsp_miss_id": "rsp_miss_valid",
        "rsp_miss_epoch": "rsp_miss_valid", "rsp_miss_revoke": "rsp_miss_valid",
        "rsp_done_valid": None, "rsp_done_slot": "rsp_done_valid", "rsp_done_error": "rsp_done_valid",
        "rsp_fill_req": None, "evt_miss": None, "evt_read_error": None, "evt_write_error": None,
        "axi_awvalid": None, "axi_awid": "axi_awvalid", "axi_awaddr": "axi_awvalid",
        "axi_wvalid": None, "axi_wdata": "axi_wvalid", "axi_bready": None,
        "axi_arvalid": None, "axi_arid": "axi_arvalid", "axi_araddr": "axi_arvalid",
        "axi_rready": None,
    }
    pclk_outputs = set()
elif level == "cru_order":
    ports = order_ports()
    clocks_and_resets = {"clk", "rst"}
    idle = {
        "scan_en": "'0", "scan_in": "'0",
        "chk_valid": "'0", "free_valid": "'0", "whz_valid": "'0",
        "cfg_enable": "'0", "cfg_region_base": "'0", "cfg_region_limit": "'0",
        "bank_ready": "'0", "bank_hit_valid": "'0", "bank_credit": "'0", "bank_miss_valid": "'0",
        "bank_done_valid": "'0", "bank_fill_req": "'0",
    }
    sequencer_granted = "|(grant_valid & sequencer_grants)"
    checks = {
        "scan_out": "scan",
        "chk_ready": None, "chk_rsp_valid": None,
        "chk_rsp_id": "chk_rsp_valid", "chk_rsp_revoke": "chk_rsp_valid",
        "free_ready": None, "free_ack_valid": None,
        "free_ack_id": "free_ack_valid", "free_ack_error": "free_ack_valid",
        "whz_ready": None, "whz_grant": None,
        "lane_valid": None, "lane_set": "lane_valid", "lane_tag": "lane_valid",
        "lane_nibble": "lane_valid", "lane_color": "lane_valid", "lane_id": "lane_valid",
        "lane_epoch": "lane_valid",
        "seq_set": sequencer_granted, "seq_tag": sequencer_granted,
        "seq_mask": sequencer_granted, "seq_slot": sequencer_granted,
        "grant_valid": None, "grant_source": "grant_valid",
        "bank_miss_credit": None, "status_idle": None,
        "evt_check": None, "evt_revoke": None, "evt_unchecked": None, "evt_hold": None,
        "evt_free_ack": None,
    }
    pclk_outputs = set()
else:
    sys.exit(f"unknown level {level}")


def expanded(table):
    result = {}
    for name, value in table.items():
        for number, port in enumerate(expand(name)):
            result[port] = value.replace("<p>", str(number)).replace("<h>", str(number)).replace("<s>", str(number)) \
                if isinstance(value, str) else value
    return result


idle = expanded(idle)
checks = expanded(checks)

# every port of the document must be classified, and nothing else
inputs = {name for name, (direction, width) in ports.items() if direction == "in"} - clocks_and_resets
outputs = {name for name, (direction, width) in ports.items() if direction == "out"}
missing = (clocks_and_resets - set(ports)) | (set(idle) - inputs) | (set(checks) - outputs)
if missing:
    sys.exit(f"{level}: classified but not in the documents: {sorted(missing)}")
unclassified = sorted(outputs - set(checks))
if unclassified:
    sys.exit(f"{level}: outputs of the documents with no rule: {unclassified}")

with open(output, "w") as out:
    out.write(f"// generated by tests/reset/reset_ports.py from {interface_doc} and {partitions_doc}\n")
    for name in sorted(set(ports) - clocks_and_resets):
        width = ports[name][1]
        out.write(f"logic [{width - 1}:0] {name};\n" if width > 1 else f"logic {name};\n")
    if level == "cru_order":
        out.write(f"logic [{BANKS - 1}:0] sequencer_grants;\n")
        out.write(f"for (genvar bank = 0; bank < {BANKS}; bank++) begin : g_sequencer_grant\n")
        out.write("  assign sequencer_grants[bank] = grant_source[4*bank +: 4] == 4'd8;\n")
        out.write("end\n")

    out.write("\ntask automatic drive_inputs(bit unknown);\n")
    for name in sorted(inputs):
        if name in idle:
            out.write(f"  {name} = unknown ? 'x : {idle[name]};\n")
        else:
            out.write(f"  {name} = 'x;\n")
    out.write("endtask\n")

    always = 0
    qualified = 0
    for domain, chosen in (("clk", lambda name: name not in pclk_outputs), ("pclk", lambda name: name in pclk_outputs)):
        out.write(f"\nfunction automatic void check_{domain}_outputs();\n")
        for name in sorted(checks):
            rule = checks[name]
            if not chosen(name) or rule == "scan":
                continue
            width = ports[name][1]
            if rule is None:
                out.write(f"  if ($isunknown({name})) report_unknown(\"{name}\");\n")
                always += 1
            elif re.fullmatch(r"\w+", rule) and ports[rule][1] > 1:
                lanes = ports[rule][1]
                if width % lanes:
                    sys.exit(f"{name}: {width} bits do not split into {lanes} lanes of {rule}")
                step = width // lanes
                out.write(f"  for (int lane = 0; lane < {lanes}; lane++)\n")
                out.write(f"    if ({rule}[lane] === 1'b1 && $isunknown({name}[lane*{step} +: {step}])) report_unknown($sformatf(\"{name}[%0d]\", lane));\n")
                qualified += 1
            else:
                out.write(f"  if (({rule}) === 1'b1 && $isunknown({name})) report_unknown(\"{name}\");\n")
                qualified += 1
        out.write("endfunction\n")
    skipped = sorted(name for name, rule in checks.items() if rule == "scan")
    out.write(f"\nlocalparam string LEVEL = \"{level}\";\n")
    out.write(f"localparam string PORT_SUMMARY = \"{always} outputs checked in every cycle, {qualified} payloads under their valid, "
              f"not checked: {', '.join(skipped)}\";\n")
    out.write(f"\n{level} dut (.*);\n")
print(f"reset ports: {level}, {len(inputs)} inputs, {always} outputs checked in every cycle, {qualified} payloads under their valid")
