=================================
Mousehole-FEC: model checking
=================================

The replay protocol and the transmit slot pipeline are checked in two Murphi models before the replay RTL is written.
The message model (``model/murphi/replay_protocol.m``) holds two link ends that exchange flits, with sequence numbers,
cumulative ACKs, selective NAKs in NOP flits, replay, the window and NAK matching. The slot model
(``model/murphi/transmit_slots.m``) follows the transmit pipeline of our block one ``clk_tx`` edge at a time, with the
builder, the encoder stages, the flit buffer, the slot reservations, the replay queue and the history banks.

``make model`` runs both models and their fault variants with Rumur, outside CI. Each run generates C, compiles it
with ``-O2 -mcx16``, and explores the state space breadth first with two threads (four for the full slot model) and a
limit of 300 s. A run that passes must report no error. A fault variant sets constants of the model so as to undo one
rule, and it passes only when the verifier stops with that variant's own error. A time-out fails in both cases. Fields
that carry no meaning in a state (an empty queue entry, a flit not in the channel, an idle pipeline stage) are
undefined, so that states that differ only there are stored once.

Message model
=============

Contents
--------

The model has two identical link ends and a channel in each direction. End 0 stands for our block. It alone injects
errors, so it alone keeps a NAK table.

* The transmitter keeps its window of unacknowledged flits and a replay queue. In each step it may start, in order of
  priority, a replay, a NOP flit with a selective NAK, a new payload flit, or a NOP flit with the ACK. A replayed flit
  carries the current ACK. The host of either end may stop for good, so that an end can be left with ACK NOP flits
  only.
* The replay timer is a free event that may fire in any state with flits outstanding. Every time-out value is
  therefore covered, including one that fires while the partner's ACK is on its way.
* The link monitor keeps the expected number and the bitmap of flits received ahead of it. It asks for at most one NAK
  for each expected number, asks for the same NAK after a flit that is not good, and asks for a fresh ACK after a
  duplicate.
* A partner ACK inside the outstanding range releases flits and removes them from the replay queue. A partner NAK
  inside it queues the flit unless it is queued already, and a NAK that finds the queue full is dropped.
* The NAK table of end 0 records every payload flit made uncorrectable that is still outstanding. A record of a number
  already held moves it to the newest place and clears its mark, and a record that finds the table full pushes out the
  oldest entry without a count. A partner NAK marks its entry. A partner ACK ``a`` retires each entry ``s`` with
  ``(a - s) mod SEQ_MOD < WINDOW`` before the NAK of the same flit is looked up.
* A channel is in order. Its head flit may arrive good, be lost (not seen at all, as while the receiver is out of
  lock), or arrive uncorrectable (seen as not good, which asks for a NAK). An uncorrectable payload flit of end 0 stands
  for a flit that end 0 made uncorrectable.

Every number of a flit stream is kept relative to its sender's oldest unacknowledged flit and moves down when that
flit is released. The absolute place of each stream then drops out of the state, while every alias of the reduced
sequence numbers stays. A payload flit also carries a tag with one more bit than its sequence number, which only the
checks read.

The model leaves out:

* time, slots and pacing, which the slot model covers,
* resets and flit lock, for which lost flits stand,
* crossing FIFOs that are full (a dropped message is not modelled apart from a lost flit),
* more than one lost or uncorrectable flit in a row in one direction,
* the record of a flit that is no longer outstanding when it is made uncorrectable,
* the NAK of a flit whose slot is reserved, since numbers are taken when a flit is sent here,
* flit contents, injection patterns and the counters themselves.

Sizes
-----

=====================  ======  ======  ==========================================================================
constant               model   design  reason
=====================  ======  ======  ==========================================================================
``SEQ_MOD``            8       1024    same ratio to the window as the design, so an old ACK aliases into the
                                       window after the same share of a wrap
``WINDOW``             2       128     smallest window in which a flit arrives ahead of a missing one, an ACK
                                       releases more than one flit, and a NAK and an ACK name different flits
``QUEUE``              1       4       a NAK and the timer compete for the queue, and a NAK can find it full
``TABLE``              1       8       smaller than the window as in the design, so a record can push one out
``CHANNEL``            1       any     one flit in flight each way, enough for a NAK to cross an ACK
``FAULTS``             1       any     one lost or uncorrectable flit in a row in each direction
=====================  ======  ======  ==========================================================================

Checks
------

* Ownership: ``a flit is released only when the partner holds it`` (the partner's expected number never lies behind
  our oldest unacknowledged flit), and ``the NAK table holds only outstanding flits``.
