#!/usr/bin/env python3
"""Copy rtl/ into a build folder with one planted fault of the brightness
matching, and write the run and the check that must catch it."""
import shutil
import sys
from pathlib import Path

# name: file, original text, faulty text, occurrences, run, check that must fail
# A run is the harness and its arguments as in MATCH_RUNS of mk/match.mk.
BLEND = "blend1/Vblend_tb+seed=1"
UPDATE = "update/Vmatch_update_tb+seed=1+groups="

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
        "assign below_x1 = {1'b0, box_x1} - 13'(column);",
        "assign below_x1 = {1'b0, box_x1} + ~13'(column);", 1, UPDATE + "intake", "intake_footprint_edges"),
    "update_base_on_both_lanes": (
        "match_update.sv",
        "(serve1 ? 10'(lane1_base) : 10'd0)",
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
        "else if (go_valid)   open <= 1'b0;",
        "else if (1'b0)       open <= 1'b0;", 1, UPDATE + "intake", "intake_window"),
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
    # update rule
    "update_full_move": (
        "match_update.sv",
        "divide_left <= 6'd47;",
        "divide_left <= 6'd48;", 1, UPDATE + "rule", "update_b2_shift_before_clamp"),
    "update_shift_dropped": (
        "match_update.sv",
        "move <= 24'(offset_table[camera]) + 24'($signed(quotient)) + 24'(shift_round);",
        "move <= 24'(offset_table[camera]);", 1, UPDATE + "rule", "update_b2_shift_before_clamp"),
    "update_invalid_camera_moves": (
        "match_update.sv",
        "S_MOVE:\n          if (!camera_valid) begin",
        "S_MOVE:\n          if (1'b0) begin", 1, UPDATE + "rule", "update_b2_lost_camera"),
    "update_held_ignored": (
        "match_update.sv",
        "if (mode == MODE_AUTO && !(|(valid_update & ~has_pair)) && valid_update != '0)",
        "if (mode == MODE_AUTO && valid_update != '0)", 1, UPDATE + "rule", "update_held"),
    "update_min_count_strict": (
        "match_update.sv",
        "sum_a[20:0] >= 21'(min_count);",
        "sum_a[20:0] > 21'(min_count);", 1, UPDATE + "rule", "update_min_count"),
    "update_no_upper_clamp": (
        "match_update.sv",
        "$signed(gain_moved) > $signed({2'b0, gain_max}) ? gain_max : gain_moved[9:0];",
        "gain_moved[9:0];", 1, UPDATE + "rule", "update_gain_range"),
    "update_ratio_wraps": (
        "match_update.sv",
        "assign ratio         = ratio_big ? 17'h1FFFF : quotient[16:0];",
        "assign ratio         = quotient[16:0];", 1, UPDATE + "rule", "update_zero_a"),
    # modes
    "update_off_keeps_gains": (
        "match_update.sv",
        "assign gain_one    = state == S_DECIDE && mode == MODE_OFF;",
        "assign gain_one    = 1'b0;", 1, UPDATE + "mode", "mode_off"),
    "update_manual_reversed": (
        "match_update.sv",
        "gains[c] <= const_data[10*c +: 10];",
        "gains[c] <= const_data[10*(3-c) +: 10];", 1, UPDATE + "mode", "mode_manual"),
    "update_mode_not_from_go": (
        "match_update.sv",
        "state == S_DECIDE && mode == MODE_OFF;",
        "state == S_DECIDE && go_mode == MODE_OFF;", 1, UPDATE + "mode", "mode_off"),
    # status messages
    "update_status_last_missing": (
        "match_update.sv",
        "if (message == 5'd16)",
        "if (message == 5'd15)", 1, UPDATE + "status", "status_order"),
    "update_diff_sign": (
        "match_update.sv",
        "diff_big ? 16'h8000 : -{1'b0, quotient[14:0]};",
        "diff_big ? 16'h8000 : {1'b0, quotient[14:0]};", 1, UPDATE + "status", "status_values"),
    "update_count_not_saturated": (
        "match_update.sv",
        "assign count_value = |sum_a[20:16] ? 16'hFFFF : sum_a[15:0];",
        "assign count_value = sum_a[15:0];", 1, UPDATE + "intake", "intake_table_widths"),
    # resets
    "update_gains_kept_at_reset": (
        "match_update.sv",
        "always_ff @(posedge clk or negedge rst_n)\n    if (!rst_n)\n      for (int c = 0; c < NUM_CAMS; c++)",
        "always_ff @(posedge clk or negedge por_n)\n    if (!por_n)\n      for (int c = 0; c < NUM_CAMS; c++)", 1, UPDATE + "reset", "reset_mid_update"),
    "update_no_clear_after_reset": (
        "match_update.sv",
        "state           <= S_CLEAR;\n      after_reset     <= 1'b1;\n      clearing        <= 1'b1;",
        "state           <= S_IDLE;\n      after_reset     <= 1'b0;\n      clearing        <= 1'b0;", 1,
        UPDATE + "reset", "reset_mid_frame"),
    "update_open_after_reset": (
        "match_update.sv",
        "if (!rst_n)          open <= 1'b0;",
        "if (!rst_n)          open <= 1'b1;", 1, UPDATE + "reset", "reset_mid_frame"),
    "update_go_lost_while_clearing": (
        "match_update.sv",
        "if (go_valid && after_reset) begin",
        "if (go_valid && after_reset && !clearing) begin", 1, UPDATE + "reset",
        "reset_first_cycle_access"),
    # partner test
    "update_partner_own_level": (
        "match_update.sv",
        "y_lo >= white_level[pair_high(match_event[k].pair)] ||\n"
        "                            match_event[k].y_hi >= white_level[pair_low(match_event[k].pair)];",
        "y_lo >= white_level[pair_low(match_event[k].pair)] ||\n"
        "                            match_event[k].y_hi >= white_level[pair_high(match_event[k].pair)];",
        1, UPDATE + "intake", "partner_white"),
    "update_partner_strict": (
        "match_update.sv",
        "y_lo >= white_level[pair_high(match_event[k].pair)] ||\n"
        "                            match_event[k].y_hi >= white_level[pair_low(match_event[k].pair)];",
        "y_lo > white_level[pair_high(match_event[k].pair)] ||\n"
        "                            match_event[k].y_hi > white_level[pair_low(match_event[k].pair)];",
        1, UPDATE + "intake", "partner_white"),
    "update_white_not_saturated": (
        "match_update.sv",
        "white_level[write_camera] <= |target[18:9] ? 8'hFF : target[8:1];",
        "white_level[write_camera] <= target[8:1];", 1, UPDATE + "intake", "partner_white"),
    "update_white_product_bits": (
        "match_update.sv",
        "white_level[write_camera] <= |target[18:9] ? 8'hFF : target[8:1];",
        "white_level[write_camera] <= |target[18:8] ? 8'hFF : target[7:0];", 1, UPDATE + "intake",
        "partner_white"),
    "update_white_without_gain": (
        "match_update.sv",
        "white_level[write_camera] <= |target[18:9] ? 8'hFF : target[8:1];",
        "white_level[write_camera] <= clip_high;", 1, UPDATE + "intake", "partner_white"),
    "update_white_camera_early": (
        "match_update.sv",
        "white_level[write_camera] <=",
        "white_level[camera] <=", 1, UPDATE + "intake", "partner_white"),
    "update_white_camera_not_stepped": (
        "match_update.sv",
        "S_IDLE: begin\n          camera <= camera + 2'd1;",
        "S_IDLE: begin", 1, UPDATE + "intake", "partner_white"),
    "update_white_raise_missing": (
        "match_update.sv",
        "multiplier_gain <= state == S_IDLE && gain < gain_min ? gain_min : gain;",
        "multiplier_gain <= gain;", 1, UPDATE + "intake", "partner_white_raise"),
    "update_white_raise_reversed": (
        "match_update.sv",
        "multiplier_gain <= state == S_IDLE && gain < gain_min ? gain_min : gain;",
        "multiplier_gain <= state == S_IDLE && gain > gain_min ? gain_min : gain;", 1, UPDATE + "intake",
        "partner_white_raise"),
    # timing of the update
    "update_starts_at_lane_start": (
        "match_update.sv",
        "if (go_valid || go_pending) begin",
        "if (lane_start || go_pending) begin", 1, UPDATE + "intake", "update_before_lane_start"),
}

if len(sys.argv) == 2 and sys.argv[1] == "list":
    print(" ".join(FAULTS))
    sys.exit(0)
if len(sys.argv) != 3 or sys.argv[1] not in FAULTS:
    sys.exit("usage: plant.py list | plant.py FAULT FOLDER")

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
