..
   ===========================================================================
   interface.rst    spi4rx ports, protocol handling and registers
   ===========================================================================

==============================
spi4rx interface specification
==============================

spi4rx receives SPI-4.2 data from a receive PHY for eight ports, packs each
port's bytes into 16-byte entries, and sends whole packets to a transmit mapper
as a 128-bit valid/ready stream. Each packet carries a line channel chosen by a
flow load balancer. The block also returns a 2-bit FIFO status for each port and
carries the line deframer's 144-bit receive bus through two register stages.
The behaviour at the ports and registers is given here. The implementation,
clocking and floorplan are described in the spi4rx design plan.

1. Ports
========

1.1 Port list
-------------

All ports are listed in the following table. The timing of each port is given
against the clock named in the table, and asynchronous inputs are marked
"async".

======================= ===== =========== ===============================================
Port                    Dir   Clock       Function
======================= ===== =========== ===============================================
core_clk                in                core clock, 75 MHz
spi_rx_clk              in                PHY receive clock (RDCLK / 4), 50 MHz
line_clk                in                line deframer clock, 38.88 MHz
mgmt_clk                in                host clock, 25 MHz
core_rst_n              in    async       core reset, active low
spi_rst_n               in    async       receive interface reset, active low
line_rst_n              in    async       pass-through reset, active low
mgmt_rst_n              in    async       register port reset, active low
phy_dat[127:0]          in    spi_rx_clk  eight SPI-4.2 words, word i at [16i+15:16i]
phy_ctl[7:0]            in    spi_rx_clk  phy_ctl[i] marks word i as a control word
stat_fifo[15:0]         out   spi_rx_clk  FIFO status, port p at [2p+1:2p]
egr_valid               out   core_clk    egress entry valid
egr_ready               in    core_clk    egress entry accepted
egr_data[127:0]         out   core_clk    entry bytes, first byte at [127:120]
egr_bytes[4:0]          out   core_clk    valid bytes in the entry, 0 to 16
egr_sop                 out   core_clk    first entry of a packet
egr_eop                 out   core_clk    last entry of a packet
egr_err                 out   core_clk    packet is bad (with egr_eop only)
egr_chan[3:0]           out   core_clk    line channel of the packet
egr_port[2:0]           out   core_clk    SPI-4.2 port of the packet
reg_req                 in    mgmt_clk    register request (four-phase)
reg_write               in    mgmt_clk    1 for a write, 0 for a read
reg_addr[7:0]           in    mgmt_clk    register word address
reg_wdata[31:0]         in    mgmt_clk    write data
reg_ack                 out   mgmt_clk    register acknowledge (four-phase)
reg_rdata[31:0]         out   mgmt_clk    read data, valid while reg_ack is high
pt_in[143:0]            in    line_clk    pass-through bus in
pt_out[143:0]           out   line_clk    pass-through bus out
scan_en                 in    core_clk    scan shift enable
test_mode               in    static      test mode, 0 in functional operation
scan_in[7:0]            in    various     scan chain inputs
scan_out[7:0]           out   various     scan chain outputs
======================= ===== =========== ===============================================

The PHY bus enters on the west edge in the PHY's bit order, word by word
from north to south with word 0 first. The control flag of each word comes
ahead of its data bits. The order is therefore phy_ctl[0], phy_dat[15] down
to phy_dat[0], phy_ctl[1], phy_dat[31] down to phy_dat[16], and so on to
phy_dat[112]. The edge, layer and position of each pin are given in the
spi4rx integration notes, section 2.

The four clocks are asynchronous to each other. In functional operation
scan_en and test_mode are 0. test_mode changes only while all four resets
are asserted with the clocks running, and each reset then stays asserted for
its minimum length (section 7.1) after test_mode falls. This is needed
because in test mode each reset comes straight from its pin.

1.2 Port timing
---------------

The external timing budgets, at ss_100C_1v60 with on-chip variation, are given
in the following table. Delays count from the mean arrival of the clock at the
registers of the block.

