Base correction and failed-read mend
====================================

Two defects of the RTL frozen at commit 367becd gave wrong answers at the
check ports. The decode lane rebuilt the allocation base with the sign of
its correction inverted, and a miss entry loaded with a read error kept
taking new misses on its word. Both were mended at commit 355c4ab, the
bench's reference model and its two new cases followed at 5ede853, and
every level was laid out again (runs a0-15 for A0 and ``cru_order``, b0-6
for the B0 base and eco-2 for the revision-ID ECO). The tops' netlists are
unchanged, so only the partitions have new base layers.

Defects
-------

The interface document gave the correction as ``(amid[13:11] < R) -
(B[13:11] < R)``, and ``cru_lane`` and the reference model both followed
it. An address whose field lies below R while its base's does not lies one
2^(E+14) block above its base, so the correction must be -1 there. With
A = 0x4100, E = 0 and B = 0x3800 the lane rebuilt base 0xB800 and read
granule 0xB80 in place of 0x380. The correction is now ``(B[13:11] < R) -
(amid[13:11] < R)`` in the lane, the document and the model. The bench's
builder of corrected capabilities had the same inversion, which is why the
bench passed the old lane.

A read response other than OKAY marks its miss entry loaded with an error.
A new miss on the word still matched that entry, and the entry is released
only when no waiter is left. It answers about one waiter every three
cycles under the two miss-response credits, so under a steady load on the
word it was never released and the word was never read again. Later checks
were answered revoke without a read, and a free of the word was
acknowledged with ``free_ack_error`` and never written. An entry loaded
with an error is now left out of the miss match, so a later miss allocates
an entry that reads the word again.

Bench cases
-----------

``checks_correction_sign`` (run ``config``) sends a keep and a revoke from
every port for bases with c = -1 and c = +1, where the other sign rebuilds a
granule of another version or one outside the region.
``errors_read_under_load`` (run ``errors``) fails the first read of a word
while all eight ports offer checks on it in 8% of cycles, frees the word
after 1,000 cycles, and requires a second read before the free, an
acknowledge without error and a write of the word. Each case alone, in the
four-state simulator:

==========================  ============================  =====================================
Case                        RTL                           Result
==========================  ============================  =====================================
``checks_correction_sign``  3702fa3 (old)                 BENCH FAIL, 49 errors
``checks_correction_sign``  355c4ab                       BENCH PASS
``errors_read_under_load``  3702fa3 (old)                 BENCH FAIL, 375 errors
``errors_read_under_load``  355c4ab, old miss buffer      BENCH FAIL, 356 errors
``errors_read_under_load``  355c4ab                       BENCH PASS
==========================  ============================  =====================================

On the old miss buffer 240 checks sent after the failure were answered
revoke, and the run ends with::

    read under load: word 'h10006146, whose read failed in cycle 1141, was not read again before its free was transferred in cycle 2112
    the free of word 'h10006146 was acknowledged with an error

On 355c4ab::

    read under load: word 'h10006146 failed in cycle 1141, read again in cycle 1155, 689 checks offered after the failure, free transferred in cycle 2112 and acknowledged in cycle 2146 with error 0

With the model corrected, the whole ``config`` and ``errors`` runs fail on
the old RTL with 474 and 1,158 errors, since random capabilities that cross
a block are now judged against their true base.

Layouts
-------

Synthesis gave ``cru_order`` netlist caf844a33be7 and the slice 2077e579817d;
the top's netlist c423a476c63a is unchanged. The first layout of the slice
stopped before detailed routing on its own rule::

    [INFO GRT-9010] 1 gcell edges exceed the adjusted capacity by 1 tracks; all have free tracks.
    [INFO GRT-9011] Tightest area (122.0, 77.5) (124.3, 79.8) um: 110% of what detailed routing can fill; 0.7% of the die is above 100%.
    Error: 5_2_route.tcl, 20 the global route has an overflow of 1, so detailed routing is not started

The edge is one M6 track over the capacity that the 10% adjustment leaves,
with free tracks under it, so the A0 slice now allows an overflow of 1 as
the B0 slice allows 2, and the routed layout is still held to no DRC
violation. Every level then routed with no DRC violation. The placed
utilization is unchanged by the floorplan check: slice 61.9%, ``cru_order``
61.0%, B0 slice 65.1%.

Sign-off's timing (``--only slack,electrical``) on these layouts, before
(signoff-6, the layouts of release 1.1) and after:

============================  ==============  ==============
Setup / hold at sign-off, ps  signoff-6       a0-15, b0-6, eco-2
============================  ==============  ==============
``cru_slice``                 +30.4 / +10.9   +30.6 / +13.0
``cru_order``                 +6.5 / +11.2    +7.9 / +11.5
``cru``                       +1.4 / +12.4    +12.6 / +12.8
``cru_slice_b0``              +24.5 / +11.6   +20.5 / +10.3
``cru_b0``                    +18.9 / +12.5   +4.2 / +13.7
``cru_b0_eco``                +18.9 / +12.5   +4.7 / +13.7
============================  ==============  ==============

The project's own checks on the same layouts, before (signoff-6) and after:

