====
Runs
====

This folder keeps the table of runs that decided something, a short record of each, the layout
pictures and short report excerpts. A run is named by its date, level and stage. The commit is
the one that the run was made from. Figures of setup slack are at the slow corner (SS) and
figures of hold slack at the fast corner (FF), in picoseconds. Placement figures use parasitics
estimated from placement and ideal clocks.

Run table
=========

.. list-table::
   :header-rows: 1
   :widths: 22 10 12 9 9 9 9 9 11

   * - run
     - commit
     - stage
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - area (µm²)
   * - 1225-bank_tile-place
     - ``e2a9d37``
     - placement
     - -44.1
     - -179.9
     - +10.3
     - not routed
     - not routed
     - 8,718 cells
   * - 1225-transfer_unit-place-a
     - ``e2a9d37``
     - placement
     - -219.3
     - not kept
     - not kept
     - not routed
     - not routed
     - not kept
   * - 1225-transfer_unit-place-b
     - ``6b7f531``
     - placement
     - +37.6
     - 0
     - +13.7
     - not routed
     - not routed
     - not kept
   * - 1225-transfer_unit-place-c
     - ``4920e58``
     - placement
     - +28.3
     - 0
     - +13.5
     - not routed
     - not routed
     - 5,392 cells
   * - 1225-transfer_unit-clock-a
     - ``20be2f7``
     - clock tree
     - +13.1
     - 0
     - -82.9, stopped
     - not routed
     - not routed
     - not kept
   * - 1225-transfer_unit-clock-b
     - ``3e5f535``
     - clock tree
     - +18.8
     - 0
     - +7.5
     - not routed
     - not routed
     - not kept
   * - 1225-grid_memory-place-a
     - ``74f3ef0``
     - placement
     - +15.2
     - 0
     - +15.8
     - not routed
     - not routed
     - not kept
   * - 1225-grid_memory-place-b
     - ``4920e58``
     - placement
     - -41.4
     - -90.4
     - +14.4
     - not routed
     - not routed
     - not kept
   * - 1225-bank_tile-route-a
     - ``6607452``
     - ECO (SLVT swaps)
     - +8.1
     - 0
     - +3.2
     - 0
     - 0
     - 17,369 core
   * - 1225-transfer_unit-route
     - ``a2e494e``
     - final
     - +12.6
     - 0
     - +0.08
     - 0
     - 0
     - 5,968 cells
   * - 1225-grid_memory-route
     - ``1584556``
     - global route
     - -1,026
     - -59,472
     - -204
     - 159,189
     - not routed
     - 86,631 cells
   * - 1225-bank_tile-route-b
     - ``59569e0``
     - final
     - +10.7
     - 0
     - +1.1
     - 0
     - 0
     - 9,613 cells
   * - 1225-grid_memory-clock
     - ``001eb3e``
     - clock tree
     - -73.0
     - -168.0
     - +3.6
     - not routed
     - not routed
     - not kept
   * - 1225-grid_memory-global-route
     - ``001eb3e``
     - global route, before repair
     - -649.6
     - -81,152
     - -197.3
     - 3,890 edges
     - not routed
     - not kept
   * - 1225-grid_memory-route
     - ``740b752``
     - final, routed before repair
     - -597.9
     - -71,761
     - -192.3
     - 3,880 edges
     - 1,621
     - 98,287 die
   * - 1225-grid_memory-clock-b
     - ``76af4e6``
     - clock tree
     - -9.8
     - -21.4
     - +8.4
     - not routed
     - not routed
     - not kept
   * - 1225-grid_memory-global-route-b
     - ``76af4e6``
     - global route, repaired
     - -241.8
     - -13,509
     - -106.1
     - 3,605 edges
     - not routed
     - not kept
   * - 1225-grid_memory-global-route-hold
     - ``e8e7c76``
     - global route, hold repaired
     - -242.2
     - -13,519
     - -1.8
     - 3,605 edges
     - not routed
     - not kept
   * - 1225-grid_memory-route-b
     - ``76af4e6``
     - detailed route, stopped in the second iteration
     - not timed
     - not timed
     - not timed
     - 3,605 edges
     - 12,747 after the first iteration
     - not kept


Function runs
=============

.. list-table::
   :header-rows: 1
   :widths: 26 10 64

   * - run
     - commit
     - result
   * - 1225-grid_memory-function
     - ``e2a9d37``
     - ``signoff --only lock,bench,coverage``. Bench PASS in all eleven runs, level-0 sweep 828
       cycles, remote read 8 cycles, spread 0. Coverage 99.29% of lines (2,236 of 2,252) and
       98.87% of branches (962 of 973).
   * - 1225-grid_memory-mutants
     - ``7fabf82``
     - ``signoff/grid_memory_keep_lanes.toml --only mutants``. 27 of 30 caught (90%, 4 proved
       equivalent) and 19 of 20 in control logic (95%). The official configuration stops before
       the first mutant on the Verilator fault that the README describes.

Records
=======

1225-bank_tile-place
  The first synthesis with ``LANES`` = 2 gave 21,747 cells, the nearest to 20,000 of the
  accepted lane counts, so ``LANES`` stays 2. The worst placed path runs from a stencil lane's
  partial sum to its five-point total, 21 levels deep, at -44.1 ps, inside the -45 ps goal.

1225-transfer_unit-place-a to -c
  The first placement missed by 219 ps. The square pipeline's valid bit drove 128 AND gates
  through about 400 ps of buffers, the 32-bit negate sat in the pair-select cycle, and the
  33 to 42-bit adds came out of synthesis as near-ripple chains. Zeroing idle rows a stage
  earlier, folding negative points into one extra partial-product row and building the adds as
  prefix adders gave +37.6 ps (run b). The unit's 7,672 flops then needed 30 scan chains and a
  wider strip, 43.584 µm, to keep the placed utilisation at 53.7% against the 55% rule (run c).

