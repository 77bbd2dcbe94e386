ECO 3: map lock and revision 3
==============================

ECO 3 makes release 2.2 in the metal layers of release 2.1's layout. ``VAULT_MAP`` bit 31 becomes
MAP_LOCK, set with VAULT_SHIFT by an accepted write with byte 3 strobed and bit 31 set, cleared only by
the core reset, and refusing every ``VAULT_MAP`` write with SLVERR while it is set. The range check
covers bits 30:0, and ID reads 0x56525503. The RTL change is ``eco/eco3/rtl.patch``, applied by make to
a copy in ``build/eco3/src``. The layout change is the edit list ``eco/eco3/metal.csv``, which
``make eco3-gds`` applies to release 2.1's final layout after holding it to
``runs/base_layers_2_1.digest``.

The change
----------

The edit list rewires 25 pins of 12 cells. Every term joins where release 2.1's slack at SS holds the
spare stages (specification, "Map lock of release 2.2").

.. list-table::
   :header-rows: 1
   :widths: 30 25 45

   * - cell
     - kind
     - use
   * - ``gen_spare_core[7]`` ``u_flop0``
     - SDFHx1 (RVT, clk_core)
     - the lock register, holding its complement on QN; its clock gate, leaf and scan chain are
       release 2.1's
   * - ``gen_spare_core[7]`` ``u_buf1``
     - BUFx4
     - drives the lock to the set term and the read
   * - ``gen_spare_cfg[0]`` ``u_and``
     - AND2x2
     - the lock into the byte-0 strobe leaf of the range check (``_087499_/E``)
   * - ``gen_spare_cfg[0]`` ``u_or``
     - OR2x2
     - byte 3 strobed and bit 31 set, as a low-active term from the command registers' QN outputs
   * - ``gen_spare_cfg[0]`` ``u_tie_hi``
     - TIEHIx1 (its existing net)
     - bit 31's leaf of the range check (``_087501_/A1``) reads zero
   * - ``gen_spare_core[21]`` ``u_oai``, ``u_and``
     - OAI21x1, AND2x2
     - hold or set after the ``VAULT_MAP`` load enable (``_062126_``, its complement), then the
       synchronous clear by the core reset (``net6665``)
   * - ``gen_spare_core[15]`` ``u_oai``
     - OAI21x1
     - the lock and the ``VAULT_MAP`` hit (``net265``, its complement) into ``axi_rdata[31]`` inside
       its OKAY select (``_100392_/A1``)
   * - ``u_cfg.u_revision.gen_bit[0]``
     - TIEHIx1, TIELOx1
     - the two tie cells swap nets, so revision bit 0 reads 1

