Mutant draws of release 2.0
===========================

The sign-off command's mutant check was run on release 2.0's RTL and configuration (commit
``17422a7``, the release commit) with the locked testbench and its twelve runs. Each draw is a run of
its own, one at a time::

   signoff run signoff/vru.toml --only design,bench,mutants --seed N -j 3 --out build/mutants4/seedN

Draw 1 is the default draw of the release run (``runs/signoff_release_2_0.rst``). Survivors are
named below as seed and number (s5#18).

Results
-------

Every draw met both bars: 85% of the 30 mutants over all modules and 70% of the 20 more in control
logic. No survivor was proved equivalent by the command, so each class below rests on reading the
RTL and, where stated, on runs of a scratch copy.

.. list-table::
   :header-rows: 1

   * - seed
     - all modules (bar 85%)
     - control (bar 70%)
     - survivors
   * - 1
     - 28 of 30 (93.3%)
     - 19 of 20 (95%)
     - 10, 21, control 106
   * - 2
     - 26 of 30 (86.7%), 1 more proved equivalent
     - 19 of 20 (95%)
     - 3, 4, 6, 12, control 92
   * - 3
     - 29 of 30 (96.7%)
     - 20 of 20 (100%)
     - 23
   * - 4
     - 26 of 30 (86.7%)
     - 18 of 20 (90%)
     - 2, 10, 12, 13, control 95, 109
   * - 5
     - 29 of 30 (96.7%), 1 more set aside and redrawn
     - 19 of 20 (95%)
     - 18, control 107
   * - 6
     - 28 of 30 (93.3%)
     - 19 of 20 (95%)
     - 11, 12, control 103

Seed 5's set-aside mutant held a link FIFO entry gate's test enable at 0, which shows only in scan
mode. Seed 2's proved mutant was the core reset synchronizer's second stage stuck at 1 in the
atomic engine's line-free reset.

Earlier draws are not counted here. Seeds 2 to 4 first ran on the RTL with the register-bank gates
(commit ``7d74686``), which was not released; they caught 90.0, 93.3 and 93.3% over all modules, and
the three mutants that they drew in the bank gates' own cells were caught. Seeds 2 to 6 then ran on
the released RTL before the gate checks moved into their own module, with the design file's eleven
runs, without ``cfg_bytes``: 90.0, 93.3, 90.0, 90.0 and 93.3%. There a ``VAULT_MAP`` byte mutant
(``map_data[23]`` stuck at 0) survived, which the ``cfg_bytes`` run catches; that finding put the run
back into the design file before the release commit.

Survivors in the clock gating
-----------------------------

Twenty-one mutants over the six draws fell in the SRAM gates, the macros' enable and clock pins or
the link FIFO's entry gates, and one more was set aside. Sixteen were caught by a mismatch or a hang.
The five left and the two enable supersets upstream of the SRAM wrappers are these:

.. list-table::
   :header-rows: 1
   :widths: 8 16 32 12 32

   * - draw
     - module
     - mutation
     - class
     - reason
   * - s1#10
     - ``vru_sram_gate``
     - packet buffer bank 2's read gate, SE pin inverted
     - power only
     - With ``scan_mode`` at 0 the gate is always open; the macro still reads only while ``ren_in`` is high.
   * - s2#12
     - ``vru_sram_gate``
     - line store (low half) read gate, SE pin inverted
     - power only
     - As s1#10.
   * - s6#12
     - ``vru_sram_gate``
     - packet buffer bank 0's read gate, SE pin stuck at 1
     - power only
     - As s1#10.
   * - s4#10
     - ``vru_sram_gate``
     - queue 4's write gate, CLK pin inverted
     - timing only
     - The gate passes the falling edge inside the cycle whose write enable is high, so the macro writes the same address and data half a cycle early. The queue never reads a row in the cycle that writes it, so no port changes without delays.
   * - s4#13
     - ``vru_icg``
     - link FIFO entry 3's gate, CLK pin inverted
     - timing only
     - The word is written half a cycle early and read only behind the synchronized write pointer, as for release 1.2's inverted FIFO-entry clock.
   * - s2#4
     - ``vru_req_path``
     - ``pick_read_en[3]`` stuck at 1 into ``read_en_d``
     - power only
     - Packet buffer bank 3 is read, and its gate opened, in every cycle without a write-back. No lane selects its word unless the request itself reads bank 3.
   * - s1#21
     - ``vru_vault_queue``
     - queue 14's ``read_lane[0]`` stuck at 1
     - power only
     - An extra read of a bank that the request never selects, release 1.2's survivor 20.

The gate checks in the SRAM wrappers take part only in the testbench's runs on the RTL. The
mutated design of the draws is the flattened design as Yosys reads it, and its netlist holds none of
the checks' code, so no draw can be caught by a gate check. Survivors of the same kinds, from the
earlier draws, were therefore also made by hand on a scratch copy of the released RTL, with the
checks as they stood before they moved into their own module (the same logic, with other messages),
and each was run with all twelve runs of the locked testbench:

.. list-table::
   :header-rows: 1

   * - mutation on the scratch copy
     - result
   * - queue 0's read gate SE pin tied to 1
     - every run stops at 2 ns: ``gen_queue[0].u_queue.u_sram: read clock gate open with no read``
   * - queue 12's write gate SE pin tied to 1
     - every run stops at 2 ns: ``gen_queue[12].u_queue.u_sram: write clock gate open with no write``
   * - queue 0's wrapper test enable tied to 1 (both gates open)
     - every run passes, because the checks run only while the wrapper's test enable is 0
   * - queue 13's write gate clock inverted
     - every run passes
   * - ``pick_read_en[3]`` held at 1 (s2#4)
     - every run passes
   * - none
     - every run passes

SE pin mutants such as s1#10, s2#12 and s6#12 are thus caught by the locked testbench on the RTL, and
survive only because the draws' design carries no checks. A test enable tied open at the wrapper, which the checks skip,
was not drawn. The checks count gated edges between falling edges of clk_core, so they do not see an
edge moved by half a cycle (s4#10), and they compare each gate with its own port enable, so they do
not see an enable that is too wide for both (s2#4, s1#21). Only the power check of a whole run, at
the workload and against the 150 mW goal, would show such an enable in the design.

Other survivors
---------------

.. list-table::
   :header-rows: 1
   :widths: 12 14 34 12 28

   * - draw
     - module
     - mutation
     - class
     - reason
   * - s1#106 (control)
     - ``vru_vault_queue``
     - queue 8's ``enq_here`` stuck at 1 as the staging load condition
     - equivalent
     - The staging then loads in every cycle and holds the same descriptor in every cycle that
       reads it (release 1.2's survivor 106).
   * - s2#92 (control), s4#12
     - ``vru_token``
     - ``drain_count`` bit 1 or bit 2 inverted
     - equivalent
     - The count visits each group of values in another order and still reads 63 at the 64th cycle,
       the only value compared.
   * - s4#2
     - ``vru_req_path``
     - ``s2_op[0]`` inverted
     - equivalent
     - The operation passes this register into the context store and again on the way out, and the
       two inversions cancel.
   * - s4#109 (control)
     - ``vru_tracker``
     - bit 2 of ``owed - 3'd1`` stuck at 0
     - equivalent
     - ``owed`` is 1 to 4 while an entry is valid.
   * - s6#11
     - ``vru_token``
     - ``returned[4]`` stuck at 0
     - equivalent
     - At most 14 tokens return in one cycle.
   * - s2#3
     - ``vru_cfg``
     - ``DROP_FULL[14]`` (0x078), bit 29 stuck at 0 in byte 3's full flag
     - not reached
     - Needs byte 3 at 0xFE, about 4.3e9 drops.
   * - s3#23, s5#107 (control)
     - ``vru_cfg``
     - ``DROP_FULL[0]`` (0x040), byte 1's full flag never set
     - not reached
     - Shows at the 65,536th drop to vault 0. Only ``DROP_FULL[10]`` is carried past 65,535 (drops
       run).
   * - s4#95 (control)
     - ``vru_cfg``
     - ``CRD_UNEXPECTED`` (0x020), byte 3 never steps
     - not reached
     - Needs 16,777,216 events.
   * - s6#103 (control)
     - ``vru_cfg``
     - ``DROP_FULL[9]`` (0x064), byte 3 never steps
     - not reached
     - Needs 16,777,216 drops.
   * - s2#6
     - ``vru_clk_div``
     - ``stop`` stuck at 1 as the condition of ``phase <= 1'b0``
     - not checked
     - The divider's phase held low, release 1.2's seed 2 #6. It moves the core cycle in which the
       configuration port applies a command or leaves reset, within one clk_cfg cycle.
   * - s5#18
     - ``vru_cfg``
     - ``core_hold`` stuck at 0
     - not checked
     - As s2#6 (release 1.2's seed 5 #17).

Neither a test nor a proof
--------------------------

These survivors are caught by no run and were not proved, and are open:

- the divider's phase held low (s2#6) and ``core_hold`` stuck at 0 (s5#18), both open since release
  1.2; the specification now states the timing that they move, but the testbench is locked
- the counter flags and carries that a short run does not reach (s2#3, s3#23, s4#95, s5#107,
  s6#103)
- the two inverted gate clocks (s4#10, s4#13), faults of timing that only static timing of the
  netlist can show
- the two read enables that are too wide (s2#4, s1#21), which change only power

The equivalent survivors rest on the reasons above, as in release 1.2. The SE pin mutants (s1#10,
s2#12, s6#12) have a test in the gate checks, which the draws cannot run. The testbench is locked
for this release, so no survivor got a new test.

Compared with release 1.2's draws on ECO 2's configuration, every survivor but the SE pin mutants,
which are new with the SRAM gates, is of a kind that release 1.2's records list. Release 1.2 lists
its queue SRAM's inverted write clock and bank 3's read enable, which return here through the gate's
clock pin (s4#10) and its enable (s2#4).

Coverage
--------

The release run's coverage check read 99.6% of lines (959 of 963) and 99.0% of branches (409 of
413), against 90% for each, with all twelve runs. The points not reached are in the parser, as in
release 1.2: lines 171 to 174, a header whose eop does not match an LNG that is right for its
command, and the else arm at line 199, an overflow drop in a flit that is not the eop.
