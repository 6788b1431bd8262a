Interface of newbridge-harq
===========================

newbridge-harq takes codeblocks of soft bits from the uplink demapper, combines
each with the earlier transmissions of its HARQ process in a circular buffer,
and streams the buffer to one of four LDPC decoders. This document gives
everything that is visible at the ports and registers. The internal design is
in the specification.

Every port except the APB group is synchronous to ``clk``. All handshakes are
valid/ready: a transfer happens at a rising edge of the clock where valid and
ready are both 1, and a source that raises valid keeps valid and its data
unchanged until the transfer.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 66

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``
     - in
     - 1
     - Core clock, 1.0625 GHz (941 ps).
   * - ``rst_n``
     - in
     - 1
     - Core reset, active low, asynchronous to ``clk``.
   * - ``pclk``
     - in
     - 1
     - APB clock, 250 MHz, asynchronous to ``clk``.
   * - ``presetn``
     - in
     - 1
     - APB reset, active low, asynchronous to ``pclk``.
   * - ``llr_valid``, ``llr_data``, ``llr_ready``
     - in, in, out
     - 1, 56, 1
     - LLR beats.
   * - ``desc_valid``, ``desc_data``, ``desc_ready``
     - in, in, out
     - 1, 96, 1
     - Codeblock descriptors.
   * - ``stat_valid``, ``stat_data``, ``stat_ready``
     - out, out, in
     - 1, 32, 1
     - Status words of finished codeblocks.
   * - ``decN_valid``, ``decN_last``, ``decN_data``, ``decN_ready``
     - out, out, out, in
     - 1, 1, 128, 1
     - Readout of lane N (N = 0 to 3) to its decoder.
   * - ``psel``, ``penable``, ``pwrite``, ``paddr``, ``pwdata``
     - in
     - 1, 1, 1, 12, 32
     - APB requester signals, on ``pclk``.
   * - ``prdata``, ``pready``, ``pslverr``
     - out
     - 32, 1, 1
     - APB completer signals, on ``pclk``.
   * - ``test_mode``
     - in
     - 1
     - 1 in every scan mode. Bypasses the reset synchronizers. 0 in functional use.
   * - ``scan_en``
     - in
     - 1
     - 1 while scan chains shift. Forces every clock gate open. 0 in functional use.
   * - ``scan_in``, ``scan_out``
     - in, out
     - 40, 40
     - Scan chains. Chains 0 to 31 run through the lanes (eight a lane), chains 32 to 38 through the spine's ``clk`` registers and chain 39 through its ``pclk`` registers.

Every ready and valid output comes straight from a register.

LLR beats
---------

A beat carries eight LLRs in transmission order. LLR k (k = 0 to 7) is the
6-bit two's complement value in ``llr_data[6k+5:6k]``, and its erasure flag is
``llr_data[48+k]``. An erased LLR takes up its place in the codeblock but
changes nothing in the buffer. A codeblock of E LLRs takes ceil(E/8) beats and
starts on a new beat. The bits of a partial last beat are ignored.

A restore beat carries seven 8-bit combined values instead, value k (k = 0 to 6)
in ``llr_data[8k+7:8k]``. A restore of E positions takes ceil(E/7) beats.

Beats belong to descriptors in order. Beats are passed on only after their
codeblock's descriptor has been set up, and at most two are taken ahead of
their descriptor, so a source must present each descriptor no later than its
beats. A clear has no beats.

Descriptor
----------

.. list-table::
   :header-rows: 1
   :widths: 15 18 67

   * - Bits
     - Field
     - Meaning
   * - 2:0
     - lane
     - Lane that holds the buffer, 0 to 3.
   * - 3
     - new_data
     - New-data flag.
   * - 4
     - restore
     - Restore flag.
   * - 6:5
     - rv
     - Redundancy version.
   * - 10:7
     - qm
     - Modulation order Qm, one of 1, 2, 4, 6 and 8.
   * - 11
     - bg
     - LDPC base graph, 0 for BG1 and 1 for BG2.
   * - 20:12
     - zc
     - Lifting size Zc.
   * - 35:21
     - ncb
     - Circular buffer length Ncb, in positions.
   * - 50:36
     - filler_start
     - First filler position of the circular buffer.
   * - 65:51
     - filler_count
     - Number of filler positions F. Zero means no fillers.
   * - 82:66
     - e
     - Number of LLRs E in this transmission, or of values in a restore.
   * - 93:83
     - base
     - First word of the buffer in the lane's memory of 2,048 words.
   * - 95:94
     - reserved
     - Ignored.

