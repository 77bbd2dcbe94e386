Mutant draws of release 2.1
===========================

The sign-off command's mutant check was run on release 2.1's RTL at commit ``f7a3fac`` (the 144
register-bank gates, the spare clusters behind ``vru_spare`` and the revision ties behind
``vru_revision``) with the locked testbench and its twelve runs. Seeds 2 to 6 were drawn one after
another, each into its own folder::

   signoff run signoff/vru.toml --only mutants --seed N -j 4 --out build/signoff/mutants21_sN

Main moved on to ``25809f8`` while the draws ran, with no change to ``rtl/``, ``tb/``, ``models/``,
``design.json`` or ``signoff/vru.toml``, so all five draws judged the RTL and configuration of
``f7a3fac``. A draw took 337 to 475 s. Draw 1 is the default draw of the release run and is not part
of this record. Survivors are named as seed and number (s5#14), as in
``build/signoff/mutants21_sN/mutants/mutants.csv``.

Results
-------

Every draw met both bars: 85% of the 30 mutants over all modules and 70% of the 20 more in control
logic. The command proved no survivor equivalent, so each class below rests on reading the RTL.
Seed 2's report (``build/signoff/mutants21_s2/report.json``) reads::

   all      86.667 % (at least 85), 26 of 30 caught (0 others proved equivalent)
   control  95 % (at least 70), 19 of 20 caught (0 others proved equivalent)

.. list-table::
   :header-rows: 1

   * - seed (folder)
     - all modules (bar 85%)
     - control (bar 70%)
     - survivors
   * - 2 (``mutants21_s2``)
     - 26 of 30 (86.7%)
     - 19 of 20 (95%)
     - 4, 5, 7, 12, control 92
   * - 3 (``mutants21_s3``)
     - 29 of 30 (96.7%)
     - 20 of 20 (100%)
     - 23
   * - 4 (``mutants21_s4``)
     - 27 of 30 (90.0%)
     - 18 of 20 (90%)
     - 2, 10, 13, control 95, 108
   * - 5 (``mutants21_s5``)
     - 28 of 30 (93.3%)
     - 19 of 20 (95%)
     - 14, 19, control 108
   * - 6 (``mutants21_s6``)
     - 28 of 30 (93.3%), 1 more set aside and redrawn
     - 19 of 20 (95%)
     - 11, 12, control 103

Seed 6's set-aside mutant (s6#17) held atomic context 10's bank gate test enable at 0. It shows only
while ``scan_en`` is high, which the testbench never drives, and the command set it aside by its
rule without a proof.

Clock gating
------------

Seven mutants of the five draws fell in the register-bank gates or their enables. Five were caught,
for example s2#13 (atomic context 15's enable stuck at 1) by the atomics run and s3#12 (queue 0's
head place 0 gate clock stuck at 1) by the cfg run. Of the other two, s5#14 survived and s6#17 was
set aside. Twelve more fell in the SRAM gates or the macros' clock and enable pins, and nine of them
were caught.

