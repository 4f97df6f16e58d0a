#!/usr/bin/env python3
import argparse
import pathlib
import sys

SLICE = "rtl/slice/"
STITCH = "rtl/stitch/"
TOP = "rtl/top/"
GATES = ["rtl/common/ofi_icg.sv", "tb/cells/ICGx2_ASAP7_75t_R.v"]
SWEEP = GATES + [SLICE + "ofi_merge.sv", SLICE + "ofi_merge_bound.sv"]
FIT = GATES + [SLICE + name for name in ("ofi_fit.sv", "ofi_fit_queue.sv", "ofi_fit_solve.sv", "ofi_fit_sums.sv",
                                         "ofi_div_flow.sv")]
SLICE_UNIT = GATES + ["rtl/common/ofi_ram_256x128.sv", "rtl/common/ofi_ram_256x32.sv",
                      "rtl/common/ofi_ram_256x34.sv"] + [
    SLICE + name for name in ("ofi_div_flow.sv", "ofi_drain.sv", "ofi_fit.sv", "ofi_fit_queue.sv", "ofi_fit_solve.sv",
                              "ofi_fit_sums.sv", "ofi_lanes.sv", "ofi_load.sv", "ofi_merge.sv", "ofi_merge_bound.sv",
                              "ofi_seed_intake.sv", "ofi_slice.sv", "ofi_sweep.sv")]
STITCH_UNIT = GATES + ["rtl/common/ofi_ram_128x64.sv", "rtl/common/ofi_ram_256x128.sv"] + [
    STITCH + name for name in ("ofi_stitch_blend.sv", "ofi_stitch_input.sv", "ofi_stitch_mix.sv",
                               "ofi_stitch_overlap.sv", "ofi_stitch_pack.sv", "ofi_stitch_rows.sv",
                               "ofi_stitch_upsample.sv", "ofi_stitch.sv")]


def unit(files, frozen):
    return [name for name in files if name != frozen]


