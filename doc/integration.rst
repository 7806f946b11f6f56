Ingham-CRU integration
======================

Ingham-CRU is handed to the chip as one hard block, ``cru``, in two
revisions of the same frozen RTL. A0 is laid out on the base outline and B0
on the same outline without its southern band, for the B0 stepping in which
the system cache to the south grows. The block contains the check-and-order
partition ``cru_order`` (instance ``u_order``), four placements of the slice
``cru_slice`` (``u_slice0`` to ``u_slice3``) and 24 SRAM macros inside the
slices. Its signals route up to M7, and it takes its supply on M9 from the
processor's bump array. Every port and register is given in the interface
document, and the port budgets in the constraints document, section "Top
port budgets".

The delivered layouts are those of three runs on the RTL frozen at commit
355c4ab. Run a0-15 holds A0's levels ``cru_slice``, ``cru_order`` and
``cru``, and B0 places the same ``cru_order``. Run b0-6 is the B0 base with
spare cells (``cru_slice_b0`` and ``cru_b0``), and run eco-2 is its
revision-ID ECO (``cru_b0_eco``), which is B0 as delivered. They were laid
out by ``make signoff`` at commit 5ede853 (signoff-7), in which every level
ended its whole sign-off run in SIGNOFF PASS.

Each figure names the run that made it. Layout runs are rows of the table
in Layout runs, whole sign-off runs are listed in A0 outline and second
sign-off round and in A0 closure, with their figures in
``runs/signoff.csv``, and flat timing is the check described in Flat timing
and SLVT share.

Outlines
--------

The chip's frame is that of A0. B0 is as wide as A0, its west, north and
east edges lie on those of A0, and it gives up the southern 18.624 um of
A0. That is 97 steps of 0.192 um, the shortest length that is a whole
number of both the M4 and the M6 track pitch, rounded up from the
specification's 4% of the height (18.599 um), so the horizontal tracks of
the kept die stay where A0 has them. B0's origin therefore lies 18.624 um
above A0's, and a point at (x, y) in B0's own frame lies at
(x, y + 18.624) in the chip's frame.

========  =================  ==========  ==================  ==========
Revision  Die (um)           Area (um2)  Origin in the chip  Top level
========  =================  ==========  ==================  ==========
A0        290.615 x 464.984  135,131     0, 0                ``cru``
B0        290.615 x 446.360  129,719     0, 18.624           ``cru_b0``
========  =================  ==========  ==================  ==========

The partitions are placed as follows, each revision in its own frame, as
the floorplans in ``flow/lib/die_plan.tcl`` and ``flow/lib/die_plan_b0.tcl``
place them in runs a0-15 and b0-6.

============  ===========================  ===============================  ===========
Instance      A0 size, lower left (um)     B0 size, lower left (um)         Orientation
============  ===========================  ===============================  ===========
``u_order``   136 x 123, 4.592, 339.984    136 x 123, 4.592, 321.360        R0
top region    136 x 123, 149.592, 339.984  136 x 123, 149.592, 321.360
``u_slice0``  136 x 158, 4.592, 172        136 x 150.672, 4.592, 160.704    R0
``u_slice1``  136 x 158, 149.592, 172      136 x 150.672, 149.592, 160.704  MY
``u_slice2``  136 x 158, 4.592, 4          136 x 150.672, 4.592, 4.032      R0
``u_slice3``  136 x 158, 149.592, 4        136 x 150.672, 149.592, 4.032    MY
============  ===========================  ===============================  ===========

``cru_order`` and the top region keep their places in the chip. B0 places
the same ``cru_order`` layout, and a slice rebuilt 7.328 um shorter from
the A0 slice's netlist (level ``cru_slice_b0``, module ``cru_slice``).

Pins
----

The block has 2,962 pins: 179 on the north edge, 1,192 on the west edge,
63 on the east edge, 1,526 on the south edge and the two supply pins.
They were counted on the final DEFs of runs a0-15 and eco-2 by the pin
comparison, and equal those of both hand-off abstracts. Spans
are given in the chip's frame for A0. Signal pins are 0.024 x 0.084 um on M5, 0.084 x
0.024 um on M4, 0.070 x 0.032 um on M6 and 0.032 x 0.070 um on M7.

=============================  =====  ======  =====  ===================================
Ports                          Edge   Layers  Pins   Span along the edge (um)
=============================  =====  ======  =====  ===================================
``chk0_`` to ``chk7_``         west   M4, M6  1,192  y 341.568 to 461.408, 149 pins a
                                                     port, ``chk0_`` northmost