* Data: the receiver's reading of every reduced sequence number must agree with the flit's tag, as
  ``payload delivered out of order``, ``payload marked ahead is not the flit of that number`` and
  ``payload taken as a duplicate is not an old flit``.
* Order and unexpected messages: ``an ACK is neither the last one nor inside the window``, and
  ``a NAK names a flit that is neither outstanding nor the next``.
* Deadlock: a state in which no rule can fire is an error. The link may rest once both windows and channels are
  empty. The liveness property ``both windows drain`` holds when a state with both windows empty can be reached from
  every reachable state.

Slot model
==========

Contents
--------

One rule firing is one ``clk_tx`` edge. In each edge the environment chooses ``host_tx_valid``, whether the window is
full, and at most one link message: a partner NAK of an old flit, a partner NAK of the newest payload flit between
reservation and launch, an ACK to send, or a NAK to send.

* The builder holds a count of 32-bit words. A host beat brings 16 words, beats 0 to 2 of a flit take 16 and beat 3
  takes 11. A beat is built (builder 1) in the edge after its words are held, and passes builder 2, CRC 1, CRC 2
  and parity 1 before it enters the three-beat flit buffer (beats 0 to 2) or the parity 2 register (beat 3).
* A payload flit reserves its slot in the edge that accepts the host beat that completes it. A reservation record
  keeps its age, the number of its beats still to be built ahead of beat 3, the low bit of its sequence number and
  how many beats it has injected. There are three records.
* ``host_tx_ready`` is low when the flit that the next beat would complete could not start in time: a beat of that flit
  still ahead of beat 3 by more than one, the window full, three records in use, a clash with the running slot or a
  reservation, a replay or NAK NOP that starts in this edge and reaches the slot, or, as found here, a replay or NAK
  NOP that waits and does not start.
* The replay queue has four entries and is served in order. A replay or NAK NOP starts in a free edge whose four
  injector cycles miss the running slot and every reservation. An ACK NOP starts only in such an edge in which no
  beat is accepted that reserves a slot starting within four edges. A payload reservation clears a due ACK, since its
  beat 3 takes the ACK fields when it is built.
* History accesses: a payload beat writes its bank in the edge that moves it from the flit buffer or the parity 2
  register into the injector. A replay reads beat ``k`` in the edge before it injects beat ``k``. The bank is
  ``beat[1]``.
* Our NAK requests wait in a queue of two entries, with their numbers taken relative to the last NAK requested,
  modulo 4 with a window of 2 (1024 and 128 in the design). An ACK request from the link monitor either covers every
  waiting NAK or stops one short of the last one, as a fresh ACK after a duplicate does, and it withdraws every entry
  ``s`` with ``(ACK - s) mod 4 < 2``. A NAK NOP is chosen in one edge and takes the head of the queue in the next. If
  an ACK request has emptied the queue by then, the NOP is cancelled: it keeps its start edge and injects nothing.

The pipeline is at full size: the word counts, every stage, the four queue entries, the three records and the budget
of 9 cycles. Sequence numbers shrink to their low bit, which only the bank variant reads. The window is a free input.

The model leaves out:

* the pacing credit, so it runs at full rate, where slots are tightest,
* partner ACKs that remove queue entries,
* NAKs of a reserved flit other than the newest,
* tx disable and reset, and so the flush that clears the NAK queue,
* a NAK that falls 128 or more numbers behind a later ACK, which needs a dropped ACK request,
* the third and fourth NAK queue entries, and the cancel of an ACK NOP,
* the link monitor's limit of one request of each kind in four cycles, since any request may come in any edge,
* flit contents, the ACK refresh and the injection patterns.

Checks
------

* Ownership of the output: ``a reserved slot overlaps another slot`` and ``a replay or NOP slot overlaps another
  slot``.
* Ownership of the history: ``two accesses to one history bank in one cycle``.
* Data: ``replay reads a beat before it is written``, ``flit buffer beat missing at the slot``, ``beat 3 not at the
  parity output at the slot``, ``flit buffer entry overwritten`` and ``parity 2 register overwritten``. The range of the
  builder's word count (at most 63) catches an overrun.
* Order and latency: ``beat 3 launched after the latency budget`` (9 cycles from the capture of the completing host
  beat).
* Withdrawal: ``a NAK NOP starts with a NAK that an earlier ACK request covered``, ``a NAK NOP starts with no NAK to
  send`` and ``a NAK request that no ACK request covers is withdrawn``. Whether an ACK covers a NAK is kept in a flag
  set from what the request means, not from the modular sum that the withdrawal reads.
