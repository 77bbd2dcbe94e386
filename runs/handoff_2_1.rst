Hand-off views of release 2.1
=============================

``make handoff`` on release 2.1's final layout (``results/asap7/vru/base``, DEF md5 ``212ef54b``,
the released layout) failed its view check. Sign-off's own timing run (``signoff run signoff/vru.toml
--only slack -j 2``) gave setup +43.3 ps and hold +7.1 ps, as in the release run, and seven of the
eight slack comparisons agreed within the check's 2 ps::

    MISS setup func SS: +40.9 ps read from the views, +43.3 ps at sign-off (-2.4)
    ok   hold func SS: +20.4 ps read from the views, +18.7 ps at sign-off (+1.7)
    ok   hold func FF: +7.5 ps read from the views, +7.1 ps at sign-off (+0.5)

Cause
-----

The worst path is the same in both: ``scan_in[0]`` into the chain head
``gen_queue[0].u_queue.stage_bits[0]``, through two hold buffers. Every cell and net delay of the path
and its capture clock agreed to 0.1 ps between ``report_checks`` on the views and sign-off's
``setup.rpt``. Only the input delay differed::

    sign-off  0.3677  u_req_path.s4_data[5]$_DFF_P_/CLK     0.3550  0.7227 ^ input external delay
    views                                                          725.1146 ^ input external delay

Sign-off counts the port budgets from the register whose clock arrival, midway between early and
late, is nearest the mean of all registers, and takes that register's late arrival for ``-max``. The
constraint writer chose ``u_req_path.buf_rd_row[29]$_SDFF_PP0_`` instead, whose late arrival is
370.1 ps against 367.7 ps, and the clk_lnk reference differed as well. Its session read the kit's
Liberty, in which the clock gate passes no rising edge in OpenSTA while ENA or SE is held at 1. ENA of
every spare cluster's gate is on a tie cell, so the 270 spare flops had no clock arrival there and
were left out of the mean, while the sign-off command times them::

    spare flops      clk_core sinks   mean (ps)   s4_data[5] off the mean   buf_rd_row[29] off the mean
    left out         20,807           340.456     0.051                     0.000
    included         21,069           340.506     0.001                     0.050

The mean moved by 0.05 ps, but the two registers' early-to-late spreads differ by 4.9 ps, so their
late arrivals lie 2.4 ps apart. Every clk_core input delay of the resolved file was 2.4 ps larger than
sign-off's. The arrival table's averaging plays no part, since the table does not feed the
constraints. Leaving the spare flops out of that table (commit ``b2f32a9``) had dealt with the same
missing arrivals there without giving them one.

The same reading left the spare flops unclocked in the load script. Sign-off's worst hold paths start
at spare flops (``gen_spare_loop[29].u_spare.gen_cells.u_flop0`` at SS, +18.7 ps, and
``gen_spare_loop[20].u_spare.gen_cells.u_flop1`` at FF, +7.1 ps), so the views compared hold on other
paths, which were within 2 ps by chance. In shift, SE of every clock gate is held at 1, which left the
9,378 gated registers unclocked in the views' reading (counted with the spare gates' ENA already cut)
and gave different clk_core and clk_lnk reference registers in the shift files.

Fix
---

Every timing session of the hand-off, the constraint writer, the view writer and the load script,
now cuts SE of every clock gate and ENA of every spare cluster's gate from their nets (474 pins), as
the clock-tree check and the landing gate cut ENA. The load script reports the registers without a
clock arrival, and the view check fails on any. The arrival table now stops on a register without
an arrival instead of leaving it out, so the skew table's balanced tree takes in the spare flops as
the clock-tree check does (21,294 sinks against 21,030, mean 340.6 ps at SS either way). The 2 ps
bound stays. ``make handoff-bad-input`` gains a netlist with the clock pin of ``u_cfg.axi_bvalid``
unconnected.

Result
------

After the fix the reference registers of every mode and corner are sign-off's, and the views read
sign-off's figures.

