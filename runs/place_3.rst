Placement on the second-round RTL
=================================

The second-round RTL gives the slice five scan chains and AXI4 ports without
the constant burst, strobe and last signals, registers the write-hazard
ports at the top near their south pins, and shortens several paths in
cru_order. For runs place-3 to place-6 each level was synthesized from a
clean export of the commit named below with ``make synth-LEVEL`` and placed
with ``make LEVEL-place``, 4 threads a run. The aim of this milestone is setup slack at SS better than
-36 ps at every level.

Results
-------

Run place-7 is ``make -j2 place`` in a clean export of commit 99076f9 with
an empty build folder, so its netlists were synthesized from the committed
RTL, whose last changes to the levels are commits c41cf9e (slice), 2fcf618
(cru_order) and 0cc7821 (top). The top was placed on views written from the
place-7 partitions. The cru_order netlist synthesized from commit 55f607d,
after two later changes to its assertions, has the same sum.

=========  ============  ======  ======  =========  ===========  ===============================
Level      Netlist       Worst   TNS     Cell um2   Utilization  Scan chains
=========  ============  ======  ======  =========  ===========  ===============================
cru_slice  6e32b9b1faaf  +35.7   0.0     6,265      59.2%        5 of 1,735 to 1,739
cru_order  fd2ba5d45d3e  +35.2   0.0     10,190     74.9%        6 of 1,528 to 1,533
cru        d470ef41c604  +73.4   0.0     1,333      (top)        2 of 588 to 589 (clk), 1 of 79 (pclk)
=========  ============  ======  ======  =========  ===========  ===============================

Slack is in ps. Every level meets the aim. The partitions are timed on
placement estimates, the top on global-route estimates (see below), all
with ideal clocks. The floorplan check passes the top and fails only the
utilization of the partitions: the slice at 59.2%, under 62% by 2.8
points, and cru_order at 74.9%, over it by 12.9 points. The cru_order
netlist has grown to 67,672 cells and 9,193 flip-flops with the pending
match of commit ec6a289. The slice's worst endpoints are its outputs
(``rsp_done_slot``), cru_order's the ``u_response.queue_count`` registers
and the top's the event counters. The top keeps 3 slew violations, the
worst 20.0 ps over the limit at ``rebuffer2079/A``.

Earlier runs on the new RTL
---------------------------

Run place-5 placed the three levels with the flow of commit d71fa50, and
place-6 cru_order and the top again.

=========  ====  ============  ========  ======  ========  =========  ===========
Level      Run   Netlist       RTL       Worst   TNS       Cell um2   Utilization
=========  ====  ============  ========  ======  ========  =========  ===========
cru_slice  5     02c7dee36893  8431914   +36.0   0.0       6,243      59.1%
cru_order  5     cf10f72f949e  0be3b3f   +19.4   0.0       9,459      69.6%
cru        5     d470ef41c604  0cc7821   +48.8   0.0       1,355      (top)
cru_order  6     0069bcf9c946  a38c84b   +37.0   0.0       9,316      68.5%
cru        6     d470ef41c604  0cc7821   +37.5   0.0       1,347      (top)
=========  ====  ============  ========  ======  ========  =========  ===========

The earliest runs used the placement flow of the first round.

=========  ====  ============  ========  ======  ========  ============================
Level      Run   Netlist       RTL       WNS     TNS       Flow
=========  ====  ============  ========  ======  ========  ============================
cru_slice  3     5b787a61b545  0b08359   -11.9   -106.1    placement of the first round
cru        3     d470ef41c604  0cc7821   -7.1    -7.1      placement of the first round
cru_order  4     a21065d71062  8431914   -54.4   -7,391.4  placement of the first round
=========  ====  ============  ========  ======  ========  ============================

