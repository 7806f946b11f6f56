A0 closure: port buffers, clock balance and the flow's timing
=============================================================

The top's whole sign-off run signoff-top-2 ended in SIGNOFF OPEN on
``port_buffers``: 2,012 top ports met a partition pin on a bare wire. Flat
timing showed the top clocking its own registers 48 to 53 ps before the
partitions' flip-flops at SS, which the partitions absorbed with hold
budgets of -60, -30 and -25 ps. This record covers the runs a0-10 to a0-14
of the run table that closed these classes, and four ``make signoff`` runs
from a clean checkout with an empty build folder: signoff-a0-1 (commit
67a4894, A0 only), signoff-2 (commit 592c88a), signoff-3 (commit 447f5c3)
and signoff-4 (commit 8213f05), the last three over both revisions.
signoff-4 ended with SIGNOFF PASS at every level of both revisions and
every own check passing. The cause of the gap between
the flow's timing and sign-off's is recorded in Flow and sign-off setup of
cru_order.

Port buffers at the top
-----------------------

The core was the partitions' bounding box, so the die margins had no rows
and the feedthrough nets were kept bare. The core now reaches within
0.54 um of the die edge. The tap placement brings rows within 0.27 um of the
partitions' north and south edges, and the floorplan adds 456 rows of
3.51 um in the west margin beside ``cru_order``, each with a tap. Every
buffer between a die pin and a partition pin is placed before global
placement in the margin that the pin faces, in pin order, as near its pin
along the edge as the rows allow and spread over the margin's rows, and is
held FIRM and kept as placed:

=====  =======  ======================================================
Edge   Buffers  Ports
=====  =======  ======================================================
west   1,192    check ports, beside ``cru_order``
north  100      free port, over ``cru_order``
south  1,440    AXI4 ports of all four slices, under the south row
east   52       scan and reset ports, in the top region's east rows
=====  =======  ======================================================

The margin rows keep the core's M6 straps beside the check pins. The
router and sign-off's DRC found no violation there: signoff-a0-1's top run
passed ``drc`` (3 of 3 items), ``port_buffers`` and ``ir``. It failed
``electrical`` only because the pending list still held the port-buffer
row, which sign-off asked to remove.

Two further trials were taken out again. Rows in the central channel
between the slices, for repeaters on the crossbar wires to the south row,
drew 5,182 cells into the channel even under a soft blockage, and the
global route went 15,201 tracks over with setup at -154 ps. BUFx8 port
buffers on the north row's AXI4 ports left the worst input path at
-15.5 ps against -4.7 ps with the default buffer.

buffer_ports chose the SLVT BUFx3 for every port at every level, so in
signoff-a0-1 the top's cells were 35.4% SLVT and ``cru_order``'s 25.7%,
over the 25% that the SLVT check holds every level to (the whole design
was 11.6%). Port buffers are now LVT: BUFx2 in the partitions and BUFx4 at the top
(run a0-12).

Clock balance
-------------

The partition views were written without wire parasitics: the extraction
in the view stage had not reached the timer (``extract_parasitics`` without
``-for_timing``), so every arc and the clock tree paths lacked the wires.
With the wires, the slice's flip-flops are clocked 210 to 229 ps after its
pin at SS, where the model's clock tree paths gave 117 to 176 ps, and the
top's tree builder, which balances the top's registers to
``max_clock_tree_path``, had been aiming short. The view stage now times
with the extracted wires and writes the flip-flops' measured arrival into
the clock tree path tables. After the tree is built, each partition's clock
pin gets BUFx12f delay buffers while that brings the mean of its
flip-flops nearer the mean of the top's registers:

===========  ==========================  ==============================
Partition    Delay buffers (a0-11)       Flip-flops from the top's mean
===========  ==========================  ==============================
u_order      1                           +7.6 ps
u_slice0     1                           +4.7 ps
u_slice1     1                           +4.2 ps
u_slice2     0                           -2.0 ps
u_slice3     0                           -1.8 ps
===========  ==========================  ==============================

