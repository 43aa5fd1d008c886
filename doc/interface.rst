======================================
Mousehole-FEC: ports and registers
======================================

This note gives what is seen at the ports and registers of ``mousehole_fec``. Flit format, codes and protocol rules are
in the plan (*Mousehole-FEC: the plan*). All ports are synchronous to the clock named, sampled and launched on its rising
edge.

Ports
=====

=======================  =====  ====  =========  =============================================================
port                     dir    bits  clock      meaning
=======================  =====  ====  =========  =============================================================
``clk_tx``               in     1     --         transmit clock, 888.9 ps, from the PHY PLL
``clk_rx``               in     1     --         receive clock, 888.9 ps, recovered, asynchronous to the others
``clk_cfg``              in     1     --         register clock, 1777.8 ps, edge-aligned with ``clk_tx``
``scan_clk``             in     1     --         tester clock, at most 100 MHz with a high phase of at most
                                                 5 ns, used only in test mode
``rst_tx_n``             in     1     async      transmit domain reset, active low
``rst_rx_n``             in     1     async      receive domain reset, active low
``rst_cfg_n``            in     1     async      register domain reset, active low
``phy_tx_data``          out    512   clk_tx     flit beat to the PHY
``phy_tx_valid``         out    1     clk_tx     beat valid; high for the four beats of each flit
``phy_rx_data``          in     512   clk_rx     beat from the PHY
``phy_rx_valid``         in     1     clk_rx     beat valid; gaps may fall anywhere
``host_tx_data``         in     512   clk_tx     64 TLP bytes, byte ``k`` in bits ``8k+7:8k``
``host_tx_valid``        in     1     clk_tx     host offers a beat
``host_tx_ready``        out    1     clk_tx     beat accepted when valid and ready are both high
``host_rx_data``         out    512   clk_rx     corrected beat of a reported flit
``host_rx_valid``        out    1     clk_rx     beat valid; no ready, the host always accepts
``host_rx_last``         out    1     clk_rx     fourth beat of the flit
``host_rx_verdict``      out    2     clk_rx     verdict on the fourth beat, zero otherwise
``s_axi_*``              --     --    clk_cfg    AXI4-Lite slave, 16-bit address, 32-bit data
``test_mode``            in     1     static     1 in the test modes
``test_occ_sel``         in     1     static     capture domain: 0 tx, 1 rx
``scan_en``              in     1     scan_clk   1 in shift
``scan_in``              in     16    scan_clk   chain inputs: 0 to 7 tx, 8 to 13 rx, 14 and 15 cfg
``scan_out``             out    16    scan_clk   chain outputs, low outside shift
=======================  =====  ====  =========  =============================================================

``phy_tx_data`` keeps the last beat sent while ``phy_tx_valid`` is low, and ``host_rx_data`` keeps the last beat
sent while ``host_rx_valid`` is low. Neither carries meaning then.

AXI4-Lite transfers
-------------------

The AXI4-Lite port has the signals ``awaddr``, ``awvalid``, ``awready``, ``wdata``, ``wstrb``, ``wvalid``, ``wready``,
``bresp``, ``bvalid``, ``bready``, ``araddr``, ``arvalid``, ``arready``, ``rdata``, ``rresp``, ``rvalid`` and ``rready``,
each with the prefix ``s_axi_``. Addresses are byte addresses of 32-bit registers, and bits 1:0 are ignored.
``wstrb`` is ignored and every write writes the whole register. Every edge named below is a rising edge of ``clk_cfg``.

* Writes are taken one at a time. ``awready`` is high while no address is held, ``wready`` while no data are held,
  and both only while no write response waits. Address and data can come in either order or together.
* A write takes effect at the first edge after both halves are held, and ``bvalid`` rises at that edge. Its response
  therefore comes one cycle after the later half at the earliest, and no new write is taken until ``bready``.
* ``arready`` is high while no read address is held. The register is read in the cycle after the address handshake,
  once no earlier read response waits, and ``rvalid`` rises one edge later, two cycles after the handshake at the
  earliest. A second address can be taken while ``rvalid`` waits for ``rready``, and is read after that response
  leaves. Its ``rvalid`` rises at the second edge after the earlier response's handshake at the earliest.
