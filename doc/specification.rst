=========================
Cowlitz-ASR specification
=========================

Cowlitz-ASR, the accelerator output stash router, is a flat ASAP7 block
(``cowlitz_asr``) that connects one accelerator cluster of the SoC to three
write targets. It takes the accelerator's tensor tiles as 512-bit AXI4 write
bursts and steers each burst, by its address, to one of these targets:

- the stash port of a core cluster's cache, with credit flow control
- a system-cache partition, through a valid/ready write port
- memory, through an AXI4 write master

When a tile is finished, the block sends a 64-bit completion message. The
message is held back until every burst accepted up to and including the
tile's last burst has been acknowledged by its target, whichever tile or
target it belongs to. The block sustains one 512-bit beat per cycle in and
one out at the slow corner, 76.8 GB/s at 1.2 GHz (release 1.4 onwards) and
64 GB/s in the 1.0 GHz bin. A table of address-range
descriptors, programmed over APB3 on its own clock, selects the target.

Every port, register and visible behaviour is defined in the interface
description. This document describes the structure behind the ports and
derives the block's main sizes and margins.

Data flow
=========

An AW from the accelerator enters a two-deep skid buffer and is compared in
the next cycle against every descriptor. The result is registered in the
match register, which is the only place from which it fans out across the
512-bit steering path. The match register issues the burst as soon as the
hold rules (section Hold rules) allow. On issue the burst takes an entry in
its target's acknowledgment tracker, so it counts as outstanding before any
of its beats has arrived.

W beats wait in a two-deep skid buffer and leave it only for an issued
burst. A burst's B response is queued when its last beat leaves, in a
four-entry queue behind the B port register. ``s_axi_wready`` is high only
while the skid buffer has a free entry and the queue could take a response
for every beat that the buffer would then hold, so a beat never waits in
the block for ``s_axi_bready``. Each beat that leaves takes a
free slot of the staging buffer, is written into the macros and joins the
slot queue of its target. The read arbiter reads one slot per cycle and
sends the beat to the egress FIFO of its target, whose port register drives
the target. In parallel, the strobed bytes of every beat are added to the
tile's written-bytes count, and the total of strobed bytes of a burst is
written into its tracker entry with the burst's last beat.

Each target acknowledges its bursts one at a time, in issue order. The
tracker marks the oldest open entry as acknowledged, and the tile-completion
table adds that entry's bytes to the tile's acknowledged-bytes count. When a
tile's last burst is issued, a fence queue entry is reserved for the tile
and the three trackers' write positions are recorded in it. The tile is
released, and its completion message offered, once every tracker has merged
up to its recorded position and the entry has reached the head of the
queue.

An AW that matches no descriptor still issues. Its beats are accepted and
dropped, it is answered with DECERR, and its tile is marked in error.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 22 30 48

   * - Unit
     - Modules
     - Contents
   * - APB slave and descriptor table
     - ``asr_apb_slave``, ``asr_descriptor_table``
     - APB3 slave in the ``pclk`` domain with one staging descriptor.
       NUM_DESCRIPTORS descriptors (base, limit, target, enable) held in
       the ``clk`` domain only.
   * - Ingress
     - ``asr_ingress``
     - AW and W skid buffers, burst sequencing, beat addresses, strobe
       counts, posted B responses.
   * - Descriptor match
     - ``asr_descriptor_match``
     - Range compare against every descriptor, lowest index wins,
       registered result.
   * - Staging buffer
     - ``asr_staging_buffer``
     - Ten macros, free-slot list, one slot queue for each target, read
       arbiter, internal credits.
   * - Egress pipelines
     - ``asr_egress_memory``, ``asr_egress_system_cache``,
       ``asr_egress_stash``
     - Four-entry output FIFO, port registers, AW and W split for memory,
       stash credit counter.
   * - Acknowledgment tracking
     - ``asr_ack_tracker`` (three instances)
     - In-order list of each target's outstanding bursts, 32 entries.
   * - Tile-completion table
     - ``asr_tile_table``
     - Written and acknowledged byte counts of 128 tiles in two macros,
       read-modify-write with one-cycle forwarding.
   * - Fence release
     - ``asr_fence_release``
     - Fence queue of 16 entries, release condition, completion message
       port.
   * - Wrappers
     - ``asr_sram_2p``, ``asr_clock_gate``, ``asr_synchronizer``,
       ``asr_reset_synchronizer``
     - The only modules that instantiate ``fakeregfile_128x64``, the
       integrated clock gates and synchronizer flops.

Pipeline and latency
--------------------

The table counts rising edges of ``clk`` from the edge on which a beat's W
handshake completes, for a burst that has already issued and an empty
buffer.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Edge
     - Step
   * - 0
     - W handshake, beat captured in the W port register
   * - 1
     - Beat in the write register beside the macros, slot allocated
   * - 2
     - Macro write, slot joins its target's queue
   * - 3
     - Arbiter grant, read address presented to the macros
   * - 4
     - Read data captured in the egress FIFO
   * - 5
     - Beat in the egress port register, valid at the target

A beat therefore reaches an idle target 5 cycles after its acceptance,
against a limit of 9. The 4 cycles of slack may be spent only outside the
credit loop (section Staging buffer), that is between the W port register
and the write register, or between the FIFO and the port register with a
skid of its own.

Hold rules
----------

The match register holds a burst, and accepts no further AW, while any of
the conditions below is true. Later AWs wait in the skid buffer, and
``s_axi_awready`` falls when both of its entries are full.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Condition
     - Reason
   * - The burst matched a target whose tracker holds 32 entries
     - A burst must own a tracker entry from its issue on, or a later
       acknowledgment is taken for the wrong burst.
   * - The burst's tile is closing (its last burst has issued and its
       entry has not been released)
     - A new burst of the same tile would add to the old counts.
   * - The burst is a tile's last burst and all 16 fence entries are
       reserved
     - The tile's completion would otherwise have nowhere to wait.

The match register also keeps each burst until its last W beat has passed,
so at most three AWs (one in the match register, two in the skid buffer)
are accepted ahead of their W beats.

A held burst keeps the match result it was given. It is not compared again
when a descriptor is rewritten while it waits.

Descriptor match
================

Descriptor *i* matches a burst when it is enabled and its base is at most,
and its limit at least, address bits 47:12 of the burst's AWADDR. Base and
limit are 36-bit page numbers, so every range is a whole number of 4 KB
pages and a legal burst, which stays within one page, always falls inside
one range or outside all of them. The lowest-index matching descriptor is
taken. When that descriptor's target field is 3 (reserved), the burst is
treated as unmatched.

The 36-bit compares against all descriptors and the priority select take a
full cycle and end in the match register. NUM_DESCRIPTORS is 16 as planned
and may be set between 12 and 20 after the first synthesis. Each descriptor
holds 75 flops (two 36-bit page numbers, two target bits and an enable).
The count changes area and the match path only, not throughput.

The table is held only in the ``clk`` domain. The APB side keeps one
staging descriptor and writes a whole descriptor into the table in one
``clk`` cycle through a request and acknowledge handshake. Readback uses
the same handshake, so what software reads is always what steers traffic.

Staging buffer
==============

The staging buffer holds 128 beats. Nine ``fakeregfile_128x64`` macros
hold the 512 data bits and 64 strobe bits of a beat (576 bits), and a
tenth holds the beat's metadata (61 of its 64 bits).

.. list-table::
   :header-rows: 1
   :widths: 30 15 55

   * - Metadata field
     - Bits
     - Contents
   * - ``addr``
     - 42
     - Beat address, bits 47:6 (the burst's AWADDR plus 64 times the
       beat index)
   * - ``tile``
     - 7
     - Tile number
   * - ``target``
     - 2
     - 0 memory, 1 system cache, 2 stash
   * - ``first``, ``last``
     - 2
     - First and last beat of the burst
   * - ``len``
     - 8
     - The burst's AWLEN, for the memory AW

