======================
Grid memory interface
======================

This document describes what you see at the ports of ``grid_memory`` and in its registers. You
configure the block and start its operations through an AHB-Lite slave on ``fabric_clk``. The
right-hand side, halo words and residual faces arrive on grid-in, and the potential, halo words
and residual faces leave on grid-out. Both streams run on ``core_clk``. The specification gives
the function and the arithmetic that produce each result.

Ports
=====

====================== ===== ===== ============== ===========================================================
port                   dir   width clock          meaning
====================== ===== ===== ============== ===========================================================
``core_clk``           in    1                    core clock, 888.9 ps
``fabric_clk``         in    1                    AHB-Lite clock, 1,333.3 ps, asynchronous to ``core_clk``
``core_rst_n``         in    1     none           core reset, active low, asynchronous
``ahb_hresetn``        in    1     ``fabric_clk`` AHB-Lite reset, active low, released synchronously
``grid_in_valid``      in    1     ``core_clk``   grid-in word offered
``grid_in_ready``      out   1     ``core_clk``   grid-in word can be taken
``grid_in_data``       in    128   ``core_clk``   grid-in word
``grid_out_valid``     out   1     ``core_clk``   grid-out word offered
``grid_out_ready``     in    1     ``core_clk``   grid-out word can be taken
``grid_out_data``      out   128   ``core_clk``   grid-out word
``ahb_hsel``           in    1     ``fabric_clk`` slave selected
``ahb_haddr``          in    12    ``fabric_clk`` byte address
``ahb_htrans``         in    2     ``fabric_clk`` transfer type
``ahb_hwrite``         in    1     ``fabric_clk`` write when high
``ahb_hsize``          in    3     ``fabric_clk`` transfer size, must be word (``3'b010``)
``ahb_hburst``         in    3     ``fabric_clk`` ignored, every beat is a single transfer
``ahb_hprot``          in    4     ``fabric_clk`` ignored
``ahb_hmastlock``      in    1     ``fabric_clk`` ignored
``ahb_hready``         in    1     ``fabric_clk`` previous transfer complete
``ahb_hwdata``         in    32    ``fabric_clk`` write data
``ahb_hreadyout``      out   1     ``fabric_clk`` transfer complete
``ahb_hresp``          out   1     ``fabric_clk`` 1 for ERROR
``ahb_hrdata``         out   32    ``fabric_clk`` read data
``scan_enable``        in    1     none           scan shift enable, 0 in functional mode
``test_mode``          in    1     none           test mode, 0 in functional mode
``scan_in``            in    144   chain's clock  scan chain inputs
``scan_out``           out   144   chain's clock  scan chain outputs
====================== ===== ===== ============== ===========================================================

The input and output budgets are 400 ps for grid-in, 445 ps for grid-out and 530 ps for AHB-Lite,
from the mean clock arrival at the port registers.

Streams
=======

A grid word moves at a rising ``core_clk`` edge at which valid and ready are both high. You may
change ``grid_in_valid`` and ``grid_in_data`` at any edge, because a word is taken only at an edge
where both are high. ``grid_out_valid`` stays high and ``grid_out_data`` stays stable until you
take the word, and ``grid_out_ready`` may change at any edge.

A word holds four signed 32-bit points along x. Slot ``s`` is bits ``[32s+31:32s]``, and word
``i`` of a row holds ``x = 4i + s``. At level 3 a row holds two points in slots 0 and 1, and
slots 2 and 3 are 0. A row's halo word holds ``x = -1`` in slot 0 and ``x = n`` in slot 1.

The top holds at most three grid-in words ahead of the operation that consumes them. Words that
you offer while no operation takes grid-in words are taken until that space is full, then
``grid_in_ready`` stays low, and the next operation that takes grid-in words consumes them first
and in order. ``grid_out_valid`` rises only while an operation sends words, and no word is lost
or repeated whatever ``grid_out_ready`` does.

AHB-Lite slave
==============

The slave follows the AMBA 3 AHB-Lite Protocol Specification. A transfer starts at a
``fabric_clk`` edge with ``ahb_hsel``, ``ahb_hready`` and ``ahb_htrans[1]`` high. IDLE and BUSY
transfers get a zero-wait OKAY response. Every NONSEQ or SEQ beat is a single 32-bit transfer,
whatever ``ahb_hburst`` says, and ``ahb_hprot`` and ``ahb_hmastlock`` are ignored. The slave
decodes all 12 address bits. Transfers must be word aligned, and the outcome of a word transfer
with ``ahb_haddr[1:0]`` not 0 is not specified.

A register transfer crosses to the core by a request and acknowledge handshake, with the address
and data held. ``ahb_hreadyout`` stays low in the data phase until the acknowledge returns. At
the functional clocks this takes about 5 to 12 wait states, depending on the phase of the two
clocks and on how recently the previous transfer ended. Do not rely on the exact count. Read data is valid on ``ahb_hrdata`` in the cycle in
which ``ahb_hreadyout`` rises with OKAY.

The slave answers with the two-cycle ERROR response of the AHB-Lite Protocol Specification,
chapter Slave Response Signaling (one cycle with ``ahb_hreadyout`` low and ``ahb_hresp`` high,
then one with both high), in these cases:

* ``ahb_hsize`` is not word. The transfer has no effect.
* The core is in reset, as the slave sees it through its synchroniser. The transfer has no
  effect. A transfer that is waiting for its acknowledge when the core reset is seen is dropped
  and ends with ERROR.

``ahb_hrdata`` is not specified in an ERROR response. An access to an unmapped address reads 0,
ignores a write and ends with OKAY. A write to a read-only register is ignored with OKAY.

Registers
=========

Every register is in the core domain and is reset by the core reset only.

========== ================== ======== ================ =============================================
offset     name               access   reset            meaning
========== ================== ======== ================ =============================================
0x00       ID                 RO       0x4752_4D01      identification
0x04       CONTROL            RW       0x0000_2110      halo exchange and V-cycle parameters
0x08       COUNT              RW       0x0000_0001      sweeps or V-cycles per operation
0x0C       COMMAND            WO       0x0000_0000      starts an operation, reads 0
0x10       STATUS             RO       0x0000_0000      busy and V-cycles completed
0x14       ERROR              RW1C     0x0000_0000      sticky error and saturation bits
0x18       SWEEP_CYCLES       RO       0x0000_0000      cycles of the last sweep
0x1C       RESIDUAL_SUM_0     RO       0x0000_0000      ``Q[31:0]``
0x20       RESIDUAL_SUM_1     RO       0x0000_0000      ``Q[63:32]``
0x24       RESIDUAL_SUM_2     RO       0x0000_0000      ``Q[79:64]``
0x28       SCRATCH            RW       0x0000_0000      no function
0x30       LATENCY_0          RO       0x0000_0000      probe latency from tile 0
0x34       LATENCY_1          RO       0x0000_0000      probe latency from tile 1
0x38       LATENCY_2          RO       0x0000_0000      probe latency from tile 2
0x3C       LATENCY_3          RO       0x0000_0000      probe latency from tile 3
0x40       LATENCY_4          RO       0x0000_0000      probe latency from the transfer unit
========== ================== ======== ================ =============================================

Every other offset, 0x2C among them, is unmapped. Bits that no field below names read 0 and
ignore writes.

============== ========= ======================= ====== =========== ===========================================================
register       bits      field                   access reset       meaning
============== ========= ======================= ====== =========== ===========================================================
ID             [31:0]    id                      RO     0x4752_4D01 fixed value
CONTROL        [0]       halo_enable             RW     0           run halo and residual face exchanges
CONTROL        [7:4]     pre_sweeps              RW     1           sweeps before restriction, ``v1``
CONTROL        [11:8]    post_sweeps             RW     1           sweeps after prolongation, ``v2``
CONTROL        [15:12]   coarse_sweeps           RW     2           sweeps on level 3, ``vc``
COUNT          [7:0]     count                   RW     1           sweeps (SWEEP) or V-cycles (VCYCLE), 1 to 255
COMMAND        [2:0]     operation               WO     0           operation code
STATUS         [0]       busy                    RO     0           an operation runs
STATUS         [15:8]    vcycles                 RO     0           V-cycles completed since reset, modulo 256
ERROR          [3:0]     collision               RW1C   0           two accesses on one macro, bit k for tile k
ERROR          [4]       contention              RW1C   0           two requests met on one bank lane
ERROR          [5]       update_saturation       RW1C   0           a smoothing update clamped
ERROR          [6]       residual_saturation     RW1C   0           a residual clamped
ERROR          [7]       restriction_saturation  RW1C   0           a coarse right-hand side clamped
ERROR          [8]       prolongation_saturation RW1C   0           a corrected fine point clamped
ERROR          [9]       command_busy            RW1C   0           COMMAND written while busy
SWEEP_CYCLES   [15:0]    cycles                  RO     0           core cycles of the last sweep, 65,534 for 65,534 or more
RESIDUAL_SUM_0 [31:0]    sum                     RO     0           ``Q[31:0]``
RESIDUAL_SUM_1 [31:0]    sum                     RO     0           ``Q[63:32]``
RESIDUAL_SUM_2 [15:0]    sum                     RO     0           ``Q[79:64]``
SCRATCH        [31:0]    scratch                 RW     0           any value
LATENCY_r      [4b+3:4b] bank_b                  RO     0           cycles from requester ``r`` to bank ``b``, 15 for no return
============== ========= ======================= ====== =========== ===========================================================

An ERROR bit sets when its event occurs and is cleared by writing 1 to it. When an event occurs
in the same cycle as the write that clears its bit, the bit stays set. Bits 4 and 9 set again on
every new event. Bits 0 to 3 and 5 to 8 come from flags that the tiles and the transfer unit hold
until the core reset, and the top sets the ERROR bit when such a flag rises. Each of these bits
therefore reports only the first event after a core reset (for bits 5 and 6, the first tile that
clamps), and once you clear it, it stays clear until the next core reset.

``Q`` is the sum of squares of the level-0 residual after the pre sweeps of the last V-cycle. Read
RESIDUAL_SUM and LATENCY only while STATUS.busy is 0. RESIDUAL_SUM changes only during VCYCLE,
LATENCY only during PROBE, and SWEEP_CYCLES only during SWEEP and VCYCLE. Read SWEEP_CYCLES
after a SWEEP operation. Its value after VCYCLE is not specified.

Operations
==========

You start an operation by writing its code to COMMAND. STATUS.busy reads 1 in every read that
starts after the COMMAND write has completed, and falls when the operation has ended. For
READ_OUT, busy falls when its last word has entered the grid-out buffer, so up to 17 words can
still wait at grid-out. The operation takes CONTROL and COUNT as they are when it starts. Codes 0
and 7 start nothing.

==== ========= ================================= ================================= ========================================
code name      grid-in words                     grid-out words                    result
==== ========= ================================= ================================= ========================================
1    CLEAR     none                              none                              potential of every level and the
                                                                                   residual halos are 0
2    LOAD_RHS  1024, level-0 right-hand side     none                              right-hand side stored
3    SWEEP     with halo exchange, 596 before    with halo exchange, 596 before    potential smoothed, SWEEP_CYCLES
               each pass                         each pass
4    VCYCLE    with halo exchange, see Exchange  with halo exchange, see Exchange  potential, RESIDUAL_SUM, STATUS.vcycles
               phases                            phases
5    READ_OUT  none                              1024, level-0 potential           none
6    PROBE     none                              none                              LATENCY_0 to LATENCY_4
==== ========= ================================= ================================= ========================================

LOAD_RHS and READ_OUT use one word order, ``z = 0`` to 15, then ``y = 0`` to 15, then
``i = 0`` to 3, which makes 1024 words of interior points. The right-hand side you load is
``f h²`` in the same number format as the potential. The potential is undefined at power-up, so
run CLEAR before the first SWEEP or VCYCLE.

SWEEP runs COUNT sweeps, each a red pass then a black pass. SWEEP_CYCLES then holds the core
cycles of the last sweep, from the red pass command to the end of the black pass. With halo
exchange disabled it is the sweep figure, at most 1,100 cycles.

VCYCLE runs COUNT V-cycles with the CONTROL parameters. STATUS.vcycles advances by one at the end
of each, and RESIDUAL_SUM holds ``Q`` of the last one. To read ``Q`` of every V-cycle, run VCYCLE
with COUNT 1 as many times as you need.

PROBE measures the remote-read latency from each requester ``r`` (tiles 0 to 3, then the transfer
unit as 4) to each bank ``b``. With COUNT bit 0 clear, every requester reads address 0 of each bank,
the reads merge, and every field reads 8, so each LATENCY_r reads 0x0000_8888. With COUNT bit 0
set, every requester reads its own index as the address. Requester 0 wins each bank lane, the
others get no data, LATENCY_0 reads 0x0000_8888, LATENCY_1 to LATENCY_4 read 0x0000_FFFF, and
ERROR bit 4 sets.

Exchange phases
===============

With CONTROL.halo_enable set, SWEEP and VCYCLE exchange halos with the neighbour chips, and
VCYCLE also exchanges residual faces. A halo exchange of level ``L`` has three axes, x, y and z,
in that order. A residual face exchange of level ``L`` (0 to 2) has three face axes, x, y and z.
For each axis the chip sends its words on grid-out and takes the same number of words on
grid-in. The two sides run independently, and the next axis starts when both are complete.

Each SWEEP sweep has a level-0 halo exchange before the red pass and another before the black
pass. Each V-cycle has these exchanges, in this order.

=== ===================================================== ============================
#   exchanges                                             repeat
=== ===================================================== ============================
1   halo exchange 0, halo exchange 0                      ``v1`` times
2   halo exchange 0, then residual face exchange 0        once
3   halo exchange 1, halo exchange 1                      ``v1`` times
4   halo exchange 1, then residual face exchange 1        once
5   halo exchange 2, halo exchange 2                      ``v1`` times
6   halo exchange 2, then residual face exchange 2        once
7   halo exchange 3, halo exchange 3                      ``vc`` times
8   halo exchange 3                                       once
9   halo exchange 2, halo exchange 2                      ``v2`` times
10  halo exchange 2                                       once
11  halo exchange 1, halo exchange 1                      ``v2`` times
12  halo exchange 1                                       once
13  halo exchange 0, halo exchange 0                      ``v2`` times
=== ===================================================== ============================

Each exchange moves the same number of words in each direction.

===== ====== ===== ===== ===== ================= ========= ========= ========= ===============
level side   halo  halo  halo  halo exchange     face x    face y    face z    face exchange
             x     y     z     total                                           total
===== ====== ===== ===== ===== ================= ========= ========= ========= ===============
0     16     256   160   180   596               64        80        85        229
1     8      64    48    60    172               16        24        27        67
2     4      16    16    24    56                4         8         10        22
3     2      4     8     16    28                none      none      none      none
===== ====== ===== ===== ===== ================= ========= ========= ========= ===============

At the reset values of CONTROL (``v1 = 1``, ``v2 = 1``, ``vc = 2``) a V-cycle moves 4,806 words
each way.

In the tables below ``n`` is the level's side, ``m`` the interior words per row (4, 2, 1, 1),
``R = m + 1`` the words of a stored row and ``W = (n + 2) R`` the words of a stored plane. A row
is sent as its halo word and then interior words 0 to ``m - 1``, and a plane as rows -1 to ``n``.

.. list-table:: Halo exchange of level ``L``
   :header-rows: 1
   :widths: 8 46 46

   * - axis
     - sent words, in order
     - received words, in order
   * - x
     - For ``z = 0`` to ``n - 1`` and ``y = 0`` to ``n - 1``, the word with ``u(0, y, z)`` in slot 0,
       ``u(n-1, y, z)`` in slot 1 and 0 in slots 2 and 3.
     - The same order, with ``u(-1, y, z)`` in slot 0, ``u(n, y, z)`` in slot 1 and 0 in slots 2 and 3.
   * - y
     - For ``z = 0`` to ``n - 1``, row 0 and then row ``n - 1``.
     - For ``z = 0`` to ``n - 1``, row -1 and then row ``n``.
   * - z
     - Plane 0 and then plane ``n - 1``.
     - Plane -1 and then plane ``n``.

The rows and planes include their halo words and halo rows, which carry the halos received on the
earlier axes. Edge and corner points therefore reach the diagonal neighbours without extra words.

.. list-table:: Residual face exchange of level ``L``
   :header-rows: 1
   :widths: 8 46 46

   * - axis
     - sent words, in order
     - received words, in order
   * - x
     - For ``z = 0`` to ``n - 1`` and ``b = 0`` to ``ceil(n/4) - 1``, ``r(n-1, y, z)`` for
       ``y = 4b`` to ``4b + 3`` in slot ``y mod 4``.
     - The same order, ``r(-1, y, z)``.
   * - y
     - For ``z = 0`` to ``n - 1``, residual row ``n - 1``. Its halo word carries ``r(-1, n-1, z)`` in
       slot 0.
     - For ``z = 0`` to ``n - 1``, residual row -1, with ``r(-1, -1, z)`` in slot 0 of its halo word.
   * - z
     - Plane ``n - 1``, rows -1 to ``n - 1``.
     - Plane -1, rows -1 to ``n - 1``.

Slots 1 to 3 of a residual halo word are not specified, and the chip ignores them on receipt. A
face send never stalls a face pass. When ``grid_out_ready`` is low the chip repeats the pass until
every face word has been sent, and you see each face word once and in order.

Connected chips
===============

Several chips can share one global grid, each holding a 16 x 16 x 16 part, with a network that
carries each chip's grid-out words to its neighbours' grid-in. The words carry no tag, so a chip
takes each grid-in word as the next word of its current phase. These rules apply.

* Every chip runs with the same CONTROL and COUNT, with halo_enable set, so that every chip goes
  through the same phases.
* Start SWEEP or VCYCLE on a chip only after LOAD_RHS has ended on every chip (STATUS.busy 0
  after LOAD_RHS). A halo word that reached a chip still loading its right-hand side would be
  taken as right-hand side. Under this rule no chip sends a halo word before every chip has taken
  its 1024 right-hand side words, so no halo word can arrive early. A chip that starts late takes
  the words already sent to it as the first words of its first phase.
* The network builds each received word from the neighbours' sent words as below, and delivers to
  each chip the words of each axis in the order of the tables above.

===== ===================================================================================
axis  received words of a chip
===== ===================================================================================
x     slot 0 from slot 1 of the low-x neighbour's word, slot 1 from slot 0 of the high-x
      neighbour's word, both for the same ``(y, z)``, and 0 in slots 2 and 3
y     for each ``z``, row -1 from the low-y neighbour's row ``n - 1``, then row ``n`` from the
      high-y neighbour's row 0
z     plane -1 from the low-z neighbour's plane ``n - 1``, then plane ``n`` from the high-z
      neighbour's plane 0
faces the low neighbour's face words of that axis, unchanged
===== ===================================================================================

A single chip in a periodic box is its own neighbour on every side. The network then returns x
words with slots 0 and 1 swapped, y rows with the two rows of each ``z`` swapped, z planes with
the two planes swapped, and residual face words unchanged.

The connected chips cannot deadlock, provided that the network takes a chip's grid-out words
without waiting for that chip to take grid-in words, and that a word waiting for one chip does
not hold up words for another. Inside an axis a chip's receive side takes every word of that axis
as it arrives and never waits for its own send, and its send waits only for grid-out space.
Suppose every chip has finished one phase. Each chip then reaches the next phase after local work
that needs no other chip. In that phase every chip takes every word sent to it, so the network
delivers them all, every sender's words drain, and every chip finishes the phase. The first phase
is reached because every chip has finished LOAD_RHS, so by induction every exchange completes.

Where requests meet
===================

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - case
     - outcome
   * - AHB write to CONTROL or COUNT while an operation runs
     - The register takes the value at once. The running operation keeps the values it took at its
       start, and the next operation uses the new ones.
   * - AHB write to COMMAND while an operation runs
     - The write is ignored and ERROR bit 9 sets. The running operation is not affected.
   * - Two COMMAND writes back to back
     - The second one meets a busy operation and is ignored with ERROR bit 9.
   * - ERROR write in the same cycle as an event
     - The event's bit stays set.
   * - Two requesters on one bank lane in one cycle, different address or select
     - The lowest-numbered requester is served, the others get no data, and ERROR bit 4 sets. The
       latency probe reads 15 for them. Only the contention test of PROBE causes this.
   * - Two requesters on one bank lane, same address and select
     - Both are served from one read, with no contention.
   * - grid-in words while no operation takes them, for example during READ_OUT
     - Up to three words are taken and held, then ``grid_in_ready`` stays low. The next operation
       that takes grid-in words consumes the held words first. READ_OUT is not affected.
   * - grid-out held off during an exchange
     - The chip's send pauses, and its receive goes on. A face send repeats its pass until every
       word has been sent.
   * - grid-in held off during an exchange
     - The chip's receive waits, and its send goes on.
   * - AHB transfer while the core is in reset
     - Two-cycle ERROR response, no effect.

Resets
======

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - reset
     - while it acts
     - after its release
   * - ``core_rst_n`` alone
     - From the edge at which the synchronised reset acts, ``grid_in_ready`` and ``grid_out_valid``
       are 0, so no grid word moves on that edge or later. The running operation is abandoned, and
       held grid-in and grid-out words are discarded. Once the slave sees the reset, every AHB
       transfer gets ERROR and a waiting transfer is dropped with ERROR.
     - Every register holds its reset value, whatever response a write cut by the reset got.
       ``grid_in_ready`` rises again. AHB transfers get ERROR until the release has crossed to the
       slave, then OKAY. The SRAMs are not reset, so run CLEAR and LOAD_RHS before the next
       SWEEP or VCYCLE.
   * - ``ahb_hresetn`` alone
     - ``ahb_hreadyout`` is 1 and ``ahb_hresp`` is OKAY. The core, its registers, the streams and a
       running operation are not affected.
     - A transfer in the first cycle after the release is served normally. A write cut by the reset
       has taken effect or not, and nothing else is left of it.
   * - both together
     - Each acts as it does alone.
     - As for ``core_rst_n`` alone. To have the first transfer after ``ahb_hresetn`` rises served,
       release ``core_rst_n`` earlier by at least the crossing delay in the table below.

``core_rst_n`` acts only while ``core_clk`` runs, and ``ahb_hresetn`` only while ``fabric_clk``
runs. Hold each reset low for at least its minimum length, counted in rising edges of its own
clock at which the pin is low. If you time ``core_rst_n`` from ``fabric_clk``, hold it for the
figure in the ``fabric_clk`` column. ``ahb_hresetn`` is released on ``fabric_clk``, so it has no
``core_clk`` figure. The specification derives each figure edge by edge under Resets.

===================================== ================ =================== =========================================
case                                  core_clk cycles  fabric_clk cycles   covers
===================================== ================ =================== =========================================
``core_rst_n`` low, minimum           5                5                   synchroniser, one gated edge, crossing to
                                                                           the slave and the drop of a transfer
``ahb_hresetn`` low, minimum          none             5                   synchronised assertion, the slave, and the
                                                                           core side of a transfer's handshake
core release to first OKAY transfer   2                2                   synchroniser and crossing to the slave
===================================== ================ =================== =========================================

The last row means that a transfer whose address phase comes at least 2 ``core_clk`` plus 2
``fabric_clk`` cycles after ``core_rst_n`` rises is answered OKAY. The reset_core, reset_fabric
and reset_both runs of the top testbench and the four-state reset check hold both resets for
exactly these minimums and pass on the RTL. In those runs the first access after a core reset
was answered ERROR at most once. The reset_core and reset_fabric runs also fail when either
reset is shortened to 3 edges. The reset_response run places the fall of ``ahb_hresetn`` in
eighths of a fabric cycle against a core reset around a transfer, and every run checks that
``ahb_hresp`` is OKAY in each cycle in which the bus reset acts.

Scan
====

Hold ``scan_enable`` and ``test_mode`` at 0 in functional mode. For scan shift, set both high and
run both clocks at 100 MHz. Each chain holds at most 300 flops of one clock domain, and scan
insertion sets the exact lengths. In the RTL every ``scan_out`` bit is tied to 0, because the
chains exist only in the netlist after scan insertion. Chain 0 holds the top's
``fabric_clk`` registers, so you drive ``scan_in[0]`` and read ``scan_out[0]`` against
``fabric_clk``, and every other chain against ``core_clk``. Each scan port leaves 40% of its
clock's period outside the block in functional mode and 4 ns in shift.

=================================== ======================
``scan_in`` and ``scan_out`` bits   chains of
=================================== ======================
[17:0]                              top
[41:18]                             tile 0
[65:42]                             tile 1
[89:66]                             tile 2
[113:90]                            tile 3
[143:114]                           transfer unit
=================================== ======================

Pin places
==========

Every signal pin is on the die edge that faces the logic behind it. The pin order table gives
each pin's edge, layer, position and order along the edge from the final layout, and you write
it again with ``make pin-order``.

==================================== ========= ============================================================
pins                                 die edge  place
==================================== ========= ============================================================
``grid_in_*``                        west      within the height of the channel above the transfer unit
``grid_out_*``                       east      within the height of the channel above the transfer unit
``ahb_*``, ``ahb_hresetn``           south     near the centre
``core_clk``, ``fabric_clk``         south     near the centre
``core_rst_n``                       south     near the centre
``scan_enable``, ``test_mode``       south     near the centre
``scan_in``, ``scan_out`` [17:0]     south     near the centre
``scan_in``, ``scan_out`` [143:114]  south     near the centre, under the transfer unit's own scan pins
``scan_in``, ``scan_out`` [65:18]    south     tiles 0 and 1, near the centre
``scan_in``, ``scan_out`` [113:66]   north     tiles 2 and 3, near the centre
==================================== ========= ============================================================

The supplies ``VDD`` and ``VSS`` have no edge pins. You reach them on the M8 and M9 straps
over the whole die.
