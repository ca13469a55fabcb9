First synthesis: cell count by unit and the lane count
======================================================

The requirements plan about 50,000 cells and accept three or four lanes.
The first synthesis at four lanes and a second at three decided ``LANES``.

Both runs are ``make synth`` with Yosys 0.69 (LVT only, no full-adder cells,
the main units kept as modules), read from ``build/flow/reports/.../
synth_stat.txt``. The four-lane run used the RTL of commit ``b184131``, the
three-lane run the RTL of commit ``1dc2a02``, which differs only in
``LANES`` = 3 at the top. Counts are cells of the synthesized netlist, before the
scan swap, the tree and repair.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Unit
     - LANES = 4
     - LANES = 3
   * - ``fbc_lane``, each
     - 9,694 to 9,783
     - 9,708 to 9,777
   * - ``fbc_wavelet``
     - 12,663
     - 12,719
   * - ``fbc_header_buffer``
     - 6,350
     - 6,175
   * - ``fbc_packer``
     - 3,252
     - 2,526
   * - ``fbc_tile_assembler``
     - 2,030
     - 2,022
   * - ``fbc_control``
     - 297
     - 307
   * - top level and divider
     - 31
     - 31
   * - all cells
     - 63,549
     - 53,031
   * - buffers (BUF*)
     - 4,783
     - 3,914
   * - cells without buffers
     - 58,766
     - 49,117
   * - flops
     - 13,206
     - 11,079
   * - cell area
     - 11,000 um2
     - 9,170 um2

Three lanes come nearest the planned 50,000 cells by either count, so
``LANES`` is 3. The worst case is then one tile every 32 cycles
(``FIGURE tile_cycles 32`` in the bench's workload run), 96 cycles per
lane and 1.7 Gsample/s, inside both goals of the specification. The block
has six 64x64 banks instead of eight, seven SRAMs in all.

The lanes are about 30% larger than the plan assumed. Each holds a
four-entry beat queue of 190-bit entries (3,330 cells), the eight slot
descriptors, and three contexts whose state (64 bits of quad top planes,
the 128-bit beat under construction and the counts) moves through the
three loop stages. The wavelet's gather and drain stores account for about
1,600 of its 2,850 flops.
