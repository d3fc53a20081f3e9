=====================
Cowlitz-ASR interface
=====================

This document defines what is seen at the ports and registers of
``cowlitz_asr``, fully enough to verify the block from. Signals are active
high except ``rst_n`` and ``presetn``. Every port is registered
inside the block, and no output depends combinationally on an input. All
ports except APB are in the ``clk`` domain, and APB is in the ``pclk``
domain. Timing budgets and pin positions are given in the integration
notes.

Accelerator write slave
=======================

.. list-table::
   :header-rows: 1
   :widths: 26 8 8 58

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``s_axi_awvalid``
     - in
     - 1
     - AW valid
   * - ``s_axi_awready``
     - out
     - 1
     - AW ready
   * - ``s_axi_awid``
     - in
     - 8
     - Burst ID, returned in ``s_axi_bid``
   * - ``s_axi_awaddr``
     - in
     - 48
     - Start address of the burst, bits 5:0 zero
   * - ``s_axi_awlen``
     - in
     - 8
     - Beats minus one, 0 to 63
   * - ``s_axi_awsize``
     - in
     - 3
     - Always 6 (64-byte beats)
   * - ``s_axi_awburst``
     - in
     - 2
     - Always 01 (INCR)
   * - ``s_axi_awuser``
     - in
     - 8
     - Bits 6:0 tile number, bit 7 set on the tile's last burst
   * - ``s_axi_wvalid``
     - in
     - 1
     - W valid
   * - ``s_axi_wready``
     - out
     - 1
     - W ready
   * - ``s_axi_wdata``
     - in
     - 512
     - Beat data
   * - ``s_axi_wstrb``
     - in
     - 64
     - Byte strobes, any pattern including all zero
   * - ``s_axi_wlast``
     - in
     - 1
     - Last beat of the burst
   * - ``s_axi_bvalid``
     - out
     - 1
     - B valid
   * - ``s_axi_bready``
     - in
     - 1
     - B ready
   * - ``s_axi_bid``
     - out
     - 8
     - ID of the answered burst
   * - ``s_axi_bresp``
     - out
     - 2
     - 00 (OKAY) when a descriptor matched, 11 (DECERR) when none did

Legal traffic consists of INCR bursts of 64-byte beats that start on a
64-byte boundary and stay within one 4 KB page, so a burst has at most 64
beats. W beats follow AXI4 order without interleaving, and ``s_axi_wlast``
agrees with ``s_axi_awlen``. The behaviour for any other burst is undefined
and is not tested.

W beats may be presented before their AW. The block can hold two such
beats, so ``s_axi_wready`` may be high before the burst's AW has been
matched, but no beat enters the buffer until its burst has issued from the
match register (specification, section Hold rules). The match register
also keeps each burst until its last W beat has passed, so at most three
AWs (one in the match register, two in the skid buffer) are accepted ahead
of their W beats.

The block answers every burst with one B, in the order in which the AWs
were accepted, with ``s_axi_bid`` equal to the burst's ``s_axi_awid``. The
B is posted: it is queued once the burst has issued and its last W beat has
passed into the buffer or been dropped, without waiting for the target. The
accelerator takes its B responses without waiting for any completion
message. While ``s_axi_bready`` is low, up to five responses wait inside
the block, and ``s_axi_wready`` is low while the block could not pass a
further beat on, so a beat that the block takes never waits for
``s_axi_bready``.

A burst is steered by descriptor *i* when descriptor *i* is enabled, its
base is at most, and its limit at least, ``s_axi_awaddr[47:12]``, and no
lower index also matches. A burst whose selected descriptor has target 3,
or that no descriptor matches, is unmatched. An unmatched burst's beats are
accepted and dropped, nothing reaches a target, and its B carries DECERR.

Target ports
============

Each target receives its bursts in the order in which they were accepted
from the accelerator, with the beats of every burst contiguous and in
order. Data and strobes are passed unchanged, including all-zero strobes.
The order between targets is free. Every target acknowledges each burst
once, in the order in which it received them, and never before it has
received the burst's last beat. A target may acknowledge a burst in the
cycle in which it takes the burst's last beat, and the stash may return a
credit in the cycle in which it takes the beat that frees it. Targets
acknowledge, and the stash returns credits, without waiting for any
completion message. An acknowledgment without an outstanding burst is
illegal.

