# Planted faults

The fault table `tests/mutants.tsv` was drawn by `scripts/mutants.py draw
--seed 20261221` and committed before its first run. `make mutants` (in CI)
copies the tree once per row, plants the fault and runs the row's check
beside an unmutated baseline. A row passes only if its check newly fails.

| Row | Line | Operator | Check | Outcome |
|---|---|---|---|---|
| M01 | `rtl/blend.sv`, `u_tap[2] = sample_q.d10[23:16];`, rewritten in 4a49df7 as `u_tap[2]  <= in_sample.d10[23:16];` | constant plus one (`u_tap[3]`) | `tb` | killed, 16 testbench cases newly fail, first `view_change`; at a36a155 22 cases |
| M02 | `rtl/cdc_fifo.sv`, `return bin ^ (bin >> 1);` | constant plus one (`>> 2`) | `tb` | killed, 17 cases newly fail, first `triggers_one_frame_each` |
| M03 | `constraints/svm.lpf`, `sram_b_dq[25]` | LVCMOS33 to LVCMOS18 | `pins-check` | killed, the constraints differ from their generator |
| M04 | `rtl/match_update.sv`, `assign sum_next = sum_b + signed'(operand) + 32'(operand_negate);` | plus to minus | `match-test` | killed, 27 named checks newly fail, first `intake_back_to_back`; left the table with the sequencer that held its line |
| M05 | `rtl/match_update.sv`, `assign {load_n, load_hi, load_lo}    = pair_table[{1'b0, select[2:0]}];` | constant plus one (`select[3:0]`) | `match-test` | killed, 24 named checks newly fail, first `intake_back_to_back` |

The first run reported M03 as an error, because the classifier took a check
without a summary line for a build failure. It now calls a row an error only
when the baseline prints a summary and the mutant does not. The run took
350 s with both testbench copies side by side.

The checker itself was run once on a bad table, in which M01 and M02 named
`pins-check`, a check that cannot see an RTL fault. Both rows survived and the
run failed with `1 passed, 2 failed`, as it must.

The blend rework of 4a49df7 moved M01's line into the input register. The
first `make test` after it reported M01 as an error (its line was not found),
so the row now names the rewritten line with the same fault, as the rule for
a moved line asks. At a36a155 all three rows are killed (M01 and M02 by 22
and 21 testbench cases, M03 by `pins-check`), `make mutants` 3 passed.

M04 plants a fault in the new logic of the brightness matching. It was drawn
by `scripts/mutants.py draw --seed 20261223 --rtl 1 --lpf 0 --file
rtl/match_update.sv --check match-test`; the two options limit the draw to
that file and give the row the unit test of the matching as its check, since
the top-level testbench's default matching setup holds the gains in most
cases. On 83ad844 with the row added, `make mutants` killed all four rows
(4 passed, 0 failed, in a work tree of that commit; the `match-test` of M04
took 295 s).

Release 2.2 moved the update's arithmetic into the frame-setup program and
deleted `match_update`'s sequencer, and with it M04's line, so M04 left the
table, as the rule for deleted logic allows. M05 was drawn into the new
logic of the unit, before its first run, by `scripts/mutants.py draw --seed
20261223 --rtl 1 --lpf 0 --file rtl/match_update.sv --check match-test`, and
the draw took the program's read of the pair table. `make test` through
`.ci/run` on a clean clone of f0a6707 killed all four rows (`make mutants` 4
passed, 0 failed; M01 and M02 by 38 and 37 testbench cases, M05 by 24 checks
of `match-test` in 320 s).

The tile path of release 2.3 rewrote `tile_cache` and `tile_server`. M06
was drawn into the new cache by `scripts/mutants.py draw --seed 20261224
--rtl 1 --lpf 0 --file rtl/tile_cache.sv --check cache-test`, and the draw
took the pending tag write's bypass (`pend_class == 2'(k)` to `!=`). The
first draw gave it the number M05 again, because the script numbered a new
row by the length of the table and M04 had left it; the script now numbers
it one past the highest row, and the draw was repeated. `make mutants` on a
clone of 6175479 with the row added killed all five rows (5 passed, 0
failed in 1,196 s on a loaded host). M06 fails `cache-test` in its first
run with 791 errors, among them the taps after an `sram_clk` reset.
