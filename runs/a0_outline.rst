A0 outline and second sign-off round
====================================

The trial outline (285 x 456 um) left the slice at 59.2% and ``cru_order`` at
74.9% placed utilization, and the first sign-off runs failed on port
buffers, shift-mode hold at the scan inputs, the slice's IR drop and clock
slew, and the top's hold into ``cru_order``. Runs a0-1 to a0-9 of the run
table resize every level to 62% and take them through these misses. The
power grid and the slice's clock slew are recorded in Power grid and slice
clock slew.

Outline
-------

The slice became 136 x 158 um and ``cru_order`` 136 x 123 um, so the die
grew to 290.615 x 464.984 um, which keeps the specification's ratio of 1.6
and channels of at most 10 um (the specification, section "Floorplan").
Placed utilization is measured by the floorplan check on the placed layout:

=============  =============  ==============  ===========
Level          Outline (um)   Utilization     Run
=============  =============  ==============  ===========
``cru_slice``  136 x 158      62.1%           a0-4, a0-8
``cru_order``  136 x 123      61.1%           a0-4, a0-9
=============  =============  ==============  ===========

Port buffers
------------

Sign-off found 14 slice ports and 610 ``cru_order`` ports that reach logic
with no buffer. Every level now gets a buffer on each port ahead of global
placement. Placed after it, at their pins, the buffers crowded the slice's
bank channel and its global route was 5 tracks over (a0-1); ahead of
placement the route has no overflow (a0-2). At the top, the nets from die
pins straight to partition pins stay bare, because the die margins have no
rows; sign-off counts 2,012 such ports, which stand in the pending list.

Hold at the scan inputs
-----------------------

Layout runs now leave ``scan_en`` free and give ``scan_in`` and
``scan_out`` the hold budget of ``shift``, so repair mends the paths that
only sign-off's ``shift`` mode timed. The slice's shift-mode hold went from
-63.0 ps to +10.8 ps (signoff-slice-1 to signoff-slice-3).

Hold into the partitions
------------------------

The top launches its inputs at the mean clock arrival of its own registers,
and a path from a die pin to a partition pin gets no reconvergence credit
for the common clock tree, so the top missed hold at the check inputs of
``cru_order`` (-43.0 ps in final-6) on the bare feedthrough wires. The
partition now takes the difference as a hold budget: -60 ps on the
capability, tag and id, and -30 ps on ``chk_valid`` and the free port,
which also feed the lane counters and the free queue. With only -15 ps the
top still missed by 0.9 ps at ``chk_valid[1]``, and -60 ps on ``chk_valid``
left three lane-counter endpoints at -9.5 ps that setup kept repair from
mending (a0-1). The slices' AXI4 inputs, which reach them the same way,
missed by up to 13.5 ps at FF in the top (a0-7, 235 endpoints) and take
-25 ps from run a0-8 on.

Top congestion
--------------

The top's global route on the resized die was 1 to 7 tracks over in
series a0-3, each time at the junction of the central channel and the north
row channel beside ``cru_order``. Blocking the whole central channel beside
``cru_order`` and the row channel under its write-hazard pins to cells, a
placement density of 0.30, and stopping ``cru_order``'s east and south pin
spans 6 um short of its south-east corner took it to one M7 edge at 104%.
The top therefore starts detailed routing with one edge over. Once the
core became the partitions' bounding box (a strip of core beside
``cru_order`` had stubbed the top's M6 straps next to the check wires, 102
end-of-line violations), the global route of runs a0-7 and a0-9 had no
overflow, and both routed with no DRC violation.

Setup margin
------------

Sign-off read ``cru_order``'s setup at SS as -2.8 ps on the lane counters
(signoff-order-4, run a0-6) where the flow's own extraction read +0.5 ps.
The routed repair of every level now aims 5 ps above zero, and run a0-9
reads +1.0 ps at sign-off. The record Flow and sign-off setup of
``cru_order`` traces the gap to the register that the SDC took as the port
budgets' reference before the wires were extracted and to the router's own
extraction, and the repair now aims 3.5 ps above zero.

Flat timing
-----------

Flat timing on runs a0-4, a0-6 and a0-7 met setup at every corner (+4.0 ps
at SS) after the tag base got one register for each slice, which had missed
by 55.9 ps, and missed hold by 10.3 ps at FF in both modes, at 249
endpoints, all on the slices' AXI4 inputs. On runs a0-8 and a0-9 all six
runs (two modes, three corners) pass, with setup +10.5 ps at SS and hold
+11.4 ps at FF as the worst, and so does the landing checks' flat timing on
their own layouts of commit e90ee4c.

Sign-off runs
-------------

Each run is the whole ``signoff run`` of one level in both modes and at
every corner, recorded with ``--record`` in ``runs/signoff.csv``.

================  =========  ======  ================  ==================================================
Run               Level      Layout  Verdict           Failing or notable items
================  =========  ======  ================  ==================================================
signoff-slice-2   cru_slice  a0-2    FAIL              clocks: slew 140.5 ps at TT, port skew 69.5 ps
signoff-slice-3   cru_slice  a0-4    PASS
signoff-order-4   cru_order  a0-6    FAIL              slack: setup -2.8 ps at SS (19 endpoints)
signoff-slice-4   cru_slice  a0-8    PASS              setup +17.7 ps, hold +11.6 ps, drop 0.78%, clock
                                                       slew 23.6 ps, mutants 28 of 30
signoff-order-5   cru_order  a0-9    PASS              setup +1.0 ps, hold +10.3 ps, drop 0.44%, clock
                                                       slew 30.0 ps, mutants 27 of 30 and 16 of 20
signoff-top-1     cru        a0-9    FAIL              crossings: the 26 scan inputs into the
                                                       partitions in func, unlisted; electrical:
                                                       port_buffers open; setup +5.8 ps, hold +1.5 ps,
                                                       drop 1.36% and 1.30% at the bump sites, levels
                                                       pass on both partition runs
signoff-top-2     cru        a0-9    OPEN              the same layout, with the scan inputs listed as
                                                       static in func; only port_buffers stays open
================  =========  ======  ================  ==================================================

A run of ``cru_order`` on an earlier layout (signoff-order-3) ended in
errors when the disk filled, and is not counted.