* Deadlock: ``a replay or NAK NOP waits too long`` after 12 edges in a row in which one may start and does not, and
  ``a payload or ACK NOP waits too long`` after 12 edges in a row in which a completing host beat or a due ACK waits,
  nothing of higher priority waits, and nothing starts.

Results
=======

The last run of ``make model`` searched for 261 s in all, beside a layout run on the same machine, on two threads
(one for ``protocol_short_numbers`` and four for ``slots``). A variant stops at its first error, so its state count
depends on the search order and varies from run to run. The lenient variant at 8 sequence numbers took between 7 s
(1.4 million states) and 211 s (26 million states) in three runs, too close to the limit, so it runs with 4. The NAK
queue took the full slot model from 2,353,217 to 3,779,308 states.

================================  ==============  =========  ===========  ========
run                               result          states     rules fired  time (s)
================================  ==============  =========  ===========  ========
``protocol``                      no error        2,893,316  14,863,604   51
``protocol_no_refresh``           expected error  26,590     65,953       0
``protocol_no_refresh_lenient``   expected error  2,480,599  8,841,971    11
``protocol_nak_in_payload``       expected error  226,030    692,972      0
``protocol_short_numbers``        expected error  407        754          0
``protocol_no_timer``             expected error  224        371          0
``protocol_no_timer_nop_loss``    expected error  156        265          0
``protocol_no_retire``            expected error  1,421      2,952        0
``protocol_missed``               expected error  5,001      11,899       0
``slots``                         no error        3,779,308  83,272,028   134
``slots_bank_by_seq``             expected error  316,350    6,962,640    20
``slots_no_priority_hold``        expected error  755,498    13,306,316   44
``slots_no_reservation``          expected error  41,047     426,384      1
``slots_no_reservation_no_hold``  expected error  3,874      16,108       0
``slots_no_withdrawal``           expected error  378        992          0
``slots_no_cancel``               expected error  386        1,012        0
``slots_withdraw_all``            expected error  28         70           0
================================  ==============  =========  ===========  ========

Both full models finish well inside five minutes, so neither is cut down beyond what the sections above leave out.

Fault variants
==============

Each variant undoes one rule, and ``make model`` requires it to stop with the error below. With two threads the
search order varies from run to run, so a run can give another trace with the same error. The traces below are
examples seen in our runs.

