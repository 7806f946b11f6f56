Ingham-CRU interface
====================

Ingham-CRU answers capability loads from eight core clusters with keep or
revoke, accepts frees of address ranges, orders write-hazard requests from
the coherent fabric behind pending frees, and reads and writes version words
in DRAM tag storage over four AXI4 ports. This document gives every port and
register, and the outcome wherever two requests can meet on one address or
resource. Sizes follow ``cru_pkg`` with ``BANKS_PER_SLICE`` = 2.

All signals are active high unless the name ends in ``_n``. Every port is
synchronous to ``clk`` except the APB port, which is synchronous to ``pclk``.
Every valid/ready transfer happens in a cycle in which both are high. A
source keeps valid and its payload stable until the transfer.

Clocks, resets and test
-----------------------

=============  ===  =====  ===============================================
Port           Dir  Width  Description
=============  ===  =====  ===============================================
clk            in   1      main clock, 714 ps
rst_n          in   1      main reset, asserted low asynchronously, released
                           through a synchronizer
pclk           in   1      APB clock, 10 ns, asynchronous to ``clk``
presetn        in   1      APB reset, asserted low asynchronously, released
                           through a synchronizer
scan_en        in   1      scan shift enable, 0 in functional operation
scan_in        in   29     scan chain inputs
scan_out       out  29     scan chain outputs
=============  ===  =====  ===============================================

The scan chains are, from bit 0 upwards: two ``clk`` chains and one ``pclk``
chain of the top, six chains of ``cru_order``, and five chains of each of
``u_slice0`` to ``u_slice3``.

Reset lengths
~~~~~~~~~~~~~

``rst_n`` must stay low for at least 64 ``clk`` cycles and at least four
``pclk`` cycles, whichever is longer. ``presetn`` must stay low for at least
four ``pclk`` cycles and at least four ``clk`` cycles. Both resets may be
asserted at any time, alone or together.

A reset of the main domain alone clears every check, free, pending range,
cache line, miss, writeback, counter and configuration register, and the AXI4
interfaces (``rst_n`` is their ARESETn). During it and until the bridge has
seen it end, which takes up to three ``clk`` cycles and two ``pclk`` cycles
after ``rst_n`` rises, every APB access completes in its access phase with
PSLVERR. After ``rst_n`` falls, the traffic ports' readies and response
valids and the AXI4 valids can stay high for up to three ``clk`` cycles. A
transfer in those cycles is cleared with the other work. A reset of the APB
domain alone clears only the APB side of the bridge. The configuration and
traffic in the main domain are not affected.

Check ports
-----------

There are eight check ports, ``chk0_`` to ``chk7_``. Each carries one
capability load per cycle.

==================  ===  =====  ==========================================
Port                Dir  Width  Description
==================  ===  =====  ==========================================
chk<p>_valid        in   1      a check is offered
chk<p>_ready        out  1      the port accepts a check (registered)
chk<p>_cap          in   128    the capability
chk<p>_tag          in   1      the capability's tag bit
chk<p>_id           in   8      the check's ID
chk<p>_rsp_valid    out  1      a response is given
chk<p>_rsp_id       out  8      the ID of the answered check
chk<p>_rsp_revoke   out  1      1: revoke, 0: keep
==================  ===  =====  ==========================================

A cluster keeps the IDs of its outstanding checks unique. Responses carry
the ID and may return out of order. There is no back-pressure on responses.
``chk<p>_ready`` is low while the main domain is in reset, while any bank
initializes its tags, and while the enable bit is clear.

Capability format
~~~~~~~~~~~~~~~~~

=========  =====  ==========================================================
Bits       Field  Meaning
=========  =====  ==========================================================
39:0       A      address
63:40             ignored
67:64      C      color
73:68      E      exponent; values above 26 are read as 26
87:74      B      base mantissa
101:88     T      top mantissa (not used by the unit)
117:102    P      permissions (not used by the unit)
127:118           ignored
=========  =====  ==========================================================

The allocation base is rebuilt as follows, with all arithmetic unsigned.

