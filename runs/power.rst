Power and clock gating
======================

Release 1.2 spends two thirds of its power on the SRAM clock pins. Every rclk and wclk pin toggles
on every edge of clk_core, and the macro views charge each edge whatever the enables do, while the
workload reads or writes any one SRAM in only a few percent of cycles. Release 2.0 gives each of
the 52 SRAM clock pins a gate (ICGx5_ASAP7_75t_SL), enabled by the macro's own ``ren_in`` or
``wen_in`` and held open by ``scan_mode``. No register bank is gated.

Before
------

Every figure in this section comes from release 1.2's release run (``make signoff`` from a clean
checkout of commit ``1569104``). Its folder ``build/signoff/vru`` holds release 1.0's layout as
rebuilt at that commit, and the run's ECO 2 layout reads within 0.01 mW of it in every figure. The
power check uses the typical corner and the activity of the workload test at a clk_core period of
0.709 ns. The tables were printed by ``scripts/power_table.py`` with the run's folder as ``$RUN``::

    python3 scripts/power_table.py --run $RUN \
      --bank 'prefetch places=^gen_queue\[\d+\]\.u_queue\.prefetch\[' \
      --enable 'prefetch places=^gen_queue\[\d+\]\.u_queue\.stage_valid\$_SDFF_PP0_\.D$' \
      --bank 'enqueue staging=^gen_queue\[\d+\]\.u_queue\.stage_(bits|decode)\[' \
      --enable 'enqueue staging=^gen_queue\[\d+\]\.u_queue\.stage_valid\$_SDFF_PP0_\.D$' \
      --bank 'atomic contexts=^u_atomic\.ctx_' \
      --enable 'atomic contexts=^u_atomic\.alloc_q\$_SDFF_PP0_\.D$' \
      --bank 'tracker entries=^u_tracker\.gen_vault\[\d+\]\.gen_entry\[\d+\]\.(region|place_match|blocks|owed|valid)' \
      --bank 'request staging=^u_req_path\.(s2_\w+|req_data|s4_\w+)\[?' \
      --enable 'request staging=^u_req_path\.(s2|s4|req)_valid\$_SDFF_PP0_\.D$' \
      --bank 'parser write data=^u_parser\.buf_wr_data\[' \
      --enable 'parser write data=^u_parser\.buf_wr_en\$_SDFF_PP0_\.D$' \
      --bank 'chunk link table=^u_pkt_buf\.link_next\[' \
      --enable 'chunk link table=^u_parser\.link_wr_en\$_SDFF_PP0_\.D$' \
      --bank 'free-chunk set=^u_pkt_buf\.free_chunks\['

Power by class
~~~~~~~~~~~~~~

=============  ======
class          mW
=============  ======
macro          247.46
clock          16.28
sequential     36.38
combinational  3.39
internal       239.30
switching      13.90
leakage        3.51
total          303.51
=============  ======

The macro figure holds 200.66 mW of the 26 macros' own power (7.72 mW each, of which 7.59 mW is on
the two clock pins and 0.13 mW is leakage) and the 46.80 mW that the power check adds at 1.8 mW per
SRAM instance. Gating changes only the first part. The per-instance table sums to 256.71 mW, which
with the 46.80 mW gives the total.

SRAM clock ports
~~~~~~~~~~~~~~~~

The clock share is the toggle rate of the macro's rclk or wclk pin against that of clk_core
(2.820e9 toggles per second, both edges). The access share is the duty of ren_in or wen_in, which is
the share of cycles in which the port is accessed. The clock power is the macro's internal power,
almost all of it on the two clock pins, and the gated figure is what each port would still draw if
its clock ran only in its access cycles.