.. list-table:: the views' reading against sign-off, release 2.1 (ps)
   :header-rows: 1

   * - figure
     - sign-off
     - views before
     - views after
   * - setup func SS
     - +43.3
     - +40.9
     - +43.3
   * - hold func SS
     - +18.7
     - +20.4
     - +18.7
   * - setup func FF
     - +183.9
     - +184.9
     - +183.9
   * - hold func FF
     - +7.1
     - +7.5
     - +7.1
   * - setup shift SS, FF
     - +8,614.8, +8,775.2
     - +8,614.8, +8,775.2
     - +8,614.8, +8,775.2
   * - hold shift SS, FF
     - +18.7, +7.1
     - +20.4, +7.5
     - +18.7, +7.1
   * - registers without a clock arrival, func and shift
     - --
     - 270 and at least 9,378
     - 0 and 0

``make handoff`` then ran whole on the same layout (sign-off's timing run again, the views and the
checks, about 18 minutes with two sign-off jobs) and passed, with every slack comparison at -0.0 or +0.0 and
no register without a clock arrival. ``make handoff-bad-input`` showed the registers-without-clock
check passing on its bad input, because the timer gives an unconnected clock pin an arrival of 0. It
now also counts a clock pin that no clock reaches. The checks of ``make handoff`` were run again with
that load script (PASS check_views, skew table and pin order as before), and ``make
handoff-bad-input`` then caught every damaged input::

    caught handoff-period: MISS setup func SS: -56.7 ps read from the views, +43.3 ps at sign-off (-100.0)
    caught handoff-clocks: MISS clocks func SS: 1 registers without a clock arrival, u_cfg.axi_bvalid$_DFF_P_/CLK first
    caught handoff-skew: MISS gen_queue[0].u_queue.u_sram.u_macro lies more than 100 ps off the balanced tree
    caught handoff-pin-order: MISS north edge, position 8: lnk_data[3] is placed where lnk_data[4] is listed
    caught handoff-spares: spare_positions: 135 spare clusters and 15 of 16 revision cells in .../no_revision_cell.def
    caught handoff-spare-edits: spare_positions: 1 of 1 edits do not match .../vru.v, first
      gen_spare_core[0].u_spare.gen_cells.u_and/Y is on '_043701_', not on 'moved_net'
    caught handoff-lef: MISS abstract obstructions: none on M3

Release 2.2
-----------

``make handoff HANDOFF_RELEASE=2.2`` built release 2.2's views from ECO 3's final layout
(``results/asap7/vru/eco3``) with ``signoff/vru_eco3.toml``, into a folder of its own
(``HANDOFF=build/handoff_2.2``) so that release 2.1's views were kept. The base layers matched the
digest, the ECO's stages were kept as built, and every check passed. The worst setup path at SS is
the ECO's own, from ``u_cfg.cmd_strb[0]`` into the lock flop ``gen_spare_core[7].u_spare.gen_cells.u_flop0``,
which ends at a spare flop and would have gone untimed in the views before the fix::

    ok   setup func SS: +10.6 ps read from the views, +10.5 ps at sign-off (+0.0)
    ok   hold func FF: +7.1 ps read from the views, +7.1 ps at sign-off (-0.0)
    ok   clocks func SS: 0 registers without a clock arrival
    PASS check_views
    spare_positions: 135 clusters and 16 revision cells written to .../spares.csv; 25 edits, 7 spare cells of 4 clusters used

The spare list marks ``u_and u_or`` of ``gen_spare_cfg[0]``, ``u_buf1 u_flop0`` of
``gen_spare_core[7]``, ``u_oai`` of ``gen_spare_core[15]`` and ``u_and u_oai`` of
``gen_spare_core[21]``, and revision bit 0 wired to its high tie cell. ``make handoff-bad-input
HANDOFF_RELEASE=2.2`` (same folder) caught all seven damaged inputs, the edit list's among them::

    caught handoff-spare-edits: spare_positions: 1 of 25 edits do not match .../vru.v, first
      gen_spare_cfg[0].u_spare.gen_cells.u_or/A is on '_017245_', not on 'moved__017245_'

Not checked: the block's own Liberty views are read for their pins and their first delay only, and
are not timed against sign-off. They are now written with the same pins cut, and were not compared
with those of the failing run. The hand-off sessions reach sign-off's clock arrivals by cutting pins,
which was compared on the slack figures and the reference registers above, not register by register.
