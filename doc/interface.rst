======================================
Palmarosa-VRU interface specification
======================================

Palmarosa-VRU connects to three neighbours. The link layer sends it flits on
clk_lnk and takes tokens back on clk_core. The vault switch takes its requests
and returns credits and atomic lines on clk_core. The configuration master
reaches the registers over AXI4-Lite on clk_cfg. Every port is registered next
to its pin, with nothing but a buffer between, and every budget below is an
external delay counted from the mean clock arrival at the port registers.
What the block does with the packets and registers is given in the
specification.

Pin order
=========

All wide interfaces are on the north edge, in the order of the neighbours'
pins, so that no wire crosses another between the block and its neighbours.
The pin order is generated from the port lists of the link layer and of the
vault switch's port for this link, which are kept with the pin placement
script. Buses run from bit 0 in the west to the highest bit in the east.

====================  ====================================================================  =====
group, west to east   ports                                                                 bits
====================  ====================================================================  =====
link                  ``clk_lnk``, ``rst_lnk_n``, ``lnk_valid``, ``lnk_sop``, ``lnk_eop``,  133
                      ``lnk_data``
tokens                ``tok_count``                                                         3
requests              ``req_valid``, ``req_vault``, ``req_kind``, ``req_tag``, ``req_id``,  339
                      ``req_addr``, then for each byte i ``req_be[i]`` and
                      ``req_data[8i+7:8i]``
credits               ``crd_valid``, ``crd_vault``, ``crd_retire``, ``crd_id``              12
atomic lines          ``amo_valid``, ``amo_line``, ``amo_data``                             135
====================  ====================================================================  =====

The south edge carries, from the centre eastward: ``clk_core``,
``rst_core_n``, ``rst_cfg_n``, the AXI4-Lite channels (write address, write
data, write response, read address, read data), ``cfg_phase``, ``scan_en``,
``scan_mode``, ``scan_in`` and ``scan_out``, 144 pins in all. The north edge
has 622.

Link interface
==============

=============  ===  =====  =========  ======  ==================================================
port           dir  bits   clock      budget  meaning
=============  ===  =====  =========  ======  ==================================================
clk_lnk        in   1                         forwarded clock, 800 ps, asynchronous to clk_core,
                                              running continuously, also in every reset
rst_lnk_n      in   1      async              reset of the link's forwarded-clock domain, low
lnk_valid      in   1      clk_lnk    320 ps  a flit is present
lnk_sop        in   1      clk_lnk    320 ps  first flit of a packet
lnk_eop        in   1      clk_lnk    320 ps  last flit of a packet
lnk_data       in   128    clk_lnk    320 ps  flit
tok_count      out  3      clk_core   285 ps  tokens returned in this cycle, 0 to 7
=============  ===  =====  =========  ======  ==================================================

A flit is taken in every clk_lnk cycle in which ``lnk_valid`` is high. The
port has no backpressure. The link must keep to these rules:

* It sends a flit only against a token, and spends the whole packet's tokens
  (one per flit) when it starts the packet.
* Its pool holds 512 tokens and is empty after rst_core_n, which resets the
  link's transmit side together with the block. It adds the value of
  ``tok_count`` to the pool in every clk_core cycle.
* Its forwarded path drains within 32 clk_lnk cycles.
* It sends no flit while rst_lnk_n is asserted, holds rst_lnk_n low for at
  least 3 clk_lnk cycles with clk_lnk running, starts with a sop after the
  release, and never sends the rest of a packet that the reset cut.

``tok_count`` is 0 while rst_core_n is asserted and up to the 67th rising edge
of clk_core at which the pin is high (2 cycles of synchronizer, 64 of drain
wait and 1 of register). From that edge it carries 7 tokens in each of 73
cycles and 1 in the 74th, 512 in all, and from then on the tokens of freed
space, within 4 core cycles of the buffer read or drop that frees them. A flit
is accepted from the cycle before the first token, and every flit before it is
discarded without a token. Tokens freed during the advertisement wait behind
it, and the 74th cycle carries them with its 1, up to 7 in all.

A packet that its vault's queue refuses (a queue-full drop, counted in
DROP_FULL) returns its LNG tokens on ``tok_count`` as any drop does, and the
32-byte chunks that its payload took are free again, each once.
A 16(k+1)-byte write (k = 0 to 7) therefore returns k+2 tokens and frees
ceil((k+1)/2) chunks, the last of them the chunk taken on the tail flit of a
48, 80 or 112-byte write. A read returns 1 token and frees none, a masked write
or an atomic returns 2 and frees one. Releases 1.0 and 1.1 returned the same
tokens but, for a write of 48, 80 or 112 bytes, freed a stale chunk in place of
the one taken on the tail flit, so that the pool could run ahead of the
buffer's free space.