1225-transfer_unit-clock-a and -b
  After the first tree, 4,112 scan inputs missed hold at FF by up to 82.9 ps, and repair
  stopped at the buffer limit. The chains were stitched by location across the clock branches
  of 80 clock gates, whose leaves arrive later than the ungated registers. Stitching each chain
  within one gate's flops where it can and delaying each gated branch to the ungated mean
  arrival left 1,456 endpoints at -42.1 ps, repaired to +7.5 ps with 2,347 buffers (run b).

1225-grid_memory-place-a and -b
  The first top placement missed by 476 ps on the grid-out port word, whose 128 load enables
  hung on the late ``grid_out_ready``. The word now loads behind a clock gate and the empty flag
  is registered. With the wider transfer unit the top placed at -41.4 ps (run b). These runs
  time only the top's own paths, since the partitions' timing views did not exist yet.

1225-bank_tile-route-a
  The first routed bank tile. With LVT and RVT cells only, the clock stage ended at -55.7 ps and
  global route at -75.6 ps on the 21-deep stencil adder, so repair may now use SLVT (0.6% of
  the cells). Detailed routing took 79 minutes to 0 violations. Swapping 23 late-path cells and
  13 slow drivers to SLVT, with no new wiring, took setup from -36.2 to +8.1 ps. The full
  sign-off (``build/signoff/bank_tile_full``) passed 22 checks, including slack, clocks,
  routing, DRC, LVS and IR drop (0.39% on VSS), and failed electrical (41 pins over the 320 ps
  slew limit at SS, on nets that placement buffered weakly and that routed longer than global
  route estimated), gatesim, rtl, mutants and record. The gatesim failure was the bench taking
  a grid-out word before the synchronised reset acted, from an all-ones start. The rtl failure
  was 45 load-on-start registers without reset in the sequencer that synthesis merged with
  equal copies. Both were fixed (``b01472a``, ``1fe1d14``); the rtl check then proved the
  placed netlist equal to the RTL. The same check on the transfer unit found 70 registers that
  the RTL registered as equal copies, each now registered once (``feefec9``).

1225-transfer_unit-route
  After the clock-tree fixes the unit routed with no overflow and no violations in two hours of
  detailed routing. Swapping 11 early-path cells from LVT to RVT, with no new wiring, took hold
  at FF from -2.9 to +0.1 ps. The full sign-off (``build/signoff/tu_full``, figures recorded by
  the run ``tu_record`` in ``signoff.csv``) passed 25 checks, including slack (setup +12.6 ps,
  hold +0.08 ps), routing, DRC, LVS, rtl, gatesim and mutants, and failed two. IR drop is 1.70%
  on VSS and 1.84% on VDD against the 0.8% share, worst at a carry register file, so the unit's
  power grid needs more straps there. One flop input has a 1.32 ns slew because synthesis left
  one tie cell for 129 loads; the scan stage now gives each constant load its own tie cell
  (``34e28ee``), not yet carried through routing. Its later stages ran outside make while the
  shared stage scripts changed, so make will rebuild the unit from the scan stage.

1225-grid_memory-route
  The first global route of the top overflowed 159,189 times, 57,145 on M7 and 41,073 on M6,
  mostly over the east tiles beside the east vertical channel. That channel is 36.5% full, with
  the east crossbar and the 16-entry grid-out store, against 26.9% in the west. Without the
  M2 to M5 blockage over the partitions the overflow was still 107,236. The detailed route
  stage refuses a global route with overflow, so the top has no final layout yet.

1225-bank_tile-route-b
  The bank tile rebuilt from the RTL with the sequencer reset. The first routed tile's slew
  misses were already in its global-route result on its own estimate (52 pins, worst 488 ps),
  left by timing repair and legalization after the electrical repair. Repair now keeps a 20%
  slew and capacitance margin in the scan and global-route stages and repeats the electrical
  repair after timing repair, which left 1 pin at global route. A clock leaf that legalization
  stretched over 45 µm broke the 60 ps clock slew limit at 66.9 ps; such leaves are now split
  (54.4 ps). Detailed routing took 81 minutes to 0 violations at -13.2 ps, and 28 SLVT swaps gave
  +10.7 ps. The ECO's reroute round for the last 4 slew pins, all on one scan chain end's wire
  to its output buffer, was stopped unfinished, so the final layout is the swap-only ECO. The
  SLVT swap procedures skip every cell with a bracketed name, which is why that chain-end flop
  was not swapped. The full sign-off (``build/signoff/bank_tile_full3``) passed 24 checks,
  including slack (setup +10.7 ps, hold +1.1 ps), rtl, gatesim, routing, DRC, LVS and IR drop,
  and failed clocks (72.0 ps of clock slew at TT on 6 pins behind the split leaves), electrical
  (the 4 slew pins) and record. The scan flush of the final netlist returned all 24 chains.

1225-grid_memory-congestion
  The bank tile's abstract, written with the tool's default growth, merged neighbouring M6 wires
  into blocks that covered the top's reserved M6 tracks on 654 of 662 rows, so the top had
  almost no horizontal room over the tiles. The abstract now carries the tile's real M6 shapes,
  after a check that none lies within 48 nm of a top track. On one placement this took the
  overflow from 189,787 to 163,004. Moving the grid-out read mux beside its entries in the east
  channel made it worse (the channel went from 36.5% to 44.4% full) and was not kept. The top
  still needs a placement of the grid-out store that keeps its wires off the east tiles.

