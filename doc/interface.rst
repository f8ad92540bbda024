Chattahoochee-PEA interface
===========================

This page gives everything that is seen at the ports of ``pea``: the ports, the stream protocols, the register map, and the outcome wherever two requests can meet on one address or resource. The function behind it is in the specification (``specification.rst``).

Ports
-----

=================  =====  ====  ==========  =============================================
Port               Dir    Bits  Clock       Use
=================  =====  ====  ==========  =============================================
``core_clk``       in     1                 core clock, 900 MHz
``core_rst_n``     in     1     async       core reset, active low
``hclk``           in     1                 AHB clock, 400 MHz, asynchronous to core_clk
``hresetn``        in     1     hclk        AHB reset, active low, released on hclk
``pix_valid``      in     1     core_clk    pixel beat valid
``pix_data``       in     128   core_clk    16 pixels, pixel *i* in bits 8i+7:8i
``pix_last``       in     1     core_clk    last beat of a row load
``pix_ready``      out    1     core_clk    loader takes the beat
``res_valid``      out    1     core_clk    result record valid
``res_data``       out    64    core_clk    result record
``res_last``       out    1     core_clk    last record of a pass
``res_ready``      in     1     core_clk    host takes the record
``ahb_hsel``       in     1     hclk        AHB-Lite slave select
``ahb_haddr``      in     12    hclk        byte address
``ahb_htrans``     in     2     hclk        transfer type
``ahb_hwrite``     in     1     hclk        write
``ahb_hsize``      in     3     hclk        transfer size
``ahb_hwdata``     in     32    hclk        write data
``ahb_hready``     in     1     hclk        bus ready (previous transfer done)
``ahb_hreadyout``  out    1     hclk        slave ready
``ahb_hresp``      out    1     hclk        0 OKAY, 1 ERROR
``ahb_hrdata``     out    32    hclk        read data
``irq``            out    1     hclk        interrupt, level, active high
``scan_en``        in     1     both        scan shift enable, 0 in functional mode
``scan_in``        in     16    both        scan chain inputs
``scan_out``       out    16    both        scan chain outputs
=================  =====  ====  ==========  =============================================

