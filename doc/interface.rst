..
   ===========================================================================
   interface.rst
   Ports, fields, registers and ordering of Duffel-MCS
   ===========================================================================

##########################
Duffel-MCS port interface
##########################

1 Overview
==========

Duffel-MCS schedules the requests of one DDR5 channel. Requests arrive from
the mesh stop on the request link, are queued per subchannel, and leave as
commands on the two command links. Prefetches that have waited longer than
their source's accuracy band allows are dropped, and a demand read that finds
a queued prefetch of its line merges into it. Each dropped or merged request
is reported on the cancel link. The LLC reports used prefetches and
prefetch evictions on the hint link. The register port sets the policy and
reads the per-source counters.

Every accepted request ends exactly once: as a command on its subchannel's
link, as a drop cancel, or as a merge cancel. The pipeline is fixed, so the
latencies in section 6 are exact when the command links are ready.

All link ports are on ``clk``. The register port is on ``reg_clk``, which is
asynchronous to ``clk``.

2 Ports
=======

The ports are listed below by interface.

==================  =====  ======  =========  ==========================================
Port                Dir    Width   Clock      Function
==================  =====  ======  =========  ==========================================
clk                 in     1       --         core clock, 850 MHz
rst_n               in     1       --         core reset, active low, asynchronous
mesh_req_valid      in     1       clk        request valid
mesh_req_ready      out    1       clk        request ready, registered
mesh_req_data       in     96      clk        request word (section 3.1)
mesh_hint_valid     in     1       clk        hint valid, no back-pressure
mesh_hint_data      in     64      clk        hint word (section 3.2)
mesh_cxl_valid      out    1       clk        cancel valid
mesh_cxl_ready      in     1       clk        cancel ready
mesh_cxl_data       out    36      clk        cancel word (section 3.4)
cmd0_valid          out    1       clk        subchannel 0 command valid
cmd0_ready          in     1       clk        subchannel 0 command ready
cmd0_data           out    80      clk        subchannel 0 command word (section 3.3)
cmd1_valid          out    1       clk        subchannel 1 command valid
cmd1_ready          in     1       clk        subchannel 1 command ready
cmd1_data           out    80      clk        subchannel 1 command word
reg_clk             in     1       --         register port clock, 100 MHz
reg_rst_n           in     1       --         register port reset, active low, asynchronous
reg_req             in     1       reg_clk    access request
reg_we              in     1       reg_clk    1 for a write
reg_addr            in     8       reg_clk    word address
reg_wdata           in     32      reg_clk    write data
reg_ack             out    1       reg_clk    access acknowledge
reg_rdata           out    32      reg_clk    read data, valid while reg_ack is high
scan_en             in     1       --         scan shift enable, 0 in functional mode
scan_in             in     16      --         scan chain inputs
scan_out            out    16      --         scan chain outputs
==================  =====  ======  =========  ==========================================

A transfer on a valid/ready link takes place in a ``clk`` cycle in which
valid and ready are both high. Outputs are driven from flip-flops, and the
ready and valid outputs are masked by the core reset after them (section 9).
Data and valid inputs go straight into flip-flops. Each ready input also
enables its link's output register and credit counter through a short gate
path, which the input budget leaves room for.

The block holds the valid and data of each of its outputs until the
transfer, unless a core reset takes hold first (section 9).
``mesh_req_valid`` may rise or fall at any time, since the block samples the
request only in a transfer cycle.

3 Words
=======

3.1 Request word
----------------

The request word ``mesh_req_data`` holds one 64-byte request. The line
address is channel-local: the mesh stop has already chosen the channel.

==========  ==========  =====================================================
Bits        Field       Meaning
==========  ==========  =====================================================
[29:0]      line        line address within the channel (section 4)
[30]        write       1 for a write; ignored when prefetch is 1
[31]        prefetch    1 for a prefetch, which is always a read
[36:32]     source      requesting core, 0 to 31
[51:37]     reserved    upper line address bits beyond the channel's 64 GiB;
                        the mesh stop passes them unchanged and they are ignored
[63:52]     tag         request tag, unique among the requests of one source
                        that have not ended
[95:64]     attributes  passed unchanged into the command word (write-data
                        buffer index and QoS of the command unit)
==========  ==========  =====================================================

