ECO 1: VAULT_MAP byte writes and ID revision 2
==============================================

Release 1.0 refused a ``VAULT_MAP`` write whose strobes were not all set, so a configuration master
that writes a byte at a time could not set the vault interleave. ECO 1 accepts a ``VAULT_MAP`` write
when byte 0 is strobed, counts the bytes that are not strobed as zero in the range check, and makes
ID read 0x56525502. The change is ``eco/eco1/rtl.patch``; the testbench and reference model follow in
``eco/eco1/tb.patch`` and ``eco/eco1/model.patch``. The ECO stage (``make eco1-gds``, the targets are listed in
``tools/README.rst``) starts from release 1.0's final database, which the base flow rebuilds byte for
byte (its final DEF equals the release run's).

How the stage works
-------------------

The patched copy is synthesized with release 1.0's settings. ``flow/eco_cones.py`` compares every
register, macro pin and output port of the two synthesized netlists by the structure of its fan-in
cone, and the solver decides each cone whose structure differs (19,177 of 48,648, because synthesis
restructures shared logic). Eight registers changed::

    eco_cones: 48648 sinks, 19177 with another structure, 8 changed
      changed u_cfg.response[1]$_DFFE_PP_/D
      changed u_cfg.response_data[0]$_DFFE_PP_/D
      changed u_cfg.response_data[1]$_DFFE_PP_/D
      changed u_cfg.vault_shift[0]$_SDFFE_PP1P_/D ... vault_shift[4]
    eco_cones: 1510 candidate nets of the layout tried, 83 nets of the new cones found there
    eco_cones: 55 cells in the new cones, 133 leaves, 63 of them released gates

The equivalence checker found the same count but named only the first two points (``tools/README.rst``).
Each net of the new cones that the released layout already computes, with the same random-simulation
signature and the same leaves and proved equal by the solver, is read where it stands, so the copy
holds only the logic that the change needs. ``flow/functional_eco.tcl`` (then named ``flow/eco1.tcl``) copies the 55 cells in,
reconnects the eight registers, removes the 36 gates that nothing reads any more, places the new
cells with every released cell locked, routes the touched nets and repairs setup on the new cells
alone (every released cell is dont_touch). The router's repair and the fill follow, and the stock
finish and GDS steps run as flow variant ``eco1``::

    [INFO FLW-0986] after routing the new cones: setup slack -84.6 ps
    [INFO RSZ-0051] Resized 14 instances: 2 up, 0 up match, 0 down, 12 VT
    [INFO FLW-0987] repair round 1 on 30 nets: setup slack 3.3 ps
    [INFO FLW-0985] ECO: 55 cells added, 36 removed, 223 nets rerouted, fill cells 100248 before and 100260 after
    [INFO FLW-0970] 0 router violations in .../5_2_eco1_drc.rpt

Fill cells are named by row and site, so the gaps that the ECO leaves alone get the same cells under
the same names again, and the frozen check sees no change of fill.

What failed on the way
----------------------

.. list-table:: attempts, judged by the landing run's gate (func SS) unless named
   :header-rows: 1

   * - attempt
     - cells added
     - setup, func SS (ps)
     - cause and next step
   * - whole cones from the patched netlist
     - 146
     - -214.8
     - all eight changed registers failed, -75 to -244 ps. The copied address decode was twelve
       unsized gates deep, clocked from clk_cfg, which arrives 124 ps after the capturing clk_core
       leaf; release 1.0's decode had been sized and buffered by the flow's repair
   * - cones cut at released nets of the same structure
     - 111
     - -244.1 (own extraction)
     - the first try stopped at ``FLW-0980 instance _092553_ of the ECO plan is not in the database``,
       a gate that the flow's repair had replaced; with only placed gates taken, too few matched
   * - cones cut at layout nets of the same function
     - 55, then 185
     - -197.3, then +4.2 (own extraction)
     - the cone's last gates were placed at the mean of far leaves (a 7.4 fF wire before the
       register); setup repair met after two rounds with 130 buffers on released nets
   * - the same, each cone's last gate where the released driver stood
     - 55
     - -84.6, then +29.0
     - one repair round of 14 resized new cells; the gate and the sign-off run agree (below)

Result
------

