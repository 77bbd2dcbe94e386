===========================
Palmarosa-VRU specification
===========================

Palmarosa-VRU is the vault request unpacker of one link of the memory cube. It
takes CRC-checked packets from the link layer as 128-bit flits on clk_lnk,
brings them into clk_core through a dual-clock FIFO, and splits every packet
into a header, a payload and a tail. The payload is stored in the packet
buffer, and a 64-bit descriptor is written to the queue of one of 16 vaults.
An ordering tracker holds back any request that overlaps a write or atomic of
its vault still in flight. A 16-way arbiter sends one 32-byte request with byte
enables per core cycle to the vault switch, against per-vault credits. An
atomic is sent as a read, its line comes back on the atomic read-return port,
and the block writes the modified line back as a request of its own. Buffer
space that a request frees returns to the link as tokens. An AXI4-Lite port on
clk_cfg carries the address map and the error counters.

The block is one flat level, module ``vru``, with one parameter:

========================  =======  =====  ====================================
parameter                 default  range  meaning
========================  =======  =====  ====================================
``TRACKER_DEPTH``         6        6..20  tracker entries per vault
========================  =======  =====  ====================================

The default of 6 is set by the cell count (see `Tracker depth`_).

The ports are specified in the interface specification. This document
describes what the block does with them.

Units
=====

=======================  ===============  =====================================
unit                     module           content
=======================  ===============  =====================================
link FIFO                vru_link_fifo    flit port registers on clk_lnk, cut
                                          flag, 8 entries of 131 bits in flops,
                                          Gray pointers, read side on clk_core
parser                   vru_parser       framing, header and tail split,
                                          decode, error checks, vault map,
                                          chunk allocation, payload steering,
                                          descriptor, drops
packet buffer            vru_pkt_buf      8 SRAMs of 128 x 64, chunk free list,
                                          chunk link table
token return             vru_token        token counter, drain wait,
                                          advertisement, ``tok_count`` register
vault queue (16)         vru_vault_queue  one SRAM of 64 x 64, staging register,
                                          head prefetch of four packets, head
                                          request copy, request split counter
ordering tracker         vru_tracker      ``TRACKER_DEPTH`` entries per vault in
                                          flops, match bits, hold bits,
                                          allocate, retire
arbiter                  vru_arbiter      credit counters, write-backs first,
                                          16-way round robin
request path             vru_req_path     buffer read, bank select and
                                          alignment, atomic ALU, ``req_*``
                                          register
atomic engine            vru_atomic       line store of two SRAMs of 64 x 64,
                                          line free list, ready list
configuration            vru_cfg          AXI4-Lite slave on clk_cfg, map and
                                          counters on clk_core
=======================  ===============  =====================================

SRAMs, clock gates, synchronizers and the clock divider are instantiated only
in the wrappers ``vru_sram_2p_128x64``, ``vru_sram_2p_64x64``,
``vru_sram_gate``, ``vru_icg``, ``vru_sync``, ``vru_rst_sync`` and
``vru_clk_div``.

Packets
=======

Flits
-----

A flit is 128 bits with three marks: valid, start of packet (sop) and end of
packet (eop). A packet is one to nine flits. Its header is bits 63:0 of the
first flit and its tail is bits 127:64 of the last flit, so a packet of n flits
carries 16(n-1) bytes of payload. In a one-flit packet the header and the tail
share the flit.

Payload words are 8 bytes, little-endian (byte 0 in bits 7:0). Word 0 is bits
127:64 of flit 0. Flit k (k from 1) carries word 2k-1 in bits 63:0 and word 2k
in bits 127:64, except that bits 127:64 of the last flit are the tail. Payload
byte j is byte j mod 8 of word j/8.

Header
------

======  ========  ==============================================================
bits    field     meaning
======  ========  ==============================================================
7:0     CMD       command code
11:8    LNG       packet length in flits, 1 to 9
20:12   TAG       host tag, returned on every request of the packet
54:21   ADDR      byte address, 34 bits, bits 3:0 zero
63:55             reserved, zero
======  ========  ==============================================================

The tail is ignored except by the masked write, whose bits 15:0 are the byte
mask of its 16 payload bytes (bit i enables payload byte i).

Commands
--------

==============  ===========================  ==============  =====
CMD             operation                    size (bytes)    LNG
==============  ===========================  ==============  =====
0x10 + k        read                         16(k+1)         1
0x20 + k        write                        16(k+1)         k+2
0x30            masked write                 16              2
0x40            atomic add                   16              2
0x41            atomic swap                  16              2
0x42            atomic bitwise OR            16              2
0x43            atomic compare-and-swap      16              2
==============  ===========================  ==============  =====

k runs from 0 to 7, so reads and writes are 16 to 128 bytes in steps of 16.
An atomic works on the 16-byte line at ADDR with the operand in payload words 0
and 1. Words of the line and the operand are 64-bit little-endian integers.

=====  ===========================================================================
CMD    new line
=====  ===========================================================================
0x40   word 0 + operand word 0, word 1 + operand word 1, each modulo 2^64
0x41   operand
0x42   line OR operand
0x43   word 0 = operand word 1 if word 0 equals operand word 0, else unchanged;
       word 1 unchanged
=====  ===========================================================================

The write-back is sent whatever the result, also for a compare-and-swap that
fails, because it releases the switch's hold on the block and the tracker slot.

Boundary rule
-------------

A packet never crosses a 128-byte boundary of the address: ADDR[6:0] plus the
size must not exceed 128. Because the vault map selects vaults at 128-byte
granularity or coarser, a packet then falls in one vault and in at most four
32-byte blocks of one 128-byte region. A packet that breaks the rule is dropped
(see `Vault queues and drops`_).

Address map
===========

The vault of a packet is (ADDR >> VAULT_SHIFT) & 15. VAULT_SHIFT is bits 4:0
of the ``VAULT_MAP`` register, 7 to 30, and resets to 7, which interleaves the
16 vaults at 128 bytes. A packet takes the map that is in effect when its
header is parsed. Packets already parsed keep their vault, so the map must be
changed only while no packet is in flight, because ordering is kept per vault.
Once the map is final, software can lock it by setting MAP_LOCK, bit 31 of
``VAULT_MAP``. No write can then change the map until rst_core_n, so the map
that ordering depends on stays as it is while the link carries traffic.

Registers
---------

The registers are read and written over AXI4-Lite (12-bit address, 32-bit
data). They are clk_core registers, reset by rst_core_n.

=============  ================  ===============  ============  ==================================
offset         name              access           reset         content
=============  ================  ===============  ============  ==================================
0x000          ID                read only        0x56525503    identification, bits 7:0 revision
0x004          VAULT_MAP         read/write       0x00000007    bits 4:0 VAULT_SHIFT, 7 to 30,
                                                                bit 31 MAP_LOCK
0x010          DROP_MALFORMED    clear on write   0             malformed packets dropped
0x014          DROP_BOUNDARY     clear on write   0             packets across a 128-byte boundary
0x018          DROP_CUT          clear on write   0             packets cut by a link reset
0x01C          DROP_OVERFLOW     clear on write   0             packets without a free chunk
0x020          CRD_UNEXPECTED    clear on write   0             unexpected credits
0x024          AMO_UNEXPECTED    clear on write   0             unexpected line returns
0x040 + 4v     DROP_FULL[v]      clear on write   0             queue-full drops of vault v, v 0..15
=============  ================  ===============  ============  ==================================

Counters are 32 bits and saturate at 0xFFFFFFFF. Each byte of a counter keeps
a flag that is set when the byte reaches all ones, so the increment is eight
bits deep, and the value read is whole in every cycle. Every event counts, also
in consecutive core cycles. CRD_UNEXPECTED counts its events one core cycle
later than the other counters, because the retire check is registered per
vault. A write to a counter with all four strobes set clears it, whatever the
data. A clearing write and an event in the same core cycle leave the counter
at 1, so no event is lost. Reads have no side effects.

An access is launched at the first rising edge of clk_cfg after its last
handshake (the later of write address and write data for a write). A read
whose handshake completes at the same edge as a write's is launched one clk_cfg
cycle later, because the write goes first. The access is applied in the
clk_core cycle that begins at the launching edge, in which ``cfg_phase`` is
low, reads and writes alike. A write changes its register at the clk_core edge
that ends that cycle, and a read returns the value that its register holds
during that cycle. Counting the clk_cfg edge of the last handshake as clk_core
edge 0, a write changes its register at edge 3 and ``axi_bvalid`` rises at edge
4. A read that does not wait is applied in the cycle that edge 3 ends, and
``axi_rvalid`` rises at edge 4. Every access completes with one of these codes:

=======  ===================================================================
code     access
=======  ===================================================================
DECERR   An offset that is not in the table, unaligned offsets included,
         whatever the strobes. Nothing changes and a read returns 0.
SLVERR   A write to ID, a write of a counter whose strobes are not all set,
         a write of VAULT_MAP that the map's write rule refuses (below), and
         every access applied while the core side is in reset or the clock
         divider is restarting. Nothing changes and a read returns 0.
OKAY     Every other access.
=======  ===================================================================

