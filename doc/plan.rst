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
DLP takes the sequence number when the flit's slot is reserved, and the ACK fields as they stand when beat 3 is built.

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
credit would not allow it, the slot overlaps a flit already started or reserved, or the window would hold 128 flits.
It is also low while tx is disabled or in reset. Every accepted flit therefore meets the latency budget.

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
after the input register. It is 8 when the flit ends on a host beat boundary and 9 in the worst alignment. No stage can
be added.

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

A replayed flit carries the current ACK, not the stored one. Beat 3 is read from the history with its old ACK fields,
and the transmitter XORs in the change of the DLP, CRC and check bytes, which is linear in the eleven ACK bits. This
keeps an old ACK from releasing flits that the partner still has to replay after the sequence numbers wrap.

The replay timer recovers from a lost ACK or NAK flit. It counts cycles while flits are unacknowledged and is cleared
by ACK progress, by its own firing and in every cycle in which no flit is outstanding. In the cycle in which its count
reaches ``REPLAY_TIMEOUT`` it fires and puts the oldest unacknowledged flit into the replay queue, under the same rules
as a NAK. A value of 0 stops the timer and holds it cleared.

The ACK that we send follows the link monitor's requests. Every flit carries ``ackv`` clear until the link monitor has
asked for its first ACK, and it asks for none before the first payload flit that arrives in order after the receive
reset, so no ACK is valid before then.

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

* After a reset or an enable it starts unlocked.
* While unlocked it slips its beat count by one beat after every flit that is not good, and locks after two good
  flits in a row.
* While locked, four flits in a row that are not good drop the lock, and it starts again unlocked.
* While unlocked it reports no verdict, decodes no DLP, counts nothing and holds ``host_rx_valid`` low. The flits that
  acquire the lock are not reported. Reporting starts with the first flit that begins after lock.
* A slip drops the next valid beat, which moves every later window by one beat. Windows that began before a slip or
  before the lock was taken are neither searched nor reported.
* The flit whose verdict loses the lock is reported, counted and logged ahead of the lock loss, and causes no slip.
  Windows that began before the loss are not reported.

A window's verdict is known a fixed number of cycles after its last beat, 7 cycles after the cycle that accepts that
beat, and lock decisions are taken then. Windows begin meanwhile, which is why the rules above name the windows framed
before a decision. With back-to-back beats after a reset and flits numbered from 0, flits 0 and 1 take the lock at the
verdict of flit 1, flits 2 and 3 have begun by then, and the first reported flit is flit 4.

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
  it. A good payload flit with the expected number advances the expected number past every number already received and
  asks the transmitter to send the new cumulative ACK.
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

A message to the transmitter (a partner ACK or NAK, or a request for our own) that finds the receive-to-transmit
crossing full is dropped. The replay timer and the
fresh ACK on a duplicate recover from the loss.

Clocks, resets and test
=======================

Clocks
------

Each fast clock enters on the west edge and passes a trunk, an on-chip clock controller, a root clock gate and the
tree. The controller's own flops run on the free-running clock ahead of it. ``clk_cfg`` is synchronous to ``clk_tx`` at
half its rate and is balanced to ``clk_tx``'s insertion delay, so paths between them are timed at 888.9 ps.

==================  ===========================================================
mode                clock at each fast domain
==================  ===========================================================
func                the PLL clock through the open functional gate
shift               ``scan_clk`` through the scan gate; ``clk_cfg`` domain on ``scan_clk`` by the test multiplexer
capture             exactly two PLL-rate pulses after ``scan_en`` falls, in the domain that ``test_occ_sel`` names (0 tx, 1 rx); ``clk_cfg`` domain on ``scan_clk``
==================  ===========================================================

The root gate of a fast domain is open while the domain is enabled by ``CTRL``, while it drains, while a register
access or a crossing flush to it is pending, and while its synchronized reset is asserted, since every flop resets
synchronously. Its enable flop resets to open. In test mode the gate is held open.

