Paulownia-FBC interface
=======================

This document gives what you see at the block's ports and registers. The
code of a tile, the header order and the cycle count are defined in the
specification (doc/specification.rst).

Ports
-----

Every stream output and every AXI4-Lite output is driven straight from a
register, except that the AXI4-Lite ready and response valid outputs
(``s_axil_awready``, ``s_axil_wready``, ``s_axil_bvalid``,
``s_axil_arready``, ``s_axil_rvalid``) are their registers ANDed with
``s_axil_aresetn``. Streams follow AXI4-Stream and the control port follows
AXI4-Lite, both sampled on the rising edge of their clock.

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 12 50

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``clk``
     - in
     - 1
     -
     - Core clock, 850 MHz; 100 MHz in scan shift
   * - ``rst_n``
     - in
     - 1
     - ``clk``
     - Core reset, synchronous, active low, at least 4 cycles
   * - ``s_pix_tvalid``
     - in
     - 1
     - ``clk``
     - Pixel beat valid
   * - ``s_pix_tready``
     - out
     - 1
     - ``clk``
     - Pixel beat accepted
   * - ``s_pix_tdata``
     - in
     - 80
     - ``clk``
     - One row of a tile, sample i (column i) in [10i+9:10i], unsigned
   * - ``s_pix_tuser``
     - in
     - 24
     - ``clk``
     - Tile column [9:0], tile row [19:10], component [21:20], frame start
       [22], frame end [23]; equal on all eight beats of a tile
   * - ``s_pix_tlast``
     - in
     - 1
     - ``clk``
     - On the eighth beat of a tile
   * - ``m_pay_tvalid``
     - out
     - 1
     - ``clk``
     - Payload beat valid
   * - ``m_pay_tready``
     - in
     - 1
     - ``clk``
     - Payload beat accepted
   * - ``m_pay_tdata``
     - out
     - 128
     - ``clk``
     - Payload bytes, byte i in [8i+7:8i]
   * - ``m_pay_tid``
     - out
     - 4
     - ``clk``
     - Context [1:0] (0 to 2), lane [3:2]
   * - ``m_pay_tuser``
     - out
     - 56
     - ``clk``
     - See the payload TUSER table
   * - ``m_pay_tlast``
     - out
     - 1
     - ``clk``
     - Last beat of a tile
   * - ``m_hdr_tvalid``
     - out
     - 1
     - ``clk``
     - Header word valid
   * - ``m_hdr_tready``
     - in
     - 1
     - ``clk``
     - Header word accepted
   * - ``m_hdr_tdata``
     - out
     - 64
     - ``clk``
     - Eight headers, tile 8w+i in [8i+7:8i]
   * - ``m_hdr_tlast``
     - out
     - 1
     - ``clk``
     - Word holds the header of a frame's last tile
   * - ``s_axil_aresetn``
     - in
     - 1
     - ``ctl_clk``
     - Control reset, synchronous, active low, at least 2 ``ctl_clk``
       cycles, and at least 8 ``clk`` cycles after ``rst_n`` ends when both
       were asserted together (see the reset rows under Requests that
       meet)
   * - ``s_axil_awvalid``, ``s_axil_awready``, ``s_axil_awaddr``
     - in, out, in
     - 1, 1, 8
     - ``ctl_clk``
     - Write address
   * - ``s_axil_wvalid``, ``s_axil_wready``, ``s_axil_wdata``,
       ``s_axil_wstrb``
     - in, out, in, in
     - 1, 1, 32, 4
     - ``ctl_clk``
     - Write data
   * - ``s_axil_bvalid``, ``s_axil_bready``, ``s_axil_bresp``
     - out, in, out
     - 1, 1, 2
     - ``ctl_clk``
     - Write response: OKAY (0) or SLVERR (2)
   * - ``s_axil_arvalid``, ``s_axil_arready``, ``s_axil_araddr``
     - in, out, in
     - 1, 1, 8
     - ``ctl_clk``
     - Read address
   * - ``s_axil_rvalid``, ``s_axil_rready``, ``s_axil_rdata``,
       ``s_axil_rresp``
     - out, in, out, out
     - 1, 1, 32, 2
     - ``ctl_clk``
     - Read data and response
   * - ``ctl_phase``
     - out
     - 1
     - ``clk``
     - High in the ``clk`` cycle that ends with a rising edge of
       ``ctl_clk``
   * - ``scan_en``
     - in
     - 1
     - ``clk``
     - Scan shift enable; opens every clock gate
   * - ``test_mode``
     - in
     - 1
     - static
     - Test mode; holds the divider's gate open
   * - ``scan_in``
     - in
     - 16
     - ``clk``
     - Scan chain inputs, connected by the flow
   * - ``scan_out``
     - out
     - 16
     - ``clk``
     - Scan chain outputs, tied low in the RTL