``free_``                      north  M5      100    x 52.800 to 92.424
``apb_``                       north  M5      79     x 209.856 to 249.336
``axi0_``, ``axi1_``           south  M7      720    x 20.864 to 124.320 and 165.888 to
                                                     269.280
``axi2_``, ``axi3_``           south  M5      720    x 20.880 to 124.296 and 165.888 to
                                                     269.304
``whz0_``, ``whz1_``           south  M5      86     x 141.168 to 149.448
``scan_in``                    east   M4, M6  29     y 404.928 to 441.864
``rst_n``, ``clk``,            east   M4, M6  5      y 398.400 to 404.576, in this order
``scan_en``, ``pclk``,                               from north to south
``presetn``
``scan_out``                   east   M4, M6  29     y 361.104 to 398.040
``VDD``, ``VSS``               none   M9      2      28 straps each, see Power
=============================  =====  ======  =====  ===================================

The AXI4 pins of each slice lie under that slice. The north row's buses run
south over the south row on M7, so ``axi0_`` and ``axi1_`` lie on M7 and
``axi2_`` and ``axi3_`` on M5 under the same x range.

In B0 every north, west and east pin keeps its position, layer and shape in
the chip's frame. Every south pin keeps its x, layer, shape and order and
moves 18.624 um north with the edge, so it keeps its distance from the
south edge. No north, west or east pin of A0 lies in the band (the lowest,
``chk7_``, starts at y 341.568 um), and the floorplan check fails a pin
there.

Port buffers
~~~~~~~~~~~~

The top's ports are buffered ahead of global placement (``buffer_ports``
inserted 1,916 input and 1,035 output BUFx4 buffers in runs a0-15 and b0-6).
The 2,784
buffers that stand between a die pin and a partition pin are placed in the
margin between the pin and the partition edge that it faces, in pin order,
and fixed before global placement:

=====  ========  ============================================
Edge   Buffers   Margin
=====  ========  ============================================
west   1,192     west of ``cru_order``, 456 rows of 3.51 um
north  100       over ``cru_order``
south  1,440     under the south row of slices
east   52        by the east edge
=====  ========  ============================================

The other port buffers are placed with the top's logic. After routing,
the ECO gives a port buffer the SLVT cell of the same footprint where its
path lies within 22 ps of zero setup: 8 in A0 (run a0-15) and 15 in B0
(run b0-6), all on check ports.

Clocks and resets
-----------------

=========  ==========  ==========  ========  =====================================
Clock      ``func``    ``shift``   Pin       Sinks
=========  ==========  ==========  ========  =====================================
``clk``    714 ps      10 ns       east, M4  45,246 registers and 24 SRAMs
``pclk``   10 ns       10 ns       east, M4  85 registers, all in the top
=========  ==========  ==========  ========  =====================================

The clocks are asynchronous to each other. The sinks are counted by flat
timing on runs a0-15 and eco-2.

Insertion delay
~~~~~~~~~~~~~~~

Flat timing on runs a0-15 (A0) and eco-2 (B0) gives the insertion delay from
the die's clock pin through the trees of all three levels to every register
and SRAM clock pin, at the midpoint of its early and late arrival, so the 5%
derates cancel. The modes give the same figures. Delays are in ps; each
partition column gives the mean of its flip-flops, and the slices' column
the least and largest of the four means.

========  ======  =========================  =====  =====  ===========  ===========  =======  ========
Revision  Corner  ``clk`` registers, mean    Skew   Top    ``u_order``  Slices       SRAMs,   ``pclk``,
                  (least to largest)                                                 mean     mean
========  ======  =========================  =====  =====  ===========  ===========  =======  ========
A0        SS      419.2 (408.2 to 446.8)     38.6   421.8  427.4        416.2 to     425.6    103.5
                                                                        418.5
A0        TT      318.0 (307.0 to 335.6)     28.5   315.6  320.8        313.7 to     325.0    77.1
                                                                        320.0
A0        FF      260.1 (247.5 to 274.1)     26.6   254.1  260.1        255.0 to     267.6    62.1
                                                                        264.6
B0        SS      441.3 (413.8 to 458.4)     44.6   419.4  439.0        440.5 to     455.3    90.2
                                                                        446.2
B0        TT      332.2 (312.6 to 344.0)     31.5   319.3  325.8        332.4 to     344.2    67.0
                                                                        335.3
B0        FF      270.0 (255.4 to 283.7)     28.2   262.4  261.7        269.6 to     280.9    54.3
                                                                        274.7
========  ======  =========================  =====  =====  ===========  ===========  =======  ========

The skew of ``pclk`` over its 85 registers is 1.5 ps or less in both
revisions.

