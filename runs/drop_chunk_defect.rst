Queue-full drops of multi-chunk writes free the wrong chunk
=========================================================

Further mutant draws on ECO 1's patched copy (seeds 2 to 6) caught 73 to 83% of all mutants, under
the bar of 85% that the sign-off draw meets. Their survivors lie in logic that ECO 1 leaves as
released, so release 1.1's testbench (``eco/eco1/tb.patch``) gained runs aimed at them after the release
run. One of the new checks fails on the patched RTL and shows a parser defect that release 1.0 has
too.

Defect
------

The drops run now drops writes as well as reads on a full vault queue, then spends the link's whole
token pool on one-chunk writes and expects every chunk of the buffer in use. It fails::

    fail run/test=drops: BENCH FAIL, after: MISMATCH at cycle 15507 (10995000): the link holds 98 tokens
    with the buffer full

The parser registers the descriptor's four chunk numbers in the cycle that the tail arrives. Only the
first chunk takes a number granted in that same cycle, and slots 1 to 3 take the chunk list as it
stood before. A write of 48, 80 or 112 bytes takes a new chunk with its last flit in slot 1, 2 or 3.
When its vault's queue refuses the descriptor, the drop frees that slot's previous chunk, which may
belong to a live packet, and the new chunk is never freed. A descriptor that the queue takes uses
only its first chunk, so the defect shows only in queue-full drops. A host that keeps no more than 64
packets outstanding to each vault, as the specification's section "Vault queues and drops" requires,
never causes one.

The fix is a same-cycle bypass for slots 1 to 3, as slot 0 has. A probe on a copy of the patched RTL
with that bypass passed every run of the new testbench (``signoff run signoff/vru_eco1.toml --only
bench``: 16 of 16 items passed). The fix changes logic that ECO 1 does not cover, so it is left to
the next ECO. The drops run stays in with its failure listed in ``signoff/pending``; the sign-off
command takes coverage and mutants only when every run passes, so those two checks and the gate-level
drops run are listed with it.

Tests added
-----------

================  ===============================================================================
run               added
================  ===============================================================================
every run         a monitor that ``cfg_phase`` toggles every core cycle outside a joint reset of
                  ``rst_core_n`` and ``rst_cfg_n`` and is low inside one
mix               packets cut while the chunks below theirs are held, so a wrong freed chunk
                  overwrites a queued payload; the whole token pool spent on one-chunk writes;
                  four overflow drops sent against the token rule
ordering          writes in every tracker entry of eight vaults, each followed by reads of the
                  other blocks of its region (must pass) and of its own block (must wait)
drops             every counter carried out of its first byte and cleared with the byte full, each
                  ending at a value of its own; queue-full drops of writes; a clear of
                  ``AMO_UNEXPECTED`` against a line return in every cycle; the buffer-full check
credits           each vault's credit counter against the testbench's count after mixed traffic
atomics           reads of every vault pass while all 64 lines wait for their return
single_vault      the other vaults drain a backlog while their packets keep arriving
================  ===============================================================================

Mutants
-------

With the buffer-full check failing, the sign-off command draws no mutants on the new testbench. The
draws below were made on an uncommitted copy of it without that check and without the write drops
that meet the defect, to measure the new runs. They are figures of that copy, not of the committed
testbench.

======  =====================================  ==========================================
seed    before (all, control)                  after, on the copy (all, control)
======  =====================================  ==========================================
2       76.7% (23 of 30), 95%                  86.7% (26 of 30), 95%
3       83.3% (25 of 30), 90%                  96.7% (29 of 30), 100%
4       73.3% (22 of 30), 70%                  25 of 30 all caught, control not finished
5       under 85%, per-seed figure not kept    not run
6       80.0% (24 of 30), 90%                  not run
======  =====================================  ==========================================

Survivors that the new runs do not catch, with the reason where one was found by reading the RTL:

- ``vru_cfg`` byte-full flags of bytes 1 to 3 of a counter: set only after 65,280 events (byte 1) or
  more than 4e9 (byte 3), which no run reaches except for ``DROP_FULL[10]``.
- ``vru_req_path`` lane read enable stuck at 1: an extra SRAM read whose data the lane selects never
  pass to ``req_data``.
- drain count bits inverted: the count is reordered within groups of four and still ends a group at
  63, so the advertisement starts in the same cycle.
- ``s2_op`` bit inverted: the operation is stored and read back through the same inverted register.
- arbiter grant-above bit: the testbench does not check round-robin order across vaults.
- ``vru_clk_div`` phase held low, two tracker match terms, a FIFO entry's gated clock inverted and a
  vault 14 bypass control mutant: not analysed.

Not checked
-----------

The draws with seeds 4 to 6 and the default draw were not repeated on the copy. The new checks were
not run against release 1.0's RTL. The testbench loses track of packets numbered past 65,535, because
its records carry 16 bits of the packet number; no run reaches that count before its last step.
