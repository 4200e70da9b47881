# Crossing check tests

These tests run `flow/crossing_check.py routed` on a small routed design whose crossings
we know, and compare what it reports with nextpnr's own figures. They follow the
check's description, not its code.

## Design

`crossing_test_top` has three unrelated clocks on input pins (`clk_a` at 100 MHz, `clk_b`
at 80 MHz and `clk_c` at 60 MHz) and one crossing of each kind. `run.sh` synthesizes it
with `synth_ecp5` and routes it for the LFE5U-85F on seeds 1 and 2, in about 5 s.

| Crossing | Clocks | Launch | Capture | Bound |
|---|---|---|---|---|
| `gray_pointer` | `clk_a` to `clk_b` | 4-bit Gray write pointer | first synchronizer stage | 4.0 ns |
| `handshake_request` | `clk_b` to `clk_c` | request toggle | first synchronizer stage | 4.0 ns |
| `handshake_acknowledge` | `clk_c` to `clk_b` | acknowledge toggle | first synchronizer stage | 4.0 ns |
| `status_parity` | `clk_c` to `clk_a` | two status flops, then one LUT | first synchronizer stage | 4.0 ns |
| `clear_reset` | `clk_a` to `clk_c` | clear register | both stages of the reset synchronizer (preset) | none |

The clock names in the table are those of `clock_table.csv`, which follows the format
of the project's clock table and is passed to the check with `--clocks`.

Every crossing is the only one between its two clocks, so its worst path must equal
nextpnr's maximum delay for that clock pair (the critical path of the pair in
`report.json`, clock-to-out through setup, with no clock skew). The handshake request is
also a single path. The reset assertion is stretched across the die by placing its launch
flop near the pins and its synchronizer at X100/Y80, so its routed delay (5.8 ns on both
seeds) is well above the 4.0 ns that every other row must meet.

## Cases

| Case | Expected |
|---|---|
| `command_without_clocks_passes` | the table above passes on both seeds with no `--clocks` option |
| `correct_table_passes` | the table above passes on both seeds |
| `json_lists_every_row_seed1`, `_seed2` | the JSON that the check writes into each seed folder names every row |
| `single_path_pair_seed1`, `_seed2` | the request delay equals nextpnr's `clk_b` to `clk_c` figure within 0.01 ns |
| `every_row_matches_its_pair_seed1`, `_seed2` | the same for every row and its clock pair |
| `bound_just_above_fails`, `bound_just_below_passes` | request bound set so that 90 % of it is 0.01 ns below or above the delay |
| `long_bound_just_above_fails`, `long_bound_just_below_passes` | the same on the 5.8 ns reset assertion |
| `launch_unmatched_fails` | an added row whose launch pattern matches no cell |
| `capture_undriven_fails` | an added row whose capture flops are not driven from its launch flops |
| `capture_second_stage_fails` | an added row whose capture pattern names the second synchronizer stage |
| `none_row_long_delay_passes` | the correct table, with the reset assertion above every other bound |
| `none_row_given_bound_fails` | the reset assertion given the 4.0 ns bound |
| `missing_table_fails` | `--table` names no file |
| `bad_bound_fails` | the request bound reads `4 ns` |
| `missing_routed_json_fails` | a second seed folder without `routed.json` |
| `truncated_routed_json_fails` | a second seed folder whose `routed.json` is cut short |

A case that expects a failure passes only on a clean non-zero exit, and only when its
control (the same run without the defect, `correct_table_passes` or the bound just
below) has passed. A crash (a Python traceback, a signal or a time-out after 120 s) is
never taken for a failure. The check's JSON layout is not fixed, so `results.py`
takes a row to be any object that carries the crossing's name, and its delay to be the
one number in it whose key contains `delay` and does not name a bound, a limit or a pair.
The runner prints `N passed, N failed` and exits 1 if any case fails or the check is
missing.
