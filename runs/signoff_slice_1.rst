First whole sign-off of the slice
=================================

The sign-off command was run once on the whole slice, alone on the machine
as far as sign-off runs go, with 4 jobs::

  signoff run signoff/cru_slice.toml -j 4 --out build/signoff_cru_slice_full

It read the final DEF and GDS of run final-1 (netlist ``6e32b9b1faaf``,
the route-3 database with fill) and the synthesized netlist of the same
sum. The configuration's ``[files]`` already named ``6_final.def`` and
``6_final.gds``, so it was not changed.

Verdict
-------

=============  =======  ======================================================
Check          Result   Failing items
=============  =======  ======================================================
lock           PASS
size           PASS     33,912 of the 98,000 cells planned
structure      PASS
design         PASS
lvs            PASS
placement      PASS
equiv          PASS     compared with ``scan_en`` = 0, scan outputs left out
crossings      PASS
parasitics     PASS
electrical     FAIL     ``port_buffers``
slack          FAIL     ``hold/shift/SS``, ``hold/shift/TT``, ``hold/shift/FF``
corners        PASS
grid           PASS
coverage       PASS
power          PASS
routing        PASS
rtl            PASS
macros         PASS
ir             FAIL     ``drop/VDD``, ``drop/VSS``
bench          FAIL     five ``pending/run/test=...`` items
clocks         FAIL     ``slew/func/TT``, ``slew/shift/TT``
sdc            PASS
exceptions     PASS
constrained    PASS
gatesim        PASS
drc            PASS     18,801 markers in 10 stock rules, 48 of 238 windows
mutants        PASS     8 survivors noted
record         ERROR    ``run``
=============  =======  ======================================================

The verdict was::

  SIGNOFF FAIL cru_slice (not signed off): 22 passed; failed: bench, ir, slack, clocks,
    electrical, record; not applicable: frozen, antenna, rebuilt, levels, goals, faults

The run took 25.5 minutes (the mutants last). Setup slack was +10.6 ps and
the design has a die of 22,440 um2 with 6,988.5 um2 of cells, as the run's
figures give.

Failing items
-------------

**electrical: port_buffers.** ::

  fail port_buffers: 14 ports meet logic with no buffer or pad between: axi_bid[0],
    axi_bresp[0], axi_bresp[1], axi_bvalid, axi_rvalid and 9 more

The flow inserts no input or output buffers at the partition's ports, so
ports that synthesis joined straight to logic reach gates and registers
without one. Buffering every port in the flow is the fix to try.

**slack: hold in shift mode.** ::

  fail hold/shift/SS: -0.062976 ns (at least 0), scan_in[3] to
    g_bank[0].u_bank.stage_id[7]$_DFF_P_/SI; 5 of 18104 endpoints miss, by 0.2419 ns in all
  fail hold/shift/TT: -0.044524 ns ... 5 of 18104 endpoints miss, by 0.1632 ns in all
  fail hold/shift/FF: -0.036917 ns ... 5 of 18104 endpoints miss, by 0.142 ns in all

The five endpoints are the first flip-flops of the five chains, fed from
``scan_in`` with no cell between. The input counts from the mean clock
arrival of the slice's registers (about 229 ps at SS), and the first
flip-flop of chain 3 is clocked later than that. The flow repairs hold in
functional mode only, where ``scan_en`` = 0 turns these paths off, so it
never sees them. Hold repair in shift mode, or on these five inputs, would
mend it.

**ir: static drop.** ::

  fail drop/VDD: 1.4129 % (at most 1), 9.89 mV at clkbuf_leaf_39_clk (37.692, 153.63)
  fail drop/VSS: 1.1523 % (at most 1), 8.07 mV at hold12326 (94.095, 159.3)
  note: static, with ideal supplies: VDD over its 19 pin shapes on M6; VSS over its 19 pin shapes on M6

The slice's share of the drop is 1%. Both worst points lie near the north
edge of the slice, 6 to 12 um from it. The supply is taken at the slice's
own M6 pins, so the figure depends on where the top feeds them. The grid
was not changed in this run, and the cause was not looked into further.

**clocks: clock slew at TT.** ::

  fail slew/func/TT: 82.678 ps (at most 60), g_bank[0].u_bank.stage_nibble[1]$_DFF_P_/CLK;
    41 of 8691 pins over
  fail slew/shift/TT: the same

The tree was built for the slow corner's slew and meets the limit there.
The cause at the typical corner was not found in this run.

**bench: pending rows.** ::

  fail pending/run/test=frees: nothing fails under the pending row *:bench:run/test=frees: remove the row

The same holds for the rows of ``hazards``, ``errors``, ``resets`` and
``random``. These rows serve every level, and the bench that passed here
was the working tree of the run, which held uncommitted changes to the
testbench. The rows were left for the top's bench run to decide.

**record: run.** ::

  error run: runs/signoff.csv has no row for cru_slice: run once with --record, and commit it

The run was made without ``--record``, so it left no row. The next whole
run of the slice must add it.

**mutants.** The check passed, and noted 8 surviving mutants, all in
``rtl/cru_miss_buffer.sv`` (such as survivor 28, ``miss_entry ==
ENTRY_BITS'(entry)`` inverted in ``entry_attaching``). Each needs a better
test in the testbench.

What was not run
----------------

Sign-off of the top was not run. The slice's GDS was written again by the
same merge while this run was in its later checks, because the merge script
changed. The new file has the same SHA-256 sum as the one that the run's
report names as its input (``d865af2e3a45``).