A slot joins a queue only after the edge that writes it, and returns to
the free list only after the edge that reads it. A read and a write of one
slot therefore never fall on the same edge. The macro model returns X for a
read of the slot written on the same edge, so a fault here shows up as X on
a target port.

The arbiter grants one slot per cycle, round robin over the targets that
have a queued beat and an internal credit. Each target has 4 credits,
equal to its FIFO depth. A grant spends one, and the FIFO returns it when
the beat moves on to the port register. The loop from grant through FIFO
write, FIFO pop and credit return takes exactly 4 cycles, so 4 entries let
a single target take a beat every cycle. The read bus from the macros to
the three FIFOs and the credit return must each close in one cycle. A
register stage inside the loop would cost one more entry in every FIFO
(576 flops a target plus metadata) and must be decided before the outline
is frozen.

Egress and acknowledgment tracking
==================================

Each egress unit drives one target from its FIFO. The memory egress splits
each burst into one AW and its W beats, presents the AW no later than the
first W beat, and uses one AXI ID, so every target answers in issue order.
The stash egress sends a beat only while its credit counter, reset to
STASH_CREDITS, is above zero. Each egress registers its target's
acknowledgment before passing it to its tracker.

A tracker holds 32 entries (tile, byte total, acknowledged, error) and
four pointers.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Pointer
     - Moves when
   * - write
     - A burst for this target issues from the match register.
   * - acknowledge
     - The target acknowledges a burst.
   * - offer
     - The tile-completion table grants the acknowledged entry that the
       tracker offers.
   * - merge
     - That entry's sum has been written into the acknowledged-bytes macro
       and compared. The entry is then free.

The offer pointer lets one tracker merge an entry every cycle while its
earlier entries are still in the table's pipeline. Fence release and entry
freeing use only the merge pointer. Every pointer carries a wrap bit (six
bits for 32 entries), so a full tracker and an empty one never compare
equal. An entry's byte total arrives with the burst's last beat, which
always precedes its acknowledgment, because the beat must leave the buffer
before the target can answer.

Tile-completion table
=====================

Two macros hold a 64-bit count for each of the 128 tiles, one of written
bytes and one of acknowledged bytes. The written pipeline takes every beat
that leaves the W skid buffer, at most one a cycle, and adds the popcount
of its strobes. Beats of an unmatched burst pass through it with zero
bytes, so an unmatched last burst still closes its tile. The acknowledged
pipeline merges one tracker entry a cycle, round robin over the trackers
that offer one, and adds the entry's byte total. Both counts therefore use
the same unit, the strobed byte.

Each pipeline reads the count on one edge, adds during the cycle and writes
the sum on the next edge. When the previous cycle updated the same tile,
the sum register is used in place of the macro's read data. This
add-and-forward loop is the one-cycle loop that lets one tile be updated on
consecutive cycles. Each table has a vector of 128 start-from-zero flags,
set by reset and by the tile's release and cleared by its first update, so
a released tile restarts at zero without a clearing write and the macros'
power-up contents are never used.

Fence release
=============

The fence queue holds up to 16 tiles in the order in which their last
bursts issued. An entry goes through three steps.

#. **Reservation.** When a tile's last burst issues, matched or not, the
   next free entry takes the tile number and the three trackers' write
   pointers after the issue, so the recorded positions include the burst's
   own entry.
#. **Capture.** When the last beat of that burst has been added in the
   written-bytes sum register, the entry takes the tile's written total
   from it.
#. **Release.** The entry keeps one sticky bit for each tracker, set when
   that tracker's merge pointer equals the recorded pointer. The entry is
   released when it is at the head of the queue, captured, all three bits
   are set, the equal compare of its tile is registered, and the skid
   register of the completion port is empty. An unmatched last burst has no
   merge of its own, so its entry sends one zero-byte probe through the
   acknowledged-bytes pipeline (a fourth requester of the merge arbiter) to
   write the compare. Release moves the message into the completion port's
   output or skid register, frees the entry, clears the tile's closing bit
   and sets its start-from-zero flags. With ``cm_ready`` held low the block
   can therefore close 18 tiles: 16 in the queue and two waiting at the
   port.

A merge pointer moves at most one place a cycle and only after its entry's
sum has been written and compared, so it cannot pass a recorded value
unseen. Because the recorded pointer and the merge pointer are compared
with their wrap bits, a tracker that is full at the reservation is not
taken as drained. No sequence numbers are used, so nothing can wrap and
release a fence early. The sticky bits are watched from the reservation on.

The error flag of the message collects DECERR of unmatched bursts and
errors reported by the targets. The equal flag comes from a registered
compare of the tile's acknowledged count with the captured written total,
made after the tile's last merge has been written. A burst acknowledged
with an error still adds its bytes to the acknowledged count. The message
format is given in the interface description, section Completion messages.

Model checking
--------------

Fence release and acknowledgment ordering are model-checked in Murphi
before their RTL is written. The message model covers bursts of several
tiles (with last and unmatched bursts), the hold rules, three in-order
trackers, stash credits and the fence queue, with trackers and pointers at
the smallest size at which they wrap. It checks that no tile is released
early, that counts are right, that every tracker entry has one owner and
that no state deadlocks. The pipeline model follows the two table pipelines
cycle by cycle, with forwarding, start-from-zero flags, the offer and merge
pointers and the fence capture. ``make model`` runs both outside CI, and
every counterexample becomes a testbench case.

Resets and modes
================

The block has two clock domains, ``clk`` for the core and ``pclk`` for the
APB slave and staging descriptor. Each reset port passes a two-flop
synchronizer in its own domain, and both assertion and release are
synchronous. Every flop uses the synchronized reset synchronously, because
no ASAP7 scan flop has an asynchronous reset. The handshake outputs of each
domain are ANDed with a registered copy of the synchronizer's output that
falls one cycle before the logic behind them is cleared. No handshake can
therefore complete on an edge that resets the logic behind it, and the
gating path is an ordinary timed path that needs no exception.

The synchronizers have no test-mode bypass. Both of their stages are scan
flops and every reset is synchronous, so scan controls each domain reset
through the chains, and a bypass would only carry the reset pins to every
flop of the domain. ``test_mode`` is kept as a port for the SoC's test
controller and held by case analysis in the timing modes, but no logic
reads it. The outcome of each reset at the ports, the minimum
reset length and the integration rule for ``rst_n`` are given in the
interface description, section Resets.

.. list-table::
   :header-rows: 1
   :widths: 14 18 28 40

   * - Mode
     - ``clk``
     - ``pclk``
     - Case analysis
   * - ``func``
     - 0.832 ns (the testbench runs there too)
     - 10 ns, asynchronous
     - ``scan_en`` = 0, ``test_mode`` = 0
   * - ``shift``
     - 5.0 ns
     - 5.0 ns, asynchronous
     - ``test_mode`` = 1; ``scan_en`` free, timed as an input

Both modes use 30 ps setup and 8 ps hold uncertainty. Cells and nets are
derated 5% early and late, and the macros 10%, because their Liberty is
typical only. Setup is signed off at SS (0.63 V, 100 C) and hold at SS and
FF. The request and acknowledge of the APB handshake and the core's reset
status cross between ``clk`` and ``pclk`` through ``asr_synchronizer``. The
descriptor fields that they qualify are held stable while they cross. Each
crossing carries a bounded maximum delay in the constraints instead of a
false path.

Floorplan
=========

The outline is a 2:1 rectangle with its long edge to the south. The core
is sized so that standard cells, taps and macros fill 46% of it at the
start of placement, a figure chosen for a wire-bound block, and the die
adds the core margin. The project's own script measures that utilization
after placement. The sizes below are derived in section Sizes and margins.

