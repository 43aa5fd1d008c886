=========================
Mousehole-FEC: the plan
=========================

Mousehole-FEC is the flit-mode FEC, CRC and error-injection checker of one x8 port of a PCIe 6.0 protocol exerciser.
It is one flat hardened block, ``mousehole_fec``, in ASAP7 at 1.125 GHz. The transmit side packs a host byte stream
into 256-byte flits, encodes them, corrupts scheduled symbols and keeps a replay history. The receive side corrects and
checks the partner's flits, reports a verdict for each and matches the partner's NAKs against the flits that we made
uncorrectable. An AXI4-Lite port gives registers, counters, the injection schedule and an event log. Ports and
registers are specified in the interface note (*Mousehole-FEC: ports and registers*).

This note is the specification. It fixes the flit format and its codes, the behaviour of each unit, the clocking and
resets, and the floorplan, and it derives the main sizes and margins.

Flit format
===========

A flit is 256 bytes carried in four 512-bit beats. Byte ``64b + k`` of the flit is byte ``k`` of beat ``b``, and byte
``k`` of a beat is ``data[8k+7:8k]``. Bit ``j`` of byte ``i`` is message bit ``n = 8i + j``.

==========  =====  ==========================================================
bytes       beat   contents
==========  =====  ==========================================================
0 to 235    0-3    TLP bytes (zero in a NOP flit)
236 to 241  3      DLP: flit type, sequence number, ACK, selective NAK
242 to 249  3      CRC, bit ``8k + j`` of the CRC in bit ``j`` of byte ``242 + k``
250 to 255  3      FEC check bytes, two for each of the three codewords
==========  =====  ==========================================================

DLP fields
----------

The 48 DLP bits are numbered so that DLP bit ``k`` is bit ``k mod 8`` of byte ``236 + k/8``.

=========  =====  ============================================================
bits       name   meaning
=========  =====  ============================================================
1:0        type   0 payload, 1 NOP; 2 and 3 are reserved and decoded as no DLP
11:2       seq    sequence number of a payload flit, zero in a NOP flit
12         ackv   the ACK field is valid
22:13      ack    cumulative ACK: every sequence number up to and including it
23         nakv   the NAK field is valid (NOP flits only)
33:24      nak    sequence number of a selective NAK
47:34      --     zero when sent, ignored on receive
=========  =====  ============================================================

A field that is not valid is sent as zero: ``ack`` is zero while ``ackv`` is clear, ``nak`` is zero while ``nakv`` is
clear, ``nakv`` is clear in a payload flit and ``seq`` is zero in a NOP flit. The receiver does not rely on this. It
reads ``ack`` only with ``ackv`` set, ignores the NAK fields of a payload flit and the ``seq`` field of a NOP flit, and
ignores bits 47:34.

Only payload flits take a sequence number and enter the replay history. A payload flit carries the cumulative ACK, and
a selective NAK travels only in a NOP flit, which is never stored or replayed. Sequence numbers are 10 bits and count
modulo 1024. At most 128 payload flits are unacknowledged.

CRC
---

The CRC is CRC-64 with the polynomial ``x^64 + x^4 + x^3 + x + 1`` over bytes 0 to 241 (1936 message bits), sent most
significant message bit first in the order of ``n``. The register starts at all ones and is not inverted at the end.
With ``N = 1936`` the CRC is therefore

``C(x) = (x^N * I(x) + x^64 * M(x)) mod P(x)``, with ``M(x) = sum of m_n x^(N-1-n)`` and ``I(x)`` all ones.

Each message bit adds the fixed column ``x^(64+N-1-n) mod P`` and the initial value adds a constant. A sparse polynomial
was chosen so that the columns up to ``x^127`` have four terms, which keeps the slice trees of the last bytes small. The
CRC is linear apart from its constant, so an error pattern changes it by the CRC of the pattern with a zero initial
value. The receiver and the replay use this.

Reed-Solomon code
-----------------

The field is GF(2^8) with ``x^8 + x^4 + x^3 + x^2 + 1`` (0x11D) and ``alpha = 2``. Byte ``i`` belongs to codeword
``i mod 3`` at degree ``(255 - i) / 3`` (integer division). Codeword 0 has 86 bytes and codewords 1 and 2 have 85. The
check bytes are the two of degree 0 and 1 in each codeword: bytes 252 and 255 for codeword 0, 250 and 253 for
codeword 1, and 251 and 254 for codeword 2. The generator is ``g(x) = (x + 1)(x + alpha)`` and the code is systematic,
so the check bytes are the remainder of ``x^2 * D(x)`` divided by ``g(x)``. The CRC bytes are data of the code.

The receiver computes ``S0 = c(1)`` and ``S1 = c(alpha)`` for each codeword.

=================================  ============================================================
syndromes                          outcome for the codeword
=================================  ============================================================
``S0 = 0`` and ``S1 = 0``          clean
both non-zero, ``d < length``      one symbol in error at degree ``d = log(S1) - log(S0) mod 255``,
                                   value ``S0``; corrected
both non-zero, ``d >= length``     uncorrectable
exactly one of them zero           uncorrectable
=================================  ============================================================

Two symbols in error in one codeword are either seen as uncorrectable or miscorrected into a third error, which the CRC
then catches.

Verdicts
--------

Each received flit gets one verdict.

=====  ===============  ==============================================================
code   verdict          condition
=====  ===============  ==============================================================
0      clean            every syndrome zero and the CRC matches
1      corrected        no codeword uncorrectable, at least one corrected, and the
                        CRC of the corrected flit matches
2      uncorrectable    at least one codeword uncorrectable
3      CRC error        no codeword uncorrectable, and the (corrected) CRC fails
=====  ===============  ==============================================================

A flit is *good* when its verdict is clean or corrected. Only good flits are decoded for their DLP.

Transmit path
=============

Host stream and flit builder
----------------------------

The host transmit stream is a continuous stream of TLP bytes, 64 for each accepted beat (``host_tx_valid`` and
``host_tx_ready`` both high at a rising edge of ``clk_tx``). Byte ``k`` of a beat follows byte ``k - 1``. Flit ``f``
takes stream bytes ``236f`` to ``236f + 235`` as its TLP bytes 0 to 235. Since 236 is 44 modulo 64, the alignment of
flit boundaries to host beats repeats every 16 flits, and every boundary falls on a 4-byte word, so the builder rotates
by 32-bit words.

Beats 0 to 2 of a payload flit are built and encoded as soon as their bytes are buffered, and wait in a three-beat flit
buffer ahead of the replay multiplexer. Beat 3 carries the last 44 TLP bytes, the DLP, the CRC and the check bytes. Its
DLP takes the sequence number when the flit's slot is reserved. The encoder builds beat 3, and the history stores it,
with the ACK fields clear. At the start of every flit, payload, replay or NOP, the transmitter XORs into beat 3 the
columns of DLP, CRC and check bytes that the ACK standing at that cycle adds. Every flit therefore carries the current
ACK, and any flit start clears a due ACK.

The flit buffer's read, a 512-bit three-to-one multiplexer, feeds the injector and the history's write data across the
transmit band. Its beat select (``u_tx.u_slots.buffer_beat``) is registered four times, one copy for each 128-bit slice,
so that no register fans out to the whole multiplexer. The copies carry a keep attribute, since synthesis would
otherwise merge the equal registers.

Slots, priorities and pacing
----------------------------

A flit occupies a slot of four consecutive ``clk_tx`` cycles, one beat a cycle, with ``phy_tx_valid`` high on all four
and low in every cycle that carries no beat. Slots never overlap, so at full rate a flit starts every four cycles. In
each free cycle the transmitter may start, in this order of priority:

1. a replayed flit, from the replay queue,
2. a NOP flit carrying a selective NAK, from the NAK queue,
3. a new payload flit, when its beat 3 leaves the parity stage and fewer than 128 flits are unacknowledged,
4. a NOP flit carrying the ACK, when an ACK is due.

A new payload flit reserves its slot in the cycle in which the host beat that completes its 236 TLP bytes is accepted.
Replayed and NOP flits use only cycles that no reservation holds, so a reserved payload flit always starts on time.
``host_tx_ready`` is low while the flit that the next beat would complete could not be given a slot in time: the pacing
credit would not allow it, the slot overlaps a flit already started or reserved, or 128 flits are already reserved or
unacknowledged. It is also low while tx is disabled or in reset. Every accepted flit therefore meets the latency
budget. For a beat that completes no flit, ``host_tx_ready`` is high while tx is enabled and out of reset.

A pacing credit limits the flit rate, counting every flit. The credit starts at ``PACE.cycles`` after reset, grows by
``PACE.flits`` each cycle and saturates at ``PACE.cycles + PACE.flits - 1``. A flit may start only when the credit is
at least ``PACE.cycles``, and its start takes ``PACE.cycles`` away. In the cycle in which a flit starts, the charge and
that cycle's growth both apply and the sum is then saturated, so the credit becomes
``min(credit - cycles + flits, cycles + flits - 1)``. With ``PACE.flits`` at zero no flit starts, replays and NOP flits
included. The default of 8 flits in 36 cycles gives the link's 64 GB/s. Any setting with ``4 * flits >= cycles`` gives
full rate.

Latency
-------

The transmit latency runs from the edge that captures the host beat holding a flit's last TLP byte to the edge that
launches that flit's beat 3 at ``phy_tx``. Its budget is 9 cycles: builder 2, CRC 2, parity 2, injector 1 and output 1,
after the input register. The builder hands over beats 2 and 3 of a flit together, and a payload flit starts three
cycles after its completing host beat is accepted, so the latency is 8 at every alignment. A completing beat whose
slot would not be free then is refused by ``host_tx_ready`` rather than delayed, because the flit buffer cannot hold
beat 0 a cycle longer at full host rate. No stage can be added.

A completing beat accepted at the first ``clk_tx`` edge after a write that clears ``CTRL.tx_enable`` takes effect is
the exception. Its flit starts three or four cycles after it, so its latency is 8 or 9. The root gate's enable is a
register, and none of its inputs counts a beat that is being accepted. Where nothing else in the transmit path holds
the gate open, it closes for one cycle, and the path from the host register on runs one cycle late.