Every output comes from a register. Every input is sampled at the next clock edge, by registers (and ``res_ready`` also by the result store's chip enable, so that the drain keeps one record per cycle), and no input reaches an output within a cycle.

Port timing
~~~~~~~~~~~

==================  =====================  ==========================================
Ports               Budget outside         Reason
==================  =====================  ==========================================
``pix_*``           445 ps in and out      the frame buffer abuts the west edge
``res_*``           555 ps in and out      the host interface is across the die
``ahb_*``, ``irq``  1.1 ns in and out      AHB fabric on hclk
``hresetn``         1.1 ns in              released synchronously like an AHB input
``scan_*``          2.0 ns at 10 ns        scan shift mode only
==================  =====================  ==========================================

Streams
-------

Both streams transfer on a rising ``core_clk`` edge at which valid and ready are both high. A source must hold valid and the payload until the transfer, and may not make valid depend on ready. ``pix_ready`` and ``res_valid`` are low while ``core_rst_n`` is low, from the cycle the reset starts.

Pixel stream
~~~~~~~~~~~~

A row load is 160 beats with ``pix_last`` on the 160th. The beat order and the framing rule are in the specification (Window loader). ``pix_ready`` is high only while a granted bank waits for a row, and it may be low in any cycle. With the banks granted and ``pix_valid`` held high, one beat is taken every cycle across row boundaries, so a load of 8 rows takes 1,280 cycles.

Result stream
~~~~~~~~~~~~~

One record per transfer, in PE index order within a pass, passes in collection order. ``res_last`` is high with the last record of each pass. While ``res_ready`` is high and a pass is ready, one record is sent every cycle, except while the next pass is being collected (about 70 cycles), because the result store has one port and the collect writes take it. The record layout is in the specification (Result collection).

AHB-Lite slave
--------------

The slave accepts an address phase when ``ahb_hsel``, ``ahb_hready`` and ``ahb_htrans[1]`` are high. IDLE and BUSY transfers get a zero-wait OKAY. Every other transfer reaches the core through the crossing, so its data phase has wait states (about 5 hclk cycles). Write data is taken in the first data-phase cycle, and the request is launched no earlier than the end of the second. An ERROR response takes two cycles, as AHB-Lite requires. Only word accesses at word-aligned addresses are served. ``ahb_hrdata`` takes the core's response once the acknowledge has crossed, at the edge that begins the last cycle of the data phase, or the first cycle of an ERROR response, and holds it until the next acknowledge arrives. A host reset clears it.

Register map
~~~~~~~~~~~~

All registers are in the core domain. Reserved bits read as zero and ignore writes.

===========  ===============  ======  =============================================================
Offset       Name             Access  Fields
===========  ===============  ======  =============================================================
0x000        ``CTRL``         RW      [2] ARM, [3] REFILL
0x004        ``START_PC``     RW      [7:0] start address
0x008        ``BANK_REQ``     RW      [PE_ROWS-1:0] requested owner, 1 loader, 0 array
0x00C        ``BANK_STATUS``  RO      [7:0] owner in effect (1 loader), [15:8] loaded flags
0x010        ``STATUS``       RO      [0] RUNNING, [1] LOADER_BUSY, [2] FRAME_ERROR, [3] FULL,
                                      [6:4] free pass slots, [9:8] next pass number,
                                      [12:10] complete passes not yet drained
0x014        ``IRQ_STATUS``   RW1C    [0] SIGNAL, [1] HALTED, [2] FRAME, [3] FULL, [4] LOADED
0x018        ``IRQ_ENABLE``   RW      same bits as IRQ_STATUS
0x01C        ``COMMAND``      WO      [0] START, [1] HALT; write 1 to act, reads 0
0x400-0x7FC  ``PROGRAM``      RW      program store word ``(offset - 0x400) / 4``, while halted
===========  ===============  ======  =============================================================

``LOADER_BUSY`` is high from the first beat of a row until its last word is written. After a framing error it falls once the complete groups are written, and stays low while the loader drops or holds. ``IRQ_STATUS`` bits are set by their events and cleared by writing 1. ``irq`` is high while any bit of ``IRQ_STATUS & IRQ_ENABLE`` is set, after the synchronizer delay. Writing 1 to ``IRQ_STATUS.FRAME`` also clears ``STATUS.FRAME_ERROR`` and lets the loader resume.

Interrupt events:

=========  ===============================================================
Bit        Set when
=========  ===============================================================
SIGNAL     a ``SIGNAL`` instruction is executed
HALTED     a ``HALT`` instruction stops the program
FRAME      a framing error is found
FULL       the last free pass slot is taken
LOADED     a load completes (every loader-owned bank loaded, loader idle).
           A bank under a release request is still loader-owned when its
           row completes.
=========  ===============================================================

Error responses
~~~~~~~~~~~~~~~

=====================================================  ========  =======================
Access                                                 Response  Effect
=====================================================  ========  =======================
``ahb_hsize`` other than a word                        ERROR     none
address not a multiple of 4                            ERROR     none
address not in the map                                 ERROR     none
``PROGRAM`` read or write while RUNNING                ERROR     none
any access while the core is in reset or not ready     ERROR     none
access in flight when ``core_rst_n`` is asserted       ERROR     may have taken effect
=====================================================  ========  =======================

A write to a read-only register is ignored with OKAY.

Where requests meet
-------------------

=================================================  =============================================================
Case                                               Outcome
=================================================  =============================================================
``BANK_REQ`` changes while the bank's owner is     The grant follows only when the owner has drained: the array
using it                                           pipeline after two cycles, the loader at the end of its row.
                                                   ``BANK_STATUS`` shows the owner in effect.
Array instruction reaches a loader-owned bank      The access is dropped. Reads leave OPR and the RF unchanged.
Loader has no granted, unloaded bank               ``pix_ready`` stays low. Beats wait at the port.
Release request while the loader loads that bank   The row completes first, then the bank is granted to the
                                                   array and the loader stops or moves to its next bank.
``PROGRAM`` access against fetch                   Refused with ERROR while RUNNING, decided in the core domain.
``COMMAND.START`` while RUNNING                    Ignored.
``COMMAND`` with START and HALT both set           HALT wins, START is ignored.
Host access in the cycle the armed start happens   The host access is performed first (a ``PROGRAM`` access
                                                   is served, a new ``START_PC`` is used), and the start
                                                   follows in the next cycle.
``CTRL.ARM`` with a complete load and a running    The start waits until the sequencer halts.
sequencer
Collect write and drain read in one cycle          The collect write takes the store; the drain pauses while
                                                   a pass is collected.
``COLLECT`` with no free pass slot                 The sequencer waits; ``STATUS.FULL`` shows it.
Two writes to one register from the host and the   The core event (loader, sequencer) applies after the host
core in one cycle (``IRQ_STATUS``, ``CTRL.ARM``,   write: an event in the same cycle as a clearing write stays
``BANK_REQ``)                                      set, and run after load clears ARM and the BANK_REQ bits
                                                   it hands back.
``core_rst_n`` asserted during an AHB access       ERROR unless its acknowledge reached the hclk side before
                                                   the core-ready bit fell there; the access may have taken
                                                   effect. OKAY always means performed.
``hresetn`` asserted during an AHB access          A toggled request completes in the core; the response is
                                                   discarded. A write not yet toggled may be lost or carry
                                                   undefined data. The next access waits for the crossing.
Access in the first hclk cycle after ``hresetn``   Taken normally. After a reset held at one edge that
rises                                              missed ``ahb_hreadyout``, it waits one cycle, or for the
                                                   access in progress if the reset missed the slave.
Access in the first hclk cycle after               ERROR until core ready is seen, then normal.
``core_rst_n`` rises                               The core is ready at the 20th ``core_clk`` edge
                                                   after the rise (21st if the rise meets the reset
                                                   synchronizer's setup window), and the hclk side
                                                   sees it two or three hclk edges later.
Beat in the first cycle after ``core_rst_n``       Not taken (``pix_ready`` low until a bank is granted).
rises
=================================================  =============================================================

Reset values
~~~~~~~~~~~~

Every register reads zero after a core reset, except ``STATUS`` (free slots 4). After a host reset ``ahb_hreadyout`` is 1, ``ahb_hresp`` 0, ``ahb_hrdata`` 0 and ``irq`` 0.