The AXI4-Lite port runs on ``ctl_clk``, which is inside the block. Its
master runs on ``clk``, and its registers that drive or sample ``s_axil_*``
ports load only at the ``clk`` edges that end a cycle in which
``ctl_phase`` is high, which are the ``ctl_clk`` edges.

Payload TUSER
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Bits
     - Content
   * - [15:0]
     - Tile number
   * - [25:16]
     - Tile column, from the pixel TUSER
   * - [35:26]
     - Tile row
   * - [37:36]
     - Component
   * - [39:38]
     - Beat index within the tile, from 0
   * - [55:40]
     - Cycle count, on the last beat; zero on the others

Registers
---------

Registers are 32 bits wide at byte addresses. An address with bits [1:0]
not zero, or one that is not listed, reads 0 with SLVERR and refuses writes
with SLVERR. A write to a read-only register is refused with SLVERR.

.. list-table::
   :header-rows: 1
   :widths: 10 16 8 14 52

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - ``IDENT``
     - RO
     - 0x46424331
     - Block identifier
   * - 0x04
     - ``CAPABILITY``
     - RO
     - 0x00600833, or 0x00600834 in ``paulownia_fbc_l4``
     - [3:0] lanes (``LANES``), [7:4] contexts per lane (3), [11:8] slots
       per lane (8), [23:16] step bound (96)
   * - 0x08
     - ``BUDGET``
     - RW
     - 64
     - [6:0] tile budget in bytes, [31:7] read 0. A write forms a new
       value from the strobed bytes of ``s_axil_wdata`` and the register's
       other bytes. A new value from 16 to 64 is taken with OKAY, and any
       other is refused with SLVERR. A write with no strobe set changes
       nothing and gets OKAY.
   * - 0x0C
     - ``STATUS``
     - RO
     - 0x1 in a core reset, then 0x4
     - [0] core reset asserted, [1] the header window has no room for the
       next number and the 7 that an alignment can skip, and the pixel
       stream is held off from the next cycle. The one-cycle wait after
       each number does not set it. [2] idle: no tile partly collected or
       queued in the assembler, and nothing in the wavelet, lanes, packer,
       window or header queue. A header word that waits for the next frame
       start does not clear it.
   * - 0x10
     - ``DROPPED``
     - RO
     - 0
     - Malformed tiles dropped and counted since the core reset, wrapping.
       Each of them also takes a tile number and a zero header. A dropped
       tile is counted when the beat that makes it malformed leaves the
       input queue, so ``DROPPED`` can be up to two below the malformed
       tiles that the port has taken
   * - 0x14
     - ``TILES``
     - RO
     - 0
     - Tiles coded since the core reset, wrapping. Dropped tiles are not
       counted. A tile is counted at its last decision, when its header
       enters the window, before its payload and header leave

``DROPPED``, ``TILES`` and ``STATUS`` are kept in the core domain and are
reset by ``rst_n``. ``BUDGET`` is reset by ``s_axil_aresetn``.

AXI4-Lite transfers
~~~~~~~~~~~~~~~~~~~