Memory write master
-------------------

.. list-table::
   :header-rows: 1
   :widths: 26 8 8 58

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``m_axi_awvalid``
     - out
     - 1
     - AW valid
   * - ``m_axi_awready``
     - in
     - 1
     - AW ready
   * - ``m_axi_awid``
     - out
     - 4
     - Always 0
   * - ``m_axi_awaddr``
     - out
     - 48
     - The burst's ``s_axi_awaddr``
   * - ``m_axi_awlen``
     - out
     - 8
     - The burst's ``s_axi_awlen``
   * - ``m_axi_awsize``
     - out
     - 3
     - Always 6
   * - ``m_axi_awburst``
     - out
     - 2
     - Always 01 (INCR)
   * - ``m_axi_awcache``
     - out
     - 4
     - Always 0011
   * - ``m_axi_awprot``
     - out
     - 3
     - Always 000
   * - ``m_axi_wvalid``
     - out
     - 1
     - W valid
   * - ``m_axi_wready``
     - in
     - 1
     - W ready
   * - ``m_axi_wdata``
     - out
     - 512
     - Beat data
   * - ``m_axi_wstrb``
     - out
     - 64
     - Byte strobes
   * - ``m_axi_wlast``
     - out
     - 1
     - Last beat of the burst
   * - ``m_axi_bvalid``
     - in
     - 1
     - B valid
   * - ``m_axi_bready``
     - out
     - 1
     - High whenever the core is out of reset
   * - ``m_axi_bid``
     - in
     - 4
     - Not used
   * - ``m_axi_bresp``
     - in
     - 2
     - Any value other than 00 marks the burst in error

Each burst is sent as one AW and its W beats. The AW of a burst is
presented no later than the cycle in which ``m_axi_wvalid`` first presents
the burst's first beat, and the AW and W handshakes are independent.

System-cache write port
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 26 8 8 58

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``sc_req_valid``
     - out
     - 1
     - Request valid, one request per beat
   * - ``sc_req_ready``
     - in
     - 1
     - Request ready
   * - ``sc_req_addr``
     - out
     - 48
     - Beat address, the burst's ``s_axi_awaddr`` plus 64 times the beat
       index
   * - ``sc_req_data``
     - out
     - 512
     - Beat data
   * - ``sc_req_strb``
     - out
     - 64
     - Byte strobes
   * - ``sc_req_last``
     - out
     - 1
     - Last beat of the burst
   * - ``sc_ack_valid``
     - in
     - 1
     - One-cycle pulse, one per burst
   * - ``sc_ack_error``
     - in
     - 1
     - Burst in error, valid with ``sc_ack_valid``

A request completes on an edge where ``sc_req_valid`` and ``sc_req_ready``
are both high. While ``sc_req_ready`` is low, the request and its payload
stay unchanged.

Stash port
----------

.. list-table::
   :header-rows: 1
   :widths: 26 8 8 58

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``st_valid``
     - out
     - 1
     - Beat valid, at most one beat a cycle, no ready
   * - ``st_addr``
     - out
     - 48
     - Beat address, formed as for ``sc_req_addr``
   * - ``st_data``
     - out
     - 512
     - Beat data
   * - ``st_strb``
     - out
     - 64
     - Byte strobes
   * - ``st_last``
     - out
     - 1
     - Last beat of the burst
   * - ``st_credit``
     - in
     - 1
     - Returns one credit in every cycle in which it is high
   * - ``st_ack_valid``
     - in
     - 1
     - One-cycle pulse, one per burst
   * - ``st_ack_error``
     - in
     - 1
     - Burst in error, valid with ``st_ack_valid``

The block keeps a credit counter that is set to STASH_CREDITS (12) by the
core reset, so the stash must hold 12 beats. The counter is 5 bits wide,
sized for the 16 credits of release 1.1. Each beat sent takes one credit, and a beat is sent only while
the counter is above zero. A credit returned in the cycle in which a beat
is sent leaves the counter unchanged. The stash must return no more
credits than it has received beats, so the counter never exceeds its reset
value.

