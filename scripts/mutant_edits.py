#!/usr/bin/env python3
import argparse
import pathlib
import sys

SLICE = "rtl/slice/"
STITCH = "rtl/stitch/"
TOP = "rtl/top/"
SWEEP = [SLICE + "ofi_merge.sv", SLICE + "ofi_merge_bound.sv"]
SLICE_UNIT = ["rtl/common/ofi_icg.sv", "tb/cells/ICGx2_ASAP7_75t_R.v", "rtl/common/ofi_ram_256x128.sv",
              "rtl/common/ofi_ram_256x32.sv", "rtl/common/ofi_ram_256x34.sv"] + [
    SLICE + name for name in ("ofi_div_flow.sv", "ofi_drain.sv", "ofi_fit.sv", "ofi_fit_queue.sv", "ofi_fit_solve.sv",
                              "ofi_fit_sums.sv", "ofi_lanes.sv", "ofi_load.sv", "ofi_merge.sv", "ofi_merge_bound.sv",
                              "ofi_slice.sv")]
STITCH_UNIT = ["rtl/common/ofi_icg.sv", "tb/cells/ICGx2_ASAP7_75t_R.v", "rtl/common/ofi_ram_128x64.sv",
               "rtl/common/ofi_ram_256x128.sv", STITCH + "ofi_stitch_blend.sv",
               STITCH + "ofi_stitch_input.sv", STITCH + "ofi_stitch_mix.sv", STITCH + "ofi_stitch_pack.sv",
               STITCH + "ofi_stitch_upsample.sv", STITCH + "ofi_stitch.sv"]

