Interface
=========

Chiloe-FMX is seen from outside through four groups of ports: the two ring PHYs, the two local audio streams, the APB3 slave and the scan ports.
This chapter gives what each port carries, the register map and the rules that apply wherever two requests can meet on one address or resource.
It is written so that the block can be verified from it alone.
Times are in cycles of clk_line (8.68 ns) unless a unit is given.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 62

   * - port
     - dir
     - width
     - function
   * - clk_line
     - in
     - 1
     - line clock, 115.2 MHz (2,400 x 48 kHz)
   * - rst_line_n
     - in
     - 1
     - line-domain reset, active low, asserted asynchronously, released through a synchronizer
   * - pclk
     - in
     - 1
     - APB clock, 50 MHz, asynchronous to clk_line
   * - presetn
     - in
     - 1
     - APB-domain reset, active low, asserted asynchronously, released through a synchronizer
   * - ring_a_rx_data
     - in
     - 32
     - ring A receive word, one per cycle, sampled on clk_line
   * - ring_a_tx_data
     - out
     - 32
     - ring A transmit word, one per cycle, from a register on clk_line
   * - ring_b_rx_data
     - in
     - 32
     - ring B receive word
   * - ring_b_tx_data
     - out
     - 32
     - ring B transmit word
   * - loc_in_valid
     - in
     - 1
     - local input word offered
   * - loc_in_ready
     - out
     - 1
     - local input word accepted in this cycle if loc_in_valid is high
   * - loc_in_channel
     - in
     - 8
     - local channel of the offered word, 0 to 255
   * - loc_in_data
     - in
     - 32
     - local input sample
   * - loc_out_valid
     - out
     - 1
     - local output word offered
   * - loc_out_ready
     - in
     - 1
     - local output word taken in this cycle if loc_out_valid is high
   * - loc_out_channel
     - out
     - 8
     - local channel of the offered output word
   * - loc_out_data
     - out
     - 32
     - local output sample
   * - apb_psel, apb_penable, apb_pwrite
     - in
     - 1
     - APB3 control
   * - apb_paddr
     - in
     - 13
     - byte address; bits 1 and 0 are ignored
   * - apb_pwdata
     - in
     - 32
     - write data
   * - apb_prdata
     - out
     - 32
     - read data, valid in the cycle in which apb_pready is high
   * - apb_pready
     - out
     - 1
     - access complete
   * - apb_pslverr
     - out
     - 1
     - access refused, valid with apb_pready
   * - apb_irq
     - out
     - 1
     - interrupt, a level from a pclk register
   * - scan_en
     - in
     - 1
     - scan shift enable, also the clock gates' test enable; held low in functional operation
   * - scan_mode
     - in
     - 1
     - scan mode, which selects the reset pins in place of the reset synchronizers; held low in functional operation
   * - scan_in
     - in
     - 8
     - scan chain inputs
   * - scan_out
     - out
     - 8
     - scan chain outputs

Every output except apb_irq comes from a register on clk_line or pclk, so the ports can be timed against the clock at the port registers.

Ring frame
----------

A ring carries one 32-bit word per cycle and a frame of 2,400 words every 48 kHz period.
Word f of a frame belongs to codeword group g = f / 240 at offset o = f mod 240.
Byte lane k is bits 8k+7 to 8k.
Each group holds four RS(240,232) codewords, one per lane, sent in parallel.
Offsets 0 to 231 carry data and 232 to 239 carry parity.

The code is RS(255,247) over GF(2^8) shortened to 240 symbols, with the field polynomial x^8+x^4+x^3+x^2+1, primitive element alpha = 0x02 and generator roots alpha^0 to alpha^7.
The byte at offset o is the coefficient of x^(239-o).
The parity is the remainder of m(x) x^8 divided by the generator polynomial, so every valid codeword has zero syndromes.
Up to four symbol errors per codeword are corrected.