=================================== =========== ============= =============
Ports                               Clock       Input delay   Output delay
=================================== =========== ============= =============
phy_dat, phy_ctl                    spi_rx_clk  2.0 to 8.0 ns
stat_fifo                           spi_rx_clk                5.3 ns
egr_ready                           core_clk    6.7 ns
egr_* outputs                       core_clk                  6.0 ns
reg_req, reg_write, reg_addr,       mgmt_clk    16.0 ns       16.0 ns
reg_wdata, reg_ack, reg_rdata
pt_in, pt_out                       line_clk    12.9 ns       12.9 ns
scan_in, scan_out (shift mode)      each clock  16.0 ns       16.0 ns
=================================== =========== ============= =============

Each input is driven by sky130_fd_sc_hd__buf_4, and each output drives 15 fF.

2. SPI-4.2 receive
==================

2.1 Words and groups
--------------------

At each rising edge of spi_rx_clk the PHY presents a group of eight 16-bit
words. Word 0 (phy_dat[15:0]) is first in time and word 7 last. A word with its
phy_ctl bit set is a control word, and any other word is a data word. A data
word carries two bytes, the first in bits [15:8]. The block makes no
assumption about where a burst or a control word falls within a group, and a
group can hold up to four bursts.

The fields of a control word are given in the following table.

====== ======= ===================================================================
Bits   Field   Meaning
====== ======= ===================================================================
15     TYPE    1: payload control word, a burst follows. 0: idle or training
14:13  EOPS    status of the burst that this word ends: 00 none, 01 EOP abort,
               10 EOP with 2 bytes in the last word, 11 EOP with 1 byte
12     SOP     1: the burst that follows starts a packet (payload words only)
11:4   ADR     port of the burst that follows (payload words only)
3:0    DIP4    parity, section 2.3
====== ======= ===================================================================

The idle control word is 0x000F. The training control word is 0x0FFF and the
training data word is 0xF000. A control word with TYPE 0, EOPS 00, SOP 0 and
ADR 0xFF is a training control word, whatever its DIP4 code.

2.2 Bursts and packets
----------------------

A payload control word starts a burst on port ADR. The data words that follow,
up to the next control word, belong to that burst. The next control word, of
any type, ends the burst, and its EOPS field gives the burst's end status. With
EOPS 10 or 11 the packet ends normally at the burst's last word, which carries
2 or 1 bytes. With EOPS 01 the packet ends bad. Its bytes are delivered,
including both bytes of the last word, and its last entry carries egr_err.
With EOPS 00 the packet stays open and continues in a later burst with SOP 0
on the same port.

A packet's SOP goes on its first data word, also when the burst that opened
it ended with EOPS 00 before any data word. A packet that ends before any
data word leaves nothing at egress. Bursts of any length are accepted, and
the 16-byte burst rule of SPI-4.2 is not checked. The entry rate of section
2.6 holds only for senders that keep that rule.

The protocol errors are given in the following table with their outcome.
Sync is kept in each case. A control word counts at most one protocol error
in PROTOCOL_ERRORS, and a run of data words with no burst open counts one.

===================================================== ====================================================
Case                                                  Outcome
===================================================== ====================================================
ADR of 8 or more                                      the burst is discarded
SOP 1 on a port whose packet is open                  the open packet ends bad, and a new packet starts
SOP 0 on a port with no open packet                   the burst is discarded
data words with no burst open                         the words are discarded
EOPS other than 00 on a control word that ends a      the open packet of the burst's port ends bad
burst with no data words
EOPS other than 00 with no burst to end               the EOPS field is ignored
SOP 1 on an idle control word (TYPE 0)                the SOP field is ignored
===================================================== ====================================================

A discarded burst changes the state of no port, and the control word that
ends it counts no protocol error for its EOPS. A port that has no open
packet discards data until its next SOP. After a DIP-4 error or a loss of
sync the open packets are ended, and a later burst with SOP 0 on such a port
is a protocol error. After a core reset or a dropped group such a burst is
discarded without a protocol error. While the receiver is out of sync no
protocol error is counted.

One control word can end two packets bad, in this order. The first is the
packet of an empty burst that the word ends with EOPS other than 00. The
second is the open packet of the port whose burst the word starts with
SOP 1.

2.3 DIP-4
---------

Each control word carries a DIP-4 code over the data words received since the
previous control word and over the control word itself, with its DIP4 field
taken as 1111. The code is computed with a 16-bit register A that starts at 0.
For each word W, in the order received, A becomes (A rotated left by one bit)
XOR W. The code is then

