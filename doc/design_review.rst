Paulownia-FBC design review
===========================

The plan was reviewed against the requirements before any design work, by
reading and arithmetic only, for faults in normal operation, at limits, in
errors and mode changes, and against the budgets. Each finding below was
shown with a failing case and fixed in the plan. The last column names the
test or run that covers it, or says that it is still open.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 28 28

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - Frame N codes at 64 bytes and frame N+1 at 16. When frame N+1
       starts, up to LANES x 8 + 2 = 34 tiles of frame N are still in
       slots or contexts, and one latched budget cuts them all at 128 bits.
     - serious
     - The assembler tags each tile with its frame's budget, the slot
       descriptor keeps it and the context carries it.
     - Bench run ``budgets`` (frames at 16, 64 and 16 bytes back to back,
       every tile compared with the model) passes.
   * - DR-2
     - A count from a tile's first decision to its last is 3 x (steps - 1)
       whatever happens at the switch, so a turn lost at every context
       switch passes. Two tiles with one position in consecutive frames
       cannot be paired with the model.
     - serious
     - Count from the later of the context's previous tile end and the
       slot becoming ready. Tile number in TUSER on every beat. Both
       outputs held ready in the sustained run.
     - Bench run ``workload`` passes with every count equal to 3 x steps
       and ``FIGURE tile_cycles 32`` at three lanes. The sign-off fault
       ``tests/faults/next_slot_late.patch``, which makes a context wait a
       turn for its next slot, fails the bench.
   * - DR-3
     - A 48x48 frame has 54 tiles, six full header words and six headers
       over. With running tile numbers, the next frame's first header
       lands in byte 6 of a word that has already left.
     - minor
     - At each frame start the tile number moves up to a multiple of 8, the
       skipped numbers are retired, and a frame's last word is padded with
       zero bytes.
     - Bench run ``frames54``, header words compared with the model,
       passes.
   * - DR-4
     - The divider's phase flop cannot be reset by ``s_axil_aresetn``,
       which it clocks. Held by ``rst_n``, it stops ``ctl_clk`` or runs it
       at the core rate during a core-only reset, and left unreset it is
       unknown in four-state simulation.
     - serious
     - The phase toggles freely and is loaded with 0 only in the cycle
       after a core reset ends, and ``ctl_phase`` is registered from the
       same value (see DR-12).
     - Bench run ``core_reset`` (AXI4-Lite accesses during and right after
       a core-only reset) passes. The four-state Icarus simulation
       (``make fourstate``) passes, and fails when the restart is removed.
   * - DR-5
     - An idle lane's clock gate is closed while ``rst_n`` is held, so its
       valid bits and pointers keep random values and the lane later codes
       random slots.
     - serious
     - Every gate is held open while its domain's reset is asserted, and
       ``rst_n`` stays low for at least four cycles.
     - The four-state simulation checks that every gate passes each clock
       edge while its reset is asserted, and fails when a lane's gate
       leaves the reset out. Sign-off's gate simulation, every bench run on
       the synthesized and the final netlist from three random starts and
       from all ones, passed (runs/frozen_layout.rst).
   * - DR-6
     - At the edge that samples ``rst_n`` low, ``s_pix_tready`` and the
       output valids were computed from the old value, so one transfer
       completes into logic that is being reset.
     - serious
     - The stream ready and valid output registers are cleared straight
       from ``rst_n`` at its sampling edge.
     - Bench assertion that no stream handshake completes in reset, in
       runs ``core_reset`` and ``midtile_reset``, passes.
   * - DR-7
     - With no TLAST, a reset released in row 4 of a tile makes every
       later group of eight beats straddle two tiles.
     - serious
     - TLAST on each tile's eighth beat. After ``rst_n`` beats are dropped
       until a frame-start beat. A malformed tile is dropped and counted,
       and the assembler realigns at the next TLAST.
     - Bench runs ``midtile_reset`` and ``malformed``, tiles and the
       ``DROPPED`` register compared with the model, pass.
   * - DR-8
     - The decision chain is about 900 ps in LVT cells against about
       990 ps of budget. RVT cells miss by about 170 ps, the kit's
       full-adder map adds about 300 ps, and an RVT clock tree exceeds the
       350 ps insertion cap.
     - serious
     - LVT first, SLVT only from repair within 35% of cells, an empty
       adder map, and the remaining budget kept in the context state.
     - Placed timing at the slow corner meets with +127.7 ps, the decision
       loop's worst path at +440.9 ps, with no SLVT cell
       (runs/placement_850.rst). On the routed layout sign-off's worst
       setup slack is +84.1 ps at SS, SLVT cells are 1.3% of all cells,
       and ``clk``'s insertion delay is 277.7 ps (runs/frozen_layout.rst,
       second pass).
   * - DR-9
     - With the kit's row halo a 15 um channel has 308 um2 of rows, and the
       bank mux, read register, decision and about five hold buffers on
       each of 156 bank inputs fill 68% of it before the tree and repair.
     - serious
     - 20 um channels, lane rows starting further west.
     - The floorplan check in CI holds the 20 um channels and keeps cells
       out of the halos. On the routed layout the channels hold 52.3% to
       67.7% of their area outside the halos in cells, hold buffers
       included. Detailed placement moved cells 0.2 um on average and
       17.1 um at most, and global route ended without overflow, M2 at
       59% of its adjusted capacity (runs/frozen_layout.rst).
   * - DR-10
     - The 64x64 bank's Liberty puts about 1.3 pJ on each clock edge of
       both ports, about 4.6 mW a bank at 850 MHz, and sign-off adds the
       specified 1.0 mW to that.
     - serious
     - The kit setup script's run-time copies of both macro Liberty views
       drop the placeholder internal power.
     - The kit setup script removes the placeholder power, and the flow
       reads the copies. Sign-off's power report gives each bank 1.0 mW
       plus 2.4 to 4.2 uW of pin switching and the header SRAM 0.6 mW plus
       0.2 uW, 6.62 mW of macro power in 29.4 mW. The static IR drop is
       5.7 mV (0.81%) on the grid through M7 straps, within the 2% limit
       (runs/frozen_layout.rst, second pass).
   * - DR-11
     - With the clock root beside the west input registers and the mean
       arrival weighted east, the west port registers can sit about 55 ps
       early, outside sign-off's port window.
     - minor
     - The clock-tree script keeps port registers within 25 ps of the mean
       arrival.
     - The skew script after the tree puts the worst port register of
       ``clk`` 21.4 ps from the mean arrival at the slow corner
       (runs/clock_tree.rst). On the first routed layout eleven packer
       output registers at the east edge came out 25.1 to 26.8 ps late.
       The tree script now gives the leaf buffers of late port registers a
       stronger master, and on the second routed layout the worst port
       register is 23.5 ps from the mean at SS and 23.2 ps at FF
       (``make clock-report``). Sign-off's clocks check passed on both.
   * - DR-12
     - Both resets low at power-on. If the divider's phase is held during
       the joint reset with the gate closed, ``ctl_clk`` never samples the
       control reset. With the gate open, ``ctl_clk`` runs at 850 MHz and
       the edge that samples the reset's end can be followed by another
       1.18 ns later, on paths timed for 2.35 ns.
     - serious
     - The phase is never held. It toggles through every reset and
       restarts in the cycle after ``rst_n`` ends, which can only lengthen
       one ``ctl_clk`` period. ``s_axil_aresetn`` stays low 8 ``clk``
       cycles after ``rst_n`` when both are asserted, so four-state
       simulation resets the control registers from a known phase. The
       divider no longer samples ``s_axil_aresetn`` on ``clk``.
     - Bench check, in every run, that ``ctl_phase`` is never high in two
       cycles in a row and alternates through resets, and a joint reset in
       mid-traffic in run ``core_reset``. The four-state simulation checks
       ``ctl_clk`` edges inside the block.
   * - DR-13
     - The header window is sized for tiles in flight, but its index needs
       a bound on the spread of tile numbers. One lane holds a busy tile
       while a slow payload sink lets the other lanes finish 64 newer
       tiles, and the newest overwrites the busy tile's window entry.
     - serious
     - The assembler issues no number, skipped numbers included, that is
       64 or more ahead of the oldest unretired one. The RTL already held
       the input by number.
     - Run ``random2``: payload sink at one beat in 12 cycles, busy
       single-tile frames on one lane between flat ones, headers compared
       with the model. It fails on RTL copies with a weakened window check.
   * - DR-14
     - A malformed frame-start tile is dropped, so the frame's new budget
       is not latched and numbering is not aligned. A malformed frame-end
       tile loses its frame end, and two frames' headers share one packet.
     - serious
     - A counted malformed tile takes a number with the usual alignment,
       a zero header and its first beat's frame end flag. Its first beat
       latches the budget as for any frame-start tile.
     - Run ``malformed``: frame-start tile with an early TLAST after a
       budget write, frame-end tile with a changed TUSER, one-beat tiles
       back to back, all compared with the model.
   * - DR-15
     - ``s_axil_aresetn`` falls alone. The ready outputs are registers
       cleared one edge after the reset is sampled, so a write presented
       then completes into logic that is in reset and gets no response.
     - serious
     - The ready and response registers are cleared at the edge that
       samples the reset, and the five ready and valid outputs are also
       held low by ``s_axil_aresetn`` itself, so no handshake completes at
       any edge at which it is low.
     - Run ``ctl_reset``: a write and a read presented across the edges
       that sample the reset, outputs checked low at each ``ctl_clk``
       edge, ``BUDGET`` read back as 64.