The payload index p = 232 g + o runs from 0 to 2,319 over the data words.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - payload index
     - content
   * - 0
     - sync word 0x1ACFFC1D
   * - 1
     - header word 1: bits 15..0 frame counter, bit 16 idle mark, bits 31..17 zero
   * - 2 to 15
     - header words 2 to 15, reserved; idle frames carry zero
   * - 16 to 2,063
     - audio slots 0 to 2,047 (slot s at p = 16 + s)
   * - 2,064 to 2,319
     - control words 0 to 255 (control word c at p = 2,064 + c)

Receive
-------

The framer searches each ring for the sync word at a distance of 2,400 words from the previous candidate.
A word counts as sync when it differs from 0x1ACFFC1D in at most two bits.
Lock is declared after three syncs in a row and lost after four misses in a row.
Lock is lost at the fourth missing sync word, and the frame that it begins is not used.
Each ring keeps a flywheel frame counter that steps at every frame start.
It is loaded from header word 1 whenever group 0 of two frames in a row, both received in lock, decoded in every lane and their headers agree with each other, also when they disagree with it.
A decoded header that disagrees with the flywheel is counted in HEADER_MISMATCH.
The idle mark is read from header word 1 as it leaves the decoder, also when group 0 failed.
A ring's frames are used (forwarded, merged, counted) from the first frame that starts after the counter has been loaded.
With clean headers that is the second frame after the one in which lock is declared, so a ring is used from its fifth sync on.

A codeword whose errors cannot be corrected (more than four, detected by the locator degree or by the number of roots found) fails.
A failed codeword is passed on uncorrected.
The corrected symbols and failed codewords of each group are counted as given under Register file.
The decoder's latency is fixed and independent of the error pattern.

Transmit
--------

Each transmitter forwards its own ring while that ring's receiver is locked and its frames are used.
The hop latency from the receive port register to the transmit port register is exactly 310 cycles.
A forwarded frame keeps every word as corrected by the decoder except:

* audio slots whose slot-table entry has the add flag set, which are replaced by the local input word of the entry's channel,
* the control words in the mailbox window of the frame for which a transmit message is armed, which are replaced by the transmit mailbox,
* the parity words, which the encoder recomputes for all four lanes.

A slot whose drop flag is set and whose add flag is clear is passed on unchanged.
For a lane that failed in the receiver, the recomputed parity is XORed with the fixed pattern PARITY_POISON (eight bytes, offsets 232 to 239, given in the reference model), whose syndromes no correctable error pattern has.
The next node therefore also sees that codeword as failed, and the failure stays visible around the ring.

While its receiver has no lock, and during the initialization sweep, a transmitter sends idle frames.
An idle frame carries the sync word, header word 1 with the idle mark set and the frame counter, zero in header words 2 to 15, zero audio except the transmitter's own adds, zero control words except an armed mailbox message, and valid parity.
The idle mark of a forwarded frame is passed on unchanged.

An idle transmitter takes its frame timing and counter from the other transmitter while that one forwards.
It starts each frame at the other transmitter's start of the frame with the same counter plus the signed offset TX_OFFSET, so the two rings keep the skew they had while both were locked.
The offset is measured at every frame that both transmitters start while forwarding; whether the pair at which one of them changes between idle and forwarding is measured is free.
Firmware can write it for a cold start.
When neither ring is locked both transmitters follow a free-running frame timer and counter, at the offset.
A transmitter changes from idle to forwarding at the start of the first frame its receiver marks as used, and from forwarding to idle by continuing the frame in progress as an idle frame.
A change can shorten one frame, never lengthen it, so the interval between transmitted sync words never exceeds 2,400 cycles.
When the frame it follows starts more than 2,400 cycles after its own last start, it starts that frame's counter on its own timing and starts it again at the followed start, so the counter is sent twice.
The frame at which its receiver loses lock is sent as an idle frame from its first word.