# each edit: the unit's top, the frozen file, the unit's other files, the frozen text, the mutated text and
# the limits that the specification puts on the unit's inputs
EDITS = {
    "cand_valid set out of reset": (
        "ofi_sweep", SLICE + "ofi_sweep.sv", SWEEP,
        "      pre_valid <= 1'b0;\n      cand_valid <= 1'b0;\n      loop_valid <= 1'b0;\n    end else if (start) begin",
        "      pre_valid <= 1'b0;\n      cand_valid <= 1'b1;\n      loop_valid <= 1'b0;\n    end else if (start) begin",
        None,
    ),
    "cand_valid loaded inverted": (
        "ofi_sweep", SLICE + "ofi_sweep.sv", SWEEP,
        "      pre_valid <= 1'b0;\n      cand_valid <= 1'b0;\n      loop_valid <= 1'b0;\n    end else if (start) begin\n"
        "      fetch_valid <= 1'b0;\n      pre_valid <= 1'b0;\n      cand_valid <= 1'b0;\n      loop_valid <= 1'b0;\n"
        "    end else if (slot_end) begin\n      fetch_valid <= read_valid;\n      pre_valid <= fetch_valid;\n"
        "      cand_valid <= pre_valid;\n      loop_valid <= cand_valid;\n    end\n  end\n",
        "      pre_valid <= 1'b0;\n      loop_valid <= 1'b0;\n    end else if (start) begin\n"
        "      fetch_valid <= 1'b0;\n      pre_valid <= 1'b0;\n      loop_valid <= 1'b0;\n"
        "    end else if (slot_end) begin\n      fetch_valid <= read_valid;\n      pre_valid <= fetch_valid;\n"
        "      loop_valid <= cand_valid;\n    end\n  end\n\n"
        "  always_ff @(posedge clk) cand_valid <= !(rst_n && !start && (slot_end ? pre_valid : cand_valid));\n",
        None,
    ),
    "cand_edge bit 2 inverted": (
        "ofi_sweep", SLICE + "ofi_sweep.sv", SWEEP,
        "      cand_edge <= pre_edge;\n      cand_list <= pre_merged;\n    end\n  end\n",
        "      cand_list <= pre_merged;\n    end\n  end\n\n  logic [7:0] cand_edge_stored;\n"
        "  assign cand_edge = cand_edge_stored ^ 8'h04;\n"
        "  always_ff @(posedge cand_clk) cand_edge_stored <= (slot_end && pre_valid) ? pre_edge : cand_edge;\n",
        None,
    ),
    "pre_up bit 110 inverted": (
        "ofi_sweep", SLICE + "ofi_sweep.sv", SWEEP,
        "      pre_up <= fetch_up;\n      pre_own <= fetch_own;\n      pre_bound <= fetch_bound;\n"
        "      pre_limit <= fetch_limit;\n    end\n  end\n",
        "      pre_own <= fetch_own;\n      pre_bound <= fetch_bound;\n      pre_limit <= fetch_limit;\n"
        "    end\n  end\n\n  logic [127:0] pre_up_stored;\n"
        "  assign pre_up = pre_up_stored ^ (128'd1 << 110);\n"
        "  always_ff @(posedge pre_clk) pre_up_stored <= (slot_end && fetch_valid) ? fetch_up : pre_up;\n",
        None,
    ),
    "divider case in every cycle": (
        "ofi_div_flow", SLICE + "ofi_div_flow.sv", GATES,
        "    if (phase == 3'd2) begin\n      zero <= zero_next;",
        "    if (1'b1) begin\n      zero <= zero_next;",
        "divider pushes",
    ),
    "divider case in every cycle, in the lanes": (
        "ofi_lanes", SLICE + "ofi_div_flow.sv", unit(FIT, SLICE + "ofi_div_flow.sv") + [SLICE + "ofi_lanes.sv"],
        "    if (phase == 3'd2) begin\n      zero <= zero_next;",
        "    if (1'b1) begin\n      zero <= zero_next;",
        "divider in the lanes",
    ),
    "write_valid loaded inverted": (
        "ofi_slice", SLICE + "ofi_sweep.sv", unit(SLICE_UNIT, SLICE + "ofi_sweep.sv"),
        "    end else if (slot_end) begin\n      write_valid <= loop_valid;\n    end\n",
        "    end else begin\n      write_valid <= !(slot_end ? loop_valid : write_valid);\n    end\n",
        None,
    ),
    "head_stale without its compare": (
        "ofi_seed_intake", SLICE + "ofi_seed_intake.sv", GATES,
        "assign head_stale = head_valid && {1'b0, head_node} < node;",
        "assign head_stale = head_valid && 1'b1;",
        None,
    ),
    "frame done on the last beat but one": (
        "ofi_stitch_upsample", STITCH + "ofi_stitch_upsample.sv", GATES,
        "beat_final <= odd & (beat == last_beat)",
        "beat_final <= odd & (beat == {last_beat[3:1], 1'b0})",
        None,
    ),
    # the old mutant's condition is now the gate's enable, so the address moves to the free clock
    "left_addr loaded without a write": (
        "ofi_stitch", STITCH + "ofi_stitch_overlap.sv", unit(STITCH_UNIT, STITCH + "ofi_stitch_overlap.sv"),
        "    left_we <= !left_read;\n    if (left_read) begin\n      left_addr <= {~left_half, node_y, node_x[0]};\n"
        "    end else begin\n      left_addr <= {left_half, node_y, node_x[1]};\n    end\n  end\n",
        "    left_we <= !left_read;\n  end\n\n  always_ff @(posedge clk) begin\n    if (left_read) begin\n"
        "      left_addr <= {~left_half, node_y, node_x[0]};\n    end else if (!left_write) begin\n"
        "      left_addr <= {left_half, node_y, node_x[1]};\n    end\n  end\n",
        "tile",
    ),
    "top_pending without its reset": (
        "ofi_stitch", STITCH + "ofi_stitch_overlap.sv", unit(STITCH_UNIT, STITCH + "ofi_stitch_overlap.sv"),
        "      top_pending <= 1'b0;\n      top_capture <= 1'b0;\n    end else begin\n"
        "      for (int bank = 0; bank < 4; bank++) begin\n"
        "        top_ce[bank] <= (top_read & (node_y[1:0] == 2'(bank))) | (top_write & (blend_y[1:0] == 2'(bank)));\n"
        "      end\n      top_pending <= top_read;\n",
        "      top_capture <= 1'b0;\n    end else begin\n"
        "      for (int bank = 0; bank < 4; bank++) begin\n"
        "        top_ce[bank] <= (top_read & (node_y[1:0] == 2'(bank))) | (top_write & (blend_y[1:0] == 2'(bank)));\n"
        "      end\n    end\n    top_pending <= top_read;\n    if (rst_n) begin\n",
        "tile, long reset",
    ),
    "top_capture stuck at 1 at the capture gates": (
        "ofi_stitch", STITCH + "ofi_stitch_overlap.sv", unit(STITCH_UNIT, STITCH + "ofi_stitch_overlap.sv"),
        "      .en      (top_capture && top_capture_slot == 1'(slot)),",
        "      .en      (1'b1 && top_capture_slot == 1'(slot)),",
        "tile",
    ),
    "node_y counted on at a tile's last node": (
        "ofi_stitch_input", STITCH + "ofi_stitch_input.sv", GATES,
        "      node_y <= 5'd0;\n    end else if (node_last) begin\n      node_y <= 5'd0;",
        "      node_y <= 5'd0;\n    end else if (1'b0) begin\n      node_y <= 5'd0;",
        "input of 1,024-node tiles",
    ),
    "address bit 6 of bottom overlap bank 1 stuck at 0": (
        "ofi_stitch", STITCH + "ofi_stitch_overlap.sv", unit(STITCH_UNIT, STITCH + "ofi_stitch_overlap.sv"),
        "    assign top_addr[bank] = addr_q;",
        "    assign top_addr[bank] = bank == 1 ? {addr_q[7], 1'b0, addr_q[5:0]} : addr_q;",
        "tile",
    ),
    "seed intake active without its reset": (
        "ofi_seed_intake", SLICE + "ofi_seed_intake.sv", GATES,
        "    if (!rst_n) begin\n      active <= 1'b0;\n      list_valid <= 1'b0;\n    end else if (start) begin\n"
        "      active <= 1'b1;\n      list_valid <= 1'b0;\n    end else begin\n      if (list_take) begin\n"
        "        list_valid <= 1'b0;\n      end\n      if (move) begin\n        list_valid <= 1'b1;\n"
        "        if (node == 11'd1023) begin\n          active <= 1'b0;\n        end\n      end\n    end\n",
        "    if (start) begin\n      active <= 1'b1;\n    end else if (move && node == 11'd1023) begin\n"
        "      active <= 1'b0;\n    end\n    if (!rst_n) begin\n      list_valid <= 1'b0;\n"
        "    end else if (start) begin\n      list_valid <= 1'b0;\n    end else if (move) begin\n"
        "      list_valid <= 1'b1;\n    end else if (list_take) begin\n      list_valid <= 1'b0;\n    end\n",
        "first start",
    ),
    "row place taken from every node but the first": (
        "ofi_stitch", STITCH + "ofi_stitch_rows.sv", unit(STITCH_UNIT, STITCH + "ofi_stitch_rows.sv"),
        "  always_ff @(posedge slot_clk[0]) begin\n    current_y <= final_y;\n    current_place <= final_place;\n  end\n",
        "  always_ff @(posedge clk) begin\n    if (final_take && final_x != 5'd0) begin\n"
        "      current_y <= final_y;\n      current_place <= final_place;\n    end\n  end\n",
        "tile",
    ),
    "tile_y0 out of reset at 32": (
        "ofi_dispatch", TOP + "ofi_dispatch.sv", [],
        "      tile_x0 <= 10'd0;\n      tile_y0 <= 10'd0;\n      tile_index <= 10'd0;\n    end else begin",
        "      tile_x0 <= 10'd0;\n      tile_y0 <= 10'd32;\n      tile_index <= 10'd0;\n    end else begin",
        "streams",
    ),
    "seed queue entry 3 written without a pop": (
        "ofi_seed_intake", SLICE + "ofi_seed_intake.sv", GATES,
        "  always_ff @(posedge clk) begin\n    for (int k = 0; k < DEPTH; k++) begin\n      if (pop) begin",
        "  always_ff @(posedge clk) begin\n    if (!pop && push && queue_count == 3'd4) begin\n"
        "      queue_node[3] <= inflight_bypass ? bypass_node : seed_rdata[9:0];\n    end\n"
        "    for (int k = 0; k < DEPTH; k++) begin\n      if (pop) begin",
        None,
    ),
    "seed_sent_slice loaded but on a tile's first seed": (
        "ofi_dispatch", TOP + "ofi_dispatch.sv", [],
        "    if (seed_take && seed_first) begin\n      seed_sent_slice <= seed_slice;",
        "    if (!(seed_take && seed_first)) begin\n      seed_sent_slice <= seed_slice;",
        "streams",
    ),
    # ~rst_n inverted in one instance: the gate opens in every cycle out of reset and follows its enable in reset
    "result gate of queue entry 3 open out of reset": (
        "ofi_lanes", SLICE + "ofi_fit_queue.sv", unit(FIT, SLICE + "ofi_fit_queue.sv") + [SLICE + "ofi_lanes.sv"],
        "    ofi_icg u_gate_result (\n      .clk     (clk),\n      .rst_n   (rst_n),",
        "    ofi_icg u_gate_result (\n      .clk     (clk),\n      .rst_n   (i == 3 ? ~rst_n : rst_n),",
        "fourth sweep",
    ),
}

