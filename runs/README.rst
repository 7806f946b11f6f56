Layout runs
===========

Each row is one run of the layout flow on one level, named by its run and
by the first twelve digits of the SHA-256 sum of the synthesized netlist
that it started from. Setup slack is taken at SS (0.63 V, 100 C) with 5%
OCV and the SDC's uncertainty. Placement is timed with ideal clocks and
wires estimated from placement, except the top from run place-5 on, which
is timed on estimates from a global route. From the clock tree on, the
clocks are propagated, both the slow and the fast corner are loaded, and
Hold gives the worst hold slack over both. The wires are then estimated
from placement (``4_cts``) or from global routes (``5_1_grt``), or
extracted with the platform's rules (``5_2_route``, ``6_eco``). Overflow is
that of the last global route, and DRC counts every violation of the full
check after routing. Every slice figure rests on the typical-only SRAM view
with the SDC's 10% derate, and every top figure on partition views written
from placed partitions up to run place-7 and from routed ones after it, so
these figures are estimates.

=======  ============  ============  =========  ======  =========  =======  ========  =======  ========  ===============
Run      Level         Netlist       Stage      WNS ps  TNS ps     Hold     Overflow  DRC      Area um2  Record
=======  ============  ============  =========  ======  =========  =======  ========  =======  ========  ===============
place-0  cru_slice     earlier       3_place    -25.0   -61.8      not run  not run   not run  13,177    slice_floorplan
place-1  cru_slice     b6be4376d40a  3_place    0.0     0.0        not run  not run   not run  13,147    place_1
place-1  cru_order     478501220438  3_place    -36.7   -2,603.6   not run  not run   not run  9,141     place_1
place-1  cru           bc225122d671  3_place    -169.1  -12,790.1  not run  not run   not run  1,267     place_1
place-2  cru_slice     b6be4376d40a  3_place    0.0     0.0        not run  not run   not run  13,147
place-2  cru_order     29f7bf9f1323  3_place    -32.5   -874.7     not run  not run   not run  9,057
place-2  cru           bc225122d671  3_place    -180.0  -11,968.6  not run  not run   not run  1,254
place-3  cru_slice     5b787a61b545  3_place    -11.9   -106.1     not run  not run   not run  13,119    place_3
place-3  cru           d470ef41c604  3_place    -7.1    -7.1       not run  not run   not run  1,295     place_3
place-4  cru_order     a21065d71062  3_place    -54.4   -7,391.4   not run  not run   not run  9,287     place_3
place-5  cru_slice     02c7dee36893  3_place    0.0     0.0        not run  not run   not run  13,266    place_3
place-5  cru_order     cf10f72f949e  3_place    0.0     0.0        not run  not run   not run  9,459     place_3
place-5  cru           d470ef41c604  3_place    0.0     0.0        not run  not run   not run  1,355     place_3
place-6  cru_order     0069bcf9c946  3_place    0.0     0.0        not run  not run   not run  9,316     place_3
place-6  cru           d470ef41c604  3_place    0.0     0.0        not run  not run   not run  1,347     place_3
place-7  cru_slice     6e32b9b1faaf  3_place    0.0     0.0        not run  not run   not run  13,288    place_3
place-7  cru_order     fd2ba5d45d3e  3_place    0.0     0.0        not run  not run   not run  10,190    place_3
place-7  cru           d470ef41c604  3_place    0.0     0.0        not run  not run   not run  1,333     place_3
slice-1  cru_slice     5b787a61b545  5_2_route  0.0     0.0        +2.3     0         446      13,755    partition_route
slice-2  cru_slice     02c7dee36893  5_2_route  0.0     0.0        +8.1     1         7        13,856    partition_route
slice-3  cru_slice     02c7dee36893  5_2_route  0.0     0.0        +0.4     1         0        13,857    partition_route
slice-4  cru_slice     02c7dee36893  5_2_route  0.0     0.0        +8.5     0         0        14,247    partition_route
route-1  cru_slice     02c7dee36893  6_eco      0.0     0.0        +10.7    1         0        13,941    partition_route
route-1  cru_order     cf10f72f949e  6_eco      0.0     0.0        +11.0    0         0        10,128    partition_route
route-2  cru_order     0069bcf9c946  6_eco      0.0     0.0        +10.5    0         0        9,939     partition_route
route-3  cru_slice     6e32b9b1faaf  6_eco      0.0     0.0        +13.0    0         0        14,011    partition_route
route-3  cru_order     fd2ba5d45d3e  6_eco      0.0     0.0        +10.2    0         0        10,876    partition_route
final-1  cru_slice     6e32b9b1faaf  6_final    0.0     0.0        +13.0    0         0        14,011    final_1
final-1  cru_order     fd2ba5d45d3e  6_final    0.0     0.0        +10.2    0         0        10,876    final_1
final-1  cru           d470ef41c604  5_1_grt    -61.8   -635.1     -5.3     1,671     not run  1,466     final_1
final-2  cru           d470ef41c604  5_1_grt    0.0     0.0        -25.6    2         not run  1,198     final_1
final-3  cru           d470ef41c604  5_1_grt    0.0     0.0        -27.4    2         not run            final_1
final-4  cru           d470ef41c604  6_final    0.0     0.0        -42.0    0         0        1,198     final_1
final-5  cru           d470ef41c604  5_1_grt    0.0     0.0        -24.4    1         not run            final_1
final-6  cru           d470ef41c604  6_final    0.0     0.0        -43.0    0         0        1,394     final_1
a0-1     cru_slice     cc9c3ecb6303  5_1_grt    0.0     0.0        +8.9     5         not run  13,871    a0_outline
a0-1     cru_order     fd2ba5d45d3e  6_eco      0.0     0.0        -9.5     0         0        10,954    a0_outline
a0-2     cru_slice     cc9c3ecb6303  6_final    0.0     0.0        +11.0    0         0        14,025    a0_outline
a0-2     cru_order     fd2ba5d45d3e  6_final    0.0     0.0        +6.2     0         0        11,139    a0_outline
a0-3     cru           c423a476c63a  5_1_grt    0.0     0.0        -6.6     1 to 7    not run            a0_outline
a0-4     cru_slice     cc9c3ecb6303  6_final    0.0     0.0        +12.8    0         0        14,002    a0_outline
a0-4     cru_order     fd2ba5d45d3e  6_final    0.0     0.0        +10.9    0         0        11,069    a0_outline
a0-5     cru           c423a476c63a  6_final    0.0     0.0        -3.2     1         0        1,469     a0_outline
a0-6     cru_order     fd2ba5d45d3e  6_final    0.0     0.0        +10.8    0         0        11,067    a0_outline
a0-7     cru           c423a476c63a  6_final    0.0     0.0        -8.3     0         0        1,476     a0_outline
a0-8     cru_slice     cc9c3ecb6303  6_final    0.0     0.0        +11.6    0         0        14,024    a0_outline
a0-9     cru_order     fd2ba5d45d3e  6_final    0.0     0.0        +10.4    0         0        11,066    a0_outline
a0-9     cru           c423a476c63a  6_final    0.0     0.0        -0.4     0         0        1,490     a0_outline
b0-1     cru_slice_b0  cc9c3ecb6303  6_final    0.0     0.0        +12.1    0         0        13,991    b0_slice
b0-2     cru_slice_b0  cc9c3ecb6303  6_final    0.0     0.0        +12.0    0         0        13,965    b0_slice
a0-13    cru_slice     4135152d24ef  6_report   0.0     0.0        +10.9    0         0        13,994    a0_closure
a0-13    cru_order     1f2b7440debd  6_report   0.0     0.0        +10.3    0         0        11,042    a0_closure
a0-13    cru           c423a476c63a  6_report   -2.5    -5.2       +12.7    1         0        1,726     a0_closure
b0-3     cru_slice_b0  4135152d24ef  6_report   0.0     0.0        +11.6    0         0        14,017    a0_closure
b0-3     cru_b0        c423a476c63a  6_report   0.0     0.0        +12.9    0         0        1,787     a0_closure
a0-14    cru_slice     4135152d24ef  6_report   0.0     0.0        +10.9    0         0        13,994    a0_closure
a0-14    cru_order     d85061965e1c  6_report   0.0     0.0        +9.6     0         0        10,920    a0_closure
a0-14    cru           c423a476c63a  6_report   0.0     0.0        +12.3    1         0        1,759     a0_closure
b0-4     cru_slice_b0  4135152d24ef  6_report   0.0     0.0        +11.6    0         0        14,017    a0_closure
b0-4     cru_b0        c423a476c63a  6_report   0.0     0.0        +13.4    0         0        1,822     a0_closure
b0-5     cru_slice_b0  4135152d24ef  6_report   0.0     0.0        +11.5    0         0        14,034    b0_eco
b0-5     cru_b0        c423a476c63a  6_report   0.0     0.0        +12.5    0         0        1,884     b0_eco
eco-1    cru_b0_eco    c423a476c63a  6_report   0.0     0.0        +12.5    0         0        1,884     b0_eco
a0-15    cru_slice     2077e579817d  6_report   0.0     0.0        +13.0    1         0        13,978    decode_mend
a0-15    cru_order     caf844a33be7  6_report   0.0     0.0        +11.5    0         0        10,795    decode_mend
a0-15    cru           c423a476c63a  6_report   0.0     0.0        +12.8    0         0        1,729     decode_mend
b0-6     cru_slice_b0  2077e579817d  6_report   0.0     0.0        +10.3    0         0        14,025    decode_mend
b0-6     cru_b0        c423a476c63a  6_report   0.0     0.0        +13.8    0         0        1,802     decode_mend
eco-2    cru_b0_eco    c423a476c63a  6_report   0.0     0.0        +13.8    0         0        1,802     decode_mend
=======  ============  ============  =========  ======  =========  =======  ========  =======  ========  ===============