1. ``amid = (A >> E) mod 2^14``.
2. ``R = (B[13:11] - 1) mod 8``.
3. ``c = (B[13:11] < R) - (amid[13:11] < R)``, which is -1, 0 or 1.
4. ``base = ((((A >> (E + 14)) + c) << (E + 14)) + (B << E)) mod 2^40``.

The granule of the base is ``base[39:4]``, its version word is
``word = base[39:9]``, and its nibble within the word is ``base[8:4]``.

Outcome
~~~~~~~

A check with ``tag`` = 0, or with ``word`` outside the colored region
(``region_base <= word < region_limit`` fails), is answered keep without a
lookup. Any other check reads the version of its granule and is answered
keep if the version equals C and revoke otherwise. A check whose version word
cannot be read (AXI4 read response other than OKAY) is answered revoke. A
failed read answers only the checks and bumps that wait for it when it
arrives, and a later miss on the word reads it again.

A check whose granule lies inside a pending range is held while any pending
range covers it, including a free that becomes pending while it waits, and is
then looked up. A check transferred in the cycle before a free becomes
pending, or later, is compared with that free. An earlier check may be
compared too. A check with ``tag`` = 0 is never held and is not counted in
HOLDS. A held check blocks the checks behind it on the same port, so
``chk<p>_ready`` falls once the skid buffer is full.

A hit is answered 9 cycles after it enters the input port register, as is a
check answered without lookup: with the transfer in cycle 0, when
``chk<p>_valid`` and ``chk<p>_ready`` are both high, ``chk<p>_rsp_valid`` is
high in cycle 10. The hit latency figure counts register to register (9). A miss
is answered later, in a cycle in which its port has no hit response.

Free port
---------

====================  ===  =====  ========================================
Port                  Dir  Width  Description
====================  ===  =====  ========================================
free_valid            in   1      a free is offered
free_ready            out  1      the port accepts a free (registered)
free_base             in   40     first byte of the freed range
free_len              in   40     length of the range in bytes
free_id               in   8      the free's ID
free_ack_valid        out  1      a free is acknowledged
free_ack_id           out  8      the ID of the acknowledged free
free_ack_error        out  1      a DRAM write or read failed for this free
====================  ===  =====  ========================================

The range is rounded out to whole granules, with
``start = free_base >> 4`` and ``end = (free_base + free_len + 15) >> 4``
computed with a 41-bit sum (a free of length 0 covers nothing), and is
clipped to the colored region
(``region_base << 5`` to ``region_limit << 5``). A free with nothing left
after clipping, such as one of length 0, is acknowledged without a bump and
without becoming pending. Any other free becomes pending exactly two cycles
after its transfer and stays pending until it is acknowledged.

A pending free increments, modulo 16, the version of every granule of the
clipped range. It is acknowledged once every version word that it touches has
been written to DRAM with an OKAY write response, and once every check that
was looked up before the free became pending has been answered. The
acknowledge sets ``free_ack_error`` if a write response or the read of one
of its words was not OKAY; the versions of that word are then not known to
have changed. Up to 24 frees can be pending. Acknowledges carry the ID and
may return out of order. There is no back-pressure on acknowledges. Free IDs
need not be unique. Each free is acknowledged exactly once.

Write-hazard ports
------------------

There are two write-hazard ports, ``whz0_`` and ``whz1_``.

==============  ===  =====  ==============================================
Port            Dir  Width  Description
==============  ===  =====  ==============================================
whz<h>_valid    in   1      a write to a 64-byte line is announced
whz<h>_ready    out  1      the port accepts the request (registered)
whz<h>_addr     in   40     an address in the line; bits 5:0 are ignored
whz<h>_grant    out  1      the oldest accepted request may write
==============  ===  =====  ==============================================

A request whose line overlaps a pending range waits while any pending range
overlaps its line, including a free that becomes pending while it waits.
Grants return in request order on each port, so a waiting request also delays
every later request on its port. A request that overlaps
no pending range is granted four cycles after its transfer at the earliest.
A request transferred in the cycle in which a free becomes pending, or later,
is compared with that free.

AXI4 ports
----------

