Mutant draws of release 2.2
===========================

The sign-off command's mutant check was run on ECO 3's patched copy of the RTL (``build/eco3/src``,
written by ``make eco3-src`` from ``eco/eco3/rtl.patch`` of ``7c16d7a``) with ECO 3's testbench and
reference model of ``1025e39``. The lock cases run at the end of the cfg_bytes run, so the bench keeps
its twelve runs. Seeds 2 to 6 were drawn one after another, each into its own folder::

   signoff run signoff/vru_eco3.toml --only mutants --seed N -j 4 --out build/signoff/tb_eco3_mutN

A draw took about 480 s. Survivors are named as seed and number (s2#4), as in
``build/signoff/tb_eco3_mutN/mutants/mutants.csv``.

Results
-------

Every draw met both bars: 85% of the 30 mutants over all modules and 70% of the 20 more in control
logic. The command proved no survivor equivalent, so each class below rests on reading the RTL. Seed
2's report (``build/signoff/tb_eco3_mut2/report.json``) reads::

   all      90 % (at least 85), 27 of 30 caught (0 others proved equivalent)
   control  95 % (at least 70), 19 of 20 caught (0 others proved equivalent)

.. list-table::
   :header-rows: 1

   * - seed (folder)
     - all modules (bar 85%)
     - control (bar 70%)
     - survivors
   * - 2 (``tb_eco3_mut2``)
     - 27 of 30 (90.0%)
     - 19 of 20 (95%)
     - 4, 5, 12, control 92
   * - 3 (``tb_eco3_mut3``)
     - 29 of 30 (96.7%)
     - 20 of 20 (100%)
     - 17
   * - 4 (``tb_eco3_mut4``)
     - 27 of 30 (90.0%)
     - 18 of 20 (90%)
     - 2, 11, 14, control 96, 109
   * - 5 (``tb_eco3_mut5``)
     - 28 of 30 (93.3%)
     - 20 of 20 (100%)
     - 14, 17
   * - 6 (``tb_eco3_mut6``)
     - 27 of 30 (90.0%), 1 more set aside and redrawn
     - 19 of 20 (95%)
     - 11, 12, 13, control 103

The lock's spare cluster (``gen_spare_core[7]``) now drives the design, so the check keeps its clock gate,
tie cells and first flop where release 2.1's draws held no spare cell, and the numbering moved against
release 2.1's draws from seed 3 on.

The lock logic was drawn in seeds 2, 4 and 5, and every such mutant was caught:

.. list-table::
   :header-rows: 1

   * - draw
     - mutation
     - caught by
   * - s2#16
     - the lock flop's D input (``gen_spare_core[7].u_spare.flop0_d``) stuck at 0
     - cfg_bytes (lock cases)
   * - s4#8
     - the same D input stuck at 1
     - cfg
   * - s4#93
     - ``u_cfg.map_lock`` stuck at 1
     - cfg
   * - s5#20
     - ``core_hold`` stuck at 0 (release 1.2's survivor)
     - resets
   * - s5#108
     - DROP_FULL[0]'s byte 1 never steps
     - drops
Seed 6's set-aside mutant (s6#18) held atomic context 10's bank gate test enable at 0, as release 2.1's
s6#17.

Survivors
---------

.. list-table::
   :header-rows: 1
   :widths: 12 14 34 12 28

   * - draw
     - module
     - mutation
     - class
     - reason
   * - s3#17, s5#17
     - ``vru_spare``
     - the lock cluster's clock gate, SE pin inverted (``gen_spare_core[7].u_spare.low``)
     - equivalent
     - The gate's enable is tied high, so the gate is always open and its test enable changes nothing.
   * - s2#5
     - ``vru_req_path``
     - ``pick_read_en[3]`` stuck at 1 into ``read_en_d``
     - power only
     - As release 2.1's s2#5: bank 3 is read in every cycle without a write-back, and no lane takes its
       word unless the request reads bank 3.
   * - s2#12
     - ``vru_sram_gate``
     - line store (low half) read gate, SE pin inverted
     - power only
     - As release 2.1's s2#12: the macro reads only while ``ren_in`` is high.
   * - s4#11
     - ``vru_sram_gate``
     - queue 4's write gate, CLK pin inverted
     - timing only
     - As release 2.1's s4#10: the macro writes the same address and data half a cycle early.
   * - s5#14
     - ``vru_icg``
     - queue 4's head place 0 bank gate, CLK pin inverted
     - timing only
     - As release 2.1's s5#14.
   * - s2#92 (control), s4#14
     - ``vru_token``
     - ``drain_count`` bit 1 or bit 2 inverted at the register output
     - equivalent
     - The count still reads 63 in the 64th cycle, the only value compared.
   * - s4#2
     - ``vru_req_path``
     - ``s2_op[0]`` inverted at the register output
     - equivalent
     - The two inversions, into the atomic context and back as ``wb_op``, cancel.
   * - s4#109 (control)
     - ``vru_tracker``
     - bit 2 of ``owed - 3'd1`` stuck at 0
     - equivalent
     - ``owed`` is 1 to 4 while an entry is valid.
   * - s2#4
     - ``vru_cfg``
     - DROP_FULL[14], bit 29 stuck at 0 in byte 3's full flag
     - not reached
     - Needs byte 3 at 0xFE, about 4.3e9 drops.
   * - s4#96 (control)
     - ``vru_cfg``
     - CRD_UNEXPECTED, byte 3 never steps
     - not reached
     - Needs 16,777,216 events.
   * - s6#13
     - ``vru_spare``
     - the lock cluster's clock gate, SE pin stuck at 0
     - equivalent
     - SE is tied low already.
   * - s6#11
     - ``vru_token``
     - ``returned[4]`` stuck at 0
     - equivalent
     - As release 2.1's s6#11: the tokens returned in one cycle never reach 16.
   * - s6#12
     - ``vru_sram_gate``
     - packet buffer bank 0's read gate, SE pin stuck at 1
     - power only
     - As release 2.1's s6#12.
   * - s6#103 (control)
     - ``vru_cfg``
     - a counter's load after a clearing write stuck at 0
     - not reached
     - Taken to be release 2.1's s6#103 (DROP_FULL[9], byte 3 never steps), which has the same number and
       text in ``mutants.csv``; it was not examined again.

Release 2.1's open survivors against the head's testbench
---------------------------------------------------------

The head's testbench (``9361a61``) gained three tests for survivors of release 2.1's draws
(``runs/mutants_2_1.rst``), and the draws that drew them were repeated on the head's RTL::

   signoff run signoff/vru.toml --only mutants --seed N -j 4 --out build/signoff/tb_mut_sN

.. list-table::
   :header-rows: 1

   * - survivor of release 2.1
     - mutation
     - now
   * - s2#7
     - the divider's phase held low (``stop`` stuck at 1 as the condition of ``phase <= 1'b0``)
     - caught by the resets run in the head's draw with seed 2 (``tb_mut_s2``: 27 of 30 and 19 of 20,
       survivors 4, 5, 12 and control 92)
   * - s5#19
     - ``core_hold`` stuck at 0
     - caught by the resets run in the ECO's draw with seed 5 (s5#20 there); the head's draw with seed 5
       was not run
   * - s3#23, s5#108
     - DROP_FULL[0]'s byte-1 flag never set, or byte 1 never stepping
     - byte 1 never stepping caught by the drops run in the ECO's draw with seed 5 (s5#108); the head's draws
       with seeds 3 and 5 were not run
   * - s2#4, s4#95, s6#103
     - byte 3 of DROP_FULL[14], CRD_UNEXPECTED and DROP_FULL[9]
     - still survive (s2#4 in ``tb_mut_s2``), not reached

* The resets run reads VAULT_MAP with rst_core_n falling zero, one and two core cycles after the read's
  handshake. The read applied in the last core cycle before the clk_core copy of the reset is asserted
  must answer OKAY with the map, and the one applied inside the reset must give no response, because the
  copy holds the handshake in reset through the whole clk_cfg cycle before its response. With the divider's
  phase held low (s2#7) the configuration block applies the read again in the next core cycle, which is in
  reset, and the read of the second case got no response::

     MISMATCH at cycle 5809 (4120000): a read with rst_core_n falling 2 cycles after its handshake gave
     00000000 (response 0, answered 0), expected 13

* Every run checks that the AXI4-Lite port is neither ready nor responding after a clk_cfg cycle spent
  wholly under the clk_core copy of rst_core_n (with rst_cfg_n high). With ``core_hold`` stuck at 0
  (s5#19) the handshake is reset only by the clk_cfg copy, one clk_cfg cycle later, and the read of the
  first case above answers SLVERR inside the reset.
* The drops run carries DROP_FULL[0] past 65,535 after a core reset, as it did DROP_FULL[10], which
  reaches byte 1's full flag of that counter (s3#23, s5#108). The drops run is now 191,724 core cycles, and
  the twelve runs take 10.1 s together on the RTL (8.6 s before).

The counter survivors in byte 3 (s2#4, s4#95, s6#103) need 16,777,216 events or more, which no run
within the bench's time limit reaches, and the bench may not load a counter. They stay open: no proof of
the counters was written.

Lock cases on release 2.1's RTL
-------------------------------

Each lock case was seen to fail on release 2.1's RTL where the lock or revision 3 changes the outcome.
The ECO's testbench was built against the head's ``rtl/`` from a scratch design file. The first run, the
lock cases in one run with ``+test=map_lock +errors=1000``, failed in every case up to the watchdog at
60,000 core cycles, which the drains after the mismatched traffic used up::

   MISMATCH at cycle 170 (122000): AXI read of 000 gave 56525502 (response 0), expected 56525503 (response 0)
   MISMATCH at cycle 340 (242000): AXI write of 004 gave 00000007 (response 2), expected 00000000 (response 0)
   MISMATCH at cycle 350 (249000): AXI read of 004 gave 00000007 (response 0), expected 8000000c (response 0)

LOCK.. list-table::
   :header-rows: 1

   * - survivor of release 2.1
     - mutation
     - now
   * - s2#7
     - the divider's phase held low (``stop`` stuck at 1 as the condition of ``phase <= 1'b0``)
     - caught by the resets run in the head's draw with seed 2 (``tb_mut_s2``: 27 of 30 and 19 of 20,
       survivors 4, 5, 12 and control 92)
   * - s5#19
     - ``core_hold`` stuck at 0
     - caught by the resets run in the ECO's draw with seed 5 (s5#20 there); the head's draw with seed 5
       was not run
   * - s3#23, s5#108
     - DROP_FULL[0]'s byte-1 flag never set, or byte 1 never stepping
     - byte 1 never stepping caught by the drops run in the ECO's draw with seed 5 (s5#108); the head's draws
       with seeds 3 and 5 were not run
   * - s2#4, s4#95, s6#103
     - byte 3 of DROP_FULL[14], CRD_UNEXPECTED and DROP_FULL[9]
     - still survive (s2#4 in ``tb_mut_s2``), not reached

Open
----

- The counter survivors in byte 3 (s2#4, s4#96 here, s6#103), which no run within the bench's time
  limit reaches and which no proof covers.
- The inverted gate clocks (s4#11, s5#14), which only static timing of the netlist can judge, and the
  gates opened more often (s2#5, s2#12, s6#12), which change only power.
- The head's draws with seeds 3 and 5 were not repeated, so release 2.1's s3#23, s5#19 and s5#108 are shown
  caught only in the ECO's draw with seed 5, whose testbench holds the same tests on unchanged logic.
- The lock cases of the ECO's bench were shown failing on release 2.1's RTL in a scratch copy of that bench
  that runs each case alone; the committed bench runs them in one sequence.

These draws judge ``7c16d7a``'s RTL patch, so a change to ``eco/eco3/rtl.patch`` needs them again.
