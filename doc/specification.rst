Paulownia-FBC specification
===========================

Paulownia-FBC compresses reconstructed 10-bit 4:2:0 video frames into tiles
of a fixed size, so that a motion search can fetch any tile of a reference
frame at a known address. Each 8x8 tile of luma or chroma samples is
transformed by a two-level integer 5/3 wavelet, coded bitplane by bitplane
over 2x2 quads of coefficients, and cut at the frame's budget of 16 to 64
bytes. One block serves one encoder pipe, and a chip carries two.

The block is one flat level, ``paulownia_fbc``, closed in ASAP7 at 850 MHz.
It holds three coder lanes, six 1R1W 64x64 register files for the lanes'
tile slots and one single-port 256x64 SRAM for the length headers. The lane
count is the parameter ``LANES``, which the requirements allow to be 3 or 4.
The first synthesis gave about 49,800 cells without buffers at three lanes
and about 58,700 at four, so ``LANES`` is 3, the count nearest the planned
50,000 (runs/synthesis_lanes.rst).

The ports and registers are specified in the interface document
(doc/interface.rst). This document gives the function, the exact code, the
timing of a tile through the block, and the physical plan.

Data flow
---------

A tile enters at the west edge as eight beats of the 80-bit pixel stream
(``s_pix_``), one row of eight samples a beat. It leaves at the east edge as
one packet of one to four 128-bit beats on the payload stream (``m_pay_``)
and one byte on the header stream (``m_hdr_``).

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Unit
     - Function
   * - ``fbc_tile_assembler``
     - Collects a tile's eight beats, checks that they form one tile, gives
       it a tile number and its frame's budget, and hands it to the wavelet.
       A malformed tile is dropped and counted, and keeps its number and
       frame flags as a zero-length header.
   * - ``fbc_wavelet``
     - Two-level 5/3 lifting, packs the 64 coefficients into 16 quad words
       with each quad's top plane, and writes them into a free slot of the
       next lane in turn that has one. A lane with no free slot is passed
       over.
   * - ``fbc_lane`` (``LANES`` copies)
     - Eight tile slots in two 1R1W 64x64 banks, three tiles coded at once
       on a three-cycle read loop, payload beats and one header per tile.
   * - ``fbc_packer``
     - Round-robin over the lanes' beat queues onto the payload stream.
   * - ``fbc_header_buffer``
     - Puts headers back in tile order and queues them as 64-bit words in
       the 256x64 SRAM, which drains on the header stream.
   * - ``fbc_control``
     - AXI4-Lite slave on ``ctl_clk``: budget, capability, status, counters.
   * - ``fbc_clock_divider``, ``fbc_clock_gate``, ``fbc_ram_1r1w_64x64``,
       ``fbc_ram_sp_256x64``
     - Wrappers, and the only modules that instantiate kit cells or macros.

Rates at 850 MHz: the pixel stream takes a tile's eight beats at one a
cycle, and the next tile when the wavelet can start it: 10 cycles after the
first of a burst, and every 16 cycles sustained, the wavelet's rate. The
lanes together finish a tile at least every 96 / ``LANES`` cycles in frames
of two tiles or more. With three lanes that is 64 samples in 32 cycles, or
1.7 Gsample/s at worst, against the 1.5 Gsample/s that 8K at 30 frames a
second needs in 4:2:0; four lanes give 24 cycles and 2.27 Gsample/s. Frames
of one tile run at about 41 cycles a tile (1.3 Gsample/s), because each
takes a whole word of the header window.

The code
--------

The code of a tile is a string of bits that depends only on the tile's 64
samples and its budget. The reference model (model/fbc_model.py) computes it
exactly as written here.

Wavelet
~~~~~~~

Each sample is first shifted to a signed value, x = sample - 512. A
one-dimensional lifting pass on N values v[0..N-1] (N is 8 or 4) computes, for
n = 0 .. N/2-1::

    d[n] = v[2n+1] - floor((v[2n] + v[2n+2]) / 2)        v[N] taken as v[N-2]
    s[n] = v[2n]   + floor((d[n-1] + d[n] + 2) / 4)      d[-1] taken as d[0]