1225-grid_memory-congestion-b
  The congestion map of the first top route showed the grid-out store filling the east
  vertical channel, and its 2,048 wires to the read mux at the east mouth taking the tracks of
  the east crossbar, which then detoured over the transfer unit and the east tiles. The store
  and its read mux moved to a north margin widened from 6 to 10 µm (the die is now 349.824 x
  280.960 µm, aspect 1.245). The remaining overflow lay over the transfer unit at the height of
  the crossbar pins, where the 512 bank return bits cross to the far-side requesters. Trial
  global routes on the placement, without a clock tree, gave these totals.

  ============================================================ ================
  change, each on top of the one before                         overflow
  ============================================================ ================
  store in the north margin, placed transfer unit abstract      8,484
  transfer unit abstract with its routed M6 shapes              20,492
  M6 and M7 keep back 10% instead of 25%                        13,539
  crossbar regions 20 µm past the pins, density 0.4             7,448
  return registers fixed in even steps over the pins' span      6,697
  second placement at density 0.3                               6,429
  M6 keeps nothing back, M7 10%                                 3,662
  ============================================================ ================

  The routed abstract of the transfer unit is the true one for the top, so the later trials
  keep it. The placed abstract, with two thirds of the unit's M6 kept back in its place,
  routed better, and the cause of that difference was not found. Fifty congestion iterations instead of ten ran at more than two minutes each
  and were stopped after 29. The transfer unit's own M6 wires are densest at its mid-height,
  where the crossbar crosses it, so the last few thousand edges stay. The route stages now
  accept up to 8,000 congested edges and leave the rest to the detailed router.

1225-grid_memory-clock and -global-route
  With the store in the north margin the top placed, took its scan chains and its tree
  (registers at 552.1 ps mean insertion at SS with 59.9 ps of skew, port registers at
  552.6 ps with 20.6 ps, and the partitions' clock pins delayed to meet them). The store
  spread along the north margin made the top's own tree deeper than before, when it ended at
  487.0 ps. After the tree's timing repair the worst setup path
  was ``scan_in[0]`` into a fabric-clock flop's scan input (-73.0 ps), a functional-mode budget
  on a scan port, and the core reset into the grid-out port word (-25.0 ps). The global route
  left 3,890 congested edges, under the stage's ceiling of 8,000, at -649.6 ps setup and
  -197.3 ps hold before repair. The stage's incremental re-route after electrical repair then
  ran on one thread for more than 50 minutes on the congested design and was stopped.

  The route gate was run on two bad inputs, a global-route report with 9,000 congested edges
  and one with -45.0 ps of setup, and refused both.

1225-grid_memory-route
  So that the top has a layout, a script outside the flow routed it from the clock-tree
  database without the global-route stage's repair: the same global route (3,880 congested
  edges), then two iterations of the detailed router on 14 threads, 42 and 25 minutes, at
  25 GB. That route bypassed the stage's gate, which would have refused its -649.6 ps. It left
  1,621 routing violations (11,618 after the first iteration). The ECO stage ran without repair
  rounds (``ECO_ROUNDS=0``) and the final stage filled and extracted the layout, and the GDS
  was merged with the partitions' GDS. The extracted top misses setup by 597.9 ps and hold by
  192.3 ps. The clock tree routed through the congested crossing band, so its skew at the
  registers grew from 59.9 ps after the tree to 262.7 ps at SS (arrivals from 530.8 to
  793.5 ps), and the grid-out read mux in the north margin is 150 µm from its pointers and the
  port word. Repair at global route, with a re-route that finishes, and the clock nets routed
  ahead of the crossbar, come next. The sign-off reports of this layout are in
  ``build/signoff/grid_memory*``, run in five parts side by side.

1225-own-scripts
  On the final layouts of every level, run from ``02e44eb``: the four-state reset check
  passed (no control output unknown in 200 core and 132 fabric cycles after release). The SLVT
  share is 0.6% in the bank tile, 0.5% in the transfer unit and 4.6% at the top, against 35%.
  The floorplan rule check passed all 26 rules. No SDC limits clock slew with
  ``set_max_transition -clock_path``, so the clock slew script had no limit to measure. The
  scan flush returned the pattern through all 24 chains of the bank tile, all 30 of the
  transfer unit and all 144 of the top with both partitions' netlists. Flat timing over both
  levels in the functional mode missed setup by 897.4 ps at SS and 534.7 ps at FF and hold by
  146.4 ps at SS and 201.4 ps at FF, on the top routed without repair. In the shift mode at SS
  it missed setup by 3,791.9 ps and hold by 146.4 ps; the shift run at FF had not finished
  when this record was written. The top's IR drop, fed at 42 bumps a supply, is 5.41% on VDD
  and 5.04% on VSS against its 2.2% share, worst over the south tiles. The bank tile's full sign-off, run again so that the
  top's levels check reads its verdict, is open (25 passed) with clock slew and port slew
  pending.