.. list-table::
   :header-rows: 1
   :widths: 18 20 22 40

   * - variant
     - change
     - error
     - example trace
   * - ``protocol_no_timer``
     - no replay timer
     - deadlock
     - Both ends send payload flit 0, both flits are lost and both hosts stop. Neither end sees a later flit, so
       neither asks for a NAK, and both windows stay full.
   * - ``protocol_no_timer_nop_loss``
     - no replay timer, only NOP flits lost
     - deadlock
     - End 1 receives flit 0 and its ACK NOP is lost or arrives uncorrectable, with both hosts stopped. NOP flits are
       never replayed, so flit 0 is never released.
   * - ``protocol_no_refresh``
     - a replay carries its stored ACK
     - ``an ACK is neither the last one nor inside the window``
     - End 1's flit 0 carries an ACK of end 0's stream. After end 1's flit 1 has acknowledged end 0's newer flits, end
       1's timer replays flit 0, whose stored ACK now lies two flits behind end 0's window.
   * - ``protocol_no_refresh_lenient``
     - as above, such ACKs ignored, 4 sequence numbers
     - ``a flit is released only when the partner holds it``
     - A replay's stored ACK, old by a whole wrap, falls inside the window and releases a flit that the partner has
       not received, which can then never be replayed.
   * - ``protocol_nak_in_payload``
     - a payload flit may carry the selective NAK, and a replay repeats its stored DLP
     - ``a NAK names a flit that is neither outstanding nor the next``
     - End 1's ACK NOP arrives uncorrectable, so end 0 asks for a NAK of end 1's next flit and sends it in its payload
       flit 1. End 1 then sends that flit and end 0 acknowledges it. End 0's timer replays flit 1, which repeats the
       old NAK of a flit that end 1 has already released.
   * - ``protocol_short_numbers``
     - two sequence numbers for a window of two, one thread
     - ``payload marked ahead is not the flit of that number``
     - End 0's timer replays flit 0 after end 1 has received it, and end 1 reads the duplicate as flit 1 arriving ahead.
   * - ``protocol_no_retire``
     - partner ACKs do not retire NAK table entries
     - ``the NAK table holds only outstanding flits``
     - The timer replays flit 0 after end 1 has received it, the replay is made uncorrectable and recorded, and end
       1's ACK of flit 0 releases it while the table keeps its entry, which would later match a NAK of a new flit
       of that number.
   * - ``protocol_missed``
     - a missed count is an error
     - ``a flit made uncorrectable is acknowledged without a NAK``
     - End 1 receives flit 0 and acknowledges it in its payload flit. End 0's timer replays flit 0 meanwhile, and the
       replay is made uncorrectable. End 1 expects flit 1 and NAKs that, the ACK retires flit 0 without a NAK, and the
       NAK of 1 counts as unmatched. End 1 kept every rule.
   * - ``slots_bank_by_seq``
     - bank = ``seq[0]``
     - ``two accesses to one history bank in one cycle``
     - A partner NAK of an old flit with an even number waits while payload flit 0 (even) is sent. The replay starts
       in the edge after its beat 2, and its read of beat 0 meets the payload's write of beat 3 in one bank.
   * - ``slots_no_priority_hold``
     - ``host_tx_ready`` ignores waiting replays
     - ``a replay or NAK NOP waits too long``
     - A NAK arrives in the first edge, and the host keeps completing flits. Each completing beat reserves the next
       slot before the replay finds four free edges.
   * - ``slots_no_reservation``
     - replays and NOP flits ignore reservations
     - ``a reserved slot overlaps another slot`` or ``a replay or NOP slot overlaps another slot``, whichever the
       search meets first
     - A NAK arrives while the host beat that completes flit 0 is on its way. The replay starts in the first free
       edge, and flit 0's reserved slot comes while the replay is still being sent.
   * - ``slots_no_reservation_no_hold``
     - as above, and a NAK of a reserved flit is not held
     - ``replay reads a beat before it is written``
     - The partner NAKs the newest flit in the edge after its reservation. The replay starts at once and reads beat 0
       from the history before the flit has been sent.
   * - ``slots_no_withdrawal``
     - an ACK request withdraws no NAK request
     - ``a NAK NOP starts with a NAK that an earlier ACK request covered``
     - A NAK is requested, and the NAK NOP is chosen in the same edge as an ACK request that covers it. The NOP
       starts with that NAK in the next edge.
   * - ``slots_no_cancel``
     - a chosen NAK NOP starts although its NAK was withdrawn
     - ``a NAK NOP starts with no NAK to send``
     - The same trace, with the queue empty when the NOP starts.
   * - ``slots_withdraw_all``
     - a window as large as the number range
     - ``a NAK request that no ACK request covers is withdrawn``
     - A NAK is requested, and a fresh ACK one behind it removes it.

The following checks have not been seen to fail, because no variant of a stated rule reaches them. They stay in as
guards of the model itself.

* Message model: ``payload delivered out of order``, ``payload taken as a duplicate is not an old flit``, and the
  liveness property, since a variant that stops the link trips the deadlock check first.
* Slot model: the flit buffer and parity 2 register checks, ``beat 3
  launched after the latency budget``, ``a payload or ACK NOP waits too long`` and the range of the word count.

Findings and decisions
======================

Both models find no error with the plan's rules and the rules below. The variants reproduce the failures that the design review
(*Mousehole-FEC: design review*) found for the history banks, the slot reservation, the replay timer, the ACK refresh
and the selective NAK in payload flits. The models add the following, each stated as the rule that the RTL must keep.

* **History access stages.** A payload beat is written to the history in the edge that moves it from the flit buffer
  or the parity 2 register into the injector. A replay reads beat ``k`` in the edge before it injects beat ``k``. With
  the bank given by ``beat[1]``, the only payload write and replay read in one edge are the payload's beat 3 (bank 1)
  and the next replay's beat 0 (bank 0).
* **Ready held for a waiting replay.** ``host_tx_ready`` is low in every edge in which the next host beat would
  complete a flit while the head of the replay queue may start, or a NAK NOP is due, and neither starts in that edge.
  Without this rule a host at full rate reserves every slot and a replay waits for ever. With it, a replay or NAK NOP
  that may start waits at most 12 edges, the bound that the model checks.
* **NAK of a reserved flit.** A sequence number belongs to the outstanding range from the reservation of its flit. A
  partner NAK of a flit that is reserved and not yet started is queued and waits, like a NAK of a flit whose slot has
  started, until that flit has left. The replay queue is served in order, so a held head also holds the entries behind
  it. The reservation alone already keeps such a replay behind its flit: with the hold removed, the slot model found no
  error in 1,994,900 states. The hold is kept as a second guard.
* **Reservation records.** At most three payload flits are between reservation and launch. ``host_tx_ready`` is low
  when the next beat would reserve a fourth.