- DIP4[3] = A[15] ^ A[11] ^ A[7] ^ A[3]
- DIP4[2] = A[14] ^ A[10] ^ A[6] ^ A[2]
- DIP4[1] = A[13] ^ A[9] ^ A[5] ^ A[1]
- DIP4[0] = A[12] ^ A[8] ^ A[4] ^ A[0]

The idle control word after another control word thus carries 1111. The
training control word carries 1111 too, after another control word or after
ten training data words. All data words count towards the code, including
discarded and training words, and all control words are checked, including
training control words.

A control word whose DIP-4 code is wrong is counted in DIP4_ERRORS and is
otherwise ignored. Its EOPS, SOP and ADR fields have no effect. All open
packets then end bad at once, and the data words that follow, up to the next
control word, are discarded without a protocol error. Each port discards data
until its next SOP.

2.4 Training and sync
---------------------

A training control word starts a training sequence, which lasts until the next
control word that is not a training control word. The data words within it are
training words and are discarded without error. A training control word ends
an open burst as a control word with EOPS 00 would. A packet can therefore
continue after training.

The receiver is out of sync after spi_rst_n and accepts no data while out of
sync. It enters sync after 16 consecutive control words with correct DIP-4
codes, training control words included. A sender that answers status 11 with
training thus brings the receiver into sync. The control word that completes
the count is processed as in sync with no burst open, and its burst is
accepted. The receiver
loses sync after 4 consecutive control words with wrong codes. Each loss of
sync is counted in SYNC_LOSSES, and all open packets then end bad. An spi
reset is not counted as a loss of sync. A core reset does not change the
sync state, and the receiver goes on checking DIP-4 codes and sync during it.

2.5 Crossing FIFO overflow
--------------------------

Each group that holds data words that a port accepts, or that ends a packet,
is passed to the core clock domain through a crossing FIFO of DEPTH groups
(8 as built). A group that finds the crossing FIFO full is dropped and
counted in XFIFO_DROPS. Its control words still act on the state of the
receiver.

A packet belongs to a group by its data words and close records. A packet
whose last data word was in the previous group, with only its closing
control word in the dropped group, therefore still ends good. Each packet
with a data word or a close record in the dropped group ends bad. Its close
acts ahead of all records of the next group written, or is written alone as
soon as the FIFO has room, also when the line is idle. A packet whose first
data word was in the dropped group is lost whole. Each port that the dropped
group touched discards data until its next SOP.

2.6 Entry rate
--------------

The port FIFOs take one 16-byte entry per core_clk cycle, which is 1.5 entries
per spi_rx_clk cycle, and the packer takes a group per core_clk cycle when it
holds at most two bursts. A packet of N bytes makes ceil(N / 16) entries. At
the full SPI-4.2 rate of 16 bytes per spi_rx_clk cycle, packets of 20 bytes or
more, sent in bursts of a multiple of 16 bytes except for each packet's last,
with one control word between bursts, make at most about 1.46 entries per
spi_rx_clk cycle. They are carried without loss while egr_ready is high and
the sender respects stat_fifo. Note that such traffic on several ports can
raise the forced status for a few cycles at a time, up to about a tenth of
the time, without loss.

A sender respects stat_fifo when, from the second spi_rx_clk edge after the
edge at which it first samples 10 for a port, the groups that it presents hold
no data word for that port until it samples 00 or 01 again. A burst that is
cut short ends with a control word with EOPS 00. The port's code shows 10 at
most 24 spi_rx_clk cycles after the last word of the entry that brings F to
SATISFIED_LEVEL, or that makes the port eligible if that comes later, is at
the pins, and up to 39 more entries (42 at DEPTH 16) can then reach the port
FIFO, also while egress sends nothing from the port. The promise therefore
holds for a SATISFIED_LEVEL of 24 or less (21 or less at DEPTH 16), down to 0.
Each further cycle that a sender takes to stop adds up to 1.5 entries, for
which SATISFIED_LEVEL must be lowered. A port shows 10 only while it is
eligible (section 3), so while egr_ready is high a sender that respects
stat_fifo can always finish the packets that it has started.