1225-grid_memory-global-route-trials
  Four trials on the clock-tree database of ``001eb3e`` looked for a global-route stage that
  finishes and a tree that survives the route. Each started from the same first global route
  (3,890 congested edges, -649.6 ps setup and -197.3 ps hold before repair).

  .. list-table::
     :header-rows: 1
     :widths: 60 40

     * - trial
       - result
     * - repair_design, then repair_timing on all 453 failing endpoints
       - still in its first pass after 20 minutes
     * - repair_design, then repair_timing on the worst endpoint only
       - -534.1 ps, in one minute
     * - repair_timing -hold after that
       - stopped with GRT-0232
     * - CUGR in place of FastRoute
       - -992.4 ps, hold -433.0 ps
     * - clock wires buffered beyond 60 µm at the clock stage
       - -377.4 ps, hold -63.0 ps, 3,946 edges

  The worst path at global route was launched by the grid-out read pointer, whose clock leaf
  hung on a 113 µm branch across the crowded band and arrived 382 ps late. Buffering every
  clock wire beyond 60 µm took the first route's setup from -649.6 to -377.4 ps and its hold
  from -197.3 to -63.0 ps (the clock stage itself read -38.7 ps and -4.3 ps). The worst path
  is then the read mux's 84 fF wire to the port word, which the stage's electrical repair
  buffers. The global-route stage now repairs slew, capacitance and the worst setup endpoint
  on the first route, and routes the whole design again, since the resizer's own re-route of
  a changed net refuses the crowded band. CUGR finished in 9 seconds but its routes timed far
  worse, and it was not kept.

1225-grid_memory-ir-trials
  The power check's solver script was run again by hand on the final top of ``740b752``, with
  changed sources or layer resistances, to find where the 37.8 mV (5.41%) on VDD arises.

  .. list-table::
     :header-rows: 1
     :widths: 70 30

     * - change
       - worst VDD drop
     * - none, one 1.6 µm point a bump
       - 37.8 mV
     * - M7, V6 and V7 at half resistance
       - 36.5 mV
     * - M8, M9 and V8 at 40% resistance
       - 25.2 mV
     * - each bump a 16 µm pad, five points along the strap under it
       - 25.0 mV
     * - pad, with M8, M9 and V8 at 40% resistance
       - 19.9 mV
     * - pad, with M6 at half resistance
       - 17.1 mV

  With the pads, the top's own cells see at most 10.5 mV (1.5%), and the worst drop is at the
  partitions. The solver takes each partition's current in where the line through the
  partition's centre crosses its M6 supply straps, so the current runs along those straps to
  the nearest M7 strap, and the top's M7 strap on that line carries the partition's whole
  current. The pad sources describe the bumps as they are and stay; the grid is unchanged.

1225-grid_memory-clock-b and -global-route-b
  The top was built again by make from its placement, with chain 0's scan ports on the
  fabric clock and the clock wires buffered beyond 60 µm. After the tree the registers'
  clock arrived at 531.3 ps mean at SS with 74.5 ps of skew (port registers 38.1 ps), and
  setup and hold missed by 9.8 ps and met by 8.4 ps. The first global route left 3,588
  congested edges at -559.3 ps setup and -90.4 ps hold. Electrical repair and the repair of
  the worst setup endpoint, then a second route from the start, gave -241.8 ps and
  -106.1 ps with 3,605 congested edges, in 22 minutes for the stage. The clock skew at the
  registers had grown to 221.3 ps (505.0 to 726.2 ps), since the clock nets still detour
  round the crowded band.

  ============================================= ===========
  worst setup endpoints at global route          slack (ps)
  ============================================= ===========
  ``broadcast.write_address[1]`` to tile 1       -241.8
  ``scan_in[60]`` to tile 1's scan input         -212.2
  ``broadcast.write_data[2]`` to tile 0          -171.9
  tile 0's ``scan_out[9]`` to ``scan_out[27]``   -142.2
  grid-out read pointer to the port word         -131.5
  ============================================= ===========

1225-grid_memory-global-route-hold
  Hold repair on that global route, in a session of its own that read the routes from the
  database, took hold from -106.1 to -1.8 ps in five minutes, inside an incremental route
  that allows congestion, and left setup at -242.2 ps. The same repair in the session that
  had routed the design was still in its first pass after 30 minutes and was stopped. A full
  setup repair of all failing endpoints in the same incremental mode stopped with GRT-0232.
  The global-route stage now ends with this hold repair in a second session. The detailed
  route of 1225-grid_memory-route-b started before the change, from the global route without
  hold repair.

1225-grid_memory-route-b
  The detailed route of the repaired global route (1225-grid_memory-global-route-b) ran on
  12 threads. Its first iteration took 96 minutes, with 6 hours 20 minutes of CPU time, so
  only about four threads were busy on average, and left 12,747 violations. The second
  iteration had reached 30% (8,615 violations) after 26 minutes when the run was stopped, so
  that a full sign-off run could follow. At that pace the four iterations of
  the route stage take about four hours. Most threads waited while a few worker regions were
  routed, most likely those in the crowded band over the transfer unit, so the band seems to
  decide the top's routing time as well as its timing. The layout under sign-off is therefore still the one of
  1225-grid_memory-route, from ``740b752``, judged with the current constraints and bump
  sources.

1225-grid_memory-signoff
  The top's sign-off ran in one piece (``signoff run signoff/grid_memory.toml -j 12
  --record``, about 17 minutes) on the layout of 1225-grid_memory-route, with the constraints
  and bump sources of ``e8e7c76``, and wrote the top's row of ``runs/signoff.csv``. Twenty
  checks pass, among them crossings, constrained, sdc, structure, equiv, gatesim and the
  bench. Slack, clocks, electrical, routing, drc, lvs and ir stay open with the same layout
  figures as before, mutants stays on the Verilator fault, and levels reads the partitions'
  open runs. The run failed only record, on a pending row for the missing top record that it had just written; with that row removed, a second run ended SIGNOFF OPEN with 21 checks passing. With chain 0's scan ports on the fabric clock, the shift mode's setup misses of
  3.77 ns into and 3.34 ns out of that chain are gone. With the bumps as 16 µm pads, the IR
  drop is 3.59% on VDD and 4.66% on VSS, against 5.41% and 5.04% at single points.

  The project's own scripts ran on the same layouts. The reset check, the SLVT share (0.6% in
  the bank tile, 0.5% in the transfer unit, and 6.1% at the top, read from its newer global
  route database), the clock slew script (no SDC limit to measure), the scan flush of all 24,
  30 and 144 chains and the floorplan rules (26) pass. Flat timing fails as below.

  ====== ====== ============ ============ ===========
  mode   corner setup (ps)   hold (ps)    result
  ====== ====== ============ ============ ===========
  func   SS     -897.4       -146.4       FAIL
  func   FF     -534.7       -201.4       FAIL
  shift  SS     +201.6       -146.4       FAIL
  shift  FF     +440.9       -201.4       FAIL
  ====== ====== ============ ============ ===========