Encoder
-------

The CRC is computed a beat at a time. Each 128-bit slice reduces to a 64-bit partial next to its registers, and the
partials are combined with the running remainder, so that no stage holds more than 12 XOR levels. The check bytes
follow from the syndromes of the data part of each codeword. Only beat 3 changes in the encoder.

Replay history and ACK window
-----------------------------

Every payload beat is written to the history before injection, at address ``{seq[6:0], beat[0]}`` in bank
``beat[1]``. A replay reads one cycle ahead of the injector. The read and write stages are placed so that a replay read
and a payload write in one cycle always fall in different banks, so no idle cycle is needed.

The transmitter keeps the next sequence number and the oldest unacknowledged one. A partner ACK ``a`` inside the
outstanding range releases every flit up to ``a``. An ACK outside that range is old and is ignored. A partner selective
NAK of ``s`` inside the outstanding range puts ``s`` into the replay queue, unless it is already there. The queue holds
four entries, and a NAK that finds it full is dropped, since the replay timer recovers. A NAK outside the outstanding
range is ignored. A NAK for a flit whose slot has started waits in the queue until that flit has left. A partner ACK
that covers a queued number removes it from the queue, so a flit that is acknowledged before its replay starts is not
replayed.

A replayed flit carries the current ACK, not an old one. Beat 3 is read from the history with its ACK fields clear,
and the transmitter XORs in the DLP, CRC and check byte columns of the current ACK, which are linear in its eleven
bits, as for every other flit. This
keeps an old ACK from releasing flits that the partner still has to replay after the sequence numbers wrap.

The replay timer recovers from a lost ACK or NAK flit. It counts cycles while flits are unacknowledged and is cleared
by ACK progress, by its own firing and in every cycle in which no flit is outstanding. In the cycle in which its count
reaches ``REPLAY_TIMEOUT`` it fires and puts the oldest unacknowledged flit into the replay queue, under the same rules
as a NAK. A value of 0 stops the timer and holds it cleared.

The ACK that we send follows the link monitor's requests. Every flit carries ``ackv`` clear until the link monitor has
asked for its first ACK, and it asks for none before the first payload flit that arrives in order after the receive
reset, so no ACK is valid before then.

Slot and window rules from model checking
-----------------------------------------

The model checking note (*Mousehole-FEC: model checking*) settled these rules, which the transmit path follows.

* A payload beat is written to the history in the edge that moves it from the flit buffer or the parity 2 register
  into the injector. A replay reads beat ``k`` in the edge before it injects beat ``k``. With the bank chosen by
  ``beat[1]``, the only write and read in one edge are a payload's beat 3 (bank 1) and the next replay's beat 0
  (bank 0).
* A sequence number is outstanding from its flit's reservation. A partner NAK of a reserved flit that has not started
  is queued and held until that flit has left, like a NAK of a started flit. The replay queue is served in order, so a
  held head also holds the entries behind it.
* At most three payload flits lie between reservation and launch. ``host_tx_ready`` is low when the next beat would
  reserve a fourth.
* ``host_tx_ready`` is also low in every edge in which the next host beat would complete a flit while the head of the
  replay queue may start, or a NAK NOP is due, and neither starts. Without this a host at full rate starves replays.
  With it, a waiting replay or NAK NOP starts within 12 edges.
* An ACK NOP starts only in an edge whose four injector cycles miss the running slot and every reservation, and not in
  an edge that accepts a host beat reserving a slot that starts within four edges.
* With the ACK refresh, a partner ACK is always the last one or inside the outstanding range, and a partner NAK names
  an outstanding flit or the next number. A NAK of the next number is normal and is ignored unless that flit is
  reserved. Any other ACK or NAK comes only from a fault or a reset and is ignored.
* A replay or NOP flit is chosen one cycle before it starts. No choice is made in a cycle in which ``host_tx_ready``
  is high and the next host beat would complete a flit, because ``host_tx_valid`` arrives too late to decide on.
* An ACK NOP waits until the ACK has been due for 16 cycles. A payload flit usually carries the ACK within that time,
  and without the wait the partner's ACK requests took the payload slots (73 payload flits in place of full rate in the
  sustained workload of the testbench). If the host leaves a completing beat unsent, an overdue ACK NOP gets its turn by
  a one-cycle drop of ``host_tx_ready``, but only when the pacing credit would let the NOP start.
* Requests for our own selective NAKs wait in order in a queue of four. A request that finds it full is dropped, and each
  NAK NOP takes one.
* An ACK request withdraws every waiting NAK request of a number that it acknowledges, one with
  ``(ACK - NAK) mod 1024 < 128``. A NAK NOP already chosen whose NAK was withdrawn is cancelled, as after a flush, and
  still occupies its start cycle. A NAK NOP that starts in the cycle in which the ACK request arrives, or earlier, is
  sent.
* Within one cycle the replay queue first gives up its head to a starting replay. Then either an ACK removes entries,
  or a NAK adds one and then a timer replay adds one. The two never meet, because an ACK that releases flits also clears
  the timer. A timer replay is not added when the same cycle's NAK has just added that number.
* While the receive-to-transmit crossing is closed for a flush, our ACK and the NAK requests are cleared, and a NOP
  already chosen whose ACK or NAK was cleared does not start. No flit then carries an ACK of the old receive sequence.
* A reserved flit starts even if a later write to ``PACE`` leaves the credit short or sets ``PACE.flits`` to 0. The credit
  then stops at zero.
* While tx is disabled no replay or NOP starts, reserved flits still start, and the queues and the ACK state are kept.
* A replay starts at most 29 cycles after the last beat of the partner's NAK flit on ``phy_rx`` (crossing, replay
  queue and the slot in progress included), measured from its beat 0 on ``phy_tx``.
* After ``rst_rx_n`` falls, flits may carry the ACK of the old receive sequence for at most 24 ``clk_tx`` cycles, until
  the flush of the receive-to-transmit crossing clears it.
* The replay timer is needed for progress, not only for speed. Without it, a lost last payload flit or one lost ACK
  NOP stops the link for good.

Error injector
--------------

The injector holds ``INJECTORS`` generators. Each walks a chain of schedule entries (format in the interface note) and
corrupts up to four symbols in each flit that it selects, by XOR with the entry's values. A generator counts the flits
that its entry makes eligible (new payload flits always, replays and NOP flits as the entry says), injects into eligible
flit ``first`` (counting from 0), then into every ``period``-th one, for ``count`` injections in all, and then loads the
next entry of the chain or stops.

* The patterns of all generators that inject into one flit are merged by XOR, byte by byte. Two symbols on one byte,
  from one entry or from several generators, give the XOR of their values.
* A flit counts as injected only when the merged pattern is non-zero. A due injection whose values are all zero, or
  cancel, still uses up one of the entry's ``count``.
* While ``CTRL.inject_enable`` is clear the generators count nothing and inject nothing. They keep their place and go on
  from it when the bit is set again.
* The next entry of a chain counts from the next eligible flit after the one that ended the previous entry. With
  ``first`` at 0 it injects into that flit.
* An entry that a generator has loaded is held in the generator. A schedule write to it takes effect the next time the
  entry is loaded.

A flit is *made uncorrectable* when the merged pattern leaves two or more non-zero symbols in one codeword. The injector
counts each injected flit as correctable or uncorrectable, NOP flits included, and sends the sequence number of every
payload flit made uncorrectable, new or replayed, to the receive side for NAK matching. A NOP flit made uncorrectable is
counted but never recorded. A record that finds the transmit-to-receive crossing full is dropped, so a partner NAK of
that flit later counts as unmatched.

Receive path
============

Flit lock
---------

The PHY gives no flit marker. The receiver counts valid beats, so gaps in ``phy_rx_valid`` may fall anywhere, and keeps
flit lock by the verdicts.

* After a reset or an enable it starts unlocked, and after an enable the first valid beat begins a window. Clearing
  ``CTRL.rx_enable`` drops the lock without counting a lock loss or logging one. A flit whose last beat was taken
  before the cleared bit passed its synchronizer is still reported.
* While unlocked it slips its beat count by one beat after every flit that is not good, and locks after two good
  flits in a row.
* While locked, four flits in a row that are not good drop the lock, and it starts again unlocked.
* While unlocked it reports no verdict, decodes no DLP, counts nothing and holds ``host_rx_valid`` low. The flits that
  acquire the lock are not reported. Reporting starts with the first flit that begins after lock.
* A slip drops the next valid beat, which moves every later window by one beat. Windows that began before a slip or
  before the lock was taken are neither searched nor reported.
* The flit whose verdict loses the lock is reported, counted and logged ahead of the lock loss, and causes no slip.
  Windows that began before the loss are not reported.

A window's verdict is known a fixed number of cycles after its last beat, and lock decisions are taken then. A beat
taken up to the seventh edge after the one that takes a window's last beat belongs to the framing before the
decision, and a slip drops the first valid beat taken from the eighth. Windows begin meanwhile, which is why the rules
above name the windows framed before a decision. With back-to-back beats after a reset and flits numbered from 0,
flits 0 and 1 take the lock at the verdict of flit 1, flits 2 and 3 have begun by then, and the first reported flit is
flit 4.

With flits back to back, the lock is taken and reporting starts within 13 flits of the first whole flit, whatever the
starting phase.

Slipping on every flit that is not good matters for a partner that sends only NOP flits. Their non-zero bytes all lie
in beat 3, so a window one beat out of step holds one whole flit shifted by 64 bytes. The shift only permutes the
codewords, so FEC passes, while the CRC fails. A rule that slipped only on flits failing both would never slip.

Correction and verdict
----------------------

The receive pipeline, from the edge that captures a flit's fourth PHY beat, is slice partials 1, accumulate 1, log
lookups 1, location and value 1 and correction 1. The four corrected beats then leave in consecutive cycles through the
output register, with ``host_rx_last`` and the verdict on the fourth. That is 9 cycles against a budget of 10. Beats
wait in the beat buffer until their correction is known.

The CRC of the corrected flit is the raw CRC remainder plus the CRC of the error pattern, which is linear in each
error value at its position, so no second CRC pass is needed. This fix-up runs beside the correction.

