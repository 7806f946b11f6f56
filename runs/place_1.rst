First placement of the three levels
===================================

Run place-1 took each level from its synthesized netlist through the
floorplan, scan swap, two timing-driven global placements with the scan
chains stitched between them, design repair and detailed placement, with
the flow at commit 6631ffa. The top was placed on views written from the
placed partitions of the same run. The aim of this milestone is setup slack
at SS better than -36 ps at each level.

Results
-------

=========  ============  =======  =========  =========  ===========  ===========
Level      Netlist       WNS ps   TNS ps     Cell um2   Utilization  Scan chains
=========  ============  =======  =========  =========  ===========  ===========
cru_slice  b6be4376d40a  0.0      0.0        6,125      58.6%        4 of 2,077 to 2,078
cru_order  478501220438  -36.7    -2,603.6   9,141      67.2%        6 of 1,431 to 1,432
cru        bc225122d671  -169.1   -12,790.1  1,267      (top)        2 of 496 (clk), 1 of 79 (pclk)
=========  ============  =======  =========  =========  ===========  ===========

The slice meets the aim, cru_order misses it by 0.7 ps and the top by
133 ps. Utilization counts cells and macros over the partition outline.

Worst paths
-----------

The failing endpoints below are grouped by start and end, with each
group's worst slack and its number of failing endpoints. Every group is
listed.

cru_order
~~~~~~~~~

cru_order has 315 failing endpoints.

=======  =====  ====================================  ==========================================
Slack    Ends   From                                  To
=======  =====  ====================================  ==========================================
-36.7    60     ``cfg_region_base`` (port)            ``g_lane[*].u_lane.skid_entry``
-35.6    135    ``cfg_region_base`` (port)            ``g_lane[*].u_lane.s2_entry``
-27.5    15     ``cfg_region_limit`` (port)           ``g_lane[*].u_lane.skid_entry``
-24.9    14     ``g_hazard[1].u_hazard.head_line``    ``head_line``, ``queue_write``,
                                                      ``queue_count`` of the same port
-23.8    32     ``g_lane[*].u_lane.s2_entry``         ``s2_entry``, ``skid_count`` of the lane
-23.3    7      ``cfg_region_limit`` (port)           ``g_lane[*].u_lane.s2_entry``
-16.7    17     ``u_free.g_entry[18].end_q``          ``s2_entry``, ``skid_count``,
                                                      ``skid_read``, ``skid_write`` of a lane
-10.0    1      ``u_response.bank_miss_credit``       ``bank_miss_credit`` (port)
-8.2     27     lane output registers                 ``lane_tag``, ``lane_set``, ``lane_color``,
                                                      ``lane_id``, ``lane_valid`` (ports)
-5.1     5      ``u_response.evt_*``                  ``evt_revoke``, ``evt_check`` (ports)
-1.4     2      ``u_free.order_head``                 ``u_sequencer.load_start``
=======  =====  ====================================  ==========================================

The worst path starts at the configuration port ``cfg_region_base[9]``,
which the SDC gives 280 ps outside the partition. Four inverters fan it out
to the eight lanes (53 ps) and one INVx1 stage takes 65 ps. Nine AND-OR
stages, a full adder, an XNOR and an OAI21 of the region compare follow
before ``g_lane[5].u_lane.skid_entry[1][65]`` (arrival 695.5 ps, required
658.9 ps). The configuration is static while traffic runs, but the path is
timed as a single-cycle path from a top register, so the fix lies in the
RTL or in a proved exception. The hazard port, lane and pending match paths
are logic within one cycle.

cru
~~~

The top has 152 failing endpoints.

=======  =====  ===================================  ===================================
Slack    Ends   From                                 To
=======  =====  ===================================  ===================================
-169.1   34     ``whz0_addr`` (south edge)           ``u_order/whz_addr``
-159.3   1      ``u_order/whz_ready``                ``whz0_ready`` (south edge)
-144.4   1      ``whz1_valid`` (south edge)          ``u_order/whz_valid``
-141.8   28     ``u_config.tag_base_low``            ``u_slice2/cfg_tag_base``
-139.1   28     ``u_config.tag_base_low``            ``u_slice3/cfg_tag_base``
-130.8   34     ``whz1_addr`` (south edge)           ``u_order/whz_addr``
-109.1   1      ``whz0_valid`` (south edge)          ``u_order/whz_valid``
-100.9   1      ``u_order/whz_ready``                ``whz1_ready`` (south edge)
-99.3    5      ``u_config.tag_base_high``           ``u_slice2/cfg_tag_base``
-98.4    4      ``u_config.tag_base_high``           ``u_slice3/cfg_tag_base``
-81.3    1      ``u_order/whz_grant``                ``whz1_grant`` (south edge)
-63.2    1      ``u_order/whz_grant``                ``whz0_grant`` (south edge)
-26.3    10     ``u_slice0/axi_awaddr``              ``axi0_awaddr`` (south edge)
-19.0    2      ``u_slice1/axi_awaddr``              ``axi1_awaddr`` (south edge)
-8.2     1      ``u_crossbar.bump_mask``             ``u_slice0/req_mask``
=======  =====  ===================================  ===================================

The write-hazard buses are the top's worst paths. Their pins lie at the
middle of the die's south edge and cru_order at its north edge, about 350 um
apart, and nothing registers them on the way. A write-hazard input arrives
at 320 ps and must reach ``u_order`` by 470 ps, its input budget, so 150 ps
are left for 350 um of wire. No placement reaches that, so these paths need
a register stage at the top or another budget. ``cfg_tag_base`` runs in one
cycle from the configuration registers in the top region to the south-row
slices, across a north-row slice. The AXI4 paths of the north-row slices
cross the south row on M7, about 175 um without repeaters.

The top also has 28 slew violations after repair: 15 on request pins of
``u_slice2`` and ``u_slice3`` (worst 567 ps against a limit of 291 ps), 4
on write-hazard pins of ``u_order`` and 9 on buffers along those nets. The
request nets cross a north-row slice, where no buffer can stand, and the
placement estimate prices them at the average signal wire rather than at
M7.

Floorplan check
---------------

``make floorplan-check`` on this run passes the top and fails both
partitions.

=========  =================================================================
Level      Failed targets
=========  =================================================================
cru_slice  utilization 58.6%, 3.4 points under 62%; four chains of 2,077 to
           2,078 flip-flops, over 2,000
cru_order  utilization 67.2%, 5.2 points over 62%
cru        none
=========  =================================================================

The slice has 8,311 flip-flops and four chains, so it needs a fifth chain
(a port change) or fewer flip-flops. cru_order holds about 64% with its scan
flip-flops at the floorplan and 67.2% after repair, so its outline is 3% to
8% small for this netlist, depending on which of the two the 62% counts.

Open supply pins
----------------

The first databases of this run, made with the flow at commit ba859cb, left
the supply pins of every swapped flip-flop open (16,630 in the slice),
because the scan swap made the flip-flops anew after the grid's global
connection. The supply rule added to the floorplan check failed that slice
DEF on exactly these pins. Each stage now connects new cells before it
saves and stops on an open supply pin. The run was repeated with the fix,
and every figure above is from the repeated run, whose timing, area and
chain figures equal those of the first to the last digit.

What was not run
----------------

Clock trees, hold, global and detailed routing and DRC were not run.
Placement reads one corner (SS). The early sign-off run (taps, SDC and
exceptions) passed the slice's taps on this DEF and failed only on a pending
row that no longer matches a failure.
