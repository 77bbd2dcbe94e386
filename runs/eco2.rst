ECO 2: a queue-full drop frees the chunks that its write took
=============================================================

Releases 1.0 and 1.1 registered the descriptor's chunk list in the tail's cycle with a same-cycle
bypass for slot 0 only. A write of 48, 80 or 112 bytes takes a chunk with its tail flit into slot 1,
2 or 3, so when its vault's queue refused the descriptor, the drop freed the chunk that the slot held
before the packet and never freed the new one (run record "Queue-full drops of multi-chunk writes
free the wrong chunk"). ECO 2 gives slots 1 to 3 the same bypass, so every slot takes the chunk
number granted in the tail's cycle and a dropped write frees exactly the chunks that it took, once
each. The change is ``eco/eco2/rtl.patch`` (``vru_parser.sv``); the testbench and reference model
follow in ``eco/eco2/tb.patch`` and ``eco/eco2/model.patch``. Make applies them after ECO 1's
patches to a copy in ``build/eco2/src``. The ECO stage (``make eco2-gds``) is ECO 1's stage given
ECO 2's name, patch set and start: release 1.1's final database, which the flow rebuilds byte for
byte.

Search for siblings
-------------------

The RTL of release 1.1 with the fix was searched for the same hazard: a list, table or register
that one event writes while another reads it in the same cycle, where a sibling path has a bypass.
No further instance was found. The places read, with the reason from the RTL why the stale value
cannot reach an output or corrupt state:

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - place
     - read and written in one cycle
     - verdict
   * - parser, open-packet drop (``drop_en_q``, ``drop_chunk_q``)
     - the held mask and chunk list, which a take writes
     - a take needs a body flit without error and a drop comes from the other arms of the open
       state, so no take falls in a drop cycle
   * - parser, queue-full drop against an open drop (the free mux)
     - a slot of ``drop_free_chunk`` picks the descriptor's or the open packet's chunk
     - a descriptor completed in a drop cycle is a one-flit read, whose held mask is zero
   * - parser, drop tokens
     - ``lng`` read while a new header writes it
     - the old value is the cut packet's length, which is wanted
   * - chunk offer after a take (parser and packet buffer)
     - ``chunk_id`` is refilled one cycle after the take
     - masked by ``chunk_take_q``; a take needs an odd flit count, so takes are never adjacent
   * - packet buffer free list
     - the frees of a cycle and that cycle's refill
     - a bitmap without head or count; both land, and freed chunks are offered two cycles later,
       before a flit bought with their tokens can reach the parser
   * - chunk link table
     - an entry written and read
     - the read comes at least five cycles after the packet's last write
   * - token counter
     - request and drop returns of one cycle
     - summed in one register (at most 4 + 10)
   * - vault queue occupancy and full flag
     - ``queue_full`` read in the cycle of a pop
     - a descriptor offered in the cycle that frees the 64th place is refused and counted, as the
       specification states; parser and queue decide from the same flag
   * - vault queue SRAM and head prefetch
     - write and read pointers; an arrival against the head
     - pointers differ whenever both ports are enabled; the arrival is bypassed into the head
       flags and the tracker's match bits
   * - tracker entries
     - allocate, retire and match bits
     - allocation and retire never meet in one entry, and the arrival is bypassed
   * - atomic engine line allocation, ready list and context
     - a line allocated one cycle late, the list head, the context at the write-back grant
     - masked or bypassed on every path; allocation and write-back grant never share a cycle
   * - credit counter
     - the counter read before the grant of the cycle
     - as the interface specification states; reached only by a switch that breaks its credit rule
   * - error counters
     - a clear and an event in one cycle
     - bypassed, the counter reads 1

This search rests on reading the RTL. The clock divider, the synchronizers and the AXI handshake were
not searched, and no testbench run aims at the refusal in a pop cycle.

How the stage ran
-----------------

The patched copy is synthesized with release 1.0's settings. The cone search compares it with ECO 1's
synthesized netlist and finds the 24 registers of chunk slots 1 to 3 (``desc_chunks[8]`` to
``desc_chunks[31]``), whose new cones read 49 gates that release 1.1's layout already has::

    eco_cones: 48648 sinks, 19110 with another structure, 24 changed
      changed u_parser.desc_chunks[10]$_DFFE_PP_/D ... desc_chunks[8] to [31]
    eco_cones: 178 candidate nets of the layout tried, 131 nets of the new cones found there
    eco_cones: 25 cells in the new cones, 50 leaves, 49 of them released gates

Synthesis folds the bypass into the register's enable mux, so the new cones are one AO32 or AO21
gate for each register (23 and 1) and a NOR2 that decodes the slot. Each takes
the place of the released mux that it replaces (moved at most 0.94 um by legalization). The layout
stage needed no setup repair round, since the flow's own timing after routing the new cones was met::

    [INFO FLW-0986] after routing the new cones: setup slack 3.3 ps
    [INFO FLW-0985] ECO: 25 cells added, 24 removed, 103 nets rerouted, fill cells 100260 before and 100265 after
    [INFO FLW-0970] 0 router violations in .../5_2_eco2_drc.rpt

The stage took 2 minutes 40 seconds with 8 threads (synthesis 12 s, cone search 105 s, layout 9 s,
finish and GDS 29 s). The equivalence checker proved the final netlist equal to the twice-patched RTL
in 24 s (``make equiv-eco2``)::

    Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode replace ...
    equiv-eco2: exit 0 in 24 s

Before ECO 2 was run, the ECO scripts were merged into one set: one extraction script for the timing
ECO of the flow and the functional ECO, one cone walk for the search's signatures and supports, one
reroute procedure, and one make template for both ECOs. Release 1.0's final DEF (md5
``02be24933ece870798aacc8d00703410``, as in release 1.1's release run) and ECO 1's
(``2c710629402a7de6650384de7eda8957``) came out byte for byte the same as with release 1.1's
scripts, which were run beside the new ones on the same machine with 8 threads.

Result
------

ECO 2's own targets stand as goals in ``signoff/vru_eco2.toml``, derived as ECO 1's were: the plan's 25
cells with a tenth for repair buffers (at most 28 added), no start cell moved or resized, and at most
1.5 times the 103 nets whose pins change rerouted (155). The frozen check holds ports, pins, pin order,
outline, placement and clock tree to release 1.1's final DEF, with the 24 removed gates listed under
``except``. ECO 2's whole sign-off run with ``--record``, on a clean clone of commit ``61502a0``
(``make signoff SIGNOFF_ARGS=--record``, with ECO 1's testbench, before ECO 2's testbench patch),
printed ``SIGNOFF PASS vru_eco2: 29 passed`` and wrote ECO 2's rows of ``runs/signoff.csv``::

    PASS  frozen       7 of 7 items passed, 362 s
        pass ports, pins, pin_order, outline, placement, clock_tree: 0 changes
        pass listed: 0 frozen.except names that match no change
        note: placement: frozen.except allows 24 changes
    PASS  goals        7 of 7 items passed, 0 s
    figures: cells_added=25 cells_removed=24 cells_resized=0 cells_moved=0 nets_rerouted=128

.. list-table:: release 1.1 (its release run) and release 1.2 (the run above)
   :header-rows: 1

   * - figure
     - release 1.1
     - release 1.2
   * - cells added, removed, resized, moved
     - 55, 36, 0, 0 (against release 1.0)
     - 25, 24, 0, 0 (against release 1.1)
   * - nets rerouted (the frozen check's count)
     - 293
     - 128
   * - setup slack, func SS (ps)
     - +29.0
     - +29.0, the same path (``u_cfg.cmd_addr[9]`` to ``u_cfg.response_data[0]``)
   * - hold slack, func SS and FF (ps)
     - +19.3, +6.6
     - +19.3, +6.5
   * - hold slack, shift FF (ps)
     - +6.9
     - +6.9
   * - router violations in the final report
     - 0
     - 0
   * - cell area (um2), synthesized cells
     - 15,571, 89,100
     - 15,571, 89,190
   * - power on the workload (mW)
     - 303.5
     - 303.5

Hold at FF reads 0.1 ps less than in release 1.1, on a path that holds none of ECO 2's cells
(``scan_in[12]`` to ``u_cfg.axi_rresp[1]``); the cause was not traced. The own checks passed
on ECO 2's layout with the figures of release 1.1 (insertion 352.9, 248.1 and 421.0 ps at SS, skew
6.1 and 9.1 ps, hold buffers 2.05% of cell area, SLVT 9.55%, scan shift through all 16 chains, no
unknown control output after reset).

What failed on the way
----------------------

The first ``make signoff`` ran release 1.0's and ECO 2's whole sign-off runs side by side while
mutant draws shared the machine. The kernel's out-of-memory handler stopped release 1.0's run after
846 s (``Out of memory: Killed process ... (python3) ... anon-rss:13011420kB``); the sign-off
command's own process held 13 GB, and the machine has 47 GB. ECO 2's run went on and passed. ``make
signoff`` now runs the two whole runs one after the other, with release 1.0's own checks beside ECO
2's run. Release 1.0's rows of ``runs/signoff.csv`` were not renewed, since its layout is byte for
byte that of release 1.1's release run.

Tests of the change
-------------------

The testbench patch (``eco/eco2/tb.patch``) and the generator patch (``eco/eco2/model.patch``) add
two generated cases, written by the twice-patched reference model (``make eco2-cases``) into
``tests/cases/eco2_*.hex``. The cases of release 1.0 and 1.1 are not changed, and the patched
generator writes them again byte for byte.

- ``eco2_full_drops``, at the end of the drops run: vaults 13, 14 and 15 get no credits, so each
  queue takes 63 reads and a write of 48, 80 or 112 bytes, and the next write of that size to the
  vault is dropped as full. One-chunk writes to the other vaults follow each drop, so a chunk freed
  by mistake is taken again at once. The credits then return and every request is checked against
  the model.
- ``eco2_map_bytes``, at the end of the cfg_bytes run: eight ``VAULT_MAP`` writes with partial strobes,
  accepted and refused, between packets, each followed by a read and a write to every vault at an
  address that the map before the write gives to another vault. The model's response and the value
  read back are in the case, so ECO 1's register rule of the model is now called by a committed case.
- ``round_robin_order``, at the end of the single_vault run: every vault holds a backlog of
  one-request packets behind a gate; once the gates retire, the head grants must visit the 16 vaults
  once each and then repeat that order exactly, with write-backs granted between them, as the
  interface specification states for a write-back that meets a waiting head. The specification gives
  no direction for the round robin, so the check asks only for a fixed order.

On release 1.1's RTL the drops run fails at ECO 1's buffer-full check::

    MISMATCH at cycle 15507 (10995000): the link holds 98 tokens with the buffer full

With the new case moved to the start of the run on a scratch copy of the testbench, it fails on all
three sizes, because the queued write of each size sends the data of a later write that took its
freed chunk::

    MISMATCH at cycle 857 (609000): data differ: vault 13 kind 1 addr 1fc68d75 tag 03f id 0
    MISMATCH at cycle 884 (628000): data differ: vault 14 kind 1 addr 0e1706fa tag 088 id 0
    MISMATCH at cycle 911 (647000): data differ: vault 15 kind 1 addr 129de07f tag 0d1 id 0

``eco2_map_bytes`` passes on release 1.1 and, moved to the start of the cfg_bytes run on a scratch
copy, fails on release 1.0's RTL at the first byte write::

    MISMATCH at cycle 178 (127000): AXI write of 004 gave 00000000 (response 2), expected 00000000 (response 0)

Mutants made by hand on a copy of ECO 2's RTL, each run with every run of the testbench:

.. list-table::
   :header-rows: 1

   * - mutant
     - result
   * - ``take`` stuck at 0 in the new bypass (``vru_parser.sv``, the released defect)
     - drops fails: "the link holds 98 tokens with the buffer full"
   * - ``chunk_slot == slot`` inverted in the new bypass
     - drops fails: "the link holds 218 tokens with the buffer full"
   * - bit 9 of ``above_grant`` stuck at 1 where the arbiter loads ``above_last``
     - single_vault fails: "the round-robin window holds only 44 head grants"
   * - bit 5 of ``above_last`` stuck at 0 in ``masked``
     - single_vault fails: "round robin: vault 13 granted twice among 16 head grants from grant 32"
   * - ``above_last`` loaded also on a write-back grant
     - single_vault fails: "round robin: head grant 69 went to vault 0, the order before gives vault 5"

Every other run passes with each of them.

Mutant draws
------------

The sign-off command's mutant draws with seeds 2 to 6 were made on ECO 2's configuration (``signoff run
signoff/vru_eco2.toml --only design,bench,mutants --seed N``). On the testbench of the release commit
they caught 86.7, 96.7, 86.7, 83.3 and 90.0% of the 30 mutants over all modules (seed 5 under the bar
of 85%; over all 50 mutants, seed 4 reached 82%). Checks aimed at their survivors were then added
to the testbench after the release run (commit ``95cfcbc``), and the five draws were made again on it:

======  ===============================  ==============  =============  ===============================
seed    all modules                      control         all 50         survivors (draw number)
======  ===============================  ==============  =============  ===============================
2       27 of 30 (90.0%), 1 equivalent   19 of 20 (95%)  46 (92%)       3, 4, 6, 92
3       29 of 30 (96.7%)                 20 of 20        49 (98%)       22
4       27 of 30 (90.0%)                 18 of 20 (90%)  45 (90%)       2, 11, 12, 95, 109
5       28 of 30 (93.3%), 1 equivalent   19 of 20 (95%)  47 (94%)       9, 17, 107
6       29 of 30 (96.7%)                 19 of 20 (95%)  48 (96%)       11, 103
======  ===============================  ==============  =============  ===============================

Seed 5 drew a mutant in ECO 2's changed line (``take && chunk_slot == slot`` inverted in
``vru_parser.sv``), which the drops run caught ("the link holds 244 tokens with the buffer full").