* A read returns the state of the register as it stands after the edge that follows its address handshake. It
  therefore sees every write whose later half was accepted at or before the edge that accepted the read address.
* No output of the port depends combinationally on an input of the port.

Resets at the ports
-------------------

Each reset pin is asserted asynchronously into its domain's synchronizer. The domain's internal reset rises at the
second rising edge of the domain's clock after the pin falls, and falls at the fourth rising edge after the pin rises,
or the fifth where the release meets the synchronizer's metastability window. In test mode the synchronizer is
bypassed and both take two edges. A pulse of any width on the pin resets the domain for at least two cycles. The clock
of a disabled domain is turned on for the reset, so a reset never depends on ``CTRL``.

No port accepts a transfer while the logic behind it is in reset. ``host_tx_ready`` is low from the edge at which the
internal reset rises. ``phy_tx_valid`` and ``host_rx_valid`` fall at the edge after that one, so a flit in progress
can give one more beat.

=======================  ==========================================================================================
port                     while its domain is in reset
=======================  ==========================================================================================
``host_tx_ready``        low in every cycle in which the transmit reset is asserted, and also while tx is
                         disabled
``phy_tx_valid``         low, and a flit in progress is cut short, so the PHY sees fewer than four
                         beats of it
``phy_rx_*``             beats are dropped, and also while rx is disabled
``host_rx_valid``        low, and a flit in progress on the port is cut short
``s_axi_awready``,       low in every cycle in which the register reset is asserted. A held address or data word
``s_axi_wready``,        and a waiting response are dropped, so a transfer in flight when ``rst_cfg_n`` falls
``s_axi_arready``        gets no response.
``scan_out``             unaffected, since the chains follow ``scan_en`` only
=======================  ==========================================================================================

The register port keeps answering during a tx or rx reset. During a tx reset, tx counters read 0 and ``STATUS.tx_in_reset`` is set. During an rx reset, the rx counters read their last
snapshot until the reset's flush reaches the register domain, and 0 from then on. The effect of each reset on the
logic is given in the plan (*Resets*).

Test mode at the ports
----------------------

``scan_en`` must be low whenever ``test_mode`` is low, so ``test_mode`` rises before ``scan_en`` and falls after it.
While ``scan_en`` is high, every scan flop takes its chain's data at each edge of its clock, whatever the state of
``test_mode``, and ``scan_out`` shows the chain outputs. In test mode the root enable is ignored and every leaf clock
gate is held open, so in capture a register can take a new value although its enable is low. Register contents after
test mode are therefore not specified, and each domain must be reset before it is used in function again. The
``clk_cfg`` domain's clock passes a static multiplexer, so a change of ``test_mode`` while ``clk_cfg`` or ``scan_clk``
is high can give that domain an extra edge.

Register map
============

==========  ===================  ====  ===========  ======================================================
address     name                 type  reset        fields
==========  ===================  ====  ===========  ======================================================
0x0000      ``ID``               RO    0x4D48_0100  block identifier and version
0x0004      ``CTRL``             RW    0x0000_0003  [0] tx_enable, [1] rx_enable, [2] inject_enable
0x0008      ``STATUS``           RO    --           [0] rx_locked, [1] tx_clock_on, [2] rx_clock_on,
                                                    [3] tx_window_full, [4] tx_in_reset, [5] rx_in_reset,
                                                    [6] command_busy
0x000C      ``PACE``             RW    0x0000_2408  [7:0] flits, [15:8] cycles
0x0010      ``REPLAY_TIMEOUT``   RW    0x0000_0400  [15:0] cycles without ACK progress before a timed replay,
                                                    0 stops the timer
0x0014      ``LOG_MASK``         RW    0x0000_003F  [5:0] bit ``c - 1`` enables event code ``c``
0x0018      ``COUNTER_CLEAR``    WO    --           write 1 to bit ``k`` to clear ``COUNTER[k]``
0x001C      ``GEN_START``        RW    0            write 1 to bit ``g`` to start generator ``g`` at
                                                    ``GEN_ENTRY[g]``, read [g] generator running