and writes s[0..N/2-1] to positions 0 .. N/2-1 and d[0..N/2-1] to positions
N/2 .. N-1. Division is an arithmetic shift right, so it rounds toward minus
infinity.

The first level runs this pass on each of the 8 rows, then on each of the 8
columns. The second level runs it on rows 0 to 3 of columns 0 to 3, then on
columns 0 to 3 of rows 0 to 3. The result is the coefficient array C[8][8],
row index first, with the subbands in the usual layout: LL2, HL2, LH2 and
HH2 in the top-left 4x4, HL1 top right, LH1 bottom left and HH1 bottom
right.

Each lifting pass at most doubles the range of its input, so from
[-512, 511] the four passes reach at most 8184 in magnitude. Coefficients
are held in sign-magnitude form with a 13-bit magnitude, 14 bits in all.

Quads and words
~~~~~~~~~~~~~~~

Quad q (0 to 15) holds the coefficients of C at rows 2r and 2r+1 and
columns 2k and 2k+1, where r = {q[3], q[1]} and k = {q[2], q[0]}. This is
the Z order over the 4x4 grid of quads, so quads 0 to 3 are LL2, HL2, LH2
and HH2, and quads 4 to 7, 8 to 11 and 12 to 15 are HL1, LH1 and HH1. Within
a quad, coefficients c0 to c3 are (2r, 2k), (2r, 2k+1), (2r+1, 2k) and
(2r+1, 2k+1).

The top plane of a quad, qtop, is the bit length of the largest magnitude
of its four coefficients (0 when all four are zero, 13 at most). The tile's
top plane T is the largest qtop of its 16 quads.

Each quad is stored as one 64-bit word:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Content
   * - [13:0]
     - c0: sign in bit 13 (1 for negative), magnitude in [12:0]
   * - [27:14]
     - c1, in the same form
   * - [41:28]
     - c2
   * - [55:42]
     - c3
   * - [59:56]
     - qtop of the quad (the spare byte's low half)
   * - [63:60]
     - zero

A tile occupies 16 words of one slot, word q holding quad q.

Step sequence
~~~~~~~~~~~~~

A step is one quad read and one decision. The steps of a tile come in this
order:

1. The first pass: steps 1 to 16 visit quads 0 to 15. Each emits the quad's
   qtop as 4 bits, most significant first.
2. The plane passes: for p = T-1 down to 0, and within each plane for
   q = 0 to 15, a step visits quad q at plane p if qtop(q) > p. It emits bit
   p of the magnitudes of c0, c1, c2 and c3, in that order. If qtop(q) = p+1,
   so that the quad becomes significant at this plane, it then emits the
   signs of c0, c1, c2 and c3 (1 for negative, 0 for zero or positive).

A step therefore emits 4 or 8 bits. A quad that is not yet significant costs
no step after the first pass, because its qtop is already known to the
decoder.

Budget cut and the 96-step rule
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The budget B is the frame's budget in bytes times 8, from 128 to 512 bits.
Let L be the number of bits emitted before a step and n the step's bit
count. If L + n <= B the step emits all n bits. Otherwise it emits only its
first B - L bits. The tile ends after the first step at which any of these
holds:

- L has reached B,
- the step was the 96th,
- the step sequence has no further step (the last quad of plane 0, or the
  16th step when T = 0).

The first pass takes 64 bits, below every budget, so the cut never falls in
it. The 96-step rule is part of the code, so a decoder applies it too. It
binds because a budget of 512 bits alone allows up to 127 steps (the first
pass, one step of 8 bits, then 110 steps of 4 bits). Note that 96 steps emit
at most 64 + 16 x 8 + 64 x 4 = 448 bits, so at budgets of 56 bytes and more
the budget never ends a tile. With the rule a context spends at most 96 decisions, 288 cycles, on a
tile, and each lane finishes a tile at least every 96 cycles.

Payload and header
~~~~~~~~~~~~~~~~~~

The payload is the code padded with zero bits to a whole number of bytes,
ceil(L / 8) bytes from 8 to 64. Byte k holds code bits 8k to 8k+7 with the
first of them in bit 7. Since every step emits 4 or 8 bits, L is always a
multiple of 4, and the padding is 0 or 4 bits.

The header of a tile is one byte, its payload length in bytes.

The worst-case content
~~~~~~~~~~~~~~~~~~~~~~

A tile reaches 96 steps at a budget of 64 bytes when its quads become
significant early and stay in the code for many planes, for example full-range
noise, whose high-pass quads have qtop of 10 or more. The first pass then takes
64 bits, the first plane about 16 steps of 8 bits, and the remaining 64 steps
4 bits each, 448 bits in all. The sustained run of the testbench codes only
such tiles.

Coding a tile in a lane
-----------------------

Slots and banks
~~~~~~~~~~~~~~~

Each lane has eight slots of 16 words. Slots 0 to 3 are in bank 0 and slots
4 to 7 in bank 1, so the read address is {slot[2], slot[1:0], quad[3:0]},
with slot[2] selecting the bank. The wavelet writes a slot only while it is
free, and a context reads it only once all 16 words and the tile's
descriptor are written, so a read and a write never meet on one address. A
slot is free again after its tile's last decision. The slot keeps the
tile's descriptor (tile number, position, component, frame end flag, budget
and T), and the context copies it when it starts the tile.

