..
   ===========================================================================
   21-bench-sweep-fix.rst
   Run 21, filter sweep hand-out fixed
   ===========================================================================

#####################################
Run 21: filter sweep hand-out fixed
#####################################

1 Run
=====

Run 21 is a testbench run, with no flow stage. Two register cases were
strengthened after run 20. ``reg_drop`` now also raises DROP_AGE3 in cycle
1251, whose registered victim has its drop turn in 1252 and is dropped
there under the old age, while the other prefetches of the band wait for
the new one. ``reg_c0_write`` now writes INTERVAL in C0 with a sweep period
of 2, so that POLLUTE[24] read in cycle 600 shows the write's cycle to
within one cycle.

On the sources of commit ``052508c`` the bench failed in one run::

    MISMATCH reg_c0_write RD 600 98: expected 00000001 under mask ffffffff, seen 00000000

Copies of the case with the two bank 0 lookups moved placed the block's
hand-out of word 199 at the end of cycle 397, where the specification gives
399, and a copy at a period of 3 showed the same shift of one period. The
sweep counter's word was incremented at the edge that handed it out and the
banks addressed the incremented word. Commit ``e92e038`` starts the word at
255 after reset. The run below is
``signoff run signoff/duffel_mcs.toml --only design,bench,coverage,mutants``
on that commit.

=========  ======  ================================================
Check      Result  Figures
=========  ======  ================================================
design     PASS    14 of 14 items
bench      PASS    12 of 12 runs, 15.7 s of simulation (limit 40 s)
coverage   PASS    lines 99.7% (628 of 630), branches 99.2% (256 of 258)
mutants    PASS    30 of 30 and 20 of 20 control mutants caught
=========  ======  ================================================

The longest run is ``+test=reg_counters`` at 9.6 s.

The same bench on the RTL of releases 1.0 and 1.0.1 failed on the STATUS
reads whose bits [7:4] those releases read as 0, as in run 20, and on the
sweep::

    MISMATCH reg_reads RD 600 09: expected 00000530 under mask ffffffff, seen 00000500
    MISMATCH reg_c0_write RD 600 98: expected 00000001 under mask ffffffff, seen 00000000

Every other run passed there.

2 Not run
=========

Gate-level simulation, the equivalence check and every flow stage past
placement were not run on the changed RTL. CI runs synthesis and placement
in ``make check``.