0x0020+4g   ``GEN_ENTRY[g]``     RW    0            [7:0] first schedule entry of generator ``g``
0x0040+4w   ``SCHED_DATA[w]``    RW    0            word ``w`` (0 to 3) of the schedule staging entry
0x0050      ``SCHED_CMD``        RW    0            write [7:0] entry, [8] 1 write, 0 read,
                                                    read [7:0] last entry, [31] busy
0x0060      ``LOG_COUNT``        RO    0            [7:0] records available (0 to 128)
0x0064      ``LOG_POP``          WO    --           any write removes the oldest record
0x0070+4w   ``LOG_DATA[w]``      RO    0            word ``w`` (0 to 3) of the oldest record, 0 when empty
0x0100+4k   ``COUNTER[k]``       RO    0            32-bit event counters, wrapping
==========  ===================  ====  ===========  ======================================================

Bits outside the listed fields read 0 and are ignored on write. A read of an address not in the map returns 0 with
``DECERR``. A write to such an address or to a read-only register has no effect and returns ``DECERR``. A read of a
write-only register returns 0 with ``OKAY``. Other accesses return ``OKAY``. ``GEN_ENTRY`` exists for ``g`` from 0 to
``INJECTORS - 1``, and ``COUNTER`` for ``k`` from 0 to 13. ``PACE`` reads back as written. ``PACE.cycles`` of zero is
taken as 4, and ``PACE.flits`` of zero stops every flit, replays and NOP flits included.

``STATUS.tx_window_full`` is set while 128 payload flits are reserved or unacknowledged. ``tx_clock_on``,
``tx_window_full``, ``tx_in_reset`` and ``command_busy`` are current. ``tx_clock_on`` stays 1 while accepted host
beats are still in the builder, so a read taken within three ``clk_tx`` edges of an accepted beat returns 1 even after
``CTRL.tx_enable`` is cleared. The exception is a beat accepted at the first ``clk_tx`` edge after the clearing write
takes effect. The root gate can then close for one cycle, and a read that returns the state after the edge at which
the write takes effect, as one does whose address is taken together with the write's later half, can return 0.
``rx_clock_on`` and ``rx_in_reset`` pass a two-flop synchronizer and lag by up to three ``clk_cfg`` cycles, and
``rx_locked`` comes with the counter snapshot. After a cfg reset, with the receive side locked, a read whose address
is taken from the eleventh ``clk_cfg`` edge after ``rst_cfg_n`` rises, or the twelfth where the release meets the
synchronizer's metastability window, returns ``rx_locked`` set. After a tx reset while tx is disabled and holds no
partial flit, the root gate is held only by the reset and its flush, so ``tx_clock_on`` and ``tx_in_reset`` read 0
from the ninth ``clk_tx`` edge after ``rst_tx_n`` rises.

Commands
--------

Schedule accesses, generator starts and tx counter clears travel to the transmit domain as commands, one at a time, and
``STATUS.command_busy`` is set from the write that asks for one until the last has been carried out. While tx is out
of reset, a command is carried out within three ``clk_cfg`` cycles of its write, which bounds both
``STATUS.command_busy`` and ``SCHED_CMD.busy``.

* ``SCHED_CMD`` starts a schedule access with the staging entry in ``SCHED_DATA``. ``SCHED_CMD.busy`` is set until it
  is done. A read copies the entry into ``SCHED_DATA``. Writes to ``SCHED_CMD`` and ``SCHED_DATA`` while
  ``SCHED_CMD.busy`` is set are ignored and return ``OKAY``.
* ``GEN_START`` starts each generator whose bit is 1 at its ``GEN_ENTRY``, which is read when the start reaches the
  transmit domain. Starting a running generator restarts it from ``GEN_ENTRY``, and drops its loaded entry and any
  entry that it was fetching. A generator reads as running until its chain ends, also while ``CTRL.inject_enable``
  holds it paused.
* Starts that arrive while a command travels are merged into one, and so are tx counter clears. A waiting schedule
  access goes first, then the starts, then the clears.
