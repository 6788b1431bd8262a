Specification of newbridge-harq
===============================

newbridge-harq is the uplink HARQ soft combiner of a 5G distributed-unit
baseband SoC. It sits between the demapper and four LDPC decoders. For every
codeblock it adds the soft bits of a retransmission to those already held for
its HARQ process, and streams the combined buffer to the codeblock's decoder.
The ports, registers and visible behaviour are given in the interface
document. This document describes how the block does it, and is what the RTL
follows.

The block is a top level ``harq`` that holds the spine and four placements of
one hardened partition, ``harq_lane``. The spine takes the two input streams,
works out where each codeblock's LLRs land, and hands each codeblock to its
lane. A lane keeps eight SRAM banks of 256 words of 128 bits (2,048 words of
sixteen 8-bit LLRs, 32,768 positions), adds new LLRs into them and reads the
buffer out to its decoder. Everything runs on ``clk`` at 941 ps except the APB
register interface on ``pclk``.

.. list-table::
   :header-rows: 1

   * - Item
     - Name
   * - Levels
     - ``harq`` (top), ``harq_lane`` (partition)
   * - Lane instances
     - ``u_lane0`` north-west, ``u_lane1`` south-west, ``u_lane2`` north-east, ``u_lane3`` south-east
   * - Clocks
     - ``clk`` (941 ps), ``pclk`` (4 ns, asynchronous to ``clk``)
   * - Resets
     - ``rst_n`` (core), ``presetn`` (APB), both active low
   * - Modes
     - ``func``, ``shift`` (scan shift, 10 ns on both clocks)
   * - SRAM
     - ``fakeram_256x128`` behind ``harq_sram``, eight a lane
   * - Wrappers
     - ``harq_sram``, ``harq_clock_gate`` (ICGx1_ASAP7_75t_R), ``harq_sync`` (two-flop synchronizer), ``harq_reset_sync``

The parameter ``LANES`` of ``harq`` is 4. It is the only value that gives the
32 SRAMs and 1 Mbit of the requirements.

Spine
-----

Input skid registers
~~~~~~~~~~~~~~~~~~~~

``llr_data`` and ``desc_data`` enter two-entry skid registers next to the north
pins, so that ``llr_ready`` and ``desc_ready`` come from registers and a full
stream runs at one transfer a cycle.

Descriptor queue and setup unit
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Descriptors wait in a four-entry queue. The setup unit takes one descriptor at a
time, checks the rules of the interface document, and for a valid combine or new
data computes:

1. k0 from the table of TS 38.212 Table 5.4.2.1-2, with one multiplication of
   Ncb by the rv's numerator and a restoring division by 66 Zc or 50 Zc,
   one quotient bit a cycle, followed by a multiplication by Zc;
2. k0', the count of non-filler positions below k0: k0 below filler_start
   gives k0, k0 inside the filler range gives filler_start, and k0 above it
   gives k0 - F;