Every wide interface has its pins on the south edge, west to east in the
order accelerator, memory, system cache, stash and completion. Port
registers and their buffers sit in a band along the south edge, each
interface in line with its own pins. Ingress is at the west end, then the
memory, system-cache and stash egress, and fence release at the east end.
APB, clocks, resets and scan have their pins on the north edge.

The twelve macros sit in one row flush with the north edge of the core:
the ten buffer macros in bit order from west to east, the metadata macro
east of them and the two tile-table macros at the east end, above fence
release. They are placed in mirrored pairs, an ``MY`` macro west of an
``R0`` macro, so that both pin edges face a shared channel of 8.64 um,
which a soft blockage keeps free of cells. No other orientation is used.
The row is 157.6 um long and centred on the core (x = 41.6 to 200.3 um),
because the macros draw nine tenths of the peak workload's power and each
end of the row must stay near a bump of each net (section IR-drop budget).
The write and read registers sit beside and below the macros, and the
north-west and north-east corners hold logic. Global routing must show no
overflow in the south band before detailed routing starts. The band is
the first 3.9 um above the south edge, where the horizontal layers keep
30% of their capacity in hand for the pin escapes, and it ends on a gcell
row below the rows where the port registers' clock leaves and nets run.

Release 1.4 changes the placement where the 1.2 GHz layout needed it, and
nothing else of the floorplan. Over the macros M6 is the only horizontal
signal layer, and at 832 ps global route ended with 73 gcell edges over
capacity there and beside it (runs folder, macro row overflow). Each pair
of staging macros now has its write registers and their inverters held in
a band under the channel that its pins face, and the tile table's
read-modify-write cells are held under its own channel. The register
behind each output's inverter joins its interface's band. Both stages of
the core reset synchronizer are held just north of the system-cache and
stash bands, since the second stage gates every ``clk`` handshake output
and the stash outputs have the least time. The core and die are the frozen
ones and are no longer derived again from a later netlist's area.

The port buffers are made after the bands are drawn, so global placement
keeps them out of the bands. Once it has run, each is put inside its band
straight north of its pin, at the mean height of the cells on its other
net, in the upper half of the band and at least 1 um below its top. Left
where global placement put them, they stood in a row along the bands' top
edge and overflowed M3 and M5 over the ``s_axi`` write data.

Clocking
========

``clk`` enters at the middle of the north edge. A trunk runs south to the
centre of the core and feeds a balanced tree, with skew under 30 ps at the
port registers and clock-pin slew under 60 ps at TT. Where the constraints
limit slew on clock paths, the tree is built to meet the limit at SS. The
twelve macros hang on their own branch, which reaches them about 50 ps
before the flops that drive them. This covers the macros' 50 ps hold
requirement without thousands of hold buffers, and it costs nothing on the
read paths, which have ample slack (section Budgets at SS). Each macro's
clock buffer is placed where it covers an M5 strap of each supply net, on
channel rails that no other macro clock buffer draws from, and is fixed
there. A channel's rails are fed only where a strap crosses them, and in
release 1.3 the buffer of the metadata macro stood at the far end of its
rails, where 5.6 mV of the block's worst drop fell below M8. The tree is
estimated on M5 resistance, with buffers at most 40 um apart so that the
estimate follows extraction. After the macro taps, the ``clk`` port
registers of every interface are brought near the mean arrival of all
``clk`` registers by moving late leaves up their branch, buffering early
ones and sizing the cells on the way. A leaf alone below a moved or cloned
clock gate is buffered above the gate, which then gains the delay on its
enable too. The repair after the tree can change the logic next to a
port, so the set of port registers is taken again after it and the pass
is repeated on the new set. In release 1.5.1 four ingress registers
(``b_count`` and one ``b_read_pointer`` bit) joined the set in that repair
and stayed 23 ps early on one leaf until the timing ECO delayed it. The
timing ECO still delays any leaf more than 30 ps early on the routed
layout, as a guard. The skew is measured on the routed layout with
extracted parasitics at SS, TT and FF, one corner at a time.

Registers with an enable are clocked through ``asr_clock_gate``, whose test
enable is ``scan_en``. Every FIFO entry, port register and skid buffer is
gated. The match register of ``asr_ingress`` is the exception: it takes its
load as an enable on each register's input, since its enable comes from
the hold rules too late for a gate (section Speed grade). After the tree,
a gate whose enable has under 30 ps of slack trades places with the buffer
below it, so that it is clocked one buffer later. A gate whose enable comes
from a port and still has under 30 ps is then cloned below its branch
buffer: the buffer moves onto the gate's clock net and every load of the
buffer gets a copy of the gate with the same enable. A leaf of at most
eight registers takes its copy below it instead, and a gate above several
branch buffers puts one copy below each. The stage count from the trunk to
every register is unchanged, while each copy is clocked a buffer or two
later than the gate was. Each copy takes the smallest size that keeps its
loads within 30 ps of slew at SS, and the copies' enable pins get a buffer
of their own, so that the port logic that drives the enable sees one pin.

The timing ECO on the routed layout reads parasitics from the extractor
that the sign-off runs, reads the constraints after them, and repairs the
ends under +30 ps of setup and +12 ps of hold, in up to two rounds. The
setup target stands 5 ps over the +25 ps kept, since the ECO's timer read
a port path up to 2.5 ps above the sign-off's. Where
the setup repair cannot reach an end (a clock gate's enable, or a path
from a port into an early register), it delays that cell's clock pin if
its hold and its outputs have room, and it gives hold buffers on input
paths a faster threshold voltage where their end keeps its hold. It also
up-sizes the clock buffers above any register on a port path that arrives
more than 36 ps after the mean, since sign-off holds every such register,
scan chain ends among them, within 5% of the period of the mean. The flow
times a single constraint set in which ``scan_en`` and ``test_mode`` are
left free. A gate whose enable is held at 1 would pass no clock edge in the
flow's timer, and the registers behind it would go unrepaired in shift
mode. Sign-off holds both pins at 0 by case analysis in ``func``. In
``shift`` it holds ``test_mode`` at 1 and leaves ``scan_en`` free, with 40%
of the 5 ns period outside against each clock, so its changes between
shift and capture are timed at every scan-enable and test-enable pin, and
every path from it is bounded to one shift period, which also bounds its
paths to the other clock's pins.

Power grid
==========

The supply comes from the package bumps, which lie on a 50 um grid from the
block's origin. A bump carries VDD where its two grid indices add to an
even number and VSS elsewhere. Only a bump whose centre lies inside the die,
not on its edge, feeds the block, so a die under 250 um wide and over
100 um tall has 8 bumps, 4 of each net. Each bump lands on a 20 um square
opening, and the feed points are on the M9 straps of its own net inside the
opening.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Layers
     - Grid
   * - M1, M2
     - Standard-cell rails
   * - M4
     - The macros' own rails, 18 of each net across a macro, joined to the
       M5 straps that cross them
   * - M5
     - 0.12 um straps, one of each net every 5.4 um. 93% of the M5 tracks
       stay free for pins. Over each macro the core's straps give way to
       six pairs of its own at 1.08 um, 1.26 um clear of both edges, which
       meet every rail of the macro and rise to M8 (release 1.5.1).
   * - M6
     - 0.288 um straps, one of each net every 5.2 um, each under an M8
       strap of its net and joined to M5 and M7
   * - M7
     - 0.16 um straps on the pattern of the core's M5 straps, across the
       macros too, joined to the M6 straps where they cross and to every M8
       strap of their net. M7 also holds the pads of the macros' stacks
       from M5 to M8, with two rows of cuts a stack, so that their M6 pads
       leave most M6 tracks free over the macros. The core has no such
       stacks, since their M6 pads cost the router about a third of the M6
       tracks in each strap column.
   * - M8, M9
     - 0.48 um straps on a 0.52 um pitch, nets alternating, a via at every
       crossing (the densest legal pattern). The derivative's M9 runs VDD,
       VDD, VSS over the core's west 59.6 um (section Derivative with
       64-entry register files).