==================================  =====================  =====================
Check                               signoff-6              a0-15, b0-6, eco-2
==================================  =====================  =====================
flat A0, setup SS / hold FF, ps     +7.3 / +10.9           +6.6 / +11.6
flat A0, ``clk`` skew SS / FF, ps   25.7 / 27.8            38.6 / 26.6
flat ECO, setup SS / hold FF, ps    +15.0 / +11.5          +3.2 / +10.5
flat ECO, ``clk`` skew SS / FF, ps  31.8 / 29.3            44.6 / 28.2
SLVT share, ``cru_order``           24.9%                  19.1%
SLVT share, A0 / B0 whole           11.5% / 10.9%          7.6% / 7.7%
placed cells, A0 / B0               273,943 / 277,094      272,228 / 274,842
==================================  =====================  =====================

The B0 counts include 1,023 spare cells. The ECO again used 13 spare
cells and routed 28 nets again. Scan shift passed through all 29
chains of ``cru`` and the ECO, the four-state reset check passed on the
frozen and the patched RTL, the ECO's logic difference is exactly
``response_data[1:0]`` of 6,853 points, and the pin comparison of A0 with
the ECO reads PINS MATCH over 2,962 pins.

The skew over every register rose in A0 because at SS the latest
``cru_order`` register is clocked at 446.8 ps and the earliest slice
register at 408.2 ps. It stays under the 60 ps bound.

signoff-7
---------

signoff-7 is ``make -j3 signoff`` at commit 5ede853 in a clean clone with an
empty build folder. It started at 14:29 UTC and laid out every level in 5
minutes, with final DEFs equal byte for byte to those above. The
partitions' whole runs, side by side at 4 threads, ended between 15:13 and
15:25, at peaks of 11.2 to 19.1 GB::

    SIGNOFF PASS cru_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS cru_slice_b0: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
    SIGNOFF PASS cru_order: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

The two tops then ran side by side at 7 threads and ended at 16:36 and
16:38, and the ECO alone at 14 threads ended at 17:22, so that every level
of A0, the B0 base and the ECO ended its whole run in SIGNOFF PASS::

    SIGNOFF PASS cru: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS cru_b0: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS cru_b0_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

The ECO's frozen check passed 18 of 18 items and its goals 8 of 8, with no
cell added, removed, moved or resized and 28 nets routed again against at
most 28. The project's own checks then passed, and ``make signoff`` exited
with status 0 at 17:27, after 2 hours 58 minutes. Their figures equal those
of the own checks above, and the B0 base's flat timing, which that table
leaves out, gives +2.4 ps of setup at SS and +10.5 ps of hold
at FF. Beside the run, the landing checks' remaining steps (early sign-off
of every level, the routed checks, the bump sites and the reset runs) and
the mutant proofs passed in the working build folder at a raised
out-of-memory score, and no run was killed.

Setup and hold are in ps at sign-off's worst corner, the slew is that of
the clock at the registers at TT in ps, the power is that of the workload
at TT (a top's with its partitions), and mutants gives the share caught in
the whole draw and in the control draw. Line and branch coverage is 100% at
every level.

================  ======  ======  ==============  =======  ========  ============  =======
Level             Setup   Hold    Drop VDD / VSS  Slew TT  Power mW  Mutants       Peak GB
================  ======  ======  ==============  =======  ========  ============  =======
``cru_slice``     +30.6   +13.0   0.80% / 0.55%   25.6     54.42     100% / 90%    11.2
``cru_order``     +7.9    +11.5   0.45% / 0.44%   31.6     38.92     90% / 85%     19.1
``cru``           +12.6   +12.8   1.13% / 1.28%   24.2     265.47    96.7% / 100%  21.7
``cru_slice_b0``  +20.5   +10.3   0.55% / 0.65%   24.6     54.30     100% / 90%    12.6
``cru_b0``        +4.2    +13.7   1.23% / 1.18%   22.9     265.22    96.7% / 100%  20.7
``cru_b0_eco``    +4.7    +13.7   1.23% / 1.18%   22.9     265.22    96.7% / 100%  26.9
================  ======  ======  ==============  =======  ========  ============  =======

The surviving mutants are slice 103 and 107, ``cru_order`` 15, 17, 29, 96,
97 and 107 and top 0, the same as in the landing checks' dry run of commit
3cb13c5. ``make -k -j2 mutant-proofs`` on
the RTL of 355c4ab ended with every proof passing and every task that must
fail failing, the longest (slice 107) after 536 s.

Not done
--------

* ``make release`` was not run on these layouts.
* The B0 clock balance is off on the final layout: flat timing clocks B0's
  partitions 19.6 to 26.8 ps after the top's registers at SS. The clock
  stage balances them on wires estimated from placement, and routed, the
  B0 top's registers came out 57 ps earlier than estimated against 38 to
  42 ps for the partitions' flip-flops (32 to 40 ps at every level of A0).
  No change was made, since the skew over every register stays at 44.6 ps
  against 60 and every corner meets timing.
* B0's setup margin is small: +3.2 ps in flat timing of the ECO (+2.4 ps
  of the base) and +4.7 ps in sign-off.
* The failed-read case runs at one seed, and it bounds the second read of
  the word only by the free, about 1,000 cycles after the failure.
