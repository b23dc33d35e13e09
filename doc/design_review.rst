..
   ===========================================================================
   design_review.rst
   Review findings of the Duffel-MCS plan
   ===========================================================================

###########################
Duffel-MCS design review
###########################

1 Findings
==========

The plan was reviewed against the requirements before design work, by
working concrete cases through it: ordinary operation, limits, errors and
mode changes, and the budgets (rows R1 to R11). The specification written
from it was then reviewed by the project (rows S1 to S4), and its ordering
rules were model-checked in the two Murphi models of ``make model`` (rows S5
to S7, each a counterexample that the models found). A second reading of the
plan against the requirements gave rows S8 to S13; four of them were already
handled by the specification and one was fixed. The first sign-off of the
routed layout (run 10) showed three faults of the plan or its limits (rows
P1 to P3). The bench's register accesses during traffic (run 20) showed two
gaps of the specification and one fault of the block (rows V1 to V3). A
review of the plan's speed-grade section for release 2.0 (plan section 12)
and of the DDR5-7200 limits gave rows G1 to G4, which were fixed before the
limits were locked, and run 23, the layout of release 2.0, covers them. A
review of the power section for release 2.1 (plan section 13) and of its
limits gave rows W1 to W3.
Each finding
below gives the failing case, its
severity, the fix now in the specification (or the reason for none) and the
test or run that covers it. Runs named here are testbench runs of
``tb/duffel_mcs_tb.sv`` (``+test=NAME``), Murphi models of ``make model``,
or flow and sign-off runs recorded in ``runs/``.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Test or run
   * - R1
     - Prefetch P of line L is granted in cycle 2 and demand D of L arrives
       in cycle 2. D is queued behind P with a dependency that clears only
       when P is granted or dropped, which has already happened, so D waits
       forever.
     - high
     - The same-line match sees only entries that are neither held in their
       grant cycle nor dropped in the current cycle. A request that matches
       only a granted entry is queued free, because the command link keeps
       order within a subchannel.
     - ``meet``: same-line demand in each of the cycles 0 to 4 after a
       prefetch's acceptance into an idle subchannel. Pipeline model.
   * - R2
     - Notice N reads word w of bank 3, a lookup takes bank 3 in the next
       cycle, and N's write then stores a stale word. The kit's macro model
       also ORs writes, so no clear works in simulation.
     - high
     - Each bank holds the word read for a notice and writes it back in the
       next cycle that no lookup takes. Notices to the held word merge into
       it. The project supplies its own model of ``fakeram_256x64``.
     - ``filter``: lookups between a notice's read and write on one bank,
       checked against the reference model, and notices concentrated on one
       bank, whose losses are counted as specified.
   * - R3
     - The oldest entry is an expired prefetch, so the pick grants it and the
       drop logic drops it in the same cycle. Or a demand merges into a
       prefetch in the cycle that the prefetch is dropped, so no command for
       the line is ever sent.
     - high
     - The drop victim is chosen a cycle ahead and registered. In its drop
       cycle it takes no part in the pick, and a victim granted or merged
       into in the cycle before is not dropped.
     - ``meet``: grant, merge and drop meeting on one entry. Scoreboard check
       that every joined tag leaves as a command. Message and pipeline
       models.
   * - R4
     - With the cancel link not ready, drops from both subchannels fill the
       cancel FIFO places that ready had promised to merges in flight, so a
       merge cancel is lost or the pipeline stalls.
     - high
     - Ready needs two free places and a drop needs three, so two places are
       always kept for the merges of the two requests that can be in flight.
       Merges enter the FIFO ahead of drops.
     - ``cancel_stall``: cancel link held low while drops and merges pile up.
       Pipeline model.
   * - R5
     - A request to bank 7, row A is written in the cycle that a grant to
       bank 7, row B is broadcast, takes its row-hit bit from the open-row
       table before the update, and keeps it until the next grant to the
       bank. Class bits written in a band-change cycle go stale alike.
     - medium
     - At insertion, row hit and class are taken from that cycle's broadcast
       and band update.
     - ``rowhit_band``: insertion in the broadcast cycle of its bank and in
       the band-change cycle of its source, checked against the model.
   * - R6
     - The filter macros power up with any contents, so after reset every
       demand counts as polluting and every source falls to the lowest band.
     - high
     - After each core reset the banks clear all 256 words in parallel.
       Lookups in those cycles count as clean and notices are ignored.
     - Sign-off gate simulation from all ones and random starts. ``filter``:
       lookups and notices inside the clear window.
   * - R7
     - A core reset lands while the core's acknowledge is high, clears it
       within one ``reg_clk`` period, and the access is sampled while its
       read data is cleared or is repeated after reset.
     - medium
     - The core side of the handshake is reset only by ``reg_rst_n``
       synchronised into ``clk``. A core reset completes an acknowledged
       handshake and acknowledges nothing new until it ends.
     - ``reset_core``: core reset during a register access, and an access in
       the first cycle after the reset ends. ``reg_c0_write`` and
       ``reg_c0_read``: a write and a read pending through the core reset
       and performed in C0 with traffic from cycle 1.
   * - R8
     - The locked ``cells`` of 104,000 lets synthesis reach 156,000. The goal
       of 54.4 GB/s fails at the locked longest period of 1.1765 ns.
       Insertion delay has no goal in the lock.
     - medium
     - No change to the lock. ``cells`` is a ceiling at twice the estimate,
       and the size is set by ``QUEUE_DEPTH`` against 52,000 cells. The SDC
       and ``design.json`` carry 1.176 ns, at which a stall-free workload
       gives 54.42 GB/s. The sign-off's clock latency counts registers only,
       so the project's own script measures insertion delay to the macro
       clock pins too.
     - Trial synthesis cell count and the ``QUEUE_DEPTH`` choice in
       ``runs/``. ``workload`` FIGURE lines. Own insertion-delay report in
       every mode at SS.
   * - R9
     - Two macro fields with inner channels left a centre column holding 88%
       of the cells at 64% starting density while the channels stayed at
       21%.
     - high
     - Floorplan of three fields of back-to-back columns flush with the south
       edge, two logic lanes, a north band and edge strips, every pin edge
       facing logic. Each region starts at or below 60%.
     - Own per-region density report at trial placement, in ``runs/``.
   * - R10
     - A two-slot output stage against a four-cycle loop from grant to
       returned credit sustains only 0.5 commands per cycle.
     - high
     - Each output stage holds four commands, and the picker spends a credit
       per grant that returns in the cycle its command leaves.
     - ``one_sub``: 200 requests to one subchannel at one per cycle, with
       and without bursts of its ready low.
   * - R11
     - The west field covered most of the west edge and blocked M4 pins,
       leaving under two tracks per pin for 110 register and scan pins.
     - medium
     - The west strip runs along the whole west edge and holds the
       register-port logic and pins.
     - CI floorplan check of pin sides and placed pins.
   * - S1
     - A drop victim in the middle of a same-line chain releases its
       dependent while an older entry of the line is still queued, so the
       two leave out of order.
     - high
     - Only the head of a chain (an entry without a dependency) can be a drop
       victim.
     - ``meet``: dependencies released by grant and by drop. Message model.
   * - S2
     - A demand merges into the registered victim in the cycle before its
       drop. If the victim were hidden from the same-line match whether or
       not it is dropped, a later request of the line would be queued free
       beside it, and two entries of one line would both be tails.
     - high
     - Only a victim whose drop goes ahead is hidden from the match. A victim
       merged into or granted in the cycle before stays visible.
     - ``meet``: demand merging into the victim in the cycle before its
       drop. Pipeline model.
   * - S3
     - If the ready inputs reached only a flop, the output register and the
       credits would learn of a transfer one cycle late: either a bubble
       after each command or a five-cycle credit loop, both below one
       command per cycle.
     - medium
     - The ready inputs enable the output register and the credit counter
       through a short gate path within the port budget. Data and valid
       inputs still go straight into flops.
     - ``one_sub`` and ``workload`` throughput. Port paths at placement.
   * - S4
     - If each entry kept the drop age of its band as a copy taken at
       insertion, a later write of DROP_AGE would not reach queued entries.
     - low
     - Each entry keeps its band and compares its age with the selected
       DROP_AGE register in every cycle.
     - ``accuracy``: expired prefetches dropped at each band's DROP_AGE.
       ``reg_drop``: DROP_AGE lowered while prefetches of its band are
       queued, each dropped from the cycle after the write, and raised
       again while expired ones wait for cancel places.
   * - S5
     - Prefetch P is queued and a demand D of its line merges into it. The
       cancel link is backed up, P is granted and its command leaves while
       D's merge cancel still waits, so the mesh stop can retire P's tag
       before the cancel names it.
     - high
     - A merged command is not presented on its link until its merge cancel
       has been transferred. The cancel unit counts merge cancels written and
       transferred, and the command records the written count in its grant
       cycle.
     - ``cancel_stall``: merged prefetches picked while the cancel link is
       held low and the FIFO is full. Message model.
   * - S6
     - Prefetches of one line from sources 1 and 0 both carry tag 0, and a
       demand merges into the younger. The cancel names only the joined tag,
       which is unique only per source, so the mesh stop cannot tell which
       request answers the demand.
     - medium
     - The cancel word grows to 36 bits and names the joined source too.
     - ``meet``: equal tags of two sources on one line. Message model.
   * - S7
     - Prefetch P is picked, expires in its grant cycle and is chosen as the
       victim, so the victim register names a slot that is freed at the end
       of that cycle.
     - medium
     - The victim is chosen among prefetches that are not held in their
       grant cycle, as the port document now states.
     - ``meet``: a prefetch picked in the cycle in which it expires.
       Pipeline model.
   * - S8
     - cmd0 is held low and the credits are spent. Write W1 (promoted
       source), prefetch P (band 0) and write W2 (unpromoted source) of one
       line are queued in that order. If P could be dropped when it expires,
       W2's dependency would clear while W1 is still queued, and W2 would
       pass W1 on U.
     - high
     - None needed. Only an entry without a pending dependency can be a drop
       victim (row S1), so P expires behind W1 and is dropped only after W1
       is granted.
     - ``review``: prefetch expired for 170 cycles behind the head of its
       chain, dropped after the head's grant, commands in acceptance order.
   * - S9
     - A demand merges into prefetch P in the cycle in which P is chosen as
       the next cycle's victim, or while P waits as victim for cancel
       places. If the drop went ahead, the merged demand would never get a
       command.
     - high
     - None needed. The drop cycle checks that the victim is still a
       prefetch and was not granted in the cycle before (row S2), so a
       merged victim leaves as a command.
     - ``review``: merge at a drop turn, merge into a victim held back for 22
       cycles, merge in the cycle before the allowance returns.
   * - S10
     - Demand D merges into prefetch P while the cancel link is held low. If
       P's command could leave first, the mesh stop could retire P's tag and
       reuse it before the merge cancel names it.
     - high
     - None needed. A merged command waits in its output stage until its
       merge cancel has been transferred (row S5). The testbench flags a
       merged command that leaves before its cancel.
     - ``review``: merge cancels held for 50 cycles, joined commands 2
       cycles after their cancels. ``cancel_stall``.
   * - S11
     - If ``cmd0_ready``, ``cmd1_ready`` and ``mesh_cxl_ready`` reached only
       a flop, the output registers could neither hold nor advance correctly
       in the cycle of a transfer.
     - high
     - None needed. The ready inputs enable their output registers and
       credit counters in the same cycle (row S3), within the input budget
       of the port timing.
     - ``review``: ready toggling every cycle, one cycle in three and in
       single low cycles on all three links. Port timing in the sign-off run.
   * - S12
     - Prefetch P1 of an unpromoted source in band 3 is queued, prefetch P2
       of the same line is queued behind it, and a demand merges into P2.
       P1 keeps C = 0, loses to every critical request, and the demand
       waits up to the band's drop age of 100,000 cycles.
     - high
     - Fixed. A demand boosts every entry of its line that it meets, the
       merge target included, to C = 1 and U = 1, and the boost survives
       band updates (interface section 7.2, plan section 3.2).
     - ``review``: boosts across an interval end, with streams of promoted
       and of unpromoted demands, command 44 cycles after the demand.
   * - S13
     - If only used hints counted as uses, prefetches that demands join in
       the queue would not count, and a source whose prefetches are mostly
       merged would fall to a low band.
     - medium
     - None needed in the design. Each merge counts one use of the joined
       prefetch's source. The interface now states that the LLC sends no
       used hint for the line of a merged demand.
     - ``review``: 90 merges and 10 used hints give USED = 100 of SENT = 100
       and promote the source.
   * - P1
     - Each region was to start at or below 60%. The scan swap adds 8% to
       the synthesised 10,380 um2 that sets the 52% utilization, and the
       keep-outs take rows, so the lanes start at 65.3% and end at 72.5% in
       run 10, although that route ends without markers.
     - medium
     - The per-region figure is restated as at most 70% at placement, with
       the final figure reported beside it (plan section 7). The hold
       buffers that the tree stage adds, mostly on scan hops, are cut at
       their cause by stitching the chains again in clock-leaf order.
     - Own region-density report (``scripts/region_density.tcl``) at
       placement, which fails above 70%, and on the final layout of every
       recorded run.
   * - P2
     - The locked longest ``clk`` period of 1.1765 ns gives 54.399 GB/s at
       one request per cycle, under the 54.4 GB/s goal, so a design built at
       the locked period would fail its own throughput goal (row R8 kept it).
     - low
     - The locked period is 1.176 ns, as in ``design.json`` and the SDC.
     - Lock check, and the ``workload`` FIGURE ``accept_gbps`` at 1.176 ns.
   * - P3
     - The plan estimated about 54,000 cells. The frozen RTL synthesises to
       74,080 at ``QUEUE_DEPTH`` 32, the smallest accepted depth.
     - low
     - The planned size is corrected to about 74,000 cells (plan section 9).
       The ``cells`` ceiling of 104,000 still holds the final netlist
       (84,015 cells in run 10). Nothing is padded or cut.
     - Synthesis cell count in every recorded run.
   * - V1
     - NOTICE_LOST is cleared by a write in the cycle in which a lost
       notice counts. The specification stated no cycle for that count,
       and its port timing table could be read as giving the edge ending
       cycle 3 after the notice's acceptance. The reference model counted
       at the edge ending cycle 1 and the block at the edge ending cycle 2,
       so ``reg_counters`` read 2 where the model expected 1.
     - low
     - The specification now gives the event cycle of each WC counter and
       a port timing row for NOTICE_LOST, at the edge ending cycle 2, as
       every release counts it. The model follows. No count is lost or
       repeated across a clear in any release.
     - ``reg_counters``: each WC counter written in a cycle in which its
       event counts and at saturation, read during traffic and after END.
   * - V2
     - DROP_AGE of a band is raised in cycle A while the victim registered
       at the end of A was chosen by the old age. The specification did
       not say whether that victim is still dropped in A + 1.
     - low
     - The specification now states that it is, under the rules of its
       drop turn, because the victim is chosen a cycle ahead (row R3).
     - ``reg_drop`` raises the age while the cancel FIFO holds the victim
       back, so the drop in A + 1 itself is not exercised (section 5 of
       the verification plan).
   * - V3
     - The core leaves reset, INTERVAL is written in C0 with a sweep period
       of 2, and a bit of filter word 199 is set. Lookups on its bank in the
       two cycles after the word's hand-out at the end of cycle 399 should
       keep it set until the next word replaces it. The block handed the
       word out at the end of cycle 397 and cleared it.
     - low
     - The sweep counter's word now starts at 255, so word 0 is handed out
       at the end of cycle P - 1, as specified. Releases 1.0 to 1.1 carry
       the fault (integration notes, section 1.2).
     - ``reg_c0_write``: RD 600 of POLLUTE[24] reads 1 only with the write
       in C0 and the hand-out at the specified cycle.
   * - G1
     - Hold buffers are placed on the filter macros' D pins, where the held
       word, a short path from the register beside the macro, meets the
       notice bit from ``u_hint``, the long path. The macro's typical-only
       view keeps its hold time at FF, so the short path fails there, and a
       delay cell at D slows the long path as well, by about twice as much
       at SS as it adds at FF. A 15 ps hold fix would cost about 30 ps of
       setup, more than the 25 ps that the ECO stage of release 1.0.1 won.
       The swaps of run 19 on these paths left two hold misses at FF
       (-9.2 ps and -3.2 ps into ``g_bank[2]``).
     - high
     - Hold delay goes only on the short branch of a failing path, before
       it meets a long one, and never on a pin that ends a binding group,
       macro D pins included. Setup is timed again at SS after each hold
       repair (plan section 12.4).
     - Worst hold path at FF and worst setup path at SS into the filter
       banks after the final hold repair (``make bank-paths`` on the
       sign-off's parasitics). In run 23 the hold path, from a held word's
       own flop to bank 13's write data, has +3.6 ps, and the setup path,
       ``lookup_line`` to bank 1, +9.2 ps. The ECO stage needed no hold
       repair, and no delay cell stands on a macro pin
       (``runs/23-layout-2.0.rst``, section 4).
   * - G2
     - A stage on the command path, which the first draft of the section
       allowed, makes the loop from grant to returned credit five cycles
       against four credits. With one request per cycle to one subchannel
       and ``cmd0_ready`` high, the picker grants 4 commands in 5 cycles,
       the queue fills in about 150 cycles and ``mesh_req_ready`` falls.
     - medium
     - Release 2.0 changes no cycle at any port or register, so no stage is
       taken (plan section 12.2).
     - ``workload`` at the DDR5-7200 period with no stall cycle, in the
       bench of ``signoff/duffel_mcs_7200.toml``. ``one_sub``, the
       one-subchannel run of row R10. Row G3 gives the bench's own clock at
       that period.
   * - G3
     - The testbench is locked for the release. A stage on the command path
       would make every idle command leave in cycle 6 where the bench
       expects cycle 5. A stage on the counter update would move a demand
       accepted at W - 4 into the next interval, so the BAND[s] read at
       W + s + 4 would differ from the value that the bench checks.
     - medium
     - As row G2. RTL changes keep every cycle (copied flops, restructured
       logic, flop enables in place of clock gates). A group that cannot be
       closed so stays open with its best figure.
     - The locked bench on the release's RTL at both grades.
       ``scripts/rtl_equiv.sh`` (``make rtl-equiv``) on the changed units,
       and the sign-off's ``equiv`` of the final netlist. The bench toggles
       ``clk`` every half period, so at a precision of 1 ps its clock ran at
       1.112 ns while its register host planned accesses by 1.111 ns
       arithmetic, and two of its twelve runs failed. The DDR5-7200 design
       description runs it at 1 fs, where its clock runs at 1.111 ns and all
       twelve runs pass (verification plan, section 6.1).
   * - G4
     - The port budgets of the mesh, command and register links had no
       ``driver`` or ``load_ff`` of their own, only the final catch-all
       entry. The sign-off binds each key at the first matching entry and
       does not state whether an entry without the key passes it on, so the
       link ports could be judged at 0 fF and an ideal input slew, about
       25 ps kinder than the 5 fF that the budgets assume.
     - low
     - Every port entry of ``signoff/duffel_mcs_7200.limits.toml`` carries
       the BUFx4_ASAP7_75t_L driver and the 5 fF load. The constraints set
       the same driver and load on every port in both modes.
     - Sign-off timing of the DDR5-7200 configuration
       (``signoff/duffel_mcs_7200.toml``). ``make check-views`` at both
       grades. In run 23 the DDR5-7200 configuration passed ``slack``,
       ``electrical`` and ``sdc`` with +2.384 ps of setup, and ``make
       check-views`` passed in both modes at both grades.
   * - W1
     - The first draft of the power section took the macros' power as the
       specification's 55.6 mW alone and put the block's own at 70.9 mW.
       The sign-off adds that figure to each macro's Liberty power, and the
       kit's Liberty charges 1.345 pJ on every edge at each of the 20 macro
       clock pins whatever the chip enable, so the ungated macro clocks take
       48.4 mW at 900 MHz and the standard cells only about 20 mW. Its
       limits asked a fifth of the standard cells' power and named no lever
       on the macros.
     - high
     - The breakdown was restated from the sign-off's own figures, and the
       filter banks' and payload store ports' macro clocks are gated on
       their idle cycles (7.5% and about 26% enabled on the workload). The
       limits are 100.0 and 95.0 mW, with an aim of 86 and 81 mW.
     - Release 2.0's breakdown by kind and unit with the enabled fractions
       (``runs/26-power-breakdown-2.0.rst``), release 2.1's breakdown
       (``make power-breakdown``), and the sign-off's ``power_mw`` at both
       grades. Run 27 gives 83.41 and 78.66 mW, with 5.6 mW in the macro
       clock pins at DDR5-7200 against 48.5 mW in release 2.0.
   * - W2
     - A new clock gate on ``entry_waiting`` or ``entry_row_hit``, which the
       first draft allowed as broadcast-only fields, moves those flops onto
       a gated branch that leaves the tree near the root. Release 2.0's
       worst path (``lookup_line[24]`` to ``entry_waiting[10]``, +2.4 ps)
       then loses most of its 24.6 ps of reconvergence credit and fails by
       about 18 ps at 1.111 ns.
     - high
     - No new gate on a flop that launches or captures a group of plan
       section 12.2, unless it hangs below the group's shared tree buffer
       with the credit reported before and after. Release 2.1 adds no gate
       on any flop; its 20 new gates each drive one macro clock pin.
     - Sign-off setup at 1.111 ns, and the clock report's groups and each
       macro gate's enable slack at every stage from the tree on. In run 27
       setup has +2.551 ps, every group meets setup with 12.2 to 42.3 ps of
       launch after capture, and the worst macro gate enable has
       +245.1 ps.
   * - W3
     - A pipeline register made to hold when its valid is low (for example
       the accuracy unit's staged source) differs from release 2.0's
       register in a reachable state, so a register-for-register proof
       fails although no port or visible register changes.
     - medium
     - Such registers are left unpaired and listed in the proof script with
       their reason, and the unit's outputs are proved by induction deep
       enough to cover the valid pipeline. Release 2.1 changes no data
       path, so no register is left unpaired.
     - ``make rtl-equiv`` on the three changed units, each wrong copy seen
       to fail (``doc/verification.rst``, section 6.4); ``equiv`` of the
       final netlist; the locked bench at both grades.