Every codeword that is correctable is corrected in the host stream, whatever the flit's verdict. An uncorrectable
codeword passes as received. A flit with verdict uncorrectable or CRC error can therefore carry corrected bytes in its
other codewords.

The host receive stream carries the four corrected beats of every reported flit, payload and NOP alike, in order.
``host_rx_verdict`` is valid with ``host_rx_last`` and zero otherwise.

Link monitor
------------

The link monitor decodes the DLP of each good flit and does three jobs.

* It passes the partner's cumulative ACK and selective NAK to the transmitter.
* It tracks our own receive sequence. It keeps the next expected sequence number and a bitmap of the 128 numbers after
  it. A good payload flit with the expected number moves the expected number past itself and the whole run of numbers
  already marked after it in one step, and asks the transmitter at once to send the new cumulative ACK. The length of
  the run is counted from the bitmap in the cycle of the flit's report. Every flit of ours that starts 32 ``clk_tx``
  cycles or more after the flit's report at ``host_rx`` carries that ACK or a later one, for an advance past marked
  numbers as for any other, while tx is enabled at the default pacing or faster. Without a payload flit to carry it,
  the ACK leaves in a NOP flit once it has waited 16 cycles.
* It matches the partner's NAKs against the flits that we made uncorrectable, in a table of the last eight such
  sequence numbers.

Our receive sequence follows these rules, with ``d = (seq - expected) mod 1024`` for a good payload flit.

* ``d = 0`` advances the expected number as above.
* ``1 <= d <= 128`` marks the flit in the bitmap and asks for a selective NAK of the expected number.
* ``d > 128`` is taken as a duplicate and asks for a fresh ACK, so that the partner recovers from a lost ACK. Before
  the first in-order payload flit after the receive reset there is nothing to acknowledge, and a duplicate asks for
  nothing.
* A flit that is not good asks for a selective NAK of the expected number.
* At most one NAK is asked for each expected number. A new NAK becomes possible once the expected number advances.

The NAK table follows these rules.

* A record of a sequence number enters as the newest entry, not NAKed. A record of a number already held moves it to
  the newest place and clears its mark, so that a NAK of the new loss counts.
* A ninth record pushes out the oldest entry silently, without counting it as missed.
* A partner NAK that finds its number, not yet marked, marks it and counts as matched. A NAK that finds it marked counts
  neither as matched nor as unmatched. A NAK that finds no entry counts as unmatched and is logged.
* A partner ACK ``a`` covers an entry ``s`` when ``(a - s) mod 1024 < 128``. Each covered entry is retired, and one
  that was never NAKed counts as missed and is logged.
* Records reach the table through a crossing of a few cycles, so a partner NAK that arrives before the record of its
  flit counts as unmatched. A partner needs far longer than that to receive, check and answer a flit.

* Within one partner flit, the ACK retires covered entries before the NAK is looked up. An ACK retires covered entries
  whether or not it is inside our outstanding range.
* The injector records a payload flit made uncorrectable only if its number is outstanding when it is injected. A
  replay of a flit already acknowledged is counted as injected but not recorded. A record that reaches the table after
  its covering ACK is retired as missed by the next ACK.
* A selective NAK that is due but not yet sent is withdrawn when a good payload flit advances the expected number,
  because the ACK request that follows withdraws it at the transmitter (*Slot and window rules from model checking*).

The table is updated in the cycle in which a flit is reported. Every entry that the flit's ACK covers is marked as
retiring at once, and the flit's NAK is then looked up among the rest, so matched and unmatched count in that cycle. The
retiring entries then leave the table one a cycle, oldest first, and each one never NAKed counts as missed as it
leaves, so the missed count can trail the ACK by up to eight cycles. A record from the transmitter waits in a
one-entry register and enters the table only in a cycle with no flit lookup and no retiring entry.

Event records are written in the order in which flits are reported. The records of one flit are its missed NAKs,
oldest entry first, then its own verdict record or unmatched NAK. A lock acquired event is written once the records
of earlier flits are done, and a lock lost event after the records of the flit that lost the lock. The time field is
the cycle in which the record is written. It lies from 6 ``clk_rx`` cycles before the flit's report to 20 cycles
after it, plus 4 cycles for each record written in the 30 cycles before the report.

The counts of missed and unmatched NAKs are not counts of partner faults. A partner that keeps every rule skips a NAK
when the lost flit is a replay that it already holds while its ACK is on the way (its NAK of its next expected number
then counts as unmatched), when the flit is a second loss after its one NAK for that expected number has gone, and
when a timed replay arrives good before the pending NAK has left, which withdraws the NAK.

A message to the transmitter (a partner ACK or NAK, or a request for our own) that finds the receive-to-transmit
crossing full is dropped. The replay timer and the fresh ACK on a duplicate recover from the loss.

Clocks, resets and test
=======================

Clocks
------

Each fast clock enters on the west edge and passes, in this order, a trunk, the on-chip clock controller's functional
gate, which is also the domain's root clock gate, the controller's OR, and the tree. The controller's own flops run on
the free-running clock ahead of it. ``clk_cfg`` is synchronous to ``clk_tx`` at half its rate and is balanced to
``clk_tx``'s insertion delay, so paths between them are timed at 888.9 ps.

==========  ========================================================================================================
mode        clock at each domain
==========  ========================================================================================================
func        the PLL clock through the open functional gate, and ``clk_cfg`` through the cfg clock multiplexer
shift       ``scan_clk`` through each controller's scan gate, and through the cfg clock multiplexer
capture     exactly two PLL-rate pulses after ``scan_en`` falls, in the domain that ``test_occ_sel`` names (0 tx,
            1 rx), and ``scan_clk`` in the cfg domain
==========  ========================================================================================================

The constraints define ``clk_tx``, ``clk_rx``, ``clk_cfg`` and ``scan_clk`` at their ports in every mode, and a
generated clock wherever a domain's clock leaves its controller or the cfg multiplexer. A generated clock takes its
master's uncertainty.

==========  =================  =================  ==================  ==============================================
mode        tx domain          rx domain          cfg domain          notes
==========  =================  =================  ==================  ==============================================
func        ``clk_tx_occ``     ``clk_rx_occ``     ``clk_cfg``         ``scan_clk`` reaches no register and times
                                                                      only the scan ports
shift       ``scan_clk_tx``    ``scan_clk_rx``    ``scan_clk_cfg``    the PLL clocks stop at the controllers
capture     ``clk_tx_occ``     ``clk_rx_occ``     ``scan_clk_cfg``    ``test_occ_sel`` is left free, so both fast
                                                                      domains are timed with their pulses
==========  =================  =================  ==================  ==============================================

The controllers' clocks are defined at the outputs of both their ORs, under one name a domain
(``u_occ_tx.u_combine.u_cell/Y`` and ``u_occ_tx.u_combine_free.u_cell/Y``, and the same in ``u_occ_rx``), and the cfg
domain's test clock at ``u_cfg_clock_mux.u_cell/Y``. During placement the flow times the functional clocks and
``scan_clk`` in one set, as logically exclusive groups, with ``test_mode`` and ``scan_en`` free, so that shift paths
get their hold repair beside the functional ones.

The root gate of a fast domain is open while the domain is enabled by ``CTRL``, while it drains, while a register
access or a crossing flush to it is pending, and while its synchronized reset is asserted, since every flop resets
synchronously. Its enable flop resets to open.

The root gate is the controller's functional gate (``u_func_gate``). Its enable is the root enable in function and the
capture enable in test mode, so in test mode the root enable is ignored and the gate passes the capture pulses only.
A second gate (``u_free_gate``, open in function and for the capture pulses) and a second OR (``u_combine_free``), which
shares the scan gate, give the controller a second output without the root gate. In test mode both outputs carry the
same clock. The cells in series on each clock path of a fast domain:

==========================  ======================================================================================
clock path                  cells from the pin
==========================  ======================================================================================
domain registers            pin buffer, trunk, ``u_func_gate`` (root enable), ``u_combine``, tree (``clk_tx_gated``,
                            ``clk_rx_gated``), and a leaf gate where synthesis added one
free branch                 pin buffer, trunk, ``u_free_gate``, ``u_combine_free``, tree (``clk_tx_occ``,
                            ``clk_rx_occ``)
controller's own flops      pin buffer, trunk, their own buffer (``clk_tx_controller_buffer``,
                            ``clk_rx_controller_buffer``)
==========================  ======================================================================================

The free branch clocks only the registers that must run while the root gate is closed: the reset synchronizer, the
root enable flop and its synchronizers of the other domains' requests, and in rx the synchronizer of ``CTRL``'s receive
enable, which holds its value through a receive reset.

Resets
------