The top's clock tree drives its own registers and the partitions' clock
pins. The tree builder balances the top's registers against the
partitions' measured clock arrival, and each partition's clock pin is then
delayed by a chain of BUFx12f buffers until the mean of its flip-flops lies
within half a buffer (about 9 ps at SS) of the top's mean; where a partition
is clocked later than the top's registers, those are delayed first. The
scheme and its bounds are given in the design specification, section
"Clock balance".

In run a0-15 the tree builder left every partition within 10.1 ps of the
top's registers, and ``u_order`` then took one delay buffer and the slices
none. In run b0-6 it left the partitions 9.4 to 55.6 ps early, and they
took four delay buffers (``u_order``), three (``u_slice0`` and
``u_slice1``) or one (``u_slice2`` and ``u_slice3``), which placed every
partition within 7.5 ps of the top's mean by the clock stage's timing. That
timing takes each partition's insertion delay from its view. Neither top
had its registers delayed. Flat timing on the final layouts agrees in A0,
where every partition's mean lies within 5.6 ps of the top's at SS, but
not in B0, where the partitions' means lie 19.6 to 26.8 ps after the top's
(see Open items).

``make signoff`` fails when the skew of ``clk`` over all registers in
``func`` exceeds 60 ps. The timing models carry the insertion delay as the
clock tree path of each clock pin, so the chip's tree builder can balance
the block's pins against its own sinks.

Resets
~~~~~~

=============  ==============================  ==================================
Reset          Minimum low time                Clears
=============  ==============================  ==================================
``rst_n``      64 ``clk`` cycles and four      every check, free, pending range,
               ``pclk`` cycles                 cache line, miss, writeback,
                                               counter and configuration
                                               register, and the AXI4
                                               interfaces (their ARESETn)
``presetn``    four ``pclk`` cycles and four   the APB side of the bridge only
               ``clk`` cycles
=============  ==============================  ==================================

These are the rules of the interface document, section "Reset lengths".
Both resets are asserted asynchronously, may be asserted at any time, alone
or together, and each is released through a synchronizer in its own
domain. While the main domain is in reset no traffic port is ready and
every APB access ends with PSLVERR. After a main reset the enable bit is 0,
so the traffic ports stay not ready until software has programmed the
region and the tag storage and set the enable. The APB manager that
configures the block must therefore not depend on its check, free or
write-hazard ports. In ``shift`` both resets must be held inactive.

Timing budgets and models
-------------------------

The top's port budgets are those of the constraints document, section "Top
port budgets", with every input driven by BUFx4_ASAP7_75t_L and every
output loaded with 5 fF. Each budget counts from the mean clock arrival at
the block's registers, not from the clock pin, so at SS it lies 419 ps
(A0) or 441 ps (B0) after the edge at the ``clk`` pin (flat timing on runs
a0-15 and eco-2). A check input may thus change at most 330 ps after the
clock edge as the registers see it. The minimum input and output delays
are 0 ps against the same reference. Inside the block the cycle is shared
between the levels as the design specification, section "Timing budgets",
gives.

The timing models are written from the block timed flat, with the three
netlists linked and each level's extracted parasitics read, one session for
each corner. Their arcs therefore run from the die pins, and they count
the clock tree from the clock pin, as ordinary block models do. The
partitions' own views are not used for them (see Hand-off views). The
hand-off SDC sets the port budgets against the register whose clock arrival
lies nearest the mean over all registers of the block at SS, and that
register serves every corner. Flat timing passes every mode and corner:
setup +6.6 ps at SS and hold +11.6 ps at FF in A0 (run a0-15), and +3.2 ps
and +10.5 ps in B0 (run eco-2), all in ``func``.

Sign-off's slack check passes at every level in signoff-7, with the worst
slacks below. It times each top on the partitions' views rather than flat,
so the tops' figures differ from those of flat timing.

================  ==========  =========
Level             Setup ps    Hold ps
================  ==========  =========
``cru_slice``     +30.6       +13.0
``cru_order``     +7.9        +11.5
``cru``           +12.6       +12.8
``cru_slice_b0``  +20.5       +10.3
``cru_b0``        +4.2        +13.7
``cru_b0_eco``    +4.7        +13.7
================  ==========  =========

Power
-----

``VDD`` and ``VSS`` are the block's only supply pins. Each is 28 straps of
1.8 um on M9, running from y 0.531 to 464.679 um in A0, VDD at x 9.408 um
and every 10 um after it, VSS 5 um east of each VDD strap. The top's M8
straps cross them at the same pitches, and the partitions' M6 straps meet
the top's M7 straps, which feed the mesh.

