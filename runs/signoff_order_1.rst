First whole sign-off of cru_order
=================================

The sign-off command was run once on the whole of ``cru_order``, after the
slice's run had ended, with 4 jobs and ``--record``::

  signoff run signoff/cru_order.toml -j 4 --record --out build/signoff_cru_order_full

It read the final DEF and GDS of run final-1 (netlist ``fd2ba5d45d3e``, the
route-3 database with fill). The configuration's ``[files]`` already named
them.

The checkout held uncommitted changes to the testbench from other work
while the run was made, and the bench did not build from them::

  error run: the bench does not build: %Error: tb/cru_tests.svh:445:24: syntax error,
    unexpected STRENGTH keyword (strong1/etc)

The checks bench, gatesim, power and ir therefore ended in ERROR without
judging the design, and mutants could not run. They say nothing about the
layout and must be run again on a committed testbench. They are not listed
in signoff/pending for that reason.

Verdict
-------

=============  =======  ======================================================
Check          Result   Failing items
=============  =======  ======================================================
lock           PASS
design         PASS
size           PASS
structure      FAIL     ``unread_input``
bench          ERROR    ``run`` (the bench did not build)
placement      PASS
crossings      PASS
gatesim        ERROR    ``final/build``, ``synth/build`` (the same)
equiv          PASS     compared with ``scan_en`` = 0
lvs            PASS
power          ERROR    ``run`` (the same)
ir             ERROR    ``run`` (the same)
grid           PASS
rtl            PASS
parasitics     PASS
electrical     FAIL     ``port_buffers``
slack          FAIL     ``hold/shift/SS``, ``hold/shift/TT``, ``hold/shift/FF``
corners        PASS
coverage       PASS
routing        PASS
drc            PASS     23,057 markers in 13 stock rules, 36 of 140 windows
=============  =======  ======================================================

The run had not ended when this record was written, 20 minutes after its
start. The checks clocks, sdc, exceptions, constrained, mutants and record
had not reported, so they are unknown here, and the run's verdict and its
row in ``runs/signoff.csv`` are not part of this record.

Failing items
-------------

**structure: unread_input.** ::

  fail unread_input: 596 unread inputs not listed under [[allow]] what = "unread_input":
    chk_cap[0], chk_cap[1000], chk_cap[1001], chk_cap[1002], chk_cap[1003] and 591 more

The capability format leaves bits 63:40 and 101:88 to 127 unused by the
unit, so most check-port capability bits are never read. They need an
``[[allow]]`` entry with that reason in the partition's configuration.

**electrical: port_buffers.** ::

  fail port_buffers: 610 ports meet logic with no buffer or pad between: bank_credit[10],
    bank_credit[11], bank_credit[12], bank_credit[13], bank_credit[14] and 605 more

As in the slice, the flow inserts no port buffers.

**slack: hold in shift mode.** ::

  fail hold/shift/SS: -0.023483 ns (at least 0), scan_in[5] to u_free.order_slot[5][1]$_DFFE_PP_/SI;
    3 of 18393 endpoints miss, by 0.05183 ns in all
  fail hold/shift/TT: -0.016345 ns ... 2 of 18393 endpoints miss, by 0.03006 ns in all
  fail hold/shift/FF: -0.016531 ns ... 2 of 18393 endpoints miss, by 0.03065 ns in all

These are the scan inputs into the first flip-flop of a chain, which the
flow never repairs because it repairs hold in functional mode only, as in
the slice.