Each reset pin is asserted asynchronously into a two-stage synchronizer on the domain's clock without the root gate
(the controller's free output, and ``clk_cfg`` in cfg), released synchronously, and bypassed in test mode. The
synchronizer's output passes through two ordinary flops on the same clock, and every synchronous reset of the domain
comes from the second. Both edges of the internal reset are therefore synchronous and timed, and no flop sees the
reset's assertion at an arbitrary time. The one exception is the ``host_tx_ready`` register, which resets from the
first of the two flops, one cycle ahead, so that ready is low from the edge at which the internal reset rises.

What a reset of one domain alone does:

=======  =================================================================================
reset    effect
=======  =================================================================================
tx       our next sequence number returns to 0, and the window, replay queue, pacing credit, builder
         buffers, generators and tx counters return to their reset values. ``host_tx_ready`` is low until
         the reset ends. Both ends of the rx-to-tx and tx-to-rx FIFOs are flushed.
rx       our expected number returns to 0, and the lock, NAK table, beat buffer, rx counters and the
         write side of the event log return to reset. ``host_rx_valid`` is low. Both FIFOs and the event
         log pointers are flushed at both ends, and the counter snapshot in cfg is cleared.
cfg      registers return to reset values, pending commands are dropped, and the configuration
         bundle is sent to rx again. The event log read pointer and the rx counter mirrors are
         reset, and the event log is flushed at both ends.
=======  =================================================================================

A flush request is synchronized into the other domain. That end closes in the cycle in which the synchronized request
arrives, then clears its end of the crossing and acknowledges. The crossing stays closed at both ends until the
acknowledgement returns, and a pending flush holds the other domain's root gate open.

Clock domain crossings
----------------------

==========  ==========  ==================================================  ====================================
from        to          what                                                scheme
==========  ==========  ==================================================  ====================================
cfg         tx, back    commands, schedule access, tx counters and status   synchronous 2:1, timed at 888.9 ps
rx          tx          partner ACK and NAK, our ACK and NAK to send        Gray-pointer FIFO, 16 entries
tx          rx          sequence numbers of flits made uncorrectable        Gray-pointer FIFO, 8 entries
cfg         rx          configuration bundle and counter clears             held bundle, synchronized toggle
rx          cfg         counters and status                                 held snapshot, synchronized toggle
rx          cfg         event log                                           macro storage, Gray pointers
pins        each        resets                                              synchronizer, bypassed in test mode
==========  ==========  ==================================================  ====================================

Commands from cfg to tx (schedule access, generator start, counter clear) use a request toggle and a done toggle. The
data are held while the request is pending, and the tx side sees each request once. A register read never waits for a
gated or reset domain: tx counters are read directly, since the domains are synchronous, and rx counters from the
mirrors that the last snapshot filled.

Each asynchronous crossing is bounded to one fast period, 888.9 ps without clock latency, and has no hold check. The
bound names only the first stages of the synchronizers that the other clock feeds, and the held words (FIFO storage,
held bundles) that a synchronized pointer or toggle qualifies at least two destination cycles later. One period keeps
the bits of a Gray pointer within one capture edge of each other. The bounds differ by mode.

==========  ========================================================================================================
mode        crossing bounds
==========  ========================================================================================================
func        rx against tx and against cfg, as above; none between cfg and tx, which are synchronous
shift       none between the domains, which all run on ``scan_clk``. The PLL clocks reach only the controllers' own
            flops and are asynchronous to the tester's clock. ``scan_en`` enters each controller through its two-flop
            synchronizer, bounded to one fast period after the tester's 2.5 ns, with no hold check
capture     as in func, on the pulsed clocks and ``scan_clk_cfg``; also every path between ``scan_clk_cfg`` and
            either pulsed domain, tx included, because cfg holds still during the pulses and captures on a later
            ``scan_clk`` edge
placement   by clock pair (rx with tx, rx with cfg, both ways), because the flow replaces the named registers by
            scan flops after it has read the constraints
==========  ========================================================================================================

The reset pins are asynchronous, so each is bounded to 888.9 ps into its synchronizer, with no hold check, in every
mode. In capture ``test_occ_sel`` is set before ``scan_en`` falls and held through the pattern, so its path into the
controllers' pulse counters is bounded the same way.

Test
----

Scan is full scan with 16 chains, each in one domain. ASAP7 scan flops have no asynchronous reset, so every flop
outside the first two stages of the reset synchronizers resets synchronously. The chains below are those of the fifth
placement, on the RTL of commit 8e3d9b3, in which 16,402 flops were replaced by scan flops.

=========  ======  ====================  ==========  ===============
domain     chains  ``scan_in/scan_out``  scan flops  flops a chain
=========  ======  ====================  ==========  ===============
clk_tx     8       0 to 7                7,505       938 or 939
clk_rx     6       8 to 13               8,175       1,362 or 1,363
clk_cfg    2       14 and 15             722         361
=========  ======  ====================  ==========  ===============

A flop belongs to the domain whose clock port its clock pin traces back to, through buffers, gates, the controller and
the cfg clock multiplexer. Registers on the controller's free output belong to that domain. The split of 8,
6 and 2 chains was set from the planned register counts, in which tx was the larger domain. rx turned out larger, so
its chains are the longest.

* After the floorplan, every plain flop is replaced by the scan flop of the same drive (``SDFHx``), with its scan
  enable on ``scan_en``.
* After global placement, each domain's flops are walked in a serpentine over 10 um bands of the die, and the walk is
  cut into that domain's chains in equal parts, so that each chain stays in one area.
* A chain never ends on a synchronizer stage. Each chain's output passes an AND gate with ``scan_en``, so ``scan_out``
  is low outside shift.
* The kit's scan flop has only an inverted output, and the next flop's scan input takes it, so the scan data are
  inverted at every stage. Patterns must count the inversions from ``scan_in`` to each flop and on to ``scan_out``.
* The longest chain, 1,363 flops, takes 13.6 us to load at 100 MHz.
* The stitching writes each chain's ports and its flops in shift order, with the inversions from ``scan_in`` to each
  flop's output, to ``scan_chains.json`` beside the database. ``make scan-shift`` shifts a random stream through every
  chain of the final netlist in Verilator and checks each ``scan_out`` bit and each flop against that description.

Not scanned are the clock controllers' own flops (six a controller), the first two stages of each reset synchronizer,
the contents of the twelve macros and the latches inside the clock gates. The macros have no built-in self-test.

Idle state
----------

In idle, both fast domains are disabled by ``CTRL``, the PHY is in electrical idle (``phy_rx_valid`` low) and the
registers are polled. The root gates of both fast domains are closed once they have drained, and only the cfg domain
and the leaf gates it needs toggle. Idle standard-cell power is at most 15% of full load.

Memories
========

==================  ======================  =====  ======================================  ==========================
use                 macro                   count  organisation                            clocks
==================  ======================  =====  ======================================  ==========================
replay history      ``fakeram_256x128``     8      two banks of four, 512 bits, by beat    clk_tx
injection schedule  ``fakeram_256x64``      2      side by side, 256 entries of 128 bits   clk_tx, written from AXI
event log           ``fakeregfile_128x64``  2      side by side, 128 records of 128 bits   write clk_rx, read clk_cfg
==================  ======================  =====  ======================================  ==========================

Each macro sits behind a wrapper. The SRAM models are typical only, so timing figures that involve them are estimates
and carry a 10% derate.

Sizes and margins
=================

The sizes below are the flow's. The floorplan script computes the outline, the bands, the macro sites and the pin
ranges from the synthesized netlist, so they follow the RTL. Unless a figure says otherwise it is that of the run at
commit c0b2552 (``INJECTORS`` = 2), and it names the run record that gave it. Figures that rest on the typical-only
SRAM models are estimates, and so are the power figures, since no power run has been made.

Cell count and INJECTORS
------------------------

``INJECTORS`` was set from the first synthesis of the complete RTL, in which it was 4. That synthesis counted 101,247
cells (12 of them macros), 16,826 of them flops, with the error injector alone at 20,216. Each generator turned out to
cost about 4,300 cells, twice the planning figure, and the design is about twice the planned 48,000 logic cells at any
setting, so ``INJECTORS`` is 2, the setting nearest the plan. The synthesis at commit c0b2552 with ``INJECTORS`` = 2
counted 92,075 cells, with a cell area of 12,259 um2 beside 13,202 um2 of macros. The run
records (*First synthesis: cells by unit*) give the count by unit.

====================================  ==========  ============  ==============================================
unit                                  planned     synthesized   what makes the difference
====================================  ==========  ============  ==============================================
host port and flit builder            5,000       12,443        word rotator and two partial-flit registers
flit encoder                          11,000      16,132        CRC slices and the three-beat flit buffer
error injector (2 generators)         4,200       11,542        merged symbol mask on the 512-bit beat
replay history and slot control       2,000       5,823         one-hot beat multiplexer and queues
receive front                         10,000      6,675         sparse polynomial keeps the trees small
corrector                             12,000      11,001
beat buffer and receive host port     5,500       17,171        eight 512-bit entries and their read
link monitor                          1,300       5,047         NAK table, bitmap and event ordering
registers, AXI slave, event log       3,000       3,095
crossings, clocking, resets           1,000       3,150         receive-to-cfg counter snapshot
====================================  ==========  ============  ==============================================

The planned size of the block is therefore corrected to about 92,000 synthesized cells. About 15,000 of them are the
inverters that follow every ``DFFHQNx1``, because the kit's scan flop has only an inverted output. At 47% starting
utilization the cells and macros need a larger outline than the architecture's first estimate, and the outline below is
computed by the floorplan generator from the synthesized area.

Outline
-------

The core held the synthesized cells and the macros at 47% starting utilization, so its area was (cells + macros) /
0.47, with a 2:1 aspect ratio. Its height is rounded to two rows (0.54 um) and its width to four sites (0.216 um). The
die adds 1.08 um on every side. The outline was fixed at RTL freeze, where the netlist of 8e3d9b3 gave a core of
330.048 by 164.70 um and a die of 332.21 by 166.86 um (55,432 um2, *Fourth placement: timing by unit*). The RTL
repairs after the freeze keep it, and the starting utilization follows from the synthesized area. The repaired RTL
of b1235cf synthesizes to 12,524 um2 of cells, which gives 47.3%. Release 1.0 was 0.216 um narrower (55,396 um2),
because its synthesis of the frozen RTL came out slightly smaller, so chip integration must take the new outline's
width.

==========================  =====  ================  ==========
macro                       count  size (um)         area (um2)
==========================  =====  ================  ==========
``fakeram_256x128``         8      16.72 x 84.0      11,236
``fakeram_256x64``          2      16.72 x 42.0      1,404
``fakeregfile_128x64``      2      8.36 x 33.6       562
total                                                13,202
==========================  =====  ================  ==========

===============================  ======================  ======================
figure                           7c74190, INJECTORS = 4  c0b2552, INJECTORS = 2
===============================  ======================  ======================
synthesized cell area (um2)      13,313                  12,259
core (um)                        335.88 x 167.94         328.97 x 164.70
die (um)                         338.04 x 170.10         331.13 x 166.86
cells after placement            106,936                 95,556
cell area after placement (um2)  15,507                  14,112
utilization, planned and placed  0.470 and 0.506         0.470 and 0.504
===============================  ======================  ======================

The first column is from *First synthesis: cells by unit* and *First placement: timing by unit*, the second from
*Second placement: timing by unit* and *CI flow from an empty build folder*. The block is about 6% wider and 7% taller
than the architecture's first estimate of 312 by 156 um, because the synthesized cells take a third more area than
planned (12,259 against 9,150 um2).

The 47% counts the synthesized cells. Replacing the 16,341 flops of c0b2552 by scan flops adds 0.073 um2 a flop, about 1,190 um2,
and taps, port and fan-out buffers and the scan output gates add the rest of the 1,850 um2 between synthesis and
placement. The placer works to a local density of 0.45, and the placed design must stay below 65%. The standard cells
fill about a third of the area that the macros leave, and at 0.58 the receive trees overflowed global routing
(*First global route: receive band overflow*). On the fifth run's databases the synthesized cells and the macros fill
47.48% of the core (``make check-cells``).

Regions
-------

From west to east the block has a configuration band, the transmit band and the receive band. The configuration band
sits beside the transmit band because cfg and tx are the only synchronous pair. The history row, the largest object,
runs across the middle of the transmit band, between the host edge and the PHY edge that it serves.

* The configuration band is fixed by its contents: the 16 um AXI strip (R14), the 16.72 um schedule macros and an
  8.28 um channel for their pins.
* The free area that the macros leave in the rest of the width is shared between tx and rx in proportion to their
  units' synthesized cell area, so that the cells of both bands start at the same density. A crossing counts half to
  each end, and the schedule macros, which stand in the configuration band, count to neither. Shared by cells and
  macros together, as in the first floorplans, the history row took most of the transmit band's share, and the
  receive cells stood at about twice the density of the transmit cells.
* The transmit band is never narrower than the history row needs, ``8 x 16.72 + 4 x 4.0 + 2 x 1.5 = 152.8`` um.
* The north and south bands of tx lie above and below the history row, which is centred on the core height.

======================  ==================  =====================  =================================================
region                  x (um)              y (um)                 contents
======================  ==================  =====================  =================================================
configuration strip     1.08 to 17.08       full height            AXI pins and registers
schedule stack          17.08 to 33.80      41.04 to 125.58        two schedule macros, pins facing east
schedule pin channel    33.80 to 42.07      full height            the schedule's pin logic
transmit north band     42.07 to 224.10     125.58 to 165.78       host input, builder, encoder
history row             42.07 to 224.10     41.58 to 125.58        eight history macros in four pairs
transmit south band     42.07 to 224.10     1.08 to 41.58          flit buffer, replay multiplexer, injector, PHY
                                                                   output registers
receive south           224.10 to 331.13    south part             input registers, slice compressors
receive middle          224.10 to 331.13    middle                 accumulators, corrector, beat buffer
receive north           224.10 to 331.13    north part             output registers, link monitor
event log               322.77 to 331.13    49.68 to 117.42        two event log macros, pins facing west
======================  ==================  =====================  =================================================

The figures are those that ``make flow-plan`` gives for the netlist of the clean rebuild at 16c1805, with the bands
shared by free area. The transmit band is 182.0 um wide and the receive band 107.0 um, against 212.2 and 75.8 um when
cells and macros were shared together, and the history channels are 11.23 um wide. On that netlist the receive fence
holds 6,085 um2 of cells in 17,628 um2, 35%.

The bands are fences for global placement only (``flow/domain_fences.tcl``). Every flop and clock gate belongs to the
domain of its clock, and every other cell to the domains of the registers and output ports that it reaches without
passing a register. Cells of the receive domain alone are fenced into the receive band, and cells of the cfg domain
alone into the 16 um strip. Cells of the transmit domain, and cells shared between domains, take the rest. The clock
controllers, root cells and the cfg clock multiplexer stay free, since the tree stage places them. The fences are
removed once global placement ends (``flow/domain_fences_release.tcl``), so that legalisation and the buffers of later
repairs are free of them. Without fences, timing-driven placement pulled receive registers of the link monitor and of
the crossings up to 209 um west of the receive clock root, toward the transmit band and the cfg strip, and the receive
tree had to reach them.

Macros
------

* History row. Four pairs, pair ``k`` holding slice ``k`` (bits ``128k`` to ``128k + 127``) of both banks. Bank 0 is
  placed mirrored (``MY``) on the west of the pair and bank 1 upright (``R0``) on the east, so that the pins of both,
  which lie on the macro's west edge when upright, face the channel between them. The backs of neighbouring pairs abut.
  The spare width of the band goes to the four channels, never less than 4 um each. The row is centred on the core
  height, and across the band it keeps at least 1.5 um from the band edges.
* Schedule stack. The two macros are stacked at the east side of the AXI strip, mirrored (``MY``) so that their pins
  face east, and level with the history row.
* Event log. The two macros are stacked flush with the east core edge, upright (``R0``) so that their pins face west,
  and centred on the core height.
* Stacked macros stand two rows (0.54 um) apart. In the routed fifth placement the abutted schedule macros left an M4
  spacing fault between their pin shapes that the router could not clear.

The floorplan script gives these sites for the netlist of the clean rebuild at 16c1805 (``make flow-plan``), with the
bands shared by free area and stacked macros two rows apart.

===================  =====================================  ========================  ===========
macros               x of the lower left corner (um)         y (um)                    orientation
===================  =====================================  ========================  ===========
history, bank 0      43.74, 88.41, 133.08, 177.76 (slices     41.58                     ``MY``
                     0 to 3)
history, bank 1      71.69, 116.36, 161.04, 205.71            41.58                     ``R0``
schedule             17.08                                   41.04 (low), 83.58        ``MY``
                                                             (high)
event log            322.77                                  49.68 (low), 83.82        ``R0``
                                                             (high)
===================  =====================================  ========================  ===========

Rows are cut 1.08 um around every macro, and the power grid keeps a 1.0 um halo. Macros block M1 to M4, so signals
cross them on M5 to M7. The 16 um strip leaves row pieces of 14.9 um between the core edge and the schedule halo, wide
enough for taps at both ends (R14).

Pins
----

Pins are spread evenly over the range of their group and placed on tracks of their layer. Within a group the ports lie
in the order listed, from west to east on the south and north edges and from south to north on the west edge, with
buses from bit 0. Pins alternate between the group's layers. The south and north groups keep 2 um from the ends of
their band. The west groups are stacked from the south edge: the test ports, the cfg clock group, the AXI write
channels, ``clk_tx`` and ``clk_rx`` at the middle of the edge, and the AXI read channels. The receive clock root sits
near the middle of the core height, at the centre of its registers, so its trunk runs straight east from its pin. The
transmit root stands in the north band just above the history row, and its trunk runs north beside the west edge and
then east along the band.
With ``clk_rx`` beside the south band, as in the first floorplans, the receive trunk ran 48 um north before it
reached its root. The table below gives the ranges and pitches that ``make flow-plan`` writes into the build
folder's ``floorplan/floorplan.json`` for the netlist of the clean rebuild at 16c1805.

=========  =====  =================================================  ===================  ======  =====  ===========
group      edge   ports                                              range (um)           layers  pins   pitch (um)
=========  =====  =================================================  ===================  ======  =====  ===========
phy_tx     south  ``phy_tx_data``, ``phy_tx_valid``                  x 44.07 to 222.10    M5, M7  513    0.347
phy_rx     south  ``phy_rx_data``, ``phy_rx_valid``                  x 226.10 to 329.13   M5, M7  513    0.201
host_tx    north  ``host_tx_data``, ``_valid``, ``_ready``           x 44.07 to 222.10    M5, M7  514    0.346
host_rx    north  ``host_rx_data``, ``_valid``, ``_last``,           x 226.10 to 329.13   M5, M7  516    0.200
                  ``_verdict``
test       west   ``scan_in``, ``scan_out``, ``scan_en``,            y 3.08 to 35.58      M4, M6  35     0.929
                  ``test_mode``, ``test_occ_sel``
clock_cfg  west   ``clk_cfg``, ``scan_clk``, ``rst_cfg_n``           y 36.58 to 40.58     M6      3      1.333
axi_write  west   ``s_axi_aw*``, ``s_axi_w*``, ``s_axi_b*``          y 41.58 to 78.43     M4, M6  60     0.614
clock_tx   west   ``rst_tx_n``, ``clk_tx``                           y 79.43 to 82.43     M6      2      1.500
clock_rx   west   ``clk_rx``, ``rst_rx_n``                           y 84.43 to 87.43     M6      2      1.500
axi_read   west   ``s_axi_ar*``, ``s_axi_r*``                        y 88.43 to 125.58    M4, M6  54     0.688
=========  =====  =================================================  ===================  ======  =====  ===========

At 0.201 um the receive pins leave 0.40 um between pins of one layer.

Power grid
----------

============  =================================================================  ====================================
layer         shapes                                                             connects to
============  =================================================================  ====================================
M1, M2        rails 0.018 um wide under every row                                each other, and M5 by via stacks
M4            macro supply bars across each macro, 0.768 um pitch                M5, over every macro
M5            straps 0.12 um wide, a VDD and VSS pair every 5.4 um               M8 by stacks of six cuts on V5, V6
                                                                                 and V7 (0.078 um cut pitch)
M6, M7        the stacks' landings and bars only                                 free for signals
M8            horizontal straps 2.0 um wide, 1.6 um apart, a pair every 7.2 um   M9 (0.114 um cut pitch)
M9            vertical straps 2.0 um wide, a pair every 7.2 um, the block's      bump sites
              supply pins
============  =================================================================  ====================================

The grid is built by ``flow/pdn.tcl`` in the flow's grid stage, so placement and routing see it as it is signed off.
The M5 straps cross a 16.72 um macro at least three times a net and an 8.36 um one at least once, so every macro is fed
without a ring. Static IR drop is at most 3% of the 0.70 V typical supply, 21 mV, on each rail, counted from the bump
sites over M9. The integration notes give the sites, 43.2 um apart on each rail, so that every site lies on a strap of
its own net.

The first grid, with 1.6 um M8 and M9 straps a pair every 21.6 um and pdngen's own stacks, dropped 5.97% on VDD and
3.09% on VSS at the east event log macro in the sign-off's analysis of the clean rebuild, and its stacks broke M6.W.2
and V7.M7.EN.1. The sign-off's analysis counts for each macro its model's own power plus the specification's figure
(3.0, 2.0 and 1.5 mW for the three sizes), and for the cells the power of its power check, so each event log macro
draws 6.2 mW there, at its east edge, 18 um east of the last VDD site column. That current crossed the gap on the thin
mesh (about 30 mV). Each M5 strap met M8 only every 21.6 um, which cost
most of the rest. The present grid has three times the mesh at the kit's widest strap, and a stack from every M5 strap
under every M8 strap. A stack has six cuts a level, so that its M6 landing is 0.444 um tall (the deck allows 0.64 um)
and its V7 end cuts stand 11 nm inside the M7 bar. With the grid replaced in the rebuild's final database, the
sign-off's ir check gave 1.92% (13.5 mV) on VDD and 1.44% (10.1 mV) on VSS, and the platform's deck found no M6.W.2,
V7.M7.EN.1 or V6 spacing marker in the grid (*Power grid built in the grid stage*). The fourth and fifth routed blocks
and the release build were routed on it, and on the release build the ir check gives 2.70% (18.9 mV) on VDD and 1.42%
(10.0 mV) on VSS at the event log macros (*Release build*).

Routing layers
--------------

Signals route on M2 to M7, and M1 carries only cell pins and rails. M8 and M9 carry power only. South and north pins
use M5 and M7, west pins M4 and M6, and over the macros signals run on M5 to M7. The clock trunks route east-west on
M6 and north-south on M7, the two layers' own directions, five tracks wide (0.160 um). The root nets and each tree's
first level have a rule of three tracks (0.096 um) on M6 and M7. Widths are odd multiples of the minimum, because the
deck rejects a piece of M7 shorter than 0.64 um at an even multiple of the minimum width (M7.W.3), which a short jog of
one trunk net broke on the routed fifth placement. Both rules ask 0.064 um from other wires, and the router keeps the
LEF's 0.072 um beside a wire wider than 0.033 um. A rule spacing of 0.104 um, tried at 18e3395, took four clock nets
partly below M5 in the main route.

Global routing holds every clock net that drives no register (trunks, tree levels, repeaters and the lines of
``scan_clk``) to M6 and M7, and routes leaf nets like signals. With M5 in that range the router ran the north-south
runs on M5 at its minimum width and left M7 at 8% of its tracks: on the final database of the build resumed at
ff29a9c a transmit repeater net had 160 um on M5, with 36 ps of wire, and the second receive trunk stage 98 um, with
45 ps. The platform's clock range starts at M4, and on the
release build 1.0 the receive tree's top nets ran about half their length on M4. Its last receive trunk net, which
also clocked the controller's own flops and was therefore a leaf net, ran 33 um on M2 and cost 12.4 ps of wire at the
slow corner. The controller's flops now have a buffer of their own. The repairs that follow the global route end with
detailed placement and an incremental route of each net whose pins moved, and the incremental router does not apply
the clock range. On the global route of 0e87b8a three tree nets whose clock gates had moved had 16 to 57 um of guides
below M5, so the stage holds the cells of the clock nets that drive no register in place until it ends. A last route
of every net from scratch, tried at 6bb63a6, kept the range, but the routed block then missed setup by 58.6 ps ahead
of the ECO (4.0 ps at 0e87b8a) and by 14.3 ps after it. M6 keeps all its tracks in global routing, since it is the
clock range's only east-west layer: at a 20% reduction a transmit tree net in the south band went onto M4 for 28 um.
The ECO routes every signal and clock net again in detail on its own global route. Keeping the main route's wires of
the clock nets that drive no register did not pass the sign-off's routing check. Kept as ordinary wires, the router
moved them and left spacing violations beside the wide ones, and held as special wires, it checked new wires against
them with fewer rules (*Clock wires held as special wires*). Routed again at 4dd5781, one tree net came back with a
3.2 um detour on M4. ``make clock-layers``, one of the own checks of
``make signoff``, fails when a clock net that drives no register has more than 2 um below M5 for each of its pins in
all, or any single shape there longer than 3 um, since a pin needs only its via stack and a short access. Clock gates
do not count as registers, as global routing treated them on the release build 1.0. It is shown failing on a copy of
the final database in which a receive trunk net and the clock net with the most pins (17) are moved onto M2, the
second as one 33 um shape within its 34 um allowance (tests/cases). On the release build 1.0 it fails on 147 of its
318 clock nets that drive no register.

At the tree stage every clock wire is estimated as M5 (19.3 ohm/um, 0.172 fF/um) rather than the platform's default
clock wire (51 ohm/um), except the nets of the trunk rules. The flow's extraction keeps a layer's resistance per micron
at any width, so those nets are estimated as M7 wire (12.5 ohm/um), with the 0.125 fF/um that the extraction gave the
wide trunk wire of the release build 1.0 (10.2 fF over the 82 um receive trunk stage). With the M5 estimate the
receive trunk took 150.9 ps from the pin to the output of its last buffer at the tree stage, against 133.3 ps routed.
With the trunk estimate it took 128.9 ps, and no stage, wire and buffer together, differed from its routed figure
by more than 2.7 ps.

Stage timing
------------

A stage has one 888.9 ps cycle at the slow corner (SS, 0.63 V, 100 C) with 5% OCV on cells and nets.

===========================================================================  ========
item                                                                         ps
===========================================================================  ========
period                                                                       888.9
setup uncertainty                                                            -27
skew between launch and capture in one band (half the 80 ps limit)           -40
OCV on the clock paths below their common point (5% of about 200 ps a side)  -20
clock to output of the launching scan flop (``SDFHx1``)                      -70
setup of the capturing scan flop                                             -25
left for logic and wire, derated                                             707
12 XOR2 levels at 45 ps, derated by 5%                                       -567
left for wire and fan-out buffers                                            140
===========================================================================  ========

No stage may have more than 12 XOR levels (R12). A slice compressor reduces 128 bits in at most 7 levels and the
accumulator 320 terms in at most 9, which leaves room for their buffering. A stage that starts at an SRAM output loses
the macro's 218 ps access time, 240 ps with its 10% derate, against 70 ps for a flop, which leaves it about 537 ps for
logic and wire (estimate). A stage that ends at an SRAM input meets a 55 ps setup.

At placement, with ideal clocks and before timing repair, a stage may miss by at most 44 ps, 5% of the period. A path
that misses by more goes back to the RTL rather than to timing repair. The placed figures at the
slow corner with scan flops, the leaf clock gates, the derates and the specification's uncertainty:

====================  ==========  ==========  ==========  ==========
figure                7c74190     c0b2552     19a9f5b     8e3d9b3
====================  ==========  ==========  ==========  ==========
setup WNS (ps)        -822.6      -88.1       -75.3       -7.1
setup TNS (ps)        -66,012     -4,807      -2,211      -32.7
hold WNS (ps)         +10.8       +10.9       +10.9       +10.7
units failing         5           4           3           2
deepest failing path  52 cells    19 cells    23 cells    13 cells
====================  ==========  ==========  ==========  ==========

At 8e3d9b3 only six endpoints fail, in the replay history (-7.1 ps, from the ``host_tx_valid`` pin into the window
count) and the link monitor (-5.7 ps) (*Fourth placement: timing by unit*), so the placement target is met. The
receive XOR cone and the builder meet timing at placement in every run, so the 12-level rule holds up.

The fourth placement packed cells to a local density of 0.58, and its global route overflowed in the receive band
(*First global route: receive band overflow*). The fifth placement, on the same RTL, spreads them at 0.45. Its
longer wires take the placed worst slack to -120.2 ps (TNS -6,421 ps, 110 injector endpoints), outside the
placement target. The repair after the tree brought it to -48.1 ps and the repair at global routing to -23.1 ps, with
the ``host_tx_valid`` path into the window count as the worst once more. The RTL was therefore not changed again, and
it is frozen at 8e3d9b3. What is left goes to the ECO on the routed database.

Clock insertion and skew
------------------------

Each fast clock has 350 ps from its pin to every register, controller and root gate included, and its registers lie
within 80 ps of one another. The architecture split this as a trunk of large buffers on double-width M7 from the west
pin to a root at the sinks' centre, the controller and root gate there, and a tree of four levels below. The stock tree
builder on the first placed floorplan misses both limits by about a factor of two. The figures are from the second
trial tree (*Trial clock tree on the first placement*, *Second tree*), counting every flop whose clock traces to the
port, gated or not, without the controllers' own flops.

=========  ======  =========  ===============  ===========  ===========
clock      corner  registers  insertion (ps)   mean (ps)    skew (ps)
=========  ======  =========  ===============  ===========  ===========
clk_tx     slow    7,486      650.6            577.8        111.1
clk_rx     slow    8,137      623.2            570.6        102.1
clk_cfg    slow    724        606.8            579.6        53.1
clk_tx     fast    7,486      423.6            364.4        86.6
clk_rx     fast    8,137      417.1            364.0        89.9
clk_cfg    fast    724        377.6            352.4        49.8
limit      both               350                           80
=========  ======  =========  ===============  ===========  ===========

The split of a receive path on the first trial tree, before the root cells were sized up, shows where the time goes:

======================================================  ============  =============
part (slow corner, one receive front register)          budget (ps)   measured (ps)
======================================================  ============  =============
trunk, pin to controller (280 um)                       90            175
controller gate and OR, with the builder's two levels   65            173
root gate, with the builder's two levels ahead of it    35            131
tree to the register, leaf gates included               160           209
total                                                   350           688
======================================================  ============  =============

The tree builder treats every net between the pin and the root gate as a tree of its own and gives it two levels of
``BUFx16f``. It balances gated against ungated branches with chains of delay buffers (eight ``BUFx16f``, 160 ps, on
the transmit root path in the first build), and it clones the controllers' OR, the root gates and the cfg multiplexer
(41 to 71 copies). The planned budget was already tight, since the trunk alone took 175 ps from a pin on the west edge
of the 338 um die.

Where the trial tree departs from the architecture:

* The receive root sits beside its pin, 4 um east of it, not at the sinks' centre. On the first placement a root at
  the centre gave a receive mean of 800 ps and one at the pin 569 ps, because the tree builder spans the distance with
  its own levels either way. The transmit root is at the centre of the tx north band, as planned.
* Insertion is 651 and 623 ps at the slow corner against 350 ps, and skew 111 and 102 ps against 80 ps. At the fast
  corner skew is 87 and 90 ps, still above the limit.
* The root cells are sized up: the controllers' gates to ``ICGx4``, their OR to ``OR2x6``, the root gates to
  ``ICGx8DC`` and the 147 leaf gates to ``ICGx2``.
* The macros' clock pins are taken off the clock nets before the build and hung on the nearest leaf net of their
  domain's tree afterwards. They arrive 37 to 123 ps after the tx mean, 67 and 70 ps after the rx mean and 77 and
  101 ps after the cfg mean, so some lie outside the 80 ps.
* The tree builder crashes when ``scan_clk`` is present, so the flow deletes that clock for the build, and the
  constraints read after the tree define it again.

The ``clk_cfg`` tree is balanced to the mean arrival of ``clk_tx`` (R11). After the build a chain of ``BUFx4``
buffers is grown beside the ``clk_cfg`` pin, ahead of every copy of the multiplexer, until the mean arrival of the cfg
registers reaches 10 ps below that of the tx registers at the slow corner (since release 1.0, until the centre of the
cfg registers' arrival window meets that of the tx registers, *Insertion budget*). A buffer's delay depends on its
load, so
each of at most six rounds adds a third of the buffers that the remaining difference asks for. On the second tree it
took 4 buffers, cfg's mean is 579.6 ps against 577.8 ps for tx, and the cfg and tx registers together
spread over 111.1 ps (slow) and 95.7 ps (fast), which at the slow corner is the tx skew alone. The scripted tree now
also balances the cfg leaf nets among themselves, like those of tx and rx, before the chain moves them (see below).

With propagated clocks and no timing repair after the tree, setup WNS is -449.7 ps and hold WNS -512.8 ps.

The flow's tree stage is now built by script (*Scripted clock trunks and trees*). The controller, root gate and the
controller's flops of each fast clock stand as one cluster, the transmit root in the north band and the receive root
where its largest distance to a receive register is least. A trunk of ``BUFx16f`` SLVT buffers, one every 60 um, runs
from the pin on M7 three tracks wide. Every leaf gate is split into local ``ICGx4`` copies of at most 24 registers, a tree
below each root gate halves its sinks into four groups a level, early registers get delay chains, and each macro gets
a leaf buffer of its own. The stock tree builder is no longer called.

=========  ======  ===============  ===========
clock      corner  insertion (ps)   skew (ps)
=========  ======  ===============  ===========
clk_tx     slow    411.3            55.5
clk_rx     slow    443.9            55.0
clk_tx     fast    284.0            57.3
clk_rx     fast    307.8            49.1
limit      both    350              80
=========  ======  ===============  ===========

Skew now meets its limit at both corners and insertion meets it at the fast corner. The cfg registers spread over
121.8 ps among themselves, so the cfg/tx pair still misses 80 ps. At the slow corner the cells that every path passes
(input, controller, root gate, leaf buffer and leaf gate) take about 185 ps, which leaves about 165 ps for about 300 um
of trunk and tree. The receive path runs 236 um from the pin to the root and 209 um back west to the link monitor, and
the transmit path 150 um to the north band and 170 um down to the injector. That tree rested on one floorplan, in
which the bands were not fences. The attempts since (fenced bands with the roots at the centres of their registers, a
trunk and tree designed stage by stage, and the root enable carried by the controller's gate) and their figures are in
*Fenced placement and the clock tree again*. Measured with extraction on the fifth routed block and the release
build, they bring clk_tx to 324.7 ps and clk_rx to 366.6 ps at the slow corner, so the limit stays an open item for
clk_rx (*Insertion budget* below).
With propagated clocks and no repair the
scripted tree on the second placement gave setup WNS -860.1 ps, in the replay queue logic that 334f4d2 has since
rebuilt, and hold WNS -343.7 ps, from the test controls timed at the ``scan_clk`` pin.

On the fifth placement, after the tree and the repair step (``flow/cts_repair.tcl``), with placement parasitics
(*First global route: receive band overflow*, section *Fifth placement*):

=========  ======  ===============  ===========  ==============
clock      corner  insertion (ps)   skew (ps)    cfg/tx (ps)
=========  ======  ===============  ===========  ==============
clk_tx     slow    405.1            55.0         70.2
clk_rx     slow    439.0            54.6
clk_tx     fast    294.2            66.9         99.8
clk_rx     fast    304.2            48.8
limit      both    350              80           80
=========  ======  ===============  ===========  ==============

The cfg leaf nets are now balanced like those of tx and rx, so the cfg registers spread 53.6 ps, and the cfg/tx pair
meets 80 ps at the slow corner. At the fast corner the chain, sized at the slow one, leaves cfg 40.8 ps ahead of tx
and the pair misses. Before repair, the worst setup paths after the tree were the enables of the leaf gate copies,
whose nets the copies load far more than one gate did (1.1 ns of slew at a fanout of 66). Slew repair, setup repair
and 12,186 hold buffers then left setup at -48.1 ps and hold met at both corners. The test controls now count from
the mean arrival of ``scan_clk`` at the registers, like every other port. Timed from the pin, the scan enable asked
for about 350 ps of hold delay at each of its 16,000 pins.

* Every register after the controller, on either output, is balanced within the 80 ps, so the reset synchronizers and
  the root gate's enable flop sit at leaf latency (R7). The enable therefore launches about 210 ps after the root
  gate's own clock edge (209 ps of tree on the receive path above) and must reach the gate by the next edge. One flop
  and the controller's test mode multiplexer lie on that path, which leaves about 500 ps of slack after OCV
  (estimate).
* The controllers' own flops run on the free-running clock ahead of the controller and are left out of the skew figure.

Insertion budget
~~~~~~~~~~~~~~~~

The root gate is the controller's functional gate, and the OR after it (``u_occ_tx.u_combine.u_cell`` and
``u_occ_rx.u_combine.u_cell``, sized by the flow's clock script to ``OR2x6``, the kit's largest OR) drives the top of
the tree. The table splits the latest path of each fast domain at the slow corner. Release 1.0 is the final database
of its release build at d4bcd73, and 089d5c2 that of its whole build, both with the flow's extraction (``make
clock-path``, *Release build*, *Clock wires kept through the ECO*). The tree stage at bfe26c5 has placement
parasitics, with the trunk rules' nets estimated as in *Routing layers* (*Trunk stages from the extracted wire*). Each
figure is the cell's delay with the wire ahead of it, and the figures in parentheses count stages.

==============================================  ===========  ===========  ===========  ===========  ===========  ===========
part of the latest path (slow corner)           clk_tx (ps)  clk_rx (ps)  clk_tx (ps)  clk_rx (ps)  clk_tx (ps)  clk_rx (ps)
                                                release 1.0  release 1.0  bfe26c5      bfe26c5      089d5c2      089d5c2
                                                                          tree         tree         routed       routed
==============================================  ===========  ===========  ===========  ===========  ===========  ===========
pin, to the first trunk buffer                  4.6          4.6          4.9          4.9          4.6          4.6
trunk, ``BUFx16f``                              46.1 (2)     128.8 (5)    46.7 (2)     87.8 (3)     48.3 (2)     91.2 (3)
controller: functional gate (``ICGx4``)         29.4         34.8         25.9         30.9         27.9         36.6
controller: OR (``OR2x6``)                      39.1         35.8         37.6         33.9         38.6         34.8
tree below the controller                       148.1 (3)    109.0 (3)    134.6 (4)    101.4 (3)    143.3 (3)    102.2 (3)
leaf gate                                       54.8         50.9         46.6         48.9         53.9         50.1
register clock pin                              2.7          3.0          1.7          1.7          2.8          7.3
total                                           324.7        366.6        297.9        309.5        319.5        326.7
limit                                           350          350          350          350          350          350
==============================================  ===========  ===========  ===========  ===========  ===========  ===========

The parts are rounded to 0.1 ps, so their sums can differ from the total by a few tenths. The leaf gates are
``ICGx4`` in release 1.0 and ``ICGx5`` since. At the fast corner the tree stage at bfe26c5 gives 199.4 ps (tx) and
210.7 ps (rx).

Routed and extracted, with the ECO stage of 0e87b8a (runs/, *Routed block of the fourth insertion attempt*), the
latest paths at the slow corner take 324.2 ps (tx) and 320.9 ps (rx). On the receive path the pin and the three
trunk stages take 95.3 ps, the functional gate 34.3 ps, the OR 34.9 ps, the tree 101.9 ps, the leaf gate 47.6 ps and
the register pin 6.8 ps. At the fast corner the paths take 227.8 and 221.5 ps. The tx skew, 74.1 ps at the slow
corner, is also the cfg/tx pair's figure and the nearest to its limit: the latest tx path runs through a first-level
net of 208 um without a trunk rule (35.2 ps of wire), which the tree stage estimates as M5.

The tree stage's window centres did not hold through routing: at bfe26c5 the tx registers came 15 ps later than at the
tree stage and the cfg registers 8 ps earlier, and the pair spread 83.5 ps at the slow corner. The ECO stage therefore
adds buffers to the cfg chain at the pin, on the extracted routed block, while the larger of the two corners' spreads
falls. It took one, and the pair is 74.1 ps (slow) and 69.2 ps (fast).

The receive trunk runs 273.3 um from the pin to the controller's cluster, and the transmit trunk 118.7 um to its root
in the north band, as the flow's clock script measures them along x and then y at placement. Each ``BUFx16f`` stage
costs 20 to 24 ps in the cell, and the wire estimated as it is extracted costs much less, so the trunk takes as few
stages as keep the transition within the clock pin limit of 60 ps. The table gives the stage count tried on release
1.0's tree-stage database, with its receive trunk rebuilt over the 275.6 um from the pin to the functional gate, the
controller's flops on their own buffer and the trunk estimate. The first buffer stands 2 um from the pin and the
others share the rest evenly, so a stage is 273.6 um divided by their number. The arrival and transition are those at
the functional gate's clock pin.

=======  ===========  ==================  ================  ======================
stages   stage (um)   at the gate (ps)    transition (ps)   latest register (ps)
=======  ===========  ==================  ================  ======================
1        273.6        89.3                183.3             320.4
2        136.8        89.8                66.2              314.6
3        91.2         101.2               40.6              323.5
4        68.4         115.4               30.4              336.3
5        54.7         131.0               22.1              350.6
=======  ===========  ==================  ================  ======================

Two stages would be 9 ps faster than three but break the 60 ps limit at the gate. Between 91 and 137 um the
transition rises by about 0.56 ps/um and reaches 60 ps at about 126 um. The flow's clock script takes as many stages
of at most 110 um (about 51 ps) as the trunk's placed length needs, which leaves about 9 ps for the routed wire: three
of 90.4 um for rx and two of 58.4 um for tx. With release 1.0's five stages and the controller's flops on the last
trunk net, the same database gave 141.7 ps at the gate, a 52.9 ps transition there, and 365.3 ps at the latest
register, within 1.3 ps of the routed 366.6 ps.

The leaf gates are sized from their load. At the tree stage at bfe26c5 a leaf gate drives 9.4 fF at the median and
19.5 fF at most, registers and wire together. From the kit's tables at the slow corner and a 36 ps input transition,
``ICGx5`` has the 2.2 fF clock input of ``ICGx4``, the same delay at 9.4 fF and 1.7 ps less at 19.5 fF, with an output
transition 3 to 8 ps lower. The kit's ``DC`` gates (``ICGx5p33DC`` to ``ICGx8DC``) are 9 to 16 ps faster there, but
their 5.9 fF clock input loads the tree's last level, which drives up to 16 such gates. At the tree stage ``ICGx5``
gave 309.5 ps on the receive path, ``ICGx4`` 310.4 ps and ``ICGx8DC`` 318.3 ps.

The OR drives the four first-level buffers of its tree, each halfway to its group's centre, with 20.4 fF (rx) and
27.6 fF (tx) at the tree stage, so its output transition is 43 ps (rx) and 57 ps (tx). Nearer buffers would leave
longer first-level wires, which the tree repeats every 60 um, and a two-way first level would add a level below it for
the receive tree's about 890 sinks. The OR therefore stays as it is.

The cfg tree is balanced on the centre of the tx registers' arrival window rather than 10 ps below the tx mean. With
the old target and otherwise the same scripts, the tree stage had cfg's earliest register 16 ps ahead of tx's and a
cfg/tx pair of 71.1 ps (slow). On the window centres the chain took 4 buffers, and at bfe26c5 the pair is 54.7 ps at the slow
corner, the tx skew itself, and 48.6 ps at the fast corner, where cfg's window centre is 11.3 ps ahead of tx's.

``make flow-synth`` at 56fba56, which also has the beat select copies of *Host stream and flit builder*, counts
92,838 cells and 16,418 flops, every flop named after its register, with the eight select bits
``u_tx.u_slots.buffer_beat[0]`` to ``[7]`` kept. It finds every controller cell by the names the flow's clock script
uses (``u_occ_*.u_func_gate``, ``u_scan_gate``, ``u_free_gate``, ``u_combine`` and ``u_combine_free``, each with its
``u_cell``) and no ``u_root_gate_*`` cell. OpenSTA reads each mode's constraints on that netlist with no unmatched
object, and each controller's clock stands on both ORs.

Port timing
-----------

Port budgets count from the mean clock arrival at the port registers, so insertion delay cancels out of them. The time
inside the block is the period less the budget outside and the setup uncertainty. It covers the register's clock to
output or setup, the port buffer, the wire to the pin and the register's offset from the mean arrival. These are the
functional budgets:

======================  ==========  =============  ============  ========================================================
ports                   clock       outside (ps)   inside (ps)   path inside
======================  ==========  =============  ============  ========================================================
``phy_tx_*`` out        clk_tx      355            507           output register to the south pin
``phy_rx_*`` in         clk_rx      355            507           south pin to the input register
``host_tx_*`` in        clk_tx      445            417           data to the input register, valid to the ready register
                                                                 and the enable of the data register's clock gate
``host_tx_ready`` out   clk_tx      445            417           ready register to the north pin
``host_rx_*`` out       clk_rx      445            417           output registers to the north pin
``s_axi_*`` in          clk_cfg     890            838           pin to the AXI slave's registers
``s_axi_*`` out         clk_cfg     890            838           registers, and one gate for the three ready outputs
======================  ==========  =============  ============  ========================================================

In the test modes the tester drives and samples every port that runs on ``scan_clk`` with 2.5 ns outside the block,
a quarter of the shift period, against the clock of the port's domain. The scan outputs are timed against their
chain's clock in shift and against ``scan_clk`` in the other modes. In shift ``scan_en`` is timed as a data input on
each domain's scan clock (``scan_clk_tx``, ``scan_clk_rx`` and ``scan_clk_cfg``), 2.5 ns from the mean arrival, so its
paths to the scan enable pins are checked at both corners. The func and capture constraints hold ``scan_en`` at 0.
There every scan flop takes its functional input, so the scan inputs reach only unselected inputs and the tester holds
them still. They carry a bound of one fast period with no hold check, like ``test_occ_sel``.

==========  ==========================================  ==========================================================
mode        2.5 ns (tester)                             functional budget
==========  ==========================================  ==========================================================
func        ``scan_out``                                PHY, host and AXI ports
shift       every port                                  none
capture     ``s_axi_*``, ``scan_out``                   PHY and host ports, against the pulsed clocks
==========  ==========================================  ==========================================================

The flow times ``scan_clk`` over every domain at once, so it counts the chain inputs from the mean arrival over all
registers. In shift each chain counts from its own domain. The tree stage gives each of the three scan clock loads
(both controllers' scan gates and the cfg multiplexer) its own line of repeaters, and delays the multiplexer's scan
input until the cfg registers' mean scan clock arrival meets the tx registers' within about 30 ps at either corner
(*Tree stage on the merged root gate*). Without that balance the cfg registers took ``scan_clk`` about 120 ps before
the tx registers, and every cfg-to-tx path of the shift needed that much hold delay. The flow repairs the chain
inputs' hold with 40 ps to spare.

No functional port has a path from an input to an output. ``host_tx_valid`` is the only input with a large fan-out,
since it enables all 512 data flops. Their clock gate sees its clock one or two tree levels before the flops, about
80 ps, which leaves the valid about 300 ps for a buffer tree across the north band.

The minimum delay outside is zero on every port. An input must therefore take longer inside than its register's clock
offset from the mean arrival, plus the hold time and 8 ps of hold uncertainty, at the fast corner. With offsets of up
to about 20 ps, an input whose register is late needs about 30 ps of hold buffers, two ``BUFx2`` at about 15 ps. For
the 1,100 input bits this is at most about 160 um2 (estimate), and it costs at most about 60 ps of the inside budget at
the slow corner. An output's own clock to output, at least 30 ps at the fast corner, covers its hold. On the trial
tree the latest tx register sits 73 ps after the mean and the earliest 38 ps before it (slow corner), so a port
register at either end of that spread would lose the difference from its inside budget or need more hold buffers.
The port registers' offsets have not been measured yet.

Drivers and loads
-----------------

Every input, the clocks included, is driven as by a ``BUFx4_ASAP7_75t_L`` of the neighbouring block (at most 184 fF),
and every output drives 10 fF. The load is a ``BUFx2`` input of the neighbouring block (0.52 fF) plus about 55 um of
M5 or M7 wire at 0.15 to 0.17 fF/um. These are the constraints' figures in every mode, and the sign-off configuration
gives the same driver and load.

Idle power
----------

In idle (see *Idle state*) only the cfg domain and the clock up to each root gate run. Our estimate at the typical
corner, with the register counts of c0b2552 (no power run has been made):

==================================================================  ============  ==============
part                                                                full (mW)     idle (mW)
==================================================================  ============  ==============
fast-domain registers, 15,600 at about 1.3 fJ a clock, 60% clocked  14            0
fast clock trees below the root gates                               4             0
fast logic and data nets                                            10            0
trunks, controllers, root gates and the flops ahead of the gates    0.3           0.3
cfg domain with its tree, 720 registers, polled                     0.7           0.7
leakage                                                             0.1           0.1
total                                                               29            1.1 (4%)
==================================================================  ============  ==============

The ratio is set by the cfg domain and the ungated parts of the fast clocks, which do not scale with traffic, so it has
a wide margin. The trial tree puts more cells ahead of the root gates than planned, since the builder adds its own
levels and copies the root gates, and all of them run in idle. The scripted trunk brings that part back to one trunk
and one root gate a domain. The figure that counts is the one from the idle bench run.

Idle figure
-----------

The requirements' idle leaves the link configured: both fast domains stay enabled by ``CTRL``, the PHY is in electrical
idle and the registers are polled. The testbench's ``idle`` run marks that window (``idle_enabled_start_ns`` to
``idle_enabled_end_ns``) once every flit is acknowledged both ways and no replay or ACK is due, with ``phy_rx_valid``
and ``host_tx_valid`` low, and polls ``STATUS``, ``COUNTER[5]`` and ``LOG_COUNT`` throughout. A second window
(``idle_disabled_start_ns`` to ``idle_disabled_end_ns``) polls in the same way with both fast domains disabled, as in
*Idle state*. ``make idle-power`` simulates the workload and both windows on one database's netlist, passes or fails on
the ratio of the enabled window, and prints that of the disabled one beside it.

``make idle-power`` on the final database of the clean rebuild at 16c1805, with its extraction, at the typical
corner:

=================================  ============  ===============
window                             cells (mW)    of full load
=================================  ============  ===============
workload (full load)               77.432
idle, both fast domains enabled    8.829         11.40%
idle, both fast domains disabled   1.048         1.35%
limit                                            15%
=================================  ============  ===============

The enabled window costs 7.8 mW more than the disabled one, because the root gates of that build stay open while their
domain is enabled. It still meets the limit, by 3.6 points. The netlist was simulated with this testbench, whose idle
run passed on it up to the end of both windows.
