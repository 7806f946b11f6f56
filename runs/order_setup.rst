Flow and sign-off setup of cru_order
====================================

The whole sign-off run signoff-order-5 read the setup of run a0-9's
``cru_order`` at SS as +1.0 ps, and the flow's own report of the same layout
(``6_final``) read +5.5 ps. The gap had been 3.3 ps on run a0-6
(signoff-order-4), and the routed repair of every level had aimed 5 ps above
zero since then. The layout was timed again in the router, from a copy of
run a0-9's ``6_final.odb`` whose DEF is the one that sign-off read, once
with the flow's own settings and then with one setting at a time changed to
sign-off's: its parasitics file (SS), its corner set (SS alone) and its mode
(``func``). Every session read the committed SDC. The gap has two causes,
and both are in the flow.

Reference register of the port budgets
--------------------------------------

The SDC counts every port budget from the register nearest the mean clock
arrival (``at_mean_arrival clk``), which it looks up once, when it is read.
The routed stages loaded their database, read the SDC and only then
extracted the wires, so the register was chosen by bare pin latencies. On
the extracted tree that register lies 3.5 ps before the mean at SS, and
every input port path launched 3.5 ps early. Sign-off reads its parasitics
before the SDC. Sign-off's worst path, with its launch reference and port
stage, as the flow's final stage and sign-off time it::

  6_final (flow, run a0-9)
      37.20    1.22  231.97 ^ u_free.ack_pick[0]$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_L)
             370.00  601.97 v input external delay
      11.79   37.63   14.86  616.83 v chk_cap[85] (in)
                       6.18   slack (MET)

  signoff-order-5, timing/func/SS
      0.0357    0.0015    0.2354 ^ g_lane[3].u_lane.skid_entry[0][9]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
                0.3700    0.6054 v input external delay
     12.7849    0.0406    0.0222    0.6277 v chk_cap[85] (in)
                          0.0010   slack (MET)

Which register the bare latencies pick is a matter of chance. With the slow
corner alone loaded, the same order picked one 6.5 ps after the mean, and
the flow read -4.5 ps. With the two corners of the flow and the SDC read on
the extracted wires, the register is ``u_free.in_len[25]`` at 234.8 ps, and
the flow's worst path reads +2.6 ps. The corner set itself moves the input
paths by 0.2 ps (+2.8 ps with the slow corner alone).

Extraction
----------

The router extracts with its own engine from the platform's rules. OpenROAD,
which sign-off runs, gave the same file as sign-off's from the flow's final
DEF with the cut resistances of the platform's RC settings. The two differ
net by net. OpenROAD gives the short nets less capacitance (16% less in the
median on nets under 1 fF) and the long coupled nets more, such as the
check port nets that run in parallel from the west edge:

===============  =========  =========  ==========  ============
Net              Extractor  Total fF  Ground fF   Coupling fF
===============  =========  =========  ==========  ============
``chk_cap[85]``  router     11.27      4.23        7.03
``chk_cap[85]``  OpenROAD   12.26      4.21        8.05
===============  =========  =========  ==========  ============

Over the 540 endpoints within 10 ps of the router's worst, OpenROAD's file
reads 1.3 ps more slack in the mean, from 3.3 ps less to 4.4 ps more. Logic
paths of short nets read better on it (the pending match +20.0 ps against
+12.8 ps), and port paths on long nets read worse. The worst endpoint at
sign-off, ``chk_cap[85]`` into lane 0, reads 2.4 ps worse on it than on the
router's extraction, which puts the flow's worst 1.7 ps above sign-off's.

Other candidates
----------------

The derates (5% early and late on cells and nets) come from the SDC in both,
and ``cru_order`` has no macro. Uncertainty is the SDC's 21 ps in both, the
clocks are propagated in both, and every clock stage of the worst path is
within 1 ps. The mode leaves the worst setup path at +2.8 ps (the layout
runs' mode and ``func``). The lane counters behind ``chk_valid``, which bound
signoff-order-4, are input port paths with the same two causes: +12.2 ps in
``6_final`` against +6.9 ps at sign-off. With sign-off's file, the slow
corner alone, ``func`` and the SDC read on the wires, the router read
+0.8 ps, 0.2 ps from sign-off's figure.

Output ports are timed differently by the two timers. For the required time
at an output, the router takes the reference register's early latency (about
200.8 ps at SS) and gives reconvergence credit. An OpenSTA session on
sign-off's database and file, which reads ``chk_rsp_id[11]`` at +31.3 ps as
sign-off does, takes the late latency (235.4 ps) and gives none. The flow
reads the same output at +6.0 ps. This leaves the flow pessimistic and is
not changed.