============================  ======  ======  ======  ======  =======  ========  ========
SRAM                          size    rclk %  read %  wclk %  write %  clock mW  gated mW
============================  ======  ======  ======  ======  =======  ========  ========
gen_queue[0].u_queue.u_sram   64x64   100.00  1.71    100.00  1.71     7.59      0.13
gen_queue[1].u_queue.u_sram   64x64   100.00  1.79    100.00  1.79     7.59      0.14
gen_queue[2].u_queue.u_sram   64x64   100.00  1.77    100.00  1.77     7.59      0.13
gen_queue[3].u_queue.u_sram   64x64   100.00  1.73    100.00  1.73     7.59      0.13
gen_queue[4].u_queue.u_sram   64x64   100.00  1.83    100.00  1.83     7.59      0.14
gen_queue[5].u_queue.u_sram   64x64   100.00  1.83    100.00  1.83     7.59      0.14
gen_queue[6].u_queue.u_sram   64x64   100.00  1.79    100.00  1.79     7.59      0.14
gen_queue[7].u_queue.u_sram   64x64   100.00  1.81    100.00  1.81     7.59      0.14
gen_queue[8].u_queue.u_sram   64x64   100.00  1.77    100.00  1.77     7.59      0.13
gen_queue[9].u_queue.u_sram   64x64   100.00  1.81    100.00  1.81     7.59      0.14
gen_queue[10].u_queue.u_sram  64x64   100.00  1.73    100.00  1.73     7.59      0.13
gen_queue[11].u_queue.u_sram  64x64   100.00  1.81    100.00  1.81     7.59      0.14
gen_queue[12].u_queue.u_sram  64x64   100.00  1.73    100.00  1.73     7.59      0.13
gen_queue[13].u_queue.u_sram  64x64   100.00  1.79    100.00  1.79     7.59      0.14
gen_queue[14].u_queue.u_sram  64x64   100.00  1.65    100.00  1.65     7.59      0.13
gen_queue[15].u_queue.u_sram  64x64   100.00  1.79    100.00  1.79     7.59      0.14
u_atomic.u_line_hi            64x64   100.00  1.17    100.00  1.17     7.59      0.09
u_atomic.u_line_lo            64x64   100.00  1.17    100.00  1.17     7.59      0.09
u_pkt_buf.gen_bank[0].u_sram  128x64  100.00  3.50    100.00  3.50     7.59      0.27
u_pkt_buf.gen_bank[1].u_sram  128x64  100.00  3.50    100.00  3.50     7.59      0.27
u_pkt_buf.gen_bank[2].u_sram  128x64  100.00  2.95    100.00  2.95     7.59      0.22
u_pkt_buf.gen_bank[3].u_sram  128x64  100.00  2.95    100.00  2.95     7.59      0.22
u_pkt_buf.gen_bank[4].u_sram  128x64  100.00  3.50    100.00  3.50     7.59      0.27
u_pkt_buf.gen_bank[5].u_sram  128x64  100.00  3.50    100.00  3.50     7.59      0.27
u_pkt_buf.gen_bank[6].u_sram  128x64  100.00  2.87    100.00  2.87     7.59      0.22
u_pkt_buf.gen_bank[7].u_sram  128x64  100.00  2.87    100.00  2.87     7.59      0.22
all 26, mean or sum                   100.00  2.16    100.00  2.16     197.28    4.27
============================  ======  ======  ======  ======  =======  ========  ========

All 52 clock pins toggle with clk_core. A vault queue is accessed in 1.6 to 1.8% of cycles on
each side, the line store in 1.2% and a packet buffer bank in 2.9 to 3.5%. The read and the write
share of each macro are equal because over the whole run every descriptor, payload word and line
is written once and read once. Each port costs 3.79 mW, so exact gates are expected to save
197.28 - 4.27 = 193.0 mW.

Register banks
~~~~~~~~~~~~~~

The output changes are a flop's QN toggles per core cycle, averaged over the bank. A flop's output
moves only in a cycle in which it loads, so this is a floor for its load share. The load enable is
the mean duty of the named pins. Where the enable is a decoded write of one entry among many, the
named pin is the shared write or enqueue that the decode comes from.

=================  =====  =====  ===========  ================  ====================
bank               flops  mW     uW per flop  output changes %  load enable % (pins)
=================  =====  =====  ===========  ================  ====================
prefetch places    3712   6.061  1.63         0.122             1.94 (16)
enqueue staging    1008   1.671  1.66         0.521             1.94 (16)
atomic contexts    3584   6.086  1.70         0.007             1.17 (1)
tracker entries    3744   6.229  1.66         0.135
request staging    801    1.605  2.00         9.350             90.40 (3)
parser write data  256    0.541  2.12         18.475            12.82 (1)
chunk link table   2048   3.455  1.69         0.004             2.91 (1)
free-chunk set     256    0.424  1.66         0.074
=================  =====  =====  ===========  ================  ====================

A flop's power is almost all on its clock pin. The tracker's entries 4 and 5 (split out below) never
change their outputs in the run and still draw 1.71 uW per flop, about what every quiet bank above
draws, so a bank's flop power is taken as its clock power. A gate closes that power in the cycles
without a load. The link FIFO's eight ICGx1 cells draw 0.64 uW each at 1.25 GHz in the same run, so
each gate is charged 1 uW. The clock tree's own saving at the gated leaves is not counted.