Resets
------

Each reset pin is asserted asynchronously into a two-stage synchronizer on the domain's ungated clock, released
synchronously, and bypassed in test mode. The synchronizer's output passes through two ordinary flops on the same clock,
and every synchronous reset of the domain comes from the second. Both edges of the internal reset are therefore
synchronous and timed, and no flop sees the reset's assertion at an arbitrary time.

What a reset of one domain alone does:

=======  =================================================================================
reset    effect
=======  =================================================================================
tx       sequence numbers, window, replay queue, pacing credit, builder buffers, generators and tx
         counters return to their reset values. ``host_tx_ready`` is low until the reset ends.
         Both ends of the rx-to-tx and tx-to-rx FIFOs are flushed.
rx       lock, expected sequence number, NAK table, beat buffer, rx counters and the write side of the
         event log return to reset. ``host_rx_valid`` is low. Both FIFOs and the event log pointers are
         flushed at both ends, and the counter snapshot in cfg is cleared.
cfg      registers return to reset values, pending commands are dropped, and the configuration
         bundle is sent to rx again. The event log read pointer and the rx counter mirrors are
         reset, and the event log is flushed at both ends.
=======  =================================================================================

A flush request is synchronized into the other domain, which clears its end of the crossing and acknowledges. The
crossing stays closed at both ends until the acknowledgement returns, and a pending flush holds the other domain's
root gate open.

Clock domain crossings
----------------------

==========  ==========  ================================================  ====================================
from        to          what                                              scheme
==========  ==========  ================================================  ====================================
cfg         tx, back    commands, schedule access, tx counters and status  synchronous 2:1, timed at 888.9 ps
rx          tx          partner ACK and NAK, our ACK and NAK to send      Gray-pointer FIFO, 16 entries
tx          rx          sequence numbers of flits made uncorrectable      Gray-pointer FIFO, 8 entries
cfg         rx          configuration bundle and counter clears           held bundle, synchronized toggle
rx          cfg         counters and status                               held snapshot, synchronized toggle
rx          cfg         event log                                         macro storage, Gray pointers
pins        each        resets                                            synchronizer, bypassed in test mode
==========  ==========  ================================================  ====================================

Commands from cfg to tx (schedule access, generator start, counter clear) use a request toggle and a done toggle. The
data are held while the request is pending, and the tx side sees each request once. A register read never waits for a
gated or reset domain: tx counters are read directly, since the domains are synchronous, and rx counters from the
mirrors that the last snapshot filled.

Test
----

Scan is full scan with 16 chains: 8 in ``clk_tx``, 6 in ``clk_rx`` and 2 in ``clk_cfg``, each in one domain, stitched
by location after placement. The controller flops and the first two stages of each reset synchronizer are not scanned.
ASAP7 scan flops have no asynchronous reset, so every other flop resets synchronously.

Idle state
----------

In idle, both fast domains are disabled by ``CTRL``, the PHY is in electrical idle (``phy_rx_valid`` low) and the
registers are polled. The root gates of both fast domains are closed once they have drained, and only the cfg domain
and the leaf gates it needs toggle. Idle standard-cell power is at most 15% of full load.

Memories
========

==================  =====================  =====  ======================================  ====================
use                 macro                  count  organisation                            clocks
==================  =====================  =====  ======================================  ====================
replay history      ``fakeram_256x128``    8      two banks of four, 512 bits, by beat    clk_tx
injection schedule  ``fakeram_256x64``     2      side by side, 256 entries of 128 bits   clk_tx, written from AXI
event log           ``fakeregfile_128x64`` 2      side by side, 128 records of 128 bits   write clk_rx, read clk_cfg
==================  =====================  =====  ======================================  ====================

Each macro sits behind a wrapper. The SRAM models are typical only, so timing figures that involve them are estimates
and carry a 10% derate.