A request is a demand read (prefetch 0, write 0), a demand write (prefetch 0,
write 1) or a prefetch (prefetch 1).

3.2 Hint word
-------------

The hint word ``mesh_hint_data`` is taken in every cycle in which
``mesh_hint_valid`` is high. It is never back-pressured.

==========  ==========  =====================================================
Bits        Field       Meaning
==========  ==========  =====================================================
[1:0]       kind        1: used hint, 2: eviction notice, 0 and 3: reserved
                        codes, and a hint with them has no effect
[6:2]       source      the core whose prefetch was used or caused the eviction
[36:7]      line        line address of the evicted line (notices only)
[63:37]     reserved    upper address bits and LLC routing fields, which the
                        mesh stop passes unchanged; ignored
==========  ==========  =====================================================

A used hint says that a demand of ``source`` hit a line that its prefetch had
brought into the LLC. The block counts a demand read merged into a queued
prefetch as one use of that prefetch's source (section 7.4), so the LLC must
send no used hint for the line of a merged demand. The line arrives as the
data of the joined request, which is then a demand. An eviction notice says that a prefetch of ``source``
evicted ``line`` from the LLC. The line field of a used hint is ignored.

3.3 Command word
----------------

Each command link carries one 80-bit command word per transfer.

==========  ==========  =====================================================
Bits        Field       Meaning
==========  ==========  =====================================================
[17:0]      row         row address
[22:18]     bank        bank, as bank group [22:20] and bank [19:18]
[28:23]     column      64-byte column
[29]        write       1 for a write
[30]        prefetch    1 if the request is still a prefetch; 0 for a demand
                        and for a prefetch that a demand read merged into
[35:31]     source      source of the request
[47:36]     tag         tag of the request
[79:48]     attributes  attributes of the request
==========  ==========  =====================================================

3.4 Cancel word
---------------

``mesh_cxl_data`` reports a request that ends without a command.

==========  ==========  =====================================================
Bits        Field       Meaning
==========  ==========  =====================================================
[11:0]      tag         tag of the request that ends
[16:12]     source      source of the request that ends
[17]        reason      0: dropped prefetch, 1: demand read merged
[29:18]     joined      for a merge, the tag of the queued prefetch that the
                        demand joined; 0 for a drop
[30]        subchannel  subchannel of the request
[35:31]     joined      for a merge, the source of the queued prefetch that
            source      the demand joined; 0 for a drop
==========  ==========  =====================================================

A merge cancel tells the mesh stop that the data of the joined request (its
source and tag) also answers the merged demand. The joined request leaves
later as a command with prefetch 0, and never before its merge cancel has
been transferred, so the joined tag is still live when the cancel names it.
A joined command that waits for its merge cancel is valid from the second
cycle after the cancel's transfer, unless a word ahead of it on its link
holds it. A later merge cancel of either subchannel, written by the edge that
ends the cycle in which the command is picked, holds it in the same way.
Tags are unique only per source, so the cancel names the joined source too.

4 Address mapping
=================

The 30-bit line address is split as shown below. Consecutive lines alternate
between the subchannels, and 64 consecutive lines of one subchannel share a
row.

==========  ==========  ==========
Line bits   Field       Width
==========  ==========  ==========
[0]         subchannel  1
[6:1]       column      6
[11:7]      bank        5
[29:12]     row         18
==========  ==========  ==========

Two requests are to the same line when their 30-bit line addresses are
equal.

5 Registers
===========

The register port reaches 32-bit registers by word address. Addresses that
the table below does not list read as 0 and ignore writes, and so do writes
to read-only registers except where the table says that a write clears.

==============  ===========  ======  ==============  ============================================
Address         Name         Access  Reset           Fields
==============  ===========  ======  ==============  ============================================
0x00            ID           RO      0x4D4353\_\_    [31:8] 0x4D4353, [7:0] QUEUE_DEPTH
0x01            PROMOTE      RW      85              [6:0] promotion threshold, percent
0x02            BAND_EDGE    RW      0x0046_1E0A     [6:0] edge 0 (10), [14:8] edge 1 (30),
                                                     [22:16] edge 2 (70), percent
0x03            INTERVAL     RW      100000          [19:0] evaluation interval, cycles;
                                                     a value below 64 is taken as 64
0x04 to 0x07    DROP_AGE0-3  RW      4, 47, 1563,    [11:0] drop age of bands 0 to 3, in
                                     3125            ticks of 32 cycles
