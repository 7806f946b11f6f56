#!/usr/bin/env python3
import pathlib
import shutil
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
RTL = ROOT / "rtl"
HERE = pathlib.Path(__file__).resolve().parent

# every instance of the module changes, where the mutant changes one
SIMULATION_COPIES = {
    "order_94": ("cru_order.sv",
                 "        lane_count[p] <= lane_count[p] + LANE_COUNT_BITS'(chk_valid[p] && chk_ready[p])",
                 "        if (p != 7) lane_count[p] <= lane_count[p] + LANE_COUNT_BITS'(chk_valid[p] && chk_ready[p])"),
    "slice_20": ("cru_miss_buffer.sv",
                 "          waiter_earlier[waiter][other] = !waiter_before[waiter][other];",
                 "          waiter_earlier[waiter][other] = (waiter == 5 && other == 12) ? 1'b0 : !waiter_before[waiter][other];"),
}

# The clock gates of an entry's registers become enables, in the original and
# the mutant alike, because the proofs run on one clock.
GATE_EDITS = {
    "cru_free_queue.sv": [(
        """    cru_clock_gate u_gate (
      .clk(clk),
      .enable(alloc[i]),
      .test_enable(scan_en),
      .gated_clk(entry_clk[i])
    );

    always_ff @(posedge entry_clk[i]) begin
      start_q <= clip_start;
      end_q <= clip_end;
      id_q <= clip_id;
    end""",
        """    always_ff @(posedge clk) begin
      if (alloc[i] || scan_en) begin
        start_q <= clip_start;
        end_q <= clip_end;
        id_q <= clip_id;
      end
    end""")],
    "cru_miss_buffer.sv": [(
        """    cru_clock_gate u_gate (
      .clk(clk),
      .enable(take_forward || take_read || take_bump),
      .test_enable(scan_en),
      .gated_clk(gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      if (take_forward) begin""",
        """    always_ff @(posedge clk) begin
      if (!(take_forward || take_read || take_bump || scan_en)) begin
      end else if (take_forward) begin""")],
}

# proof name: (module file, edit of the mutant)
PROOF_MUTANTS = {
    "order_97": ("cru_bank_arbiter.sv",
                 "        rmw_history[b] <= '0;",
                 "        rmw_history[b] <= (b == 3) ? {rmw_history[b][1:0], fill_take[b] || bump_take[b]} : '0;"),
    "order_96": ("cru_bump_sequencer.sv",
                 """    if (offer_granted) begin
      seq_set <= offer_line[SET_BITS-1:0];
      seq_tag <= offer_line[SET_BITS +: TAG_BITS];""",
                 """    seq_tag <= offer_line[SET_BITS +: TAG_BITS];
    if (offer_granted) begin
      seq_set <= offer_line[SET_BITS-1:0];"""),
    "order_15": ("cru_response_collect.sv",
                 "        stage_sent[s] <= '0;",
                 "        stage_sent[s] <= (s == 3) ? PORTS'(4) : '0;"),
    "order_107": ("cru_free_queue.sv",
                  "      if (order_push && order_place == COUNT_BITS'(k)) begin",
                  "      if ((k == 18 ? 1'b1 : order_push) && order_place == COUNT_BITS'(k)) begin"),
    "order_29": ("cru_free_queue.sv",
                 "        order_slot[k] <= order_slot[k+1];",
                 "        order_slot[k] <= (k == `ORDER_29_PLACE) ? (order_slot[k+1] ^ INDEX_BITS'(4)) : order_slot[k+1];"),
    "slice_107": ("cru_miss_buffer.sv",
                  """      if (resolve_valid && !resolve_bump) begin
        rsp_miss_port <= resolve_port;
        rsp_miss_id <= resolve_id;
        rsp_miss_epoch <= resolve_epoch;""",
                  """      if (resolve_valid) begin
        rsp_miss_epoch <= resolve_epoch;
      end
      if (resolve_valid && !resolve_bump) begin
        rsp_miss_port <= resolve_port;
        rsp_miss_id <= resolve_id;"""),
    "order_17": ("cru_round_robin.sv",
                 "        priority_mask <= after_grant;",
                 "        priority_mask <= any_mask;"),
}

PROOF_MODULES = ["cru_pkg.sv", "cru_round_robin.sv", "cru_bank_arbiter.sv", "cru_bump_sequencer.sv",
                 "cru_free_queue.sv", "cru_crossbar.sv", "cru_response_collect.sv", "cru_miss_buffer.sv",
                 "cru_version_bump.sv"]


def replace_once(text, old, new, where):
    if text.count(old) != 1:
        sys.exit(f"copies: the text to change occurs {text.count(old)} times in {where}")
    return text.replace(old, new)


def without_assertions(text):
    kept = []
    inside = False
    for line in text.splitlines(keepends=True):
        if "assert property" in line:
            inside = True
        if inside:
            inside = not line.rstrip().endswith(");")
            continue
        kept.append(line)
    return "".join(kept)


def module_text(name):
    text = without_assertions((RTL / name).read_text())
    for old, new in GATE_EDITS.get(name, []):
        text = replace_once(text, old, new, name)
    return text


def main():
    out = pathlib.Path(sys.argv[1])

    # whole copies for the bench

    for copy, (name, old, new) in SIMULATION_COPIES.items():
        folder = out / copy
        if folder.exists():
            shutil.rmtree(folder)
        shutil.copytree(RTL, folder)
        target = folder / name
        target.write_text(replace_once(target.read_text(), old, new, name))

    # single modules for the proofs, the mutant renamed NAME_mutant
    proofs = out / "proofs"
    proofs.mkdir(parents=True, exist_ok=True)
    for name in PROOF_MODULES:
        (proofs / name).write_text(module_text(name))
    for copy, (name, old, new) in PROOF_MUTANTS.items():
        module = name[:-3]
        text = replace_once(module_text(name), f"module {module}", f"module {module}_mutant", name)
        if copy == "order_17":
            text = replace_once(text, "  input  logic             advance,",
                                "  input  logic             advance,\n  input  logic [WIDTH-1:0] any_mask,", name)
        if copy == "order_29":
            text = "`ifndef ORDER_29_PLACE\n`define ORDER_29_PLACE 21\n`endif\n" + text
        (proofs / f"{copy}.sv").write_text(replace_once(text, old, new, name))
    for harness in list(HERE.glob("*.sby")) + list(HERE.glob("*.sv")):
        shutil.copy(harness, proofs / harness.name)


if __name__ == "__main__":
    main()