A write of VAULT_MAP needs only byte 0 strobed, so the map can be written a
byte at a time. The range check covers bits 30:0, and bytes that are not
strobed count as zero in it: bits 30:5 must be zero and bits 4:0 within 7 to
30. A byte write of 0x0C therefore sets VAULT_SHIFT to 12, a byte write of
0x05 or 0x1F is refused, and a write with all four strobes is checked on bits
30:0. Bit 31 is MAP_LOCK and lies outside the range check. A write that is
accepted with byte 3 strobed and bit 31 set sets MAP_LOCK at the same clk_core
edge at which it writes VAULT_SHIFT. While MAP_LOCK is 1, every write of
VAULT_MAP is refused, whatever its strobes and data. A refused write changes
neither field. Only rst_core_n clears MAP_LOCK. A read of VAULT_MAP returns
MAP_LOCK in bit 31, VAULT_SHIFT in bits 4:0 and 0 in bits 30:5.

===========  =======  ========  ========  ===========  ========
data         strobes  MAP_LOCK  response  VAULT_SHIFT  MAP_LOCK
                      before                           after
===========  =======  ========  ========  ===========  ========
0x0000000C   0001     0         OKAY      12           0
0x8000000C   1111     0         OKAY      12           1
0x8000000C   1001     0         OKAY      12           1
0x8000000C   0111     0         OKAY      12           0
0x80000005   1111     0         SLVERR    unchanged    0
0xC000000C   1001     0         SLVERR    unchanged    0
0x0000000C   1110     0         SLVERR    unchanged    0
any          any      1         SLVERR    unchanged    1
===========  =======  ========  ========  ===========  ========

Releases 1.1 to 2.1 have no MAP_LOCK. Their range check covers bits 31:0, so
a write with byte 3 strobed and bit 31 set is refused, bit 31 reads 0, and ID
reads 0x56525502. Release 1.0 refuses every VAULT_MAP write whose strobes are
not all set, and its ID reads 0x56525501.

The revision byte of ID comes from eight pairs of tie cells in
``u_cfg.u_revision`` (module ``vru_revision``), one TIEHIx1_ASAP7_75t_R and
one TIELOx1_ASAP7_75t_R for each bit, placed beside the read registers that
the bits reach. Each bit is wired to one cell of its pair, and the other
cell's output is left open. A metal-only change can therefore set any revision
by moving one via per bit. Bits 0 and 1 are wired to their high cells and the
others to their low cells, so ID reads revision 3.

Descriptors
===========

The parser writes one 64-bit descriptor to the vault queue when the tail of a
packet arrives.

=====  ========  ==============================================================
bits   field     content
=====  ========  ==============================================================
3:0    KIND      0 read, 1 write, 2 masked write, 4 add, 5 swap, 6 or, 7 cas
6:4    SIZE16    size / 16 - 1
36:7   ADDR      ADDR[33:4]
45:37  TAG       host tag
53:46  CHUNK     first chunk of the payload, 0 for a read
57:54  LNG       packet length in flits
63:58            zero
=====  ========  ==============================================================

The vault queue stores the 32-byte block mask of the packet and the index of
its last request in bits 63:58 of its SRAM word, decoded on the way in, so a
packet read from the SRAM goes straight into the tracker's compares.

Packet buffer
=============

The buffer holds 512 flits of payload: eight SRAMs of 128 words of 8 bytes,
1,024 words in 256 chunks of 32 bytes. Word position p (0 to 3) of chunk c is
row c/2 of bank 4(c mod 2) + p. Payload word i of a packet is position i mod 4
of the packet's chunk i/4. The chunks of a packet form a list: the descriptor
holds the first, and a link table in flops (256 entries of 8 bits) holds the
next. A masked write stores its tail word at position 2 of its only chunk, in
the same cycle as payload words 0 and 1. A packet of n flits takes
ceil((n-1)/2) chunks, none for a read.

The two payload words of a flit fall in two positions, so in two banks, and the
four words of a 32-byte request, aligned or 16 bytes off, take four different
positions. Neither the parser nor the request path ever waits for a bank.
Request lane L (bytes 8L to 8L+7 of the block) takes its word from position L
when the packet is 32-byte aligned and position (L+2) mod 4 when it is 16 bytes
off, in either bank half, so each lane is a one-hot 4:1 select.

A chunk is freed by the request that reads its last word. A request 16 bytes
off reads the end of one chunk and the start of the next, so it can free two.
An atomic keeps its chunk, which holds the operand, until its write-back has
been read out. The chunks of a dropped packet are freed one core cycle after
the drop is decided. The free list takes up to six chunks per core cycle, two
from the request path and four from drops.

Tokens
======

The link spends one token per flit and sends no flit without one. Its pool
holds 512 tokens, the size of the buffer, and starts empty with rst_core_n.
Space returns as tokens:

=====================================  =========================================
event                                  tokens returned
=====================================  =========================================
a chunk freed, not the packet's last   2
the last chunk of a packet freed       n - 2(chunks - 1), that is 2 or 3
the last request of a read issued      1
the write-back of an atomic issued     2, when its chunk is freed
a packet dropped                       see `Vault queues and drops`_
=====================================  =========================================

One request returns at most 4 tokens. That many come from the last request of
a write 16 bytes off whose payload ends in the first half of a chunk (48, 80
or 112 bytes), which frees the chunk before it and its own. A drop returns at
most 10 tokens in one cycle.

The request path returns the tokens of a request in the cycle after its buffer
read, and they reach ``tok_count`` two core cycles later, by the time the
request shows on ``req_*``. The tokens of a drop reach ``tok_count`` two core
cycles after the drop is decided. ``tok_count`` carries 0 to 7 tokens per core
cycle, and tokens beyond 7 wait for the next cycle, so tokens reach
``tok_count`` within 4 core cycles of the buffer read or drop that frees them
while the returns average no more than 7 a cycle. Every sequence of
well-framed packets keeps to that average, because a drop returns only the
flits it received. Tokens are never lost. A link that breaks the framing rules
can delay its tokens beyond that bound.

After rst_core_n is released the block waits 64 core cycles (DRAIN_CYCLES)
and then advertises 512 tokens, 7 per cycle over 74 cycles. The parser starts
to accept flits in the cycle in which the advertisement starts. Until then
every flit that reaches the parser is discarded, uncounted and without a
token, because it belongs to a packet sent before the reset. See `Resets`_.

Vault queues and drops
======================

Each vault queue holds 64 descriptors in one SRAM. The parser offers every
descriptor to its vault's queue, which copies it into a staging register beside
its SRAM and writes it from there one core cycle later, into the SRAM or, when
there is room, straight into the head prefetch. A queue refuses a descriptor
while it holds 64, the staged one included, so it never takes a 65th. A
descriptor holds its place from the cycle it is offered until the last request
of its packet has been granted.

The head prefetch is a ring of four places. A queue starts an SRAM read
whenever the packets in the prefetch and the reads in flight number fewer than
four, so one vault alone can be granted a single-request packet in every core
cycle. A packet whose descriptor the parser offers in cycle t can be granted
at the earliest in cycle t+3.

The parser never stalls, because the link cannot be held. A packet that cannot
be taken is dropped whole. Its chunks are freed, its tokens returned and its
counter incremented. Each dropped packet is counted once, under the first
reason found in flit order, and a header that is both malformed and across a
boundary counts as malformed.

==============  ==============================================================  ================================
counter         reason                                                          tokens returned at the drop
==============  ==============================================================  ================================
DROP_MALFORMED  header: unknown CMD, LNG not as the command table, reserved     1 for the header
                bits set, ADDR[3:0] not zero, eop on the header not matching
                LNG
DROP_MALFORMED  body: eop before LNG flits, no eop at LNG flits                 the flits received
DROP_MALFORMED  flits without sop outside a packet                              1 for the first flit
DROP_BOUNDARY   ADDR[6:0] + size > 128                                          1 for the header
DROP_OVERFLOW   no free chunk when one is needed                                the flits received
DROP_CUT        packet open when the cut mark arrives, or sop while a packet    LNG of its header
                is open
DROP_FULL[v]    the queue of vault v refuses the descriptor                     LNG
==============  ==============================================================  ================================

Every drop but a cut or a queue-full drop leaves the parser discarding the rest
of the packet. Each discarded flit returns 1 token as it arrives, up to and
including the eop, or up to the next sop or cut mark, so the packet returns
exactly the flits that the link sent of it, and it is counted once. A run of
flits without sop outside a packet is one malformed drop. An eop ends the run,
and flits without sop after it start another. A cut packet returns
the whole of its header's length because the link debited the whole packet.
A queue-full drop is decided one core cycle after the tail arrives. A link that
keeps its tokens never causes DROP_OVERFLOW, as derived in `Sizes and
margins`_.

A queue-full drop frees exactly the chunks that its packet took, each once,
and returns LNG tokens. They are the chunks of the descriptor's list, in the
order the payload filled them, including a chunk taken on the tail flit itself,
which a write of 48, 80 or 112 bytes does. The tokens reach ``tok_count`` two
core cycles after the drop is decided, and the chunks return to the free list
one core cycle after it, so the link's pool again matches the buffer's free
space.