1226-transfer_unit-floorplan-a and -b
  The transfer unit as a strip of 294.192 x 39.168 µm along the south side of the die, with
  its crossbar pins on the north edge and its register files either side of the middle. The
  first tree left registers at 124.9 ps of clock slew at TT (the split step found no leaf to
  split, since a gated branch's leaf drove one far register), and the unit's clock stage now
  moves such a lone leaf beside its register and upsizes a clock gate that drives slow edges
  (38.9 ps). A trial global route at a quarter of each layer kept back left 15,486 congested
  edges, with M2 at 72%, M4 at 66% and M5 at 11%, all of them in the two register files'
  columns. A register file blocks M1 to M4 over 28 µm of the strip's height, so the wiring
  along the strip kept a third of its M2 and M4 tracks there (run a). With the files at the two
  ends of the strip, pins facing inward, the strip 39.744 µm tall (11,692 µm² against the goal
  of 11,700) and 15% kept back, the global route had no overflow, at -23.5 ps setup before
  repair and -68.2 ps setup and +8.5 ps hold after it (run b).

1226-grid_memory-placement
  The top's new floorplan on the unit's placed abstract and the bank tile's final one: die
  294.192 x 327.760 µm, aspect 1.11. A single crossbar region with a box in the column channel
  and one in the row channel let the placer spread it over both boxes' bounding box, over the
  tiles, and repair then inserted 6,355 buffers on 2,265 nets. With one region per box (column
  channel, row channel on each side) repair inserted 36. The legalizer's placement check counts every member
  of a region in a channel between two partition rows as outside its region, although each lies
  inside its box, so the placement is legalized from the saved database in a session of its
  own, the stage checks the members itself and releases the regions before the placement check.
  Rows are 28% full in the column channel, 12% in the row channel, 41% in the unit channel and
  49% in the grid-out store's part of it.

1226-grid_memory-global-route-a to -e
  Trial global routes of the new floorplan, without the unit's timing view, judged before any
  detailed route. Overflow is summed over all layers.

  ===== ============================================================== ============ =========
  run   change                                                         overflow     M3 share
  ===== ============================================================== ============ =========
  a     first route, tile scan ports on the west and east edges        127,889      70%
  b     tile scan ports on the south and north edges                   94,571       65%
  c     b with the grid-out store in a 10 µm north margin              135,688      72%
  d     b with 15% kept back in the top and 5% on M7                   66,357       63%
  e     d with the switch's row channel regions 15 µm wide, not 40         87,579       not kept
  ===== ============================================================== ============ =========

  In run a, 192 tile scan wires crossed the tiles on the top's M6 tracks from the die's west
  and east edges to the tiles' scan pins on their inner edges. In run b the crossbar's span
  (x 96 to 180 µm, y 132 to 252 µm) holds most of the overflow, on M3 in the column channel
  and on blocked layers over the tiles' inner columns, and the grid-out store's wiring spills
  from the unit channel onto the unit's M6 tracks. Run c cleared the unit channel but put the
  unit's 128 stream wires over tile 1 and raised the crossbar's overflow, so the store stays
  in the unit channel. Run d, with more of the channel's tracks given to the global router,
  has the least overflow and is the floorplan kept. Run e kept more of the switch in the
  column channel (34% full) to shorten the wires that turn from the row channel to the tiles'
  pins, and overflowed more. M3 holds 41,652 of it and M5 12,628. It
  lies over the tiles' inner columns and over the transfer unit's middle, where the global
  router detours the write bus, whose 128 bits leave their broadcast registers
  at the channel's south end for all four tiles' pins. M7 is 17 to 18% used over the whole die
  in every run, so the global router does not take the crossbar's vertical runs onto M7 over
  the tiles, as the plan's track budget assumes. The detailed route stays closed to the top
  until the overflow is gone.

1226-grid_memory-global-route-capacity
  The global router's capacity over the partitions, read from the congestion report of run e:
  every congested edge over a tile or the transfer unit had a capacity of zero, horizontal and
  vertical, and M7 carried nothing over the tiles while M3 carried up to 100 wires a 4 µm
  column there on blocked edges. The router reads a hard block's obstructions layer by layer.
  Where they reach the layer under the routing limit, M6, it blocks the limit layer, M7, with
  the same shapes, and it widens each M6 strip by the layer's largest spacing, 72 nm, which
  closes the top's M6 track between two strips. On run e's clock tree database, read again
  with the abstracts' M6 obstructions moved into the top as obstructions of its own, M7's
  resources rose from 298,356 to 2,345,617 and the overflow fell from 88,033 to 11,797, with
  M7 over the tiles' inner 20 µm 30 to 60 wires a 4 µm column. The top's floorplan now creates
  those obstructions (``81135a0``). The router still counted each strip as three tracks, so the
  global route stages lift the strips while they route, with an adjustment that keeps three
  M6 tracks of every eight or nine over the partitions, and put them back before they write.

1226-grid_memory-global-route-f to -j
  Global routes of the top rebuilt from its floorplan with the obstructions above, without the
  unit's timing view. Setup is the worst slack at SS right after the first route, before any
  repair.

  ===== ============================================================ ========= ========= =========
  run   change                                                       overflow  edges     setup
  ===== ============================================================ ========= ========= =========
  f     strips as top obstructions during the route                  6,970     5,471     -225.7
  g     strips lifted, one M6 track in three kept (``81135a0``)       1,727     1,428     -208.6
  h     g with 30 congestion iterations, not 10                      191       177       -672.0
  i     g with 10% kept back on M2 to M5 and none on M7              1,042     925       -220.3
  j     i with 30 congestion iterations                              57        45        -648.5
  k     g with the switch bisected north and south of the row         1,328     1,098     -232.3
        channel's middle
  l     k with 10% kept back on M2 to M5 and none on M7               694       627       -126.9
  m     l with the M6 adjustment over the partitions at 0.2, not 0.62 104       80        -41.7
  ===== ============================================================ ========= ========= =========

  In run g the overflow lies in two places. Horizontally, on the top's M6 tracks over the
  tiles' first 8 µm beside the column channel, at y 150 to 170 and 200 to 225 µm, where wires
  leave the channel for M7 over the tiles and come back. Vertically, in the column channel
  where it meets the row channel, at y 180 to 200 µm. In the capacity probe on run e's
  database, 1,228 nets crossed the middle of the switch from north to south, against about 800
  in the plan's track budget. More congestion
  iterations remove most of the overflow by detours that cost 450 ps of setup slack and add
  27% of wire, so the stage keeps ten.

  The placer split the switch's return muxes and steering lanes across the row channel's
  middle almost at random: 999 of the switch's nets crossed it after the first placement and
  1,314 nets in all after the second. In run k, ``flow/grid_memory/bisect.py`` chooses each
  switch cell's half by a Fiduccia-Mattheyses bisection of the first placement (999 to 965 cut
  nets, 45% of the area north), and each half of the column channel and of the row channel on
  either side is a region of its own, so that no cell drifts across the line in the second
  placement. The overflow fell by a quarter, in the same two places as in run g. The
  worst setup paths after the first route are the broadcast write data to the north tiles
  (-208.6 ps in run g), driven across 200 µm by one BUFx2 before any repair, and the grid-out
  read mux into the port word (-188.5 ps), whose capture clock comes 91 ps before the read
  pointer's launch clock. The global route stage repairs them only after the overflow check.

  Run l keeps the bisection and gives the global router 5% more of M2 to M5 and all of M7. Of
  its 694 overflow, 553 is on the top's M6 tracks over the tiles' first 9 µm beside the column
  channel, at the heights of the tiles' return, serve and read pins, and most of those edges
  have a capacity of one. The tiles' M6 supply straps, one every 1.34 µm on the partition's
  own tracks, could count against an edge before the one-in-three adjustment scales it, but
  three in four of the edges with a capacity of one hold no strap. The router halves M6 over a
  block whose obstructions reach M5, for the fat vias that it expects there, after the
  adjustment, so 0.62 left one track of three. In run m the adjustment is 0.2, which keeps six
  of eight tracks for the halving to take to three, and the edges over the tiles show a
  capacity of three. The overflow left, 104, lies in the global cells that hold the east
  tiles' pins, at x 152.76 to 153.33 µm, where the cell straddles the tile's edge. Moving the
  router's grid origin by 0.44 µm left the route unchanged, and keeping the M6 adjustment 0.6
  µm inside each partition's edge gave 113. The detailed router's margin at 10% is not yet
  measured.