.. list-table:: checks added for the survivors
   :header-rows: 1
   :widths: 16 54 30

   * - run
     - check
     - catches
   * - ordering
     - in every vault a write takes each tracker entry in turn, the lower ones held by other regions'
       writes; reads of the other blocks of its region must pass it, and a read of its own block must
       wait at the head in each of the four prefetch places; the vaults are released one at a time
     - the tracker's place match bit, arrive block term, entry load, next-packet match bit and match
       enable (seed 2 #1, seed 4 #1 and #101, seed 5 #28, seed 6 #28)
   * - ordering
     - a write in each prefetch place and a read of its block one to three places behind; a write and
       a read of its block sent to an idle vault 0 to 3 link cycles apart, with the write in every place
     - the queue's pair update and same-cycle arrival term (seed 4 #102, seed 5 #29, seed 6 #4)
   * - credits
     - every vault's credit counter brought to 63 and given one more credit, then reads to every vault
     - a counter that wraps past 63 (seed 5 #104)
   * - single_vault
     - every vault drains a full queue while its packets keep arriving
     - vault 14's bypass control (seed 4 #96)
   * - every run, resets
     - the first clk_cfg edge at the 4th and the first ``axi_arready`` at the 17th core edge after a
       joint reset; two more joint resets whose release falls in either divider phase
     - the divider's stop line (seed 5 #10)

The ordering run grew from 33,964 to 76,416 core cycles and single_vault from 4,160 to 15,460; all
twelve runs take 2.8 to 5.1 s in the sign-off command's build, against the bench's limit of 40 s.

Survivors left, with the reason from the RTL:

- Equivalent: ``drain_count`` bit 1 or 2 inverted (the count visits its values in another order within
  each group and still reads 63 at the 64th cycle, the only value compared); ``s2_op[0]`` inverted (the
  operation passes the register twice, into and out of the context store, and the inversions
  cancel); bit 2 of ``owed - 1`` stuck at 0 (``owed`` is 1 to 4 while stored); bit 4 of ``returned``
  stuck at 0 (at most 14 tokens return in one cycle).
- No output change at zero delay: bank 3's read enable stuck at 1 (an extra buffer read whose lane
  select is zero); the link FIFO entry's inverted gated clock and a queue SRAM's inverted write
  clock (the same word is written half a cycle early, and it is read only after the synchronized or
  registered pointer moves). These are timing faults, not functional ones.
- Out of a short run's reach: the counters' byte-full flags and carries of bytes 1 to 3, which need
  65,536 to 4e9 events; one counter (``DROP_FULL[10]``) is carried past 65,535 in the drops run.
- Not caught and not shown equivalent: the divider's phase held low (seed 2 #6) and ``core_hold``
  stuck at 0 (seed 5 #17). Each moves the clk_core cycle, within one clk_cfg cycle, in which the
  configuration port applies a command or leaves reset. A probe showed one difference: a write
  whose ``rst_core_n`` falls two core cycles after its handshake completes OKAY on the design and gets
  no response with the first mutant. The specification states neither outcome at that resolution, so
  no check was written from it; these two stay as known weaknesses of the testbench.

Coverage on the final testbench was 99.6% of lines (950 of 954) and 99.0% of branches (407 of 411),
against release 1.1's 98.8% and 98.0%. The points not reached are in the parser: a header whose eop
does not match an LNG that is right for its command, and an overflow drop in a flit that is not the
eop.

The release run (commit ``1569104``) took the testbench before these checks. The testbench of
``95cfcbc`` passed the sign-off command's bench check on the RTL in each of these draws, and its
gate-level check on ECO 2's synthesized and final netlists (``signoff run signoff/vru_eco2.toml --only
gatesim``, 24 of 24 items in 315 s) outside a whole run. The simulator build of the flow's make include
(``make -f tools/sim.mk sim-verilator``) was run on ECO 2's RTL only with ECO 1's testbench (12 of 12
runs passed), and takes over 40 minutes to compile the bench on this machine.