The two flags give four kinds of descriptor.

.. list-table::
   :header-rows: 1
   :widths: 10 10 22 15 43

   * - new_data
     - restore
     - Kind
     - Beats
     - Effect on the buffer
   * - 0
     - 0
     - combine
     - ceil(E/8)
     - Adds every unerased LLR into its position, then reads the buffer out.
   * - 1
     - 0
     - new data
     - ceil(E/8)
     - Writes every unerased LLR into its position, then reads the buffer out.
   * - 0
     - 1
     - restore
     - ceil(E/7)
     - Writes the saved values into positions 0 onwards, skipping fillers. No readout.
   * - 1
     - 1
     - clear
     - none
     - Sets every word of the region to zero. No readout.

The buffer of a codeblock, its region, is the ceil(Ncb/16) words from word
``base`` of its lane. Position p of the buffer is byte p mod 16 of word
base + p div 16, and a byte holds one 8-bit two's complement combined LLR.
Positions from filler_start to filler_start + F - 1 are fillers. They are never
written by a combine, a new data or a restore, except that a new data with E
above Ncb - F sets them to zero with the rest of its region.

Bit selection and deinterleaving
--------------------------------

The transmission follows TS 38.212, sections 5.4.2.1 and 5.4.2.2. Its first LLR
belongs to position k0 of the buffer, or to the first non-filler position after
it, where k0 depends on rv as in TS 38.212 Table 5.4.2.1-2:

.. list-table::
   :header-rows: 1

   * - rv
     - k0 for BG1
     - k0 for BG2
   * - 0
     - 0
     - 0
   * - 1
     - floor(17 Ncb / (66 Zc)) Zc
     - floor(13 Ncb / (50 Zc)) Zc
   * - 2
     - floor(33 Ncb / (66 Zc)) Zc
     - floor(25 Ncb / (50 Zc)) Zc
   * - 3
     - floor(56 Ncb / (66 Zc)) Zc
     - floor(43 Ncb / (50 Zc)) Zc