Shorter packets or shorter bursts can make more entries per group than the
port FIFOs take. The crossing FIFO then fills, and all ports show satisfied
(section 3). Groups are then lost as section 2.5 states. They are counted,
and their packets end bad.

3. FIFO status
==============

stat_fifo gives the status of each port in spi_rx_clk. The codes are given in
the following table, with F the number of entries in the FIFO of the port.

====== =========== ===============================================================
Code   Name        Shown when
====== =========== ===============================================================
00     starving    F < HUNGRY_LEVEL, and not satisfied
01     hungry      F >= HUNGRY_LEVEL, and not satisfied
10     satisfied   F >= SATISFIED_LEVEL while the port is eligible (section 4.2),
                   and on every port while forced
11     no sync     on every port while the receiver is out of sync
====== =========== ===============================================================

F does not count the up to 15 entries that the scheduler has read and egress
has not yet sent.

All ports show 11 while the receiver is out of sync, which includes spi_rst_n.
Otherwise all ports show 10 during a core reset and while the crossing FIFO
holds DEPTH - 3 groups or more, as its write side counts them. stat_fifo shows
10 by the third spi_rx_clk edge after core_rst_n asserts, and the codes of F
again within 24 spi_rx_clk cycles after it rises. This forced status is a
warning and not a guarantee. About nine groups are on their way between the
pins and the FIFO when it shows. A sender of packets below the entry rate of
section 2.6 can therefore lose groups although it respects stat_fifo.

The status is sent continuously from the core clock domain. A change of F or
of a level register reaches stat_fifo within 16 spi_rx_clk cycles. A change of
sync reaches stat_fifo within 16 spi_rx_clk cycles and STATUS[0] within 20.
After either reset ends the current status is sent again, whatever the state
of the handshake was.

4. Egress stream
================

4.1 Entries
-----------

An entry is transferred at each rising edge of core_clk at which egr_valid and
egr_ready are both high. While egr_valid is high and egr_ready is low, all
egr_* outputs hold their values. egr_valid does not wait for egr_ready.

A packet leaves as a contiguous run of entries, because the scheduler moves
to another port only after an entry with egr_eop. egr_sop marks the first
entry and egr_eop the last, and a single-entry packet has both. egr_port and
egr_chan hold the same value on all entries of a packet. Each entry but the
last holds 16 bytes. The last holds 1 to 16 bytes, or 0 when the packet ends
bad with no bytes left to carry. A packet that ends bad right after a full
entry ends with that entry or with a zero-byte entry after it, either being
allowed. egr_bytes is 0 only together with egr_eop
and egr_err. Unused bytes of an entry are zero. egr_err is high only on an
EOP entry of a bad packet.

The packets of each port, and the bytes within them, leave in the order
received. Each packet that has an entry at egress ends exactly once. A packet
ends bad for the reasons in the following table. Where several packets end
bad at once, their closing entries are written in increasing port order.

============================================== ================================
Reason                                         Section
============================================== ================================
EOP abort (EOPS 01)                            2.2
protocol error on the packet's port            2.2
DIP-4 error while the packet is open           2.3
loss of sync while the packet is open          2.4
crossing FIFO overflow                         2.5
port FIFO overflow                             4.3
spi_rst_n while the packet is open             7.2
============================================== ================================

4.2 Scheduling
--------------

A port is eligible when its FIFO holds two entries or a whole packet. The
scheduler serves the eligible ports in round robin at packet boundaries, in
increasing port order from the port after the last one served. It starts
with port 0 after a core reset, and leaves no idle cycle between packets
while ports are eligible. The port of an open packet sends each entry as it
arrives. With egr_ready high and the port FIFOs backlogged the block sends
one entry per core_clk cycle. For traffic within the entry rate of section
2.6, an entry is written to its port FIFO within 30 core_clk cycles of its
last word at the pins. An entry leaves egress no sooner than 12 core_clk
cycles after it is written to its port FIFO.

4.3 Port FIFO overflow
----------------------