The load share of one gate follows from the enables. The load enable of the enqueue staging
is the vault's enqueue (``enq_here``), which is also the D input of ``stage_valid``. Every staged
descriptor is written into exactly one of its vault's four prefetch places, so a place loads in a
quarter of those cycles. The enable of a single place is a decoded net without a name of its own.
Traced by hand in the activity run's flat netlist, the enable of vault 0's first place has a duty
of 0.49%. An atomic context is written once for each atomic read, in one of 64 contexts, and
``alloc_q`` follows every atomic grant.

=================  ===========  ========  =====================  =====  ===========  ==========
bank               flops        clock mW  load share per gate    gates  release 2.0  saving mW
=================  ===========  ========  =====================  =====  ===========  ==========
prefetch places    16 x 4 x 58  6.061     0.49%                  64     not gated    5.97
enqueue staging    16 x 63      1.671     1.94%                  16     not gated    1.62
atomic contexts    64 x 56      6.086     0.018%                 64     not gated    6.02
tracker entries    16 x 6 x 39  6.229     see below                     not gated
request staging    801          1.605     90.4%                         not gated
parser write data  256          0.541     12.8%                         not gated
chunk link table   256 x 8      3.455     0.011%                        not gated
free-chunk set     256          0.424     at most 14.0%                 not gated
=================  ===========  ========  =====================  =====  ===========  ==========

The saving is the clock power times the idle share, less 1 uW per gate. The first three banks are
the candidates of the specification's section "Clock gating". Each has at least 16 flops behind a
common load enable that comes from registers and is idle in more than 98% of cycles, and together
they would save 13.6 mW.

They are not gated in release 2.0, and that saving is forgone. A first layout with their 144 gates
routed at 58.94% utilization, below the floorplan's band of 61 to 63% around the specification's
62% target. A gated bank needs no load-enable multiplexers (synthesis gave 73,821 cells against
89,216 for the same RTL without gates), while the outline (274.86 x 137.43 um) stays release 1.2's.
Without the bank gates the released layout is at 61.10% (``runs/release_2_0.rst``).

The request staging and the tracker entries are not gated. The request staging takes a new request
in 90.4% of the run's cycles, so a gate would hardly ever close, and the stage that takes the
request from E1 would need the OR of the grants as its enable, which is the tracker loop's own
result. The tracker's lowest free entry of each vault takes the head's fields in every cycle and
only its valid bit waits for the grant, so a gate could close only the entries above it, and their
enable is decoded from the valid bits that the grant writes. Either gate would put its setup and
delay into a loop that skew cannot shorten ("Design review", row G2). Note that the entries above
the lowest free one are nearly idle in this workload. Split by entry index, with the D input of
each entry's valid flop as the enable pin, the same script gives:

=======  =====  =====  ================  =======
entry    flops  mW     output changes %  valid %
=======  =====  =====  ================  =======
0        624    1.009  0.535             26.78
1        624    1.010  0.222             6.81
2        624    1.025  0.045             1.19
3        624    1.051  0.005             0.00
4        624    1.069  0.000             0.00
5        624    1.065  0.000             0.00
=======  =====  =====  ================  =======

Entries 2 to 5 therefore hold 4.21 mW of clock power in flops that rarely load.