Flat timing reports the clock arrival at every register of all three
levels. Over 45,246 registers, ``clk`` skew in ``func`` at SS went from
70.1 ps (runs a0-8 and a0-9) to 26.1 ps (run a0-10), with the top's
registers at 411.1 ps on the mean and the partitions' at 407.6 to 414.3 ps.
The plan bounds it at 60 ps. With the tree balanced, the partitions'
hold budgets on the inputs from die pins became -25 ps for the check, free
and AXI4 inputs alike (doc/plan.rst, Timing budgets).

Flow and sign-off agreeing
--------------------------

The routed stages now read the SDC again once the wires are extracted, and
a last report times each final layout on the parasitics of OpenROAD's
extraction of its DEF, which equal sign-off's (Flow and sign-off setup of
cru_order). The routed check of the landing checks reads that report.
The flow's own extraction still reads some long nets faster than the final
one: the output nets of ``cru_order`` by up to 5 ps and the top's crossbar
wires to the south row by up to 9.6 ps, so the routed repair aims 6 ps
above zero in ``cru_order`` and 12 ps at the top (3.5 ps in the slice).
The top's hold at the ``axi3_wdata`` outputs, -0.4 ps in the flow and
listed as ``routed_cru``, now reads +13.1 ps, and the row has left the
pending list.

The top's inputs into the partitions lose more to the derates at the top
than in the partition, because the top launches them from the mean of its
own registers, which shares only the trunk of the tree with the
partition's flip-flops. In run a0-11 ``free_valid`` into ``cru_order`` and
``axi1_arready`` into ``u_slice1`` missed by 1.4 and 2.1 ps in the final
report, and signoff-a0-1 missed setup by 0.2 ps at ``axi0_rdata[26]`` into
``u_slice0``. With LVT port buffers ``chk7_valid`` missed by 7.4 ps in
A0, and by 0.4 ps (A0) and 9.3 ps (B0) behind a BUFx4 (run a0-12). The
partitions' check, free and AXI4 inputs now take 10 ps more of the budget
than before (380, 335 and 340 ps), and the top's port buffers are BUFx4.

The last top path of this class
-------------------------------

Run a0-13 (commit 592c88a) laid out every level with the 380, 335 and
340 ps budgets and LVT port buffers. The partitions kept +29.9 ps (slice),
+9.1 ps (``cru_order``) and +17.2 ps (B0 slice) of setup in the final
report, and the B0 top +15.5 ps, but the A0 top missed by 2.5 ps at
``chk6_valid``, by 2.3 ps at ``free_valid`` and by 0.4 ps at
``chk2_valid``, each into ``cru_order``'s lane counters:

.. code-block:: text

     1   15.3   24.2   36.1   51.4 ^ clkbuf_0_clk/Y (BUFx12f_ASAP7_75t_L)
   ...
    33   20.2   28.4   38.1  458.3 ^ clkbuf_leaf_37_clk/Y (BUFx12f_ASAP7_75t_L)
                      330.0  790.2 v input external delay
     1    2.8   17.1   34.5  827.1 v input1578/Y (BUFx4_ASAP7_75t_L)
                17.1    0.6  827.7 v u_order/chk_valid[6] (cru_order)
   ...
                      -96.4  825.2   library setup time
                              -2.5   slack (VIOLATED)

The port buffer is the only cell between the die pin and the partition pin,
and it is kept as placed, so the routed repair had nothing to change (its
four rounds were undone at -2.3 ps). The ECO now gives such a buffer the
SLVT cell of the same name, whose footprint and pins equal the LVT cell's,
so no route moves, where its path lies within 22 ps of zero setup on the
router's extraction (12 ps of margin and the 10 ps by which the final
extraction reads the long AXI4 wires slower). In run a0-13 with the swap,
four buffers became SLVT and the final report read +3.3 ps at
``free_valid``; sign-off's timing group on that layout (``--only timing``)
read +3.1 ps and hold +12.7 ps, so the flow and sign-off agree within
0.2 ps on this class.

Own checks of signoff-2
-----------------------

signoff-2 asked for the release bars with ``--record``, which sign-off
refuses (SIGNOFF ERROR on every level before any check ran), so none of
its whole runs counts. Its own checks ran on the a0-13 layouts and found
two misses and a gap:

* Flat timing of A0 missed setup at SS by 0.4 ps at
  ``u_order/u_free.in_len[13]``, a free port input: flat timing launches it
  from the mean of all the block's registers (432.0 ps at SS), while
  ``cru_order``'s registers sat at 425.8 ps on the mean. The free inputs'
  budget in ``cru_order`` went from 335 to 350 ps; laid out again,
  ``cru_order`` kept +5.4 ps and flat timing of A0 passed at +7.3 ps.
* The pin comparison failed on the supply straps alone: B0's M9 straps
  ended 6 nm short of A0's north end in the chip's frame and 0.468 um above
  the south edge against A0's 0.531 um. The straps end at the core's
  edges, which lie on the 0.27 um row grid, and B0's 18.624 um band is no
  whole number of rows. Running the straps to the die edges turned the
  supply pins into 0.04 um stubs at the edge, so that was taken back, and
  the comparison allows a strap's ends up to one row from where the die
  edges put them.
* Flat timing and the scan shift check did not cover the B0 top. Both now
  run on B0 too. The first flat run of the B0 top (layout b0-3) missed
  setup by 24.0 ps at ``u_order/lane_count[6][2]`` and its ``clk`` skew
  was 78.6 ps against the 60 ps bound: the tree builder had clocked the
  south slices 60 ps and the north slices 30 ps after the top's registers,
  and delay at a partition's pin cannot make it earlier. The clock stage
  now delays the top's registers first (a buffer ahead of each of their
  leaf nets, one level at a time) until they reach the latest partition,
  and then delays the other partitions to them. In the next layout the
  tree builder balanced B0 by itself (top registers 10 ps after the latest
  partition), so the new step added no buffer there; flat timing of B0
  then passed at +2.9 ps with 25.4 ps of skew. The scan shift check passed
  all 29 chains of the B0 top.

The other own checks passed on a0-13: scan shift of every level, the
four-state reset check, the SLVT share (slice 5.4%, ``cru_order`` 23.5%,
top 11.6%, whole design 11.1%, B0 slice 3.0%) and the floorplan check.

Worst setup paths by class
--------------------------

The 20 worst setup endpoints at SS of the final report, which times the
final layout on OpenROAD's extraction as sign-off does, before (runs a0-8
and a0-9, from Flow and sign-off setup of cru_order) and after (run a0-14),
counted by class with the worst slack in ps:

``cru_order`` (run a0-9 from sign-off's report, a0-13 and a0-14 from the
final report; the budgets of a0-9 were 370 ps for the check and 325 ps for
the free inputs, of a0-13 380 and 335, of a0-14 380 and 350):

==========================  ==========  ===========  ===========
Class                       a0-9        a0-13        a0-14
==========================  ==========  ===========  ===========
check port inputs           20, +1.0    0            0
free port inputs            0           4, +12.6     11, +7.3
hazard port inputs          0           14, +12.2    9, +5.4
``chk_valid`` to counters   0           1, +14.4     0
outputs                     0           1, +9.1      0
==========================  ==========  ===========  ===========

The top (runs a0-13 before the SLVT port buffers and a0-14 with them):

==============================  ===========  ==========
Class                           a0-13        a0-14
==============================  ===========  ==========
check inputs into u_order       13, -2.5     14, +7.0
free inputs into u_order        1, -2.3      1, +15.5
AXI4 inputs into the slices     5, +18.8     5, +1.0
AXI4 outputs                    1, +16.2     0
==============================  ===========  ==========

In a0-14 the top's worst path is ``axi1_rdata[36]`` into ``u_slice1``, a
north-row slice, whose long wire from the south pins is driven by a BUFx3
that the repair added behind the port buffer (91 ps of slew at the far
end); the router's extraction read it more than 22 ps from zero, so the ECO
did not swap its port buffer.

Runs
----

======  ==========================================  =========================
Run     What changed                                Result
======  ==========================================  =========================
a0-10   port buffers in the margins, views with     top routed, no DRC; flat
        wires, clock balance, -25 ps budgets        skew 26.1 ps, setup +9.5
a0-11   SDC read after extraction, final report,    top final report -2.1 ps,
        margins 6 and 12 ps                         cru_order +2.3 ps
a0-12   LVT port buffers (BUFx4 at the top),        top -0.4 ps (A0) and
        input budgets 380, 335 and 340 ps           -9.3 ps (B0)
a0-13   SLVT port buffers by ECO where the repair   top +3.3 ps; flat A0
        cannot reach (commit 592c88a)               -0.4 ps; flat B0 -24 ps
