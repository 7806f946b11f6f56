Layout runs
===========

Each row is one run of the layout flow on one level, named by its run and
by the first twelve digits of the SHA-256 sum of the synthesized netlist
that it started from. Setup slack is taken at SS (0.63 V, 100 C) with ideal
clocks, 5% OCV, the SDC's uncertainty and wire estimates from placement.
Every slice figure rests on the typical-only SRAM view with the SDC's 10%
derate, and every top figure on partition views written from placed
partitions, so these figures are estimates. Hold, global routing and DRC
are not reached by placement and were not run.

=======  =========  ============  =======  ======  =========  =======  ========  =======  ========  ===============
Run      Level      Netlist       Stage    WNS ps  TNS ps     Hold     Overflow  DRC      Area um2  Record
=======  =========  ============  =======  ======  =========  =======  ========  =======  ========  ===============
place-0  cru_slice  earlier       3_place  -25.0   -61.8      not run  not run   not run  13,177    slice_floorplan
place-1  cru_slice  b6be4376d40a  3_place  0.0     0.0        not run  not run   not run  13,147    place_1
place-1  cru_order  478501220438  3_place  -36.7   -2,603.6   not run  not run   not run  9,141     place_1
place-1  cru        bc225122d671  3_place  -169.1  -12,790.1  not run  not run   not run  1,267     place_1
place-2  cru_slice  b6be4376d40a  3_place  0.0     0.0        not run  not run   not run  13,147
place-2  cru_order  29f7bf9f1323  3_place  -32.5   -874.7     not run  not run   not run  9,057
place-2  cru        bc225122d671  3_place  -180.0  -11,968.6  not run  not run   not run  1,254
=======  =========  ============  =======  ======  =========  =======  ========  =======  ========  ===============

Run place-2 is ``make place`` in a fresh clone of commit ac95efe with an
empty build folder, so its netlists were synthesized from the committed RTL.
Its cru_order netlist is newer than that of place-1. Its floorplan check
failed the same targets as place-1, with cru_order at 66.6% and chains of
1,397 to 1,402 flip-flops.

Area is the placed standard cells, taps and end caps left out, plus the
SRAM macros. At the top the partitions themselves (103,360 um2) are not
counted. The netlist of place-0 was an earlier slice netlist of 33,768 cells
and 8,240 flip-flops, whose sum was not kept.

Pictures
--------

``make LEVEL-place`` draws ``runs/LEVEL_place.png`` from the placed DEF. The
committed pictures are those of run place-1.

=========================  ===========================================
Picture                    Content
=========================  ===========================================
``cru_slice_place.png``    the slice master, run place-1
``cru_order_place.png``    cru_order, run place-1
``cru_place.png``          the top with its five partitions, run place-1
=========================  ===========================================