0x08            NOTICE_LOST  RO, WC  0               [15:0] notices lost at a full bank
                                                     queue, saturating
0x09            STATUS       RO      --              [0] filter clear in progress,
                                                     [7:4] cancel words held,
                                                     [13:8] queue 0 occupancy,
                                                     [21:16] queue 1 occupancy
0x0A            DROPPED      RO, WC  0               [15:0] drop cancels, saturating
0x0B            MERGED       RO, WC  0               [15:0] merge cancels, saturating
0x20 + s        BAND[s]      RO      0x3             [1:0] band of source s, [2] promoted
0x40 + s        SENT[s]      RO      0               [16:0] prefetches sent this interval
0x60 + s        USED[s]      RO      0               [16:0] prefetches used this interval
0x80 + s        POLLUTE[s]   RO      0               [16:0] polluting demands this interval
==============  ===========  ======  ==============  ============================================

WC means that any write clears the register, and an event in the cycle of
the write counts after it. Counters saturate at their largest value. Bits
outside the listed fields read as 0, and INTERVAL reads back the value
written.

The event of a WC counter falls in the cycle given below, and counts at the
edge that ends it.

=============  ================================================================
Counter        Cycle of the event
=============  ================================================================
DROPPED        the cycle after the drop cycle
MERGED         the cycle after the merge cycle
NOTICE_LOST    the second cycle after the notice's acceptance, one cycle after
               the comparison that loses it (section 8)
=============  ================================================================

The core performs each access in one ``clk`` cycle, A (section 5.1). A
write takes effect at the edge that ends A, so the register holds the new
value from cycle A + 1. A read returns BAND, SENT, USED and POLLUTE as they
stand in cycle A + 1, and every other register as it stands in cycle A + 2.

The write cycle decides which events a policy register reaches:

* Source s is evaluated with PROMOTE and BAND_EDGE as they stand in cycle
  W + s (section 7.4), so a write performed in cycle W + s applies from
  source s + 1 on, and one performed in W + s - 1 or earlier applies to
  source s.
* A prefetch expires from cycle A + 1 on by the DROP_AGE of its band as it
  stands then (section 7.5). The victim registered at the end of cycle A
  was chosen by the value of cycle A, and it is dropped in A + 1 under the
  rules of section 7.5 even where the write raised its age. With DROP_AGE
  0 a prefetch has expired from the cycle in which it is queued.
* The interval timer compares with INTERVAL as it stands in each cycle, so
  from cycle A + 1 on it ends the interval when it reaches the new value
  less one or is already past it.
* The filter sweep takes its period P from the new value from cycle A + 1
  on without restarting its counter. A counter that already stands at or
  past the new P - 1 hands out the next word at the end of cycle A + 1.
* A counter read in the cycle W + s in which source s is evaluated returns
  the count of its new interval, which holds only the events that landed on
  the edge ending W + s.
* BAND[s] holds the result of the evaluation of source s from cycle
  W + s + 4, so a read performed in W + s + 3 or later returns it.

STATUS[0] is high from C0 to C0 + 255, while the banks are cleared after a
core reset.

STATUS[7:4] counts the cancel words held in the cancel FIFO, the word on
``mesh_cxl_data`` included (0 to 8). As for the rest of STATUS, the count is
the one of cycle A + 2, so a word transferred in that cycle is counted and a
word written in it is not. Release 1.1 added the field, and release 1.0.1
reads it as 0.

5.1 Register handshake
----------------------

An access is a four-phase handshake on ``reg_clk``:

1. The host drives ``reg_we``, ``reg_addr`` and ``reg_wdata`` and raises
   ``reg_req``. They must stay stable while ``reg_req`` is high.
2. The block performs the access in the core and raises ``reg_ack``. For a
   read, ``reg_rdata`` is valid from the cycle in which ``reg_ack`` is high
   until ``reg_ack`` falls.
3. The host lowers ``reg_req``.
4. The block lowers ``reg_ack``. The host may start the next access in the
   cycle after ``reg_ack`` is seen low.

An access takes about ten ``reg_clk`` cycles. A write is performed in the
core once, between the rise of ``reg_req`` and the rise of ``reg_ack``.

