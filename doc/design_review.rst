Design review
=============

The plan was reviewed before design work by reviewers who had only the
requirements and the plan, and a second list of cases came from reading the
plan and the requirements later. Each row gives the failing case, its
severity, the fix or the reason for none, and the test or run that covers it.
Bench runs are named by their ``+test=`` argument. The status of each test on
the current design is kept in the README and in ``runs/``.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 7 30 27

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - O1
     - Two bumps of one word in flight: the second reads before the first has
       written and writes back the old granules. A fill into a way that a
       bump has read is overwritten the same way.
     - high
     - A bump or fill reserves its write slot three grants later, and no other
       bump or fill of that bank is granted in between, so every
       read-modify-write reads the previous one's result. A fill cannot
       overlap a bump of its bank.
     - bank pipeline model; ``frees`` (two adjacent small frees in one word,
       a bump racing a fill)
   * - O2
     - A dirty victim is written back without a bump that came after the miss.
     - high
     - Bumps are written through and cached words are never dirty; each
       writeback entry stays until its write response.
     - bank pipeline model; ``misses`` (bump, evict, miss again)
   * - O3
     - A hit delayed in its bank meets another hit at its port register.
     - high
     - ``cru_order`` owns every SRAM slot. Bumps reserve their write slot,
       fills get a granted slot, and a full waiting list stops credits.
     - ``misses`` (fills during full-rate hits, every ID answered once)
   * - O4
     - A miss response starves behind a stream of hits on its port.
     - high
     - Miss responses travel in their own field under credits; while one
       waits for port ``p``, lane ``p`` skips one grant.
     - message model (starvation); ``misses`` (a miss under full-rate hits
       with a bound on its response time)
   * - O5
     - A check held in the cycle its hold is computed is still sent.
     - high
     - The hold gates the lane's output valid and its credit; the granted
       slot is wasted.
     - message model; ``frees`` (a check reaching the match in the cycle a
       free becomes pending)
   * - L1
     - A main reset alone undoes acknowledged frees.
     - high
     - Write-through bumps; acknowledge only after every write response;
       error acknowledge and sticky bit on a write error.
     - message model (reset); ``resets`` (main reset alone right after an
       acknowledge)
   * - L2
     - Free ranges at their limits: zero length, unaligned, crossing the
       region base, ending at the top of the address space.
     - high
     - Round out to granules with a 41-bit end, clip to the region, one range
       for match and sequencer, acknowledge at once when nothing is left.
     - ``frees`` (each limit case)
   * - L3
     - AXI4 transactions across a main reset, and AXI4 error responses.
     - high
     - ``rst_n`` is the ARESETn of the AXI4 ports; a read response other than
       OKAY installs nothing, revokes its waiting checks and sets a sticky
       bit.
     - ``resets`` (reset in mid-AXI traffic); ``errors`` (injected responses)
   * - L4
     - The APB bridge when one domain is reset.
     - high
     - The main domain's reset state reaches ``pclk`` through a synchronizer
       and accesses end at once with PSLVERR; after either reset each side
       waits for the other's handshake to be idle.
     - ``apb`` (back-to-back transfers with PSEL held high, counted at
       the ports) and ``resets`` (access during a main reset, ``presetn``
       alone in each cycle of a transfer); ``reset_domains`` and
       ``reset_sweep`` (each reset alone and both together, and a reset in
       every ``clk`` cycle of an APB read and write)
   * - L5
     - Shift-mode port budgets covered only the scan ports.
     - medium
     - Every port has 3.0 ns in ``shift``.
     - whole sign-off run of the top in both modes (signoff-top-1, and
       signoff-4 at commit 8213f05, SIGNOFF PASS in both revisions, and
       release-1 with the release bars, and signoff-6 at commit fa42143 and
       signoff-7 at commit 5ede853 for A0, the B0 base and the ECO)
   * - B1
     - Pending match and bank grant in series in one cycle.
     - high
     - The grant is computed from the decode-stage-2 registers without the
       hold, which then gates only the output valid and the credit.
     - setup of ``cru_order`` at SS in its whole sign-off run
       (signoff-order-5; +6.5 ps in signoff-3, signoff-4 and release-1,
       +7.9 ps in signoff-7) and in flat timing of both revisions
   * - B2
     - The B0 slice cannot stay under 66%.
     - high
     - In B0 the row channel between the slice rows narrows to 6 um, and the
       slice is rebuilt 150.672 um tall, 65.0% utilized after placement
       (run b0-4) and 65.1% with its spare cells (runs b0-5 and b0-6).
     - floorplan check on the B0 slice (runs b0-2, b0-4, b0-5 and b0-6) and
       its whole sign-off runs (signoff-b0-2, signoff-3, signoff-4,
       release-1, signoff-5, signoff-6 and signoff-7, SIGNOFF PASS)
   * - B3
     - The floorplan was 1 um wider than the die.
     - medium
     - The central channel is 9 um.
     - floorplan target check
   * - B4
     - The locked cell figures are twice the estimates.
     - medium
     - None: the locked figure is a ceiling; the machine's capacity per level
       is watched at the first synthesis.
     - cell counts at the first synthesis, in ``runs/``

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 7 30 27

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - S1
     - After a main reset alone the region and enable are cleared, so a
       revoked capability is kept and a free is acknowledged without a bump
       before software reprograms the region.
     - high
     - The enable resets to 0 and the traffic ports are not ready until it is
       set, so nothing is accepted before software has programmed the region.
       The configuring APB manager must not depend on the traffic ports.
     - ``resets`` (ports not ready after a main reset until the enable is
       set)
   * - S2
     - Bump completions in the scheduled field either acknowledge before
       DRAM is written or collide with a scheduled hit.
     - high
     - Each bank reports a bump's end on its own unscheduled ``done`` signal
       with an error flag, sent on the AXI4 write response; only it counts
       towards the acknowledge.
     - ``frees`` and ``errors`` (acknowledge after the write response)
   * - S3
     - A read error on a bump that missed leaves its free pending for ever.
     - high
     - On a read error each waiting bump ends at once as failed, without a
       write; the free is acknowledged with its error flag and the sticky
       bit.
     - ``errors`` (a read error on a bump whose word missed)
   * - S4
     - A change of the region or tag storage base leaves old cache entries
       valid and gives false hits.
     - high
     - A write of REGION_BASE, REGION_LIMIT or TAG_BASE makes every bank
       invalidate its tags again, and the ports are not ready until that is
       done.
     - ``config``
   * - S5
     - Bumps overrun the four-entry writeback buffer when write responses are
       slow.
     - high
     - The bump sequencer holds four writeback credits per bank, spends one
       on each bump grant and gets it back with the bump's ``done``.
     - ``frees`` (a 20 KB free of cached words with slow write responses)

