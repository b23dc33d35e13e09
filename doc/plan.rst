..
   ===========================================================================
   plan.rst
   Duffel-MCS specification, floorplan and clocking
   ===========================================================================

##########################
Duffel-MCS specification
##########################

1 Design
========

Duffel-MCS is the request scheduler of one DDR5 channel in a 32-core server
processor, one of eight on the die. It accepts one 64-byte request per core
cycle from the mesh stop, which is the channel's 57.6 GB/s at the DDR5-7200
grade (900 MHz) and 54.4 GB/s at the DDR5-6800 grade (850 MHz), and
queues up to ``QUEUE_DEPTH`` requests (40 planned, 32 to 56 accepted) for each
of the channel's two subchannels of 32 banks. Each subchannel's picker passes
its best request to its command unit once per cycle. The ranking and drop
policy is the one of "Prefetch-Aware DRAM Controllers" (Lee, Mutlu, Narasiman
and Patt), in the sections "Adaptive Prefetch Scheduling (APS)" and "Adaptive
Prefetch Dropping (APD)".

The block is implemented flat on ASAP7 as one level, ``duffel_mcs``, with 18
macros: sixteen ``fakeram_256x64`` for the pollution filter and one
``fakeregfile_64x64`` payload store per subchannel. The 256x256 single-port
views are removed from a run-time copy of the platform before synthesis, and
every flow step and the sign-off read that copy.

What is seen at the ports and registers is specified in the port interface
document (``doc/interface.rst``). This document gives the structure that
produces it.

2 Units
=======

Each unit is one module in one file under ``rtl/``. The units are listed
below.

==================  =====  ===================================================
Module              Count  Function
==================  =====  ===================================================
duffel_mcs          1      top level, instances and wiring only
mcs_ingress         1      request input register, decode, steering, lookup
                           launch, ready
mcs_queue           2      entry state, same-line match, age matrix, row-hit
                           state and open-row table, dependencies, age ticks
mcs_picker          2      class keys, matrix pick, registered grant, credits,
                           drop victim
mcs_cmd_out         2      payload read, command word, output register and
                           FIFO
mcs_filter          1      hash, bank routing, result mux, clear and sweep
mcs_filter_bank     16     one macro with its notice queue and held word
mcs_accuracy        1      counters, interval timer, band evaluation
mcs_hint            1      hint input register and decode
mcs_cancel          1      cancel FIFO, drop turns and allowance
mcs_regs            1      register file in the core domain
mcs_reg_cdc         1      register port and handshake crossing
mcs_sram_256x64     16     wrapper of fakeram_256x64
mcs_rf_64x64        2      wrapper of fakeregfile_64x64
mcs_clock_gate      --     wrapper of the kit's integrated clock gate
mcs_sync            --     two-flop synchroniser
==================  =====  ===================================================

The project supplies its own simulation models of both macros under
``macros/``. The kit's model of ``fakeram_256x64`` ORs each write into the
stored word, so no clear would work, and its model of ``fakeregfile_64x64``
has other ports than its LEF and Liberty.

3 Request pipeline
==================

The pipeline is fixed, so every latency at the ports holds by construction.
Cycle 0 is the cycle in which ``mesh_req_valid`` and ``mesh_req_ready`` are
both high.

=====  ===================================================  =================================
Cycle  Request path                                         Filter path
=====  ===================================================  =================================
0      request word into the ingress register               --
1      decode, same-line match in the target queue, slot    hash, bank select, macro address
       allocation, entry and payload written; row hit and   and bit index registered
       class from this cycle's broadcast and band update
2      entry visible to the picker; pick; grant registered  macro read, bit select, 16:1 mux,
                                                            result registered
3      grant held: payload read address, entry fields       POLLUTE counter updated
       captured, row-hit broadcast, dependents released,
       slot freed at the end
4      payload word and captured fields form the command    --
       word, written to the output stage
5      command valid on the link                            --
=====  ===================================================  =================================

A slot freed at the end of cycle 3 can be allocated again in cycle 4, after
its payload read in cycle 3, so the payload store never reads and writes one
word in one cycle.

3.1 Ingress
-----------

The request word is sampled into the ingress register in every cycle, with
no logic between the pins and the flops, and is qualified by a valid flop
that takes ``mesh_req_valid`` and the registered ready. In cycle 1 the ingress
decodes the line address, steers the request to the queue of its
subchannel, launches the filter lookup of a demand read, and takes the
source's band and promotion from the accuracy unit.

The ready flop is loaded at the end of every cycle with

    ready = not reset and free0' >= 2 and free1' >= 2 and cfree' >= 2

where ``freeN'`` is queue N's count of free slots and ``cfree'`` the cancel
FIFO's count of free places, both as they will be at the start of the next
cycle. A request in the ingress register therefore always finds a slot and,
if it merges, a cancel place: the ready that admitted it promised one of two,
and at most one more request has been admitted since.

3.2 Queue entries
-----------------

Each queue holds ``QUEUE_DEPTH`` entries in flip-flops. The fields of an
entry are listed below.