The crossing has a fixed depth on each side, so a host that knows the phase
of both clocks can place an access in a chosen core cycle. The block samples
``reg_req`` at each rising edge of ``reg_clk``. The access starts at edge S,
the first rising edge of ``reg_clk`` that follows an edge at which
``reg_req`` was sampled high and that ends a ``reg_clk`` cycle in which the
port is out of reset and ``reg_ack`` is low. The port is out of reset from
the cycle that begins at the second rising edge of ``reg_clk`` after
``reg_rst_n`` rises. The core performs the access in cycle A, the ``clk``
cycle that begins at the second rising edge of ``clk`` after S (one edge
later if S is too close to a ``clk`` edge to be resolved), or in C0 if the
core is in reset then. ``reg_ack`` rises at the third rising edge of
``reg_clk`` after the end of cycle A + 2, with the same proviso.

6 Timing at the ports
=====================

Cycle numbers count ``clk`` cycles from the cycle in which a request is
accepted (cycle 0).

+-----------------------------------------------+------------------------------+
| Event                                         | Cycle                        |
+===============================================+==============================+
| request into an idle subchannel, command valid| 5                            |
+-----------------------------------------------+------------------------------+
| merge cancel of a demand read, cancel valid   | 2, if the cancel link is idle|
+-----------------------------------------------+------------------------------+
| SENT, USED or POLLUTE change for an event of a| the edge ending cycle 3      |
| request or hint accepted in cycle 0           |                              |
+-----------------------------------------------+------------------------------+
| NOTICE_LOST change for a notice accepted in   | the edge ending cycle 2      |
| cycle 0                                       |                              |
+-----------------------------------------------+------------------------------+

A request is picked in cycle 2 at the earliest. Its grant is held in the
next cycle (cycle 3 for an idle subchannel), and its command is valid two
cycles after that when the link is ready. "Granted in the cycle before"
below means picked in the cycle before, so that its grant is held in the
current cycle. A queued request is granted only if its subchannel holds
fewer than four commands that have not left. A command counts as not left
until the end of its transfer cycle.

``mesh_req_ready`` is registered. It is low in a cycle exactly when the core
is in reset in that cycle, or, at the end of the cycle before, the core was in
reset, or a queue had fewer than two free entries, or the cancel FIFO had
fewer than two free places. The first term is a mask after the flop, so that
no request is taken in the first cycle of a core reset. With both command links and the cancel link ready, a stream of one request per
cycle never sees it low after the first cycle out of reset, provided that its
same-line requests do not hold a subchannel below one grant per cycle. A
dependent is released at the end of its predecessor's grant cycle, so one
line alone is granted at most every other cycle.

7 Scheduling
============

7.1 Ranking
-----------

Each subchannel picks at most one request per cycle among its eligible
entries. An entry is eligible if it is queued, not granted, has no pending
dependency, is not the drop victim of that cycle, and its subchannel has a
command credit. The picker grants the entry that ranks highest by these keys,
in order:

1. critical (C): a demand, a prefetch whose source is promoted, or an
   entry that a demand has boosted (section 7.2);
2. row hit (RH): its row is the open row of its bank (section 7.3);
3. urgent (U): a demand whose source is not promoted, or a boosted entry;
4. age: the older entry wins.

A source is promoted when its accuracy at the last evaluation was at or above
PROMOTE. Every source starts unpromoted, in band 3.

7.2 Same line
-------------

A request meets the entries of its line that are queued and neither granted
in the cycle before nor being dropped in its cycle. At most one such entry is
the youngest of its line.

* A demand read whose youngest same-line entry is a prefetch merges into it.
  The entry becomes a demand, keeps its own tag, source and attributes, and
  the demand's tag leaves on the cancel link with reason 1 and the entry's
  tag as joined.
* Every other request that meets a same-line entry is queued behind the
  youngest one and is not granted until that entry has been granted or
  dropped.
* A request that meets no entry is queued free of dependency. This includes
  a request whose line matches only an entry granted in the cycle before,
  because the command link keeps order within a subchannel.

* A demand, read or write, boosts every entry of its line that it meets,
  the one that it merges into included. A boosted entry takes C = 1 and
  U = 1 at the end of the demand's insertion cycle and keeps them through
  later band updates, so it ranks as an urgent demand. A demand therefore
  never waits behind an older entry of its line that ranks below it. A
  boosted prefetch stays a prefetch with its own tag and source, and it can
  still expire and be dropped, which releases the entry behind it.