a0-14   free inputs 350 ps, top registers delayed   top +1.0 ps (B0 +15.0),
        where partitions are late, ECO threshold    cru_order +5.4; flat A0
        22 ps (commit 447f5c3)                      +7.3, B0 +8.9 ps
======  ==========================================  =========================

signoff-3
---------

signoff-3 is ``make -j3 signoff`` at commit 447f5c3 in a clean clone with an
empty build folder, begun at 20:36 and laid out in about 15 minutes (runs
a0-14 and b0-4). Its whole runs, each at 4 threads with ``--record``:

.. code-block:: text

   SIGNOFF PASS cru_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS cru_order: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS cru_slice_b0: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   (cru: the run was still in drc when the session landed; 25 checks had passed, none had failed)

=============  ========  ========  =======  =======  ========  =========
Level          Setup ps  Hold ps   IR drop  Slew ps  Power mW  Mutants
=============  ========  ========  =======  =======  ========  =========
cru_slice      +30.4     +10.9     0.53%    25.9     54.39     28 of 30
cru_order      +6.5      +11.2     0.42%    30.9     39.21     27 of 30
cru_slice_b0   +17.3     +11.6     0.66%    25.1     54.45     28 of 30
cru            +1.4      +12.4     1.35%    passed   not read  not run
cru_b0         +14.9     +13.4     0.67%    passed   not read  see below
=============  ========  ========  =======  =======  ========  =========

Setup is the worst at SS and hold the worst at any corner, both modes; the
drop is the worse rail; slew is at the register clock pins at TT; power is
on the workload at TT; mutants gives the caught share of all mutants, each
level also passing its control bar.