==============  =====  =====================================================
Field           Bits   Written
==============  =====  =====================================================
valid           1      insertion, grant, drop
prefetch        1      insertion, merge (cleared)
source          5      insertion
tag             12     insertion
line            29     insertion (row, bank, column)
critical        1      insertion, merge, band broadcast
urgent          1      insertion, merge, band broadcast
band            2      insertion, band broadcast
row hit         1      insertion, grant broadcast
age             12     insertion (0), tick (saturating)
tail            1      insertion (set), same-line insertion behind it (cleared)
merged          1      insertion (0), merge (set)
boosted         1      insertion (0), same-line demand insertion or merge (set)
dependency      1 + 6  insertion, released by grant or drop of its target
==============  =====  =====================================================

Entries of one line form a chain through their dependency pointers. Only the
head of a chain can be granted, and only a head without a dependency can be
a drop victim, so removing an entry never releases a dependent ahead of an
older entry of its line. The tail flag marks the youngest entry of each line,
so the same-line match needs no age comparison: it compares the incoming line
with the entries that are valid, tail, not held in their grant cycle and not
dropped in this cycle, and at most one matches. The same comparison without
the tail flag finds every entry of the line that a demand boosts, so a
prefetch older than the youngest one is promoted too. The boosted flag keeps
C set when a band broadcast rewrites the class.

The age matrix holds one bit per ordered pair: entry i is older than entry j.
An insertion sets its own row to 0 and its column to 1.

The open-row table holds a row and a valid bit for each of the 32 banks.

3.3 Picker
----------

The picker computes a 3-bit key {C, RH, U} for every eligible entry and
compares every pair: entry i beats entry j if its key is larger, or equal and
i is older. The entry that beats every other eligible entry is granted, and
the one-hot grant is registered. The whole comparison works from flops and
ends in the grant register within one cycle, and the grant register drives
the row-hit broadcast and the dependency release of the next cycle.

Each subchannel has four command credits. A grant spends one, and a command
that leaves the link returns one in the same cycle. The loop from grant to
returned credit is four cycles (grant registered, payload read, command word,
on the link), so four credits sustain one command per cycle.

The drop victim is chosen a cycle ahead. Among the entries that are valid,
prefetch, expired (age at least DROP_AGE of their band), without dependency,
not held in their grant cycle and not dropped in this cycle, the oldest by
the age matrix is registered as the next cycle's victim. In its cycle, the
victim takes no part in the pick, and it is dropped if it is still a
prefetch, was not granted in the cycle before, its subchannel has the drop
turn and the cancel unit allows a drop. Only a victim that is dropped is
hidden from the same-line match.

3.4 Command output
------------------

Each subchannel's output stage holds four commands: the output register,
which drives the link, and a three-entry FIFO behind it. A command word
written into an empty stage goes straight into the output register. The
payload word holds the write bit and the attributes.

A merged entry must not leave before its merge cancel, or the mesh stop could
retire the joined tag before the cancel names it. The cancel unit counts the
merge cancels written and the merge cancels transferred, four bits each. An
entry that has been merged into records, in its grant cycle, the written
count. Its command word moves through the output stage as any other, but it
is not presented on the link (valid stays low, and the words behind it wait)
until the transferred count has reached the recorded value. Each word clears
its wait as soon as the counts are equal, so a word held longer by its own
link cannot see the transferred count wrap past its value. A waiting word
still takes its place in the stage, which keeps one place for each credit.
The recorded value counts every merge cancel written before, from either
subchannel, so a merged command can wait for unrelated merge cancels ahead of
its own. With the cancel link ready they leave one per cycle from cycle 2 and
the command is seldom delayed.

3.5 Cancel FIFO
---------------

The cancel FIFO holds eight words, the output register included. In one
cycle it takes at most one merge and one drop, merge first, and sends at
most one word. A drop is allowed in a cycle when the FIFO will have at least
three free places at its start. With ready needing two, this keeps two places
for the merges of the two requests that can be in flight, so a merge never
finds the FIFO full and drops never stall the pipeline.

4 Pollution filter
==================

The filter is 32 sources x 8 kbit = 256 kbit, exactly sixteen
``fakeram_256x64``. The 13-bit hash of the line address is split as bank =
H[3:0], word = {source, H[6:4]} and bit = H[12:7], so one busy source spreads
over all sixteen banks.

The macro has no write mask, so a notice is a read-modify-write. Each bank
serves one operation per cycle, in this order of priority:

1. clear, for 256 cycles after a core reset, word by word;
2. a demand lookup, which always takes its bank in its cycle 1;
3. the write-back of the held word;
4. a sweep write of zero, only when no word is held;
5. the read of the oldest queued notice, which loads the held word.

A notice read is issued in one cycle, its data is captured into the held word
with the notice's bit set in the next, and the word is written back in the
first later cycle that no lookup takes. A notice to the held word sets its bit
in the held word at once. A lookup compares its word and bit with the held
word and the queued notices and ORs the result into the macro's bit. The
16:1 mux of the lookup result spans the macro field within the read cycle:
about 240 ps of macro read time at SS with the 10% derate of a typical-only
view, then the 64:1 bit select, the bank mux and the route to the north band.

The sweep advances one word every INTERVAL / 256 cycles (at least one), in
all banks at once. A bank that has not yet served the previous sweep word
drops it for the new one.

5 Accuracy unit
===============

The unit holds SENT, USED and POLLUTE for 32 sources (17 bits, saturating),
the band and promotion of each source, the interval timer and the tick
counter. Events reach the counters through a pipeline that applies each one
at the edge ending cycle 3 of the transfer that caused it. USED can take two
events in one cycle (a used hint and a merge).