The block takes its supply from the processor's bump array. Each rail's
bumps lie on a 50 um grid centred on the die, VSS half a pitch off VDD in
both directions, and every bump lands on an M9 strap of its own net. The
top's floorplan writes the sites to ``build/cru/bumps.toml``, and
``signoff/cru_bumps.toml`` is a generated copy of that file, which CI
compares with the layout's. In A0 there are 54 VDD sites at x 20.308 +
50i um (i from 0 to 5) and y 19.992 + 50j um (j from 0 to 8), and 45 VSS
sites at x 45.308 + 50i um (i from 0 to 4) and y 44.992 + 50j um (j from 0
to 8). The bump array is fixed in the chip, so B0 takes the same sites in
the chip's frame, each 18.624 um lower in B0's own frame (VDD at y 1.368 +
50j um, VSS at y 26.368 + 50j um), and all 99 still lie on B0's die;
``signoff/cru_b0_bumps.toml`` is the generated copy of B0's list. Sign-off
takes these sites as the ideal supply points of the drop analysis.

The specification's 3% static drop on each rail is shared out as 2% for
the top and 1% for each partition, since the drops of the levels add. The
specification assumes 3.0 mW for each 256x128 SRAM and 1.8 mW for each
256x64 SRAM. Sign-off counts each SRAM at its Liberty power plus these
figures, 6.9 mW and 5.7 mW, so the drop is judged at more SRAM power than
the specification assumes (Power grid and slice clock slew).

================  ======  ======  ======  =========
Level             Limit   VDD     VSS     Run
================  ======  ======  ======  =========
``cru_slice``     1%      0.80%   0.55%   signoff-7
``cru_order``     1%      0.45%   0.44%   signoff-7
``cru``           2%      1.13%   1.28%   signoff-7
``cru_slice_b0``  1%      0.55%   0.65%   signoff-7
``cru_b0_eco``    2%      1.23%   1.18%   signoff-7
================  ======  ======  ======  =========

The worst sum of a top's drop and a slice's on one rail is 1.93% of the
3%, in A0 on VDD (1.13% and 0.80%). In B0 it is 1.83%, on VSS (1.18% and
0.65%).

The power of the block is taken by sign-off on the bench's workload run
(``+test=workload``, 4,993 ns with ``clk`` at 714 ps), in ``func`` at the
typical corner, with the activity of a simulation without cell delays, so
glitch power is left out. The top's figure counts each partition instance
at the power of its own level's run.

=======================  ========  ========  ======================
Part                     A0 mW     B0 mW     Run
=======================  ========  ========  ======================
each slice               54.42     54.30     signoff-7
of which its six SRAMs   39.12     39.11     signoff-7
``cru_order``            38.92     38.92     signoff-7
the top's own cells      8.88      9.11      signoff-7
the block                265.47    265.22    signoff-7
=======================  ========  ========  ======================

B0's figures are those of the ECO.

Test
----

Scan uses mux-D flip-flops (SDFH), stitched by location after global
placement into chains of at most 2,000 flip-flops, with separate chains for
``clk`` and ``pclk``. Each level's chains end on its own scan ports, and
the top brings all 29 out on the east edge. In ``shift`` the tester drives
``scan_en`` high, holds ``rst_n`` and ``presetn`` high, and runs both
clocks at 10 ns (100 MHz). Clock gates pass the clock in shift through
their test enable, which is ``scan_en``. In ``func`` ``scan_en`` must be
low.

==========  ===============  =======  ============================
Bits        Level            Clock    Flip-flops in each chain
==========  ===============  =======  ============================
0, 1        ``cru``          clk      643, 642
2           ``cru``          pclk     79
3 to 8      ``u_order``      clk      1,533 (bits 3 to 7), 1,528
9 to 13     ``u_slice0``     clk      1,739 (bits 9 to 12), 1,735
14 to 18    ``u_slice1``     clk      1,739 (bits 14 to 17), 1,735
19 to 23    ``u_slice2``     clk      1,739 (bits 19 to 22), 1,735
24 to 28    ``u_slice3``     clk      1,739 (bits 24 to 27), 1,735
==========  ===============  =======  ============================

The lengths are those of the floorplan check (``make floorplan-check``) on
the placed layouts of runs a0-15 and b0-6, and both revisions have the same
chains. Every flip-flop except the synchronizers' is in a chain, 45,321 in
all. A chain may invert between ``scan_in`` and ``scan_out``, so pattern
generation must take each chain's polarity from the netlist. The scan shift
check (``make scan-shift``) drives a pattern through every chain of the
final netlists of each level and of both tops; it passed all 29 chains of
A0 (run a0-15) and of B0, on the base (run b0-6) and on the ECO (run
eco-2).