The parser's write data has no load enable in the RTL and follows the flit in every cycle. The
enable it would take is the parser's decode of the current flit (``body_write``), which is not a
register, and the bank would save at most 0.47 mW. The chunk link table loads one 8-flop entry per
link write, below the 16 flops that a candidate needs, although the whole table draws 3.46
mW. The free-chunk set loads on a chunk take (6.99% of cycles) or a release (3.92% and 3.07% on the
request path's two free enables), so its load share is at most 14.0% and a gate would save at most
0.36 mW. It is not gated in release 2.0.

Estimate
~~~~~~~~

===============================  ======  ===============  ====================
part                             mW now  SRAM gates only  three banks gated too
===============================  ======  ===============  ====================
SRAM clock ports                 197.28  4.27             4.27
three qualifying register banks  13.82   13.82            0.21
SRAM power added at 1.8 mW each  46.80   46.80            46.80
all the rest                     45.61   45.61            45.61
total                            303.51  110.5            96.9
===============================  ======  ===============  ====================

With the SRAM gates alone, as released, the estimate is 110.5 mW against the goal of 150 mW. Gating
the three banks as well would give 96.9 mW. The estimate leaves out the power of the 52 SRAM gates
(ICGx5), the change in the clock tree once its leaves end at the gates, and any change that
resynthesis and placement bring. The activity covers the whole simulation, 5,148 core cycles with
reset, fill and drain, while the workload figures come from a window of 3,661 cycles, so the access
shares within the window can be higher than those above.

The script was seen to fail on a damaged input, a copy of the run's ``report.json`` without
``macro_power_mw`` beside the run's activity and power folders::

    $ python3 scripts/power_table.py --run build/power/bad_report
    power_table: build/power/bad_report/report.json has no macro_power_mw
    (exit status 1)

After
-----

The figures of this section come from release 2.0's whole sign-off run with ``--record`` on the
layout of commit ``74f9c76`` (``runs/signoff.csv``). It printed SIGNOFF PASS with 29 checks passed,
and its power check read 109.58 mW at the workload against the goal of 150 mW, in the corner, test
and period given above. The tables were printed with that run's folder as ``$RUN`` and release
1.2's as ``$BEFORE``::

    python3 scripts/power_table.py --run $RUN --before $BEFORE \
      --bank 'prefetch places=^gen_queue\[\d+\]\.u_queue\.prefetch\[' \
      --enable 'prefetch places=^gen_queue\[\d+\]\.u_queue\.stage_valid\$_SDFF_PP0_\.D$' \
      --bank 'enqueue staging=^gen_queue\[\d+\]\.u_queue\.stage_(bits|decode)\[' \
      --enable 'enqueue staging=^gen_queue\[\d+\]\.u_queue\.stage_valid\$_SDFF_PP0_\.D$' \
      --bank 'atomic contexts=^u_atomic\.ctx_' \
      --enable 'atomic contexts=^u_atomic\.alloc_q\$_SDFF_PP0_\.D$' \
      --gate 'vault queue reads=^gen_queue\[\d+\]\.u_queue\.u_sram\.u_read_gate\.' \
      --gate 'vault queue writes=^gen_queue\[\d+\]\.u_queue\.u_sram\.u_write_gate\.' \
      --gate 'line store reads=^u_atomic\.u_line_(hi|lo)\.u_read_gate\.' \
      --gate 'line store writes=^u_atomic\.u_line_(hi|lo)\.u_write_gate\.' \
      --gate 'packet buffer reads=^u_pkt_buf\.gen_bank\[\d+\]\.u_sram\.u_read_gate\.' \
      --gate 'packet buffer writes=^u_pkt_buf\.gen_bank\[\d+\]\.u_sram\.u_write_gate\.'

Power by class
~~~~~~~~~~~~~~

=============  =========  ========  =======
class          mW before  mW after  change
=============  =========  ========  =======
macro          247.46     54.48     -192.98
clock          16.28      15.47     -0.81
sequential     36.38      36.31     -0.07
combinational  3.39       3.32      -0.07
internal       239.30     46.22     -193.08
switching      13.90      13.10     -0.80
leakage        3.51       3.47      -0.05
total          303.51     109.58    -193.93
=============  =========  ========  =======

Gating took 193.93 mW off the total, 192.98 mW of it in the macro class. The macros now draw 7.68
mW of their own (4.31 mW internal and 3.35 mW leakage) beside the 46.80 mW that the power check
adds. The clock class fell by 0.81 mW and switching power by 0.80 mW. In release 1.2 the 52 macro
clock pins were driven by the last buffers of the 13 skew chains, which drew 1.03 mW (0.93 mW of it
switching), and the gates that now drive them draw 0.08 mW. The per-instance table sums to 62.78
mW, which with the 46.80 mW gives the total.

SRAM clock ports
~~~~~~~~~~~~~~~~

============================  ======  ======  ======  ======  =======  ========  ========
SRAM                          size    rclk %  read %  wclk %  write %  clock mW  gated mW
============================  ======  ======  ======  ======  =======  ========  ========
gen_queue[0].u_queue.u_sram   64x64   1.71    1.71    1.71    1.71     0.13      0.13
gen_queue[1].u_queue.u_sram   64x64   1.79    1.79    1.79    1.79     0.14      0.14
gen_queue[2].u_queue.u_sram   64x64   1.77    1.77    1.77    1.77     0.14      0.14
gen_queue[3].u_queue.u_sram   64x64   1.73    1.73    1.73    1.73     0.13      0.13
gen_queue[4].u_queue.u_sram   64x64   1.83    1.83    1.83    1.83     0.14      0.14
gen_queue[5].u_queue.u_sram   64x64   1.83    1.83    1.83    1.83     0.14      0.14
gen_queue[6].u_queue.u_sram   64x64   1.79    1.79    1.79    1.79     0.14      0.14
gen_queue[7].u_queue.u_sram   64x64   1.81    1.81    1.81    1.81     0.14      0.14
gen_queue[8].u_queue.u_sram   64x64   1.77    1.77    1.77    1.77     0.14      0.14
gen_queue[9].u_queue.u_sram   64x64   1.81    1.81    1.81    1.81     0.14      0.14
gen_queue[10].u_queue.u_sram  64x64   1.73    1.73    1.73    1.73     0.13      0.13
gen_queue[11].u_queue.u_sram  64x64   1.81    1.81    1.81    1.81     0.14      0.14
gen_queue[12].u_queue.u_sram  64x64   1.73    1.73    1.73    1.73     0.13      0.13
gen_queue[13].u_queue.u_sram  64x64   1.79    1.79    1.79    1.79     0.14      0.14
gen_queue[14].u_queue.u_sram  64x64   1.65    1.65    1.65    1.65     0.13      0.13
gen_queue[15].u_queue.u_sram  64x64   1.79    1.79    1.79    1.79     0.14      0.14
u_atomic.u_line_hi            64x64   1.17    1.17    1.17    1.17     0.09      0.09
u_atomic.u_line_lo            64x64   1.17    1.17    1.17    1.17     0.09      0.09
u_pkt_buf.gen_bank[0].u_sram  128x64  3.50    3.50    3.50    3.50     0.27      0.27
u_pkt_buf.gen_bank[1].u_sram  128x64  3.50    3.50    3.50    3.50     0.27      0.27
u_pkt_buf.gen_bank[2].u_sram  128x64  2.95    2.95    2.95    2.95     0.23      0.23
u_pkt_buf.gen_bank[3].u_sram  128x64  2.95    2.95    2.95    2.95     0.23      0.23
u_pkt_buf.gen_bank[4].u_sram  128x64  3.50    3.50    3.50    3.50     0.27      0.27
u_pkt_buf.gen_bank[5].u_sram  128x64  3.50    3.50    3.50    3.50     0.27      0.27
u_pkt_buf.gen_bank[6].u_sram  128x64  2.87    2.87    2.87    2.87     0.22      0.22
u_pkt_buf.gen_bank[7].u_sram  128x64  2.87    2.87    2.87    2.87     0.22      0.22
all 26, mean or sum                   2.16    2.16    2.16    2.16     4.31      4.31
============================  ======  ======  ======  ======  =======  ========  ========

Every gated clock pin toggles in the share of cycles in which its port is accessed, to within the
rounding of the activity file (0.03% of the share), so each port's clock makes as many pulses as
the port has access cycles. The assertions in the SRAM wrappers, which stop a simulation when an
access meets a closed gate or a gate opens without an access, held in all 11 testbench runs on the
RTL in the same sign-off run, so the pulses fall exactly in the access cycles. The run's fault check
saw each of the four broken gates (a read or write gate held open, or closed on some accesses)
stopped by its own message.

The macros' internal power is 4.31 mW. Of this, 4.27 mW is the views' 1.345 pJ on each clock edge,
as estimated, and 0.04 mW is the 0.013 pJ that they charge on every toggle of another input, the
same as in release 1.2. The gated figure now equals the clock figure.

Register banks
~~~~~~~~~~~~~~

===============  =====  =====  ===========  ================  ====================
bank             flops  mW     uW per flop  output changes %  load enable % (pins)
===============  =====  =====  ===========  ================  ====================
prefetch places  3712   6.060  1.63         0.122             1.94 (16)
enqueue staging  1008   1.662  1.65         0.521             1.94 (16)
atomic contexts  3584   6.086  1.70         0.007             1.17 (1)
===============  =====  =====  ===========  ================  ====================

The three banks that qualified for a gate draw 13.81 mW, against 13.82 mW in release 1.2, so the
13.6 mW that their gates would have saved is forgone, as estimated.

SRAM gates
~~~~~~~~~~

====================  =====  ====  ============  ======
gates                 count  uW    uW per gate   open %
====================  =====  ====  ============  ======
vault queue reads     16     24.0  1.23 to 1.84  1.77
vault queue writes    16     24.0  1.23 to 1.84  1.77
line store reads      2      2.6   1.31 to 1.31  1.17
line store writes     2      2.6   1.31 to 1.31  1.17
packet buffer reads   8      14.5  1.73 to 1.93  3.21
packet buffer writes  8      14.5  1.74 to 1.93  3.21
all                   52     82.2                2.16
====================  =====  ====  ============  ======

The 52 gates draw 82.2 uW in all (59.9 uW internal, 19.7 uW switching and 2.6 uW leakage).

Their timing was read from the flow's clock report on the final layout (``make clocks
STAGE=6_final`` with ``CORNER=slow`` and ``CORNER=fast``, one corner a session, with the sign-off
constraints). Slew is the transition at the macro clock pin (at most 227 ps), and setup and hold
are the gate's checks of its enable, in ps, the worst of each group.