3. the row length R = E / Qm (a shift, or a division by 6 for Qm = 6);
4. R mod N', by a restoring division;
5. the row starts in the filler-free index space, s_0 = k0' and
   s_(i+1) = (s_i + R mod N') mod N' for rows 1 to Qm - 1;
6. each row start as a buffer position, s below filler_start giving s and
   other values s + F.

A restore gets Qm = 1, R = E and a single row starting at position 0 (position
0 is never a filler, by the rules). A clear needs none of these. A new data with
E above N' is marked ``clear_first``. A clear or a descriptor rejected by the
field rules takes 3 cycles, a restore 19, and a combine or new data at most 58
(Qm = 6 with rv above 0). The setup unit works on the next descriptor while the
beats of earlier ones flow.

The result goes to the lane as a lane command (below) as soon as the lane has a
free command slot, and the lane number and beat count go into a four-entry beat
order queue for the dispatcher. A rejected descriptor goes to the beat order
queue with its beat count and an error mark, and sends no command.

Beat dispatcher
~~~~~~~~~~~~~~~

The dispatcher sends each beat from the LLR skid register to the lane at the head
of the beat order queue, and pops the entry after its last beat. The beats of a
rejected descriptor are dropped, and its error status word is put into the
status merger after the last of them (at once for a clear or for E = 0). A beat
goes to a lane only while that lane has a beat credit.

Status merger
~~~~~~~~~~~~~

A round-robin arbiter takes status words from the four lanes and the error
source into a merge register, then a four-entry status queue whose last entry
drives ``stat_valid`` and ``stat_data``. The merger fills in the lane field of the lanes'
words. The counters of the register file count the words as they leave on the
``stat`` port.

Register file and crossing
~~~~~~~~~~~~~~~~~~~~~~~~~~

The registers live in the ``clk`` domain. The APB side on ``pclk`` decodes the
address, so an unmapped access ends at once with ``pslverr``. A mapped access
holds ``paddr``, ``pwdata`` and ``pwrite`` in ``pclk`` registers and toggles a
request flag. The core side sees the toggle through a two-flop synchronizer,
does the read or write in one cycle, holds the read data in a register and
toggles an acknowledge flag. The APB side sees that toggle through its own
synchronizer, takes the read data, which has been stable since before the
toggle, and raises ``pready``. The address, write data and read data are
qualified by the toggles. Each crossing path is bounded by one ``clk`` period.

Either reset holds both ends of the handshake in reset. Each end leaves reset
only after it has seen the other end in reset, through a synchronizer of that
end's state, so a toggle sent just before a reset is never taken as a new
access. The APB side also watches the core reset through its own synchronizer
and ends any pending access with ``pslverr`` on it, before it looks at the
acknowledge flag. A mapped access takes three or four wait states at 4 ns.

Resets
~~~~~~

Each reset passes through its own synchronizer, ``harq_reset_sync``, of two
flip-flops that take the raw reset on their data input. Assertion and release
are both synchronous, so every ready and valid output changes only at a clock
edge, and the neighbours on the same clock root see a clean handshake when
the core alone is reset. All other registers take this synchronous reset. The
synchronizer's output is registered once more before it fans out to the spine
and once more inside each lane. ``test_mode`` selects the raw reset pin
instead, so that scan tests control the reset. Datapath registers have no
reset.

From ``rst_n`` falling, the spine's registers are in reset after three edges and
a lane's after five, which the minimum of 16 ``clk`` cycles covers. The four
``pclk`` cycles of ``presetn`` cover the APB side's two synchronizer stages, the
register behind them and the clearing of ``pready``.

An end of the register crossing sees the other end in reset only once the other
end's clock has sampled the reset and dropped that end's link flag. A
synchronized reset can be one period of its own clock shorter than the pin,
because a sample near either edge may resolve either way, and a two-flop
synchronizer samples a level for certain only if it lasts longer than one of its
own periods. A reset must therefore last longer than one period of its own clock
plus one of the other clock. At any ratio of the clocks, 16 ``clk`` cycles and 2
``pclk`` cycles of ``rst_n`` give that, and so do 4 ``pclk`` cycles and 2
``clk`` cycles of ``presetn``. If the other clock is stopped, or too slow to
sample the reset, the first end keeps its stale flag and never leaves reset.

Lane interface
--------------

A lane talks to the spine over three channels. Each is registered at both ends,
so it crosses between partitions with a full cycle. A sender counts credits,
starts with the receiver's buffer depth, spends one a transfer, and gets one back
for each ``credit`` pulse.

.. list-table::
   :header-rows: 1
   :widths: 20 10 10 60

   * - Lane port
     - Dir
     - Width
     - Meaning
   * - ``clk``
     - in
     - 1
     - Core clock.
   * - ``rst_n``
     - in
     - 1
     - Synchronous reset from the spine, active low.
   * - ``scan_en``
     - in
     - 1
     - Scan shift enable. Opens every clock gate.
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8, 8
     - The lane's scan chains.
   * - ``cmd_valid``, ``cmd_data``
     - in
     - 1, 217
     - Lane command (``lane_cmd_t``). Two-entry buffer in the lane.
   * - ``cmd_credit``
     - out
     - 1
     - A command slot was freed.
   * - ``beat_valid``, ``beat_data``
     - in
     - 1, 56
     - LLR beat. Eight-entry buffer in the lane.
   * - ``beat_credit``
     - out
     - 1
     - A beat was taken from the buffer.
   * - ``stat_valid``, ``stat_data``
     - out
     - 1, 32
     - Status word with zero lane and error fields. Two-entry buffer in the spine.
   * - ``stat_credit``
     - in
     - 1
     - A status slot was freed.
   * - ``busy``
     - out
     - 1
     - The lane holds a command, a write in flight or a readout.
   * - ``dec_valid``, ``dec_last``, ``dec_data``, ``dec_ready``
     - out, out, out, in
     - 1, 1, 128, 1
     - Readout to the lane's decoder port.

.. list-table:: Lane command
   :header-rows: 1
   :widths: 20 12 68

   * - Field
     - Width
     - Meaning
   * - kind
     - 2
     - {restore, new_data} of the descriptor.
   * - clear_first
     - 1
     - New data with E above N': clear the region, then add.
   * - qm
     - 4
     - Qm, 1 for a restore.
   * - ncb, filler_start, filler_count, base
     - 15, 15, 15, 11
     - As in the descriptor.
   * - row_start
     - 8 x 15
     - Buffer position of the first LLR of rows 0 to Qm - 1. Others are zero. For a clear, qm is 1 and e, row_len and row_start are 0.
   * - row_len
     - 17
     - R, the LLRs in each row.
   * - e
     - 17
     - E, the LLRs (or restore values) of the codeblock.

Lane
----

Bank mapping
~~~~~~~~~~~~

Word w of the lane (0 to 2,047) lives in bank w mod 8, row w div 8.
Consecutive words fall in consecutive banks. Every bank is single ported, so in
one cycle it does one read or one write.

Deinterleaver and scatter
~~~~~~~~~~~~~~~~~~~~~~~~~

LLR k of beat b has transmission index n = 8b + k (7b + k for a restore) and
goes to row n mod Qm. A row takes its LLRs in order, each at the next position
of its walk. A row's walk starts at its row_start, moves to the next position,
jumps from filler_start to filler_start + F, and wraps from Ncb to 0. A jump or a
wrap is a discontinuity.

Each row has a gather word: a word address and 16 slots, each holding an 8-bit
value, an erasure flag and a valid flag. Position p goes to slot p mod 16 of word
base + p div 16. When a row places an LLR in a word other than its gather word's,
or wraps from Ncb to 0, the gather word is flushed to the row's staged word and a
new gather word starts. The wrap matters on its own only for Ncb = 16, where
position 0 lies in the same word as position 15.

A beat is placed in steps of one cycle. In one step every row places the next
LLRs of its part of the beat, as many as it can under two limits: the LLRs placed
in one step lie on consecutive positions (no discontinuity between them), and a
row flushes at most one word in a step. A step in which any row flushes happens
only when every flushing row's staged word is empty at the start of the cycle,
so all rows move together. Most beats take one step. A beat in which a
discontinuity lies between two of a row's LLRs takes two or three steps, and
one in which a row's first LLR follows a discontinuity takes one or two. Qm = 6
needs a phase counter of 8b mod 6 to find each row's LLRs.

This makes 8 rows of 16 slots of 8 bits, the 1,024 gather flops, each written
from one of the eight LLRs of the beat.

Steps need not follow in consecutive cycles, because a step waits while a row
that flushes in it still has a word staged. The arbiter below issues one staged
word a cycle, and at most three in six cycles to one bank, so a row's staged
word can wait behind up to Qm - 1 other rows' words, two cycles apart when they
share a bank, and a row flushes at most every other cycle. A discontinuity adds
a flush to each row that meets it, which costs about one cycle on average and up
to 2 Qm cycles (4 for Qm = 1), in its own beat or in the beats after it.

After the last beat of a codeblock, one more step flushes every row's partly
filled gather word. The next codeblock's first step follows at least three
cycles after the last beat's step (end flush, walk set-up and first plan). Its
flushes also wait until the previous codeblock's staged words have been issued,
up to 2 Qm of them (each row's last flush and end flush), so the next
codeblock's beats start at most 3 + 4 Qm cycles after the last beat's step,
with the previous codeblock's Qm.

Issue order
~~~~~~~~~~~

An arbiter issues one staged word a cycle to the combine pipeline, the oldest
first, and among words flushed in the same step the lowest row first. It skips a
word whose bank is written by the pipeline in the cycle in which this word
would be read. Two staged words for one word are in one bank, so this never
reverses them. The order of the adds into a repeated position is therefore the
order of the flushes by step, then by row. A staged word of a codeblock is issued
only while no staged word of the previous codeblock waits, so the requests of two
codeblocks never interleave and the request that ends a codeblock closes its
counts.

Example: Qm = 2, N' = 1,024, E = 2,048. Both rows start at the same position,
and the words for one address flush in the same step, row 0 first. With +120
stored and copies of +31 (row 0) and -31 (row 1), the word gets 127 and then
96.

Combine pipeline
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Stage
     - Work
   * - C0
     - Registers the request: word, 16 slots of value, valid and erasure flags, and the codeblock's kind.
   * - C1
     - Presents the read address to the bank.
   * - C2
     - Registers the read data through the 8:1 bank mux.
   * - C3
     - Takes the newest of the C4 and C5 results for the same word in place of the read data, then for each valid slot adds (combine, and new data after a clear), writes the sign-extended LLR (new data) or writes the value (restore). Erased slots keep the old value. Counts erased and saturated slots.
   * - C4
     - Drives the write to the bank. The result also stays one more cycle as C5, for forwarding.

A request issued in cycle t is registered in C0 in t+1, reads its bank in t+2
(C1), has its read data registered in t+3 (C2), is combined in t+4 (C3), writes
in t+5 (C4) and is held in t+6 (C5). A word read in C1 misses the writes of the
two requests issued in the two cycles before it, which C3 covers by forwarding;
the forward selects are compared in C2 and registered, so the C3 loop starts
from registers. The request issued three cycles before writes its bank in the
cycle of this read, so ``bank_free[b]``, a register, is 0 in cycle t exactly when
the request issued in cycle t-3 went to bank b. Read request to write-back is
five cycles. Erased slots are counted in C3 and saturated slots in C4, both are
added to the codeblock's counts in C5, and the codeblock retires one cycle after
its last write.

Clear engine
~~~~~~~~~~~~

A clear, or the first part of a new data with ``clear_first``, writes zero words
to its region. It keeps a pointer per bank and writes one word to each bank that
the combine pipeline and the readout leave free in that cycle, so it takes
ceil(words/8) cycles when nothing else runs and never stops them. It starts as soon
as its command is at the head of the lane's command buffer, its region overlaps
no readout that is running or waiting, and every earlier codeblock of the lane
that overlaps its region has retired its writes.

Order between codeblocks in a lane
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A lane holds a two-entry command buffer and a four-entry completion list in
descriptor order. Only the command at the head of the buffer can start, and it
keeps its slot until the front takes it (a clear frees its slot when it starts).
Commands start in order, each when:

- its region overlaps no entry of the completion list whose readout has not
  ended,
- no clear of an earlier command is still running, and
- the completion list has a free entry.

A started command enters the completion list. A clear, or the clear part of a
``clear_first`` command, runs in the clear engine as soon as the command has
started and every earlier codeblock that overlaps its region has retired its
writes. It may therefore run while the previous codeblock's beats still flow.
A combine, new data or restore takes beats once it has started, its clear (if
any) has finished and the previous codeblock has placed its last beat.

A codeblock's writes are in pipeline order with the writes of earlier
codeblocks, so a codeblock after a restore or a clear on the same region needs
no wait. When a combine or new data has retired its last write, its readout
starts once every earlier entry of the list has ended. A restore or clear ends
when its last write has retired and every earlier entry has ended. An entry
leaves the list when it ends, and its status word goes to the spine then, so
status words leave in order.

Readout
~~~~~~~

The readout reads the ceil(Ncb/16) words of the region in order. It may fetch
any of its next 24 words whose bank the combine pipeline and other fetches leave
free in that cycle, one a cycle, and a 24-entry reorder queue sends them in
order on ``dec_data``. Fetches and sent words both move at one a cycle, so the
window does not by itself carry the decoder past a busy bank. The first busy
bank that a readout meets costs it the cycles until that bank is free, and the
fetches made meanwhile put the readout as many words ahead. Later busy runs of
up to that length, and of at most 20 cycles (the 24 entries less the four
cycles from a fetch to ``dec_data``), then cost nothing. Eight Qm = 8 words in
one bank keep it busy for 14 cycles in a row, and a codeblock whose positions
all lie in one bank keeps it busy while its beats flow. The fetch of a cycle is chosen in the cycle before, from the banks that C1
and C4 leave free in it, oldest word first. Word i of a readout always uses
queue entry i mod 24, so each entry serves one bank, and each bank's words are
fetched in region order. A fetch reads its bank in one cycle and registers the
data after the 8:1 mux in the next. The last word's positions at and above Ncb are set to zero.

Bank cycles
~~~~~~~~~~~

In each cycle a bank serves at most one of, in order of priority: the combine
pipeline's write (C4), the combine pipeline's read (C1), a readout fetch, a
clear write.

Clock gating and test
---------------------

Clock gates (``harq_clock_gate``, an ICGx1_ASAP7_75t_R with SE on ``scan_en``)
sit on the gather words, staged words, pipeline registers, reorder queue and
register file, and on the clock of every SRAM bank (section Bank clocks). Full
scan stitches every flip-flop except the reset synchronizers and the first
stages of the crossing synchronizers into chains of about 1,000 flip-flops,
each chain in one clock domain. A lane's chains come out on its own
scan ports.

Floorplan
---------

.. list-table::
   :header-rows: 1

   * - Level
     - Outline (um)
     - Contents
   * - ``harq_lane``
     - 274.320 x 131.016
     - Eight banks in one row of four facing pairs along the die-edge side, a logic strip along the other long side
   * - ``harq``
     - 590.544 x 280.260
     - West lanes (``u_lane0`` R0, ``u_lane1`` MX), a 30 um spine, east lanes (``u_lane2`` MY, ``u_lane3`` R180)

The plan's 235 x 118 um lane assumed 23,000 cells. The first synthesis gave
about 42,000 cells and 6,000 um2 of cell area a lane, most of it flip-flops
(gather, staged words, the 24-word reorder queue and the pipeline) and the
inverters that ASAP7's QN-only flip-flops need. The lane outline follows from
(8 x 1,404 um2 + cell area after scan, clock tree and repair) / 0.54, and the
top from two lanes on each side of the spine with channels of about 6 um.

Every lane faces the spine with its command, beat, status and scan pins, and
faces the die edge with its decoder pins and its banks. Its clock pin is on its
south edge, which faces the middle channel in all four placements, so the clock
pins of a mirrored pair face each other across that channel. The channels to
the die edge are 6.0 to 6.2 um, and the channel between the north and south
lanes is 6.0 um. The LLR, descriptor, status, APB, clock, reset, test and scan
ports enter on M5 at the north edge over the spine. Each lane's decoder ports
leave on M4 at the lane's outer edge, level with the lane's own pins, and their
port buffers stand in the edge channel.

Lane signal pins other than ``clk`` are on M4. M4 tracks repeat every
0.048 um, so an upright copy is placed with Y a multiple of 0.048 um and a
mirrored copy with Y + H = 0.024 um modulo 0.048 um. With
H = 131.016 um = 2,729 x 0.048 + 0.024 um, ``u_lane1`` at Y = 6.000 um puts a
pin that sits 0.012 + 0.048k um above the lane's base at
137.016 - 0.012 - 0.048k = 0.012 + 0.048 (2,854 - k) um, which is on a track.

The lane's ``clk`` pin is one pin of two M5 strips on the lane's south edge,
each 0.024 um wide (one track) and 0.240 um long, centred at x = 156.732 um and
156.804 um from its west edge. The floorplan places the first strip at the x of
the centroid of the lane's clock sinks (156.6 um), where the logic strip is, and
then on the lane M5 track nearest the middle of the gap between two M5 strap
pairs. From there the lane's tree starts among its registers, and its longest
branch is shorter than from a corner. In release 1.0 the pin was on the east
edge near the south-east corner, about 200 um from the middle of the registers.

A pin on a horizontal edge must be on a vertical layer, and M5 has the same
0.048 um pitch as M4. Its x is mirrored in the east copies, though. The lane is
274.320 um (5,715 pitches) wide and the east lanes stand at X = 310.176 um
(6,462 pitches). An MY or R180 copy puts a lane x at X + W - x, so the lane
track at 0.012 + 0.048k um lands at 584.484 - 0.048k um, which is 0.036 um
modulo 0.048 um and half a pitch off the top's M5 tracks at 0.012 + 0.048m um.
The east lanes can't move by 0.024 um to fix it, because their x stays on the
0.432 um grid and the top's M7 strap pairs, 5.632 um apart, must land on every
lane's centre line, which needs the 304.128 um between the centres to stay a
multiple of that pitch.

A pin wide enough to cover a whole top track wire in both phases would need
0.072 um, and the first version of the moved pin was 0.120 um wide. OpenROAD's
detailed router, though, finds no access point on an M5 macro pin wider than
one track. The top's route reported DRT-0073 (no access point) for the ``clk``
pin of all four lanes, and in a small test design a pin of 0.024 um was reached
while pins of 0.048, 0.072 and 0.120 um were not.

The pin therefore has two strips of one track each. The first is centred on a
lane M5 track and the second 1.5 pitches (0.072 um) east of it, which is half a
pitch off the lane's grid. In the R0 and MX copies the first strip lands on a
top M5 track, and in the MY and R180 copies the second one does. Strips only
half a pitch apart would touch and form one shape 0.048 um wide, which the
router can't reach either. An M4 bar on the track at y = 0.108 um, from
x = 156.709 to 156.827 um, joins the two strips with a VIA45 cut under each.
The bar and the cuts are shapes of the pin itself, so the router, extraction,
the abstract and the DEF all see one pin of five shapes, and whichever strip
the top's route ends on is the pin electrically. The stream reads pin shapes onto the pin
datatype and the cuts onto the label datatype, which neither the rule deck nor
the layout's connectivity reads, so ``flow/gds_lane.py`` draws the pin's five
shapes on the drawing datatypes as well. Extraction starts the net at the
pin's first shape, so the strip on the lane's own track, which the lane's
router reaches, is kept first in the pin's list of shapes.

The floorplan checks hold the pin to this rule. In the lane, ``clk`` must have
exactly two M5 strips of one track's width at the south edge, one centred on a
lane M5 track and one half a pitch off it, and an M4 shape of the pin across
both strips with a V4 cut of the pin under each. The pin order lists the two
strips only. In each of the four placements, one of the strips must be centred
on a top M5 track. The integration notes give its place in each copy.

A lane's grid is made of M1 and M2 rails on every row boundary, M5 straps every
2.7 um, M6 straps every 5.4 um and supply pins on M6. The rails are narrow (about
28 ohm/um for M1 and M2 together) and each via stack from M2 to M5 is about 75 ohm,
so the drop is set by how far a heavy cell stands from a stack and by how many
heavy cells share one. The first routed lane had M5 straps every 5.4 um and
dropped 8 mV (1.1%) where two clock buffers of about 50 uA each stood side by side
5 um from a stack at the end of a row. With straps every 2.7 um no cell is more
than 1.35 um from a stack, and the large clock buffers keep 20 sites clear on
each side.

The top's grid continues the lanes' M6 supply pins with pairs of 0.544 um M7
straps, one VDD and one VSS 0.1 um apart, every 5.632 um, an M8 layer of 1.9 um
straps that alternate between the nets every 3 um, and five 2 um M9 straps of
each net under every SoC bump (one VDD and one VSS in every 40 x 40 um cell).
A bump feeds the grid at each crossing of its net's M8 and M9 straps under it.
The static drop limit of 2% of 0.7 V is shared as 1.5% at the top and 0.5% in a
lane, because the drops of the two levels add.

Sign-off joins a lane's whole current to each of its M6 supply pins at the
lane's centre line, about 4.4 mA a pin. An M6 pin is about 1.3 ohm/um, so every
um between that line and the nearest M7 strap of the pin's net costs about
6 mV. The M7 pitch divides the 304.128 um between the lanes' centres, so that a
pair sits on every lane's centre line, and M8, the only layer that carries
current across a lane towards that line, takes all the metal that its 1 um
spacing rule for wide straps leaves. With 0.544 um M7 straps every 5.4 um, 1.2
to 3 um off the centre lines, the top dropped 3.3%.

Clocking
--------

``clk`` (941 ps) drives the spine and the four lanes, and ``pclk`` (4 ns) drives
only the APB bridge. In ``shift`` both run at 10 ns with ``test_mode`` and
``scan_en`` at 1. The two clocks are asynchronous in both modes. Every path
between them ends in a two-flop synchronizer, or carries index, write data or
read data held stable while its toggle crosses. Such paths are bounded by one
``clk`` period with clock latency ignored, and have no hold check. ``rst_n`` and
``presetn`` are asynchronous inputs with the same bound.

The lanes' clock pins sit on their south edges, at the middle channels near the
die's horizontal centre line. The pins of ``u_lane0`` and ``u_lane1`` face each
other across the west middle channel with their strips on a top track at x =
162.780 um, and those of ``u_lane2`` and ``u_lane3`` across the east middle
channel at x = 427.692 um, so each pair can be fed from one point between its
two pins. Insertion is at most 350 ps from a lane's clock pin to its registers
and SRAM clock pins, and at most 600 ps from ``clk`` at the block edge to any
register. Skew across the hierarchy is at most 100 ps, so the spine's registers
are balanced to the lanes' register latency. Port budgets count from the mean
clock arrival at our registers, because the demapper and the decoders sit on the
same clock root with matched insertion.

Bank clocks
~~~~~~~~~~~

Each SRAM bank takes its clock through a clock gate of its own
(``u_banks.u_gate_bank0`` to ``u_banks.u_gate_bank7``). The gate's enable is the
bank's ``bank_enable``, the signal that also drives the bank's ``ce_in``, so it
is 1 in every cycle in which the bank serves a write, a read, a fetch or a
clear (section Bank cycles). It is decoded in a few gates from registers of the
combine pipeline, the readout and the clear engine. The gate passes the rising
edge at the end of each such cycle and no other, and in ``shift`` it is forced
open through its SE pin by ``scan_en``, as every other gate is. In the layout
the gate stands beside the bank's clock pin, in place of the last buffer of the
bank's feed (section Clock trees).

The banks are gated because the SRAM view charges its clock pin's energy on
every rising edge, whether ``ce_in`` is set or not, while a bank serves an
access in only 6.4% to 6.6% of the workload's cycles (each bank's ``ce_in`` in
the activity of clean run 3's sign-off power check). Ungated, the eight clock
pins drew 22.869 mW of the release 1.1 lane's 75.6 mW at TT, an estimate on
the typical-only SRAM view (``runs/harq_lane_clock_study_1.rst``).

Between accesses a gated bank keeps its last read data on ``rd_out``, where
the ungated bank's view gave an unknown value after an idle edge. The two read
mux registers take a bank's data only in the cycle after that bank was read
for them (C2, and the cycle after a readout fetch), so neither value is ever
used.

Clock trees
~~~~~~~~~~~

Both levels build their clock trees by script (``flow/clock_gates.tcl`` and
``flow/clock_trunk.tcl``), so that every register is the same number of cells
from its clock port. The tree builder is not used.

Every register hangs on a leaf. A clock gate of the RTL is split into parts of
at most 16 registers within 30 um (half the perimeter of the part's box), found
by halving its registers across the longer side of their box until each part
fits. Ungated registers are grouped the same way under a BUFx5, whose delay at
12 fF (34 ps at SS) matches an ICGx5's, so gated and ungated registers arrive
together. What stands above the parts differs between the levels.

At the top, each part is a gate of its own. The gate keeps the first part, and
each further part is a copy named after the gate with ``_partN`` appended,
placed at the centroid of its registers and fed from the same enable. A part's
gate is an ICGx5, which drives 16 registers of such a part within about 50 ps
of slew at SS, or an ICGx8DC where the estimated load (0.6 fF a register and
0.4 fF a micron of half perimeter) is above 18 fF.

In the lane, a gate with more than one part stands above its parts, so that the
ungated trunk reaches one clock pin a group of parts and everything below the
gate toggles only while it is enabled. Each part gets a BUFx5 at its centroid
(a BUFx8 above 18 fF), and the parts are grouped into clusters of at most 16
parts within 70 um and 30 fF of estimated load. Each cluster is driven by the
gate or a copy of it (``_partN``) at the cluster's centroid, an ICGx5 up to
14 fF and an ICGx8DC above. A gate of one part stays a gate part. A cluster
whose centroid lies up a bank channel has its gate at the channel's mouth. The
leaves that hang straight on the trunk, the ungated registers' BUFx5 and the
gates of one part, get taps of their own, a BUFx12f for at most 10 leaves
within 60 um. On the workload a gate's enable is 1 in 5.6% of cycles on average
and most of them in under 1%, so the 851 part buffers and their nets draw about
a tenth of what the same cells draw ungated (``runs/harq_lane_cts_4.rst``).
Every part and gate takes ``scan_en`` from the nearest leaf of the scan enable
tree.

The trunk starts at a BUFx16f 1.5 um inside the clock pin. Each level halves
every group of leaves (in the lane, of taps and cluster gates) across the
longer side of the group's box, by weight, and puts a BUFx16f toward each
half's centroid, at most 70 um of wire from the buffer above it. A leaf's
weight is its input capacitance plus its share of wire, taken as the distance
to its nearest neighbour at 0.2 fF a micron, so every buffer of a level drives
about the same load. The lane's trunk has five levels, whose last 32 buffers
drive about six taps and cluster gates each. In the lane the halving keeps the
combine pipeline, the readout and each front row whole while the group weighs
at most 40% of the set, so that the stage pairs of a pipeline part low in the
tree rather than at the root. A trunk buffer whose half has leaves both in the
logic strip and above it, in the bank channels, is held at the strip's top,
3 um below the banks, since its centroid would put it up a channel with wires
running up and back down. Such a branch came 30 ps late once routed
(``runs/harq_lane_route_5.rst``). The trunk's cells are put on their rows first
and the cells around them are moved aside, then they are legalized with 20
free sites on each side, because two BUFx16f side by side draw about 100 uA
from one stretch of rail. In the lane, a tap or cluster gate whose clock pin
then sees more than 45 ps at SS on the estimate is moved halfway toward its
trunk buffer, twice over, and an ICGx5 cluster gate whose loads see more than
45 ps becomes an ICGx8DC. The eight banks' clock pins are kept off the trunk,
and each gets its bank's clock gate beside its pin, fed by a BUFx16f at the
mouth of its channel from the trunk buffer within 60 um whose arrival lands
nearest the registers' mean. A clock pin that is still over 50 ps at TT in the
estimate gets a buffer next to it, and the repair stage after routing does the
same on the extracted wires with a limit of 55 ps.

For a lane, the registers' late arrivals at SS must lie within 30 ps before and
60 ps after the lane's mean, so that with the spine centred on the lanes the
skew across the hierarchy stays under 100 ps with 10 ps left for the difference
between the four lanes' pins. On placement estimates the lane's tree gives
263.8 to 320.7 ps against a mean of 271.6 ps at SS (``runs/harq_lane_cts_3.rst``).
The first routed lane of release 1.1 gives 249.1 to 320.5 ps against a mean of
256.3 ps, 4.2 ps past the late side of the budget, and the skew across the
hierarchy on it is 78.5 ps (``runs/harq_lane_route_5.rst``).

At the top the four lane pins are taken off the clock net, and the spine gets
the same tree by script with five levels, and ``pclk`` one. A BUFx16f beside
the ``clk`` pin then drives a trunk down the spine to a BUFx16f where the
spine meets the middle channel. From there one branch runs west and one east
along the channel, each through a BUFx16f halfway, to a BUFx16f between the two
clock pins of a mirrored pair. The lanes' registers are therefore reached
through the top's trunk and the lane's own tree. The spine's tree is then
moved behind a chain of delay cells until the middle of the spine's spread of
late arrivals meets the middle of the lanes', where the lanes' spread is their
pins' arrival plus the lane's earliest and latest late arrival from its final
report. BUFx4 steps of about 27 ps come first, and the last cell is then chosen
among BUFx2 to BUFx6f and the HB delay cells by the spread it leaves. Should
the lanes arrive later than the spine, the chain goes ahead of the lanes'
trunk instead. The route stage gives the root net and every trunk net whose
pins span 40 um or more a non-default rule on M4 to M7, the clock's layers:
three times the default width, which cuts their wires' resistance to a third,
and twice the default spacing. The kit's rules refuse a width there that is an
even multiple of the minimum. M1 to M3 keep the default rule. These are the
nets of the 70 um steps of both trunks. At the default width, the far end of
one of them sees 61.8 ps at SS, over the 60 ps limit below
(``runs/harq_clock_trunk_1.rst``).

The SDC of each level and mode limits the slew on the clock paths of ``clk``
and ``pclk`` to 60 ps (``set_max_transition -clock_path``). The limit covers
every pin of the clock network, from the clock port through buffers, clock
gates and muxes to the clock pins of registers, banks and lanes, and it holds
at SS, TT and FF in both modes, so both trees are built to meet it at SS.
Sign-off holds the registers' clock pins to 60 ps at TT, and the limit is
chosen so that a pin that meets it at SS also meets that figure at TT. On the
routed lane of the first full pass, with its extracted parasitics, every
clock-network pin at or under 60 ps at TT had an SS slew at least 1.04 times
its TT slew, so 60 ps at SS gives at most 58 ps at TT. Only the inputs of
buffers at the end of long wires came near a ratio of 1 (168 ps at SS against
170 ps at TT), since a wire's RC is the same at every corner, and those pins
are far over the limit at any corner.

Lane port budgets
~~~~~~~~~~~~~~~~~

The lane is hardened once and placed four times (R0, MX, MY and R180), so one
set of port budgets must hold in every placement. Like the top's, each budget
counts from the mean clock arrival at the lane's registers, and the spread
between the spine's and the lane's clock arrivals has to fit inside it.

Every spine channel is registered at both ends. On the way in, a signal leaves
a spine flop, crosses the 30 um spine and a channel of at most 12 um through
one or two buffers, and reaches the lane pin. Inside the lane it passes the
port buffer into one register. At the slow corner with the 5% derate, a
DFFHQNx2 takes 59 ps (LVT) to 83 ps (RVT) from clock to output, and a BUFx4
driving 10 fF takes about 65 ps, so the spine side needs about 220 ps on the
way in and about 160 ps plus the flop's setup on the way out. We give the spine
300 ps in both directions. That leaves about 80 ps for the clock spread, and
the lane keeps 611 ps of the 941 ps period after the 30 ps uncertainty, which
is far more than a pin-to-register path needs.

The decoder port leaves the top on the lane's outer edge. The top's budget at
its own port is 375 ps, and between that port and the lane pin are the top's
port buffer (a BUFx4 at 10 fF, about 60 ps) and an edge channel of at most
12 um. The lane's decoder budget is therefore 440 ps.

Scan ports get 60% of the period. The top gives 40% at its own ports, and at
941 ps its scan routing from the north edge to a lane pin needs up to 20% more.
In scan shift the period is 10 ns, and the data ports get 45%, which covers the
top's 40% and its port buffer.

Every minimum delay is 0, so each side keeps its own hold margin.

.. list-table::
   :header-rows: 1

   * - Ports
     - Dir
     - func, max
     - shift, max
     - min
   * - ``rst_n``, ``cmd_valid``, ``cmd_data``, ``beat_valid``, ``beat_data``, ``stat_credit``
     - in
     - 300 ps
     - 45%
     - 0
   * - ``cmd_credit``, ``beat_credit``, ``stat_valid``, ``stat_data``, ``busy``
     - out
     - 300 ps
     - 45%
     - 0
   * - ``dec_ready``
     - in
     - 440 ps
     - 45%
     - 0
   * - ``dec_valid``, ``dec_last``, ``dec_data``
     - out
     - 440 ps
     - 45%
     - 0
   * - ``scan_en``, ``scan_in``
     - in
     - 60%
     - 60%
     - 0
   * - ``scan_out``
     - out
     - 60%
     - 60%
     - 0

Inputs are driven by BUFx4_ASAP7_75t_R and ``clk`` by BUFx8_ASAP7_75t_R, and
every output drives 10 fF. ``scan_en`` is held at 0 in ``func`` and at 1 in
``shift``.

ECO design
----------

After sign-off the requirements asked that a new data transmission write its
erased positions as zero instead of keeping the old value. We make this change
as an ECO beside the frozen design, so two designs exist from then on. The
frozen design is the one signed off, and its RTL and scripts stay as they are,
so that make rebuilds its database. The ECO design is that RTL with one patch,
applied by make to a copy. The outcome at each position, for both designs and
every kind of descriptor, is given in the interface document, section Late
change: erased LLRs of new data.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Item
     - Frozen design
     - ECO design
   * - RTL and testbench
     - ``rtl/``, ``tb/``
     - ``build/eco/src/rtl/``, ``build/eco/src/tb/``, copies with ``eco/rtl.patch`` and ``eco/tb.patch`` applied (``make eco-src``)
   * - Design files
     - ``designs/harq.json``, ``designs/harq_lane.json``
     - ``designs/harq_eco.json``, ``designs/harq_lane_eco.json``
   * - Erased LLR of a new data with E at most N'
     - keeps the old value
     - writes zero
   * - Everything else
     - as in this document
     - as in the frozen design

Change in the combine pipeline
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The lane front turns each command into one of three operations, which every
request carries from C0 to C3.

.. list-table::
   :header-rows: 1
   :widths: 15 10 75

   * - Operation
     - Code
     - Commands
   * - add
     - 0
     - combine, and new data with ``clear_first``
   * - write
     - 1
     - new data without ``clear_first``, that is with E at most N'
   * - restore
     - 2
     - restore

C3 can therefore tell a new data without repetition from one with repetition,
and the change needs no new field, port or register. Only the C3 write-data
select changes. In the ECO design a valid, erased slot of a write request is
written as zero. Every other slot is handled as in the frozen design. An erased
slot of an add request keeps the value that the earlier writes left, and a
restore request never carries an erasure. Erased slots are counted as before,
and a zero saturates nothing.

The zero enters on the write arm of the select. The value on that arm is the
LLR or zero, and the slot's update condition also takes an erased slot of a
write request. Both come from the C3 request register alone. The path from the
read data and the forwarded C4 and C5 words through the add and the saturation
to the C4 register meets the same select as in the frozen design, so at the RTL
level the change adds logic only on select inputs that settle early in the
cycle. The zero goes into the C4 and C5 results like any other value, so
forwarding to the next request on that word, in the same codeblock or the next,
is unchanged.

New data with repetition still arrives as a clear followed by add requests
(design review, row R1). An erased copy therefore adds nothing, and a position
keeps its good copy whether the erased copy is issued before it or after it.

Verification of the ECO
~~~~~~~~~~~~~~~~~~~~~~~

The reference model of the ECO design writes an erased LLR of a new data
without repetition as zero, and its self-test checks that against hand-computed
positions. The testbench of the ECO design adds the run ``+test=erased_new_data``.
It restores values that are never zero into four regions and then sends:

- a new data with E = 2,400 (Qm = 4, rv = 2, Ncb = 3,200 with 40 fillers from
  position 472) in which LLRs 1 and 6 of every beat and every LLR of beats 100
  to 119 are erased, followed at once by a combine on the same words,
- new data with E = N' = 3,160 (Qm = 8) and with E = N' + 2 (Qm = 2), the
  largest codeblock without repetition and the smallest with it,
- a new data with Qm = 2 and E = 2N' = 6,400 (Ncb = 3,200, no fillers), in
  which LLRs 2j and 2j + 1 of a beat reach the same position. Row 1's copy is
  erased in beats 4i, row 0's in beats 4i + 1, and both in beats 40i + 3.

Every readout word is compared with the model, and the model's positions are
compared with values worked out in the test. ``make eco-bench-check`` builds the
patched testbench once on the frozen RTL and once on the ECO RTL. It passes
only when this run ends with failing decoder words on the frozen RTL and passes
on the ECO RTL. Every other run must pass on the ECO design as well.

The sign-off command allows twelve bench runs, and the frozen design uses all
twelve. The testbench of the ECO design therefore takes a comma-separated list
in ``+test``, and the design files of the ECO design run ``readout_bank`` and
``clear_overlap`` one after the other in one run, which leaves room for
``erased_new_data``. The ECO design is signed off under its own configuration,
with the limits of the frozen design.