Worst paths
-----------

Sign-off's 20 worst setup endpoints at SS, with the flow's slack as run, with
the SDC read on the router's extracted wires (``6_final`` after the fix), in
the new last report (``6_report``) and at sign-off, in ps:

============  =====================================  ======  =====  ====  ========
Start         End                                    As run  Wires  Last  Sign-off
============  =====================================  ======  =====  ====  ========
chk_cap[85]   g_lane[0].u_lane.s0_base_mantissa[11]  +6.2    +3.3   +0.9  +1.0
chk_id[14]    g_lane[1].u_lane.s0_id[6]              +8.1    +5.3   +3.2  +3.4
chk_cap[34]   g_lane[0].u_lane.s0_address[34]        +7.5    +4.6   +3.5  +3.6
chk_cap[458]  g_lane[3].u_lane.s0_base_mantissa[0]   +5.8    +2.9   +3.5  +3.7
chk_cap[406]  g_lane[3].u_lane.s0_address[22]        +5.7    +2.8   +3.6  +3.8
chk_id[56]    g_lane[7].u_lane.s0_id[0]              +5.9    +3.0   +3.6  +3.8
chk_cap[81]   g_lane[0].u_lane.s0_base_mantissa[7]   +9.2    +6.3   +3.7  +3.8
chk_cap[334]  g_lane[2].u_lane.s0_base_mantissa[4]   +5.8    +2.9   +3.8  +3.9
chk_cap[420]  g_lane[3].u_lane.s0_address[36]        +6.0    +3.1   +3.8  +4.0
chk_cap[393]  g_lane[3].u_lane.s0_address[9]         +6.0    +3.2   +3.9  +4.1
chk_id[21]    g_lane[2].u_lane.s0_id[5]              +7.9    +5.0   +3.9  +4.1
chk_cap[783]  g_lane[6].u_lane.s0_address[15]        +5.5    +2.6   +3.9  +4.1
chk_cap[411]  g_lane[3].u_lane.s0_address[27]        +6.0    +3.2   +4.0  +4.2
chk_id[0]     g_lane[0].u_lane.s0_id[0]              +10.2   +7.3   +4.1  +4.3
chk_cap[961]  g_lane[7].u_lane.s0_color[1]           +6.5    +3.6   +4.1  +4.3
chk_cap[338]  g_lane[2].u_lane.s0_base_mantissa[8]   +6.1    +3.3   +4.2  +4.3
chk_cap[340]  g_lane[2].u_lane.s0_base_mantissa[10]  +6.4    +3.5   +4.2  +4.4
chk_cap[462]  g_lane[3].u_lane.s0_base_mantissa[4]   +6.5    +3.6   +4.2  +4.4
chk_cap[786]  g_lane[6].u_lane.s0_address[18]        +6.4    +3.6   +4.2  +4.4
chk_cap[295]  g_lane[2].u_lane.s0_address[39]        +6.4    +3.6   +4.4  +4.5
============  =====================================  ======  =====  ====  ========

By class, the number of each tool's 20 worst endpoints and the worst slack
in ps. The flow's 20 worst as run hold 17 check port paths, two hazard port
paths and ``free_valid``:

==========================  =========  =============  ======  =====  ========
Class                       Flow's 20  Sign-off's 20  As run  Last   Sign-off
==========================  =========  =============  ======  =====  ========
check port inputs           17         20             +5.5    +0.9   +1.0
free port inputs            1          0              +5.9    +4.3   +4.5
hazard port inputs          2          0              +5.7    +4.9   +5.3
``chk_valid`` to counters   0          0              +12.2   +6.8   +6.9
pending match               0          0              +12.8   +20.0  +20.1
free queue and sequencer    0          0              +16.0   +22.6  +23.2
outputs                     0          0              +6.8    +6.0   +31.3
==========================  =========  =============  ======  =====  ========

Fix
---