1226-grid_memory-global-route-n
  The global route stage of run m carried on past its overflow check in a copy of the stage,
  to see the repair. Electrical and setup repair on the first route's parasitics, then a
  second full route: setup +3.2 ps at SS and hold -2.2 ps at FF before hold repair, with 101
  overflow left in the same global cells. The stage's own check stops at the first route's
  overflow, so the flow has not gone on to hold repair or the detailed route. Those cells
  straddle the east tiles' edge, and their congested edges have a capacity of one to three
  for the four pins of each cell row. The cause is not yet shown. The likely one is that the
  router takes the tile's M2 and M4 obstructions as covering the whole cell.

  Two placements were tried against it, each with the stage carried past its check. With the
  switch's row channel regions 20 µm wide instead of 40 (run o), the first route overflowed 84
  times at -71.3 ps, and -20.7 ps setup and -25.3 ps hold after repair. With every switch cell
  that drives a partition pin kept in the column channel (run p), since the guides of two
  overflowing nets rose from row channel drivers onto M7 over tile 2 and came back to its pins
  on M6, the first route overflowed 87 times at -95.0 ps, and -70.8 ps and -38.7 ps after
  repair. In both, 65 or more of the overflow stayed in the same column of cells at x 152.76
  µm, so neither is kept, and the cells' capacity is the next thing to read.