The read loop
~~~~~~~~~~~~~

The loop has three stages, one cycle each:

1. A: the context's address register drives the read address of both banks,
   and slot[2] enables the read of one of them.
2. R: the bank returns the word 218 ps after the clock edge, and the bank
   multiplexer loads it into the read-data register.
3. D: the decision reads the read-data register, forms the step's bits, its
   bit count, the new remaining budget and step count, and the next quad and
   plane, and loads the next address into the address register.

A lane holds three contexts, one in each stage, so the loop is always full
and each context decides every third cycle. A context keeps its remaining
budget (B - L) rather than L, so the end test is a comparison of n with a
register. Work that does not form the next address (placing the bits in the
beat, pushing beats, counting, and the next plane's quad mask) runs in the
two cycles in which the context is not deciding.

When a context ends a tile, its next turn in stage A starts the lane's
oldest complete slot, with no cycle lost. A context with no tile, or whose
step could produce a beat that the lane's beat queue has no room for, lets
its turn pass, and the other two contexts carry on.

Cycle count
~~~~~~~~~~~

Each tile carries a cycle count, sent on its last payload beat. It is the
number of cycles from the later of two events to the tile's last decision:

- the previous tile's last decision in the same context,
- the cycle before the first cycle in which the tile's slot can be started
  by a context.

With no backpressure, a tile whose slot was complete before its context
finished the previous tile counts exactly 3 x steps. A tile that found its
context idle counts 3 x steps plus the wait for an idle context's turn, which
is 0 when every context of the lane was idle and at most 2 otherwise. Every turn on which the context holds the tile but cannot decide adds
3\. A cycle lost when a context changes tiles therefore shows in every count.
The count saturates at 65535.

Output
------

Payload stream
~~~~~~~~~~~~~~

A tile leaves as one packet of ceil(bytes / 16) beats, TLAST on the last.
Payload byte 16j+i is in bits [8i+7:8i] of beat j, and bytes past the
payload length are zero. Packets from different lanes and contexts can
interleave beat by beat, and TID names the lane and context, so a receiver
reassembles packets by TID. The order of tiles on the payload stream is
free. TUSER carries the tile number, position and component on every beat,
the beat index, and the cycle count on the last beat (interface document).

Tile numbers
~~~~~~~~~~~~

The assembler gives each tile the next number of a 16-bit counter, which
wraps. Well-formed tiles and the dropped tiles that are counted in
``DROPPED`` are numbered alike, and the flags of a tile are those of its
first beat. The counter is 0 after a core reset. When a tile whose first
beat has the frame start flag is numbered, the counter first moves up to the
next multiple of 8 (it stays if it is one already). After a tile whose first
beat has the frame end flag is numbered, the next numbered tile is aligned in
the same way. The numbers skipped by an alignment are retired as zero bytes.
A frame's headers therefore begin a new header word even when the frame's
first tile was dropped. The number tells apart two tiles with one position
in consecutive frames.

A well-formed tile takes its number with its eighth beat, and a dropped
tile with the beat that makes it malformed, when that beat leaves the
assembler's two-beat input queue. A tile's first beat waits in the queue
until the wavelet can start a tile, even when it is a one-beat tile. Beats
that are dropped without counting after a core reset, and the beats discarded up
to the next TLAST after a tile has lost its alignment, take no number.

Header stream
~~~~~~~~~~~~~

Headers leave in tile-number order, eight to a 64-bit word: the header of
tile n is byte (n mod 8) of the word for n / 8, in bits
[8(n mod 8)+7 : 8(n mod 8)]. A skipped number is a zero byte, and a dropped
tile has a header of 0 and no payload packet, so a receiver cannot tell the
two apart. A word leaves when all eight of its numbers are retired, or as
soon as it holds the header of a tile with the frame end flag, dropped or
not. Its remaining bytes are then zero, and the word carries TLAST. If no
tile with the frame end flag is numbered in a frame (its beats were
discarded after an earlier tile lost its alignment), the frame's last word
is completed by the numbers that the next frame start skips, and carries no
TLAST.

A window of 64 headers, indexed by the tile number modulo 64, holds the
numbers of the tiles in flight, those that alignments skip included. The oldest
number not yet retired is the window base. The assembler never issues a
number that is 64 or more ahead of the window base, counting the numbers
that an alignment skips. This holds for every pattern of input beats,
malformed tiles included, and whatever the payload and header streams do.
To keep it, a beat that can take a number waits in the queue while the
window has no room for the next number and the 7 that an alignment can
skip, and in the cycle after a number is taken, while that check is formed
again. The pixel stream is held off from the cycle after the window has no
room, so up to two beats taken before then wait in the queue.

Complete words go into the 256x64 SRAM, which holds 2,048 headers (one 8K
row of luma and chroma tiles) and acts as a queue. When the header stream is
held off long enough for the SRAM queue to fill, headers stop retiring, the
window fills, and the pixel stream stops.

Budget
~~~~~~

The budget is written in bytes (16 to 64) to the ``BUDGET`` register. A
write outside that range is refused with SLVERR and changes nothing. The
assembler samples the register when it accepts the first beat of a tile
that starts a frame, and tags every tile of that frame with the value. Up to
LANES x 8 + 2 tiles of the previous frame are still in flight at that
moment, and they keep their own budget.

Tile assembly and malformed tiles
---------------------------------

A tile is eight beats in a row with one TUSER value, TLAST on the eighth
beat only. The assembler checks each beat as it arrives:

- TLAST on beat 1 to 7: the beats so far are dropped, the tile is counted,
  and the next beat starts a new tile.
- No TLAST on beat 8, or TUSER different from beat 1's: the tile is
  counted, and beats are dropped up to and including the next beat with
  TLAST, which can be the beat that made the tile malformed. The beat after
  it starts a tile.

Each dropped tile adds 1 to the ``DROPPED`` counter and takes a tile number
at the beat that makes it malformed. A dropped tile is counted when the beat
that makes it malformed leaves the input queue, so ``DROPPED`` can be up to
two below the malformed tiles that the port has taken. A tile with TLAST on its first beat is a
one-beat dropped tile. The dropped tile's TUSER and flags are those of its
first beat. Its frame start flag aligns its number and latches the frame's
budget, and its frame end flag closes its header word with TLAST and aligns
the next number, exactly as for a well-formed tile. Its header is 0, and it
has no payload packet. ``TILES`` counts coded tiles only.

After a core reset the assembler drops beats, without counting them, until
it sees a beat whose TUSER has the frame start flag. That beat is taken as
the first beat of a tile, and normal checking follows, so a reset released
inside a frame-start tile leads to one counted drop.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 14 40 16 14 16

   * - Clock
     - Source
     - Period
     - High
     - Insertion cap
   * - ``clk``
     - port ``clk``, northwest corner
     - 1.17647 ns
     - 50%
     - 350 ps
   * - ``ctl_clk``
     - clock gate in ``fbc_clock_divider``, open every other ``clk`` cycle
     - 2.35294 ns
     - 25%
     - 420 ps
   * - ``clk``, scan shift
     - port ``clk``
     - 10 ns
     - 50%
     -

``ctl_clk`` is a generated clock on the output of the divider's clock gate,
with edges 1, 2 and 5 of ``clk``. It is synchronous to ``clk``, so no path
in the block crosses between unrelated clocks, and paths between the two
clocks are timed by the ordinary setup and hold checks.

The divider's phase register toggles on every ``clk`` edge and opens the
gate in every other cycle, from power-on and through every reset, so
``ctl_clk`` keeps running at half the ``clk`` rate while either reset or
both are asserted. The divider takes only ``rst_n``: in the cycle after it
samples the end of a core reset, the phase is loaded with 0. That load
lengthens at most one ``ctl_clk`` period to three ``clk`` periods and never
shortens one. Outside scan mode, two rising edges of ``ctl_clk`` are
therefore never closer than two ``clk`` periods, during resets too, which
is the spacing that the control paths are timed for.

The phase has no reset of its own, because a reset that holds it would stop
``ctl_clk`` or run it at the ``clk`` rate. In four-state simulation it is
unknown from power-on until the first core reset ends, and so are
``ctl_clk`` and the control registers. ``s_axil_aresetn`` must therefore
stay low for a few ``ctl_clk`` cycles after ``rst_n`` is released whenever
both are asserted together (the interface document gives the minimum). The
AXI4-Lite ready and response valid outputs are held low from
``s_axil_aresetn`` itself, so they are defined while it is low.

The output ``ctl_phase`` is registered from the same next-phase value as the
phase, so it is high in the ``clk`` cycle that ends with a rising edge of
``ctl_clk``. An AXI4-Lite master
in the ``clk`` domain uses it to place its transfers. In scan mode
(``test_mode`` high) the divider's gate is held open, so every flop shifts
on ``clk``.

The lanes and the wavelet have their own clock gates (``fbc_clock_gate``
around the kit's ICG cell). A gate is open while its unit has work, while
``scan_en`` is high, and while its domain's reset is asserted, so that the
reset reaches the state behind it. This is why ``rst_n`` must stay low for at
least four ``clk`` cycles.

Resets
------

Both resets are synchronous and active low, and each is sampled by a
register before it resets any state.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Reset
     - Effect when asserted alone
   * - ``rst_n``
     - The core domain: the pixel stream stops accepting, the payload and
       header streams stop offering, lanes, slots, window and header queue
       empty, the tile number and the core counters return to 0. The stream
       ready and valid output registers are cleared from ``rst_n`` itself at
       the edge that samples it low, so no stream transfer completes in the
       first cycle of the reset. The control registers keep their values,
       and AXI4-Lite accesses go on, reading the core counters as 0.
   * - ``s_axil_aresetn``
     - The control domain: the registers return to their defaults
       (``BUDGET`` to 64). The AXI4-Lite ready and response valid outputs
       are their registers ANDed with ``s_axil_aresetn``, so they are low
       for as long as the port is low, and the registers are also cleared at
       the ``ctl_clk`` edge that samples it. Coding goes on with the budgets
       that the tiles already carry. ``BUDGET`` returns to 64 at the second
       ``ctl_clk`` edge that samples ``s_axil_aresetn`` low. A frame whose
       first beat is taken at that edge or before keeps the old budget, and
       one that starts after it gets 64.

Only control state is reset. Datapath registers are not, so the block must
work from any start value of them, and gate-level simulation from random
starts checks that. After ``rst_n`` ends, ``s_pix_tready`` is high in the
next cycle, and a beat taken then is handled like any other. After
``s_axil_aresetn`` ends, the first transfer can complete at the second
``ctl_clk`` edge after the one that samples it high, and not before.

Modes and test
--------------

The block has two modes, ``func`` and ``shift``. In ``shift``, ``test_mode``
and ``scan_en`` are high, every clock gate is open, and ``clk`` runs at
100 MHz. Every flop is a scan flop, in 16 chains balanced by length. Each
chain takes the flops of one region of the placed core, and is stitched
again once the clock tree is built, in order of falling clock arrival, so
that few shift paths need hold buffers. The chains and the scan ports
``scan_in[15:0]`` and ``scan_out[15:0]`` are connected by the flow after
synthesis. In the RTL the
scan outputs are tied low.

Floorplan
---------

The core is a rectangle of aspect 1.6:1, long side east-west, sized by the
first synthesis of the frozen RTL for 54% utilization with the macros
counted (figures below). The die and core are fixed settings of the
floorplan stage, which stops when the netlist fills the core outside 53.5%
to 54.5%. The floorplan script places everything by query on master names
and port prefixes:

- West third: tile assembler and wavelet, beside the pixel pins.
- Lanes 0 and 1 along the north edge and lane 2 along the south edge
  (lane 3 too, if ``LANES`` is 4), east of the wavelet. Each lane's two banks stand flush with the edge
  and mirrored, so that their pin edges face each other across a 20 um
  channel. The channel holds the bank multiplexer, the read-data register,
  the decision and the hold buffers for the banks' inputs.
- The band between the lane rows carries the wavelet's write bus east and
  the lanes' beats to the packer.
- Packer and header buffer at the east edge, with the header SRAM flush
  with the east edge and its pins facing west.
- Control at the west end of the south edge, beside the AXI4-Lite pins.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Pins
     - Side
   * - ``s_pix_*``
     - west
   * - ``m_pay_*``, ``m_hdr_*``
     - east
   * - ``s_axil_*``, ``scan_*``, ``test_mode``, ``ctl_phase``
     - south
   * - ``clk``, ``rst_n``
     - northwest corner

The RTL is frozen, and with it the outline. The first synthesis of the
frozen RTL (52,963 cells) gives a core of 173.718 x 106.920 um (1.62:1) at
54.0% utilization with the macros, inside a die of 178.038 x 111.240 um with
a 2.16 um margin. The core starts on a multiple of 2.16 um and its height
is an odd multiple of 1.08 um, so that the banks' pins land on the M4
tracks. A later RTL change must come with a reason from a report, a review
or a failing test.

Four-lane configuration
~~~~~~~~~~~~~~~~~~~~~~~

The four-lane derivative (``paulownia_fbc_l4``) is the same RTL with
``LANES`` = 4, selected by the define ``FBC_LANES=4`` in its design
description (``design_l4.json``) and its flow settings
(``flow/config_l4.mk``). You build it with ``make CONFIG=l4`` and sign it
off with ``make signoff CONFIG=l4``. It has nine SRAMs (eight 64x64 banks
and the header SRAM) and finishes a tile at least every 24 cycles in frames
of two tiles or more, 2.27 Gsample/s.

Its floorplan follows the three-lane one. Lanes 0 and 1 stand along the
north edge and lanes 2 and 3 along the south edge, lane 3 at the east end,
with the same 20 um channels, middle band, header SRAM and pin sides. The
first synthesis at four lanes (commit ``835c3a9``: 63,470 cells, 9,430.9 um2
with the scan flops, 2,574.9 um2 of macros) gives a core of 188.838 x
117.720 um (1.60:1) at 54.0% with the macros, inside a die of 193.158 x
122.040 um with the same 2.16 um margin. The core height is 109 rows of
1.08 um. The same 53.5% to 54.5% check stops its floorplan stage.

The clock root stays at the northwest corner, so lane 3's banks, at the
far end of the south row, are the tree's longest reach. From the root to the
southeast corner of the core is about 310 um (Manhattan) against 285 um at
three lanes, so the trunk to the south row is about 9% longer. With the
three-lane tree's 271 ps of insertion at the slow corner, about 20 ps more
is expected, which leaves about 60 ps under the 350 ps cap. The SRAM clock
pins are again taken off the tree while it is built and hung on buffers of
their own from the nearest leaf, so that each bank is clocked with the
registers of its own channel and not ahead of them. The clock report
(``make clock-report``) gives each SRAM's arrival and the lane registers'
arrivals by lane.

Every macro has a keep-out halo. Signals route on M1 to M7. The power grid
has rails on M1 and M2, straps on M5 and M6 with a macro grid over the
banks, M7 straps every 10.8 um, and a mesh on M8 and M9 that carries the
block's supply pins. Each layer joins only the next one up.

Spare cells
-----------

The base layers carry spare cells, so that a functional fix found after
tape-out can be made in the metal layers alone. The flow places them after
global placement and before the clock tree, in 28 clusters, one at each
point of a 7 by 4 grid over the core (24.8 x 26.7 um pitch). A point that
falls on a macro or within 4 um of one is moved to the nearest free
side. Every register is then within 30 um (Manhattan) of a cluster's
centre.

.. list-table:: Cells of one cluster
   :header-rows: 1
   :widths: 30 35 10

   * - Function
     - Cell
     - Count
   * - Inverter
     - ``INVx1``, ``INVx2``
     - 2, 1
   * - NAND2, NOR2
     - ``NAND2x1``, ``NOR2x1``
     - 2, 2
   * - AND-OR-invert, OR-AND-invert
     - ``AOI21x1``, ``OAI21x1``, ``AOI22x1``, ``OAI22x1``
     - 1 each
   * - XOR2, XNOR2
     - ``XOR2x1``, ``XNOR2x1``
     - 1 each
   * - 2:1 multiplexer (with an inverter on the select)
     - ``AO22x1``
     - 1
   * - Buffer
     - ``BUFx2``, ``BUFx4``
     - 1 each
   * - Scan flop
     - ``SDFHx1``
     - 2
   * - Tie low
     - ``TIELOx1``
     - 2

All are the LVT cells that synthesis maps to. The fixes that this block is
likely to need are in its control logic: a wrong condition in a state
machine, a missed enable, a compare against a count, or a status bit. One
cluster can build any two-input function, an enable multiplexer, a one-bit
register with an enable, or a two-bit compare, and a fix that needs more
takes the cells of the next cluster. The buffers drive a load that a fix
adds to a net.

The 560 cells are 1.05% of release 1.1's 53,381 placed cells. That buys
room for a fix of about ten gates and two flops next to any register, or
several such fixes at once in different places, and costs about 70 um2
(under 1% of the cell area).

Each cluster has one tie cell for its gates and one for its flops, and
every input is tied low. Outputs are left open. The gates and tie cells
are kept from timing repair, fill and the ECO. The flops are left free,
since the tree builder stops on a sink that it may not touch. Their clock
pins are joined to ``clk`` before the tree is built, so each spare flop is
a sink of an ungated leaf, and a fix that uses one changes no clock wire.

The spare flops are not on the scan chains. They hold no state until a fix
uses one, and the 16 chains keep the flops and lengths that the scan test
was built for. A fix that uses a spare flop can join it to the nearest
chain by moving that chain's ``SI`` connection in metal. Instance names
begin with ``spare_`` and the cluster number (``spare_07_nand2_4``). The
spare map (doc/spare_map.rst, with every cell in doc/spare_map.csv) lists
the clusters and their places, and ``make spare-map`` writes it from the
final layout and checks that each spare is placed, tied and unloaded.

Power
-----

Static IR drop must stay within 2% of the supply on each rail. The macro
power used for IR is 1.0 mW for each 64x64 bank and 0.6 mW for the header
SRAM, both estimates. The kit's Liberty views of the two macros carry a
placeholder internal power of about 1.3 pJ a clock edge, so the kit setup
script removes it from the run-time copies of those views, and power and IR
use exactly the specified figures.

Timing budgets
--------------

All at the slow corner (SS, 0.63 V, 100 C) with 5% on-chip variation, and
hold also at the fast corner.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Path
     - Budget
   * - Period less setup uncertainty
     - 1176 - 35 = 1141 ps
   * - Read cycle R
     - bank 218 ps, 240 ps with 10% for its typical-only view, then the
       wire, the bank multiplexer and setup: about 600 ps spare
   * - Decision cycle D
     - about 1000 ps of logic after clock-to-output and setup, the block's
       critical loop
   * - Pixel inputs
     - 1176 - 530 - 35 = 611 ps to the first register
   * - Stream outputs
     - 1176 - 590 - 35 = 551 ps from the last register
   * - AXI4-Lite
     - 2353 - 940 - 35 = 1378 ps each way

Every output is driven straight from a register, and every input reaches a
register through little logic. The exceptions are the five AXI4-Lite ready
and response valid outputs, which pass through one AND gate with
``s_axil_aresetn``. That path from input to output is timed against
``ctl_clk`` with the 940 ps budgets on both sides, which leaves
2353 - 940 - 940 - 35 = 438 ps inside the block. The decision chain is about 900 ps in LVT
cells, so the block is mapped to LVT first with no full-adder cells, and
SLVT cells come only from timing repair, at most 35% of all cells. Timing
that rests on the banks' typical-only views is an estimate.