Slot table
----------

The slot table has 2,048 entries of 16 bits, one per audio slot.
Table word w at APB address 0x1000 + 4w holds slot 2w in bits 15..0 and slot 2w+1 in bits 31..16.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - bits
     - field
   * - 15
     - add: replace the slot on both rings with the local input of the channel
   * - 14
     - drop: deliver the slot to the local output of the channel
   * - 13..11
     - reserved, written as zero, read as written
   * - 10..8
     - delay in frames, 0 to 6; 7 is taken as 6
   * - 7..0
     - local channel

Each ring reads its own copy of the table.
A table write lands in both copies in the same cycle, so both rings and the merge always see the same entry.
A write takes effect for every slot that is read after it lands, which is at most one frame after the access completes.
Which frame first uses a newly written entry is free.

Deskew and merge
----------------

The corrected payload of both rings is written into a deskew buffer addressed by frame counter and payload index.
The merge reads both rings at the same frame position and picks each codeword group from one ring.
The base rule takes ring A's group unless it failed in any lane, otherwise ring B's.
A ring takes part in the merge only while it is locked, its current frame's word 0, as corrected by the decoder, is the sync word and the frame is not marked idle.
The valid idle frames of a node whose input is cut, and the all-zero words of a dead link during the frames before lock is lost, therefore do not displace the other ring.
A ring that loses lock leaves the merge at once, also while the timeline still reads an earlier frame of it.

The merge starts once both rings take part, or at the fifth frame in a row that one ring receives while the merge is stopped and the other ring's latest frame, by its decoded header, takes no part; frames are counted as received, whatever their counters.
Its timeline follows the later ring at a read distance of 8 payload words.
The earlier ring may lead by up to 1,015 payload words (at least 1,047 cycles, 9.09 us).
Whether a lead of 1,048 to 1,055 cycles fits is free.
A larger lead is counted as one overflow in DESKEW_EVENTS and the earlier ring is left out of the merge, and the same holds for a ring in the merge whose lead later grows beyond the limit.
When the ring that the timeline follows drops out, the timeline keeps its pace and the other ring stays in the merge with its lead unchanged.

A ring that takes part but is not in the merge waits to rejoin, whether it has just regained lock, returned from idle frames or been left out after an overflow.
It is checked at every frame boundary of the timeline:

* if it leads the timeline by 1 to 1,023 payload words, it joins with the frame that begins at that boundary or with the one after it; which is free,
* if it is later than the timeline and the ring in the merge leads it by at most 1,015 words, the timeline steps back to 8 words behind it,
* otherwise it stays out, and one overflow is counted for the whole wait.

To step back, the timeline holds at the frame boundary until the later ring is 8 words into the next frame, and then goes on with both rings.
No frame position is read twice, so every group is counted and seen by the mailbox once, and the merge stays active during the hold.
The merged stream and the local outputs are later by the length of the hold from then on.
Each step back is counted as a timeline move in DESKEW_EVENTS.

The merge stops when no ring is left in it, and also when the ring awaited in a step back drops out or arrives with another frame counter.
STATUS bits 4 to 6 then read zero, and the merge starts again under the start rule, no sooner than 1,023 cycles after the stop.
A waiting ring is judged at each frame boundary by its latest frame.
If it joins there, or the timeline steps back for it, it takes over when the last ring in the merge leaves with that frame, and the merge goes on.
When the last ring leaves within a frame, by losing lock or by an overflow, the merge stops at once and no waiting ring takes over.
If it is the only ring that takes part, it restarts the merge under the start rule.