Run place-2 is ``make place`` in a fresh clone of commit ac95efe with an
empty build folder, so its netlists were synthesized from the committed RTL.
Its cru_order netlist is newer than that of place-1. Its floorplan check
failed the same targets as place-1, with cru_order at 66.6% and chains of
1,397 to 1,402 flip-flops.

Runs place-3 to place-7 follow the second-round RTL, and Placement on the
second-round RTL names the commit of each netlist. Run place-7 is ``make
-j2 place`` in a clean export of commit 99076f9. Runs slice-1 to slice-4
and route-1 to route-3 take the partitions through the clock tree, routing
and the ECO, as Clock tree and routing of the partitions describes. In
these runs the top was not taken past placement, and of sign-off only the
early run was made, on the placed layouts of place-6, as Placement on the
second-round RTL records.

Run final-1 finishes the route-3 partitions (fill, final DEF and GDS, views
from the routed layout). Runs final-1 to final-6 take the top from its
floorplan on those views, and final-6 routes it to its final GDS, as
Finished partitions and the top's clock tree describes. The partition rows
of final-1 keep the DRC count of the ECO stage. The whole sign-off run on
the final slice is recorded in First whole sign-off of the slice, and that
on cru_order in First whole sign-off of cru_order.

Runs a0-1 to a0-9 take every level to the A0 outline, sized for 62%
placed utilization, as A0 outline and second sign-off round records. Run
a0-1 is made at commit 9dba151, and a0-2 at 96ca850 (slice) and 096d105
(cru_order). Run a0-3 is a series of
top runs at commits 367becd to 2d47e8e, whose global routes were 1 to 7
tracks over. Runs a0-4 are made at 2d47e8e, a0-5 at 1499bec, a0-6 at
1117204, a0-7 at d609ebe and a0-8 at e90ee4c; run a0-9 is cru_order laid out
at e90ee4c with the views of 5eff603, and the top at 5eff603. Flow and
sign-off setup of cru_order compares the flow's timing of runs a0-8 and a0-9
with sign-off's.