IR-drop budget
--------------

The requirement allows a static drop of 3% per rail at 1.25 times the peak
workload's power. Static drop is linear in current, so this equals 2.4% at
the workload's own power, or 16.8 mV at the nominal 0.7 V, and 2.4% is the
locked limit. The peak workload is the full-rate window of the testbench's
workload run (``+test=workload``): the 3,200 cycles from the 400th beat to
the 400th before the last, over which the run measures its throughput and
every memory is written and read every cycle. The run prints the window's
first and last rising ``clk`` edges as the figures ``workload_from_ns`` and
``workload_to_ns``, and sign-off takes power and drop between them. Up to
release 1.5 they were taken over the whole run, whose reset, programming,
ramp and drain lowered the base's figure by a fifth and the derivative's by
three quarters.

The requirement takes the SRAM models as carrying no power and assigns each
macro 2.5 mW. The kit's Liberty view of ``fakeregfile_128x64`` does carry
power: it charges 1.345 pJ on each edge of ``rclk`` and ``wclk``, about
5.5 mW a macro at one read and one write per cycle, and sign-off counts it
at the macro's supply pins. The grid is therefore judged at more than twice
the requirement's macro power, so a drop that passes here also passes at
2.5 mW a macro. The macro view is typical only and its power was not
characterized, so every power and IR figure is an estimate.

.. list-table:: Power in the full-rate window at TT (sign-off run signoff_27, route_22)
   :header-rows: 1
   :widths: 40 20

   * - Part
     - mW
   * - Macros (12)
     - 81.6
   * - Clock tree and clock gates
     - 6.5
   * - Sequential cells
     - 11.3
   * - Combinational cells
     - 10.7
   * - Total
     - 110.0

With nine tenths of the current drawn along the north row, the drop is set
by how far each end of the row lies from the nearest bump of each net. M8
and M9 are already at their densest legal pattern and carry three quarters
of the drop at the worst point, so the grid itself has little left to give.
When the row ran across the whole north edge, its west end stood about
70 um from the nearest VDD bump and its east end as far from the nearest
VSS bump, and sign-off measured 2.49% on VDD and 2.04% on VSS. The row is
therefore kept short and centred (section Floorplan), which brings each end
within about 50 um of a bump of each net. The run records give the figures
of each layout, and the project's own analysis (``make ir_drop``) reads a
sign-off run's per-instance power, agrees with sign-off within 0.5% on each
net, and judges grid and floorplan changes before a sign-off run
(``make grid_trial`` puts a new grid on a routed layout for it).

In the full-rate window the base draws 110.0 mW, and on release 1.5's grid
its drop reached 2.41% on VDD at the row. 6.7 of the 16.8 mV at the worst
macro lay below M8, because the core's M5 straps crossed each macro only
once or twice and its current passed from the M4 rails to M5 through 18 to
36 single cuts. Since release 1.5.1 each macro carries six M5 strap pairs
of its own (section Power grid), which meet all of its rails. With the M7
straps of release 1.6 in the core the drop is 1.91% on VDD and 1.80% on
VSS, 2.39% and 2.25% at 1.25 times.

Scan
====

The block has full scan with 16 chains, 15 on ``clk`` and one on ``pclk``
(about 130 flops). The chains of a clock are balanced, and every chain must
lie within 1% of the mean chain length of its clock. The frozen RTL has
18,744 flops on ``clk``, a mean of 1,249.6 flops a chain, so each ``clk``
chain may hold 1,238 to 1,262 flops. The scan flops are ``SDFH*``
cells, which have only an inverted output, so the chains invert. Shift runs
at 200 MHz in ``shift`` mode.

Chains are stitched after global placement, in the order of the clock-gate
branches (from release 1.3). Each branch's flops run together, in location
order, the branches follow one another along a path that keeps the scan
wires short, and the path is cut into the chains of the clock, between two
branches wherever the 1% bound allows. A branch is then entered once, or
twice where a cut splits it: 445 branches of ``clk`` and 4 of ``pclk``
take 442 branch changes, against a floor of 433 (branches less chains) and
the 1,932 of release 1.2, whose stitcher grouped a branch only within 20 um
bins of narrow stripes.

The rules that the layout keeps:

- No chain mixes clocks.
- No chain ends on the first stage of a synchronizer, nor on a flop that
  takes a reset port or another clock's data within a few cells.
- A synchronizer's first stage is followed by a flop of its own branch.
- Every change of clock-gate branch along a chain carries a lockup latch
  (``DLLx1``), open while the launching clock is low, which gives the
  capture half a cycle of hold whatever the skew between the two branches.
  No crossing goes without one. The rule would allow a crossing between two
  branches of ``clk`` without a latch where the ``shift`` hold at SS, TT and
  FF stays at +10 ps or more without it; release 1.3 did not use that,
  since ordering alone brought the latches from 1,932 to 442, under the
  target of 600, with ``shift`` hold of +32.9 / +21.5 / +12.6 ps at SS, TT
  and FF in the first routed layout of that order (the release record
  gives the final figures).

Spare cells
===========

The layout carries 55 clusters of spare cells for metal-only fixes. Each
cluster can make a small fix on its own, and every cell is RVT, the flavour
of most of the design's cells and of its scan flops.

.. list-table::
   :header-rows: 1
   :widths: 30 10 60

   * - Cell
     - Count
     - Use
   * - ``SDFHx1``
     - 2
     - flops of the kind in the scan chains
   * - ``INVx2``, ``INVx4``
     - 2, 1
     - inverters
   * - ``BUFx2``, ``BUFx4``
     - 2, 1
     - buffers
   * - ``NAND2x1``, ``NAND2x2``
     - 2, 1
     - 2-input NAND
   * - ``NOR2x1``, ``NOR2x2``
     - 2, 1
     - 2-input NOR
   * - ``AOI21x1``, ``OAI21x1``
     - 1, 1
     - AOI and OAI
   * - ``AO22x1``
     - 2
     - a 2:1 mux with an inverter
   * - ``XOR2x1``
     - 2
     - XOR
   * - ``TIELOx1``
     - 1
     - drives every input of the cluster
   * - ``TIEHIx1``
     - 1
     - a constant one for a fix

A cluster stacks its 22 cells in three rows 3.8 um wide, narrow enough for
the channels between the macros. Forty-five clusters stand on a grid of nine
columns and five rows under the macro row. Ten more stand above it, two
beside the row at each end and one in each channel between macro pairs.
Every logic cell must lie within 25 um of a cluster's centre.

Spares are placed after the first global placement, once the chains are
stitched, and before any repair. They are locked in place and marked
``dont_touch``, so that repair, hold fixing, buffering and fill neither
size, move nor remove them. Every input is tied low through the cluster's
tie-low cell and every output is left open. The flops' clock, scan input
and scan enable are tied low with the rest, so the flops are off the clock
tree and off the scan chains. Instances are named
``spare_CLUSTER_KIND_INDEX`` (for example ``spare_07_nand2_1``), and the
tie net of a cluster is ``spare_CLUSTER_tie_low``.

The project's spare check reads the placed and the routed DEF. It counts
the clusters and their cells, checks that every spare keeps the cell, place
and orientation it had when it was placed, that every input is on a tie
cell and every output is open, and measures the area share and the largest
distance from a logic cell to the nearest cluster.

A metal-only patch rewires spares through an edit list, one row for each
pin that moves from one net to another. The check then reads that list:
the spares in use must be exactly those that it names, each connected as
listed, and every other spare input, used spares' unlisted inputs
included, must still be on its cluster's tie-low net. Release 1.2 uses four
spares of cluster 30, the cluster nearest the stash credit counter.

Test plan
=========

