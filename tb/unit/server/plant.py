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
        "else if (head.first)  fill_data[l] <= {36'd0, FILL_HEADER, 2'b00, head.epoch, head.id, 25'd0};",
        "else if (head.first)  fill_data[l] <= {36'd0, FILL_HEADER, 2'b00, head.epoch, 3'(head.id + 3'd1), 25'd0};", 1,
        "fill entry"),
    "server_row_stride": (
        "tile_server.sv",
        "if (word[0]) line_base <= line_base + 21'(ROW_STRIDE);",
        "if (word[0]) line_base <= line_base + 21'(ROW_STRIDE + 2);", 1, "of tile"),
    "server_full_ignored": (
        "tile_server.sv",
        "assign out_write = queue_nonempty && response_ready && !fill_full_q[head.lane];",
        "assign out_write = queue_nonempty && response_ready;", 1, "after full rose"),
    "server_read_gap": (
        "tile_server.sv",
        "assign load       = pick_valid_q && (!busy || last_read);",
        "assign load       = pick_valid_q && !busy;", 1, "cycles a tile"),
    "server_header_after_first_pair": (
        "tile_server.sv",
        "queue_in.first = word == 3'd0;",
        "queue_in.first = word == 3'd2;", 1, "between a tile's pairs"),
    "server_even_word_written": (
        "tile_server.sv",
        "(out_write && head.lane == 2'(l) && (head.first || head.odd));",
        "(out_write && head.lane == 2'(l));", 1, "fill of more than 4 pair entries"),
    "server_pair_halves_swapped": (
        "tile_server.sv",
        "else                  fill_data[l] <= {out_word, pair_low};",
        "else                  fill_data[l] <= {pair_low, out_word};", 1, "swapped"),
    "server_word0_not_held": (
        "tile_server.sv",
        "else if (out_write) pair_held <= !head.odd;",
        "else if (out_write) pair_held <= !head.odd && !head.first;", 1, "pairs out of step"),
    "server_pair_even_parity_bit": (
        "tile_server.sv",
        "if (!pair_held) pair_low <= out_word;",
        "if (!pair_held) pair_low <= {out_word[35], 1'b0, out_word[33:0]};", 1, "parity bit of word"),
    "server_pair_held_raw_full": (
        "tile_server.sv",
        "else if (out_write) pair_held <= !head.odd;",
        "else if (out_write && !fill_full[head.lane]) pair_held <= !head.odd;", 1, "pairs out of step"),
    "server_header_upper_half": (
        "tile_server.sv",
        "fill_data[l] <= {36'd0, FILL_HEADER, 2'b00, head.epoch, head.id, 25'd0};",
        "fill_data[l] <= {out_word, FILL_HEADER, 2'b00, head.epoch, head.id, 25'd0};", 1, "bits 71:36 of a header"),
    "server_queue_room_late": (
        "tile_server.sv",
        "room           <= queue_used != (QUEUE_BITS + 1)'(QUEUE_DEPTH - 1);",
        "room           <= queue_used != (QUEUE_BITS + 1)'(QUEUE_DEPTH);", 1, "words in flight"),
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
    "cache_highest_invalid_way": (
        "tile_cache.sv",
        "for (int w = WAYS - 1; w >= 0; w--)\n        if (!c2_present[k][w]) begin",
        "for (int w = 0; w < WAYS; w++)\n        if (!c2_present[k][w]) begin", 1, "victim way"),
    "cache_set_hash_bit": (
        "tile_cache.sv",
        "base_set     = column[6:1] +",
        "base_set     = {1'b0, column[5:1]} +", 1, "set of tile"),
    "cache_tag_without_high_column": (
        "tile_cache.sv",
        "block[k].tag    = {s.cam, half_row, half_column[7:6]};",
        "block[k].tag    = {s.cam, half_row, half_column[6:5]};", 1, "share class"),
    "cache_column_never_crossed": (
        "tile_cache.sv",
        "column_cross = s.ui[1];",
        "column_cross = 1'b0;", 1, "not used at"),
    "cache_no_bypass": (
        "tile_cache.sv",
        "assign bypass  = pend_valid && pend_class == 2'(k)",
        "assign bypass  = 1'b0 && pend_class == 2'(k)", 1, "held in way"),
    "cache_base_odd_word": (
        "tile_cache.sv",
        "{11'd0, c1_block[k].column, 1'b0};",
        "{11'd0, c1_block[k].column, 1'b1};", 1, "not the first word of a tile"),
    "cache_sweep_half": (
        "tile_cache.sv",
        "if (sweep_set == set_t'(SETS - 1)) sweeping <= 1'b0;",
        "if (sweep_set == set_t'(SETS / 2 - 1)) sweeping <= 1'b0;", 1, "tiles missed after a frame start"),
    "cache_pair_bank_address": (
        "tile_cache.sv",
        "memory[{fill_slot, fill_count[1]}]",
        "memory[{fill_slot, fill_count[0]}]", 1, "read back wrong"),
    "cache_pair_banks_crossed": (
        "tile_cache.sv",
        "b[0] ? fill_word[67:36] : fill_word[31:0]",
        "!b[0] ? fill_word[67:36] : fill_word[31:0]", 1, "taps wrong"),
    "cache_pair_freed_early": (
        "tile_cache.sv",
        "assign fill_done    = fill_write && fill_count == 2'd3 && !frame_start;",
        "assign fill_done    = fill_write && fill_count == 2'd2 && !frame_start;", 1, "taps wrong"),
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
        "assign restart_seen = fill_q && (fill_word[35:34] == 2'b11 || fill_word[71:70] == 2'b11);", 1,
        "taken as a restart word"),
    "cache_odd_kind_not_data": (
        "tile_cache.sv",
        "assign fill_write   = fill_q && fill_state == FILL_RECEIVE && !fill_word[35];",
        "assign fill_write   = fill_q && fill_state == FILL_RECEIVE && !fill_word[35] && !fill_word[71];", 1,
        "not taken as data"),
    "cache_held_word_kept_at_sram_reset": (
        "tile_server.sv",
        "always_ff @(posedge clk or negedge rst_n)\n    if (!rst_n)         pair_held <= 1'b0;",
        "always_ff @(posedge clk or negedge por_n)\n    if (!por_n)         pair_held <= 1'b0;", 1,
        "first pair after the restart word"),
    "cache_bypass_any_set": (
        "tile_cache.sv",
        "pend_way == 2'(w) && pend_set == c1_block[k].set;",
        "pend_way == 2'(w);", 1, "hit beside the pending write"),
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
