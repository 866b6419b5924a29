=============================
Grid memory integration notes
=============================

``grid_memory`` is the banked grid store and crossbar of a multigrid Poisson solver in ASAP7,
with a 1.125 GHz core clock. This guide is for you if you place it on a chip as one hardened
block. The block is not signed off. It is built on a new floorplan, with the transfer unit as
a strip along the south side, and the top's detailed route on that floorplan was stopped with
13,125 violations (run 1229-grid_memory-eco). Where a figure is not yet measured on the
current floorplan, the tables say so.
Where only the earlier floorplan gives a figure, with the transfer unit as a vertical strip down
the middle of the die, the table marks it and names the run that gave it (Runs, section
Records). A figure that rests on the SRAM or register file models, whose timing views are
typical only and whose power comes from the specification, is marked as an estimate.

Block and outline
=================

The block holds one chip's 16 x 16 x 16 share of the solver's grid (Grid memory specification,
section Design). It contains four ``bank_tile`` partitions with four ``fakeram_256x128`` macros
each, one ``transfer_unit`` partition with two ``fakeregfile_64x64`` macros, and the top's own
logic in the channels and margins between them. You see one block with one supply pair, two
clocks, two resets, the grid-in and grid-out streams, an AHB-Lite slave and 144 scan chains
(Grid memory interface, section Ports).

==================================== ====================== ==========================================
quantity                             value                  source
==================================== ====================== ==========================================
die width                            294.192 µm             run 1226-grid_memory-placement
die height                           327.760 µm             the same
aspect                               1.11                   the same
die area                             96,424 µm²             specification, section Floorplan
die area limit                       98,300 µm²             ``signoff/grid_memory.limits.toml``
earlier floorplan's die              349.824 x 280.960 µm   run 1225-grid_memory-congestion-b
==================================== ====================== ==========================================

The transfer unit lies as a strip of 294.192 x 39.744 µm along the south side, and the four
tiles of 141.120 x 127.104 µm stand above it in two rows of two (specification, section
Floorplan). Grid-in stands on the west edge and grid-out on the east edge, both within the height
of the channel above the transfer unit. The AHB-Lite, clock, reset and test pins stand near the
centre of the south edge, with scan bits [65:0] and [143:114]. Scan bits [113:66] stand near the
centre of the north edge (Grid memory interface, section Pin places).

The pin order table (Grid memory pin order) comes from the earlier floorplan's layout at
``dd6ce1c``, with the tiles' scan pins on the west and east edges, so its positions do not apply.
``make pin-order`` writes the current table from the top's first final layout on the new floorplan.

Layers
======

The block routes signals on M1 to M7 and uses M8 and M9 for power only. The top's abstract
blocks M1 to M7 over the whole die, less one routing pitch round each signal pin, and gives
``VDD`` and ``VSS`` as pins on all of their M8 and M9 straps. It has no other shape on M8 or M9.
In the earlier floorplan's layout the signal pins stood on M4, M5, M6 and M7 (Grid memory pin
order, section Pins).

====== =================================================================== ==========================
layer  use inside the block                                                in the top's abstract
====== =================================================================== ==========================
M1, M2 signals, and supply followpins in every partition and the top       blocked
M3, M4 signals, and the macros' M4 supply pins                             blocked
M5     signals, and the partitions' supply straps                          blocked
M6     partition signals and narrow supply straps, and every third track   blocked
       over a partition for the top's signals
M7     the top's signals over the whole die, and supply straps in pairs    blocked
M8     supply straps only, pairs every 6.25 µm                             ``VDD`` and ``VSS`` pins
M9     supply straps only, pairs every 12.5 µm, fed at the bumps           ``VDD`` and ``VSS`` pins
====== =================================================================== ==========================