Merge rule of revision eco1
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Revision eco1 replaces the base rule.
Each group is ranked by its decoding status and by its count, the number of symbols corrected over its four lanes (0 to 16), which is the figure the group adds to CORRECTED_A or CORRECTED_B.
A group that decoded in every lane ranks above a failed one, and between two decoded groups the lower count wins.
The last choice is the ring from which the previous group was taken.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - groups of the rings in the merge
     - group taken
   * - both decoded, counts differ
     - the one with the lower count
   * - both decoded, equal counts
     - the one of the last choice
   * - one decoded, one failed
     - the decoded one, whatever its count
   * - both failed
     - the one of the last choice, whatever the counts
   * - one ring in the merge
     - that ring's group, failed or not
   * - no ring in the merge
     - none, and the last choice is kept

A ring that is idle, unlocked, left out after a deskew overflow or still waiting to rejoin offers no group, so every group is taken from the other ring, which thereby becomes the last choice.
A ring that joins while the other ring is in the merge, or a lagging ring for which the timeline steps back, therefore takes its first group only when that group ranks above the other ring's, with a lower count or by decoding where the other failed.

A line reset (rst_line_n) sets the last choice to ring A, so the first group after it goes to ring A on equal counts or when both rings failed.
No other event resets it, and it is kept while the merge is stopped, so when both rings start the merge together, ties and groups failed on both go to the ring taken last before the stop.

The rule changes only which ring's words enter the merged stream.
STATUS bits 5 and 6 and the ring counters are the same as under the base rule, whichever ring is taken.
The group taken has failed only when no ring in the merge decoded it, so the mailbox captures the same windows as under the base rule.
When the first group of a window failed on both rings, eco1 takes it from the ring of the last choice where the base rule takes ring B.
The mark that decides whether a loss is counted is then read from another ring, so MBX_EVENTS can count a different number of lost messages.

The ring is chosen per group, and each word of the mailbox window is taken from the group that holds it.
A window that spans control words 23 and 24 lies in groups 8 and 9, and its words can then come from both rings.
With one sender in the frame both rings carry the same message, so this does not change what is captured.
Two nodes that send in the same frame collide under either rule, because each ring then carries a different message past some nodes, and the base rule also takes a group from ring B when it fails on ring A.
Firmware must therefore keep to one sender per frame.
The choice per group is the customer's rule and is kept.
Holding one ring for a whole window would need the window's position, which merge_select does not see, while eco1 is held inside merge_select within its 200 cells.

A ring whose link is cut to zeros in mid-frame keeps the sync found for that frame, and its all-zero groups decode with no correction, since the all-zero word is a codeword.
Under eco1 these groups are taken over the other ring's groups that needed corrections, so the words of that frame after the cut are lost, as they are under the base rule when ring A is cut.
The ring leaves the merge at the next frame, whose sync it lacks.

Latency equalizer and local outputs
-----------------------------------

A word of an audio slot whose drop flag is set is taken from the merged stream in merge frame n and delivered in merge frame n + 1 + d, where d is the slot's delay field (7 taken as 6).
During each merge frame the block offers the 256 local channels in order, channel 0 first, on loc_out.
The stream of a merge frame begins 53 cycles after the later ring's sync word of that frame is on its receive port, and that of the first frame after a start 325 cycles after it.
While loc_out_ready is high the stream offers one channel in every cycle of its first 288 cycles, so a neighbor that is always ready takes the whole stream in them.
Past them a channel can wait for its bank while the merge writes it, for up to about 235 cycles when the slot table crowds one bank.
Whatever the slot table, every stream is whole while the neighbor holds loc_out_ready high in at least 40 of any 240 consecutive cycles, and a slower neighbor can leave a stream cut.
A channel that no slot dropped into that frame is sent as zero.
If two slots drop into the same channel and frame, the later slot's word is sent.

Writes from the merge never wait; the stream reads and clears the equalizer memory in the cycles the writes leave free, so a write and a read of the same word in one frame slot cannot meet.
An offered word stays on the port, with valid high and channel and data unchanged, until it is taken.
If the stream of frame n has not finished when frame n + 1 starts, the word on the port is still sent, the remaining words of frame n are dropped and counted in EQ_DROPS, and the stream of frame n + 1 follows from channel 0.
While the merge is not active no word is offered.
When the merge stops, the equalizer memory is cleared, so no stale word is played when it starts again.
The stream in progress ends with the word on the port, and its remaining channels are neither sent nor counted.