==================  =====  =================================  ==============
packet              LNG    chunks freed (list entries)        tokens returned
==================  =====  =================================  ==============
read                1      none                               1
write of 16 bytes   2      1 (entry 0)                        2
write of 32 bytes   3      1 (entry 0)                        3
write of 48 bytes   4      2 (entries 0 and 1)                4
write of 64 bytes   5      2 (entries 0 and 1)                5
write of 80 bytes   6      3 (entries 0 to 2)                 6
write of 96 bytes   7      3 (entries 0 to 2)                 7
write of 112 bytes  8      4 (entries 0 to 3)                 8
write of 128 bytes  9      4 (entries 0 to 3)                 9
masked write        2      1 (entry 0)                        2
atomic              2      1 (entry 0)                        2
==================  =====  =================================  ==============

Releases 1.0 and 1.1 freed, for a write of 48, 80 or 112 bytes, the entry that
the list held before the packet in place of the chunk taken on the tail flit.
Release 1.2 frees the packet's own chunk.

The link may send up to 512 packets to one vault, against 64 places in its
queue. To avoid queue-full drops, the host must keep no more than 64 packets
outstanding to any one vault. A packet counts as outstanding from its header
until its last request, an atomic's write-back included, is on ``req_*``.

Requests
========

A packet touches the 32-byte blocks b0 = ADDR[6:5] to b1 = (ADDR + size -
1)[6:5] of its region. It makes one request per block, in ascending order.

==========  ======================================================================
field       content
==========  ======================================================================
req_vault   vault of the packet
req_kind    0 read, 1 write or masked write, 2 atomic read, 3 atomic write-back
req_addr    ADDR[33:5] of the block
req_be      bytes of the block covered by the packet; a masked write ANDs its mask
            in (payload byte i is block byte 16 ADDR[4] + i); an atomic read and a
            write-back enable the 16 bytes of the line
req_data    byte i of the block in bits 8i+7:8i; zero for reads and atomic reads
req_tag     TAG of the packet
req_id      tracker slot for a write and a write-back, line for an atomic read,
            0 for a read
==========  ======================================================================

Write data lane L of block b is payload word i = 4(b - b0) + L - 2 ADDR[4]
when 0 <= i < size/8, and zero with its byte enables clear otherwise. Bytes
that a masked write's mask disables still carry their payload on ``req_data``.
A write-back carries the new line in its 16 bytes and zero elsewhere. A
masked write whose mask is zero is still sent, with no byte enabled, so that
its credit and retire follow the same rule as any write.

All requests leave through one output register at a fixed latency from their
grant, so ``req_*`` shows them in grant order.

Ordering
========

Requests of one vault are granted in queue order, except write-backs, which go
ahead of the queue. Requests of different vaults are independent.

The tracker keeps one entry per issued write, masked write or atomic packet of
its vault: the 128-byte region (ADDR[33:7]), the mask of 32-byte blocks it
touches and the number of retiring credits it still owes. A write or masked
write owes one per request. An atomic owes one, for its write-back, and lives
from its atomic read until that write-back's credit returns. An entry is freed
when its owed count reaches zero.

A packet at the head of its queue is held while its region matches a live entry
and their block masks overlap. Reads, writes and atomics are held alike. The
hold is decided once per packet, at its first request, so the later requests
of a granted packet are never held, and a packet is never held by its own
entry. A write-back owns its slot and is never held. A read does not create an
entry, so a read already issued does not hold a later write to its block. The
order of such a read and write is left to the switch and is free.

Each vault has ``TRACKER_DEPTH`` slots. A write or atomic is granted only with
a free slot, and takes the lowest free one, so a vault with that many writes
and atomics in flight waits for a retire.

Credits
=======

Each vault has a credit counter of 6 bits that starts at 0 after rst_core_n.
The switch advertises each vault's credits by returning them on ``crd_*`` with
``crd_retire`` low, between 2 and 63 per vault. Every request takes one credit
of its vault when it is granted, except that an atomic read is granted only
with two credits and takes both. The second is reserved for its write-back,
which is then granted without a credit. Every request returns one credit:

==================  ===========  ==========
request             crd_retire   crd_id
==================  ===========  ==========
read                0            ignored
atomic read         0            ignored
write, masked       1            its slot
write-back          1            its slot
==================  ===========  ==========

A credit with ``crd_retire`` set also decrements the owed count of slot
``crd_id`` of the vault. A credit that finds its counter at 63 is not counted
and increments CRD_UNEXPECTED, also when the vault is granted in the same
cycle. A retire of a slot that is not in use (or a ``crd_id`` at or above
``TRACKER_DEPTH``) changes no entry and increments CRD_UNEXPECTED, while its
credit still counts. When such a retire arrives in the cycle in which the slot
is allocated, the new entry keeps its owed count and the event is counted. One
credit increments CRD_UNEXPECTED at most once.

Atomics and the line store
==========================

The line store holds 64 lines of 16 bytes in two SRAMs of 64 x 64 (low and
high words). An atomic read is granted only with a free line, takes the lowest
free one, and ``req_id`` names that line. The switch returns the line on
``amo_*`` with its index. The
line is written to the store and joins the ready list, in order of return. A
return for a line that awaits none (free, or already returned) is neither
written to the store nor queued, and increments AMO_UNEXPECTED.

A write-back is granted ahead of every vault head whenever a returned line is
ready, one per core cycle, oldest return first. Because its credit was reserved
at the atomic read, it takes none and never waits, and it does not move the
round robin. Its request reads the line and the operand
from the buffer, and the ALU combines them in E5. The line is freed when the
write-back is granted, and the chunk in the cycle after the write-back's buffer
read. Lines return in any order, and several atomics of one vault may wait
for lines at once, each with its own
line and slot.

Request pipeline
================

The request side is a pipeline of five core cycles. A request granted in
cycle t shows on ``req_*`` in cycle t+5.

=====  ============================================================================
stage  work
=====  ============================================================================
E1     The arbiter grants one request: a ready write-back if there is one, else a
       round robin over vaults whose head is eligible, in the order that the
       interface specification gives. No head is eligible while
       a write-back is ready. A head that has not yet started is eligible when
       its hold bit is clear, its vault has a credit (two for an atomic read), a
       free slot for a write or atomic, and a free line for an atomic. A started
       packet needs only a credit, and a write's later request waits as
       described below. The granted packet's entry is allocated in the same
       cycle.
E2     The granted vault's request is selected from the copies that every vault
       keeps of its head, by the registered one-hot grant.
E3     The read addresses of four buffer words go to the SRAMs from registers,
       and the request is decoded.
E4     The SRAM words pass the one-hot 4:1 bank select into lane order.
E5     The ALU forms the new line of a write-back, and the output register drives
       ``req_*``.
=====  ============================================================================

The select of the granted request has a stage of its own because it would
otherwise follow the round robin in E1. Reads, and the first request after
the last request of a write, go back to back from one vault.

The requests of one write leave its vault at most once every three core
cycles, which is a known limit. The chunk link table is read two cycles after
the grant, in E3, so after a write's request that is not its last, the head
waits two cycles for the next chunk. A write of 128 bytes therefore takes 10
core cycles to issue, and other vaults can be granted in the gaps, so the
output still reaches one request per cycle across vaults. A write of r
requests holds its vault for 3r - 2 cycles, while the link brings a flit every
1.13 core cycles. One vault fed only with writes at the link's full rate
therefore falls behind for writes of 80 and 112 bytes and for writes 16 bytes
off of 32, 64, 80, 96 and 112 bytes. For example, the three flits of a write of
32 bytes 16 off arrive in 3.4 core cycles, and its two requests take 4.

The hold bit of each vault is registered one cycle ahead, so the compare and
the arbiter are not in series. Every tracker entry keeps one match bit per
prefetch place. The bits are set when the entry is allocated, from the overlaps
that the queue keeps among its prefetched packets, and when a packet arrives
in a place, from a compare with the arriving packet. In cycle t the hold bit
for cycle t+1 is selected by the grant: the match bits of the next packet if
the head leaves in cycle t, else those of the head. The entry allocated in
cycle t counts as well, so back-to-back packets of one vault see each other. An
entry that retires in cycle t still counts, so a packet held by an entry is
granted at most one cycle later after the entry's last retire than a packet
that waits for a credit after that credit.
A packet that reaches the head without having been compared, because it
arrived in the cycle in which its predecessor left or the queue was empty, is
held for that first cycle. This happens only when the prefetch has run empty,
so it costs no throughput.

Clocks and modes
================

==========  ==========================================  ========  =====  ==========
clock       source                                      func      shift  insertion
==========  ==========================================  ========  =====  ==========
clk_core    port ``clk_core``, base-die PLL             709 ps    10 ns  380 ps max
clk_cfg     clk_core divided by 2 in ``u_clk_div``      1,418 ps  10 ns  450 ps max
clk_lnk     port ``clk_lnk``, forwarded with the flits  800 ps    10 ns  380 ps max
==========  ==========================================  ========  =====  ==========

