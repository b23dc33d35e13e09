..
   ===========================================================================
   verification.rst
   Testbench, reference model and test cases
   ===========================================================================

##############################
Duffel-MCS verification plan
##############################

1 Structure
===========

The design is verified at the top level by one self-checking testbench,
``tb/duffel_mcs_tb.sv``, written from the specification. It drives the ports
of ``duffel_mcs`` and checks every command word, every cancel word and the
register values against cases that a cycle-accurate reference model of the
specification, ``model/mcs_model.py``, writes into ``tests/cases/``. The
testbench also keeps its own scoreboard, which holds the once-only ending of
every tag, a command for every tag that a merge joined, same-line order and
the latencies of the pipeline.

The testbench drives ``reg_clk`` itself. It performs the CFG writes and the
reads after END at the nominal 100 MHz, and places every timed access in its
core cycle by the phase of ``reg_clk`` (section 3).

2 Case files
============

Each model-checked run reads two text files, ``tests/cases/NAME.in`` and
``tests/cases/NAME.out``. A line holds one item, fields are separated by
spaces, numbers are hexadecimal without a prefix unless stated, and a line
that starts with ``#`` is a comment. The files are generated and are never
edited by hand.

Cycle numbers are decimal and count ``clk`` cycles from C0, the cycle in
which the core leaves reset, so that ``mesh_req_ready`` is first high in
cycle 1.

The stimulus file holds the items below.

===============================  ===========================================
Item                             Meaning
===============================  ===========================================
CFG addr data                    register write performed after reset and
                                 before the first traffic cycle, in order
REQ cycle data                   request word (96 bits) offered from that
                                 cycle; held until accepted, and the next
                                 request is offered no earlier than the
                                 cycle after the acceptance
HINT cycle data                  hint word (64 bits), valid in that cycle
                                 only
RDY cycle link level             from that cycle on, the ready input of link
                                 cmd0, cmd1 or cxl is held at level 0 or 1;
                                 every ready starts at 1
WR cycle addr data               register write that the core performs in
                                 that cycle, so that the register holds data
                                 from the next cycle
RD cycle addr                    register read that the core performs in
                                 that cycle
PORT_RESET cycle                 the WR or RD item of the same cycle, which
                                 follows it, is preceded by a register-port
                                 reset of at least three ``reg_clk`` cycles
                                 while block and host are idle, and starts in
                                 the first ``reg_clk`` cycle after it
READ addr first last             register read that the core performs in a
                                 cycle from first to last (decimal)
END cycle                        last traffic cycle; the testbench then waits
                                 until every expected transfer has taken
                                 place
READ addr                        register read after END, in order
===============================  ===========================================

WR, RD and PORT_RESET items stand among the REQ, HINT and RDY items in cycle
order. Addresses have two hexadecimal digits, and data and values eight.

The expected file holds the items below.

===============================  ===========================================
Item                             Meaning
===============================  ===========================================
CMD0 cycle data                  transfer on command link 0 in that cycle
CMD1 cycle data                  transfer on command link 1 in that cycle
CXL cycle data                   transfer on the cancel link in that cycle
RD cycle addr value mask         value returned by the RD item of that
                                 cycle, compared where the mask bit is 1;
                                 in the order of the RD items
READ addr value mask             value of a register read, compared where
                                 the mask bit is 1
===============================  ===========================================

A read returns BAND, SENT, USED and POLLUTE as they stand in the cycle after
the access, and every other register as it stands two cycles after it, as
section 5 of the port interface specification states. The model applies a
write at the end of its cycle, but a write to NOTICE_LOST, DROPPED or MERGED
clears the counter ahead of the events of its own cycle, which then count.

The generator places traffic late enough that every CFG write has been
performed before the first REQ or HINT cycle, and chooses END so that the
register reads after it are not changed by an interval end. The testbench
fails a run whose CFG writes finish after its first traffic cycle.

Timed accesses (WR and RD) are at least 150 cycles apart, and the first is
at cycle 0 or later. An access that follows a PORT_RESET comes at least 400
cycles after the access before it, to leave time for that handshake to end
and for the reset. An access at cycle 0 is performed in C0, and the traffic
then starts in cycle 1. A case with an access before its first traffic cycle
has no CFG items, and in any other case the first access follows the CFG
writes. The generator keeps these rules, and the testbench checks all of
them but the spacing before a PORT_RESET. The testbench also fails a case
that holds no REQ, HINT or timed access.