Local inputs
------------

The neighbor sends each local input sample with its channel number, in any order.
The local input buffer holds two halves of 256 words, selected by bit 0 of the frame counter.
Both transmitters read the half given by bit 0 of the counter of the frame they send, so one frame counter carries the same local inputs on both rings.

Half h is open for writing from the moment both transmitters have started frames of the other parity until either starts a frame of parity h.
A transmitter starts every frame, forwarded or idle, 14 cycles before its sync word is on ring_a_tx_data or ring_b_tx_data, and loc_in_ready follows a start one cycle later.
Words accepted while half h is open are added to the next frame of parity h on both rings.
With the skew between the rings at most 1,059 cycles the window is at least 1,341 cycles long.
At a change of a transmitter, a window can be shorter than 1,341 cycles; LOCAL_UNDERRUN then counts the words it missed.
loc_in_ready is low outside the window, in cycles where both transmitters read the buffer, and while the line domain is in reset, and high in every other cycle.
A channel written twice in one window keeps the later word.
When the window closes, the number of words accepted short of 256 is counted in LOCAL_UNDERRUN, and the channels not written keep the word they held two frames earlier.

Register file
-------------

The APB3 slave decodes a 13-bit byte address.
Every access crosses to clk_line and back, so apb_pready is low for several pclk cycles; the count is free.
Addresses without a register read zero and ignore writes, without an error.
Writes to read-only registers are ignored.

.. list-table::
   :header-rows: 1
   :widths: 12 20 8 60

   * - address
     - name
     - access
     - function
   * - 0x000
     - ID
     - RO
     - 0x43464D58
   * - 0x004
     - STATUS
     - RO
     - bit 0 lock A, 1 lock B, 2 transmitter A forwarding, 3 transmitter B forwarding, 4 merge active, 5 ring A in merge, 6 ring B in merge, 7 receive mailbox full, 8 transmit message armed
   * - 0x008
     - IRQ_STATUS
     - RW1C
     - bit 0 message received, 1 lock changed on either ring, 2 transmit message sent on both rings, 3 deskew overflow
   * - 0x00C
     - IRQ_ENABLE
     - RW
     - same bits; apb_irq is high while any enabled status bit is set
   * - 0x010
     - MBX_WINDOW
     - RW
     - bits 7..0 first control word of the mailbox window, bits 12..8 length 0 to 16 (0 disables the mailbox, larger values are taken as 16); must not be written while a message is armed
   * - 0x014
     - MBX_CONTROL
     - WO
     - write bit 0 to arm the transmit message, bit 1 to release the receive mailbox
   * - 0x018
     - MBX_FRAME
     - RO
     - bits 15..0 frame counter of the armed, last sent or last dropped message, bits 31..16 frame counter of the last received message
   * - 0x01C
     - TX_OFFSET
     - RW
     - bits 11..0 signed offset in cycles of transmitter A's frame start after transmitter B's start of the frame with the same counter, -1,200 to 1,199; measured while both forward; a skew outside this range is not measured and leaves the register unchanged
   * - 0x030
     - reserved in the base, UNCORRECTABLE_FLAGS in eco2
     - RO, RW1C in eco2
     - reads zero in the base. In eco2, bit 0 ring A and bit 1 ring B, set by a failed group of the ring
   * - 0x040
     - CORRECTED_A
     - WC
     - bits 31..0 corrected symbols on ring A
   * - 0x044
     - CORRECTED_B
     - WC
     - bits 31..0 corrected symbols on ring B
   * - 0x048
     - UNCORRECTABLE_A
     - WC
     - bits 31..0 failed codewords on ring A
   * - 0x04C
     - UNCORRECTABLE_B
     - WC
     - bits 31..0 failed codewords on ring B
   * - 0x050
     - LOCK_CHANGES
     - WC
     - bits 15..0 lock changes of ring A, bits 31..16 of ring B
   * - 0x054
     - HEADER_MISMATCH
     - WC
     - bits 15..0 ring A, bits 31..16 ring B
   * - 0x058
     - DESKEW_EVENTS
     - WC
     - bits 15..0 deskew overflows, bits 31..16 timeline moves
   * - 0x05C
     - STREAM_EVENTS
     - WC
     - bits 15..0 equalizer words dropped, bits 31..16 local input words missing
   * - 0x060
     - MBX_EVENTS
     - WC
     - bits 15..0 messages received, bits 31..16 messages lost
   * - 0x100 to 0x13C
     - RX_MAILBOX
     - RO
     - receive mailbox words 0 to 15; words past the window's length keep what they held
   * - 0x140 to 0x17C
     - TX_MAILBOX
     - RW
     - transmit mailbox words 0 to 15
   * - 0x1000 to 0x1FFC
     - SLOT_TABLE
     - RW
     - table words 0 to 1,023