# the survivors of run F2's draw (release 1.0, run M1) and of release 1.2's draw (run R2, run M2)
DRAWS = {
    "F2": {
        ("ofi_slice", 23): "cand_valid set out of reset",
        ("ofi_slice", 27): "cand_edge bit 2 inverted",
        ("ofi_slice", 28): "pre_up bit 110 inverted",
        ("ofi_slice", 94): "divider case in every cycle",
        ("ofi_slice", 105): "write_valid loaded inverted",
        ("ofi_slice", 109): "head_stale without its compare",
        ("ofi_stitch", 30): "frame done on the last beat but one",
        ("ofi_stitch", 92): "left_addr loaded without a write",
        ("ofi_stitch", 95): "top_pending without its reset",
        ("ofi_top", 7): "seed intake active without its reset",
        ("ofi_top", 93): "row place taken from every node but the first",
        ("ofi_top", 94): "tile_y0 out of reset at 32",
        ("ofi_top", 100): "seed queue entry 3 written without a pop",
        ("ofi_top", 105): "seed_sent_slice loaded but on a tile's first seed",
    },
    "R2": {
        ("ofi_slice", 24): "cand_valid loaded inverted",
        ("ofi_slice", 94): "divider case in every cycle, in the lanes",
        ("ofi_slice", 107): "write_valid loaded inverted",
        ("ofi_stitch", 30): "frame done on the last beat but one",
        ("ofi_stitch", 92): "top_pending without its reset",
        ("ofi_stitch", 104): "node_y counted on at a tile's last node",
        ("ofi_stitch", 105): "top_capture stuck at 1 at the capture gates",
        ("ofi_top", 2): "address bit 6 of bottom overlap bank 1 stuck at 0",
        ("ofi_top", 8): "seed intake active without its reset",
        ("ofi_top", 21): "result gate of queue entry 3 open out of reset",
        ("ofi_top", 95): "tile_y0 out of reset at 32",
        ("ofi_top", 99): "seed queue entry 3 written without a pop",
        ("ofi_top", 103): "seed_sent_slice loaded but on a tile's first seed",
    },
}