Request interface
=================

============  ===  ====  ========  ======  =========================================================
port          dir  bits  clock     budget  meaning
============  ===  ====  ========  ======  =========================================================
req_valid     out  1     clk_core  355 ps  a request is present
req_vault     out  4     clk_core  355 ps  vault
req_kind      out  2     clk_core  355 ps  0 read, 1 write, 2 atomic read, 3 atomic write-back
req_tag       out  9     clk_core  355 ps  host tag of the packet
req_id        out  6     clk_core  355 ps  tracker slot of a write or write-back, line of an atomic
                                           read, 0 for a read
req_addr      out  29    clk_core  355 ps  byte address bits 33:5 of the 32-byte block
req_be        out  32    clk_core  355 ps  byte enables, bit i for byte i of the block
req_data      out  256   clk_core  355 ps  byte i of the block in bits 8i+7:8i, zero for reads and
                                           atomic reads
crd_valid     in   1     clk_core  355 ps  a credit is returned
crd_vault     in   4     clk_core  355 ps  its vault
crd_retire    in   1     clk_core  355 ps  the credit of a write or write-back
crd_id        in   6     clk_core  355 ps  tracker slot that the credit retires
amo_valid     in   1     clk_core  355 ps  an atomic read's line is returned
amo_line      in   6     clk_core  355 ps  line named by the atomic read's ``req_id``
amo_data      in   128   clk_core  355 ps  the 16 bytes of the line, byte i in bits 8i+7:8i
============  ===  ====  ========  ======  =========================================================

One request leaves in every cycle in which ``req_valid`` is high, and the
switch must take it, because the block sends it only against a credit. Every
field is zero while ``req_valid`` is low. The switch returns at most one credit
and one line per cycle, on separate ports. The content of every request, and
which credit each kind returns, is given in the specification.