Estimates
---------

The SRAMs (``fakeram_256x128`` and ``fakeram_256x64``) have a typical
Liberty view only, and the kit gives their layout as abstracts. The
following figures rest on that view and are estimates:

* every timing figure of the slice and every flat timing figure, which
  time the SRAMs from the typical view with a 10% derate at every corner,
  and the SRAM clock pins' insertion delay above.
* every power figure of the slice and the block, of which the SRAMs make
  156.5 mW of the partitions' 256.6 mW in A0 (signoff-7),
  and the drop figures of the slice and the top.

A0 and B0
---------

====================  ========================================  ========================================
Item                  A0                                        B0
====================  ========================================  ========================================
die                   290.615 x 464.984 um                      290.615 x 446.360 um, origin 18.624 um
                                                                north of A0's
levels                ``cru``, ``cru_order``, ``cru_slice``     ``cru_b0_eco`` (the ECO on ``cru_b0``),
                                                                ``cru_order``, ``cru_slice_b0``
slice outline         136 x 158 um                              136 x 150.672 um
slice utilization     61.9% placed (run a0-15), target 62%      65.1% placed (run b0-6), at most 66%
``cru_order``         61.0% placed (run a0-15)                  the same layout at the same place in the
                                                                chip
row channel between   10 um                                     6 um
the slice rows
north, west and east  as in Pins                                the same positions, layers and shapes in
pins                                                            the chip's frame (pin comparison)
south pins            on the south edge                         the same x, layers, shapes and order,
                                                                18.624 um north in the chip's frame
supply straps         y 0.531 to 464.679 um                     the same x and widths, y 0.468 to
                                                                446.049 um in B0's frame
bump sites            54 VDD and 45 VSS, as in Power            the A0 sites that lie on B0's die, in
                                                                the chip's frame: 54 VDD and 45 VSS,
                                                                each 18.624 um lower in B0's frame
placed cells          272,228 with signal pins (run a0-15)      274,842 with signal pins, 1,023 of them
                                                                spare cells (run eco-2)
SLVT share            7.6% in all, 2.1% in the slice, 19.1%     7.7% in all, 2.4% in the slice, 19.1%
                      in ``cru_order`` and 11.7% in the top     in ``cru_order`` and 10.9% in the top
                      (run a0-15), at most 25%                  (run eco-2), at most 25%
SLVT port buffers     8 (run a0-15)                             15 (run b0-6)
sign-off              SIGNOFF PASS at all three levels          SIGNOFF PASS at both levels and the
                      (signoff-7)                               ECO (signoff-7)
power and drop        as in Power                               as in Power
====================  ========================================  ========================================

Every other target of the specification is the same for both revisions.

Revision ID and spare cells
---------------------------

``ID`` (byte address 0x0FC) reads 0x4352_5501 in A0 and 0x4352_5502 in B0,
so that software and production test can tell the steppings apart. Bits
7:0 give the stepping, and the upper bits are the same in both. A0 is the
RTL frozen at commit 355c4ab. B0 is delivered as the ECO of
``eco/b0_revision_id`` (level ``cru_b0_eco``), a change in metal only on
the routed B0 top with spare cells (run b0-6), made as run eco-2. Its
cells, their places, the fill and every layer from V4 up are those of the
base, and its ports and pins are the base's. In run eco-2 the change took
13 spare cells of the top and routed 28 nets again.

B0's own levels hold spare cells for later changes of the same kind. A0
and ``cru_order``, which both revisions share, hold none.

==================  =======  =====  ==========================================
Level               Islands  Cells  Placed beside
==================  =======  =====  ==========================================
``cru_b0``          9        179    the configuration registers, the APB
                                    bridge, the crossbar (two), the check
                                    ports' buffers (two), the free port's
                                    buffers and the AXI4 port buffers (two)
``cru_slice_b0``    9        211    each bank's lookup, bump, miss buffer and
                                    writeback buffer registers, and the AXI4
                                    logic; in each of the four slices
==================  =======  =====  ==========================================

An island holds INVx2, BUFx2, NAND2x1, NOR2x1, AOI21x1, OAI21x1, XOR2x1,
AO22x1 and DFFASRHQNx1 cells and one TIEHIx1 and TIELOx1, in the mixes of
the plan's section "Spare cells". Every spare cell is named
``spare_ISLAND_KIND_N`` and fixed in place. Its inputs are on the island's
tie-low net (``spare_ISLAND_low``), except a flip-flop's SETN, which is on
the tie-high net, and its outputs are open. The spare flip-flops are held
in reset with their clock pins on the tie-low net.

