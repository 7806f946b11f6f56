B0 slice
========

The B0 slice (level ``cru_slice_b0``, module ``cru_slice``) is the netlist
of run a0-8 (``cc9c3ecb6303``, RTL of commit 367becd) laid out on the
136 x 150.672 um outline that the plan derives (section "Floorplan",
subsection "Reduced outline"). It reuses the A0 slice's setup, floorplan,
clock tree and ECO scripts, so only the outline differs. Runs b0-1 and b0-2
of the run table took it to its final GDS and views at 4 threads, and both
whole sign-off runs were made with ``-j 4`` in both modes.

Floorplan
---------

The SRAMs keep their places under the north edge, so the slice loses its
7.328 um at the south, and the tag SRAMs' lower edge drops from 30.0 um to
22.7 um. The floorplan check holds a B0 partition to at most 66% and keeps
the B0 slice's south 22.5 um free of SRAMs. It also compares every pin with
the floorplan of the A0 slice: north pins keep their layer, x and distance
from the north edge, and south pins their layer and x. The check failed, as
it must, on a copy with ``axi_araddr[0]`` moved to the east end of the AXI4
row and on a copy with buffers of 2% of the outline added::

  FAIL revision: 1 pins not where A0 has them, such as {axi_araddr[0] on M5 at 119.980 0.042, in A0 on M5 at 16.300 0.042}
  FAIL utilization: 66.9% (cells 6693 um2, macros 7022 um2, outline 20491 um2); B0 allows at most 66%

On run b0-2 it passes all 18 rules::

  pass utilization: 64.9% (cells 6284 um2, macros 7022 um2, outline 20491 um2); B0 allows at most 66%
  pass revision: 654 pins on A0's layers, north, west and east pins at A0's distance from the north edge, south pins at A0's x

Runs
----

Run b0-1 used the flow of commit 31f1673. Its whole sign-off run
(signoff-b0-1) passed 27 checks and failed only ``record``, because
``runs/signoff.csv`` had no row for ``cru_slice_b0`` yet::

  ERROR record       0 of 1 items passed, 0 s
          error run: runs/signoff.csv has no row for cru_slice_b0: run once with --record, and commit it

The flow then took the routed repair's setup margin of 3.5 ps, the SDC read
again on routed wires and the last report on the extracted DEF. The slice
was laid out again with them (run b0-2, commit 3a93437), and its whole
sign-off run with ``--record`` (signoff-b0-2) ended in SIGNOFF PASS with the
figures in ``runs/signoff.csv``. Two runs started with ``--record`` were
stopped by hand, one with less than 20 GB of memory free and one on b0-1
once the flow had changed, and they are not counted.

=============================  =================  =================  =================
Figure                         a0-8,              b0-1,              b0-2,
                               signoff-slice-4    signoff-b0-1       signoff-b0-2
=============================  =================  =================  =================
outline (um)                   136 x 158          136 x 150.672      136 x 150.672
placed utilization             62.1%              64.9%              64.9%
final utilization              65.3%              68.3%              68.2%
setup at SS                    +17.7 ps           +16.3 ps           +19.8 ps
hold, worst corner             +11.6 ps           +11.6 ps           +11.7 ps (FF)
static drop, VDD and VSS       0.78%              not kept           0.79%, 0.66%
clock slew at TT               23.6 ps            not kept           24.5 ps
global route overflow          0                  0                  0
router DRC violations          0                  0                  0
wire length (um)               385,172            377,250            375,820
power (mW)                     54.53              54.37              54.36
SLVT share of cells            3.4%               2.0%               2.6%
mutants caught of 30 and 20    28 and 15          28 and 15          28 and 15
=============================  =================  =================  =================

Utilization is cells and SRAMs over the outline, placed as the floorplan
check measures it and final as the flow's last report does. The drop and
slew of signoff-b0-1 are missing because its report was emptied by the next
run. On b0-2 the worst drop is 5.5 mV at ``clkbuf_3_3_0_clk``, the clock
slew 24.46 ps at a miss-buffer flip-flop, and the worst setup path runs from
``req_op[1]`` into a tag SRAM's address.

The project's own checks on run b0-2 pass: the scan shift through all five
chains (1,739 flip-flops in chains 0 to 3, 1,735 in chain 4, each inverting,
0 unknown samples), the equivalence of its ECO netlist with the RTL (exit 0
in 12 s), the SLVT share (1,130 of 44,255 cells), the routed check and the
early sign-off run on its placed DEF. The four-state reset check runs on the
RTL, which the B0 slice shares with ``cru_slice``, and ``reset-x-cru_slice``
passes.

The flow from the netlist to the final GDS and views took 122 s in run b0-1
and 219 s in run b0-2, at 4 threads on a machine loaded with other runs
(load average 10 and 17 on 15 cores).

Not run
-------

* No B0 top exists yet, so the B0 slice has not been placed in a chip: flat
  timing of B0, the top's drop with the slice's power and the die-level pin
  comparison are not run, and the slice's port budgets are those of A0.
* The landing checks as a whole (``scripts/ci.sh``) were not run with the B0
  slice. Each of its B0 steps was run alone as listed above, with
  ``make floorplan-check`` and ``make test-floorplan-check`` on the A0
  levels laid out at commit 3a93437 beside it. On those A0 levels the
  floorplan check prints the same lines as before the B0 rules, and the
  final DEFs of the A0 slice and top equal those of a build without the B0
  changes. The CI step that lays out both A0 partitions and the B0 slice side
  by side (``make -j3``) was not timed, so its length is estimated only from
  the times above.
* The SRAM view is typical only, so every timing and power figure is an
  estimate.
* Mutants run on the RTL and bench that the B0 slice shares with
  ``cru_slice``. Both runs leave the same seven survivors, all in
  ``rtl/cru_miss_buffer.sv`` (two of all 30 and five of the 20 in control
  logic), above the bars of 85% and 70%, and no better test was written for
  them here.
