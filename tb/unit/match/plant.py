#!/usr/bin/env python3
"""Copy rtl/ into a build folder with one planted fault of the brightness
matching, and write the run and the check that must catch it."""
import shutil
import sys
from pathlib import Path

sys.dont_write_bytecode = True

# name: file, original text, faulty text, occurrences, run, check that must fail
# A run is the harness and its arguments as in MATCH_RUNS of mk/match.mk.
BLEND = "blend1/Vblend_tb+seed=1"
UPDATE = "update/Vmatch_update_tb+seed=1+groups="
PATH = "path/Vupdate_path_tb+seed=1+frames=600"

FAULTS = {
    # gain product
    "blend_gain_not_saturated": (
        "blend.sv",
        "gained[0] <= gain_product[21] ? '1 : gain_product[20:9];",
        "gained[0] <= gain_product[20:9];", 1, BLEND, "gain_product_saturation"),
    "blend_gain_rounded": (
        "blend.sv",
        "assign gain_product = bil[0] * bil_gain;",
        "assign gain_product = bil[0] * bil_gain + 22'd256;", 1, BLEND, "gain_product_corners"),
    "blend_green_term": (
        "blend.sv",
        "green_forty_seven <= (20'(green_triple) <<< 4) - 20'(chroma_mix);",
        "green_forty_seven <= (20'(green_triple) <<< 4) + 20'(chroma_mix);", 1, BLEND, "unit_gains_model"),
    # clip flag
    "blend_clip_low_strict": (
        "blend.sv",
        "bil[0][11:4] <= clip_low",
        "bil[0][11:4] < clip_low", 1, BLEND, "clip_levels"),
    "blend_clip_high_after_gain": (
        "blend.sv",
        "bil[0][11:4] >= clip_high",
        "gain_product[20:13] >= clip_high", 1, BLEND, "clip_levels"),
    "blend_clip_saturation_missed": (
        "blend.sv",
        "bil[0][11:4] >= clip_high || gain_product[21];",
        "bil[0][11:4] >= clip_high;", 1, BLEND, "clip_saturation"),
    # matching pixel
    "blend_match_invalid_camera": (
        "blend.sv",
        "(!gained_info.cam_ok || added_before == 2'd2 || gained_clip ||",
        "(added_before == 2'd2 || gained_clip ||", 1, BLEND, "match_invalid_camera"),
    "blend_match_three_cameras": (
        "blend.sv",
        "(!gained_info.cam_ok || added_before == 2'd2 || gained_clip ||",
        "(!gained_info.cam_ok || gained_clip ||", 1, BLEND, "match_three_cameras"),
    "blend_match_pairs_swapped": (
        "blend.sv",
        "4'b01_10: return 3'd3;\n        4'b01_11: return 3'd4;",
        "4'b01_10: return 3'd4;\n        4'b01_11: return 3'd3;", 1, BLEND, "match_pair_index"),
    "blend_match_y_bits": (
        "blend.sv",
        "second_y   <= gained[0][11:4];",
        "second_y   <= gained[0][10:3];", 1, BLEND, "match_y_after_gain"),
    # event intake
    "update_footprint_right_edge": (
        "match_update.sv",
        "below_x1[k] = {1'b0, box_x1} - 13'(column[k]);",
        "below_x1[k] = {1'b0, box_x1} + ~13'(column[k]);", 1, UPDATE + "intake", "intake_footprint_edges"),
    "update_base_on_both_lanes": (
        "match_update.sv",
        "(k == 1 ? 10'(lane1_base) : 10'd0)",
        "10'(lane1_base)", 1, UPDATE + "intake", "intake_lane1_offset"),
    "update_base_from_lane0": (
        "match_update.sv",
        "const_we && const_lanes[1] && const_addr == 8'(LC_LANE_BASE)",
        "const_we && const_lanes[0] && const_addr == 8'(LC_LANE_BASE)", 1, UPDATE + "intake", "intake_lane1_offset"),
    "update_waiting_event_lost": (
        "match_update.sv",
        "event1_full   <= (match_valid[1] && accept) || (event1_full && !serve1);",
        "event1_full   <= match_valid[1] && accept;", 1, UPDATE + "intake", "intake_same_cycle"),
    "update_window_kept_open": (
        "match_update.sv",
        "if (go_valid)\n        open <= 1'b0;",
        "if (1'b0)\n        open <= 1'b0;", 1, UPDATE + "intake", "intake_window"),
    "update_count_20_bits": (
        "match_update.sv",
        "{table_n + 21'(adding), table_hi + 29'(add_hi),",
        "{21'(table_n[19:0] + 20'(adding)), table_hi + 29'(add_hi),", 1, UPDATE + "intake",
        "intake_table_widths"),
    "update_sum_28_bits": (
        "match_update.sv",
        "table_hi + 29'(add_hi),",
        "29'(table_hi[27:0] + 28'(add_hi)),", 1, UPDATE + "intake",
        "intake_table_widths"),
    # partner test
    "update_partner_own_level": (
        "match_update.sv",
        "y_lo >= white_level[pair_high(match_event[k].pair)] ||\n"
        "                            match_event[k].y_hi >= white_level[pair_low(match_event[k].pair)];",
        "y_lo >= white_level[pair_low(match_event[k].pair)] ||\n"
        "                            match_event[k].y_hi >= white_level[pair_high(match_event[k].pair)];",
        1, UPDATE + "write", "partner_white"),
    "update_partner_strict": (
        "match_update.sv",
        "y_lo >= white_level[pair_high(match_event[k].pair)] ||\n"
        "                            match_event[k].y_hi >= white_level[pair_low(match_event[k].pair)];",
        "y_lo > white_level[pair_high(match_event[k].pair)] ||\n"
        "                            match_event[k].y_hi > white_level[pair_low(match_event[k].pair)];",
        1, UPDATE + "write", "partner_white"),
    # load select
    "update_select_low_high": (
        "match_update.sv",
        "5'h01: load_field = load_lo;",
        "5'h01: load_field = load_hi;", 1, UPDATE + "load", "load_table"),
    "update_select_gain_order": (
        "match_update.sv",
        "load_field = 29'(gains[select[1:0]]);",
        "load_field = 29'(gains[{select[0], select[1]}]);", 1, UPDATE + "load", "load_gains"),
    "update_select_aliased": (
        "match_update.sv",
        "case (select[7:3])",
        "case ({2'b00, select[5:3]})", 1, UPDATE + "load", "load_unknown_zero"),
    "update_select_unregistered": (
        "match_update.sv",
        "always_ff @(posedge clk)\n    select <= load_select;",
        "always_comb\n    select = load_select;", 1, UPDATE + "load", "load_registered"),
    "update_select_setup_swapped": (
        "match_update.sv",
        "3'd2:    load_field = 29'(gain_min);",
        "3'd2:    load_field = 29'(gain_max);", 1, UPDATE + "load", "load_setup"),
    "update_valid_every_cycle": (
        "match_update.sv",
        "if (lane_start) begin\n        outline_measured <= outline_next;\n        valid_measured   <= cam_valid;\n      end",
        "valid_measured <= cam_valid;\n      if (lane_start)\n        outline_measured <= outline_next;", 1,
        UPDATE + "load", "load_valid"),
    "update_mode_not_latched": (
        "match_update.sv",
        "if (go_valid)\n        mode <= go_mode;",
        "mode <= go_mode;", 1, UPDATE + "load", "load_mode"),
    "update_outline_at_write": (
        "match_update.sv",
        "if (outline_write)\n        outline_next <= const_data[0];",
        "if (outline_write) begin\n        outline_next <= const_data[0];\n"
        "        outline_measured <= const_data[0];\n      end", 1, UPDATE + "load", "load_outline"),
    # constant writes
    "update_manual_reversed": (
        "match_update.sv",
        "gains <= const_data[39:0];",
        "gains <= {const_data[9:0], const_data[19:10], const_data[29:20], const_data[39:30]};", 1,
        UPDATE + "write", "write_gains"),
    "update_gains_swapped": (
        "match_update.sv",
        "gains <= const_data[39:0];",
        "gains <= {const_data[39:30], const_data[19:10], const_data[29:20], const_data[9:0]};", 1,
        UPDATE + "write", "write_gains"),
    "update_white_swapped": (
        "match_update.sv",
        "white_level <= const_data[31:0];",
        "white_level <= {const_data[23:16], const_data[31:24], const_data[15:0]};", 1, UPDATE + "write",
        "partner_white"),
    "update_gains_on_go": (
        "match_update.sv",
        "      if (gains_write)\n        gains <= const_data[39:0];",
        "      if (gains_write || go_valid)\n        gains <= const_data[39:0];", 1, UPDATE + "write",
        "write_gains_only"),
    "update_gains_on_go_path": (
        "match_update.sv",
        "      if (gains_write)\n        gains <= const_data[39:0];",
        "      if (gains_write || go_valid)\n        gains <= const_data[39:0];", 1, PATH, "path_gains_only"),
    "update_clear_address_bits": (
        "match_update.sv",
        "wire clear_write     = const_we && const_addr == 8'(LC_MATCH_CLEAR);",
        "wire clear_write     = const_we && const_addr[6:0] == 7'(LC_MATCH_CLEAR);", 1, UPDATE + "write",
        "write_other_addresses"),
    "update_clear_short": (
        "match_update.sv",
        "if (clear_addr == 3'(PAIRS - 1))",
        "if (clear_addr == 3'(PAIRS - 2))", 1, UPDATE + "write", "write_clear"),
    "update_clear_on_go": (
        "match_update.sv",
        "end else if (clear_write) begin",
        "end else if (clear_write || go_valid) begin", 1, UPDATE + "write", "write_clear_only"),
    # status messages
    "update_count_not_incremented": (
        "match_update.sv",
        "update_count <= count_next;",
        "update_count <= update_count;", 1, UPDATE + "message", "message_count"),
    "update_count_before_this_one": (
        "match_update.sv",
        "{const_data[20:16], count_next, const_data[7:0]}",
        "{const_data[20:16], update_count, const_data[7:0]}", 1, UPDATE + "message", "message_count"),
    "update_count_before_this_one_path": (
        "match_update.sv",
        "{const_data[20:16], count_next, const_data[7:0]}",
        "{const_data[20:16], update_count, const_data[7:0]}", 1, PATH, "path_status"),
    "update_status_address_bits": (
        "match_update.sv",
        "assign status_message = const_data[20:16] == 5'd0;",
        "assign status_message = const_data[19:16] == 4'd0;", 1, UPDATE + "message", "message_data"),
    "update_status_address_bits_path": (
        "match_update.sv",
        "assign status_message = const_data[20:16] == 5'd0;",
        "assign status_message = const_data[19:16] == 4'd0;", 1, PATH, "path_sender"),
    "update_message_not_replaced": (
        "match_update.sv",
        "    if (message_write)\n      message <= status_message",
        "    if (message_write && !message_full)\n      message <= status_message", 1, UPDATE + "message",
        "message_replace"),
    "update_message_lost_when_busy": (
        "match_update.sv",
        "else if (message_write)\n      message_full <= 1'b1;",
        "else if (message_write)\n      message_full <= !status_busy;", 1, UPDATE + "message", "message_busy"),
    # resets
    "update_gains_kept_at_reset": (
        "match_update.sv",
        "always_ff @(posedge clk or negedge rst_n)\n    if (!rst_n) begin\n      gains       <= {NUM_CAMS{GAIN_ONE}};",
        "always_ff @(posedge clk or negedge por_n)\n    if (!por_n) begin\n      gains       <= {NUM_CAMS{GAIN_ONE}};",
        1, UPDATE + "reset", "reset_gains_one"),
    "update_white_kept_at_reset": (
        "match_update.sv",
        "white_level <= '1;",
        "white_level <= white_level;", 1, UPDATE + "reset", "reset_white_levels"),
    "update_no_clear_after_reset": (
        "match_update.sv",
        "if (!rst_n) begin\n      clearing   <= 1'b1;",
        "if (!rst_n) begin\n      clearing   <= 1'b0;", 1, UPDATE + "reset", "reset_table_cleared"),
    "update_open_after_reset": (
        "match_update.sv",
        "open             <= 1'b0;",
        "open             <= 1'b1;", 1, UPDATE + "reset", "reset_mid_frame"),
    "update_count_on_warp_reset": (
        "match_update.sv",
        "always_ff @(posedge clk or negedge por_n)\n    if (!por_n)\n      update_count <= '0;",
        "always_ff @(posedge clk or negedge rst_n)\n    if (!rst_n)\n      update_count <= '0;", 1,
        UPDATE + "reset", "reset_count_kept"),
    "update_count_not_reset": (
        "match_update.sv",
        "if (!por_n)\n      update_count <= '0;",
        "if (!por_n)\n      update_count <= update_count;", 1, UPDATE + "reset", "reset_por_count"),
    "update_message_kept_at_reset": (
        "match_update.sv",
        "always_ff @(posedge clk or negedge rst_n)\n    if (!rst_n)\n      message_full <= 1'b0;",
        "always_ff @(posedge clk or negedge por_n)\n    if (!por_n)\n      message_full <= 1'b0;", 1,
        UPDATE + "reset", "reset_message_lost"),
    # frame_setup's load and counter
    "fsetup_pc_12_bits": (
        "frame_setup.sv",
        "logic [12:0] pc;",
        "logic [11:0] pc;", 1, PATH, "path_writes_before_start"),
    "fsetup_match_not_registered": (
        "frame_setup.sv",
        "assign match_value = o_match ? match_q : '0;",
        "assign match_value = o_match ? match_data : '0;", 1, PATH, "path_model_run"),
    # The manual gains kept with the measurement, like the outline bit, so an
    # update takes them from the page of the measured frame and not from the
    # active page of the frame that it sets up.
    "fsetup_manual_from_measured_page": (
        "frame_setup.sv",
        "  always_ff @(posedge clk) begin\n    page_q  <= page_data;\n    match_q <= match_data;\n  end",
        "  logic [3:0][15:0] manual_next, manual_measured;\n"
        "  logic [7:0]       page_addr_q;\n\n"
        "  always_ff @(posedge clk) begin\n"
        "    page_addr_q <= page_addr;\n"
        "    page_q      <= page_addr_q[7:2] == 6'h26 ? manual_measured[page_addr_q[1:0]] : page_data;\n"
        "    match_q     <= match_data;\n"
        "    if (page_addr_q[7:2] == 6'h26)\n"
        "      manual_next[page_addr_q[1:0]] <= page_data;\n"
        "    if (lane_start)\n"
        "      manual_measured <= manual_next;\n"
        "  end", 1, PATH, "path_gains"),
    "fsetup_ldm_not_a_load": (
        "frame_setup.sv",
        "o_load   <= i_op inside {OP_LDI, OP_LDP, OP_LDS, OP_LDM};",
        "o_load   <= i_op inside {OP_LDI, OP_LDP, OP_LDS};", 1, PATH, "path_gains"),
}


if len(sys.argv) == 2 and sys.argv[1] == "list":
    print(" ".join(FAULTS))
    sys.exit(0)
if len(sys.argv) == 2 and sys.argv[1] == "runs":
    print(" ".join(sorted({fault[4] for fault in FAULTS.values()})))
    sys.exit(0)
if len(sys.argv) != 3 or sys.argv[1] not in FAULTS:
    sys.exit("usage: plant.py list | plant.py runs | plant.py FAULT FOLDER")

name, folder = sys.argv[1], Path(sys.argv[2])
file_name, original, faulty, count, run, check = FAULTS[name]
shutil.rmtree(folder, ignore_errors=True)
shutil.copytree("rtl", folder / "rtl")
(folder / "run.txt").write_text(run + "\n")
(folder / "check.txt").write_text(check + "\n")
path = folder / "rtl" / file_name
text = path.read_text()
if text.count(original) != count:
    sys.exit(f"plant.py: {name}: found {text.count(original)} times in rtl/{file_name}, expected {count}")
path.write_text(text.replace(original, faulty))
print(f"planted {name} in {path}")