A metal-only change is made as ``eco/b0_revision_id/eco.tcl`` makes it: on
the routed database of the level, each spare gate that the change needs is
taken nearest to the logic that it joins, its inputs are moved from the tie
net to their new nets, its output gets a new net, and the nets whose pins
changed lose their wires. The incremental global route gives them guides on
M2 to M4, and the router routes them while every other routed net is held
as a special net, so that nothing else moves. A spare flip-flop that must be
clocked has its CLK pin moved from the tie net to the nearest leaf net of
the clock tree (``clknet_leaf_*``). The change is proved by the equivalence
of the new netlist with the patched RTL, and sign-off's frozen check holds
the base's cells, places, fill and upper layers.

Hand-off views
--------------

The block is handed over once for each revision, as a folder of views
written from the final databases of its three levels. The views describe
the whole block, the top with ``cru_order`` and the four placements of
``cru_slice`` inside it.

Folder
~~~~~~

``make handoff-A0`` and ``make handoff-B0`` write ``build/handoff/A0`` and
``build/handoff/B0``, and ``make handoff`` writes both. A revision names
its top level and its partition levels, and a B0 level keeps the module of
its A0 level, so both folders hold the same file names. The prerequisites
of the target are the final databases of the three levels, and the target
fails while one of them is missing. No hand-off file is committed.

======================  ================================================  ===============================
File                    Content                                           Written by
======================  ================================================  ===============================
``cru.gds``             the whole block, the partitions' GDS merged in    the layout flow (final GDS of
                                                                          the top), copied
``cru.lef``             abstract of the top, every layer in use blocked   the router, from the top's
                        over the die                                      final database
``cru.CORNER.lib``      timing model of the block in ``func`` at the      the timer, flat, one session
                        slow, typical and fast corners                    a corner
``MODULE.v``            netlists of ``cru``, ``cru_order`` and            the router, from each final
                        ``cru_slice``, without taps, end caps and fill    database
``MODULE.CORNER.spef``  parasitics of the same three at each corner       the router's extraction
``cru.MODE.sdc``        constraints of ``func`` and ``shift``, written    the timer, flat
                        flat
``manifest.rst``        every file with its SHA-256, the SHA-256 of each  ``scripts/handoff_manifest.py``
                        database, the commit and the read-back results
======================  ================================================  ===============================

The netlists and SPEF files are the ones that flat timing reads
(``6_final.v`` and ``6_final.CORNER.spef`` of each level), and the target
checks that they were written from the present databases. It also checks
that no database changed while the folder was written. The logs of every
session stay in ``build/handoff/work/REVISION``.

Times and capacitances are in ps and fF in the timing models and the SDC
files. The SPEF files give their own units in their headers. The three SPEF
files of a level come from one extraction, because the kit's extraction
rules hold a single corner. The SRAM cells of the GDS are empty, since the
kit gives the SRAMs as abstracts only.

Timing models and constraints
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The timing models and the SDC files are written from the block timed flat,
with the three netlists linked under ``cru``, the top's SPEF file read onto
the top and each partition's file onto each of its instances. Each corner's
model is written in a session of its own, from the ``func`` constraints
without their ``set_driving_cell`` lines, because the model would otherwise
count the port driver into every arc. The partitions' own timing views are
not used, because they are written without the wires inside the
partitions. On the databases of runs a0-8 and a0-9, a slow model of the top
built on those views had its 1,038 clock-to-output arcs 70 ps earlier on
average (243 ps at most) and its clock tree 74 ps shorter than the flat
model.

Each mode's SDC is the level's own SDC, read by the timer in that mode and
written out flat with its driving cells. Its port budgets refer to the
register whose clock arrival lies nearest the mean over all registers of
the block at the slow corner, as in flat timing.

Read-back
~~~~~~~~~

Each view is read once by the tool that takes it, and a view that cannot be
read fails the target.

======================  ==================================  ==================================================
Views                   Read by                             Checked
======================  ==================================  ==================================================
GDS                     KLayout                             ``cru`` is the only top cell and spans the die of
                        (``scripts/handoff_gds.py``)        the abstract, ``cru_order`` and ``cru_slice``
                                                            have layout and are placed as often as the top
                                                            netlist places them, and every other cell but the
                                                            SRAMs has layout
abstract and models     the timer, under                    the block of the abstract and the cell of the
                        ``tests/cases/handoff_top.v``, one  model have the same signal pins with the same
                        session a corner                    directions, and setup and hold paths run through
                        (``scripts/handoff_block.tcl``)     a check port and the APB port both ways