In place-3 the top was placed on views of the place-3 slice and of the
place-2 cru_order. The edge registers took the write-hazard paths from
-169.1 ps to met. The worst path ran from ``u_order/bank_miss_credit[6]``
(173 ps out of the partition's view) through five buffers to
``u_slice3/miss_credit[0]``, with 123 ps in the wire across the north-row
slice and the BUFx2 after it.

In place-4 cru_order, still without registered configuration inputs,
missed the aim on the same paths as in place-1. The 24 worst endpoints are
``skid_entry`` or ``s2_entry`` registers of lanes 4, 5 and 7, and the two
worst paths start at the configuration ports:

=======  =============================  ======================================  =========================================
Slack    From                           To                                      Logic between
=======  =============================  ======================================  =========================================
-54.4    ``cfg_region_limit[0]``        ``g_lane[4].u_lane.s2_entry[80]``       OA211, OA222, OA332, OR2, AO331, AO21,
                                                                                NAND3, AO32, AO211, OA222, AOI21
-48.2    ``cfg_region_base[6]``         ``g_lane[5].u_lane.s2_entry[55]``       fan-out inverters, region compare
=======  =============================  ======================================  =========================================

The input arrives at 280 ps and the path ends at 723.1 ps against 668.7 ps
required. Placement now repairs setup after buffering, which met these
paths in place-5 (``g_lane[7].u_lane.s2_entry[56]`` at +28.2 ps), with
9,459 um2 of cells against 9,287 um2 in place-4 on a slightly different
netlist. The registers on the configuration inputs that Partition
interfaces asks for were not yet in the RTL of place-5, and the lanes still
compared against the ports.

Run place-6 placed cru_order again from commit a38c84b, which registers the
configuration on arrival (netlist ``0069bcf9c946``, 60,404 cells). It
placed with a worst slack of +37.0 ps, no ``cfg_region`` path among the
worst, 9,316 um2 of cells (68.5%) and six chains of 1,446 to 1,447
flip-flops. Its worst endpoints are ``u_response.queue_count`` (+37.0 ps)
and the lane outputs. The top, placed again on its views with the flow of
the next section, has a worst slack of +37.5 ps and 1,347 um2 of cells.

Slew at the top
---------------

Place-3 left 32 slew violations at the top on placement estimates, and 25
on global-route estimates of the same database, up to 166 ps over the
limit. The nets join registers and partitions across the die, such as the
request buses of ``u_slice2`` and ``u_slice3``, the write-hazard addresses
into ``u_order`` and a slice's response bus into ``u_order``. They run above
a north-row slice or up the central channel, which has no rows, so no
buffer can stand there. Placement prices every wire as an average signal
layer, so its repair cannot see them right. The top is now buffered
again on its global routes. Legalization moves the buffers that the repair
put over a partition, which makes their wires longer, so the repair keeps a
slew margin and runs again on the new routes.

=========================================  =========  ==========
Flow at the top                            Slew fail  Worst ps
=========================================  =========  ==========
repair on placement estimates (place-3)    25         -166.3
one round on global routes                 5          -197.6
three rounds, no margin                    16         -105.4
three rounds, 20% margin (place-5)         5          -58.7
the same, drivers upsized after (place-6)  4          -31.3
the same (place-7)                         3          -20.0
=========================================  =========  ==========

Each figure is counted on global-route estimates. Every row is the same top
netlist. The first two rows were placed on views of the earlier partition
placements above, the next two on those of place-5, the fifth on the place-5
slice and the place-6 cru_order, and the last on those of place-7. The five
pins left in place-5 lay on four nets, each running about 170 um north and
south across ``u_slice0``, between the row channel under ``u_order`` and the
one under the north row, at x = 130 to 138 um, behind a BUFx2 or an INVx1
that setup repair had put there. Upsizing those four drivers cleared all
five, but each new global route after legalization brings a few others over
the limit. Place-6 therefore upsizes the drivers of every net over its limit
in up to three rounds, each on a new global route (11, 5 and 2 drivers).
Four pins are left in place-6, with ``u_crossbar.req_color[24]`` (351.3 ps
against 320 ps) the worst, and three in place-7, so this is not closed.
Stronger partition output buffers were not tried.

What was not run
----------------

Placement reads the slow corner only. Hold, the clock tree and routing of
the top were not run. Only the early sign-off run (taps, SDC, exceptions
and constrained endpoints) was made, on the placed layouts of place-6 and
the place-5 slice. It passed both partitions and failed the top on two
items alone: the pending rows for the 172 constant AXI4 outputs match
nothing, because the new slice ports have no constant output, so these
rows must be removed. The slice
figures rest on the typical-only SRAM view with the SDC's 10% derate, and
the top figures on partition views written from placed partitions, so all
are estimates.