# level and number in run F2's draw: the unit, the frozen file, the unit's other files, the frozen text,
# the mutated text and the limits that the specification puts on the unit's inputs
MUTANTS = {
    # cand_valid comes out of reset set
    ("ofi_slice", 23): (
        "ofi_sweep", SLICE + "ofi_sweep.sv", SWEEP,
        "      pre_valid <= 1'b0;\n      cand_valid <= 1'b0;\n      loop_valid <= 1'b0;\n    end else if (start) begin",
        "      pre_valid <= 1'b0;\n      cand_valid <= 1'b1;\n      loop_valid <= 1'b0;\n    end else if (start) begin",
        None,
    ),
    # bit 2 of the register cand_edge read inverted, by its hold path too
    ("ofi_slice", 27): (
        "ofi_sweep", SLICE + "ofi_sweep.sv", SWEEP,
        "      cand_edge <= pre_edge;\n      cand_list <= pre_merged;\n    end\n  end\n",
        "      cand_list <= pre_merged;\n    end\n  end\n\n  logic [7:0] cand_edge_stored;\n"
        "  assign cand_edge = cand_edge_stored ^ 8'h04;\n"
        "  always_ff @(posedge clk) cand_edge_stored <= (slot_end && pre_valid) ? pre_edge : cand_edge;\n",
        None,
    ),
    # bit 110 of the register pre_up read inverted, by its hold path too
    ("ofi_slice", 28): (
        "ofi_sweep", SLICE + "ofi_sweep.sv", SWEEP,
        "      pre_up <= fetch_up;\n      pre_own <= fetch_own;\n      pre_bound <= fetch_bound;\n"
        "      pre_limit <= fetch_limit;\n    end\n  end\n",
        "      pre_own <= fetch_own;\n      pre_bound <= fetch_bound;\n      pre_limit <= fetch_limit;\n"
        "    end\n  end\n\n  logic [127:0] pre_up_stored;\n"
        "  assign pre_up = pre_up_stored ^ (128'd1 << 110);\n"
        "  always_ff @(posedge clk) pre_up_stored <= (slot_end && fetch_valid) ? fetch_up : pre_up;\n",
        None,
    ),
    # the node's case taken in every cycle, not only at phase 2
    ("ofi_slice", 94): (
        "ofi_fit", SLICE + "ofi_div_flow.sv",
        [SLICE + "ofi_fit.sv", SLICE + "ofi_fit_queue.sv", SLICE + "ofi_fit_solve.sv", SLICE + "ofi_fit_sums.sv",
         "rtl/common/ofi_icg.sv", "tb/cells/ICGx2_ASAP7_75t_R.v"],
        "    if (phase == 3'd2) begin\n      zero <= zero_next;",
        "    if (1'b1) begin\n      zero <= zero_next;",
        "gated",
    ),
    # write_valid inverted as it is loaded or held
    ("ofi_slice", 105): (
        "ofi_slice", SLICE + "ofi_sweep.sv", SLICE_UNIT + [SLICE + "ofi_seed_intake.sv"],
        "    end else if (slot_end) begin\n      write_valid <= loop_valid;\n    end\n",
        "    end else begin\n      write_valid <= !(slot_end ? loop_valid : write_valid);\n    end\n",
        "gated",
    ),
    # head_stale is head_valid alone
    ("ofi_slice", 109): (
        "ofi_seed_intake", SLICE + "ofi_seed_intake.sv", [],
        "assign head_stale = head_valid && {1'b0, head_node} < node;",
        "assign head_stale = head_valid && 1'b1;",
        None,
    ),
    # the frame-done flag on the last beat but one, which the stitch bench catches
    ("ofi_stitch", 30): (
        "ofi_stitch_upsample", STITCH + "ofi_stitch_upsample.sv", [],
        "beat_final <= odd & (beat == last_beat)",
        "beat_final <= odd & (beat == {last_beat[3:1], 1'b0})",
        None,
    ),
    # left_addr loaded when there is no write, and held through one
    ("ofi_stitch", 92): (
        "ofi_stitch", STITCH + "ofi_stitch_overlap.sv", STITCH_UNIT + [STITCH + "ofi_stitch_rows.sv"],
        "    if (left_read) begin\n      left_we <= 1'b0;\n      left_addr <= {~left_half, node_y, node_x[0]};\n"
        "    end else if (left_write) begin\n      left_we <= 1'b1;\n      left_addr <= {left_half, node_y, node_x[1]};\n"
        "      left_wdata <= {node_data, left_hold};\n    end\n",
        "    if (left_read) begin\n      left_we <= 1'b0;\n    end else if (left_write) begin\n      left_we <= 1'b1;\n"
        "      left_wdata <= {node_data, left_hold};\n    end\n    if (left_read) begin\n"
        "      left_addr <= {~left_half, node_y, node_x[0]};\n    end else if (!left_write) begin\n"
        "      left_addr <= {left_half, node_y, node_x[1]};\n    end\n",
        "tile",
    ),
    # top_pending without its reset
    ("ofi_stitch", 95): (
        "ofi_stitch", STITCH + "ofi_stitch_overlap.sv", STITCH_UNIT + [STITCH + "ofi_stitch_rows.sv"],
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
    # the write of entry 3 with a pop, taken without one too
    ("ofi_top", 100): (
        "ofi_seed_intake", SLICE + "ofi_seed_intake.sv", [],
        "  always_ff @(posedge clk) begin\n    for (int k = 0; k < DEPTH; k++) begin\n      if (pop) begin",
        "  always_ff @(posedge clk) begin\n    if (!pop && push && queue_count == 3'd4) begin\n"
        "      queue_node[3] <= inflight_bypass ? bypass_node : seed_rdata[9:0];\n    end\n"
        "    for (int k = 0; k < DEPTH; k++) begin\n      if (pop) begin",
        None,
    ),
    # active of the seed intake without its reset
    ("ofi_top", 7): (
        "ofi_slice", SLICE + "ofi_seed_intake.sv", SLICE_UNIT + [SLICE + "ofi_sweep.sv"],
        "    if (!rst_n) begin\n      active <= 1'b0;\n      node <= '0;\n      gather_count <= '0;\n"
        "      list_valid <= 1'b0;\n    end else if (start) begin\n      active <= 1'b1;\n",
        "    if (start) begin\n      active <= 1'b1;\n    end else if (move && node == 11'd1023) begin\n"
        "      active <= 1'b0;\n    end\n    if (!rst_n) begin\n      node <= '0;\n      gather_count <= '0;\n"
        "      list_valid <= 1'b0;\n    end else if (start) begin\n",
        "gated",
    ),
    # the row's place taken from every node but the first
    ("ofi_top", 93): (
        "ofi_stitch", STITCH + "ofi_stitch_rows.sv", STITCH_UNIT + [STITCH + "ofi_stitch_overlap.sv"],
        "    if (final_take && final_x == 5'd0) begin",
        "    if (final_take && !(final_x == 5'd0)) begin",
        "tile",
    ),
    # tile_y0 out of reset at 32
    ("ofi_top", 94): (
        "ofi_dispatch", TOP + "ofi_dispatch.sv", [],
        "      tile_x0 <= 10'd0;\n      tile_y0 <= 10'd0;\n      tile_index <= 10'd0;\n    end else begin",
        "      tile_x0 <= 10'd0;\n      tile_y0 <= 10'd32;\n      tile_index <= 10'd0;\n    end else begin",
        "streams",
    ),
    # seed_sent_slice loaded in every cycle but a seed tile's first beat
    ("ofi_top", 105): (
        "ofi_dispatch", TOP + "ofi_dispatch.sv", [],
        "    if (seed_take && seed_first) begin\n      seed_sent_slice <= seed_slice;",
        "    if (!(seed_take && seed_first)) begin\n      seed_sent_slice <= seed_slice;",
        "streams",
    ),
}

LONG_RESET = ("  reg reset_last = 1'b0;\n  always @(posedge clk) reset_last <= reset_request;\n"
              "  wire reset_n = step == 2'd2 && !reset_request && !reset_last;")

ENVIRONMENTS = {
    "gated": {"clock_gates": True},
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
}

# the synchronised reset lasts far longer than two cycles (Resets, Minimum length)
ENVIRONMENTS["tile, long reset"] = dict(ENVIRONMENTS["tile"], reset=LONG_RESET)


def write(level, number, folder):
    if (level, number) not in MUTANTS:
        sys.exit(f"no edit for mutant {number} of {level}")
    top, frozen, others, old, new, environment = MUTANTS[(level, number)]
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
    args = parser.parse_args()
    top, frozen, others, _, _ = write(args.level, args.number, args.folder)
    print(top, frozen, " ".join(others))


if __name__ == "__main__":
    main()