Review of release 1.0
---------------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 7 30 27

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - R1
     - ``make signoff`` exited 1 in signoff-4 because a B0 top's run was
       killed for memory while release runs shared the machine.
     - medium
     - The tops run after the partitions with nothing else heavy beside
       them, in two groups, since the two B0 tops peaked at 22.5 and
       21.5 GB side by side at 7 threads (signoff-5): the A0 top and the B0
       base first, then the ECO. Each run's peak memory is written beside
       its log.
     - one ``make -j3 signoff`` over A0, the B0 base and the ECO from a
       clean checkout with an empty build folder (signoff-6 at commit
       fa42143: status 0 after 6 hours 8 minutes, peaks 22.3 and 20.6 GB
       for the two tops, 26.4 GB for the ECO at 14 threads; signoff-7 at
       commit 5ede853: status 0 after 2 hours 58 minutes, peaks 21.7 and
       20.7 GB for the two tops, 26.9 GB for the ECO)
   * - R2
     - Flat timing lists ``apb_penable`` as an input that drives nothing,
       and neither the interface nor the flat timing script says why.
     - low
     - The interface document (section "APB port") states what the bridge
       assumes of the manager and why PENABLE is not read, and the comment
       of the flat timing script names it.
     - ``apb`` (two chains of back-to-back transfers with PSEL held high,
       every transfer after the first counted at the ports and taking
       exactly one wait cycle more than the chain's first)
   * - R3
     - A pointer 0x900 bytes into an allocation at 0x3800 (E = 0, A =
       0x4100) is checked against granule 0xB80 instead of 0x380, because
       the decode lane rebuilt the base with the correction's sign inverted.
       Every pointer that has crossed a 2^(E+14) boundary from its base was
       kept or revoked by another granule's version.
     - high
     - The lane and the interface document's formula use
       ``c = (B[13:11] < R) - (amid[13:11] < R)``, and so does the
       reference model.
     - ``config`` (``checks_correction_sign``: c = -1 and c = +1 at every
       port, each against the true base's version, with the other sign's
       granule holding another version or lying outside the region)
   * - R4
     - After a failed read of a word under a steady load of checks on it, the
       miss entry loaded with the error keeps taking new waiters and is never
       released, so later checks are answered revoke without a read and a
       free of the word is acknowledged with an error and never written.
     - high
     - A miss entry whose read failed takes no new waiter. It answers only
       the checks and bumps that wait for it when the response arrives, and
       a later miss on the word allocates an entry that reads it again.
     - ``errors`` (``errors_read_under_load``: the word read again before
       its free, the free acknowledged without error and the word written)