Each STATUS bit follows its event within two frames; the exact delay is free.
WC counters count up and wrap, each half of a paired counter on its own.
A write of any value clears the whole register, and a read leaves it unchanged.
An event that meets a clearing write in the same cycle is lost.

The ring counters take every group that the merge reads from a ring in the merge, which are the groups for which STATUS bit 5 or 6 shows the ring.
CORRECTED_A and CORRECTED_B add the group's corrected symbols over its four lanes (0 to 16), and UNCORRECTABLE_A and UNCORRECTABLE_B its failed codewords (0 to 4).
A ring that is locked and forwarding but idle, left out or waiting to rejoin adds nothing, and neither do frames that the merge does not read.

Each register access is carried out in one clk_line cycle between its setup phase and apb_pready.
A read returns the values held at the start of that cycle, so an event in the same cycle shows at the next read, and a write acts at the end of it.
Which cycle that is cannot be seen at the ports, so an event during an access may fall before or after it, and both outcomes are allowed.
An event after apb_pready always acts after the access.
An access that completes with apb_pslverr high returns zero on apb_prdata.

Uncorrectable flags of revision eco2
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In revision eco2, UNCORRECTABLE_FLAGS holds one sticky flag per ring, bit 0 for ring A and bit 1 for ring B.
A flag is set by every group with at least one failed codeword that the ring counters take from its ring, so a ring outside the merge sets no flag.
It is set in the cycle in which UNCORRECTABLE_A or UNCORRECTABLE_B adds the group, and also when a clearing write of that counter loses it.
It stays set until firmware writes a one to its bit.
A zero leaves the bit unchanged, and bits 31 to 2 read zero and ignore writes.
A failed group that meets a clearing write of its flag in the same cycle keeps the flag set, so no failure is lost to a clear.
Clearing a flag leaves its counter unchanged, and clearing a counter leaves its flag unchanged.
The flags have no bit in IRQ_STATUS and do not raise apb_irq, so firmware polls them.
In the base, 0x030 is reserved: it reads zero and ignores writes.

Mailbox
-------

The mailbox window (MBX_WINDOW) selects up to 16 control words, from the first control word up to word 255.
Bit 31 of the window's first word is the message mark.