A write is taken when both ``s_axil_awvalid`` and ``s_axil_wvalid`` are
high and no write response is waiting. ``s_axil_awready`` and
``s_axil_wready`` are then high together for that one cycle, and
``s_axil_bvalid`` rises in the next cycle. A read is taken when
``s_axil_arvalid`` is high and no read response is waiting, and
``s_axil_rvalid`` rises in the next cycle. One write and one read can be
outstanding at once.

Requests that meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Requests
     - Outcome
   * - Read and write of one register in one ``ctl_clk`` cycle
     - The read returns the value before the write.
   * - ``BUDGET`` write and the first beat of a frame-start tile
     - The register takes a write at the ``ctl_clk`` edge of its
       handshake. The assembler samples the register at the ``clk`` edge
       that accepts the first beat. A write whose handshake edge is that
       same edge or later applies to the next frame. To be safe, wait for
       ``s_axil_bvalid`` before you send the frame.
   * - Wavelet writing a slot, context reading a slot
     - Never on one address: a slot is written only while free and read
       only when complete.
   * - Two or more lanes finishing tiles in one cycle
     - Every header is taken into the window in that cycle; their order
       on the header stream is the tile-number order.
   * - Header window entry written, and the same entry due to retire
     - A header written in one cycle can retire in the next at the
       earliest.
   * - Header queue write and read of the single-port SRAM in one cycle
     - The write goes first and the read waits a cycle. Only the gap
       between header words changes.
   * - Payload beats of several contexts ready together
     - The packer serves lanes in turn, and a lane's queue keeps the
       order in which its contexts pushed the beats. The order between
       tiles is free.
   * - ``rst_n`` asserted alone
     - A stream transfer at the edge that first samples ``rst_n`` low
       still completes, because its ready and valid were set before the
       reset. From the next edge on, the pixel, payload and header streams
       complete no transfer until ``rst_n`` has been sampled high. Tiles in flight are lost. AXI4-Lite goes on and reads the
       core counters as 0. ``ctl_clk`` keeps running.
   * - ``s_axil_aresetn`` asserted alone
     - The AXI4-Lite ready and response valid outputs are low while the
       port is low, so no transfer completes at a ``ctl_clk`` edge at which
       it is low, the edge that first samples it low included. No transfer
       completes either up to and including the edge after the one that
       samples it high. ``BUDGET`` returns to 64 at the second ``ctl_clk``
       edge that samples ``s_axil_aresetn`` low. A frame whose first beat
       is taken at that edge or before keeps the old budget, and one that
       starts after it gets 64. Tiles in flight and the streams are not
       affected. ``ctl_clk`` keeps running.
   * - Both resets asserted together
     - As both rows above. ``ctl_clk`` keeps running at half the ``clk``
       rate, and ``ctl_phase`` goes on marking its edges. The AXI4-Lite
       ready and response valid outputs are low from the port. In the
       cycle after ``rst_n`` is sampled high the divider's phase restarts,
       which can lengthen one ``ctl_clk`` period to three ``clk`` periods.
       Two rising edges of ``ctl_clk`` are never less than two ``clk``
       periods apart. ``s_axil_aresetn`` must stay low for at least 8
       ``clk`` cycles (4 ``ctl_clk`` periods) after ``rst_n`` is released,
       so that the control registers take their reset from a ``ctl_clk``
       of known phase, in four-state simulation too.
   * - A malformed tile and the header window
     - The dropped tile takes the next number like a well-formed tile and
       writes a header of 0 with the frame end flag of its first beat. No
       number, skipped numbers included, is ever 64 or more ahead of the
       oldest header not yet retired, however fast malformed tiles
       arrive. Up to two beats taken before the pixel stream is held off
       wait in the assembler until the window has room.
   * - An access in the first cycle after a reset ends
     - After ``rst_n`` ends, ``s_pix_tready`` is high in the next cycle,
       and a beat taken then is handled like any other. After
       ``s_axil_aresetn`` ends, the first transfer can complete at the
       second ``ctl_clk`` edge after the one that samples it high, and not
       before.