Each slice has one AXI4 manager port, ``axi0_`` to ``axi3_``, with 128-bit
data. Every transfer is a single beat of 16 bytes with every byte written, so
the port carries no AxLEN, AxSIZE, AxBURST, WSTRB, WLAST or RLAST, and the
subordinate must take their default values: a length of one beat, the full
data width, an incrementing burst and all byte lanes. AxCACHE, AxPROT and
AxLOCK are likewise absent and taken as 0 (normal, non-cacheable access).

================  ===  =====  ============================================
Port              Dir  Width  Description
================  ===  =====  ============================================
axi<s>_awvalid    out  1
axi<s>_awready    in   1
axi<s>_awid       out  1      the bank in the slice
axi<s>_awaddr     out  40     ``tag_base + 16 * relative word``
axi<s>_wvalid     out  1
axi<s>_wready     in   1
axi<s>_wdata      out  128    the version word, granule 0 in bits 3:0
axi<s>_bvalid     in   1
axi<s>_bready     out  1
axi<s>_bid        in   1
axi<s>_bresp      in   2
axi<s>_arvalid    out  1
axi<s>_arready    in   1
axi<s>_arid       out  4      {bank in slice, miss entry}
axi<s>_araddr     out  40
axi<s>_rvalid     in   1
axi<s>_rready     out  1
axi<s>_rid        in   4
axi<s>_rdata      in   128
axi<s>_rresp      in   2
================  ===  =====  ============================================

Each bank sends all its writes on one ID, so two writes of one word reach
DRAM in order. A word whose write has not yet had its response is read from
the writeback buffer, never from DRAM, because AXI4 does not order a read
after a write.

APB port
--------

APB3 in the ``pclk`` domain, with byte addresses and 32-bit registers.

==============  ===  =====  ==============================================
Port            Dir  Width  Description
==============  ===  =====  ==============================================
apb_psel        in   1
apb_penable     in   1
apb_pwrite      in   1
apb_paddr       in   10     byte address bits 11:2
apb_pwdata      in   32
apb_prdata      out  32
apb_pready      out  1
apb_pslverr     out  1
==============  ===  =====  ==============================================

The manager must follow the APB3 protocol. PSEL rises with PADDR, PWRITE and
PWDATA in the setup phase, PENABLE rises one cycle later, and all of them
stay stable until the access phase ends with PREADY high. Every transfer
begins with a setup phase. Transfers may follow each other back to back,
with PSEL held high and PENABLE low for the one setup cycle between them.

The bridge does not read PENABLE. Outside a main reset it starts an access
at the first rising edge of ``pclk`` at which PSEL is high, PREADY is low and
its own handshake with the ``clk`` domain is idle, and it samples PADDR,
PWRITE and PWDATA at that edge. PREADY stays low until the access has crossed to the ``clk``
domain and back, so PENABLE carries nothing that the bridge needs. PREADY is
registered and high for exactly one cycle, the last of the access phase.
PSEL is still high in that cycle, but a start needs PREADY low, so the
bridge does not start the same transfer again. PREADY is low again from the
next cycle on, so it never ends the following transfer early.

With the clock periods above, the access starts in the setup phase when an
idle cycle precedes the transfer. In a back-to-back transfer the handshake
of the previous access is still returning to idle during the setup phase,
so the access starts in the first cycle of the access phase and the
transfer has one more wait state.

The bridge does not check the protocol. A manager that breaks it meets the
following outcomes.

=====================================  ===========================================
Manager                                Outcome
=====================================  ===========================================
raises PENABLE together with PSEL, or  the transfer runs as under the protocol,
never raises it                        since the bridge reads only PSEL
keeps PSEL high after PREADY without   a further access starts once the handshake
a new setup phase                      is idle, with the PADDR, PWRITE and PWDATA
                                       present then, so a write is repeated
changes PADDR, PWRITE or PWDATA        the values at the start are used, which are
during the access phase                those of the setup phase after an idle
                                       cycle and those of the first access-phase
                                       cycle in a back-to-back transfer