* ``read_port_budgets`` reads the SDC again and propagates the clocks. The
  global route stage calls it after its first estimate, the detailed route
  and final stages after their extraction, and the ECO stage extracts before
  its repair and calls it there, so that the repair aims at the right
  reference. The clock tree stage already read the SDC on estimated clock
  wires, and stays as it was.
* ``6_extract`` extracts ``6_final.spef`` from the final DEF in OpenROAD, and
  ``6_report`` times ``6_final.odb`` on it at both corners with the SDC read
  after it. It stops on any routed net that the file leaves out. This is the
  last report of ``make LEVEL-final``, and the landing checks read its
  slack.
* The routed repair keeps the router's extraction and aims 3.5 ps above
  zero at every level, for the 3.3 ps by which that extraction read a single
  path faster than the final one. It aimed 5 ps.

Before and after
----------------

``cru_order`` of run a0-9 at SS, with the slow and fast corners loaded
unless named, hold over both:

=========================================  =====================================  =====  =====
Timing                                     Reference register, latency ps         Setup  Hold
=========================================  =====================================  =====  =====
``6_final`` as run                         ``u_free.ack_pick[0]``, 232.0          +5.5   +10.4
same, slow corner alone                    ``u_free.g_entry[22].end_q[18]``,      -4.5
                                           241.9
sign-off's file, SDC read before it        ``u_free.ack_pick[0]``, 232.5          +3.9   +9.1
``6_final`` with the fix                   ``u_free.in_len[25]``, 234.8           +2.6   +11.5
``6_report``                               ``u_free.in_base[0]``, 235.5           +0.9   +10.2
signoff-order-5 (hold at FF)               ``g_lane[3].u_lane.skid_entry[0][9]``  +1.0   +10.3
                                           235.4
=========================================  =====================================  =====  =====

The slice of run a0-8 and the top of run a0-9, in ps:

=========  ========================  ========================  =========================
Level      ``6_final`` as run        ``6_report``              Sign-off
=========  ========================  ========================  =========================
cru_slice  setup +13.7, hold +11.6   setup +14.8, hold +11.6   setup +17.7, hold +11.6
                                                               (signoff-slice-4)
cru        setup +7.7, hold -0.4     setup +6.4, hold +1.0     setup +5.8, hold +1.5
                                                               (signoff-top-2)
=========  ========================  ========================  =========================

At every level the extracted file of ``6_extract`` equals sign-off's. The
slice's worst in the flow is the output ``rsp_miss_revoke[0]``, which sign-off
reads 26 ps better, as at ``cru_order``'s outputs. Its worst at sign-off,
``req_op[1]`` into the tag SRAM, reads +16.8 ps in the router with sign-off's
file and the slow corner alone. At the top, the router's extraction reads
the clock trunk ``clknet_2_1_0_clk`` 11.8 ps faster at FF than the final
extraction (22.6 against 34.3 ps of wire), so the hold of the ``axi3_wdata``
outputs of ``u_slice3`` reads -0.4 ps in ``6_final`` and +11.2 ps in
``6_report``. The top's worst hold in ``6_report`` is ``chk1_valid`` at
+1.0 ps, the endpoint of sign-off's +1.5 ps.

Not run or not checked
----------------------

* No stage that routes was run with the fix. The new margin and the
  extraction ahead of the ECO repair take effect when every level is laid
  out again from the global route on, and sign-off then has to be run
  again. The global route stage was run on the landing checks' placed
  ``cru_order`` with the old and the new scripts. Its reference register
  moved from ``u_free.ack_pick[0]`` (249.4 ps) to
  ``u_match.entry_load_q[10]`` (251.8 ps), and its setup after repair from
  -0.2 to -2.8 ps, which is left to the ECO stage.
* The 3.5 ps margin rests on ``cru_order`` of run a0-9 alone.
* The outputs stay pessimistic in the flow, by 25 ps at ``chk_rsp_id[11]``,
  because the router takes the reference register's early latency there.
* The flat timing still reads the router's extraction.
* The top's sessions read the partitions' views of 06:41, which were not
  compared with those that signoff-top-2 read.
* The slice's SRAM input path reads 0.9 ps below sign-off's figure in the
  router on sign-off's file with the slow corner alone. That difference was
  not traced.