To send, firmware writes the transmit mailbox and then arms it.
The armed message is tied to the first frame counter that neither transmitter has started, and both transmitters replace the window's control words of that frame with the mailbox words, the first with its mark set.
Both rings therefore carry the message in the same frame.
STATUS bit 8 stays set until both transmitters have sent the codeword group that holds the window's last word in that frame, and IRQ_STATUS bit 2 is then set.
A transmitter misses the message when, before it has sent that group, it starts a frame whose counter is neither the tied counter, one of the two before it nor the one after it.
That happens when it cuts the tied frame short ahead of the end of that group, when its counter jumps past the tied counter or back by more than two, and when the two transmitters' counters differ by two or more at the arm, as when a ring comes up on a counter of its own.
The frame that follows a tied frame sent whole makes no miss, although it starts 14 cycles before that frame's last word leaves.
A missed message is dropped once neither transmitter can still be sending the window, which clears STATUS bit 8 without setting IRQ_STATUS bit 2, so a dropped message may have been carried by one ring.
Unless a counter repeats or steps back while it is armed, STATUS bit 8 clears within four frames of the arm.
While a message is armed, writes to the transmit mailbox and further arm requests are ignored.
When no message is armed the window's control words are forwarded unchanged.
MBX_WINDOW must not be written while a message is armed.
A frame whose window passes the merge while MBX_WINDOW is written may be judged by the old or the new window.

To receive, the merge watches the window in the merged stream.
A window whose first word carries the mark, and whose groups were all taken from a ring on which they decoded, is captured when the receive mailbox is empty.
The mailbox then holds the message, STATUS bit 7 and IRQ_STATUS bit 0 are set, and MBX_FRAME gives its frame counter.
It holds the message until firmware releases it.
A marked window that arrives while the mailbox is full, any of whose groups failed on every ring in the merge, or in which the merge stops, is counted as lost in MBX_EVENTS.
The mark is read from the word taken into the merged stream, also when its group failed.

Slot-table access
-----------------

A table write is held in a one-entry write buffer and completes on APB once it is in the buffer.
It lands in both copies in a cycle that no reader uses, at most one frame later.
A second table write, or a table read, waits with apb_pready low until the buffered write has landed, so a read always returns the last completed write.
APB reads come from ring A's copy and also wait for a cycle that no reader uses.

Reset
-----

Each reset clears its own domain alone.
rst_line_n and presetn must each be held low for at least 100 ns.
Neither clock needs to run in that time, because assertion clears the synchronizers, and through them the domain, at once.

After rst_line_n is released, the line domain leaves reset two cycles later and then runs an initialization sweep of 512 cycles that writes zero to every word of the slot tables, the equalizer and the local input buffer.
During the sweep and while rst_line_n is low the line domain counts as in reset: loc_in_ready and loc_out_valid are low and every APB access completes with apb_pslverr high and no effect.
While rst_line_n is low the ring outputs are zero; during the sweep the transmitters send idle frames.
A line reset discards a pending table write and returns every register except ID to zero, the uncorrectable flags of eco2 included.
No register records that a line reset took place.
Firmware finds one by reading back as zero a value it wrote, such as IRQ_ENABLE, MBX_WINDOW or a slot-table word, and must then load the slot table and the registers again.
An access in progress when rst_line_n is asserted completes either normally, with data read before the reset, or with apb_pslverr high.
Which one is free, and in both cases the reset clears what a write changed.

The line reset ends with the sweep.
The APB side sees its end within four pclk cycles, and every access that starts after that is served normally.

While presetn is low apb_pready, apb_pslverr, apb_prdata and apb_irq are low.
A reset of either domain returns the other side of the APB handshake to idle through a synchronized reset indication, so no stale request or acknowledge survives.
Whether an access cut by presetn takes effect is free: it does if its request had already reached clk_line, and then exactly as issued.
After presetn is released, an access waits with apb_pready low for a few pclk cycles until the APB side is ready, and is then served.

Scan
----

With scan_mode high, every internal reset is taken from its reset pin in place of its synchronizer.
With scan_en high, every clock gate is open and every register shifts on one of eight chains from scan_in[k] to scan_out[k], at 25 MHz on both clocks.
With scan_mode high and scan_en low (capture), each clock gate follows its functional enable: a register behind a gate whose enable is low holds its value, and every other register takes its D input.