.. list-table::
   :header-rows: 1
   :widths: 8 16 32 12 32

   * - draw
     - module
     - mutation
     - class
     - reason
   * - s2#12
     - ``vru_sram_gate``
     - line store (low half) read gate, SE pin inverted
     - power only
     - With ``scan_mode`` at 0 the gate is always open. The macro still reads only while ``ren_in``
       is high, so an extra clock edge changes no read data.
   * - s6#12
     - ``vru_sram_gate``
     - packet buffer bank 0's read gate, SE pin stuck at 1
     - power only
     - As s2#12.
   * - s2#5
     - ``vru_req_path``
     - ``pick_read_en[3]`` stuck at 1 into ``read_en_d``
     - power only
     - Bank 3 is read, and its gate opened, in every cycle without a write-back. The lane selects
       come from ``read_lane`` and the offset, not from the read enables, so no lane takes bank 3's
       word unless the request reads bank 3 itself.
   * - s4#10
     - ``vru_sram_gate``
     - queue 4's write gate, CLK pin inverted
     - timing only
     - The gate passes the falling edge of the cycle whose write enable is high, so the macro writes
       the same address and data half a cycle early. The queue never reads a row in the cycle that
       writes it, because ``read_start`` counts only rows already stored.
   * - s5#14
     - ``vru_icg``
     - queue 4's head place 0 bank gate, CLK pin inverted
     - timing only
     - The place loads the same descriptor at the falling edge of its fill cycle instead of the
       next rising edge. A place is filled only while it is empty. When it is the head place the
       head is not valid, and the registers that copy the head in every cycle (the request copy and
       the tracker's free entry) are used only behind a grant. Otherwise neither the head nor a
       valid next packet reads it, and the arriving packet's compares use only the other places.

The gate checks of the SRAM wrappers are simulation code outside synthesis. The mutated design of the
draws holds none of it (``mutated.v`` of each draw has no trace of the checks' registers), so no draw
can be caught by a check. Release 2.0's record showed the SE pin mutants stopped by these checks on a
scratch copy of the RTL, and ``vru_gate_check`` is unchanged since. That run was not repeated for
release 2.1.

Spare and revision cells
------------------------

No mutant of the five draws fell in ``vru_spare`` or ``vru_revision``. The spare cells cannot be
drawn. The check reads the RTL with its keep attributes cleared and removes cells that drive
nothing, so the mutated design of every draw (``mutated.v``) holds no cell of the 135 clusters. Of
the kit cells it keeps only the 152 ICGx1 gates (the 144 bank gates and the link FIFO's eight), the
52 ICGx5 SRAM gates, the divider's clock mux and the eight revision ties. A mutant of a revision tie
would change the low byte of ID, which the cfg run reads and compares with 0x56525502.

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
   * - s2#92 (control), s4#13
     - ``vru_token``
     - ``drain_count`` bit 1 or bit 2 inverted at the register output
     - equivalent
     - The count visits each group of values in another order and still reads 63 in the 64th
       cycle, the only value compared.
   * - s4#2
     - ``vru_req_path``
     - ``s2_op[0]`` inverted at the register output
     - equivalent
     - The operation passes this register into the atomic context and again on its way back as
       ``wb_op``, and the two inversions cancel. Only write-backs use the ALU result.
   * - s4#108 (control)
     - ``vru_tracker``
     - bit 2 of ``owed - 3'd1`` stuck at 0
     - equivalent
     - ``owed`` is 1 to 4 while an entry is valid.
   * - s6#11
     - ``vru_token``
     - ``returned[4]`` stuck at 0
     - equivalent
     - The tokens that the request path and the parser return in one cycle never reach 16, as in
       release 2.0's draw s6#11 (both modules unchanged since).
   * - s2#4
     - ``vru_cfg``
     - ``DROP_FULL[14]`` (0x078), bit 29 stuck at 0 in byte 3's full flag
     - not reached
     - Needs byte 3 at 0xFE, about 4.3e9 drops.
   * - s3#23, s5#108 (control)
     - ``vru_cfg``
     - ``DROP_FULL[0]`` (0x040), byte 1's full flag never set
     - not reached
     - Shows at the 65,536th drop to vault 0. Only ``DROP_FULL[10]`` is carried past 65,535, by
       65,538 drops in the drops run.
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
   * - s2#7
     - ``vru_clk_div``
     - ``stop`` stuck at 1 as the condition of ``phase <= 1'b0``
     - not checked
     - The divider's phase held low, release 1.2's seed 2 #6, drawn again. It moves the core cycle
       in which the configuration port applies a command or leaves reset, within one clk_cfg cycle.
   * - s5#19
     - ``vru_cfg``
     - ``core_hold`` stuck at 0
     - not checked
     - As s2#7, release 1.2's seed 5 #17, drawn again.

Open
----

These survivors are caught by no run and were not proved:

- the divider's phase held low (s2#7) and ``core_hold`` stuck at 0 (s5#19), both open since release
  1.2 and drawn again here, because the testbench is locked
- the counter flags and carries that a short run does not reach (s2#4, s3#23, s4#95, s5#108,
  s6#103)
- the two inverted gate clocks (s4#10, s5#14), which only static timing of the netlist can judge
- the three gates opened more often (s2#5, s2#12, s6#12), which change only power

The equivalent survivors rest on the reasons above. Apart from s5#14, which is new with the bank
gates, every survivor is of a kind that release 2.0's draws with the same seeds list. These draws
judge ``f7a3fac``'s RTL, so a change to ``rtl/`` before the release commit needs them again.

Release 2.2's testbench catches s2#7 (reads of ``VAULT_MAP`` with rst_core_n falling zero to two core
cycles after the handshake), s5#19 (the AXI port neither ready nor responding after a clk_cfg cycle
under the core copy of rst_core_n) and the byte-1 flag of ``DROP_FULL[0]`` (s3#23, s5#108, the drops run
carrying the counter past 65,535), shown in the draws of the run record "Mutant draws of release 2.2".
The byte-3 counter survivors stay open.