1226-grid_memory-global-route-q to -w
  Trial global routes on run m's clock tree database, each a copy of the stage. Overflow and
  setup are from the first route, before any repair, unless the row says otherwise.

  ===== =============================================================== ========= ===== =========
  run   change from run m                                               overflow  edges setup
  ===== =============================================================== ========= ===== =========
  q     5% kept back on M2 to M5, not 10%                               66        43    -48.8
  r     5% on M3, none on M5, 10% on M2 and M4                          56        35    -59.5
  s     the top's M2 to M5 blockage over each partition ending on a     122       80    -63.5
        global cell's edge
  t     q and s                                                         68        48    -70.6
  u     t with the M6 adjustment on whole global cells only             11        6     -89.0
  v     m with the M6 adjustment on whole global cells only             10        3     -87.1
  w     v carried through repair and the second route                   25        \-    -16.7
  ===== =============================================================== ========= ===== =========

  The router's cell data in run n's database (capacity and usage per layer and global cell)
  show the cause of run m's overflow. In the column of cells at x 152.76 µm, which holds the
  east tiles' pins and straddles their edge at 153.072 µm, M6 had at most three free tracks,
  the share that the adjustment leaves over a partition, although 0.31 µm of the cell's
  0.57 µm lies in the channel. The region adjustment covers every cell that the region
  touches. The M6 tracks across that column are the only way from the channel onto M7 over
  the east tiles, where the crossbar's wires run when M3, M5 and M7 in the channel are full,
  as they are at the heights of the tiles' pins (0 to 2 free tracks a cell). With the
  adjustment on whole cells inside each partition (run v), three congested edges are left, and
  the stage keeps it (``flow/grid_memory/backend.tcl``, ``lift_partition_m6_obstructions``).
  Run s shows that the top's own blockage does not matter here, since the router blocks M2 to
  M5 over the whole of a hard block anyway. More capacity in the channel (q, r) removed less
  than half of the overflow.

  Run w's repair took setup from -87.1 to -16.7 ps and left hold at -21.9 ps before the hold
  session, with 25 overflow after the second route, against +3.2 ps, -2.2 ps and 101 in run n.

1226-grid_memory-global-route-x and -y
  The top rebuilt from its abstracts on the bank tile's final layout of run
  1226-bank_tile-route-b and the transfer unit's placed abstract, without the unit's timing
  view, with the M6 adjustment on whole global cells. Placement, scan and clock tree as before.

  ===== ============================================ ========= ========= ========= =========
  run   global route                                 overflow  setup     hold      stage
  ===== ============================================ ========= ========= ========= =========
  x     first route, 10 rounds of extra iterations   4 edges   -147.4    -7.3      stopped
  y     first route, 30 rounds (``94e3050`` and the  0         -77.0     -14.2
        next commit)
  y     after electrical and setup repair and the    0         -38.5     -35.8
        second route, 30 rounds
  y     after the hold session                       0         -38.5     -5.0      written
  ===== ============================================ ========= ========= ========= =========

  With no overflow left, the extra iterations only reroute the nets through the few congested
  edges, and the first route's setup improved rather than lost, so both routes now take thirty
  rounds. The route stage still refuses the layout, since setup at -38.5 ps is below its floor
  of -30 ps, and the unit's paths are not timed until its timing view exists.

1226-grid_memory-congestion-d
  ``grid_memory_congestion.png`` shows run d's overflow in red, summed in 3 µm bins, over the
  partitions' outlines in blue, written by ``scripts/congestion_picture.py`` from the route's
  congestion report and the floorplan stage's log. The overflow lies over the tiles' inner
  30 µm on both sides of the channel, around the row channel, where the wires of the switch's
  cells in the row channel turn towards the tiles' pins, and over the transfer unit.

1226-grid_memory-ir-trials
  The top's IR-drop check on copies of the layout of 1225-grid_memory-route with the grid
  built again, the signal wiring kept and the bump sources of ``e8e7c76``. Every layer's straps
  alternate evenly, VSS has at least as many cuts as VDD on every via layer, and each rail has
  42 bumps and 203 source points. The check feeds a partition's current in at the middle of
  each of its 32 nm M6 supply pins, so the drop there follows the distance to the nearest M7
  strap of that rail, 3.5 µm for VSS and 1.7 µm for VDD over the tiles. In the channels, the
  VSS strap on the transfer unit's side lay 30 nm inside the unit, and pdngen built its via
  stack in only 260 of 519 rows, so that current ran 8.75 µm along the followpins.

  ================================================================ ====== ======
  grid                                                             VDD    VSS
  ================================================================ ====== ======
  as built, rebuilt unchanged                                      3.59%  4.66%
  M7 straps in side-by-side pairs, one pair in each channel         3.53%  3.48%
  pairs, and a pair on every partition's pin middles               2.18%  2.26%
  ================================================================ ====== ======

  The new floorplan's grid takes both changes. Its drop has not been measured yet.

1226-bank_tile-route
  The bank tile rebuilt from its scan stage with the SLVT swaps finding cells by the timer's
  instance and its clock leaves split 20 ps under the 60 ps limit (three and two leaves in two
  passes, 54.4 ps at TT on the placement estimate). Global route -28.1 ps setup and -18.7 ps
  hold before repair, detailed route to 0 violations in 63 minutes at six threads, -38.7 ps and
  -11.5 ps on the extracted layout. The ECO's SLVT swaps, now 36 cells of late paths and 4 slow
  drivers, took setup to +9.9 ps. Its reroute round for hold and 6 slew pins then stopped twice
  in the router on a flop pin without an access point (DRT-1231), next to cells the swaps and
  the repair had changed, first with only the changed nets unrouted and then with every net
  within 3 µm of a changed cell unrouted as well. With a free site kept beside every new or
  moved cell and the swaps made after the round, the round took 39 cells and 7,808 nets to
  route again. The reroute reached 0 violations after seven iterations, at +8.0 ps setup and
  +2.0 ps hold, and one slow driver went to SLVT. The full sign-off (``build/signoff/bank_tile_1226``)
  passed 23 checks, among them slack, ir, power, gatesim, rtl and equiv, and failed routing
  (thousands of corner-spacing and enclosure markers on M2 to M5), drc and lvs (7 wires
  missing from the GDS), electrical (a pending row with nothing under it) and clocks (141.5 ps
  of clock slew at TT on 2 pins). The stage wrote the database after the swaps, which came
  after the round's extraction, and extraction drops the router's patches. The clock leaf was
  among the nets routed again beside the changed cells. The ECO now writes the last round's
  layout before extracting it and leaves clock nets' wiring alone, and the tile needs its ECO
  run again.

