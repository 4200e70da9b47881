# Crossing check tests

These tests run `flow/crossing_check.py routed` on two small routed designs whose
crossings we know. The first is compared with nextpnr's own figures, and the second holds
the cases of the glitch rule. The tests follow the check's description, not its code.

## Design

`crossing_test_top` has three unrelated clocks on input pins (`clk_a` at 100 MHz, `clk_b`
at 80 MHz and `clk_c` at 60 MHz) and one crossing of each kind. `run.sh` synthesizes it
with `synth_ecp5` and routes it for the LFE5U-85F on seeds 1 and 2.

| Crossing | Clocks | Launch | Capture | Bound |
|---|---|---|---|---|
| `gray_pointer` | `clk_a` to `clk_b` | 4-bit Gray write pointer | first synchronizer stage | 4.0 ns |
| `handshake_request` | `clk_b` to `clk_c` | request toggle | first synchronizer stage | 4.0 ns |
| `handshake_acknowledge` | `clk_c` to `clk_b` | acknowledge toggle | first synchronizer stage | 4.0 ns |
| `status_parity` | `clk_c` to `clk_a` | status parity flop | first synchronizer stage | 4.0 ns |
| `clear_reset` | `clk_a` to `clk_c` | clear register | both stages of the reset synchronizer (preset) | none |

The clock names in the table are those of `clock_table.csv`, which follows the format
of the project's clock table and is passed to the check with `--clocks`. The source
column of `crossings.csv` holds the kind of each crossing in the project's words
(`Gray pointer`, `level`, `handshake request`, `handshake acknowledge`, `reset assertion`).

The parameter `FAULT="parity"` moves the XOR of the two status flops to the `clk_a` side,
in front of the first synchronizer flop. That form is routed on seed 1 only and checked
with the same table, which it must fail under the glitch rule.

Every crossing is the only one between its two clocks, so its worst path must equal
nextpnr's maximum delay for that clock pair (the critical path of the pair in
`report.json`, clock-to-out through setup, with no clock skew). The handshake request is
also a single path. The reset assertion is stretched across the die by placing its launch
flop near the pins and its synchronizer at X100/Y80, so its routed delay (5.8 ns on both
seeds) is well above the 4.0 ns that every other row must meet.

## Glitch rule design

`glitch_test_top` uses the same clocks on the same pins and the same clock table. Its
clean form has one synchronizer fed straight from a flop, one fed through an inverter,
a handshake whose held word reaches its capture flops through an XOR of two held flops,
and a reset synchronizer in `clk_c` whose asynchronous reset is the AND of two active-low
terms. The table is `glitch_crossings.csv`.

| Crossing | Clocks | Source | Launch | Capture |
|---|---|---|---|---|
| `merged_stop` | `clk_a` to `clk_b` | `stop` | `stop_merged`, the registered OR of `stop_core` and `stop_eth` | `merged_meta` |
| `event_toggle` | `clk_c` to `clk_a` | `toggle` | `toggle_merged`, the registered XOR of two toggles | `event_meta` |
| `pending_level` | `clk_b` to `clk_a` | `level` | `done_flag`, inverted on the way | `pending_meta` |
| `word_request` | `clk_a` to `clk_b` | `handshake request` | `send_toggle` | `request_meta` |
| `word_held` | `clk_a` to `clk_b` | `held word` | `send_word`, four flops | `receive_word`, two flops |
| `word_acknowledge` | `clk_b` to `clk_a` | `handshake acknowledge` | `return_toggle` | `acknowledge_meta` |
| `fifo_reset` | `clk_a` to `clk_c` | `reset assertion` | `core_reset_n` (`clk_a`) and `local_reset_n` (`clk_c`) | both `reset_chain` stages |

The launch patterns of `merged_stop` and `event_toggle` also take the two flops ahead of
the register, so the table stays the same when a fault removes the register. A parameter
`FAULT` builds the design with one fault, and each form is routed once on seed 1.

| `FAULT` | Logic ahead of the capture pin |
|---|---|
| `or` | `merged_meta` takes `stop_core \| stop_eth` |
| `xor` | `event_meta` takes `toggle_left ^ toggle_right` |
| `gate` | `pending_meta` takes `!done_flag && pending_enable`, the second a `clk_a` flop |
| `reset_xor` | the reset release is `core_reset_n ^ local_reset_n` |
| `reset_or` | the reset release is `core_reset_n \| local_reset_n` |
| `reset_data` | the reset release also takes the `data_bit` pin |

