Clock tree and routing of the partitions
========================================

Both partitions were taken past placement by the stages ``4_cts``,
``5_1_grt``, ``5_2_route`` and ``6_eco`` (``make LEVEL-eco``), with 4
threads a run. The slice went first, and four runs of it (slice-1 to
slice-4) decided how these stages work. cru_order then ran through them once, with the same settings.

The clock tree is built from the clock port through the clock gates, with a
skew bound of 25 ps and clock wires estimated on M5. In the slice the six
SRAM clock pins are taken off the clock net before the tree is built, and
each is then joined to the leaf net of the register tree whose driver
stands nearest to it. The SDC is then read again with the tree built, so
that the port budgets count from the mean clock arrival, and setup and hold
are repaired with the slow and fast corners loaded and a hold margin of
10 ps. Global routing is done before and after a second repair on the
routed wires, and the overflow is read from the router's congestion report.
After detailed routing the whole layout is checked for DRC again and timed
on wires extracted with the platform's rules. The ECO stage repairs setup
and hold on the extracted wires, with the same hold margin, and reroutes
what it changed.

Results
-------

=========  =======  ============  ==========  ======  =======  ========  ===  ========
Level      Run      Netlist       Stage       Setup   Hold     Overflow  DRC  Area um2
=========  =======  ============  ==========  ======  =======  ========  ===  ========
cru_slice  route-1  02c7dee36893  3_place     +36.0                           13,266
cru_slice  route-1  02c7dee36893  4_cts       +6.9    +9.5                    13,728
cru_slice  route-1  02c7dee36893  5_1_grt     +13.2   +7.8     1              13,857
cru_slice  route-1  02c7dee36893  5_2_route   +21.4   +0.4               0    13,857
cru_slice  route-1  02c7dee36893  6_eco       +21.5   +10.7              0    13,941
cru_order  route-1  cf10f72f949e  3_place     +19.4                           9,459
cru_order  route-1  cf10f72f949e  4_cts       -3.9    +10.0                   9,837
cru_order  route-1  cf10f72f949e  5_1_grt     -5.9    +8.4     0              10,065
cru_order  route-1  cf10f72f949e  5_2_route   -3.0    +2.6               0    10,065
cru_order  route-1  cf10f72f949e  6_eco       +0.8    +11.0              0    10,128
cru_order  route-2  0069bcf9c946  3_place     +37.0                           9,316
cru_order  route-2  0069bcf9c946  4_cts       +3.9    +10.0                   9,744
cru_order  route-2  0069bcf9c946  5_1_grt     +1.1    +9.6     0              9,878
cru_order  route-2  0069bcf9c946  5_2_route   +10.4   +7.1               0    9,878
cru_order  route-2  0069bcf9c946  6_eco       +10.5   +10.5              0    9,939
cru_slice  route-3  6e32b9b1faaf  3_place     +35.7                           13,288
cru_slice  route-3  6e32b9b1faaf  4_cts       +7.7    +10.0                   13,782
cru_slice  route-3  6e32b9b1faaf  5_1_grt     -2.4    +6.9     0              13,927
cru_slice  route-3  6e32b9b1faaf  5_2_route   +6.1    +3.7               0    13,927
cru_slice  route-3  6e32b9b1faaf  6_eco       +6.1    +13.0              0    14,011
cru_order  route-3  fd2ba5d45d3e  3_place     +35.2                           10,190
cru_order  route-3  fd2ba5d45d3e  4_cts       +12.5   +9.4                    10,625
cru_order  route-3  fd2ba5d45d3e  5_1_grt     +2.5    +4.0     0              10,810
cru_order  route-3  fd2ba5d45d3e  5_2_route   +10.1   +4.4               0    10,810
cru_order  route-3  fd2ba5d45d3e  6_eco       +10.2   +10.2              0    10,876
=========  =======  ============  ==========  ======  =======  ========  ===  ========

Setup and hold are the worst slacks in ps over both corners. Placement is
timed with ideal clocks and the slow corner only, the later stages with
propagated clocks, on placement estimates at ``4_cts``, global-route
estimates at ``5_1_grt`` and extracted wires at ``5_2_route`` and
``6_eco``. Area is the standard cells plus the SRAM macros. Netlist
``02c7dee36893`` is the slice of commit 8431914, and ``cf10f72f949e`` and
``0069bcf9c946`` are cru_order of commits 0be3b3f and a38c84b. Run route-2
is the first whose cru_order registers its configuration inputs. Run
route-3 takes the netlists of run place-7 (slice of commit c41cf9e,
cru_order of commit 2fcf618), and the slice misses setup by 2.4 ps at
global route (TNS -3.0 ps) before routing meets it. Every slice figure rests on the typical-only
SRAM view with the SDC's 10% derate, so these figures are estimates.

=============================  ==============  ==============  ==============  ==============  ==============
Figure                         cru_slice       cru_order       cru_order       cru_slice       cru_order
                               route-1         route-1         route-2         route-3         route-3