Each port FIFO holds 64 entries, and the last slot is kept for an entry that
closes a packet bad. A data entry that finds its port FIFO holding 63 entries
or more is dropped. An entry that starts a packet is a data entry, also when
it closes the packet bad. If its packet has entries in the FIFO, the packet
ends bad with a zero-byte entry, and the rest of the packet is discarded. If
the dropped entry is the packet's first, the packet is lost whole. In both
cases the port discards data until its next SOP, and the packet is counted
once in the port's DROPPED counter. Other ports are not affected.

5. Flow load balancer
=====================

5.1 Flow key and bucket
-----------------------

A packet is taken to start with an IPv4 header. The flow key is read from the
first 24 bytes of the packet, and bytes beyond the end of the packet are
taken as 0. The key is the following 13 bytes, in this order:

- source address (bytes 12 to 15)
- destination address (bytes 16 to 19)
- protocol (byte 9)
- source and destination ports (bytes 20 to 23).

The ports are taken as 0 unless the protocol is 6 or 17 and byte 0 is 0x45.

The CRC is CRC-32 with polynomial 0x04C11DB7, initial value 0xFFFFFFFF, no
reflection and no final inversion, over the key bytes in order, most
significant bit first. The bucket index is CRC[8:0] and the tag is CRC[31:9].

5.2 Flow table
--------------

The flow table has 512 buckets, each holding valid, shared, tag, channel and
last-seen time. The time is a 35-bit count of core_clk cycles since the end of
a core reset. The age of a bucket is the time now less its last-seen time,
modulo 2^35. A bucket is active when it is valid and its age is less than
FLOW_TIMEOUT.

One lookup is made for each packet, in the order in which packets leave
egress, at a rate of up to one per core_clk cycle. Each lookup sees the
results of all earlier lookups, including those of the previous cycles. The
channel of the packet follows from the bucket as given in the following
table.

=================================== ======================================= ===========================================
Bucket at the lookup                Channel of the packet                   Bucket afterwards
=================================== ======================================= ===========================================
not active                          least-loaded enabled channel (5.3),     valid, not shared, this tag and channel,
                                    counted in NEW_FLOWS                    last-seen now
active, same tag, its channel       the bucket's channel                    last-seen now
enabled
active, same tag, its channel       least-loaded enabled channel, counted   this channel, last-seen now, shared kept
no longer enabled                   in NEW_FLOWS
active, other tag                   the CRC channel (5.3)                   shared, last-seen now, tag and channel kept
=================================== ======================================= ===========================================

A flow therefore keeps its channel while it sends at intervals below
FLOW_TIMEOUT, also while its bucket is shared with another active flow. An
active bucket is never taken over by another tag. A lookup of another tag
that finds the bucket active and not yet shared is counted in
SHARED_BUCKETS.

Note that a change of CHANNEL_ENABLE can move a flow that takes the CRC
channel, because that channel is chosen over the enabled channels at each
lookup. Note also that the 35-bit time wraps after about 458 s. A bucket left
unused for a multiple of that time looks active again.

5.3 Channel choice
------------------

The enabled channels are the bits set in CHANNEL_ENABLE. With no bit set,
channel 0 alone is enabled.

Each channel has a 12-bit load count, which is 0 after a core reset. The
count is increased by 1 for each lookup decision that gives that channel, in
lookup order, and each lookup sees the counts of all earlier ones. When an
increase would pass 4095, all counts are halved (shifted right by one bit)
before the increase. The least-loaded enabled channel is the enabled channel
with the lowest count, and of several, the lowest-numbered.

The CRC channel is the first enabled channel at or above CRC[12:9], taken
cyclically from 15 to 0.

5.4 Timing
----------

A lookup is made no later than 8 core_clk cycles after the first entry of
its packet leaves the port FIFO. The SOP entry of the packet leaves egress
after the decision.

For a test of FLOW_TIMEOUT, the time of a lookup is given against the time of
the core_clk edge at which its SOP entry is accepted at egress. A packet
arrives at an idle block when no entry of another packet is in the port
FIFOs or at egress. For such a packet, with egr_ready high until its SOP
entry is accepted, the lookup is made 5 cycles before that edge, or 6 cycles
before it for a packet carried in a single entry. In the other cases in which
egr_ready has been high for the 64 cycles before the SOP entry is accepted,
the lookup is made 1 to 64 cycles before that edge.