Completion messages
===================

.. list-table::
   :header-rows: 1
   :widths: 26 8 8 58

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``cm_valid``
     - out
     - 1
     - Message valid
   * - ``cm_ready``
     - in
     - 1
     - Message ready
   * - ``cm_data``
     - out
     - 64
     - Message, format below

One message is sent for every burst accepted with ``s_axi_awuser[7]`` set,
whether it matched or not. ``cm_valid`` stays high and ``cm_data`` stays
unchanged until the handshake.

.. list-table::
   :header-rows: 1
   :widths: 12 18 70

   * - Bits
     - Field
     - Contents
   * - 63:57
     - tile
     - Tile number
   * - 56
     - error
     - Set when any burst of the tile was unmatched, was acknowledged with
       an error, or when the equal flag is 0
   * - 55
     - equal
     - Set when the tile's acknowledged bytes equal its written bytes
   * - 54:0
     - written bytes
     - Sum of the set strobes over every beat of the tile's matched
       bursts since the tile's previous message, low 55 bits

A burst's acknowledged bytes are the set strobes over all of its beats.
They are added to its tile when the burst is acknowledged, with or without
an error. An unmatched burst adds nothing to either count.

A tile's message is released only after every burst accepted up to and
including the tile's last burst has been acknowledged, whatever its tile or
target. Messages leave in the order in which the tiles' last bursts were
accepted.

A released message no longer occupies the fence queue. The completion port
holds up to two released messages, the one offered on ``cm_valid`` and one
in a skid register behind it. With ``cm_ready`` held low, 18 tiles can
therefore close, 16 in the fence queue and 2 at the port. The last burst of
the next tile waits in the match register and holds every later AW.

APB registers
=============

.. list-table::
   :header-rows: 1
   :widths: 26 8 8 58

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``apb_paddr``
     - in
     - 12
     - Byte address, bits 1:0 ignored
   * - ``apb_psel``
     - in
     - 1
     - Select
   * - ``apb_penable``
     - in
     - 1
     - Access phase
   * - ``apb_pwrite``
     - in
     - 1
     - Write
   * - ``apb_pwdata``
     - in
     - 32
     - Write data
   * - ``apb_prdata``
     - out
     - 32
     - Read data, 0 on an error
   * - ``apb_pready``
     - out
     - 1
     - Ready, low for wait states
   * - ``apb_pslverr``
     - out
     - 1
     - Error, valid with ``apb_pready``

The slave follows APB3. Software writes a descriptor into the staging
registers and then writes its index to COMMIT, which copies all fields into
the table entry at once. The table entries can be read back at DESC_i.

.. list-table::
   :header-rows: 1
   :widths: 18 22 8 52

   * - Offset
     - Register
     - Access
     - Contents
   * - 0x000
     - STAGE_BASE_LO
     - RW
     - Bits 31:0 are base address bits 43:12
   * - 0x004
     - STAGE_BASE_HI
     - RW
     - Bits 3:0 are base address bits 47:44
   * - 0x008
     - STAGE_LIMIT_LO
     - RW
     - Bits 31:0 are limit address bits 43:12
   * - 0x00C
     - STAGE_LIMIT_HI
     - RW
     - Bits 3:0 are limit address bits 47:44
   * - 0x010
     - STAGE_CTRL
     - RW
     - Bit 0 enable, bits 2:1 target (0 memory, 1 system cache, 2 stash,
       3 reserved)
   * - 0x014
     - COMMIT
     - W
     - A write copies the staging descriptor into the entry given by bits
       4:0.
   * - 0x018
     - STATUS
     - R
     - Bit 0 set while the core is out of reset, bits 12:8
       NUM_DESCRIPTORS
   * - 0x100 + 0x20 × *i*
     - DESC_i words
     - R
     - Offsets 0x0, 0x4, 0x8, 0xC and 0x10 hold descriptor *i*'s base
       low, base high, limit low, limit high and control words, laid out
       like the staging registers