LONG_RESET = ("  reg reset_last = 1'b0;\n  always @(posedge clk) reset_last <= reset_request;\n"
              "  wire reset_n = step == 2'd2 && !reset_request && !reset_last;")

ENVIRONMENTS = {
    # sx_tile is held from a tile's first node to its last
    "tile": {
        "inputs": ["input [22:0] new_sx_tile"],
        "driven": {"sx_tile": "tile_now"},
        "logic": [
            "reg tile_open = 1'b0;",
            "reg [22:0] tile_held = 23'd0;",
            "wire [22:0] tile_now = tile_open ? tile_held : new_sx_tile;",
            "always @(posedge clk) begin",
            "  if (!reset_n) tile_open <= 1'b0;",
            "  else if (free_sx_valid && gold_sx_ready) tile_open <= !free_sx_last;",
            "  if (free_sx_valid && gold_sx_ready) tile_held <= tile_now;",
            "end",
        ],
    },
    # both input streams keep a beat until it is taken (AXI4-Stream); a reset frees them
    "streams": {
        "inputs": ["input new_edge_valid", "input [127:0] new_edge_data", "input new_edge_last",
                   "input [4:0] new_edge_user", "input new_seed_valid", "input [63:0] new_seed_data",
                   "input new_seed_last", "input new_seed_user"],
        "driven": {"s_edge_tvalid": "edge_valid", "s_edge_tdata": "edge_data", "s_edge_tlast": "edge_last",
                   "s_edge_tuser": "edge_user", "s_seed_tvalid": "seed_valid", "s_seed_tdata": "seed_data",
                   "s_seed_tlast": "seed_last", "s_seed_tuser": "seed_user"},
        "logic": [
            "reg edge_valid = 1'b0;",
            "reg [127:0] edge_data = 128'd0;",
            "reg edge_last = 1'b0;",
            "reg [4:0] edge_user = 5'd0;",
            "reg seed_valid = 1'b0;",
            "reg [63:0] seed_data = 64'd0;",
            "reg seed_last = 1'b0;",
            "reg seed_user = 1'b0;",
            "always @(posedge clk) begin",
            "  if (!edge_valid || gold_s_edge_tready || !reset_n)",
            "    {edge_valid, edge_data, edge_last, edge_user} <= {new_edge_valid, new_edge_data, new_edge_last, new_edge_user};",
            "  if (!seed_valid || gold_s_seed_tready || !reset_n)",
            "    {seed_valid, seed_data, seed_last, seed_user} <= {new_seed_valid, new_seed_data, new_seed_last, new_seed_user};",
            "end",
        ],
    },
    # the fit's phase counts from reset, and the fit pushes the divider's results only at phase 3 and not
    # before five slots have passed since reset, so after a load at phase 3
    "divider pushes": {
        "driven": {"phase": "phase_count"},
        "logic": [
            "reg [2:0] phase_count = 3'd0;",
            "reg loaded = 1'b0;",
            "always @(posedge clk) begin",
            "  phase_count <= reset_n ? phase_count + 3'd1 : 3'd0;",
            "  if (!reset_n) loaded <= 1'b0;",
            "  else if (phase_count == 3'd3) loaded <= 1'b1;",
            "end",
        ],
        "compare_when": "phase_count == 3'd3 && loaded",
    },
    # the fourth sweep leaves the banks to the fit in the first two cycles of every slot of four
    "fourth sweep": {
        "inputs": ["input new_banks_free"],
        "driven": {"banks_free": "banks_free_now"},
        "logic": [
            "reg [1:0] busy_cycles = 2'd0;",
            "wire banks_free_now = new_banks_free || busy_cycles == 2'd3;",
            "always @(posedge clk) busy_cycles <= banks_free_now ? 2'd0 : busy_cycles + 2'd1;",
        ],
    },
}