Commands of one line therefore leave in the order in which their requests
were accepted. Requests to different lines are reordered freely. Because
only an entry without a pending dependency can be a drop victim (section
7.5), a drop never lets a request pass an older entry of its line.

7.3 Row hits
------------

Each subchannel keeps the open row of each of its 32 banks: the row of the
last command granted to that bank. All rows are closed after reset. In the
cycle after a grant, every queued entry of the granted bank takes RH from a
comparison of its row with the granted row. A request queued in that same
cycle takes RH from the same comparison, and otherwise from the open-row
table.

7.4 Accuracy and bands
----------------------

Each source has three counters, which count in the current interval:

* SENT: prefetches of the source accepted on the request link;
* USED: used hints of the source, plus demand reads merged into a prefetch
  of the source (counted to the prefetch's source);
* POLLUTE: demand reads of the source whose filter lookup found the line
  marked (section 8).

At the end of each interval the sources are evaluated in order 0 to 31, one
per cycle. With NET = USED - POLLUTE, or 0 if that is negative, a source with
SENT = 0 keeps its band and promotion. Otherwise the band is the number of
edges E (of edge 0, 1 and 2) for which 100 NET >= E SENT, and the source is
promoted when 100 NET >= PROMOTE SENT. The counters of a source restart from
0 at its evaluation. Its new band applies to its queued entries and to
requests queued from the third cycle after its evaluation.

The interval timer starts when the core leaves reset and ends an interval
every INTERVAL cycles. Source s is evaluated in cycle W + s, where W is the
first cycle of the new interval. A counter event that lands on the edge
ending cycle W + s counts in the new interval of source s.

7.5 Drops
---------

A prefetch expires when its age in ticks reaches DROP_AGE of its band. Ticks
step the ages every 32 cycles, at the edges that end cycles 31, 63 and so on,
counted from C0, and a request's age starts at 0 when it is queued. Each
subchannel chooses its oldest expired prefetch that has no pending
dependency, is not held in its grant cycle (picked in the cycle before) and
is not dropped in that cycle, and registers it as the next cycle's victim.
The victim is dropped in that next cycle unless it was granted in the cycle
before, a demand merged into it in the cycle before, or the drop is not
allowed. Drops are allowed to
subchannel 0 in even cycles and subchannel 1 in odd cycles, counted from the
core leaving reset, and only while the cancel FIFO has at least three free
places. A dropped request leaves as a cancel with reason 0. The victim takes
no part in the pick in its drop cycle, whether dropped or not.

8 Pollution filter
==================

The filter holds 8 kbit per source. An eviction notice of source s for line
L sets bit H(L) of source s. A demand read of source s for line L looks up
bit H(L) of source s, and a set bit counts one POLLUTE for s. H is the 13-bit
hash

    H = L[12:0] xor L[25:13] xor {9'b0, L[29:26]}

Bits are stored in sixteen banks of 256 words of 64 bits, with bank H[3:0],
word {s, H[6:4]} and bit H[12:7].

* A lookup of a request accepted in cycle a sees every notice accepted before
  cycle a that was not lost or ignored and not cleared since, and no notice
  accepted in cycle a or later.
* Each bank queues up to four notices. A notice is compared with its bank's
  held word and queue as they stand at the start of the cycle after its
  acceptance. It merges into the held word from the cycle in which that word
  is captured until the cycle in which it is written back (then the bit is
  written with the word), and it merges with a queued notice of the same word
  and bit. Otherwise it takes a place in the queue, where a place freed by a
  read issued in the same cycle counts as free. A notice that finds no place
  is lost and counted in NOTICE_LOST.
* A notice read is issued in one cycle, the word is captured and held in the
  next, and it is written back in the first later cycle that no lookup takes.
  While a word is held its bank takes no sweep write and issues no other
  read.
* After each core reset the banks are cleared over 256 cycles. A lookup of
  a request accepted no later than cycle R + 253, where R is the first cycle
  after reset with ``mesh_req_ready`` high, counts as clean, and notices
  accepted no later than R + 253 are ignored.
* A background sweep clears each word once per interval. Its counter starts
  at C0 and hands words 0, 1, 2 and so on to every bank at the end of cycles
  P - 1, 2P - 1 and so on, where P is INTERVAL / 256 rounded down (at least
  1). A bank writes its sweep word in a cycle with no clear, lookup,
  write-back or held word, ahead of a notice read, and a word not yet written
  is replaced by the next. A bit set in one interval is therefore cleared
  during the next, unless lookups, write-backs or held words take its bank
  in every cycle from its word's hand-out to the next. Whether a lookup in the cycles around the sweep of its
  word sees a bit set before the sweep is free. Note that with INTERVAL below
  512 the sweep takes a bank in most cycles and notices are lost at far lower
  rates than otherwise.

9 Resets
========

Both resets are asynchronous at the pins and are synchronised into each
clock. The clocks must run while a reset is asserted, and a reset must stay
asserted for at least three cycles of each clock that it reaches. The effects
below take hold within three cycles of the reset's clock.

A core reset alone (``rst_n`` low):

* empties both queues, the command outputs and the cancel FIFO without
  cancels, and drives ``mesh_req_ready``, ``mesh_cxl_valid``, ``cmd0_valid``
  and ``cmd1_valid`` low from the cycle in which it takes hold, through a
  mask after their flops, so that no link transfers in that cycle;
* ignores the hint link;
* returns every register and counter to its reset value and every source to
  band 3, unpromoted;
* leaves a register access that the core has not yet performed pending
  until the core leaves reset, and then performs it in C0. An access
  performed in cycle A is issued again in C0 if the core is in reset in cycle
  A + 1. Otherwise it completes and is acknowledged, even while the core is
  in reset, and the reset undoes a write.

A register-port reset alone (``reg_rst_n`` low) drives ``reg_ack`` and
``reg_rdata`` low and abandons the access in flight. A write that the core
has already performed stays performed. The core's registers and traffic are
not affected.

The core leaves reset in cycle C0, the cycle that begins at the second rising
edge of ``clk`` after ``rst_n`` rises (one edge later if the rise is too close
to an edge to be resolved). Timers, ticks and drop turns count from C0 as
cycle 0, and ``mesh_req_ready`` is first high in cycle R = C0 + 1. A register
access may start in the first ``reg_clk`` cycle after ``reg_rst_n`` rises.

10 Meeting cases
================

The table below gives the outcome wherever requests, hints and accesses meet
on one address or resource. Where it says the order is free, any outcome that
the rest of this document allows is correct.

======================================  =============================================
Case                                    Outcome
======================================  =============================================
same line, both queued                  commands leave in acceptance order
same line, older one granted the        the new one is queued free; commands leave in
cycle before                            acceptance order
demand read meets queued prefetch       merge cancel; one command with prefetch 0
                                        and the prefetch's tag
demand read meets a demand or a write   queued behind it
demand meets two or more entries of     every one of them is boosted; it merges
its line                                into or is queued behind the youngest
prefetch in the middle of a chain       not dropped before the entry ahead of it
expires                                 is granted; commands keep their order
demand read meets prefetch dropped in   no merge; the read is queued free and leaves
the read's insertion cycle              as a command; the prefetch leaves as a drop
demand merges into the victim in the    no drop; the victim leaves as a command
cycle before its drop
victim granted in the cycle before      no drop; the victim leaves as a command
same bank, different rows               ranked by section 7.1
same slot reused                        a slot is reused no earlier than the cycle
                                        after its request was granted or dropped
two subchannels drop in one cycle       cannot happen; drops alternate
merge and drop into the cancel FIFO     merge first, then the drop
in one cycle
merge cancel and the joined command     the command leaves after the cancel has
                                        been transferred; while the cancel waits,
                                        the command and those behind it on its
                                        link wait
notice and lookup on one word, notice   lookup sees the bit
accepted first
notice and lookup accepted in the       lookup does not see the bit
same cycle
lookup in the cycles around a sweep     order is free
of its word
two notices to one word                 merged when the first is held by its bank or
                                        both name one bit; otherwise queued apart
notice to a full bank queue             lost, NOTICE_LOST counts it
register write against interval end     source s takes the policy registers of
                                        cycle W + s (section 5)
register access against core reset      performed in C0 if not yet performed, or if
                                        performed in cycle A with the core in reset
                                        in A + 1; otherwise completed and
                                        acknowledged, even in reset (section 9)
register access against port reset      abandoned; a write may or may not be
                                        performed
======================================  =============================================