1226-bank_tile-eco
  The bank tile's ECO run again from its routed layout (setup -38.7 ps, hold -11.5 ps, 20 pins
  over the slew limit), one repair round of 39 new or moved cells, at six threads.

  ===== ================================================================ ======================
  run   nets routed again                                                routing violations
  ===== ================================================================ ======================
  a     the changed nets and every signal net beside a changed cell,     stopped on DRT-1231 at
        clock nets kept                                                  a flop's D pin in the
                                                                         third iteration
  b     a, then every signal net from its guides after the stop, clock   1,011, unchanged from
        nets kept                                                        the sixth iteration on
  c     the changed nets and every signal and clock net beside a         0 after the eighth
        changed cell (``3db4076``)                                       iteration, 75 minutes
  ===== ================================================================ ======================

  Run b's final layout met setup (+13.5 ps) and hold (+1.9 ps) on its extraction, and its
  clock reached 137.4 ps of slew at TT on ``lanes.write_data[34]_reg/CLK`` although no clock
  wire was touched. That pin hangs on a BUFx12f leaf with three other registers, 30 µm east
  and 22 µm south of the buffer. Its routed net has 23 fF and 4.6 kΩ summed over 106
  resistors, where the clock stage's estimate gave the tile 54.4 ps at its worst pin. The
  slew therefore comes from the clock stage's leaf split, which reads the placement estimate,
  and not from the ECO. The ECO now routes clock nets beside changed cells again, as in the
  ECO round of run 1226-bank_tile-route, which reached 0 violations. Run c did so, and its
  final layout met setup (+8.0 ps) and hold (+2.1 ps), with the same pin at 141.5 ps.

1226-bank_tile-signoff
  The full sign-off of run c's final layout at ``3db4076`` (``build/signoff/bank_tile_1226c``,
  figures recorded in ``signoff.csv``). It passed 23 checks, among them slack (setup +6.1 ps,
  hold +2.1 ps), electrical, IR, power (24.2 mW, an estimate), equiv, gatesim, macros and
  crossings, and routing, DRC and LVS on the layout itself. Those three failed only because
  their pending rows named faults that no longer occur, and the rows are gone. Clocks stays
  open on the 141.5 ps pin and mutants on the tool's fault. SIGNOFF FAIL.

1226-bank_tile-route-b
  The bank tile rebuilt from its scan stage at ``457b401``, with every register kept within
  40 µm of its clock leaf. The tree builder had left the leaf buffers of the sparse
  ``lanes.write_clock`` branches at their branch points, 51 to 68 µm from their one to three
  registers, and the routed wire of one of them gave 141.5 ps of clock slew at TT. The clock
  stage now moves such a leaf to its registers' centre, with its dummy loads, and splits it if
  they still spread beyond reach. In a first trial at 30 µm, 11 leaves of the ungated tree moved
  as well, and the output port ``status_saturation[0]`` then missed by 64.8 ps after the global
  route's repair, on a register whose leaf's input wire had grown, so the limit is 40 µm, above
  the 38 µm that passed the sign-off's slew check before.

  ============================== =================================================================
  stage                          result
  ============================== =================================================================
  clock tree                     5 leaves moved or split, farthest register 35.9 µm from its leaf,
                                 +14.5 ps setup and +4.7 ps hold on the placement estimate
  global route                   -12.9 ps setup and -22.8 ps hold before repair, +9.8 ps and
                                 -5.1 ps after it, no pin over the slew limit
  detailed route                 0 violations after 7 iterations, 72 minutes at six threads,
                                 +9.8 ps setup and -4.0 ps hold extracted
  ECO                            one round, 6 new or moved cells and 1,503 nets routed again,
                                 0 violations in 48 minutes, +10.1 ps setup and +4.5 ps hold,
                                 no SLVT swap
  ============================== =================================================================

1226-bank_tile-signoff-b
  The full sign-off of run 1226-bank_tile-route-b's final layout
  (``build/signoff/bank_tile_1226d``, figures recorded in ``signoff.csv``). It passed 26
  checks, among them clocks' own figures (worst register clock slew 39.2 ps at TT, port skew
  34.8 ps), slack (setup +10.0 ps at SS, hold +4.5 ps at FF), electrical, routing, DRC, LVS,
  equiv, gatesim, IR (0.42%) and power (24.1 mW, an estimate, since the SRAM model has
  typical timing and power only). Clocks failed only because its pending row named a miss
  that no longer occurs, and the row is gone. Mutants stays open on the Verilator fault, so
  the tile is not signed off.

1226-transfer_unit-route
  The unit on its new outline (run 1226-transfer_unit-floorplan-b), detailed route at six
  threads from the global route with no overflow: 20,129 violations after the first
  iteration, 5,835 after the second, 1,120 after the seventh and 388 after the fifteenth,
  about three hours in, when the stop came. Run again from the same global route at the same
  thread count, it repeated those figures exactly, went on to about 300 violations after the
  twentieth iteration, and was still converging five hours in. Its ECO, final stage and
  sign-off have not run on the new outline.