Every source that a fault puts in front of a capture pin is named in the row (the inputs
of the OR and the XOR), a flop on the capture clock (`pending_enable` and `local_reset_n`)
or a pin (`data_bit`). None of them makes a crossing path outside the table, so only the
glitch rule can fail the row, and a check without the rule passes every fault form. The
table fault that leaves `local_reset_n` out of its row is built the same way.

Synthesis can fold or move logic, so `results.py shape` reads each synthesized netlist
and prints the function of the LUT in front of every capture pin, with the flops, ports
and constants behind it. The reset pin is shown by the function that asserts it, so the
clean reset reads `nand(core_reset_n_TRELLIS_FF_Q, local_reset_n_TRELLIS_FF_Q)`. Every
fault case requires its netlist to show its fault first.

Some choices are left open by the rule's description, and these tests take one side:

- A row's kind is read from its source column, written exactly as above.
- A reset term on the capture clock (`local_reset_n`) is named in the launch field by its
  full cell name with a leading `+`, the check's mark for a term that may feed a reset gate
  but starts no measured path. Without it `fifo_reset` fails in the clean design.
- A pin in the cone of a reset input is a source like a flop, so the unnamed `data_bit`
  fails the row.
- A launch pattern may match flops that reach no capture flop (`stop_core` and `stop_eth`
  in the clean design), as the `*` launches of the project's table do.
- The AND of active-low terms is judged through the flop's reset polarity. Synthesis maps
  it to a NAND into the active-high LSR pin.
- A reset synchronizer driven straight from one flop with no LUT (`clear_reset`) passes.

## Run time

The whole run takes about 60 s, of which about 20 s builds the ten routed designs and the
rest runs the check 24 times.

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
| `crossing_netlist_parity_registered`, `crossing_netlist_reset_direct` | the clean design feeds `parity_meta` from the parity flop and the reset stages from `clear_hold` |
| `netlist_parity` | the `parity` form has the XOR of both status flops in front of `parity_meta` |
| `status_parity_logic_fails` | the `parity` form fails `status_parity` |
| `netlist_glitch_stop`, `_toggle`, `_inverter`, `_held_word`, `_reset_and` | the clean glitch design has the logic described above |
| `glitch_table_passes` | the glitch table passes on the clean glitch design |
| `stop_through_routing_passes` | no failure names `merged_stop` in that run |
| `level_through_inverter_passes` | the same for `pending_level` |
| `held_word_through_logic_passes` | the same for `word_held` |
| `reset_and_both_named_passes` | the same for `fifo_reset` |
| `netlist_or`, `_xor`, `_gate`, `_reset_xor`, `_reset_or`, `_reset_data` | each fault form has its fault |
| `stop_or_fails` | the `or` form fails `merged_stop` |
| `toggle_xor_fails` | the `xor` form fails `event_toggle` |
| `level_gated_fails` | the `gate` form fails `pending_level` |
| `reset_xor_fails`, `reset_or_fails` | those forms fail `fifo_reset` |
| `reset_data_term_fails` | the `reset_data` form fails `fifo_reset` |
| `reset_term_unnamed_fails` | the clean glitch design fails `fifo_reset` when its launch leaves out `local_reset_n` |
| `netlist_counter_data`, `netlist_counter_enable` | no held flop reaches the data or enable of the `receive_count` flops |
| `held_capture_unconnected_fails` | the clean glitch design fails `word_held` when its capture is `receive_*_TRELLIS_FF_Q receive_*_TRELLIS_FF_Q_?`, which also takes `receive_count` |

A case that expects a failure passes only on a clean non-zero exit, and only when its
control (the same run without the defect, `correct_table_passes` or the bound just
below) has passed. A glitch-rule case also needs its netlist case, and it must fail for
its own reason alone: a line `FAIL <crossing>:` for its row and no other `FAIL` line,
that crossing as the only `where` in the `failures` list of `crossings.json`, and
`crossings: 0 passed, 1 failed` as the last line. The control of every glitch fault is
`glitch_table_passes`, the same table on the clean design, and that of
`status_parity_logic_fails` is `correct_table_passes`.

A crash (a Python traceback, a signal or a time-out after 120 s) is never taken for a
failure. The check's JSON layout is not fixed, so `results.py` takes a row to be any
object that carries the crossing's name, and its delay to be the one number in it whose
key contains `delay` and does not name a bound, a limit or a pair. The runner prints
`N passed, N failed` and exits 1 if any case fails or the check is missing.
