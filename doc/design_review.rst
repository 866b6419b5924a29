=========================
Grid memory design review
=========================

The plan was reviewed before design work by working concrete cases through it against the
requirements, and again once the exchanges, the resets and the power checks were worked out in
detail. Later rows record faults that the word map and the transfer unit's schedule showed while
the specification was written. Each row gives the failing case, its severity, the fix now in
the specification or the reason for none, and the test or run that shows the fix holds.

The testbench runs named below are workload, latency, registers, reset_core, reset_fabric,
reset_both, backpressure, periodic, corner, saturation and smooth. A V-cycle run fails when any
ERROR collision bit sets.

.. list-table::
   :header-rows: 1
   :widths: 4 30 9 32 25

   * - #
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - 1
     - The level-0 right-hand side filled the fourth macro, so a level-1 red pass in tile 0 made
       four accesses a cycle on three single-port macros. Tile 3 and level 2 failed the same way.
     - serious
     - The potential and right-hand side of every level are spread over all four macros in
       rotation, and the specification shows that every cycle's accesses fall on different macros.
     - ``model/word_map.py``, and the workload, periodic and corner runs through every level
   * - 2
     - Restriction had unit gain, but the right-hand side is stored as ``f h²``, so the coarse
       right-hand side must be four times the restricted residual. The smoothest error mode kept
       0.75 of its size per V-cycle instead of about 0.1.
     - serious
     - Restriction multiplies by 4 (``T >>> 4``), with saturation.
     - smooth (``Q`` per V-cycle against the model, which checks a reduction of at least 4 per
       V-cycle)
   * - 3
     - A clock gate whose enable resets low stayed closed through reset, so the registers behind it
       kept their power-up values and wrote the macros at random.
     - serious
     - The clock-gate wrapper forces its enable on while the synchronised reset is active, and the
       minimum reset length includes one gated edge.
     - reset_core, reset_both, the gate-level bench runs from random starts, and the four-state
       reset simulation
   * - 4
     - With ``core_rst_n`` asserted alone, a host write held ``ahb_hreadyout`` low for the whole
       reset, and a reset just after the acknowledge was seen or missed depending on clock phase.
     - serious
     - The core's reset state is synchronised into ``fabric_clk``. While it is set the slave drops a
       pending transfer and answers ERROR, and the core reset length covers the round trip.
     - reset_core (a reset in each cycle of a transfer's crossing, then an access right after)
   * - 5
     - A master may start a transfer one cycle after ``ahb_hresetn`` rises, but a two-flop
       synchroniser held the slave in reset two cycles longer, so that write was lost with OKAY.
     - serious
     - The slave's reset is released directly by ``ahb_hresetn``, which AHB-Lite releases
       synchronously to ``fabric_clk``, and is timed as an input with the AHB budget.
     - registers, reset_fabric (an access in the first cycle after release)
   * - 6
     - Coarse point 0 of each axis needs the fine residual at -1, which the neighbour chip owns.
       169 of the 512 level-1 coarse points got a wrong right-hand side in every V-cycle.
     - moderate
     - The residual face exchange sends the three high faces on grid-out and takes the
       neighbours' low faces on grid-in before restriction.
     - periodic, corner
   * - 7
     - 4096 squares of 32-bit residuals reach 2^74 and wrapped a 72-bit sum. The update reaches 7/6
       of full scale, the residual 13 times, and the factor 4 adds two bits.
     - moderate
     - An 80-bit sum of squares, and saturation at the update, the residual, restriction and the
       prolongation add, each with a sticky ERROR bit.
     - saturation
   * - 8
     - Reads for grid-out have a fixed latency, so when ``grid_out_ready`` fell about 12 words already
       requested had nowhere to go.
     - moderate
     - Reads for grid-out are issued only against credits for a 16-word buffer, and grid-in has a
       two-word skid buffer.
     - backpressure
   * - 9
     - At 2 points a side, a 3-word level-3 plane put a 2 x 2 patch in one word, which moved the
       colours and one y neighbour inside the word.
     - moderate
     - Level-3 rows are padded to one word.
     - workload, periodic (V-cycles through level 3 against the model)
   * - 10
     - ``grid_in_ready`` was a register still high in the cycle before the reset acted, so the
       sender counted a word that the resetting logic dropped.
     - moderate
     - Each handshake output is forced idle by its domain's synchronised reset through one gate.
     - reset_core, reset_fabric (no word counted on the reset edge)
   * - 11
     - Partition timing views written under the functional constraints, with ``scan_enable`` held at
       0, had no arcs on the scan pins, so the top's shift mode timed nothing into the partitions.
     - moderate
     - Views are written from constraints that leave ``scan_enable`` and ``test_mode`` free, one
       corner per session, and flat timing runs in both modes.
     - the top's sign-off run in shift mode, and the flat-timing script
   * - 12
     - With about 3,000 scan flops at 0.36 µm² the tile needs about 17,000 µm² at 52%, and the band
       above the macros of a 140 x 114 µm tile was 85 to 101% full.
     - moderate
     - Outlines are set from the first synthesis with scan flops counted at 0.36 µm² (tile about
       138 x 124 µm).
     - the floorplan check's utilisation figure at placement
   * - 13
     - At the planned origins the tiles' open M6 tracks sat 16 nm from the top's, under the 40 nm
       spacing, and flipped tiles put every M5 pin 8 nm off track.
     - moderate
     - Origins and sizes are chosen so that every copy, flipped or not, keeps its pins and
       reserved tracks on the top's tracks.
     - the floorplan check, and top global routes with no off-track or pin-access errors
   * - 14
     - A transfer unit strip across the middle row left regions where tile 0 faced tile 3 across
       60 µm, against the 12 µm limit on channels.
     - moderate
     - The transfer unit is a vertical strip down the middle, with 12 µm channels beside it and
       between the tile rows. The 640 east-west crossbar wires cross it on the top's M6 tracks,
       spread over about 130 µm of height.
     - the floorplan check (every gap between partitions), and the top's global-route congestion
       report
   * - 15
     - Two macros facing one 10 µm channel had to bring out 534 M4 pins through about 447 tracks.
     - minor
     - Each macro has its own pin-access channel of at least 10 µm.
     - the bank tile's global route with no overflow
   * - 16
     - Stock 0.288 µm M6 straps every 4.32 µm took about 4 of the 22.5 top-owned tracks, leaving the
       top 27% of M6 instead of 33%.
     - minor
     - Partition M6 straps are narrow and lie between the reserved tracks.
     - the floorplan check, counting the top's free M6 tracks over each partition
   * - 17
     - Restriction and prolongation lacked the edge and corner halo points. In a periodic box a
       residual of 64 at local (-1, -1, 0), owned by the diagonal chip, must give 8 at coarse
       (0, 0, 0), and prolongation of a constant 8 gave 6 at (15, 15, 0).
     - serious
     - The exchange runs axis by axis, and each later axis sends rows and planes widened by the
       halos received on the earlier ones. Full halo rows, halo planes and halo words are stored,
       and the residual halos are stored and sent the same way.
     - corner, periodic. The model without edge and corner halo points changes all 4,096 points of
       the corner case's READ_OUT, so the corner run fails on that fault.
   * - 18
     - Two connected chips deadlocked in a halo exchange when each chip's receive waited for its own
       send and both sends waited for grid-out space.
     - serious
     - The send and receive engines are independent, and grid-in never waits for grid-out.
     - periodic, which holds ``grid_out_ready`` low for 400 cycles after 32 halo words have left
       and checks that grid-in takes all 32 returned words meanwhile. A top whose grid-in waits for
       grid-out fails it. backpressure runs the exchanges with random ``grid_out_ready``.
   * - 19
     - Right-hand side and halo words share grid-in without tags, so a halo word that arrived while a
       chip was still loading would be taken as right-hand side.
     - moderate
     - A system rule in the interface document. Each phase's words come in a defined order, and the
       host starts the V-cycle only after every chip has finished LOAD_RHS, so early halo words
       cannot occur.
     - none in one chip's testbench, which cannot break the rule, and the periodic and corner runs
       follow it
   * - 20
     - The top's IR-drop check seemed to have no power for the partitions.
     - moderate
     - No change needed. The sign-off command counts each hardened partition with the power of its
       own sign-off run by default, so the top's figure includes them.
     - the top's IR-drop check in ``make signoff``, which has not run yet because no top layout is
       signed off
   * - 21
     - ``ahb_hresetn`` may be asserted asynchronously, so its assertion could reach the slave's
       flops at any point of a ``fabric_clk`` cycle.
     - moderate
     - The internal fabric reset acts only while ``ahb_hresetn`` and its synchronised copy are both
       low, and the minimum reset length of 5 ``fabric_clk`` edges includes that delay.
     - reset_fabric (assertion at 24 points of a transfer, ``ahb_hreadyout`` checked from the third
       edge), reset_both, and the crossing check of the sign-off run
   * - 22
     - With the same right-hand side rotation in every tile, tile 3's wrap read (macro
       ``a + q + 3``) met its right-hand side read on one macro in every cycle of a pass.
     - serious
     - Tile 3 uses the rotation ``a + q + 1`` for its right-hand side, a macro it does not
       otherwise use.
     - ``model/word_map.py``, and every V-cycle run
   * - 23
     - The grid-out buffer was to use the two register files while restriction is idle, but they
       hold the carry of coarse plane 0 while the z residual face arrives, which is the time the
       z face is sent.
     - moderate
     - The 16-word grid-out buffer is in flops at the top.
     - periodic, corner, backpressure
   * - 24
     - The residual pass followed the last black pass directly, so it used black halos exchanged
       before the neighbours had run that pass.
     - serious
     - A halo exchange runs after the pre sweeps, before the residual face exchange and
       restriction.
     - periodic, corner
   * - 25
     - A face pass has a fixed latency and cannot stall, so with ``grid_out_ready`` low its face
       words had nowhere to go.
     - serious
     - The face send is resumable. It keeps the index of the next word, sends only against credits,
       and repeats the face pass until every face word has been sent.
     - backpressure (random ``grid_out_ready`` through the periodic V-cycle's exchanges)
   * - 26
     - Restriction writes the coarse right-hand side while the tiles stream the residual pass, so a
       write could meet a pass read on one macro.
     - serious
     - During a residual pass a tile holds a write in a two-entry buffer until its macro has a free
       cycle, and the transfer unit sends at most one write per 8 cycles to a tile.
     - workload, smooth (V-cycles with no collision bit), and the bank tile's unit test
   * - F1
     - With the transfer unit under the south tiles, every crossbar wire runs in one channel of
       12 µm between the tile columns. About 800 wires cross between the tile rows and about 940
       pass the south tiles' end of the switch, against about 770 vertical tracks in the channel
       before its supply straps and the switch's own cells.
     - serious
     - The plan budgets the vertical runs on M7 over each tile's inner 20 µm as well, and spreads
       the switch along the tiles' pin span in the channel and beside it in the row channel.
       The global router had taken no run onto M7 over the tiles because it blocks M7 over a
       block whose obstructions reach M6. With the partitions' M6 obstructions in the top's
       floorplan and lifted while it routes, M7 over the tiles' inner 20 µm carries 30 to 60
       wires a 4 µm column. The switch is bisected north and south of the row channel's
       middle, which the placer had crossed with about 1,300 nets. The M6 adjustment over the
       partitions now covers only the global cells wholly inside a partition, since on the
       cells that straddle the east tiles' edge it had cut the channel's M6 to the top's share
       there too. With thirty rounds of the router's extra iterations, the top rebuilt on the
       bank tile's final layout routes globally with no overflow, before and after repair. Not
       yet met: a detailed route of the top on the current floorplan. Its violations on M6, V6
       and M7 over the tiles' inner 12 µm, where the crossbar's runs on M7 turn into the
       channel on the top's M6 tracks, hardly fall from one iteration to the next.
     - the top's global routes, overflow by layer and the congestion map
       (1226-grid_memory-global-route-a to -y, 1226-grid_memory-global-route-capacity), and
       the map of the detailed route's violations (1228-grid_memory-route-map-d)
   * - F2
     - The IR-drop check feeds a partition's current in at the middle of each of its 32 nm M6
       supply pins, so the strip brings the unit's 23.6 mW in on one line at the channel's south
       mouth, where the crossbar also draws.
     - serious
     - An M7 pair of straps, side by side, stands on the middle of every partition's pins, one
       of them in the middle of the column channel, and M8 pairs stand at half the M9 pitch.
       The side-by-side pairs also end the VSS drop's excess, which came from VSS straps that
       fell inside a partition's edge and lost half their via stacks (1226-grid_memory-ir-trials,
       on the earlier layout).
     - the top's IR-drop check on the final layout, each rail against 2.2%, not yet run on the
       new floorplan
   * - F3
     - The grid-out store's 2,048 flops and read mux do not fit the channel between the tile
       rows.
     - serious
     - The store and read mux sit in the channel above the transfer unit, east of the grid-in
       port's 70 µm, across the unit's crossbar pins, since east of those pins alone they would
       fill about 55% of the rows. The floorplan rule check tests the store's place and the
       channel's density (at most 50%). The channel's rows are 41% full at placement, and in
       the trial global routes the store's wiring still spills onto the unit's M6 tracks. A
       trial with the store in a 10 µm north margin cleared that channel but raised the
       crossbar's overflow.
     - the floorplan rule check, and 1226-grid_memory-placement and -global-route-c