At the interval end the sources are evaluated one per cycle. In cycle W + s
the counters of source s are read and restarted, and SENT, USED and POLLUTE
are registered as read; in W + s + 1 NET (USED - POLLUTE, or 0 if that is
negative) and the products 100 NET, E0 SENT, E1 SENT, E2 SENT and PROMOTE
SENT are formed and registered; in W + s + 2 they are compared and the band,
promotion and source are registered; in W + s + 3 the band table is written
and the band, promotion and source are broadcast to both queues. Entries of
that source take the new band, C and U at the end of that cycle, and a
request inserted in that cycle takes them from the broadcast. The products
take PROMOTE and the band edges from local copies, which hold the policy
registers' values of cycle W + s. The last source is broadcast in cycle
W + 34, well before the next interval end (INTERVAL is at least 64).

6 Clocks, resets and modes
==========================

The SDC clock names are the port names in both modes, which are ``func`` and
``shift``. The speed grade sets only the period of ``clk`` in ``func``
(section 12). The clocks are listed below.

=========  ==================================  ===========  ==========================
Clock      func                                shift        Setup / hold uncertainty
=========  ==================================  ===========  ==========================
clk        1.111 ns (900 MHz) at DDR5-7200,    10 ns        35 / 8 ps func, 250 / 8 ps shift
           1.176 ns (850 MHz) at DDR5-6800
reg_clk    10 ns, asynchronous                 10 ns        250 / 8 ps
=========  ==================================  ===========  ==========================

Both resets are asynchronous at the pins. Each passes a two-flop
synchroniser and then acts as a synchronous reset, because no ASAP7 scan flop
has an asynchronous reset. The core side of the register handshake (request
synchroniser, acknowledge, read-data hold and handshake state) is reset only
by ``reg_rst_n`` synchronised into ``clk``, so a core reset alone cannot cut
an acknowledge short.

The register port crosses into the core with a four-phase handshake. The
request and the acknowledge each pass an ``mcs_sync``; address, write data
and read data are held stable while qualified by them. ``shift`` holds
``scan_en`` at 1 by case analysis and ``func`` holds it at 0.

Clock gates (``mcs_clock_gate``, the kit's ICG with ``scan_en`` on its test
enable) enable the queue entry fields written only at insertion, the
open-row table, the command output stage (captured fields, output register
and FIFO words), and the filter banks' notice queues and held words. No
flop with a reset is gated. The cancel FIFO's output register and words
load through flop enables instead. Their enables come late in the cycle
from the pickers, and a gate samples its enable at its own clock pin, which
the tree reaches well ahead of the flops behind it.

Sixteen scan chains, fifteen on ``clk`` and one on ``reg_clk``, are stitched
by location after global placement and stitched again in clock-leaf order
once the tree is built (``flow/scan_restitch.tcl``), so that a scan hop stays
within its leaf or crosses to a neighbouring one and needs no hold buffer
for skew. The ``clk`` chains then differ in length by at most one flop.
``scan_in`` and ``scan_out`` are ports of the RTL, with ``scan_out`` tied
low until stitching.

7 Floorplan
===========

The outline is a rectangle 1.4 wide to 1 high. Utilization is the standard
cell area of the synthesised netlist over the core area less the macro area,
52% at the start.

The 18 macros take 11,704 um2 (sixteen of 16.72 x 42.0 um and two of 8.36 x
28.0 um). The plan's 7,400 um2 of cells gave a core of 190 x 136 um. The
frozen netlist at QUEUE_DEPTH 32 holds 10,380.2 um2 of cells in 74,080
cells (run 08), so the core must hold

    A = 11,704 + 10,380.2 / 0.52 = 31,666 um2

with the die 1.4 wide to 1 high and the core 2.16 um inside it on every
side. Solving for the die height h gives (1.4 h - 4.32)(h - 4.32) = A, so
h = 154.10 um. The core height is then rounded up to whole rows of 0.27 um
and the die width to whole sites of 0.054 um. The outline frozen at RTL
freeze is listed below.

=========  ==========  ==========  ==========
Box        Width um    Height um   Area um2
=========  ==========  ==========  ==========
die        215.892     154.170     33,284.1
core       211.572     149.850     31,704.1
=========  ==========  ==========  ==========

The core is 1.4003 wide to 1 high at the die, and the starting utilization
is 10,380.2 / (31,704.1 - 11,704) = 51.9%. The north band is then 23.5 um
high above the 126.4 um fields, and each lane is 49.6 um wide between the
halos of its fields.

The filter macros stand in three fields, west, middle and east, flush with
the south edge. Each field is a back-to-back pair of columns, R0 on the left
and MY on the right, three macros high with 0.192 um (four M4 tracks)
between stacked macros (126.384 um), so every pin edge faces logic and no
field needs an inner channel. The gap keeps each macro's lowest pin, 48 nm
above its bottom edge, clear of the M4 obstruction of the macro below,
which it broke the spacing rule against when they abutted (run 09); with
the gap the detailed route ended with no marker (run 10). Two logic
lanes of 49.6 um separate the fields: lane 0 for subchannel 0 between the west and middle
fields, lane 1 for subchannel 1 between the middle and east fields. Each lane
carries its queue, picker and command output north to south, with its
register file and command pins at the south edge. The band of 23.5 um
above the fields joins the lanes under the mesh pins and holds the ingress,
hint decode, cancel FIFO and accuracy unit. The middle field holds four
macros, and its two empty slots beside the pickers widen both lanes there.
Strips of about 6 um along the west and east edges hold the bank logic of
the outward-facing columns. The west strip also holds the register-port
logic, with the register and scan pins along the whole west edge.

