Mutant draws of release 2.0
===========================

The sign-off command's mutant check was run on release 2.0's RTL (the folded RTL with the SRAM gates,
commit ``f738fbc`` and later, whose RTL is unchanged since but for the gate checks' move into their
own module) and the locked testbench. Each draw is a run of its own::

   signoff run signoff/vru.toml --only design,bench,mutants --seed N -j 3 --out build/mutants3/seedN

Seeds 5 and 6 ran with ``-j 4`` into ``build/mutants2``. The default draw is the one of the whole
sign-off run with ``--record`` (``runs/signoff.csv``). Draws with seeds 2 to 4 made earlier on the
RTL with the register-bank gates are not counted here, because that RTL was not released.

====  ==============  =====.. list-table::
   :header-rows: 1

   * - draw
     - mutation
     - class and reason
   * - s3#12
     - the test enable of ``gen_queue[0]``'s read gate stuck at 1 at its SE pin
     - power only: the gate is always open, and the macro still reads only when ``ren_in`` is high
   * - s6#13
     - the test enable of ``gen_queue[12]``'s write gate stuck at 1 at its SE pin
     - power only, as above, on a write gate
   * - s2#4
     - ``pick_read_en[3]`` stuck at 1 in the request path, so packet buffer bank 3 reads in every request cycle
     - power only: bank 3 is read, and its gate opened, in cycles whose data no lane selects; the gate follows the same enable, so the checks would not fire either
   * - s1#21
     - ``read_lane[0]`` stuck at 1 in queue 14's issue decode
     - power only, as above: a bank read whose data the lane select drops
   * - s5#13
     - the clock of ``gen_queue[13]``'s write gate inverted at its CLK pin
     - timing only: the macro writes at the falling edge of clk_core, half a cycle later, with the same address and data in a simulation without delays
   * - s4#13
     - the clock of a link FIFO entry gate inverted
     - timing only, as release 1.2's inverted FIFO-entry clock

The gate checks do catch each of the four faults that the sign-off command plants from
``tests/faults/`` (a read or write gate held open, a read or write gate that misses accesses), in
every run of the testbench. They would not catch a superset enable that reaches the macro as well,
such as s2#4 and s1#21, since a gate then opens exactly when its port is accessed.

Other survivors
---------------

.. list-table::
   :header-rows: 1

   * - draw
     - mutation
     - class and reason
   * - s2#6
     - ``u_clk_div.stop`` stuck at 1 in the divider's phase
     - open since release 1.2 (the divider's phase held low): it moves by one core cycle, within a clk_cfg cycle, when the configuration port leaves reset; no test and no proof
   * - s5#18
     - ``u_cfg.core_hold`` stuck at 0
     - open since release 1.2, as above
   * - s2#3, s3#23, s5#25; control s4#95, s5#107, s6#103
     - counter byte flags, counter byte writes, a VAULT_MAP byte
     - the counters' byte 1 to 3 flags and partial writes, which a short run does not reach, as release 1.2's record describes
   * - control s2#92, s4#12
     - ``u_token.drain_count`` bits inverted
     - the drain counter's upper bits; not analysed
   * - s4#2
     - ``u_req_path.s2_op[0]`` inverted
     - the atomic operation carried to the line store; not analysed
   * - s6#11
     - ``u_token.returned[4]`` stuck at 0
     - not analysed
   * - control s4#109
     - a tracker entry's ``owed`` decrement, bit 2 stuck at 0
     - not analysed
   * - control s1#106
     - queue 8's ``enq_here`` stuck at 1 as the load condition of its staging register
     - the staging is then loaded in every cycle but read only in the cycle after an enqueue, when it holds the same descriptor; equivalent by reading the RTL, not by a proof

The testbench is locked for this release, so no survivor got a new test. The two survivors of
release 1.2's draws that have neither a test nor a proof stay open, and so do those marked not
analysed above.

Coverage
--------

The whole sign-off run's coverage check read 99.6% of lines (980 of 984) and 99.0% of branches (415
of 419). The lines and branches not covered are in the parser, lines 171 to 174 and 199. The gate
checks' error branches do not count, since they are written as flat four-state comparisons.