Bits not listed read as 0 and ignore writes. The staging registers reset to
0 with ``presetn``. The table resets to 0 (every descriptor disabled) with
``rst_n``. Base and limit are inclusive page numbers.

The staging registers and STATUS complete without wait states. COMMIT writes and DESC_i reads pass a request and acknowledge
handshake into the ``clk`` domain and insert wait states, fewer than 8
``pclk`` cycles in ``func`` mode. Accesses that end with PSLVERR by the
table below complete without wait states, except a table access cut by a
core reset. A commit writes every field of its entry
on one ``clk`` edge.

The access ends with ``apb_pslverr`` set and has no effect in each of the
cases below.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Access
     - Result
   * - COMMIT with an index of NUM_DESCRIPTORS or more
     - PSLVERR, table unchanged
   * - DESC_i read with *i* of NUM_DESCRIPTORS or more
     - PSLVERR, data 0
   * - Any access to an offset not listed above
     - PSLVERR, data 0
   * - Write to STATUS or to a DESC_i word
     - PSLVERR, no effect
   * - Read of COMMIT
     - PSLVERR, data 0
   * - COMMIT write or DESC_i read while STATUS bit 0 is 0
     - PSLVERR, no effect, data 0

Throughput and latency
======================

With every target ready, the block sustains one beat per cycle in and one
out, 76.8 GB/s at 1.2 GHz and 64 GB/s at 1.0 GHz. This holds for traffic spread over the three
targets and for traffic to any one target alone, including one-beat bursts
to the system cache acknowledged every cycle. A credit sampled on edge *c*
lets the stash take a beat on edge *c* + 2. A stash that returns the credit
of a beat taken on edge *t* by edge *t* + 10 also sustains one beat per
cycle. This holds while no hold rule binds. A fence entry is held from the
issue of a tile's last burst to its release, about 13 cycles plus that
burst's acknowledgment time, so tiles that close faster than 16 in that
time lower the rate.

When a beat's W handshake completes on edge *n*, its burst has issued, the
buffer holds no earlier beat for its target and the target is idle, the
beat is driven on the target's port from edge *n* + 5. The limit is edge
*n* + 9.

Concurrent requests
===================

Where requests can meet on one address or resource, the outcome is as
follows.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - Acknowledgments from two or three targets in one cycle
     - Each is recorded in its own target's list in that cycle and none is
       lost. They are added to the tile counts one a cycle, in a free
       order, which is seen at the ports only through message timing.
   * - One tile updated on consecutive cycles (beats, acknowledgments, or
       both in one cycle)
     - Every update is counted, with no stall. Beats of one tile every
       cycle keep one beat per cycle.
   * - A tile number reused after its last burst
     - A burst of a tile whose last burst has been accepted, and whose
       message has not yet been released, waits and holds every later AW
       until the release. Its counts then start from zero. A released
       message that still waits at the completion port does not hold the
       tile. ``s_axi_awready`` falls when two further AWs are waiting.
   * - COMMIT during traffic, or a descriptor rewritten while bursts use it
     - Each burst is steered by one version of the table for all of its
       beats. AWs matched before the COMMIT access starts use the old
       entry, and AWs accepted after it completes use the new one. An AW
       in between may use either. Writes to the staging registers never
       change the steering.
   * - DESC_i read during traffic
     - APB accesses are sequential, so a read never overlaps a commit. The
       read returns one consistent version of the entry.
   * - Read and write of one buffer slot
     - Never on the same edge. Every beat reaches its target unchanged.
   * - Fence queue full (16 tiles whose last burst was accepted and whose
       message is not yet released)
     - A further last burst waits in the match register and holds every
       later AW. It continues when a message is released. Every tile
       completes.
   * - 32 bursts to one target not yet acknowledged and counted
     - A further burst for that target waits and holds every later AW. It
       continues after the next acknowledgment of that target has been
       counted.
   * - Unmatched last burst
     - It closes its tile. The message is sent by the same release rule,
       with error set and written bytes counting the tile's matched bursts
       only.
   * - ``cm_ready`` held low
     - Messages wait in order, two at the completion port and the rest in
       the fence queue. Once 18 are waiting, the case of a full fence queue
       applies.
   * - COMMIT or DESC_i read in progress when ``rst_n`` falls
     - Completes normally if the core domain performed the request before
       its reset took effect, and otherwise ends with PSLVERR. Section
       Resets gives both outcomes.
   * - ``s_axi_bready`` held low
     - Responses wait in order. W beats are held back, with
       ``s_axi_wready`` low, while a further beat could not be passed on,
       so every beat taken reaches its target as section Throughput and
       latency gives.
   * - Two descriptors that both match
     - The lower index is used.