====================  =====  ============  ========  =======  ============  ========  =======
gates                 count  slew SS       setup SS  hold SS  slew FF       setup FF  hold FF
====================  =====  ============  ========  =======  ============  ========  =======
vault queue reads     16     44.6 to 45.7  +70.4     +270.5   23.3 to 24.1  +355.4    +148.8
vault queue writes    16     44.7 to 46.0  +148.1    +247.5   23.4 to 24.8  +392.9    +128.2
line store reads      2      44.8 to 45.1  +279.3    +275.5   23.5 to 23.6  +469.8    +140.4
line store writes     2      45.0 to 46.4  +103.4    +325.2   23.5 to 25.0  +335.8    +187.5
packet buffer reads   8      45.0 to 46.4  +232.4    +244.2   23.6 to 25.0  +454.2    +127.4
packet buffer writes  8      44.9 to 45.8  +159.9    +274.3   23.5 to 24.1  +418.3    +138.4
====================  =====  ============  ========  =======  ============  ========  =======

The worst setup at SS is that of ``gen_queue[11].u_queue.u_sram.u_read_gate`` and the worst hold at
FF that of ``u_pkt_buf.gen_bank[2].u_sram.u_read_gate``. After the clock tree (``STAGE=4_cts``) the
pin slew was 44.8 to 46.2 ps at SS and 23.5 to 24.6 ps at FF, the worst setup +57.6 ps at SS
(``u_atomic.u_line_lo.u_write_gate``) and the worst hold +126.5 ps at FF.