Each case with timed accesses asserts in the generator what it shows, for
example that the prefetches of reg_drop become victims from the cycle after
the lowering write and not before. These checks were seen to fail on altered
copies of the model in the build folder: with a write applied one cycle late,
reg_policy, reg_drop and reg_interval fail, with a WC clear placed after the
events of its cycle reg_counters fails, and with every register read as of
the cycle after the access, or two cycles after it, reg_reads fails. With a
victim checked for expiry again in its drop cycle, reg_drop fails, because
the victim registered at the end of the raising write's cycle 1251 is then
dropped in cycle 1378 instead of 1252. The earlier reg_drop, without that
third write, passed on the altered model with the same transfers.

3 Register host
===============

3.1 Placement
-------------

The core performs an access in the ``clk`` cycle that begins at the second
``clk`` rise after edge S of the handshake, as section 5.1 of the port
interface specification states. For a WR or RD item of cycle A the testbench
places S 0.4 of a ``clk`` period after the ``clk`` rise that begins cycle
A - 2, well clear of both neighbouring ``clk`` rises. It raises ``reg_req``
after the ``reg_clk`` rise S - 2, so that the rise S - 1 samples it and S is
the next rise. To bring a ``reg_clk`` rise onto S, one low phase of
``reg_clk`` is stretched by less than a period before the access. Every
other phase keeps its nominal 5 ns, and nothing is stretched between S and
the acknowledge.

A PORT_RESET item asserts ``reg_rst_n`` after the rise S - 7 and releases it
after the rise S - 3, four ``reg_clk`` cycles later, while the block and the
host are idle. The port is then out of reset in the cycle that S ends, and
``reg_req`` rises in the first ``reg_clk`` cycle after the release.

An item of cycle 0 is performed in C0. Its access starts while the core is
still in reset, with S placed so that it would reach the core at least three
cycles before C0, and ``reg_rst_n`` is released as for a PORT_RESET.
``rst_n`` is then released at the ``clk`` falling edge that puts the end of
cycle C0 + 2 between 0.25 and 0.75 of a ``clk`` period before a ``reg_clk``
rise, so that an access performed in C0 + 1 would acknowledge one
``reg_clk`` cycle late.

Cases joined by ``+`` run one after the other in one simulation. Before each
case both resets are asserted for four ``reg_clk`` cycles, the ready inputs
return to 1, and requests still held behind a link that was not ready are
removed by the core reset.

3.2 Checks
----------

Each timed access is checked as listed below, and any failure fails the run
with a message that names the item.

===============  ============================================================
Check            Fails when
===============  ============================================================
start            ``reg_req`` did not rise after the planned edge, S did not
                 come at its planned time within 1 ps, ``reg_ack`` was high
                 or the port was in reset in the cycle that S ends, or the
                 host was still busy when S had to be planned
acknowledge      ``reg_ack`` rose at another edge than the third ``reg_clk``
                 rise after the end of cycle A + 2, and the message gives
                 the core cycles that the edge seen belongs to
value            an RD returns another value under the mask than its RD item
                 in the expected file, or that item names another cycle or
                 address
rules            a timed access lies before cycle 0 or less than 150 cycles
                 after the one before, a case with CFG items has a timed
                 access before its first traffic cycle, a PORT_RESET is not
                 followed by an access of its cycle, or the two files hold
                 different numbers of RD items
===============  ============================================================

The acknowledge resolves cycle A only to a window. The first ``reg_clk``
rise after S comes a full ``reg_clk`` period after it, about 4.6 ``clk``
periods after the end of cycle A + 2, so an access performed in any cycle
from A - 4 to A + 3 gives the same acknowledge edge. The acknowledge check
therefore fails only for an access performed four or more cycles late. The
exact cycle is shown by the cases, whose traffic or read values change when
an access moves by one cycle. In C0 the check also catches an access
performed one cycle late, because ``rst_n`` is placed for it.

3.3 Checks seen to fail
-----------------------

Each new check was run once on a bad input in the build folder. The bad
inputs and the results are listed below.

================  ===========================================  ===============================================
Check             Bad input                                    Result
================  ===========================================  ===============================================
value             reg_reads with RD 850 85 expected as 4       MISMATCH on RD 850 85, 00000003 seen
value             reg_reads with RD 1029 45 moved to 1030 in   MISMATCH on RD 1030 45, 00000002 seen
                  both files
value             reg_reads with RD 1029 45 moved to 1030 in   error, the expected file has RD 1029 45 there
                  the stimulus only