Each region (lanes, band, strips) is reported separately and must be at or
below 70% at placement. The scan swap adds 8% to the synthesised area that
sets the 52% utilization, and the keep-outs take rows, so the lanes start
near 65%. The tree stage and the repairs add cells afterwards, and the
figure of the final layout is reported beside the placement figure.

Spare cells for later metal-only changes are added after global placement
(``flow/spares.tcl``) in 24 clusters: eight in each lane, in two columns of
four at 15%, 38%, 62% and 85% of its height, and eight spread evenly along
the band. Each cluster holds the cells below, 240 gates and 24 flops in all.

=========================  =======  ============================================
Cell                       Count    Connection
=========================  =======  ============================================
NAND2x1, NOR2x1, INVx2     1 each   inputs tied low, output open, dont_touch
AOI22x1, OAI21x1, BUFx2    1 each   inputs tied low, output open, dont_touch
XOR2x1, AND2x2, NAND3x1    1 each   inputs tied low, output open, dont_touch
AO21x1                     1        inputs tied low, output open, dont_touch
DFFHQNx1                   1        D tied low, clock on ``clk``, free
TIELOx1                    2        dont_touch, as are their nets
=========================  =======  ============================================

All spares are LVT. The flops stay free of dont_touch, because the tree
builder stops on a dont_touch flop, and they are outside the scan chains.

Release 1.1 added STATUS[7:4] to release 1.0.1's layout on 19 of these
gates in five clusters (16 to 20 along the band), connected by the
metal-only ECO script of tag ``v1.1``. The sources now synthesise the field,
so a new layout keeps every spare free.
Each bit of the read hold register then takes the 1.0.1 value OR the
count bit when a STATUS read completes, so the 1.0.1 logic of bits 7 to 4
stays as it was. The gates are listed below with their places in um.

==================  ========  ==================  =====================================
Gate                Cell      Place               Function
==================  ========  ==================  =====================================
spare_gate_20_206   XOR2x1    (126.36, 141.21)    held[0], FIFO count[0] XOR out_valid
spare_gate_20_201   NOR2x1    (123.28, 140.94)    carry into held[1]
spare_gate_20_205   BUFx2     (124.42, 141.21)    FIFO count[1] to clusters 18 and 20
spare_gate_18_186   XOR2x1    (72.68, 141.48)     held[1]
spare_gate_20_207   AND2x2    (125.82, 141.21)    carry into held[2]
spare_gate_19_196   XOR2x1    (98.93, 140.94)     held[2]
spare_gate_19_197   AND2x2    (99.58, 140.94)     held[3]
spare_gate_19_198   NAND3x1   (101.14, 140.94)    read address bits 1, 5, 6 low
spare_gate_18_188   NAND3x1   (74.03, 140.94)     read address bits 2, 4, 7 low
spare_gate_19_191   NOR2x1    (96.23, 141.21)     read address bits 0, 3 high
spare_gate_18_181   NOR2x1    (69.71, 141.48)     upper decode
spare_gate_19_190   NAND2x1   (95.80, 140.94)     read address 0x09, inverted
spare_gate_17_171   NOR2x1    (42.23, 141.21)     STATUS read completes
spare_gate_17_179   AO21x1    (48.06, 140.94)     read_hold[4] D
spare_gate_16_169   AO21x1    (21.17, 141.21)     read_hold[5] D
spare_gate_17_173   AOI22x1   (44.23, 140.94)     read_hold[6] D, inverted
spare_gate_17_172   INVx2     (43.96, 140.67)     read_hold[6] D
spare_gate_16_163   AOI22x1   (17.60, 141.21)     read_hold[7] D, inverted
spare_gate_16_162   INVx2     (17.17, 140.67)     read_hold[7] D
==================  ========  ==================  =====================================

The spares left in release 1.1's layout are counted in the table below. Every
flop and both tie cells of each cluster remain, and an unused input stays
tied low.

==========  ==============  ==========================================
Cell        Left of 24      Used in release 1.1 (clusters)
==========  ==============  ==========================================
NAND2x1     23              19
NOR2x1      20              17, 18, 19, 20
INVx2       22              16, 17
AOI22x1     22              16, 17
OAI21x1     24              --
BUFx2       23              20
XOR2x1      21              18, 19, 20
AND2x2      22              19, 20
NAND3x1     22              18, 19
AO21x1      22              16, 17
DFFHQNx1    24              --
==========  ==============  ==========================================

The ECO stage (``make eco``, ``flow/eco.tcl``) times the routed database on
the sign-off's parasitics of each corner and repairs first by swapping cells
between their LVT, RVT and SLVT flavours (``flow/eco_swap.tcl``): a hold miss
takes a slower flavour on its launching register or data path, a setup miss
a faster one, and a swap stays only if its endpoint gains and neither the
other check's worst slack nor the cell's own output slack falls below its
margin (2 ps for setup, 1.5 ps for hold). The flavours share a footprint and
pin geometry, so no cell moves and no wire changes; the GDS takes the new
cells. A clock sink whose slew at SS passes the 60 ps clock slew limit then
moves to the nearest sibling leaf buffer of its clock gate, if that stands at
most half as far. On run 29's layout the SS slew was at least 1.07 times
the TT slew, which the limit binds, at every clock pin. Only if a miss or a marker of the main route remains does the stage
resize and buffer, legalise with only new and resized cells moving. It then
routes again the nets that changed and those of the markers.