netlists, SPEF and SDC  the timer, flat                     the netlists link, every driver with a load has
                        (``scripts/handoff_flat.tcl``),     parasitics, the SDC names no missing object, and
                        ``func`` at three corners and       both clocks reach registers
                        ``shift`` at the slow and fast
                        corners
SDC                     the same runs at the slow corner    the written SDC gives the same count of
                                                            unconstrained endpoints, WNS, TNS and violations
                                                            as the level's own SDC
======================  ==================================  ==================================================

Both hand-offs were made by ``make handoff`` from the final databases of
run a0-15 (A0) and of runs b0-6 and eco-2 (B0), in 167 s each beside other
runs. Every read-back passed. The abstracts are 290.615 x 464.984 um and
290.615 x 446.360 um, each with 2,960 signal pins, the same as its model's
at every corner and as its final DEF's. Each GDS has the top cell ``cru``
alone, with one ``cru_order`` and four ``cru_slice``. In the flat runs 141
(A0) and 1,061 (B0) drivers without a load have no wire and no parasitics,
and every other driver has both. B0's count includes the open outputs of
its unused spare cells.

==========  ==========  ===========  ==========  ===========  ==========
Mode        Corner      A0 setup ps  A0 hold ps  B0 setup ps  B0 hold ps
==========  ==========  ===========  ==========  ===========  ==========
``func``    slow        +6.6         +30.6       +3.2         +30.6
``func``    typical     +104.9       +19.3       +100.5       +17.9
``func``    fast        +156.3       +11.6       +153.7       +10.5
``shift``   slow        +6,448.8     +30.6       +6,468.4     +30.6
``shift``   fast        +6,677.4     +11.6       +6,686.2     +10.5
==========  ==========  ===========  ==========  ===========  ==========

These equal the figures of flat timing on the same databases at the slow
corner and for hold. Setup at the typical and fast corners differs, because
flat timing takes the reference register at each corner. In A0 flat timing
reads 5.5 ps more in ``func`` at the typical corner, 6.0 ps more at the
fast corner and 11.2 ps more in ``shift`` at the fast corner, and in B0 it
differs by 0.3 ps at most.

``make test-handoff`` (30 s) passes only when the checks fail on four copies
of the A0 folder with one file broken. The lines below were printed on an
earlier A0 folder, and the target has not yet been run on the folder of
run a0-15.

==================================  ===================================================================
Copy                                What the check printed
==================================  ===================================================================
abstract without ``chk0_valid``     ``FAIL pins: 0 only in the abstract (), 1 only in the model
                                    (chk0_valid), 0 of another direction ()``
``func`` SDC naming ``apb_pselx``   the timer's warning ``port 'apb_pselx' not found``, which fails the
                                    session
slice SPEF with its first net only  ``FAIL 184420 loaded drivers have no or partial parasitics``
GDS with an empty ``cru_slice``     ``FAIL cell cru_slice holds no layout``
==================================  ===================================================================

Pin comparison
~~~~~~~~~~~~~~

``scripts/compare_pins.py`` compares the pins of the two revisions twice,
from the final DEF of each top and from each hand-off abstract, and checks
each abstract against its own DEF. It places B0 in the chip's frame as in
Outlines, taking the band as A0's height less B0's. A pin belongs to the
edge that its shapes touch, and the supply pins are judged apart.

=====================  ==========================================================================
Pins                   Rule
=====================  ==========================================================================
north, west and east   the same shapes on the same layers at the same place in the chip's frame
south                  the same shapes on the same layers at the same place relative to the die's
                       south-west corner, so moved north by the band in the chip's frame, and the
                       same order from west to east
supply                 the same layers and widths at the same place in the chip's frame, with
                       each strap's north end in place and its south end at the same distance
                       from the south edge
on two edges or none   the same shapes at the same place in the chip's frame, and listed
=====================  ==========================================================================

B0 must also be as wide as A0 and at most 96% as tall, and a pin of one
revision alone is a fault. The script prints a line for each class of pins
with its count and verdict, up to ten lines of detail for each fault, and
ends with ``PINS MATCH`` (exit 0) or ``PINS DIFFER`` (exit 1). A file that
is missing or holds a pin statement that it does not read ends it with
exit 2.

``make compare-pins`` compares the two revisions. On runs a0-15 and eco-2
it printed, for the DEFs and again for the abstracts:

.. code-block:: text

   PASS DEF north: 179 of 179 pins in place (M5)
   PASS DEF west: 1192 of 1192 pins in place (M4, M6)
   PASS DEF east: 63 of 63 pins in place (M4, M6)
   PASS DEF south: 1526 of 1526 pins moved by the band (M5, M7)
   PASS DEF south order: 1526 pins in A0, 1526 in B0, the same from west to east
   PASS DEF supply: 2 of 2 pins with ends that follow the die edges within a row (M9)
   PASS A0 views: abstract and DEF give the same 2962 pins and die
   PASS B0 views: abstract and DEF give the same 2962 pins and die
   PINS MATCH: north, west and east pins in place, south pins moved by the band in the same order

The supply straps end at the core's edges, which lie on the 0.27 um row
grid, and B0's band is no whole number of rows, so B0's straps end 6 nm
short of A0's north end in the chip's frame and 0.468 um above the south
edge against A0's 0.531 um. The comparison therefore allows a strap's ends
to lie up to one row from where the die edges put them.

``make test-compare-pins`` (11 s) runs the comparison on reduced copies of
the A0 pins made by ``tests/cases/reduced_pins.py``. Each copy of the final
DEF and abstract has a die of 290.615 x 446.384 um, the tallest in DEF
units that is at most 96% of A0, so the band is 18.6 um (B0 itself gives
up 18.624 um). North, west and
east pins move down by the band, south pins stay at the south edge, and the
supply straps lose the band at their north end. The other DEF sections are
copied as they are and not read. The target passes only when the good copy
passes and the three broken ones fail on their fault alone.

================  ===========================================================================
Copy              Change and result
================  ===========================================================================
``good``          none, ``PINS MATCH``
``west_track``    ``chk0_valid`` moved north by one M4 track (0.048 um), ``FAIL DEF west:
                  1191 of 1192 pins in place`` and the same for the abstract, nothing else
``south_swap``    the neighbours ``axi2_araddr[0]`` and ``axi2_araddr[1]`` on M5 exchanged,
                  ``FAIL DEF south: 1524 of 1526 pins moved by the band`` and ``FAIL DEF south
                  order``, the same for the abstract, nothing else
``supply_short``  the VDD straps 0.5 um short at their north end, ``FAIL DEF supply: 1 of 2
                  pins with ends that follow the die edges within a row`` and the same for the
                  abstract, nothing else
================  ===========================================================================

Open items
----------

``signoff/pending`` holds no row. In signoff-7 every level of A0, the B0
base and the ECO ended its whole sign-off run in SIGNOFF PASS on the
delivered layouts, and the project's own checks passed: flat timing, the
SLVT share, the floorplan check, the scan shifts, the hand-off read-back
and the pin comparison. ``make release`` has not been run on these
layouts. Release 1.0 (signoff-4) and the layouts of signoff-6, which
were meant for a release 1.1 that was never declared, were laid out from
RTL older than commit 355c4ab and are superseded.

Known weaknesses of the views and checks:

* The specification gives no rule for the supply pins. The comparison
  holds each strap to its x, width and layer in the chip's frame, and its
  ends to within one row of where the die edges put them.
* The timing models leave out the exceptions that end at ports (the bounds
  on ``scan_out``), so a model times those outputs as ordinary outputs.
* The top's own sign-off takes the reference register of the port budgets
  among the top's registers alone. An earlier version of the hand-off wrote
  the SDC on the top with the partitions' views, and so took that register.
  Timed flat, that SDC missed hold by 11.1 ps at the fast corner at
  ``u_slice2/u_axi.r_data[52]`` in both modes.
* The tree builder balanced the two revisions' tops differently from runs
  with small changes to their inputs: one B0 top left its south slices
  60 ps after its registers. The clock stage now delays the top's
  registers where that happens, but this step has not yet had to act on a
  delivered layout.
* In B0 the clock balance of the clock stage does not hold on the final
  layout. Flat timing on runs b0-6 and eco-2 clocks the partitions'
  flip-flops 19.6 to 26.8 ps after the top's registers at SS on the mean,
  where the design specification, section "Clock balance", leaves at most
  half a buffer (about 9 ps). The clock stage had placed them within
  7.5 ps by the partitions' views, after 12 delay buffers, on wires
  estimated from placement. Routed, the B0 top's registers are clocked
  57 ps earlier than that estimate and the partitions' flip-flops only 38
  to 42 ps earlier (in A0 every level 32 to 40 ps), so the estimate of the B0 top's
  longer register tree (3,009 um of wire against 2,610 um in A0) misleads
  the balance. The skew of ``clk`` stays within the 60 ps bound (44.6 ps)
  and every mode and corner meets timing.
* B0's setup margin is small. Flat timing leaves 3.2 ps at SS (run eco-2,
  at ``u_order/lane_count[1][2]``), and sign-off's slack check leaves
  4.2 ps on the B0 base's top and 4.7 ps on the ECO's (signoff-7).