traffic           reg_policy with WR 1556 02 moved to 1555,    MISMATCH on READ 34 and on READ 35 after END
                  and in another copy to 1557
start and rules   reg_reads with RD 1600 65 moved to 1450,     errors on the spacing and on edge S, which the
                  21 cycles after the PORT_RESET access        host could not reach
rules             reg_reads with PORT_RESET 1429 moved to      error, PORT_RESET 1428 followed by an access
                  1428                                         in cycle 1429
rules             empty stimulus and expected files            error, the case holds no request, hint or
                                                               timed access
acknowledge       a copy of the testbench that expects the     errors on all five accesses, edge S + 3 seen
                  acknowledge of cycle A + 4 (reg_reads)       and S + 4 expected
acknowledge, C0   a copy of the testbench that expects the     errors on WR 0 07 and RD 0 09, edge S + 4 seen
                  acknowledge of cycle C0 + 1 (reg_c0_write    and S + 5 expected
                  and reg_c0_read)
traffic, C0       reg_c0_write with WR 0 03 moved to cycle     the generator's check fails, and the expected
                  1, and in another copy to cycle 2            file differs at RD 600 98 and READ 98, which
                                                               read 00000000 instead of 00000001
================  ===========================================  ===============================================

The same copies that expect cycle A + 1 to A + 3 pass on reg_reads, as the
window of section 3.2 says.

4 Runs
======

The cases are listed below. Those checked by the testbench alone are runs
of their own, with their own stimulus.

==============  ==========  ==================================================
Case            Checked by  Purpose
==============  ==========  ==================================================
workload        model       one request per cycle and a notice every other
                            cycle with every link ready; prints the figures
meet            model       grants, merges, drops and dependencies meeting on
                            one entry, and same-line requests in each of the
                            cycles 0 to 4 after a prefetch's acceptance
cancel_stall    model       cancel link held low while drops and merges pile
                            up, with STATUS read at 0, 3, 6 and 8 cancel
                            words held and again at 0 after the release
one_sub         model       200 requests to one subchannel at one per cycle,
                            with and without bursts of its ready low
filter          model       lookups between a notice's read and write on one
                            bank, notices concentrated on one bank, and the
                            clear after reset
rowhit_band     model       insertion in a row-hit broadcast cycle and in a
                            band-change cycle, and the ranking order
accuracy        model       counters, interval ends, bands, promotion and
                            drop ages
random          model       mixed traffic from a fixed seed
review          model       demands in every slot of queue 1 and slots 0 to
                            29 of queue 0 that leave by the U of their
                            source's band update, a prefetch that expires
                            inside a same-line chain, merges into a drop
                            victim at its drop turn and while it waits for
                            cancel places, merge cancels held back from
                            their joined commands, ready inputs that change
                            every cycle, demands that boost an older
                            prefetch across an interval end, and merges
                            counted as used
reg_policy      model       PROMOTE and BAND_EDGE written in cycle W + s of an
                            evaluation, so that the sources before s, s
                            itself and those after it show which values each
                            used, and a write in W + s + 1 that leaves
                            source s unchanged
reg_drop        model       DROP_AGE lowered while prefetches of its band
                            wait behind links held low, which are dropped
                            from the cycle after the write, raised while
                            expired ones wait for cancel places, and raised
                            in a cycle whose victim has its drop turn next,
                            which is dropped while the others wait for the
                            new age
reg_interval    model       INTERVAL written below the timer, which ends the
                            interval at once, and above it
reg_counters    model       NOTICE_LOST, DROPPED and MERGED written in a
                            cycle in which an event counts and at saturation
reg_reads       model       STATUS, BAND, SENT, USED and POLLUTE read during
                            traffic, one in the cycle of its source's
                            evaluation and one after a PORT_RESET
reg_c0_write    model       INTERVAL written in C0, whose sweep phase keeps
                            one filter word past its sweep under two
                            lookups, so that POLLUTE changes when the write
                            moves to cycle 1 or 2, and a later read
reg_c0_read     model       a read performed in C0 and a later read
regs            testbench   every register's reset value, write and read
reset_core      testbench   core reset alone in mid-traffic and during a
                            register access, with no link valid from the
                            cycle in which it takes hold, and a request and
                            an access in the first cycle after it ends
reset_reg       testbench   register-port reset alone during an access, with
                            an access in the first cycle after it ends
==============  ==========  ==================================================

The testbench selects its run with ``+test=``, followed by one case or by
cases joined with ``+``. The bench has the twelve runs below, which together
took 15.7 s of simulation in run 21.