The testbench (``cowlitz_asr_tb``) drives every port from models of the
accelerator, the three targets, the completion consumer and the APB
master, and its scoreboard checks every port against the interface
description. Each run listed in ``design.json`` starts from power-up with
both resets held for their minimum length, and passes when its last line
is ``BENCH PASS``.

Clocks and reset timing
-----------------------

Since release 1.4.1 the bench makes ``clk`` and ``pclk`` at exactly the
periods that a run is given (``+period_ns``, ``+pclk_period_ns``, 10 ns by
default), as whole numbers of the simulator's time precision: each clock
is high for half the steps, rounded down, and low for the rest. A period
that is not a whole number of steps stops the run at its start with an
error (Verilator stops there; a simulator that goes on prints ``BENCH
FAIL``). Every edge of both clocks is checked against the
half period that was made, and the run fails if the period measured
between the first and last rising edges of ``clk`` differs from the one
given; the throughput figures use that measured period, and every run
prints it as ``FIGURE clk_period_ns``.

A reset changes at least 0.1 ns away from the last edge that each clock
made and from its next one, which follows the last observed edge by the
half period that was made; where no such time comes within 16 steps of
0.13 ns, the run fails.

The accelerator model presents AW, W and B from one process, so a burst's
first beat may come at the edge that presents its AW in any simulator, and
a burst, a beat or a change of its gaps or W order made in the time step
of an edge takes effect from the next edge. The indices at which it takes
bursts and beats from its queues change only by nonblocking assignment at
an edge, so a test that reads its state at an edge reads the state before
it. Where one call or expression draws several
random numbers, the draws are made one statement at a time. ``make
bench_compare`` runs every run in Verilator and in the team's simulator
and requires the same cycle for every AW and W handshake, the same totals
and the same figures.

Resets
------

The resets are tested at the minimum length of the interface description,
section Minimum reset length, unless the table gives another length.

.. list-table::
   :header-rows: 1
   :widths: 24 16 60

   * - Case
     - Runs
     - Stimulus and check
   * - ``rst_n`` alone in mid-traffic
     - ``test=resets``, ``test=random``
     - The generator stops and ``rst_n`` falls while bursts are still
       queued at the accelerator or outstanding at the targets. The run
       fails if none are. ``test=resets`` does this once for 120 ns, once
       while the memory holds its responses and the stash its credits, and
       three times at random points. ``test=random`` adds one of 150 ns.
   * - ``presetn`` alone in mid-traffic
     - ``test=resets``, ``test=random``
     - ``presetn`` falls for 100 ns during the setup phase of a descriptor
       read while core traffic runs, and for the minimum length at three
       random points of core traffic. The run fails if no burst is in
       flight. ``test=random`` adds one of 60 ns.
   * - AXI access in the first cycle after ``rst_n``
     - ``test=resets``
     - A burst queued during the reset is presented on the first ``clk``
       edge after ``rst_n`` rises, with the accelerator's random gaps off.
       The run checks ``s_axi_awvalid`` in that cycle, and the scoreboard
       checks that the burst completes once. This follows the 120 ns
       reset, the three minimum-length resets at random points and both
       resets together.
   * - APB access in the first cycle after ``presetn``
     - ``test=resets``
     - The run checks that the setup phase of the next access falls in the
       first ``pclk`` cycle after ``presetn`` rises, after the 100 ns reset,
       after the three minimum-length resets at random points and after
       both resets together. A descriptor read also starts right after
       each minimum-length ``rst_n`` at a random point, and the scoreboard
       accepts PSLVERR or the cleared descriptor.
   * - Minimum length, each reset alone
     - ``test=resets``, ``test=reset_sweep``
     - Three rounds of each reset at random points of traffic, the memory
       case above, and the sweep below.
   * - Minimum length, both resets
     - every run, ``test=resets``, ``test=reset_sweep``
     - Every run's start-up releases ``presetn`` at least 0.3 ``clk``
       periods before ``rst_n``, each moved clear of the clock edges.
       ``test=resets`` asserts ``presetn`` 0 to 4 ns after ``rst_n`` in
       three rounds, so that ``rst_n`` is released first or with it, and
       ends with both resets together. The sweep below repeats both.
   * - Minimum length from a random start state
     - every run
     - The start-up of every run applies both resets to the power-up
       state. Sign-off's gate-level simulation repeats every run on the
       synthesized and routed netlists from three random start states and
       from all ones.
   * - Minimum length in each cycle of a transfer between clocks
     - ``test=reset_sweep``
     - A COMMIT write and a descriptor read, each crossing to ``clk`` and
       back, are hit by ``rst_n``, by ``presetn`` and by both, asserted
       0.3 cycles into each of at least 60 consecutive ``clk`` cycles from
       the ``pclk`` edge that starts the access. The run first times both
       transfers undisturbed at its periods and adds cycles until the last
       step falls after the longer one ends (61 steps at 832 ps and
       833 ps, 60 at 1.0 ns). The last step of each reset kind must find
       its transfer completed before the reset, or the run fails.

W beats with ``s_axi_bready`` low
---------------------------------

The last phase of ``test=backpressure`` holds ``s_axi_bready`` low with
every target idle and the memory answering a cycle after each last beat.
Five one-beat bursts to the memory fill the B port and queue, the fourth
closing its tile, whose message must come. Then a four-beat burst sends
its beats 20 cycles apart, and a one-beat burst closes another tile. A
monitor in the bench top pairs each W beat that the block takes with the
memory's W handshake and fails a beat not driven by edge *n* + 9; a tile
whose W beats were all taken must get its message while ``s_axi_bready``
stays low.

Stash credits
-------------

``test=backpressure`` holds the stash's credit return from before the first
of 24 stash beats. Exactly 12 beats must leave while the credits are held,
and the 13th must wait until the hold is released and then leave on the
first returned credit. ``test=stash_rate`` sends stash traffic alone, in
bursts of 1 to 64 beats and then in one-beat bursts, with the stash model's
credit delay of 1 to 3 cycles. It measures the credit loop at the ports,
fails if the loop is longer than 12 cycles, and fails on any cycle without
a beat once the stream is under way.

``make bench`` and sign-off's RTL simulation start every run from zeros, so
a random start state is exercised only by sign-off's gate-level
simulation.

Limits
------

A register of the design clocked on the falling edge of ``clk`` instead of
the rising edge cannot always be told apart at the ports in zero-delay
simulation. The byte total of a tracker entry is an example. It is written
with the burst's last beat and read only after the target has acknowledged
the burst, which a target must never do before it has received that beat,
so the half cycle gained at the falling edge is never seen. Sign-off's
mutant check leaves such a change as a survivor. Static timing of the
netlist sees the register through its half-cycle paths.

The edge check (``make edge_check``, a step of ``make ci``) covers this
limit for the trackers. It simulates the RTL with a checker bound into each
tracker and fails when any entry register (``tile_q``, ``bytes_q`` or
``entry_error``) changes in a time step in which ``clk`` did not rise. It
reaches inside the design, which the testbench must not do, so it stands
beside the bench and not in it, and sign-off's mutant count does not include
it. Two faults planted by sign-off, the clock of entry 15's byte register
inverted in the second tracker and ``entry_error`` of entry 7 clocked on
the falling edge, must each fail it.

Derivative
----------

The derivative runs the same bench, unchanged, on its patched RTL (``make
DESIGN=rf64 bench``). The bench sees only the ports, so it cannot tell
which bank a beat went to or whether a macro saw a clock edge that it did
not need. ``make wrapper_test`` therefore checks the derivative's
``asr_sram_2p`` alone against a model of a 128 x 64 memory: every read
against what was last written to its address, reads and writes of both
banks and of one bank on one edge, back-to-back reads and idle cycles, a
seeded random phase, and, by reference to each macro's ``rclk`` and
``wclk``, that a macro clock rises exactly on the edges where its port
accesses its bank, and on every edge with the test enable high. Each
gate's enable, bank bit and test enable also move at random points of
``clk``'s high phase and are restored before it falls, and a macro clock
must rise and fall only with ``clk`` and stay high for exactly its high
phase, so a gate that lets its enable through in the high phase fails.
Four planted faults (a gate always enabled, the read select taken from the
unregistered address, the bank bit inverted on the write port, a gate
without its latch) must each fail it. Data and address bits 6:1 change
only at the falling edge.

