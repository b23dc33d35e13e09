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
them but the spacing before a PORT_RESET.

Each case with timed accesses asserts in the generator what it shows, for
example that the prefetches of reg_drop become victims from the cycle after
the lowering write and not before. These checks were seen to fail on altered
copies of the model in the build folder: with a write applied one cycle late,
reg_policy, reg_drop and reg_interval fail, with a WC clear placed after the
events of its cycle reg_counters fails, and with every register read as of
the cycle after the access, or two cycles after it, reg_reads fails. Traffic
that starts in cycle 1 cannot tell a write in C0 from one a few cycles later,
so reg_c0_write shows that the write is in place before its first prefetch
expires, and not that it was performed in C0 itself.

3 Runs
======

The testbench selects its run with ``+test=NAME``. The runs are listed below.

==============  ==========  ==================================================
Run             Checked by  Purpose
==============  ==========  ==================================================
workload        model       one request per cycle and a notice every other
                            cycle with every link ready; prints the figures
meet            model       grants, merges, drops and dependencies meeting on
                            one entry, and same-line requests in each of the
                            cycles 0 to 4 after a prefetch's acceptance
cancel_stall    model       cancel link held low while drops and merges pile
                            up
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
regs            testbench   every register's reset value, write and read
reset_core      testbench   core reset alone in mid-traffic and during a
                            register access, with a request and an access in
                            the first cycle after it ends
reset_reg       testbench   register-port reset alone during an access, with
                            an access in the first cycle after it ends
==============  ==========  ==================================================

Release 1.1 keeps these runs and changes one of them in its patched copy
(``eco/``, applied by ``make eco-sources``). There ``cancel_stall`` reads
STATUS while the cancel link is held low, with 0, 3, 6 and 8 words held,
and again at 0 after the link is released, and the model checks each
STATUS[7:4] value. ``make eco-test`` runs the patched bench, coverage and
mutants, and CI runs it within ``make check``.

The workload run prints ``FIGURE accept_gbps``, ``FIGURE stall_cycles``,
``FIGURE notice_lost`` and ``FIGURE idle_latency_cycles``. The accepted
bandwidth is 64 bytes per accepted request over the run's time at the period
given by ``+period_ns``.

The bench performs register writes only before traffic starts, so no run
writes PROMOTE or BAND_EDGE during an evaluation. That ordering is held by
the reference model and the RTL alike (a write reaches only the sources
evaluated after it), but no case exercises it.