============================================  ==================================
Run                                           Cases, in order
============================================  ==================================
``+test=workload``                            workload
``+test=meet+reg_drop``                       meet, reg_drop
``+test=cancel_stall+reg_reads``              cancel_stall, reg_reads
``+test=one_sub+reg_c0_write+reg_c0_read``    one_sub, reg_c0_write, reg_c0_read
``+test=filter+rowhit_band``                  filter, rowhit_band
``+test=accuracy+reg_policy+reg_interval``    accuracy, reg_policy, reg_interval
``+test=random``                              random
``+test=review``                              review
``+test=reg_counters``                        reg_counters
``+test=regs``                                regs
``+test=reset_core``                          reset_core
``+test=reset_reg``                           reset_reg
============================================  ==================================

The workload run prints ``FIGURE accept_gbps``, ``FIGURE stall_cycles``,
``FIGURE notice_lost`` and ``FIGURE idle_latency_cycles``. The accepted
bandwidth is 64 bytes per accepted request over the run's time at the period
given by ``+period_ns``. The runs without timed accesses keep ``reg_clk`` at
its nominal period throughout.

Of the register cases, ``reg_drop`` covers rows S4 and V2 of the design
review, ``reg_counters`` row V1, and ``reg_c0_write`` and ``reg_c0_read``
row R7. ``reg_policy``, ``reg_interval`` and ``reg_reads`` cover the
write-cycle rules of the port interface specification, section 5, and no
review row.

The present ``reg_c0_write`` failed on the RTL of releases 1.0 to 1.1 in
``+test=one_sub+reg_c0_write+reg_c0_read``, where its item RD 600 98
expected 00000001 and saw 00000000. Copies of the case with the two bank 0
lookups moved showed the block keeping word 199 of bank 0 only under
lookups in cycles 398 and 399, so that it handed the word out at the end of
cycle 397 and not 399. A copy with INTERVAL 0x300 (P = 3) showed the same
shift of one period. The sweep counter's word was incremented at the edge
that handed it out, and the banks addressed the incremented word, so every
word was handed out one period early. The word now starts at 255 after
reset, and every run passes (run 21).

5 Limits of the register cases
==============================

The register cases leave the points below unexercised or resolved only
indirectly.

* The acknowledge places an access only within cycles A - 4 to A + 3
  (section 3.2). The exact cycle of a WR or RD rests on the case's traffic
  and read values, which ``reg_policy``, ``reg_drop``, ``reg_interval``,
  ``reg_counters``, ``reg_reads`` and ``reg_c0_write`` are built to change
  when an access moves by one cycle.
* Only the sweep counter and the interval timer use a register in cycles 1
  and 2, before any request is queued. ``reg_c0_write`` therefore shows its
  write through the sweep phase at a period of 2, through a word that bank
  lookups keep from being written before the next word replaces it. The
  model counts a lookup as free only when it, or a notice of its bit, falls
  near a hand-out of its word, so the case rests on the hand-out cycle of
  the port interface specification, section 8, exactly.
* The generator keeps an access that follows a PORT_RESET at least 400
  cycles after the access before it. The testbench does not check that
  spacing.
* ``reg_counters`` reaches saturation with 65,603 drops, 65,604 merges and
  66,900 lost notices, one request per cycle, and its two case files take
  14 MB.

6 Speed grades
==============

Release 2.0 is signed off at DDR5-7200 (``clk`` at 1.111 ns) and at
DDR5-6800 (1.176 ns) on one layout, with the testbench of release 1.1's
function locked. Each sign-off configuration runs it at its own period
(``designs/duffel_mcs_7200.json`` for the faster grade).

6.1 Testbench at both grades
----------------------------

The testbench toggles ``clk`` every half period. At the default precision
of 1 ps half of 1.111 ns rounds, and the sign-off's measure of the runs gave
``clk 1.112000``, while the register host places each access by 1.111 ns
arithmetic, planned up to several hundred cycles ahead. After some hundreds
of cycles an access then lands one core cycle early, and two runs failed
(``reg_reads`` read SENT as 0x430 at RD 600 where 0x530 is expected,
``reg_policy`` read 0x6 at RD 1190 where 0x2 is expected, and
``reg_interval`` saw its cancel words one cycle early from cycle 489). The
DDR5-7200 design description therefore runs the testbench at 1 fs
(``timescale`` 1ns/1fs, written by ``scripts/grade_design.py``), where the
measured clock is 1.111000 ns. The twelve runs were made on commit
``8e27fa8`` as listed below.