Signals and the block grid use M1 to M7, and M8 and M9 are left to the chip's
power. The grid has M1 and M2 rails, M5 straps every 10.8 um, M6 straps every
5.4 um, and M7 straps every 10.8 um that are the block's supply pins. Macros
are fed by M5 straps over their M4 pins. The chip's M8 feeds the M7 straps
only where it crosses them, in pairs every 10.8 um that lie over every
second M6 pair, so each feed lands on an M7 to M6 via stack (integration
notes, section 7). The static drop from those feed points stays within 2% of
the supply on each rail with every macro active at the power of its grade
(section 12).
This 2% is the block's own share, and the chip's drop down to the feed
points is budgeted by the chip. M6 runs at half the M7 pitch because at the
M7 pitch the register files, which lie between M7 straps of their net,
reached a drop of 1.95%, nearly half of it along M6.

The clock enters at the north centre. The tree reaches every flop and all 20
macro clock pins (one on each filter macro, ``wclk`` and ``rclk`` on each
register file) within 350 ps at SS in each mode, counted as the late arrival
with the 5% derate, with the macros on the register tree. Each macro clock
pin is taken off the clock net before the tree is built and is then driven by
a buffer of its own from the nearest ungated branch, because two 25 fF macro
pins on one leaf pushed that leaf past the limit (run 06). SLVT cells stay at
or below 28% of the cell count.

Each queue entry has its own clock gate, and placement puts the 32 gates of
a lane at the centroid of their entries' registers, which is nearly the same
spot for all of them, at the north corners of the middle field. The tree
builder adds a root buffer beside each gate and four branch buffers at the
same four points for every entry. Every clock gate and every BUFx12 of the
tree is therefore legalised with two free sites on each side
(``flow/padding.tcl``), and the tree is built without the double-spacing
rule on its root nets, which would otherwise leave the 64 entry roots side
by side through the lanes' densest spots.

8 Timing budgets
================

At SS with 5% OCV and 35 ps of uncertainty, a core path at 1.176 ns has about
1,000 ps of logic. The paths below bind.

==================================================  =======================
Path                                                Estimate at SS
==================================================  =======================
ingress register to same-line match, allocation     700 ps
and entry write
entry state to registered grant                     600 ps
grant to row-hit flags of every entry               500 ps
macro clock to filter result register               600 ps
mesh input pin to first flop                        580 ps available
command output flop to pin                          640 ps available
==================================================  =======================

The port budgets leave 646 ps of a 1,176 ps cycle inside the block for a
mesh input (1,176 - 530) and 706 ps for a command output (1,176 - 470),
less the uncertainty and derate, so every link port is registered at the
edge. Trial placement at SS, with scan flops, clock gates, OCV and
uncertainty, must be within 5% of the period (59 ps) before routing. The same
budgets at 1.111 ns are derived in section 12.1.

9 Size
======

``QUEUE_DEPTH`` moves the size most, because the age matrix and the pick
comparisons grow with its square. The estimate was set against trial
synthesis, and ``QUEUE_DEPTH`` is chosen within 32 to 56 to come nearest
52,000 cells. The whole block came to 101,545 cells at 40 and 73,587 at 32
(runs 01 and 03), so ``QUEUE_DEPTH`` is 32. The frozen RTL, with the boosted
flag of each entry, synthesises to 74,080 cells (run 08), and the planned
size is corrected to about 74,000 cells. Nothing is padded or cut to reach
the estimate.

The table below sets the estimate beside each unit mapped alone at
QUEUE_DEPTH 32 with the flow's timing-driven script (cells without the
top-level buffers, so the sum is below the flat count).

=============================================  ========  ========
Part                                           Estimate  Mapped
=============================================  ========  ========
Queues, two                                    22,000    31,706
Pickers, two                                   12,000    5,936
Filter control, sixteen banks with held words  7,000     14,766
Accuracy unit                                  5,000     13,840
Ingress, cancel, command outputs               3,000     3,609
Registers, crossing and hint decode            2,500     1,223
Total                                          54,000    71,080
=============================================  ========  ========

The queues, filter and accuracy unit exceed their estimates. Each queue
entry compares its line, its row and its source with the request, the grant
and the band broadcast in every cycle and compares its age with the selected
drop age; each filter bank holds a 64-bit word, a four-place notice queue
and two 64:1 bit selects; and the accuracy unit keeps 1,632 counter bits with
their incrementers and read selects. The pickers came in under their
estimate because the pick finds the highest key present first and then the
oldest entry of that key.

10 Unit connections
===================

The units meet on the signals below, all on ``clk`` and active high. Cycle
numbers are those of section 3 for requests, and count from the hint's
acceptance for hints. Per-subchannel signals exist once per queue.

========================================  ===============  ===============  =====================================
Signal                                    From             To               Meaning
========================================  ===============  ===============  =====================================
core_reset                                top (mcs_sync)   every core unit  synchronous core reset
lookup_valid, _source[4:0], _line[29:0]   mcs_ingress      mcs_filter       demand read lookup, cycle 1
sent_valid, sent_source[4:0]              mcs_ingress      mcs_accuracy     prefetch accepted, cycle 1
band_source[4:0]                          mcs_ingress      mcs_accuracy     source of the request in cycle 1
band_value[1:0], band_promoted            mcs_accuracy     mcs_ingress      that source's band, with this cycle's
                                                                            broadcast forwarded