Runs b0-1 and b0-2 lay out the B0 slice from the netlist of run a0-8, as
B0 slice records. Run b0-1 is made with the flow of commit 31f1673, and b0-2
at commit 3a93437.

Runs a0-10 to a0-14 and b0-3 and b0-4 are described in A0 closure. Runs
a0-10 to a0-12 were made in a build folder that was lost with its machine,
so only the figures that A0 closure quotes were kept, and they have no row.
Runs a0-13 and b0-3 are the layouts of commit 592c88a (``make signoff`` run
signoff-2), and a0-14 and b0-4 those of commit 447f5c3 (signoff-3), each
made by ``make -j3 signoff`` in a clean clone at 6 threads a level.
signoff-4 made them again at commit 8213f05 with final DEFs equal byte
for byte, so they have no rows of their own, and release-1 (``make
release``) ran the release bars on those layouts. Their
figures are those of the last report (``6_report``), which times the final
layout on OpenROAD's extraction of its DEF at the slow and fast corners.
The a0-13 top row is before the SLVT port buffers of A0 closure; with them
it read +3.3 ps. From a0-13 on, the slice's netlist is synthesized with the
340 ps AXI4 budget, so its sum changed, and the B0 slice is laid out from
the same netlist as the A0 slice.

Run b0-5 lays out B0's own levels again with their spare cells, from the
netlists of a0-14, and eco-1 is the revision-ID ECO on the routed B0 top of
b0-5, whose netlist it shares, as B0 spare cells and revision-ID ECO
records. Both were made in one build folder with the flow of this
release, where A0 and ``cru_order`` were rebuilt with final DEFs equal to
those of release 1.0. The area of b0-5 and eco-1 counts the spare cells.
signoff-6 (``make -j3 signoff`` at commit fa42143 in a clean clone) made
every level again, with final DEFs equal byte for byte to those of a0-14
for A0 and ``cru_order`` and of b0-5 and eco-1 for B0.

Area is the placed standard cells, taps and end caps left out, plus the
SRAM macros. At the top the partitions themselves (103,360 um2) are not
counted. The netlist of place-0 was an earlier slice netlist of 33,768 cells
and 8,240 flip-flops, whose sum was not kept.

Runs a0-15, b0-6 and eco-2 lay out every level again from the RTL frozen
at commit 355c4ab, whose partitions' netlists are new and whose tops'
netlists are unchanged, as Base correction and failed-read mend records.
They were made by ``make`` in the working build folder and again by
signoff-7 (``make -j3 signoff`` at commit 5ede853 in a clean clone with an
empty build folder), with final DEFs equal byte for byte.

Pictures
--------

``make LEVEL-place`` draws ``runs/LEVEL_place.png`` from the placed DEF. The
committed pictures are those of run a0-15 (the slice, cru_order and the
top) and b0-6 (the B0 slice and the B0 top, with their spare islands).

============================  ===========================================
Picture                       Content
============================  ===========================================
``cru_slice_place.png``       the slice master, run a0-15
``cru_order_place.png``       cru_order, run a0-15
``cru_place.png``             the top with its five partitions, run a0-15
``cru_slice_b0_place.png``    the B0 slice master, run b0-6
``cru_b0_place.png``          the B0 top with its five partitions, run b0-6
============================  ===========================================