# The divider's case flags agree at phase 3, and the registers that they load agree once the fit has passed
# phase 3 since reset. A queue entry agrees once a push has written it out of reset, since in reset its gate is
# open and it loads the divider's output. The sums and the solver are the same in both designs and take no input
# from the divider or the queue, so they are cut out and their outputs are inputs that both designs share.
ENVIRONMENTS["divider in the lanes"] = {
    "cut": ["ofi_fit_sums", "ofi_fit_solve"],
    "expose": dict({"phase": "*u_fit.phase", "slot_valid": "*u_fit.slot_valid", "push": "*u_queue.push",
                    "push_at": "*u_queue.push_at", "pop_at": "*u_queue.pop_at", "count": "*u_queue.count"},
                   **{name: f"*u_divide.{name}" for name in ("zero", "fallback", "divisor", "state_u", "state_v",
                                                            "neg_u", "neg_v", "flow_zero", "flow_fallback")},
                   **{f"result{entry}": f"*u_queue.g_entry?{entry}?.result_q" for entry in range(5)},
                   **{f"word{slot}": f"*g_store?{slot}?.word_q" for slot in range(4)}),
    "logic": [
        "reg loaded = 1'b0;",
        "reg [4:0] written = 5'd0;",
        "always @(posedge clk) begin",
        "  if (!reset_n) begin",
        "    loaded <= 1'b0;",
        "    written <= 5'd0;",
        "  end else begin",
        "    if (gold_phase == 3'd3) loaded <= 1'b1;",
        "    if (gold_push) written <= written | gold_push_at;",
        "  end",
        "end",
        # entries are written in turn from entry 0 after a reset
        "wire [2:0] pushes = written[4] ? 3'd5 : written[3] ? 3'd4 : written[2] ? 3'd3 : written[1] ? 3'd2"
        " : written[0] ? 3'd1 : 3'd0;",
        "wire [2:0] pop_place = gold_pop_at[4] ? 3'd4 : gold_pop_at[3] ? 3'd3 : gold_pop_at[2] ? 3'd2"
        " : gold_pop_at[1] ? 3'd1 : 3'd0;",
    ],
    "invariant": " && ".join(
        ["gold_phase == gate_phase",
         # the divider
         "(gold_phase != 3'd3 || gold_zero == gate_zero && gold_fallback == gate_fallback)",
         "(gold_phase < 3'd4 && gold_slot_valid == 5'd0 || loaded)",
         "(!loaded || " + " && ".join(f"gold_{name} == gate_{name}" for name in (
             "divisor", "state_u", "state_v", "neg_u", "neg_v", "flow_zero", "flow_fallback")) + ")",
         # the queue
         "(written & (written + 5'd1)) == 5'd0",
         "gold_pop_at == 5'd1 << pop_place",
         "(written == 5'h1F || gold_push_at == written + 5'd1 && pop_place <= pushes"
         " && gold_count == pushes - pop_place)",
         "(gold_count == 3'd0 || (written & gold_pop_at) != 5'd0)"]
        + [f"(!written[{entry}] || gold_result{entry} == gate_result{entry})" for entry in range(5)]
        # the lanes' store words
        + [f"gold_word{slot} == gate_word{slot}" for slot in range(4)]),
    # registers that may differ between the designs; every other one is equal in every cycle
    "differ": ["*u_divide.*", "*u_fit.flow_*", "*u_queue.push_zero", "*u_queue.push_fallback", "*u_queue.result",
              "*.result_q", "*word_q", "store_data", "bank_wdata", "st_zero_node", "st_fallback_node"],
    "reset_invariant": " && ".join(["gold_count == 3'd0", "written == 5'd0", "!loaded"]
                                   + [f"gold_word{slot} == gate_word{slot}" for slot in range(4)]),
}

