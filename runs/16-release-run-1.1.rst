..
   ===========================================================================
   16-release-run-1.1.rst
   Release run of 1.1 from a clean checkout
   ===========================================================================

##########################################################
Run 16: release run of 1.1
##########################################################

1 Run
=====

Run 16 is ``make signoff NUM_CORES=8 BASE_BUILD=/var/cache/duffel-r14-build``
in a fresh clone of commit ``fec297d``, started at 04:32:54 UTC. The
commit holds the views of both releases. ``BASE_BUILD`` names run 14's
build: its final database had the SHA-1 of release 1.0.1's record
(``3f4c29ace22404c12094b24aa1eb5b0e1d28dd50``), checked before and after
the copy, so release 1.0.1's layout was taken from it and not rebuilt. The
clone was not moved while it ran. CI of the same commit ran beside its
first 17 minutes, and nothing else after that.

2 Stages
========

Each step started at the time below (``build/reports/stage_times.txt``).

=====================================  ===========  =========
Step                                   Start, UTC   Minutes
=====================================  ===========  =========
release 1.0.1 layout from run 14       04:32:54     0.1
views                                  04:32:59     11.4
sign-off run                           04:44:22     7.6
own checks                             04:51:59     5.2
release 1.1 synthesis                  04:57:10     2.8
release 1.1 ECO                        04:59:58     17.2
release 1.1 views                      05:17:09     10.7
release 1.1 sign-off run               05:27:50     7.5
release 1.1 own checks                 05:35:19     5.1
=====================================  ===========  =========

``make signoff`` ended at 05:40:23 after 1 h 07 min with ``signoff: 0
failed``.

3 Release 1.0.1
===============

The whole ``signoff run`` of ``signoff/duffel_mcs.toml`` on the copied
layout ended::

   SIGNOFF PASS duffel_mcs: 29 passed; not applicable: lock, frozen,
   antenna, levels, faults

with ``rebuilt`` proving the ten views of ``views/``, and ``make
own-checks`` printed ``own checks: 0 failed``.

4 Release 1.1
=============

The synthesis of the patched copy equals run 15's except for the source
paths in its attributes. The ECO connected the same 19 gates, changed the
same 46 nets, and its detailed route took the same course (383, 7, 6 and 0
markers in four iterations). The final netlist and DEF are byte-equal to
run 15's, so the layout is run 15's. The whole ``signoff run`` of
``signoff/duffel_mcs_eco.toml`` ended::

   SIGNOFF PASS duffel_mcs_eco: 30 passed; not applicable: lock, antenna,
   levels, faults

with ``frozen`` (5 of 5, 52 nets rerouted, no cell added, removed, resized
or moved), ``equiv`` (6 of 6), ``rebuilt`` (the ten views of
``views/1.1``) and ``record`` (19 of 19) among the 30. ``lock`` is not
applicable in a clone outside the repository's own place. ``make
own-checks LATE_VARIANT=release_1_1`` printed ``own checks: 0 failed``.

5 Release
=========

``signoff run signoff/duffel_mcs_eco.toml --release`` on this layout, in a
clean checkout of ``fec297d`` beside the repository, so that the locked
limits are compared, whose ``build/`` is the run's
(``build/signoff-release-1.1``, 9 minutes), ended::

   SIGNOFF PASS duffel_mcs_eco: 31 passed; not applicable: antenna,
   levels, faults

with ``lock`` 1 of 1, ``frozen`` 5 of 5, ``equiv`` 6 of 6, ``rebuilt`` 10
of 10 and ``record`` 19 of 19 among the 31, and its report marks the run
as a release. Commit ``fec297d`` is tagged ``v1.1``
(``runs/release-1.1.rst``).

CI (``.ci/run`` with an empty ``HOME``, which runs ``make check`` and with
it the patched bench that reads STATUS[7:4] against the model) passed at
``fec297d`` (5 passed, 0 failed, 17 minutes) and at the record commit
``00d99e3`` (5 passed, 0 failed).

6 What was not run or stays weak
================================

- Release 1.0.1's layout was taken from run 14's build by its SHA-1 and
  not rebuilt in this run. Its sources and flow scripts are unchanged
  since ``9e99aea``; ``make signoff`` without ``BASE_BUILD`` builds it
  through ``make base-layout``, which was not run at this commit. The
  SHA-1 test was seen to fail on a build whose final database was another.
- The DRC deck ran on its default sample of 71 of 352 windows.
- The figures through the macros rest on their typical-only Liberty.

