..
   ===========================================================================
   20-bench-register-accesses.rst
   Run 20, register accesses during traffic
   ===========================================================================

########################################
Run 20: register accesses during traffic
########################################

1 Run
=====

Run 20 is a testbench run, with no flow stage. The testbench performs
register writes and reads in stated ``clk`` cycles while traffic runs and
checks them against the reference model in seven new cases, chained after
the traffic cases into the twelve runs of the bench. It was run as
``signoff run signoff/duffel_mcs.toml --only design,bench,coverage,mutants``
on the sources of commit ``cba4f9b``, and the RTL is that of release 1.1.

=========  ======  ================================================
Check      Result  Figures
=========  ======  ================================================
design     PASS    14 of 14 items
bench      PASS    12 of 12 runs, 12.7 s of simulation (limit 40 s)
coverage   PASS    lines 99.7% (628 of 630), branches 99.2% (256 of 258)
mutants    PASS    30 of 30 and 20 of 20 control mutants caught
=========  ======  ================================================

The runs took the times below, as Verilator reported them.

============================================  ========
Run                                           Seconds
============================================  ========
``+test=workload``                            0.44
``+test=meet+reg_drop``                       0.20
``+test=cancel_stall+reg_reads``              0.26
``+test=one_sub+reg_c0_write+reg_c0_read``    0.21
``+test=filter+rowhit_band``                  0.34
``+test=accuracy+reg_policy+reg_interval``    0.51
``+test=random``                              0.79
``+test=review``                              0.42
``+test=reg_counters``                        8.54
``+test=regs``                                0.66
``+test=reset_core``                          0.32
``+test=reset_reg``                           0.06
============================================  ========

The saturation branch of the event counters (``rtl/mcs_regs.sv``), not
reached by the bench before, is now covered by ``reg_counters``. Two
branches stay uncovered, as before: the core reset that cuts an access in
the core's completion wait (``rtl/mcs_reg_cdc.sv``) and the saturation of
an accuracy counter (``rtl/mcs_accuracy.sv``).

2 Finding
=========

The first run of the bench failed in ``reg_counters`` only::

    MISMATCH reg_counters RD 199458 08: expected 00000001 under mask ffffffff, seen 00000002

NOTICE_LOST was cleared in cycle 199008, the cycle in which the model
counted a lost notice. Copies of the case with the write moved showed that
the block counts each lost notice one cycle later than the model, at the
edge ending the second cycle after the notice's acceptance (writes in
199007 and 199008 read 2, in 199009 read 1, in 199010 read 0). The
specification gave no cycle for that count. The block's cycle is now the
specified one, the model follows it, and ``reg_counters`` was generated
again with its write on the new count cycle (commit ``cba4f9b``). No RTL
was changed.

The same bench on the RTL of releases 1.0 and 1.0.1 failed only on the
four STATUS reads whose bits [7:4] those releases read as 0::

    MISMATCH cancel_stall READ 09: expected 00000030 under mask ffffffff, seen 00000000
    MISMATCH reg_reads RD 600 09: expected 00000530 under mask ffffffff, seen 00000500

3 Not run
=========

Gate-level simulation of the new cases, and every flow stage, were not
run. ``make check`` runs the same bench, coverage and mutants in CI.
