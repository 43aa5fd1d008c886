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
``scan_clk``             in     1     --         tester clock, 10 ns, used only in test mode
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

The AXI4-Lite port has the signals ``awaddr``, ``awvalid``, ``awready``, ``wdata``, ``wstrb``, ``wvalid``, ``wready``,
``bresp``, ``bvalid``, ``bready``, ``araddr``, ``arvalid``, ``arready``, ``rdata``, ``rresp``, ``rvalid`` and ``rready``,
each with the prefix ``s_axi_``. Addresses are byte addresses of 32-bit registers, and bits 1:0 are ignored.
``wstrb`` is ignored and every write writes the whole register.

No port accepts a transfer while the logic behind it is in reset. ``host_tx_ready`` is low while the transmit domain is
in reset or disabled. ``s_axi_awready``, ``s_axi_wready`` and ``s_axi_arready`` are low while the register domain is in
reset. Beats on ``phy_rx`` while the receive domain is in reset or disabled are dropped.

Register map
============

==========  =================  ====  ===========  ======================================================
address     name               type  reset        fields
==========  =================  ====  ===========  ======================================================
0x0000      ``ID``             RO    0x4D48_0100  block identifier and version
0x0004      ``CTRL``           RW    0x0000_0003  [0] tx_enable, [1] rx_enable, [2] inject_enable
0x0008      ``STATUS``         RO    --           [0] rx_locked, [1] tx_clock_on, [2] rx_clock_on,
                                                  [3] tx_window_full, [4] tx_in_reset, [5] rx_in_reset,
                                                  [6] command_busy
0x000C      ``PACE``           RW    0x0000_2408  [7:0] flits, [15:8] cycles
0x0010      ``REPLAY_TIMEOUT`` RW    0x0000_0400  [15:0] cycles without ACK progress before a timed replay;
                                                  0 stops the timer
0x0014      ``LOG_MASK``       RW    0x0000_003F  [5:0] bit ``c - 1`` enables event code ``c``
0x0018      ``COUNTER_CLEAR``  WO    --           write 1 to bit ``k`` to clear ``COUNTER[k]``; reads 0
0x001C      ``GEN_START``      RW    0            write 1 to bit ``g`` to start generator ``g`` at
                                                  ``GEN_ENTRY[g]``; reads [g] generator running
0x0020+4g   ``GEN_ENTRY[g]``   RW    0            [7:0] first schedule entry of generator ``g``
0x0040+4w   ``SCHED_DATA[w]``  RW    0            word ``w`` (0 to 3) of the schedule staging entry
0x0050      ``SCHED_CMD``      RW    0            write: [7:0] entry, [8] 1 write, 0 read;
                                                  read: [7:0] last entry, [31] busy
0x0060      ``LOG_COUNT``      RO    0            [7:0] records available (0 to 128)
0x0064      ``LOG_POP``        WO    --           any write removes the oldest record
0x0070+4w   ``LOG_DATA[w]``    RO    0            word ``w`` (0 to 3) of the oldest record
0x0100+4k   ``COUNTER[k]``     RO    0            32-bit event counters, wrapping
==========  =================  ====  ===========  ======================================================

A read of an address not in the map returns 0 with ``DECERR``. A write to such an address or to a read-only register
has no effect and returns ``DECERR``. Other accesses return ``OKAY``. ``GEN_ENTRY`` exists for ``g`` from 0 to
``INJECTORS - 1``. ``PACE.cycles`` of zero is taken as 4, and ``PACE.flits`` of zero stops new flits.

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
and read the value of the last snapshot, which is at most 64 ``clk_rx`` cycles old while the receive clock runs.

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
15:11      --               zero
31:16      first            eligible flits passed over before the first injection
47:32      period           eligible flits from one injection to the next; 0 is taken as 1
55:48      count            injections before the entry ends; 0 is taken as 1
63:56      --               zero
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
31:0       time         ``clk_rx`` cycles since the receive reset ended, wrapping
35:32      code         1 uncorrectable flit, 2 CRC error, 3 unmatched NAK, 4 missed NAK,
                        5 lock acquired, 6 lock lost
37:36      verdict      the flit's verdict, for codes 1 and 2
47:38      seq          the sequence number, for codes 3 and 4
50:48      corrected    codewords corrected, one bit each, for codes 1 and 2
53:51      failed       codewords uncorrectable, one bit each, for codes 1 and 2
127:54     --           zero
=========  ===========  ==============================================================

Requests that meet
==================

Where two requests meet on one address or resource, the outcome is fixed as follows.

=====================================================  ==========================================================
case                                                   outcome
=====================================================  ==========================================================
AXI read and write to one register in one cycle        the write is taken first; the read returns the new value
schedule write while a generator reads that entry      the write is done first; the generator reads the new entry
                                                       one cycle later
``SCHED_CMD`` written while busy                       ignored; ``SCHED_CMD.busy`` stays set for the first command
``SCHED_CMD`` or ``GEN_START`` while tx is in reset    ignored; ``STATUS.tx_in_reset`` is set
counter clear while the counter counts                 the clear wins; the count of that cycle is lost
``LOG_POP`` with an empty log                          ignored
event log read while a record is written               ``LOG_COUNT`` and ``LOG_DATA`` show the new record a few
                                                       cycles later, once its pointer has crossed
event while the log is full                            the record is dropped and ``log_dropped`` counts it
selective NAK for a flit still being sent              queued; the replay starts after that flit has left
two NAKs for one flit                                  one replay if the second arrives while the first is queued,
                                                       two otherwise; NAK matching counts it once
replay while a payload flit is waiting                 the replay goes first unless the payload flit holds a
                                                       reservation; a reserved flit is never delayed
ACK outside the outstanding range                      ignored
access in the first cycle after the cfg reset ends     accepted as in any other cycle
host beat in the first cycle after the tx reset ends   not accepted; ``host_tx_ready`` rises one cycle later
PHY beat in the first cycle after the rx reset ends    counted as the first beat of the first flit window
=====================================================  ==========================================================