==========  =========  ===========  ============  ====================================
Period      Precision  Runs passed  accept_gbps   Use
==========  =========  ===========  ============  ====================================
1.176 ns    1 ps       12 of 12     54.422        ``signoff/duffel_mcs.toml``
1.111 ns    1 fs       12 of 12     57.606        ``signoff/duffel_mcs_7200.toml``
1.111 ns    1 ps       10 of 12     57.606        first configuration, replaced
1.110 ns    1 ps       12 of 12     57.658        diagnosis only
1.112 ns    1 ps       12 of 12     57.554        diagnosis only
==========  =========  ===========  ============  ====================================

6.2 Timing changes of the RTL
-----------------------------

Two changes keep every cycle and are proved by ``scripts/rtl_equiv.sh``
(``make rtl-equiv``) against commit ``3090aa6``, register for register:
the accuracy unit's counter restart (2,570 equivalences) and the cancel
FIFO's flop enables in place of clock gates (783 equivalences, with the
base's gates rewritten as the enables they are in ``func``).

The restart is now its own condition, so coverage counts its arms. The
locked testbench never gives a USED, merge or POLLUTE event of the source
that is evaluated in its evaluation cycle, and branch coverage fell from
256 of 258 to 264 of 271 (97.4%). The arms left out are the restart of
``used_value`` (with and without a merge), ``merge_value`` and
``pollute_value`` (``rtl/mcs_accuracy.sv``, lines 205 to 208), besides the
two of release 1.1. Only the proof covers those arms.

The proof of these two changes is the one of release 2.0's tag. On
``main``, ``make rtl-equiv`` proves release 2.1's changes (section 6.4).

6.3 Own checks seen to fail
---------------------------

Each check added for release 2.0 was run once on a bad input in the build
folder, as listed below.

========================  ==========================================  ==============================================
Check                     Bad input                                   Result
========================  ==========================================  ==============================================
``make designs-check``    ``designs/duffel_mcs_7200.json`` with the   fails, the file differs from design.json at
                          ``clk`` period edited to 1.1                1.111 ns
``make rtl-equiv``        copies of the units where the merge         both units not proved equal
                          restart ignores ``eval_active`` and a
                          FIFO word loads a drop on every cycle
``scripts/shift_timing``  a copy that leaves the scan enable case     fails, 7,112 of 12,995 registers without a
                          on the ``scan_en`` port                     clock
========================  ==========================================  ==============================================

6.4 Macro clock gates of release 2.1
------------------------------------

Release 2.1 clocks each filter macro and each payload store port through a
clock gate of its own (plan section 13.1). ``scripts/rtl_equiv.sh`` proves
the three changed units equal, register for register, to release 2.0
(commit ``2a43f0a``). ``scripts/equiv_rewrite.py`` writes a copy of each
side in which a flop gate is the enable of its flops and the unit's macro is
cut out, so that both copies get the same read data and are compared at
every macro input pin in every cycle. The output ``cut_covered`` is
``!ENABLE || GATE_ENABLE`` at each gated macro clock pin and 1 in the base,
so the proof shows that a gate is open in every cycle in which its macro is
enabled. No register is left unpaired, because no data path changed. The
proved equivalences are listed below.

=====================  ============  ==========================================
Unit                   Proved        Change
=====================  ============  ==========================================
``mcs_filter_bank``    608           gate in front of the macro's clock
``mcs_rf_64x64``       207           a gate on each port clock
``mcs_cmd_out``        975           ``scan_en`` to the payload store's gates
=====================  ============  ==========================================

The same script runs the proof on two wrong copies and fails unless both
fail on ``cut_covered``: a bank gate without its sweep and notice read
terms (607 of 608 proved) and a payload write gate enabled by the read
(206 of 207). The locked bench passes on the gated RTL at both grades.

The scripts added for the power figures were each run once on a bad input,
as listed below.

===============================  ==========================================  ==============================================
Check                            Bad input                                   Result
===============================  ==========================================  ==============================================
``scripts/power_breakdown.py``   release 2.0's instance table without the    fails, the macros give 14.363 mW against the
                                 16 filter macros                            sign-off's 106.390
``scripts/flop_clock_power``     a sign-off folder whose ``power.tcl``       fails, no database or activity named
                                 names no database
``scripts/enable_fractions.sh``  a copy of ``enable_count.sv`` without its   fails, no ENABLE line in the run log
                                 bind statements
===============================  ==========================================  ==============================================