clk_core and clk_cfg are synchronous, and paths between them are timed both
ways. ``cfg_phase`` is high in the clk_core cycle that ends on a rising edge of
clk_cfg. clk_lnk is asynchronous to both and crosses only in the link FIFO,
through Gray pointers. With clk_lnk at the clk_core period the FIFO never
overflows, because its read side takes one entry in every core cycle. A flit
that arrives at a full FIFO is lost and not counted, which legal clocks cannot
cause.

The modes are func and shift. In shift, ``scan_mode`` and ``scan_en`` are
high, every clock runs at 10 ns, and the divider's clock mux passes clk_core to
the clk_cfg tree, so every flop shifts at 100 MHz. Every flop is a mux-D scan
flop on one of 16 chains, and every clock gate is open (see `Clock gating`_).
The chains are stitched by location: 15 on clk_core, which take the clk_cfg
flops too, and one on clk_lnk. No chain starts on a clk_cfg flop, because a
scan input is timed from clk_core's port budget, and into a clk_cfg flop it
would leave almost no room between hold at FF and setup at SS.

Clock gating
============

Each SRAM port has a clock gate of its own, so that a macro's ``rclk`` or
``wclk`` rises only in a cycle in which that port is accessed. The macro views
charge 1.345 pJ on every edge of a running clock, whatever the enables, so an
ungated port costs 3.79 mW at 1.41 GHz whether it is used or not (typical view,
estimate).

SRAM gates
----------

Each SRAM wrapper holds two gates of module ``vru_sram_gate``:
``u_read_gate`` on ``rclk`` and ``u_write_gate`` on ``wclk``. Each is an
ICGx8DC_ASAP7_75t_SL placed beside the macro's clock pins. The enable of the read
gate is the macro's ``ren_in`` and that of the write gate its ``wen_in``, so a
gate opens exactly in the cycles in which its port is accessed, and the macro
sees the same enables as in release 1.2. Every enable is a register or a decode
of registers, and none depends on the grant of the same cycle.

=================================================  =====  ==========================================================
gates                                              count  enable
=================================================  =====  ==========================================================
``u_pkt_buf.gen_bank[b].u_sram.u_read_gate``,      8      ``buf_rd_en[b]``, a request path register loaded at the
b = 0..7                                                  end of E2 with the read-enable bits of the granted
                                                          request, which its vault queue decodes from the kind, the
                                                          request index, the chunk parity and the 16-byte offset
                                                          of its head. A write-back reads banks 0 and 1, or 4 and
                                                          5, by its chunk's parity.
``u_pkt_buf.gen_bank[b].u_sram.u_write_gate``,     8      ``buf_wr_en``, ``buf_wr_word_en[b % 4]`` and
b = 0..7                                                  ``buf_wr_chunk[0] == b / 4`` together, all parser
                                                          registers
``gen_queue[v].u_queue.u_sram.u_read_gate``,       16     ``read_start``: the SRAM holds a descriptor (``stored``
v = 0..15                                                 not 0) and the packets in the prefetch and the read in
                                                          flight number fewer than four
``gen_queue[v].u_queue.u_sram.u_write_gate``,      16     ``to_sram``: the staging register holds a descriptor that
v = 0..15                                                 is not bypassed into the prefetch
``u_atomic.u_line_lo.u_read_gate``,                2      ``read_en``, a register set two cycles after a write-back
``u_atomic.u_line_hi.u_read_gate``                        is granted
``u_atomic.u_line_lo.u_write_gate``,               2      ``accept``: the registered line return names a line that
``u_atomic.u_line_hi.u_write_gate``                       awaits one (``amo_valid_q`` and
                                                          ``line_waiting[amo_line_q]``)
=================================================  =====  ==========================================================

The test enable of every SRAM gate is ``scan_mode``. While ``scan_mode`` is 1,
every SRAM gate is open and the macros are clocked in every cycle, whatever
their enables, as in release 1.2. The scan shift simulation runs in this state.
In func ``scan_mode`` is 0 and the gates follow their enables alone.

Register banks
--------------

Release 2.1 gates the register banks of at least 16 flops that load on one
enable, idle in most cycles of the workload, from registers and not from the
grant of the same cycle. Each gate is a ``vru_icg`` (ICGx2_ASAP7_75t_R) whose
test enable is ``scan_en``, so every bank is clocked in shift. The gate takes
the place of the bank's load-enable multiplexers.

=================================================  =====  ==========================================================
gates                                              count  enable
=================================================  =====  ==========================================================
``gen_queue[v].u_queue.gen_place[p].u_icg``,       64     ``arrive && fill_slot[p]``: a descriptor arrives from the
v = 0..15, p = 0..3                                       queue SRAM or the bypass (``in_flight``, or the staging
                                                          register holding a descriptor that the SRAM does not),
                                                          into the place that ``head_slot`` and
                                                          ``prefetch_count`` select
``gen_queue[v].u_queue.u_stage_icg``,              16     ``enq_here``: the parser's registered descriptor is for
v = 0..15                                                 this vault and the queue is not full
``u_atomic.gen_context[i].u_icg``, i = 0..63       64     ``ctx_wr_en`` and ``ctx_wr_line == i``, a context
                                                          written when its atomic is accepted
=================================================  =====  ==========================================================

The link FIFO's eight entry gates are release 1.0's. The enable of a bank gate
is checked at the gate's clock pin, which sits at the leaves of the balanced
tree, so it has the register-to-register budget less the gate's setup (about
67 ps at SS, see `Gate budgets`_). The flow's gate report
(``make -f tools/flow.mk gates``) gives every gate's flops and enable slack at
a saved stage.

No gate may go on the tracker entries, the hold and match bits, the request
staging of E2 to E5, the credit counters or any other bank that loads on the
E1 grant. At one request per cycle these banks load in nearly every cycle, so
a gate would save nothing, and their enable is the grant, the result of the
E1 loop. A gate's setup and delay would come out of that loop, which skew
cannot shorten.

Release 2.0 kept these banks on their multiplexers, because its outline was
kept at 274.86 x 137.43 um and the gates took the routed utilization to 58.9%.
Release 2.1 derives its outline again (see `Outline`_).

Assertions
----------