* **ACK NOP.** An ACK NOP starts only in an edge whose four injector cycles miss the running slot and every
  reservation, and not in an edge that accepts a host beat reserving a slot that starts within four edges. A payload
  reservation clears a due ACK, because beat 3 of that flit takes the ACK fields when it is built.
* **Messages that can occur.** With the ACK refresh and the withdrawn NAK below, a partner ACK is always the last one or inside the outstanding
  range, and a partner NAK names an outstanding flit or the next number. A NAK of the next number is normal: the
  partner saw a bad flit while it expected our next flit. It is ignored, unless that flit is already reserved (see
  above). Any other ACK or NAK comes only from a fault or a reset and is ignored.
* **Withdrawn NAK.** A selective NAK that is due but not yet sent is withdrawn when a good payload flit advances the
  expected number. Otherwise the partner receives a NAK of a flit that it may already have released, which it
  ignores, or replays a flit that we already hold. At the transmitter the ACK request that follows the advance
  withdraws every waiting NAK request that it covers, and a NAK NOP already chosen for a withdrawn NAK is cancelled.
* **NAK table order.** Within one partner flit the ACK retires covered entries before its NAK is looked up, and a
  partner ACK retires covered entries whether or not it is inside the outstanding range.
* **NAK table records.** The injector records a payload flit made uncorrectable only if its number is outstanding in
  the transmitter's window when it is injected. A replay of a flit that has already been acknowledged is counted as
  injected but not recorded, since the partner will not NAK it. The model records a flit if it is still outstanding
  when it arrives at the partner. A record that reaches the table after the ACK that covers it, which the model leaves out, is retired as
  missed by the next ACK.
* **Meaning of the NAK counts.** A partner that keeps every rule can leave a flit made uncorrectable without a NAK in
  three ways: the flit is a replay that it already holds while its ACK is on the way, the flit is a second loss after
  its one NAK for the expected number has been sent, or a timed replay of the flit arrives good before its pending
  NAK has left, which cancels the NAK. The flit then counts in ``rx_nak_missed``. In the first case the partner's NAK
  of its next expected number counts in ``rx_nak_unmatched``. These counters describe what the partner did, and
  neither is by itself a partner fault.
* **Replay timer.** The timer is required for progress, not only for speed. Without it, a lost last payload flit, or
  one lost ACK NOP, stops the link for good.

Counterexamples as bench cases
==============================

Each error trace is a case of the self-checking testbench. The table names the bench run that covers it. Each case
was reached in its run when the run was written, by checks that the run prints on failure (for example the number of
NAKs held for a reserved flit); the traces themselves are examples, so a run covers the case and not the exact trace.

.. list-table::
   :header-rows: 1
   :widths: 28 16 56

   * - counterexample
     - bench run
     - what the run must show
   * - ``protocol_no_timer``
     - ``lost_ack``
     - The partner's NAK of the last flit before the host stops is lost, and our replay timer resends that flit.
   * - ``protocol_no_timer_nop_loss``
     - ``lost_ack``
     - A lost partner ACK NOP with the window full, recovered by the timed replay and the fresh ACK on its duplicate.
   * - ``protocol_no_refresh``, ``protocol_no_refresh_lenient``
     - ``replay``
     - Replays, by NAK and by the timer, across the sequence wrap carry the current ACK in their DLP, and no old ACK
       releases a flit.
   * - ``protocol_nak_in_payload``
     - ``replay``
     - A replayed flit carries no selective NAK, only the current ACK, even when a NAK was pending when it was first
       sent.
   * - ``protocol_short_numbers``
     - ``lost_ack``
     - A timed replay of a flit that the partner already holds is taken as a duplicate and draws a fresh ACK.
   * - ``protocol_no_retire``
     - ``injection``
     - A flit made uncorrectable, NAKed, replayed and acknowledged leaves the NAK table, and a later flit of the same
       number after the wrap is matched afresh.
   * - ``protocol_missed``
     - ``lost_ack``
     - A timed replay that crosses the partner's ACK is made uncorrectable. It is counted missed, the partner's NAK of
       the next number counts as unmatched, and no replay follows from that NAK.
   * - ``slots_bank_by_seq``
     - ``replay``
     - A selective NAK of flit N-1 right after flit N, so that the replay's first read meets the write of beat 3.
   * - ``slots_no_priority_hold``
     - ``replay``
     - At full rate with the host always valid, every NAKed flit is replayed within the stated wait.
   * - ``slots_no_reservation``
     - ``alignments``
     - NAKs in every edge around a reservation, in all 16 alignments, with every accepted flit inside its budget.
   * - ``slots_no_reservation_no_hold``
     - ``alignments``
     - A NAK of the newest reserved flit before its slot starts, which is replayed only after that flit has left.