The edit touches 22 nets (``eco3_changes.txt`` of the stage's reports): six new ones, nine signal nets
that gain or lose a pin, and seven tie nets (the four used clusters' low ties, one cluster's high tie
and the revision pair's two nets). The six open output nets of the used spare gates are
removed. The touched nets alone are routed, in a scratch session from the edited DEF in which every
other routed net is held as special wiring, shape for shape. ``flow/splice_wires.py`` then splices
their wiring into the edited DEF and stops if a component or any untouched net differs from the start.
It is seen to stop on a scratch layout with one cell moved and on an edited layout that lost an
untouched net's wiring (``make metal-eco-bad-input``). The scratch route ended with no violation.

First placement of the lock
---------------------------

The first edit list put the lock in ``gen_spare_core[21]``, beside VAULT_SHIFT and its load enable, and
drove the refusal leaf through the cluster's BUFx4 over 85 um. The whole refusal branch (the flop's
QN 99 ps, the buffer 83 ps, the AND2 74 ps on the long wire's slew) made the counters' write clear, which
the range check also feeds, miss at SS::

  fail setup/func/SS: -0.003838 ns (at least 0), gen_spare_core[21].u_spare.gen_cells.u_flop0/QN to
  u_cfg.gen_counter[2].byte_full[0]$_SDFFE_PP0P_/D; 4 of 46967 endpoints miss, by 0.01202 ns in all

The lock moved to ``gen_spare_core[7]``, 25 um from the range check, whose QN drives the refusal AND2
directly; the set term's two gates stay beside the load enable and drive the lock's D input over
about 50 um. The patched RTL names the same flop (``MAP_LOCK_SPARE``), so that the proof pairs it.

Slack of the joined paths
-------------------------

``make eco3-joins`` reads the worst setup and hold path through every touched net at each corner, on
release 2.1's layout before the change and on ECO 3's final layout, each with the parasitics of its own
sign-off timing run (``signoff run ... --only slack``). Figures in ps; the nets that only ties or the
new cells drive are left out.

.. list-table::
   :header-rows: 1
   :widths: 26 12 12 12 12 26

   * - net (join)
     - 2.1 SS setup / hold
     - 2.1 FF setup / hold
     - 2.2 SS setup / hold
     - 2.2 FF setup / hold
     - worst endpoint in 2.2 at SS
   * - ``_034913_`` (byte-0 strobe)
     - 70.6 / 197.8
     - 332.0 / 96.2
     - 10.5 / 202.9
     - 309.8 / 98.9
     - lock D
   * - ``_062126_`` (load enable)
     - 127.8 / 199.9
     - 371.3 / 101.1
     - 10.5 / 210.8
     - 314.8 / 106.8
     - lock D
   * - ``net265`` (VAULT_MAP hit)
     - 135.1 / 272.4
     - 376.8 / 143.8
     - 69.2 / 284.4
     - 347.9 / 153.9
     - lock D
   * - ``_017245_`` (byte 3 strobe)
     - 76.3 / 190.8
     - 337.2 / 87.4
     - 60.9 / 199.5
     - 332.2 / 92.2
     - lock D
   * - ``_008924_`` (bit 31)
     - 97.7 / 174.0
     - 349.7 / 80.1
     - 245.3 / 174.4
     - 449.4 / 80.1
     - lock D
   * - ``_008161_`` (read data bit 31)
     - 370.2 / 85.6
     - 531.9 / 28.4
     - 338.6 / 102.3
     - 517.5 / 39.7
     - ``axi_rdata[31]``
   * - ``_036515_`` (old read select input)
     - 370.2 / 104.6
     - 531.9 / 28.4
     - 471.3 / 122.7
     - 586.5 / 55.7
     - ``response_data[31]``
   * - ``net6665`` (core reset)
     - 147.5 / 179.2
     - 416.9 / 89.2
     - 140.8 / 181.9
     - 413.4 / 89.9
     - ``u_atomic.line_free``
   * - ``_024249_`` (spare flop QN, the lock)
     - 554.8 / 40.0
     - 622.0 / 12.8
     - 38.8 / 89.7
     - 340.8 / 36.6
     - ``counter`` write clear
   * - ``eco3_map_read`` (new, into the read select)
     - --
     - --
     - 188.5 / 131.2
     - 443.3 / 39.9
     - ``axi_rdata[31]``

The set term into the lock is the worst path of the layout at SS, +10.5 ps, from ``cmd_strb[0]`` through
the range check, the load enable and the two spare gates; the counters' write clear follows at +25.6 ps.
Release 2.1's worst was +43.3 ps. Hold is +7.1 ps at FF on both layouts, on a path that the change does
not touch. A setup repair is not possible in a metal-only change, so the +10.5 ps stands.

Clock tree and frozen figures
-----------------------------

No clock net is touched, and the splice holds every untouched net's wiring to the start's. The
clock-tree check (``make checks-eco3``) reads the same insertion as release 2.1 at both corners:
clk_core 378.8 ps, clk_lnk 264.7 ps and clk_cfg 436.1 ps at SS, and 224.4, 159.4 and 260.7 ps at FF.
Every offset group reads as before at SS; at FF two groups' latest sink moved by 0.1 ps.

Sign-off's frozen check against release 2.1's final DEF (``signoff run signoff/vru_eco3.toml --only
frozen``) passed 10 of 10 items: ports, pins, pin order, outline, base layers, clock tree and the
layers V7, M8, V8 and M9 unchanged, with cells_added, cells_removed, cells_moved and cells_resized 0
and nets_rerouted 21 of the 22 touched (the tie net that only changed its driver has no wire).

Masks
-----

The touched nets' wires and vias differ from release 2.1's on M1 to M7 and on V1 to V6 (the vias VIA12
to VIA67). V7, M8, V8 and M9 are unchanged, as the frozen table requires, and so is every base layer.
The release therefore needs new masks for M1 to M7 and V1 to V6.

.. image:: eco3_metal.jpg

The picture (``make eco3-picture``) shows the touched nets with all their wiring over the layout: the
range check and ``gen_spare_cfg[0]`` at the bottom, the lock's cluster above them, the load enable and
``gen_spare_core[21]`` at the middle, and the read select with ``gen_spare_core[15]`` to the right.

Proof and checks
----------------

``make equiv-eco3`` proves the final netlist equal to the patched RTL (EQUIVALENT, 18 s). The same
final netlist against release 2.1's RTL ended without an answer (exit 2, no relation between the
registers found, 143 s), which is a failure of the proof, as it must be. ``make checks-eco3`` passed
every own check on the ECO's layout: floorplan and scan targets, clock tree, hold buffers (4.05%), Vt
mix, scan shift through all 16 chains with the lock flop in its chain, four-state reset on the patched
RTL and the final netlist, and the spare cells with the edit list's used flop (the same check fails
without the edit list).

Not done here
-------------

The whole sign-off run of the ECO's layout and the release run are recorded in the README and in the
run table.