Against the estimate
~~~~~~~~~~~~~~~~~~~~

The measured 109.58 mW is 12.7 mW above the 96.9 mW estimated with the three banks gated, and 0.9
mW below the 110.5 mW estimated for the SRAM gates alone. The banks draw 13.81 mW where their gates
would have left 0.21 mW, which accounts for 13.60 mW. The macros' internal power is 4.31 mW against
4.27 mW estimated, because the estimate scaled the other inputs' 0.04 mW down with the clock. The
rest of the block draws 0.95 mW less than in release 1.2. Of this, 0.81 mW is in the clock class,
where the gates replace the chain buffers at the macro pins (above), and 0.07 mW each is in the
sequential and combinational classes. The estimate left out both the gates and the tree.

The first layout, with the bank gates, read 92.9 mW in a whole sign-off run that was not complete
(its lvs compared a GDS left over from an earlier layout), 4.0 mW under the 96.9 mW estimated for
it. That figure was read only as the sum of the run's instance table and the 46.8 mW, so where the
4.0 mW lies was not established.

The gate table was seen to fail on release 1.2's run, which holds no SRAM gate::

    $ python3 scripts/power_table.py --run $BEFORE \
        --gate 'vault queue reads=^gen_queue\[\d+\]\.u_queue\.u_sram\.u_read_gate\.'
    power_table: --gate vault queue reads=^gen_queue\[\d+\]\.u_queue\.u_sram\.u_read_gate\. matches no clock gate
    (exit status 1)

What failed
~~~~~~~~~~~

Two layouts came before the released one (``runs/release_2_0.rst``).

- The layout with the 144 bank gates was dropped. It routed at 58.94% utilization, scan insertion
  had moved its SRAM gates' test enable to ``scan_en``, and sign-off hold at FF failed by 14.1 ps
  on ``scan_in[13]``.
- A layout without them left 27 router violations, and extraction refused the shorts. A repair
  before the ECO rounds mended them, and that layout was released.

Not checked
~~~~~~~~~~~

The enable slack of the register-bank gates was not read on the first layout, so whether their
enables would have met timing is not known. The first layout's power was not split by class.

Release 2.1
-----------

Release 2.1 gates the 144 register banks that release 2.0 left ungated (each vault queue's four
head prefetch places and its enqueue staging, and the 64 atomic contexts), keeps the 52 SRAM gates,
and adds 135 spare clusters and the 16 revision tie cells. The figures of this section come from
release 2.1's whole sign-off run with ``--record`` on the released layout (layout F of
``runs/release_2_1.rst``). It printed SIGNOFF PASS with 29 checks passed, and its power check read
93.66 mW at the workload against the goals of 100 and 150 mW, in the corner, test and period given
above. Release 2.0's figures come from its release run (section "After"). The tables were printed
with release 2.1's run folder as ``$RUN`` and release 2.0's as ``$BEFORE``::

    python3 scripts/power_table.py --run $RUN --before $BEFORE \
      --bank 'head prefetch places=^gen_queue\[\d+\]\.u_queue\.gen_place\[\d\]\.desc\[' \
      --enable 'head prefetch places=^gen_queue\[\d+\]\.u_queue\.gen_place\[\d\]\.u_icg\.u_cell\.ENA$' \
      --bank 'enqueue staging=^gen_queue\[\d+\]\.u_queue\.stage_(bits|decode)\[' \
      --enable 'enqueue staging=^gen_queue\[\d+\]\.u_queue\.u_stage_icg\.u_cell\.ENA$' \
      --bank 'atomic contexts=^u_atomic\.gen_context\[\d+\]\.' \
      --enable 'atomic contexts=^u_atomic\.gen_context\[\d+\]\.u_icg\.u_cell\.ENA$' \
      --gate 'head prefetch places=^gen_queue\[\d+\]\.u_queue\.gen_place\[\d\]\.u_icg\.' \
      --gate 'enqueue staging=^gen_queue\[\d+\]\.u_queue\.u_stage_icg\.' \
      --gate 'atomic contexts=^u_atomic\.gen_context\[\d+\]\.u_icg\.' \
      --sum 'RVT spare clusters=^gen_spare_(core|lnk|cfg)\[' \
      --sum 'SLVT spare clusters=^gen_spare_loop\[' \
      --sum 'revision cells=^u_cfg\.u_revision\.' \
      --sum 'clock tree buffers=^clkbuf'