=============================  ==============  ==============  ==============  ==============  ==============
register clock latency (ps)    262.3 to 275.2  204.2 to 223.3  208.0 to 229.9  266.8 to 277.8  212.4 to 229.8
tree skew (ps)                 12.9            19.1            21.9            11.0            17.5
largest slew at a register     39.2 ps         33.0 ps         38.7 ps         40.3 ps         39.1 ps
hold buffers, tree and route   5,762           4,466           4,517           6,391           4,908
hold buffers, ECO              1,042           800             812             966             875
tracks used at global route    25.1%           40.6%           40.5%           25.4%           51.2%
fullest gcell                  114%            102%            104%            118%            109%
detailed route, wall time      7 s             11 s            10 s            7 s             17 s
utilization after the ECO      62.1%           74.5%           73.1%           62.4%           80.0%
=============================  ==============  ==============  ==============  ==============  ==============

Of the 5,767 hold cells in the routed slice, before the ECO, 2,671 drive a
scan input directly, where each flip-flop's output reaches the next one's SI
with little wire. The ECO of cru_order met the four output paths that
missed after routing (``lane_tag[87]`` at -3.0 ps the worst).

Decisions
---------

The first tree (run slice-1, netlist ``5b787a61b545`` of commit 0b08359)
was built with ``-clk_nets clk``, which builds only the net of the port and
leaves the nets behind the clock gates as they are. The gated registers
hung unbuffered on their gates, 128 to 162 to a gate:

::

  Latency 742.5 - 1068.8 ps, skew 326.3 ps, largest slew at a register 2045.6 ps
  25 clock net(s) may not reach the rails within a pulse

Setup repair stopped at -491.8 ps. Built from the clock source instead, the
tree reached a latency of 231.2 to 251.9 ps, a skew of 20.6 ps and a slew of
32.7 ps, and setup (+3.0 ps) and hold (+9.9 ps) were met after repair.

Detailed routing of slice-1 left 6 violations of its own and did not count
440 more that it places among cells. The full check found 446, and 438 of
them were M4 spacing faults between the two back-to-back data SRAMs of the
two banks, which stood 0.02 um apart and carry M4 up to their edges. A gap
of 1.08 um between the banks (slice-2, netlist ``02c7dee36893``) left 7,
all at y = 80.16 um where each tag SRAM abutted the data SRAM above it.
With the same gap there too (slice-3) the layout has no violation.

The timing in the stage report of slice-1 was made on a layout without
wires, because the extraction did not reach the timer (setup +51.4 ps, hold
-24.4 ps). The stage now extracts for timing, and a separate timing session
on the saved slice-1 database gave setup +20.7 ps and hold +2.3 ps.

The placement of slice-2 left one path at -64.1 ps, from
``g_bank[0].u_bank.u_miss.resolve_entry[2]`` through 17 cells to
``rsp_miss_revoke``, which the same netlist had placed at -12.5 ps without
the SRAM gaps. Placement now repairs setup after buffering, and slice-3
placed with a worst slack of +36.0 ps.

In slice-3 hold was +0.4 ps after routing, because the extraction took
7.4 ps of the 10 ps that the repairs keep on estimated wires. A hold margin
of 20 ps in every repair (slice-4) gave +8.5 ps after routing, but with
10,366 hold buffers against 5,762 and 7,224 um2 of cells against 6,835. The
margin stays at 10 ps, and the ECO stage repairs hold on the extracted
wires instead, which gave +10.7 ps for 1,042 buffers (run route-1, whose
stages up to routing repeat slice-3 to the last digit).

The stages of the slice's route-1 and of cru_order's route-2 were run again
from the floorplan with the flow of commit 98f491a and gave the same
figures at every stage.

Report reading
--------------

Detailed routing starts only from a global route without overflow. Runs
slice-2, slice-3 and route-1 of the slice were routed from a last global
route with an overflow of 1, before the flow held to this, and their routes
closed with no violation. The rule was seen to stop the stage on a report
with an overflow of 1 and on a missing report.

The overflow and the DRC count are read from the router's own reports, and
a stage stops when a figure is missing. This reading was run by hand on
bad inputs and failed on each: a global-route report without its congestion
table, a missing violation report, and a violation report with a line that
belongs to no violation. On the reports of route-1 and slice-1 it read an
overflow of 1 and 446 violations, as the stages had.

SRAM clocks
-----------

The SRAM clock pins stand 2.2 to 21.0 um from the drivers of their leaves.
The latest (``g_bank[0].u_bank.g_way[0]``, 21.0 um from its leaf driver) is
reached 329.4 ps after the edge at the slow corner with the late derate,
about 55 ps after the registers. This helps the 50 ps hold of the SRAM
inputs and costs the read path, which still meets setup.

Open points
-----------

* The slice needs 6,804 hold buffers in all in route-1 and 7,357 in
  route-3, about twice the room of 3,500 that the plan leaves beside the
  SRAM pins, because most of them sit on the scan paths. Its utilization
  after the ECO is 62.1% and 62.4%, within the floorplan target, while the
  floorplan check, which reads the placed layout, fails it at 59.1% and
  59.2%.
* cru_order is 80.0% utilized after the ECO of route-3, 18 points over the
  target of 62%, and its global route uses 51.2% of the tracks.
* These runs place no fillers. The finishing stage of run final-1 fills
  the rows of both partitions, as Finished partitions and the top's clock
  tree records.
* Sign-off was not run on these layouts. The whole run on the finished
  slice is recorded in First whole sign-off of the slice.