Resets
======

Each reset port is asserted low and may be asserted and released at any
time relative to its clock. Each reset acts only on edges of its own clock,
so the clock must run for the whole minimum length while the reset is low.
A reset with its clock stopped has no effect. While a domain is in reset no
port of that domain accepts a transfer, and no handshake completes on the
edge that resets the logic behind it.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Event
     - Outcome
   * - ``rst_n`` alone
     - Every handshake output of the ``clk`` domain (``s_axi_awready``,
       ``s_axi_wready``, ``s_axi_bvalid``, ``m_axi_awvalid``,
       ``m_axi_wvalid``, ``m_axi_bready``, ``sc_req_valid``, ``st_valid``,
       ``cm_valid``) is low from the third rising ``clk`` edge after
       ``rst_n`` falls until the core has left reset. Acknowledgment and
       credit inputs sampled from the fall of ``rst_n`` up to and including
       the second rising ``clk`` edge after its rise are ignored. All bursts,
       responses, counts and messages in the block are dropped, the table is
       cleared and the stash credit counter returns to 12. STATUS bit 0 reads
       0, and COMMIT writes and DESC_i reads that start meanwhile end with
       PSLVERR. The staging registers keep their values.
   * - ``presetn`` alone
     - ``apb_pready`` is low from the third rising ``pclk`` edge after
       ``presetn`` falls until the slave has left reset. The staging
       registers are cleared. The table and all core traffic are
       unaffected. A commit in progress takes full effect or none, never
       part.
   * - Both
     - Both outcomes above. The two resets may be released in either
       order.

An AXI transfer presented in the first cycle after ``rst_n`` is released
waits until the port's ready rises and then completes once. After
``rst_n`` rises, ``s_axi_awready`` and ``s_axi_wready`` are high within 8
rising ``clk`` edges. A STATUS read whose setup phase starts after the
third rising ``pclk`` edge that follows the rise of ``rst_n`` returns bit 0
set. Software must see STATUS bit 0 set before it accesses the table.

After ``presetn`` rises, an APB access may start at once. It completes
normally, possibly with extra wait states. This holds for the first table
access after ``presetn`` rises alone.

Table access across a core reset
--------------------------------

A COMMIT write or DESC_i read can be in progress when ``rst_n`` falls. The
APB side cannot know in time whether the core domain performed the request
before its reset took effect, so the access has one of two outcomes.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Request
     - Outcome
   * - Reached the core domain and was acknowledged before the core reset
       took effect
     - May complete with PSLVERR 0. A read returns the data read before the
       reset. The effect of a commit is erased by the reset, which clears
       the table.
   * - Not performed before the core reset took effect
     - Ends with PSLVERR and has no effect.

The core reset clears the table in both cases, and the access
never hangs. An access that starts while STATUS bit 0 reads 0 always ends
with PSLVERR.

Minimum reset length
--------------------

Each reset, alone or with the other, must stay asserted for at least
40 ns in ``func`` mode, which is 4 ``pclk`` cycles and 48 ``clk`` cycles
at 1.2 GHz (40 at 1.0 GHz).
This covers, counted in the slower clock, the two synchronizer stages, the
cycle in which the handshake outputs fall ahead of the logic and the edge
that clears it, and lets the ``pclk`` domain see a core reset in STATUS.

Integration rule for rst_n
--------------------------

``rst_n`` must be asserted together with the reset of the port logic of the
accelerator, of the memory, system-cache and stash targets and of the
completion consumer, and it must be released only after all of them have
been reset. The block does not drain outstanding bursts, responses or
credits across a core reset, nor does it match a response from before the
reset with a burst after it. ``presetn`` must likewise reset the APB
master.