* ``COUNTER_CLEAR`` bits 0 to 4 clear the tx counters by command. Bits 5 to 13 travel to the receive domain with the
  configuration bundle, which turns the receive clock on if needed. A cleared rx counter reads 0 once the clear has
  crossed and a new snapshot has returned, within 64 ``clk_rx`` cycles, and reads its old value until then.
* ``CTRL`` and ``PACE`` act in the transmit domain from the cycle after the write. ``LOG_MASK`` reaches the receive
  domain with the configuration bundle, and ``CTRL.rx_enable`` through a two-flop synchronizer. A set ``rx_enable``
  takes effect within 20 ``clk_rx`` cycles of the write, the opening of the root gate included, and a clear within 6.
  After a receive reset the receive side uses the reset ``LOG_MASK`` (0x3F) and takes no counter clear until the
  bundle that is sent again arrives, 14 to 16 ``clk_rx`` cycles after ``rst_rx_n`` rises in the testbench's resets.
  The earliest event, a lock acquired, comes about 21 cycles after the release by the pipeline's count, so the margin
  is small. During a cfg reset the receive side uses the reset ``LOG_MASK`` from when the flush reaches it until the
  re-sent bundle arrives. The event log is flushing then, so every event that this mask enables is dropped and
  counted in ``log_dropped``.

Counters
--------

=====  ===========================  ==================================================
k      name                         counts
=====  ===========================  ==================================================
0      ``tx_payload``               new payload flits sent
1      ``tx_nop``                   NOP flits sent
2      ``tx_replay``                replayed flits sent, by NAK or by the timer
3      ``tx_inject_correctable``    flits injected and not made uncorrectable
4      ``tx_inject_uncorrectable``  flits made uncorrectable
5      ``rx_clean``                 reported flits with verdict clean
6      ``rx_corrected``             reported flits with verdict corrected
7      ``rx_uncorrectable``         reported flits with verdict uncorrectable
8      ``rx_crc_error``             reported flits with verdict CRC error
9      ``rx_nak_matched``           partner NAKs of flits that we made uncorrectable
10     ``rx_nak_unmatched``         other partner NAKs
11     ``rx_nak_missed``            flits made uncorrectable and ACKed without a NAK
12     ``rx_lock_lost``             losses of flit lock
13     ``log_dropped``              events not logged because the log was full
=====  ===========================  ==================================================

Counters 0 to 4 live in the transmit domain and read their current value. Counters 5 to 13 live in the receive domain
and read the value of the last snapshot, which is at most 64 ``clk_rx`` cycles old while the receive clock runs. A
counter counts at most one event a cycle. Counter 4 counts NOP flits made uncorrectable too, though only payload flits
are recorded for NAK matching.

Schedule entry
--------------

The schedule holds 256 entries of 128 bits. ``SCHED_DATA[0]`` is bits 31:0.

=========  ===============  =============================================================
bits       name             meaning
=========  ===============  =============================================================
7:0        next             entry that follows this one in the chain
8          last             stop after this entry
9          replays          replayed flits are eligible
10         nops             NOP flits are eligible
15:11      --               ignored, read back as written
31:16      first            eligible flits passed over before the first injection
47:32      period           eligible flits from one injection to the next; 0 is taken as 1
55:48      count            injections before the entry ends; 0 is taken as 1
63:56      --               ignored, read back as written
71:64      byte0            flit byte index of symbol 0
79:72      value0           XOR value of symbol 0; 0 leaves the symbol unused
87:80      byte1            symbol 1, as symbol 0
95:88      value1
103:96     byte2            symbol 2
111:104    value2
119:112    byte3            symbol 3
127:120    value3
=========  ===============  =============================================================

Event record
------------

The event log keeps 128 records of 128 bits in order. ``LOG_DATA[0]`` is bits 31:0.

=========  ===========  ==============================================================
bits       name         meaning
=========  ===========  ==============================================================
31:0       time         ``clk_rx`` cycles since the receive reset ended, counting only cycles in
                        which the receive domain's root gate was open, wrapping