The ``--sum`` option adds up the instance table's internal, switching and leakage power over the
instances whose names match, whatever their cells. Release 2.0's clock tree buffers were summed in
the same way on ``$BEFORE``.

Power by class
~~~~~~~~~~~~~~

=============  =========  ========  ======
class          mW before  mW after  change
=============  =========  ========  ======
macro          54.48      54.49     +0.01
clock          15.47      11.95     -3.52
sequential     36.31      24.01     -12.30
combinational  3.32       3.21      -0.11
internal       46.22      33.25     -12.96
switching      13.10      10.11     -2.99
leakage        3.47       3.50      +0.03
total          109.58     93.66     -15.92
=============  =========  ========  ======

The total fell by 15.92 mW, almost all of it in the sequential and clock classes. The SRAM clock
ports are as in release 2.0 (4.31 mW, every port clocked in its access cycles only). The
per-instance table sums to 46.86 mW, which with the 46.80 mW that the power check adds for the
SRAMs gives the total. Split by part:

=================================  ===========  ===========  ======
part                               2.0 mW       2.1 mW       change
=================================  ===========  ===========  ======
flops of the three gated banks     13.81        1.04         -12.77
their 144 gates                    none         0.07         +0.07
clock tree buffers                 14.32        10.33        -3.99
spare clusters and revision cells  none         0.85         +0.85
all other cells and the SRAMs      34.65        34.58        -0.07
SRAM power added at 1.8 mW each    46.80        46.80        0.00
total                              109.58       93.66        -15.92
=================================  ===========  ===========  ======

The clock tree now ends at 144 gate clock pins in place of 8,304 flop clock pins. It has 1,340
buffers against 488, but 591 of them draw less than 0.2 uW each (0.02 mW together), and most
leaf buffers are BUFx8 where release 2.0's were BUFx16f.

The total is 0.8 mW above the 92.9 mW of release 2.0's first layout with the same bank gates,
about the spare clusters' 0.85 mW. That figure was read only as a sum of its instance table (see
"Against the estimate"), so the comparison goes no further.

Register-bank gates
~~~~~~~~~~~~~~~~~~~

====================  =====  ===========  ===========  ========  =======================  ======  =========
bank                  gates  flops        load share   2.0 mW    estimated with gates mW  2.1 mW  saving mW
====================  =====  ===========  ===========  ========  =======================  ======  =========
head prefetch places  64     16 x 4 x 58  0.49%        6.060     0.09                     0.110   5.95
enqueue staging       16     16 x 63      1.94%        1.662     0.05                     0.125   1.54
atomic contexts       64     64 x 56      0.02%        6.086     0.07                     0.876   5.21
all                   144    8,304                     13.808    0.21                     1.111   12.70
====================  =====  ===========  ===========  ========  =======================  ======  =========

The load share is the mean duty of the gates' ``ENA`` pins, and each gate's clock output runs in
the same share of cycles. The 2.1 figure is the bank's flops (0.078, 0.116 and 0.845 mW) and its
gates (31.9, 9.3 and 31.1 uW) together, and the saving is taken against release 2.0's release run.
The estimate is the one of section "Before". The gates save 12.70 mW where 13.6 mW was estimated.

