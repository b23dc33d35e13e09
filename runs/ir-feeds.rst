..
   ===========================================================================
   ir-feeds.rst
   Static drop fed at the chip's M8 crossings
   ===========================================================================

###############################################
Static drop fed at the chip's M8 crossings
###############################################

1 Cause
=======

Run 12 was signed off with every M7 strap held at the supply over its whole
length, which is how the sign-off feeds a net through its block pins. Its
drop was 13.7 mV (1.955%) on VSS and 12.7 mV (1.81%) on VDD. The chip's M8
feeds the straps only where it crosses them, so the sign-off now takes the
crossings as its sources (``power.sources`` in
``signoff/duffel_mcs.feeds.toml``, written by ``make feeds``). This record
gives the drop with those sources for the grids and M8 offsets that were
considered, and the change of grid that followed.

2 Method
========

No routed layout of the present flow existed, and the sign-off's power
check needs one for its parasitics. The drop was therefore analysed with
OpenROAD's ``analyze_power_grid`` on a copy of the tree stage's database
(``4_cts.odb``) of a build at commit ``fa6f13c``, whose placement is run
12's. For each grid the supply wires were removed and the grid was built
again from the candidate ``flow/pdn.tcl``. The resistances were those that
the sign-off takes for ASAP7. Each feed was a pin on M7 as wide as the strap
and 0.66 um long, centred at its crossing. The solver places its M7 nodes
0.64 um apart and silently drops a pin that covers none, as happened to one
row of square pins over the M6 straps. The sign-off stretches such a pin to
the nearest node instead.

Instance power came from OpenSTA at TT in a separate run, because the
solver adds the power of any Liberty that is read to the power that it is
given. The macros were at their Liberty power plus 3 mW for each
``fakeram_256x64`` and 2 mW for each ``fakeregfile_64x64`` (100.1 mW), and
the cells were scaled to 18.9 mW, for 119.0 mW in all. The solver's network
was also solved with ngspice, which gave the same voltages within a few
microvolts, and the drop of the worst instance was split by layer along the
path of largest current to its feed.

The method was checked on the present grid fed over the whole pins, which
gave 13.68 mV and 12.68 mV against the signed-off 13.7 mV and 12.7 mV. The solver's report for VSS with the M8 feeds
over the M6 straps reads:

::

   Net              : VSS
   Total power      : 1.19e-01 W
   Worstcase IR drop: 1.37e-02 V
   Percentage drop  : 1.95 %

3 Results
=========

The drop on each rail is listed below for the present grid and for the two
changes that were tried, with M8 straps 0.288 um wide in pairs. An offset is
the distance of the M8 pairs above the block's M6 pairs, and the worst
offset is the worst of those tried over one pitch (every 1.35 um, eight or
eleven of them). At 21.6 um the worse of the two phases over M6 pairs is
given.

====================================  ==================  ==================  ========================================
Grid and feed                         VSS, mV             VDD, mV             Worst spot
====================================  ==================  ==================  ========================================
present, fed over the pins            13.68 (1.954%)      12.68 (1.811%)      lane 1 register file
present, M8 10.8 um over M6           13.68 (1.954%)      12.68 (1.811%)      lane 1 register file
present, M8 10.8 um, worst offset     17.37 (2.481%)      16.58 (2.368%)      register files
present, M8 21.6 um over M6           17.35 (2.479%)      16.46 (2.351%)      register files
M6 5.4 um, fed over the pins          10.04 (1.434%)       8.81 (1.258%)      clock buffers east of the lane 1
                                                                              register file
M6 5.4 um, M8 10.8 um over M6         10.21 (1.459%)       8.96 (1.280%)      as above
M6 5.4 um, M8 10.8 um, worst offset   10.74 (1.534%)       9.78 (1.396%)      as above for VSS, register file for VDD
M6 5.4 um, M8 21.6 um over M6         12.33 (1.761%)      11.00 (1.571%)      as above
macro M5 1.35 um, M8 10.8 um over M6  10.96 (1.565%)      10.14 (1.448%)      as above for VSS, register file for VDD
====================================  ==================  ==================  ========================================

On the present grid the worst spot is the lane 1 register file, which lies
between two VSS straps on M7 and draws 6.7 mW. Its drop on VSS with the M8
over the M6 straps splits as below. M6 carries nearly half of it, from the
register file's M5 straps sideways to the M7 straps.