35:32      code         1 uncorrectable flit, 2 CRC error, 3 unmatched NAK, 4 missed NAK,
                        5 lock acquired, 6 lock lost
37:36      verdict      the flit's verdict, for codes 1 and 2
47:38      seq          the sequence number, for codes 3 and 4
50:48      corrected    codewords corrected, one bit each, for codes 1 and 2
53:51      failed       codewords uncorrectable, one bit each, for codes 1 and 2
127:54     --           zero
=========  ===========  ==============================================================

Fields that do not apply to a record's code are 0. These are ``verdict``, ``corrected`` and ``failed`` for codes 3 to
6, and ``seq`` for codes 1, 2, 5 and 6.

Requests that meet
==================

Where two requests meet on one address or resource, the outcome is fixed as follows. Where the order is free, the table
says so and gives both outcomes.

Registers and commands
----------------------

==========================================================  ==============================================================
case                                                        outcome
==========================================================  ==============================================================
AXI read and write to one register in one cycle             the write is taken first and the read returns the new value
``LOG_DATA`` read in the cycle of a ``LOG_POP`` write       the read returns the record after the popped one
``SCHED_CMD`` or ``SCHED_DATA`` written while busy          ignored, ``SCHED_CMD.busy`` stays set for the first command
schedule write while a generator reads that entry           the write goes first, and a read that met it is made again,
                                                            so the generator gets the new entry
schedule write to an entry that a generator has loaded      the generator keeps the old entry until it loads it again
schedule write to an entry that a generator has fetched     the fetch is made again and the generator gets the new entry
as its next one
schedule write that reaches the schedule in the cycle in    the load takes the fetched copy, the write is not seen, and
which a generator loads its fetched copy of that entry      the generator keeps the old entry until it loads it again
``GEN_ENTRY[g]`` written while a start of ``g`` is pending  order free, the start uses the old or the new entry
``GEN_START``, ``SCHED_CMD`` or tx counter clear while tx   ignored, ``STATUS.tx_in_reset`` is set
is in reset
counter clear in the cycle in which the counter counts      the clear wins and the count of that cycle is lost
``LOG_POP`` with an empty log                               ignored
event log read while a record is written                    ``LOG_COUNT`` and ``LOG_DATA`` show the new record three or
                                                            four ``clk_cfg`` edges after it is written, once its pointer
                                                            has crossed
event while the log is full                                 the record is dropped and ``log_dropped`` counts it
``LOG_POP`` while the log is full                           the receive side sees the free place two or three ``clk_rx``
                                                            edges later, and an event before then is dropped and counted
event while the log flushes after an rx or cfg reset        the record is dropped and ``log_dropped`` counts it
==========================================================  ==============================================================

Link and flits
--------------

==========================================================  ==============================================================
case                                                        outcome
==========================================================  ==============================================================
selective NAK for a flit still being sent                   queued, and the replay starts after that flit has left
partner ACK of a flit waiting in the replay queue           the entry leaves the queue and the flit is not replayed
two NAKs for one flit                                       one replay if the second arrives while the first is queued,
                                                            two otherwise, and NAK matching counts it once
partner NAK before the record of its flit has crossed       counted as unmatched and logged
replay while a payload flit is waiting                      the replay goes first unless the payload flit holds a
                                                            reservation, and a reserved flit is never delayed
ACK outside the outstanding range                           ignored
message to the transmitter with the crossing full           dropped
record of a flit made uncorrectable with the crossing full  dropped
==========================================================  ==============================================================

First cycle after a reset
-------------------------

==========================================================  ==============================================================
case                                                        outcome
==========================================================  ==============================================================
AXI access in the first cycle after the cfg reset ends      accepted as in any other cycle
host beat in the first cycle after the tx reset ends        accepted as in any other cycle, since ``host_tx_ready`` can
                                                            rise at the edge at which the internal reset falls
PHY beat in the first cycle after the rx reset ends         taken as the first beat of the first flit window, which is not
                                                            reported, since the receiver starts unlocked
register read in the first cycle after a tx or rx reset     answered, with the values given in *Resets at the ports*
ends
==========================================================  ==============================================================