The B0 top's run in signoff-3 failed ``lvs``: ``1 cells differ between the
GDS and the database: cru_slice is not drawn as in its library``. The GDS
merge took each partition's GDS from the folder of its module's name, so
the B0 top was merged with the A0 slice (``build/cru_slice``) where its
database and views place the B0 slice. It now takes the GDS of the level
whose views the top was laid out on (commit 0a2f287), which leaves every
A0 GDS as it was. That run was stopped, the B0 top's GDS was merged again
from the same databases, and the B0 top had a whole run of its own,
signoff-b0-3 (``signoff run signoff/cru_b0.toml -j 8 --record`` at commit
0a2f287, beside the partitions' reports of signoff-3):

.. code-block:: text

   (cru_b0: still in drc when the session landed; every check it had finished had passed)

The tops' figures above are read from their runs' timing and drop reports,
since neither run had written its report when the session landed. The own
checks of signoff-3 follow the tops' runs and had not run; they were run one
by one on the same layouts in the working build: flat timing of A0 and B0,
the SLVT share of both, the floorplan check, the pin comparison and its
failing cases, scan shift through every chain of all five levels with its
failing cases, and the four-state reset check with its failing cases, all
passing. The failing cases of flat timing, the SLVT share and the
floorplan check were still running in the working build when the session
landed; they passed in the landing checks' dry run of commit ff7509b,
whose layouts are the same.


signoff-4
---------

signoff-4 is ``make -j3 signoff`` at commit 8213f05 in a clean clone with
an empty build folder, begun at 01:37 and laid out in about 15 minutes. Its
final DEFs are equal, byte for byte, to those of runs a0-14 and b0-4, so
the layouts of signoff-3 were made again unchanged. Its whole runs, the
partitions at 4 threads and the tops at 7, each with ``--record``:

.. code-block:: text

   SIGNOFF PASS cru_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS cru_order: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS cru_slice_b0: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF PASS cru: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   PASS  drc          3 of 3 items passed, 10131 s
           note: the deck ran on 282 of the die's 1410 windows; --seed draws others

The B0 top's run in signoff-4 was ended by the kernel's out-of-memory
killer 11 minutes in, after its placement check, because two release runs
of the slices had been started beside the two tops (47 GB in all, 42 GB in
use at the peak once they were stopped). The release runs were stopped,
and the B0 top's whole run was started again in the same clone and build
folder with the same command (``signoff run signoff/cru_b0.toml -j 7
--record``) while the A0 top's run went on:

.. code-block:: text

   SIGNOFF PASS cru_b0: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   PASS  drc          3 of 3 items passed, 9340 s

``make signoff`` itself therefore exited with status 1 on the killed run,
although every level's whole run ended in SIGNOFF PASS on the layouts it
built. The project's own checks ran in it after the A0 top's run, while
the B0 top's second run went on, and every one passed with its failing
cases:

=========================  ================================================
Check                      Result in signoff-4
=========================  ================================================
flat timing, A0            setup +7.3 ps at SS, hold +10.9 ps at FF, both
                           modes at three corners; ``clk`` skew 25.7 ps at
                           SS and 27.8 ps at FF over every register
flat timing, B0            setup +8.9 ps at SS, hold +11.5 ps at FF; skew
                           25.4 ps at SS and 26.6 ps at FF
SLVT share                 A0 whole 11.5% (``cru_order`` 24.9%), B0 whole
                           9.9%, each against at most 25%
floorplan check            slice 61.9%, ``cru_order`` 61.0%, B0 slice 65.0%
                           (at most 66%)
scan shift                 29 chains at both tops, every level, PASS
four-state reset check     RESET X PASS at every level
pin comparison             2,962 pins, north, west and east in place, 1,526
                           south pins moved by the band in order
=========================  ================================================

=============  ========  ========  =======  =======  ========  =========
Level          Setup ps  Hold ps   IR drop  Slew ps  Power mW  Mutants
=============  ========  ========  =======  =======  ========  =========
cru_slice      +30.4     +10.9     0.53%    25.9     54.39     28 of 30
cru_order      +6.5      +11.2     0.42%    30.9     39.21     27 of 30
cru_slice_b0   +17.3     +11.6     0.66%    25.1     54.45     28 of 30
cru            +1.4      +12.4     1.35%    19.9     265.85    28 of 30
cru_b0         +14.9     +13.4     1.34%    22.8     266.15    28 of 30
=============  ========  ========  =======  =======  ========  =========

The top's power counts each partition with the power of its own run
(256.76 mW of the 265.85 mW in A0). The mutants checks of signoff-4 left the
survivors listed in the testbench's notes (section "Surviving mutants").
The cases added after it (up to commit ed09271) catch five of the tops'
six, five of the slice's seven and one of ``cru_order``'s seven in
sign-off's own mutants check (``--only mutants``) on the later bench, which
is not part of signoff-4. The testbench's notes give the cause and result
for each, with the SBY proofs of the survivors that cannot be seen at the
ports.


release-1
---------

release-1 is ``make release`` at commit 8213f05 in the clone and build
folder of signoff-4, begun at 07:33 the same day with nothing else
heavy on the machine. It repeats the whole run of every level with
``--release``, so that nothing may be open and every figure must equal the
record of signoff-4, and writes its reports apart from signoff-4's. The
partitions ran side by side at 4 threads and ended at 08:50, the tops at 7
threads and ended at 10:59 (B0) and 11:03 (A0). The command exited 0.

.. code-block:: text

   cru_slice: SIGNOFF PASS cru_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   cru_order: SIGNOFF PASS cru_order: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   cru_slice_b0: SIGNOFF PASS cru_slice_b0: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
   cru: SIGNOFF PASS cru: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   cru_b0: SIGNOFF PASS cru_b0: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   PASS  record       17 of 17 items passed, 0 s
   figures: ... power_mw=265.85 period_ns=0.714 setup_slack_ns=0.001384 hold_slack_ns=0.012392 ...
   PASS  drc          3 of 3 items passed, 7982 s
           note: the deck ran on 282 of the die's 1410 windows; --seed draws others

Every figure of the table above came out the same, since the layouts and
the bench were those of signoff-4. The tops' DRC decks took 7,982 s (A0)
and 7,740 s (B0) on the same number of windows as in signoff-4, faster
than there because nothing else ran beside them. The mutants checks drew
the same mutants on the bench of commit 8213f05 and left the same
survivors, so the release's mutant figures are those of the table
(control mutants 15 of 20 at the slices, 16 of 20 at ``cru_order`` and the
tops). The cases and proofs added after 8213f05 are not part of the
release. Release 1.0 is this pair of runs: ``make signoff`` (signoff-4,
with the B0 top's run repeated) and ``make release`` (release-1), both at
commit 8213f05.