Each SRAM wrapper holds two gate checks of module ``vru_gate_check``, one for
each port, whose logic only simulation reads. At every rising edge of clk_core
a check records whether its port is accessed, and it counts the rising edges
of the port's gated clock. At the following falling edge it stops the run with
an error when, with ``scan_mode`` at 0, an access met a closed gate ("access
with its clock gate closed") or a gate opened without an access ("clock gate
open with no access"). An unknown enable or ``scan_mode`` is not checked.
Every run of the testbench on the RTL therefore checks the gates of all 52
ports.

Gate budgets
------------

The macro's clock pins are 25 fF each, and its view allows at most 227 ps of
transition. The constraints allow 60 ps on every pin of a clock path, which
binds first. A gate beside the pins drives about 30 fF with its wire. The kit's
SS Liberty gives these figures at 40 ps of input slew and 30 fF, for the rising
output and for a rising enable at 20 ps of slew, the larger of the two setups:

=====================  ==========  ===============  ===============  ==========
cell                   delay (ps)  transition (ps)  ENA setup (ps)   area (um2)
=====================  ==========  ===============  ===============  ==========
ICGx1_ASAP7_75t_R      216         427              67               0.262
ICGx4_ASAP7_75t_SL     53          80               45               0.306
ICGx5_ASAP7_75t_SL     50          67               44               0.321
ICGx8DC_ASAP7_75t_SL   32          42               76               0.700
=====================  ==========  ===============  ===============  ==========

ICGx1_ASAP7_75t_R misses the macro's maximum transition by 200 ps, and
ICGx5_ASAP7_75t_SL the clock-path limit by 7 ps. The SRAM gates are
ICGx8DC_ASAP7_75t_SL, which leaves 18 ps under the clock-path limit. Its 52
instances add less than 0.1% to the SLVT share of the instances.

The register-bank gates drive the root buffer of their bank's subtree, a few
fF with the wire up to the clock layers. ICGx1_ASAP7_75t_R rises about 14 ps
per fF there at SS, so a root buffer 5 um away reads close to 60 ps; the bank
gates are ICGx2_ASAP7_75t_R, which rises half as fast per fF with the same
2.06 fF clock pin.

The flow sizes every clock buffer until its net reads at most 48 ps on the
placement estimate at the clock tree step, which reads up to 18 ps under the
routed extraction on the gated banks' subtrees, and again until it reads at
most 54 ps on the routed extraction, which reads up to 3.7 ps under
sign-off's on release 2.5's clock pins.

The skew schedule holds each SRAM's early clock at its macro pins, 85 ps ahead
of the balanced leaves at SS in release 1.2. The gate's delay lies between the
chain and the pins, so a chain must reach its gates' clock pins 85 + 32 = 117
ps ahead of the leaves (135 ps with release 2.0's ICGx5). For a clk_core tree
of about 343 ps that is about 226 ps after the clk_core pin, within which the trunk of the tree and a chain from
it must reach the farthest gates, at the line store in the north-east corner.
With ICGx1_ASAP7_75t_R the lead would be 85 + 216 = 301 ps, and the gates would
have to be reached about 42 ps after the clk_core pin, which no route from the
south centre can do. The 380 ps limit would allow the balanced tree to be
raised, but the clk_cfg tree gets 409 ps less the clk_core insertion (see
`Timing budgets`_), so every picosecond gained there is lost on clk_cfg.

The enable is checked at the gate's clock pin, 117 ps ahead of the balanced
leaves that clock the register launching it:

=================================================  ===========
item                                               ps
=================================================  ===========
clk_core period less setup uncertainty             687.7
SRAM offset at the macro pins                      -85
gate delay                                         -32
gate setup of a rising enable                      -76
available                                          494.7
after the 5% late derate                           about 470
clock-to-output of the launching flop              about -50
decode and wire to the gate's enable               about 420
=================================================  ===========

Against a register-to-register path the enable loses the SRAM's offset, the
gate's delay and the gate's setup, 193 ps in all. Against the macro's own
``ren_in`` and ``wen_in``, which already lose the offset and the macro's 50 ps
setup, it loses 58 ps. Because the gate's clock pin is earlier than the macro's,
an enable's hold check at FF has more margin than the macro's own inputs.

Offsets and insertion of release 2.0
------------------------------------

The flow derives the skew schedule again with the gates in place. Each group's
chain from the trunk of the clk_core tree is hung on the clock pins of its
gates and sized so that the clock reaches the macro pins behind them at the
group's offset. The offsets stay as in release 1.2 (-85 ps at SS for every
SRAM group and for the divider flop), because their reasons hold: the SRAM
reads gain the time, and the SRAM inputs meet the 50 ps hold at FF without
hold buffers. The gate's 50 ps replaces chain stages rather than adding to the
tree, so the arrival that the farthest group needs from the register tree fell
from 341.1 to 327.2 ps. On the routed layout, measured with sign-off's
parasitics:

==================================  ==================  ==================
figure                              SS                  FF
==================================  ==================  ==================
clk_core insertion, latest          351.3 ps            216.2 ps
clk_cfg insertion, latest           415.2 ps            249.7 ps
SRAM groups at their macro pins     -91.6 to -80.8 ps   -55.6 to -51.8 ps
divider flop                        -89.0 ps            -52.9 ps
SRAM clock pin transition           44.6 to 46.4 ps     23.3 to 25.0 ps
worst gate enable setup             +70.4 ps            +335.8 ps
worst gate enable hold              +244.2 ps           +127.4 ps
==================================  ==================  ==================

Offsets are from the mean arrival at the registers of the balanced tree. All
figures through the SRAMs rest on their typical-only view and are estimates.

Offsets and insertion of release 2.5
------------------------------------

Release 2.5 keeps the same groups and offsets on release 2.1's outline, and the
flow derives the chains again. The register-bank gates and the spare clusters'
gates hang on the leaves of the balanced tree, and the registers behind a gate
arrive up to about 25 ps after the tree's mean at SS. The register tree is
delayed below the trunk until the farthest group can reach its offset, but a
delay stage is added only while the latest register stays 20 ps under the
380 ps limit on the placement estimate, which the routed tree exceeds by about
that much. Each chain's last buffer is chosen among the cells that keep its
net within the 48 ps of the clock tree step. The divider flop drives the
clk_cfg clock path alone: its data loads hang behind a buffer beside it. On
the routed layout, measured by the project's clock-tree check on the flow's
extraction:

==================================  ==================  ==================
figure                              SS                  FF
==================================  ==================  ==================
clk_core insertion, latest          370.0 ps            230.0 ps
clk_lnk insertion, latest           231.1 ps            142.8 ps
clk_cfg insertion, latest           447.3 ps            269.0 ps
clk_lnk and clk_cfg skew            5.9 and 19.2 ps     8.4 and 12.7 ps
SRAM groups at their macro pins     -94.3 to -84.1 ps   -57.6 to -48.6 ps
divider flop                        -87.4 ps            -52.6 ps
==================================  ==================  ==================

clk_cfg's latest register lies 2.7 ps under its limit. The divider's clock
pin arrives about 31 ps later than in release 2.4, with the register tree's
mean, and the clk_cfg tree has three buffer levels where release 2.4's had
two.

Spare cells
===========

The block carries spare cells so that a late functional fix can be made in
the metal layers alone, on the base layers of the release. The spare cells
are kit cells instantiated in the RTL, so synthesis, both equivalence proofs
and the gate-level runs hold them like any other cell.

Clusters
--------

A cluster is one instance of ``vru_spare``. Its cells are the kinds that a
fix in this design would use, taken from the cell statistics of the
synthesized netlist: two-input logic, AOI and OAI, XOR, inverters and buffers
of two drive strengths, and two flip-flops behind a clock gate.

======================  ======  ==========  ====================================
cell                    count   area (um2)  connection
======================  ======  ==========  ====================================
TIELOx1                 1       0.044       drives every logic input, the flops'
                                            D and the gate's SE
TIEHIx1                 1       0.044       drives the gate's ENA
NAND2x1, NOR2x1         1 each  0.175
AND2x2, OR2x2           1 each  0.175
AOI21x1, OAI21x1        1 each  0.233
XOR2x2                  1       0.160
INVx1, INVx2            1 each  0.102
BUFx2, BUFx4            1 each  0.175
ICGx1                   1       0.262       CLK on the domain's clock, GCLK to
                                            the two flops
DFFHQNx1                2       0.583       D low, QN open; SDFHx1 (0.729) after
                                            scan insertion
======================  ======  ==========  ====================================

The area column gives the row's cells together. A cluster is 1.954 um2 as
synthesized and 2.100 um2 with its flops replaced by scan flops. Every output
but the gate's is left open. The clusters of ``gen_spare_loop`` are SLVT, the
others RVT.

================  =====  ====  ========  ==================================================
generate loop     count  Vt    clock     region
================  =====  ====  ========  ==================================================
gen_spare_core    37     RVT   clk_core  one per about 20 x 20 um of standard-cell rows
gen_spare_loop    94     SLVT  clk_core  one per about 10 x 10 um among the tracker groups and
                                         the arbiter
gen_spare_lnk     3      RVT   clk_lnk   beside the link FIFO and the flit port registers
gen_spare_cfg     1      RVT   clk_cfg   beside the configuration block
================  =====  ====  ========  ==================================================

The counts are localparams of ``vru_pkg`` and follow the regions that the
placement finds. The 135 clusters take 283.5 um2 after scan insertion, about
1.9% of the routed standard-cell area against the planned 1%. The difference
is the tracker band. The tracker and arbiter registers spread over about
9,300 um2 of rows across the die, and one SLVT cluster per 10 um there takes
94 clusters, because a fix in the E1 loop can afford only a short detour (see
`Metal-only fixes`_).

Placement
---------

The clusters are placed after the first rough placement, from which the scan
chains are stitched, and before the main global placement. The rows left free
by the macros, their halos, a 5 um channel in front of each macro's pin edge
and a 5 um channel along each die edge under the pins are cut into regions. A
region of 10 um is cut within 5 um of a tracker or arbiter register, and one
of 20 um elsewhere. A region's centre can fall on a macro, so the 20 um
regions are then drawn again around places where a cluster fits outside the
channels. Each cluster moves to the place that lies nearest the farthest row
of its region, and every row joins its nearest cluster, unless a tracker
cluster lies nearer still. While the farthest row of the die comes nearer, the
cluster whose rows its neighbours can best take over moves beside that row.
Each region then takes the clock domain that holds most of its registers. Each
cluster is placed on a compact block of free sites at its place, or at its
region's centre among the tracker and arbiter, and fixed, so the placer fills
around it and no later step moves it. The placement step stops with the counts
that it needs when the netlist's counts per kind differ from its regions.

On the final layout 99% of the registers must have a cluster within 15 um and
none may lie farther than 20 um, which the spare check holds. The tracker
clusters' 10 um pitch leaves 99% of the tracker and arbiter registers within
about 7.7 um of one.

Clock and scan
--------------

The clock gate of a cluster is clocked by the clock of its domain before the
tree is built, with its enable tied high, so the tree builder balances it like
any other sink and its flops arrive near their leaf's mean. A fix that needs a
gated bank rewires the enable alone. The spare flops are replaced by scan
flops and stitched by location into the chains of their own clock (clk_lnk
flops into the clk_lnk chain, clk_cfg flops into the clk_core chains as every
clk_cfg flop). Their D input stays on the tie, so a fix that uses a spare flop
changes neither a tree's sinks nor a chain. The spare gate's test enable stays
on the tie, because its enable is already high.

Metal-only fixes
----------------

A fix is made on the released layout by rewiring spare cells in the metal
layers. Its first step rebuilds the release's layout from the release commit
and compares every instance's name, master, location and orientation, fill
included, with the digest committed with the release; it stops before any edit
when they differ. The spare cells, their tie nets and the revision cells are
kept by the flow (dont_touch), and a fix clears that on the cells and nets it
rewires. No cell is added, removed, moved or resized, fill and taps included.

Only the nets whose pins change are routed. The router's incremental mode also
moves neighbouring wires and clock trunks, whatever their wire type or
dont_touch, which would move clock arrivals that the release was signed off
with. The touched nets are therefore routed in a session of their own, read from the DEF with every other
net held as special wiring, and their wiring is spliced back into the
release's DEF. The splice stops when a component, the special wiring or an
untouched net differs from the start's.

No cell can be resized or added to recover the delay of a spare stage, so each
term of a fix joins where the released layout's slack holds its stages. One SLVT spare
NAND2 in series with a grant or hold term of the E1 loop costs 24 to 35 ps at
SS, and a detour to a cluster 15 um away adds about 5 fF and 9 to 13 ps. The
flow times the loop's registers with 40 ps more setup uncertainty than
sign-off, to leave that room on the final layout. A fix in the E1 loop that
needs more than one spare stage needs new base layers. An RVT spare stage near
the configuration block costs about 35 to 50 ps at SS with its detour.

Resets
======

Each reset input is active low and asynchronous at the pin. It is sampled by a
synchronizer of two plain flops in each domain that uses it, and every register
takes the synchronizer output as a synchronous reset. Assertion and release are
therefore both synchronous to the domain, and logic that must keep its state
through another domain's reset never sees an asynchronous edge. The
synchronizer output falls at the second rising edge of its clock at which the
pin is low and rises at the second at which the pin is high. Registers
therefore first take their reset values at the third rising edge at which the
pin is low, take them for the last time at the second at which it is high, and
take their first new values at the third. rst_core_n and rst_cfg_n must each be
held for at least 8 core cycles with clk_core running, and rst_lnk_n for at
least 3 clk_lnk cycles with clk_lnk running. Storage that is always written
before it is read (the FIFO entries and the chunk link table) has no reset.

================  ========  ==========================  ========================================
synchronizer      clock     samples                     resets
================  ========  ==========================  ========================================
u_rst_core        clk_core  rst_core_n                  all clk_core logic: queues, tracker,
                                                        lines, credit counters, chunks, token
                                                        state, ``VAULT_MAP`` with MAP_LOCK and
                                                        the counters
u_rst_lnk_core    clk_lnk   rst_core_n                  the flit port registers and the FIFO
                                                        write side
u_rst_lnk         clk_lnk   rst_lnk_n                   the cut flag only
u_rst_cfg         clk_cfg   rst_cfg_n and the           the AXI4-Lite handshake
                            divider's restart hold
u_rst_cfg_core    clk_cfg   rst_core_n and the          the AXI4-Lite handshake
                            divider's restart hold
u_rst_div_cfg     clk_core  rst_cfg_n                   with u_rst_core, the clock divider and
                                                        ``cfg_phase``, only while both are
                                                        asserted
================  ========  ==========================  ========================================

No port accepts a transfer while the logic behind it is in reset. The AXI4-Lite
handshake is held in reset while either clk_cfg synchronizer is asserted, while
the clk_core copy of rst_core_n is asserted, and for 8 core cycles after the
clock divider restarts, because the registers behind the port are clk_core
registers. The clk_core logic takes its reset values at the core edge after the
clk_core copy falls, and that edge can be a clk_cfg edge. The handshake
therefore reads the clk_core copy in the core cycle that ends on a clk_cfg edge,
and in the next cycle the value that the copy had in that one, so that what it
reads never changes at a clk_cfg edge. It is in reset from the first clk_cfg
edge at which the clk_core logic takes its reset values.

rst_core_n alone
----------------

All clk_core state is cleared: queues, tracker, lines, credits, chunks, tokens,
``VAULT_MAP`` (VAULT_SHIFT to 7, MAP_LOCK to 0) and the counters. The flit port registers and the FIFO
write side are reset through the clk_lnk copy, so no flit is accepted. AXI is
not ready. clk_cfg and ``cfg_phase`` keep running. The switch's port for this
link and the link's transmit side are reset by the same pin, so no credit or
line is returned afterwards for a request issued before the reset, and the link
restarts with an empty pool.

After release the block waits 64 core cycles, discarding every flit that
reaches the parser, then advertises its 512 tokens. Flits already in the link's
forwarded path when the reset was asserted are therefore lost without adding to
the pool. A flit sent against an advertised token always reaches the parser
after the discard has ended. The switch then advertises its credits. A credit
or line return in the first cycle after the reset ends is handled as at any
other time. A credit counts, and a line return, for which no line can be
waiting, increments AMO_UNEXPECTED.

rst_lnk_n alone
---------------

rst_lnk_n resets the link's forwarded-clock domain, so the link sends no flit
while it is asserted, and abandons the packet it was sending. It does not gate
acceptance: the flit port registers and the FIFO write side run on. It sets a
cut flag once per assertion, in the first clk_lnk cycle in which the
synchronized reset is asserted, and the next flit written to the FIFO carries
the cut mark and clears the flag. Setting the flag only once matters because
the first flits after the release can be written while the synchronized reset
still shows. The parser drops a packet open at the cut mark as
DROP_CUT, frees its chunks and returns its header's length in tokens, and then
takes the marked flit as usual. A header sent in the first clk_lnk cycle after
the release is therefore accepted, and a packet whose header was already in the
port register when the reset was asserted is dropped as cut. The link must not
send the rest of a cut packet after the release. Because the cut is seen only
on the next flit, the cut packet's tokens return when that flit arrives. The
link always has tokens to send it, because a cut packet holds at most 9 of the
512.

rst_cfg_n alone
---------------

The AXI4-Lite handshake state is reset. ``axi_awready``, ``axi_wready`` and
``axi_arready`` are low and no response is started, and a response pending at
the assertion is abandoned. An access that was accepted but not answered may
or may not have been applied. The map, MAP_LOCK included, and the counters
keep their values, and clk_cfg and ``cfg_phase`` keep running. A write that
sets MAP_LOCK and is cut in this way may therefore have locked the map, and the
interface specification gives the host's rule for retrying it.

rst_core_n and rst_cfg_n together
---------------------------------

The clock divider is reset only while both resets are asserted. Its reset
combines the clk_core synchronizers of the two pins (u_rst_core and
u_rst_div_cfg), so no synchronizer samples two raw inputs. At power-up both pins must be asserted together for at
least 8 core cycles, because the divider and ``cfg_phase`` start only from this
joint reset. They may be released in any order, or in the same cycle.

``cfg_phase`` goes low as soon as the joint reset takes effect. The divider
runs on for 6 more core cycles, so that the AXI4-Lite registers see their own
reset before clk_cfg stops, and clk_cfg then stays low. It stops about 9 core
cycles after the later of the two pins falls. A joint reset shorter than that
leaves the divider running.

When the divider leaves reset it raises a restart flag for 8 core cycles. The
clk_cfg synchronizers sample their reset pin together with a clk_core copy of
this flag, which changes only between clk_cfg edges, so they assert for a few
clk_cfg edges after every restart, although clk_cfg stood still during the
reset. The AXI4-Lite outputs are known and low from the first clk_cfg edge
after the restart. The edges at which clk_cfg restarts and the port becomes
ready are given in `Release timing`_.

Release timing
--------------

The clk_core logic leaves reset at the same edge whatever the phase of
clk_cfg, while the AXI4-Lite port leaves it on clk_cfg edges. In this table the
edges are rising edges of clk_core, counted from the first at which the
released pin is high (edge 1). Edge 1 is a clk_cfg edge when ``cfg_phase`` is
high in the cycle that edge 1 ends. The port is ready at an edge when
``axi_awready``, ``axi_wready`` and ``axi_arready`` rise there, so its first
handshake can complete at the next clk_cfg edge, two core cycles later.

=========================  ==============================  =====================================================
release                    clk_core logic                  AXI4-Lite port
=========================  ==============================  =====================================================
rst_core_n alone           first new values at edge 3      ready at the third clk_cfg edge at which the pin is
                                                           high: edge 5 when edge 1 is a clk_cfg edge, else
                                                           edge 6
rst_cfg_n alone            not reset                       as for rst_core_n alone
both pins in one cycle     first new values at edge 3      clk_cfg first rises at edge 4, so ``cfg_phase`` is
                                                           first high in the cycle that edge 4 ends. Ready at
                                                           edge 16, the seventh clk_cfg edge
both pins, rst_cfg_n or    first new values at the third   clk_cfg first rises at the fourth edge at which the
rst_core_n first           edge at which rst_core_n is     first pin released is high. Ready at the later of the
                           high                            16th edge at which the first pin is high and the
                                                           third clk_cfg edge at which the second pin is high
=========================  ==============================  =====================================================

Because clk_cfg restarts from the joint reset in a fixed phase, a power-up
whose pins rise together always gives the edges of the third row.

Sizes and margins
=================

Buffer against the token pool
-----------------------------

A packet of n flits holds n tokens until its space is returned and takes
ceil((n-1)/2) chunks of two flits each, which is n flits for even n and n-1 for
odd n, and nothing for a read. Each chunk returns its tokens (2, or 2 or 3 for
the last) when it is freed, so the chunks in use never hold more than the
tokens outstanding at the link: at most 512 flits, or 256 chunks, the size of
the buffer. The buffer has no spare space beyond this, so DROP_OVERFLOW marks a
link that broke its token rule. The pool is also sized to the token round
trip, which the 4-cycle return bound keeps.

=======================  ==============  ===============
packet                   tokens          buffer (flits)
=======================  ==============  ===============
read                     1               0
write of 16 bytes        2               2
write of 32 bytes        3               2
write of 128 bytes       9               8
atomic, masked write     2               2
=======================  ==============  ===============

The vault queues hold 64 descriptors each, 1,024 in all, against 512 packets
that the pool allows, but only 64 per vault, which is why the host keeps to 64
outstanding packets per vault.

Throughput
----------

The link delivers at most 709 / 800 = 0.886 flits per core cycle. One request
per core cycle out therefore needs more than 1.13 requests per flit, which only
reads give: a read of 64 bytes makes two requests from one flit and a read of
128 bytes four. A write of 64 bytes makes two requests from five flits, 0.4 per
flit. The goal of one request per core cycle is therefore measured on a
read-heavy mix at the link's full rate, and the input side separately with
clk_lnk at the clk_core period, at one flit per core cycle.

Tracker depth
-------------

Each tracker entry holds its region, block mask, owed count and one match bit
per prefetch place, and is compared on every cycle, so the tracker grows with
16 x ``TRACKER_DEPTH`` entries. The first synthesis of the whole block (run
record "First synthesis and the tracker depth") gave these cell counts:

==============  ============  ====================
TRACKER_DEPTH   cells         registers
==============  ============  ====================
16              111,525       24,343
12              102,042       22,167
8               89,743        19,846
6               83,348        18,726
==============  ============  ====================

Each entry per vault costs about 2,700 cells. At the planned depth of 16 the
block is 36% above its planned 82,000 cells and beyond the 110,000 cells that
one sign-off run can take. Depth 6, the bottom of the accepted range, comes
nearest the plan and is the default. A vault with 6 writes and atomics in
flight waits for a retire, which the throughput target allows for.

Outline
-------

The outline is a 2:1 rectangle whose core is held at 62% utilization, measured
on the routed design as standard cells (fill, decap and tap cells aside) plus
macros over the core area. Release 2.1 derives it again from a trial
synthesis and layout of its RTL, with the register banks gated, the spare
clusters and the E1 loop margin in place:

=====================================================  ============
item                                                   area (um2)
=====================================================  ============
8 x fakeregfile_128x64, 8.36 x 33.6 um                 2,247
18 x fakeregfile_64x64, 8.36 x 28.0 um                 4,213
standard cells, routed, 135 spare clusters included    15,123
cells and macros                                       21,583
core at 62% utilization                                34,811
=====================================================  ============

The core sits 2.16 um (eight rows) inside the die, so that its corner lies on
the rows, the sites and the M4 and M5 tracks. A die of n rows of 0.27 um and
twice that width has a core of (0.54 n - 4.32) x (0.27 n - 4.32) um. The
fewest rows that give a core of at least 34,811 um2 are 501: a die of 270.54 x
135.27 um (36,596 um2) and a core of 266.22 x 130.95 um (34,862 um2), where the
trial reached 61.9% and the released layout 61.7% (run record "Release 2.1
layout"). The same RTL on a die of 497 rows (268.38 x 134.19 um) reached 63.1%.

Releases 1.0 to 2.0 kept a die of 274.86 x 137.43 um (37,774 um2), sized for
release 1.0 with the load-enable multiplexers of the banks that release 2.1
gates. The macro placement, the pins (same edges and order), the power grid
and the skew schedule are derived by the flow's scripts from the outline.

Timing budgets
--------------

Setup uncertainty is 3% of each period (21.3 ps on clk_core, 42.6 ps on
clk_cfg, 24.0 ps on clk_lnk) and hold uncertainty 8 ps. A clk_core
register-to-register path has 709 - 21.3 = 687.7 ps, about 650 ps of cell and
wire delay after the 5% late derate. Figures that rest on the SRAMs' 218 ps
access and 50 ps setup and hold come from their typical-only view and are
estimates.

=============================  ============================================================
path                           budget
=============================  ============================================================
tracker loop, E1               about 650 ps for the hold-bit select from registered match
                               bits, the 16-way round robin and the slot enables. The
                               compare (about 823 ps with them in series) is done as each
                               entry or packet arrives, because skew cannot shorten a loop
                               that starts and ends in the same registers. From release 2.1
                               the flow times the loop's registers with 40 ps more setup
                               uncertainty, the room for one spare stage (see `Metal-only
                               fixes`_).
granted request select, E2     a full cycle for the 16-way select of the granted head copy,
                               which follows the registered one-hot grant
packet buffer read, E3 to E4   687.7 ps + 85 ps early SRAM clock - 240 ps access (218 ps
                               + 10% derate) = about 533 ps for the macro-to-band wires, the
                               one-hot 4:1 select, alignment and setup (estimate)
vault queue read               the same access into the head prefetch, without the select
                               (estimate)
SRAM write and address inputs  687.7 - 85 ps early capture - 50 ps setup = about 553 ps
                               (estimate)
SRAM gate enable               about 420 ps from the launching flop's output to the gate's
                               enable, after 117 ps of early gate clock and 76 ps of setup
                               (see `Gate budgets`_)
SRAM gate clock pin            reached 117 ps ahead of the balanced leaves, about 226 ps
                               after the clk_core pin at SS
SRAM clock pin transition      42 ps from ICGx8DC_ASAP7_75t_SL into about 30 fF, against
                               the 60 ps that the constraints allow on a clock path
token return                   4 core cycles, 2,836 ps, pipelined
flit input                     800 - 320 - 24.0 = 456 ps from pin to port register
request output                 709 - 355 - 21.3 = 332.7 ps from port register to pin
credit and line-return input   709 - 355 - 21.3 = 332.7 ps from pin to port register
token output                   709 - 285 - 21.3 = 402.7 ps
AXI4-Lite                      1,418 - 780 - 42.6 = 595.4 ps
clk_cfg insertion              T_core - 85 ps (divider clocked early) + about 78 ps
                               clock-to-output + about 48 ps mux + the clk_cfg tree must
                               stay within 450 ps, so the clk_cfg tree gets 409 ps - T_core
                               (about 66 ps for the clk_core tree of 343 ps)
=============================  ============================================================

The 85 ps of SRAM offset in these rows is release 1.2's. Release 2.0 keeps the
offsets at the macro pins, and the flow derives them again (see `Offsets and
insertion of release 2.0`_).

Hold-buffer budget
------------------

Hold buffers must stay under 7% of the standard-cell area. At the first
synthesis that is about 815 um2 of the synthesized area, or about 980 um2 of
the routed area, that is about 11,200 to 13,400 BUFx2 (0.0729 um2 each). The SRAM inputs are the
largest group of short paths: 8 x 80 and 18 x 78 timed inputs, about 2,040
(the bit write masks are tied high in the wrappers). Against a hold time of 50
ps plus 8 ps uncertainty and about 31 ps of clock-to-output, each would need
about three buffers, about 6,100 BUFx2 or half of the budget. The rclk and wclk
pins of all 26 SRAMs are therefore clocked 85 ps early at SS (about 50 ps at
FF), which turns that deficit into a margin, and the write and address paths
are timed with the loss (see above). In release 2.0 these offsets hold at the
macro pins, behind the SRAM gates. The chains that clock them early start
at the trunk of the clk_core tree, so that an SRAM path shares the clock path
down to the trunk with its registers and the derate on that part is credited
back. The per-group offsets are in the skew
schedule, and no offset is put on a port register.

Model checks of the ordering protocol
=====================================

The ordering protocol is model-checked in Murphi at the smallest size at which
requests collide. ``make -C formal``
runs both models with rumur, each well within five minutes, and fails unless
every run gives the result listed below.

Messages between the block and the switch
-----------------------------------------

The message model (``formal/ordering_messages.m``) has two links, each with its
own block, sharing one vault of the switch, and two blocks of one 128-byte
region. Each link has 2 credits, 2 tracker slots, 1 line and a vault queue of
one packet. Packets are reads, writes and atomics of one block. The switch
executes the vault's requests in arrival order from a queue of 4 places, and a
request to a block locked by the other link's atomic waits at its head. Credits
and lines return to the block in any order. A message that its receiver does
not expect is an error: a retire of a free slot, a line return for a line that
awaits none, a credit beyond the advertisement, an overflow of the switch's
queue, a write-back without its lock or with another atomic's line, and a
request that reaches the switch while a write or atomic of its own link to the
same block is unfinished there. The invariants are that every credit is held
exactly once (counter, reserve, switch or return), that each owed count equals
the retires still to come, and that a lock belongs to a live atomic. A state
from which no move changes anything is a deadlock.

Two constants select the rule: ``RESERVE_CREDIT`` (an atomic read takes two
credits and keeps one for its write-back) and ``WRITE_BACK_PASSES`` (the switch
lets a write-back pass a request blocked by a lock).

========================  ===============  ==================  ==========================
run                       reserve credit   write-back passes   result
========================  ===============  ==================  ==========================
messages_plan             no               no                  deadlock in 10 steps
messages_reserve_only     yes              no                  deadlock in 10 steps
messages_pass_only        no               yes                 deadlock in 13 steps
messages                  yes              yes                 no error, 1,268,407 states
========================  ===============  ==================  ==========================

The first rule deadlocks as follows. Link B sends a write of block X and link A
an atomic on X. A's atomic read reaches the switch first and locks X, and B's
write then waits at the head of the switch's queue. A's line and credit return,
and A's write-back takes the credit and queues behind B's write, so neither
moves. Reserving the credit alone leaves the same trace. With passing alone, A
spends its credits on reads that queue behind B's blocked write before its line
returns, and the write-back then has no credit. Both halves of the rule are
therefore needed: the block grants an atomic read only with two credits, and
the switch lets write-backs pass requests blocked by its lock, as the interface
specification requires of it.

The request pipeline
--------------------

The pipeline model (``formal/ordering_pipeline.m``) follows one vault cycle by
cycle: a prefetch of 3 packets, the hold bit registered one cycle ahead and
selected by the grant, the allocation in the cycle of the grant, 2 tracker
slots, 2 lines with their free list and ready list, 3 credits, write-backs
first, and one stage that stands for E2 to E5. In every cycle a packet can
arrive, one credit (plain or retiring) can return and one line can return, so
a credit and a line can meet in one cycle. Packets are reads of one block,
writes of one or two blocks and atomics of one block. It checks that no packet
is granted over a live entry of an earlier packet, that no request reaches the
switch while a write or an atomic of its vault to the same block is unfinished,
that a write-back carries the line returned for its own atomic, that slots and
lines have one owner, that credits are conserved, and that from every state
all work can drain. Two constants remove parts of the hold rule to show that
each is needed.

=============================  ============================================  ========================
run                            change                                        result
=============================  ============================================  ========================
pipeline                       none                                          no error, 64,338 states
pipeline_one_slot              one tracker slot, so grants wait for a slot   no error, 11,360 states
pipeline_no_same_cycle         entry allocated in a cycle not compared       overlap in 4 cycles
pipeline_uncompared_granted    uncompared packet at the head not held        overlap in 3 cycles
=============================  ============================================  ========================

Without the same-cycle compare, an atomic of block X is granted and a read of X
that was next in its queue is granted in the following cycle. Without the held
cycle, a read of X that arrives in the cycle in which an atomic of X is
granted, with nothing else queued, is granted in the next cycle.

Both models leave out the packet buffer, chunks and tokens, resets, packets of
more than two blocks, and 16-byte lines within a block (they work at block
granularity). The message model keeps one packet per link queue and one line
per link. The pipeline model has one vault, so the round robin and a
write-back of one vault passing another vault's head are not covered, and it
stands for E2 to E5 and the credit and line port registers by one stage, which
delays all returns alike.

The models fixed these points of the specification: an atomic read takes two
credits and its write-back none, the switch lets write-backs pass requests
blocked by its lock, an uncompared packet at the head is held for one cycle,
the entry allocated in a cycle counts in that cycle's compare, credits and line
returns may come in any order and in the same cycle, and the block never
relies on the switch keeping the order of its requests to one block.

Releases
========

This specification describes release 2.5, whose function is release 2.2's
with the AXI4-Lite handshake's reset mended (see `Resets`_).
Release 1.1 differs from release 1.0 only in the configuration registers.
VAULT_MAP can be written a byte at a time, and ID reads revision 2 (see
`Registers`_). Release 1.2 differs from release 1.1 only in the chunks that a
queue-full drop frees (see `Vault queues and drops`_), and ID still reads
revision 2. Ports, pin order, outline, clocks, modes, the skew schedule and the
other registers of releases 1.1 and 1.2 are as in release 1.0.

Release 2.0 is rebuilt from its RTL, with the SRAM clocks gated (see
`Clock gating`_). Its ports, pin order, outline, clocks,
modes and registers are those of release 1.2, and ID still reads revision 2.
The RTL, the reference model and the testbench hold the changes of ECO 1 and
ECO 2, and releases 1.0, 1.1 and 1.2 are rebuilt from their own commits.

Release 2.1 is a new set of base layers with release 1.2's function. It gates
the register banks that release 2.0 left on their multiplexers (see `Register
banks`_), adds the spare clusters and the revision tie cells (see `Spare
cells`_ and `Registers`_), and takes an outline of 270.54 x 135.27 um derived
again at 62% utilization (see `Outline`_). The macro placement, the pins, the
power grid and the skew chains are derived again on that outline, with the
same edges, pin order, groups and offsets. ID still reads 0x56525502, so
software cannot tell release 2.1 from releases 1.2 and 2.0.

Release 2.2 is a metal-only change on release 2.1's base layers and differs
from it only in ``VAULT_MAP`` and ID (see `Registers`_). Bit 31 of
``VAULT_MAP`` is MAP_LOCK, the range check covers bits 30:0, and ID reads
0x56525503. In release 2.1 bit 31 reads 0 and lies inside the range check, so
a write with byte 3 strobed and bit 31 set is refused, no write is ever refused
for a lock, and ID reads 0x56525502. The ports, pins, pin order, outline,
clocks, modes, skew schedule, base layers and other registers of release 2.2
are release 2.1's. Its masks differ from release 2.1's in the layers M1 to M7
and the vias V1 to V6 (run record "ECO 3: map lock and revision 3").

Release 2.3 is a new set of base layers with release 2.2's function, in
release 2.1's outline, pins, pin order, clocks, modes and skew schedule. It
mends two faults of release 2.2. The AXI4-Lite handshake now takes its reset at
the first clk_cfg edge at which the clk_core logic takes the reset of
rst_core_n, where release 2.2 could take a write presented there and lose it
(see `Resets`_). The crossing of the link FIFO's read pointer into clk_lnk is
bounded by the clk_core period, where release 2.2's constraints gave it the
clk_lnk period. The map lock is an ordinary register of the configuration
block, and every spare cluster is unused. ID still reads 0x56525503, so
software cannot tell release 2.3 from release 2.2.

Release 2.4 is a new set of base layers with release 2.3's RTL, constraints,
outline, pins, pin order, clocks, modes and skew schedule. The spare clusters
of ``gen_spare_core``, ``gen_spare_lnk`` and ``gen_spare_cfg`` are placed
again so that every register has one nearby (see `Placement`_), and the
clk_core tree takes no delay stage that would bring its latest register too
near the insertion limit. Release 2.3's layout left the registers between the
south SRAM pairs 24 to 33 um from any cluster. ID still reads 0x56525503, so
software cannot tell release 2.4 from releases 2.2 and 2.3. Release 2.4 misses
the 60 ps that the constraints allow on a clock path, on 41 pins at SS and one
at TT and FF (run record "Clock-path slew of release 2.4").

Release 2.5 is a new set of base layers with release 2.4's function, outline,
pins, pin order, clocks, modes and skew schedule, and every clock-path pin
within 60 ps (see `Gate budgets`_ and `Offsets and insertion of release
2.5`_). The SRAM gates are ICGx8DC_ASAP7_75t_SL and the register-bank gates
ICGx2_ASAP7_75t_R, and the flow sizes the clock buffers for slew at the clock
tree step and on the routed layout. ID still reads 0x56525503, so software
cannot tell release 2.5 from releases 2.2 to 2.4.

Release 1.1 was made as ECO 1 on release 1.0's routed layout. The RTL and the
testbench stayed as released, so that the flow still rebuilt release 1.0's
layout exactly, and the changes to the RTL, the reference model and the
testbench were patches applied to a copy of the sources. The ECO stage
synthesizes the patched copy with release 1.0's settings and copies the fan-in
cones of the registers whose next state changed into the routed layout. Where
the layout already computes a net of a new cone, the cone reads it there, and
the gates left dead are removed. The new cells are placed with every other
cell held in place and sized for setup, only the touched nets are rerouted,
and the router repair and the fill are run before the DEF, GDS and netlist are
written. The
equivalence checker proves the final netlist equal to the patched RTL.
Release 1.1 has its own sign-off configuration with the same limits, which
also holds its ports, pins, pin order, outline, placement and clock tree to
release 1.0's final layout. The testbench run ``+test=cfg_bytes`` covers the
byte writes.

Release 1.2 was made as ECO 2 on release 1.1's routed layout in the same way,
by the same stage, with its own patches applied after ECO 1's. Its sign-off
configuration holds the ports, pins, pin order, outline, placement and clock
tree to release 1.1's final layout. The testbench run ``+test=drops`` covers
the queue-full drops of every write size.

Release 2.2 was made as ECO 3 on release 2.1's routed layout, in the same
way as releases 1.1 and 1.2, with its patches in ``eco/eco3``. The lock
register was the first spare flop of ``gen_spare_core[7]``, and the edit list
``eco/eco3/metal.csv`` rewired 25 pins of 12 cells: seven spare gates and one
spare flop in four clusters, leaves of the range check, the read select of
``axi_rdata[31]`` and the revision pair of bit 0. Only the 22 touched nets were
routed, in a session of their own, and spliced back into release 2.1's DEF, as
`Metal-only fixes`_ describes. Its sign-off configuration ``signoff/vru_eco3.toml``
held the ports, pins, outline, base layers, clock tree and the layers V7 to M9
to release 2.1's final layout, and its frozen check read no cell added,
removed, moved or resized and 21 nets rerouted (run record "ECO 3: map lock and
revision 3"). These stages run at release 2.2's commit. Release 2.3's RTL holds
the same function as plain registers.