notice_valid, _source[4:0], _line[29:0]   mcs_hint         mcs_filter       eviction notice, cycle 1
used_valid, used_source[4:0]              mcs_hint         mcs_accuracy     used hint, cycle 1
merge_valid, merge_source[4:0]            mcs_queue        mcs_accuracy     merge into a prefetch of that source,
                                                                            cycle 1
pollute_valid, pollute_source[4:0]        mcs_filter       mcs_accuracy     lookup found its bit set, cycle 3
notice_lost                               mcs_filter       mcs_regs         pulse per lost notice
clear_busy                                mcs_filter       mcs_regs         clear after reset in progress
bcast_valid, _source[4:0], _band[1:0],    mcs_accuracy     mcs_queue,       band update of one source
bcast_promoted                                             mcs_ingress
tick                                      mcs_accuracy     mcs_queue        one cycle in 32, ages step at its end
promote[6:0], edge0/1/2[6:0],             mcs_regs         mcs_accuracy     policy registers
interval[19:0]
interval[19:0]                            mcs_regs         mcs_filter       sweep period
drop_age0/1/2/3[11:0]                     mcs_regs         mcs_queue        drop ages in ticks
counter_addr[7:0]                         mcs_regs         mcs_accuracy     BAND, SENT, USED or POLLUTE address
counter_data[31:0]                        mcs_accuracy     mcs_regs         its value, one cycle later
drop_event, merge_event                   mcs_cancel       mcs_regs         pulses for DROPPED and MERGED
occupancy[5:0]                            mcs_queue        mcs_regs         queued entries
access_valid, _write, _addr[7:0],         mcs_reg_cdc      mcs_regs         one access, one-cycle pulse
_wdata[31:0]
access_done, access_rdata[31:0]           mcs_regs         mcs_reg_cdc      its completion, one-cycle pulse
========================================  ===============  ===============  =====================================

The request path between ingress, queues, pickers, command outputs and the
cancel unit is internal to the lanes and is given in their RTL.

11 Protocol models
==================

The ordering rules of sections 3 and 7 of the port document were
model-checked before the queue and picker RTL, and again after each change,
in two Murphi models run by ``make model`` (rumur, outside CI). The message
model holds the mesh side's requests, commands and cancels over two lines of
one subchannel, and the pipeline model holds one subchannel's pipeline cycle
by cycle with all its tables. The results at the committed sizes are listed
below.

==========  =========  ===========  =======  ======================================
Model       States     Rules fired  Time     Checks
==========  =========  ===========  =======  ======================================
messages    1,429,440  4,434,268    88 s     tags in one place, joined request live
                                             and unique, same-line order, deadlock
pipeline    567,631    4,788,647    201 s    no queue or cancel FIFO overflow, merge
                                             always finds a place, victim never
                                             granted, same-line order, deadlock
==========  =========  ===========  =======  ======================================

The models found three faults of the first specification: a merged command
could leave before its merge cancel, the joined tag was ambiguous without
its source, and the victim rule of the port document let a victim name a
freed slot. Each is now fixed in the specification and covered by a
testbench case (rows S5 to S7 of the design review). They also showed that a
merged word must compare the two merge counts in every cycle, not only when
it reaches the head of its stage, or a word held behind a stalled link can
see the transferred count pass its own and wait for merges that never come.

Decisions that the models forced are in the port document: dependents are
released at the end of the predecessor's grant cycle, so one line alone is
granted at most every other cycle, and a merged command can also wait for
unrelated merge cancels written before its grant.

The pipeline model has three entries instead of 32, four cancel places
instead of eight, and two credits and output places instead of four, with the
ready threshold and the drop allowance kept. It grants any eligible entry, so
ranking, bands and ages are not held, and it lets the drop turns fall to
either subchannel. Reset, hints, the filter and the payload store are not
modelled. With the eight-place FIFO the pipeline model was also run once
outside ``make model``, clean in 5,005,997 states with both links ready.

12 Speed grades
===============

Release 2.0 is one layout of these sources, signed off at two speed grades
of the channel: DDR5-7200 at 1:4, with ``clk`` at 1.111 ns (900 MHz), and
DDR5-6800, with ``clk`` at 1.176 ns (850 MHz). The function, ``QUEUE_DEPTH``,
the 18 macros, the outline, the floorplan and the pins are the same at both
grades. Every other timing target keeps its value: the corners, the derates
and uncertainties, the port budgets, the ``shift`` and ``reg_clk`` periods
and the insertion delay limit.

Both grades are judged on the same GDS, netlist and SPEF.
``signoff/duffel_mcs_7200.toml`` includes the locked DDR5-7200 limits,
``signoff/duffel_mcs.toml`` includes the DDR5-6800 limits, and both include
``signoff/duffel_mcs.common.toml``. Each mode has one constraint file, which
takes the period in ps from ``CLK_PERIOD_PS`` and stops on any value but
1111 or 1176. The ``clk`` period in ``func`` and the one-period bounds of the
resets and the register crossing in both modes are all that follows the
grade, so the constraints of the two grades cannot drift apart. The design
description of the DDR5-7200 grade (``designs/duffel_mcs_7200.json``) is
written from ``design.json`` by ``scripts/grade_design.py`` and differs only
in the ``clk`` period.