The derivative's bank paths are timed as classes of their own at each
placement and global route (``flow/scripts/bank_paths.tcl``): the
tile-table loop from a bank's ``rclk`` to its own write data, the gate
enables of the banks, the staging read to the egress entries and the
staging write. The edge check and its two planted faults also run on the
derivative (``make DESIGN=rf64 edge_check``).

Sizes and margins
=================

Cells and area
--------------

The estimate below is the plan's. The first synthesis replaces it, and
NUM_DESCRIPTORS is then set within 12 to 20 to bring the cell count nearest
the requirement's figure of about 50,000. The first synthesis gave 41,819
cells at 16 descriptors and 42,741 at 20, so NUM_DESCRIPTORS is 20 and the
planned size is corrected to about 43,000 cells. Nothing was padded to
reach the requirement's estimate. The size limit of 86,000 cells is a
ceiling at twice the corrected size.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Item
     - Count
     - Area (um²)
   * - Flops
     - 17,000
     - 6,200
   * - Other standard cells
     - 45,000
     - 4,000
   * - Macros (8.36 × 33.6 um each)
     - 12
     - 3,370
   * - Total
     -
     - 13,570

The egress FIFOs account for the largest share of the flops, 3 × 4 × 637
bits (beat, strobes and metadata), or about 7,600. The port registers, skid
buffers and the write register hold about 3,800 more, the trackers about 2,100 (3 × 32
entries of about 22 bits), the descriptor table 1,200 and the fence queue
about 1,300. The slot lists, tile vectors and control make up the rest.

The layout adds 55 clusters of spare cells, 1,210 cells and 151.6 um²
(section Spare cells), after synthesis. They are not part of the
synthesized count, and utilization at the start of placement is judged
without them.

Core and die
------------

At 46% utilization the core needs 13,570 / 0.46 = 29,500 um², or about
244 × 121 um. A core margin of about 1.5 um on each side gives a die of
about 247 × 124 um. The die stays under 250 um wide and over 100 um tall,
so it keeps its 8 bumps. The area may grow by about 2.4% before the die
reaches 250 um, at which point the bumps at x = 250 um join the grid and
the drop analysis must be redone.

The ten buffer macros with five channels of 8 um need 10 × 8.36 + 5 × 8 =
124 um of the north edge, and the tile-table pair with its channel needs
another 25 um, so 149 of about 244 um are taken. The macros are 33.6 um
tall, 28% of the core height. The layout uses channels of 8.64 um and
gaps of 1.08 um between pairs, a row of 157.6 um centred on the core
(section Floorplan).

South edge
----------

The south edge carries 2,655 signal pins over about 247 um, 10.7 pins a
micron at an even spread. M5 has a 48 nm pitch (20.8 tracks a micron) and M7 a 64 nm pitch
(15.6 tracks a micron), together 36.5 tracks a micron. With 93% of M5 free
of straps, 35.0 tracks a micron remain, so the pins take 31% of the
available tracks and leave about two free tracks beside every pin.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Interface
     - Pins
     - Edge (um)
   * - Accelerator (``s_axi_``)
     - 670
     - 62.3
   * - Memory (``m_axi_``)
     - 661
     - 61.5
   * - System cache (``sc_``)
     - 629
     - 58.5
   * - Stash (``st_``)
     - 629
     - 58.5
   * - Completion (``cm_``)
     - 66
     - 6.1

Budgets at SS
-------------

The port budgets follow from the external delays in the integration notes,
section Port timing, and the 30 ps setup uncertainty. The external delays
are fixed in ps, because the logic outside the block does not get faster
with the clock, so the budgets shrink with the period. Each is further
reduced by derates and by the skew at the port registers. The figures are
for the 1.2 GHz speed grade, signed off at 832 ps, which also serves the
1.0 GHz bin.

.. list-table::
   :header-rows: 1
   :widths: 40 35 25

   * - Path
     - Derivation
     - Budget
   * - Accelerator and completion inputs to the first register
     - 832 − 450 − 30
     - 352 ps
   * - Register to accelerator and completion outputs
     - 832 − 450 − 30
     - 352 ps
   * - Memory and system-cache ports, in and out
     - 832 − 500 − 30
     - 302 ps
   * - Stash ports, in and out
     - 832 − 550 − 30
     - 252 ps
   * - APB ports, in and out
     - 10,000 − 4,000 − 30
     - 5,970 ps
   * - Descriptor match (36-bit compares, priority select)
     - one full cycle, registered before the fan-out
     - 802 ps
   * - Macro read to egress FIFO
     - 240 ps macro (218 ps typical plus 10%), about 150 ps of wire and
       buffers, launched 50 ps early
     - about 340 ps used of 802 ps
   * - Tile-table loop (macro data, forward mux, 64-bit add, macro setup)
     - 240 + 60 + 350 + 55
     - 705 ps used of 802 ps

The tile-table loop leaves 97 ps before cell derates. Its launch and
capture are both on the macros' early branch, so the early clock gives it
nothing. SLVT cells may make up at most 28% of all cells, and LVT cells are
free.

Speed grade
-----------

