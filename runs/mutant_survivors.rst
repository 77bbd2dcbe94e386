Surviving mutants of the whole sign-off run
===========================================

The mutant check of the run record "Whole sign-off run with the outline and input-rate goals" passed
its bars (93.3% of all mutants and 90.0% of the control mutants caught) with four survivors::

    survivor 20 (all): rtl/vru_vault_queue.sv:385: gen_queue[14].u_queue.read_lane[0] stuck at 1
    survivor 29 (all): rtl/vru_vault_queue.sv:249: gen_queue[4].u_queue.fill_slot[3] stuck at 0 in
       'fill_slot[p] || fill_slot[q]', in the logic of gen_queue[4].u_queue.pair
    survivor 101 (control): rtl/vru_cfg.sv:311: u_cfg.gen_counter[16].byte_step[1] stuck at 1 as the
       condition of 'if (byte_step[b]) begin', in the logic of u_cfg.gen_counter[16].byte_full
    survivor 106 (control): rtl/vru_vault_queue.sv:111: gen_queue[8].u_queue.enq_here stuck at 1 as the
       condition of 'if (enq_here) begin', in the logic of gen_queue[8].u_queue.stage_bits

Each was rebuilt from that run's mutated design with the testbench, and each of its eleven runs was
repeated with the mutant on.

Survivor 101 breaks the flag that says byte 1 of the queue-full counter of vault 10 (register
0x068) is full, not the byte itself, so it shows only once the count passes 0xFEFF. The drops run
now fills that queue behind a write whose credit is held back and sends 65,538 more reads, all
dropped, and reads the counter just past 0xFF00 and at the end (0x00010002 expected). With the
mutant on it fails::

    MISMATCH at cycle 77636: AXI read of 068 gave 0001ff09 (response 0), expected 0000ff09

The other three change no output. Every output of the block was compared in every core cycle of all
eleven runs between the design and each mutant, with no difference, although probes show each
mutant acting on the design (survivor 20 in 597 grants, 29 in 1,494 cycles, 106 in 128,594 cycles).
The same comparison showed the differences of survivor 101 and of mutant 0.

.. list-table::
   :header-rows: 1

   * - survivor
     - result
     - reason
   * - 20
     - no output effect
     - An extra packet-buffer read of a bank that the request never selects. Every bank that a
       request selects is read by that request, because the queue and the request path use the
       same lane and parity rules, and the bank of a masked write's mask is always read.
   * - 29
     - no output effect
     - The bit (``pair[3][1]``) is read only while the head is in place 3. If place 1 is filled
       then, its packet arrived after the head's and rewrote the bit through the half of the
       condition that the mutant leaves. If place 1 is empty, the bit reaches only the tracker's
       match bit for place 1, which the direct compare overwrites when a packet arrives there,
       before any hold decision reads it.
   * - 101
     - caught by ``+test=drops``
     - as above
   * - 106
     - no output effect
     - The staged descriptor then loads in every cycle, but equals the original in every cycle in
       which a descriptor is staged. The difference reaches only the head's atomic and tracked
       flags while the head is empty, which the arbiter ignores (it checks ``head_valid``) and
       the tracker uses only on a grant or a pop.

The whole mutant check has not been run again with the new test; the next whole run gives its
figures. The drops run now takes 78,230 core cycles (about 1.1 s in the RTL simulation, 2.5 s for
all eleven runs).