# after a reset the slice reads the intake's outputs and the seed memory's data for it only from the next
# tile's start on; the intake's own reads before then change nothing but the memory's read register, and
# the first sweep takes a list only with list_valid
ENVIRONMENTS["first start"] = {
    "qualified": {"list_seeds": "list_valid"},
    "logic": [
        "reg started = 1'b0;",
        "always @(posedge clk) if (!reset_n) started <= 1'b0; else if (free_start) started <= 1'b1;",
    ],
    "compare_when": "started",
}

# the synchronised reset lasts far longer than two cycles (Resets, Minimum length)
ENVIRONMENTS["tile, long reset"] = dict(ENVIRONMENTS["tile"], reset=LONG_RESET)

# a tile is 32 by 32 nodes, and sx_last comes with the 1,024th; the blend takes a node only while one waits
ENVIRONMENTS["input of 1,024-node tiles"] = {
    "inputs": ["input [22:0] new_sx_tile", "input new_node_take"],
    "driven": {"sx_tile": "tile_now", "sx_last": "tile_end", "node_take": "new_node_take && gold_node_valid"},
    "logic": [
        "reg [9:0] node_count = 10'd0;",
        "wire tile_end = node_count == 10'd1023;",
        "reg [22:0] tile_held = 23'd0;",
        "wire [22:0] tile_now = node_count != 10'd0 ? tile_held : new_sx_tile;",
        "always @(posedge clk) begin",
        "  if (!reset_n) node_count <= 10'd0;",
        "  else if (free_sx_valid && gold_sx_ready) node_count <= node_count + 10'd1;",
        "  if (free_sx_valid && gold_sx_ready) tile_held <= tile_now;",
        "end",
    ],
}


def lookup(level, number, draw):
    if (level, number) not in DRAWS.get(draw, {}):
        sys.exit(f"no edit for mutant {number} of {level} in draw {draw}")
    return EDITS[DRAWS[draw][(level, number)]]


def write(level, number, folder, draw="R2", change=None):
    top, frozen, others, old, new, environment = lookup(level, number, draw)
    if change:
        old, new = change
    text = pathlib.Path(frozen).read_text()
    if text.count(old) != 1:
        sys.exit(f"{frozen}: the text of mutant {number} is not found exactly once")
    folder = pathlib.Path(folder)
    folder.mkdir(parents=True, exist_ok=True)
    mutated = folder / pathlib.Path(frozen).name
    mutated.write_text(text.replace(old, new))
    return top, frozen, others, mutated, environment


def main():
    parser = argparse.ArgumentParser(description="Write a drawn mutant into a copy of its RTL file, and print the "
                                                 "unit's top, the frozen file and the unit's other files.")
    parser.add_argument("level")
    parser.add_argument("number", type=int)
    parser.add_argument("folder")
    parser.add_argument("--draw", default="R2", choices=sorted(DRAWS))
    args = parser.parse_args()
    top, frozen, others, _, _ = write(args.level, args.number, args.folder, args.draw)
    print(top, frozen, " ".join(others))


if __name__ == "__main__":
    main()