After a core reset the flow table is cleared by a sweep of 512 core_clk
cycles. No entry leaves egress during the sweep. The first packet therefore
leaves no sooner than 520 core_clk cycles after core_rst_n rises. STATUS[1]
falls, and a waiting packet starts to leave, within 560 core_clk cycles after
core_rst_n rises.

6. Registers
============

6.1 Register map
----------------

Registers are 32 bits wide and addressed by word. The register map is given in
the following table. Unlisted addresses read as 0 and ignore writes, and bits
not named read as 0.

======= ========================= ====== ============== ====================================================
Address Name                      Access Reset          Contents
======= ========================= ====== ============== ====================================================
0x00    ID                        RO     0x53503432     block identifier
0x01    STATUS                    RO                    [0] receiver in sync, [1] flow table sweep running
0x02    CHANNEL_ENABLE            RW     0x0000FFFF     [15:0] one bit for each line channel
0x03    FLOW_TIMEOUT              RW     0x00100000     [31:0] flow timeout in core_clk cycles
0x04    LEVELS                    RW     0x00001410     [6:0] HUNGRY_LEVEL, [14:8] SATISFIED_LEVEL
0x10+p  PACKETS[p]                RC     0              packets of port p sent at egress
0x18+p  BAD_PACKETS[p]            RC     0              packets of port p sent with egr_err
0x20+p  DROPPED[p]                RC     0              packets of port p that lost data at the port FIFO
0x28    DIP4_ERRORS               RC     0              control words with a wrong DIP-4 code
0x29    PROTOCOL_ERRORS           RC     0              protocol errors (2.2)
0x2A    XFIFO_DROPS               RC     0              groups dropped at the crossing FIFO
0x2B    SYNC_LOSSES               RC     0              losses of sync
0x2C    NEW_FLOWS                 RC     0              lookups that started a flow
0x2D    SHARED_BUCKETS            RC     0              lookups that marked an active bucket shared
======= ========================= ====== ============== ====================================================

Registers marked RW and RC are reset by core_rst_n. RC counters count up and
wrap at 2^32. A write of any value to an RC counter clears it, and a read does
not. The events of the cycle of a write are counted after the clear. A read
returns the value before the events of its cycle.

PACKETS and BAD_PACKETS count a packet within 16 core_clk cycles of the
transfer of its EOP entry. The receive counters (DIP4_ERRORS to SYNC_LOSSES)
reach the register within 16 spi_rx_clk cycles of their event. Receive events
in the 16 spi_rx_clk cycles before a core or spi reset asserts, or during it,
may be lost, or counted after a core reset ends.

LEVELS takes any value. A level register change with SATISFIED_LEVEL below
HUNGRY_LEVEL gives the status of the table in section 3, with satisfied
taking precedence. At a SATISFIED_LEVEL of 0 or 1, a port that holds one
entry of an open packet is not eligible, so it shows 01 or 00 until the
sender sends more of the packet.

6.2 Access
----------

The register port uses a four-phase handshake in mgmt_clk. The host sets
reg_write, reg_addr and reg_wdata and raises reg_req. The block performs the
access and raises reg_ack, with reg_rdata valid for a read. The host then
lowers reg_req, and the block lowers reg_ack. reg_write, reg_addr and reg_wdata
must be stable from the rise of reg_req until reg_ack rises. The host raises
reg_req again only after reg_ack has fallen. reg_ack rises within 12 mgmt_clk
cycles of reg_req and falls within 8 mgmt_clk cycles of the fall of reg_req.

Each access is performed once. An acknowledged access is not performed again,
also across a core reset. A host that keeps reg_req high through an mgmt
reset makes a new request, which is performed again.

A write takes effect in the core clock domain before reg_ack rises. A lookup or
status update that meets a write of its register in the same cycle uses the
old value, and later ones use the new value.

7. Resets
=========

7.1 Minimum lengths
-------------------

core_rst_n, line_rst_n and mgmt_rst_n are asserted asynchronously in their
clock domains and released through a synchronizer on the clock of each.
spi_rst_n, and core_rst_n where it reaches the spi_rx_clk domain, are
synchronized on both edges. No domain then sees the reset of another domain
change between its clock edges. The minimum low time of each reset is given
in the following table, with the clocks that must run during it.