The flow builds and repairs at 1.111 ns from synthesis on. A layout that
passes at 1.111 ns also passes every period-dependent check at 1.176 ns,
because each setup path and each one-period bound gains 65 ps, hold does not
depend on the period, and the macro power and the bandwidth goal are lower.
Release 2.0 is signed off when one release run from a clean checkout ends
with ``SIGNOFF PASS`` for both configurations and ``signoff run --release``
passes for both.

The figures that change with the grade are listed below. The macro power is
the DDR5-6800 figure scaled by 900 / 850 and rounded up to 0.1 mW.

================================================  ===========  ===========
Figure                                            DDR5-6800    DDR5-7200
================================================  ===========  ===========
``clk`` period in ``func``                        1.176 ns     1.111 ns
Sustained bandwidth, one 64-byte request a cycle  54.4 GB/s    57.6 GB/s
Active ``fakeram_256x64``                         3 mW         3.2 mW
Active ``fakeregfile_64x64``                      2 mW         2.2 mW
Static IR drop per rail, from the M8 feeds        2%           2%
================================================  ===========  ===========

12.1 Timing budgets at 1.111 ns
-------------------------------

The budgets of section 8 are derived again below at the shorter period, in
ps at SS with 5% OCV and 35 ps of setup uncertainty. The logic of a core
path keeps the allowance of about 176 ps that section 8 leaves for the
uncertainty, the derate and the flops.

=================================  ==============  =========  =========
Budget                             Derivation      DDR5-6800  DDR5-7200
=================================  ==============  =========  =========
logic in a core path               period - 176    1,000      935
mesh input, inside the block       period - 530    646        581
command output, inside the block   period - 470    706        641
trial placement, worst setup       5% of period    -59        -55.5
=================================  ==============  =========  =========

After the uncertainty a mesh input keeps 546 ps inside the block and a
command output 606 ps, less the derate, so every link port stays registered
at the edge. The path estimates of section 8 fit within 935 ps.

Detailed routing starts only when the globally routed layout, with the tree
built and clocks propagated, is within 20 ps of the period at SS. At
1.176 ns release 1.0.1 went from +1.9 ps at placement to -21.3 ps routed,
and its ECO stage won 25 ps back with 15 threshold-voltage swaps (runs 13
and 14), so a larger loss at global route would leave the ECO stage short.

12.2 Binding groups
-------------------

Run 19 timed release 1.1's layout at 1.111 ns and placed these sources at
that period. The layout missed by 61.5 ps over 813 endpoints, and the
placement met with +2.2 ps at 13.0% SLVT. Most of the loss is clock skew.
The binding groups launch 24 to 52 ps later than they capture, and the
enables of the cancel FIFO's clock gates, which sat near the root of the
tree, were captured about 115 ps before their launch.

The groups that bind at 1.111 ns are listed below with the rule of the
specification that holds each to its cycle and the fix that each takes.

===============  ==========================  ============================  ================================
Group            Path                        Cycle rule                    Fix
===============  ==========================  ============================  ================================
row-hit update   ``grant_held`` to every     grant updates row-hit state   threshold voltage, sizing,
                 ``entry_row_hit``           in the next cycle             placement of the broadcast
insertion        ``lookup_line`` to          picked within 3 cycles of     threshold voltage, sizing
                 ``entry_row_hit``           acceptance, all in use
pick             ``victim`` and entry state  entry state to a registered   threshold voltage, sizing
                 to ``grant_held``           grant in one cycle
drop age         DROP_AGE to every entry's   a write acts from the next    sizing, a buffer tree balanced
                 age compare                 cycle                         by load
band evaluation  ``eval_active`` to every    BAND[s] from W + s + 4        counter restart by a compare of
                 SENT, USED and POLLUTE                                    the event's source with the
                 counter                                                   evaluated source, tree balance
cancel FIFO      picker to the FIFO's word   --                            flop enables in place of the
                 loads                                                     clock gates
filter write     ``u_hint`` to the filter    notice read-modify-write      threshold voltage, hold delay
                 banks' D pins               cycle                         only on the held word's branch
===============  ==========================  ============================  ================================

No cycle changes at any port or register. The band evaluation cannot take a
stage, because section 5 and the port interface state BAND[s] from
W + s + 4, and the insertion path cannot, because acceptance to pick already
takes the three cycles that the specification allows. A stage on the command
path would make the loop from grant to returned credit five cycles against
four credits (section 3.3), so a busy subchannel would fill and stop the
mesh link. A stage on the counter update would move counts across an
interval end and change the bands read after it. RTL changes are therefore
limited to those that keep every cycle (copied flops, restructured logic,
flop enables in place of clock gates), each named by the report that needed
it. ``scripts/rtl_equiv.sh`` (``make rtl-equiv``) proves the changed units
equal, register for register, to the sources before the change. The restart
compare of the accuracy unit and the flop enables of the cancel FIFO are in
the sources already. A group that three well-founded attempts cannot close
stays in ``signoff/pending`` with its best figure.

12.3 Clock tree
---------------