The 0.90 mW that is missing lies almost all in the atomic contexts. Their gates open as seldom as
estimated, but with the load-enable multiplexers gone every context's data inputs follow the shared
context write bus (``ctx_wr_*``), and a flop draws internal power on each toggle of its D input
whether or not its clock runs. Contexts 4 to 63 never loaded in the run, their gates never opened,
and their 3,360 flops still draw 0.791 mW (``--bank`` on those contexts alone). In the run's
activity their D inputs toggle 0.33 times per cycle on average. The enqueue staging's inputs follow
each vault's enqueue descriptor in the same way (0.09 toggles per cycle, 0.12 uW per flop), while
the head places load from their queue SRAM's read data, which changes only on a read (0.01 toggles
per cycle, 0.02 uW per flop). The 144 gates draw 72.2 uW (0.48 to 0.59 uW each), half the 1 uW per
gate that the estimate charged.

The enable slack was read on the final layout with the sign-off constraints of the functional
mode (``make -f tools/flow.mk gates STAGE=6_final`` with ``CORNER=slow`` and ``CORNER=fast``, 4
threads). The report lists the 144 bank gates and the link FIFO's 8 and ends, at SS and then at
FF::

    gates 152, worst enable setup 99.9 ps, worst enable hold 191.5 ps
    gates 152, worst enable setup 378.4 ps, worst enable hold 100.4 ps

====================  =====  ========  ==========================  =======  ==========================
bank                  gates  setup SS  worst gate at SS            hold FF  worst gate at FF
====================  =====  ========  ==========================  =======  ==========================
head prefetch places  64     +141.6    ``gen_queue[8]`` place 2    +114.7   ``gen_queue[15]`` place 0
enqueue staging       16     +150.1    ``gen_queue[2]``            +100.4   ``gen_queue[7]``
atomic contexts       64     +99.9     ``gen_context[21]``         +138.3   ``gen_context[2]``
====================  =====  ========  ==========================  =======  ==========================

Slack is in ps, the worst of each kind. Every bank gate meets setup at SS by at least +99.9 ps and
hold at FF by at least +100.4 ps.

Spare clusters and revision cells
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The figures are the power check's per-instance output at the typical corner, from the instance
table of release 2.1's run, not a sum of Liberty leakage.

===================  ========  =========  ===========  ============  ==========  ========
cells                clusters  instances  internal uW  switching uW  leakage nW  total uW
===================  ========  =========  ===========  ============  ==========  ========
RVT spare clusters   41        656        193.53       31.88         88.91       225.50
SLVT spare clusters  94        1504       522.35       78.74         19543.50    620.63
revision cells                 16         0.00         0.00          0.02        0.00
===================  ========  =========  ===========  ============  ==========  ========

The RVT clusters are the 37 on clk_core, 3 on clk_lnk and 1 on clk_cfg, and the SLVT clusters are
those among the tracker groups and the arbiter. The spare and revision cells draw 0.846 mW in all,
0.9% of the total. Nearly all of it is the clock power of each cluster's gate and two flops, which
run on every edge of their clock because the gate's enable is tied high so that the tree balances
them. On clk_core an RVT gate draws about 2.1 uW and an RVT flop 1.7 uW, an SLVT gate 2.6 uW and
an SLVT flop 1.9 uW, and the clk_cfg cluster about half the RVT figures. The tied logic cells
draw leakage only. An SLVT cluster leaks about 208 nW and an RVT cluster about 2.2 nW, so the SLVT
clusters hold 19.54 uW of the 19.63 uW of leakage. The 16 revision tie cells leak 0.02 nW
together.

The sum table fails on a damaged input, a copy of the run's report and instance table with the
leakage field of one spare NAND2 replaced by ``n/a`` beside the run's activity, and on release
2.0's run, which holds no spare cell::

    $ python3 scripts/power_table.py --run build/power/bad_instances \
        --sum 'SLVT spare clusters=^gen_spare_loop\['
    power_table: build/power/bad_instances/power/instances.tsv line 158707 holds a power that is
    not a number: gen_spare_loop[0].u_spare.gen_cells.u_nand NAND2x1_ASAP7_75t_SL 0.0 0.0 n/a
    3.6814900017390073e-9
    (exit status 1)
    $ python3 scripts/power_table.py --run $BEFORE --sum 'SLVT spare clusters=^gen_spare_loop\['
    power_table: --sum SLVT spare clusters=^gen_spare_loop\[ matches no instance
    (exit status 1)

Before this change the script read only the internal and total power of each instance, so the
damaged field passed unnoticed. On release 2.0's run with the options of section "After" it
prints exactly what the earlier version printed.

Not checked
~~~~~~~~~~~

The bank gates' enables were read in the functional mode only, not in shift. The activity comes
from a run without cell delays, so glitch power is left out, as in release 2.0. The clock tree
buffers were not traced to tell those behind the bank gates from those above them. Whether the
contexts' data-input power could be cut by holding the context write bus still between atomic
grants was not tried.