drops PSEL before PREADY               the access is completed all the same, and a
                                       write takes effect. PREADY is high for one
                                       cycle when it returns, whatever PSEL is
                                       then. A transfer started meanwhile that is
                                       in its access phase in that cycle completes
                                       with the PRDATA and PSLVERR of the dropped
                                       access and is never performed
=====================================  ===========================================

Registers
~~~~~~~~~

Each access crosses to the ``clk`` domain and back, so it takes several
``pclk`` cycles. An address not listed, a write to a read-only register and
any access while the main domain is in reset complete with PSLVERR and no
effect. An access during a main reset completes in its first access-phase
cycle, without wait states, once the bridge has seen the reset, which takes
at most three ``pclk`` cycles after ``rst_n`` falls. An access already in
flight then ends with PSLVERR too. Every stored field resets to 0 with
``rst_n``. Bits that the table does not list read as zero, and writes to them
are ignored.

======  ===============  ===  ====================================================
Offset  Name             Acc  Contents
======  ===============  ===  ====================================================
0x000   CTRL             RW   bit 0: enable
0x004   STATUS           RW   bit 0: idle (RO): no check, free or write-hazard
                              request is outstanding, and no AXI4 transaction;
                              bit 1: banks ready (RO); bit 2: read error, bit 3:
                              write error (sticky, write 1 to clear)
0x008   REGION_BASE_LO   RW   bits 31:9 of the region's first byte
0x00C   REGION_BASE_HI   RW   bits 7:0: bits 39:32 of the region's first byte
0x010   REGION_LIMIT_LO  RW   bits 31:9 of the byte after the region
0x014   REGION_LIMIT_HI  RW   bits 7:0: bits 39:32 of the byte after the region
0x018   TAG_BASE_LO      RW   bits 31:4 of the tag storage's first byte
0x01C   TAG_BASE_HI      RW   bits 7:0: bits 39:32 of the tag storage's first byte
0x020   CHECKS           RO   checks answered
0x024   REVOKES          RO   checks answered revoke
0x028   UNCHECKED        RO   checks answered keep without lookup
0x02C   MISSES           RO   looked-up checks that missed in the cache
0x030   HOLDS            RO   checks held by a pending range (once each)
0x034   FREES            RO   frees acknowledged
0x038   READ_ERRORS      RO   AXI4 read responses other than OKAY
0x03C   WRITE_ERRORS     RO   AXI4 write responses other than OKAY
0x0FC   ID               RO   0x4352_5501 in A0, 0x4352_5502 in B0
======  ===============  ===  ====================================================

Bits 7:0 of ID give the stepping, which is 0x01 in A0 and 0x02 in B0. Bits
31:8 are the same in both revisions.

Low bits below the alignment read as zero and are not stored. Counters count
modulo 2^32. A write to any of REGION_BASE, REGION_LIMIT or TAG_BASE makes
every bank invalidate its tags again, and the traffic ports are not ready
until that is done (STATUS bit 1). Configuration may change only while the
unit is idle (STATUS bit 0) and the enable bit is clear. The enable bit
resets to 0, so after a main reset the traffic ports stay not ready until
software has programmed the region and the tag storage and set the enable.
The APB manager that configures the unit must therefore not depend on any
check, free or write-hazard port. Clearing the enable bit stops the traffic
ports from accepting, and work already accepted completes.

Meeting requests
----------------

==========================================  ================================================
Case                                        Outcome
==========================================  ================================================
a check and a free on one granule           a check looked up before the free became pending
                                            is answered with either version, and the free's
                                            acknowledge waits for its answer. A check
                                            arriving later is held and sees the new version
two frees on one word                       both bumps are applied, in either order; each
                                            free is acknowledged after its own writes
a bump and a fill of one word               the bump is applied to the filled word; no bump
                                            is lost
a miss and the writeback of its word        the miss is served from the writeback buffer
a fill and a victim that is being bumped    the fill waits until the bump has written
a write hazard and a free on one line       a request accepted before the free became
                                            pending may be granted before the free;
                                            a later one waits for the acknowledge
checks from two ports to one bank           one is looked up in the cycle, the other waits;
                                            the order between ports is free
APB access during a main reset              completes at once with PSLVERR
==========================================  ================================================