The ECO's own targets stand as goals in ``signoff/vru_eco1.toml``: the plan's 55 cells with a tenth
for repair buffers (at most 60 added), no released cell moved or resized, and at most 1.5 times the
223 nets whose pins change rerouted (335). The frozen check holds ports, pins, pin order, outline,
placement and clock tree to release 1.0's final DEF, with the 36 removed gates listed under
``except``.

The sign-off command's run of every group but function on the ECO layout (``signoff run
signoff/vru_eco1.toml --only logic,timing,layout,decks,project -j 6 --record``, 44 minutes) passed 23
checks; its goals check could not judge the bench figures that it had not measured, and the bench
check then ran alone with ``--record``. Its frozen check::

    PASS  frozen       7 of 7 items passed, 310 s
        pass ports, pins, pin_order, outline, placement, clock_tree: 0 changes
        pass listed: 0 frozen.except names that match no change
        note: placement: frozen.except allows 36 changes
    figures: cells_added=55 cells_removed=36 cells_resized=0 cells_moved=0 nets_rerouted=293

.. list-table:: release 1.0 (release run) and ECO 1 (the run above)
   :header-rows: 1

   * - figure
     - release 1.0
     - ECO 1
   * - cells added, removed, resized, moved
     - --
     - 55, 36, 0, 0
   * - nets rerouted (the frozen check's count)
     - --
     - 293
   * - setup slack, func SS (ps)
     - +44.7
     - +29.0
   * - hold slack, func SS and FF (ps)
     - +19.3, +6.7
     - +19.3, +6.6
   * - hold slack, shift FF (ps)
     - +6.9
     - +6.9
   * - router violations in the final report
     - 0
     - 0
   * - cell area (um2), synthesized cells
     - 15,569, 88,911
     - 15,571, 89,100 (the patched netlist)
   * - power on the workload (mW)
     - 303.5
     - 303.5

The worst setup path of ECO 1 ends at ``u_cfg.response_data[0]``, which the new cone feeds; every
other path is as in release 1.0.

Tests of the change
-------------------

The testbench patch brings every ID expectation to 0x56525502, lets the ``cfg`` run's two
partial-strobe ``VAULT_MAP`` writes complete, and adds the run ``+test=cfg_bytes``: byte writes
range-checked on the strobed bytes (every value of bits 4:0 with junk in the other bytes, each upper
bit alone), writes without byte 0 refused with every strobe pattern, the new map used by the next
packets to all 16 vaults, partial strobes on ID and the counters refused with nothing changed, and a
byte write in the first clk_cfg cycle after each reset (rst_core_n alone, rst_cfg_n alone, both). On
release 1.0's RTL the run fails at its first ID read and, with more errors allowed, at the first byte
write::

    MISMATCH at cycle 170 (122000): AXI read of 000 gave 56525501 (response 0), expected 56525502 (response 0)
    MISMATCH at cycle 190 (136000): AXI write of 004 gave 00000007 (response 2), expected 00000000 (response 0)

The sign-off command's bench check passed all 16 items on the patched copy; coverage was 98.8% of
lines and 98.0% of branches, and its mutant draw caught 28 of 30 (93.3%) and 19 of 20 control
mutants (95.0%). None of that draw's mutants fell in the changed lines, so five further draws were
made with other seeds (``--only mutants --seed 2`` to ``6``). One of their mutants fell in the
changed logic (``map_data[23]`` stuck at 0) and ``cfg_bytes`` caught it. Every one of those draws
missed the bar of 85% for all mutants (73.3 to 83.3%; control 70 to 95%). Their survivors lie in
logic that the ECO leaves as released: the counters' byte-full flags and clear value, the counter
read index, ``core_hold``, the clk_cfg reset synchronizers and divider reset, and the vault queues.
The same draws were not run on release 1.0. Checks aimed at these survivors were added to the
testbench after the release run, and one of them fails on a parser defect that release 1.0 shares
(run record "Queue-full drops of multi-chunk writes free the wrong chunk"). The figures above are
those of the testbench at the release commit.

The equivalence checker proved the ECO's final netlist equal to the patched RTL in 36 s
(``equiv-eco1``, as ``equiv-final`` for release 1.0).

Not checked
-----------

The reference model's register rule is changed but no committed test calls it (the generated cases
use no register access). The bench checks the response and the map of a write made in the first
clk_cfg cycle after a reset, not the exact cycle in which the port takes it.