The tree is the main lever of the grade. At SS in each mode it reaches every
flop and the 20 clock pins of the 18 macros within 350 ps, and it aims at
about 280 ps, because the 5% OCV costs about a tenth of the insertion delay
that a launch and its capture do not share. Within each group of section
12.2 the launching flops may arrive at most 20 ps after the capturing ones at
SS. Each clock gate drives a short branch beside its flops, so that its clock
pin arrives within about 40 ps of theirs. ``make clock-report`` reports the
insertion delay, the launch-after-capture skew of each group and the worst
clock-gate enable slack at every stage from the tree on.

12.4 Threshold voltage, hold and power
--------------------------------------

SLVT cells may take up to 28% of the final cells. The repairs before the ECO
stage spend at most 22%, which leaves room for the hold buffers that faster
cells bring at FF. Hold is repaired at FF on the short branch of each failing
path, before it meets a long one. A delay cell on a pin that ends a group of
section 12.2 would slow that group's long path as well, so none is placed
there, macro D pins included. Setup is timed again at SS after every hold
repair.

Power rises about 6% with the clock, and the SLVT share adds leakage. The
static drop of 1.40% on VDD in release 1.1 (``runs/release-1.1.rst``) is
therefore expected to stay under 1.6% on the same grid, which is changed
only if a rail goes over 2%. Run 23, the layout of release 2.0, gives the
figures against these targets (``runs/23-layout-2.0.rst``): 14.8% SLVT
before and after the ECO stage, no delay cell on a macro pin, and a drop of
1.27% at DDR5-7200 on the unchanged grid. The clock tree reaches 327.2 ps
at most, but misses the group skew and the clock-gate lead of section 12.3
(27.5 to 51.2 ps and up to 110.8 ps), while every group meets setup.
Three trees were tried (runs 23 and 25). The third split the clock gates
into groups of at most 16 flops and made each gate a leaf of the tree; at
the tree stage it brought the gate lead to 55.1 ps (114 of 568 gates over
40 ps) and the cancel FIFO group to 21.7 ps, and left the other groups
where they were. The groups are read with the 5% derates on the whole
insertion delay, which alone give about 28 ps to two flops that arrive
together at 280 ps, and the pick and the row-hit update form a loop whose
two readings add up to about 55 ps; without the derates the same pins are
within 21.3 ps at the tree stage and within 23.6 ps on the final layout
(the pick). Both targets stand in
``signoff/pending`` with these figures.

13 Power
========

Release 2.1 recovers power on release 2.0's function, grades, outline,
floorplan, pins and macros. Its limits on the sustained workload are
100.0 mW at DDR5-7200 and 95.0 mW at DDR5-6800, with an aim of 86 and
81 mW. Release 2.0 took 126.5 and 119.3 mW (``runs/26-power-breakdown-2.0.rst``),
and the shares at DDR5-7200 are listed below.

=============================================  ======
Share at DDR5-7200 (release 2.0, sign-off)     mW
=============================================  ======
Specification's macro power                    55.6
Macro clock pins, 20 x 2.42 mW                 48.5
Macro leakage                                  2.3
Tree buffers                                   8.7
Flops' clock pins                              5.5
Other standard cells and clock gates           6.0
=============================================  ======

The kit's Liberty charges 1.345 pJ on every edge at a macro clock pin
whatever the chip enable, and on the workload a filter bank is enabled in
7.5% of its cycles and a payload store port in about 26%.

13.1 Macro clock gates
----------------------

Each filter bank clocks its ``fakeram_256x64`` through an ``mcs_clock_gate``
of its own, and ``mcs_rf_64x64`` clocks the write and read ports of its
``fakeregfile_64x64`` through one gate each. A bank's gate is enabled by
the same terms as its chip enable (clear, lookup, write-back, sweep and
notice read), with the lookup select ORed in directly rather than through
the free-cycle logic. The payload gates are enabled by the ports' own
enables, the insertion and the grant held. A stopped macro holds its read
data as it does with its chip enable low, so the read mux sees the same
values.

A gate samples its enable at its own clock pin, ahead of the macro pin.
The chip enables of release 2.0 arrived at 896 to 1,100 ps at SS, at least
185 ps before the macro needed them, so no enable is formed a cycle early.
Before the tree is built, the gate's clock pin is taken off the clock net in
place of the macro's (``flow/cts_prepare.tcl``). After it, the gate stands
at the macro clock pin where release 2.0's macro buffer stood, is sized to
ICGx5 in SLVT and is fed from the nearest ungated net that feeds leaf
buffers (``flow/cts.tcl``), so the gate is the last stage before the macro.
ICGx5 drives the 25 fF pin about 12 ps slower than a BUFx12, which keeps
the macro pins under the 350 ps limit. Each gate takes ``scan_en`` on its
test enable, so ``shift`` clocks every macro.

13.2 Other levers
-----------------

The macro gates are expected to save about 43 mW at DDR5-7200, which meets
the aim before any other lever. Gates on the counters and evaluation
registers would save a part of the flops' 5.5 mW, and smaller tree buffers
a part of their 8.7 mW, both at a cost in the binding groups' skew or the
insertion delay. They are not taken. No new gate stands on a flop, so the
groups of section 12.2 keep their reconvergence credit.

Run 27, the layout of release 2.1, gives 83.41 mW at DDR5-7200 and
78.66 mW at DDR5-6800 on the workload (``runs/27-layout-2.1.rst``). The
macro clock pins take 5.6 mW of it, and the worst macro gate enable has
+245.1 ps at SS.