When the heads of several vaults are eligible in one cycle (as the
specification's request pipeline defines it), the block grants them in
ascending vault order, from the vault after the last one granted, and vault 0
follows vault 15. After a grant to vault v the next grant goes to the lowest
eligible vault above v, or, when there is none, to the lowest eligible vault,
which can be v again. After rst_core_n the order starts at vault 0. The order
moves with every request granted to a head, not with every packet, so the
requests of a packet of several requests take turns with those of other vaults.
A write-back is granted ahead of every head and does not move the order.

The switch must keep to these rules:

* It returns exactly one credit for every request, on ``crd_*`` with the
  request's vault. The credit of a write or write-back has ``crd_retire`` set
  and ``crd_id`` equal to the request's ``req_id``. The credit of a read or
  atomic read has ``crd_retire`` low.
* It returns the line of every atomic read once on ``amo_*``, with
  ``amo_line`` equal to the atomic read's ``req_id``. The line and the credit
  of one atomic read may come in either order, or in the same cycle.
* It holds the block of an atomic read against the other links of the cube
  from the atomic read until that atomic's write-back, so that an atomic is
  atomic across links.
* It lets a write-back pass requests that wait for its lock. Without this, two
  links can deadlock (see the specification's model checks).
* Its port for this link is reset by rst_core_n, so it returns nothing after
  a reset for a request issued before it.
* After rst_core_n it advertises between 2 and 63 credits per vault by
  returning them with ``crd_retire`` low.
* It may serve the requests of one vault in any order. The block sends no
  request that depends on an earlier write or atomic of the same block before
  that write's last credit has returned.

The host must keep no more than 64 packets outstanding to any one vault,
counting each packet from its header until its last request, an atomic's
write-back included, is on ``req_*``. It may change ``VAULT_MAP`` only while no
packet is in flight, and can lock the map with MAP_LOCK once it is final.

Configuration interface
=======================

====================  ===  ====  ========  ======  ============================================
port                  dir  bits  clock     budget  meaning
====================  ===  ====  ========  ======  ============================================
axi_awvalid           in   1     clk_cfg   780 ps  write address channel
axi_awready           out  1     clk_cfg   780 ps
axi_awaddr            in   12    clk_cfg   780 ps
axi_wvalid            in   1     clk_cfg   780 ps  write data channel
axi_wready            out  1     clk_cfg   780 ps
axi_wdata             in   32    clk_cfg   780 ps
axi_wstrb             in   4     clk_cfg   780 ps
axi_bvalid            out  1     clk_cfg   780 ps  write response channel
axi_bready            in   1     clk_cfg   780 ps
axi_bresp             out  2     clk_cfg   780 ps  OKAY, SLVERR or DECERR
axi_arvalid           in   1     clk_cfg   780 ps  read address channel
axi_arready           out  1     clk_cfg   780 ps
axi_araddr            in   12    clk_cfg   780 ps
axi_rvalid            out  1     clk_cfg   780 ps  read data channel
axi_rready            in   1     clk_cfg   780 ps
axi_rdata             out  32    clk_cfg   780 ps
axi_rresp             out  2     clk_cfg   780 ps  OKAY, SLVERR or DECERR
cfg_phase             out  1     clk_core  355 ps  high in the clk_core cycle that ends on a
                                                   rising edge of clk_cfg
====================  ===  ====  ========  ======  ============================================

clk_cfg is made inside the block by dividing clk_core by two, so the master is
clocked by clk_core and uses ``cfg_phase`` to find the clk_cfg edges. The port
follows AXI4-Lite, and the master must hold valid and its payload until the
handshake. The block sees the valid inputs only through their port registers,
so each of ``axi_awready``, ``axi_wready`` and ``axi_arready`` is high for one
clk_cfg cycle at a time and at most in every other cycle. Write address and
write data can arrive in either order. The block handles one write and one
read at a time. When a write and a read are both ready, the write is taken
first, so a read of the register being written returns the new value.

An access is applied in the core cycle that begins at the first clk_cfg edge
after its last handshake completes (``cfg_phase`` low), so that a write takes
effect at the third clk_core edge after that handshake. ``axi_bvalid`` or
``axi_rvalid`` rises at the second clk_cfg edge after the handshake. A read
whose handshake completes at the same edge as a write's goes one clk_cfg cycle
later. A write takes effect before its response is given. The response codes,
and the strobes that a write of each register needs, are given in the
specification's register section. In a zero-delay simulation clk_cfg rises a
delta cycle after clk_core, so a testbench must change the ``axi_*`` inputs
away from the clk_cfg edges.

A ``VAULT_MAP`` write that is accepted with byte 3 strobed and bit 31 set
sets MAP_LOCK together with VAULT_SHIFT, before its response is given. From
then until rst_core_n every ``VAULT_MAP`` write completes with SLVERR, and a
read of ``VAULT_MAP`` returns bit 31 set. rst_cfg_n alone keeps the lock.
Release 2.1 and the releases before it have no lock. They refuse a write with
byte 3 strobed and bit 31 set, and their ID reads revision 2 (revision 1 in
release 1.0) where release 2.2 reads revision 3.

Clocks, resets and scan
=======================

==========  ===  ====  ========================================================
port        dir  bits  meaning
==========  ===  ====  ========================================================
clk_core    in   1     core clock, 709 ps, from the base-die PLL
rst_core_n  in   1     reset of all clk_core logic, asynchronous, low
rst_cfg_n   in   1     reset of the AXI4-Lite handshake, asynchronous, low
scan_en     in   1     scan shift enable, 0 in func
scan_mode   in   1     scan mode, 0 in func, 1 for every clock to shift at 10 ns
scan_in     in   16    scan chain inputs
scan_out    out  16    scan chain outputs, 0 until the chains are stitched
==========  ===  ====  ========================================================

Each reset pin may be asserted at any time. It is taken by two flops in every
clock domain that uses it, so a reset takes effect two cycles after the pin
falls and ends at the second rising edge of the domain's clock at which the
pin is high. rst_core_n and rst_cfg_n must each be held for at least 8 core
cycles (5.7 ns) with clk_core running, and rst_lnk_n for at least 3 clk_lnk
cycles with clk_lnk running. clk_lnk must run continuously, also while any
reset is asserted, because the flit port registers and the FIFO write side
take rst_core_n on clk_lnk. At power-up rst_core_n and rst_cfg_n must be
asserted together for at least 8 core cycles, because the clock divider and
``cfg_phase`` start only from their joint reset. They may be released in any
order, or in the same cycle.

Port behaviour in reset
-----------------------

No port accepts a transfer while the logic behind it is in reset. A transfer
sampled at the first or second rising edge at which the pin is high is
ignored, and one sampled at the third is taken.

=============  ======================================  ======================================  =======================
port           during rst_core_n                       first cycles after rst_core_n           during rst_lnk_n or
                                                                                               rst_cfg_n alone
=============  ======================================  ======================================  =======================
lnk_*          ignored                                 discarded until the cycle before the    taken as usual
                                                       first token
tok_count      0                                       0, then the advertisement               as usual
req_*          0                                       0 until credits arrive                  as usual
crd_*          ignored                                 taken, and a retire finds no slot in    taken as usual
                                                       use and counts as unexpected
amo_*          ignored                                 taken, and as no line awaits one, it    taken as usual
                                                       counts as unexpected
axi_*          not ready, no response                  not ready until the clk_cfg copy of     not ready during
                                                       the reset ends                          rst_cfg_n
cfg_phase      runs on                                 runs on                                 runs on
=============  ======================================  ======================================  =======================

A write accepted on AXI while rst_core_n alone is asserted cannot happen,
because the port is not ready. ``axi_awready``, ``axi_wready`` and
``axi_arready`` are low and no response is started from the first clk_cfg edge
at which the clk_core logic takes its reset values. A handshake that completes
at that edge with a ready raised before it is an access accepted before the
reset took effect. A master that holds its write through the reset has it
accepted afterwards, and it lands on the reset values. An access that
was accepted before a reset took effect and is applied while the core side is
in reset gives no response, because the port's handshake is reset with the core
side, and it changes nothing. A write whose response has not been given when
rst_cfg_n takes effect may or may not have been applied, and its response is
lost.

A retried write that sets MAP_LOCK meets the lock when the cut write was
applied, and completes with SLVERR although the map holds what it asked for.
The host must therefore read ``VAULT_MAP`` before it retries a write that sets
MAP_LOCK. If bit 31 reads 1, the write was applied, VAULT_SHIFT holds its value
and the write must not be retried. If bit 31 reads 0, the write was not applied
and may be retried.

When rst_core_n and rst_cfg_n are asserted together, ``cfg_phase`` goes low as
soon as the joint reset takes effect, and clk_cfg runs on for about 9 core
cycles after the later pin falls, so that the AXI4-Lite port is reset before
clk_cfg stops. The AXI4-Lite outputs are then low. When both pins rise in the
same cycle, counting the first clk_core edge at which both are high as edge 1,
clk_cfg first rises at edge 4 and ``axi_arready`` at edge 16, so a read
address can first be taken at edge 18. After every joint reset the port stays
not ready for at least 8 core cycles after the reset ends. The edges for each
reset and release order are given in the specification's release timing.

Where requests meet
===================

These are the cases in which two requests or events reach one address or one
resource, with the outcome or the statement that the order is free.

==========================================  ==================================================================
case                                        outcome
==========================================  ==================================================================
two packets of one vault touch one 32-byte  the later packet is not sent before the last retiring credit of
block, the earlier a write, masked write    the earlier one has returned
or atomic
a read, then a later write to its block     both are sent in queue order, and the order in which the switch
                                            serves them is free
two reads of one block                      sent in queue order, order of service free
two atomics of one block, one link          the second atomic read waits for the credit of the first
                                            write-back
two atomics of one block, two links         the switch serves them one after the other through its lock
two atomics of one vault on other blocks    both may be in flight, each with its own line and slot, and
                                            their lines may return in any order
a write-back and a waiting head             the write-back is granted first, and the round robin among the
                                            heads does not move
heads of several vaults eligible in one     the first eligible vault above the last one granted, in
cycle                                       ascending order with vault 0 after vault 15, is granted
a credit and a line return in one cycle     both are taken, because they touch different state, also when
                                            they belong to the same atomic read
a retire of a slot that is not in use       the credit counts, no entry changes, CRD_UNEXPECTED counts 1
a credit that finds its counter at 63       the credit is lost and CRD_UNEXPECTED counts 1, also when the
                                            vault is granted in the same cycle
a retire of a free slot in the cycle in     the new entry keeps its owed count and CRD_UNEXPECTED counts 1
which that slot is allocated
a credit or line return in the first        the credit counts, a retire and a line return count as
cycle after rst_core_n                      unexpected, because nothing issued before the reset is awaited
a line return for a line that awaits none   discarded, AMO_UNEXPECTED counts 1
a counter clear and an event in one cycle   the counter reads 1
events in consecutive core cycles           each one counts
a write and a read of one register          the write is taken first
a ``VAULT_MAP`` write and a header in one   the header takes the old or the new map, and the order is free
cycle
a read of ``VAULT_MAP`` whose handshake     the write is taken first, and the read returns bit 31 set with the
completes at the same edge as that of a     new VAULT_SHIFT
write that sets MAP_LOCK
a ``VAULT_MAP`` write while MAP_LOCK is 1   SLVERR, whatever the strobes and data, and nothing changes
a write that sets MAP_LOCK, cut by          the write may or may not have been applied, and the host reads
rst_cfg_n                                   ``VAULT_MAP`` before it retries the write (see `Port behaviour in
                                            reset`_)
rst_core_n after a write that set MAP_LOCK  MAP_LOCK returns to 0 and VAULT_SHIFT to 7, and the map can be
                                            written again
a descriptor for a full queue that frees a  the packet is dropped as full, because the queue's full flag
place in the same cycle                     shows a freed place only from the next cycle
an AXI write during rst_core_n or           not accepted until the reset ends
rst_cfg_n
an AXI access accepted before a reset and   no response, and nothing changes
applied while the core side is in reset
flits across rst_lnk_n                      the packet open at the cut is dropped as cut and its tokens
                                            returned with the next flit, and a header in the first clk_lnk
                                            cycle after the release is taken
==========================================  ==================================================================