Lane count
----------

The block is built at three lanes (``paulownia_fbc``, release 1.3) and at
four (``paulownia_fbc_l4``, the same RTL with ``FBC_LANES=4``). The findings
below depend on the lane count, so each was looked at again at four lanes.
The others, DR-3, DR-4, DR-6, DR-7, DR-12, DR-14 and DR-15, concern the
tile assembler's input handling, the header word packing by tile number,
the clock divider and the control slave, whose logic does not change with
the lane count; their bench runs passed at four lanes too, on RTL and on both
netlists. The four-lane figures are from its release 1.3 run
(runs/release_1_3.rst), and those before the tree from its first full pass
(runs/four_lanes_first_pass.rst).

.. list-table::
   :header-rows: 1
   :widths: 6 30 50

   * - Id
     - How it depends on the lane count
     - What the four-lane runs showed
   * - DR-1
     - LANES x 8 + 2 tiles of an old frame can be in slots or contexts:
       34 at three lanes, 42 at four.
     - Bench run ``budgets`` passed at four lanes on RTL and, in sign-off's
       gate simulation, on the synthesized and the final netlist, every
       tile equal to the model.
   * - DR-2
     - The round robin gives each lane one tile in every LANES tiles, so
       ``tile_cycles`` is 96 / LANES: 32 at three lanes, 24 at four. The
       count per lane (3 x steps) does not change.
     - Bench run ``workload`` passed with ``FIGURE tile_cycles 24``,
       ``lane_tile_cycles`` 96 and ``gsample_per_s`` 2.2667, equal to the
       model on RTL, and passed on both netlists. The fault
       ``next_slot_late.patch`` failed the bench at four lanes too.
   * - DR-5
     - One clock gate per lane: four lane gates and the wavelet's.
     - The four-state simulation builds each configuration's own top,
       with the lane count from the define ``FBC_LANES`` of its design
       description, and checks every lane gate and the wavelet's. It
       passes its 29 checks at three and at four lanes, and CI runs both.
       At four lanes the
       gate simulation passed every run on both netlists from three
       random starts and from all ones.
   * - DR-8
     - The decision chain is inside a lane and does not grow, but the
       tree's reach to lane 3's banks, at the far end of the south row,
       adds insertion delay, and the wavelet's write bus reaches a fourth
       lane.
     - Before the tree, the worst path at SS was +208.3 ps (three lanes
       +185.7 ps), the wavelet's write bus to lane 3 at +325.0 ps against
       +425.2 ps for the worst wavelet-to-lane path at three lanes
       (lane 0). On the routed layout setup is +158.5 ps at SS (three
       lanes +118.1 ps), ``clk``'s insertion delay 287.9 ps against the
       350 ps cap, and SLVT cells 1.4%.
   * - DR-9
     - Each lane's channel holds the same logic, but eight banks take
       hold buffers on their inputs, and the outline grows to keep 54%.
     - On the routed layout the four channels hold 188.3 to 274.4 um2
       of cells, 42.0% to 61.2% of their area outside the halos
       (``make utilization``), within the three-lane range, and the
       router ended clean.
   * - DR-10
     - Eight banks at 1.0 mW each against six.
     - Sign-off's power gives 8.62 mW of macro power in 36.59 mW, and
       the static IR drop is 0.81% on VDD and 0.77% on VSS, within the
       2% limit.
   * - DR-11
     - The clock's mean arrival moves with the fourth lane's registers,
       and the port registers stay at the west and east edges.
     - After the tree the worst port register of ``clk`` was +22.0 ps
       from the mean at SS, with ten late ones moved to earlier leaf
       nets and four with no leaf in reach. Extracted, it is -17.3 ps at
       SS and +22.3 ps at FF, and sign-off's port window and clock slew
       (38.2 ps at TT) passed.
   * - DR-13
     - Up to 42 tiles in flight against the window of 64 numbers.
     - Bench run ``random2`` passed at four lanes on RTL and on both
       netlists, headers equal to the model.