======  =====  =====  =====  =====  =====  =====  =====
Part    M4     V4     M5     V5     M6     V6     M7
======  =====  =====  =====  =====  =====  =====  =====
mV      3.18   2.47   0.67   0.72   6.14   0.50   0
======  =====  =====  =====  =====  =====  =====  =====

With M6 straps every 5.4 um the register file falls to 8.34 mV on VSS and
8.19 mV on VDD. The worst spot is then a group of clock buffers at (156.4,
25.4), where the rails run 8.6 um east of the register file to the next M5
strap, since the register file cuts the strap beside it. Of its 10.21 mV on
VSS, 7.72 mV is along M2, 1.13 mV in V2 to V4 and 1.35 mV in M5, V5, M6 and
V6.

4 Change
========

Core M6 straps run every 5.4 um instead of 10.8 um (``flow/pdn.tcl``), as
up to run 08. Of the two changes tried it gives the lower drop, and it adds
no M5 strap and hence no V2 to V4 stack in the lanes. The straps take
10.7% of M6 instead of 5.3%. A global route of the same database with the
flow's layer adjustments, on each grid, is compared below.

=================  ==============  ==============  ========  ==========
Grid               M6 resource     M6 usage        Overflow  Wire, um
=================  ==============  ==============  ========  ==========
M6 every 10.8 um   661,984         23.29%          0         837,119
M6 every 5.4 um    618,995         24.60%          0         839,047
=================  ==============  ==============  ========  ==========

Usage on M2 to M5 rose by 0.1 to 0.24 points.
The M8 grid asked of the chip is unchanged: pairs every 10.8 um over the
block's M6 pairs at 2.673 um (VSS) and 3.057 um (VDD) from the origin, so
each feed lands on an M7 to M6 via stack. With this grid a free offset of
the chip's M8 costs at most 0.5 mV on VSS and 0.8 mV on VDD, and a pitch of
21.6 um at most 2.1 mV.

Finer macro M5 straps over the macros also restored margin, but they take
twice the M5 tracks over the fields and the register files, where the
command links reach their pins on the south edge.

5 Not checked
=============

The figures rest on a placed database before routing, with uniform cell
activity scaled to the signed-off total, so they estimate the final layout
and await its sign-off. The macros' power is only what Liberty and the
specification give. The cell hot spot scales with the power of its clock
buffers. With every clock running ungated (cells at 36.2 mW) it reaches
21.0 mV on the present grid and 19.5 mV with M6 every 5.4 um. Run 12's
signed-off 13.7 mV bounds the real figure on the present grid, so with the
change it should stay below about 12.8 mV (1.83%). With the power of the
placed design before the tree, at uniform activity, the worst cells are the
clock gates of the lane 1 queue at (171.6, 117.7) instead, at 12.23 mV on
VSS on the present grid and 10.79 mV (1.54%) with M6 every 5.4 um.
Detailed routing with the denser M6 was not run.

The sign-off's power and drop checks were tried on a copy of the placed
database through a configuration of their own. They cannot judge it,
because the power check needs the parasitics of a routed layout, and its
extraction found none:

::

   [WARNING RCX-0107] Nothing is extracted out of 79086 nets!
   [INFO RCX-0134] Can't execute write_spef command. There's no extraction data.

The run was stopped during the workload's build, since the power check
then fails for want of parasitics.

6 Feed table on the final layout
================================

``make feeds`` on run 13's final database (``eco/6_final.odb``) found
every point on an M7 strap of its own net and wrote a table equal to the
committed one::

   m8_feeds: 280 VDD and 280 VSS points on their M7 straps

It was seen to fail on a wrong layer (``FEED_LAYER=M6``) and on points off
the straps (``STRAP_VSS_X=5.0``), and then wrote no table::

   FAIL  feed layer M6 is not the layer of the VDD straps, M7
   FAIL  feed layer M6 is not the layer of the VSS straps, M7
   m8_feeds: 342 points or layers failed, ... not written

   FAIL  VSS point (210.200, 143.073) lies on no M7 shape of VSS
   m8_feeds: 280 points or layers failed, ... not written

The sign-off's drop of run 13's final layout with these feed points is
9.77 mV (1.40%) on VDD and 9.04 mV (1.29%) on VSS, against 9.53 mV and
8.74 mV fed along the pins (``runs/13-clean-signoff.rst``, section 8).
The placed estimate of section 3 (10.21 mV on VSS, 8.96 mV on VDD) was
within 1.2 mV of it.