Release 1.4 signs the block off for ``clk`` at 1.2 GHz at SS, 0.63 V,
100 C, with the same derates and uncertainty as before. The constraints
time ``clk`` at 832 ps, 1.3 ps under 1.2 GHz's period, and since release
1.4.1 the testbench runs there too. Release 1.4 ran it at 834 ps: its
clock of 416.5 ps half periods was rounded to 834 ps in 1 ps steps while
its reset timing assumed 833 ps, so at 833 ps a reset fell on a clock edge
and ``test=resets`` failed, and its reset sweep of a fixed 60 cycles
covered a 50 ns COMMIT only at 833.4 ps or more. Release 1.4.1 corrects the
bench (section Test plan, Clocks and reset timing; the signal-level cause
is in the runs folder's record of the release 1.4 bench at 833 ps). The
RTL itself holds no figure that depends on the period. Function,
interfaces, latencies, outline and pins are those of release 1.3. The plan
below follows from a build of the release 1.3 RTL at 833 ps through global
route (run ``measure_1``, recorded in the runs folder as the 1.3 RTL at
833 ps). Its worst setup slack in ``func`` was -12.5 ps and its total
negative slack -47 ps. ``shift`` had no path under +40 ps, and hold was
+31.6 ps at SS and +9.9 ps at FF before routing.

.. list-table::
   :header-rows: 1
   :widths: 26 10 30 34

   * - Class (worst path in measure_1)
     - slack
     - cause
     - fix
   * - Ready or valid into a port register's clock gate
       (``m_axi_awready`` to ``u_egress_memory.u_data_gate``,
       ``sc_req_ready``, ``cm_ready``, ``s_axi_wvalid``,
       ``s_axi_awvalid``)
     - -12.5 to +16.6 ps
     - The tree builder puts the delay of a gate's own branch below the
       gate, so the gate is clocked 110 to 190 ps before its registers and
       its enable has that much less time.
     - Layout. After the tree, a gate whose enable has under 30 ps of
       slack trades places with the buffer below it and takes the size
       that drives that buffer's loads with at most 60 ps of slew at SS.
       The enable gains about the buffer's delay. A move that gains
       nothing is undone, and the port-register pass that follows
       restores the registers' arrival.
   * - Hold rules into the match register's clock gate
       (``u_ingress.burst_tile`` to ``u_ingress.u_burst_gate``)
     - +4.4 ps
     - The gate is clocked 167 ps before the match register, and the hold
       rules read the tile-closing vector across the die.
     - RTL. The match register loads through an enable on each register's
       input and has no clock gate. The decision of each cycle is
       unchanged.
   * - Strobe count, second stage (``u_ingress.pass_count`` to
       ``u_ingress.beat_bytes``)
     - +4.0 ps
     - Synthesis built the sum of eight 4-bit counts as a chain of
       full-adder cells (``FAx1``), whose sum output takes about 100 ps a
       stage at SS.
     - Synthesis. ``FAx1`` is not used. No RTL change.
   * - Output port registers away from their pins (``st_data``,
       ``sc_req_data``) and the ``st_valid`` output gate
     - +7.1 to +12.8 ps
     - The port bands hold the cells on port nets, but not the register
       behind an output's inverter, which placement pulled up to 200 um
       north towards the FIFO.
     - Layout. The band of each interface also holds the register behind
       each of its outputs.
   * - Stash FIFO read into the port register (``read_pointer`` to
       ``st_data``)
     - -10.7 ps
     - The read select reaches 577 multiplexers spread over 227 um.
     - None of its own. With the port registers in the band the FIFO
       placement follows them.
   * - Memory FIFO pointer after ``m_axi_awready``
     - -5.3 ps
     - Eight cells between the ready and the pointer.
     - Repair, judged at global route.
   * - Input ports to their first register (``st_ack_valid``,
       ``st_credit``, ``s_axi_bready``, the ack errors)
     - +19.1 to +23.7 ps
     - 253 to 353 ps budgets with the input buffer and hold buffers.
     - None planned. Listed if under +25 ps after routing.

The descriptor match (+27.2 ps) and the tile-table loop (over +40 ps) were
not in the list. Neither the compare nor the 64-bit add is split, and no
pipeline stage is added, so every latency of release 1.3 stands: a beat
reaches an idle target 5 cycles after its W handshake, and the tile table
takes an update of one tile in every cycle.

Two wider RTL changes were tried in trials at global route and not kept.
Splitting each wide port register's gate into eight gates of 72 registers
left every gate as early as before, since the builder gives each a branch
of the same depth (``trial_p1``, -24.5 ps on ``m_axi_wready``). Loading the
wide port registers through an enable on each register, with the gate
opened by the FIFO alone, put ``m_axi_wready`` and ``sc_req_ready`` in front
of 577 multiplexers (``trial_p2``, -48 ps over 1,100 endpoints).

With the three fixes of the table (``trial_p4``) global route gave
+18.5 ps in ``func`` with no negative slack, +34.0 ps of hold at SS and
+14.4 ps at FF. The 27 endpoints under +25 ps were stash outputs and
inputs, with 20.5 ps and more. Each plan is judged at placement and global
route by its worst slack by class at SS, hold at FF, overflow and SLVT
share, and only the plan that meets the targets there is routed. If 1.2 GHz is missed after three
attempts, each at a cause found in the paths, the release signs off at the
shortest period that closes with every other target met, and 1.2 GHz stays
open.

The release layout (``route_20``) met 1.2 GHz: sign-off run ``signoff_19``
gives +24.1 ps of setup at SS in ``func`` at 832 ps, on ``m_axi_awready``
into the W data port register's gate, and +12.7 ps of hold at FF. That
gate drives 577 registers, and no gate size drove the buffer below it
within the slew bound, so it was not moved; its path stays 0.9 ps under
the +25 ps margin.

RTL freeze
==========

The RTL is frozen at commit ``1b02328``, with NUM_DESCRIPTORS at 20. From
then on an RTL change needs a reason from a report, a review or a failing
test. The outline that follows from 46% utilization at the start of
placement is fixed with it:

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - die
     - 245.920 x 122.960 um (30,238 um2)
   * - core
     - 236.574 x 118.800 um (28,105 um2), 2.052 um and 2.160 um from the die
       edge
   * - utilization at the start of placement
     - 46.02% (cells 9,450.5 um2, taps 112.5 um2, macros 3,370.8 um2)
   * - bumps inside the die
     - 8, four of each net

The outline is in the locked limits as goals on the die's width, height
and area, and every later layout keeps it.

Changes after the freeze
------------------------

.. list-table::
   :header-rows: 1
   :widths: 14 30 56

   * - release
     - change
     - reason
   * - 1.2
     - STASH_CREDITS from 16 to 12
     - The stash in the core cluster holds 12 beats, not 16. The credit
       counter keeps its 5 bits, sized for 16, so that the register set
       stays that of release 1.1 and the change is a metal-only patch on
       the spare cells (section Spare cells).
   * - 1.3
     - none
     - Release 1.3 lays the 1.2 RTL out again with fewer lockup latches
       (section Scan). The recovery needed no RTL change.
   * - 1.4
     - The match register of ``asr_ingress`` loads through an enable on
       each register instead of the clock gate ``u_burst_gate``
     - The 833 ps measurement of the release 1.3 RTL (measure_1, section
       Speed grade): the hold rules reached the gate's enable with 4.4 ps
       to spare, because the gate is clocked 167 ps before the register.
       The register takes the same value on the same edge as before.
   * - 1.4
     - The APB slave raises its request to the ``clk`` domain in the setup
       phase of a COMMIT or DESC read, unless the last acknowledge is still
       seen
     - Design review G-2: the testbench's reset sweep of 60 ``clk`` cycles
       must cover a COMMIT and a DESC read, which took 60 ns. They now take
       50 ns, with one wait state less and within the interface's bound of
       fewer than 8. The request and acknowledge handshake and its
       synchronizers are unchanged.

Release 1.4.1 changes no RTL: the signal-level cause of the release 1.4
bench's failure at 833 ps was in the bench (the design's outputs were low
by the second edge of the reset, as its synchronizer takes), and only the
bench was corrected.

Derivative with 64-entry register files
=======================================

The derivative ``cowlitz_asr_rf64`` serves an SoC that offers only the
two-port register file ``fakeregfile_64x64`` (64 words of 64 bits, 8.36 x
28 um, every pin on its west edge, 218 ps read, 50 ps setup and hold, and
1.345 pJ on each edge of ``rclk`` and of ``wclk``). It is the release 1.4.1
design with each 128-entry macro replaced by two 64-entry banks: 20 banks
for the staging buffer and 4 for the tile-completion table. The top module,
its ports, the pin edges and order, the clocks and the 1.2 GHz grade
(``clk`` timed at 832 ps) are those of the base, so the derivative runs the
same testbench. It is laid out, signed off and handed off as a design of its
own, in its own build folder.

The base stays as released. The derivative's RTL is a patch on copies of
the base's files, applied by make before synthesis, so that the base's
files stay byte-identical and the difference reads as one diff. The patch
changes the memory wrapper, adds the bank wrapper ``asr_sram_bank`` and
changes the tile table's loop. No other unit changes.

Banks and read select
---------------------

The bank is bit 0 of the slot or tile address, and bits 6:1 address the
word in the bank. ``asr_sram_2p`` keeps the base's interface (one 128 x 64
write port, one read port, read data one edge after the read address) and
gains ``test_enable``. Each port enables exactly one bank, and both banks
can be written and read on the same edge, so the throughput stays one beat
a cycle in and out. The read address's bank bit is registered on the read
edge (``read_bank_q``) and selects the read data of the two banks through
an AND-OR gate, so a bank that was not read is never selected. Between
reads the wrapper holds the last data read, as the base's macro does. A
read and a write of one slot on one edge stay excluded as in the base.

The staging buffer allocates the lowest free slot, so at the full rate
slots 0, 1 and 2 turn over and bank 0 takes about two thirds of the
accesses. The drop is therefore judged with each bank's own activity from
the workload, not with an even split.

Macro clock gating
------------------

