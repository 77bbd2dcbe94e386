Clock-path slew of release 2.4
==============================

The constraints hold every pin of a clock path to 60 ps (``set_max_transition 60 -clock_path
[all_clocks]`` in the common constraints). Sign-off's electrical check passes slew in both modes at SS, TT
and FF against the Liberty and data limits alone; ``make check-clock-slew`` (``scripts/clock_slew.tcl``)
applies the clock-path limit to every pin that a clock reaches.

Run
---

Release 2.4's layout was rebuilt from its commit, byte for byte (DEF md5 ``5f9af4d4...``, GDS md5
``aa90e0d4...``). ``signoff run signoff/vru.toml --only electrical,clocks -j 4`` on it passed its 13
electrical items (worst slew at SS ``_093382_/B2`` 0.2384 ns against 0.32; neither Liberty nor the SDC
limits fanout) and wrote the parasitics of SS, TT and FF. ``make check-clock-slew`` with
``CHECK_SLEW_SPEF_DIR`` set to those parasitics then failed, in 119 s, with six misses. The lines below
are its output (the pin list of func at SS; shift lists the same pins with the same figures)::

     MISS slew/func/SS: 41 of 25872 clock pins over 60 ps; worst clkbuf_leaf_0_clk_lnk/A 68.07 ps
     MISS slew/func/TT: 1 of 25872 clock pins over 60 ps; worst clkbuf_leaf_0_clk_lnk/A 63.72 ps
     MISS slew/func/FF: 1 of 25872 clock pins over 60 ps; worst clkbuf_leaf_0_clk_lnk/A 62.12 ps
     MISS slew/shift/SS: 41 of 25872 clock pins over 60 ps; worst clkbuf_leaf_0_clk_lnk/A 68.07 ps
     MISS slew/shift/TT: 1 of 25872 clock pins over 60 ps; worst clkbuf_leaf_0_clk_lnk/A 63.72 ps
     MISS slew/shift/FF: 1 of 25872 clock pins over 60 ps; worst clkbuf_leaf_0_clk_lnk/A 62.12 ps

        clkbuf_leaf_0_clk_lnk/A                                                68.07 ps
        u_pkt_buf.gen_bank[7].u_sram.u_write_gate.u_cell/GCLK                  62.41 ps
        gen_queue[1].u_queue.u_sram.u_write_gate.u_cell/GCLK                   61.53 ps
        gen_queue[15].u_queue.u_sram.u_write_gate.u_cell/GCLK                  61.47 ps
        gen_queue[14].u_queue.u_sram.u_read_gate.u_cell/GCLK                   61.44 ps
        gen_queue[7].u_queue.u_sram.u_write_gate.u_cell/GCLK                   61.30 ps
        gen_queue[9].u_queue.u_sram.u_write_gate.u_cell/GCLK                   61.30 ps
        gen_queue[7].u_queue.u_sram.u_read_gate.u_cell/GCLK                    61.13 ps
        gen_queue[9].u_queue.u_sram.u_read_gate.u_cell/GCLK                    61.12 ps
        gen_queue[5].u_queue.u_sram.u_write_gate.u_cell/GCLK                   61.10 ps
        gen_queue[11].u_queue.u_sram.u_read_gate.u_cell/GCLK                   61.05 ps
        u_pkt_buf.gen_bank[6].u_sram.u_write_gate.u_cell/GCLK                  61.03 ps
        gen_queue[6].u_queue.u_sram.u_write_gate.u_cell/GCLK                   61.01 ps
        gen_queue[12].u_queue.u_sram.u_write_gate.u_cell/GCLK                  60.98 ps
        u_atomic.u_line_lo.u_write_gate.u_cell/GCLK                            60.98 ps
        gen_queue[3].u_queue.u_sram.u_write_gate.u_cell/GCLK                   60.96 ps
        u_pkt_buf.gen_bank[2].u_sram.u_write_gate.u_cell/GCLK                  60.95 ps
        gen_queue[13].u_queue.u_sram.u_write_gate.u_cell/GCLK                  60.95 ps
        gen_queue[2].u_queue.u_sram.u_write_gate.u_cell/GCLK                   60.95 ps
        u_atomic.u_line_lo.u_read_gate.u_cell/GCLK                             60.86 ps
        gen_queue[3].u_queue.u_sram.u_read_gate.u_cell/GCLK                    60.78 ps
        gen_queue[13].u_queue.u_sram.u_read_gate.u_cell/GCLK                   60.77 ps
        gen_queue[14].u_queue.u_sram.u_write_gate.u_cell/GCLK                  60.77 ps
        gen_queue[0].u_queue.u_sram.u_write_gate.u_cell/GCLK                   60.77 ps
        gen_queue[0].u_queue.u_sram.u_read_gate.u_cell/GCLK                    60.75 ps
        u_pkt_buf.gen_bank[7].u_sram.u_read_gate.u_cell/GCLK                   60.75 ps
        u_pkt_buf.gen_bank[4].u_sram.u_read_gate.u_cell/GCLK                   60.60 ps
        gen_queue[15].u_queue.u_sram.u_read_gate.u_cell/GCLK                   60.58 ps
        u_pkt_buf.gen_bank[6].u_sram.u_read_gate.u_cell/GCLK                   60.50 ps
        u_pkt_buf.gen_bank[2].u_sram.u_read_gate.u_cell/GCLK                   60.48 ps
        u_pkt_buf.gen_bank[0].u_sram.u_read_gate.u_cell/GCLK                   60.48 ps
        gen_queue[10].u_queue.u_sram.u_write_gate.u_cell/GCLK                  60.40 ps
        gen_queue[6].u_queue.u_sram.u_read_gate.u_cell/GCLK                    60.37 ps
        gen_queue[10].u_queue.u_sram.u_read_gate.u_cell/GCLK                   60.33 ps
        gen_queue[8].u_queue.u_sram.u_write_gate.u_cell/GCLK                   60.30 ps
        u_pkt_buf.gen_bank[3].u_sram.u_write_gate.u_cell/GCLK                  60.30 ps
        u_pkt_buf.gen_bank[5].u_sram.u_read_gate.u_cell/GCLK                   60.25 ps
        u_pkt_buf.gen_bank[3].u_sram.u_read_gate.u_cell/GCLK                   60.20 ps
        u_pkt_buf.gen_bank[5].u_sram.u_write_gate.u_cell/GCLK                  60.14 ps
        gen_queue[12].u_queue.u_sram.u_read_gate.u_cell/GCLK                   60.09 ps
        gen_queue[1].u_queue.u_sram.u_read_gate.u_cell/GCLK                    60.02 ps

The worst pin ends a single 116 um wire from the clk_lnk tree's root buffer (BUFx12f, at x 6 um on the
north edge) to the next buffer (BUFx24, at x 122 um), which holds 1.5 kohm and 18.5 fF in the extracted
parasitics. The other 40 are the clock outputs of SRAM gates, ICGx5_ASAP7_75t_SL, each driving its macro's
25 fF clock pin and wire; the other 12 gates read 59.4 to 60.0 ps.

Bad input
---------

``make check-bad-inputs`` runs the check on a copy of the final netlist in which ``clkbuf_leaf_0_clk_lnk``
is BUFx2_ASAP7_75t_L (``tests/cases/weak_clock_buffer.sed``), with the flow's own parasitics for every
corner. On release 2.4's layout it reported the miss that the case expects::

   caught clock-slew: MISS slew/func/SS: 41 of 25872 clock pins over 60 ps; worst clkbuf_2_0_0_clk_lnk/A 265.92 ps