The e-sequence walks the buffer from there, skipping fillers and wrapping from
position Ncb - 1 to 0. LLR e_k is therefore the one for non-filler position
(k0' + k) mod (Ncb - F), counted in the filler-free index space, where k0' is
the number of non-filler positions below k0.

The bit interleaver writes the e-sequence into Qm rows of R = E/Qm LLRs and
sends it column by column. The LLR with transmission index n (beat n div 8,
LLR n mod 8) is therefore e_k with k = (n mod Qm) R + n div Qm.

With E above Ncb - F the transmission repeats positions. Repeated LLRs are added
one at a time, each sum saturating. The order of those adds is given in the
specification, section Issue order, and matters only where a sum saturates.

A restore ignores rv, Qm and bg. Its value k goes to the k-th non-filler
position from position 0.

Arithmetic
----------

A combine adds an unerased LLR x to the stored byte s and stores the sum
clamped to -127 to +127. The position counts as saturated when s + x lies
outside that range. A new data stores x sign-extended to 8 bits. A restore
stores its 8-bit value unchanged.

New data with E at most Ncb - F writes each unerased position once, and leaves
erased positions and positions that it does not reach unchanged. New data with E
above Ncb - F first sets the region to zero and then adds every unerased LLR as a
combine does, so that repeated copies are summed. The manager must clear a
region before the first transmission of every transport block whose E is below
Ncb - F, whether the region is new to the HARQ process or not, because
positions that the new data does not reach keep the previous transport block's
values.

Descriptor rules
----------------

A descriptor that breaks a rule still consumes its beats, changes no memory,
starts no readout and returns a status word with the error bit set. N' stands
for Ncb - F.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Rule
     - Applies to
   * - lane below 4, and the lane enabled in ``CTRL``
     - every kind
   * - filler_start + F at most Ncb, and N' at least 16
     - every kind
   * - with F above 0, filler_start at least 8 and Ncb - filler_start - F at least 8
     - every kind
   * - base + ceil(Ncb/16) at most 2,048
     - every kind
   * - Qm one of 1, 2, 4, 6 and 8
     - combine, new data
   * - E above 0 and a multiple of Qm
     - combine, new data
   * - Zc above 0
     - combine, new data
   * - E equal to N'
     - restore

A rejected descriptor consumes ceil(E/8) beats as a combine, ceil(E/7) as a
restore and none as a clear.

Readout
-------

When the last write of a combine or new data has taken effect, the lane sends
its region to its decoder on ``decN``, word base first, one word a transfer.
Byte j of a word is ``decN_data[8j+7:8j]``, the value of position 16w + j of
word w of the region, and ``decN_last`` is 1 on the last word. Positions at
and above Ncb in the last word are sent as zero. Fillers are sent as stored,
which is zero after a clear.

Status word
-----------

.. list-table::
   :header-rows: 1
   :widths: 15 18 67

   * - Bits
     - Field
     - Meaning
   * - 2:0
     - lane
     - The descriptor's lane field.
   * - 4:3
     - kind
     - {restore, new_data} of the descriptor.
   * - 5
     - error
     - The descriptor broke a rule.
   * - 17:6
     - saturated
     - Adds whose sum saturated, held at 4,095. A repeated position counts once for each such add.
   * - 31:18
     - erased
     - Erased LLRs of the codeblock, held at 16,383.

A lane sends the status word of a combine or new data when the decoder has taken
the last word of its readout, and that of a restore or clear when its last write
has taken effect. A rejected descriptor's status word is sent once its beats
have been consumed, with zero counts.

Order and concurrency
---------------------

Where two requests meet on one word, region or resource, the outcome is as
follows.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - Two codeblocks of one lane on one word
     - They take effect in descriptor order. The second sees the first's result.
   * - Repeated positions within one codeblock
     - Added one at a time in the issue order of the specification, each sum saturating.
   * - A codeblock whose region overlaps a readout that is running or waiting in its lane
     - It waits until that readout has ended, so the decoder receives the buffer as it was when the earlier codeblock's writes ended. This holds for every earlier readout of the lane, not only the previous codeblock's.
   * - A restore or clear after a combine or new data on one region
     - It waits for the earlier readout as above, then takes effect after it.
   * - A combine, new data or restore after a restore or clear on one region
     - It sees the restored or cleared contents. It does not wait for anything to be read out.
   * - Codeblocks in different lanes
     - Independent. Their status words may leave in any order.
   * - Status words of one lane
     - Leave in that lane's descriptor order.
   * - Error status words
     - Leave in descriptor order among themselves. Their order against the lanes' status words is free.
   * - A counter read in the cycle of an increment
     - Returns the value before the increment.
   * - A counter cleared in the cycle of an increment
     - Reads zero afterwards. The increment is lost.
   * - A ``CTRL`` write while descriptors are queued
     - A descriptor is checked against ``CTRL`` when the setup unit takes it, so ``CTRL`` should change only while ``STATUS`` bit 4 is 0.
   * - Descriptors to one lane, back to back
     - The lane accepts the next descriptor while the previous codeblock's beats flow, and may start the next clear at once.

Throughput
----------

With every decoder ready and no waits for overlapping regions, the block accepts
one LLR beat a cycle while no row meets a filler range or the buffer's end. A
row meets one either between two of its LLRs in a beat or just before its first
LLR of a beat, and both kinds count. Each time, the input loses about one cycle
on average and up to 2 Qm cycles (4 for Qm = 1), in that beat or in the
beats after it. Between two codeblocks of one lane the input stops for at least
3 and at most 3 + 4 Qm cycles, with the earlier codeblock's Qm. A lane holds at
most four codeblocks that wait for their readout, so a lane whose readouts take
more words (ceil(Ncb/16)) than its codeblocks take beats is paced by its
readouts. Codeblocks of E below about 512 can make the setup unit the limit, and
after an idle time the first codeblock's beats can wait up to 64 cycles while
the setup unit works.

A readout sends one word a cycle while its decoder is ready and no later
codeblock of its lane writes. The combine pipeline reads and writes a bank ahead
of any readout fetch, so a readout pauses while the bank of its next word is
busy in every cycle. Eight Qm = 8 words in one bank keep it busy for 14 cycles
in a row. A later combine or new data whose positions all lie in one bank, such
as one on a region of Ncb = 16, keeps that bank busy for as long as its beats
flow, so the design keeps no least rate for a readout beside such a codeblock.
A clear never delays a readout.

Registers
---------

Registers are 32 bits wide, on word addresses. An access to an address that is
not listed, or whose bits 1:0 are not zero, completes at once with ``pslverr``
and reads zero. So does every
access while the core is in reset. Other accesses cross to ``clk`` and complete
a few ``pclk`` cycles later.

.. list-table::
   :header-rows: 1
   :widths: 10 16 8 12 54

   * - Address
     - Name
     - Access
     - Reset
     - Meaning
   * - 0x000
     - ``ID``
     - RO
     - 0x4852_0100
     - Block identifier and version.
   * - 0x004
     - ``CTRL``
     - RW
     - 0x0000_000F
     - Bits 3:0 enable lanes 0 to 3. A descriptor for a disabled lane is rejected. Other bits read zero.
   * - 0x008
     - ``STATUS``
     - RO
     - 0
     - Bits 3:0 are 1 while lane 0 to 3 holds a codeblock or a command on its way to the lane. Bit 4 is 1 while the spine holds a descriptor that has not yet reached its lane (in the skid register, the queue or the setup unit), a codeblock whose beats have not all been passed to its lane, or a rejected descriptor whose status word has not yet been offered to the status merger.
   * - 0x00C
     - ``COUNT_CLEAR``
     - WO
     - 
     - Writing 1 to bit i clears counter i (bits 0 to 4 for the counters below). Reads zero.
   * - 0x010
     - ``CB_COUNT``
     - RO
     - 0
     - Status words sent, wrapping.
   * - 0x014
     - ``ERR_COUNT``
     - RO
     - 0
     - Status words with the error bit, wrapping.
   * - 0x018
     - ``BEAT_COUNT``
     - RO
     - 0
     - LLR beats accepted, wrapping.
   * - 0x01C
     - ``SAT_COUNT``
     - RO
     - 0
     - Sum of the saturated fields of the status words sent, wrapping.
   * - 0x020
     - ``ERASE_COUNT``
     - RO
     - 0
     - Sum of the erased fields of the status words sent, wrapping.

The registers live in the core domain and are reset by ``rst_n``. A write to a
read-only register completes without error and changes nothing.

Resets
------

.. list-table::
   :header-rows: 1
   :widths: 14 22 64

   * - Reset
     - Minimum length
     - Effect
   * - ``rst_n``
     - 16 ``clk`` cycles and 2 ``pclk`` cycles
     - Within 6 ``clk`` cycles of the falling edge every ready and valid output on ``clk`` is 0, and the outputs sampled at the first three ``clk`` edges after ``rst_n`` rises are 0. Descriptors, beats, readouts and status words in flight are lost, registers and counters return to their reset values, and the words that in-flight codeblocks were writing hold undefined values. Other memory words keep their values. The APB side sees the core's reset 2 to 3 ``clk`` cycles plus 1 to 2 ``pclk`` cycles after each edge of ``rst_n``. Accesses started from 3 ``clk`` cycles plus 2 ``pclk`` cycles after the falling edge until 2 ``clk`` cycles plus 1 ``pclk`` cycle after the rising edge complete at once with ``pslverr``. Mapped accesses started from 3 ``clk`` cycles plus 2 ``pclk`` cycles after the rising edge complete normally, the first of them after up to eight wait states for the crossing at the rated clocks. Accesses started between these bounds may do either. An access pending at the falling edge, or started before the APB side sees the core's reset, ends within 3 ``clk`` cycles plus 4 ``pclk`` cycles of the falling edge, with ``pslverr`` unless the core has answered it first.
   * - ``presetn``
     - 4 ``pclk`` cycles and 2 ``clk`` cycles
     - The APB side and both ends of the register crossing return to idle. An access that was in flight may or may not have taken effect. Within 4 ``pclk`` cycles of ``presetn`` falling, ``pready`` and ``pslverr`` are 0, and they stay 0 until the first access after release. That access first waits until the APB side has left reset, whatever its address, and then completes as an access that started at that time would. A mapped access with the core out of reset also waits for the crossing, up to eight wait states in all at the rated clocks. Core registers, counters and traffic are untouched.

Each minimum holds with both clocks running. Either clock may stop, or run at
any frequency up to its rated one, while no reset is held. A reset held while
the other clock is stopped, or too slow to sample it within the reset's length,
leaves the register crossing waiting for good, and no mapped access completes
until a further reset of full length with both clocks running.

Transfers accepted before a reset takes effect count as transferred. The first
transfer after a reset may happen in the first cycle in which a ready or valid
output is 1 again. ``test_mode`` bypasses both reset synchronizers, and is 0 in functional use.
With ``test_mode`` at 1 a reset acts two ``clk`` cycles sooner at both edges,
and the outputs sampled at the first ``clk`` edge after ``rst_n`` rises are
still 0.

Late change: erased LLRs of new data
------------------------------------

After sign-off the requirements changed what a new data does with an erased
LLR. The change is made as an ECO, so two designs carry this interface. The
frozen design is the one signed off, whose behaviour is given in the sections
above. The ECO design is the frozen design with the late change. Everything in
this document holds for both designs, except that in the ECO design a new data
with E at most Ncb - F writes each erased position that it reaches as zero.
The sentences above that say an erased LLR changes nothing, and that new data
leaves erased positions unchanged, describe the frozen design only.

New data with E above Ncb - F is not affected. It still clears the region and
then adds every unerased copy, so an erased copy adds nothing and never zeroes
a position that another copy of the same codeblock reaches. Combine, restore and
clear are not affected either.

The outcome at a non-filler position of the region, for a stored value s and
an LLR x, is as follows.

.. list-table::
   :header-rows: 1
   :widths: 28 30 21 21

   * - Descriptor
     - Position
     - Frozen design
     - ECO design
   * - combine
     - reached by unerased LLRs x1, x2, ... and any number of erased ones
     - s + x1 + x2 ..., each add saturating
     - s + x1 + x2 ..., each add saturating
   * - combine
     - reached only by erased LLRs, or not reached
     - s
     - s
   * - new data, E at most Ncb - F
     - reached by an unerased LLR x
     - x
     - x
   * - new data, E at most Ncb - F
     - reached by an erased LLR
     - s
     - 0
   * - new data, E at most Ncb - F
     - not reached
     - s
     - s
   * - new data, E above Ncb - F
     - reached by unerased copies x1, x2, ... and any number of erased copies
     - 0 + x1 + x2 ..., each add saturating
     - 0 + x1 + x2 ..., each add saturating
   * - new data, E above Ncb - F
     - reached only by erased copies, or not reached
     - 0
     - 0
   * - restore
     - written by value v
     - v
     - v
   * - clear
     - every position
     - 0
     - 0

In either design, fillers are never written by a combine, a new data or a
restore, except that a new data with E above Ncb - F sets them to zero with the
rest of its region. The erased field of the status word and ``ERASE_COUNT`` count every
erased LLR in both designs, including those that the ECO design writes as
zero. A position written as zero saturates nothing.

Two examples, with every position of the region first restored to +45:

- New data with BG2, Zc = 64, Ncb = 3,200, F = 0, Qm = 2 and E = 2,400. LLR 5
  of beat 0 (transmission index 5, row 1) is erased and reaches position 1,202.
  That position reads back +45 from the frozen design and 0 from the ECO
  design. Positions 2,400 to 3,199 are not reached and read back +45 from both.
- The same region with E = 6,400. Transmission indices 4 and 5 (LLRs 4 and 5 of
  beat 0) both reach position 2. If LLR 4 is +17 and LLR 5 is erased, position
  2 reads back +17 from both designs. If both are erased, it reads back 0 from
  both.

Order and concurrency are as in the frozen design. A zero written by one
codeblock is seen by the next codeblock on that word like any other written
value.
