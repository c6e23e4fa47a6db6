# Write-buffer checkers

The write buffer of `window_store` has 14 entries and up to three writers in a cycle: the posted write-back of cycle 4 (`post_valid`), the PDU write (`pdu_write`) and the walker's write (`walker_write`). A writer whose index is already held merges into that entry, and otherwise takes a free entry, the lowest for the posted write, the highest for the PDU write and the lowest but the posted one for the walker. Each entry is reserved by a credit that `update_pipe` takes and `window_store` returns (specification, sections Credits and stalls and Window store). The checks here hold the store to these rules. They are the project's own checks. They are not part of sign-off and do not count at a release.

## Checkers in the benches

`store_bind.sv` binds three checkers into every `window_store`, one in the partition bench and eight in the top bench. `make checkers` builds both benches in Verilator (`--binary --timing`) with the checkers and the behavioural clock-gate model of the lockstep comparison, and runs the 24 runs of both design files from the repository root, three at a time.

| Checker | Checks in every cycle after reset | Counts |
|---|---|---|
| `store_writer_check` | No entry is chosen by two writers. A write that does not go straight to its bank chooses exactly one entry, which is free or holds its index, and a writer that does not write chooses none. No two held entries hold one index. | cycles, writes, entries taken, merges, direct writes |
| `store_credit_check` | The credit count of `update_pipe` balances the entries (see below). | cycles, lowest free count |
| `store_read_check` | Every NACK read and granted walker read returns, in cycle 2, the newest value written to its index, against a shadow of the 1,024 window entries. The posted and walker writes of cycle 2 count, because the store forwards them. A PDU write of cycle 2 does not. Reads of entries not written since reset are counted apart and not compared. | reads checked, reads of unwritten entries |

The credit balance, derived from `update_pipe` and `window_store`, is

    store_credits + held entries + s2_valid + s3_valid + p4_valid + tokens + walker_write = 14

An SN or scrub takes its credit in cycle 1 and holds it through cycles 2 to 4, where the write-back is posted or the credit returns. The walker holds up to two tokens and its registered write. A PDU write takes its credit in the cycle that writes it, so it holds none across a clock edge.

A checker prints `CHECK ERROR` with its instance, the cycle and the case, and its counts at the end of the run. A run passes when it prints BENCH PASS, no checker reports an error and every checker has checked something. The top's `ring` run neither writes nor reads a window, so there it must show no write and no read at all, and only the credit balance counts cycles.

`make checkers-selftest` plants one fault for each checker by sed in a copy of the RTL, builds the partition bench three times and passes only when each sed changed its line and each fault's own checker reports an error.

| Fault | Checker | Run |
|---|---|---|
| The walker takes the highest free entry, as the PDU write does | `store_writer_check` | `+test=bank` |
| The credit of a PDU write that goes straight to its bank is not returned | `store_credit_check` | `+test=workload` |
| A read does not take the newest copy from a held entry | `store_read_check` | `+test=workload` |

On the RTL of commit `3dc2312`, `make checkers` passed all 24 runs. The partition bench checked 339,247 reads, 191,183 writes and 273,022 balanced cycles over its 12 runs, and the top bench 1,587,495 reads, 219,123 writes and 3,681,832 cycles over its eight instances. The selftest caught the walker fault at cycle 12,042 of the `bank` run, the dropped credit at cycle 30 and the missing forward at cycle 63 of the `workload` run.

## Proof of one writer per entry

`make store-proof` proves with SymbiYosys that no write-buffer entry is chosen by two writers in one cycle. The proof holds `window_store` alone with 14 entries, `test_enable` at 0, bank read data left free, and each entry's clock gate taken as an enable of its registers, which is what the gate does. `store_proof.sv` stands in for the store's callers with the credit logic of `update_pipe`.

| Constraint | Source |
|---|---|
| An SN or scrub enters cycle 1 only with 3 credits free, and is posted in cycle 4 or returns its credit there | `update_pipe`, `store_ok`, `post_valid` and `op_store_return` |
| The walker takes a token while busy with 4 credits free, holds at most two, and drops them when not busy | `update_pipe`, `token_take` and `token_drop` |
| The walker writes only while busy and with a token, one cycle after it decides | `window_walker`, `write_now` and `write_valid` |
| A notification is accepted under `pdu_ready`, registered from 5 free credits, and writes in the next cycle | `update_pipe`, `pdu_ready` and `p_take` |
| A PDU write never has the index of a posted write or a walker write in the same cycle | The PDU writes TX_Next, outside the window, and the other two write SNs inside it |
| A posted write and a walker write never have one index in one cycle | `window_walker`, `head_in_flight` |

Three properties are proved by k-induction (smtbmc, depth 2), each with the others as assumptions: the credit balance above with the bounds of the tokens, the credits under `pdu_ready` and the drain candidate (yices, with one entry per index of the cycle before), one writer per entry (yices, with the balance of its own cycle) and one entry per index (z3, with both of its own cycle). A cover shows that the three writers can each take a free entry in one cycle, and a bounded check of the planted walker fault must find two writers of one entry. Any other result, a time-out included, fails.

On the RTL of commit `3dc2312` the balance was proved in 28 s, one writer per entry in 1 s and one entry per index in 27 s, the cover was reached at step 4 and the fault gave a counterexample at step 3, 28 s in all with the five tasks three at a time. CI runs it with the checkers and their selftest.