The partitions route M1 to M6 and the top routes to M7, with its supplies up to M9 (the three
``signoff/*.limits.toml`` files). Over a partition, every third M6 track belongs to the top.
The partition flow leaves those tracks empty, and the partition's abstract obstructs every other
M6 track over the whole partition, so that a later partition change cannot short a top wire. The
channels are 11.904 µm, a multiple of the top's reserved M6 pitch of 0.192 µm, so the partitions
and the channels share one pattern of top tracks (specification, section Routing layers).

The top's supply grid has these straps (``flow/grid_memory/power.tcl``). Each M7, M8 and M9
entry is a pair of straps side by side, one for each supply. The M7 pitch puts a pair on the
middle of every partition's M6 supply pins, at x 70.55, 147.10 and 223.64 µm.

====== ============== ================ ============ =============== ============================
layer  width (µm)     spacing (µm)     pitch (µm)   offset (µm)     place
====== ============== ================ ============ =============== ============================
M1, M2 0.018          none             0.54         0               followpins of the top's rows
M7     0.544          0.156            10.944       4.474           whole die
M8     1.6            1.525            6.25         2.0             whole die
M9     1.6            4.65             12.5         2.0             whole die
====== ============== ================ ============ =============== ============================

Outside the channel above the transfer unit, the top's rows stop under every M7 pair, from
0.216 µm before its first strap to 0.216 µm after its second, so that the pairs' via stacks
from M2 to M7 stand over no cell. The channel above the transfer unit keeps its rows whole,
since its cells would fill 54.3% of the cut rows against the floorplan rule's 50%. In the
detailed route of run 1229-grid_memory-route-e, with cells under the pairs, 2,061 of 2,210
violations lay within 2.5 µm of a pair.

Supplies and bumps
==================

The block has one supply domain with ``VDD`` and ``VSS``. You reach both on the M8 and M9
straps over the whole die, and neither has an edge pin. The IR-drop check feeds the block on its
M9 straps at the chip's bumps, taken as a 50 µm grid for each supply, with each bump a 16 µm pad
whose current enters at five points along the strap under it (specification, section Power
grid, and run 1225-grid_memory-ir-trials). On the current die each supply has 42 bumps, seven
rows of six, and 198 source points, written by ``scripts/bump_sources.tcl`` from the top's
floorplan into ``signoff/grid_memory.toml``.

====== ===== ================================ ====================================== ===================
supply layer pad columns, x (µm)              source points of a pad row, y (µm)     points per pad
====== ===== ================================ ====================================== ===================
VDD    M9    8.25, then every 50 to 258.25    19 to 31, then every 50 up to 319 to   5, 3 µm apart, and
                                              325 in the last row                    3 in the last row
VSS    M9    39.5, then every 50 to 289.5     the same as VDD                        the same as VDD
====== ===== ================================ ====================================== ===================

The earlier floorplan's run 1226-grid_memory-ir-trials used 42 bumps and 203 points a supply on
its own die of 349.824 x 280.960 µm.

Power and IR drop
=================

The static IR-drop limit is 3% per rail over both levels, because their drops add. Each
partition may drop 0.8% from its own supply pins and the top 2.2% from the bumps to the
partition pins (the three ``signoff/*.limits.toml`` files). The top's check counts each
partition with the power of that partition's own sign-off run, so the top's figure includes the
partitions' current (Grid memory design review, row 20).

The power of the top on the current floorplan is not yet measured. The table gives the
partitions' figures from their sign-off runs and the top's from the earlier build, as the sign-off
table ``runs/signoff.csv`` holds them. All of them are estimates, because the macros are analysed at 1.6 mW per ``fakeram_256x128`` and 0.4 mW per
``fakeregfile_64x64`` at full access rate, 26.4 mW for the 18 macros, from the specification
(section Power grid).

================== ========== ========================================= ==============================
level              power      build                                     run
================== ========== ========================================= ==============================
``bank_tile``      24.2 mW    per copy, current tile, sign-off          1231-bank_tile-signoff
``transfer_unit``  24.1 mW    current outline, sign-off                 1231-transfer_unit-signoff
``grid_memory``    132.8 mW   earlier floorplan                         1225-grid_memory-signoff
current floorplan  not yet    none                                      none
                   measured
================== ========== ========================================= ==============================

The sign-off table does not say whether the top's 132.8 mW includes the partitions. The IR drop
of the top on the current floorplan is not yet measured either, and the figures below
are estimates for the same reason as the power. The top's power and IR drop on the current
floorplan will come from its first sign-off run on it, and this section will give them then.

===================== ======== ======== ====== ============================================= ===========================
level                 VDD      VSS      limit  build                                         run
===================== ======== ======== ====== ============================================= ===========================
``bank_tile``         0.40%    0.38%    0.8%   current tile, sign-off                        1231-bank_tile-signoff
``transfer_unit``     0.41%    0.41%    0.8%   current outline, sign-off                     1231-transfer_unit-signoff
``grid_memory``       3.59%    4.66%    2.2%   earlier floorplan, bumps as 16 µm pads        1225-grid_memory-signoff
``grid_memory`` trial 2.18%    2.26%    2.2%   copy of the earlier layout with the M7 pairs  1226-grid_memory-ir-trials
                                               of the current grid pattern
current floorplan     not yet  not yet  none   none                                          none
                      measured measured
===================== ======== ======== ====== ============================================= ===========================

Clocks
======

The block has two clocks, asynchronous to each other. ``core_clk`` runs the tiles, the transfer
unit, the crossbar, the registers and both grid streams. ``fabric_clk`` runs only the AHB-Lite
slave. Both run at 100 MHz in scan shift. The figures are those of
``constraints/grid_memory.func.sdc``, ``constraints/grid_memory.shift.sdc`` and
``signoff/grid_memory.limits.toml``.

============== ===== ============ =================== ================== ==========================
clock          mode  period       setup uncertainty   hold uncertainty   ports
============== ===== ============ =================== ================== ==========================
``core_clk``   func  888.9 ps     27 ps               8 ps               grid-in, grid-out
``fabric_clk`` func  1,333.3 ps   40 ps               8 ps               AHB-Lite
``core_clk``   shift 10 ns        27 ps               8 ps               scan chains 1 to 143
``fabric_clk`` shift 10 ns        40 ps               8 ps               scan chain 0
============== ===== ============ =================== ================== ==========================

You may stop ``fabric_clk`` while no AHB-Lite transfer is in progress, and ``core_clk`` while
STATUS.busy is 0 and no transfer is in progress. The functions hold with either clock at or
slower than its rated period, and the reset minimums hold at the rated periods.

An AHB-Lite transfer crosses to the core by a request and acknowledge handshake, with its address
and data held, through two-flop synchronisers in each direction (Grid memory interface, section
AHB-Lite slave). ``ahb_hreadyout`` stays low until the acknowledge returns, which takes about 5
to 12 wait states at the functional clocks. The mode constraints bound every path between the
two clocks, in both directions, to a maximum delay of 888.9 ps without clock latency, and cut its
hold check. They bound the inputs of the synchronisers of the core reset state, the request and
the acknowledge to 300 ps each, as the reset minimums need (specification, section Resets). The
sign-off configuration ``signoff/grid_memory.toml`` declares the core reset as a reset crossing
into its synchroniser, the request, the acknowledge and the core reset state as two-flop
synchronisers, and the held address, write data and read data as qualified by them.

No finished layout has yet been timed against the 300 ps bound. The top's global route on the
current partitions misses it by 0.5 ps at SS, from the core reset register to the core state
synchroniser, and meets it on the other two inputs by 97.5 and 159.2 ps (run
1231-grid_memory-rebuild). The crossings check passed on the current floorplan's last finished
layout (run 1229-grid_memory-signoff-recheck). These paths lie inside the block and its timing
views. Treat the two clocks as asynchronous in your own constraints, as the block's do.

Insertion delay and skew
========================

The block's timing views count every arc from the clock ports and include the clock trees'
insertion delay (Grid memory chip views, section Timing). The insertion delay and skew at the
port registers on the current floorplan are not yet measured. The guide to the views and this
section will give each clock's mean arrival at SS, TT and FF from the top's first final layout on
it. The figures below are from the earlier floorplan at SS and do not describe the current one.

===================================== ============ =============== ================== =========================
point                                 mean arrival skew            arrivals           run
===================================== ============ =============== ================== =========================
registers, after the clock tree       552.1 ps     59.9 ps         not recorded       1225-grid_memory-clock
port registers, after the clock tree  552.6 ps     20.6 ps         not recorded       1225-grid_memory-clock
registers, routed layout              not recorded 262.7 ps        530.8 to 793.5 ps  1225-grid_memory-route
port registers, routed layout         not recorded 168 ps, limit   not recorded       ``signoff/pending``, row
                                                   44 ps                              ``grid_memory:clocks``
===================================== ============ =============== ================== =========================

Port budgets
============

Each budget is the share of the clock period that the chip takes outside the block. It counts
from the mean clock arrival at the block's port registers, not from the clock edge at the port
(specification, section Sign-off budgets). An input budget is the latest arrival of the input
after that point. An output budget is the time that the chip needs from the output to the next
such point. Every minimum delay is 0. Every input is driven by a ``BUFx2_ASAP7_75t_R`` and every
output loaded with 5 fF. The budgets are those of ``constraints/grid_memory.func.sdc`` and
``constraints/grid_memory.shift.sdc``.

=================================== ============== ========== ========== =====================================
ports                               clock          input      output     note
=================================== ============== ========== ========== =====================================
``grid_in_*``                       ``core_clk``   400 ps     400 ps     grid-in, func
``grid_out_*``                      ``core_clk``   445 ps     445 ps     grid-out, func
``ahb_*``                           ``fabric_clk`` 530 ps     530 ps     AHB-Lite, func
``ahb_hresetn``                     ``fabric_clk`` 530 ps     none       release timed as an AHB input, func
``core_rst_n``                      none           none       none       maximum delay of 888.9 ps to the
                                                                         synchroniser, no hold check, func
``scan_in``, ``scan_out`` [143:1],  ``core_clk``   355.6 ps   355.6 ps   40% of the core period, func,
``scan_enable``, ``test_mode``                                           scan paths false
``scan_in[0]``, ``scan_out[0]``     ``fabric_clk`` 533.3 ps   533.3 ps   40% of the fabric period, func,
                                                                         scan paths false
every port                          its clock      4 ns       4 ns       40% of the 10 ns period, shift
=================================== ============== ========== ========== =====================================

The SDC files that ``make views`` writes find the mean arrival with the sign-off command's SDC
procedures once the clocks are propagated. Set ``::clock_tree_built`` to 1 before you read a
file, as the flow does. Where those procedures are missing, the budgets count from the clock
edge at the port, and you add the mean arrival to each input budget and take it from each output
budget (Grid memory chip views, section Timing).

Reset
=====

The block has two active-low resets, and neither acts while its clock is stopped. No flop has
an asynchronous reset, and neither reset clears the SRAMs or the register files. The RTL of the
top and its reset block does the following.

====================================== ==========================================================
signal                                 what the RTL does
====================================== ==========================================================
``core_rst_n``                         enters a two-flop synchroniser on ``core_clk``, whose output
                                       resets the top and every partition synchronously, and a
                                       second one carries it to the slave, which answers ERROR
``ahb_hresetn``                        resets the slave while the pin and its two-flop synchronised
                                       copy are both low, so it acts two ``fabric_clk`` edges after
                                       it falls and ends as soon as the pin rises
clock gates                            open while the synchronised core reset is active
``grid_in_ready``, ``grid_out_valid``  forced to 0 by the synchronised core reset through one gate
``ahb_hreadyout``                      forced to 1 by the slave's reset through one gate
====================================== ==========================================================

Hold each reset low for at least the lengths below, counted in rising edges of its own clock at
which the pin is low (Grid memory interface, section Resets). They cover the synchronisers, one
gated edge and the handshake of a transfer in flight, as the specification derives edge by edge
in its section Resets.

===================================== ================ ===================
case                                  core_clk cycles  fabric_clk cycles
===================================== ================ ===================
``core_rst_n`` low, minimum           5                5
``ahb_hresetn`` low, minimum          none             5
core release to first OKAY transfer   2                2
===================================== ================ ===================

You reset the block in this order.

#. Run ``core_clk`` and ``fabric_clk``.
#. Pull ``core_rst_n`` and ``ahb_hresetn`` low at any time. Hold ``core_rst_n`` low for at least
   5 ``core_clk`` edges and ``ahb_hresetn`` for at least 5 ``fabric_clk`` edges.
#. Release ``ahb_hresetn`` on a ``fabric_clk`` edge within its 530 ps input budget. Release
   ``core_rst_n`` at any time, since it enters a synchroniser.
#. Start the first AHB-Lite transfer with its address phase at least 2 ``core_clk`` plus 2
   ``fabric_clk`` cycles after ``core_rst_n`` rises. An earlier transfer either gets the two-cycle
   ERROR response and has no effect, or is served.
#. Write CLEAR and then LOAD_RHS to COMMAND before the first SWEEP or VCYCLE.

If you release both resets together and want the first transfer after ``ahb_hresetn`` rises to be
served, release ``core_rst_n`` earlier by at least the crossing delay in the last row above.

Scan
====

Every level has full scan, with chains of at most 300 flops of one clock domain, stitched by
location. The top brings every chain out to its own pins, 144 in all (specification, section
Clocks and modes). In the RTL every ``scan_out`` bit is tied to 0, because the chains exist only
in the netlist after scan insertion. You shift at 100 MHz on both clocks with ``scan_enable`` and
``test_mode`` high. Drive ``scan_in[0]`` and read ``scan_out[0]`` against ``fabric_clk``, and every
other chain against ``core_clk``.

=================================== ======= ========================== ====== =============
``scan_in`` and ``scan_out`` bits   chains  clock and level            flops  longest chain
=================================== ======= ========================== ====== =============
[0]                                 1       ``fabric_clk``, top        4,677  271
[17:1]                              17      ``core_clk``, top
[41:18], [65:42], [89:66], [113:90] 24 each ``core_clk``, tiles 0 to 3 4,470  187
[143:114]                           30      ``core_clk``, unit         7,672  256
=================================== ======= ========================== ====== =============

The top's 4,677 flops fill chains 0 to 17, and each tile has its own 4,470. The counts come from
the specification (sections Clocks and modes and Floorplan), and the longest chains from the
scan path check (Scan path check, section Results) on the earlier floorplan's top, the earlier
build of the tile and the earlier outline of the transfer unit. The chain lengths on the current
floorplan are not yet measured, and this section will give them from its final layouts. In run
1225-own-scripts the scan flush returned its pattern through all 144 chains of the earlier
floorplan's layout. On the current floorplan's last finished top layout (``48aa745``), whose
detailed route was stopped with violations, the flat shift timing meets setup at SS by 40.7 ps
and misses hold at FF by 11.3 ps, on the same paths as in the functional mode (run
1229-flat-timing, estimates).

Test modes
==========

The block has two modes, and the constraints define no other (specification, section Clocks and
modes). In the RTL, ``scan_enable`` or ``test_mode`` high opens every clock gate through the
gate's test enable. The shift constraints hold every scan flop's SE pin at 1 and leave both ports
free, so that the clock passes the gates and the registers behind them are timed in shift. In the
functional mode every path from a ``scan_in`` port or to a ``scan_out`` port is false, because no
data moves along a chain.

====== =============== ============= ========================= ==========================================
mode   ``scan_enable`` ``test_mode`` clocks                    constraints
====== =============== ============= ========================= ==========================================
func   0               0             888.9 ps and 1,333.3 ps   ``constraints/grid_memory.func.sdc``
shift  1               1             10 ns on both             ``constraints/grid_memory.shift.sdc``
====== =============== ============= ========================= ==========================================

Timing corners and OCV
======================

Sign-off checks setup and hold at SS with 5% OCV, and hold also at FF (specification, section
Sign-off budgets). Every mode constraint derates cells and nets by 0.95 early and 1.05 late. The
partitions' constraints derate the macros' cell delays by 0.90 early and 1.10 late, because the
macros have only a typical timing view, which every corner uses, and the flat timing of both
levels applies the same macro derates over the top's constraints. The kit has one set of
extraction rules, so one SPEF file serves every corner. The conditions are those that
``flow/views/readme.py`` writes into the guide to the views.

====== ========================= ========================================= ===========================
corner conditions                checks                                    source
====== ========================= ========================================= ===========================
SS     0.63 V, 100 °C            setup and hold, both modes                specification
TT     0.70 V, 25 °C             clock slew, limit 60 ps                   Grid memory, Results
FF     0.77 V, 0 °C              hold, both modes                          specification
====== ========================= ========================================= ===========================

The top's figures come from its last finished layout on the current floorplan (``48aa745``),
whose detailed route was stopped with 13,125 violations, so the top is not signed off. The
partitions' figures hold in both modes, with the same hold slack in shift and setup met there
by 3.39 ns. The top's hold figure is its worst over both modes, since the sign-off's record of
that run keeps no hold figure for each mode. Every figure is an estimate, since every level's
paths meet the macros.

======================= ============ ============ ================================= ===========================
level                   setup, SS    hold, FF     build                             run
======================= ============ ============ ================================= ===========================
``bank_tile``           +8.3 ps      +1.8 ps      current tile, sign-off            1231-bank_tile-signoff
``transfer_unit``       +5.9 ps      +3.9 ps      current outline, sign-off         1231-transfer_unit-signoff
``grid_memory``, func   -163.2 ps    -2.9 ps      last finished layout, sign-off    1229-grid_memory-signoff
``grid_memory``, shift  +40.7 ps     -2.9 ps      last finished layout, sign-off    1229-grid_memory-signoff
flat, func              -163.2 ps    -11.3 ps     last finished layout              1229-flat-timing
flat, shift             +40.7 ps     -11.3 ps     last finished layout              1229-flat-timing
======================= ============ ============ ================================= ===========================

Views
=====

``make views`` writes the views under ``build/views/`` from each level's final layout, one
folder a level, and a guide to them, Grid memory chip views, in the same folder. You place and
time the block from ``build/views/grid_memory/``. ``make views-check`` reads every abstract,
timing view and constraint file back and shows that damaged copies fail.

===================================== ================================================================
file in ``build/views/grid_memory/``  content
===================================== ================================================================
``grid_memory.lef``                   abstract, M1 to M7 blocked but for the pin openings, supplies
                                      on the M8 and M9 straps
``grid_memory.gds``                   layout, merged with one cell for each partition master
``grid_memory_SS.lib``, ``_TT.lib``,  timing views at each corner, written with the test inputs free
``_FF.lib``
``grid_memory.v``                     netlist, without fillers, taps and decaps
``grid_memory.spef``                  parasitics of the routed layout, for every corner
``grid_memory_func.sdc``,             constraints of each mode, with the port budgets
``grid_memory_shift.sdc``
===================================== ================================================================

The folders ``bank_tile/`` and ``transfer_unit/`` hold the same views of each partition for
checks inside the block, such as a flat timing run, and the budget files
``<partition>_func_budget.sdc`` and ``<partition>_shift_budget.sdc``. The top gives every
partition port 60% of the clock period outside, in both modes. The folders ``work``, ``logs``,
``hash`` and ``test`` are not views. No views of the current floorplan exist yet, because the
top has no final layout on it.

Open items
==========

Each item below stands open at this revision. The sign-off items are in ``signoff/pending``.

================================= ===================================================================
item                              state
================================= ===================================================================
top routing                       the global route has no overflow and meets setup by 10.0 ps
                                  and hold by 5.0 ps (run 1229-grid_memory-route-e). The route
                                  stage's twelve detailed-route iterations left 2,210
                                  violations, most in the column channel beside the crossbar's
                                  centre, and the ECO's one iteration after its timing repair
                                  left 13,125 (run 1229-grid_memory-eco). The router's later
                                  iterations were not run. The top built again on the current
                                  partitions has a global route without overflow (setup -0.5
                                  ps, hold +12.9 ps), and its detailed route left 59,474
                                  violations after the first iteration and was stopped (runs
                                  1231-grid_memory-rebuild and 1231-grid_memory-route).
top figures                       measured on the stopped route (run 1229-grid_memory-signoff):
                                  setup -163.2 ps at SS, hold -2.9 ps at FF, 948 pins over the
                                  slew limit, 91 shorts, 26 DRC rules failing, IR drop 3.56%.
                                  Clock slew (34.2 ps at TT) and port register skew (31.2 ps at
                                  SS) pass. Flat timing misses func setup by 163.2 ps and hold by
                                  11.3 ps (run 1229-flat-timing). The pin order and the views
                                  are not yet written on the current floorplan.
bank tile                         signed off: the final layout passes every applicable check
                                  of the sign-off command (run 1231-bank_tile-signoff).
transfer unit                     signed off: the final layout passes every applicable check
                                  of the sign-off command (run 1231-transfer_unit-signoff).
top mutants                       the check passes (run 1229-grid_memory-signoff), with five
                                  surviving mutants. Mutant 23 changes no top port, and the bank
                                  tile's own bench catches it (run 1229-bank_tile-mutant-23).
macro models                      typical timing views only and power from the specification, so
                                  every timing, power and IR figure stays an estimate.
================================= ===================================================================
