#!/usr/bin/env python3
"""Copy rtl/ into a build folder with one planted fault of the tile read path,
and write the message that its check must print."""
import shutil
import sys
from pathlib import Path

# name: file, original text, faulty text, occurrences, message the check must print
FAULTS = {
    "server_urgent_ignored": (
        "tile_server.sv",
        "assign candidates = urgent != '0 ? urgent : eligible;",
        "assign candidates = eligible;", 1, "the rule allows"),
    "server_lane_urgent_ignored": (
        "tile_server.sv",
        "assign urgent[l] = eligible[l] && (lane_data[l][21] || lane_urgent[l]);",
        "assign urgent[l] = eligible[l] && lane_data[l][21];", 1, "the rule allows"),
    "server_round_robin_from_zero": (
        "tile_server.sv",
        "last_lane + 2'(step)",
        "2'd3 + 2'(step)", 2, "the rule allows"),
    "server_no_restart": (
        "tile_server.sv",
        "if (!rst_n) restart_pending <= 4'b1111;",
        "if (!rst_n) restart_pending <= 4'b0000;", 1, "before the restart word"),
    "server_header_slot": (
        "tile_server.sv",
        "out_word = {FILL_HEADER, 2'b00, head.epoch, head.id, 25'd0};",
        "out_word = {FILL_HEADER, 2'b00, head.epoch, 3'(head.id + 3'd1), 25'd0};", 1, "fill entry"),
    "server_row_stride": (
        "tile_server.sv",
        "line_base <= line_base + 21'(ROW_STRIDE);",
        "line_base <= line_base + 21'(ROW_STRIDE + 4);", 1, "of tile"),
    "server_full_ignored": (
        "tile_server.sv",
        "(head.header || response_ready) && !fill_full_q[head.lane];",
        "(head.header || response_ready);", 1, "after full rose"),
    "server_pick_after_idle": (
        "tile_server.sv",
        "pick_valid_q <= pick_valid && !(!busy && pick_valid_q);",
        "pick_valid_q <= pick_valid && !busy && !pick_valid_q;", 1, "FAIL throughput"),
    "server_pair_even_alone": (
        "tile_server.sv",
        "(!PAIR_LANES[l] || head.header || pair_odd)",
        "(!PAIR_LANES[l] || head.header || 1'b1)", 1, "fill of more than 8 data entries"),
    "server_pair_halves_swapped": (
        "tile_server.sv",
        "fill_data[l] <= {out_word, pair_low};",
        "fill_data[l] <= {pair_low, out_word};", 1, "swapped"),
    "server_pair_parity_kept_at_header": (
        "tile_server.sv",
        "pair_odd <= !head.header && !pair_odd;",
        "pair_odd <= !pair_odd;", 1, "pairs out of step"),
    "server_pair_even_parity_bit": (
        "tile_server.sv",
        "pair_low <= out_word;",
        "pair_low <= {out_word[35], 1'b0, out_word[33:0]};", 1, "parity bit of word"),
    "server_single_upper_half": (
        "tile_server.sv",
        "else                                       fill_data[l] <= {36'd0, out_word};",
        "else                                       fill_data[l] <= {out_word, out_word};", 1, "bits 71:36 of a"),
    "server_pair_odd_raw_full": (
        "tile_server.sv",
        "else if (out_write) pair_odd <= !head.header && !pair_odd;",
        "else if (out_write && !fill_full[head.lane]) pair_odd <= !head.header && !pair_odd;", 1, "pairs out of step"),
    "cache_urgent_off_by_one": (
        "tile_cache.sv",
        "{1'b0, need_strip} + 9'd1",
        "{1'b0, need_strip} + 9'd2", 1, "request from line"),
    "cache_resent_not_urgent": (
        "tile_cache.sv",
        "{epoch, reissue_id, 7'd0, 1'b1, miss_base[reissue_id]}",
        "{epoch, reissue_id, 7'd0, 1'b0, miss_base[reissue_id]}", 1, "not urgent"),
    "cache_level_two_cycles_old": (
        "tile_cache.sv",
        "assign urgent = c2_urgent;",
        "always_ff @(posedge clk) urgent <= c2_urgent;", 1, "urgent level"),
    "cache_rotation_kept": (
        "tile_cache.sv",
        "if (sweeping || (pend_valid && pend_class == 2'(k)))",
        "if (sweeping)", 1, "victim way"),
    "cache_pair_banks_crossed": (
        "tile_cache.sv",
        "(FILL_PAIR && b[0]) ? fill_word[67:36] : fill_word[31:0]",
        "(FILL_PAIR && !b[0]) ? fill_word[67:36] : fill_word[31:0]", 1, "taps wrong"),
    "cache_pair_freed_early": (
        "tile_cache.sv",
        "assign fill_done    = fill_write && fill_count == FILL_LAST && !frame_start;",
        "assign fill_done    = fill_write && fill_count == FILL_LAST - FILL_STEP && !frame_start;", 1, "taps wrong"),
    "cache_highest_invalid_way": (
        "tile_cache.sv",
        "for (int w = WAYS - 1; w >= 0; w--)\n        if (!c2_present[k][w]) begin",
        "for (int w = 0; w < WAYS; w++)\n        if (!c2_present[k][w]) begin", 1, "victim way"),
    "cache_restart_on_parity_error": (
        "tile_cache.sv",
        "assign restart_seen = fill_q && fill_word[35:34] == 2'b11;",
        "assign restart_seen = fill_q && fill_word[34];", 1, "no output for 3000 cycles"),
    "cache_fill_state_reset_receive": (
        "tile_cache.sv",
        "if (!rst_n) begin\n      fill_state <= FILL_IDLE;",
        "if (!rst_n) begin\n      fill_state <= FILL_RECEIVE;", 1, "fill entry written after a warp reset"),
    "cache_epoch_kept_at_reset": (
        "tile_cache.sv",
        "(!started || frame_start || restart_seen)",
        "(frame_start || restart_seen)", 1, "lane's own epoch after a warp reset"),
    "cache_odd_kind_restart": (
        "tile_cache.sv",
        "assign restart_seen = fill_q && fill_word[35:34] == 2'b11;",
        "assign restart_seen = fill_q && (fill_word[35:34] == 2'b11 || (FILL_PAIR && fill_word[71:70] == 2'b11));", 1,
        "taken as a restart word"),
    "cache_odd_kind_not_data": (
        "tile_cache.sv",
        "assign fill_write   = fill_q && fill_state == FILL_RECEIVE && !fill_word[35];",
        "assign fill_write   = fill_q && fill_state == FILL_RECEIVE && !fill_word[35] && !(FILL_PAIR && fill_word[71]);", 1,
        "not taken as data"),
}

if len(sys.argv) == 2 and sys.argv[1] == "list":
    print(" ".join(FAULTS))
    sys.exit(0)
if len(sys.argv) != 3 or sys.argv[1] not in FAULTS:
    sys.exit("usage: plant.py list | plant.py FAULT FOLDER")

name, folder = sys.argv[1], Path(sys.argv[2])
file_name, original, faulty, count, message = FAULTS[name]
shutil.rmtree(folder, ignore_errors=True)
shutil.copytree("rtl", folder / "rtl")
(folder / "message.txt").write_text(message + "\n")
path = folder / "rtl" / file_name
text = path.read_text()
if text.count(original) != count:
    sys.exit(f"plant.py: {name}: found {text.count(original)} times in rtl/{file_name}, expected {count}")
path.write_text(text.replace(original, faulty))
print(f"planted {name} in {path}")