Each bank sits in ``asr_sram_bank`` with its own two ``asr_clock_gate``
cells: ``wclk`` is enabled by the write enable and the bank match, and
``rclk`` by the read enable and the bank match. A macro therefore sees a
clock edge only for an access of its port, 48 gates in all. The Liberty
charges each clock edge whether or not the macro is enabled. Without the
gates the 24 banks would take about 159 mW at the full-rate workload
instead of about 80 mW. The macros' enable pins are driven by the same
enables.

The write enables and addresses come from registers. The staging read
enable and slot come combinationally from the read arbiter's grant and
reach gates that sit on the macros' early clock branch, so the gate enables
are timed as a class of their own from the first placement (section Test
plan). The grant is registered only if that class fails. In ``shift`` the
gates' test enable is ``scan_en``, the macros see every edge and their
contents are not kept, as in the base.

The gates stand beside their macros at the head of the macro branch. The
two gates of one bank are driven from one buffer, hung on the clock tree so
that the macro's clock pins are about 50 ps ahead of the registers that
drive them, as in the base, and are placed side by side after that buffer.
The tree's macro branch sizes each of them to ICGx5, since the ICGx1 of the
wrapper took about 150 ps to a bank's clock pin at SS.

Tile-table loop
---------------

An update reads and writes one tile, so one bank. Each bank of the written
and the acknowledged table has its own forward mux and 64-bit add, which
write only that bank. The bank select (bit 0 of the write stage's tile
register, taken on the read edge) follows the adders and feeds only the sum
register, from which the forward path and the fence capture are taken. The
one-cycle loop runs from a bank's ``rclk`` through its read data, its
forward mux and its add to its own write data, launched and captured
through two gates driven by one buffer. It holds no select and no bus
between the banks, and keeps the base's structure.

Outline and floorplan
---------------------

At the first synthesis the derivative has 44,632 cells, 18,880 of them
flops, and 24 banks. The core is sized by the base's rule, 46% utilization
at the start of placement with flops counted as scan flops, and the die
adds the base's core margin:

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - cells, flops as scan flops
     - 9,629.9 um2
   * - taps
     - 180.4 um2
   * - banks
     - 5,617.9 um2 (24 x 8.36 x 28 um)
   * - core
     - 258.768 x 129.600 um, 2.052 um and 2.160 um from the die edge
   * - die
     - 267.520 x 133.760 um (35,783 um2)
   * - bumps inside the die
     - 10, five of each net

Ports, pin edges, pin order and layers are the base's, spread over the new
edges by the same rule (the south interfaces over the core width, the
north clusters at the same fractions of the die width).

Twenty-four banks do not fit in one row with a channel for each pair of
pins. The arrangements below were placed and globally routed at 832 ps and
judged by utilization, wire length, global-route congestion (south band
first), the tile-table loop, the gate-enable class and the worst paths
(runs folder, floorplans of the derivative). The first, ``columns``, stacks
each staging memory's two banks as a column at the north edge, the columns
in mirrored pairs facing a shared pin channel of 8.64 um, with the tile
table's two memories as two pairs of banks side by side in the north-east
corner beside fence release. Under its 56 um tall bank block the egress
entries were pulled west of their port registers, and 141 gcells were
congested at global route. The second, ``west``, moved the tile table to
the north-west corner by the ingress and gave 199.

The layout takes the third, ``row``, chosen for the read data's flow to the
egress units. Each staging memory's two banks are one mirrored pair
(``MY`` then ``R0``) facing a channel of 8.10 um, and the ten pairs stand in
one row flush with the north edge, in bit order from west to east, the
metadata memory last (x = 4.7 to 259.1 um). The row is 28 um tall, as the
base's is, so the bit slices spread over the whole width and the read data
drops straight to the egress entries. The tile table's two pairs stand side
by side under the row's east end (x = 208.2 to 258.5 um, y = 62.7 to
90.7 um), above fence release and clear of the write bands, with each
table's adders held in a band under its own channel. It left 32 congested
gcells at global route, none in the south band, and the shortest wire. A
soft blockage keeps every channel free of cells but the macro clock
buffers and gates, and each staging pair's write registers are held in a
band under its channel.

Spare-cell clusters stand on a grid under the row, with the tile table as an
obstacle among them, and one in each channel of the row: 60 clusters, every
logic cell within 25 um of one.

The power grid keeps the base's pattern: M5 to M8 stacks over the macros,
the macro clock buffers and gates on the straps beside their macros, and
the write and tile-table cells held in bands under their channels.

.. image:: layout_rf64.png

The derivative's routed layout ``rf64_route_7`` of release 1.7.1
(267.5 x 133.8 um), signed off in ``rf64_signoff_11``. Each staging memory's
two banks form one mirrored pair, and the ten pairs stand in one row along
the north edge. The tile table's two pairs are under the row's east end.
The same 2,655 south pins are spread over the wider edge, and the layout
holds 60 spare-cell clusters.

Budgets at 832 ps
-----------------

.. list-table::
   :header-rows: 1
   :widths: 40 35 25

   * - Path
     - Derivation
     - Budget
   * - Staging read to egress FIFO
     - 240 ps macro read with derate, about 25 ps of AND-OR select and its
       fan-out, about 150 ps of wire and buffers, launched 50 ps early
     - about 365 ps used of 802 ps
   * - Tile-table loop
     - the base's loop (240 + 60 + 350 + 55 ps), less the skew and derate
       between one bank's two gates
     - kept at +25 ps or better at global route
   * - Staging read enable to the bank gates
     - grant logic from the queue and credit registers, captured at gates
       on the early branch
     - timed as a class of its own

RTL freeze
----------

The derivative's RTL, the patch of commit ``d3dba31`` on the release 1.4.1
files, was frozen after its first full sign-off pass, together with its
outline. A later change needs a reason from a report, a review or a
failing test. The outline is held in the derivative's sign-off
configuration as goals on the die's width, height and area.

Power
-----

Each memory still takes one read and one write a cycle at the full rate,
so the banks draw about what the base's macros draw. The write data reaches
the input pins of both banks of a memory, and the gates, the selects and
longer wires add a little. Power and drop are judged in the workload run's
full-rate window (section IR-drop budget), where every memory is written
and read every cycle, and the derivative's power may be at most 1.05 times
the base's in the same window and release.

After the timing ECO, the derivative's routed layout goes through a power
recovery stage: every logic cell off the clock network whose paths all keep
45 ps of setup slack (the ECO's +30 ps target and 15 ps for the load and
slew that a swap changes beside it) takes a higher threshold voltage, RVT
where that holds and LVT otherwise. The flavours of a cell share its
footprint, pins and wires, so no cell moves and no wire changes. Registers,
latches, clock buffers and gates, macros and spare cells keep theirs.

In the window the derivative draws 114.8 mW against the base's 109.4 mW
(1.049 times, release 1.7.1): 81.4 mW in the banks, 7.0 mW in the clock
tree and gates, 11.2 mW sequential and 15.1 mW combinational. Bank 0 of each staging
memory takes two thirds of its memory's accesses and draws 4.48 mW, bank 1
2.31 mW; the tile table's banks split their updates about evenly. Over the
whole run, which also holds the descriptor programming, the ramp and the
drain, the gated banks draw only for the accesses that happen, and release
1.5 read 25.9 mW there, a figure that judges no grid.

On release 1.5's grid the drop in the window reached 2.90% on VDD at the
row's west end, bank 0 of the first staging memory, about 80 um from the
VDD bumps at (50, 50) and (100, 100) um, where a VSS bump stands at
(50, 100) um. Besides the macros' own M5 straps of the base, M9 runs VDD,
VDD, VSS over the core's west 59.6 um, past the bump openings at
x = 50 um, so that VDD has two thirds of M9 where VSS had the margin. The
drop is 2.15% on VDD and 1.49% on VSS, 2.67% and 1.86% at 1.25 times
(release 1.7.1).
These are estimates, since the register file's view is typical only.