=========== ========== =================================== ==================================================
Reset       Minimum    Clocks running                      Reason
=========== ========== =================================== ==================================================
core_rst_n  100 ns     core_clk, spi_rx_clk                reaches the crossing FIFO's write side (2 spi_rx_clk
                                                           cycles) and the status handshake
spi_rst_n   100 ns     spi_rx_clk, core_clk                reaches the crossing FIFO's read side and the
                                                           packer (2 core_clk cycles)
line_rst_n  60 ns      line_clk                            two pass-through stages
mgmt_rst_n  160 ns     mgmt_clk, core_clk                  a request already in the core's synchronizer must
                                                           complete, and its acknowledge return to 0
=========== ========== =================================== ==================================================

egr_*, pt_out and reg_ack take their reset values as their resets assert, and
stat_fifo takes 11 by the third spi_rx_clk edge after spi_rst_n asserts.

7.2 Each reset alone
--------------------

The effect of each reset alone, while the others stay high, is given in the
following table.

=========== =======================================================================================
Reset       Effect
=========== =======================================================================================
core_rst_n  Clears the port FIFOs, the packer, the scheduler, egress, the lookup pipeline and the
            registers, and also resets the write side of the crossing FIFO. egr_valid is 0 from the
            first core_clk edge. All ports show 10 during the reset (11 if the receiver is out of
            sync), and sync is kept. After the reset the flow table is cleared by a 512-cycle sweep,
            during which no entry leaves egress. Packets that were open are lost, and each port
            discards data until its next SOP. A register request not yet acknowledged is performed
            after the reset ends (again, if the core had performed it before the reset). A request
            already acknowledged is not performed again. reg_ack can rise in the first two mgmt_clk
            cycles of the reset for an access performed before it. The reset then clears the write
            of that access.
spi_rst_n   Drops sync and resets the receiver and the crossing FIFO. Each packet that the packer
            holds open ends bad at once, with its remaining bytes or a zero-byte entry. This includes
            a packet whose bytes are all still in its residue. Each port discards data until its
            next SOP. Entries already in the port FIFOs still leave. All ports show 11 until sync is
            regained.
line_rst_n  Sets pt_out to 0 from the first line_clk edge. The two stages then fill again.
mgmt_rst_n  Sets reg_ack to 0 and reg_rdata to 0. An access that the core had already taken
            completes whole in the core clock domain, and any other access is not performed. The
            held direction, address and data are loaded only when a new request is taken, not
            during the reset. A write is therefore not performed with part of its address or data.
=========== =======================================================================================

No port accepts a transfer while the logic behind it is in reset:

- phy_dat is ignored during spi_rst_n and core_rst_n.
- egr_valid is 0 during core_rst_n.
- reg_ack stays 0 during mgmt_rst_n and does not rise for a new access during
  core_rst_n.

After the reset of a domain ends, its ports accept a transfer from the first
clock edge of that domain:

- A control word in the first group after spi_rst_n rises counts towards
  sync.
- A register request raised in the first mgmt_clk cycle after mgmt_rst_n
  rises is served.
- egr_ready is sampled from the first core_clk edge.
- pt_in is passed on from the fourth line_clk edge after line_rst_n rises at
  the latest.

8. Requests that meet
=====================

Where two requests can meet on one address or resource, the outcome is given
in the following table.

=================================================== =============================================================
Requests                                            Outcome
=================================================== =============================================================
two lookups on one bucket, in any pair of cycles    the later lookup sees the earlier one's result (5.2)
a write and a read of one port FIFO slot            cannot meet, because a slot is read only after its
                                                    write has completed, and written only after its read
a register write and a counter event in one cycle   the event is counted after the clear (6.1)
a register read and a counter event in one cycle    the read returns the value before the event (6.1)
several ports eligible at one packet boundary       round robin from the port after the last served (4.2)
a register write and a lookup or status update      the update uses the old value (6.2)
a reset during a crossing transfer                  the transfer completes whole or is lost whole (7.2)
a reset during a register access                    the access completes whole or is not performed (7.2)
entries of several ports at the packer in one cycle processed in lane order, the order of each port kept
=================================================== =============================================================

9. Pass-through
===============

pt_out is pt_in delayed by two line_clk cycles. line_rst_n clears both stages.
